# Chip clock tree
#
# The core clock is split at one root point in the west channel, half way
# up the lane stack. From there two pair buffers, each half way between two
# lanes' clock pins, feed the four lane taps at equal depth and equal wire
# length, and a branch runs up the channel to the top's tree and the top
# memories. The test inputs of the clock muxes take taps at the clock's
# entry. Each level's share of the skew budget is in doc/specification.rst
# (Floorplan and clocking).

source [file join [file dirname [file normalize [info script]]] setup.tcl]

proc mux_key {mux} {
  return [string map {u_core. {} .u_cell {}} [$mux getName]]
}

# Clock gates fed by the tree below a net, not behind another gate
proc top_clock_gates {net} {
  set gates {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch -glob [[$inst getMaster] getName] {
        sg13g2_*lgcp_* { lappend gates $inst }
        sg13g2_buf_* { lappend queue [[$inst findITerm X] getNet] }
        sg13g2_inv_* { lappend queue [[$inst findITerm Y] getNet] }
      }
    }
  }
  return $gates
}

read_physical $::macros [list $::lane_lef]
read_timing_corners $::repair(corners) $::macros [list [file join $::lane_views corr_lane_%corner%.lib] \
  [file join $::bondpad_views bondpad_70x70_%corner%.lib]]
load_stage osoyoos_corr place
read_constraints osoyoos_corr $::sdc
set_wire_values
set_dont_use $::dont_use
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)

set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set plan [read_report [file join $::build_dir osoyoos_corr plan.rpt]]
set dbu [$block getDbUnitsPerMicron]

# Split the core clock into the lanes, the memories, the test inputs of the
# clock muxes and the top's own sinks
set root_net [core_net CORE_CLK]
set top_net [odb::dbNet_create $block core_clk_top]
set memory_nets {}
set lanes {}
set muxes {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "corr_lane"} {
    lappend lanes $inst
    continue
  }
  $iterm disconnect
  if {[string match RM_IHPSG13_* $master]} {
    if {![dict exists $memory_nets $inst]} {
      dict set memory_nets $inst [odb::dbNet_create $block clock_tap_[string map {. _} [$inst getName]]_net]
    }
    $iterm connect [dict get $memory_nets $inst]
  } elseif {[string match sg13g2_mux2_* $master]} {
    set mux_net [odb::dbNet_create $block clock_tap_[string map {. _} [$inst getName]]_net]
    $iterm connect $mux_net
    dict set muxes $inst $mux_net
  } else {
    $iterm connect $top_net
  }
}
if {[llength $lanes] != $::chip(lane_count)} {
  flow_fail "the core clock reaches [llength $lanes] lanes, not $::chip(lane_count)"
}

# Lane clock pins from the south
set rows {}
foreach lane $lanes {
  lassign [iterm_center [$lane findITerm clk]] pin_x pin_y
  lappend rows [list [expr {double($pin_y) / $dbu}] [expr {double($pin_x) / $dbu}] $lane]
}
set rows [lsort -real -index 0 $rows]
if {[llength $rows] != 4} {
  flow_fail "the distribution is planned for four lanes"
}

# Entry buffer at the pad, then one wire up the channel to the root point
set channel_x [expr {$core_left + $::clock(channel_share) * [dict get $plan lane_x_um]}]
set top_y [expr {$core_bottom + [dict get $plan top_region_y_um]}]
set pad_y [lindex [iterm_center [[pad_of_port CORE_CLK] findITerm p2c]] 1]
set entry_y [expr {max(double($pad_y) / $dbu, $core_bottom + 4.0)}]
set entry [place_buffer $::clock(entry_cell) clock_entry $root_net \
  [odb::dbNet_create $block clock_entry_net] [expr {$core_left + 4.0}] $entry_y]
set entry_net [[$entry findITerm X] getNet]
set pair_y {}
foreach {low high} {0 1 2 3} {
  lappend pair_y [expr {([lindex $rows $low 0] + [lindex $rows $high 0]) / 2.0}]
}
set root_y [expr {([lindex $pair_y 0] + [lindex $pair_y 1]) / 2.0}]
set root [place_buffer $::clock(root_cell) clock_root $entry_net \
  [odb::dbNet_create $block clock_root_net] $channel_x $root_y]
set point_net [[$root findITerm X] getNet]
set distribution_nets [list $entry_net $point_net]

