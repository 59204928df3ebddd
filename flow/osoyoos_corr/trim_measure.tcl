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
        sg13g2_buf_* - sg13g2_inv_* { lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"] }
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

proc trim_cells {pin tap_sizes} {
  set tap [driver_cell $pin]
  if {$tap eq "" || [get_property $tap ref_name] ni $tap_sizes} {
    fail "[get_full_name $pin] is not driven by a tap of $tap_sizes"
  }
  set choices [list [list $tap $tap_sizes]]
  set cell $tap
  for {set depth 0} {$depth < $::clock(trim_depth)} {incr depth} {
    set cell [driver_cell [get_pins -of_objects $cell -filter "direction == input"]]
    if {$cell eq "" || [get_property $cell ref_name] ni $::clock(delay_trim_cells)} {
      break
    }
    lappend choices [list $cell $::clock(delay_trim_cells)]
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
  set choices [trim_cells $pin $::clock(memory_tap_trim_cells)]
  set start [current_combo $choices]
  puts $candidates [format "%s\tstart %s\t%.6f" $memory [join $start { }] [arrival $pin]]
  foreach combo [combinations $choices] {
    apply_combo $combo
    puts $candidates [format "%s\t%s\t%.6f" $memory [join $combo { }] [arrival $pin]]
  }
  apply_combo $start
}
puts "trim: $mode $corner: every size of $top_memories top memories' taps measured"

# In scan shift, bring the registers behind the clock muxes to the target,
# one mux's tap after the other, and keep the smallest cells within the
# trim's resolution of the best, which cost the least clock power
if {$mode eq "shift"} {
  set choices_out [open [file join $out_dir choices.tsv] w]
  puts $choices_out "item\tcombination\tbefore_ns\tafter_ns"
  set group [dict get $groups behind_mux]
  foreach mux $clock_muxes {
    set test_input [get_pins [get_full_name $mux]/A1]
    set choices [trim_cells $test_input $::clock(tap_trim_cells)]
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
    puts $choices_out [format "%s\t%s\t%.6f\t%.6f" [get_full_name $mux] [join [lindex $best 0] { }] $before [lindex $best 1]]
    puts [format "trim: %s %s: %s: %s, median %+.3f ns from the target, was %+.3f" $mode $corner \
      [get_full_name $mux] [join [lmap pick [lindex $best 0] {lindex $pick 1}] { }] [lindex $best 1] $before]
  }
  close $choices_out
}
close $candidates
puts "trim: $mode $corner: figures in $out_dir"
exit 0
