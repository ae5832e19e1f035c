First sign-off run of the routed layout
=======================================

The whole sign-off run, every mode at every corner, on the layout of commit
0c85dec (channel AB 260 um, lane channel 200 um, hold buffers in the lane
regions), built from synthesis to GDS by the flow at 8 threads. The run took
32 minutes at 8 cores, 32 of them in DRC.

.. code-block:: none

   SIGNOFF FAIL brioude_cal (not signed off): 24 passed; failed: rtl, ir, slack,
   clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
   PASS  drc    3 of 3 items passed   ran 862 KLayout rules
   PASS  lvs   13 of 13 items passed
   PASS  gatesim 18 of 18, equiv 6 of 6, crossings 10 of 10, antenna 1 of 1

Before this run, a run on the layout of the first floorplan stopped in every
layout check: sign-off reads the DEF with the platform's technology LEF, whose
TopVia1 rule is named ``viagen56``, where the flow had written the kit's
``viaTop1Array`` (ODB-0421). The flow now reads the platform's file.

Failing classes
---------------

Setup at the slow corner, in the modes func and bist:

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -0.55534 ns (at least 0),
     u_seq_input.code[63]$_DFF_PP1_/Q to u_buffers.g_pair[1].u_hist.write_data[63]$_DFF_PP0_/D;
     12 of 16086 endpoints miss, by 2.487 ns in all

The flow's own final report gave +0.051 ns on the same layout. Sign-off
scales the extraction's capacitance by 1.12 at the slow corner (0.88 at the
fast one); read the same way, the flow's extraction gives -0.590 ns and the
same pins over their limits. The ECO now repairs against those scaled views.
Hold met at every corner and mode, by 0.065 ns at the fast corner.

Electrical, at the slow corner (the typical and fast corners add one pin
each):

.. code-block:: none

   slew: 7 pins over; worst u_lane1.u_snl.g_wide.u_macro/A_BIST_ADDR[3] 0.7476 ns (at most 0.5952)
   capacitance: 8 pins over; worst u_buffers.g_pair[1].u_hist.read_word[51]$_DFF_PP0_/Q 327.2 fF (at most 300)

IR drop stopped for VDD, because the north tap at W/2 in the configuration
(x = 1,353.00 um) lay on no VDD strap. VSS dropped 0.828% (9.94 mV, at most
1.6%) at 103.1 mW of workload power.

.. code-block:: none

   error drop/VDD: power.sources: ['TopMetal1', 1353.0, 1275.75] lies on no wire of VDD
   pass  drop/VSS: 0.82808 % (at most 1.6), 9.94 mV at clkbuf_leaf_693_clk (2063.88, 971.837)

The clock check did not run:

.. code-block:: none

   error run: [[timing.offset]] u_dac_output.dac_data matches no register

The registers exist under that name in the final netlist, for example
``u_dac_output.dac_data[0]$_DFF_PP0_`` driving ``dac_data[0]``, and the
crossing check finds registers of the same form by the same kind of name. The
clock check is listed as a tool fault, and the project's clock report stands
in for it.

The check of the netlist against the RTL found 600 accumulator bits of the
correlator's 24 units different:

.. code-block:: none

   fail registers: 600 of 7305 registers' next states differ from the RTL:
     u_correlator.g_unit[0].u_mac.sum[0], ... and 595 more

The SAT step left them undecided and the random runs reported them as
differing. The equivalence checker proves the placed netlist equal to the RTL
(``make equiv``, registers matched by behaviour), sign-off's own equivalence
of the final netlist with synthesis passes, and the gate-level simulation of
the bench on the final netlist passes, the search run included. The cause of
the difference is not found. The record check asked for ``--record``, which
the next run gives.

Not judged in this run: density (the deck's note), clock-pin slew and port
skew (the clock check did not run), the VDD drop and EM.
