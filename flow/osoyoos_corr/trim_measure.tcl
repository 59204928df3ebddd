# Clock taps on flat timing of the routed chip

# The chip's settings call this on loading, which the timer alone lacks
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file join [file dirname [file normalize [info script]]] setup.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "trim: ERROR: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need {path what} {
  if {![file readable $path]} {
    puts "trim: ERROR: $what is missing: $path"
    exit 1
  }
  return [file normalize $path]
}

proc fail {message} {
  puts "trim: ERROR: $message"
  exit 1
}

set mode [setting TRIM_MODE]
set corner [setting TRIM_CORNER]
set out_dir [setting TRIM_OUT]
set lanes [setting TRIM_LANES]
file mkdir $out_dir

# Read the corner's views and link the chip with the lane below each lane
foreach kind {CELLS RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist PADS} {
  read_liberty [need [setting VIEW_${kind}_$corner] "Liberty of corner $corner"]
}
read_verilog [need [setting TRIM_LANE_NETLIST] "lane netlist"]
read_verilog [need [setting TRIM_CHIP_NETLIST] "chip netlist"]
link_design osoyoos_corr
read_spef [need [setting TRIM_CHIP_SPEF] "chip parasitics"]
foreach lane $lanes {
  if {[llength [get_cells -quiet $lane]] != 1} {
    fail "lane instance $lane is not in the chip netlist"
  }
  read_spef -path $lane [need [setting TRIM_LANE_SPEF] "lane parasitics"]
}

# Time the mode as flat timing does
source [need [setting TRIM_SDC] "constraints of mode $mode"]
if {$mode eq "bist"} {
  foreach lane $lanes {
    set_case_analysis 1 [get_pins "$lane/u_bist_collar.enable_q\$_DFF_*/Q"]
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
puts "trim: $mode $corner: read the chip, the lanes and their parasitics"

# Clock pins behind the clock muxes, through the buffers and gates of the
# trees behind them, each with its mux
set behind {}
set clock_muxes [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *clock_mux*]
foreach mux $clock_muxes {
  set queue [get_pins -of_objects $mux -filter "direction == output"]
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      switch -glob [get_property $cell ref_name] {
        sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"] }
        sg13g2_*lgcp_* {
          if {[get_property $load lib_pin_name] eq "CLK"} {
            lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
          }
        }
        default { dict set behind [get_full_name $load] [get_full_name $mux] }
      }
    }
  }
}
if {[llength $clock_muxes] == 0 || [dict size $behind] == 0} {
  fail "no clock pin behind a clock mux"
}

# Register clock pins by group, and the memories' clock pins
set groups {}
set memory_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    if {[get_property $pin lib_pin_name] eq "A_CLK"} {
      lappend memory_pins $pin
    }
    continue
  }
  set group top
  if {[dict exists $behind $name]} {
    set group behind_mux
  }
  foreach lane $lanes {
    if {[string match "$lane/*" $name]} {
      set group $lane
    }
  }
  dict lappend groups $group $pin
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "[get_full_name $pin] has no arrival"
  }
  return $value
}

# Median as flat timing takes it
proc median {pins} {
  set values [lsort -real [lmap pin $pins {arrival $pin}]]
  return [lindex $values [expr {int(0.5 * ([llength $values] - 1) + 0.5)}]]
}

# The lanes' taps: the pair buffers and the lane taps, with the buffers and
# delay cells of the pairs' chains. In function at the slow corner they are
# sized one at a time, in rounds, to bring the five register medians closest
# together; the other sessions and the trim take the same sizes, so that the
# memories and the clock muxes are measured on them. The top's tap stays as
# built: sized down to buf_4, it delayed the top's registers more at the slow
# corner than at the fast one and left the top memories' fast leads 0.03 ns
# under their share
# A cell may be resized only if each of its nets joins it to one other
# cell: the trim routes a resized cell's nets again, and rerouting a shared
# distribution net (the entry, the root, a pair or the memory feed) moved
# every arrival behind it, the top memories' by 0.14 ns. Nor is a cell
# resized that a feed drives (the memories' and the clock muxes' feeds,
# clock_*feed*): its input net is the feed's long wire
proc local_cell {cell} {
  set name [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    set others {}
    foreach other [get_pins -quiet -of_objects $net] {
      set owner [get_full_name [get_cells -of_objects $other]]
      if {$owner ne $name && $owner ni $others} {
        lappend others $owner
      }
    }
    if {[llength $others] > 1} {
      return 0
    }
    foreach owner $others {
      if {[string match clock_*feed* $owner]} {
        return 0
      }
    }
  }
  return 1
}

