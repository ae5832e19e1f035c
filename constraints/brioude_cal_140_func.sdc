# clocks
set clk_period 7.14
set ring_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# scan and test logic stay off, so shift paths and the reset bypass are not timed here
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the registered macro BIST enables are low, so only the functional pins of the macros are timed
set_case_analysis 0 [get_pins *u_collar*bist_en*/Q]

source [file join [file dirname [info script]] brioude_cal_common.sdc]
source [file join [file dirname [info script]] brioude_cal_140_converter.sdc]
