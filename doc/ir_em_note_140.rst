IR drop and electromigration
============================

The supply grid is fed at six taps per rail on TopMetal1 and carries the current down TopMetal1 straps of 10 um at 50 um per net, joined on each quarter line by a TopMetal1 bar of each net with Metal5 bridges where a strap crosses the other net's bar, a Metal5 mesh of 2 um straps every six rows per net over cells and macros, and the Metal1 rails. This note gives the static drop and the current of every strap and via of that grid against the derated EM limit, for both windows of the sustained workload.

Every figure comes from the sign-off analyses named below, on the layout build/flow-1.6/final.def (SHA-256 e8a537e08521). The note is written by scripts/em_check.py (make em-check), which reads the power and drop figures from each run's report and the currents from its analysis files, so the figures equal those of the runs. Each strap and via takes the larger current of the two windows, scaled by 1.25, against 35% of the technology LEF's DC limit, which is 70% of a limit halved for a 125 C junction over a 15-year life.

.. list-table::
   :header-rows: 1

   * - Window
     - Run folder
     - Power (mW)
     - VDD drop
     - VSS drop
   * - walk (peak)
     - build/signoff/brioude_cal_140
     - 168.5
     - 0.35733 % (at most 1.6), 4.29 mV
     - 0.39625 % (at most 1.6), 4.75 mV
   * - search
     - build/signoff/search-1.6
     - 117.0
     - 0.3035 % (at most 1.6), 3.64 mV
     - 0.29575 % (at most 1.6), 3.55 mV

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
     - 0.44 um rail, bound
     - 0.1437
     - 0.1540
     - 93.3%
     - y 1217.16, x 1405.08 to 1455.08
     - walk
   * - Metal5
     - 2 um strap
     - 1.1501
     - 1.4000
     - 82.2%
     - (1342.37, 432.09)
     - walk
   * - TopVia1
     - via of 33 cuts (per cut)
     - 0.3186
     - 0.4900
     - 65.0%
     - (1355.08, 428.25)
     - walk
   * - TopMetal1
     - 10 um strap
     - 30.1750
     - 52.5000
     - 57.5%
     - (1355.08, 1268.25)
     - walk
   * - Via4
     - via of 36 cuts (per cut)
     - 0.0386
     - 0.1400
     - 27.5%
     - (1359.57, 432.81)
     - walk
   * - Via3
     - via of 6 cuts (per cut)
     - 0.0297
     - 0.1400
     - 21.2%
     - (1355.08, 1217.16)
     - walk
   * - Via2
     - via of 6 cuts (per cut)
     - 0.0297
     - 0.1400
     - 21.2%
     - (1355.08, 1217.16)
     - walk
   * - Via1
     - via of 6 cuts (per cut)
     - 0.0297
     - 0.1400
     - 21.2%
     - (1355.08, 1217.16)
     - walk

The analysis reads up to 0.2156 mA in a Metal1 rail segment at (2193.91, 1247.40), 140.0% of the limit at 1.25 times, but these readings are not the rails' own currents. Counting every resistor that the analysis lists at a Metal1 node (rail segments and vias to Metal2) and the current of each cell whose terminal it lists there, the largest current at a node exceeds the sum of the others by more than the largest cell current (69.3 uA) at 1,544 nodes in the walk window and 151 nodes in the search window, by up to 0.170 mA. The listing leaves out the connections between each cell's terminal and its power pin shapes. With the nodes inside one cell's pin shapes taken as one node, only 0 (walk) and 0 (search) remain broken, so rail current passes through those connections instead of the rail's metal.

The rails are therefore held to a bound of their own: every cell's current on a rail section between two stacks of the net, drawn from one end, plus 0.168 of the largest current of the Metal5 straps beside it, the ratio of their conductances.

