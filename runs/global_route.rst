Global-route reserves and cells in the lane channels
====================================================

With the lanes in channel AB, the global route still overflowed by 15,834
tracks. Lowering the placement density from 0.85 to 0.6 changed little
(15,644). The layer table showed where:

.. code-block:: none

   Layer      Resource   Demand   Usage   Overflow
   Metal2      269143     96447   35.8%     4049
   Metal3      465398    240686   51.7%     4712
   TopMetal1    78045     24997   32.0%     4923

Metal2 and Metal3 kept 65% and 50% of their tracks in reserve, set for a
slow detailed router; most of the overflow lay at the ends of channel AB,
where the sequencer and converter flops meet the lanes. With 30% on both,
overflow fell to 6,094. Taking TopMetal1's 15% reserve away as well gave
2,901, but detailed routing then stalled at 64 spacing violations on Metal5
and TopMetal1 over row B, where the extra nets dropped to Metal5 between the
macros' straps. The run was stopped after 25 iterations and TopMetal1 keeps
its reserve. With 6,749 tracks of overflow left, detailed routing ended with
no violation and no antenna fault.

That layout's extraction then read -2.252 ns at the slow corner against
-0.160 ns on the global routes:

.. code-block:: none

   u_dac_output.dac_data[1]  slack -2.252
   _25039_/X (sg13g2_and2_1)  0.403 pF extracted, 0.047 pF estimated, slew 2.539 ns

The converter's valid gates, which feed only the converter flops, had been
placed in the 80 um channel between the lanes of row A, a pocket closed by
two macros, so that their wires left it around the macros. They now join the
converter flops' region, as does every cell that feeds only the port flops
of one region. A placement blockage over both lane channels was also tried
and made things worse (18,577 tracks, 8.06 m of wire), so the channels stay
open to cells.

===============================  =========  ========  ==============  ========
Run                              Overflow   Wire (m)  Setup at slow   DRC
                                 (tracks)             (ns)
===============================  =========  ========  ==============  ========
reserves 0.65, 0.5, 0.15         15,834     6.46      -0.027 (GR)
density 0.6                      15,644     6.48      0.073 (GR)
reserves 0.3, 0.3, 0.15          6,094      6.35      -0.906 (GR)
reserves 0.3, 0.3, TopMetal1 0   2,901      6.33      -0.604 (GR)     stalled
  routed                                                              at 64
reserves 0.3, 0.3, 0.15, routed  6,749      6.55      -0.160 (GR),    0
                                                      -2.252 (RC)
channel blockage                 18,577     8.06      0.272 (GR)
port-flop logic in its region    3,567      6.26      -0.531 (GR)
===============================  =========  ========  ==============  ========

GR is the slack after repair on global routes, RC on extracted wires. In the
last row the five failing ends are the BIST data pattern into the
estimator's memory collars, driven from one shared gate through a chain of
``sg13g2_inv_1`` (3.9 ns per mm against 0.1 for the best wire). Placement
density stays at 0.6, since the middle band's overflow fell with it. The
remaining overflow is taken as it stands, because the detailed router closed
twice as much without a violation; this rests on that one route.
