Release 1.6
===========

Run signoff-26 (commit cb0c7ca) rebuilt the grade with the trunk of
``ring_clk`` at twice the minimum width, TopMetal1 bars of 30 um along the
quarter lines and the ECO stage's insertion rounds, and signed it off. Its
figures are in the run record "Rail currents beside the quarter-line bars,
and the ring_clk trunk". The figures below are those of run signoff-22.

Release 1.6 is the 140 MHz grade of Brioude-CAL. It is release 1.5's RTL,
unchanged, synthesized with the grade's constraints (``clk`` at 7.14 ns, the
converter ports at 65% of the period) and laid out anew by the base flow's
scripts with ``FLOW_GRADE=140``, inside release 1.5's outline, with release
1.5's pins and the TopMetal1 straps under its supply taps (specification,
section "140 MHz grade").

The release's layout, views and figures are those of run signoff-22, the
clean build of commit e54eb95, and every figure of the grade below is that
run's unless another run is named. In that build the base flow rebuilt
release 1.4's layout with its final DEF equal to release 1.4's (SHA-256
2c667d3cdf3b), and the spare-cell change rebuilt release 1.5's with its
final DEF equal to release 1.5's (SHA-256 b93acab6a2b7). Release 1.5's
figures beside them are those of run signoff-18.

