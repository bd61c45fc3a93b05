# Sefton-ERG top ECO on the extracted route

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/sefton_erg/setup.tcl
set_thread_count $route_threads
set corners {slow fast}
set ::clock_tree_built 1
open_stage final_shift
set_routing_layers -signal $signal_layers -clock $clock_layers
read_stage_spefs route

# Repair slew, load and setup of the functional mode on the extracted wires, then legalize and fill. Both
# repairs keep a margin for the wires that the new route moves.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2
detailed_placement
check_placement
filler_placement $fill_cells
global_connect
check_supplies

# Route anew on a fresh global route; the detailed route keeps every wire that still connects its pins
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} { odb::dbMarkerCategory_destroy $category }
}
global_route -allow_congestion -congestion_iterations $route_iterations
detailed_route -output_drc $results/final.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $results/final.antenna.rpt
write_verilog $results/final.v
save_stage final

# Time the layout on extracted wires
extract_stage final
report_stage final
