Brioude-CAL integration notes
=============================

Brioude-CAL is the playback calibration engine of the waveform generator. It
sits between the waveform sequencer on its west edge and the DAC and loopback
ADC on its east edge, and it is controlled through a register ring on its
south edge. These notes give the chip team what it needs to place, connect,
clock, power, time and operate the block. The ports and registers are
specified in Brioude-CAL interface, and the design with its floorplan and
clock plan in Brioude-CAL specification.

Release 1.5 adds one function to release 1.4. CORE_STATUS bit 12 is a sticky
flag that is set when a lane clips a sample that leaves with ``dac_valid``
high, and that every reply to a command carries and clears (Brioude-CAL
interface, section Clipped flag). The change was made in the metal layers of
release 1.4's layout on its spare cells (see "Spare cells"). Every cell of
release 1.4 keeps its place and master, so the outline, the pins, the supply
grid and the base layers are those of release 1.4. Release 1.6, a 140 MHz
grade of release 1.5's RTL with a layout of its own, takes the same place in
the chip (see "140 MHz grade").

Every figure names the run that it comes from. Run signoff-18 is the
sign-off run of release 1.5, ``make signoff`` from an empty build folder,
which rebuilds release 1.4's layout, checks that its final DEF is release
1.4's, makes the change on it and signs off the result. Sign-off's verdict
in it is SIGNOFF PASS. The project's own checks named below (``make
clock-report``, ``make reset-tree``, ``make clock-trunk``, ``make
em-check``, the gate-level runs and ``make views`` with its read-back) ran
on release 1.5's layout in that same ``make signoff``, and all of them
passed. Release 1.4's figures come from its sign-off run, signoff-16. The
run record "The clipped flag on release 1.4's spare cells" describes the
change.

Outline and orientation
-----------------------

The block is a rectangle of 2,700.48 by 1,701.00 um with its origin at the
lower left corner. Its core is 2,680.32 by 1,678.32 um, inset 10.08 um at
the sides and 11.34 um at the top and bottom, as in release 1.4 and as
sign-off measures them in run signoff-18. The block is meant to be placed
in R0, with the sequencer to its west and the converter to its east, and the
abstract declares no symmetry. The edges named below are those of R0.

The block routes signals and supplies on Metal1 to TopMetal1, and the
abstract obstructs all six layers over the whole outline except the supply
taps. The chip may cross the block on TopMetal2 only.

Pins
----

Signal pins sit on the block's edge, on Metal3 at the west and east edges
(0.72 um deep and 0.20 um wide) and on Metal2 at the south edge (0.20 um wide
and 0.72 um deep). The ``clk`` pin is larger, 4.00 by 0.80 um on Metal3, for
the clock trunk. Positions are measured along the edge from the block's lower
left corner, at the pin's centre, from the final layout of run signoff-18
(``build/views/pins.txt``). Every pin lies where it lies in release 1.4.

=====  =========  =================  ====  ===================
Edge   Layer      Port               Pins  Position (um)
=====  =========  =================  ====  ===================
west   Metal3     ``seq_valid``      1     y 1,188.18
west   Metal3     ``seq_data``       64    y 1,190.28 to 1,419.18
east   Metal3     ``adc_data``       16    y 203.28 to 234.78
east   Metal3     ``dac_valid``      1     y 1,255.38
east   Metal3     ``dac_data``       64    y 1,257.48 to 1,410.78
east   Metal3     ``clk``            1     y 1,339.80
south  Metal2     ``scan_en``        1     x 20.64
south  Metal2     ``scan_in``        8     x 23.04 to 39.84
south  Metal2     ``test_mode``      1     x 207.84
south  Metal2     ``status_*``       6     x 210.24 to 222.24
south  Metal2     ``scan_out``       8     x 224.64 to 241.44
south  Metal2     ``rst_n``          1     x 243.84
south  Metal2     ``ring_update``    1     x 246.24
south  Metal2     ``ring_shift``     1     x 248.64
south  Metal2     ``ring_rst_n``     1     x 251.04
south  Metal2     ``ring_out``       1     x 253.44
south  Metal2     ``ring_in``        1     x 255.84
south  Metal2     ``ring_clk``       1     x 258.24
=====  =========  =================  ====  ===================

The north edge has no pins. The exact rectangle of every pin is in the LEF
abstract, which the read-back holds to the layout. Against release 1.3
(run signoff-14), the highest ``seq_data`` pin lies 4.20 um lower, and
``dac_valid`` has moved from y 1,412.88 above the ``dac_data`` pins to
y 1,255.38 below them. The order of the bits along the west and east edges,
and of ``scan_out[0]`` to ``[2]``, has changed as well. The other south pins,
the ranges of ``adc_data`` and ``dac_data``, and ``clk`` have not moved.

Every input pin drives a single cell, except ``clk``, which drives the roots
of its two trees. The flow places an input buffer (``sg13g2_buf_2``, named
after its port, as ``seq_data_5__input_buffer``) beside every data input pin
but ``scan_en``, and the reset pins have their own buffers (see "Resets").
The repairs that follow may resize, move or replace these buffers, and the
table gives what each pin drives in the final layout of release 1.4 (run
signoff-16). Release 1.5's change moved no cell and left the net of every
port as it was in the DEF of release 1.4, so the table holds for release 1.5
(run signoff-18) as well. The distance is from
the pin's centre to the cell's origin, along x plus y, and the load is the
pin capacitance of the slow corner's Liberty view, wire included.

.. list-table::
   :header-rows: 1
   :widths: 34 34 16 16

   * - Pins
     - Cell at the pin
     - Distance (um)
     - Load (fF)
   * - ``ring_in``, ``ring_shift``, ``scan_in[2]``, ``[3]`` and ``[7]``
     - input buffer, ``sg13g2_buf_2``
     - 11
     - 3.9 to 4.5
   * - ``scan_in[6]``
     - input buffer, ``sg13g2_buf_4``
     - 15
     - 6.5
   * - ``test_mode``
     - input buffer, ``sg13g2_buf_1``
     - 11
     - 3.5
   * - ``adc_data`` (16)
     - input buffer, ``sg13g2_buf_1``
     - 20 to 51
     - 5.0 to 9.6
   * - ``seq_data`` (64), ``seq_valid``
     - input buffer, a delay cell (``sg13g2_dlygate4sd1_1`` or ``sd2_1``), or
       ``sg13g2_buf_1`` for ``seq_data[27]`` and ``[63]``
     - 11 to 170
     - 2.9 to 24.7
   * - ``ring_update``, ``scan_in[0]``, ``scan_in[4]``
     - repair inverter, ``sg13g2_inv_4``
     - 11 to 14
     - 12.2 to 12.3
   * - ``scan_in[1]``
     - repair inverter, ``sg13g2_inv_1``
     - 13
     - 4.2
   * - ``scan_in[5]``
     - repair buffer, ``sg13g2_buf_4``
     - 315
     - 34.3
   * - ``scan_en``
     - repair buffer, ``sg13g2_buf_4``, ahead of the ``scan_en`` tree
     - 299
     - 29.6
   * - ``rst_n``, ``ring_rst_n``
     - ``sg13g2_buf_4``
     - 18 and 26
     - 5.9, 6.9
   * - ``clk``
     - two ``sg13g2_buf_8``, the roots of its trees
     - 176 and 186
     - 50.9
   * - ``ring_clk``
     - ``sg13g2_buf_8``
     - 20
     - 10.4

The first cells of ``scan_en`` and ``scan_in[5]`` stand about 300 um from
their pins, and these two pins carry the largest loads after ``clk``.

Power
-----

VDD and VSS run in the block as Metal1 rails, a Metal5 mesh and vertical
TopMetal1 straps, 10 um wide at 50 um per net, with VSS 25 um west of VDD.
The macros' array supply is tied to VDD inside the block. The chip feeds each
rail through six taps on those straps, three on the south quarter line
(y = H/4) and three on the north one (y = 3H/4), at the strap of the rail
nearest x = W/6, W/2 and 5W/6. Sign-off's IR analysis takes the supply at
exactly these points, and the abstract gives each tap as a supply pin of 10
by 10 um centred on it.

Along each quarter line the straps of a net are joined by a horizontal
TopMetal1 bar 10 um wide, so that a tap feeds the neighbouring straps
directly. The VDD bar lies 7.5 um below the line and the VSS bar 7.5 um above
it. A strap that crosses the other net's bar is cut 2.5 um clear of it and
bridged under it on Metal5, so that every strap keeps a stub in the 15 um
between the bars, and the taps lie on those stubs. The bars run over the
whole width of the core, over the macros as well, and take the TopMetal1
tracks there (run record "Joins of the supply straps at the taps"). In the
140 MHz grade the bars are 30 um wide, the VDD bar from 7.5 to 37.5 um below
the line and the VSS bar from 7.5 to 37.5 um above it, and the tap squares
and stubs are where release 1.5's are.

