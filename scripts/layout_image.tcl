# Layout picture
#
# openroad -exit scripts/layout_image.tcl, with IMAGE_LEVEL, IMAGE_DEF and IMAGE_PNG set.

set level $::env(IMAGE_LEVEL)
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$level/setup.tcl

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
read_def $::env(IMAGE_DEF)

# Draw about 800 pixels across
set die [[ord::get_db_block] getDieArea]
set resolution [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / 800}]
save_image -resolution $resolution $::env(IMAGE_PNG)
puts "wrote $::env(IMAGE_PNG)"
