# Lane placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical $::macros
read_timing slow $::macros
load_stage corr_lane pdn
read_constraints corr_lane $::sdc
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

# Stitch the chain by location, ending next to the scan output
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set chain [stitch_chain lane $flops [port_net $::scan(in)] [bterm_center $::scan(in)] [bterm_center $::scan(out)] \
  $::scan(first_stage) $::lane(clock_port)]
drive_port $::scan(out) [dict get $chain net]

# Buffer the ports, so that the top's wires load no register of the lane
buffer_ports -inputs -outputs -buffer_cell $::lane(port_buffer)

# Place again with the chain, timing driven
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
check_endpoints corr_lane
check_blocks {RM_IHPSG13_1P_64x64_c2_bm_bist {R0 MX}}
check_supplies {VDD VSS}

report_stage_timing corr_lane place $::place(derate)
write_report [file join [level_dir corr_lane] scan.rpt] "lane scan chain" [list \
  chains 1 \
  chain_length [dict get $chain length] \
  lockup_latches [dict get $chain lockups] \
  last_flop [[dict get $chain last] getName] \
]

write_spare_report corr_lane [check_spares $spare_summary $::spare(radius)]

save_stage corr_lane place
exit 0
