# Chip clock tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical $::macros [list $::lane_lef]
read_timing_corners $::repair(corners) $::macros [list [file join $::lane_views corr_lane_%corner%.lib] \
  [file join $::bondpad_views bondpad_70x70_%corner%.lib]]
load_stage osoyoos_corr place
read_constraints osoyoos_corr $::sdc
set_wire_values
set_dont_use $::dont_use
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)

set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set plan [read_report [file join $::build_dir osoyoos_corr plan.rpt]]
set dbu [$block getDbUnitsPerMicron]

# Split the core clock into the lanes, the memories, the test inputs of the
# clock muxes and the top's own sinks
set root_net [core_net CORE_CLK]
set top_net [odb::dbNet_create $block core_clk_top]
set memory_net [odb::dbNet_create $block core_clk_memories]
set lanes {}
set muxes {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "corr_lane"} {
    lappend lanes $inst
    continue
  }
  $iterm disconnect
  if {[string match RM_IHPSG13_* $master]} {
    $iterm connect $memory_net
  } elseif {[string match sg13g2_mux2_* $master]} {
    set mux_net [odb::dbNet_create $block clock_tap_[string map {. _} [$inst getName]]_net]
    $iterm connect $mux_net
    dict set muxes $inst $mux_net
  } else {
    $iterm connect $top_net
  }
}
if {[llength $lanes] != $::chip(lane_count)} {
  flow_fail "the core clock reaches [llength $lanes] lanes, not $::chip(lane_count)"
}

# Lay the spine up the west channel, one node at each lane's clock pin and
# one at the foot of the top region
set spine_x [expr {$core_left + $::clock(spine_share) * [dict get $plan lane_x_um]}]
set top_y [expr {$core_bottom + [dict get $plan top_region_y_um]}]
set pad_y [lindex [iterm_center [[pad_of_port CORE_CLK] findITerm p2c]] 1]
set node [place_buffer $::clock(spine_cell) clock_spine_entry $root_net \
  [odb::dbNet_create $block clock_spine_entry_net] [expr {$core_left + 4.0}] \
  [expr {max(double($pad_y) / $dbu, $core_bottom + 4.0)}]]
set entry_net [[$node findITerm X] getNet]
set entry_y [expr {max(double($pad_y) / $dbu, $core_bottom + 4.0)}]
set spine_nets [list $root_net $entry_net]
set taps {}
set rows {}
foreach lane $lanes {
  lappend rows [list [lindex [$lane getLocation] 1] $lane]
}
foreach row [lsort -integer -index 0 $rows] {
  set lane [lindex $row 1]
  set clock_pin [$lane findITerm clk]
  lassign [iterm_center $clock_pin] pin_x pin_y
  set y [expr {double($pin_y) / $dbu}]
  set name [string map {. _} [$lane getName]]
  set node [place_buffer $::clock(spine_cell) clock_spine_$name [[$node findITerm X] getNet] \
    [odb::dbNet_create $block clock_spine_${name}_net] $spine_x $y]
  lappend spine_nets [[$node findITerm X] getNet]
  set lane_net [odb::dbNet_create $block clock_tap_${name}_net]
  $clock_pin disconnect
  $clock_pin connect $lane_net
  set tap [place_buffer $::clock(tap_cell) clock_tap_$name [[$node findITerm X] getNet] $lane_net \
    [expr {double($pin_x) / $dbu - $::clock(tap_offset)}] $y]
  lappend spine_nets $lane_net
  dict set taps [$lane getName] $tap
}
set node [place_buffer $::clock(spine_cell) clock_spine_top [[$node findITerm X] getNet] \
  [odb::dbNet_create $block clock_spine_top_net] $spine_x [expr {$top_y + $::clock(tap_offset)}]]
set spine_top [[$node findITerm X] getNet]
lappend spine_nets $spine_top
set top_tap [place_buffer $::clock(spine_cell) clock_tap_top $spine_top $top_net \
  [expr {$spine_x + $::clock(tap_offset)}] [expr {$top_y + $::clock(tap_offset)}]]
set memory_tap [place_buffer $::clock(tap_cell) clock_tap_memories $spine_top $memory_net \
  [expr {$spine_x + 2 * $::clock(tap_offset)}] [expr {$top_y + $::clock(tap_offset)}]]

