# Route trial drawn runs

# Point of a strip-end buffer's pin on which the drawn wire lands, in database units
proc buffer_pin_point {iterm} {
    set inst [$iterm getInst]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [dict get $::run_buffer_points [[$iterm getMTerm] getName]] x y
    set height [expr {double([[$inst getMaster] getHeight]) / $units}]
    if {[$inst getOrient] eq "MX"} { set y [expr {$height - $y}] }
    lassign [$inst getLocation] left bottom
    list [expr {$left + round($x * $units)}] [expr {$bottom + round($y * $units)}]
}

# Climb from a cell pin on Metal1 to Metal5 at height y: a short Metal2 step, Metal3 along the row into the halo,
# then Metal4 upright. The Metal2 step goes the way that leaves the Metal4 piece long enough for the layer's
# minimum area, which a lone via pad misses.
proc climb_from_pin {encoder point jog y} {
    set tech [ord::get_db_tech]
    set step [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign $point x pin_y
    set row_y [expr {abs($pin_y + $step - $y) > abs($pin_y - $step - $y) ? $pin_y + $step : $pin_y - $step}]
    $encoder newPath [$tech findLayer Metal1] ROUTED
    $encoder addPoint $x $pin_y
    $encoder addTechVia [$tech findVia Via1_YY]
    $encoder addPoint $x $row_y
    $encoder addTechVia [$tech findVia Via2_YY]
    $encoder addPoint $jog $row_y
    $encoder addTechVia [$tech findVia Via3_YY]
    $encoder addPoint $jog $y
    $encoder addTechVia [$tech findVia Via4_YY]
}

# Draw every crossing net whole as wiring of its own, so that the routers leave it and join only the strip-end
# buffer's other pin to its driver or loads. An input or return climbs from the buffer beside the west strip's edge,
# runs over the west column on TopMetal2 at its pins' height and drops in the east stack column to the east
# partition's pin, with a Metal5 stub to the west partition's pin where that is on the net. A west column's echo
# sum climbs in the west stack column and runs over the east column to its buffer beside the east strip's edge.
proc draw_runs {nets} {
    global stack_columns strip_stacks strip_jogs
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]
    set metal5 [$tech findLayer Metal5]
    set lower_via [$tech findVia TopVia1EWNS]
    set upper_via [$tech findVia TopVia2EWNS]
    lassign [lmap value $stack_columns { expr {round($value * $units)} }] west_column east_column
    lassign [lmap value $strip_stacks { expr {round($value * $units)} }] west_stack east_stack
    lassign [lmap value $strip_jogs { expr {round($value * $units)} }] west_jog east_jog
    set drawn 0
    foreach net $nets {
        set pins {}
        set buffer ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq $::partition_master} {
                set box [$iterm getBBox]
                lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {[$master getName] eq $::run_buffer} {
                set buffer $iterm
            }
        }
        set pins [lsort -integer -index 0 $pins]
        if {![llength $pins] || $buffer eq ""} { error "[$net getName] is not a run from a strip-end buffer" }
        set y [lindex $pins 0 1]
        foreach pin $pins {
            if {[lindex $pin 1] != $y} { error "[$net getName] has its pins at different heights" }
        }

        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        if {[string match *_west_* [$net getName]]} {
            climb_from_pin $encoder [buffer_pin_point $buffer] $west_jog $y
            $encoder addPoint $west_stack $y
            $encoder addTechVia $lower_via
            $encoder addTechVia $upper_via
            $encoder addPoint $east_column $y
            $encoder addTechVia $upper_via
            $encoder addTechVia $lower_via
            $encoder addPoint [lindex $pins end 0] $y
            if {[llength $pins] == 2} {
                $encoder newPath $metal5 ROUTED
                $encoder addPoint $west_stack $y
                $encoder addPoint [lindex $pins 0 0] $y
            }
        } else {
            climb_from_pin $encoder [buffer_pin_point $buffer] $east_jog $y
            $encoder addPoint $east_stack $y
            $encoder addTechVia $lower_via
            $encoder addTechVia $upper_via
            $encoder addPoint $west_column $y
            $encoder addTechVia $upper_via
            $encoder addTechVia $lower_via
            $encoder addPoint [lindex $pins 0 0] $y
        }
        $encoder end
        incr drawn
    }
    puts "drew $drawn TopMetal2 runs with their stacks"
}
