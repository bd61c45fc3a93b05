# Floorplan and scan check
#
# openroad -exit scripts/check_floorplan.tcl, with CHECK_LEVEL (echo_partition or sefton_erg) and CHECK_DEF set,
# and CHECK_SPEC for a specification other than doc/specification.rst. Exits 1 if any rule failed.

set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
set spec doc/specification.rst
if {[info exists ::env(CHECK_SPEC)]} { set spec $::env(CHECK_SPEC) }
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results [file dirname $def]
source flow/$level/setup.tcl
set failures 0

# Match a macro to the rules of its master: an orientation and the core edges or die halves that it lies on
proc macro_rule {master place} {
    global macro_rules core_box size
    set found {}
    foreach {pattern orientation sides} $macro_rules {
        if {![string match $pattern $master]} continue
        set where ""
        foreach side $sides {
            lassign $place x0 y0 x1 y1
            lassign $core_box cx0 cy0 cx1 cy1
            set ok [switch $side {
                north { expr {abs($y1 - $cy1) < 1} }
                south { expr {abs($y0 - $cy0) < 1} }
                east { expr {abs($x1 - $cx1) < 1} }
                west { expr {abs($x0 - $cx0) < 1} }
                north_half { expr {($y0 + $y1) / 2 > [lindex $size 1] / 2} }
                south_half { expr {($y0 + $y1) / 2 < [lindex $size 1] / 2} }
            }]
            if {!$ok} { append where "is not on the $side side " }
        }
        if {$where eq ""} { return [list $orientation ""] }
        lappend found [list $orientation [string trim $where]]
    }
    if {![llength $found]} { return [list none "has no rule"] }
    return [lindex $found 0]
}

# Keep-out distance of a macro master
proc keep_out {master} {
    foreach {pattern distance} $::keep_outs {
        if {[string match $pattern $master]} { return $distance }
    }
    return 0
}

# Expected edge of a port, whether it lies in its span, and the span
proc pin_side {name direction x y} {
    foreach {pattern wanted edge span} $::pin_rules {
        if {![string match $pattern $name] || ($wanted ne "*" && $wanted ne $direction)} continue
        set along [expr {$edge in {north south} ? $x : $y}]
        set inside [expr {![llength $span] || ($along >= [lindex $span 0] && $along <= [lindex $span 1])}]
        return [list $edge $inside $span]
    }
    return [list none 0 {}]
}

proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

proc pass {text} {
    puts "ok   $text"
}