Run signoff-22 gave SIGNOFF OPEN, with the bench, coverage, mutant and
gate-level checks open on one testbench run (see "What failed or went
unchecked"), and ``make signoff`` exited with status 0. Every own check of
the project passed, the clock report in every mode and corner and the
self-test 30 of 30. The floorplan, placement, clock tree and route stages
gave the same placed and routed DEF as run signoff-21, so the two builds
differ from the ECO stage on.

Builds of the grade
-------------------

The trial layouts trial-20 to trial-23 (run table) settled the clock plan
and the floorplan: the macros on a tree of their own, row B's gap near
200 um with its edges on the router's gcell lines, halos of 20 um at the pin
edges and the ``ring_clk`` registers in the south-west corner.

=============  =======  ===============================================  ==========================================
Run            Commit   Result                                           Change that followed
=============  =======  ===============================================  ==========================================
signoff-20     458547c  SIGNOFF OPEN (the same four open checks); own    Lane 2's tables moved to x 165.2 um on the
                        check-targets failed its bands, lane 2's SNL     die, 155.1 um from the core's edge, and
                        table at 147.9 um from the core's west edge      row B's gap narrowed to 193.4 um with its
                        against the bar of 150 um; clock report passed   edges still on the gcell lines (34eb362)
signoff-21     7f1dd82  SIGNOFF OPEN (the same four open checks); own    A macro found more than half the
                        clock report failed lane 3's SNL table at        tolerance behind its plan at the ECO
                        0.957 ns against 1.12 +- 0.15 ns; every other    stage takes its clock one stage up the
                        own check passed                                 macro tree (e54eb95), in run signoff-22
signoff-22     e54eb95  SIGNOFF OPEN (the same four open checks); every  The release run on this build
                        own check passed; the ECO stage took lane 3's
                        SNL table and the second history buffer one
                        stage up the macro tree
=============  =======  ===============================================  ==========================================

Between runs signoff-20 and signoff-21, commit 7f1dd82 also made the ECO
stage's second round run in every build of the grade and changed how it
brings the register trees to release 1.5's insertion (section "Register
trees"). A build of commit e019d1a was stopped during its sign-off run,
since run signoff-20 had shown the band fault that it carried. Two runs
overlapped with another whole sign-off run on the machine: run signoff-20
with that stopped build for about 25 minutes, and run signoff-22 with run
signoff-23 for about 30. Each run's figures are its own; only their run
times are longer for it.

Commands
--------

From a clean clone of commit e54eb95, with ``build`` an empty folder:

.. code-block:: none

   make signoff                              # run signoff-22, exit status 0
   python3 scripts/release_figures.py \
     --run signoff-22 build/signoff/brioude_cal_140 build/signoff/search-1.6 \
     --run signoff-18 BUILD_1_5/signoff/brioude_cal BUILD_1_5/signoff/search

``BUILD_1_5`` stands for the build folder of run signoff-18. The figure
script stops on run signoff-22, whose report holds no coverage or mutant
figure because those checks are open. The other figures were read with a
copy of the script that skips those two rows, and the committed script was
not changed.

``make signoff`` checked the programs and modules it needs, rebuilt release
1.4's layout and release 1.5's change with the final DEF sums above, proved
both netlists equal to their RTL, synthesized the same RTL with the grade's
constraints (``build/synth-1.6``), ran the grade's
floorplan, placement, clock tree, route and ECO stages into
``build/flow-1.6``, merged the GDS, proved the final netlist equal to the
RTL (``make equiv16``), kept it as ``build/release-1.6/brioude_cal-1.6.*``,
ran ``signoff run signoff/brioude_cal_140.toml --record``, power and ir of
the search window, and the project's checks of the grade. The release run
(``signoff run signoff/brioude_cal_140.toml --release``) is made on this
build and its result is given below. ``make doc-converter RUN=signoff-22``
and ``make tap-currents RUN=signoff-22`` were run on the same build after
``make signoff``; they write ``doc/converter_ports_140.rst`` and the tap
current table of the integration notes.

Make signoff-1.5 on run signoff-21's build (run signoff-23) gave SIGNOFF
PASS for release 1.5 (30 checks), every own check passed, the self-test 30
of 30, and it exited with status 0. The continuous integration script, from
a clean clone with an empty home folder, passed 15 of 15 steps at commits
faa499e and e3dac03, each in about 9 minutes.

Clock plan
----------

At 7.14 ns a macro read does not fit in one period when the macro is clocked
with its data-out registers, so each of the 14 macros is clocked ahead of
those registers by a planned offset (specification, section "Macro clocks").
``flow/macro_clock_plan.tcl`` gives every macro 1.12 ns, a late arrival at
the slow corner in the functional mode, taken as the mean clock arrival of
the macro's data-out registers less the arrival at its latest clock pin. The
built offset may stand 0.15 ns from the plan, and the clock pins of a
macro (``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK``, or ``A_CLK``
and ``A_BIST_CLK`` of a record buffer) 0.010 ns from each other at any
corner and mode. ``make clock-report`` holds the layout to
both.

The place stage times each macro with its planned offset as a negative clock
latency on its clock pins, so that the timed placement leaves alone the read
paths that the tree will mend. The tree stage reads the constraints afresh
and never sets those latencies.

Macro clock tree
~~~~~~~~~~~~~~~~

The tree stage takes the macros' clock pins off the ``clk`` net before the
tree builder runs, so that the builder's tree reaches registers only. Once
the register trees stand, ``flow/macro_clocks.tcl`` draws the macro tree by
hand from the ``clk`` pin's net, four buffers deep:

=======  =================  ===================================================
Level    Cell               Place and load
=======  =================  ===================================================
Root     ``sg13g2_buf_16``  On the ``clk`` pin's net, beside the first buffer
                            of the main tree
Half     ``sg13g2_buf_16``  One for the north and one for the south half of
                            the die, at the centre of its quarters
Quarter  ``sg13g2_buf_16``  One for each quarter of the die, at the centre of
                            its macros' drivers
Driver   ``sg13g2_buf_8``   One for each macro, 22 um outside its pin edge
                            beside its clock pins, driving all of them on
                            one net
=======  =================  ===================================================

The tree stage prints each macro's offset on estimated wires and changes
nothing by it. In each of the ECO stage's first three rounds, on that
round's extraction, a macro whose offset exceeds its plan by more than half
the tolerance (0.075 ns) gets up to four delay cells ahead of its driver,
each the largest of ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_4`` that keeps it no more than
0.075 ns below the plan. At commit 7f1dd82 a macro behind its plan was left
as it was. Commit e54eb95 takes the driver of a macro more than 0.075 ns
behind its plan off its quarter buffer's output and onto that buffer's
input, one stage earlier, before any delay cell is weighed. Run signoff-21
did not have this step. In run signoff-22 it took lane 3's SNL table from
``clk_macro_northeast_net`` to ``clk_macro_north_net`` in round 1 and the
second history buffer from ``clk_macro_southeast_net`` to
``clk_macro_south_net`` in round 3.

The offsets in functional mode at the slow corner (ns), with each macro's
worst read and write slack from the clock report's ``margins`` lines in run
signoff-22:

================================  ==========  ===================  ==========  ==========  =============  ===========  ============
Macro                             Tree stage  Delay cells (round)  ECO round   signoff-21  signoff-22     Read setup   Write hold
                                  estimated                        1           final       final          / hold       / setup
================================  ==========  ===================  ==========  ==========  =============  ===========  ============
``u_lane0.u_snl``                 1.433       1 (2)                1.158       1.078       1.085          +0.242 /     +0.280 /
                                                                                                          +4.843       +4.531
``u_lane0.u_mem``                 1.340       none                 1.134       1.178       1.182          +0.670 /     +0.442 /
                                                                                                          +4.490       +4.421
``u_lane1.u_snl``                 1.421       none                 1.080       1.119       1.125          +0.404 /     +0.363 /
                                                                                                          +4.906       +4.503
``u_lane1.u_mem``                 1.441       1 (1)                1.229       1.085       1.091          +0.622 /     +0.354 /
                                                                                                          +4.869       +4.476
``u_lane2.u_snl``                 1.330       1 (3)                1.142       1.189       1.045          +0.325 /     +0.216 /
                                                                                                          +4.858       +4.479
``u_lane2.u_mem``                 1.328       none                 1.138       1.194       1.185          +0.700 /     +0.449 /
                                                                                                          +4.677       +4.560
``u_lane3.u_snl``                 1.300       up, 1 (1)            0.942       0.957       1.110          +0.373 /     +0.325 /
                                                                                                          +4.881       +4.635
``u_lane3.u_mem``                 1.346       1 (1)                1.208       1.052       1.055          +0.586 /     +0.349 /
                                                                                                          +4.741       +4.667
``u_estimator.snl_table``         1.286       none                 1.176       1.193       1.205          +0.576 /     +0.609 /
                                                                                                          +4.925       +4.282
``u_estimator.mem_table``         1.232       1 (3)                1.188       1.192       1.092          +0.682 /     +0.515 /
                                                                                                          +4.902       +4.496
``u_buffers.g_pair[0].u_hist``    1.310       1 (2)                1.194       1.017       1.031          +0.544 /     +0.418 /
                                                                                                          +4.971       +4.407
``u_buffers.g_pair[1].u_hist``    1.313       up, 1 (3)            1.073       1.012       1.070          +0.466 /     +0.433 /
                                                                                                          +4.850       +4.501
``u_buffers.g_pair[0].u_cap``     1.272       none                 1.151       1.115       1.151          +0.868 /     +0.484 /
                                                                                                          +4.700       +4.328
``u_buffers.g_pair[1].u_cap``     1.279       none                 1.136       1.098       1.135          +0.855 /     +0.518 /
                                                                                                          +4.716       +4.395
================================  ==========  ===================  ==========  ==========  =============  ===========  ============

The tree stage and the ECO stage's first extraction are the same in both
runs. The delay cells and moves are run signoff-22's ("up" is a move one
stage up the macro tree). Run signoff-21 added four delay cells, in lane
1's and lane 3's memory tables (round 1), lane 0's SNL table and the first
history buffer (round 2), and failed lane 3's SNL table at 0.957 ns.

