# Sefton-ERG top ECO, hold of scan shift and capture

source flow/lib/stage.tcl
source flow/sefton_erg/setup.tcl
set_thread_count $threads
set corners {slow fast}
set ::clock_tree_built 1

# Time in shift mode, where every root takes tck, so the crossings between the three clocks become paths
set sdc constraints/sefton_erg/shift.sdc
open_stage route
foreach corner $corners {
    read_spef -corner $corner $results/route.spef
}

# Repair hold on the extracted wires, then legalize
remove_fillers
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
report_stage final_shift
save_stage final_shift
