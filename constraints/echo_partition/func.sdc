# Echo partition, functional mode

create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold the test controls off, the wrapper transparent
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {wrp_mode[0]}]
set_case_analysis 0 [get_ports {wrp_mode[1]}]

set input_budget 6.0
set reset_budget 3.0
set output_budget 6.0
set test_budget 6.0
set input_hold 0.1
source [file join [file dirname [info script]] common.sdc]