# Two pair buffers at equal distance from the root point, each feeding two
# lane taps at equal distance
set taps {}
set pairs {}
foreach {low high} {0 1 2 3} y $pair_y {
  set pair [place_buffer $::clock(pair_cell) clock_pair_$low$high $point_net \
    [odb::dbNet_create $block clock_pair_${low}${high}_net] $channel_x $y]
  lappend pairs $pair
  set pair_net [[$pair findITerm X] getNet]
  lappend distribution_nets $pair_net
  foreach index [list $low $high] {
    lassign [lindex $rows $index] y pin_x lane
    set name [string map {. _} [$lane getName]]
    set lane_net [odb::dbNet_create $block clock_tap_${name}_net]
    set clock_pin [$lane findITerm clk]
    $clock_pin disconnect
    $clock_pin connect $lane_net
    set tap [place_buffer $::clock(tap_cell) clock_tap_$name $pair_net $lane_net \
      [expr {$pin_x - $::clock(tap_offset)}] $y]
    lappend distribution_nets $lane_net
    dict set taps [$lane getName] $tap
  }
}

# The top's branch leaves the same point and runs up the channel; the top's
# tree and the top memories hang on its end
set branch [place_buffer $::clock(branch_cell) clock_top_branch $point_net \
  [odb::dbNet_create $block clock_top_branch_net] $channel_x [expr {$top_y + $::clock(tap_offset)}]]
set branch_net [[$branch findITerm X] getNet]
lappend distribution_nets $branch_net
set top_tap [place_buffer $::clock(top_tap_cell) clock_tap_top $branch_net $top_net \
  [expr {$channel_x + $::clock(tap_offset)}] [expr {$top_y + $::clock(tap_offset)}]]

# The top memories stand against the east edge. One feed carries their
# clock across the top region on the distribution's rule, and each memory's
# tap and delay cells sit at its clock pin, so that no small trimmed cell
# drives the long wire. The feed is repeated about every span up to the
# middle of the memories' clock pins: unrepeated, its 2.5 mm of wire took
# most of the memories' clock delay, which then fell less from the slow to
# the fast corner than the registers' did.
set feed [place_buffer $::clock(memory_feed_cell) clock_memory_feed $branch_net \
  [odb::dbNet_create $block clock_memory_feed_net] [expr {$channel_x + 2 * $::clock(tap_offset)}] \
  [expr {$top_y + $::clock(tap_offset)}]]
set feed_net [[$feed findITerm X] getNet]
lappend distribution_nets $feed_net
set pin_x 0.0
set pin_y 0.0
dict for {memory net} $memory_nets {
  lassign [iterm_center [$memory findITerm A_CLK]] x y
  set pin_x [expr {$pin_x + double($x) / $dbu / [dict size $memory_nets]}]
  set pin_y [expr {$pin_y + (double($y) / $dbu - $::clock(tap_offset)) / [dict size $memory_nets]}]
}
set feed_x [expr {$channel_x + 2 * $::clock(tap_offset)}]
set feed_y [expr {$top_y + $::clock(tap_offset)}]
set repeaters [expr {int(ceil((abs($pin_x - $feed_x) + abs($pin_y - $feed_y)) / $::clock(memory_feed_span)))}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set share [expr {double($index) / $repeaters}]
  set repeater [place_buffer $::clock(memory_feed_cell) clock_memory_feed$index $feed_net \
    [odb::dbNet_create $block clock_memory_feed${index}_net] \
    [expr {$feed_x + $share * ($pin_x - $feed_x)}] [expr {$feed_y + $share * ($pin_y - $feed_y)}]]
  set feed_net [[$repeater findITerm X] getNet]
  lappend distribution_nets $feed_net
}
flow_note [format "memory feed repeated by %d buffers up to %.1f, %.1f um" $repeaters $pin_x $pin_y]
set memory_taps {}
dict for {memory net} $memory_nets {
  lassign [iterm_center [$memory findITerm A_CLK]] x y
  dict set memory_taps $memory [place_buffer $::clock(tap_cell) clock_tap_[string map {. _} [$memory getName]] \
    $feed_net $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu - $::clock(tap_offset)}]]
}

