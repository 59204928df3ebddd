# Chip timing for correlation

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set mode [env_or CORRELATE_MODE func]
set corner [env_or CORNER slow]
set sdc [env_or CORRELATE_SDC constraints/osoyoos_corr_$mode.sdc]
set out_dir [level_dir osoyoos_corr/correlate]
set work osoyoos_corr/correlate/${mode}_$corner
if {$corner eq "fast"} {
  set check hold
  set side min
} else {
  set check setup
  set side max
}
flow_note "correlate: $mode mode, $corner corner, $check"

# Load the routed chip with this corner's views alone
read_physical $::macros [list $::lane_lef]
read_timing $corner $::macros [list [file join $::lane_views corr_lane_$corner.lib] \
  [file join $::bondpad_views bondpad_70x70_$corner.lib]]
load_stage osoyoos_corr trim
set ::clock_tree_built 1
read_constraints $work $sdc
set_propagated_clock [all_clocks]

# Extract into a folder of its own, to keep the route stage's SPEF files
extract_routed $work [file join $::platform_dir rcx_patterns.rules] [list $corner]
set_timing_derate -late [expr {1.0 + $::place(derate)}]
set_timing_derate -early [expr {1.0 - $::place(derate)}]

# Write every endpoint's worst path, worst first. The comparison reads
# the first ten, and the rest for the endpoints of sign-off's own list.
set path [file join $out_dir ${mode}_${corner}_$check.tsv]
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  flow_fail "no $check path found in $mode mode"
}
set rows {}
foreach end $ends {
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  lappend rows [list [get_property $end slack] \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]]
}
set out [open $path w]
puts $out [join {rank slack_ns endpoint startpoint launch_clock capture_clock} \t]
set rank 0
foreach row [lsort -real -index 0 $rows] {
  incr rank
  lset row 0 [format %.4f [lindex $row 0]]
  puts $out [join [linsert $row 0 $rank] \t]
}
close $out

# Report the worst paths in the layout of sign-off's path report, to read
# the two side by side
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 > [file join $out_dir ${mode}_${corner}_$check.rpt]

flow_note [format "correlate: %s %s worst %s slack %.4f ns, %d endpoints in %s" \
  $mode $corner $check [worst_slack -$side] $rank $path]
exit 0
