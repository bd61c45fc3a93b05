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

# Swap every flop for its scan twin, except those clocked straight from the excluded ports, and open the
# clock gates that synthesis tied off to scan_en
proc scan_swap {swap_map scan_enable {excluded_ports {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $scan_enable]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $swap_map $master_name]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {[string range $root 5 end] in $excluded_ports} {
            incr kept
            continue
        }
        set name [$inst getName]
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
    set units {}
    foreach inst $flops {
        if {[dict exists $has_previous $inst]} continue
        set unit [list $inst]
        while {[dict exists $next [lindex $unit end]] && [llength $unit] < 16} {
            lappend unit [dict get $next [lindex $unit end]]
        }
        lappend units $unit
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

# Stitch the scan flops into chains by location, each {scan_in scan_out} pair of ports one chain. Every clock
# root gets chains of its own in proportion to its flops, so that no chain crosses from one clock tree to another.
proc scan_stitch {chains {band_um 40}} {
    set block [ord::get_db_block]
    set band [expr {int($band_um * [$block getDbUnitsPerMicron])}]
    set domains {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
    if {[dict size $domains] > [llength $chains]} {
        error "[dict size $domains] clock roots ([dict keys $domains]) for [llength $chains] chains"
    }

    # Share the chains out by flop count, at least one for each root
    set total 0
    dict for {root flops} $domains { incr total [llength $flops] }
    set shares {}
    set left [llength $chains]
    set roots [lsort -command {apply {{a b} {
        upvar domains domains
        expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
    }}} [dict keys $domains]]
    foreach root $roots {
        set others [expr {[llength $roots] - [llength $shares] / 2 - 1}]
        set share [expr {max(1, min($left - $others, round([llength $chains] * double([llength [dict get $domains $root]]) / $total)))}]
        if {$root eq [lindex $roots end]} { set share $left }
        lappend shares $root $share
        incr left -$share
    }

    set lengths {}
    foreach {root count} $shares {
        set flops [dict get $domains $root]
        set units [serpentine [scan_units $flops] $band]
        set mine [lrange $chains 0 [expr {$count - 1}]]
        set chains [lrange $chains $count end]
        set total [llength $flops]
        set index 0
        set taken 0
        foreach chain $mine {
            lassign $chain scan_in scan_out
            incr index
            set share [expr {($total * $index + $count - 1) / $count}]
            set members {}
            while {$taken < $share && [llength $units]} {
                set units [lassign $units unit]
                lappend members {*}$unit
                incr taken [llength $unit]
            }
            set previous [port_net $scan_in]
            foreach inst $members {
                set scd [$inst findITerm SCD]
                $scd disconnect
                $scd connect $previous
                set previous [[$inst findITerm Q] getNet]
            }

            # Drive the scan output from the last flop's net
            set bterm [$block findBTerm $scan_out]
            set old [$bterm getNet]
            if {$old ne "NULL"} {
                $bterm disconnect
                if {![llength [$old getBTerms]] && [llength [$old getITerms]] <= 1} { odb::dbNet_destroy $old }
            }
            $bterm connect $previous
            lappend lengths "$scan_out:[llength $members]:$root"
        }
    }
    remove_idle_ties
    puts "scan stitch: [join $lengths { }]"
}
