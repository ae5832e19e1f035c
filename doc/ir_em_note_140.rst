IR drop and electromigration
============================

The supply grid is fed at six taps per rail on TopMetal1 and carries the current down TopMetal1 straps of 10 um at 50 um per net, joined on each quarter line by a TopMetal1 bar of each net with Metal5 bridges where a strap crosses the other net's bar, a Metal5 mesh of 2 um straps every six rows per net over cells and macros, and the Metal1 rails. This note gives the static drop and the current of every strap and via of that grid against the derated EM limit, for both windows of the sustained workload.

Every figure comes from the sign-off analyses named below (run signoff-26), on the layout build/flow-1.6/final.def (SHA-256 32deba365ee6). The note is written by scripts/em_check.py (make em-check), which reads the power and drop figures from each run's report and the currents from its analysis files, so the figures equal those of the runs. Each strap and via takes the larger current of the two windows, scaled by 1.25, against 35% of the technology LEF's DC limit, which is 70% of a limit halved for a 125 C junction over a 15-year life.

.. list-table::
   :header-rows: 1

   * - Window
     - Run folder
     - Power (mW)
     - VDD drop
     - VSS drop
   * - walk (peak)
     - build/signoff/brioude_cal_140
     - 167.5
     - 0.44842 % (at most 1.6), 5.38 mV
     - 0.2645 % (at most 1.6), 3.17 mV
   * - search
     - build/signoff/search-1.6
     - 116.0
     - 0.40575 % (at most 1.6), 4.87 mV
     - 0.22408 % (at most 1.6), 2.69 mV

VDD
---

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst item
     - Current (mA)
     - Limit (mA)
     - Use
     - Place (um)
     - Window
   * - Metal1
     - 0.44 um rail
     - 0.1460
     - 0.1540
     - 94.8%
     - (2659.74, 1474.20)
     - walk
   * - TopMetal1
     - 10 um strap
     - 34.1500
     - 52.5000
     - 65.0%
     - (1355.08, 1268.25)
     - walk
   * - Metal5
     - 2 um strap
     - 0.6715
     - 1.4000
     - 48.0%
     - (1342.37, 432.09)
     - walk
   * - TopVia1
     - via of 33 cuts (per cut)
     - 0.1985
     - 0.4900
     - 40.5%
     - (1355.08, 428.25)
     - walk
   * - Via4
     - via of 6 cuts (per cut)
     - 0.0288
     - 0.1400
     - 20.6%
     - (1305.08, 1459.08)
     - walk
   * - Via3
     - via of 6 cuts (per cut)
     - 0.0288
     - 0.1400
     - 20.6%
     - (1305.08, 1459.08)
     - walk
   * - Via2
     - via of 6 cuts (per cut)
     - 0.0288
     - 0.1400
     - 20.6%
     - (1305.08, 1459.08)
     - walk
   * - Via1
     - via of 6 cuts (per cut)
     - 0.0244
     - 0.1400
     - 17.5%
     - (1355.08, 1217.16)
     - walk

Every rail, strap and via of this net is within the EM limit.
Not judged, since they lie in cell or macro pins or inside a via's own metal: 413608 Metal1 outside the grid's wires (cell or macro pins), 847 Metal1 to Metal2 outside the grid's vias, 3707 Metal4 outside the grid's wires (cell or macro pins), 82 Metal5 to TopMetal1 outside the grid's vias, 20784 metal inside a via.

VSS
---

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst item
     - Current (mA)
     - Limit (mA)
     - Use
     - Place (um)
     - Window
   * - Metal1
     - 0.44 um rail
     - 0.1411
     - 0.1540
     - 91.6%
     - (479.10, 963.90)
     - walk
   * - TopMetal1
     - 10 um strap
     - 30.7875
     - 52.5000
     - 58.6%
     - (1330.08, 426.50)
     - walk
   * - TopVia1
     - via of 33 cuts (per cut)
     - 0.2457
     - 0.4900
     - 50.1%
     - (1330.08, 422.25)
     - walk
   * - Metal5
     - 2 um strap
     - 0.5564
     - 1.4000
     - 39.7%
     - (1315.85, 420.75)
     - walk
   * - Via4
     - via of 6 cuts (per cut)
     - 0.0208
     - 0.1400
     - 14.8%
     - (1330.08, 1462.86)
     - walk
   * - Via3
     - via of 6 cuts (per cut)
     - 0.0208
     - 0.1400
     - 14.8%
     - (1330.08, 1462.86)
     - walk
   * - Via2
     - via of 6 cuts (per cut)
     - 0.0208
     - 0.1400
     - 14.8%
     - (1330.08, 1462.86)
     - walk
   * - Via1
     - via of 6 cuts (per cut)
     - 0.0208
     - 0.1400
     - 14.8%
     - (1330.08, 1462.86)
     - walk

