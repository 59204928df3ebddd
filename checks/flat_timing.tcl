# Flat timing across the levels

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: ERROR: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need {path what} {
  if {![file readable $path]} {
    puts "flat: ERROR: $what is missing: $path"
    exit 1
  }
  return [file normalize $path]
}

proc fail {message} {
  puts "flat: ERROR: $message"
  exit 1
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out_dir [setting FLAT_OUT]
set sdc [need [setting FLAT_SDC] "constraints of mode $mode"]
set chip_netlist [need [setting FLAT_CHIP_NETLIST] "chip netlist"]
set chip_spef [need [setting FLAT_CHIP_SPEF] "chip parasitics"]
set lane_netlist [need [setting FLAT_LANE_NETLIST] "lane netlist"]
set lane_spef [need [setting FLAT_LANE_SPEF] "lane parasitics"]
set lanes [setting FLAT_LANES]
set memory_count [setting FLAT_MEMORY_COUNT]
file mkdir $out_dir

set figures [open [file join $out_dir figures.tsv] w]
proc emit {args} {
  puts $::figures [join $args \t]
  flush $::figures
}
proc ns {value} {
  return [format %.3f $value]
}

# Clock figures go to the summary unrounded, to the femtosecond
proc fine {value} {
  return [format %.6f $value]
}

emit run $mode $corner
foreach {kind path} [list sdc $sdc chip_netlist $chip_netlist chip_spef $chip_spef lane_netlist $lane_netlist lane_spef $lane_spef] {
  emit input $kind $path
}

# Read the corner's views, as flow/views.mk names them
# The lane is read as its netlist, so its Liberty view is never loaded.
set libraries {}
foreach kind {CELLS RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist PADS} {
  set name VIEW_${kind}_$corner
  if {![info exists ::env($name)]} {
    puts "flat: $name is not set"
    exit 1
  }
  lappend libraries $::env($name)
}
foreach library $libraries {
  read_liberty [need $library "Liberty of corner $corner"]
}
puts "flat: $mode $corner: read [llength $libraries] libraries"

# Link the chip with the lane netlist below each lane instance
read_verilog $lane_netlist
read_verilog $chip_netlist
link_design osoyoos_corr
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1} {
    fail "lane instance $lane is not in the chip netlist"
  }
  if {![get_property $cell is_hierarchical]} {
    fail "lane instance $lane did not link to the lane netlist"
  }
}

# Leave out only cells that have no timing
set physical {bondpad_* sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
set masters {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    dict incr masters [get_property $instance ref_name]
  }
}
dict for {master count} $masters {
  if {[get_lib_cells -quiet */$master] ne ""} {
    continue
  }
  set known 0
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      set known 1
    }
  }
  if {!$known} {
    fail "$count instances of $master have no Liberty view"
  }
  emit black_box $master $count
}

set memories [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
emit memories [llength $memories]
if {[llength $memories] != $memory_count} {
  fail "found [llength $memories] memories, expected $memory_count"
}

# Annotate the wires of each level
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

# Accept a driver whose net joins only a port, its pad cell and its bond
# pad, which abut and carry no routed wire
set joints 0
set open_outputs 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set net [get_nets -quiet $name]
  } else {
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
  if {$others == 0 && [llength $port] + [llength [get_ports -quiet [get_name $net]]] >= 1} {
    incr joints
  }
}
set unannotated [expr {$unannotated - $joints - $open_outputs}]
emit annotation $unannotated $partial
puts "flat: $mode $corner: $unannotated unannotated and $partial partially annotated drivers, besides $joints port-to-pad joints and $open_outputs open outputs"

# Record every transition limit that the constraints set
set ::slew_limits {}
rename set_max_transition flat_set_max_transition
proc set_max_transition {args} {
  lappend ::slew_limits $args
  uplevel 1 [list flat_set_max_transition {*}$args]
}

# Read the mode's constraints
source $sdc
rename set_max_transition {}
rename flat_set_max_transition set_max_transition

# Mirror the lane's own BIST constraints
# The lane holds its BIST enable register at 1 in BIST mode, and flat
# timing does the same in every lane so that both levels time alike.
if {$mode eq "bist"} {
  foreach lane $lanes {
    set enable [get_pins -quiet "$lane/u_bist_collar.enable_q\$_DFF_*/Q"]
    if {[llength $enable] != 1} {
      fail "found [llength $enable] BIST enable registers in $lane"
    }
    set_case_analysis 1 $enable
  }
}

