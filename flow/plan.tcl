# Chip plan from the netlists

source [file join [file dirname [file normalize [info script]]] corr_lane setup.tcl]
set lane_netlist $::netlist
source [file join $::flow_dir osoyoos_corr setup.tcl]

# Link the chip flat through its lanes
read_physical {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist pads}
read_timing slow {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist pads}
read_verilog [need_file $::netlist "chip netlist"]
read_verilog [need_file $lane_netlist "lane netlist"]
link_design osoyoos_corr

# Sum the cell areas of every level
set all [core_cell_area]
set lanes {}
for {set k 0} {$k < $::chip(lane_count)} {incr k} {
  set counted [core_cell_area *u_lane$k/*]
  if {[dict get $counted cells] == 0} {
    flow_fail "no cells found in lane instance u_lane$k"
  }
  lappend lanes $counted
}
set lane_area [dict get [lindex $lanes 0] scan_area]
set lane_cells [dict get [lindex $lanes 0] cells]
set lane_flops [dict get [lindex $lanes 0] flops]
set all_area [dict get $all scan_area]
set top_area [expr {$all_area - $::chip(lane_count) * $lane_area}]
set sram_area [macro_area RM_IHPSG13_*]
flow_note "cells of all levels: [dict get $all cells], [format %.0f $all_area] um2 with scan flops"

# Size the core for the starting utilization. The core corner sits on the
# rows, the sites and the lower tracks at once, so on a 30.24 um grid.
set snap 3.36
set core_side [snap_up [expr {sqrt(($all_area + $sram_area) / $::chip(start_utilization))}] 3.78]
set core_offset [snap_up [expr {$::chip(ring_gap) + $::chip(io_cell) + $::chip(bond_pad) + $::chip(seal_ring)}] 30.24]
set die_side [expr {$core_side + 2 * $core_offset}]

# Fit the lane between the west channel and the east margin
set db [ord::get_db]
set lane_ram [$db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set ram_width [um [$lane_ram getWidth]]
set ram_height [um [$lane_ram getHeight]]
set lane_x [snap_up $::chip(west_channel) $snap]
set lane_width [snap_down [expr {$core_side - $lane_x - $::chip(lane_east_margin)}] 0.48]
set lane_core_width [expr {$lane_width - 2 * $::lane(margin_x)}]

# Size the lane height for its final row density, and for its memory band
set rows_needed [expr {$lane_area * $::lane(growth) / $::lane(row_density)}]
set ram_blocked [expr {2 * ($ram_width + 2 * $::lane(halo_x)) * [snap_up [expr {$ram_height + $::lane(halo_y)}] 3.78]}]
set height_by_area [expr {($rows_needed + $ram_blocked) / $lane_core_width}]
set height_by_band [expr {2 * $ram_height + $::lane(memory_band_min)}]
if {$height_by_area >= $height_by_band} {
  set lane_bound area
  set lane_core_height [snap_up $height_by_area 3.78]
} else {
  set lane_bound memory_band
  set lane_core_height [snap_up $height_by_band 3.78]
}
set lane_height [expr {$lane_core_height + 2 * $::lane(margin_y)}]
set lane_gap [snap_up $::chip(lane_gap) 0.42]
set lane_pitch [expr {$lane_height + $lane_gap}]
set memory_band [expr {$lane_core_height - 2 * $ram_height}]
set lane_rows [expr {$lane_core_width * $lane_core_height - $ram_blocked}]
set lane_final_density [expr {$lane_area * $::lane(growth) / $lane_rows}]

# Check that the top region and its macro stack fit above the lanes
set top_y [expr {$::chip(lane_count) * $lane_pitch}]
set top_height [expr {$core_side - $top_y}]
set top_ram [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set top_ram_width [um [$top_ram getWidth]]
set top_ram_height [um [$top_ram getHeight]]
set stack [expr {$::chip(param_band) + 3 * $top_ram_height + $::chip(epoch_band) + $::chip(macro_gap_min)}]
set top_rows [expr {$lane_x * $top_y + $core_side * $top_height
  - 3 * ($top_ram_width + 2 * $::chip(halo_x)) * ($top_ram_height + 2 * $::chip(halo_y))}]
set top_final_density [expr {$top_area * $::chip(top_growth) / $top_rows}]

set failures {}
if {$top_height < $::chip(top_region_min)} {
  lappend failures [format "top region %.1f um is under %.1f um" $top_height $::chip(top_region_min)]
}
if {$stack > $top_height} {
  lappend failures [format "top macro stack %.1f um is over the top region's %.1f um" $stack $top_height]
}
if {$top_final_density > $::chip(top_density_max)} {
  lappend failures [format "top cells reach %.2f of their rows, over %.2f" $top_final_density $::chip(top_density_max)]
}

write_report [file join [level_dir osoyoos_corr] plan.rpt] "chip plan" [list \
  all_cells [dict get $all cells] \
  all_cell_area_um2 [dict get $all area] \
  all_scan_cell_area_um2 $all_area \
  sram_area_um2 $sram_area \
  top_scan_cell_area_um2 $top_area \
  lane_cells $lane_cells \
  lane_flops $lane_flops \
  lane_scan_cell_area_um2 $lane_area \
  start_utilization $::chip(start_utilization) \
  core_side_um $core_side \
  core_offset_um $core_offset \
  die_side_um $die_side \
  lane_x_um $lane_x \
  lane_width_um $lane_width \
  lane_height_um $lane_height \
  lane_core_height_um $lane_core_height \
  lane_height_bound $lane_bound \
  lane_height_by_area_um $height_by_area \
  lane_memory_band_um $memory_band \
  lane_gap_um $lane_gap \
  lane_pitch_um $lane_pitch \
  lane_final_density $lane_final_density \
  top_region_y_um $top_y \
  top_region_height_um $top_height \
  top_macro_stack_um $stack \
  top_final_density $top_final_density \
]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "ERROR: $failure"
  }
  flow_fail "the floorplan does not fit"
}
flow_note "plan fits: core [format %.2f $core_side] um, lane [format %.2f $lane_height] um tall"
exit 0
