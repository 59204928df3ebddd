# Chip functional ECO

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set eco_level [env_or ECO_LEVEL eco/osoyoos_corr]
set eco_dir [level_dir $eco_level]
source [need_file [env_or ECO_CONES [file join $eco_dir cones.tcl]] "cones of the changed registers"]

read_physical $::macros [list $::lane_lef]
read_timing_corners $::repair(corners) $::macros [list [file join $::lane_views corr_lane_%corner%.lib] \
  [file join $::bondpad_views bondpad_70x70_%corner%.lib]]
load_stage osoyoos_corr trim
set ::clock_tree_built 1
read_constraints osoyoos_corr $::sdc
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $::dont_use
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
foreach {layer adjustment} $::route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
# Count the cells that fill cells leave out, and the nets
proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set start_cells [logic_cells]
set start_nets [llength [$block getNets]]
report_stage_timing $eco_level start $::place(derate)

# Record the routes before any edit, so that only changed nets are rerouted
global_route -start_incremental
remove_fillers

# The database keeps the brackets of a flattened register name escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Find a database instance that the synthesized netlist names
proc db_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    flow_fail "instance $name of the patched netlist is not in the released database"
  }
  return $inst
}

# Net of a reference from the cones: a cone net, or a pin of a kept or new instance
proc eco_net {reference} {
  lassign $reference kind name pin
  set block [ord::get_db_block]
  switch $kind {
    cone {
      return [$block findNet $name]
    }
    pin - new {
      set iterm [[db_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        flow_fail "instance $name has no pin $pin"
      }
      return [pin_net $iterm]
    }
    port {
      return [core_net $name]
    }
  }
  flow_fail "reference $reference not understood"
}

# Nets whose pins change, for the router
set ::touched {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

# Create the cone nets and the new registers
foreach name $::eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    flow_fail "net $name is already in the database"
  }
  touch [odb::dbNet_create $block $name]
}
set new_registers {}
foreach entry $::eco_registers {
  lassign $entry name master pins
  set twin [scan_twin $master]
  if {$twin eq ""} {
    flow_fail "register $name has master $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [db_name $name]]
  lappend new_registers [list $inst $pins]
}

# Place the cone cells and connect them
set new_cells {}
foreach entry $::eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    flow_fail "cannot create $name of $master"
  }
  foreach {pin reference} $pins {
    set net [eco_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_cells $inst
}

# Connect the endpoints, new registers and changed ones, to their cones
set changed_registers 0
foreach entry $::eco_endpoints {
  lassign $entry name pin reference
  set iterm [[db_inst $name] findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [eco_net $reference]
  $iterm connect $net
  touch $net
}
foreach entry $new_registers {
  lassign $entry inst pins
  touch [pin_net [$inst findITerm Q]]
}

# Sweep the gates that now drive nothing, the old cones
proc is_sink_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "INPUT" || [$other getIoType] eq "INOUT"} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_*df* [$master getName]]
        || [string match sg13g2_*lgcp* [$master getName]] || [string match sg13g2_dl\[hl\]* [$master getName]]
        || [string match sg13g2_antenna* [$master getName]] || [string match sg13g2_fill* [$master getName]]
        || [string match sg13g2_decap* [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    if {![is_sink_free $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}

# Drop nets left with no pin
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set index [lsearch -exact $::touched $net]
  if {$index >= 0} {
    set ::touched [lreplace $::touched $index $index]
  }
  odb::dbNet_destroy $net
  incr dropped
}
flow_note "removed [llength $removed] gates of the old cones and $dropped nets"

# Start each new cell at the mean of the placed cells it joins
proc joined_center {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced] || [[$peer getMaster] getType] ne "CORE"} {
        continue
      }
      lassign [inst_center $peer] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set ::new_insts $new_cells
foreach entry $new_registers {
  lappend ::new_insts [lindex $entry 0]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $::new_insts {
    set center [joined_center $inst]
    if {[llength $center] == 2} {
      $inst setLocation {*}$center
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $::new_insts {
  if {![$inst isPlaced]} {
    flow_fail "new cell [$inst getName] joins no placed cell"
  }
}

# Count the loads of a net, against sign-off's fanout limit
set ::eco_max_fanout 8
set ::eco_buffer sg13g2_buf_2
proc fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# A net with room for one more load, logically the given one: the net itself,
# or a tap that this stage adds beside its driver on the driver's input net,
# of the driver's own master, so that a clock tap sits at the same depth of
# the tree as the leaf it relieves. The driver may be a buffer or an
# inverter, which repair also strings into reset and scan-enable trees; a
# tap of the driver's own master on its input gives the net's own value
# either way.
set ::taps {}
set ::tap_count 0
proc room_on {net x y} {
  if {[fanout $net] < $::eco_max_fanout} {
    return $net
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    flow_fail "net [$net getName] is full and has no driver"
  }
  set leaf [$driver getInst]
  set master [[$leaf getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    set output_pin X
  } elseif {[string match sg13g2_inv_* $master]} {
    set output_pin Y
  } else {
    flow_fail "net [$net getName] is full and driven by $master [$leaf getName], not a buffer or an inverter"
  }
  set parent [[$leaf findITerm A] getNet]
  if {[dict exists $::taps [$net getName]]} {
    set tap [dict get $::taps [$net getName]]
    if {[fanout $tap] < $::eco_max_fanout} {
      return $tap
    }
  }
  if {[fanout $parent] >= $::eco_max_fanout} {
    # Stop at a full clock parent, since a tap hung on a tap of the parent
    # would need its own place in the clock tree's balance. A reset or scan
    # enable tree has no balance to keep, so its tap may hang on a tap of
    # the parent in turn.
    if {[$net getSigType] eq "CLOCK"} {
      flow_fail "net [$net getName] is full, and so is its driver's input [$parent getName]"
    }
    set parent [room_on $parent $x $y]
  }
  set block [ord::get_db_block]
  set name eco_tap$::tap_count
  incr ::tap_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $output setNonDefaultRule [$net getNonDefaultRule]
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm $output_pin] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::new_insts $buffer
  touch $parent
  touch $output
  dict set ::taps [$net getName] $output
  flow_note "net [$net getName] is full: tap $name of $master on [$parent getName]"
  return $output
}

# Clock, reset and scan enable of a new register come from the nearest kept
# register of the same clock and reset, so that it joins a clock leaf and a
# reset branch beside it
foreach entry $new_registers {
  lassign $entry inst pins
  lassign [inst_center $inst] x y
  set sibling ""
  set best -1
  foreach candidate $::eco_siblings {
    lassign $candidate other clock_net reset_net
    if {$clock_net ne [dict get $pins CLK] || $reset_net ne [dict get $pins RESET_B]} {
      continue
    }
    set kept [db_inst $other]
    lassign [inst_center $kept] kx ky
    set distance [expr {abs($kx - $x) + abs($ky - $y)}]
    if {$best < 0 || $distance < $best} {
      set sibling $kept
      set best $distance
    }
  }
  if {$sibling eq ""} {
    flow_fail "no kept register shares the clock and reset of [$inst getName]"
  }
  foreach pin {CLK RESET_B SCE} {
    set net [room_on [[$sibling findITerm $pin] getNet] $x $y]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  flow_note [format "register %s joins the clock, reset and scan enable of %s, %.1f um away" \
    [$inst getName] [$sibling getName] [um $best]]
}

# Give a data net that the cones load past the limit a buffer for the new
# loads and for as many of the nearest old ones as the limit needs
set buffers 0
foreach net $::touched {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [fanout $net] <= $::eco_max_fanout} {
    continue
  }
  set moved {}
  set kept_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    if {[$iterm getInst] in $::new_insts} {
      lappend moved $iterm
    } else {
      lappend kept_loads $iterm
    }
  }
  if {[llength $moved] == 0} {
    flow_fail "net [$net getName] has [fanout $net] loads and none is new"
  }
  lassign [iterm_center [lindex $moved 0]] x y
  set kept_loads [lsort -command [list apply {{x y first second} {
    lassign [iterm_center $first] ax ay
    lassign [iterm_center $second] bx by
    expr {(abs($ax - $x) + abs($ay - $y)) - (abs($bx - $x) + abs($by - $y))}
  }} $x $y] $kept_loads]
  while {[fanout $net] - [llength $moved] + 1 > $::eco_max_fanout} {
    lappend moved [lindex $kept_loads 0]
    set kept_loads [lrange $kept_loads 1 end]
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::eco_buffer] eco_buffer$buffers]
  set output [odb::dbNet_create $block eco_buffer${buffers}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  touch $output
  $buffer setLocation {*}[joined_center $buffer]
  $buffer setPlacementStatus PLACED
  lappend ::new_insts $buffer
  flow_note "net [$net getName]: buffer eco_buffer$buffers takes [llength $moved] loads"
  incr buffers
}

# Join the new registers to the chain of the nearest kept register that
# shares their clock root and takes its scan data straight from another
# register of that root, so that no lockup latch is needed
proc chain_of {inst} {
  set iterm [$inst findITerm SCD]
  for {set step 0} {$step < 10000} {incr step} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      flow_fail "scan data of [$inst getName] has no driver"
    }
    set previous [$driver getInst]
    set master [[$previous getMaster] getName]
    switch -glob $master {
      sg13g2_sdf* { set iterm [$previous findITerm SCD] }
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set iterm [$previous findITerm A] }
      sg13g2_dl* { set iterm [$previous findITerm D] }
      sg13g2_IOPadIn {
        set port [[lindex [[[$previous findITerm pad] getNet] getBTerms] 0] getName]
        if {![regexp {^SCAN_IN\[(\d+)\]$} $port -> chain]} {
          flow_fail "the chain of [$inst getName] starts at port $port"
        }
        return $chain
      }
      default { flow_fail "the chain of [$inst getName] passes $master [$previous getName]" }
    }
  }
  flow_fail "the chain of [$inst getName] does not end"
}

