# Sefton-ERG top power grid

source flow/lib/stage.tcl
source flow/sefton_erg/setup.tcl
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
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset 13.6 -spacing 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset 20.0 -spacing 40.0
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
