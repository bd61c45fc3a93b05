# Route trial floorplan

source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/trial/setup.tcl
set_thread_count $threads

# Read the rewritten netlist with the stand-in partitions
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_timing

# Size the die and lay tapless rows
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source $platform/make_tracks.tcl

# Place the partitions in two rows of two, the south row mirrored
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    $inst getName
}]]
if {[llength $partitions] != 4} { error "expected four partitions, found [llength $partitions]" }
lassign $partition_columns west_x east_x
lassign $partition_rows south_y north_y
foreach name $partitions x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
        orientation {R0 R0 MX MX} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "placed $name at ($x, $y) $orientation"
}

# Place the SRAMs along the south edge, pins facing north
set core [core_box]
# From the east end, so that the south strip's west part is free for the hub
set sram_length [expr {-$sram_gap}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $capture_master $master_code_master]} {
        set sram_length [expr {$sram_length + [lindex [macro_size $inst] 0] + $sram_gap}]
    }
}
set x [expr {$sram_end_x - $sram_length}]
puts [format "SRAMs from x = %.2f to %.2f um" $x $sram_end_x]
set captures [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $capture_master} continue
    set inst
}]]
foreach inst $captures {
    place_macro -macro_name [$inst getName] -location [list [snap_site $x] [lindex $core 1]] -orientation MX -exact
    set x [expr {$x + [lindex [macro_size $inst] 0] + $sram_gap}]
}
set master_code [find_macro $master_code_master]
place_macro -macro_name [$master_code getName] -location [list [snap_site $x] [lindex $core 1]] -orientation MX -exact

# Fix the macros and keep cells out of a halo around the SRAMs
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $capture_master $master_code_master]} continue
    set box [$inst getBBox]
    set halo [expr {int($macro_halo * $units)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep logic out of both channels and out of the north strip east of the west strip. Held across the north strip
# beside the host pins, the packet decoder drew its nets to the other units over the whole height of the west
# strip and over the north-west partition, so it stays at the strip's north end.
lassign $partition_size partition_width partition_height
foreach {x1 y1 x2 y2} [list \
        [expr {$west_x + $partition_width}] $south_y $east_x [expr {$north_y + $partition_height}] \
        $west_x [expr {$south_y + $partition_height}] [expr {$east_x + $partition_width}] $north_y \
        $west_x [expr {$north_y + $partition_height}] [lindex $die_area 2] [lindex $die_area 3]] {
    set channel [odb::dbBlockage_create $block [expr {int($x1 * $units)}] [expr {int($y1 * $units)}] \
        [expr {int($x2 * $units)}] [expr {int($y2 * $units)}]]
    $channel setSoft
}

# Put the pins as in the flow: core clock west level with the channel, ADC west, DAC east, host north, test south
set channel_y [expr {($south_y + $partition_height + $north_y) / 2.0}]
place_pin -pin_name core_clk -layer [lindex $pin_layers 0] -location [list 0.3 $channel_y] -pin_size {0.6 2.0}
set_io_pin_constraint -pin_names [get_ports {adc_* core_rst_n}] -region "left:[join $adc_region -]"
set_io_pin_constraint -pin_names [get_ports {dac_*}] -region "right:[join $dac_region -]"
set_io_pin_constraint -pin_names [get_ports {cfg_* sts_* host_clk host_rst_n}] -region "top:[join $host_region -]"
set_io_pin_constraint -pin_names [get_ports {tck tms tdi tdo trst_n test_mode scan_en scan_in[*] scan_out[*]}] \
    -region "$test_side:[join $test_region -]"
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 4

# Swap flops for scan flops before the grid, as the flow does
scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2} scan_en $tap_clock_ports {*_reset*.stage*}

# Hold the drivers of the partition inputs and the relay stand-ins in the west strip's region, and the north
# row's BIST relays in the east strip's north corner. Other cells may share both areas. The scan swap makes
# new flops, so the regions take their members after it.
proc hold_in_region {name box members} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {int(round($value * $units))} }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts "region $name: [llength $members] cells in $box"
}
set relays [dict create]
set handle [open $trial_build/relays.txt]
foreach line [split [string trim [read $handle]] \n] { dict set relays [lindex $line 0] [lrange $line 1 end] }
close $handle
set region_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[name_matches $name $region_patterns] || $name in [dict get $relays region]} { lappend region_cells $inst }
}