# Feed the test inputs of the clock muxes from taps of their own at the
# spine's entry. In scan shift the sample and SPI registers sit behind the
# mux and their own tree, so a tap after the whole spine brought them
# 0.3 to 0.5 ns after the top's registers, and only delay can be added.
set mux_taps {}
set column 2
dict for {mux mux_net} $muxes {
  set tap [place_buffer $::clock(tap_cell) clock_tap_[string map {. _} [$mux getName]] $entry_net $mux_net \
    [expr {$core_left + 4.0 + $column * $::clock(tap_offset)}] $entry_y]
  incr column
  dict set mux_taps $mux $tap
  lappend spine_nets $mux_net
}
flow_note "spine of [expr {[llength $spine_nets] - 1}] nets at x [format %.1f $spine_x] um"

# Route the spine and its taps at double width and spacing
create_ndr -name clock_spine -width *2 -spacing *2
foreach spine_net $spine_nets {
  assign_ndr -ndr clock_spine -net [$spine_net getName]
}
detailed_placement
estimate_parasitics -placement

# Build the trees of the top, the memories and the domains behind the muxes
set tree_nets [clock_nets_below $top_net]
dict for {mux mux_net} $muxes {
  lappend tree_nets {*}[clock_nets_below [[$mux findITerm X] getNet]]
}
lappend tree_nets $memory_net
set names {}
foreach tree_net $tree_nets {
  lappend names [$tree_net getName]
}
clock_tree_synthesis -clk_nets $names -sink_clustering_size $::cts(cluster_size) -max_skew $::cts(max_skew) \
  {*}$::pnr_cts_options
set_propagated_clock [all_clocks]
flow_note "built trees on [llength $names] nets"

# Lift the late clock gates and sinks of the top's tree a level at a time,
# since their registers would otherwise set the skew (the memory read
# registers behind their gate came 0.35 ns after the top's median)
for {set round 1} {$round <= $::cts(hoist_rounds)} {incr round} {
  estimate_parasitics -placement
  array unset ::clock_latest
  set target [clock_target $top_net $::cts(balance_share)]
  set moved [hoist_late_sinks $top_net $target $::cts(hoist_tolerance) $::cts(fanout_limit)]
  flow_note [format "round %d: moved %d late clock pins up the top's tree, target %.3f ns" $round $moved $target]
  if {$moved == 0} {
    break
  }
}

flow_note "removed [remove_idle_clock_buffers] clock buffers left without a load"

# Even out each tree, twice to correct the first guess of a buffer's delay
set roots [list $top_net]
dict for {mux mux_net} $muxes {
  lappend roots [[$mux findITerm X] getNet]
}
foreach round {1 2} {
  estimate_parasitics -placement
  array unset ::clock_latest
  set added 0
  foreach root $roots {
    set target [clock_target $root $::cts(balance_share)]
    set count [balance_branches $root $target $::cts(leaf_tolerance) $::clock(delay_step) $::clock(delay_cell)]
    flow_note [format "round %d: %s brought up to %.3f ns with %d delay buffers" $round [$root getName] $target $count]
    incr added $count
  }
  if {$added == 0} {
    break
  }
  detailed_placement
}

# Delay the early taps, so that the lanes' registers meet the top's and the
# memories lead the top's registers by the planned margin. Each round
# measures what one delay buffer gave and corrects the last round's guess.
set lane_insertion [view_insertion [file join $::lane_views corr_lane_slow.lib]]
set memory_pin [[lindex [insts_of_master RM_IHPSG13_*] 0] getName]/A_CLK
set step $::clock(delay_step)
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set mean [dict get [register_arrivals core_clk] mean]
  set arrivals {}
  set latest_lane 0.0
  dict for {lane tap} $taps {
    dict set arrivals $lane [pin_arrival $lane/clk]
    set latest_lane [expr {max($latest_lane, [dict get $arrivals $lane])}]
  }
  set delays {}
  set top_late [expr {$latest_lane + $lane_insertion - $::clock(lane_lag) - $mean}]
  if {$top_late > $step / 2} {
    dict set delays top [list $top_tap $top_late]
    set mean [expr {$mean + $top_late}]
  }
  set lane_target [expr {$mean - $lane_insertion + $::clock(lane_lag)}]
  dict for {lane tap} $taps {
    dict set delays $lane [list $tap [expr {$lane_target - [dict get $arrivals $lane]}]]
  }
  dict set delays memories [list $memory_tap \
    [expr {$mean - $::clock(memory_lead) - [pin_arrival $memory_pin]}]]

  # A mux's test input wants the top's mean less the mux and the tree
  # behind it, which the functional input measures
  dict for {mux tap} $mux_taps {
    set name [$mux getName]
    set behind [expr {[clock_target [[$mux findITerm X] getNet] 0.5] - [pin_arrival $name/A0]}]
    dict set delays $name [list $tap [expr {$mean - $behind - [pin_arrival $name/A1]}]]
  }
  set added 0
  set probe ""
  set probe_count 0
  dict for {key entry} $delays {
    lassign $entry tap delay
    set count [expr {int(round($delay / $step))}]
    if {$count <= 0} {
      continue
    }
    delay_branch [$tap getName]_r$round $tap $count $::clock(delay_cell)
    incr added $count
    if {[dict exists $taps $key] && $count > $probe_count} {
      set probe $key
      set probe_count $count
    }
  }
  flow_note [format "round %d: top registers at %.3f ns, lanes at %.3f to meet them, %d delay buffers of %.3f ns" \
    $round $mean $lane_target $added $step]
  if {$added == 0} {
    break
  }
  detailed_placement
  if {$probe ne ""} {
    estimate_parasitics -placement
    set step [expr {([pin_arrival $probe/clk] - [dict get $arrivals $probe]) / $probe_count}]
  }
}