Every strap and via of this rail is within the EM limit.
Not judged, since they lie in cell or macro pins or inside a via's own metal: 421249 Metal1 outside the grid's wires (cell or macro pins), 875 Metal1 to Metal2 outside the grid's vias, 3707 Metal4 outside the grid's wires (cell or macro pins), 29 Metal5 to TopMetal1 outside the grid's vias, 21203 metal inside a via.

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
     - 0.44 um rail, bound
     - 0.1487
     - 0.1540
     - 96.5%
     - y 1198.26, x 1380.08 to 1430.08
     - walk
   * - TopVia1
     - via of 33 cuts (per cut)
     - 0.4025
     - 0.4900
     - 82.1%
     - (1330.08, 422.25)
     - walk
   * - Metal5
     - 2 um strap
     - 0.9390
     - 1.4000
     - 67.1%
     - (1315.85, 420.75)
     - walk
   * - TopMetal1
     - 10 um strap
     - 30.4625
     - 52.5000
     - 58.0%
     - (1330.08, 426.50)
     - walk
   * - Via4
     - via of 36 cuts (per cut)
     - 0.0279
     - 0.1400
     - 19.9%
     - (1333.05, 421.47)
     - walk
   * - Via3
     - via of 6 cuts (per cut)
     - 0.0244
     - 0.1400
     - 17.4%
     - (1930.08, 1236.06)
     - walk
   * - Via2
     - via of 6 cuts (per cut)
     - 0.0244
     - 0.1400
     - 17.4%
     - (1930.08, 1236.06)
     - walk
   * - Via1
     - via of 6 cuts (per cut)
     - 0.0244
     - 0.1400
     - 17.4%
     - (1930.08, 1236.06)
     - walk

The analysis reads up to 0.2265 mA in a Metal1 rail segment at (2175.49, 1251.18), 147.1% of the limit at 1.25 times, but these readings are not the rails' own currents. Counting every resistor that the analysis lists at a Metal1 node (rail segments and vias to Metal2) and the current of each cell whose terminal it lists there, the largest current at a node exceeds the sum of the others by more than the largest cell current (69.3 uA) at 3,597 nodes in the walk window and 703 nodes in the search window, by up to 0.180 mA. The listing leaves out the connections between each cell's terminal and its power pin shapes. With the nodes inside one cell's pin shapes taken as one node, only 0 (walk) and 0 (search) remain broken, so rail current passes through those connections instead of the rail's metal.

The rails are therefore held to a bound of their own: every cell's current on a rail section between two stacks of the net, drawn from one end, plus 0.168 of the largest current of the Metal5 straps beside it, the ratio of their conductances.

Every strap and via of this rail is within the EM limit.
Not judged, since they lie in cell or macro pins or inside a via's own metal: 612068 Metal1 outside the grid's wires (cell or macro pins), 306 Metal1 to Metal2 outside the grid's vias, 4219 Metal4 outside the grid's wires (cell or macro pins), 234 Metal4 to Metal5 outside the grid's vias, 77 Metal5 to TopMetal1 outside the grid's vias, 37658 metal inside a via.

Clock trunk
-----------

The trunk of clk from the port to the first buffers, from scripts/clock_trunk.py on the same layout:

