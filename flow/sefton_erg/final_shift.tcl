# Sefton-ERG top ECO, hold of scan shift and capture

source flow/lib/stage.tcl
source flow/sefton_erg/setup.tcl
set_thread_count $threads
set corners {slow fast}
set ::clock_tree_built 1

# Time in shift mode, where every root takes tck, so the crossings between the three clocks become paths
set sdc constraints/sefton_erg/shift.sdc
open_stage route
read_stage_spefs route

# Repair hold on the extracted wires, then legalize. The input ports' own buffers must stay the first cell on each
# input, so the nets from the ports are left alone.
remove_fillers

# Put back a buffer on any input port that drives other cells directly, which an earlier repair can leave
set port_buffers 0
foreach port [get_ports -quiet -filter "direction == input"] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]
            && ![string match sg13g2_antenna* $master]} { set bare 1 }
    }
    if {$bare} {
        insert_buffer -net [get_full_name $port] -buffer_cell sg13g2_buf_4 -buffer_name port_buffer -net_name port_net
        incr port_buffers
    }
}
puts "final_shift: $port_buffers input ports buffered again"
foreach port [get_ports -quiet -filter "direction == input"] {
    set_dont_touch [get_nets -quiet -of_objects $port]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
report_stage final_shift
save_stage final_shift
