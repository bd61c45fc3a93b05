# Sefton-ERG top settings

set design sefton_erg
set sdc constraints/sefton_erg/flow.sdc
set partition_results build/flow/echo_partition
set block_views [list $partition_results/echo_partition.lef $partition_results/echo_partition]
set threads 4

# Floorplan
set die_area {0 0 3220 2300}
set core_area {10.08 11.34 3209.92 2286.90}
set partition_master echo_partition
set partition_size {1320 880}
set partition_columns {300 1700}
set partition_rows {340 1300}
set partition_halo 4
set capture_master RM_IHPSG13_1P_512x32_c2_bm_bist
set master_code_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_start_x 310
set sram_gap 40
set macro_halo 20
set pin_layers {Metal3 Metal4}

# Pin regions by edge, in microns along the edge
set adc_region {300 1100}
set dac_region {1000 1500}
set host_region {20 400}
set test_region {2100 3100}

# Routing
set signal_layers Metal2-TopMetal2
set clock_layers Metal3-TopMetal2

# Power grid
set rail_width 0.44
set tm1_width 6.0
set tm1_drawn_width 14.0
set tm1_pitch 50.4
set tm2_width 5.0
set tm2_pitch 100.0
set edge_bus_width 25.0
set bus_keepout 5.0
set metal5_width 2.0
set macro_strap_pitch 20.0
set sram_grid_halo 4.0
set tap_size 10.0

# Placement
set place_density 0.55
set place_seed 1
set scan_chains {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]} {scan_in[19] scan_out[19]}}
set tap_clock_ports {tck}

# Clock tree
set clock_cluster_size 8
set clock_max_skew 0.3
set partition_clock_delay sg13g2_buf_4
set trunk_buffer sg13g2_buf_16
set trunk_taps {20 1258 1620 1258 760 1258 2090 1258}
set partition_leg_target 1.94
set partition_leg_limit 1.96
set partition_branch_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set partition_delay_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_margin 0.1
set clock_top_layers Metal5-TopMetal2
set clock_top_span 800
set early_register_margin 0.25
set early_register_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_2}

# Global and detailed route
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set route_threads 4
set route_iterations 200

# Floorplan and scan targets
set utilization_limit 0.90
set chain_limit 1011
set top_routing_layer TopMetal2
set macro_rules {
    echo_partition R0 north_half
    echo_partition MX south_half
    RM_IHPSG13_1P_512x32_c2_bm_bist MX south
    RM_IHPSG13_1P_512x64_c2_bm_bist MX south
}
set keep_outs {RM_* 20 echo_partition 4}
set pin_rules {
    core_clk * west {1220 1300}
    core_rst_n * west {}
    adc_* * west {}
    dac_* * east {}
    cfg_* * north {}
    sts_* * north {}
    host_* * north {}
    * * south {}
}
