# The lanes' tracking reset, fed by trees of their own
#
# TEST_MODE bypasses the tracking reset's synchronizer (rtl/reset_sync.sv):
# while the register file's TRACK_RESET holds the lanes, raising TEST_MODE
# releases all four lanes through the mux u_core.u_track_reset_sync.u_bypass,
# and the specification (Test, "TEST_MODE and the resets") asks that they
# leave reset on one clock edge. Every mode holds TEST_MODE by case analysis,
# so the repair on the placement strings the four lanes' rst_n pins along one
# chain of buffers through the top registers beside it, and their test_mode
# pins along a second chain through the top's reset and clock muxes
# (runs/test_release.rst).
#
# The clock stage gives each of the two lane pins a feed of its own: a
# buffer beside the tracking reset's bypass drives a trunk to a buffer in the
# west channel at the middle of the four lane pins. The TEST_MODE feed also
# drives the bypass's select, from a buffer of its own beside the root, and a
# buffer at the pad takes the pad's long net. The old chains keep their other
# loads; a buffer of them that then drives nothing is removed. From then on
# the flow times the release (release_constraints), so that repair keeps
# the feeds within the time that the lanes leave for them.

proc reset_feed_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# The chain of buffers and inverters from the source net to a net, with the
# number of inverters, or an empty list where another cell lies between them
proc reset_feed_chain {source net} {
  set chain {}
  set inverters 0
  while {$net ne $source} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $chain] > 40} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inverters
    } elseif {![string match sg13g2_buf_* $master]} {
      return {}
    }
    lappend chain [$driver getName]
    set net [reset_feed_net_of $driver A]
  }
  return [list $chain $inverters]
}

# Loads of a net other than antenna diodes
proc reset_feed_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return $loads
}

proc reset_feed_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "$name is not in the chip"
  }
  return $inst
}

# Build every feed that ::reset_feed(feeds) names, each a list of
#   name, source instance and pin, lane pin, pins to move onto a buffer of
#   their own beside the root (instance and pin), root cell, branch cell, and
#   the cell of a buffer at the source pin, or none
proc build_reset_feed {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set anchor [reset_feed_inst $::reset_feed(anchor)]
  lassign [inst_center $anchor] ax ay
  set lanes [insts_of_master corr_lane]
  if {[llength $lanes] != 4} {
    flow_fail "found [llength $lanes] lanes, expected 4"
  }

  # Check every chain before any edit
  set plans {}
  foreach feed $::reset_feed(feeds) {
    lassign $feed name source_inst source_pin lane_pin trunk_pins root_cell branch_cell source_cell
    set source [reset_feed_net_of [reset_feed_inst $source_inst] $source_pin]
    set pins {}
    set touched [list $source]
    set chains {}
    set ys {}
    set xs {}
    foreach lane $lanes {
      set iterm [$lane findITerm $lane_pin]
      set net [$iterm getNet]
      set found [reset_feed_chain $source $net]
      if {$found eq {} && $net ne $source} {
        flow_fail "[$lane getName]/$lane_pin is not fed from $source_inst/$source_pin through buffers and inverters"
      }
      lassign $found chain inverters
      if {$inverters % 2} {
        flow_fail "[$lane getName]/$lane_pin takes $source_inst/$source_pin inverted"
      }
      lappend chains "[$lane getName] [llength $chain]"
      lappend pins $iterm
      if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
      lassign [iterm_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set moved {}
    foreach {inst pin} $trunk_pins {
      set iterm [[reset_feed_inst $inst] findITerm $pin]
      set net [$iterm getNet]
      set found [reset_feed_chain $source $net]
      if {$found eq {} && $net ne $source} {
        flow_fail "$inst/$pin is not fed from $source_inst/$source_pin through buffers and inverters"
      }
      if {[lindex $found 1] % 2} {
        flow_fail "$inst/$pin takes $source_inst/$source_pin inverted"
      }
      lappend moved $iterm
      if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
    lappend plans [list $name $source $pins $moved $touched $chains $xs $ys $root_cell $branch_cell \
      [[reset_feed_inst $source_inst] findITerm $source_pin] $source_cell]
  }

  set values {}
  set new_insts {}
  foreach plan $plans {
    lassign $plan name source pins moved touched chains xs ys root_cell branch_cell driver source_cell

    # Where the source is a pad, give its pin two buffers: one takes the
    # net's other loads, which spread over the chip, and one drives a net of
    # its own to the root, so that the feed does not wait for the long net
    set feed_source $source
    if {$source_cell ne ""} {
      set buffered [odb::dbNet_create $block ${name}_source]
      foreach iterm [$source getITerms] {
        if {$iterm ne $driver} {
          $iterm disconnect
          $iterm connect $buffered
        }
      }
      lassign [iterm_center $driver] sx sy
      lappend new_insts [place_buffer $source_cell ${name}_source_buffer $source $buffered [um $sx] [um $sy]]
      set feed_source [odb::dbNet_create $block ${name}_lead_net]
      lappend new_insts [place_buffer $source_cell ${name}_lead $source $feed_source [um $sx] [um $sy]]
      set source $buffered
    }

    # Place the root and branch buffers and join the lane pins to the branch
    set trunk [odb::dbNet_create $block ${name}_trunk]
    set feed [odb::dbNet_create $block ${name}_lanes]
    set root [place_buffer $root_cell ${name}_root $feed_source $trunk [um $ax] [um $ay]]
    set x [expr {[tcl::mathfunc::min {*}$xs] - $::reset_feed(channel_offset) * $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set branch [place_buffer $branch_cell ${name}_branch $trunk $feed [um $x] [um $y]]
    lappend new_insts $root $branch
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $feed
    }
    set long [list $trunk $feed]
    if {$feed_source ne $source} {
      lappend long $feed_source
    }
    set_net_routing -layers $::reset_feed(layers) [lmap net $long {$net getName}]

    # Move the other pins onto a short net of their own beside the root, so
    # that the trunk's load does not slow them
    if {[llength $moved] > 0} {
      set local [odb::dbNet_create $block ${name}_select_net]
      lappend new_insts [place_buffer $::reset_feed(local_cell) ${name}_select $feed_source $local [um $ax] [um $ay]]
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $local
      }
    }

    # Remove the old chains' buffers that now drive nothing
    set removed {}
    set sweeping 1
    while {$sweeping} {
      set sweeping 0
      foreach net $touched {
        if {$net eq $source || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] == 0
            || [reset_feed_loads $net] > 0} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            flow_fail "[$inst getName] drives nothing once the lane pins moved, and is neither buffer nor inverter"
          }
          set input [reset_feed_net_of $inst A]
          lappend removed [$inst getName]
          odb::dbInst_destroy $inst
          if {[lsearch -exact $touched $input] < 0} {
            lappend touched $input
          }
          set sweeping 1
        }
      }
    }
    foreach net $touched {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    lappend values ${name}_chains_before [join $chains ", "] \
      ${name}_pins_moved [expr {[llength $pins] + [llength $moved]}] \
      ${name}_cells_removed [llength $removed] \
      ${name}_removed [join $removed " "]
  }

  # Legalize the new buffers with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_insts {
    lassign [inst_center $inst] x y
    lappend values [$inst getName] "[[$inst getMaster] getName] at [format %.1f [um $x]] [format %.1f [um $y]] um"
  }
  write_report $report "lanes' tracking reset feeds" $values
  flow_note "built [llength $plans] feeds to the lanes' reset pins"
}

