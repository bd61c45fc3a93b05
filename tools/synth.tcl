# Synthesis of one level
#
# gatesyn tools/synth.tcl TOP FILELIST SDC OUTDIR RESETS [BLOCK_LIB ...]
# Run from the repository root. A Liberty file given after the resets is read as a hardened block, and its cell
# is kept as a black box.

lassign $argv top filelist sdc outdir resets
set block_libs [lrange $argv 5 end]

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Read the slow corner, then the SRAMs and blocks, whose units follow the first
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $block_libs {
    read_liberty $lib
}

# Estimate wires from the technology, not from a wire load model
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Keep cells that the flow must not use or that need a hand-made context
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Keep every register of the text, with its polarity, so the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks with the test-enabled cell, which is transparent in shift. The kit's Liberty marks it dont_use.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1
set_reset_inputs $resets

# Read the RTL list, one path a line relative to the repository root
set handle [open $filelist]
set files {}
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend files $line
}
close $handle
foreach lib $block_libs {
    set name [file rootname [file tail $lib]]
    regsub {_(slow|typ|fast)$} $name {} name
    read_rtl -blackbox $name
}
read_rtl -top $top {*}$files
link_design $top

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# Build for a late cell derate 5% above the layout's, which the top's long wires across the strips take up
set_timing_derate -late 1.10 -cell_delay

file mkdir $outdir
synthesize -stages $outdir/stages
write_hints $outdir/stages
write_netlist $outdir/$top.v

report_results
report_cell_usage

# Count logic cells apart from buffers, ties and macros
set macro_libs [lmap macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    string cat $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}]
set macro_args {}
foreach lib [concat $macro_libs $block_libs] {
    lappend macro_args -macro_lib $lib
}
write_cell_counts -netlist $outdir/$top.v -top $top {*}$macro_args $outdir/cells.txt
set counts [dict create cells 0 logic 0 registers 0 clock_gates 0 buffers 0 ties 0 macros 0]
set handle [open $outdir/cells.txt]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] || $cell eq "cells"} continue
    dict incr counts cells $count
    switch -glob $cell {
        sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers $count }
        sg13g2_tie* { dict incr counts ties $count }
        sg13g2_slgcp_* { dict incr counts clock_gates $count; dict incr counts logic $count }
        sg13g2_*df* { dict incr counts registers $count; dict incr counts logic $count }
        sg13g2_* { dict incr counts logic $count }
        default { dict incr counts macros $count }
    }
}
close $handle
set handle [open $outdir/counts.txt w]
dict for {name count} $counts {
    puts $handle "$name $count"
}
close $handle
puts "cell counts of $top: $counts"
