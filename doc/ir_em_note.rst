IR drop and electromigration
============================

The supply grid is fed at six taps per rail on TopMetal1 and carries the current down TopMetal1 straps of 10 um at 50 um per net, joined on each quarter line by a TopMetal1 bar of each net with Metal5 bridges where a strap crosses the other net's bar, a Metal5 mesh of 2 um straps every six rows per net over cells and macros, and the Metal1 rails. This note gives the static drop and the current of every strap and via of that grid against the derated EM limit, for both windows of the sustained workload.

Every figure comes from the sign-off analyses named below (run signoff-25), on the layout build/eco/brioude_cal-1.5.def (SHA-256 dd1e70bb3297). The note is written by scripts/em_check.py (make em-check), which reads the power and drop figures from each run's report and the currents from its analysis files, so the figures equal those of the runs. Each strap and via takes the larger current of the two windows, scaled by 1.25, against 35% of the technology LEF's DC limit, which is 70% of a limit halved for a 125 C junction over a 15-year life.

.. list-table::
   :header-rows: 1

   * - Window
     - Run folder
     - Power (mW)
     - VDD drop
     - VSS drop
   * - walk (peak)
     - build/signoff/brioude_cal
     - 144.3
     - 0.30033 % (at most 1.6), 3.6 mV
     - 0.26067 % (at most 1.6), 3.13 mV
   * - search
     - build/signoff/search
     - 99.5
     - 0.22725 % (at most 1.6), 2.73 mV
     - 0.21858 % (at most 1.6), 2.62 mV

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
     - 0.1499
     - 0.1540
     - 97.3%
     - (1417.37, 1247.40)
     - walk
   * - Metal5
     - 2 um strap
     - 1.0195
     - 1.4000
     - 72.8%
     - (1342.37, 432.09)
     - walk
   * - TopVia1
     - via of 33 cuts (per cut)
     - 0.2814
     - 0.4900
     - 57.4%
     - (1355.08, 428.25)
     - walk
   * - TopMetal1
     - 10 um strap
     - 27.6250
     - 52.5000
     - 52.6%
     - (455.08, 1268.25)
     - walk
   * - Via4
     - via of 36 cuts (per cut)
     - 0.0338
     - 0.1400
     - 24.1%
     - (1359.57, 432.81)
     - walk
   * - Via3
     - via of 6 cuts (per cut)
     - 0.0224
     - 0.1400
     - 16.0%
     - (1355.08, 1247.40)
     - walk
   * - Via2
     - via of 6 cuts (per cut)
     - 0.0224
     - 0.1400
     - 16.0%
     - (1355.08, 1247.40)
     - walk
   * - Via1
     - via of 6 cuts (per cut)
     - 0.0224
     - 0.1400
     - 16.0%
     - (1355.08, 1247.40)
     - walk

Every rail, strap and via of this net is within the EM limit.
Not judged, since they lie in cell or macro pins or inside a via's own metal: 394614 Metal1 outside the grid's wires (cell or macro pins), 756 Metal1 to Metal2 outside the grid's vias, 3755 Metal4 outside the grid's wires (cell or macro pins), 29 Metal5 to TopMetal1 outside the grid's vias, 20990 metal inside a via.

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
     - 0.1095
     - 0.1540
     - 71.1%
     - (2170.97, 1228.50)
     - walk
   * - TopVia1
     - via of 33 cuts (per cut)
     - 0.3382
     - 0.4900
     - 69.0%
     - (1330.08, 422.25)
     - walk
   * - Metal5
     - 2 um strap
     - 0.8196
     - 1.4000
     - 58.5%
     - (1315.85, 420.75)
     - walk
   * - TopMetal1
     - 10 um strap
     - 26.1500
     - 52.5000
     - 49.8%
     - (1330.08, 426.50)
     - walk
   * - Via4
     - via of 36 cuts (per cut)
     - 0.0252
     - 0.1400
     - 18.0%
     - (1333.05, 489.51)
     - walk
   * - Via3
     - via of 6 cuts (per cut)
     - 0.0178
     - 0.1400
     - 12.7%
     - (1330.08, 1440.18)
     - walk
   * - Via2
     - via of 6 cuts (per cut)
     - 0.0178
     - 0.1400
     - 12.7%
     - (1330.08, 1440.18)
     - walk
   * - Via1
     - via of 6 cuts (per cut)
     - 0.0178
     - 0.1400
     - 12.7%
     - (1330.08, 1440.18)
     - walk

Every rail, strap and via of this net is within the EM limit.
Not judged, since they lie in cell or macro pins or inside a via's own metal: 586707 Metal1 outside the grid's wires (cell or macro pins), 275 Metal1 to Metal2 outside the grid's vias, 4219 Metal4 outside the grid's wires (cell or macro pins), 227 Metal4 to Metal5 outside the grid's vias, 86 Metal5 to TopMetal1 outside the grid's vias, 36671 metal inside a via.

Clock trunk
-----------

The trunk of each clock port from the port to the first buffers, from scripts/clock_trunk.py on the same layout:

