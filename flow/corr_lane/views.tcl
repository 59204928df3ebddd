# Lane timing view of one corner

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set stage [env_or ABSTRACT_STAGE place]
set corner $::env(CORNER)
read_physical $::macros
read_timing $corner $::macros
load_stage corr_lane $stage

# Copy the constraints without their driving cells, which would otherwise
# be counted into every arc of the view
set views [file join [level_dir corr_lane] views]
set copies [file join $views sdc]
file mkdir $copies
foreach source [glob [file join [file dirname $::sdc] corr_lane*.sdc]] {
  set in [open $source r]
  set out [open [file join $copies [file tail $source]] w]
  while {[gets $in line] >= 0} {
    if {![string match "*set_driving_cell*" $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
# Time the lane behind its tree, on extracted wires once it is routed
if {$stage ne "place" && $stage ne "pdn"} {
  set ::clock_tree_built 1
}
read_constraints corr_lane [file join $copies [file tail $::sdc]]
set_wire_values
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "route"} {
  set extraction [file join $views extract_$corner]
  file mkdir $extraction
  extract_routed corr_lane [file join $::platform_dir rcx_patterns.rules] [list $corner] $extraction
} else {
  estimate_parasitics -placement
}

# Write the view of this corner alone
write_timing_model -library_name corr_lane_$corner [file join $views corr_lane_$corner.lib]
flow_note "wrote the $corner view from stage $stage"
exit 0
