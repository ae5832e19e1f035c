Release 1.4
===========

Release 1.4 is made from commit db24270. Its layout, views and final
database are those of the clean build of commit db24270 (run signoff-16,
layout SHA-256 2c667d3cdf3b). It changes release 1.3 in four places, on the
frozen RTL:

* the constraints set transition limits, 0.64 ns on data and 0.50 ns on
  clocks, which sign-off's slew check applies and the flow repairs to (run
  record "Transition limits");
* the timed placement no longer buffers the netlist, so the record
  buffers' read select gets a buffer tree and the placement stage ends at
  +0.339 ns (run record "The record buffers' read select and the placement
  stage");
* the D pins behind ``ring_shift`` and ``ring_update`` switch within 0.02 to
  0.07 ns at the slow corner, and the Liberty views time state-dependent
  arcs as sign-off's timer does, so the views read back in full (run record
  "The hand-off views' read-back of ring_shift");
* the reset tree's leaves, the scan enable tree and the buffers of the scan
  input ports changed where the new limits caught them.

The commits after db24270 change documents, run records and the layout
pictures, among them the figures that run signoff-16 wrote to
``runs/signoff.csv``, the IR and EM note that ``make em-check`` wrote from
it, ``doc/converter_ports.rst`` that ``make doc-converter`` wrote from it,
and ``signoff/pending``. None of them is an input of the layout or its
views.

A build of commit a559c6b (run signoff-15) gave the same layout and the same
sign-off figures, but ``make signoff`` failed on the project's scan chain
target: the check traced the scan_en gate at each chain's end through
buffers only, and the repairs now put inverter pairs on the scan enable
tree above its leaves. The gate-level shift run of the same netlist passed
all eight chains. Commit db24270 changes only that check (and a comment),
and run signoff-16 repeats the layout (final DEF 2c667d3cdf3b in both).

Commands
--------

From a clean clone of commit db24270, with ``build`` an empty folder:

.. code-block:: none

   make signoff                              # run signoff-16, 58 minutes
   signoff run signoff/brioude_cal.toml --release --out build/signoff/release
   make em-check EM_RUN=signoff-16           # writes the note with the run's name
   make doc-converter RUN=signoff-16

``make signoff`` checked the programs and modules it needs, rebuilt
synthesis, the layout stages and the GDS, kept the final database as
``build/release-1.4/brioude_cal-1.4.odb`` with its DEF, netlist, GDS and
constraints, ran the equivalence check, then ``signoff run
signoff/brioude_cal.toml --record``, power and ir of the search window, and
the project's checks, and exited with status 0. The layout picture
(``doc/layout.png``) and the congestion picture (``doc/congestion_1_4.png``)
are drawn from run signoff-15's final DEF, whose SHA-256 is the same
(2c667d3cdf3b).

``.ci/run`` from a clean clone of commit 16d07eb (the README and this
record after the layout's commit) with an empty home passed all seven steps
of ``make ci`` in 6.6 minutes.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS brioude_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 742 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS brioude_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run signoff-16 ran the kit's extra rules (its drc check took 33 minutes)
with no violation. The release run took 22 minutes, of which its routing
check took 21.

The search window's run: power 99.5 mW, ir 2 of 2 (SIGNOFF PARTIAL, as
``--only`` gives).

The project's checks on the same build:

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
make preflight              14 programs, 4 Python modules and 2 kit folders found
make check-targets          every target passes on the placed and the final layout,
                            among them port_registers: 146 registers and 150
                            (placed) and 182 (final) buffers and inverters, each
                            within 190 um of its core edge
make scan-sim               8 of 8 chains (983 flops on each of six chains and 982 on
                            one, on ``clk``; 385 on ``ring_clk``), pattern intact;
                            122 spare flops off the chains
make reset-sim              no control output unknown after reset
make bist-sim               BIST of all 14 macros through the ring passes
make clock-report           pass in every mode and corner; converter branch 0.892 ns
                            mean, 0.906 ns latest at the slow corner (at most 1.4);
                            worst clock pin 0.455 ns at the slow corner (limit
                            0.50); no macro clocked after its data-out registers
make reset-tree             pass at every corner: 6,878 reset pins at depth 15,
                            recovery +3.361 ns (slow), removal +0.790 ns (fast)
make clock-trunk            pass, 0.40 um from the port's shape to the first buffers'
                            pin shapes
make decap-report           160,832 decap cells, 4.98 nF at the typical corner
make em-check               pass; Metal1 rails 72.8% (VDD) and 73.0% (VSS) by the
                            bound, Metal5 72.8%, TopVia1 69.0%, TopMetal1 52.6%
                            (``doc/ir_em_note.rst``)
make views                  every view built; read-back 2,725 of 2,725 items;
                            reset and BIST runs of the simulation netlist pass
scripts/selftest.sh         15 of 15 checks fail on their bad input, as they should
==========================  ==========================================================

Timing
------

Sign-off's worst slack in ns, setup / hold, per mode and corner in run
signoff-16; the total negative slack is 0 everywhere:

