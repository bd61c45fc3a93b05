# Scan insertion by database edits

# Find the output pin that drives a net, or the port that feeds it
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# Trace a clock pin back through buffers, inverters and clock gates to its root, a port or another cell
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        if {[$driver getTypeName] eq "dbBTerm"} {
            return "port:[$driver getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_buf_* - sg13g2_inv_* { set iterm [$inst findITerm A] }
            sg13g2_*lgcp_* { set iterm [$inst findITerm CLK] }
            default { return "cell:[$inst getName]" }
        }
    }
    return ""
}

# Find the net on a port, making one if the port is unconnected
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Remove tie cells that drive nothing any more
proc remove_idle_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set busy 1 }
            if {$net ne "NULL" && !$busy} { odb::dbNet_destroy $net }
        }
        if {!$busy} { odb::dbInst_destroy $inst }
    }
}

proc name_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Swap every flop for its scan twin, except those clocked straight from the excluded ports and those whose
# names match the excluded patterns, and open the clock gates that synthesis tied off to scan_en
proc scan_swap {swap_map scan_enable {excluded_ports {}} {excluded_names {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $scan_enable]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $swap_map $master_name]} continue
        set root [clock_root [$inst findITerm CLK]]
        set name [$inst getName]
        if {[string range $root 5 end] in $excluded_ports || [name_matches $name $excluded_names]} {
            incr kept
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_master [$db findMaster [dict get $swap_map $master_name]]
        set new [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $pins {
            [$new findITerm $pin] connect $net
        }
        [$new findITerm SCE] connect $enable_net
        set q_net [[$new findITerm Q] getNet]
        if {$q_net eq "NULL"} {
            set q_net [odb::dbNet_create $block "${name}_scan_q"]
            [$new findITerm Q] connect $q_net
        }
        [$new findITerm SCD] connect $q_net
        incr swapped
    }

    set opened 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set sce [$inst findITerm SCE]
        set net [$sce getNet]
        if {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq "" || [$driver getTypeName] ne "dbITerm"} continue
            if {![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} continue
            $sce disconnect
        }
        $sce connect $enable_net
        incr opened
    }
    remove_idle_ties
    puts "scan swap: $swapped flops swapped, $kept left plain, $opened clock gates opened by $scan_enable"
}

# Group each flop with the flops that take its output alone, so that a synchronizer's stages stay adjacent
proc scan_units {flops} {
    set next {}
    set has_previous {}
    foreach inst $flops {
        set net [[$inst findITerm Q] getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[$iterm getInst] eq $inst} continue
            lappend sinks $iterm
        }
        if {[llength $sinks] != 1 || [llength [$net getBTerms]]} continue
        set sink [lindex $sinks 0]
        if {[[$sink getMTerm] getName] ne "D" || [$sink getInst] ni $flops} continue
        dict set next $inst [$sink getInst]
        dict set has_previous [$sink getInst] 1
    }
    # Start units at flops that nothing feeds alone, then break rings of flops at any member
    set units {}
    set placed {}
    foreach pass {heads rings} {
        foreach inst $flops {
            if {[dict exists $placed $inst]} continue
            if {$pass eq "heads" && [dict exists $has_previous $inst]} continue
            set unit [list $inst]
            dict set placed $inst 1
            while {[dict exists $next [lindex $unit end]] && [llength $unit] < 16} {
                set following [dict get $next [lindex $unit end]]
                if {[dict exists $placed $following]} break
                lappend unit $following
                dict set placed $following 1
            }
            lappend units $unit
        }
    }
    return $units
}

# Order units along rows of a band height, alternating direction
proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        set location [[lindex $unit 0] getLocation]
        set row [expr {int([lindex $location 1] / $band)}]
        set x [lindex $location 0]
        if {$row % 2} { set x [expr {-$x}] }
        lappend keyed [list $row $x $unit]
    }
    return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }]
}

# Make a lockup latch that holds the scan data of a flop for half a cycle of its clock, so that a chain can pass
# into a tree that is clocked later
proc lockup_latch {flop index} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$index"]
    [$latch findITerm D] connect [[$flop findITerm Q] getNet]
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]

    # Hold the latch out of reset with a tie cell of its own
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_${index}_tie"]
    set high [odb::dbNet_create $block "scan_lockup_${index}_high"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    set out [odb::dbNet_create $block "scan_lockup_${index}_q"]
    [$latch findITerm Q] connect $out

    # Start both beside the flop; legalization moves them
    lassign [$flop getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $out
}

# Stitch the scan flops into chains by location, each {scan_in scan_out} pair of ports one chain. The flops of
# each clock root are ordered by location, the roots follow one another from the largest, and the sequence is
# cut into chains of equal length, at the unit boundary nearest each even share. Where a chain passes from one
# root to the next, a lockup latch clocked by the root that it leaves holds the data for the later tree.
proc scan_stitch {chains {band_um 40}} {
    set block [ord::get_db_block]
    set band [expr {int($band_um * [$block getDbUnitsPerMicron])}]
    set domains {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
    set roots [lsort -command {apply {{a b} {
        upvar domains domains
        set order [expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}]
        expr {$order ? $order : [string compare $a $b]}
    }}} [dict keys $domains]]

    # Keep units whole, so that no chain ends on a synchronizer's first stage
    set sequence {}
    set total 0
    foreach root $roots {
        foreach unit [serpentine [scan_units [dict get $domains $root]] $band] {
            lappend sequence [list $root $unit]
        }
        incr total [llength [dict get $domains $root]]
    }

    set count [llength $chains]
    set lengths {}
    set flop_counts {}
    set latches 0
    set taken 0
    set index 0
    foreach chain $chains {
        lassign $chain scan_in scan_out
        incr index
        set share [expr {double($total) * $index / $count}]
        set previous [port_net $scan_in]
        set previous_root ""
        set previous_flop ""
        set members 0
        set crossings {}

        # Leave a unit to the next chain when taking it would overshoot the share by more than it falls short
        while {[llength $sequence]} {
            set size [llength [lindex $sequence 0 1]]
            if {$index < $count && $taken + $size / 2.0 > $share} break
            set sequence [lassign $sequence item]
            lassign $item root unit
            foreach inst $unit {
                if {$previous_root ne "" && $root ne $previous_root} {
                    set previous [lockup_latch $previous_flop $latches]
                    incr latches
                    lappend crossings $root
                }
                set scd [$inst findITerm SCD]
                $scd disconnect
                $scd connect $previous
                set previous [[$inst findITerm Q] getNet]
                set previous_root $root
                set previous_flop $inst
                incr members
            }
            incr taken [llength $unit]
        }

        # Drive the scan output from the last flop's net
        set bterm [$block findBTerm $scan_out]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            if {![llength [$old getBTerms]] && [llength [$old getITerms]] <= 1} { odb::dbNet_destroy $old }
        }
        $bterm connect $previous
        lappend lengths "$scan_out:$members:[llength $crossings]"
        lappend flop_counts $members
    }
    remove_idle_ties
    puts "scan stitch: [join $lengths { }] (chain:flops:lockup latches), [llength $roots] clock roots, $latches lockup latches"
    set longest [tcl::mathfunc::max {*}$flop_counts]
    set shortest [tcl::mathfunc::min {*}$flop_counts]
    puts [format "scan balance: %d to %d flops a chain, the shortest %.2f%% of the longest" $shortest $longest \
        [expr {100.0 * $shortest / max($longest, 1)}]]
    foreach root $roots {
        puts "scan root: $root [llength [dict get $domains $root]] flops"
    }
}
