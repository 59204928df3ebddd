# Lane routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical $::macros
read_timing_corners $::repair(corners) $::macros
load_stage corr_lane cts
set ::clock_tree_built 1
read_constraints corr_lane $::sdc
bound_lane_release
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $::dont_use
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
foreach {layer adjustment} $::route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, repair on the routes and protect the gates from antennas
set path [level_dir corr_lane]
global_route -congestion_report_file [file join $path congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup
free_scan_enable $::scan(enable) {*}$::scan(enable_budget)
repair_timing -hold -hold_margin $::repair(hold_margin)
hold_scan_enable $::scan(enable)

# Repair slew and load on the routes as well
repair_design -cap_margin $::repair(cap_margin) -slew_margin $::repair(slew_margin)

# Buffer at the pin each memory output whose load comes near the memories'
# own 64 fF limit, which repair leaves alone: extracted at the slow corner,
# outputs whose repair buffer stood 240 um away reached 72 fF
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set buffered 0
foreach memory [insts_of_master RM_IHPSG13_*] {
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    lassign [iterm_center $iterm] x y
    set timed [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    if {[llength $timed] != 1} {
      flow_fail "memory output net [$net getName] not found by the timer"
    }
    if {[get_property $timed capacitance] > $::route(memory_output_load)} {
      insert_buffer -net [$net getName] -buffer_cell $::route(memory_output_buffer) \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name memory_output -net_name memory_output
      incr buffered
    }
  }
}
flow_note "buffered $buffered memory outputs at their pins"
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas
report_stage_timing corr_lane global_route $::place(derate)

# Route in detail
lassign [split $::route(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $::route(end_iteration) -output_drc [file join $path route_drc.rpt]
check_antennas -report_file [file join $path antennas.rpt]

# Fill the rows without decap cells, which break the Metal1 rules
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
check_supplies {VDD VSS}

save_stage corr_lane route
write_def [file join $path final.def]

# Time the extracted wires; the databases are written first, because
# extraction drops the router's patches
extract_routed corr_lane [file join $::platform_dir rcx_patterns.rules] $::repair(corners)
report_stage_timing corr_lane route $::place(derate)
flow_note [format "corr_lane route: worst hold %.3f ns over both corners" [worst_slack -min]]
exit 0