# Trim each lane's tap and the memories' tap, since one delay buffer is a
# step of about 0.11 ns
estimate_parasitics -placement
set mean [dict get [register_arrivals core_clk] mean]
set lane_target [expr {$mean - $lane_insertion + $::clock(lane_lag)}]
dict for {lane tap} $taps {
  trim_tap $tap $lane/clk $lane_target
}
trim_tap $memory_tap $memory_pin [expr {$mean - $::clock(memory_lead)}]
detailed_placement

# Report the arrivals that the plan sets
estimate_parasitics -placement
set top [register_arrivals core_clk]
set values [list top_registers [dict get $top count] top_mean_ns [dict get $top mean] \
  top_least_ns [dict get $top least] top_largest_ns [dict get $top largest] \
  lane_insertion_ns $lane_insertion]
dict for {lane tap} $taps {
  lappend values [string map {u_core. {}} $lane]_clk_ns [pin_arrival $lane/clk]
}
foreach memory [insts_of_master RM_IHPSG13_*] {
  set pin [$memory getName]/A_CLK
  lappend values [string map {u_core. {} .u_macro {}} [$memory getName]]_lead_ns \
    [expr {[dict get $top mean] - [pin_arrival $pin]}]
}
dict for {mux tap} $mux_taps {
  set name [$mux getName]
  set behind [expr {[clock_target [[$mux findITerm X] getNet] 0.5] - [pin_arrival $name/A0]}]
  lappend values [string map {u_core. {} .u_cell {}} $name]_shift_ns [expr {[pin_arrival $name/A1] + $behind}]
}
write_report [file join [level_dir osoyoos_corr] clock.rpt] "chip clock arrivals, slow corner" $values

# Read the constraints again behind the tree, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints osoyoos_corr $::sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [file join [level_dir osoyoos_corr] cts_skew.rpt]

# Repair setup, then hold at both corners with margin for the memories;
# the scan enable stays held, and its paths are repaired in scan shift below
repair_timing -setup
repair_timing -hold -hold_margin $::repair(hold_margin)
detailed_placement
check_placement
check_supplies {VDD VSS IOVDD IOVSS}

report_stage_timing osoyoos_corr cts $::place(derate)
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> [file join [level_dir osoyoos_corr] cts_timing.rpt]
set hold [worst_slack -min]
flow_note [format "osoyoos_corr cts: worst hold %.3f ns over both corners" $hold]

# Repair slew, load and hold in scan shift too, where the scan enable
# switches and the sample and SPI registers run on CORE_CLK through the
# muxes, so that their crossings become paths of one clock. The shift
# constraints are read on top of the functional ones, so nothing is timed
# after this in the session.
read_constraints osoyoos_corr $::shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -cap_margin $::repair(shift_design_margin) -slew_margin $::repair(shift_design_margin)
repair_timing -hold -hold_margin $::repair(shift_hold_margin)
detailed_placement
check_placement
flow_note [format "osoyoos_corr cts: worst hold %.3f ns in scan shift" [worst_slack -min]]
save_stage osoyoos_corr cts
exit 0
