# Lane routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical $::macros
read_timing_corners $::repair(corners) $::macros
load_stage corr_lane cts
set ::clock_tree_built 1
read_constraints corr_lane $::sdc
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