=========  =================  ==================  =================
Mode       Slow 1.08 V 125 C  Typical 1.2 V 25 C  Fast 1.32 V -40 C
=========  =================  ==================  =================
func       +0.764 / +0.104    +1.721 / +0.108     +2.059 / +0.034
bist       +0.764 / +0.104    +1.721 / +0.108     +2.059 / +0.034
shift      +18.201 / +0.104   +20.386 / +0.108    +21.595 / +0.034
=========  =================  ==================  =================

The worst path of each mode at its worst corner, and the ten pins nearest a
slew or load limit in the flow's final report at the slow corner, as
``scripts/run_record.py`` prints them:

=====  =====  ===============  ===============================================  =====================================  ========  ==========
Mode   Check  Worst corner     Start                                            End                                    Group     Slack (ns)
=====  =====  ===============  ===============================================  =====================================  ========  ==========
bist   setup  slow_1p08V_125C  u_lane2.u_snl.g_wide.u_macro                     u_lane2.u_snl.read_word[27]$_DFF_PP0_  clk       +0.764
bist   hold   fast_1p32V_m40C  u_lane2.u_snl.u_collar_b.bist_addr[7]$_DFF_PP0_  u_lane2.u_snl.g_wide.u_macro           clk       +0.034
func   setup  slow_1p08V_125C  u_lane2.u_snl.g_wide.u_macro                     u_lane2.u_snl.read_word[27]$_DFF_PP0_  clk       +0.764
func   hold   fast_1p32V_m40C  u_lane2.u_snl.u_collar_b.bist_addr[7]$_DFF_PP0_  u_lane2.u_snl.g_wide.u_macro           clk       +0.034
shift  setup  slow_1p08V_125C  ring_shift                                       u_ring.shift_reg[2]$_DFFE_PP0P_        ring_clk  +18.201
shift  hold   fast_1p32V_m40C  u_lane2.u_snl.u_collar_b.bist_addr[7]$_DFF_PP0_  u_lane2.u_snl.g_wide.u_macro           clk       +0.034
=====  =====  ===============  ===============================================  =====================================  ========  ==========

====================================================  =========  =====  =====  ===
Pin                                                   Kind       Limit  Value  Use
====================================================  =========  =====  =====  ===
u_lane2.u_snl.g_wide.u_macro/A_CLK                    slew (ns)  0.500  0.455  91%
u_lane2.u_snl.g_wide.u_macro/A_BIST_CLK               slew (ns)  0.500  0.455  91%
u_lane2.u_snl.g_wide.u_macro/B_BIST_CLK               slew (ns)  0.500  0.454  91%
u_lane2.u_snl.g_wide.u_macro/B_CLK                    slew (ns)  0.500  0.454  91%
u_buffers.g_pair[1].u_hist.g_wide.u_macro/A_BIST_CLK  slew (ns)  0.500  0.443  89%
u_buffers.g_pair[1].u_hist.g_wide.u_macro/A_CLK       slew (ns)  0.500  0.443  89%
load_slew93358/A                                      slew (ns)  0.640  0.567  89%
clkbuf_leaf_529_clk/A                                 slew (ns)  0.500  0.429  86%
clkbuf_leaf_527_clk/A                                 slew (ns)  0.500  0.428  86%
clkbuf_leaf_528_clk/A                                 slew (ns)  0.500  0.428  86%
====================================================  =========  =====  =====  ===

The worst setup path is now an SRAM read path of lane 2's table, the kind
that the specification's read margin of 0.79 ns describes; the
correlator's select path of release 1.3 no longer appears among the worst.
The nearest pins to a limit are the macros' clock pins against the clock
limit (section "Transition limits" of the specification explains why they
stand highest).

Against release 1.3
-------------------

==========================================  ======================  ======================
Figure                                      signoff-14 (1.3)        signoff-16 (1.4)
==========================================  ======================  ======================
setup, slow (func, bist)                    +0.597 ns, correlator   +0.764 ns, lane 2's
                                            select path             table read
setup, typical / fast (func, bist)          +1.800 / +2.106 ns      +1.721 / +2.059 ns
hold, fast                                  +0.055 ns               +0.034 ns
placed setup, slow, ideal clocks            -0.879 ns               +0.339 ns
transition limits in the constraints        none                    0.64 ns data,
                                                                    0.50 ns clock
worst clock pin slew, slow                  0.375 ns                0.455 ns
clock-pin slew, typical (sign-off)          111.3 ps                108.8 ps
views' read-back items                      2,724 of 2,725          2,725 of 2,725
``ring_shift`` D-pin slew, slow             0.040 to 0.237 ns       0.036 to 0.062 ns
``ring_shift`` hold requirements, slow      spread 0.042 ns         spread 0.031 ns
port registers outside their bands          0                       0
DAC clock-to-pin, slow, latest (spread)     1.261 to 1.432 (0.171)  1.329 to 1.550 (0.221)
worst DAC setup slack, slow                 +1.248 ns               +1.130 ns
converter branch insertion, slow (mean)     0.787 ns                0.892 ns
spare cells                                 61 groups, 732 cells    61 groups, 732 cells
reset tree levels                           19                      15
reset recovery, slow (make reset-tree)      +2.622 ns               +3.361 ns
reset removal, fast (make reset-tree)       +1.005 ns               +0.790 ns
reset nets at risk of crosstalk, route      none                    2, worst 0.71 of the
                                                                    supply
