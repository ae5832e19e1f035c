The converter registers' entry in the clock check
=================================================

Run signoff-7 left sign-off's clocks check open under a pending row that
called the check at fault::

    [[timing.offset]] u_dac_output.dac_data matches no register

The row was wrong. The check matches a listed name against the register
instances, and a bus name stands only for bits named ``NAME[N]``. The final
netlist names each converter register after its output with the synthesis
cell suffix (``u_dac_output.dac_data[0]$_DFF_PP0_``), so the bus names
matched none of them.

The entry now lists ``u_dac_output.dac_data*``, ``u_dac_output.dac_valid*``
and ``u_adc_capture.sample*``. In the final netlist these patterns match the
64 DAC data registers, the DAC valid register and the 16 ADC sample registers
and nothing else, 81 in all, the same set that the clock tree script finds
from the ports. Run alone on the layout of signoff-7, the check then passed
all 24 items: the tree, the clock-pin slew (121 ps at the typical corner, at
most 150) and the port skew of every mode and corner, with the note that the
81 listed registers are not held to the mean arrival. The ``tool:`` row was
removed.

=====================================  =====================  =====================
Figure                                 Entry with bus names   Entry with patterns
=====================================  =====================  =====================
clocks check                           stops, no register     24 of 24 items pass
clock-pin slew, typical corner         not reached            121 ps
clk port skew, func, slow corner       not reached            0.219 ns (at most 0.5)
=====================================  =====================  =====================
