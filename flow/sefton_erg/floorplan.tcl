# Sefton-ERG top floorplan

source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/sefton_erg/setup.tcl
set_thread_count $threads

# Read the synthesized netlist with the partitions as blocks
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_timing

# Size the die and lay tapless rows
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source $platform/make_tracks.tcl

# Place the partitions in two rows of two; the south row is mirrored so that every input edge faces the channel
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions [$inst getName] }
}
if {[llength $partitions] != 4} { error "expected four partitions, found [llength $partitions]" }
set partitions [lsort -dictionary $partitions]
foreach name $partitions x [concat $partition_columns $partition_columns] \
        y [list [lindex $partition_rows 1] [lindex $partition_rows 1] [lindex $partition_rows 0] [lindex $partition_rows 0]] \
        orientation {R0 R0 MX MX} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Place the SRAMs along the south edge, pins facing north: both capture buffers nearest the west strip, then
# the master code store
set core [core_box]
set x $sram_start_x
set captures {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $capture_master} { lappend captures $inst }
}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $captures] {
    place_macro -macro_name [$inst getName] -location [list [snap_site $x] [lindex $core 1]] -orientation MX -exact
    set x [expr {$x + [lindex [macro_size $inst] 0] + $sram_gap}]
}
set master_code [find_macro $master_code_master]
place_macro -macro_name [$master_code getName] -location [list [snap_site $x] [lindex $core 1]] -orientation MX -exact

# Fix the macros and keep cells out of a halo around them
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [list $capture_master $master_code_master]} continue
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set halo [expr {int($macro_halo * $units)}]
    odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [$box yMin] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep logic out of both channels and out of the north strip east of the west strip, so that their tracks serve
# the buses between the strips and the partitions. Buffers may still go there. Left open, the placer filled the
# vertical channel and then the north strip with the packet decoder.
lassign $partition_columns west_x east_x
lassign $partition_rows south_y north_y
lassign $partition_size partition_width partition_height
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach {x1 y1 x2 y2} [list \
        [expr {$west_x + $partition_width}] $south_y $east_x [expr {$north_y + $partition_height}] \
        $west_x [expr {$south_y + $partition_height}] [expr {$east_x + $partition_width}] $north_y \
        $west_x [expr {$north_y + $partition_height}] [lindex $die_area 2] [lindex $die_area 3]] {
    set channel [odb::dbBlockage_create [ord::get_db_block] [expr {int($x1 * $units)}] [expr {int($y1 * $units)}] \
        [expr {int($x2 * $units)}] [expr {int($y2 * $units)}]]
    $channel setSoft
}

# Put the core clock west level with the channel, the ADC west, the DAC east, the host streams north and the test port south
# The pin's centre sits half its width inside the edge, so that no metal lies outside the die
set channel_y [expr {([lindex $partition_rows 0] + [lindex $partition_size 1] + [lindex $partition_rows 1]) / 2}]
place_pin -pin_name core_clk -layer [lindex $pin_layers 0] -location [list 0.3 $channel_y] -pin_size {0.6 2.0}
set_io_pin_constraint -pin_names [get_ports {adc_* core_rst_n}] -region "left:[join $adc_region -]"
set_io_pin_constraint -pin_names [get_ports {dac_*}] -region "right:[join $dac_region -]"
set_io_pin_constraint -pin_names [get_ports {cfg_* sts_* host_clk host_rst_n}] -region "top:[join $host_region -]"
set_io_pin_constraint -pin_names [get_ports {tck tms tdi tdo trst_n test_mode scan_en scan_in[*] scan_out[*]}] \
    -region "bottom:[join $test_region -]"
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 4

# Swap flops for scan flops before the grid is built, leaving the TAP's registers and the reset synchronizers'
# stages plain, so that shifted data never resets a domain
scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2} scan_en $tap_clock_ports {*_reset*.stage*}

save_stage floorplan