# Time the built trees as sign-off does
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "flat: $mode $corner: constraints read, clocks [lmap clock [all_clocks] {get_property $clock full_name}]"

# Propagate every arrival before the paths are read
set slack_report [file join $out_dir slack.rpt]
report_worst_slack -max -digits 3 > $slack_report
report_worst_slack -min -digits 3 >> $slack_report

# Clock arrivals
# A path tag names the clock and the source edge, so the latency of a
# sink is its rising arrival less the time of that edge.
proc edge_time {clock edge} {
  set waveform [[get_clocks $clock] waveform]
  return [expr {($edge eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]) * 1e9}]
}

proc clock_arrivals {vertex transition} {
  set found {}
  set iterator [$vertex path_iterator $transition max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    set tag [$path tag]
    if {![string match "*(clock *" $tag]} {
      continue
    }
    if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) \(clock} $tag -> clock edge]} {
      $iterator finish
      fail "cannot read path tag '$tag'"
    }
    set latency [expr {[$path arrival] * 1e9 - [edge_time $clock $edge]}]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $iterator finish
  return $found
}

# Clock pins behind the clock muxes, found through the buffers, delay cells and gates
# of the trees behind them. In scan shift these registers take CORE_CLK
# through the muxes' test inputs, and they form a group of their own.
set behind_mux {}
set queue [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *clock_mux*] \
  -filter "direction == output"]
set muxes [llength $queue]
while {[llength $queue] > 0} {
  set pin [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set through ""
    switch -glob [get_property $cell ref_name] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set through [get_pins -of_objects $cell -filter "direction == output"] }
      sg13g2_*lgcp_* {
        if {[get_property $load lib_pin_name] eq "CLK"} {
          set through [get_pins -of_objects $cell -filter "direction == output"]
        }
      }
      default { dict set behind_mux [get_property $load full_name] 1 }
    }
    lappend queue {*}$through
  }
}
puts "flat: $mode $corner: [dict size $behind_mux] clock pins behind $muxes clock muxes"

proc sink_group {name} {
  if {[dict exists $::behind_mux $name]} {
    return behind_mux
  }
  foreach lane $::lanes {
    if {[string match "$lane/*" $name]} {
      return $lane
    }
  }
  return top
}

set sinks {}
set sink_pins {}
set register_clocks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_property $pin full_name]
  set arrivals [clock_arrivals [lindex [$pin vertices] 0] rise]
  if {[dict size $arrivals] == 0} {
    lappend unclocked $name
    continue
  }
  dict set sink_pins $name 1
  set kind [expr {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] ? "memory" : "register"}]
  dict for {clock latency} $arrivals {
    dict lappend sinks $clock [list $latency $name $kind [sink_group $name]]
    dict set register_clocks [get_property [get_cells -of_objects $pin] full_name] $clock $latency
  }
}
emit unclocked [llength $unclocked]
foreach name $unclocked {
  emit unclocked_pin $name
}
puts "flat: $mode $corner: [llength [all_registers -clock_pins]] clock pins, [llength $unclocked] with no clock"

# Insertion and skew of each clock
proc quantile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1) + 0.5)}]]
}

proc median {values} {
  return [quantile $values 0.5]
}

set clock_order {}
foreach clock [all_clocks] {
  lappend clock_order [get_property $clock full_name]
}
foreach clock $clock_order {
  if {![dict exists $sinks $clock]} {
    fail "clock $clock reaches no clock pin"
  }
  set sorted [lsort -real -index 0 [dict get $sinks $clock]]
  lassign [lindex $sorted 0] least least_pin
  lassign [lindex $sorted end] largest largest_pin
  set source [get_property [get_property [get_clocks $clock] sources] full_name]
  emit insertion $clock $source [llength $sorted] [fine $least] $least_pin [fine $largest] $largest_pin
  emit skew $clock [fine [expr {$largest - $least}]]
  puts "flat: $mode $corner: $clock from $source, [llength $sorted] sinks, [ns $least] to [ns $largest] ns"

  # Break the spread down by level and kind
  set groups {}
  foreach sink $sorted {
    lassign $sink latency name kind group
    dict lappend groups "$group $kind" [list $latency $name]
  }
  foreach key [lsort [dict keys $groups]] {
    set members [dict get $groups $key]
    set values [lmap member $members {lindex $member 0}]
    lassign [lindex $members 0] low low_pin
    lassign [lindex $members end] high high_pin
    emit group $clock {*}$key [llength $members] [fine $low] [fine [quantile $values 0.1]] [fine [median $values]] \
      [fine [quantile $values 0.9]] [fine $high] $low_pin $high_pin
  }
}

