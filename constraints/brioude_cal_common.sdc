# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# fanout limit of the library, clock nets included
set_max_fanout 8 [current_design]

# Transition limits, the same in every mode and corner. Without them the only
# limit on an edge is the cells' Liberty value of 2.5 ns, the end of their
# characterised tables.
# Data: at most 0.64 ns, under an eighth of the core clock's 8.33 ns period
# (1.04 ns). The cells' delay and power tables are characterised at input
# transitions of 0.019, 0.097, 0.174, 0.329, 0.641, 1.263 and 2.507 ns, so an
# edge of 0.64 ns or less is timed inside their dense part and not by a
# straight line across the step from 0.64 to 1.26 ns; and a sharp edge
# spends less time near the switching threshold, where a switching neighbour
# coupled to the net can delay or advance it.
# Clock: at most 0.50 ns on every net from a clock pin to the registers and
# macros, 6% of the period and inside the first step (0.019 to 0.516 ns) of
# the registers' setup and hold tables, whose constrained and related
# transitions are characterised at 0.019, 0.516, 1.263 and 2.507 ns. The
# registers' own clock pins are held to 0.15 ns at the typical corner; the
# macros' clock pins hang on upper nets of the tree, so that each macro is
# clocked before its data-out registers, and see up to about 0.45 ns at the
# slow corner.
# The design-wide limit covers the nets that no clock times, such as the
# reset release network.
set_max_transition 0.64 [current_design]
set_max_transition 0.64 -data_path [all_clocks]
set_max_transition 0.50 -clock_path [all_clocks]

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
