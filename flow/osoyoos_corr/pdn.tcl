# Chip power grid

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical $::macros [list $::lane_lef]
load_stage osoyoos_corr floorplan

# Connect cell, memory, lane and pad supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the ring on the core pads and the TopMetal mesh over the core
define_pdn_grid -name chip -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid chip -layers {TopMetal1 TopMetal2} -widths $::grid(ring_width) \
  -spacings $::grid(ring_spacing) -core_offsets $::grid(ring_offset) -connect_to_pads
add_pdn_stripe -grid chip -layer Metal1 -width $::grid(rail_width) -followpins -extend_to_core_ring
add_pdn_stripe -grid chip -layer TopMetal1 -width $::grid(topmetal1_width) \
  -pitch $::grid(topmetal1_pitch) -offset [expr {$::grid(topmetal1_pitch) / 4}] -extend_to_core_ring
add_pdn_stripe -grid chip -layer TopMetal2 -width $::grid(topmetal2_width) \
  -pitch $::grid(topmetal2_pitch) -offset [expr {$::grid(topmetal2_pitch) / 4}] -extend_to_core_ring
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# Join each lane's TopMetal1 pins from TopMetal2
define_pdn_grid -name lanes -macro -cells {corr_lane} -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Cross the memories' Metal4 supply pins with Metal5 straps
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary -halo [list $::chip(halo_x) $::chip(halo_y)]
add_pdn_stripe -grid memories -layer Metal5 -width $::grid(macro_metal5_width) \
  -pitch $::grid(macro_metal5_pitch) -offset [expr {$::grid(macro_metal5_pitch) / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

save_stage osoyoos_corr pdn
exit 0
