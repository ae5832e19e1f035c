Global-route overflow over the layer reserves
=============================================

The global route that detailed routing starts from left 12 gcell edges of the
layout of signoff-7 over the layer reserves, each by one track and each with
free tracks. The congestion report placed them:

==========================================  =====  ================================
Place                                       Edges  Kind
==========================================  =====  ================================
row B's pin edge, y 1,188 to 1,216 um        10    vertical, capacity 1
estimator's west corner, (799, 374) um        1    horizontal
lane 2's memory table corner, (1224, 1231)    1    horizontal
==========================================  =====  ================================

The vertical edges are on TopMetal1 over the tables of row B, where nets from
the middle band cross the row and drop to channel AB at the pin edge. A
TopMetal1 gcell of 7.2 um holds three tracks of 2.28 um, fewer beside a
supply strap, and the reserve of 5% rounded down took a whole track of them.
Metal5 and TopMetal1 hold no cell pins, so they need no reserve for pin
access; their reserves are now 0, and Metal2 to Metal4 keep theirs (20%, 30%
and 10%).

A global route alone of the same placed and clock-tree layout at four
threads gave 1, 1 and 2 edges over in its three passes with the new reserves.
The two edges left lay beside the estimator's west edge, under the
TopMetal1 strap at x = 780 um and its rail stacks. In the layout with the
tables' clock pins moved up the tree, the route stage's final congestion
report gives no overflow on any layer:

=============================  =====================  ======================
Pass                           Reserves of signoff-7  Metal5, TopMetal1 at 0
=============================  =====================  ======================
first global route             5 edges                0
after repair, incremental      71 edges               0
full route after repair        12 edges               0
detailed route violations      0                      0
=============================  =====================  ======================
