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

# Shorten the buffer chains that leave registers late. The tree builder delays the enable registers beside each
# partition's root gate by a chain of small buffers to match the partition's own insertion, and balances it on
# placement estimates, so on extracted wires they came up to 0.5 ns after the other registers and set the skew.
# From the latest register on, each late one loses the small buffers above it that sit next to their driver and
# feed only the next one, as long as the delay taken off, by its own and earlier removals, stays within its
# lateness against the median register. The walk goes on past repeaters and small branches.
proc clock_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}
# A small buffer next to its driver only delays, so taking it out leaves the driver the same wire and load
proc delay_buffer {name driver near} {
    if {[get_property [get_cells $name] ref_name] ni {sg13g2_buf_1 sg13g2_buf_2}} { return 0 }
    set block [ord::get_db_block]
    set from [$block findInst $driver]
    if {$from eq "NULL"} { return 0 }
    lassign [[$block findInst $name] getLocation] x y
    lassign [$from getLocation] driver_x driver_y
    expr {abs($x - $driver_x) + abs($y - $driver_y) <= $near * [$block getDbUnitsPerMicron]}
}
proc trim_late_clock_chains {late_by branch_loads near} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [clock_arrival $pin]
        if {[string is double -strict $arrival]} { lappend arrivals [list [get_full_name $pin] $arrival] }
    }
    set sorted [lsort -real -index 1 $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
    set removed {}
    foreach entry [lreverse $sorted] {
        lassign $entry pin arrival
        set excess [expr {$arrival - $median}]
        if {$excess < $late_by} break
        set taken 0.0
        set net [get_nets -of_objects [get_pins $pin]]
        while 1 {
            set driver [get_pins -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} break
            set buffer [get_cells -of_objects $driver]
            set name [get_full_name $buffer]
            if {![string match sg13g2_buf_* [get_property $buffer ref_name]]} break
            set input [get_nets -of_objects [get_pins $name/A]]
            set source [get_pins -of_objects $input -filter "direction==output"]
            set stage [expr {[clock_arrival $driver] - [clock_arrival $source]}]
            set loads [llength [get_pins -of_objects $input -filter "direction==input"]]
            if {[dict exists $removed $name]} {
                set taken [expr {$taken + $stage}]
            } elseif {$loads == 1 && [delay_buffer $name [get_full_name [get_cells -of_objects $source]] $near]} {
                if {$taken + $stage > $excess} break
                set taken [expr {$taken + $stage}]
                dict set removed $name $stage
            } elseif {$loads > $branch_loads} {
                break
            }
            set net $input
        }
        if {$taken > 0} {
            puts [format "clock chain: %s at %.3f ns, median %.3f ns, %.3f ns taken off" $pin $arrival $median $taken]
        }
    }
    if {[dict size $removed]} {
        puts "clock chain: removing [dict size $removed] buffers: [dict keys $removed]"
        remove_buffers {*}[dict keys $removed]
    }
    dict size $removed
}
# Trim only registers 0.3 ns past the median. With a delay cell at each partition's clock pin the partitions, not the
# top's late registers, set the flat skew, and trimming registers 0.2 ns late took 22 clock buffers out of the
# crowded west strip, whose clock nets then left 757 violations in the last detailed route.
trim_late_clock_chains 0.3 4 60

