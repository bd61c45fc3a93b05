# Route trial power grid

source flow/lib/stage.tcl
source flow/trial/setup.tcl
set_thread_count $threads
open_stage floorplan

# Join cell, SRAM and partition supply pins to the rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tie the rails to TopMetal1 straps in the strips and channels, and those to TopMetal2 straps across the die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -spacing 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset -spacing 40.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells [list $capture_master $master_code_master] -grid_over_boundary \
    -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $macro_strap_pitch -offset 4.0 -spacing 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Widen the two outermost TopMetal2 straps of each rail on the north and south edges into buses that spread each
# tap's current along the edge. With straps of 5 um alone, the drop from a tap out along its strap was most of the
# top's share. Each bus stays inside the core and below 30 um, beyond which the kit wants slits.
proc widen_edge_straps {net} {
    global edge_bus_width bus_keepout
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    lassign [lmap value [core_box] { expr {round($value * $units)} }] - core_bottom - core_top
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box isVia]} continue
            lappend straps [list $swire $box]
        }
    }
    set rows [lsort -integer -unique [lmap strap $straps { [lindex $strap 1] yMin }]]
    set edge_rows [list {*}[lrange $rows 0 1] {*}[lrange $rows end-1 end]]
    set half [expr {round($edge_bus_width * $units / 2)}]
    foreach strap $straps {
        lassign $strap swire box
        if {[$box yMin] ni $edge_rows} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set bottom [expr {max($centre - $half, $core_bottom)}]
        set top [expr {min($centre + $half, $core_top)}]
        set x_min [$box xMin]
        set x_max [$box xMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x_min $bottom $x_max $top STRIPE
        puts [format "%s edge bus %.2f to %.2f um" $net [expr {double($bottom) / $units}] [expr {double($top) / $units}]]

        # Keep signal wires 5 um from the bus, as the kit's rule for long runs beside wide TopMetal2 wants. The
        # technology LEF has only the 2 um spacing, so a blockage along each edge stands in for the rule.
        set band [expr {round($bus_keepout * $units)}]
        odb::dbObstruction_create $block $layer $x_min [expr {$bottom - $band}] $x_max $bottom
        odb::dbObstruction_create $block $layer $x_min $top $x_max [expr {$top + $band}]
    }
}
widen_edge_straps VDD
widen_edge_straps VSS

# Widen the TopMetal1 straps, which alone carry the current from the edge buses to the middle of the die, and
# keep their vias as built. Drawn at 6 um, the straps gave 1.21% of drop on VDD at the east edge at full load.
# Vias of the wider width would block the lower layers under each strap at every row. A strap stays at its width
# where the wider one would come within 1.8 um of a partition or of a strap of the other rail, widened too, as
# beside the SRAMs.
proc widen_straps {layer_name width} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half [expr {round($width * $units / 2)}]
    set clearance [expr {round(1.8 * $units)}]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::partition_master} {
            set box [$inst getBBox]
            lappend fixed [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} continue
                lappend straps [list $net $swire $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend fixed [list $net [expr {min([$box xMin], $centre - $half)}] [$box yMin] \
                    [expr {max([$box xMax], $centre + $half)}] [$box yMax]]
            }
        }
    }
    set count 0
    foreach strap $straps {
        lassign $strap net swire box x_min y_min x_max y_max
        set centre [expr {($x_min + $x_max) / 2}]
        set left [expr {$centre - $half}]
        set right [expr {$centre + $half}]
        set clear 1
        foreach other $fixed {
            lassign $other other_net other_x_min other_y_min other_x_max other_y_max
            if {$other_net eq $net} continue
            if {$y_max + $clearance < $other_y_min || $y_min - $clearance > $other_y_max} continue
            if {$right + $clearance > $other_x_min && $left - $clearance < $other_x_max} { set clear 0 }
        }
        if {!$clear} continue
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $left $y_min $right $y_max STRIPE
        incr count
    }
    puts "$count of [llength $straps] $layer_name straps drawn $width um wide"
}
widen_straps TopMetal1 $tm1_drawn_width

