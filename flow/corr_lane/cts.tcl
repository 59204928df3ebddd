# Lane clock tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical $::macros
read_timing_corners $::repair(corners) $::macros
load_stage corr_lane place
read_constraints corr_lane $::sdc
set_wire_values
set_dont_use $::dont_use
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)

# Take the memory clocks off the tree, to hang them on a tap of their own
set block [ord::get_db_block]
set clock_net [port_net $::lane(clock_port)]
set memory_net [odb::dbNet_create $block clk_memories_net]
foreach memory [insts_of_master RM_IHPSG13_*] {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$memory findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      flow_fail "[$memory getName]/$pin is not on the lane clock"
    }
    $iterm disconnect
    $iterm connect $memory_net
  }
}

# Build the tree; the cells' fanout limit of 8 also binds its leaves
clock_tree_synthesis -sink_clustering_size $::cts(cluster_size) -max_skew $::cts(max_skew)
set_propagated_clock [all_clocks]

# Feed the memories from the clock port through delay buffers, so that they
# lead the lane's registers by the planned margin
lassign [bterm_center $::lane(clock_port)] x y
set dbu [$block getDbUnitsPerMicron]
set memory_tap [place_buffer $::clock(tap_cell) clk_memories $clock_net $memory_net \
  [expr {double($x) / $dbu + $::clock(tap_offset)}] [expr {double($y) / $dbu}]]
set memory_pin [[lindex [insts_of_master RM_IHPSG13_*] 0] getName]/A_CLK
set step $::clock(delay_step)
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set mean [dict get [register_arrivals core_clk] mean]
  set before [pin_arrival $memory_pin]
  set count [expr {int(round(($mean - $::clock(memory_lead) - $before) / $step))}]
  flow_note [format "round %d: registers at %.3f ns, memories at %.3f, %d delay buffers of %.3f ns" \
    $round $mean $before [expr {max($count, 0)}] $step]
  if {$count <= 0} {
    break
  }
  delay_branch clk_memories_r$round $memory_tap $count $::clock(delay_cell)
  detailed_placement
  estimate_parasitics -placement
  set step [expr {([pin_arrival $memory_pin] - $before) / $count}]
}
estimate_parasitics -placement
set mean [dict get [register_arrivals core_clk] mean]
foreach memory [insts_of_master RM_IHPSG13_*] {
  flow_note [format "%s leads the registers' mean by %.3f ns" [$memory getName] \
    [expr {$mean - [pin_arrival [$memory getName]/A_CLK]}]]
}

# Read the constraints again behind the tree, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints corr_lane $::sdc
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
