# The lanes' tracking reset, fed by a tree of its own on the routed chip
#
# TEST_MODE bypasses the tracking reset's synchronizer (rtl/reset_sync.sv):
# while the register file's TRACK_RESET holds the lanes, raising TEST_MODE
# releases all four lanes through the mux u_core.u_track_reset_sync.u_bypass,
# and the specification (Test, "TEST_MODE and the resets") asks that they
# leave reset on one clock edge. No mode times that path, since every mode
# holds TEST_MODE by case analysis, and the repair on the placement strings
# the four lanes' reset pins along one chain of buffers from lane 3 down to
# lane 0, through the top registers beside it. On the candidate layout of
# release 1.2 the chain took 1.7 ns (lane 3) to 3.1 ns (lane 0) from the mux
# at the slow corner, and lane 0 left reset a clock edge after the others
# (runs/test_release.rst).
#
# The lanes take the release through their own bypass (test_mode and rst_n
# into u_reset_sync.u_bypass), so both lane pins count: TEST_MODE reached the
# lanes' test_mode pins along a second chain, through the top's reset and
# clock muxes, 1.9 to 2.4 ns from the pad.
#
# This step gives each of the two lane pins a feed of its own: a buffer beside
# the tracking reset's bypass drives a trunk to a buffer in the west channel at
# the middle of the lane pins, which drives the four pins and their antenna
# diodes. The TEST_MODE feed also drives the select of the tracking reset's
# bypass, from a buffer of its own beside the root, so that the top's release
# starts as early, and a buffer at the pad takes the pad's long net. The old chains
# keep their other loads; a buffer of them that then drives nothing is
# removed. Only the changed nets are routed again.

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
proc build_reset_feed {bottom top report} {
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
      foreach other [$net getITerms] {
        if {[string match "[$lane getName]_diode*" [[$other getInst] getName]]} {
          lappend pins $other
        }
      }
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

  global_route -start_incremental

  set values {}
  set new_insts {}
  set all_touched {}
  foreach plan $plans {
    lassign $plan name source pins moved touched chains xs ys root_cell branch_cell driver source_cell

    # A buffer at the source pin takes every load of the source net, where
    # the source is a pad whose output would otherwise drive the long net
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
      lappend all_touched $source $buffered
      set source $buffered
    }

    # The two buffers and their nets
    set trunk [odb::dbNet_create $block ${name}_trunk]
    set feed [odb::dbNet_create $block ${name}_lanes]
    set root [place_buffer $root_cell ${name}_root $source $trunk [um $ax] [um $ay]]
    set x [expr {[tcl::mathfunc::min {*}$xs] - $::reset_feed(channel_offset) * $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set branch [place_buffer $branch_cell ${name}_branch $trunk $feed [um $x] [um $y]]
    lappend new_insts $root $branch
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $feed
    }
    # The pins that move join a short net of their own beside the root, so
    # that the trunk's load does not slow them
    if {[llength $moved] > 0} {
      set local [odb::dbNet_create $block ${name}_select_net]
      lappend new_insts [place_buffer $::reset_feed(local_cell) ${name}_select $source $local [um $ax] [um $ay]]
      lappend all_touched $local
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $local
      }
    }

    # Remove the old chains' buffers that now drive nothing, with a diode
    # left alone on their nets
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
          set inst [$iterm getInst]
          if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
          }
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
      } elseif {[lsearch -exact $all_touched $net] < 0} {
        lappend all_touched $net
      }
    }
    lappend all_touched $trunk $feed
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

  # Route the changed nets again, from new guides
  foreach net $all_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $::route(end_iteration) -output_drc [file join [file dirname $report] reset_feed_drc.rpt]

  lappend values nets_rerouted [llength $all_touched]
  write_report $report "lanes' tracking reset feeds" $values
  flow_note "built [llength $plans] feeds to the lanes' reset pins and rerouted [llength $all_touched] nets"
}