Every rail, strap and via of this net is within the EM limit.
Not judged, since they lie in cell or macro pins or inside a via's own metal: 605701 Metal1 outside the grid's wires (cell or macro pins), 308 Metal1 to Metal2 outside the grid's vias, 4198 Metal4 outside the grid's wires (cell or macro pins), 234 Metal4 to Metal5 outside the grid's vias, 77 Metal5 to TopMetal1 outside the grid's vias, 37242 metal inside a via.

Clock trunk
-----------

The trunk of each clock port from the port to the first buffers, from scripts/clock_trunk.py on the same layout:

- clk drives 3 cells, 47.5 fF, 22.0 uA at 1.25 times its switching current (1.32 V, 7.14 ns)
- clk Metal4      131.34 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal4        0.40 um  0.200 um wide (wire inside port clk, left out)  limit    140.0 uA  ok
- clk Metal4        0.56 um  0.400 um wide (special wire)  limit    280.0 uA  ok
- clk Metal3       13.92 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal3        6.96 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal3        0.24 um  0.200 um wide (wire inside clk_macro_root/A, left out)  limit    140.0 uA  ok
- clk Metal3       15.36 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal2        0.16 um  0.200 um wide (wire inside clk_macro_root/A, left out)  limit    140.0 uA  ok
- clk Metal2        0.80 um  0.400 um wide (covering patch)  limit    280.0 uA  ok
- clk Metal2        1.56 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal2        0.72 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal2        0.96 um  0.400 um wide (covering patch)  limit    280.0 uA  ok
- clk Metal2        0.19 um  0.200 um wide (wire inside clk_insertion_1105877/A, left out)  limit    140.0 uA  ok
- clk Metal2        0.77 um  0.400 um wide (covering patch)  limit    280.0 uA  ok
- clk Metal2        1.56 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal2        0.72 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal2        0.19 um  0.200 um wide (wire inside clk_converter_root/A, left out)  limit    140.0 uA  ok
- clk Metal2        0.77 um  0.400 um wide (covering patch)  limit    280.0 uA  ok
- clk Metal2        0.22 um  0.200 um wide (wire inside clk_insertion_1105877/A, left out)  limit    140.0 uA  ok
- clk Metal2        0.26 um  0.400 um wide (covering patch)  limit    280.0 uA  ok
- clk Metal3        0.19 um  0.015 um wide (patch inside port clk, left out)  no current
- clk Metal3        0.19 um  0.200 um wide (patch inside port clk, left out)  no current
- clk Metal3        0.00 um  0.010 um wide (patch inside port clk, left out)  no current
- clk Metal3        0.38 um  0.010 um wide (patch inside port clk, left out)  no current
- clk Metal2        0.06 um  0.400 um wide (patch inside clk_macro_root/A, left out)  no current
- clk Metal2        0.70 um  0.400 um wide (patch)  no current
- clk Metal2        0.76 um  0.400 um wide (patch)  no current
- clk Metal2        0.76 um  0.400 um wide (patch)  no current
- clk Metal2        0.09 um  0.400 um wide (patch inside clk_converter_root/A, left out)  no current
- clk Metal2        0.67 um  0.400 um wide (patch)  no current
- clk Metal2        0.28 um  0.400 um wide (patch)  no current
- clk Via1_XY      1 cuts on Via1  limit    140.0 uA  ok
- clk Via2_YX      1 cuts on Via2  limit    140.0 uA  ok
- clk Via3_XY      1 cuts on Via3  limit    140.0 uA  ok
- ring_clk drives 1 cells, 30.3 fF, 2.0 uA at 1.25 times its switching current (1.32 V, 50.0 ns)
- ring_clk Metal3        0.32 um  0.400 um wide (patch, covering patch)  no current
- ring_clk Metal5       61.44 um  0.400 um wide  limit    280.0 uA  ok
- ring_clk Metal5       21.60 um  0.400 um wide  limit    280.0 uA  ok
- ring_clk Metal4        9.16 um  0.400 um wide  limit    280.0 uA  ok
- ring_clk Metal4        0.08 um  0.400 um wide (special wire)  limit    280.0 uA  ok
- ring_clk Metal4        1.26 um  0.400 um wide  limit    280.0 uA  ok
- ring_clk Metal4       33.60 um  0.400 um wide  limit    280.0 uA  ok
- ring_clk Metal3        0.48 um  0.400 um wide  limit    280.0 uA  ok
- ring_clk Metal2        0.30 um  0.200 um wide (wire inside port ring_clk, left out)  limit    140.0 uA  ok
- ring_clk Metal2        0.12 um  0.400 um wide (special wire)  limit    280.0 uA  ok
- ring_clk Metal2        0.16 um  0.200 um wide (wire inside ring_clk_insertion_1105878/A, left out)  limit    140.0 uA  ok
- ring_clk Metal2        0.68 um  0.400 um wide (covering patch)  limit    280.0 uA  ok
- ring_clk Metal3        0.12 um  0.400 um wide (patch)  no current
- ring_clk Metal2        0.06 um  0.400 um wide (patch inside ring_clk_insertion_1105878/A, left out)  no current
- ring_clk Metal2        0.58 um  0.400 um wide (patch)  no current
- ring_clk Via1_XY      1 cuts on Via1  limit    140.0 uA  ok
- ring_clk Via2_YX      1 cuts on Via2  limit    140.0 uA  ok
- ring_clk Via3_XY      1 cuts on Via3  limit    140.0 uA  ok
- ring_clk Via4_YX      1 cuts on Via4  limit    140.0 uA  ok
- pass

