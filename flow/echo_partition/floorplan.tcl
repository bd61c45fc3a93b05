# Echo partition floorplan

source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/echo_partition/setup.tcl
set_thread_count $threads

# Read the synthesized netlist
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_timing

# Size the die and lay tapless rows
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source $platform/make_tracks.tcl

# Place the code copy against the north edge, pins facing south toward the targets
set core [core_box]
set code_copy [find_macro $code_copy_master]
lassign [macro_size $code_copy] width height
set x [snap_site [expr {([lindex $die_area 2] - $width) / 2}]]
set y [expr {[lindex $core 3] - $height}]
place_macro -macro_name [$code_copy getName] -location [list $x $y] -orientation R0 -exact

# Place the frame table in the south-east corner, pins facing north
set frame_table [find_macro $frame_table_master]
lassign [macro_size $frame_table] width height
set x [snap_site [expr {[lindex $core 2] - $width}] floor]
set y [lindex $core 1]
place_macro -macro_name [$frame_table getName] -location [list $x $y] -orientation MX -exact

# Fix the macros and keep cells out of a halo around them
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put inputs and the clock on the south edge, west of the frame table, and outputs on the east edge. The clock
# pin is fixed first, where the top's partition clock cells and trunk were closed: left to the pin placer, it moved
# 27 um with two new inputs, and the top leg came out 0.3 ns longer.
place_pin -pin_name clk -layer [lindex $pin_layers 1] -location $clock_pin_um -pin_size {0.2 0.72}
set_io_pin_constraint -direction input -region "bottom:[join $input_edge_um -]"
set_io_pin_constraint -direction output -region right:*
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2

# Swap flops for scan flops before the grid is built
scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2} scan_en

save_stage floorplan
