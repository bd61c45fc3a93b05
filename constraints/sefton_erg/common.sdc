# Sefton-ERG boundary

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Load the outputs
set_load 0.015 [all_outputs]

# Drive the inputs, clocks included
if {![info exists no_driver] || !$no_driver} {
    set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}

source /opt/signoff/sdc.tcl

# Time the test access port on tck
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 10.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# Bound the asynchronous resets, which are released through a synchronizer in each domain, or held inactive
# while shifting
set resets [get_ports {core_rst_n host_rst_n trst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $resets
# Drop hold on the resets, whose release is synchronized
set_false_path -hold -from $resets

# Bound the crossings into the core domain to less than a core period; synchronizers and Gray pointers carry them
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {host_clk tck}] -to [get_clocks core_clk]
# Drop hold on the crossings into the core domain, whose clocks have no fixed phase
set_false_path -hold -from [get_clocks {host_clk tck}] -to [get_clocks core_clk]

# Bound the crossings into the host domain to less than a core period; synchronizers and Gray pointers carry them
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {core_clk tck}] -to [get_clocks host_clk]
# Drop hold on the crossings into the host domain, whose clocks have no fixed phase
set_false_path -hold -from [get_clocks {core_clk tck}] -to [get_clocks host_clk]

# Bound the crossings into the test clock domain to less than a core period; the TAP synchronizes BIST status
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {core_clk host_clk}] -to [get_clocks tck]
# Drop hold on the crossings into the test clock domain, whose clocks have no fixed phase
set_false_path -hold -from [get_clocks {core_clk host_clk}] -to [get_clocks tck]
