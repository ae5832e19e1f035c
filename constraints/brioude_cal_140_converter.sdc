# Converter ports of the 140 MHz grade, read after the common constraints.
# The converters' retiming windows scale with their clock, so the DAC data
# out and the loopback samples take 65% of the clk period (4.641 ns at
# 7.14 ns) in place of the 120 MHz grade's 5.4 ns; set again here, they
# replace the common file's delays on the same ports. The budgets still
# count from the clock at the block's pin.
set converter_budget [expr {0.65 * $clk_period}]
set_input_delay -clock clk -max $converter_budget $adc_inputs
set_input_delay -clock clk -min 0.0 $adc_inputs
set_output_delay -clock clk -max $converter_budget $dac_outputs
set_output_delay -clock clk -min 0.0 $dac_outputs
