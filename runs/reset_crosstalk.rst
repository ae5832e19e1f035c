Reset nets against crosstalk
============================

The route stage's repair estimates, for every net ahead of a set or reset
pin, how far switching neighbours could move it. The reset tree's nets are
kept out of repair, so the repair cannot cure them and reports them
instead. In release 1.1 it warned that switching neighbours could flip 15
nets ahead of set or reset pins, the worst ``reset_tree_net_l3_5`` by 0.77
of the supply (the lines are in ``tools/excerpts.rst``, section "Reset nets
against crosstalk"; 0.77 in the release build of run signoff-11, 0.73 in a clean rebuild of
commit 308212d). A glitch of that size on the core's reset release net
clears registers in the middle of operation. No such message about clock
nets appeared in any run here.

Runs
----

Both runs are builds of this branch at four threads from synthesis through
the ECO, with ``make reset-tree``, the GDS, sign-off's power and ir checks
of both workload windows (``--only power,ir``) and ``make em-check``.
``clock-report``, ``clock-trunk`` and ``check-targets`` ran on the second.
Run xtalk-0 is commit 64108a4, the cell library of sign-off read in every
step, with the tree of release 1.1. Its route stage warned of 13 such
nets, the worst ``reset_tree_net_l2_57`` at 0.75 of the supply. The placement and clock tree stages gave 3 and 5 such nets, the worst
``reset_tree_net_l4_2`` at 0.72. Run xtalk-1 is commit 5a6692d, with the
rules below, and none of its stages reports such a net. Commits cf59320
and d5e3b38 change comments only, and their builds give the same final DEF
(SHA-256 84744885ec23).

Cause
-----

The tree of run xtalk-0 has exactly 13 nets over 1,000 um of the route
stage's global route (4,097 down to 1,037 um), and the four that the
trials below named in turn are among them. The flow cuts every other net
at 800 um, and the tree is kept out of that cut, so nothing bounded its
nets:

* Placement drew each upper buffer to the edge of its loads' spread nearest
  its driver, where the net's half-perimeter is no longer. A fourth-level
  buffer stood beside the root at (703, 580) um and drove a net of 4,097 um
  across the die, and the other fourth-level net took 3,067 um.
* Leaves took eight reset pins of a region by median cuts, whatever their
  spread. The widest spanned 948 um (half-perimeter).
* Nets grouped across a macro row went round it to a gap. A second-level
  net with a load 300 um south of the others took 1,915 um of route, and in
  a build between the two runs one with two leaves 280 um apart across row
  B took 2,210 um.

The estimate reads a net's length and drive, not its routing rule. With
every net of the tree given three times the width and spacing, the route
stage still reported 13 nets at up to 0.75; with every buffer of levels 1
to 4 at ``sg13g2_buf_16``, it reported 2, the two fourth-level nets at up
to 0.69. Each trial was one global route and repair of run xtalk-0's clock
tree layout, as ``flow/route.tcl`` runs them, with the rule or the drive
changed; none of these trials is kept in the flow.

Rules
-----

``flow/reset_tree.tcl`` builds the tree to these bounds, and every
register still sits at the same depth:

===============================  ==========================================
Rule                             Value
===============================  ==========================================
leaf                             at most 8 reset pins of one placement
                                 region and band, within 150 um
                                 (half-perimeter)
second level                     at most 8 leaves within 400 um
levels above                     at most 4 buffers
band                             nets stay between two macro rows up to the
                                 level where each band has one buffer
repeaters                        where a node lies over 300 um from its
                                 group's centre, by a way through the rows'
                                 gaps, every node of the level gets evenly
                                 spaced repeaters on that way
chain from the mux to the top    repeaters at most 600 um apart
place                            each buffer above the leaves at its point,
                                 set again after the incremental placement
                                 (``reset_tree_settle``), and in the
                                 placement region that holds the point
drive                            ``sg13g2_buf_2`` (leaves), ``sg13g2_buf_8``
                                 (second level), ``sg13g2_buf_16`` above
routing rule                     twice the width and spacing on every net
                                 above the leaves and on the mux's net
===============================  ==========================================

The spacing about halves the coupling, which the estimate does not read;
the bounds on length clear the report. ``flow/cts.tcl`` gives the clock tree's
nets above the leaves the tree builder's spacing rule (``-apply_ndr full``,
on the main tree and the converter branch). With the builder's default only
14 of about 320 had it, and in a build between the two runs nets of up to
1.8 mm of route ran beside switching wires at the least spacing. The clock
leaves stay as before, with clusters at most 60 um across.

Results
-------

Run xtalk-1: the tree has 15 levels of 901, 115, 30, 30, 9, 9, 9, 3, 3, 3,
3, 3, 1, 1 and 1 buffers (1,121 in all, 988 before), 221 of its nets carry
the rule, and 317 clock nets carry the builder's.

