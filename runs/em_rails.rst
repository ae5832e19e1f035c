Supply rails and electromigration
=================================

The requirements hold every strap and via of the supply grid, the cells'
Metal1 rails included, to 35% of the technology LEF's current limit at 1.25
times the peak workload. Run signoff-7 (commit b4be0b4) left 103 Metal1 rail
segments over that limit beside the rail stacks near the taps: 71 on VDD
(worst 173%) and 32 on VSS (worst 170%), with every Metal5, TopMetal1 and
via item inside it.

Cause
-----

The block is fed from the chip's TopMetal2 at six taps per rail, three on
each quarter line. The TopMetal1 straps run north to south, so a tap feeds
only its own strap; every other strap gets its current sideways, through the
Metal5 mesh and, in parallel with it, through the rows' Metal1 rails, which
meet the straps only at the rail stacks. Between two stacks of a net, a rail
and the Metal5 strap beside it divide that current by their conductances: a
0.44 um Metal1 rail against a 2 um Metal5 strap takes 0.168 of the strap's
current. The sideways current is largest in the rows beside each tap, and
the north taps stand in channel AB over standard-cell rows (beside the clock
tree's buffers); the south taps stand over macros, which have no rails.

The analysis reports a current for each Metal1 resistor of the grid, but
those currents do not keep the node balance. Counted on the Metal1 resistors
alone, they broke it at about 2,300 VDD and 1,900 VSS rail nodes by up to
0.17 mA, more than any cell draws (0.04 mA), in every run since signoff-7, on
sign-off 1.6d up to the clean build of commit 50e8816 (run signoff-10). The
count with every listed resistor, in "Node balance of the analysis' rail
currents" below, finds the cause. ``make em-check`` therefore holds the rails
to a bound of its own: each cell's current divided between its section's two
stacks by its place, plus 0.168 of the largest Metal5 current within three
rows of the rail. Metal5, TopMetal1 and the vias are judged on the analysis'
own currents, each at the larger of the search and walk windows.

Attempts
--------

Each row is a layout built by the flow and read by sign-off's power and ir
checks and the EM check; "analysis" is the largest Metal1 current the
analysis reports, "bound" the check's own figure. Percentages are of the
derated limit.

=====================================  ================  ============  ============  =============================
Grid                                   Metal1 rails      Metal5        Other items   Routing and timing
=====================================  ================  ============  ============  =============================
signoff-7: TopMetal1 every 100 um per  173% (analysis)   64%           under 50%     12 gcell edges over reserves
net, Metal5 mesh off the macros
Metal5 mesh carried over the macros    160% (analysis)   within        within        not routed
Three times the Metal5 mesh            178% (analysis)   within        within        622 edges over; slack +0.54
                                                                                     at global route
TopMetal1 5 um every 50 um per net     over              within        TopVia1 170%  not routed
TopMetal1 10 um every 50 um per net    120% (bound)      102%          within        routed, timing met
(g6)
g6 with a second Metal5 strap per 6    100.3% (bound)    within        within        Metal3 6 edges over at the
rows around all six taps                                                             estimator's west corner
g6 with the second strap around the    108.7% VDD,       92%           TopVia1 62%,  3 edges over by one track;
north taps only (commit 3fab3f7,       106.3% VSS                      TopMetal1     timing and electrical met
clean build signoff-8)                 (bound)                         31%           after the ECO of cbc7a64
as 3fab3f7, and a third Metal5 strap   92.0% VDD,        86%           TopVia1 58%   13 edges over by one or two
per 6 rows within 175 um of each       86.3% VSS                                     tracks; reset recovery
north tap (em1)                        (bound)                                       -0.303 ns after three ECO
                                                                                     rounds
=====================================  ================  ============  ============  =============================

Drop at the walk window stayed within 0.38% on either rail in every routed
attempt (limit 1.6%).

Result
------

The last row meets the EM limit and shows the cause: with three straps of
each net every six rows beside the north taps, the rails' share of the
sideways current falls below the limit everywhere. It costs Metal5 tracks
under the TopMetal1 straps beside the middle north tap, where 13 gcell edges
of the global route stand over the layer reserves (runs record "Global-route
overflow over the layer reserves"), and the reroutes of its ECO rounds
lengthened the reset tree's recovery path into lane 3's memory table. Five
ECO rounds (commit 50e8816, runs record "ECO rounds and the electrical
limits") brought that path to +0.089 ns at sign-off.

The clean build of commit 50e8816 (run signoff-10, SIGNOFF PASS) gives the
figures of the IR and EM note:

==========  ======================  ======================
Item        VDD                     VSS
==========  ======================  ======================
Metal1      92.0% (bound), y        86.3% (bound), y
            1,224.72, x 1,355.08    1,273.86, x 380.08 to
            to 1,405.08             430.08
Metal5      85.8%                   77.4%
TopVia1     58.2%                   53.3%
Via1-Via4   42.4% at most           26.1% at most
TopMetal1   29.3%                   29.7%
drop, walk  0.376% (4.51 mV)        0.320% (3.83 mV)
drop,       0.281% (3.37 mV)        0.251% (3.01 mV)
search
==========  ======================  ======================

The analysis' own Metal1 readings in that run reach 99.0% on VDD and 100.4%
on VSS. They are not the rails' currents, as the next section shows. The
``tool:`` row in ``signoff/pending`` records it, and the bound stands in.

Node balance of the analysis' rail currents
-------------------------------------------

The EM check counts, at each Metal1 node, every resistor that the analysis
lists there (rail segments and the vias to Metal2) and the current of each
cell whose terminal the analysis lists at that point. A node is broken where
its largest current exceeds the sum of all the others by more than the
largest single cell current (37.8 uA). Each window is counted on its own
currents. On run signoff-10 (layout hash 8f77df6f53a4) it gives:

======  ======  ==========================  ===========================
Net     Window  Broken nodes, worst excess  Broken with each cell's pin
                                            shapes taken as one node
======  ======  ==========================  ===========================
VDD     walk    2,156, 0.122 mA             40, 0.097 mA
VDD     search  850, 0.099 mA               9, 0.069 mA
VSS     walk    1,733, 0.123 mA             28, 0.070 mA
VSS     search  544, 0.103 mA               7, 0.056 mA
======  ======  ==========================  ===========================

The earlier count took only Metal1-to-Metal1 resistors at the larger current
of the two windows, and gave 2,249 VDD and 1,781 VSS nodes. Counting the vias
removes 42 and 16 of them, rail stack nodes where the via carries the
difference, and taking each window on its own removes 51 and 32 more. The
cells' currents at their listed terminals change no count, since those
points seldom fall on a node of the listing. With the limit rounded up to
38 uA, the walk window gives 2,116 and 1,697.

The worst node, VDD at (1353.87, 1232.28) beside the stack at x 1355.08,
has two resistors: 122 uA to (1354.07, 1232.28) and 0.11 uA to
(1351.48, 1232.28). No cell terminal is listed there. The listing leaves out
the connections that join each cell's terminal to its power pin shapes (the
strip along the rail and the stubs into the cell), and those connections
carry rail current between the shapes of one cell. With the nodes inside one
cell's pin shapes taken as one node, 98% of the broken nodes balance. One of
those that remain was examined. At VDD (2197.99, 1239.84) the rail piece
under a tie cell holds no node of its own, and the tie cell's terminal
appears to be joined to the stub of the cell beside it. In the walk window,
counting also the two end nodes of the rail piece under each pin shape's
centre leaves no broken node, but that joins the nodes of several cells, so
the check keeps the stricter grouping.

The analysis' Metal1 currents are therefore consistent with its own network
once those connections are counted, but that network passes part of each
rail's current through the cells' terminals instead of the rail's metal. Its
Metal1 readings are not the rails' currents, and the bound stands in for
them.

Release 1.1
-----------

On the layout of run signoff-11 (commit a8c3ebd, layout a3a7546cd477) the
balance, with every listed resistor and the cells' current counted, is
broken by more than the largest cell current there (75.7 uA, a clock
buffer's) at 123 VDD and 66 VSS nodes in the walk window and 38 and 18 in
the search window, by up to 0.129 mA; with each cell's pin shapes taken as
one node none remain, as on the layout of signoff-10. The analysis reads
up to 99.8% on VDD and 89.0% on VSS; the project's bound gives 95.5% (VDD)
and 98.7% (VSS), both beside row B at the middle north tap. The first
clean build of the release (commit 4fe576c) had packed 36 leaf clock
buffers there and read 106.5% on a VSS section; four free sites on each
side of every clock buffer (commit ab5d0dc) brought it back under the
bound. Metal5 86.1%, TopVia1 58.4%, TopMetal1 29.8%, other vias 42.5% at
most (make em-check, run signoff-11).

Release 1.2
-----------

Release 1.2 takes the sideways current off the mesh and the rails at its
cause: each net's TopMetal1 straps are joined along both quarter lines, and
the second and third Metal5 straps at the north taps are gone. In run
signoff-12 the rails stand at 76.9% (VDD) and 88.2% (VSS) of the limit by
the bound (run record "Joins of the supply straps at the taps").

The analysis' readings judged
-----------------------------

The account above, that the analysis' Metal1 readings are not the rails'
currents, is withdrawn. The analysis solves each net's whole network at
once, the joins between the cells' terminals and their pin shapes included,
so every current that it lists is the solve's current in that element, even
though the listing leaves those joins out. ``make em-check`` judges the
listed rail segments against the limit, and the bound is no longer used
(run record "Rail currents beside the quarter-line bars, and the ring_clk
trunk").