- clk drives 3 cells, 60.9 fF, 28.1 uA at 1.25 times its switching current (1.32 V, 7.14 ns)
- Metal2        0.05 um  0.200 um wide (patch inside clk_insertion_1103039/A, left out)  no current
- Metal2        0.28 um  0.400 um wide (patch, covering patch)  no current
- Metal3        0.32 um  0.200 um wide (patch inside clk_converter_root/A, left out)  no current
- Metal2        0.04 um  0.200 um wide (patch inside clk_converter_root/A, left out)  no current
- Metal2        0.29 um  0.400 um wide (patch, covering patch)  no current
- Metal5       36.00 um  0.400 um wide  limit    280.0 uA  ok
- Metal4       12.48 um  0.400 um wide  limit    280.0 uA  ok
- Metal4        0.40 um  0.200 um wide (wire inside port clk, left out)  limit    140.0 uA  ok
- Metal4        0.56 um  0.400 um wide (special wire)  limit    280.0 uA  ok
- Metal4        0.40 um  0.200 um wide (wire inside port clk, left out)  limit    140.0 uA  ok
- Metal4        0.56 um  0.400 um wide (special wire)  limit    280.0 uA  ok
- Metal4      131.34 um  0.400 um wide  limit    280.0 uA  ok
- Metal4        0.18 um  0.400 um wide (wire inside clk_converter_root/A, left out)  limit    280.0 uA  ok
- Metal4      122.88 um  0.400 um wide  limit    280.0 uA  ok
- Metal3        6.96 um  0.400 um wide  limit    280.0 uA  ok
- Metal3        0.24 um  0.200 um wide (wire inside clk_macro_root/A, left out)  limit    140.0 uA  ok
- Metal3        3.12 um  0.400 um wide  limit    280.0 uA  ok
- Metal3        0.22 um  0.200 um wide (wire inside clk_insertion_1103039/A, left out)  limit    140.0 uA  ok
- Metal3        0.02 um  0.400 um wide (covering patch)  limit    280.0 uA  ok
- Metal2        0.16 um  0.200 um wide (wire inside clk_macro_root/A, left out)  limit    140.0 uA  ok
- Metal2        0.80 um  0.400 um wide (covering patch)  limit    280.0 uA  ok
- Metal2        6.60 um  0.400 um wide  limit    280.0 uA  ok
- Metal3        0.19 um  0.015 um wide (patch inside port clk, left out)  no current
- Metal3        0.19 um  0.200 um wide (patch inside port clk, left out)  no current
- Metal3        0.00 um  0.010 um wide (patch inside port clk, left out)  no current
- Metal3        0.38 um  0.010 um wide (patch inside port clk, left out)  no current
- Metal2        0.12 um  0.400 um wide (patch)  no current
- Metal3        0.12 um  0.400 um wide (patch)  no current
- Metal2        0.12 um  0.400 um wide (patch)  no current
- Metal3        0.04 um  0.400 um wide (patch)  no current
- Metal2        0.06 um  0.400 um wide (patch inside clk_macro_root/A, left out)  no current
- Metal2        0.70 um  0.400 um wide (patch)  no current
- Via1_XY      1 cuts on Via1  limit    140.0 uA  ok
- Via2_YX      1 cuts on Via2  limit    140.0 uA  ok
- Via3_XY      1 cuts on Via3  limit    140.0 uA  ok
- Via4_YX      1 cuts on Via4  limit    140.0 uA  ok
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

The cells are counted on the layout build/flow-1.6/final.def (SHA-256 e8a537e08521). A cell belongs to the placement region whose box holds its origin, and fill cells are listed for comparison.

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
     - 2966
     - 329
     - 44
     - 40058
     - 0.106
     - 0.111
     - 0.115
   * - dac_port_flops
     - 2698
     - 709
     - 66
     - 39412
     - 0.103
     - 0.108
     - 0.113
   * - adc_port_flops
     - 10867
     - 755
     - 56
     - 143499
     - 0.380
     - 0.399
     - 0.415
   * - lanes_west
     - 7164
     - 5609
     - 1145
     - 131696
     - 0.338
     - 0.355
     - 0.369
   * - lanes_east
     - 7293
     - 5239
     - 1225
     - 130650
     - 0.336
     - 0.353
     - 0.366
   * - record_buffers
     - 20153
     - 2186
     - 669
     - 271824
     - 0.718
     - 0.754
     - 0.784
   * - bist
     - 2936
     - 209
     - 71
     - 38806
     - 0.103
     - 0.108
     - 0.112
   * - ring
     - 3797
     - 2822
     - 505
     - 68706
     - 0.176
     - 0.185
     - 0.193
   * - outside the regions
     - 54387
     - 21544
     - 8210
     - 847116
     - 2.204
     - 2.315
     - 2.407
   * - total
     - 112261
     - 39402
     - 11991
     - 1711768
     - 4.463
     - 4.689
     - 4.873

At 168.535 mW (sign-off's power check of the workload run), 1.2 V and 140 MHz, the block switches the charge below in every clock. The droop is a bound from charge balance, not a transient simulation, because the grid and its taps resupply the rails within the clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Charge per clock, P / (V f)
     - 1.003 nC
   * - Switched capacitance, P / (V² f)
     - 0.836 nF
   * - Decoupling capacitance (typical)
     - 4.689 nF
   * - Decoupling over switched capacitance
     - 5.61
   * - Droop if the cells alone supplied one clock's charge
     - 214.0 mV (17.83% of VDD)

The figures are written by scripts/decap_report.py.