===  =====================  ============================================
Net  Quarter line (y, um)   Tap centres (x, um)
===  =====================  ============================================
VDD  425.25 and 1,275.75    455.08, 1,355.08, 2,255.08
VSS  425.25 and 1,275.75    430.08, 1,330.08, 2,230.08
===  =====================  ============================================

The currents below come from the IR and EM note (document "IR drop and
electromigration") as ``make em-check`` wrote it in run signoff-18, and the
power and static drop from sign-off's report of that run. The peak of the
workload is its walk window (144.3 mW against 99.5 mW in the search window),
and the figures are the walk window's. The note gives each rail's total and
the worst strap segment, and the tap figure below is the rail current shared
equally by six taps. Each tap's own current, from the same analysis, is given
with the TopVia2 cuts it needs under "140 MHz grade", for both grades. The
worst TopMetal1 segment lies on the stub of a tap in both rails, and a tap
feeds its stub on both sides, so a single tap can carry up to twice that
segment's current.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure, run signoff-18
     - At the workload
     - At 1.25 times
   * - Power (walk window, typical corner)
     - 144.3 mW
     - 180.4 mW
   * - Current per rail, the power over 1.2 V
     - 120.3 mA
     - 150.3 mA
   * - Current per tap, the rail shared by six taps
     - 20.0 mA
     - 25.1 mA
   * - Worst VDD TopMetal1 segment, 7.5 um below the tap at (455.08, 1,275.75)
     - 22.10 mA
     - 27.63 mA
   * - Worst VSS TopMetal1 segment, 1.25 um above the tap at (1,330.08, 425.25)
     - 20.92 mA
     - 26.15 mA
   * - Static drop from the taps, VDD / VSS
     - 0.300% / 0.261% (3.60 / 3.13 mV)
     - not run

The static drop limit of the specification, 2% of the supply at 1.25 times
the peak workload, is 1.6% at the workload's own power and counts from the
taps, so the chip's own drop up to the taps adds to it and must be budgeted
at the chip level.

The free sites of the core hold decoupling cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``), and fill cells stand only where neither fits and in
the boxes of the spare groups (see "Spare cells"). In run signoff-18 the
block holds 160,832 decoupling cells with 4.98 nF between VDD and VSS at the
typical corner, 6.0 times the capacitance that the workload switches in one
clock. The IR and EM note gives their count and capacitance in each
placement region, in its section Decoupling cells.

The chip's TopMetal2 must provide the following.

* A TopVia2 array inside each of the twelve tap pins. The block's derating,
  35% of the technology LEF's 10 mA per cut, gives 3.5 mA per cut. The bound
  of twice the worst segment, 55.3 mA at 1.25 times, needs 16 cuts, and a
  10 um square takes a 5 by 5 array of 0.9 um cuts at 1.06 um spacing, so
  the whole square should be filled. Each tap's own current needs at most 10
  cuts in release 1.5 (run signoff-18).
* A TopMetal2 connection of the tap's own net to every tap. The VDD and VSS
  taps of one quarter line are 25 um apart, so a strap of one net that
  crosses a tap of the other net must carry no via there.
* TopMetal2 routing over the rest of the block is free. The block has no
  shapes on TopMetal2 or TopVia2.

Clocks
------

============  =====  =============  =====  =========================================
Clock         Pin    func and bist  shift  Source
============  =====  =============  =====  =========================================
``clk``       east   8.33 ns        40 ns  The DAC clock divided by four outside the
                                           block (four samples a clock at 480 MS/s).
                                           The tester in shift mode.
``ring_clk``  south  50 ns          40 ns  The chip's ring controller, asynchronous
                                           to ``clk``. The tester in shift mode.
============  =====  =============  =====  =========================================

The converter ports are timed from the clock at the block's ``clk`` pin,
because the converter runs on the DAC clock, whose phase reaches the block at
that pin. The chip must therefore deliver to the ``clk`` pin the phase of the
divided DAC clock that the converter's retiming uses. Inside
the block a short branch feeds the 81 converter port flops (65 for
``dac_data`` and ``dac_valid``, 16 for ``adc_data``), and the main tree feeds
every other register and the macros. Both trees of ``clk`` have a repeater
at least every 800 um along each branch. Release 1.5 keeps release 1.4's
clock trees. In run signoff-18 the clock tree stage of the base layout built
the main tree with 1,716 buffers on paths 10 to 12 levels deep, and the
converter branch with 26 buffers on paths of 3 levels (the stage's log,
``build/flow/cts.log``), as in release 1.4. The nets of both trees above
the leaves carry the tree builder's non-default rule of wider spacing, to
keep switching neighbours from coupling onto them. Every clock buffer is
placed with eight sites of padding on each side, because clock buffers
packed side by side draw more current from one section of the Metal1 rails
than it can carry to its stacks within the EM limit. Both clocks must run
whenever a reset is asserted.

The trunks of ``clk`` and ``ring_clk``, from each pin to its first buffers,
are routed at twice the minimum width and under the derated EM limit, and
patches of the same width cover the access to the buffers' input pins; only
metal inside a pin's own shape is narrower. Release 1.4 drew only the trunk
of ``clk`` so, and release 1.5 draws the trunk of ``ring_clk`` as part of its
metal change. ``make clock-trunk`` checks both and passes for release 1.5 in
run signoff-25 and for the grade in run signoff-26.

The insertion from the pin is given below, late arrival with the SDC's 5%
derate, from ``make clock-report`` (``scripts/clock_report.tcl``) in the
functional mode of run signoff-18, with sign-off's own parasitics of that
layout. The budget of the converter branch is 1.4 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Insertion in ns, mean (earliest to latest)
     - Slow, 1.08 V, 125 C
     - Typical, 1.2 V, 25 C
     - Fast, 1.32 V, -40 C
   * - Converter branch, 81 flops
     - 0.892 (0.881 to 0.906)
     - 0.556 (0.546 to 0.569)
     - 0.362 (0.354 to 0.374)
   * - Main tree, 6,919 other register pins
     - 2.499 (2.282 to 3.010)
     - 1.563 (1.412 to 1.894)
     - 1.027 (0.921 to 1.262)
   * - Macro clock pins, 48
     - 1.957 (1.405 to 2.255)
     - 1.230 (0.891 to 1.429)
     - 0.814 (0.595 to 0.957)
   * - ``ring_clk`` tree, 387 register pins
     - 0.966 (0.956 to 0.982)
     - 0.617 (0.608 to 0.628)
     - 0.424 (0.416 to 0.431)

The main tree's register pins include the clock pins of 120 of the 122
spare flops, six of them taken by release 1.5 and the rest free. Release 1.5
moved the other two, which hold ring registers, to leaves of the
``ring_clk`` tree, so that tree has two more register pins than in release
1.4. Every macro is clocked before its first data-out register at every
corner, and ``make clock-report`` passes in run signoff-18.

The SDC of every mode limits the transition to 0.50 ns on clock paths and
0.64 ns on data (Brioude-CAL specification, section Transition limits).
``make clock-report`` reads the slew at every pin of the clock networks in
each mode and corner and fails where one is over the limit. In run
signoff-18 the worst is 0.455 ns at the slow corner, at the clock pin of a
lane table (``u_lane2.u_snl.g_wide.u_macro/A_CLK``).

