# Hand-off views of a routed level

set level $::env(LEVEL)
source [file join [file dirname [file normalize [info script]]] $level setup.tcl]

set step $::env(HANDOFF_STEP)
set out [level_dir [env_or HANDOFF_FOLDER handoff]]
set logs [level_dir [env_or HANDOFF_LOG_FOLDER handoff_logs]]

# The chip's database is the release's, or an ECO's from its own folder
set stage_level [expr {$level eq "osoyoos_corr" ? [env_or HANDOFF_CHIP_LEVEL $level] : $level}]
set last_stage [expr {$level eq "osoyoos_corr" ? [env_or HANDOFF_CHIP_STAGE trim] : "route"}]
set rules [file join $::platform_dir rcx_patterns.rules]

# Read the cells, and the lane's abstract at the chip
if {$level eq "osoyoos_corr"} {
  read_physical $::macros [list $::lane_lef]
} else {
  read_physical $::macros
}

# Write the netlists and the chip's abstract. The netlist without supplies leaves out
# the cells that hold no logic: row fill, pad ring fill and corners.
if {$step eq "netlist"} {
  load_stage $stage_level $last_stage
  set physical_only {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}
  if {$level eq "osoyoos_corr"} {
    lappend physical_only sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 \
      sg13g2_Filler10000 sg13g2_Corner
  }
  write_verilog -remove_cells $physical_only [file join $out $level.v]
  write_verilog -include_pwr_gnd [file join $out ${level}_pg.v]
  flow_note "wrote the netlists of $level"
  if {$level eq "osoyoos_corr"} {
    write_abstract_lef -bloat_occupied_layers [file join $out $level.lef]
    flow_note "wrote the abstract of $level"
  }
  exit 0
}
if {$step ne "corner"} {
  flow_fail "unknown hand-off step $step"
}

# Load one corner alone, so that no view takes another corner's delays
set corner $::env(CORNER)
set extraction [file join $logs extract_${level}_$corner]
file mkdir $extraction
if {$level eq "osoyoos_corr"} {
  set pad_view [file join $::build_dir osoyoos_corr views bondpad_70x70_$corner.lib]
  read_timing $corner $::macros [list [file join $::lane_views corr_lane_$corner.lib] $pad_view]
} else {
  read_timing $corner $::macros
}
load_stage $stage_level $last_stage

# Time the chip on its extracted wires and write its view of this corner
if {$level eq "osoyoos_corr"} {

  # Copy the constraints without their driving cells, which would otherwise
  # be counted into every arc of the view
  set copies [file join $logs sdc_$corner]
  file mkdir $copies
  foreach source [glob [file join [file dirname $::sdc] osoyoos_corr*.sdc]] {
    set in [open $source r]
    set copy [open [file join $copies [file tail $source]] w]
    while {[gets $in line] >= 0} {
      if {![string match "*set_driving_cell*" $line]} {
        puts $copy $line
      }
    }
    close $in
    close $copy
  }

  # Keep the read log with the hand-off logs, out of the routed level's folder
  set ::clock_tree_built 1
  read_constraints [env_or HANDOFF_LOG_FOLDER handoff_logs]/${level}_$corner [file join $copies [file tail $::sdc]]
  set_wire_values
  set_propagated_clock [all_clocks]
  extract_routed $level $rules [list $corner] $extraction
  write_timing_model -library_name ${level}_$corner [file join $out ${level}_$corner.lib]
  flow_note "wrote the $corner view of $level"
}

# Extract the routed wires with the platform's rules and write them out,
# with no wire capacitance on the pad nets, which are joined by abutment
if {$level ne "osoyoos_corr"} {
  extract_routed $level $rules [list $corner] $extraction
}
file copy -force [file join $extraction $corner.spef] [file join $out ${level}_$corner.spef]
flow_note "wrote the $corner parasitics of $level"
exit 0