The plan is 1.12 ns with 0.15 ns of tolerance, so 0.970 to 1.270 ns passes,
and every macro of run signoff-22 passes. The clock pins of every macro
stand within 0.001 ns of each other in every mode and corner
(``u_lane1.u_snl``, 0.000 for the others), and no macro is clocked after
its data-out registers at any corner. The offsets shrink with the tree's
delays, to 0.595 to 0.700 ns at the typical corner and 0.359 to 0.435 ns at
the fast one.

The first extraction read every macro 0.04 to 0.36 ns less far ahead than
the tree stage's estimate, and lane 3's SNL table fell from 1.300 to
0.942 ns, below the band. Taken one stage up and given one delay cell, it
ends at 1.110 ns. In run signoff-22 the block's worst setup path at the slow
corner is lane 0's SNL table read on port B, +0.248 ns, where run
signoff-21's was lane 3's at +0.214 ns (section "Timing"). Release 1.5 had
no plan, and its macro clock pins arrived 1.405 to 2.255 ns at the slow
corner against the registers' 2.282 to 3.010 ns.

Register trees
~~~~~~~~~~~~~~

A chip built for release 1.5 balances its clocks to release 1.5's mean
insertion, so the grade brings the mean arrival at the register clock pins
of ``clk`` (macros and the converter branch left out) and of ``ring_clk`` to
release 1.5's figures, within 0.050 ns at every corner. At the tree stage, on
estimated wires, a tree later than its target is made faster level by level
from the root, and buffers are then added ahead of its root while its mean
stands more than 0.020 ns below the target, which is 2.520 ns for ``clk`` and
0.990 ns for ``ring_clk``. At commit 7f1dd82 the ECO stage, in each of its
first three rounds, adds or takes out one buffer ahead of the root where the
slow corner's mean stands more than 0.05 ns (half a buffer's delay) from
release 1.5's, and then sizes every buffer of that chain and of the tree's
first two levels for the slow and fast corners' late means. The fast
corner's late mean is taken as its early mean times 1.05 / 0.95. The typical
corner is not steered, and the clock report only checks it.

