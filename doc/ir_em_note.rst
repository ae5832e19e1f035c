IR drop and electromigration
=============================

This note is written by scripts/em_check.py (make em-check) from a sign-off run.

The figures below come from the sign-off run of 2026-12-24 04:12 on the layout build/flow/final.def (SHA-256 7e5c2a99aea5), with the supply currents in build/signoff/brioude_cal/ir. The drop is sign-off's own, at the power of the workload window that its power check reads (the search); the combined search and walk workload of review case S4 is not analysed. Each strap and via current is that run's at the workload, scaled by 1.25, and is held to 35% of the technology LEF's DC limit, which is 70% of a limit halved for a 125 C junction over a 15-year life.

VDD
---

Static drop: 0.46575 % (at most 1.6), 5.59 mV at clkbuf_leaf_428_clk (1427.5, 1217.65) (pass).

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst item
     - Current (mA)
     - Limit (mA)
     - Use
     - Place (um)
   * - Metal1
     - 0.44 um strap
     - 0.3087
     - 0.1540
     - 200.5%
     - (1379.82, 1217.16)
   * - Metal5
     - 5 um strap
     - 2.2425
     - 3.5000
     - 64.1%
     - (1383.44, 440.35)
   * - Via3
     - via of 6 cuts (per cut)
     - 0.0634
     - 0.1400
     - 45.3%
     - (1380.08, 1217.16)
   * - Via2
     - via of 6 cuts (per cut)
     - 0.0634
     - 0.1400
     - 45.3%
     - (1380.08, 1217.16)
   * - Via1
     - via of 6 cuts (per cut)
     - 0.0634
     - 0.1400
     - 45.3%
     - (1380.08, 1217.16)
   * - Via4
     - via of 60 cuts (per cut)
     - 0.0484
     - 0.1400
     - 34.5%
     - (481.71, 1100.12)
   * - TopMetal1
     - 10 um strap
     - 13.4500
     - 52.5000
     - 25.6%
     - (1380.08, 425.25)
   * - TopVia1
     - via of 11 cuts (per cut)
     - 0.1006
     - 0.4900
     - 20.5%
     - (1380.08, 1271.97)

On this rail 65 items exceed the EM limit, every one a Metal1 segment.
Segments not judged, since they lie in cell or macro pins or inside a via's own metal: 19335 Metal1 outside the grid's wires (cell or macro pins), 327 Metal1 to Metal2 outside the grid's vias, 1760 Metal4 outside the grid's wires (cell or macro pins), 4117 Metal4 to Metal5 outside the grid's vias, 8676 Metal5 to TopMetal1 outside the grid's vias, 5887 metal inside a via.

VSS
---

Static drop: 0.52467 % (at most 1.6), 6.3 mV at hold16693 (784.765, 374.432) (pass).

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst item
     - Current (mA)
     - Limit (mA)
     - Use
     - Place (um)
   * - Metal1
     - 0.44 um strap
     - 0.2105
     - 0.1540
     - 136.7%
     - (1329.88, 1205.82)
   * - Metal5
     - 5 um strap
     - 1.6325
     - 3.5000
     - 46.6%
     - (1315.85, 415.59)
   * - Via3
     - via of 6 cuts (per cut)
     - 0.0545
     - 0.1400
     - 38.9%
     - (1330.08, 1220.94)
   * - Via2
     - via of 6 cuts (per cut)
     - 0.0545
     - 0.1400
     - 38.9%
     - (1330.08, 1220.94)
   * - Via1
     - via of 6 cuts (per cut)
     - 0.0545
     - 0.1400
     - 38.9%
     - (1330.08, 1220.94)
   * - TopVia1
     - via of 11 cuts (per cut)
     - 0.0957
     - 0.4900
     - 19.5%
     - (2230.08, 1283.31)
   * - TopMetal1
     - 10 um strap
     - 9.7563
     - 52.5000
     - 18.6%
     - (1330.08, 413.67)
   * - Via4
     - via of 90 cuts (per cut)
     - 0.0189
     - 0.1400
     - 13.5%
     - (1333.05, 465.35)

On this rail 31 items exceed the EM limit, every one a Metal1 segment.
Segments not judged, since they lie in cell or macro pins or inside a via's own metal: 23071 Metal1 outside the grid's wires (cell or macro pins), 305 Metal1 to Metal2 outside the grid's vias, 2112 Metal4 outside the grid's wires (cell or macro pins), 4016 Metal4 to Metal5 outside the grid's vias, 7450 Metal5 to TopMetal1 outside the grid's vias, 6376 metal inside a via.