# Redraw the vertical channel's TopMetal1 as one pair of 10 um straps, so that a stack column fits beside each
# partition edge and one routing track between the straps. The rail vias of the old straps, 6 um wide, move with
# their strap's centre, since the rows under the channel span both centres.
proc redraw_channel_straps {} {
    global channel_span channel_straps
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    lassign [lmap value $channel_span { expr {round($value * $units)} }] span_left span_right
    foreach {net left right} $channel_straps {
        set new_left [expr {round($left * $units)}]
        set new_right [expr {round($right * $units)}]
        set new_centre [expr {($new_left + $new_right) / 2}]
        set moved 0
        foreach swire [[$block findNet $net] getSWires] {
            set straps {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$centre > $span_left && $centre < $span_right} { lappend straps $box }
            }
            foreach strap $straps {
                set old_centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
                set shift [expr {$new_centre - $old_centre}]
                set y_min [$strap yMin]
                set y_max [$strap yMax]
                foreach box [$swire getWires] {
                    if {![$box isVia]} continue
                    if {abs(([$box xMin] + [$box xMax]) / 2 - $old_centre) > 2} continue
                    if {[$box yMax] < $y_min || [$box yMin] > $y_max} continue
                    lassign [$box getViaXY] x y
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    odb::dbSBox_destroy $box
                    odb::dbSBox_create $swire $via [expr {$x + $shift}] $y STRIPE
                    incr moved
                }
                odb::dbSBox_destroy $strap
                odb::dbSBox_create $swire $layer $new_left $y_min $new_right $y_max STRIPE
                puts [format "%s channel strap %.2f to %.2f um, from centre %.2f" $net $left $right \
                    [expr {double($old_centre) / $units}]]
            }
        }
        puts "$net channel strap: $moved vias moved"
    }
}
redraw_channel_straps

# Block every TopMetal2 track over a column that no run of that column takes, so that each run keeps the height of
# its pins. The west column carries the east column's inputs at their pin heights, and the east column the west
# column's echo sums. Left open, the router moved runs by a gcell or more and made up the height on TopMetal1
# in the vertical channel and the west strip.
proc block_unused_heights {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set half_width [expr {[$layer getWidth] / 2}]
    set pitch [expr {round(4.0 * $units)}]
    set offset [expr {round(2.0 * $units)}]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend straps [list [$box yMin] [$box yMax]] }
            }
        }
    }
    foreach {west_name east_name} {u_part0 u_part1 u_part2 u_part3} {
        set west [$block findInst $west_name]
        set inputs {}
        set echoes {}
        foreach iterm [$west getITerms] {
            set box [$iterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[is_west_edge_pin $iterm]} { lappend inputs $y }
            if {[string match echo_* [[$iterm getMTerm] getName]]} { lappend echoes $y }
        }
        foreach inst [list $west [$block findInst $east_name]] heights [list $inputs $echoes] {
            set body [$inst getBBox]
            set blocked 0
            for {set y [expr {$offset + $pitch * (([$body yMin] - $offset) / $pitch + 1)}]} {$y < [$body yMax]} {incr y $pitch} {
                if {$y - $half_width < [$body yMin] || $y + $half_width > [$body yMax] || $y in $heights} continue
                set clear 1
                foreach strap $straps {
                    lassign $strap bottom top
                    if {$y + $half_width + $offset > $bottom && $y - $half_width - $offset < $top} { set clear 0 }
                }
                if {!$clear} continue
                odb::dbObstruction_create $block $layer [$body xMin] [expr {$y - $half_width}] [$body xMax] \
                    [expr {$y + $half_width}]
                incr blocked
            }
            puts "[$inst getName]: [llength $heights] TopMetal2 runs kept, $blocked tracks blocked"
        }
    }
}
block_unused_heights

# Feed each rail at five taps on its outermost TopMetal2 straps: VDD three north and two south, VSS two
# north and three south
proc add_taps {net edge count} {
    global tap_size
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box isVia]} continue
            lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
    set straps [lsort -integer -index 0 $straps]
    lassign [lindex $straps [expr {$edge eq "north" ? "end" : 0}]] y_min y_max x_min x_max
    set half [expr {int($tap_size * $units / 2)}]
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x_min + ($x_max - $x_min) * $i / ($count + 1)}]
        set bterm [odb::dbBTerm_create [$block findNet $net] "${net}_${edge}_$i"]
        $bterm setIoType INOUT
        $bterm setSigType [[$block findNet $net] getSigType]
        set pin [odb::dbBPin_create $bterm]
        $pin setPlacementStatus FIRM
        odb::dbBox_create $pin $layer [expr {$x - $half}] $y_min [expr {$x + $half}] $y_max
    }
}
add_taps VDD north 3
add_taps VDD south 2
add_taps VSS north 2
add_taps VSS south 3

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
