Clock tree slew and skew
========================

In the first run the clock reached a leaf buffer's input with 0.61 ns of
slew at the slow corner and 0.45 ns at the typical one, against the
sign-off limit of 150 ps at every register clock pin at the typical corner.
The core registers spread over 0.67 ns at the slow corner, and sign-off holds
registers on port paths within 500 ps of the mean. The tree had no skew
bound, so the builder spent skew on data paths.

Steps
-----

All figures come from ``scripts/clock_report.tcl`` on the tree's database
with estimated wires (``CLOCK_REPORT_DB``), in the functional mode.

1. ``-max_slew 0.18 -max_skew 0.3``: core skew 0.554 ns at slow, but 472 pins
   over 150 ps at the typical corner (worst 0.240 ns). The leaves of eight
   sinks were driven by ``sg13g2_buf_1`` and ``sg13g2_buf_2``.
2. Buffers of drive 4 and up, an aim of 150 ps: five pins over, the worst
   the root nets (0.157 ns) and the clock port itself (0.150 ns), whose
   driver in the constraints is ``sg13g2_buf_2`` into two ``sg13g2_buf_16``.
3. Roots of ``sg13g2_buf_8``, a buffer at least every 400 um and an aim of
   120 ps: no pin over 150 ps at typical. One macro was clocked 7 ps after its
   first data-out flop.
4. Leaf buffers that drive only macro clock pins are set to
   ``sg13g2_buf_16``: every macro ahead of its data-out flops.

=============================  =======  =======  =======  =======  ==========
Figure (slow corner unless     First    Step 1   Step 2   Step 4   Limit
stated)                        run
=============================  =======  =======  =======  =======  ==========
worst clock slew, typical      0.450    0.240    0.157    0.149    0.150
core register insertion        2.01 ..  1.83 ..  1.84 ..  2.56 ..
                               2.68     2.38     2.20     3.05
core register skew             0.670    0.554    0.366    0.488
converter branch insertion     0.78     0.55     0.70     0.98     1.4
macros after their flops       0        1        1        0        0
=============================  =======  =======  =======  =======  ==========

The deeper tree costs about 0.7 ns of insertion, which the converter branch
can afford. The core registers stay within 0.37 ns above and 0.13 ns below
the mean. Clock slew at typical has less than 1 ps in hand on estimated
wires; the routed figures are in the final run's record.
