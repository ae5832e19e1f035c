Second sign-off run: repair at sign-off's parasitics
====================================================

The whole sign-off run on the layout of commit 4b4ab3e, which differs from
the first run's in two ways: the lane registers' leaf clock buffers join the
lane regions, and the ECO repairs against the extraction scaled as sign-off
scales it (capacitance times 1.12 at the slow corner and 0.88 at the fast
one). The VDD tap at W/2 is back on its strap. The run took 33 minutes at 10
cores.

.. code-block:: none

   SIGNOFF FAIL brioude_cal (not signed off): 25 passed; failed: rtl, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===============  ===============
Figure                                 First run        Second run
=====================================  ===============  ===============
setup, slow corner, func (ns)          -0.555           +0.118
hold, worst mode and corner (ns)       +0.065           -0.104 (shift)
pins over slew or capacitance, slow    15               1
IR drop VDD / VSS (%)                  stopped / 0.83   0.58 / 0.45
DRC, LVS                               0, clean         0, clean
=====================================  ===============  ===============

Setup met in every mode and corner. Hold missed on one scan link, in shift
mode only, since the functional constraints hold ``scan_en`` at 0 and the flow
never timed the scan links:

.. code-block:: none

   fail hold/shift/fast_1p32V_m40C: -0.10419 ns (at least 0),
     u_lane3.u_snl.u_collar_a.bist_en$_DFF_PP0_/Q to u_lane3.u_snl.write_data[18]$_DFF_PP0_/SCD

Electrical found one read-data net of a history buffer over the macro pin's
capacitance limit, one table input 15 ps over the fast corner's slew limit,
and the 64 ``dac_data`` ports driven straight from their registers, where it
asks for a buffer at each switching port:

.. code-block:: none

   capacitance/func/slow_1p08V_125C: u_buffers.g_pair[1].u_hist.g_wide.u_macro/A_DOUT[61] 67.74 fF (at most 64)
   slew/func/fast_1p32V_m40C: u_lane2.u_snl.g_wide.u_macro/A_DIN[26] 0.3948 ns (at most 0.38)
   port_buffers: 64 ports meet logic with no buffer or pad between: dac_data[0], ...

The flow now frees ``scan_en`` for its own repairs (paths from the port itself
stay untimed) and buffers every output port after the chains are stitched.
The clock and RTL checks failed as in the first run.

A run of the clock check alone, from a copy of the configuration without the
``[[timing.offset]]`` entry, passed the tree and the clock-pin slew (114 ps at
the typical corner, at most 150) and the ring clock's port skew, and failed
only the port skew of the 81 converter registers, the ones that the entry
lists (1.99 ns from the mean at the slow corner, at most 0.5).
