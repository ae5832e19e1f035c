Sign-off run of the frozen RTL
==============================

Run signoff-4: the whole sign-off run, every mode at every corner, with
``--record``, on the layout that ``make`` builds from commit 0b994f7 (RTL
frozen at 7ac9b24), with the open items of ``signoff/pending`` in place. It
took 37 minutes at 12 cores, 37 of them for DRC. A third run, on the layout
of commit 976a04f, was stopped during DRC because the layout under it had
been rebuilt, and is not used.

.. code-block:: none

   SIGNOFF OPEN brioude_cal (not signed off): 27 passed; open: rtl, clocks;
   not applicable: frozen, rebuilt, levels, faults, record

Changes from the second run: ``scan_en`` is free in the flow's repairs (so the
scan links get hold repair), every output port has a buffer, and the buffers
join their registers' regions.

Timing
------

=========  =================  =================  =================
Mode       Slow 1.08 V 125 C  Typical 1.2 V 25 C  Fast 1.32 V -40 C
=========  =================  =================  =================
func       +0.042 / +0.076    +1.552 / +0.060    +1.951 / +0.048
bist       +0.042 / +0.076    +1.552 / +0.060    +1.951 / +0.048
shift      +17.313 / +0.076   +19.870 / +0.060   +21.258 / +0.048
=========  =================  =================  =================

Each cell is the worst setup / hold slack in ns; no endpoint misses, so the
total negative slack is 0 in every mode and corner. Electrical (slew,
capacitance, fanout, port buffers) passes 28 of 28 items.

.. code-block:: none

   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc           3 of 3 items passed   ran 862 KLayout rules
   PASS  lvs          13 of 13 items passed  compared 201137 instances, 45775 nets and 180 ports
   PASS  ir            2 of 2 items passed
         drop/VDD 0.46575 % (at most 1.6), 5.59 mV at clkbuf_leaf_428_clk (1427.5, 1217.65)
         drop/VSS 0.52467 % (at most 1.6), 6.3 mV at hold16693 (784.765, 374.432)

Power at the typical corner over the search window of the workload run is
98.4 mW (macros 38.8 mW, clock 16.4 mW). The final layout holds 45,035 cells
in 0.823 mm2, with 3.94 m of signal wire.

Open
----

.. code-block:: none

   OPEN  clocks  error run: [[timing.offset]] u_dac_output.dac_data matches no register
   OPEN  rtl     fail registers: 600 of 7305 registers' next states differ from the RTL:
                 u_correlator.g_unit[0].u_mac.sum[0], ... and 595 more

Both are explained in the first run's record and listed in
``signoff/pending``. The project's own checks on this layout:

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
make scan-sim               8 chains, 983 flops at most, pattern of 513 bits intact
make reset-sim              no control output unknown after reset
make bist-sim               BIST of all 14 macros started and read through the ring
make clock-report           converter branch 1.092 ns mean, 1.138 ns latest (at most
                            1.4); core skew 0.771 ns; one table clocked 0.140 ns
                            after its first data-out register (FAIL)
make clock-trunk            pass, 0.40 um on Metal2 to Metal4
make em-check               FAIL: 96 Metal1 rail segments over, worst 200% (VDD)
                            and 137% (VSS); all other layers and vias within limits
                            (``doc/ir_em_note.rst``)
scripts/selftest.sh         4 of 4 checks fail on their bad input
==========================  ==========================================================