set target ""
if {[llength $new_registers] > 0} {
  set first [lindex [lindex $new_registers 0] 0]
  set root [clock_root [$first findITerm CLK]]
  set xs {}
  set ys {}
  foreach entry $new_registers {
    lassign [inst_center [lindex $entry 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best -1
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || $inst in $::new_insts || [clock_root [$inst findITerm CLK]] ne $root} {
      continue
    }
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set previous [[$net getFirstOutput] getInst]
    if {![is_scan_flop $previous] || [clock_root [$previous findITerm CLK]] ne $root} {
      continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best < 0 || $distance < $best} {
      set target $inst
      set best $distance
    }
  }
  if {$target eq ""} {
    flow_fail "no register of clock root $root can take the new registers into its chain"
  }
  set chain [chain_of $target]
  set net [[$target findITerm SCD] getNet]
  touch $net
  foreach entry $new_registers {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $net
    set net [flop_output $inst]
  }
  [$target findITerm SCD] disconnect
  [$target findITerm SCD] connect $net
  touch $net
  flow_note "chain $chain takes [llength $new_registers] new registers ahead of [$target getName]"
}

# Chain lengths for the scan simulation
set scan_out [open [file join $eco_dir scan.rpt] w]
puts $scan_out "# chip scan chains after the ECO"
foreach {key value} [read_report [file join [level_dir osoyoos_corr] scan.rpt]] {
  if {[llength $new_registers] > 0 && $key eq "chain${chain}_top_flops"} {
    set value [expr {$value + [llength $new_registers]}]
  }
  puts $scan_out [format "%-28s %s" $key $value]
}
close $scan_out

# Legalize the new cells in free rows beside their start points, every
# other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $::new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set wanted {}
foreach inst $::new_insts {
  dict set wanted [$inst getName] [inst_center $inst]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0.0
foreach inst $::new_insts {
  lassign [dict get $wanted [$inst getName]] x y
  lassign [inst_center $inst] nx ny
  set moved [expr {max($moved, [um [expr {abs($nx - $x) + abs($ny - $y)}]])}]
}
flow_note [format "placed %d new cells, at most %.1f um from their start points" [llength $::new_insts] $moved]

# Route the changed nets again, from new guides
foreach net $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $eco_level global_route $::place(derate)

# Route in detail and protect the gates from antennas
set path [level_dir $eco_level]
lassign [split $::route(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $::route(end_iteration) -output_drc [file join $path route_drc.rpt]
check_antennas -report_file [file join $path antennas.rpt]

# Fill the rows again without decap cells, as the release does
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
check_supplies {VDD VSS IOVDD IOVSS}

# Counts of the change
set end_cells [logic_cells]
set end_nets [llength [$block getNets]]
write_report [file join $path eco.rpt] "chip ECO" [list \
  cells_added [llength $::new_insts] \
  registers_added [llength $new_registers] \
  registers_changed [expr {[llength $::eco_endpoints] - [llength $new_registers]}] \
  cells_removed [llength $removed] \
  nets_touched [llength $::touched] \
  cells_start $start_cells \
  cells_end $end_cells \
  nets_start $start_nets \
  nets_end $end_nets]
set removed_file [open [file join $path removed_cells.txt] w]
puts $removed_file [join $removed \n]
close $removed_file

save_stage $eco_level route
write_def [file join $path final.def]

# Time the extracted wires
extract_routed $eco_level [file join $::platform_dir rcx_patterns.rules] $::repair(corners)
report_stage_timing $eco_level route $::place(derate)
flow_note [format "osoyoos_corr ECO: worst hold %.3f ns over both corners" [worst_slack -min]]
exit 0