# Read a level's row of the chain table in the specification's Test section: scan flops, chains, planned length
proc planned_chains {path level} {
    if {![file exists $path]} { return "no specification at $path" }
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set section ""
    set rows {}
    foreach line $lines next [lrange $lines 1 end] {
        if {[string trim $line] ne "" && [regexp {^-{3,}$} [string trim $next]]} {
            set section [string trim $line]
        }
        if {$section ne "Test"} continue
        if {[regexp {^   \* - ?(.*)$} $line -> cell]} {
            lappend rows [list [string trim $cell]]
        } elseif {[regexp {^     - ?(.*)$} $line -> cell] && [llength $rows]} {
            lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
        }
    }
    set header [lindex $rows 0]
    set columns {}
    foreach name {"Scan flops" "Chains" "Planned chain length"} {
        set column [lsearch -exact $header $name]
        if {[lindex $header 0] ne "Level" || $column < 0} {
            return "the Test section of $path has no table of Level, Scan flops, Chains and Planned chain length"
        }
        lappend columns $column
    }
    foreach row [lrange $rows 1 end] {
        if {[string trim [lindex $row 0] `] ne $level} continue
        set figures {}
        foreach column $columns {
            set figure [string map {, {}} [lindex $row $column]]
            if {![string is digit -strict $figure]} {
                return "unreadable figure '[lindex $row $column]' for $level in $path"
            }
            lappend figures $figure
        }
        return $figures
    }
    return "the chain table of $path has no row for $level"
}

# Read the views and the placed design
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach name {512x32 512x64 256x48} {
    set lef $platform/lef/RM_IHPSG13_1P_${name}_c2_bm_bist.lef
    if {![file exists $lef]} { set lef $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_${name}_c2_bm_bist.lef }
    read_lef $lef
}
foreach {lef lib} $block_views {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::units} }

# Check the die against the settings
set die [$block getDieArea]
set size [list [um [$die dx]] [um [$die dy]]]
if {abs([lindex $size 0] - [lindex $die_area 2]) > 0.01 || abs([lindex $size 1] - [lindex $die_area 3]) > 0.01} {
    fail "die is $size, settings say [lrange $die_area 2 3]"
} else {
    pass "die [lindex $size 0] x [lindex $size 1] um"
}

# Check utilization: cells and macros over the core
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} { lappend macros $inst } elseif {![$master isFiller]} { lappend cells $inst }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        fail "[$inst getName] is not placed"
    }
}
set utilization [expr {$cell_area / $core_area}]
if {$utilization > $utilization_limit} {
    fail [format "utilization %.1f%% over %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
} else {
    pass [format "utilization %.1f%% (limit %.1f%%)" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

# Check each macro's orientation and place
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set place [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set rule [macro_rule $master $place]
    lassign $rule orientation where
    if {[$inst getOrient] ne $orientation} {
        fail "$name ($master) is [$inst getOrient], not $orientation"
    } elseif {$where ne ""} {
        fail "$name ($master) $where"
    } else {
        pass "$name ($master) [$inst getOrient] at [lrange $place 0 1]"
    }
}

# Check the keep-out halo of every macro
foreach inst $macros {
    set halo [expr {int([keep_out [[$inst getMaster] getName]] * $units)}]
    set box [$inst getBBox]
    set intruders 0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
            [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders cells inside the keep-out of [$inst getName]"
    } else {
        pass "keep-out of [$inst getName] clear"
    }
}

# Check the edge of every signal port
set wrong 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [expr {$x < 1 ? "west" : $x > [lindex $size 0] - 1 ? "east" : $y < 1 ? "south" : $y > [lindex $size 1] - 1 ? "north" : "inside"}]
    set expected [pin_side $name [$bterm getIoType] $x $y]
    if {$edge ne [lindex $expected 0] || ![lindex $expected 1]} {
        incr wrong
        if {$wrong <= 10} { fail "port $name on the $edge edge at ($x, $y), expected [lindex $expected 0] [lindex $expected 2]" }
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[lsearch -exact $pin_layers $layer] < 0} {
        incr wrong
        fail "port $name on $layer, not on [join $pin_layers { or }]"
    }
}
if {!$wrong} { pass "every port on its edge and layer" }

# Check the routing layers of the settings
lassign [split $signal_layers -] bottom top
if {$top ne $top_routing_layer} {
    fail "signal routing ends at $top, not $top_routing_layer"
} else {
    pass "signal routing $signal_layers"
}

# Find the scan flops that a net reaches through buffers, inverters and lockup latches, and every net on the way
proc flop_after {net} {
    set found {}
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match sg13g2_dllrq_* [[$inst getMaster] getName]] && $pin eq "D"} {
                lappend nets [[$inst findITerm Q] getNet]
            }
        }
    }
    list $found $nets
}

# Take the planned chains from the specification, which the flow's chain_limit must follow
set planned [planned_chains $spec $level]
if {[llength $planned] == 3} {
    lassign $planned planned_flops planned_count planned_length
    if {$chain_limit != $planned_length} {
        fail "the flow's chain_limit is $chain_limit, the specification plans chains of $planned_length flops"
    } else {
        pass "chain_limit $chain_limit, as planned in $spec"
    }
    if {[llength $scan_chains] != $planned_count} {
        fail "the flow stitches [llength $scan_chains] chains, the specification plans $planned_count"
    }
} else {
    fail $planned
    lassign {unknown unknown Inf} planned_flops planned_count planned_length
}

# Follow each chain from its scan input to its scan output
set chained {}
set lengths {}
foreach chain $scan_chains {
    lassign $chain scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set out_net [[$block findBTerm $scan_out] getNet]
    set length 0
    set last ""
    set broken ""
    while {1} {
        if {$net eq "NULL"} { set broken "an open net after $length flops"; break }
        lassign [flop_after $net] next nets
        if {[llength $next] > 1} { set broken "a fork after $length flops"; break }
        if {![llength $next]} break
        set last [lindex $next 0]
        if {[dict exists $chained $last]} { set broken "a flop in two chains"; break }
        dict set chained $last $scan_out
        incr length
        set net [[$last findITerm Q] getNet]
    }
    if {$broken eq "" && $out_net ni $nets} { set broken "an end that is not $scan_out" }

    # A last flop whose output feeds one flop alone is taken for a synchronizer's first stage
    if {$broken eq "" && $last ne ""} {
        set data_loads 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[[$iterm getMTerm] getName] eq "D"} { incr data_loads }
        }
        if {$data_loads == 1 && $loads == 1} { set broken "an end on a synchronizer's first stage" }
    }
    if {$broken ne ""} {
        fail "chain $scan_in to $scan_out has $broken"
    } elseif {$length > floor(1.01 * $planned_length)} {
        fail "chain $scan_in to $scan_out holds $length flops, more than 1% over the planned $planned_length"
    } else {
        pass "chain $scan_in to $scan_out, $length flops"
    }
    lappend lengths $length
}

# Check the balance: the shortest chain at least 99% of the longest
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balance [expr {$longest ? 100.0 * $shortest / $longest : 0.0}]
if {$balance < 99.0} {
    fail [format "chains of %d to %d flops, the shortest %.2f%% of the longest, under 99%%" $shortest $longest $balance]
} else {
    pass [format "chains of %d to %d flops, the shortest %.2f%% of the longest" $shortest $longest $balance]
}

# Check that every scan flop is on a chain, and that scan_en drives a buffer tree
set loose 0
foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained $inst]} { incr loose }
}
if {$loose} { fail "$loose scan flops on no chain" } else { pass "every scan flop on a chain" }
puts "info [dict size $chained] scan flops on the chains, $planned_flops in the specification"
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > 8} { fail "scan_en drives $enable_loads pins unbuffered" } else { pass "scan_en buffered ($enable_loads loads at the port)" }

# Report the share of flops behind a clock gate, through buffers on the way
set gated 0
set flops 0
foreach inst $cells {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    incr flops
    set net [$clock getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} { incr gated; break }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        set net [[$driver findITerm A] getNet]
    }
}
if {$flops} { puts [format "info %d of %d flops (%.1f%%) behind clock gates" $gated $flops [expr {100.0 * $gated / $flops}]] }

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
