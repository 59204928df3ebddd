# Lane floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the netlist and the chip plan
read_physical $::macros
read_timing slow $::macros
read_verilog [need_file $::netlist "lane netlist"]
link_design corr_lane
set plan [read_report [file join $::build_dir osoyoos_corr plan.rpt]]
set netlist_area [dict get [core_cell_area] scan_area]
if {abs($netlist_area - [dict get $plan lane_scan_cell_area_um2]) > 1.0} {
  flow_fail "the chip plan was made from another lane netlist; run the plan again"
}

# Make the die and core from the plan
set width [dict get $plan lane_width_um]
set height [dict get $plan lane_height_um]
set core [list $::lane(margin_x) $::lane(margin_y) \
  [expr {$width - $::lane(margin_x)}] [expr {$height - $::lane(margin_y)}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site CoreSite
make_ihp_tracks
set block [ord::get_db_block]
set core [box_um [$block getCoreArea]]
flow_note "die $width x $height um, core [join $core { }]"

# Place the memories 40 um from the west edge, pins facing the band
lassign $core core_left core_bottom core_right core_top
foreach key {state_ram acc_ram} {
  lassign $::lane($key) pattern master orient side
  set inst [find_one $pattern $master]
  set macro_height [um [[$inst getMaster] getHeight]]
  set x [snap_up $::lane(macro_west) 0.48]
  if {$side eq "north"} {
    set y [expr {$core_top - $macro_height}]
  } else {
    set y $core_bottom
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  flow_note "placed [$inst getName] at $x $y $orient"
}

# Cut the rows around the memories for their keep-out
cut_rows -halo_width_x $::lane(halo_x) -halo_width_y $::lane(halo_y)

# Spread the ports along the west edge, the clock at mid-height
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne $::lane(clock_port)} {
    lappend ports [$bterm getName]
  }
}
place_pin -pin_name $::lane(clock_port) -layer $::lane(pin_layer) \
  -location [list 0 [expr {$height / 2}]] -force_to_die_boundary
set tracks [expr {int(($height - 2 * $::lane(margin_y)) / 0.42)}]
set spacing [expr {max(2, $tracks / ([llength $ports] + 1))}]
set_io_pin_constraint -pin_names $ports -region $::lane(pin_side):*
place_pins -hor_layers $::lane(pin_layer) -ver_layers Metal2 \
  -min_distance $spacing -min_distance_in_tracks -corner_avoidance $::lane(margin_y)
flow_note "placed [expr {[llength $ports] + 1}] ports on the $::lane(pin_side) edge, $spacing tracks apart"

# Swap in the scan flops before the power grid
set swapped [scan_swap $::scan(enable)]

# Report the derived sizes
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set counted [core_cell_area]
set cell_area [dict get $counted area]
set ram_area [macro_area RM_IHPSG13_*]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
write_report [file join [level_dir corr_lane] floorplan.rpt] "lane floorplan" [list \
  chip_core_side_um [dict get $plan core_side_um] \
  die_width_um $width \
  die_height_um $height \
  height_bound [dict get $plan lane_height_bound] \
  height_by_area_um [dict get $plan lane_height_by_area_um] \
  memory_band_um [dict get $plan lane_memory_band_um] \
  core_area_um2 $core_area \
  row_area_um2 $row_area \
  cells [dict get $counted cells] \
  scan_flops $swapped \
  cell_area_um2 $cell_area \
  macro_area_um2 $ram_area \
  utilisation_pct [expr {100.0 * ($cell_area + $ram_area) / $core_area}] \
  row_density [expr {$cell_area / $row_area}] \
  final_row_density_estimate [expr {$cell_area * $::lane(growth) / $row_area}] \
  growth_allowed $::lane(growth) \
  ports [expr {[llength $ports] + 1}] \
  port_spacing_tracks $spacing \
]

save_stage corr_lane floorplan
exit 0
