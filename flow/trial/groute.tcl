# Route trial global route

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/trial/setup.tcl
set_thread_count $threads
set corners {slow fast}
set ::clock_tree_built 1
open_stage clock
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_crossing_nets

# Draw the crossing nets whole, TopMetal2 runs and stacks included, which the global router then leaves as they are.
# Held by layer range alone, the runs left their heights by a gcell or more.
source flow/trial/runs.tcl
set block [ord::get_db_block]
draw_runs [lmap name [crossing_nets] { $block findNet $name }]

# Leave room on the crowded lower layers, which also speeds detailed routing
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Keep the flow's TopMetal2 adjustment in the strips alone, so that the runs over the columns and the channels
# see every track
lassign $partition_columns west_x east_x
lassign $partition_rows south_y north_y
lassign $partition_size width height
set strips [list \
    [list 0 0 $west_x [lindex $die_area 3]] \
    [list [expr {$east_x + $width}] 0 [lindex $die_area 2] [lindex $die_area 3]] \
    [list $west_x 0 [expr {$east_x + $width}] $south_y] \
    [list $west_x [expr {$north_y + $height}] [expr {$east_x + $width}] [lindex $die_area 3]]]
foreach strip $strips {
    foreach {layer adjustment} $strip_adjustments {
        set_global_routing_region_adjustment $strip -layer $layer -adjustment $adjustment
    }
}
file delete $results/groute.congestion.rpt
# As many rounds against congestion as the flow's own route stage takes (run 12: 549 gcells over capacity with
# the default rounds, 64 with these)
global_route -allow_congestion -congestion_iterations $route_iterations -congestion_report_file $results/groute.congestion.rpt
write_guides $results/groute.first.guide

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
write_guides $results/groute.guide
save_stage groute
