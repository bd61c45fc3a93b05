# Echo partition views for the top

source flow/lib/stage.tcl
source flow/echo_partition/setup.tcl
set_thread_count $threads

# Load one corner a run, so that each view keeps its own corner's delays, and leave out the driving cells,
# which would count into every arc
set corner $::env(FLOW_CORNER)
set corners [list $corner]
set no_driver 1
set abstract_stage $::env(FLOW_STAGE)
set ::clock_tree_built [expr {$abstract_stage ne "place"}]
open_stage $abstract_stage

# Time routed wires where the stage has them
if {$abstract_stage eq "route"} {
    read_stage_spefs route
} else {
    estimate_parasitics -placement
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
puts "wrote the $corner view of $design from $abstract_stage"
