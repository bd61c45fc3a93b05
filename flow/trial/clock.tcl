# Route trial clock repair

source flow/lib/stage.tcl
source flow/trial/setup.tcl
set_thread_count $threads
set corners {slow fast}
open_stage clock_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_crossing_nets

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_strict_sdc $sdc
set_propagated_clock [all_clocks]

# Repair hold at the fast corner with margin for the SRAMs' inputs, then setup at the slow one, and legalize
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement

# Report the insertion delay and skew against the budgets
estimate_parasitics -placement
report_clock_latency -digits 3 > $results/clock.latency.rpt
report_clock_skew -digits 3 >> $results/clock.latency.rpt
report_stage clock
save_stage clock
