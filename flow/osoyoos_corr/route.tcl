# Chip routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical $::macros [list $::lane_lef]
read_timing_corners $::repair(corners) $::macros [list [file join $::lane_views corr_lane_%corner%.lib] \
  [file join $::bondpad_views bondpad_70x70_%corner%.lib]]
load_stage osoyoos_corr cts
set ::clock_tree_built 1
read_constraints osoyoos_corr $::sdc
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $::dont_use
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
foreach {layer adjustment} $::route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Time TEST_MODE's release of the tracking reset to the lanes' feeds, which
# the clock stage built, so that repair keeps them within their bound
source [file join [file dirname [file normalize [info script]]] reset_feed.tcl]
set target [lindex [dict get [read_report [file join [level_dir osoyoos_corr] clock.rpt]] target_ns] 0]
set release [release_constraints $target]

# Put a diode at each lane input, since the lane's abstract gives the
# router no gate area to check the top's wires against
set diodes 0
foreach lane [insts_of_master corr_lane] {
  foreach iterm [$lane getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::route(diode)] \
      [$lane getName]_diode$diodes]
    [$diode findITerm A] connect [$iterm getNet]
    lassign [iterm_center $iterm] x y
    $diode setLocation [expr {$x - 4 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
flow_note "placed $diodes diodes at the lane inputs"

# Route globally, repair on the routes and protect the gates from antennas
set path [level_dir osoyoos_corr]
global_route -congestion_report_file [file join $path congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::repair(hold_margin)

# Repair slew and load on the routes as well, since the repairs above may
# load the scan enable's nets, which sign-off judges in scan shift only
repair_design -cap_margin $::repair(shift_design_margin) -slew_margin $::repair(shift_design_margin)
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas
report_stage_timing osoyoos_corr global_route $::place(derate)
report_release "osoyoos_corr global route" [lindex $release 1]

# Route in detail
lassign [split $::route(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $::route(end_iteration) -output_drc [file join $path route_drc.rpt]
check_antennas -report_file [file join $path antennas.rpt]

# Repair the loads that the routed wires break, on extracted parasitics, and
# route the changes: the router took a net whose four pins lay within 200 um
# round the top memories on 1,282 um of wire, 313.6 fF against the 300 fF
# limit, which the repair on the global routes could not foresee
if {[info procs pnr_repair_routed_limits] ne ""} {
  pnr_repair_routed_limits [file join $::platform_dir rcx_patterns.rules] $bottom $top $::route(end_iteration)
}

# Fill the rows without decap cells, which break the Metal1 rules
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
check_supplies {VDD VSS IOVDD IOVSS}

save_stage osoyoos_corr route

# Time the extracted wires; the databases are written first, because
# extraction drops the router's patches
extract_routed osoyoos_corr [file join $::platform_dir rcx_patterns.rules] $::repair(corners)
report_stage_timing osoyoos_corr route $::place(derate)
report_release "osoyoos_corr route" [lindex $release 1]
flow_note [format "osoyoos_corr route: worst hold %.3f ns over both corners" [worst_slack -min]]
exit 0
