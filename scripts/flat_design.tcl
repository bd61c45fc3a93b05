# Flat design across the levels

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set corner_libs {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ {typ_1p20V_25C typ_1p20V_25C}
}

proc check_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc fail {message} {
    puts "$::check_name: FAIL: $message"
    exit 1
}

proc need_file {path} {
    if {![file exists $path]} { fail "no file $path" }
    return $path
}

# Read the cells and SRAMs of every corner, then the netlists of CHECK_NETLISTS (hardened blocks first), and
# link CHECK_TOP
proc load_flat_design {corners} {
    global pdk_ref corner_libs
    define_corners {*}$corners
    foreach corner $corners {
        if {![dict exists $corner_libs $corner]} { fail "unknown corner $corner" }
        lassign [dict get $corner_libs $corner] cells srams
        read_liberty -corner $corner [need_file $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
        foreach size {512x32 512x64 256x48} {
            read_liberty -corner $corner [need_file $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$srams.lib]
        }
    }
    foreach netlist [check_env CHECK_NETLISTS] {
        read_verilog [need_file $netlist]
    }
    link_design [check_env CHECK_TOP]

    # Read each level's parasitics into every corner, a block's once for each of its instances. CHECK_SPEFS
    # pairs a hierarchy path, {} for the top, with a SPEF file; CHECK_SPEF_NOTE says what they are. Extracted
    # wires have a SPEF of each corner beside the nominal one, which estimates don't.
    foreach {path spef} [check_env CHECK_SPEFS] {
        need_file $spef
        foreach corner $corners {
            set corner_spef [file rootname $spef].$corner.spef
            if {![file exists $corner_spef]} { set corner_spef $spef }
            if {$path eq ""} {
                read_spef -corner $corner $corner_spef
            } else {
                read_spef -corner $corner -path $path $corner_spef
            }
        }
    }
    puts "$::check_name: parasitics: [check_env CHECK_SPEF_NOTE]"
}

# Read a mode's constraints, with propagated clocks once every level has its tree (CHECK_PROPAGATE)
proc read_mode {sdc} {
    set ::clock_tree_built [check_env CHECK_PROPAGATE]
    read_sdc [need_file $sdc]
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
        puts "$::check_name: clocks propagated through the trees of every level"
    } else {
        puts "$::check_name: clocks ideal, because a level has no clock tree yet"
    }
}