# Trace the clock path of a sink back to its source
# Each step follows the transition through the arc's sense, and takes the
# input that brings the clock latest.
proc opposite {transition} {
  return [expr {$transition eq "rise" ? "fall" : "rise"}]
}

proc trace_clock {pin_name clock} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set transition rise
  set steps {}
  for {set count 0} {$count < 200} {incr count} {
    set found [clock_arrivals $vertex $transition]
    set pin [$vertex pin]
    set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    lappend steps [list [get_property $pin full_name] $cell $transition [dict get $found $clock]]
    set next ""
    set next_arrival -1e9
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {width period}} {
        continue
      }
      switch [$edge sense] {
        positive_unate { set candidates [list $transition] }
        negative_unate { set candidates [list [opposite $transition]] }
        default { set candidates {rise fall} }
      }
      foreach candidate $candidates {
        set arrivals [clock_arrivals [$edge from] $candidate]
        if {[dict exists $arrivals $clock] && [dict get $arrivals $clock] > $next_arrival} {
          set next [list [$edge from] $candidate]
          set next_arrival [dict get $arrivals $clock]
        }
      }
    }
    $edges finish
    if {$next eq ""} {
      return $steps
    }
    lassign $next vertex transition
  }
  fail "clock path of $pin_name is longer than 200 pins"
}

# Write every sink, and trace the least and largest of each group
set listing [open [file join $out_dir sinks.tsv] w]
set traces [open [file join $out_dir clock_paths.txt] w]
set entries {}
foreach clock $clock_order {
  set sorted [lsort -real -index 0 [dict get $sinks $clock]]
  set groups {}
  foreach sink $sorted {
    lassign $sink latency name kind group
    puts $listing [join [list $clock [ns $latency] $group $kind $name] \t]
    dict lappend groups "$group $kind" $sink
  }
  set traced [list "all sinks" [lindex $sorted 0] "all sinks" [lindex $sorted end]]
  foreach key [lsort [dict keys $groups]] {
    lappend traced $key [lindex [dict get $groups $key] 0] $key [lindex [dict get $groups $key] end]
  }
  foreach {key sink} $traced {
    lassign $sink latency pin_name kind group
    puts $traces "$clock, $key: [ns $latency] ns at $pin_name"
    set entered 0
    foreach step [lreverse [trace_clock $pin_name $clock]] {
      lassign $step name cell transition arrival
      puts $traces [format "  %8s %s  %-28s %s" [ns $arrival] [string map {rise ^ fall v} $transition] $cell $name]
      if {!$entered && $group ne "top" && [string match "$group/*" $name]} {
        set entered 1
        if {![dict exists $entries $pin_name]} {
          dict set entries $pin_name 1
          emit lane_entry $clock $group $kind $pin_name [ns $latency] $name [ns $arrival]
        }
      }
    }
    puts $traces ""
  }
}
close $traces
close $listing

# Memory clocks against the registers around each memory
proc neighbour_instances {pins direction} {
  if {$direction eq "in"} {
    set ends [get_fanin -to $pins -flat -startpoints_only]
  } else {
    set ends [get_fanout -from $pins -flat -endpoints_only]
  }
  set found {}
  foreach pin $ends {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend found [get_property $cell full_name]
    }
  }
  return [lsort -unique $found]
}

set memory_clocks {}
foreach memory $memories {
  set instance [get_property $memory full_name]
  set clock_pin [get_pins $instance/A_CLK]
  set arrivals [clock_arrivals [lindex [$clock_pin vertices] 0] rise]
  if {[dict size $arrivals] != 1} {
    fail "memory $instance has [dict size $arrivals] clocks at A_CLK"
  }
  lassign $arrivals clock arrival
  set functional {}
  set bist {}
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {A_CLK A_BIST_CLK}} {
      continue
    }
    if {[string match A_BIST_* $port]} {
      lappend bist $pin
    } else {
      lappend functional $pin
    }
  }
  set inputs [concat $functional $bist]
  set outputs [get_pins -of_objects $memory -filter "direction == output"]
  set values {}
  foreach neighbour [concat [neighbour_instances $inputs in] [neighbour_instances $outputs out]] {
    if {$neighbour ne $instance && [dict exists $register_clocks $neighbour $clock]} {
      lappend values [dict get $register_clocks $neighbour $clock]
    }
  }
  if {[llength $values] == 0} {
    fail "memory $instance has no clocked register around it"
  }
  set near [median $values]
  emit memory_clock $instance $clock [fine $arrival] [llength $values] [fine [tcl::mathfunc::min {*}$values]] [fine $near] \
    [fine [tcl::mathfunc::max {*}$values]] [fine [expr {$near - $arrival}]]
  dict set memory_clocks $instance [list $functional $bist $outputs]
}

