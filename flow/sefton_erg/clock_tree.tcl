# Sefton-ERG top clock tree, built with the slow corner alone

source flow/lib/stage.tcl
source flow/sefton_erg/setup.tcl
set_thread_count $threads

# Build the tree in a session that holds only the slow corner, at which the insertion and skew limits are judged.
# The tree builder's result changes with the corners loaded. On this placement, with the fast corner loaded as
# well, the top's registers came 0.19 ns earlier at slow, but the partitions' clock pins spread over 0.19 ns
# (1.74 to 1.93 ns on placement parasitics) where they spread over 0.03 ns here, and the top leg's budget has no
# room for that spread.
set corners slow
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree within the cells' fanout limit of 8 and a bounded skew
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# Replace the tree builder's trunk, from the core_clk port to the five clock muxes, with three levels of the
# strongest buffer: one at the port, one where the channels cross beside the core clock mux, and one in the
# channel beside each pair of partition muxes. The tree builder's trunk changes with the placement below it: on
# one placement it ran six levels, with a buf_1 and a buf_2 driving 750 um wires, and the partitions' clock pins
# came 2.17 to 2.37 ns after the port on the extracted route, against the top leg's 2.0 ns.
set block [ord::get_db_block]
set trunk {}
set nets [list [$block findNet core_clk]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend trunk [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
    }
}
if {![llength $trunk]} { error "no buffer found on the core_clk trunk" }
puts "clock trunk: removing [llength $trunk] buffers: $trunk"
remove_buffers {*}$trunk

# Sort the five mux inputs by their place along the channel
set west {}
set east {}
set middle {}
foreach iterm [[$block findNet core_clk] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_mux2_1"} { error "core_clk reaches [$inst getName] outside the clock muxes" }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set x [expr {[lindex [$inst getLocation] 0] / double([$block getDbUnitsPerMicron])}]
    if {[string match *u_core_mux* [$inst getName]]} {
        lappend middle $pin
    } elseif {$x < [lindex $trunk_taps 2]} {
        lappend west $pin
    } else {
        lappend east $pin
    }
}
if {[llength $west] != 2 || [llength $east] != 2 || [llength $middle] != 1} {
    error "clock trunk: expected two west, two east and one middle mux, found $west / $east / $middle"
}
proc trunk_level {net loads location name} {
    global trunk_buffer
    insert_buffer -net $net -load_pins $loads -buffer_cell $trunk_buffer -location $location -buffer_name $name \
        -net_name $name
    set net [get_nets -of_objects [get_pins [lindex $loads 0]]]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[get_property $driver ref_name] ne $trunk_buffer} { error "clock trunk: no $trunk_buffer drives [lindex $loads 0]" }
    puts "clock trunk: [get_full_name $driver] at $location drives [llength $loads] muxes"
    get_full_name $net
}
set loads [concat $west $middle $east]
set net [trunk_level core_clk $loads [lrange $trunk_taps 0 1] clock_trunk_port]
set net [trunk_level $net $loads [lrange $trunk_taps 2 3] clock_trunk_middle]
trunk_level $net $west [lrange $trunk_taps 4 5] clock_trunk_west
trunk_level $net $east [lrange $trunk_taps 6 7] clock_trunk_east


# Delay each partition's clock at its pin by a buffer, which centres the partitions' sinks, 1.4 to 1.7 ns after
# the pin, on the arrivals of the top's registers behind the root gates. A buf_2 there, which also drives the
# partition's own trunk wire to its first buffer, left the top leg at 1.99 to 2.06 ns; a buf_4 takes 0.03 ns off.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set net [[$inst findITerm clk] getNet]
    insert_buffer -net [$net getName] -buffer_cell $partition_clock_delay -buffer_name [$inst getName]_clock_delay \
        -net_name [$inst getName]_clock
}

# Route the tree's long nets on Metal5 and the two top metals, without the tree's non-default rule. On the thin
# metals the wires' resistance set most of the delay: on the extracted route of the stop mend's layout the top's
# registers came 2.3 ns later than on the cells alone, and the tree, balanced on placement estimates, spread them
# from 3.80 to 4.56 ns at slow while the partitions' sinks lay at 3.46 to 3.69 ns. At global route on this placement
# the tree alone put the top's registers at 3.50 to 4.23 ns (1st to 99th percentile), and with the 59 clock nets that
# span 800 um or more kept to Metal5 and the top metals, at 3.32 to 3.77 ns. Kept to the top metals alone, the 131 nets of
# 400 um or more left 55 shorts and spacing faults between clock nets on TopMetal2 after the final route, where few
# tracks run between the supply straps along the south strip; the nets of 200 um or more, or the tree's double-spacing
# rule kept on the nets of 400 or 800 um, left 118 to 1,388 after the first detailed route.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set long_nets {}
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {[llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                     - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$span >= $clock_top_span} { lappend long_nets [$net getName] }
}
if {![llength $long_nets]} { error "clock tree: no clock net spans $clock_top_span um or more" }
puts "clock tree: [llength $long_nets] of $clock_nets clock nets span $clock_top_span um or more and go on $clock_top_layers"
set_net_routing -layers $clock_top_layers [get_nets $long_nets]

# Take the tree's non-default rule off these nets, since the top metals' own spacing is wide
set ruled 0
foreach name $long_nets {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "clock tree: $ruled of them had a non-default rule, now taken off"
save_stage clock_tree
