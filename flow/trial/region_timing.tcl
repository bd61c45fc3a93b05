# Route trial slack around the region

source flow/lib/stage.tcl
source flow/trial/setup.tcl
set_thread_count $threads
set corners slow
set ::clock_tree_built 1
open_stage groute
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_crossing_nets
estimate_parasitics -global_routing

# Sort the region's registers and the partition pins that the region and the relays drive
set block [ord::get_db_block]
set region_flops {}
set relays {}
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getName] ne "drivers"} continue
    if {[string match trial_relay_* [$inst getName]]} {
        lappend relays [$inst getName]
    } elseif {[[$inst getMaster] isSequential]} {
        lappend region_flops [$inst getName]
    }
}
set input_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    foreach iterm [$inst getITerms] {
        if {[is_west_edge_pin $iterm] && ![$iterm isOutputSignal]} {
            lappend input_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts "region: [llength $region_flops] registers, [llength $relays] relays; [llength $input_pins] partition input pins"

# Report the worst path over every group at the slow corner
proc worst {label args} {
    set found {}
    foreach path [find_timing_paths -path_delay max {*}$args -group_path_count 1] {
        if {$found eq "" || [$path slack] < [$found slack]} { set found $path }
    }
    if {$found eq ""} {
        puts [format "%-44s no path" $label]
        return
    }
    puts [format "%-44s slack %7.3f ns  %s -> %s" $label [expr {[$found slack] * 1e9}] \
        [get_full_name [$found startpoint]] [get_full_name [$found endpoint]]]
}
set report $results/region.timing.rpt
# From run 14 the region holds the relays alone, and the core reset synchronizer stands with its loads
if {[llength $region_flops]} {
    set flop_pins [get_pins -of_objects [get_cells $region_flops] -filter "direction == input"]
    worst "into the region's registers" -to $flop_pins
    worst "from the region's registers" -from [get_cells $region_flops]
    worst "from the region to partition inputs" -from [get_cells $region_flops] -to [get_pins $input_pins]
} else {
    puts "into and from the region's registers: the region holds no register"
}
worst "through the relays to partition inputs" -through [get_pins -of_objects [get_cells $relays]] -to [get_pins $input_pins]
worst "to partition rst_n" -to [get_pins u_part*/rst_n]
worst "to any partition input pin" -to [get_pins $input_pins]
report_checks -path_delay max -to [get_pins $input_pins] -group_path_count 3 -format full_clock_expanded > $report
if {[llength $region_flops]} {
    report_checks -path_delay max -to $flop_pins -group_path_count 3 -format full_clock_expanded >> $report
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells $relays]] -to [get_pins $input_pins] \
    -group_path_count 3 -format full_clock_expanded >> $report
