# Lane clock tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical $::macros
read_timing_corners $::repair(corners) $::macros
load_stage corr_lane place
read_constraints corr_lane $::sdc
set_wire_values
set_dont_use $::dont_use
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)

# Build the tree; the cells' fanout limit of 8 also binds its leaves
clock_tree_synthesis -sink_clustering_size $::cts(cluster_size) -max_skew $::cts(max_skew)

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
