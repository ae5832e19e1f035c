Clipped flag: bench, coverage and mutants
=========================================

Release 1.5 adds the clipped flag, CORE_STATUS bit 12, to the RTL (commit
e731d61). The reference model, the unit benches of the lanes, the control and
the ring, and the top-level testbench were brought to it from the interface
manual (section Clipped flag), without reading the RTL change for the
expected values. The testbench now checks bit 12 in every run against the
clips that it sees at the DAC port, and the new run ``clipping`` covers the
cases that need exact timing (tb/README.rst, section Clipped flag).

Runs
----

All on commit bde5ed4 (the documents of 7e2785f change no check).

=======================================  =================================
Run                                      Result
=======================================  =================================
Model tests (``make model``)             48 passed, 9 of them new
``make bench``                           10 of 10 runs pass
Unit benches of lanes, control, ring     PASS, PASS, PASS
Sign-off, five checks (``-j 4``)         All five pass (SIGNOFF PARTIAL)
Sign-off mutants, seeds 1, 2 and 3       Pass, fail, pass (below)
=======================================  =================================

The sign-off runs were ``signoff run signoff/brioude_cal.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci`` and, for
each seed, ``--only mutants -j 4 --seed N --out build/signoff/seedN``.
The unit benches have no make target. They were built by hand with the same
Verilator options as ``make bench``.

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  bench        14 of 14 items passed, 101 s
   PASS  mutants      2 of 2 items passed, 401 s
     all: 100 % (at least 85), 30 of 30 caught (5 others proved equivalent, 2 set aside)
     control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The ``clipping`` run printed:

.. code-block:: none

   clipping: clips 7 to 12 clocks into a SNAPSHOT, 5 of 6 in the next reply
   clipping: 5 clipped words after ready fell for BIST
   clipping: 581 clipped words, 16 at 0 or 65535 without clipping, 47 replies checked

The sweep shows that a clip loaded into the DAC port flops 8 clocks after the
first ``clk`` edge that samples the request is already in the next reply,
and one at 7 clocks is in the SNAPSHOT's own. The five drain words are the
five lane stages. No other run clips a word, so bit 12 reads 0 in the 471
replies that they check (``make bench``). The ten runs took 30.2 s together
in the sign-off bench check, and ``clipping`` 2.3 s of it.

============================  ===========  ==========
Figure                        Before       After
============================  ===========  ==========
Bench runs                    9            10
Mutants, all (default draw)   30 of 30     30 of 30
Mutants, control              18 of 20     18 of 20
============================  ===========  ==========

Coverage and mutants of the new logic
-------------------------------------

Coverage reaches every new line. The set of the flag in ``cal_control`` was
taken 585 times, the load with the reply 561 times, and no line of the lane
clip register, the OR in ``cal_dac_output`` or the ring read appears in
``uncovered.txt``.

The default draw holds one mutant of the new logic, the lost reset of
``u_lane2.clip``, which the check proved equivalent: the register is loaded
on every clock, and the valid delay masks it for five clocks after reset.
The draw follows each expression's text, and the sign-off configuration was
not changed, so three more draws were run with ``--seed``. Seed 1 drew
``|lane_clips`` stuck at 0 in ``cal_dac_output``, caught by ``clipping``.
Seeds 2 and 3 drew none.

=====  ============  ============  =======
Seed   All           Control       Check
=====  ============  ============  =======
1      26 of 30      19 of 20      pass
2      25 of 30      18 of 20      fail
3      29 of 30      17 of 20      pass
=====  ============  ============  =======

Ten mutants of the new logic were also written by hand in a copy of the RTL
and run with ``+test=clipping``.

================================================  ========  ===============
Mutant                                            Errors    Verdict
================================================  ========  ===============
flag takes 0, not ``clip``, with the reply        2         caught
flag keeps its value with the reply               31        caught
flag never set by ``clip`` between replies        33        caught
flag not reset                                    2         caught
``clip`` not gated by the valid delay             4         caught
``clip`` from lane 0 only                         25        caught
``clip`` from lanes 0 to 2 only                   11        caught
ring reads CORE_STATUS bits 11:0 only             37        caught
lane clip from bit 21 only                        16        caught
lane clip from bit 20 only                        0         equivalent
================================================  ========  ===============

The last one is equivalent by range. The 22-bit sum is at least -96,008
(code 0x007F with every field at -32768), above -2^20, so a negative sum
always has bit 20 set as well as bit 21.

What failed or was not checked
------------------------------

Seed 2 missed the bar for all modules (25 of 30). Its five survivors there lie
in logic older than this release: the correlator's clock gate stuck open, the
hold input of the estimator copy's read enable stuck, ``dac_data`` without
reset, the ring's busy bit without ``ack_s`` and one bit of a correlator
product stuck at 0. Its control draw left two more (``ring_rd_kind`` without
reset, and a case match of the BIST wait). Seed 1 left five survivors of the
same kind (``status_walk`` without reset among them), and seed 3 four (a
constant bit of the estimator's step limit, two case matches of the command
capture and one of the BIST wait counter). A port flop without reset reloads
its reset value on the first clock edge in reset, so it differs only between
the assertion and that edge, which the bench does not sample. None of these
survivors was answered here.

A ring reset after the core has loaded a reply, but before the ring has
taken it, loses the flag that the reply carried. The interface manual states
this, and no test covers it, because the bench cannot see the clock that
loads a reply.

Not run: gate-level simulation, the rest of sign-off, ``cal_ring_top_tb``
(it instantiates the whole block, whose ports did not change) and the other
unit benches.
