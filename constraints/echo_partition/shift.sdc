# Echo partition, scan shift and capture

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold test mode on and leave scan_en free, so that shift and capture are both timed
set_case_analysis 1 [get_ports test_mode]

# Hold the wrapper inward-facing
set_case_analysis 1 [get_ports {wrp_mode[0]}]
set_case_analysis 0 [get_ports {wrp_mode[1]}]

set input_budget 12.0
set reset_budget 12.0
set output_budget 12.0
set test_budget 12.0
set input_hold 0.1
source [file join [file dirname [info script]] common.sdc]
