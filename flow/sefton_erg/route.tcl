# Sefton-ERG top detailed route

source flow/lib/stage.tcl
source flow/sefton_erg/setup.tcl
set_thread_count $route_threads
set corners {slow fast}
set ::clock_tree_built 1
open_stage groute
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally once more from scratch for the guides and the congestion report. Markers of the earlier routes
# stay in the database and would go into the report, so they are cleared first.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} { odb::dbMarkerCategory_destroy $category }
}
file delete $results/route.congestion.rpt
global_route -congestion_report_file $results/route.congestion.rpt -allow_congestion -congestion_iterations $route_iterations

# Report gcells over their adjusted capacity. The router said before whether any lacks free tracks, and the
# detailed route and its check decide the rest.
if {[file exists $results/route.congestion.rpt]} {
    set handle [open $results/route.congestion.rpt]
    set overflow [regexp -all {congestion:[1-9]} [read $handle]]
    close $handle
    puts "global route: $overflow gcells over their adjusted capacity"
}

# Route on the global route's guides and check the result
detailed_route -output_drc $results/route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $results/route.antenna.rpt

# Save before extraction, which drops the router's patches
write_verilog $results/route.v
save_stage route

# Time the routed layout on extracted wires
extract_stage route
report_stage route