# The test inputs of the clock muxes are fed from the entry: in scan shift
# the sample and SPI registers sit behind the mux and a tree of their own,
# and can only be delayed. Each feed starts at the entry with a NAND of the
# clock and the muxes' own select, TEST_MODE, and an inverter that drives
# the long wire to the mux on the distribution's rule; the mux's tap and
# delay cells stand at its test input, as at the memories, so that no cell
# that the routed trim resizes drives the long wire.
# - The gate: in function mode the muxes select their functional clocks,
#   and the feeds switched their long wires for nothing (0.11 mW of the
#   top's clock power). A1 AND S under S is A1, so each mux passes the same
#   clocks in every mode. TEST_MODE comes to the gates by a buffer from the
#   select of the mux nearest the entry. A NAND and an inverter take two
#   stages where an AND and a buffer took four and left the SPI domain
#   0.04 ns after the target at its least delay.
# - The tap at the mux: a trimmed tap that drove the wire itself (0.08 and
#   0.18 pF) took a new route whenever the routed trim resized it, which
#   moved the domain by up to 0.04 ns after the trim.
set nearest ""
dict for {mux mux_net} $muxes {
  lassign [iterm_center [$mux findITerm S]] x y
  set distance [expr {abs(double($x) / $dbu - $core_left) + abs(double($y) / $dbu - $entry_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 1]} {
    set nearest [list $mux $distance]
  }
}
set select_mux [lindex $nearest 0]
lassign [iterm_center [$select_mux findITerm S]] x y
set enable [place_buffer $::clock(mux_enable_cell) clock_mux_enable [[$select_mux findITerm S] getNet] \
  [odb::dbNet_create $block clock_mux_enable_net] [expr {double($x) / $dbu - $::clock(tap_offset)}] [expr {double($y) / $dbu}]]
set enable_net [[$enable findITerm X] getNet]
set mux_taps {}
set column 2
dict for {mux mux_net} $muxes {
  set name [string map {. _} [$mux getName]]
  set gate_net [odb::dbNet_create $block clock_mux_gate_${name}_net]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::clock(mux_gate_cell)] clock_mux_gate_$name]
  [$gate findITerm A] connect $entry_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gate_net
  set mux_feed_net [odb::dbNet_create $block clock_mux_feed_${name}_net]
  set mux_feed [odb::dbInst_create $block [[ord::get_db] findMaster $::clock(mux_feed_cell)] clock_mux_feed_$name]
  [$mux_feed findITerm A] connect $gate_net
  [$mux_feed findITerm Y] connect $mux_feed_net
  foreach inst [list $gate $mux_feed] {
    $inst setLocation [expr {round([snap_down [expr {$core_left + 4.0 + $column * $::clock(tap_offset)}] 0.48] * $dbu)}] \
      [expr {round([snap_down $entry_y 3.78] * $dbu)}]
    $inst setPlacementStatus PLACED
    incr column
  }
  lassign [iterm_center [$mux findITerm A1]] x y
  set tap [place_buffer $::clock(tap_cell) clock_tap_$name $mux_feed_net $mux_net \
    [expr {double($x) / $dbu - $::clock(tap_offset)}] [expr {double($y) / $dbu}]]
  dict set mux_taps $mux $tap
  lappend distribution_nets $mux_feed_net
}
# The function mode's constraints hold TEST_MODE at 0, which stops the
# feeds at their gates; the tree stage times them as scan shift does, and
# gives the gates back to the constraints before repair
set_case_analysis 1 [get_pins clock_mux_gate_*/B]
flow_note [format "root point at %.1f, %.1f um; pairs at %.1f and %.1f um; %d distribution nets" \
  $channel_x $root_y {*}$pair_y [llength $distribution_nets]]

# Route the distribution at double width and spacing on the upper signal
# metal; the root point's wires to the two pairs are matched in length
create_ndr -name clock_distribution -width *2 -spacing *2
foreach net $distribution_nets {
  assign_ndr -ndr clock_distribution -net [$net getName]
}
set_net_routing -layers $::clock(distribution_layers) [lmap net $distribution_nets {$net getName}]
detailed_placement
estimate_parasitics -placement