The flow's lines in run signoff-22, the same as in run signoff-21:

.. code-block:: none

   insertion clk: mean 2.463 ns, 1 buffers ahead of its root bring it to 2.565 ns (target 2.520)
   insertion ring_clk: mean 0.826 ns, 2 buffers ahead of its root bring it to 1.028 ns (target 0.990)
   insertion clk: slow 2.510 and fast 1.058 ns, 0 buffers added or taken out and 3 sized give 2.514 and 1.056 (targets 2.499 and 1.027)
   insertion clk: slow 2.489 and fast 1.046 ns, 0 buffers added or taken out and 3 sized give 2.489 and 1.046 (targets 2.499 and 1.027)
   insertion ring_clk: slow 1.017 and fast 0.431 ns, 1 buffers added or taken out and 4 sized give 0.971 and 0.408 (targets 0.966 and 0.424)

The first two lines are the tree stage's, the others the ECO stage's first
round for ``clk`` and third round for both trees. In the third round
``ring_clk`` stood 0.051 ns above release 1.5's at the slow corner, so one
of the two buffers ahead of its root was taken out.

======================  =======  ===================  ==============  ===============  ==========
Tree                    Corner   Release 1.5,         Allowed         Run signoff-22,  Difference
                                 signoff-18                           final
======================  =======  ===================  ==============  ===============  ==========
``clk`` main tree       slow     2.499                2.449 to 2.549  2.489            -0.010
``clk`` main tree       typical  1.563                1.513 to 1.613  1.571            +0.008
``clk`` main tree       fast     1.027                0.977 to 1.077  1.046            +0.019
``ring_clk``            slow     0.966                0.916 to 1.016  0.967            +0.001
``ring_clk``            typical  0.617                0.567 to 0.667  0.607            -0.010
``ring_clk``            fast     0.424                0.374 to 0.474  0.407            -0.017
======================  =======  ===================  ==============  ===============  ==========

Means in ns, functional mode, late arrivals, from ``make clock-report`` on
sign-off's parasitics (6,923 ``clk`` register pins and 387 ``ring_clk``
pins).

Floorplan
---------

The grade keeps release 1.5's die, core, rows of macros and port bands, and
changes the floorplan in the places below, each under ``FLOW_GRADE=140`` in
``flow/floorplan.tcl``, ``flow/regions.tcl`` and ``flow/run_place.tcl``.

Row B on the gcell grid
   Row B's tables stand at x 165.2 um (lane 2) and 1,446.7 um (lane 3) on the
   die, so that the edges of the gap between them, 193.4 um wide, and the
   pin edges fall near the global router's 7.2 um gcell lines. The
   estimator's tables in row C stand 2 um lower. In run signoff-20 lane 2
   stood at 158.0 um, 147.9 um from the core's west edge, and failed the
   port band's bar of 150 um. It now stands 155.1 um from that edge.

Halos of 20 um at the pin edges
   Rows are cut 20 um above and below every macro, in place of 10 um,
   because with 10 um the route stage's repair left gcell edges over the
   reserves along row B's pin edge at the gap and at the estimator's corner.
   ``make check-targets`` finds no cell in a halo.

Corner keepouts
   A soft placement blockage of 40 by 40 um stands outside each corner of
   every macro, where the routes that pass a macro turn. The legalizer may
   place repair cells in a soft blockage, and no check counts the cells
   that stand in them in the final layout.

Ring registers in the south-west corner
   Every register clocked from the ``ring_clk`` pin's net joins a region from
   the core's south-west corner to 185 um east and to the top of row C, with
   the logic that feeds only them. The region takes 1,511 cells at the
   floorplan stage and holds 35,038 um2 of its 108,554 um2 after placement.

Data-out registers at the macro pins
   After the first timed placement, each register that alone takes a macro's
   read data is set 22 um outside the macro's pin edge and held there through
   the incremental timed placement. The place stage set 640 of them.

Pins from release 1.5's list
   The floorplan places the 178 signal pins from
   ``flow/release_1_5_pins.tcl``, which ``make pins-list`` writes from
   release 1.5's final DEF. ``make pins-check`` found both release 1.5's
   final DEF and the grade's as listed, and sign-off's frozen check, started
   from release 1.5's final DEF, found no change to the pins or the outline.