# Size the drivers' region from its cells' area at the placement density, across the strip's width beside the
# partitions and centred on the horizontal channel. At 200 x 400 um the region held its cells at 19%, the placer
# kept other cells out of it, and the rest of the strip was filled to 50 to 68% around it.
set cell_area 0.0
foreach inst $region_cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
lassign $region_span region_left region_right
set row_width [expr {$region_right - $region_left - $partition_halo}]
# At least three rows a side, since the relays alone fill less than a row
set region_half [expr {max(12.0, $cell_area / $place_density / $row_width / 2.0)}]
set region_box [list $region_left [expr {round($channel_y - $region_half)}] $region_right \
    [expr {round($channel_y + $region_half)}]]
puts [format "region cells %.0f um2 at density %.2f" $cell_area $place_density]
hold_in_region drivers $region_box $region_cells
hold_in_region north_corner $north_corner_box [lmap name [dict get $relays north_corner] { $block findInst $name }]

# Keep the relay stand-ins through the repairs, which would otherwise take them for plain buffers
foreach name [concat [dict get $relays region] [dict get $relays north_corner]] {
    [$block findInst $name] setDoNotTouch 1
}

# Put a buffer at each strip end of a TopMetal2 run: at the west strip's edge for the east column's inputs and
# returns, which also feeds the west column's pin in that row, and at the east strip's edge for the west column's
# echo sums. Each stands level with its pin, and only the run between it and the pins is held to the upper layers.
# Held as whole nets, the runs climbed the west strip on TopMetal1 alone and overflowed it.
proc fix_at_row {inst x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set dbx [expr {int(round($x * $units))}]
    set dby [expr {int(round($y * $units))}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$dby < [$box yMin] || $dby >= [$box yMax] || $dbx < [$box xMin] || $dbx > [$box xMax]} continue
        set site [[$row getSite] getWidth]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + $site * (($dbx - [$box xMin]) / $site)}] [$box yMin]
        $inst setPlacementStatus FIRM
        return
    }
    error "no row at ($x, $y) for [$inst getName]"
}

proc strip_end_buffer {name net loads x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::run_buffer] $name]
    set run [odb::dbNet_create $block ${name}_net]
    if {$input} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $run
    } else {
        [$buffer findITerm A] connect $run
        [$buffer findITerm X] connect $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $run
    }
    set width [expr {double([[$buffer getMaster] getWidth]) / [$block getDbUnitsPerMicron]}]
    fix_at_row $buffer [expr {$x < 1000 ? $x - $width : $x}] $y
    $buffer setDoNotTouch 1
    $run setDoNotTouch 1
}

proc pin_centre_y {iterm} {
    set box [$iterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set west_end [expr {$west_x - $partition_halo - 0.5}]
set east_end [expr {$east_x + $partition_width + $partition_halo + 0.5}]
set count 0
foreach {row west_name east_name} {north u_part0 u_part1 south u_part2 u_part3} {
    set west [$block findInst $west_name]
    set east [$block findInst $east_name]
    foreach iterm [$east getITerms] {
        if {![is_west_edge_pin $iterm]} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        set loads [list $iterm]
        set west_iterm [$west findITerm $pin]
        if {[$west_iterm getNet] eq $net} { lappend loads $west_iterm }
        set input [expr {![$iterm isOutputSignal]}]
        strip_end_buffer trial_run_${row}_west_$count $net $loads $west_end [pin_centre_y $iterm] $input
        incr count
    }
    foreach iterm [$west getITerms] {
        if {![string match echo_* [[$iterm getMTerm] getName]]} continue
        strip_end_buffer trial_run_${row}_east_$count [$iterm getNet] [list $iterm] $east_end [pin_centre_y $iterm] 0
        incr count
    }
}
puts "placed $count buffers at the strip ends of the TopMetal2 runs"

save_stage floorplan
