# Chip placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical $::macros [list $::lane_lef]
read_timing slow $::macros [list [file join $::lane_views corr_lane_slow.lib] [file join $::bondpad_views bondpad_70x70_slow.lib]]
load_stage osoyoos_corr pdn
read_constraints osoyoos_corr $::sdc
set_wire_values
set_dont_use $::dont_use
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
foreach {layer adjustment} $::route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Place once by wire length to find where the flops sit
global_placement -density $::place(density) -skip_routability
flow_note "first placement done"

# Add the spare clusters where changes are likely and over the rest of the
# rows. Their flops take the clock and reset of a nearby register and the
# scan enable, and are stitched below like any other.
set spare_summary [add_spares]

# Split the top's flops into quarters from the south, keeping each
# synchronizer pair in one quarter. The flops of each other clock root go
# whole to one chain, the one where their median lies or the nearest free
# one, since a chain can take only one root besides the core clock.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set pairs [synchronizer_pairs $flops $::scan(first_stage)]
set followers [dict values $pairs]
set main_root [clock_root [[find_one *u_lane0 corr_lane] findITerm clk]]
set leaders {}
foreach inst $flops {
  if {$inst ni $followers} {
    lappend leaders [list [lindex [inst_center $inst] 1] $inst]
  }
}
set leaders [lsort -real -index 0 $leaders]
set quarter [expr {double([llength $flops]) / $::scan(chains)}]
for {set k 0} {$k < $::scan(chains)} {incr k} {
  set groups($k) {}
  set taken($k) 0
}

# Place the other roots' flops first
set counted 0
set ranks {}
foreach entry $leaders {
  set inst [lindex $entry 1]
  set root [clock_root [$inst findITerm CLK]]
  if {$root ne $main_root} {
    dict lappend ranks $root $counted
  }
  incr counted
  if {[dict exists $pairs $inst]} {
    incr counted
  }
}
set owner {}
dict for {root positions} $ranks {
  set median [lindex [lsort -integer $positions] [expr {[llength $positions] / 2}]]
  set want [expr {min($::scan(chains) - 1, int($median / $quarter))}]
  set best -1
  for {set k 0} {$k < $::scan(chains)} {incr k} {
    if {[lsearch -exact [dict values $owner] $k] >= 0} {
      continue
    }
    if {$best < 0 || abs($k - $want) < abs($best - $want)} {
      set best $k
    }
  }
  if {$best < 0} {
    flow_fail "more clock roots than scan chains"
  }
  dict set owner $root $best
  flow_note "scan: flops of $root go to chain $best"
}
foreach entry $leaders {
  set inst [lindex $entry 1]
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq $main_root} {
    continue
  }
  set k [dict get $owner $root]
  lappend groups($k) $inst
  incr taken($k)
  if {[dict exists $pairs $inst]} {
    lappend groups($k) [dict get $pairs $inst]
    incr taken($k)
  }
}

# Fill each chain to its quarter with core-clock flops from the south
set k 0
foreach entry $leaders {
  set inst [lindex $entry 1]
  if {[clock_root [$inst findITerm CLK]] ne $main_root} {
    continue
  }
  while {$k < $::scan(chains) - 1 && $taken($k) >= round(($k + 1) * $quarter) - round($k * $quarter)} {
    incr k
  }
  lappend groups($k) $inst
  incr taken($k)
  if {[dict exists $pairs $inst]} {
    lappend groups($k) [dict get $pairs $inst]
    incr taken($k)
  }
}

# Stitch chain k from SCAN_IN[k] through its quarter and lane k to SCAN_OUT[k]
set summary {}
for {set k 0} {$k < $::scan(chains)} {incr k} {
  set lane [find_one *u_lane$k corr_lane]
  set lane_in [$lane findITerm scan_in]
  set lane_out [$lane findITerm scan_out]
  set in_pad [pad_of_port SCAN_IN\[$k\]]
  set out_pad [pad_of_port SCAN_OUT\[$k\]]
  detach $lane_in
  set out_pin [$out_pad findITerm c2p]
  detach $out_pin

  # Drive the long way to the output pad from a buffer at the lane's edge
  lassign [iterm_center $lane_out] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set out_net [odb::dbNet_create [ord::get_db_block] chain${k}_lane_out]
  place_buffer $::scan(out_buffer) chain${k}_out_buffer [pin_net $lane_out] $out_net \
    [expr {double($x) / $dbu - $::clock(tap_offset)}] [expr {double($y) / $dbu}]
  $out_pin connect $out_net
  set_dont_touch [get_cells chain${k}_out_buffer]

  set chain [stitch_chain chain$k $groups($k) [pin_net [$in_pad findITerm p2c]] [inst_center $in_pad] \
    [iterm_center $lane_in] $::scan(first_stage) [clock_root [$lane findITerm clk]]]
  set into_lane [insert_lockup chain${k}_lane_lockup [dict get $chain net] [flop_clock_net [dict get $chain last]]]
  $lane_in connect $into_lane
  lappend summary chain${k}_top_flops [dict get $chain length]
  lappend summary chain${k}_lockup_latches [expr {[dict get $chain lockups] + 1}]
}

# Place again with the chains, timing driven
global_placement -density $::place(density) -timing_driven -incremental
flow_note "timing-driven placement done"

# Repair slew and load, the scan enable's tree too, then legalize
estimate_parasitics -placement
free_scan_enable $::scan(enable) {*}$::scan(enable_budget)
repair_design
hold_scan_enable $::scan(enable)
detailed_placement
check_placement
flow_note "legalized placement"

# Fail on open endpoints, illegal blocks and open supplies
check_endpoints osoyoos_corr
check_blocks {RM_IHPSG13_1P_256x64_c2_bm_bist {R0 MX} corr_lane R0}
check_supplies {VDD VSS IOVDD IOVSS}

report_stage_timing osoyoos_corr place $::place(derate)
write_report [file join [level_dir osoyoos_corr] scan.rpt] "chip scan chains" \
  [concat [list chains $::scan(chains)] $summary]

write_spare_report osoyoos_corr [check_spares $spare_summary $::spare(radius)]

save_stage osoyoos_corr place
exit 0
