# Sefton-ERG clocks

create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name host_clk -period 16.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.48 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
