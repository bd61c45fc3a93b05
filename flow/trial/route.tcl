# Route trial detailed route, run only on a global route that meets the trial's pass

source flow/lib/stage.tcl
source flow/trial/setup.tcl
set_thread_count $route_threads
set corners {slow fast}
set ::clock_tree_built 1
open_stage groute
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_crossing_nets
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally once more for the guides, keeping the drawn runs, and report gcells over their adjusted capacity
foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} { odb::dbMarkerCategory_destroy $category }
}
file delete $results/route.congestion.rpt
global_route -congestion_report_file $results/route.congestion.rpt -allow_congestion
set overflow 0
if {[file exists $results/route.congestion.rpt]} {
    set handle [open $results/route.congestion.rpt]
    set overflow [regexp -all {congestion:[1-9]} [read $handle]]
    close $handle
}
puts "global route: $overflow gcells over their adjusted capacity"

detailed_route -output_drc $results/route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set handle [open $results/route.drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "detailed route: $violations violations"
save_stage route
