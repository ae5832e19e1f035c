ECO rounds and the electrical limits
====================================

Run signoff-7 (commit b4be0b4) failed the electrical check on two register
outputs over the 300 fF load limit at the slow corner:

.. code-block:: none

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
     u_correlator.history_index[5]$_DFFE_PP0P_/Q 315.2 fF (at most 300),
     u_buffers.g_pair[1].u_hist.read_word[36]$_DFF_PP0_/Q 311.8 fF (at most 300)

Diagnosis
---------

The ECO repaired slews and loads once, on the extraction of the routed
layout, and then rerouted every net it touched. Both nets were among those
rerouted, and came out longer than the repair's estimate of them; the flow's
own extraction of the final layout showed both over the limit as well, so
the miss lay in the estimate of the rerouted wires, not in a difference
between the flow's extraction and sign-off's.

Fixes
-----

1. Commit 3fab3f7: up to three rounds, each repairing on a fresh extraction
   of the layout that the round before left. The flow reads each extraction
   at the slow corner with its capacitance times 1.12, as sign-off does, and
   the final stage reports the ten pins nearest a slew or load limit at the
   slow corner (``final_limits.rpt``).
2. The clean build of commit 3fab3f7 (run signoff-8, below) failed the
   electrical check again, on other pins:

   .. code-block:: none

      fail slew/func/slow_1p08V_125C: 2 pins over; worst
        u_lane1.u_snl.g_wide.u_macro/B_BIST_DIN[14] 0.6886 ns (at most 0.5952),
        u_lane1.u_snl.g_wide.u_macro/B_DIN[9] 0.6453 ns (at most 0.5952)

   Both pins were driven by hold buffers (``sg13g2_buf_1``) that the third
   and last round's hold repair put 280 um from the table, at the end of
   the round, after its slew and load repair. The repair had estimated one
   of them at 0.574 ns and warned. Commit cbc7a64 repairs slews and loads
   again after each round's hold repair, and adds a fourth round, run only
   where the third left a miss. Rebuilt from the same routed layout, the
   ECO stopped after three rounds with no miss, and sign-off's electrical
   and slack checks on the result passed (28 of 28 and 60 of 60; setup
   +0.229 ns, hold +0.056 ns).
3. Commit 50e8816 allows five rounds, ending at the first extraction without
   a slew, load or timing miss, the rounds after the third without moving
   clock pins. With the third Metal5 strap beside the north taps (run
   record "Supply rails and electromigration") the reroutes of the second
   round lengthened the reset tree's path into lane 3's memory table, and
   three rounds ended at -0.303 ns at the flow's slow corner; rounds four and
   five brought it to -0.086 ns, and sign-off's slack check on that layout
   found +0.089 ns (the flow's extraction at 1.12 times reads it 0.1 to
   0.17 ns worse than sign-off in each of these layouts). The clean build
   of commit 50e8816 (run signoff-10) repeated these rounds exactly and
   passed every sign-off check (runs record "Release 1.0").

Run signoff-8
-------------

Run signoff-8 is ``make signoff`` from an empty build folder at commit
3fab3f7:

.. code-block:: none

   SIGNOFF FAIL brioude_cal (not signed off): 28 passed; failed: electrical;
     not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them slack (60 of 60, setup +0.152 ns, hold
+0.059 ns), clocks (24 of 24), rtl (7 of 7), DRC, LVS and antennas, power
(142.1 mW in the walk window) and ir. Of the project's checks, the EM check
failed on three Metal1 rail sections beside the north taps (bound 108.7% on
VDD, 106.3% on VSS); the gate-level runs, the clock report, the trunk check,
the views and the self-test passed.
