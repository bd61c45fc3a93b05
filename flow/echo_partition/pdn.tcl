# Echo partition power grid

source flow/lib/stage.tcl
source flow/echo_partition/setup.tcl
set_thread_count $threads
open_stage floorplan

# Join cell and SRAM supply pins to the rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tie the Metal1 rails to upright TopMetal1 straps, which are the supply pins. Metal5 runs parallel to the
# rails, so a core-wide Metal5 layer would have no via to them and the grid builder refuses it (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset 13.6 -spacing 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells [list $code_copy_master $frame_table_master] -grid_over_boundary \
    -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $macro_strap_pitch -offset 4.0 -spacing 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
