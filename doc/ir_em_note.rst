IR drop and electromigration
=============================

This note is written by scripts/em_check.py (make em-check) from a sign-off run.

The figures below come from the sign-off run of 2026-12-24 05:20 on the layout build/flow/final.def (SHA-256 e466c1d4bd27), with the supply currents in build/signoff/brioude_cal/ir. The drop is sign-off's own, at the power of the workload window that its power check reads (the search); the combined search and walk workload of review case S4 is not analysed. Each strap and via current is that run's at the workload, scaled by 1.25, and is held to 35% of the technology LEF's DC limit, which is 70% of a limit halved for a 125 C junction over a 15-year life.

VDD
---

Static drop: 0.468 % (at most 1.6), 5.62 mV at clkbuf_leaf_457_clk (1423.66, 1217.65) (pass).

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
     - 0.2669
     - 0.1540
     - 173.3%
     - (2174.33, 1232.28)
   * - Metal5
     - 5 um strap
     - 2.2275
     - 3.5000
     - 63.6%
     - (1383.44, 440.35)
   * - Via3
     - via of 6 cuts (per cut)
     - 0.0651
     - 0.1400
     - 46.5%
     - (1380.08, 1217.16)
   * - Via2
     - via of 6 cuts (per cut)
     - 0.0651
     - 0.1400
     - 46.5%
     - (1380.08, 1217.16)
   * - Via1
     - via of 6 cuts (per cut)
     - 0.0651
     - 0.1400
     - 46.5%
     - (1380.08, 1217.16)
   * - Via4
     - via of 60 cuts (per cut)
     - 0.0483
     - 0.1400
     - 34.5%
     - (481.71, 1100.12)
   * - TopMetal1
     - 10 um strap
     - 13.3500
     - 52.5000
     - 25.4%
     - (1380.08, 425.25)
   * - TopVia1
     - via of 11 cuts (per cut)
     - 0.1001
     - 0.4900
     - 20.4%
     - (1380.08, 1271.97)

On this rail 71 items exceed the EM limit, every one a Metal1 segment.
Segments not judged, since they lie in cell or macro pins or inside a via's own metal: 19155 Metal1 outside the grid's wires (cell or macro pins), 330 Metal1 to Metal2 outside the grid's vias, 1760 Metal4 outside the grid's wires (cell or macro pins), 4117 Metal4 to Metal5 outside the grid's vias, 8676 Metal5 to TopMetal1 outside the grid's vias, 5923 metal inside a via.

VSS
---

Static drop: 0.54525 % (at most 1.6), 6.54 mV at clkbuf_leaf_643_clk (1984.68, 208.277) (pass).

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
     - 0.2624
     - 0.1540
     - 170.4%
     - (1329.37, 1455.30)
   * - Metal5
     - 5 um strap
     - 1.6212
     - 3.5000
     - 46.3%
     - (1315.85, 415.59)
   * - Via3
     - via of 6 cuts (per cut)
     - 0.0485
     - 0.1400
     - 34.6%
     - (1330.08, 1220.94)
   * - Via2
     - via of 6 cuts (per cut)
     - 0.0485
     - 0.1400
     - 34.6%
     - (1330.08, 1220.94)
   * - Via1
     - via of 6 cuts (per cut)
     - 0.0485
     - 0.1400
     - 34.6%
     - (1330.08, 1220.94)
   * - TopVia1
     - via of 11 cuts (per cut)
     - 0.0954
     - 0.4900
     - 19.5%
     - (2230.08, 1283.31)
   * - TopMetal1
     - 10 um strap
     - 9.7062
     - 52.5000
     - 18.5%
     - (2230.08, 1275.75)
   * - Via4
     - via of 90 cuts (per cut)
     - 0.0188
     - 0.1400
     - 13.4%
     - (1333.05, 465.35)

On this rail 32 items exceed the EM limit, every one a Metal1 segment.
Segments not judged, since they lie in cell or macro pins or inside a via's own metal: 22941 Metal1 outside the grid's wires (cell or macro pins), 301 Metal1 to Metal2 outside the grid's vias, 2112 Metal4 outside the grid's wires (cell or macro pins), 4016 Metal4 to Metal5 outside the grid's vias, 7450 Metal5 to TopMetal1 outside the grid's vias, 6380 metal inside a via.
