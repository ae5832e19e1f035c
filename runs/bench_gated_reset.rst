Bench: gated flops without a reset edge
=======================================

The first sign-off bench check of the complete RTL (commit 652dc56 with the
testbench of bd118e1 before its fix) failed five of nine runs in Verilator,
while the same bench passed all nine in the simulator.

.. code-block:: none

   fail run/test=walk: BENCH FAIL [walk] 20001 errors, stopped early, after:
     BENCH ERROR [walk] cycle 17091: lane 1 code 73b1 previous 8000: dac 73b1, model 73b0
   fail run/test=converge: BENCH FAIL [converge] 20001 errors, stopped early, after:
     converge sequential 0: mean error 52.000000 codes

Every failure followed a walk. A copy of the estimator with its gated clock
replaced by the free clock passed all nine runs, so the gated flops were
suspected. Printing the estimator's pipeline in both builds showed the first
difference in the dither generator: it read 0x00000000 in the gated build and
0xB5AD4ECE, its reset value, in the other.

The gated flops take their asynchronous reset from the synchronized core
reset. In Verilator that reset net started low at time zero, so it never had
a falling edge, and the gated clock was closed during reset, so the flops
never saw a clock edge with the reset low either. They kept their start
values. On silicon the reset is a level and this cannot happen, but the
sign-off gate simulations also start from random states, where it would.

Fix (commit c3746c5): the clock gate wrapper opens the gate while its domain
is in reset, so every gated flop of the correlator, the estimator and the BIST
controller sees its reset on a clock edge as well. The same commit loads the
dither generator at BIST, because the estimator's abort at BIST otherwise left
its state depending on how many samples had reached the generator.

=============================  =========  ==========
Check                          Before     After
=============================  =========  ==========
sign-off bench, runs passing   8 of 13    13 of 13
``cal_estimator_tb`` unit run  FAIL       PASS
=============================  =========  ==========

Not changed: the correlator and BIST controller had not failed, because
their reset values are zero, which is also Verilator's default start value.
