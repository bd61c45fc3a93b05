# Netlist and estimated parasitics of one level

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set database $::env(CHECK_DB)
set netlist $::env(CHECK_NETLIST_OUT)
set spef $::env(CHECK_SPEF_OUT)
set estimate [expr {[info exists ::env(CHECK_ESTIMATE)] ? $::env(CHECK_ESTIMATE) : "placement"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the technology, cells, SRAMs and any hardened block
if {![file exists $database]} {
    puts "level_parasitics: FAIL: no database $database"
    exit 1
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {512x32 512x64 256x48} {
    set lef $platform/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    if {![file exists $lef]} { set lef $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef }
    read_lef $lef
}
foreach lef [split [expr {[info exists ::env(CHECK_BLOCK_LEFS)] ? $::env(CHECK_BLOCK_LEFS) : ""}]] {
    read_lef $lef
}
read_liberty $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach size {512x32 512x64 256x48} {
    read_liberty $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
foreach lib [split [expr {[info exists ::env(CHECK_BLOCK_LIBS)] ? $::env(CHECK_BLOCK_LIBS) : ""}]] {
    read_liberty $lib
}
read_db $database

# Estimate every net and write it with the netlist that names its nets. The estimates stand in for extraction
# until a level is routed: from the global routes, or from where the cells stand before global routing
# (CHECK_ESTIMATE), so clock and signal nets alike are only approximate.
source $platform/setRC.tcl
file mkdir [file dirname $spef]
estimate_parasitics -$estimate -spef_file $spef
write_verilog $netlist
puts "level_parasitics: wrote $netlist and $spef, estimated from the [string map {_ { }} $estimate] in $database"