============================================  ==========================  ==========================
Figure                                        Release 1.5, signoff-18     Run signoff-22
============================================  ==========================  ==========================
Placed timing, slow corner (bar)              +0.339 ns, TNS 0 (-0.42)    -0.301 ns, TNS -0.30
                                                                          (-0.357), planned offsets
Setup after the clock tree stage, slow        +0.681 ns                   +0.404 ns
Utilization, placed / final                   52.8% / 54.6%               52.9% / 54.4%
Row B's gap                                   200.0 um                    193.4 um
Port registers in their bands                 146 registers, 182          146 registers, 197
                                              buffers and inverters       buffers and inverters
                                              within 190 um               within 190 um
Spare cells                                   61 groups, 732 cells        59 groups, 708 cells
                                              besides their ties, every   besides their ties, every
                                              site within 198.3 um        site within 191.6 um
Scan chain lengths                            983 x 4, 986 x 2, 982, 387  984 x 6, 982, 387
============================================  ==========================  ==========================

Release 1.5's placement figures are those of release 1.4's base layout,
which it keeps. The grade's placed timing misses at one endpoint, the scan
input of ``u_lane1.u_mem.u_collar_b.bist_din[15]``, and meets the bar.

Route
-----

``flow/route.tcl`` has no step of the grade's own. The global route, its
repair, antennas and the detailed route run as in the base flow on the
grade's floorplan. The ECO stage repairs on the extraction, and in its first
three rounds it also retrims the insertion chains and tunes the macro
offsets as above. At commit 7f1dd82 its second round runs in every build of
the grade, since the first round's repairs move the means by a few tens of
ps. Run signoff-22 needed three rounds of repair, and its fourth round found
nothing to mend. The base flow's step that moves a late table's clock pins up
the register tree is not run in the grade.

The route stage's global route ended with no gcell edge over the reserves.
The incremental route of the repaired nets (617 nets) left 30 edges over by
32 tracks, all with free tracks. The full route of the repaired netlist,
which detailed routing starts from, reported no edge over, and the router
noted that it stored no congestion markers of its own. The congestion report
after repair therefore holds the incremental route's 24 markers, 21 of them
along the east edge of lane 2's memory table at the south end of row B's gap
(x 1,253 to 1,274 um, y 979 to 1,044 um), one at its north end, one beside
the west end of lane 2's SNL table and one in channel AB below lane 2's
memory table. In release 1.5's base layout the full route after repair left
11 edges over by 12 tracks.

=============================================  ==========================  ==========================
Figure                                         Release 1.5, signoff-18     Run signoff-22
=============================================  ==========================  ==========================
Gcell edges over the reserves, first route     3 (3 tracks)                none
Incremental route of the repaired nets         63 (68 tracks)              30 (32 tracks)
Full route after the repair                    11 (12 tracks)              none
Route stage's estimate after repair, slow      +0.228 / -0.030 ns          +0.217 / +0.129 ns
setup / hold
Route stage's estimate after repair, fast      -0.101 ns                   -0.053 ns
hold
ECO rounds of repair                           2                           3
Delay cells ahead of macro drivers             not applicable              8 (3 in round 1, 2 in
                                                                           round 2, 3 in round 3)
Macro drivers moved one stage up               not applicable              2 (round 1 and round 3)
Reset and clock nets flagged for crosstalk     2 (worst 0.71 of the        2 (worst 0.76) / 2 in round
(route stage / ECO)                            supply) / none in the last  1 (0.77), none after
                                               round
DRC and antennas after the ECO stage           0, 0                        0, 0
Wire length (sign-off)                         3,807,229 um                3,962,934 um
=============================================  ==========================  ==========================

Both flagged nets in the grade are leaves of the reset tree, the worst
``reset_tree_net_l1_584``.

Sign-off
--------

.. code-block:: none

   OPEN  bench        13 of 14 items passed, 111 s
           fail run/test=resets_core: BENCH FAIL 2 errors, after: BENCH ERROR [resets_core] cycle 25575 time 182604000 ns: command in initialization: RING_STATUS 00000005; ...
   OPEN  coverage     1 of 2 items passed, 118 s
   OPEN  mutants      0 of 1 items passed, 122 s
   PASS  frozen       2 of 2 items passed, 230 s
   OPEN  gatesim      18 of 20 items passed, 276 s
   SIGNOFF OPEN brioude_cal_140 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