# Setup and hold margins of the paths into and out of each memory
proc worst_through {pins side} {
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  return [list $worst $worst_pin]
}

set memory_report [file join $out_dir memory_paths.rpt]
close [open $memory_report w]
dict for {instance pins} $memory_clocks {
  lassign $pins functional bist outputs
  foreach {direction group} [list in $functional bist_in $bist out $outputs] {
    foreach side {max min} {
      lassign [worst_through $group $side] slack pin
      if {$slack eq ""} {
        emit memory_margin $instance $direction $side none - -
        continue
      }
      set ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        fail "no path through [get_property $pin full_name]"
      }
      set end [lindex $ends 0]
      emit memory_margin $instance $direction $side [ns [get_property $end slack]] \
        [get_property [get_property $end startpoint] full_name] [get_property [$end pin] full_name]
      if {$side eq "max"} {
        report_checks -path_delay max -through $pin -format full_clock_expanded -digits 3 >> $memory_report
      }
    }
  }
}
puts "flat: $mode $corner: margins of [llength $memories] memories in $memory_report"

# Clock slew on every pin of each tree
set clock_limit ""
foreach call $::slew_limits {
  emit slew_limit_call "[join [lrange $call 0 end-1] " "] on [llength [lindex $call end]] objects"
  set objects [lindex $call end]
  if {"-data_path" in $call && "-clock_path" ni $call} {
    continue
  }
  set value [lindex [lmap word [lrange $call 0 end-1] {expr {[string is double -strict $word] ? $word : [continue]}}] 0]
  if {$value ne "" && ($clock_limit eq "" || $value < $clock_limit)} {
    set clock_limit $value
  }
}
emit slew_limit [expr {$clock_limit eq "" ? "none" : $clock_limit}]

foreach clock $clock_order {
  set queue [lmap pin [get_property [get_clocks $clock] sources] {lindex [$pin vertices] 0}]
  set seen {}
  set largest -1.0
  set largest_pin ""
  set sink_largest -1.0
  set sink_pin ""
  set count 0
  while {[llength $queue] > 0} {
    set vertex [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set pin [$vertex pin]
    set name [get_property $pin full_name]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    incr count
    foreach transition {rise fall} {
      set slew [expr {[$vertex slew $transition max] * 1e9}]
      if {$slew > $largest} {
        set largest $slew
        set largest_pin $name
      }
      if {[dict exists $sink_pins $name] && $slew > $sink_largest} {
        set sink_largest $slew
        set sink_pin $name
      }
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set to [$edge to]
      if {[dict exists $seen [get_property [$to pin] full_name]]} {
        continue
      }
      foreach transition {rise fall} {
        if {[dict exists [clock_arrivals $to $transition] $clock]} {
          lappend queue $to
          break
        }
      }
    }
    $edges finish
  }
  emit clock_slew $clock $count [ns $largest] $largest_pin [ns $sink_largest] $sink_pin
  puts "flat: $mode $corner: $clock tree has $count pins, largest slew [ns $largest] ns at $largest_pin, [ns $sink_largest] ns at a clock pin"
}

# Worst slack of the flat design
# Count the misses first, since the count drops the path ends found before.
foreach side {max min} {
  set failing [sta::endpoint_violation_count $side]
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    fail "no constrained $side path"
  }
  set end [lindex $ends 0]
  set slack [ns [get_property $end slack]]
  emit worst $side $slack [$end check_role] $failing \
    [get_property [get_property $end startpoint] full_name] [get_property [$end pin] full_name]
  puts "flat: $mode $corner: worst $side slack $slack ns, $failing failing endpoints"
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3 >> $slack_report
}

emit end
close $figures
puts "flat: $mode $corner: figures in [file join $out_dir figures.tsv]"
exit 0
