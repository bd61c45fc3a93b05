# Echo partition, layout

create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Leave test_mode, scan_en and wrp_mode free, so that the placer and repair also see the shift paths at the
# functional period

set input_budget 6.0
set reset_budget 3.0
set output_budget 6.0
set test_budget 6.0
set input_hold 0.1
source [file join [file dirname [info script]] common.sdc]