Every open item is a row of ``signoff/pending`` and all four come from one
testbench run, ``resets_core``, whose check "command in initialization"
assumes a time in ns where the core counts its initialization in clocks. At
7.14 ns the core is ready 600 ns before the test's command and accepts it as
the interface manual requires, so the check fails on the testbench's timing
and not on the design. The other nine runs pass at 7.14 ns. Coverage and
mutants need every run to pass first, so neither was measured at 7.14 ns.

The release run on this build (``signoff run
signoff/brioude_cal_140.toml --release --out build/signoff/release-1.6``)
gave SIGNOFF FAIL: 27 checks pass, the frozen check and the record's 23 of
23 among them, and bench, coverage, mutants and gatesim fail, since a
release run allows nothing open:

.. code-block:: none

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL brioude_cal_140 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

The search window's run gave power 117.0 mW and ir 2 of 2 (SIGNOFF PARTIAL, as ``--only`` gives).

The project's checks on the same build:

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
make check-targets          every target passes on the placed and the final layout;
                            lane channel of row B 193.4 um, no macro within 150 um
                            of a side edge, port registers in their bands
make scan-sim               8 of 8 chains (984 flops on six chains and 982 on one, on
                            ``clk``; 387 on ``ring_clk``), pattern intact
make reset-sim              no control output unknown after reset, ready 522 clocks
                            after reset release
make bist-sim               BIST of all 14 macros through the ring passes, 146.5 us
                            (20,515 clocks)
make clip-sim               CORE_STATUS bit 12 set after clipped words and cleared by
                            the next reply
make clock-report           pass in every mode and corner; every macro 1.031 to
                            1.205 ns ahead at the slow corner (plan 1.120)
make reset-tree             pass at every corner: 6,884 reset pins at depth 16,
                            recovery +2.077 ns (slow), removal +0.946 ns (fast)
make clock-trunk            pass, the trunk at 0.400 um (twice the minimum) from the
                            port to its three cells, which load it with 60.9 fF
make decap-report           151,663 decap cells, 4.689 nF at the typical corner
make em-check               pass; Metal1 rails 93.3% (VDD) and 96.5% (VSS) by the
                            bound, Metal5 82.2%, TopVia1 82.1%, TopMetal1 58.0%
make views                  every view built; read-back 2,727 of 2,727 items; reset
                            and BIST runs of the simulation netlist pass
make supply-straps          TopMetal1 at all 12 taps equal to release 1.5's
make pins-check             178 signal pins of both final DEFs as listed
make equiv16                the final netlist equal to its synthesized RTL
scripts/selftest.sh         30 of 30 cases pass, each check failing on its bad input
==========================  ==========================================================

Run signoff-21's clock report failed one item, which run signoff-22's
passes:

.. code-block:: none

   clock_report func slow_1p08V_125C FAIL: u_lane3.u_snl.g_wide.u_macro offset 0.957 ns, -0.163 from the plan's 1.120, over 0.150
   clock_report func slow_1p08V_125C macro u_lane3.u_snl.g_wide.u_macro clock pins 1.339 .. 1.340 ns (spread 0.000), 64 data-out registers from 2.397 ns, mean 2.449, offset 1.110 ns, plan 1.120

Timing
------

Sign-off's worst slack in ns, setup / hold, per mode and corner. The total
negative slack is 0 everywhere in both runs.

=========  =============  =================  ==================  =================
Mode       Run            Slow 1.08 V 125 C  Typical 1.2 V 25 C  Fast 1.32 V -40 C
=========  =============  =================  ==================  =================
func       signoff-18     +0.764 / +0.104    +1.721 / +0.108     +2.059 / +0.034
func       signoff-21     +0.214 / +0.266    +1.234 / +0.137     +1.589 / +0.053
func       signoff-22     +0.248 / +0.216    +1.234 / +0.108     +1.589 / +0.050
bist       signoff-18     +0.764 / +0.104    +1.721 / +0.108     +2.059 / +0.034
bist       signoff-21     +0.214 / +0.266    +1.234 / +0.137     +1.589 / +0.053
bist       signoff-22     +0.248 / +0.216    +1.234 / +0.108     +1.589 / +0.050
shift      signoff-18     +18.198 / +0.104   +20.384 / +0.108    +21.594 / +0.034
shift      signoff-21     +12.121 / +0.173   +12.735 / +0.094    +13.090 / +0.039
shift      signoff-22     +12.121 / +0.170   +12.735 / +0.092    +13.090 / +0.038
=========  =============  =================  ==================  =================

