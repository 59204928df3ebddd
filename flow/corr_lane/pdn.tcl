# Lane power grid

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical $::macros
load_stage corr_lane floorplan

# Connect cell and memory supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and TopMetal1 straps, which become the pins. The rails join
# TopMetal1 straight, as the chip's do, so that Metal2 to Metal5 stay signal
# layers over the logic.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width $::grid(rail_width) -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width $::grid(topmetal1_width) \
  -pitch $::grid(topmetal1_pitch) -offset [expr {$::grid(topmetal1_pitch) / 4}]
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# Cross the memories' Metal4 supply pins with Metal5 straps
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -grid_over_boundary -halo [list $::lane(halo_x) $::lane(halo_y)]
add_pdn_stripe -grid memories -layer Metal5 -width $::grid(macro_metal5_width) \
  -pitch $::grid(macro_metal5_pitch) -offset [expr {$::grid(macro_metal5_pitch) / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

save_stage corr_lane pdn
exit 0
