# Failing case of the floorplan check's supply straps: the placed lane with
# its grid built again as flow/corr_lane/pdn.tcl built it up to release 1.3's
# spare-cell layouts, with Metal4 and Metal5 straps across the logic. Writes
# the layout to $OUT.

source [file join [file dirname [file normalize [info script]]] .. .. .. flow corr_lane setup.tcl]

read_physical $::macros
read_def [need_file $::env(DEF) "placed lane"]

# Take the grid off and build the old one
pdngen -ripup
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer Metal4 -width 1.6 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid lane -layer Metal5 -width 1.6 -pitch 30.24 -offset 12.43
add_pdn_stripe -grid lane -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid lane -layers {Metal1 Metal4}
add_pdn_connect -grid lane -layers {Metal4 Metal5}
add_pdn_connect -grid lane -layers {Metal5 TopMetal1}
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -grid_over_boundary -halo [list $::lane(halo_x) $::lane(halo_y)]
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
pdngen

write_def $::env(OUT)
exit 0