Decoupling cells
----------------

The decoupling cells sg13g2_decap_8 and sg13g2_decap_4 stand in free sites of the core. Each holds an n-MOS device with its gate on VDD and its drain, source and bulk on VSS, and a p-MOS device the other way round, so both channels are inverted across the supply. The capacitance between VDD and VSS comes from an AC analysis in ngspice-45 of the kit's cell netlists with the kit's MOS models, biased at the corner's supply and temperature, as the imaginary part of the supply current at 10 MHz. It agrees with the figures at 1 MHz and 100 MHz within 0.01%. This is the small-signal capacitance at full bias, and it leaves out the n-well junction, the other cells' own capacitance and the grid's.

.. list-table::
   :header-rows: 1

   * - Corner
     - MOS models
     - Supply (V)
     - Temperature (C)
   * - slow
     - mos_ss
     - 1.08
     - 125
   * - typical
     - mos_tt
     - 1.20
     - 25
   * - fast
     - mos_ff
     - 1.32
     - -40

.. list-table::
   :header-rows: 1

   * - Cell
     - Gate area (um²)
     - Slow (fF)
     - Typical (fF)
     - Fast (fF)
     - Typical per gate area (fF/um²)
   * - sg13g2_decap_4
     - 1.420
     - 17.07
     - 17.92
     - 18.62
     - 12.62
   * - sg13g2_decap_8
     - 2.840
     - 33.77
     - 35.47
     - 36.87
     - 12.49

The cells are counted on the layout build/flow-1.6/final.def (SHA-256 32deba365ee6). A cell belongs to the placement region whose box holds its origin, and fill cells are listed for comparison.

.. list-table::
   :header-rows: 1

   * - Region
     - sg13g2_decap_8
     - sg13g2_decap_4
     - Fill cells
     - Cell area (um²)
     - Slow (nF)
     - Typical (nF)
     - Fast (nF)
   * - seq_port_flops
     - 2956
     - 349
     - 42
     - 40076
     - 0.106
     - 0.111
     - 0.115
   * - dac_port_flops
     - 2697
     - 737
     - 56
     - 39603
     - 0.104
     - 0.109
     - 0.113
   * - adc_port_flops
     - 10928
     - 663
     - 46
     - 143606
     - 0.380
     - 0.400
     - 0.415
   * - lanes_west
     - 7241
     - 5530
     - 1129
     - 132101
     - 0.339
     - 0.356
     - 0.370
   * - lanes_east
     - 7179
     - 5703
     - 1145
     - 132569
     - 0.340
     - 0.357
     - 0.371
   * - record_buffers
     - 20223
     - 2114
     - 663
     - 272191
     - 0.719
     - 0.755
     - 0.785
   * - bist
     - 2926
     - 225
     - 53
     - 38796
     - 0.103
     - 0.108
     - 0.112
   * - ring
     - 3764
     - 2880
     - 512
     - 68708
     - 0.176
     - 0.185
     - 0.192
   * - outside the regions
     - 54388
     - 21678
     - 8458
     - 848101
     - 2.206
     - 2.318
     - 2.409
   * - total
     - 112302
     - 39879
     - 12104
     - 1715751
     - 4.473
     - 4.699
     - 4.883

At 167.474 mW (sign-off's power check of the workload run signoff-26), 1.2 V and 140 MHz, the block switches the charge below in every clock. The droop is a bound from charge balance, not a transient simulation, because the grid and its taps resupply the rails within the clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Charge per clock, P / (V f)
     - 0.997 nC
   * - Switched capacitance, P / (V² f)
     - 0.831 nF
   * - Decoupling capacitance (typical)
     - 4.699 nF
   * - Decoupling over switched capacitance
     - 5.66
   * - Droop if the cells alone supplied one clock's charge
     - 212.2 mV (17.68% of VDD)

The figures are written by scripts/decap_report.py.