proc chain_driver {cell} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]] \
    -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_cells -of_objects [lindex $drivers 0]]
}
proc level_choices {} {
  set choices {}
  foreach {name sizes} [list clock_pair_01 $::clock(tap_trim_cells) clock_pair_23 $::clock(tap_trim_cells)] {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ni $sizes} {
      fail "level tap $name is not a cell of $sizes"
    }
    if {[local_cell $cell]} {
      lappend choices [list $name $sizes]
    }
    # The chain that the clock stage named after the tap
    set link $cell
    while {1} {
      set link [chain_driver $link]
      if {$link eq "" || ![string match "${name}_r*" [get_full_name $link]]} {
        break
      }
      set size [get_property $link ref_name]
      if {![local_cell $link]} {
        continue
      }
      if {$size in $::clock(delay_trim_cells)} {
        lappend choices [list [get_full_name $link] $::clock(delay_trim_cells)]
      } elseif {$size in $::clock(delay_cell_trim_cells)} {
        lappend choices [list [get_full_name $link] $::clock(delay_cell_trim_cells)]
      }
    }
  }
  foreach lane $::lanes {
    set name clock_tap_[string map {. _} $lane]
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ni $::clock(lane_tap_trim_cells)} {
      fail "lane tap $name is not a cell of $::clock(lane_tap_trim_cells)"
    }
    if {[local_cell $cell]} {
      lappend choices [list $name $::clock(lane_tap_trim_cells)]
    }
  }
  if {[llength $choices] == 0} {
    fail "no cell of the lanes' taps may be resized"
  }
  return $choices
}
proc level_spread {} {
  set medians [lmap level [concat top $::lanes] {median [dict get $::groups $level]}]
  return [expr {[tcl::mathfunc::max {*}$medians] - [tcl::mathfunc::min {*}$medians]}]
}
proc set_size {name size} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
}
set level_file [file join [file dirname $out_dir] func_slow levels.tsv]
# Size the choices one at a time, in rounds, each to its size that lowers
# the objective most, and give the objective's last value
proc descend {choices objective} {
  set value [{*}$objective]
  for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    foreach choice $choices {
      lassign $choice name sizes
      set start [get_property [get_cells $name] ref_name]
      set best $start
      foreach size $sizes {
        if {$size eq $start} continue
        set_size $name $size
        set trial [{*}$objective]
        if {$trial < $value - 0.001} {
          set value $trial
          set best $size
        }
      }
      set_size $name $best
      if {$best ne $start} {
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $value
}

# The express gates' registers, found through the buffers and delay cells
# behind each gate, and the local cells of the chain ahead of it
proc gate_sinks {gate} {
  set sinks {}
  set queue [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      switch -glob [get_property $cell ref_name] {
        sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"] }
        default { lappend sinks $load }
      }
    }
  }
  return $sinks
}
proc gate_choices {gate} {
  set choices {}
  set name [get_full_name $gate]
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  while {1} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set link [get_cells -of_objects [lindex $drivers 0]]
    if {![string match "${name}_balance_r*" [get_full_name $link]]} {
      break
    }
    set size [get_property $link ref_name]
    if {[local_cell $link]} {
      if {$size in $::clock(delay_trim_cells)} {
        lappend choices [list [get_full_name $link] $::clock(delay_trim_cells)]
      } elseif {$size in $::clock(delay_cell_trim_cells)} {
        lappend choices [list [get_full_name $link] $::clock(delay_cell_trim_cells)]
      }
    }
    set pin [get_pins -of_objects $link -filter "direction == input"]
  }
  return $choices
}
proc gate_error {sinks} {
  return [expr {abs([median $sinks] - [median [dict get $::groups top]])}]
}

if {$mode eq "func" && $corner eq "slow"} {
  set choices [level_choices]
  set before [level_spread]
  set spread [descend $choices level_spread]
  puts [format "trim: %s %s: lanes' taps: register medians %.3f ns apart, were %.3f" $mode $corner $spread $before]

  # Bring the registers behind each express gate to the top's median: their
  # chains hold delay cells, whose estimate missed by up to 0.25 ns
  foreach pattern $::cts(express_gates) {
    foreach gate [get_cells -quiet $pattern] {
      set gate_choices [gate_choices $gate]
      set sinks [gate_sinks $gate]
      if {[llength $sinks] == 0} {
        fail "express gate [get_full_name $gate] has no register behind it"
      }
      if {[llength $gate_choices] == 0} {
        puts [format "trim: %s %s: %s: registers %+.3f ns from the top's median, no chain to trim" $mode $corner \
          [get_full_name $gate] [expr {[median $sinks] - [median [dict get $groups top]]}]]
        continue
      }
      set before [expr {[median $sinks] - [median [dict get $groups top]]}]
      descend $gate_choices [list gate_error $sinks]
      puts [format "trim: %s %s: %s: registers %+.3f ns from the top's median, were %+.3f" $mode $corner \
        [get_full_name $gate] [expr {[median $sinks] - [median [dict get $groups top]]}] $before]
      lappend choices {*}$gate_choices
    }
  }

  set out [open $level_file w]
  puts $out "cell\tsize"
  foreach choice $choices {
    set name [lindex $choice 0]
    puts $out "$name\t[get_property [get_cells $name] ref_name]"
  }
  close $out
} else {
  if {![file readable $level_file]} {
    fail "the lanes' taps and express gates of the func slow session are missing: $level_file"
  }
  set in [open $level_file]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name size
    set_size $name $size
  }
  close $in
  puts "trim: $mode $corner: lanes' taps and express gates as the func slow session chose them"
}

