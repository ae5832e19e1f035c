Channel widths, hold buffers and the row B crossing
===================================================

The first routed layout at LAGS 24 (channel AB 200 um, lane channel 80 um)
ended global routing 3,581 tracks over the reserves. After detailed routing
the extracted layout missed setup at the slow corner by 2.370 ns, against
-0.116 ns on the global routes. The worst nets were the BIST bus from the
controller to the collars of the capture buffers, routed 3.6 to 5.0 mm for
about 0.8 mm of Steiner length:

.. code-block:: none

   u_bist.bus_address[4] -> u_buffers.g_pair[0].u_cap.u_collar.bist_addr[4]   slack -2.370
   net14997  routed 3,611 um  0.470 pF extracted, 0.103 pF estimated from placement
   net3462   routed 4,956 um  0.626 pF extracted, 0.118 pF estimated from placement

The overflowed global routes ran straight across row B, and the detailed
router took them round it, so the parasitics that repair had worked from
were a quarter of the real ones. The ECO on that layout rerouted 9,803 nets
and ended at -0.845 ns (slow setup) and -0.127 ns (fast hold).

What crossed row B
------------------

A count over the tree's database: 871 nets had pins on both sides of row B.
Most were driven by lane registers and led to ``sg13g2_dlygate4sd3_1`` hold
buffers ahead of the lane tables' inputs, which the tree stage's repair had
added outside the lane regions; the detailed placer, which keeps other cells
out of a region, put them below row B at y = 975 um, so that each of those
table inputs crossed the row twice. ``flow/join_regions.tcl`` now puts every
chain of repair buffers, inverters and delay cells whose cells connect only
to one region (macros count for none) into that region, after the repair of
the tree, route and ECO stages. It joined 1,962 cells at the tree stage.
Putting the whole group's fan-in back into the regions after repair, as at
placement, was tried first and pulled the reset tree's buffers apart
(recovery -4.033 ns at global route), so the rule keeps shared trees free.

Runs at global route
--------------------

Each row is the tree stage and the global route with repair, at 4 threads,
from one floorplan; "over" is the tracks above the reserves in the first
global route, the slack the slow corner's after repair, on global routes.

==================================================  =========  ========  ==========
Floorplan and route settings                        Over       Setup     Hold fast
                                                    (tracks)   (ns)      (ns)
==================================================  =========  ========  ==========
channel AB 200, lane channel 80 (first run)         3,581      -0.116    -0.056
channel AB 260 (middle band 450 -> 390)             1,499      -0.354    -0.062
  and lane channel 160                              708        +0.484    +0.066
  and lane channel 240                              200        -0.822    +0.064
  and lane channel 200, BIST controller fenced      956        +0.792    +0.063
    without the fence                               922        +0.736    +0.071
    lane channel reserve 0.1 on Metal2-4            1,875      +0.645    +0.064
    reserves 0.2/0.3/0.1/0.15/0.05 (Metal2-TM1)     222        +0.663    +0.023
    and the hold buffers joined to the regions      30         +0.279    -0.008
    and a full global route after repair            30 / 43    +0.272    +0.006
==================================================  =========  ========  ==========

The lane channel is taken at 200 um: 240 um gave less overflow but left
row B's lanes so close to the edges that the history read path into the
correlator missed by 0.82 ns in that run. The region adjustment over the lane
channel was meant to free its tracks, and instead took resources away; it is
not used. The reserve on TopMetal1 made no difference to its resources in the
router's table. The incremental route after repair left 579 tracks over the
reserves; a full route of the repaired netlist brings that back to 43, and
that is what detailed routing now starts from. Those 43 tracks lie at the
top of row B and over the lane channel, mostly on TopMetal1 (25), and every
such gcell edge still has free tracks, by the router's report.

Full flow on this floorplan
---------------------------

The flow from synthesis to GDS at 8 threads, the run that the sign-off run of
the same date judged:

.. code-block:: none

   place slow: setup 0.285 ns (tns 0.00)
   cts slow: setup 0.666 ns (tns 0.00), hold 0.117 ns (tns 0.00)
   repair slow: setup 0.272 ns (tns 0.00), hold 0.133 ns (tns 0.00)
   repair fast: setup 2.015 ns (tns 0.00), hold 0.006 ns (tns 0.00)
   route: drc 0, antenna 0
   routed slow: setup -1.478 ns (tns -18.29), hold 0.092 ns (tns 0.00)
   eco: 2124 nets rerouted
   eco: drc 0, antenna 0
   final slow: setup 0.051 ns (tns 0.00), hold 0.124 ns (tns 0.00)
   final fast: setup 1.962 ns (tns 0.00), hold 0.045 ns (tns 0.00)

The extracted layout still reads 1.7 ns worse than its global routes, and the
ECO rerouted 2,124 nets, against 9,803 before. Not done here: a route with no
track over the reserves at all.