reset nets at risk of crosstalk, ECO        none                    none
macro inputs at risk of crosstalk, ECO      4, worst 0.516 ns       6, worst 0.557 ns
decap cells, capacitance (typical)          163,932, 5.09 nF        160,832, 4.98 nF
fill cells                                  11,345                  11,852
power, walk / search window                 143.7 / 98.6 mW         144.3 / 99.5 mW
IR drop VDD / VSS, walk window              0.289% / 0.271%         0.300% / 0.261%
EM, Metal1 rails by the bound, VDD / VSS    74.7% / 72.0%           72.8% / 73.0%
EM, Metal1, the analysis' reading           107.1% / 72.6%          97.3% / 71.1%
EM, Metal5 / TopVia1 / TopMetal1            72.2 / 68.2 / 52.3%     72.8 / 69.0 / 52.6%
global route over the reserves              5 edges, 5 tracks       11 edges, 12 tracks
utilization, placed / final                 52.4% / 53.7%           52.8% / 54.6%
standard cells at synthesis (logic)         31,393 (30,278)         31,441 (30,302)
cell area, final                            830,843 um2             869,437 um2
DRC / LVS / antennas                        0 / clean / 0           0 / clean / 0
sign-off DRC / LVS / routing check time     2,142 / 861 / 1,458 s   1,958 / 733 / 1,346 s
layout SHA-256 (final.def)                  d71515def477            2c667d3cdf3b
==========================================  ======================  ======================

What moved, and why:

* Hold at the fast corner fell from +0.055 to +0.034 ns, on a BIST address
  path into lane 2's table. The ECO stops at the first extraction with no
  miss, and its last round left this path at +0.034 ns on the flow's own
  extraction too.
* Cell area rose by 4.6% (38,600 um2): the repairs buffer and size for the
  new limits at every stage (run record "Transition limits", section
  "Repairs in the release's build"), and the D-pin window adds 58 buffers.
  Fewer free sites hold 3,100 fewer decap cells.
* The converter branch is 0.105 ns later (mean 0.892 ns), which accounts
  for most of the later clock-to-pin of the DAC word, and its skew is
  0.025 ns against 0.017 ns. The spread of the word grew by 0.050 ns; the
  earliest bits are the MSBs driven from their flops' inverted outputs
  (``dac_data[47]``, ``[15]`` and ``[31]`` at 1.329 to 1.368 ns). The
  cause of the rest of the spread's growth was not examined.
* The reset tree is 15 levels deep, against 19, with ``sg13g2_buf_4``
  leaves; why the levels above them came out fewer on this placement was
  not examined. Recovery and removal moved with the arrival at the reset
  pins and pass at every corner. The route stage's judgement of crosstalk
  flags two leaf nets of the tree (worst ``reset_tree_net_l1_583``, 0.71 of
  the supply), a leaf whose pins spread after the tree was built; the ECO's
  first round repairs them and its last round flags none. That last round
  also flags 6 macro inputs that switching neighbours could take over the
  repair's slew aim of 0.357 ns, worst 0.557 ns against the pins' limit of
  0.595 ns (4, worst 0.516 ns, in release 1.3). No limit or run judges
  that estimate.
* The global route's overflow after the route stage's repair rose from 5
  to 11 gcell edges (12 tracks), each with free tracks: ten at the corners
  of the gap between lane 2's and lane 3's tables in row B (x 1,224 to
  1,454 um, y 979 to 1,246 um) and one at x 223 um, y 1,210 um, beside the
  west end of lane 2's table (``doc/congestion_1_4.png``). The edges beside
  the estimator's table of release 1.3 are gone. Detailed routing ends with
  no violation.
* The analysis' own Metal1 reading is 97.3% on VDD in this build (107.1% in
  release 1.3); it still breaks the node balance (72 VDD and 695 VSS rail
  nodes in the walk window), so it is still not the rails' own current, and
  the ``tool:`` row stays.

What was not run or left out
----------------------------

Sign-off's notes in run signoff-16 are those of run signoff-14: equiv and rtl
compare with ``scan_en`` = 0 and leave the scan outputs out, and part of the
rtl check's compare points rest on random cycles; drc and lvs take the SRAM
macros as the kit's black boxes; power leaves glitch power out and ir is
static; the shift mode was not searched for crossings and ``rst_n`` is
listed with a reason, not verified; the control survivors 103 and 107 are
argued in ``tb/README.rst``. No transient simulation of the supply was run.
No metal-only change was made with the spare cells. The trial builds of
this release ran the flow only, not sign-off (``runs/runs.csv``).
