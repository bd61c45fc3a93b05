# Stage helpers

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(FLOW_RESULTS)

# LEFs of the technology, cells and SRAMs, from the platform where it has them
proc layout_lefs {} {
    global pdk_ref platform
    set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
    foreach size {512x32 512x64 256x48} {
        set name RM_IHPSG13_1P_${size}_c2_bm_bist.lef
        if {[file exists $platform/lef/$name]} {
            lappend lefs $platform/lef/$name
        } else {
            lappend lefs $pdk_ref/sg13g2_sram/lef/$name
        }
    }
    return $lefs
}

# Liberty names of each corner, for the cells and for the SRAMs
set corner_libs {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ {typ_1p20V_25C typ_1p20V_25C}
}
set corners slow

# Read technology, cells, SRAMs and hardened blocks at the corners in $corners. The technology and cell LEFs
# are the platform's, because the sign-off reads the layout with them and the kit's names other via rules.
proc read_libraries {} {
    global pdk_ref block_views corners corner_libs
    foreach lef [layout_lefs] {
        read_lef $lef
    }
    foreach {lef lib} $block_views {
        read_lef $lef
    }
    set scene {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} { set scene [list -corner $corner] }
        lassign [dict get $corner_libs $corner] cell_corner sram_corner
        read_liberty {*}$scene $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
        foreach size {512x32 512x64 256x48} {
            read_liberty {*}$scene $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
        }
        foreach {lef lib} $block_views {
            read_liberty {*}$scene ${lib}_$corner.lib
        }
    }
}

# Ohms per cut of the kit's technology LEF, which leaves Via3 out (taken as its neighbours)
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Wire capacitance at each corner against the extraction's nominal
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Load wire parasitics and the layout constraints, with propagated clocks once the tree is built. The platform's
# RC script sets every cut ten times below the kit's resistance, which the estimates and the extraction then
# use, so the kit's values go back afterwards.
proc read_timing {} {
    global platform sdc cut_resistance
    source $platform/setRC.tcl
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_resistance {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        [$tech findLayer $layer] setResistance $ohms
    }
    read_strict_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Read an SDC in which every query must find something, so that a constraint naming nothing stops the flow
proc read_strict_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "QUERY $args matches nothing" }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message options]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    return -options $options $message
}

# Open the database of an earlier stage
proc open_stage {name} {
    global results
    read_libraries
    read_db $results/$name.odb
    read_timing
}

# Save the database and its DEF
proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
    puts "saved $results/$name.odb"
}

# Report setup and hold at the slow corner
proc report_stage {name} {
    global results
    set report $results/$name.timing.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    set setup [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set area [rsz::design_area]
    set line [format "%s setup %.3f tns %.3f hold %.3f area_um2 %.0f" $name [expr {$setup * 1e9}] \
        [expr {$tns * 1e9}] [expr {$hold * 1e9}] [expr {$area * 1e12}]]
    puts $line
    set handle [open $results/$name.summary w]
    puts $handle $line
    close $handle
}

# Extract the routed wires into a SPEF for each corner, and time the stage on them
proc extract_stage {name} {
    global platform results corner_cap_scale
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/$name.spef
    set handle [open $results/$name.spef]
    set text [read $handle]
    close $handle
    dict for {corner scale} $corner_cap_scale {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} { error "no C_UNIT line in $name.spef" }
        set handle [open $results/$name.$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
    }
    read_stage_spefs $name
}

# Read a stage's SPEF of each corner in $corners
proc read_stage_spefs {name} {
    global results corners
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$scene $results/$name.$corner.spef
    }
}

# Core box in microns
proc core_box {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set box [$block getCoreArea]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }
}

# The one instance of a macro master
proc find_macro {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one instance of $master, found [llength $found]" }
    return [lindex $found 0]
}

# Width and height of an instance's master in microns
proc macro_size {inst} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}

# Round an x coordinate to the site grid of the core
proc snap_site {x {how round}} {
    set left [lindex [core_box] 0]
    expr {$left + 0.48 * [tcl::mathfunc::$how [expr {($x - $left) / 0.48}]]}
}
