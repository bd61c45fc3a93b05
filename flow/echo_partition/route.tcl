# Echo partition detailed route

source flow/lib/stage.tcl
source flow/echo_partition/setup.tcl
set_thread_count $route_threads
set corners {slow fast}
set ::clock_tree_built 1
open_stage groute
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally once more from scratch for the guides and the congestion report. Markers of the earlier routes
# stay in the database and would go into the report, so they are cleared first. The layer adjustments only keep
# tracks in reserve to speed detailed routing, so where they leave a gcell over capacity, part of the reserve is
# given back and the route is run again.
proc route_for_guides {relief} {
    global results route_adjustments route_iterations
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer [expr {$adjustment - $relief}]
    }
    foreach category [[ord::get_db_block] getMarkerCategories] {
        if {[$category getName] eq "Global route"} { odb::dbMarkerCategory_destroy $category }
    }
    file delete $results/route.congestion.rpt
    global_route -congestion_report_file $results/route.congestion.rpt -allow_congestion \
        -congestion_iterations $route_iterations
    if {![file exists $results/route.congestion.rpt]} {
        return 0
    }
    set handle [open $results/route.congestion.rpt]
    set overflow [regexp -all {congestion:[1-9]} [read $handle]]
    close $handle
    return $overflow
}

set overflow [route_for_guides 0]
if {$overflow} {
    puts "route: $overflow gcells over capacity with the full reserve, routing again with $route_relief less"
    set overflow [route_for_guides $route_relief]
}

# Route in detail only a global route that left no gcell over capacity
if {$overflow} {
    error "global route left $overflow gcells over capacity, see $results/route.congestion.rpt"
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