# Write the medians and the memories' clock arrivals
set references [open [file join $out_dir references.tsv] w]
puts $references "kind\tname\tvalue_ns\tcount"
dict for {group pins} $groups {
  puts $references [format "median\t%s\t%.6f\t%d" $group [median $pins] [llength $pins]]
}
foreach pin $memory_pins {
  puts $references [format "memory\t%s\t%.6f\t1" [get_full_name [get_cells -of_objects $pin]] [arrival $pin]]
}
close $references
set levels [concat top $lanes]
set target 0.0
foreach level $levels {
  if {![dict exists $groups $level]} {
    fail "no register of $level"
  }
  set target [expr {$target + [median [dict get $groups $level]] / [llength $levels]}]
}
puts [format "trim: %s %s: target %.3f ns, the mean of the register medians of %s" $mode $corner $target $levels]

# A tap and the buffers of its delay chain that may be sized, from the tap
# back, as the clock stage trims them
proc driver_cell {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_cells -of_objects [lindex $drivers 0]]
}

proc trim_cells {pin tap_sizes {delay_cells 0} {depth_limit {}}} {
  if {$depth_limit eq {}} {
    set depth_limit $::clock(trim_depth)
  }
  set tap [driver_cell $pin]
  if {$tap eq "" || [get_property $tap ref_name] ni $tap_sizes} {
    fail "[get_full_name $pin] is not driven by a tap of $tap_sizes"
  }
  set choices {}
  if {[local_cell $tap]} {
    lappend choices [list $tap $tap_sizes]
  }
  set cell $tap
  for {set depth 0} {$depth < $depth_limit} {incr depth} {
    set cell [driver_cell [get_pins -of_objects $cell -filter "direction == input"]]
    if {$cell eq "" || [get_property $cell ref_name] ni $::clock(delay_trim_cells) || ![local_cell $cell]} {
      break
    }
    lappend choices [list $cell $::clock(delay_trim_cells)]
  }
  # With delay_cells, each delay cell of the tap's chain (the cells that
  # the clock stage named after the tap) may take another delay cell's size
  if {$delay_cells} {
    set cell $tap
    set prefix "[get_full_name $tap]_r"
    while {1} {
      set cell [driver_cell [get_pins -of_objects $cell -filter "direction == input"]]
      if {$cell eq "" || ![string match "$prefix*" [get_full_name $cell]]} {
        break
      }
      if {[get_property $cell ref_name] in $::clock(delay_cell_trim_cells) && [local_cell $cell]} {
        lappend choices [list $cell $::clock(delay_cell_trim_cells)]
      }
    }
  }
  if {[llength $choices] == 0} {
    error "no cell ahead of [get_full_name $pin] may be resized"
  }
  return $choices
}

proc combinations {choices} {
  set combos {{}}
  foreach choice $choices {
    lassign $choice cell sizes
    set next {}
    foreach combo $combos {
      foreach size $sizes {
        lappend next [concat $combo [list [list [get_full_name $cell] $size]]]
      }
    }
    set combos $next
  }
  return $combos
}

proc apply_combo {combo} {
  foreach pick $combo {
    lassign $pick cell size
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$size] 0]
  }
}

proc current_combo {choices} {
  return [lmap choice $choices {list [get_full_name [lindex $choice 0]] [get_property [lindex $choice 0] ref_name]}]
}

proc drive {combo} {
  set sum 0
  foreach pick $combo {
    if {[regexp {_(\d+)$} [lindex $pick 1] -> strength]} {
      incr sum $strength
    }
  }
  return $sum
}

# Every size of the top memories' taps, as each memory's clock arrival
set candidates [open [file join $out_dir candidates.tsv] w]
puts $candidates "item\tcombination\tvalue_ns"
set top_memories 0
foreach pin $memory_pins {
  set memory [get_full_name [get_cells -of_objects $pin]]
  if {[string first / $memory] >= 0} {
    continue
  }
  incr top_memories
  if {[catch {trim_cells $pin $::clock(memory_tap_trim_cells) 0 $::clock(memory_trim_depth)} choices]} {
    fail $choices
  }
  set start [current_combo $choices]
  puts $candidates [format "%s\tstart %s\t%.6f" $memory [join $start { }] [arrival $pin]]
  foreach combo [combinations $choices] {
    apply_combo $combo
    puts $candidates [format "%s\t%s\t%.6f" $memory [join $combo { }] [arrival $pin]]
  }
  apply_combo $start
}
puts "trim: $mode $corner: every size of $top_memories top memories' taps measured"

