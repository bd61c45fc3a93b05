# Sefton-ERG top clock tree

source flow/lib/stage.tcl
source flow/sefton_erg/setup.tcl
set_thread_count $threads
set corners {slow fast}
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree within the cells' fanout limit of 8 and a bounded skew
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# Delay each partition's clock at its pin by a buffer. The top's own registers sit behind two gate levels (their
# domain's root gate, then the gates that synthesis infers), and on the extracted layout the tree clocks them at
# 3.7 to 4.1 ns at slow, while a partition's sinks come 1.4 to 1.8 ns after its pin. A buffer of about 0.2 ns
# centres the partitions on the top's arrivals. The 0.6 ns delay cell used before left them 0.35 ns late (flat skew
# 0.771 ns against the 0.7 ns limit).
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set net [[$inst findITerm clk] getNet]
    insert_buffer -net [$net getName] -buffer_cell $partition_clock_delay -buffer_name [$inst getName]_clock_delay \
        -net_name [$inst getName]_clock
}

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
