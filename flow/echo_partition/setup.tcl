# Echo partition settings

set design echo_partition
set sdc constraints/echo_partition/flow.sdc
set block_views {}
set threads 4

# Floorplan
set die_area {0 0 1320 880}
set core_area {10.08 11.34 1309.92 868.98}
set macro_halo 20
set code_copy_master RM_IHPSG13_1P_512x64_c2_bm_bist
set frame_table_master RM_IHPSG13_1P_256x48_c2_bm_bist
set input_edge_um {20 690}
set clock_pin_um {436.38 0.36}
set pin_layers {Metal3 Metal4}

# Routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-TopMetal1

# Power grid
set rail_width 0.44
set strap_layers {Metal5 TopMetal1}
set metal5_width 2.0
set top_width 2.2
set top_pitch 75.6
set macro_strap_pitch 20.0
set sram_grid_halo 5.0

# Placement
set place_density 0.50
set place_seed 1
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}

# Clock tree
set clock_cluster_size 8
set clock_max_skew 0.3
set hold_margin 0.1

# Global and detailed route
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set route_threads 4
set route_iterations 200
set route_relief 0.05

# Floorplan and scan targets
set utilization_limit 0.60
set chain_limit 684
set top_routing_layer TopMetal1
set macro_rules {
    RM_IHPSG13_1P_512x64_c2_bm_bist R0 north
    RM_IHPSG13_1P_256x48_c2_bm_bist MX {south east}
}
set keep_outs {RM_* 20}
set pin_rules {
    * INPUT south {20 690}
    * OUTPUT east {0 880}
}
