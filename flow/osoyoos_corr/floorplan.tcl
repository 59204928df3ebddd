# Chip floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the netlist with the lanes as blocks
read_physical $::macros [list $::lane_lef]
read_timing slow $::macros
read_verilog [need_file $::netlist "chip netlist"]
link_design osoyoos_corr
set plan [read_report [file join $::build_dir osoyoos_corr plan.rpt]]
set netlist_area [dict get [core_cell_area] scan_area]
if {abs($netlist_area - [dict get $plan top_scan_cell_area_um2]) > 1.0} {
  flow_fail "the chip plan was made from another chip netlist; run the plan again"
}

# Check that the lane abstract is the one that the plan sized
set db [ord::get_db]
set lane_master [$db findMaster corr_lane]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
if {abs($lane_width - [dict get $plan lane_width_um]) > 0.01 || abs($lane_height - [dict get $plan lane_height_um]) > 0.01} {
  flow_fail "lane abstract is $lane_width x $lane_height um, the plan wants [dict get $plan lane_width_um] x [dict get $plan lane_height_um]"
}

# Make the die and the square core
set core_side [dict get $plan core_side_um]
set offset [dict get $plan core_offset_um]
set die [dict get $plan die_side_um]
initialize_floorplan -die_area [list 0 0 $die $die] \
  -core_area [list $offset $offset [expr {$offset + $core_side}] [expr {$offset + $core_side}]] -site CoreSite
make_ihp_tracks
set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
flow_note "die $die um square, core $core_left $core_bottom $core_right $core_top"

# Collect the supply pads in name order
set supplies {}
foreach {supply master} $::pads(supply_masters) {
  set names {}
  foreach inst [insts_of_master $master] {
    lappend names [$inst getName]
  }
  dict set supplies $supply [lsort -dictionary $names]
}

# Connect the pad supplies, so that the ring joins the named nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Make the pad rows and place each side in order
set io_offset [expr {$::chip(bond_pad) + $::chip(seal_ring)}]
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset
foreach {edge row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
  set order {}
  foreach entry $::pads($edge) {
    if {[dict exists $supplies $entry]} {
      set names [dict get $supplies $entry]
      if {[llength $names] == 0} {
        flow_fail "too few $entry pads for the $edge side"
      }
      lappend order [lindex $names 0]
      dict set supplies $entry [lrange $names 1 end]
    } else {
      lappend order [[pad_of_port $entry] getName]
    }
  }
  place_pads -row $row -mode uniform $order
  flow_note "placed [llength $order] pads on the $edge side"
}
dict for {supply names} $supplies {
  if {[llength $names] > 0} {
    flow_fail "[llength $names] $supply pads have no place in the ring"
  }
}

# Fill the ring, so that no supply pad abuts another, and add bond pads
place_corners sg13g2_Corner
foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pad_width [um [[$db findMaster sg13g2_IOPadIn] getWidth]]
set bond_width [um [[$db findMaster bondpad_70x70] getWidth]]
set signal_pads {}
foreach inst [insts_of_master sg13g2_IOPad*] {
  lappend signal_pads [$inst getName]
}
place_bondpad -bond bondpad_70x70 $signal_pads \
  -offset [list [expr {($pad_width - $bond_width) / 2}] [expr {-$bond_width}]]

# Move each signal port from the bond pad's TopMetal2 plate to its Metal5
# plate, which is the same pin, so that no signal terminal lies above the
# signal routing layers; supply ports stay on TopMetal2
set metal5 [[$db getTech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$boxes eq ""} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus $status
    incr moved
  }
}
flow_note "moved $moved signal ports to Metal5"
remove_io_rows

# Stack the lanes from the south, against the west channel
set lane_x [expr {$core_left + [dict get $plan lane_x_um]}]
set lane_pitch [dict get $plan lane_pitch_um]
for {set k 0} {$k < $::chip(lane_count)} {incr k} {
  set inst [find_one *u_lane$k corr_lane]
  set y [expr {$core_bottom + $k * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $lane_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  flow_note "placed [$inst getName] at $lane_x $y R0"
}

# Fail when the top region or its macro stack does not fit
set top_y [expr {$core_bottom + $::chip(lane_count) * $lane_pitch}]
set top_height [expr {$core_top - $top_y}]
set ram_master [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
if {$top_height < $::chip(top_region_min)} {
  flow_fail [format "top region is %.2f um tall, under %.2f um" $top_height $::chip(top_region_min)]
}

# Stack the top memories against the east edge
set ram_x [expr {$core_right - $ram_width}]
set param_y [expr {$top_y + $::chip(param_band)}]
set epoch1_y [expr {$core_top - $ram_height}]
set epoch0_y [expr {$epoch1_y - $::chip(epoch_band) - $ram_height}]
set gap [expr {$epoch0_y - $param_y - $ram_height}]
if {$gap < $::chip(macro_gap_min)} {
  flow_fail [format "top memories leave %.2f um between them, under %.2f um" $gap $::chip(macro_gap_min)]
}
foreach {key y} [list param_ram $param_y epoch_ram0 $epoch0_y epoch_ram1 $epoch1_y] {
  lassign $::chip($key) pattern orient facing
  set inst [find_one $pattern RM_IHPSG13_1P_256x64_c2_bm_bist]
  place_macro -macro_name [$inst getName] -location [list $ram_x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  flow_note "placed [$inst getName] at $ram_x $y $orient, pins facing $facing"
}

# Cut the rows around the blocks, and close the lane gaps and east strip
cut_rows -halo_width_x $::chip(halo_x) -halo_width_y $::chip(halo_y)
for {set k 0} {$k < $::chip(lane_count)} {incr k} {
  set y [expr {$core_bottom + $k * $lane_pitch}]
  create_blockage -region [list [expr {$lane_x - $::chip(halo_x)}] $y $core_right [expr {$y + $lane_pitch}]]
}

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
set lane_area [macro_area corr_lane]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
write_report [file join [level_dir osoyoos_corr] floorplan.rpt] "chip floorplan" [list \
  die_side_um $die \
  core_side_um $core_side \
  core_offset_um $offset \
  start_utilization_target [dict get $plan start_utilization] \
  start_utilization [expr {([dict get $plan all_scan_cell_area_um2] + [dict get $plan sram_area_um2]) / $core_area}] \
  all_scan_cell_area_um2 [dict get $plan all_scan_cell_area_um2] \
  sram_area_um2 [dict get $plan sram_area_um2] \
  west_channel_um [dict get $plan lane_x_um] \
  lane_width_um $lane_width \
  lane_height_um $lane_height \
  lane_pitch_um $lane_pitch \
  top_region_y_um [expr {$top_y - $core_bottom}] \
  top_region_height_um $top_height \
  param_band_um $::chip(param_band) \
  epoch_band_um $::chip(epoch_band) \
  top_macro_gap_um $gap \
  top_cells [dict get $counted cells] \
  top_scan_flops $swapped \
  top_cell_area_um2 $cell_area \
  top_row_area_um2 $row_area \
  top_row_density [expr {$cell_area / $row_area}] \
  utilisation_pct [expr {100.0 * ($cell_area + $ram_area + $lane_area) / $core_area}] \
]

save_stage osoyoos_corr floorplan
exit 0
