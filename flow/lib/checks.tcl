# Stage checks that stop the flow

# Fail on an endpoint without a constraint and on a constraint that named nothing
proc check_constraints {} {
    global results
    set report $results/unconstrained.rpt
    check_setup -verbose -unconstrained_endpoints > $report
    report_checks -unconstrained -path_delay max -format end -group_path_count 1000 >> $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^\s*\S+\s+\(?unconstrained} $text]
    if {[regexp {unconstrained endpoints} $text] || $count} {
        error "unconstrained endpoints, see $report"
    }
    puts "constraints: every endpoint is constrained"
}

# Fail on a macro outside the core, off the manufacturing grid, overlapping another or turned beyond R0 and MX
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [expr {int(0.005 * [$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        if {[$inst getOrient] ni {R0 MX}} { error "macro $name is turned [$inst getOrient]" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Fail on a supply pin that is not on its net, or a supply net that the grid leaves apart
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins unconnected" }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin connected"
}