# In scan shift, bring the registers behind each clock mux to the target
# by their own median, one mux's tap and chain after the other, and keep
# the smallest cells within the trim's resolution of the best, which cost
# the least clock power. One median over both muxes' registers does not
# move while the two domains stand apart, so each domain is taken alone
if {$mode eq "shift"} {
  set choices_out [open [file join $out_dir choices.tsv] w]
  puts $choices_out "item\tcombination\tbefore_ns\tafter_ns"
  set mux_trims {}
  foreach mux $clock_muxes {
    set mux_name [get_full_name $mux]
    set group [lmap pin [dict get $groups behind_mux] {
      if {[dict get $behind [get_full_name $pin]] ne $mux_name} continue
      set pin
    }]
    if {[llength $group] == 0} {
      fail "no register behind $mux_name"
    }
    # A mux whose tap hangs on its feed alone, with no delay cell between,
    # has nothing to resize: its domain is measured and kept as built, and
    # the other mux brings the joint median to the target
    set test_input [get_pins $mux_name/A1]
    if {[catch {trim_cells $test_input $::clock(mux_tap_trim_cells) 1} choices]} {
      if {![string match "no cell ahead of *" $choices]} {
        fail $choices
      }
      puts "trim: $mode $corner: $mux_name: $choices, its domain is kept as built"
      set choices {}
    }
    set start [current_combo $choices]
    set before [expr {[median $group] - $target}]
    set tried {}
    foreach combo [concat [list $start] [combinations $choices]] {
      apply_combo $combo
      lappend tried [list $combo [expr {[median $group] - $target}]]
    }
    set least [tcl::mathfunc::min {*}[lmap entry $tried {expr {abs([lindex $entry 1])}}]]
    set best ""
    foreach entry $tried {
      lassign $entry combo offset
      if {abs($offset) > $least + $::clock(trim_resolution)} {
        continue
      }
      if {$best eq "" || [drive $combo] < [drive [lindex $best 0]]} {
        set best $entry
      }
    }
    apply_combo [lindex $best 0]
    dict set mux_trims $mux_name [list $group $choices [lindex $best 0] $before [lindex $best 1]]
    puts [format "trim: %s %s: %s: %s, median of its %d registers %+.3f ns from the target, was %+.3f" $mode $corner \
      $mux_name [join [lmap pick [lindex $best 0] {lindex $pick 1}] { }] [llength $group] [lindex $best 1] $before]
  }

  # Then bring the median of all the registers behind the muxes nearest the
  # target, one mux after the other, with each mux's own median held within
  # the tolerance: flat timing judges them as one group, whose median falls
  # where the two domains meet
  set all [dict get $groups behind_mux]
  dict for {mux_name trim} $mux_trims {
    lassign $trim group choices chosen before own
    set tried {}
    foreach combo [concat [list $chosen] [combinations $choices]] {
      apply_combo $combo
      set offset [expr {[median $group] - $target}]
      if {abs($offset) <= $::clock(lead_tolerance)} {
        lappend tried [list $combo $offset [expr {abs([median $all] - $target)}]]
      }
    }
    set best [list $chosen $own [expr {abs([median $all] - $target)}]]
    if {[llength $tried] > 0} {
      set least [tcl::mathfunc::min {*}[lmap entry $tried {lindex $entry 2}]]
      set best [lindex $tried 0]
      if {[lindex $best 2] > $least + 0.001} {
        set best [lindex [lsort -real -index 2 $tried] 0]
      }
    }
    apply_combo [lindex $best 0]
    dict set mux_trims $mux_name [list $group $choices [lindex $best 0] $before [lindex $best 1]]
  }
  dict for {mux_name trim} $mux_trims {
    lassign $trim group choices chosen before own
    puts $choices_out [format "%s\t%s\t%.6f\t%.6f" $mux_name [join $chosen { }] $before $own]
    puts [format "trim: %s %s: %s: %s, median of its registers %+.3f ns from the target" $mode $corner \
      $mux_name [join [lmap pick $chosen {lindex $pick 1}] { }] $own]
  }
  close $choices_out
  puts [format "trim: %s %s: registers behind the clock muxes, median %+.3f ns from the target" $mode $corner \
    [expr {[median $all] - $target}]]
}
close $candidates
puts "trim: $mode $corner: figures in $out_dir"
exit 0