# Split the sinks of the top and of each domain behind a clock mux into
# their clock gates and the rest, each on a tap of its own, so that the
# free registers, which come a gate and a subtree earlier, can be delayed
# as one branch
proc split_sinks {root label} {
  set block [ord::get_db_block]
  set gate_net [odb::dbNet_create $block ${label}_gates]
  set free_net [odb::dbNet_create $block ${label}_free]
  set express_net ""
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      continue
    }
    $iterm disconnect
    set express 0
    foreach pattern $::cts(express_gates) {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        set express 1
      }
    }
    if {$express} {
      if {$express_net eq ""} {
        set express_net [odb::dbNet_create $block ${label}_express]
      }
      $iterm connect $express_net
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      $iterm connect $gate_net
    } else {
      $iterm connect $free_net
    }
  }
  lassign [inst_center [[$root getFirstOutput] getInst]] x y
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu + $::clock(tap_offset)}]
  set cell [expr {$label eq "core_clk_top" ? $::clock(split_tap_cell) : $::clock(mux_split_tap_cell)}]
  set gate_tap [place_buffer $cell clock_tap_${label}_gates $root $gate_net $x $y]
  set free_tap [place_buffer $cell clock_tap_${label}_free $root $free_net \
    [expr {$x + $::clock(tap_offset)}] $y]
  set express_gates {}
  if {$express_net ne ""} {
    place_buffer $cell clock_tap_${label}_express $root $express_net \
      [expr {$x + 2 * $::clock(tap_offset)}] $y
    set express_gates [top_clock_gates $express_net]
  }
  return [dict create label $label gate_net $gate_net free_net $free_net gate_tap $gate_tap free_tap $free_tap \
    express_gates $express_gates]
}
set splits [list [split_sinks $top_net core_clk_top]]
dict for {mux mux_net} $muxes {
  lappend splits [split_sinks [[$mux findITerm X] getNet] [mux_key $mux]]
}

# Build the trees of the top, the memories and the domains behind the muxes
set tree_nets [clock_nets_below $top_net]
dict for {mux mux_net} $muxes {
  lappend tree_nets {*}[clock_nets_below [[$mux findITerm X] getNet]]
}
lappend tree_nets {*}[dict values $memory_nets]
set names [lmap net $tree_nets {$net getName}]
set_max_fanout $::cts(tree_fanout) [current_design]
clock_tree_synthesis -clk_nets $names {*}$::cts(options) {*}$::pnr_cts_options
set_propagated_clock [all_clocks]

# Give every clock net that the builder left wider than the tree's fanout a
# level of buffers, a cluster of nearby loads each
proc split_wide_net {net limit master} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[iterm_center $iterm] $iterm]
    }
  }
  if {[llength $loads] <= $limit} {
    return 0
  }
  set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
  set loads [lsort -integer -index 0 $loads]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set index 0} {$index < $groups} {incr index} {
    set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 0]}]
      set y [expr {$y + [lindex $load 1]}]
    }
    set output [odb::dbNet_create [ord::get_db_block] [$net getName]_split$index]
    $output setSigType CLOCK
    place_buffer $master [$net getName]_split${index}_buffer $net $output \
      [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
  }
  return $groups
}
set added 0
foreach root [concat [list $top_net] [lmap mux [dict keys $muxes] {[$mux findITerm X] getNet}]] {
  foreach net [clock_nets_below $root] {
    incr added [split_wide_net $net $::cts(tree_fanout) $::clock(split_cell)]
  }
}
flow_note "split wide clock nets with $added buffers"

