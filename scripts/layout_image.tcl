# Layout picture
#
# openroad -exit scripts/layout_image.tcl, with IMAGE_LEVEL, IMAGE_DEF and IMAGE_PNG set.

set level $::env(IMAGE_LEVEL)
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$level/setup.tcl

# Read the views and the placed design
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach name {512x32 512x64 256x48} {
    read_lef $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_${name}_c2_bm_bist.lef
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
