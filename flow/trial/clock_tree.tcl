# Route trial clock tree

source flow/lib/stage.tcl
source flow/trial/setup.tcl
set_thread_count $threads

# Build the tree in a session that holds only the slow corner, at which the insertion and skew limits are judged.
# The tree builder's result changes with the corners loaded. On this placement, with the fast corner loaded as
# well, the top's registers came 0.19 ns earlier at slow, but the partitions' clock pins spread over 0.19 ns
# (1.74 to 1.93 ns on placement parasitics) where they spread over 0.03 ns here, and the top leg's budget has no
# room for that spread.
set corners slow
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_crossing_nets

# Build the tree within the cells' fanout limit of 8 and a bounded skew
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# Delay each partition's clock at its pin by a buffer, which centres the partitions' sinks, 1.4 to 1.7 ns after
# the pin, on the arrivals of the top's registers behind the root gates. A buf_2 there, which also drives the
# partition's own trunk wire to its first buffer, left the top leg at 1.99 to 2.06 ns; a buf_4 takes 0.03 ns off.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set net [[$inst findITerm clk] getNet]
    insert_buffer -net [$net getName] -buffer_cell $partition_clock_delay -buffer_name [$inst getName]_clock_delay \
        -net_name [$inst getName]_clock
}
save_stage clock_tree
