# clocks, both driven by the tester at 25 MHz as in the 120 MHz grade
set clk_period 40.0
set ring_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift mode
# the clock gates are open and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] brioude_cal_common.sdc]
source [file join [file dirname [info script]] brioude_cal_140_converter.sdc]
