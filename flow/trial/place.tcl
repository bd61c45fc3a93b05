# Route trial placement

source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/trial/setup.tcl
set_thread_count $threads
open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_crossing_nets

# Put a cell on the row that holds (x, y) at the site left of x, in the row's orientation, and fix it there
proc fix_cell_at {inst x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set dbx [expr {int(round($x * $units))}]
    set dby [expr {int(round($y * $units))}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$dby < [$box yMin] || $dby >= [$box yMax] || $dbx < [$box xMin] || $dbx >= [$box xMax]} continue
        set site_width [[$row getSite] getWidth]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + $site_width * (($dbx - [$box xMin]) / $site_width)}] [$box yMin]
        $inst setPlacementStatus FIRM
        return
    }
    error "no row at ($x, $y) for [$inst getName]"
}

# The cell that drives an instance's pin, which must match a name pattern
proc pin_driver {inst pin pattern} {
    set driver [net_driver [[$inst findITerm $pin] getNet]]
    if {$driver eq "" || [$driver getTypeName] ne "dbITerm" || ![string match $pattern [[$driver getInst] getName]]} {
        error "[$inst getName]/$pin is not driven by a cell $pattern"
    }
    return [$driver getInst]
}

# Place the clock's muxes and gates on the trunk: the core clock mux where the two channels cross, in the middle of
# the die, and each partition's mux and gate in the channel beside that partition's clock pin. Left to the placer,
# the five muxes went to the east edge, so that the clock ran 3 mm east from its pin and 2.3 mm back west to the
# west partitions (top leg 2.33 to 2.43 ns at slow). They are moved once the rest is placed: fixed before global
# placement, they drew the rest of the logic after them (wire length +7.7%), and detailed routing no longer closed.
proc place_clock_cells {} {
    global partition_master partition_columns partition_rows partition_size
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set placed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        set gate [pin_driver $inst clk {u_clock_control.g_partition*.u_gate.u_cell}]
        set mux [pin_driver $gate CLK {u_clock_control.g_partition*.u_mux.u_cell}]
        set pin [[$inst findITerm clk] getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $units}]
        set body [$inst getBBox]
        set side [expr {$pin_y > ([$body yMin] + [$body yMax]) / 2.0 / $units ? 1 : -1}]
        fix_cell_at $gate $pin_x [expr {$pin_y + $side * 10.0}]
        fix_cell_at $mux [expr {$pin_x - 12.0}] [expr {$pin_y + $side * 10.0}]
        incr placed 2
    }
    lassign $partition_columns west_x east_x
    lassign $partition_rows south_y north_y
    lassign $partition_size width height
    set core_mux [$block findInst u_clock_control.u_core_mux.u_cell]
    if {$core_mux eq "NULL"} { error "no core clock mux" }
    fix_cell_at $core_mux [expr {($west_x + $width + $east_x) / 2.0}] [expr {($south_y + $height + $north_y) / 2.0}]
    incr placed
    if {$placed != 9} { error "placed $placed clock cells, expected 9" }
    puts "placed $placed clock muxes and gates on the trunk"
}

# Hold the hub's units in their boxes, each cell labelled with its unit from the floorplan's netlist
proc hold_units_in_boxes {name labels units boxes} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {int(round($value * $scale))} }] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    set group [odb::dbGroup_create $region $name]
    set handle [open $labels]
    set count 0
    set area 0.0
    foreach line [split [string trim [read $handle]] \n] {
        set split [string first " " $line]
        set unit [string range $line [expr {$split + 1}] end]
        if {$unit ni $units} continue
        set inst [$block findInst [string range $line 0 [expr {$split - 1}]]]
        if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} continue
        if {[$inst isFixed]} continue
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
    }
    close $handle
    if {$count == 0} { error "no cell of $units in $labels" }
    puts [format "region %s: %d cells, %.0f um2, in %s" $name $count $area $boxes]
}
hold_units_in_boxes hub $results/labels.txt $hub_units $hub_boxes
hold_units_in_boxes host $results/labels.txt $host_units $host_boxes
foreach inst [[ord::get_db_block] getInsts] {
    if {[name_matches [$inst getName] $hub_patterns] && [$inst getGroup] eq "NULL"} {
        [[ord::get_db_block] findGroup hub] addInst $inst
    }
}

# Spread cells at the target density, and further where the routes estimate more than the tracks. The west strip
# was filled to 50 to 68% around the drivers' region, where its routes asked for a third more upright tracks
# than the strip has.
global_placement -density $place_density -random_seed $place_seed -timing_driven -routability_driven

# Release the hub's region once global placement has arranged it. Held on, it acted as a fence: the clock tree and
# the repair found no room for buffers in the part of the strips it covers.
set block [ord::get_db_block]
set group [$block findGroup hub]
foreach inst [$group getInsts] { $group removeInst $inst }
odb::dbGroup_destroy $group
odb::dbRegion_destroy [$block findRegion hub]
set group [$block findGroup host]
foreach inst [$group getInsts] { $group removeInst $inst }
odb::dbGroup_destroy $group
odb::dbRegion_destroy [$block findRegion host]
puts "released the hub region after global placement"

# Stitch the chains by location, then buffer scan_en and other wide nets
scan_stitch $scan_chains
global_connect

# Put a buffer on every port, so that no port meets logic directly
buffer_ports
estimate_parasitics -placement

# Plan every net's buffers anew. Repair of limits alone strung the core reset, which spans the die, into a chain of
# 28 buffers that missed the partitions' reset pins by 0.77 ns.
repair_design -pre_placement
save_stage global_place
check_constraints
check_macros

# Repair setup on placement wires, move the clock's cells, then legalize and time at the slow corner
repair_timing -setup
place_clock_cells
detailed_placement
check_placement
check_supplies
estimate_parasitics -placement
report_stage place
write_verilog $results/place.v
save_stage place
