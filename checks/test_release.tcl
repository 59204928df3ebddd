# TEST_MODE's release of the tracking reset, on flat timing of the layout
#
# While TRACK_RESET holds the lanes, the vector engine and the epoch timer,
# raising TEST_MODE bypasses the tracking reset's synchronizer and releases
# them all at once (doc/specification.rst, Test, "TEST_MODE and the
# resets"). Every mode holds TEST_MODE by case analysis, so no mode times
# that release. This session frees TEST_MODE and changes it within the
# tester's budget of the other test pins, a quarter to a half period after
# CORE_CLK rises: at the latest, the falling edge, where the chip bench
# changes it, for recovery before the next rising edge, and at the earliest
# for removal after the edge before. It times the paths through the tracking
# reset's bypass to every register's reset pin, with the mode's derates and
# uncertainty. Where every slack is positive, every such register leaves
# reset on the same edge.
#
# Exit 0 when every group passes, 2 when one fails, 1 when the session
# cannot judge.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "test-release: ERROR: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need {path what} {
  if {![file readable $path]} {
    puts "test-release: ERROR: $what is missing: $path"
    exit 1
  }
  return [file normalize $path]
}

proc fail {message} {
  puts "test-release: ERROR: $message"
  exit 1
}

set corner [setting TR_CORNER]
set out_dir [setting TR_OUT]
set sdc [need [setting TR_SDC] "constraints"]
set chip_netlist [need [setting TR_CHIP_NETLIST] "chip netlist"]
set chip_spef [need [setting TR_CHIP_SPEF] "chip parasitics"]
set lane_netlist [need [setting TR_LANE_NETLIST] "lane netlist"]
set lane_spef [need [setting TR_LANE_SPEF] "lane parasitics"]
set lanes [setting TR_LANES]
set bypass [setting TR_BYPASS]
set launch_ns [setting TR_LAUNCH_NS]
file mkdir $out_dir

# Read the corner's views
set libraries {}
foreach kind {CELLS RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist PADS} {
  lappend libraries [need [setting VIEW_${kind}_$corner] "Liberty of corner $corner"]
}
foreach library $libraries {
  read_liberty $library
}

# Link the chip with the lane netlist below each lane instance
read_verilog $lane_netlist
read_verilog $chip_netlist
link_design osoyoos_corr
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    fail "lane instance $lane is not linked to the lane netlist"
  }
}

# Annotate the wires of each level; a driver may go without only where its
# net joins a port, its pad cell and its bond pad, which abut
read_spef $chip_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
set annotation_report [file join $out_dir annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation_report
set annotation [read [set channel [open $annotation_report]]]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the parasitic annotation report"
}
set joints 0
set open_outputs 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  # A spare cell's open output has no net and no parasitics to annotate
  if {$net eq "NULL"} {
    incr open_outputs
    continue
  }
  if {[llength $net] != 1} {
    continue
  }
  # So has a driver left with no load, as a metal-only change leaves the
  # nets that it takes a spare's or a gate's last load from
  if {[llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet [get_name $net]]] == 0} {
    incr open_outputs
    continue
  }
  set others 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_IOPad* $ref] && ![string match bondpad_* $ref]} {
      incr others
    }
  }
  if {$others == 0} {
    incr joints
  }
}
set unannotated [expr {$unannotated - $joints - $open_outputs}]
if {$unannotated > 0 || $partial > 0} {
  fail "$unannotated drivers are not annotated and $partial partly, see $annotation_report"
}

# The mode's constraints, with TEST_MODE freed and changed at the falling
# edge of CORE_CLK, plus the given delay
source $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
unset_case_analysis [get_ports TEST_MODE]
set period [get_property [get_clocks core_clk] period]
set_input_delay -max $launch_ns -clock core_clk -clock_fall [get_ports TEST_MODE]
set_input_delay -min [expr {$launch_ns - 0.25 * $period}] -clock core_clk -clock_fall [get_ports TEST_MODE]
set through [get_pins -quiet $bypass]
if {[llength $through] != 1} {
  fail "the tracking reset's bypass output $bypass is not in the netlist"
}

# Worst recovery and removal slack at every reset pin behind the bypass
set table [open [file join $out_dir endpoints.tsv] w]
puts $table "group\tpin\tcheck\tarrival_ns\tslack_ns"
set groups [concat $lanes top]
foreach group $groups {
  dict set worst $group recovery ""
  dict set worst $group removal ""
  dict set count $group 0
}
foreach {delay check} {max recovery min removal} {
  set paths [find_timing_paths -from [get_ports TEST_MODE] -through $through -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin lib_pin_name] ne "RESET_B"} {
      continue
    }
    set group top
    foreach lane $lanes {
      if {[string match "$lane/*" $name]} {
        set group $lane
      }
    }
    set slack [get_property $path slack]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
      fail "no slack or arrival for $name ($check)"
    }
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f" $group $name $check $arrival $slack]
    if {$check eq "recovery"} {
      dict incr count $group
    }
    set old [dict get $worst $group $check]
    if {$old eq "" || $slack < [lindex $old 0]} {
      dict set worst $group $check [list $slack $name]
    }
  }
}
close $table

# Judge each group
set failed 0
set figures [open [file join $out_dir figures.tsv] w]
puts $figures "group\tregisters\trecovery_slack_ns\tremoval_slack_ns"
foreach group $groups {
  set registers [dict get $count $group]
  set recovery [dict get $worst $group recovery]
  set removal [dict get $worst $group removal]
  if {$registers == 0 || $recovery eq "" || $removal eq ""} {
    puts "test-release: $corner: FAIL $group: no reset pin behind $bypass was timed"
    set failed 1
    continue
  }
  puts $figures [format "%s\t%d\t%.3f\t%.3f" $group $registers [lindex $recovery 0] [lindex $removal 0]]
  set verdict PASS
  if {[lindex $recovery 0] < 0 || [lindex $removal 0] < 0} {
    set verdict FAIL
    set failed 1
  }
  puts [format "test-release: %s: %s %s: %d registers, recovery %.3f ns (%s), removal %.3f ns (%s)" \
    $corner $verdict $group $registers [lindex $recovery 0] [lindex $recovery 1] [lindex $removal 0] [lindex $removal 1]]
}
close $figures
exit [expr {$failed ? 2 : 0}]
