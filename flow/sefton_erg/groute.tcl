# Sefton-ERG top global route

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/sefton_erg/setup.tcl
set_thread_count $threads
set corners {slow fast}
set ::clock_tree_built 1
open_stage clock
set_routing_layers -signal $signal_layers -clock $clock_layers

# Leave room on the crowded lower layers, which also speeds detailed routing
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# Repair on global-route wires at both corners, then route the changes
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# Protect gates on long wires with diodes where the antenna ratio is exceeded
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# Fill the rows before detailed routing, with filler cells alone
filler_placement $fill_cells
global_connect
check_supplies

estimate_parasitics -global_routing
report_stage groute
save_stage groute
