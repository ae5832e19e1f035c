# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# fanout limit of the library, clock nets included
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# sequencer, west edge
set sequencer_inputs [get_ports {seq_data[*] seq_valid}]
set_input_delay {*}$core_outside -max 3.75 $sequencer_inputs
set_input_delay {*}$core_outside -min 0.0 $sequencer_inputs

# converter, east edge
# the converter runs on the DAC clock, whose phase reaches the block at its
# clock pin, so these budgets count from the pin and not from the registers
set adc_inputs [get_ports {adc_data[*]}]
set dac_outputs [get_ports {dac_data[*] dac_valid}]
set_input_delay -clock clk -max 5.4 $adc_inputs
set_input_delay -clock clk -min 0.0 $adc_inputs
set_output_delay -clock clk -max 5.4 $dac_outputs
set_output_delay -clock clk -min 0.0 $dac_outputs

# status, south edge
set status_outputs [get_ports {status_*}]
set_output_delay {*}$core_outside -max 3.3 $status_outputs
set_output_delay {*}$core_outside -min 0.0 $status_outputs

# register ring, south edge, 40% of the ring period
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# test ports, 40% of the period of the clock that each one serves
# chains 0 to 6 hold the core registers and chain 7 the ring registers
set core_budget [expr {0.4 * $clk_period}]
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# both resets assert asynchronously and release through synchronizers, so
# they carry no input delay and are bounded instead, to one core clock from
# the pin to every register that they clear
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core crossing
# the core samples the request bundle only after req has passed its two-flop
# synchronizer, so req and the bundle need only land within one core clock
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# core to ring crossing
# ack and ready pass two-flop synchronizers on the ring clock, and the ring
# samples the reply bundle only after ack, so one core clock bounds them all
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
