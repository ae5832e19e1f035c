Equivalence of the placed netlist at 24 lags
============================================

The first equivalence check of the placed netlist at ``LAGS`` = 24 ended
without a proof. The checker found no relation between the registers and
named the data input of ``u_correlator.candidate_sum`` as the suspect.
Synthesis had warned about the same statement: the read of ``held_sum`` in
``rtl/cal_correlator.sv`` could pass the end of the array of 24 sums, where
simulation gives X and any netlist may give any value. The excerpts are in
``tools/excerpts.rst``.

The peak search read ``held_sum[candidate_index]`` with a 5-bit index. The
index wraps at ``LAGS - 1``, so codes 24 to 31 never occur, but the read left
them undefined, and the netlist's choice for them had no counterpart in the
RTL. At 16 lags the index covered the array exactly, which is why the earlier
check passed.

The read is now a select that names each unit and gives 0 elsewhere (commit
7ac9b24). The function is unchanged and all nine testbench runs pass.
Synthesis then gives 31,510 cells (31,571 before), and the check proves the
placed netlist equal to the RTL, with scan_en held at 0, in 8 s.

==================================  ==============  ==============
Figure                              Indexed read    Select
==================================  ==============  ==============
cells after synthesis               31,571          31,510
equivalence of the placed netlist   no proof        proved
==================================  ==============  ==============
