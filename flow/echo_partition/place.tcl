# Echo partition placement

source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/echo_partition/setup.tcl
set_thread_count $threads
open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread cells at the target density
global_placement -density $place_density -random_seed $place_seed -timing_driven

# Stitch the chains by location, then buffer scan_en and other wide nets
scan_stitch $scan_chains
global_connect

# Put a buffer on every port, so that no port meets logic directly
buffer_ports
estimate_parasitics -placement
repair_design
save_stage global_place
check_constraints
check_macros

# Repair setup on placement wires, then legalize and time at the slow corner
repair_timing -setup
detailed_placement
check_placement
check_supplies
estimate_parasitics -placement
report_stage place
write_verilog $results/place.v
save_stage place