# Build the tree behind each express gate again in three levels: the
# builder gave the 64 read-data registers along a top memory's pin edge six
# levels behind the gate, which came 0.15 to 0.3 ns after the top's median
# with nothing in front of the gate to take out. The registers are cut by
# place in two again and again, along the side that leaves the two halves
# the smaller spans (they stand in two rows along the edge), into as few
# groups of at most the tree's fanout as hold them, each on a leaf buffer at
# its center, the leaf buffers likewise onto branch
# buffers, and a root buffer at the gate drives the branches; the balance
# below then delays the gate itself to the target.
proc chunk_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc chunk_by_place {items limit} {
  set groups [expr {int(ceil(double([llength $items]) / $limit))}]
  if {$groups <= 1} {
    return [list $items]
  }
  set first_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $items]) * $first_groups / $groups)}]
  set best {}
  foreach index {1 2} {
    set sorted [lsort -integer -index $index $items]
    set low [lrange $sorted 0 [expr {$cut - 1}]]
    set high [lrange $sorted $cut end]
    set span [expr {[chunk_span $low] + [chunk_span $high]}]
    if {$best eq {} || $span < [lindex $best 0]} {
      set best [list $span $low $high]
    }
  }
  return [concat [chunk_by_place [lindex $best 1] $limit] [chunk_by_place [lindex $best 2] $limit]]
}
proc chunk_center {chunk} {
  set x 0.0
  set y 0.0
  foreach item $chunk {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $chunk] / $dbu}] [expr {$y / [llength $chunk] / $dbu}]]
}
proc rebuild_gate_tree {gate limit} {
  set block [ord::get_db_block]
  set name [string map {. _} [$gate getName]]
  set out_net [[$gate findITerm GCLK] getNet]
  set leaves {}
  set buffers {}
  set nets {}
  set queue [list $out_net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
        lappend buffers $inst
        lappend nets $next
        lappend queue $next
      } else {
        lappend leaves [list $iterm {*}[iterm_center $iterm]]
      }
    }
  }
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  set dbu [$block getDbUnitsPerMicron]
  set leaf_buffers {}
  set index 0
  foreach chunk [chunk_by_place $leaves $limit] {
    set net [odb::dbNet_create $block ${name}_leaf${index}]
    $net setSigType CLOCK
    foreach item $chunk {
      [lindex $item 0] connect $net
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::clock(express_tree) leaf]] \
      ${name}_leaf${index}_buffer]
    [$inst findITerm X] connect $net
    lassign [chunk_center $chunk] x y
    $inst setLocation [expr {round([snap_down $x 0.48] * $dbu)}] [expr {round([snap_down $y 3.78] * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend leaf_buffers [list [$inst findITerm A] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    incr index
  }
  set trunk [odb::dbNet_create $block ${name}_trunk]
  $trunk setSigType CLOCK
  set branches 0
  foreach chunk [chunk_by_place $leaf_buffers $limit] {
    set net [odb::dbNet_create $block ${name}_branch${branches}]
    $net setSigType CLOCK
    foreach item $chunk {
      [lindex $item 0] connect $net
    }
    place_buffer [dict get $::clock(express_tree) branch] ${name}_branch${branches}_buffer $trunk $net \
      {*}[chunk_center $chunk]
    incr branches
  }
  lassign [inst_center $gate] x y
  place_buffer [dict get $::clock(express_tree) root] ${name}_root_buffer $out_net $trunk \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  flow_note "[$gate getName]: [llength $leaves] sinks, [llength $buffers] tree buffers replaced by a root, $branches branch and $index leaf buffers"
}
foreach split $splits {
  foreach gate [dict get $split express_gates] {
    rebuild_gate_tree $gate $::cts(tree_fanout)
  }
}
set_max_fanout $::cts(fanout_limit) [current_design]
detailed_placement
flow_note "built trees on [llength $names] nets"
flow_note "removed [remove_idle_clock_buffers] clock buffers left without a load"
# Offsets between this stage's estimate and flat timing of the routed
# layout, by item, from the last routed build
proc clock_offset {key} {
  if {[dict exists $::clock(offsets) $key]} {
    return [dict get $::clock(offsets) $key]
  }
  return 0.0
}
proc gate_median {gate {offsets 1}} {
  set median [clock_target [[$gate findITerm GCLK] getNet] 0.5]
  if {$offsets} {
    set median [expr {$median + [clock_offset [$gate getName]]}]
  }
  return $median
}

# Even out each split: lift the latest clock gates a level or two up the
# gates' tree, feed the gates that are still late from a buffer of their
# own on the gates' tap, then bring each gate's registers and the free
# registers up to the gates' 90th percentile median with delay cells in
# front of each early gate and of the free registers' tap: a branch at a
# time, not a leaf at a time
# The gate at the share of the sorted medians, rounded, so that of a clock
# mux domain's two gates the later one sets the target
proc gate_target {gates {offsets 1}} {
  set sorted [lsort -real [lmap gate $gates {gate_median $gate $offsets}]]
  return [list [lindex $sorted [expr {int($::cts(gate_share) * ([llength $sorted] - 1) + 0.5)}]] [lindex $sorted end]]
}
proc even_split {split} {
  set label [dict get $split label]
  set gate_net [dict get $split gate_net]
  set free_net [dict get $split free_net]
  set gates [top_clock_gates $gate_net]
  if {[llength $gates] == 0} {
    flow_note "$label: no clock gate"
  }
  for {set round 1} {$round <= $::cts(hoist_rounds) && [llength $gates] > 0} {incr round} {
    estimate_parasitics -placement
    array unset ::clock_latest
    lassign [gate_target $gates 0] target latest
    set moved [hoist_late_sinks $gate_net [expr {$target + $::cts(hoist_tolerance)}] 0.0 $::cts(tree_fanout)]
    flow_note [format "%s round %d: moved %d late clock gates up, gates' medians up to %.3f ns, target %.3f" \
      $label $round $moved $latest $target]
    if {$moved == 0} {
      break
    }
  }
  flow_note "removed [remove_idle_clock_buffers] clock buffers left without a load"
  for {set round 1} {$round <= $::cts(balance_rounds)} {incr round} {
    estimate_parasitics -placement
    array unset ::clock_latest
    set medians {}
    foreach gate [concat $gates [dict get $split express_gates]] {
      dict set medians $gate [gate_median $gate]
    }
    set free_median [expr {[clock_target $free_net 0.5] + [clock_offset ${label}_free]}]
    if {[llength $gates] > 0} {
      lassign [gate_target $gates] target latest
    } else {
      set target $free_median
      set latest $free_median
    }
    dict set medians [dict get $split free_tap] $free_median
    set added 0
    dict for {driver median} $medians {
      if {$target - $median > $::cts(leaf_tolerance)} {
        incr added [delay_branch_by [$driver getName]_balance_r$round $driver [expr {$target - $median}]]
      }
    }
    flow_note [format "%s round %d: gates' medians up to %.3f ns, target %.3f, free registers at %.3f, %d delay cells" \
      $label $round $latest $target $free_median $added]
    if {$added == 0} {
      break
    }
    detailed_placement
  }
}
foreach split $splits {
  even_split $split
}

# Arrivals that the budget sets, at the slow corner's estimate
proc lane_register_median {lane} {
  return [expr {[pin_arrival $lane/clk] + $::lane_median_latency}]
}
proc shift_group_median {mux} {
  set name [$mux getName]
  set behind [expr {[clock_target [[$mux findITerm X] getNet] 0.5] - [pin_arrival $name/A0]}]
  return [expr {[pin_arrival $name/A1] + $behind}]
}

# The lanes' register median lies below their view's largest clock path by
# what the lane's own stage measured
set lane_report [read_report [file join $::build_dir corr_lane clock.rpt]]
set ::lane_median_latency [expr {[view_insertion [file join $::lane_views corr_lane_slow.lib]] \
  - [lindex [dict get $lane_report largest_above_median_ns] 0]}]
set memory_pins [lmap memory [insts_of_master RM_IHPSG13_*] {string cat [$memory getName] /A_CLK}]
proc memory_arrival {memory} {
  return [pin_arrival [$memory getName]/A_CLK]
}
proc memory_target {memory target} {
  set name [string map {u_core. {} .u_macro {}} [$memory getName]]
  return [expr {$target - $::clock(memory_lead) + [clock_offset $name]}]
}

# Delay a memory's tap with buffers alone, whose delay falls from the slow
# to the fast corner as the registers' buffers do; a delay cell's falls less
proc memory_delay_branch {name driver delay} {
  set cells $::clock(delay_cells)
  set ::clock(delay_cells) $::clock(memory_delay_cells)
  set count [delay_branch_by $name $driver $delay]
  set ::clock(delay_cells) $cells
  return $count
}

# One target for every register median: the latest of the top's, the
# lanes' and the shift group's own arrivals, since each can only be delayed
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set top_median [clock_target $top_net 0.5]
  set lane_latest 0.0
  dict for {lane tap} $taps {
    set lane_latest [expr {max($lane_latest, [lane_register_median $lane] + [clock_offset $lane])}]
  }
  if {$round == 1} {
    set shift_latest 0.0
    dict for {mux tap} $mux_taps {
      set shift_latest [expr {max($shift_latest, [shift_group_median $mux] + [clock_offset [mux_key $mux]])}]
    }
  }
  set target [expr {max($top_median + [clock_offset top], $lane_latest, $shift_latest - $::clock(shift_allowance))}]
  set delays [dict create top [list $top_tap [expr {$target - [clock_offset top] - $top_median}]]]
  set pair_delay 1e9
  dict for {lane tap} $taps {
    set pair_delay [expr {min($pair_delay, $target - [clock_offset $lane] - [lane_register_median $lane])}]
  }
  foreach pair $pairs {
    dict set delays [$pair getName] [list $pair $pair_delay]
  }
  dict for {memory tap} $memory_taps {
    dict set delays $memory [list $tap [expr {[memory_target $memory $target] - [memory_arrival $memory]}]]
  }
  dict for {mux tap} $mux_taps {
    dict set delays [$mux getName] [list $tap [expr {$target - [clock_offset [mux_key $mux]] - [shift_group_median $mux]}]]
  }
  set added 0
  dict for {key entry} $delays {
    lassign $entry driver delay
    if {[dict exists $memory_taps $key]} {
      incr added [memory_delay_branch [$driver getName]_r$round $driver $delay]
    } else {
      incr added [delay_branch_by [$driver getName]_r$round $driver $delay]
    }
  }
  flow_note [format "round %d: target %.3f ns (top %.3f, lanes up to %.3f, shift up to %.3f), %d delay buffers" \
    $round $target $top_median $lane_latest $shift_latest $added]
  if {$added == 0} {
    break
  }
  detailed_placement
}

# Trim to the targets, since one delay buffer is a step of about 0.1 ns:
# each pair with the last delay buffer ahead of it against both its lanes,
# then each lane's own tap, the top's tap and the memories' tap
estimate_parasitics -placement
proc lane_error {lanes target} {
  set error 0.0
  foreach lane $lanes {
    set error [expr {max($error, abs([lane_register_median $lane] + [clock_offset $lane] - $target))}]
  }
  return $error
}
proc pin_error {pin target} {
  return [expr {abs([pin_arrival $pin] - $target)}]
}
proc median_error {net target} {
  return [expr {abs([clock_target $net 0.5] - $target)}]
}
proc trim_choices {inst {tap_sizes {}}} {
  if {$tap_sizes eq {}} {
    set tap_sizes $::clock(tap_trim_cells)
  }
  set choices [list [list $inst $tap_sizes]]
  set driver [input_driver $inst]
  for {set depth 0} {$depth < $::clock(trim_depth)} {incr depth} {
    if {[[$driver getMaster] getName] ni $::clock(delay_trim_cells)} {
      break
    }
    lappend choices [list $driver $::clock(delay_trim_cells)]
    set driver [input_driver $driver]
  }
  return $choices
}
foreach pair $pairs {
  set pair_lanes [lmap iterm [[[$pair findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set tap [$iterm getInst]
    lindex [dict keys [dict filter $taps value $tap]] 0
  }]
  set result [trim_sizes [trim_choices $pair] [list lane_error $pair_lanes $target]]
  flow_note [format "%s: %s, error %.3f ns, was %.3f" [$pair getName] [lindex $result 2] [lindex $result 1] [lindex $result 0]]
}
dict for {lane tap} $taps {
  set result [trim_sizes [list [list $tap $::clock(lane_tap_trim_cells)]] [list lane_error [list $lane] $target]]
  flow_note [format "%s: %s, error %.3f ns, was %.3f" [$tap getName] [lindex $result 2] [lindex $result 1] [lindex $result 0]]
}
set result [trim_sizes [trim_choices $top_tap] [list median_error $top_net [expr {$target - [clock_offset top]}]]]
flow_note [format "%s: %s, error %.3f ns, was %.3f" [$top_tap getName] [lindex $result 2] [lindex $result 1] [lindex $result 0]]
# The memories' and the clock muxes' taps are sized alone, and their chains
# keep their buffers: the estimate's error follows the chain's cells, which
# then stay the same from build to build, and the trim on the routed chip
# keeps sizes on either side of them to choose from
dict for {memory tap} $memory_taps {
  set result [trim_sizes [list [list $tap $::clock(memory_tap_trim_cells)]] \
    [list pin_error [$memory getName]/A_CLK [memory_target $memory $target]]]
  flow_note [format "%s: %s, error %.3f ns, was %.3f" [$tap getName] [lindex $result 2] [lindex $result 1] [lindex $result 0]]
}
proc shift_error {mux target} {
  return [expr {abs([shift_group_median $mux] + [clock_offset [mux_key $mux]] - $target)}]
}
dict for {mux tap} $mux_taps {
  set result [trim_sizes [list [list $tap $::clock(mux_tap_trim_cells)]] [list shift_error $mux $target]]
  flow_note [format "%s: %s, error %.3f ns, was %.3f" [$tap getName] [lindex $result 2] [lindex $result 1] [lindex $result 0]]
}
# Repair leaves the gates, the feeds and the enable buffer alone: it took
# the buffer out and hung the gates' long wire on the net of TEST_MODE's
# bypass selects, which then reached the lanes 0.66 ns later
foreach inst [concat [list $enable] [lmap mux [dict keys $muxes] {
  set name [string map {. _} [$mux getName]]
  list [$block findInst clock_mux_gate_$name] [$block findInst clock_mux_feed_$name]
}]] {
  foreach one $inst {
    $one setDoNotTouch 1
  }
}
detailed_placement

# Report the arrivals that the budget sets
estimate_parasitics -placement
set top [register_arrivals core_clk]
set values [list top_registers [dict get $top count] top_median_ns [clock_target $top_net 0.5] \
  top_least_ns [dict get $top least] top_largest_ns [dict get $top largest] \
  target_ns $target lane_median_latency_ns $::lane_median_latency]
dict for {lane tap} $taps {
  lappend values [string map {u_core. {}} $lane]_median_ns [lane_register_median $lane]
}
foreach pin $memory_pins {
  lappend values [string map {u_core. {} .u_macro/A_CLK {}} $pin]_lead_ns [expr {$target - [pin_arrival $pin]}]
}
dict for {mux tap} $mux_taps {
  lappend values [string map {u_core. {} .u_cell {}} [$mux getName]]_shift_ns [shift_group_median $mux]
}
write_report [file join [level_dir osoyoos_corr] clock.rpt] "chip clock arrivals, slow corner estimate" $values 3

# List each register's estimated arrival by the branch it hangs on, which
# the offsets to flat timing of the routed layout are measured against
set listing [open [file join [level_dir osoyoos_corr] clock_groups.tsv] w]
puts $listing "# group\tpin\testimate_ns"
proc list_branch {listing group net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [clock_children $current] flops nets
    foreach inst $flops {
      set pin [sink_clock_pin $inst]
      puts $listing [format "%s\t%s/%s\t%.4f" $group [$inst getName] $pin [flop_arrival $inst $pin]]
    }
    lappend queue {*}$nets
  }
}
foreach split $splits {
  set label [dict get $split label]
  set group [expr {$label eq "core_clk_top" ? "" : "$label:"}]
  list_branch $listing ${group}${label}_free [dict get $split free_net]
  foreach gate [concat [top_clock_gates [dict get $split gate_net]] [dict get $split express_gates]] {
    list_branch $listing ${group}[$gate getName] [[$gate findITerm GCLK] getNet]
  }
}
close $listing

# Feed the lanes' rst_n and test_mode pins by trees of their own
source [file join [file dirname [file normalize [info script]]] reset_feed.tcl]
build_reset_feed [file join [level_dir osoyoos_corr] reset_feed.rpt]

# Read the constraints again behind the tree, so that the port budgets
# count from the registers' mean clock arrival
unset_case_analysis [get_pins clock_mux_gate_*/B]
set ::clock_tree_built 1
read_constraints osoyoos_corr $::sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [file join [level_dir osoyoos_corr] cts_skew.rpt]

# Time TEST_MODE's release of the tracking reset to the lanes as well, so
# that repair neither downsizes the feeds nor leaves them slow
set release [release_constraints $target]
report_release "osoyoos_corr before" [lindex $release 1]

# Repair setup, then hold at both corners with margin for the memories;
# the scan enable stays held, and its paths are repaired in scan shift below
repair_timing -setup
repair_timing -hold -hold_margin $::repair(hold_margin)
detailed_placement
check_placement
check_supplies {VDD VSS IOVDD IOVSS}

report_stage_timing osoyoos_corr cts $::place(derate)
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> [file join [level_dir osoyoos_corr] cts_timing.rpt]
set hold [worst_slack -min]
flow_note [format "osoyoos_corr cts: worst hold %.3f ns over both corners" $hold]
report_release "osoyoos_corr cts" [lindex $release 1]
release_constraints_off

# Repair slew, load and hold in scan shift too, where the scan enable
# switches and the sample and SPI registers run on CORE_CLK through the
# muxes, so that their crossings become paths of one clock. The shift
# constraints are read on top of the functional ones, so nothing is timed
# after this in the session.
read_constraints osoyoos_corr $::shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -cap_margin $::repair(shift_design_margin) -slew_margin $::repair(shift_design_margin)
repair_timing -hold -hold_margin $::repair(shift_hold_margin)
detailed_placement
check_placement
flow_note [format "osoyoos_corr cts: worst hold %.3f ns in scan shift" [worst_slack -min]]
save_stage osoyoos_corr cts
exit 0