The ports other than the converter's count their budgets from the mean clock
arrival at the block's registers, so the chip's clock to the sequencer, the
status receivers and the ring controller must be balanced to the main tree's
mean insertion above (the ``ring_clk`` tree's for the ring ports).

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. They have no required order. The
block's SDC bounds the path from each reset pin to every register that it
clears to one core clock and gives it no hold check, and the chip should
constrain the reset nets the same way.

Each reset pin drives a single ``sg13g2_buf_4`` placed beside it
(``rst_n_buffer`` and ``ring_rst_n_buffer``), which drives the rest of that
reset's network. The buffer and the pin's net are kept from every repair, so
the chip sees one buffer input on each reset pin.

Inside the block the release of ``rst_n`` reaches the reset pins of the 6,884
core registers from its synchronizer through a tree that the flow builds
before any repair, with every register at the same depth. The tree bounds the
length of its nets to keep switching neighbours from flipping them. A leaf
drives at most eight reset pins of one placement region within 150 um, a
second-level buffer at most eight leaves within 400 um, and a buffer above
that at most four. Where a node lies over 300 um from the centre of its
group, every node of that level gets repeaters. The nets above the leaves
are routed at twice the minimum width and spacing. The leaves are
``sg13g2_buf_4``, the second level ``sg13g2_buf_8`` and the levels above
``sg13g2_buf_16``. Release 1.5's six new core registers take their reset
from leaves of this tree that drive fewer than eight pins. In run signoff-18
``make reset-tree`` finds the core's reset pins at depth 15, behind 15
levels of 902, 115, 115, 30, 30, 9, 9, 9, 3, 3, 3, 3, 3, 1 and 1 buffers
from the leaves up. Its figures below are
read with sign-off's parasitics of that layout, from the synchronizer's
output.

In the same run the repairs of the clock tree, route and ECO stages of the
base layout, which is release 1.4's, warn that switching neighbours could
flip two nets ahead of reset pins, the worst the leaf net
``reset_tree_net_l1_583`` (the reset pins of ``u_seq_input.prev_lane3[12]``
and ``[13]``) by 0.66, 0.71 and 0.76 of the supply (``build/flow/cts.log``,
``route.log`` and the first round in ``eco.log``). The ECO's second round
does not repeat the warning, and no stage reports a clock net. Release 1.5's
change runs no such repair and does not route that net again. The figure is
the repair's own estimate, and no check of the final layout reads coupling.

================================  ===============  ===============  ===============
Core reset tree, run signoff-18   Slow             Typical          Fast
================================  ===============  ===============  ===============
Insertion, release edge (ns)      2.217 to 2.697   1.405 to 1.748   0.958 to 1.220
Recovery slack (ns)               +3.302           +5.083           +6.071
Removal slack (ns)                +1.952           +1.199           +0.790
================================  ===============  ===============  ===============

Sign-off's worst recovery slack in the functional mode is +3.301 ns at the
slow corner, from the core's reset synchronizer to the reset pin of a
``dac_data`` register (report of run signoff-18). In release 1.4 it was
+3.360 ns, to an ``adc_data`` register (run signoff-16).

==============  ==============================================================
Reset           Minimum length
==============  ==============================================================
``rst_n``       4 ``ring_clk`` and 4 ``clk`` periods (200 ns at the
                functional clocks), with both clocks running
``ring_rst_n``  4 ``ring_clk`` and 4 ``clk`` periods, with both clocks running
==============  ==============================================================

At power-up both resets are asserted together with both clocks running, and
released in either order. After ``rst_n`` is released the core initializes its
tables for about 520 clocks (4.3 us), and ``status_ready`` then rises. The
ring leaves reset on the second ``ring_clk`` edge after ``ring_rst_n`` is
released, so the first bit of a frame is shifted on the third edge or later.
A ring command written before ready is seen in the ring is refused, so
software polls the ready bit of RING_STATUS first. Either reset can be asserted alone
at any time, and its effect on the other domain is given in Brioude-CAL
interface, section Resets.

Port timing
-----------

The budgets below are the time taken outside the block within one period,
with a minimum of 0 ns on every port. Input budgets give the latest arrival at
the pin after the clock edge, and output budgets the time that the outside
path needs before the next edge. The converter ports count from the edge at
the block's ``clk`` pin. The other ports count from the mean clock arrival at
the block's registers, which the hand-off SDC names as one reference register
per clock (the register clocked nearest the mean at the slow corner, in run
signoff-18 ``u_estimator.window_mem_data[3][13]$_DFFE_PP0P_/CLK`` for
``clk`` and ``u_ring.reply_shadow[86]$_DFFE_PP0P_/CLK`` for ``ring_clk``).
Both differ from release 1.4's (run signoff-16).

.. list-table::
   :header-rows: 1
   :widths: 28 10 8 22 32

   * - Ports
     - Edge
     - Dir
     - Budget
     - Reference
   * - ``seq_data``, ``seq_valid``
     - west
     - in
     - 3.75 ns
     - mean arrival of ``clk``
   * - ``dac_data``, ``dac_valid``
     - east
     - out
     - 5.4 ns
     - ``clk`` pin
   * - ``adc_data``
     - east
     - in
     - 5.4 ns
     - ``clk`` pin
   * - ``status_*``
     - south
     - out
     - 3.3 ns
     - mean arrival of ``clk``
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - south
     - in
     - 20 ns (40%)
     - mean arrival of ``ring_clk``
   * - ``ring_out``
     - south
     - out
     - 20 ns (40%)
     - mean arrival of ``ring_clk``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - both
     - 40% of the period
     - mean arrival of ``clk`` (chains 0 to 6) or ``ring_clk`` (chain 7)
   * - ``rst_n``, ``ring_rst_n``
     - south
     - in
     - none
     - asynchronous, one core clock to the registers

The SDC characterizes every input as driven by ``sg13g2_buf_2`` and every
output as loaded by 10 fF.

The Liberty views give the same requirements at the pins, counted from the
clock edge at the clock pin. The table gives the worst port of each group
from the read-back of ``make views`` in run signoff-18, each as the Liberty
view's figure beside the flat block's (netlist, hand-off SPEF and SDC) at the
same corner: for inputs the setup and hold time, and for outputs the latest
and earliest clock-to-output time at 10 fF, all in ns. A negative setup time
means that the input may arrive after the edge, and a negative hold time
that it may change before the edge. The reset inputs have no flat figure,
since the SDC bounds them by a maximum delay (see "What is not modelled").

=================  ========  ========  ===============  ===============  ===============
Port (bits)        Clock     Figure    Slow             Typical          Fast
=================  ========  ========  ===============  ===============  ===============
``seq_data`` (64)  clk       setup     -1.297 / -1.298  -0.802 / -0.802  -0.524 / -0.524
                   clk       hold      1.845 / 1.846    1.139 / 1.139    0.741 / 0.741
``seq_valid``      clk       setup     -1.361 / -1.362  -0.837 / -0.837  -0.545 / -0.545
                   clk       hold      1.727 / 1.728    1.067 / 1.067    0.684 / 0.684
``adc_data`` (16)  clk       setup     1.331 / 1.331    0.805 / 0.805    0.516 / 0.516
                   clk       hold      -0.839 / -0.839  -0.515 / -0.515  -0.347 / -0.347
``scan_in`` (7)    clk       setup     1.178 / 1.178    0.636 / 0.636    0.329 / 0.329
                   clk       hold      0.667 / 0.667    0.506 / 0.505    0.391 / 0.391
``scan_in``        ring_clk  setup     0.760 / 0.760    0.396 / 0.395    0.200 / 0.200
                   ring_clk  hold      -0.379 / -0.379  -0.170 / -0.170  -0.060 / -0.059
``ring_in``        ring_clk  setup     0.657 / 0.657    0.370 / 0.370    0.207 / 0.207
                   ring_clk  hold      -0.241 / -0.241  -0.117 / -0.117  -0.045 / -0.045
``ring_shift``     ring_clk  setup     4.609 / 4.609    2.764 / 2.763    1.742 / 1.741
                   ring_clk  hold      -0.258 / -0.258  -0.126 / -0.125  -0.049 / -0.049
``ring_update``    ring_clk  setup     3.819 / 3.819    2.287 / 2.286    1.434 / 1.434
                   ring_clk  hold      -0.101 / -0.100  -0.030 / -0.029  0.014 / 0.014
``rst_n``          clk       setup     -0.806 / -       -0.501 / -       -0.319 / -
``ring_rst_n``     ring_clk  setup     -0.323 / -       -0.220 / -       -0.158 / -
``dac_data`` (64)  clk       latest    1.269 / 1.332    0.790 / 0.829    0.522 / 0.548
                   clk       earliest  1.045 / 0.992    0.658 / 0.625    0.443 / 0.421
``dac_valid``      clk       latest    1.175 / 1.232    0.727 / 0.763    0.481 / 0.504
                   clk       earliest  1.166 / 1.108    0.724 / 0.687    0.479 / 0.455
``status_bist``    clk       latest    3.465 / 3.636    2.140 / 2.245    1.410 / 1.479
                   clk       earliest  3.455 / 3.283    2.136 / 2.030    1.408 / 1.338
``status_fail``    clk       latest    3.732 / 3.916    2.292 / 2.406    1.493 / 1.566
                   clk       earliest  3.696 / 3.512    2.260 / 2.148    1.478 / 1.405
``status_ready``   clk       latest    3.396 / 3.564    2.103 / 2.207    1.388 / 1.456
                   clk       earliest  3.377 / 3.210    2.094 / 1.990    1.384 / 1.315
``status_record``  clk       latest    3.406 / 3.575    2.109 / 2.214    1.391 / 1.460
                   clk       earliest  3.389 / 3.221    2.101 / 1.997    1.387 / 1.318
``status_search``  clk       latest    3.495 / 3.669    2.155 / 2.261    1.413 / 1.483
                   clk       earliest  3.454 / 3.282    2.132 / 2.026    1.401 / 1.331
``status_walk``    clk       latest    3.493 / 3.666    2.157 / 2.263    1.415 / 1.485
                   clk       earliest  3.443 / 3.272    2.128 / 2.023    1.401 / 1.332
``ring_out``       ring_clk  latest    2.031 / 2.133    1.270 / 1.334    0.841 / 0.882
                   ring_clk  earliest  1.919 / 1.824    1.200 / 1.141    0.798 / 0.758
=================  ========  ========  ===============  ===============  ===============

Against release 1.4, the figures of the ring ports and of ``scan_in`` on
``ring_clk`` have moved by up to 9 ps, and the others by 1 ps at most.
Input figures agree within 2 ps at every corner, and the hold time of
``ring_shift`` within 1 ps. Output figures differ by up to 0.184 ns
(``status_fail`` at the slow corner, 2.2% of the period), because the views
leave out the SDC's 5% on-chip variation (see "What is not modelled"). No
port differs by more than 5% of its clock's period.

``ring_shift`` and ``ring_update`` reach 172 and 165 registers of
``ring_clk``. The flow holds the D pins of these registers to a slew window
of 0.02 to 0.07 ns at the slow corner, with a buffer in front of any pin
over it (``flow/input_slews.tcl``), so that their hold requirements lie close
together. In run signoff-18 the D pins switch in 0.036 to 0.062 ns, and the
hold requirements lie within about 0.03 ns of each other (0.761 to 0.792 ns
after the edge at the ``ring_clk`` pin, from ``make clock-report``).

Every register behind a sequencer port stands in the west band, and the
setup times of the 64 ``seq_data`` bits lie within 0.18 ns of each other at
the slow corner (-1.469 to -1.297 ns in run signoff-18). In release 1.2 the
register of ``seq_data[31]`` stood in the middle of the die, and that bit
needed 1.58 ns more setup than the other 63 (run signoff-12).

Converter ports
~~~~~~~~~~~~~~~

Every register behind a converter port stands in the east band, and each
``dac_data`` and ``dac_valid`` pin is driven from its register through the
port buffer alone. ``make check-targets`` holds every port register of the
sequencer and the converter, with the buffers and inverters between it and
its pin, within 190 um of its core edge, and this item passes in run
signoff-18. The four MSBs (``dac_data[15]``, ``[31]``, ``[47]`` and
``[63]``), whose reset value is 1, are driven from the inverted output
``Q_N`` of an ``sg13g2_sdfrbp_1`` flop, so they need no inverter.

``make clock-report`` times every converter port in the functional mode
with sign-off's parasitics, and the table below sums up its figures of run
signoff-18, in ns from the clock edge at the ``clk`` pin. Every bit is
listed in the document "Converter port timing". Each figure of the table is
the same as in release 1.4, and no bit has moved by more than 3 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (ns)
     - Slow, 1.08 V, 125 C
     - Fast, 1.32 V, -40 C
   * - DAC clock-to-pin, latest
     - 1.329 to 1.550 (spread 0.221)
     - 0.543 to 0.621 (spread 0.078)
   * - DAC clock-to-pin, earliest
     - 1.190 to 1.387
     - 0.487 to 0.557
   * - DAC setup slack
     - +1.130 to +1.351
     - +2.059 to +2.137
   * - ADC setup slack
     - +1.511 to +1.668
     - +2.220 to +2.269
   * - ADC hold slack
     - +0.601 to +0.755
     - +0.233 to +0.278
   * - ADC arrive by
     - 6.911 to 7.068
     - 7.620 to 7.669
   * - ADC hold until
     - -0.755 to -0.601
     - -0.278 to -0.233

An ADC bit may arrive at the pin up to its arrive-by time after the edge,
and must hold until its hold-until time (negative, before the edge).

At the slow corner the latest times of the 64 ``dac_data`` bits spread over
0.221 ns. The four MSBs, driven from ``Q_N``, come first (1.329 to
1.393 ns), and the other 60 bits lie within 0.129 ns of each other (1.421 to
1.550 ns). The latest bit is ``dac_data[41]``, and ``dac_data[55]`` lies
among the others (1.514 ns). In run signoff-13 a hold buffer on the
scan link out of the register of ``dac_data[55]`` stood outside the east
band, and that bit reached its pin 89 ps after the next DAC bit. The flow now
places every buffer, inverter and delay cell on the scan link out of a port
register in that register's band. In release 1.2 the registers of
``dac_data[15]`` and ``[47]`` stood in the middle of the die, and the same
spread was 0.613 ns (run record "Converter port registers at the east
edge"). The word changes between 1.190 and 1.550 ns after the edge, inside
the 2.93 ns that the converter's budget leaves. Taken as one word, the ADC
sample must be stable from 1.419 to 0.601 ns before the capturing edge at the
slow corner and from 0.710 to 0.233 ns before it at the fast corner, so it
needs no hold time after the edge.

The clock report reads the SDC as sign-off does, with the ``clk`` pin driven
by ``sg13g2_buf_2``, whereas the Liberty views and the flat figures of the
table above leave the port drivers out. Its ``dac_data`` times are 0.20 to
0.22 ns later than the flat ones at the slow corner, and about 0.07 ns later
at the fast corner.

Register ring and BIST
----------------------

The ring is a 40-bit shift register on ``ring_clk``, and several blocks may
be chained on one ring, each with its own 40 bits. A frame is ``{write,
address[6:0], data[31:0]}``, most significant bit first. While ``ring_shift``
is high, each rising edge shifts ``ring_in`` into bit 0, and ``ring_out``
shows bit 39. A rising edge with ``ring_update`` high and ``ring_shift`` low
executes the frame. A write frame writes ``data`` to the register at
``address``, and every executed frame is then replaced by ``{0, address,
value}``, where ``value`` is the register after the write.

* A register is written by shifting in ``{1, address, data}`` and pulsing
  ``ring_update``.
* A register is read by shifting in ``{0, address, any}``, pulsing
  ``ring_update`` and shifting the 40 bits out.
* A command is issued by writing its code to COMMAND (0x04). Software then
  reads RING_STATUS (0x05) until busy is low, checks done and the sticky
  bits, and clears the sticky bits by writing 0x78 before the next command.
  The core's state and results are read after a SNAPSHOT command (code 0).

The registers, commands and their outcomes when they meet are specified in
Brioude-CAL interface, sections Register ring, Registers and Commands.

CORE_STATUS (0x06) bit 12, new in release 1.5, is the clipped flag. The core
sets it when a lane's code was forced to 0 or 65535 in a word that leaves
with ``dac_valid`` high, and the reply to every command carries the flag and
clears it. A SNAPSHOT therefore reports whether any lane clipped since the
previous reply, which tells software that the correction has reached the
end of the code range. A reply that a ``ring_rst_n`` reset drops before the
ring takes it loses the flag with it. The flag is specified in Brioude-CAL
interface, section Clipped flag. Release 1.4 reads the bit as 0.

BIST tests all fourteen macros with March C- and leaves the tables at the
identity and the buffers undefined, so tables that must be kept are read out
first with TABLE_READ.

1. Read RING_STATUS until ready is high, then clear its sticky bits by
   writing 0x78.
2. Write 7 (BIST) to COMMAND. The command is acknowledged at once. Once the
   ring has taken the reply, ready falls and any record, search or walk
   stops. ``status_bist`` rises eight clocks later, when the words already in
   the lanes have left, and ``dac_valid`` is then low with ``dac_data`` at
   mid-scale.
3. Read RING_STATUS until ready is high again. Commands written meanwhile are
   refused with refused_not_ready. In the gate-level run of the final
   netlist in run signoff-18, ``status_bist`` stays high for 20,515 core
   clocks (170.9 us at 8.33 ns), and the ring sees ready again 178.3 us after
   the command.
4. Issue SNAPSHOT and read CORE_STATUS (0x06). Bit 4 (BIST done) must be 1.
   Bit 5, like ``status_fail``, is set if a fault was found, and BIST_FAIL
   (0x09) gives the fail bit of each macro port.
5. Restore the tables if needed. The lag is no longer valid, so a record,
   swap and search of the calibration record come before the next walk.

``make bist-sim`` runs this procedure through the ring on the final netlist,
and ``make views`` on the simulation netlist of that layout. In run
signoff-18 both runs find all 14 macros passing.

Calibration procedure
---------------------

Every step is a ring access. ``status_record``, ``status_search`` and
``status_walk`` show the core's state at the pins as well.

1. Wait for ready after reset.
2. Let the sequencer play the pseudo-random calibration record in a loop,
   with ``seq_valid`` high. The record is defined in Brioude-CAL
   specification, section Calibration record.
3. Write CONFIG with the phase that the loopback ADC watches and the shifts
   ko = ks = km = 7.
4. Issue RECORD and wait until the record has ended, 512 valid words later
   (``status_record`` low, or CORE_STATUS bit 0 after a SNAPSHOT).
5. Issue SWAP, so that the new record is in the pair that the correlator and
   the estimator read.
6. Issue SEARCH, and RECORD at once to take the next record while the search
   runs. When the search has ended, issue SNAPSHOT and read RESULT and
   CORRELATION. Found must be 1, and the lag is the loop delay in clocks.
7. Issue WALK. The estimator updates every table copy from the searched
   record.
8. When both the walk and the record have ended, issue SWAP, then WALK and
   RECORD again. The last search's lag stays valid, so later records are
   walked without a new search.
9. Repeat step 8 until the error, measured outside the block, is small
   enough.

A record is taken while the previous one is walked, so every walk corrects
tables that are one walk old, and the shifts must follow the stability rule
of Brioude-CAL specification, section Stability of the estimator loop. The
calibration record needs shift 7, and a plateau needs 12, the reset value. A
plateau or a tone cannot be aligned, because a periodic record gives equal
peaks one period apart. To walk one, align first with the calibration record
(steps 2 to 6), then let the sequencer play the plateau or tone, and continue
from step 7 with the shifts that it requires.

Modes
-----

The block has three timing modes, each with its own SDC.

=====  =============  ===========  ===============================================
Mode   ``test_mode``  ``scan_en``  Entered by
=====  =============  ===========  ===============================================
func   0              0            Releasing the resets. Normal operation.
bist   0              0            The BIST command through the ring, which sets
                                   the macro collars' registered BIST enables
                                   until the test ends.
shift  1              1            The tester, with both clocks at 25 MHz. The
                                   clock gates are open and the reset
                                   synchronizers bypassed.
=====  =============  ===========  ===============================================

Scan is full, with eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``. With
``test_mode`` high the core registers are reset by ``rst_n`` and the ring
registers by ``ring_rst_n`` directly. Capture is ``scan_en`` low with
``test_mode`` high. In functional operation both must be held low, and
``scan_out`` is then constant.

Spare cells
-----------

The block holds 61 groups of spare cells, so that a later change of a few
registers and a few dozen gates anywhere in the standard-cell area can be
made in the metal layers alone. Every group has the same cells.

====================  =====  ==============================================
Cell                  Count  Inputs
====================  =====  ==============================================
``sg13g2_sdfrbpq_1``  2      ``D``, ``SCD`` and ``SCE`` low, ``RESET_B``
                             high, ``CLK`` on a leaf of the ``clk`` tree
``sg13g2_nand2_1``    2      high
``sg13g2_nor2_1``     2      low
``sg13g2_inv_1``      2      low
``sg13g2_mux2_1``     1      low
``sg13g2_xor2_1``     1      low
``sg13g2_a21oi_1``    1      low
``sg13g2_buf_8``      1      low
``sg13g2_tielo``      3      drive 8, 8 and 5 of the inputs above
``sg13g2_tiehi``      1      drives 6 of the inputs above
====================  =====  ==============================================

The flop is the core's own scan flop with asynchronous reset, so that a flop
taken into use can also join the reset tree and a scan chain. Every output
is open. A tie cell drives at most eight inputs, the library's fanout limit.
Instances are named by group, kind and index (``spare_g07_nand1``), and
the tie nets by group and level (``spare_g07_lo0`` to ``spare_g07_lo2`` and
``spare_g07_hi0``). The 732 spare cells besides the ties are 2.4% of the
30,316 logic cells of synthesis, and all 976 cells take 15,938 um2, 0.35% of
the core area.

A group fills three rows over 25.92 um. The placement stage
(``flow/spare_cells.tcl``) sets the groups on a staggered grid: six rows of
points 279.7 um apart, alternately nine points at 335.0 um pitch from the
core's west edge to its east edge and eight points half a pitch in. Between
three neighbouring points no location is farther than 200 um. Each point is
moved to the nearest place where the three rows have room, 40 um clear of
every macro, and where the group lies wholly inside one placement region or
outside all of them. The clearance keeps the groups out of the strips beside
the macros' pins, where the flow puts the tie cells of the macro inputs and
the hold buffers. Ten places that the macros leave farther than 200 um from
every group then get a group of their own: both ends of row D, two places
beside row C, one in channel CD, the top of channel AB on either side of
the channel between the lanes, the channel between the lanes of row B and
the west and east bands beside row B. Every row site then lies within
198.3 um of a group's centre. The groups are fixed, so that no later stage
moves them.

=====================  ======  ===========  ==============  ===============
Region                 Groups  Spare cells  Area (um2)      Share of its
                                                            rows
=====================  ======  ===========  ==============  ===============
no region              32      512          8,361           0.55%
``record_buffers``     11      176          2,874           0.79%
``lanes_east``         7       112          1,829           0.66%
``lanes_west``         6       96           1,568           0.57%
``adc_port_flops``     3       48           784             0.53%
``seq_port_flops``     1       16           261             0.55%
``dac_port_flops``     1       16           261             0.55%
``bist``               0       0            0               0
=====================  ======  ===========  ==============  ===============

The gates and ties are marked not to be touched from the moment they are
made, so no repair resizes, buffers or removes them. The flops stay free
until the clock tree is built, because the tree builder reconnects their
clock pins, and the tree stage then checks that each one hangs on a leaf
buffer and marks it too. The scan checks (``make scan-sim`` and ``make
check-targets``) accept a flop off the chains only if it is a spare whose
output is open.

The sites of every group's box hold fill cells and no decoupling cells, so a
metal-only change reaches the spare cells' pins as in release 1.2. The
decoupling cells in the other free sites are not spare cells. They have only
supply pins, and a metal-only change cannot use them.

The groups below are printed by ``make spares`` (``scripts/spare_cells.py
--table``) from the final layout of release 1.5 (run signoff-18), so the
free cells are those that release 1.5 left. The places depend only on the
floorplan. The corner is the group's lower left corner from the block's
origin, and a cell counts as free while its output is open and its inputs
are on its group's tie nets.

=====  ======================  ===============  ===========
Group  Lower left corner (um)  Region           Free cells
=====  ======================  ===============  ===========
g01    (10.08, 143.64)         none             12 of 12
g02    (10.08, 703.08)         none             12 of 12
g03    (10.08, 1,054.62)       none             12 of 12
g04    (10.08, 1,262.52)       seq_port_flops   12 of 12
g05    (91.68, 1,542.24)       none             12 of 12
g06    (164.16, 423.36)        none             12 of 12
g07    (164.16, 937.44)        none             12 of 12
g08    (212.64, 11.34)         none             12 of 12
g09    (331.68, 245.70)        record_buffers   12 of 12
g10    (331.68, 703.08)        none             12 of 12
g11    (331.68, 1,262.52)      lanes_west       12 of 12
g12    (499.20, 423.36)        none             12 of 12
g13    (499.20, 937.44)        none             12 of 12
g14    (499.20, 1,417.50)      lanes_west       12 of 12
g15    (666.72, 245.70)        record_buffers   12 of 12
g16    (666.72, 703.08)        none             9 of 12
g17    (666.72, 1,262.52)      lanes_west       12 of 12
g18    (701.76, 491.40)        none             12 of 12
g19    (834.24, 328.86)        record_buffers   12 of 12
g20    (834.24, 937.44)        none             7 of 12
g21    (834.24, 1,417.50)      lanes_west       12 of 12
g22    (1,001.76, 245.70)      record_buffers   12 of 12
g23    (1,001.76, 703.08)      none             9 of 12
g24    (1,001.76, 1,262.52)    lanes_west       12 of 12
g25    (1,101.60, 1,417.50)    lanes_west       12 of 12
g26    (1,169.28, 328.86)      record_buffers   12 of 12
g27    (1,169.28, 937.44)      none             6 of 12
g28    (1,294.56, 1,542.24)    none             12 of 12
g29    (1,332.00, 1,054.62)    none             10 of 12
g30    (1,336.80, 245.70)      record_buffers   12 of 12
g31    (1,336.80, 703.08)      none             12 of 12
g32    (1,351.20, 1,262.52)    lanes_east       5 of 12
g33    (1,379.52, 1,542.24)    none             12 of 12
g34    (1,504.32, 328.86)      record_buffers   12 of 12
g35    (1,504.32, 937.44)      none             12 of 12
g36    (1,571.52, 1,417.50)    lanes_east       12 of 12
g37    (1,671.84, 245.70)      record_buffers   12 of 12
g38    (1,671.84, 703.08)      none             12 of 12
g39    (1,671.84, 1,262.52)    lanes_east       12 of 12
g40    (1,839.36, 328.86)      record_buffers   12 of 12
g41    (1,839.36, 937.44)      none             10 of 12
g42    (1,839.36, 1,417.50)    lanes_east       12 of 12
g43    (1,936.32, 143.64)      none             12 of 12
g44    (1,976.16, 491.40)      none             12 of 12
g45    (2,006.88, 703.08)      none             12 of 12
g46    (2,006.88, 1,262.52)    lanes_east       12 of 12
g47    (2,131.68, 245.70)      record_buffers   12 of 12
g48    (2,174.40, 423.36)      none             12 of 12
g49    (2,174.40, 937.44)      none             12 of 12
g50    (2,174.40, 1,417.50)    lanes_east       12 of 12
g51    (2,341.92, 245.70)      record_buffers   12 of 12
g52    (2,341.92, 703.08)      none             12 of 12
g53    (2,341.92, 1,262.52)    lanes_east       4 of 12
g54    (2,509.44, 423.36)      adc_port_flops   12 of 12
g55    (2,509.44, 937.44)      adc_port_flops   12 of 12
g56    (2,524.80, 11.34)       none             12 of 12
g57    (2,582.40, 1,542.24)    none             12 of 12
g58    (2,664.00, 143.64)      none             12 of 12
g59    (2,664.00, 703.08)      adc_port_flops   12 of 12
g60    (2,664.00, 1,054.62)    none             12 of 12
g61    (2,664.00, 1,262.52)    dac_port_flops   12 of 12
=====  ======================  ===============  ===========

Release 1.5 took 36 of the 732 spare cells, in 8 of the 61 groups. 29 of
them hold the logic of the clipped flag, and 7 are ``sg13g2_buf_8`` cells
that repeat its nets longer than 250 um. By kind they are 9 NAND2, 3 NOR2,
5 inverters, 3 MUX2, 1 A21OI, 7 buffers and 8 flops. The lanes' gates and
flops stand in g32 and g53 of ``lanes_east``, the groups nearest the lanes'
adders. The flag, the reply bit, the ring's two new registers and the read
of CORE_STATUS bit 12 stand in g16, g20, g23, g27, g29 and g41, outside the
regions. Six of the flops hold core registers and keep their ``clk``
leaves, and the two that hold ring registers were moved to leaves of the
``ring_clk`` tree. Every flop joined the reset network of its domain and a
scan chain, so chains 4 and 5 hold 986 flops and chain 7 (``ring_clk``)
holds 387, against 983, 983 and 385 in release 1.4. The spare record of the
change (``make spare-record``) lists every cell taken with its nets and
gives what each region has left, counted without the tie cells.

==================  ======  ===========  =====  ====
Region              Groups  Spare cells  Taken  Free
==================  ======  ===========  =====  ====
no region           32      384          21     363
``record_buffers``  11      132          0      132
``lanes_east``      7       84           15     69
``lanes_west``      6       72           0      72
``adc_port_flops``  3       36           0      36
``seq_port_flops``  1       12           0      12
``dac_port_flops``  1       12           0      12
all                 61      732          36     696
==================  ======  ===========  =====  ====

The 696 free cells are 114 flops, 113 NAND2, 119 NOR2, 117 inverters,
58 MUX2, 61 XOR2, 60 A21OI and 54 buffers.

The change costs nine masks. ``make masks`` (``scripts/mask_diff.py``)
compares the GDS files of releases 1.4 and 1.5 layer by layer, together with
every placement of a cell or macro, every cell's own layout, and the supply
nets, components, pins and outline of the two DEF files. On the layout of
run signoff-18 it finds the placements, the cells' layouts and the DEF
sections equal, and changed shapes on Metal1 to Metal5 and Via1 to Via4
alone. Metal1 changes only in the landing pads of new Via1 cuts. TopVia1,
TopMetal1, the supply grid and every base layer are those of release 1.4.

``make release-db``, which ``make signoff`` also runs, keeps each release's
final database as ``build/release-N/brioude_cal-N.odb``, with the DEF,
netlist, GDS and SDC files of the release beside it and their SHA-256 sums
in ``brioude_cal-N.sha256``. Release 1.4's database is rebuilt by the flow
and kept only when its DEF's sum is release 1.4's, which begins with
2c667d3cdf3b. Release 1.5's change starts from that database, and in run
signoff-18 release 1.5's DEF sum begins with b93acab6a2b7, the layout that
the IR and EM note names. The next metal-only change starts from release
1.5's database, and ``make spares`` lists the spare cells that are still
free in it.

A metal-only change uses the spare cells as follows.

1. ``make spares AT="x y"`` prints, for each kind, the free spare cells
   nearest the point (x y in um) of the final layout and their distance.
2. In a session on the release's final database, each chosen cell and its
   group's tie nets are cleared of their marks (``setDoNotTouch 0``), since
   the database refuses to reconnect a marked cell or net. Its inputs are
   taken off the tie net and connected with its output to the nets of the
   change. A flop keeps its clock leaf, or moves to the nearest leaf of the
   ``ring_clk`` tree with room if it holds a ring register. Its ``RESET_B``
   goes to a leaf net of its domain's reset network nearby that drives
   fewer than eight pins (``reset_tree_net_l1_*`` in the core), and ``SCE``
   and ``SCD`` go to the ``scan_en`` tree and a chain's link, since the scan
   checks expect a flop whose output is used on a chain. The reset tree's
   and the ``scan_en`` tree's nets are marked as well, and are cleared for
   the connection and marked again after it.
3. The changed nets lose their wires and are routed again: ``global_route
   -start_incremental``, ``odb::dbWire_destroy`` on each changed net,
   ``global_route -end_incremental`` and ``detailed_route``. No cell is
   added, moved or resized, so the base layers stay as they are, and
   sign-off's frozen check with ``base_layers`` kept can hold the change to
   that.
4. The final netlist, DEF and views are written again and the checks of the
   release run on them.

140 MHz grade
-------------

Release 1.6 is a 140 MHz grade of the block, with ``clk`` at 7.14 ns for a
DAC at 560 MS/s. It is built from release 1.5's RTL by a layout flow of its
own, and its function, registers and ring protocol are release 1.5's. It
drops into a chip built for release 1.5, because the outline, the pin
shapes, layers and order, the twelve tap squares and the TopMetal1 straps
under them are release 1.5's. Nothing changes at the chip's top level. The
grade's own limits are derived in Brioude-CAL specification, section 140 MHz
grade.

What changes for the chip is the clock at the ``clk`` pin and the cells that
the pin drives, the budgets of the converter ports, and the current through
each tap. The converter ports take 65% of the period, 4.641 ns, in place of
5.4 ns, because the converters' retiming windows scale with their clock. The
sequencer, status and ring budgets of section "Port timing" stay as they
are, since the devices at the other end do not get faster, and the clock
insertion behind those ports is held to release 1.5's.

The chip balances the clocks of the sequencer, the status receivers and the
ring controller to the block's mean insertion (section "Clocks"), and a
chip built for release 1.5 keeps release 1.5's figures. The grade builds its
register trees as release 1.5's and then brings the mean of the main tree
of ``clk`` and of the ``ring_clk`` tree to release 1.5's with buffers ahead
of each tree's root, which the flow sizes for the slow and the fast corner.
Its ``ring_clk`` registers are placed in the south-west corner, beside the
ring's pins. Each mean must stand within 0.050 ns of release 1.5's at every
corner, the typical one included, and ``make clock-report`` fails the grade
where one stands further off. The chip then needs no change for either
grade. The table gives the mean over the register pins of each tree in the
functional mode, late arrival with the SDC's 5% derate, from ``make
clock-report`` with sign-off's parasitics. The grade's column is filled from
its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mean insertion (ns)
     - Release 1.5, run signoff-18
     - 140 MHz grade, allowed
     - 140 MHz grade
   * - Main tree of ``clk``, slow
     - 2.499
     - 2.449 to 2.549
     -
   * - Main tree of ``clk``, typical
     - 1.563
     - 1.513 to 1.613
     -
   * - Main tree of ``clk``, fast
     - 1.027
     - 0.977 to 1.077
     -
   * - ``ring_clk`` tree, slow
     - 0.966
     - 0.916 to 1.016
     -
   * - ``ring_clk`` tree, typical
     - 0.617
     - 0.567 to 0.667
     -
   * - ``ring_clk`` tree, fast
     - 0.424
     - 0.374 to 0.474
     -

In the grade the ``clk`` pin drives three cells where release 1.5's drives
two. They are the first buffer of the chain ahead of the main tree's root,
whose size the flow chooses, the converter branch's root
(``sg13g2_buf_8``), and the root of the macros' own tree
(``sg13g2_buf_16``). All three hang on the trunk, which is routed at twice
the minimum width and checked by ``make clock-trunk``. The converter branch
is built as release 1.5's and keeps its budget of 1.4 ns of insertion at the
slow corner, which ``make clock-report`` checks. The pin's load and the
distance to its cells are given below as in section "Pins".

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ``clk`` pin
     - Release 1.5, run signoff-18
     - 140 MHz grade
   * - Distance to its cells (um)
     - 176 and 186
     -
   * - Load at the slow corner, wire included (fF)
     - 50.9
     -

Inside the block each of the 14 macros is clocked ahead of its data-out
registers by a planned offset, on that tree of its own (Brioude-CAL
specification, section 140 MHz grade). The macros stand behind no port, so
the offset moves no port budget.

The grade switches the same logic 8.33/7.14 times as often, so each tap
carries more current, about 29 mA against release 1.5's 25 mA on average at
1.25 times the peak workload's power (estimate). A chip built for either
grade is therefore sized by the 140 MHz figures, for the TopVia2 cuts in
every tap square and the TopMetal2 that feeds them. The tables below give
the current of each tap and the cuts it needs, release 1.5's from run
signoff-18 and the grade's from its own sign-off run. A 10 um tap square
holds 25 cuts, 87.5 mA at 1.25 times, and section "Power" asks for the whole
square to be filled.

Tap currents of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. tap currents 1.5, written by make tap-currents

The currents below are written by ``make tap-currents``
(``scripts/tap_currents.py``) from the static drop analyses of run signoff-25
(release 1.5) in the walk window (144.3 mW) and the search window (99.5 mW).
The analysis holds each tap's 10 um square on TopMetal1 at the supply, and a
tap's current is the current that leaves the square. The taps of a rail add up
to within 0.11% of the window's power over the supply. Each tap takes the
larger current of the windows, which is the walk window's (the peak) at every
tap. Its TopVia2 cuts may each carry 35% of the technology LEF's DC limit of
10 mA per cut, 3.5 mA, at 1.25 times the current, and the square holds 25 cuts
of 0.9 um at the LEF's spacing of 1.06 um and enclosure of 0.5 um.

.. list-table:: VDD, 120.2 mA in the walk window and 82.8 mA in the search window
   :header-rows: 1
   :widths: 20 22 14 14 16 14

   * - Tap
     - Centre (um)
     - Window
     - Current (mA)
     - At 1.25 times (mA)
     - TopVia2 cuts
   * - south west
     - (455.08, 425.25)
     - walk
     - 19.83
     - 24.79
     - 8
   * - south middle
     - (1,355.08, 425.25)
     - walk
     - 21.60
     - 27.00
     - 8
   * - south east
     - (2,255.08, 425.25)
     - walk
     - 11.67
     - 14.59
     - 5
   * - north west
     - (455.08, 1,275.75)
     - walk
     - 25.54
     - 31.93
     - 10
   * - north middle
     - (1,355.08, 1,275.75)
     - walk
     - 22.56
     - 28.20
     - 9
   * - north east
     - (2,255.08, 1,275.75)
     - walk
     - 18.98
     - 23.72
     - 7

.. list-table:: VSS, 120.2 mA in the walk window and 82.8 mA in the search window
   :header-rows: 1
   :widths: 20 22 14 14 16 14

   * - Tap
     - Centre (um)
     - Window
     - Current (mA)
     - At 1.25 times (mA)
     - TopVia2 cuts
   * - south west
     - (430.08, 425.25)
     - walk
     - 20.44
     - 25.56
     - 8
   * - south middle
     - (1,330.08, 425.25)
     - walk
     - 24.33
     - 30.41
     - 9
   * - south east
     - (2,230.08, 425.25)
     - walk
     - 14.06
     - 17.58
     - 6
   * - north west
     - (430.08, 1,275.75)
     - walk
     - 22.26
     - 27.83
     - 8
   * - north middle
     - (1,330.08, 1,275.75)
     - walk
     - 20.21
     - 25.26
     - 8
   * - north east
     - (2,230.08, 1,275.75)
     - walk
     - 18.88
     - 23.60
     - 7

.. end of tap currents 1.5

Tap currents of the 140 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. tap currents 1.6, written by make tap-currents

The currents below are written by ``make tap-currents``
(``scripts/tap_currents.py``) from the static drop analyses of run signoff-26
(release 1.6) in the walk window (167.5 mW) and the search window (116.0 mW).
The analysis holds each tap's 10 um square on TopMetal1 at the supply, and a
tap's current is the current that leaves the square. The taps of a rail add up
to within 0.10% of the window's power over the supply. Each tap takes the
larger current of the windows, which is the walk window's (the peak) at every
tap. Its TopVia2 cuts may each carry 35% of the technology LEF's DC limit of
10 mA per cut, 3.5 mA, at 1.25 times the current, and the square holds 25 cuts
of 0.9 um at the LEF's spacing of 1.06 um and enclosure of 0.5 um.

.. list-table:: VDD, 139.5 mA in the walk window and 96.6 mA in the search window
   :header-rows: 1
   :widths: 20 22 14 14 16 14

   * - Tap
     - Centre (um)
     - Window
     - Current (mA)
     - At 1.25 times (mA)
     - TopVia2 cuts
   * - south west
     - (455.08, 425.25)
     - walk
     - 17.92
     - 22.40
     - 7
   * - south middle
     - (1,355.08, 425.25)
     - walk
     - 23.66
     - 29.57
     - 9
   * - south east
     - (2,255.08, 425.25)
     - walk
     - 15.51
     - 19.38
     - 6
   * - north west
     - (455.08, 1,275.75)
     - walk
     - 26.55
     - 33.19
     - 10
   * - north middle
     - (1,355.08, 1,275.75)
     - walk
     - 29.75
     - 37.19
     - 11
   * - north east
     - (2,255.08, 1,275.75)
     - walk
     - 26.10
     - 32.62
     - 10

.. list-table:: VSS, 139.5 mA in the walk window and 96.6 mA in the search window
   :header-rows: 1
   :widths: 20 22 14 14 16 14

   * - Tap
     - Centre (um)
     - Window
     - Current (mA)
     - At 1.25 times (mA)
     - TopVia2 cuts
   * - south west
     - (430.08, 425.25)
     - walk
     - 18.52
     - 23.15
     - 7
   * - south middle
     - (1,330.08, 425.25)
     - walk
     - 27.09
     - 33.86
     - 10
   * - south east
     - (2,230.08, 425.25)
     - walk
     - 20.50
     - 25.63
     - 8
   * - north west
     - (430.08, 1,275.75)
     - walk
     - 23.22
     - 29.02
     - 9
   * - north middle
     - (1,330.08, 1,275.75)
     - walk
     - 25.07
     - 31.33
     - 9
   * - north east
     - (2,230.08, 1,275.75)
     - walk
     - 25.07
     - 31.33
     - 9

.. end of tap currents 1.6

Hand-off views
--------------

``make views`` builds the views from the committed files and the final
database into ``build/views``, which is never committed. It extracts the
final layout once, scales the parasitics for each corner, and writes each
corner's Liberty view in a session of its own, because a session with
several corners loaded gives the fast view the slow corner's
clock-to-output. Each view is written with the joint-inputs setting of the
router's timer off (``tools/views_timer.tcl``), so that an arc with tables
under conditions on the cell's other inputs is timed with its default table,
as OpenROAD's timer does in sign-off and in the read-back's flat timing. With
the setting on, the earliest data took the fastest of those tables, and the
slow view of release 1.3 asked ``ring_shift`` to hold 0.026 ns longer than
the flat block (run signoff-14, run record "The hand-off views' read-back of
ring_shift"). The timing views rest on the kit's characterized Liberty views
of the four SRAM macros at all three corners, so none of them is an
estimate. The kit has no -40 C view of the macros, and the fast corner pairs
the cells at -40 C with the macros at -55 C, where the macros are slightly
faster. This makes the fast corner's hold checks at the macros slightly
pessimistic.

=====================================  ===========================================  ===========================
File                                   Content                                      Corners
=====================================  ===========================================  ===========================
``brioude_cal.gds``                    The merged layout with the kit's cell and
                                       SRAM layouts, the file that sign-off's DRC
                                       and LVS read
``brioude_cal.lef``                    Abstract: outline, signal pins with antenna
                                       data, the twelve supply taps, obstructions
                                       on Metal1 to TopMetal1 open over the taps
``brioude_cal_CORNER.lib``             Port timing of the routed block in the       slow_1p08V_125C,
                                       functional mode                              typ_1p20V_25C,
                                                                                    fast_1p32V_m40C
``brioude_cal.v``                      Final netlist with scan, as sign-off reads
                                       it
``brioude_cal_sim.v``                  The same without the fill and decap
                                       cells (and any tap or antenna cells),
                                       for simulation
``brioude_cal_CORNER.spef``            OpenROAD's extraction of the final layout    all three
                                       as sign-off makes it (the kit's rules and
                                       sign-off's cut resistances), capacitance
                                       times 1.12 at slow and 0.88 at fast, as
                                       sign-off scales it
``sdc/brioude_cal_MODE.sdc``           Constraints of func, shift and bist, each
                                       sourcing ``brioude_cal_common.sdc``
``pins.txt``, ``readback.txt``         Pins by edge, and the read-back's tables
=====================================  ===========================================  ===========================

The simulation netlist runs with the kit's Verilog models of the cells and
of the SRAM macros with their behavioural cores, as the gate-level runs read
them (``tests/netlist/cells.f``). Neither netlist carries delays.
After the read-back below, ``make views`` runs the reset and BIST gate-level
runs on it whatever the read-back finds, and fails if any of the three
fails. In run signoff-18 both runs pass, as do the same two runs on the
final netlist, with its fill and decap cells.

The read-back of ``make views`` (``scripts/check_views.py``) reads
every view as integration would and fails on a mismatch. It holds the LEF,
parsed and also read by KLayout's LEF reader, and the GDS to the final DEF for
the outline and every pin's layer and rectangle,
checks the taps against the sign-off configuration and the layout, reads each
mode's SDC with the netlist and SPEF in the timer at every corner and fails
on negative setup or hold slack, and compares every port's figures in each
Liberty view with the flat block (netlist, SPEF and SDC) at the same corner. Its full tables are in
``build/views/readback.txt``, and the self-test of the project's checks moves
one pin of the abstract and sees it fail.

In run signoff-18 the read-back passed all 2,725 of its items, and the
Liberty views give the hold time of ``ring_shift`` within 1 ps of the flat
block at every corner. The port figures are in the table under "Port timing"
above. The reset inputs and the ports that are constant in the functional
mode are described under "What is not modelled".

=====  =================  =================  ==================
Mode   Corner             Hand-off views     Sign-off,
                          setup / hold (ns)  run signoff-18
=====  =================  =================  ==================
func   slow_1p08V_125C    +0.764 / +0.104    +0.764 / +0.104
func   typ_1p20V_25C      +1.721 / +0.103    +1.721 / +0.108
func   fast_1p32V_m40C    +2.059 / +0.034    +2.059 / +0.034
bist   every corner       as func            as func
shift  slow_1p08V_125C    +18.198 / +0.104   +18.198 / +0.104
shift  typ_1p20V_25C      +20.384 / +0.103   +20.384 / +0.108
shift  fast_1p32V_m40C    +21.594 / +0.034   +21.594 / +0.034
=====  =================  =================  ==================

The worst slack of each mode with the hand-off SDC, netlist and SPEF is
given above beside sign-off's. The hand-off SPEF is the same extraction as
sign-off's, made by OpenROAD on the final DEF with the kit's rules and
sign-off's cut resistances, with the capacitance times 1.12 at the slow
corner and 0.88 at the fast one. In run signoff-18 the nominal extraction of
``make views`` equals sign-off's line for line apart from the header's date,
and the slow and fast SPEFs hold sign-off's scaled wire capacitance of 634.8
and 498.8 pF.

With the parasitics equal, what remains between the two is the timer
session, the cell library and, for paths from and to the ports, the
reference registers. In run signoff-18 the views, the flow, the read-back and
sign-off all read the platform's copy of the cells' Liberty views (revision
0.1.3, see "Cell library"), and the hand-off figures equal sign-off's within
5.3 ps in every mode and corner. The largest difference is the hold slack at
the typical corner, 5.3 ps less with the hand-off files (4.4 ps in release
1.4, run signoff-16). In run signoff-11,
when the views read the kit's revision 0.1.4, sign-off found up to 0.022 ns
more setup slack in the func mode and up to 0.198 ns more in the shift mode.
The read-back records no path behind its figures, so the worst paths of the
two have not been compared one by one.

In run signoff-18 every slack in the table is positive, so the read-back's
check of the hand-off timing passes. The typical and fast sessions of ``make
views`` took 4 and 3 s in that run, and the slow one 21 s, because it also
extracts the layout and writes the abstract, the hand-off SDC and the
simulation netlist. The read-back runs the timer sessions three at a time.

Cell library
------------

Synthesis, the flow, the hand-off views, their read-back and the project's
timing reports read the standard cells' Liberty views from the IHP SG13G2
platform of the OpenROAD flow
(``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_CORNER.lib``, revision
0.1.3), which is the copy that sign-off reads. The kit's own views, in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, are revision 0.1.4.
The cells' LEF is read from the kit, and the platform's copy differs from it
only in its BUSBITCHARS statement.

The SRAM macros' Liberty views are read from the kit's ``sg13g2_sram/lib``.
Sign-off takes a macro's view from the platform folder where the platform has
one, and of the block's four macros only RM_IHPSG13_1P_512x64_c2_bm_bist (the
two history buffers) has a platform copy. That copy equals the kit's in every
timing table and capacitance, but gives the ``max_capacitance`` of
``A_DOUT`` as "6.4e-14" in a library whose load unit is 1 pF, where the kit
gives 0.064 pF. The flow reads the kit's view of this macro, because a limit
of 6.4e-14 pF would make every load on the 128 ``A_DOUT`` pins a violation
for the repair.

The table gives what moves for a chip team that reads revision 0.1.4 instead
of 0.1.3, from ``make liberty-compare`` (``scripts/compare_liberty.py``) at
commit 9d5c01b. It compares every one of the 84 cells, since the flow adds
scan flops, clock, hold, decap and filler cells to the synthesized netlist. Each
entry gives the tables that differ and their largest change, relative to the
larger value (and to at least 10 ps or 1 fF), or absolute. The full report, with the
worst tables and cells, is ``build/liberty_compare.txt``.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - 0.1.4 against 0.1.3
     - Slow, 1.08 V, 125 C
     - Typical, 1.2 V, 25 C
     - Fast, 1.32 V, -40 C
   * - Delay, 511 tables
     - 94, at most 0.23% or 4.2 ps
     - 94, at most 0.27% or 3.8 ps
     - 94, at most 0.21% or 1.4 ps
   * - Output transition, 511 tables
     - 94, at most 0.68% or 14.7 ps
     - 94, at most 0.50% or 3.1 ps
     - 94, at most 0.65% or 6.6 ps
   * - Setup and hold, 110 tables
     - 9, at most 2.7 ps
     - 6, at most 2.8 ps
     - 3, at most 2.8 ps
   * - Recovery and removal, 28 tables
     - 4, at most 2.7 ps
     - 3, at most 3.0 ps
     - 1, 2.6 ps
   * - Pin capacitance, 618 values
     - 69, at most 4.2% (0.2 fF)
     - 58, at most 0.05%
     - 67, at most 5.4% (0.3 fF)
   * - Capacitance range, upper end, 412 values
     - 394, mean +9.7%, at most +39%
     - 394, mean +10.3%, at most +39%
     - 394, mean +11.0%, at most +42%
   * - Capacitance range, lower end, 412 values
     - 377, mean -10.0%, at most -81%
     - 375, mean -10.8%, at most -77%
     - 376, mean -11.8%, at most -75%
   * - Load and slew limits, 361 values
     - none
     - none
     - none

Both revisions hold the same 84 cells with the same arcs. Their delay,
transition and check tables differ by under 1% or 3 ps. The input pins'
capacitance ranges make the difference that matters: revision 0.1.3 gives
each input a range of one value, and 0.1.4 a range about 10% either side of
it, widest at the enable inputs of the latches and clock gates, the
tri-state inverters and the antenna diode. OpenROAD's timer takes the ends
of a range as the pin's smallest and greatest load, so a chip team that
reads 0.1.4 times setup against input loads about 10% heavier than sign-off
does, and hold against loads about 10% lighter. On the release 1.1 layout
(run signoff-11), the hand-off views read with 0.1.4 gave the worst setup
slack 0.022, 0.008 and 0.007 ns below sign-off's at the slow, typical and
fast corners, a figure that also holds the difference between the two timer
sessions. With both reading 0.1.3 in run signoff-18, the two agree within
5.3 ps (table under "Hand-off views"). The platform's and the kit's views of
the 512x64 macro differ only in the ``A_DOUT`` limit above, at all three
corners.

What is not modelled
--------------------

* The Liberty views cover the functional mode only. Shift and BIST timing is
  available through the netlist, SPEF and SDC.
* The Liberty views' input checks include the block's 5% on-chip variation,
  but their clock-to-output times do not. The chip should derate the output
  arcs and leave the input checks as they are.
* The reset inputs carry a setup arc to their clock in the Liberty views (the
  recovery check of the registers that the pin resets) and no hold arc. The
  block's SDC bounds them by one core clock instead, and the chip should time
  them as asynchronous inputs.
* The functional SDC holds ``test_mode`` and ``scan_en`` at 0, and
  ``scan_out[7:0]`` is then constant, so the Liberty views give these ports
  no arcs. ``scan_in[7:0]`` keeps the setup and hold of each chain's first
  flop.
* The router's timing-model writer leaves out exceptions given with ``-to``
  or ``-through``. The block's exceptions of that kind are the crossings
  between its two clocks, which no port path passes, and in run signoff-18
  the read-back finds every input figure of the Liberty views within 2 ps of
  the flat one.
* The views carry no power, no noise and no signal-integrity data, and the
  netlists carry no delays. The power of the workload is given under Power.
* The flow adds no metal fill, so the chip's fill step must cover the block.
* Scan capture has no SDC mode of its own.