- clk drives 2 cells, 48.5 fF, 19.2 uA at 1.25 times its switching current (1.32 V, 8.33 ns)
- clk Metal3        0.32 um  0.200 um wide (patch inside clk_converter_root/A, left out)  no current
- clk Metal2        0.03 um  0.200 um wide (patch inside clk_converter_root/A, left out)  no current
- clk Metal2        0.28 um  0.400 um wide (patch, covering patch)  no current
- clk Metal2        0.04 um  0.200 um wide (patch inside clkbuf_0_clk/A, left out)  no current
- clk Metal2        0.28 um  0.400 um wide (patch, covering patch)  no current
- clk Metal4      132.30 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal4        0.18 um  0.400 um wide (wire inside clk_converter_root/A, left out)  limit    280.0 uA  ok
- clk Metal4      136.32 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal3        0.16 um  0.200 um wide (wire inside port clk, left out)  limit    140.0 uA  ok
- clk Metal3        0.68 um  0.400 um wide (special wire)  limit    280.0 uA  ok
- clk Metal3       36.12 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal3        1.44 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal3       11.76 um  0.400 um wide  limit    280.0 uA  ok
- clk Metal3        0.24 um  0.200 um wide (wire inside clkbuf_0_clk/A, left out)  limit    140.0 uA  ok
- clk Metal3        0.12 um  0.400 um wide (patch)  no current
- clk Metal2        0.12 um  0.400 um wide (patch)  no current
- clk Metal2        0.12 um  0.400 um wide (patch)  no current
- clk Via1_XY      1 cuts on Via1  limit    140.0 uA  ok
- clk Via2_YX      1 cuts on Via2  limit    140.0 uA  ok
- clk Via3_XY      1 cuts on Via3  limit    140.0 uA  ok
- ring_clk drives 1 cells, 11.2 fF, 0.7 uA at 1.25 times its switching current (1.32 V, 50.0 ns)
- ring_clk Metal2        0.04 um  0.200 um wide (patch inside clkbuf_0_ring_clk/A, left out)  no current
- ring_clk Metal2        0.29 um  0.400 um wide (patch, covering patch)  no current
- ring_clk Metal4       16.30 um  0.400 um wide  limit    280.0 uA  ok
- ring_clk Metal4        0.08 um  0.400 um wide (special wire)  limit    280.0 uA  ok
- ring_clk Metal3        2.64 um  0.400 um wide  limit    280.0 uA  ok
- ring_clk Metal3        0.24 um  0.200 um wide (wire inside clkbuf_0_ring_clk/A, left out)  limit    140.0 uA  ok
- ring_clk Metal3        0.96 um  0.400 um wide (special wire)  limit    280.0 uA  ok
- ring_clk Metal2        0.30 um  0.200 um wide (wire inside port ring_clk, left out)  limit    140.0 uA  ok
- ring_clk Metal2        0.12 um  0.400 um wide (special wire)  limit    280.0 uA  ok
- ring_clk Metal2        0.12 um  0.400 um wide (patch)  no current
- ring_clk Via1_XY      1 cuts on Via1  limit    140.0 uA  ok
- ring_clk Via2_YX      1 cuts on Via2  limit    140.0 uA  ok
- ring_clk Via3_XY      1 cuts on Via3  limit    140.0 uA  ok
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

The cells are counted on the layout build/eco/brioude_cal-1.5.def (SHA-256 dd1e70bb3297). A cell belongs to the placement region whose box holds its origin, and fill cells are listed for comparison.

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
     - 3022
     - 393
     - 38
     - 41234
     - 0.109
     - 0.114
     - 0.119
   * - dac_port_flops
     - 2778
     - 751
     - 54
     - 40733
     - 0.107
     - 0.112
     - 0.116
   * - adc_port_flops
     - 10960
     - 726
     - 50
     - 144470
     - 0.382
     - 0.402
     - 0.418
   * - lanes_west
     - 8223
     - 6090
     - 1361
     - 148637
     - 0.382
     - 0.401
     - 0.417
   * - lanes_east
     - 8199
     - 6216
     - 1244
     - 149247
     - 0.383
     - 0.402
     - 0.418
   * - record_buffers
     - 21586
     - 3237
     - 531
     - 297652
     - 0.784
     - 0.824
     - 0.856
   * - bist
     - 2989
     - 290
     - 66
     - 40067
     - 0.106
     - 0.111
     - 0.116
   * - outside the regions
     - 61534
     - 23838
     - 8508
     - 954538
     - 2.485
     - 2.610
     - 2.713
   * - total
     - 119291
     - 41541
     - 11852
     - 1816579
     - 4.737
     - 4.976
     - 5.172

At 144.332 mW (sign-off's power check of the workload run signoff-25), 1.2 V and 120 MHz, the block switches the charge below in every clock. The droop is a bound from charge balance, not a transient simulation, because the grid and its taps resupply the rails within the clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Charge per clock, P / (V f)
     - 1.002 nC
   * - Switched capacitance, P / (V² f)
     - 0.835 nF
   * - Decoupling capacitance (typical)
     - 4.976 nF
   * - Decoupling over switched capacitance
     - 5.96
   * - Droop if the cells alone supplied one clock's charge
     - 201.4 mV (16.78% of VDD)

The figures are written by scripts/decap_report.py.
