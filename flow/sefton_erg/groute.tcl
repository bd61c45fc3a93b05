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
estimate_parasitics -global_routing

# Delay each of the top's registers that is clocked more than early_register_margin before the median of the top's
# registers, by the delay cell that brings it nearest that median. The partition clock-enable registers, clocked
# ahead of the partition gates, are the earliest sinks of the block otherwise: 0.3 to 0.45 ns before the median at
# global route, where the partitions' own sinks come no earlier than about 0.2 ns before it. On the layout of the
# stop mend the registers' median at global route came within 0.01 ns of that on the extracted route.
proc delay_early_registers {early cells} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { lappend arrivals [list [get_full_name $pin] $arrival] }
    }
    if {![llength $arrivals]} { error "groute: no core_clk register has a clock arrival" }
    set sorted [lsort -real -index 1 $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set count 0
    foreach entry $sorted {
        lassign $entry pin arrival
        if {$arrival >= $median - $early} break
        set register [get_full_name [get_cells -of_objects [get_pins $pin]]]
        lassign [[$block findInst $register] getLocation] x y
        set name early_clock_delay_$count
        insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $pin]]] -load_pins [list $pin] \
            -buffer_cell [lindex $cells 0] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name $name -net_name $name
        set net [get_nets -of_objects [get_pins $pin]]
        set delay [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
        set best {}
        foreach cell $cells {
            replace_cell $delay $cell
            set now [get_property [get_pins $pin] arrival_max_rise]
            set distance [expr {abs($now - $median)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $cell $now] }
        }
        lassign $best distance cell now
        replace_cell $delay $cell
        puts [format "early register: %s at %.3f ns, median %.3f ns, %s brings it to %.3f ns" $pin $arrival $median \
            $cell $now]
        incr count
    }
    return $count
}
delay_early_registers $early_register_margin $early_register_cells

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