==========================================  ==================  ==================  ==================
Figure                                      signoff-11          xtalk-0 (64108a4)   xtalk-1 (5a6692d)
==========================================  ==================  ==================  ==================
reset nets that neighbours could flip,      15, 0.77            13, 0.75            none
route stage (count, worst)
clock nets that neighbours could flip       \-                  none                none
reset tree levels                           5                   5                   15
longest tree net in the global route (um):  \-                  1,066 / 1,915 /     346 / 569 /
leaf / second level / above                                     4,097               792
gcell edges over the reserves, first        \-                  14 (16 tracks)      10 (12 tracks)
global route
the same after repair, incremental /        \- / 36 (36         33 (33) / 64 (67)   48 (50) / 25 (27)
full route (tracks)                         tracks)
detailed route violations                   0                   0                   0
route stage after repair, slow setup /      \-                  +0.652 / +0.034     +0.570 / +0.076
hold (ns)
the same, fast setup / hold (ns)            \-                  +1.747 / -0.085     +1.757 / +0.026
flow's final setup, slow (ns)               +0.934              +0.916              +0.847
flow's final hold, fast (ns)                \-                  +0.044              +0.050
reset insertion, slow (ns)                  1.469 .. 2.757      1.313 .. 2.905      2.296 .. 2.616
reset insertion, fast (ns)                  0.596 .. 1.429      0.535 .. 1.530      0.991 .. 1.151
recovery slack, slow (ns)                   +3.265              +2.872              +3.458
removal slack, fast (ns)                    +0.498              +0.454              +0.792
Metal1 rails by the EM bound, VDD / VSS     95.5% / 98.7%       103.4% / 96.6%      100.4% / 94.4%
power, walk window (mW)                     143.4               142.57              142.47
==========================================  ==================  ==================  ==================

The recovery and removal figures are those of ``make reset-tree``, which
passes at every corner in both runs, with all 6,878 reset pins at depth 15
in run xtalk-1. The clock report, the trunk check and the floorplan and
scan targets pass on run xtalk-1 (utilization 51.9% placed). The fast hold
of run xtalk-0 after the route stage's repair (-0.085 ns) was left for the
ECO, which closed it.

``make em-check`` fails in both runs on the same VDD rail section of
channel AB beside the middle north tap (y 1,217.16 um, x 1,355 to
1,405 um), where clock leaf buffers gather at the gap of row B:

.. code-block:: none

   em_check: FAIL, VDD 0.44 um rail, bound on Metal1 at y 1217.16, x 1355.08 to 1405.08: 0.159 mA over 0.154 mA   (xtalk-0)
   em_check: FAIL, VDD 0.44 um rail, bound on Metal1 at y 1217.16, x 1355.08 to 1405.08: 0.155 mA over 0.154 mA   (xtalk-1)

The failure comes with the branch's base, commit 64108a4, not with these
rules: the tree's buffers do not switch in the workload, and a build with
the new reset tree and the clock tree without its rule read 102.2% there.
The rails' margin at the taps is its own open item.

Not run or not checked
----------------------

* Sign-off, apart from its power and ir checks, the gate-level runs,
  equivalence, the views and the self-test were not run on either build, so
  the worst setup and hold of the release table are not known for run
  xtalk-1. The flow's own figures above are not sign-off's. The self-test's
  case of the reset report was run by hand on run xtalk-1's final DEF and
  failed as it should (``depths 15 (6877 pins), 14 (1 pins)``).
* No transient simulation of a reset net was made: the rules clear the
  report. The estimate remains the only judge of these nets, and it ignores
  their spacing.
* The estimate's trials changed one thing at a time on one layout, and the
  global route and repair move with any change of the netlist, so a bound
  near the estimate's limit may not hold on a later layout. The tree's
  longest net is 792 um, and in run xtalk-0 no net under 1,037 um was
  reported.

Release build
-------------

In run signoff-12 (release 1.2, the clean build of commit 8894a14 at eight
threads, with the spare cells, the taps' joins and a buffer beside each
reset port) the tree has 16 levels of 902, 115, 115, 30, 30, 9, 9, 9, 3, 3,
3, 3, 3, 1, 1 and 1 buffers, and 336 nets above the leaves carry the rule:

.. code-block:: none

   reset_tree: _00742_ drives 6882 pins through 16 levels (902/115/115/30/30/9/9/9/3/3/3/3/3/1/1/1 buffers from the leaves up), 1249 old buffers removed

The route stage's log holds neither the count nor the warning of nets that
neighbours could flip, so it reports no net ahead of a set or reset pin and
no clock net. The placement stage's repair counts 2 nets "ahead of set or
reset pins or into blocks" and names none ahead of a set or reset pin. The
route stage does warn that switching neighbours could put 68 macro inputs
over the repair's slew aim of 0.357 ns (the worst
``u_lane3.u_mem.g_narrow.u_macro/B_ADDR[5]`` at 0.572 ns by its estimate).
The ECO's repair on the extracted layout, in its first round (the second
found nothing to repair), leaves 2 such inputs, the worst
``u_lane2.u_mem.g_narrow.u_macro/B_DIN[10]`` at 0.382 ns against the aim of
0.357 ns and the pin's limit of 0.595 ns. No limit covers that estimate, and
sign-off's slew check, which reads no coupling, passes every pin. ``make reset-tree``
passes at every corner with every reset pin at depth 16: recovery +3.209 ns
(slow), removal +0.831 ns (fast).

Release 1.4
-----------

In run signoff-16 the reset tree's leaves are ``sg13g2_buf_4``, and the route
stage's judgement flags two of its leaf nets, the worst
``reset_tree_net_l1_583`` at 0.71 of the supply, a leaf whose pins spread
after the tree was built. The ECO's first round repairs both (its log gives
0.76 before the repair) and its second and last round flags no net ahead of
a set or reset pin. That last round flags 6 macro inputs over the slew aim,
the worst ``u_lane1.u_snl.g_wide.u_macro/B_DIN[13]`` at 0.557 ns against the
pin's limit of 0.595 ns (4, worst 0.516 ns, in run signoff-14). ``make
reset-tree`` passes at every corner with every reset pin at depth 15:
recovery +3.361 ns (slow), removal +0.790 ns (fast).
