Sign-off's rtl check and the correlator's register copies
=========================================================

Sign-off's rtl check of the layout from commit b4be0b4 (run signoff-7, and
again alone on the same layout) reported the 600 accumulator bits of the
correlator as different from the RTL::

    fail registers: 600 of 7305 registers' next states differ from the RTL:
    u_correlator.g_unit[0].u_mac.sum[0], u_correlator.g_unit[0].u_mac.sum[10], ...

The check's folder holds no counterexample (its case file is empty), so no
stimulus could be replayed. The cone of each sum in the final netlist was
traced instead. It reads only the unit's own sum, its history sample, and the
capture sample and restart mark of its group, as the RTL does. The RTL
registers those two signals six times, once for each group of four units, so
that no single flip-flop drives all 24 multipliers. The copies carry a keep
attribute, synthesis keeps them, and the final netlist has all six.

The copies are equal only from reset. A reading of the RTL in the open
synthesis tool, with its usual optimisation that joins equal registers,
gives one register for all six copies: every unit of that reading takes the
capture sample of copy 0. A comparison that starts the two designs from the
same random state of their registers then gives the netlist's units of groups
1 to 5 other operands than the RTL's, and the sums differ. From reset they
never differ, and the equivalence checker proves the placed netlist equal to
the RTL.

The register copies are now listed under ``[[retimed]]`` in the sign-off
configuration with that reason. The check then compares the sums over its
random runs instead of pairing the copies by name.

======================================  ====================  ====================
Figure                                  Before                After
======================================  ====================  ====================
registers whose next state is proved    not reported          6662 of 7310
registers that differ                   600                   0
random runs (64 of 20,000 cycles)       differ                0 differences
compare points resting on random runs   not reported          648 of 25,234
======================================  ====================  ====================

The pending row for the item is removed. The RTL is unchanged.