# Bring the four partitions' clock pins to the same arrival, just inside the top leg's budget. Their SRAMs are the
# earliest sinks of the block, so a leg that comes early sets the flat skew: with the same cells on every branch the
# legs spread from 1.75 to 1.94 ns at slow, and the skew reached 0.85 ns. Each branch runs from the root gate
# through a buffer and the delay buffer at the pin. Every pair of cells from the candidate lists is tried on the
# extracted wires, and the pair whose pin arrival at slow comes nearest the target without passing the limit stays.
proc cell_driving {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    error "nothing drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc balance_partition_legs {target limit branch_cells delay_cells} {
    global partition_master
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        set delay [cell_driving [$inst findITerm clk]]
        set buffer [cell_driving [$delay findITerm A]]
        set gate [cell_driving [$buffer findITerm A]]
        if {![string match *_clock_delay* [$delay getName]] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]
                || ![string match *u_gate* [$gate getName]]} {
            error "the clock branch of [$inst getName] is not gate, buffer, delay buffer"
        }
        set pin [get_pins [$inst getName]/clk]
        set before [get_property $pin arrival_max_rise]
        set best {}
        foreach branch $branch_cells {
            replace_cell [$buffer getName] $branch
            foreach cell $delay_cells {
                replace_cell [$delay getName] $cell
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival > $limit} continue
                set distance [expr {abs($arrival - $target)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $branch $cell $arrival]
                }
            }
        }
        if {![llength $best]} { error "no pair of cells keeps the clock of [$inst getName] within $limit ns" }
        lassign $best distance branch cell arrival
        replace_cell [$buffer getName] $branch
        replace_cell [$delay getName] $cell
        puts [format "partition leg: %s %.3f ns -> %.3f ns with %s and %s" [$inst getName] $before $arrival $branch $cell]
    }
}
balance_partition_legs $partition_leg_target $partition_leg_limit $partition_branch_cells $partition_delay_cells

# Repair slew, load and setup of the functional mode on the extracted wires, then legalize and fill. Both
# repairs keep a margin for the wires that the new route moves.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2
detailed_placement
check_placement
filler_placement $fill_cells
global_connect
check_supplies

