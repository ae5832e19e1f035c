Lane placement and scan order
=============================

The first run of the flow on the full netlist overflowed in global routing
across macro row B (7,216 tracks in the final report) and missed setup at the
slow corner by 0.065 ns after the ECO. About 1,600 nets crossed row B, and
the worst path ran from lane 3's SNL data-out flop to its first adder over
992 um of wire:

.. code-block:: none

   u_lane3.first_sum_q[19]  slack -0.065  start u_lane3.u_snl.read_word[10]
   logic 4.85 ns  wire 1.81 ns  distance 992 um  Q load 0.397 pF, slew 1.258 ns

The placer had spread the lanes' arithmetic into the middle band, away from
channel AB, where the pins of both lane rows face.

Fix
---

``flow/regions.tcl`` fences each lane's registers, and the logic that feeds
only them, into channel AB: lanes 0 and 2 under the west half, lanes 1 and 3
under the east half. The record buffers' registers go into channel CD. The
logic of a group is found from the fan-in of its registers, since synthesis
keeps module names only on registers. The same file runs again after the
scan chains are stitched, so that cells made or rebuilt by timed placement
join their group.

With the fence in place the count of nets across row B rose to 3,221 and the
global route overflowed by 158,455 tracks. The nets were scan links:
``flow/scan_stitch.tcl`` sorted the flops by x first and by band second, so
that consecutive flops of a chain lay anywhere in y, and the chains were
stitched after an untimed placement that the timed placement then undid.
The sort now takes the band first, and the chains are stitched after the
timed placement and placed again incrementally.

The tie cells of row A's unused macro inputs were left by repair below row B,
440 um from their pins (about 80 nets for each of lanes 0 and 1). They are
now put beside their pins and into their lane's region. A net from a lane to
a converter flop ran 1.5 mm unbuffered on Metal5 and broke the antenna rule
after routing (the one violation that only the ECO cleared), so placement
repair cuts nets at 800 um.

=====================================  =======  =========  ========  =========
Run                                    Crosses  Overflow   Placed    Wire
                                       row B    (tracks)   WNS (ns)  (m)
=====================================  =======  =========  ========  =========
first run (no fence)                   ~1,600   7,216      n/a       6.71
lanes fenced, old scan order           3,221    158,455    0.632     10.54
scan order, ties and repair fixed      340      15,834     0.772     6.46
=====================================  =======  =========  ========  =========

Placed WNS is at the slow corner with ideal clocks. The overflow of the last
row is taken up in the global-routing record. Not checked here: timing after
routing, which the later records give.