# Leaf loads of a net through buffers and inverters, each with the number
# of inverters ahead of it
proc reset_feed_leaves {net} {
  set leaves {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} {
        continue
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set out [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
        set next [[$inst findITerm $out] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted + ($out eq "Y")}]]
        }
        continue
      }
      lappend leaves [list $iterm $inverted]
    }
  }
  return $leaves
}

proc reset_feed_pin {iterm} {
  set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    flow_fail "the timer does not find pin $name"
  }
  return $pin
}

# Time TEST_MODE's release of the tracking reset to the lanes' rst_n and
# test_mode pins, on top of the functional constraints. TEST_MODE is freed,
# every other load of it keeps its functional value by case analysis on its
# own pin, and the paths from it through the tracking reset's bypass to the
# lanes' pins get an upper bound. The bound counts from the change of
# TEST_MODE at the falling edge of CORE_CLK: the lanes' registers take the
# next rising edge at the clock target, and the lane's own path from its pins
# to its latest register, which its timing view does not hold, comes after
# the lane pins. Returns the bound and the lane pins.
proc release_constraints {target} {
  set period [get_property [get_clocks core_clk] period]
  set bound [expr {0.5 * $period + $target - $::reset_feed(lane_release_path) - $::reset_feed(release_margin)}]
  set anchor_pin "$::reset_feed(anchor)/S"
  set lane_pins {}
  set held 0
  set ::release_held {}
  foreach leaf [reset_feed_leaves [core_net TEST_MODE]] {
    lassign $leaf iterm inverted
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[[$iterm getInst] getMaster] getName] eq "corr_lane"} {
      lappend lane_pins [reset_feed_pin $iterm]
    } elseif {$name ne $anchor_pin} {
      set_case_analysis [expr {$inverted % 2}] [reset_feed_pin $iterm]
      lappend ::release_held [reset_feed_pin $iterm]
      incr held
    }
  }
  foreach lane [insts_of_master corr_lane] {
    lappend lane_pins [reset_feed_pin [$lane findITerm rst_n]]
  }
  if {[llength $lane_pins] != 8} {
    flow_fail "the release reaches [llength $lane_pins] lane pins, not 8"
  }
  unset_case_analysis [get_ports TEST_MODE]
  set_max_delay $bound -ignore_clock_latency -from [get_ports TEST_MODE] -to $lane_pins
  flow_note [format "release of the tracking reset: TEST_MODE freed, %d other loads held, %.3f ns to 8 lane pins" \
    $held $bound]
  return [list $bound $lane_pins]
}

# Hold TEST_MODE at its functional value again, as the constraints do
proc release_constraints_off {} {
  foreach pin $::release_held {
    unset_case_analysis $pin
  }
  set ::release_held {}
  set_case_analysis 0 [get_ports TEST_MODE]
}

# Latest arrival of the release at the lane pins, and its least slack
proc report_release {label lane_pins} {
  set paths [find_timing_paths -from [get_ports TEST_MODE] -to $lane_pins -path_delay max \
    -group_path_count 100 -endpoint_path_count 1]
  set ends {}
  foreach path $paths {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  if {[dict size $ends] != 8} {
    flow_fail "$label: the release is timed to [dict size $ends] of the 8 lane pins"
  }
  set least 1e9
  set latest -1e9
  foreach path $paths {
    set least [expr {min($least, [get_property $path slack])}]
    set latest [expr {max($latest, [get_property [lindex [get_property $path points] end] arrival])}]
  }
  flow_note [format "%s: release at the lane pins by %.3f ns, least slack %.3f ns" $label $latest $least]
  set path [file join [level_dir osoyoos_corr] [string map {" " _} [lindex $label end]]_release.rpt]
  report_checks -from [get_ports TEST_MODE] -to $lane_pins -path_delay max -group_path_count 1 \
    -unique_paths_to_endpoint -format full -fields {slew cap fanout} -digits 3 > $path
  return [list $latest $least]
}