The grade's worst paths in run signoff-22, and what bounds each:

* Setup at the slow corner (func, bist), +0.248 ns, is lane 0's SNL table
  read on port B, ``u_lane0.u_snl.g_wide.u_macro/B_DOUT[0]`` to
  ``u_lane0.u_snl.write_port_word[0]``, with the macro at 1.085 ns. In run
  signoff-21 it was lane 3's SNL table, +0.214 ns, at 0.957 ns, and in
  release 1.5 lane 2's SNL table read on port A, +0.764 ns.
* Setup at the typical and fast corners, and in the shift mode at every
  corner, is the DAC output ``dac_data[33]``, bound by the converter port's
  budget of 4.641 ns. Its worst slack at the slow corner is +0.620 ns.
* Hold at the slow and typical corners (func, bist) is lane 2's SNL BIST
  data into the macro (``u_lane2.u_snl.u_collar_b.bist_din[29]`` to
  ``B_BIST_DIN[29]``), +0.216 and +0.108 ns, and at the fast corner lane
  3's (``u_lane3.u_snl.u_collar_a.bist_din[24]`` to ``A_BIST_DIN[24]``),
  +0.050 ns.
* The block's worst hold, +0.038 ns at the fast corner in the shift mode, is
  the scan path from ``u_lane0.u_snl.u_collar_a.bist_en`` to
  ``bist_ren``'s scan input.
* Reset recovery at the slow corner is +2.076 ns into
  ``u_adc_capture.sample[8]``, and removal at the fast corner +0.305 ns into
  ``u_ring.req``, on the ring's reset.

The sequencer and status ports keep their budgets in ns, so they give up the
whole 1.19 ns of the shorter period. Sign-off's slack check passes them, and
none of them is among the worst paths.

Against release 1.5
-------------------

==========================================  ========================  ========================
Figure                                      signoff-18 (1.5)          signoff-22 (1.6)
==========================================  ========================  ========================
clk period                                  8.33 ns                   7.14 ns
setup, slow / typical / fast (func, bist)   +0.764 / +1.721 /         +0.248 / +1.234 /
                                            +2.059 ns                 +1.589 ns
setup, shift, slow / typical / fast         +18.198 / +20.384 /       +12.121 / +12.735 /
                                            +21.594 ns                +13.090 ns
hold, worst (fast corner)                   +0.034 ns (every mode)    +0.038 ns (shift),
                                                                      +0.050 ns (func)
