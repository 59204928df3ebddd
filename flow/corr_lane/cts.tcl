# Lane clock tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical $::macros
read_timing_corners $::repair(corners) $::macros
load_stage corr_lane place
read_constraints corr_lane $::sdc
set_wire_values
set_dont_use $::dont_use
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)

# Take each memory's clocks off the tree, to hang them on a tap of its own
set block [ord::get_db_block]
set clock_net [port_net $::lane(clock_port)]
set memory_nets {}
foreach memory [insts_of_master RM_IHPSG13_*] {
  set name [string map {. _} [$memory getName]]
  set net [odb::dbNet_create $block clk_${name}_net]
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$memory findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      flow_fail "[$memory getName]/$pin is not on the lane clock"
    }
    $iterm disconnect
    $iterm connect $net
  }
  dict set memory_nets $memory $net
}

# Build the tree; the cells' fanout limit of 8 also binds its leaves
# Build the reset tree before the clock tree, so that legalization takes both
source [file join [file dirname [file normalize [info script]]] reset_tree.tcl]
build_lane_reset_tree [file join [level_dir corr_lane] reset_tree.rpt]
detailed_placement

clock_tree_synthesis {*}$::cts(options) {*}$::pnr_lane_cts_options
set_propagated_clock [all_clocks]

# Feed each memory from the clock port through delay buffers, so that it
# leads the lane's register median by its share less its measured offset
lassign [bterm_center $::lane(clock_port)] x y
set dbu [$block getDbUnitsPerMicron]
set taps {}
set column 1
dict for {memory net} $memory_nets {
  set name [string map {. _} [$memory getName]]
  dict set taps $memory [place_buffer $::clock(tap_cell) clk_$name $clock_net $net \
    [expr {double($x) / $dbu + $column * $::clock(tap_offset)}] [expr {double($y) / $dbu}]]
  incr column
}
proc memory_lead {memory} {
  set name [string map {.u_macro {}} [$memory getName]]
  return [expr {$::clock(memory_lead) - [dict get $::clock(memory_offsets) $name]}]
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set median [dict get [register_spread core_clk] median]
  set added 0
  dict for {memory tap} $taps {
    incr added [delay_branch_by [$tap getName]_r$round $tap \
      [expr {$median - [memory_lead $memory] - [pin_arrival [$memory getName]/A_CLK]}]]
  }
  flow_note [format "round %d: registers' median at %.3f ns, %d delay buffers" $round $median $added]
  if {$added == 0} {
    break
  }
  detailed_placement
}

# Trim each memory's tap and the last delay buffer ahead of it
proc lead_error {memory} {
  set median [dict get [register_spread core_clk] median]
  return [expr {abs($median - [pin_arrival [$memory getName]/A_CLK] - [memory_lead $memory])}]
}
estimate_parasitics -placement
dict for {memory tap} $taps {
  set choices [list [list $tap $::clock(tap_trim_cells)]]
  set driver [input_driver $tap]
  if {[[$driver getMaster] getName] in $::clock(delay_trim_cells)} {
    lappend choices [list $driver $::clock(delay_trim_cells)]
  }
  set result [trim_sizes $choices [list lead_error $memory]]
  flow_note [format "%s: %s, error %.3f ns, was %.3f" [$tap getName] [lindex $result 2] [lindex $result 1] [lindex $result 0]]
}
detailed_placement

# Report the arrivals that the budget sets
estimate_parasitics -placement
set spread [register_spread core_clk]
set values [list registers [dict get $spread count] least_ns [dict get $spread least] \
  median_ns [dict get $spread median] largest_ns [dict get $spread largest] \
  largest_above_median_ns [dict get $spread above]]
foreach memory [insts_of_master RM_IHPSG13_*] {
  lappend values [string map {.u_macro {}} [$memory getName]]_lead_ns \
    [expr {[dict get $spread median] - [pin_arrival [$memory getName]/A_CLK]}]
}
write_report [file join [level_dir corr_lane] clock.rpt] "lane clock arrivals from the clock port, slow corner estimate" $values 3

# Read the constraints again behind the tree, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints corr_lane $::sdc
bound_lane_release
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [file join [level_dir corr_lane] cts_skew.rpt]

# Repair setup, then hold at both corners with margin for the memories,
# shift paths included
repair_timing -setup
free_scan_enable $::scan(enable) {*}$::scan(enable_budget)
repair_timing -hold -hold_margin $::repair(hold_margin)
hold_scan_enable $::scan(enable)
detailed_placement
check_placement
check_supplies {VDD VSS}

report_stage_timing corr_lane cts $::place(derate)
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> [file join [level_dir corr_lane] cts_timing.rpt]
set hold [worst_slack -min]
flow_note [format "corr_lane cts: worst hold %.3f ns over both corners" $hold]
save_stage corr_lane cts
exit 0