# Route anew on a fresh global route; the detailed route keeps every wire that still connects its pins, and goes
# on for up to half an hour while it gains
source tools/hooks/route.tcl
proc violation_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set handle [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} { error "final: the violation report names $name, which is no net" }
        if {[$net isSpecial] || $net in $nets} continue
        lappend nets $net
    }
    close $handle
    return $nets
}
proc route_final {} {
    global route_adjustments route_iterations results signal_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    foreach category [[ord::get_db_block] getMarkerCategories] {
        if {[$category getName] eq "Global route"} { odb::dbMarkerCategory_destroy $category }
    }
    global_route -allow_congestion -congestion_iterations $route_iterations
    set options [list {*}[detailed_route_options 1800] -output_drc $results/final.drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
    detailed_route {*}$options

    # Route the nets of the violations left once more, first and from their guides among the finished wires. The
    # router stops when its count falls slowly, which left 14 to 23 violations over the master code SRAM's pin edge
    # on one placement, and routing the same nets again in the normal order left as many.
    for {set round 1} {$round <= 3} {incr round} {
        set nets [violation_nets $results/final.drc.rpt]
        if {![llength $nets]} break
        puts "final: routing the [llength $nets] nets of the violations left first, round $round"
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        detailed_route {*}$options -first_nets [lmap net $nets {$net getName}]
    }
    check_antennas -report_file $results/final.antenna.rpt
    write_verilog $results/final.v
    save_stage final
}
route_final

# Time the layout on extracted wires
extract_stage final

# Shorten the chains once more on the new extraction, since a buffer taken out gives back less than its stage
# delay once its driver carries the whole wire. Where the new wires leave setup short of its margin, or break a
# slew or load limit, repair them on the extraction as well. A detour of the route can do the latter: a scan hop
# in the west strip took 1,719 um of wire between buffers 635 um apart and reached 375 fF against 300. Then fill
# and route again.
set trimmed [trim_late_clock_chains 0.2 4 60]
set setup_short [expr {[sta::worst_slack_cmd max] < 0.1e-9}]
proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
set electrical_short [expr {[electrical_violations] > 0}]
puts "final: [electrical_violations] slew and load violations on the extraction"
if {$trimmed || $setup_short || $electrical_short} {
    remove_fillers
    if {$electrical_short} {
        repair_design -slew_margin 20 -cap_margin 20
    }
    if {$setup_short} {
        repair_timing -setup -setup_margin 0.15
    }
    if {$electrical_short || $setup_short} {
        detailed_placement
        check_placement
    }
    filler_placement $fill_cells
    global_connect
    check_supplies
    route_final
    extract_stage final
    puts "final: [electrical_violations] slew and load violations on the new extraction"
}
# Protect each gate that the router's antenna repair left over the ratio with a diode beside it, and route again.
# The router puts its diodes only in free sites, so with the fill in place a gate in a full row keeps its
# violation: scan_in[7] reached a ratio of 1,839 against 200 on its climb to TopMetal1. Only the new diodes move
# in legalization.
proc antenna_gates {report} {
    set gates {}
    set net ""
    set gate ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set gate ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst pin]} {
            set gate [list $net $inst $pin]
        } elseif {[string match *VIOLATED* $line] && $gate ne "" && $gate ni $gates} {
            lappend gates $gate
        }
    }
    close $channel
    return $gates
}
set gates [antenna_gates $results/final.antenna.rpt]
if {[llength $gates]} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster $antenna_diode]
    remove_fillers
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
        }
    }
    set index 0
    foreach gate $gates {
        lassign $gate net_name inst_name pin_name
        set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
        set cell [odb::dbInst_create $block $diode antenna_eco_$index]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        set net [$block findNet $net_name]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$cell findITerm A] connect $net
        $net setDoNotTouch $kept
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "antenna: antenna_eco_$index beside $inst_name/$pin_name on $net_name"
        incr index
    }
    detailed_placement
    foreach inst $placed { $inst setPlacementStatus PLACED }
    check_placement
    filler_placement $fill_cells
    global_connect
    check_supplies
    route_final
    extract_stage final
}
# Bring every port register's clock within the sign-off's port skew of the mean arrival at the port registers. The
# core_clk registers whose data input or output reaches a pin through buffers alone are found here, and each one clocked more than
# port_register_early before their mean gets a delay gate ahead of its clock pin, after which hold is repaired. On
# the layout of the stop mend the last register of a scan chain, a partition clock enable clocked ahead of the
# partition gates, came 0.91 ns before the mean at slow against the sign-off's 0.5 ns.
set port_register_early 0.4
set port_register_delay sg13g2_dlygate4sd3_1
proc pin_register {iterm} {
    global core_registers
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ni {D Q} || ![dict exists $core_registers [string map {\\ {}} [$inst getName]]]
            || ![string match sg13g2_* [[$inst getMaster] getName]]} { return "" }
    return $inst
}
set core_registers {}
foreach cell [all_registers -edge_triggered -cells -clock core_clk] {
    dict set core_registers [get_full_name $cell] 1
}
proc port_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net in $seen} continue
            lappend seen $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "CLK"} continue
                set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
                if {$outward != [$iterm isOutputSignal]} continue
                set register [pin_register $iterm]
                if {$register ne ""} {
                    if {$register ni $registers} { lappend registers $register }
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] != $outward && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                    }
                }
            }
        }
    }
    return $registers
}
set registers [port_registers]
set total 0.0
foreach register $registers {
    set total [expr {$total + [get_property [get_pins [$register getName]/CLK] arrival_max_rise]}]
}
if {![llength $registers]} { error "final: no port register found" }
set mean [expr {$total / [llength $registers]}]
puts [format "final: %d port registers, mean clock arrival %.3f ns at slow" [llength $registers] $mean]
set delayed 0
foreach register $registers {
    set name [$register getName]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {$arrival >= $mean - $port_register_early} continue
    if {!$delayed} { remove_fillers }
    lassign [$register getLocation] x y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $name/CLK]]] -load_pins [list $name/CLK] \
        -buffer_cell $port_register_delay -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name port_clock_delay -net_name port_clock_delay
    puts [format "final: %s clocked at %.3f ns gets %s" $name $arrival $port_register_delay]
    incr delayed
}
if {$delayed} {
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    filler_placement $fill_cells
    global_connect
    check_supplies
    route_final
    extract_stage final
}

report_stage final