recovery (slow) / removal (fast), sign-off  +3.301 / +0.424 ns        +2.076 / +0.305 ns
power, walk / search window                 144.3 / 99.5 mW           168.5 / 117.0 mW
power of clocks / macros, walk window       15.5 / 84.0 mW            18.5 / 98.0 mW
IR drop, walk, VDD / VSS                    0.300% / 0.261%           0.357% / 0.396%
IR drop, search, VDD / VSS                  0.227% / 0.219%           0.303% / 0.296%
EM by the bound, Metal1 VDD / VSS           72.8% / 73.0%             93.3% / 96.5%
EM, Metal5 (VDD / VSS)                      72.8% (worst rail)        82.2% / 67.1%
EM, TopVia1 (VDD / VSS)                     69.0% (worst rail)        65.0% / 82.1%
EM, TopMetal1 (VDD / VSS)                   52.6% (worst rail)        57.5% / 58.0%
EM, Via1 to Via4, at most                   24.1%                     27.5%
EM, the analysis' own Metal1, VDD / VSS     97.3% / 71.1%             140.0% / 147.1%
largest tap current at 1.25 times, cuts     31.93 mA, 10              35.54 mA, 11 (signoff-21)
DAC clock-to-pin, slow (spread)             1.329 to 1.550 (0.221)    1.402 to 1.629 (0.227)
worst DAC setup slack, slow                 +1.130 ns                 +0.620 ns
converter branch insertion, slow            0.892 mean, 0.906 latest  0.957 mean, 0.969 latest
clock-pin slew, typical (sign-off)          108.8 ps                  110.1 ps
worst clock pin slew, slow                  0.455 ns                  0.389 ns
macro offsets, slow, func                   not planned               1.031 to 1.205 (plan 1.12)
clk mean insertion, slow / typ / fast       2.499 / 1.563 / 1.027     2.489 / 1.571 / 1.046
ring_clk mean insertion, slow / typ / fast  0.966 / 0.617 / 0.424     0.967 / 0.607 / 0.407
reset pins, depth                           6,884 at depth 15         6,884 at depth 16
reset recovery, slow (make reset-tree)      +3.302 ns                 +2.077 ns
reset removal, fast (make reset-tree)       +0.790 ns                 +0.946 ns
global route after repair (gcell edges)     11 (12 tracks)            none
utilization, placed / final                 52.8% / 54.6%             52.9% / 54.4%
synthesized cells (sign-off's count)        31,432 (30,301 logic)     31,802 (30,803 logic)
placed cells (sign-off's count)             45,223                    45,117
decap cells, capacitance at typical         160,832, 4.98 nF          151,663, 4.689 nF
spare cells, groups / cells                 61 / 732                  59 / 708
scan chain lengths                          983 x 4, 986 x 2, 982,    984 x 6, 982, 387
                                            387
wire length                                 3,807,229 um              3,962,934 um
DRC, LVS, antennas                          0, clean, 0               0, clean, 0
frozen check                                0 cells added, removed,   pins and outline: 0
                                            resized or moved; 107     changes (a new layout:
                                            nets rerouted             10,261 cells added,
                                                                      10,367 removed, 21,973
                                                                      resized, 34,566 moved,
                                                                      54,870 nets rerouted)
views read-back                             2,725 of 2,725            2,727 of 2,727
==========================================  ========================  ========================

Power rises by 16.8% in the walk window, about the ratio of the periods,
since the same workload switches the same nets 8.33/7.14 times as often. The
drops rise with it and stay under a quarter of the limit of 1.6%. The EM
bound on the Metal1 rails rises by more than the power, 1.28 times on VDD and
1.32 times on VSS, to 93.3% and 96.5%. Both worst rails lie in row B's gap
(x 1,380 to 1,455 um, y 1,198 to 1,217 um), and the cause was not traced
further. Every item stays under its limit, and em-check fails only above
100%.

In run signoff-22 (and in run signoff-21, whose power is the same) the taps carried
29.2 mA on average at 1.25 times the walk window's power, as the
specification estimated, and up to 35.54 mA (VSS, south middle tap at
(1,330.08, 425.25) um), where release 1.5's largest took 31.93 mA. That tap
needs 11 TopVia2 cuts, one more than any tap of release 1.5 (VDD at most
34.78 mA and 10 cuts, north middle). The integration notes ask for the whole
square of 25 cuts at every tap.

The macro outputs load their pins far less than in release 1.5 (the nearest
capacitance limit 22.83 of 64 fF against 48.24 fF), because each data-out
register stands beside its pin. The worst clock pin slew falls from 0.455 to
0.389 ns, because each macro's clock pins now hang on a driver of their own.
The reset tree is one level deeper and its recovery slack 1.23 ns smaller,
about the 1.19 ns of the shorter period.

What failed or went unchecked
-----------------------------

* Run signoff-21's clock report failed lane 3's SNL table at 0.957 ns,
  0.163 ns behind its plan, because the flow at commit 7f1dd82 could delay
  a macro but not advance one. Commit e54eb95 takes such a macro one stage
  up its tree, and in run signoff-22 the table stands at 1.110 ns.
* The testbench run ``resets_core`` fails its check "command in
  initialization" on the RTL and on both netlists at 7.14 ns, on the
  testbench's timing, so coverage and mutants were not measured at 7.14 ns.
  At 8.33 ns the same RTL and testbench cover 99.3% of lines and 98.9% of
  branches and catch 30 of 30 mutants (run signoff-18).
* The typical corner's insertion is only checked, not steered. It stood
  +0.008 ns (``clk``) and -0.010 ns (``ring_clk``) from release 1.5's.
* The placement bar (-0.357 ns) is reported and not enforced. Run
  signoff-22 met it at -0.301 ns.
* The EM analysis' own Metal1 currents break the node balance at 1,544 VDD
  and 3,597 VSS rail nodes in the walk window, and read up to 140.0% (VDD)
  and 147.1% (VSS) of the limit. ``make em-check`` holds the rails to its own
  bound, which passes at 93.3% and 96.5%.
* No check counts repair cells in the corner keepouts of the final layout.
* Sign-off's size check reads the locked ``cells = 62000`` as the plan and
  allows 93,000 cells. The grade synthesizes to 31,816 cells (30,803 by
  sign-off's count, buffers and ties aside) against the requirement of about
  31,000, which no check holds it to (design review, row U4).
