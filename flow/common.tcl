# Shared flow procedures

if {[info exists ::flow_dir]} {
  return
}

set ::flow_dir [file dirname [file normalize [info script]]]
set ::kit_dir [expr {[info exists ::env(KIT)] ? $::env(KIT) : "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref"}]
set ::platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set ::build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set ::threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set_thread_count $::threads

proc flow_fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc flow_note {message} {
  puts "flow: $message"
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc level_dir {level} {
  set path [file join $::build_dir $level]
  file mkdir $path
  return $path
}

proc need_file {path what} {
  if {![file exists $path]} {
    flow_fail "$what is missing: $path"
  }
  return $path
}

# Libraries

proc corner_libraries {corner macros} {
  set suffix [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C typ_1p2V_3p3V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}
  } $corner]
  lassign $suffix cells memories pads
  set files [list [file join $::kit_dir sg13g2_stdcell lib sg13g2_stdcell_$cells.lib]]
  foreach macro $macros {
    if {[string match RM_IHPSG13_* $macro]} {
      lappend files [file join $::kit_dir sg13g2_sram lib ${macro}_$memories.lib]
    }
  }
  if {"pads" in $macros} {
    lappend files [file join $::kit_dir sg13g2_io lib sg13g2_io_$pads.lib]
  }
  return $files
}

# The kit has no bond pad view, so the platform's is read.
proc read_physical {macros {extra_lefs {}}} {
  read_lef [file join $::kit_dir sg13g2_stdcell lef sg13g2_tech.lef]
  read_lef [file join $::kit_dir sg13g2_stdcell lef sg13g2_stdcell.lef]
  foreach macro $macros {
    if {$macro eq "pads"} {
      read_lef [file join $::kit_dir sg13g2_io lef sg13g2_io.lef]
      read_lef [file join $::platform_dir lef bondpad_70x70.lef]
    } else {
      read_lef [file join $::kit_dir sg13g2_sram lef $macro.lef]
    }
  }
  foreach lef $extra_lefs {
    read_lef [need_file $lef "block abstract"]
  }
}

proc read_timing {corner macros {extra_libs {}}} {
  foreach lib [corner_libraries $corner $macros] {
    read_liberty $lib
  }
  foreach lib $extra_libs {
    read_liberty [need_file $lib "block timing view"]
  }
}

# Load several corners for repair, each with its own libraries
proc read_timing_corners {corners macros {extra_libs {}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner $macros] {
      read_liberty -corner $corner $lib
    }
    foreach lib $extra_libs {
      read_liberty -corner $corner [need_file [string map [list %corner% $corner] $lib] "block timing view"]
    }
  }
}

proc set_wire_values {} {
  source [file join $::platform_dir setRC.tcl]
}

# Stage databases

proc save_stage {level stage} {
  set path [level_dir $level]
  write_db [file join $path $stage.odb]
  write_def [file join $path $stage.def]
  flow_note "wrote $path/$stage.odb and $stage.def"
}

proc load_stage {level stage} {
  read_db [need_file [file join $::build_dir $level $stage.odb] "database of stage $stage"]
}

# Tracks

# The platform's tracks miss the cell grid, so the lower layers get the site
# width in x and a ninth of the row height in y.
proc make_ihp_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# Units and geometry

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Instance queries

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_one {pattern master} {
  set found {}
  foreach inst [insts_of_master $master] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "expected one $master named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Cell area, with each flop counted at the size of its scan twin
proc core_cell_area {{pattern *}} {
  set area 0.0
  set scan_area 0.0
  set flops 0
  set cells 0
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set size [master_area $master]
    set area [expr {$area + $size}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      incr flops
      set size [master_area [$db findMaster $twin]]
    }
    set scan_area [expr {$scan_area + $size}]
  }
  return [dict create cells $cells area $area flops $flops scan_area $scan_area]
}

proc macro_area {pattern} {
  set area 0.0
  foreach inst [insts_of_master $pattern] {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

# Reports

proc write_report {path title values} {
  set out [open $path w]
  puts $out "# $title"
  foreach {key value} $values {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    puts $out [format "%-28s %s" $key $value]
    flow_note [format "%-28s %s" $key $value]
  }
  close $out
}

proc read_report {path} {
  set values {}
  set in [open [need_file $path report] r]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    dict set values [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  return $values
}

# Scan flops

set ::scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_twin {master} {
  if {[dict exists $::scan_twins $master]} {
    return [dict get $::scan_twins $master]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net of a port inside its input pad, if it has one
proc core_net {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
      return [pin_net [$inst findITerm p2c]]
    }
  }
  return $net
}

# Swap every flop for its scan twin and tie its enable to the scan enable
# port. Run before the power grid: a swap on a built grid has crashed.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [core_net $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set scan [odb::dbInst_create $block [$db findMaster $twin] ${name}_scan_swap]
    odb::dbInst_destroy $inst
    $scan rename $name
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    incr swapped
  }
  flow_note "swapped $swapped flops for scan flops"
  return $swapped
}

# Clock roots

# Follow a clock pin back through buffers, inverters and clock gates to the
# port, mux or register that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    incr seen
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_clkbuf_* - sg13g2_clkinv_* - sg13g2_dlygate* {
        set input [$inst findITerm A]
      }
      sg13g2_*lgcp_* {
        set input [$inst findITerm CLK]
      }
      default {
        return [$inst getName]
      }
    }
    set net [$input getNet]
  }
  return unknown
}

# Scan chains

proc flop_clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc flop_output {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pair each first synchronizer stage with the flop that its output feeds, so
# that the chain runs from one to the other and never ends on the first stage.
proc synchronizer_pairs {flops first_stage_pattern} {
  set pairs {}
  foreach inst $flops {
    if {![string match $first_stage_pattern [$inst getName]]} {
      continue
    }
    set partner ""
    foreach iterm [[flop_output $inst] getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $load]} {
        set partner $load
      }
    }
    if {$partner eq ""} {
      flow_fail "synchronizer stage [$inst getName] drives no second stage"
    }
    dict set pairs $inst $partner
  }
  return $pairs
}

# Order flops by nearest neighbour from a start point; a synchronizer pair
# moves as one unit, entered at its first stage.
proc order_by_location {flops pairs start} {
  set followers [dict values $pairs]
  set units {}
  foreach inst $flops {
    if {$inst in $followers} {
      continue
    }
    if {[dict exists $pairs $inst]} {
      set tail [dict get $pairs $inst]
      lappend units [list [inst_center $inst] [inst_center $tail] [list $inst $tail]]
    } else {
      set point [inst_center $inst]
      lappend units [list $point $point [list $inst]]
    }
  }
  set order {}
  lassign $start x y
  while {[llength $units] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      lassign [lindex $unit 0] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order {*}[lindex $unit 2]
    lassign [lindex $unit 1] x y
  }
  return $order
}

proc nearest_group {groups point} {
  lassign $point x y
  set best ""
  set best_distance -1
  dict for {key insts} $groups {
    foreach inst $insts {
      lassign [inst_center $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
  }
  return $best
}

# Leave the scan enable free in the flow, so that shift paths get hold
# repair and the enable gets a buffer tree; sign-off holds it by case. It
# switches only at the shift clock, so its input delay is a share of the
# functional period that leaves its tree the whole cycle.
proc free_scan_enable {port clock late early} {
  unset_case_analysis [get_ports $port]
  set period [get_property [get_clocks $clock] period]
  set_input_delay -clock $clock -max [expr {$late * $period}] [get_ports $port]
  set_input_delay -clock $clock -min [expr {$early * $period}] [get_ports $port]
  flow_note "scan enable $port left free for repair"
}

proc hold_scan_enable {port} {
  set_case_analysis 0 [get_ports $port]
}

proc tie_high_net {} {
  set block [ord::get_db_block]
  set net [$block findNet scan_lockup_tie_hi]
  if {$net ne "NULL"} {
    return $net
  }
  set net [odb::dbNet_create $block scan_lockup_tie_hi]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
  [$tie findITerm L_HI] connect $net
  return $net
}

# Insert a latch that is open while the launching clock is low, so that a
# shift across two clock trees holds for half a cycle.
proc insert_lockup {name data clock} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  [$latch findITerm RESET_B] connect [tie_high_net]
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  lassign [inst_center [$data getFirstOutput]] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

# Take a port or pin off its net, and drop the net with its tie cell when
# nothing else is left on it.
proc detach {term} {
  set old [$term getNet]
  if {$old eq "NULL"} {
    return
  }
  $term disconnect
  if {[llength [$old getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return
    }
    lappend ties $inst
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $old
}

proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  detach $bterm
  $bterm connect $net
}

proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc pad_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_fail "port $name has no pad"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  flow_fail "port $name has no pad"
}

# Stitch one chain through the given flops, from a start net to an end.
# Flops are taken clock root by clock root, the root with the nearest flop
# first, each in location order, with a lockup latch wherever the root
# changes. Returns the chain's last net.
proc stitch_chain {name flops scan_in_net start first_stage_pattern} {
  set roots {}
  foreach inst $flops {
    dict lappend roots [clock_root [$inst findITerm CLK]] $inst
  }
  set pairs [synchronizer_pairs $flops $first_stage_pattern]
  set net $scan_in_net
  set previous ""
  set lockups 0
  set length 0
  set point $start
  while {[dict size $roots] > 0} {
    set root [nearest_group $roots $point]
    set group [dict get $roots $root]
    dict unset roots $root
    set order [order_by_location $group $pairs $point]
    if {$previous ne ""} {
      incr lockups
      set net [insert_lockup ${name}_lockup$lockups $net [flop_clock_net $previous]]
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [flop_output $inst]
      set previous $inst
      incr length
    }
    set point [inst_center $previous]
    flow_note "chain $name: [llength $order] flops on clock root $root"
  }
  flow_note "chain $name: $length flops, $lockups lockup latches"
  return [dict create net $net last $previous length $length lockups $lockups]
}

# Timing at the slow corner, with the sign-off derate on cells and wires
proc report_stage_timing {level stage derate} {
  set_timing_derate -late [expr {1.0 + $derate}]
  set_timing_derate -early [expr {1.0 - $derate}]
  set path [file join [level_dir $level] ${stage}_timing.rpt]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $path
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set out [open $path a]
  puts $out [format "wns %.3f" $wns]
  puts $out [format "tns %.3f" $tns]
  close $out
  flow_note [format "%s %s: wns %.3f ns, tns %.3f ns at the slow corner, derate %.2f" $level $stage $wns $tns $derate]
  return [list $wns $tns]
}

# Stage checks

# Read the constraints and fail on any that matches nothing, since a
# constraint lost to a renamed register would otherwise pass unseen.
proc read_constraints {level sdc} {
  set path [file join [level_dir $level] sdc_read.log]
  log_begin $path
  read_sdc [need_file $sdc "constraints"]
  log_end
  set in [open $path r]
  set lost {}
  while {[gets $in line] >= 0} {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      lappend lost $line
    }
  }
  close $in
  if {[llength $lost] > 0} {
    puts [join $lost \n]
    flow_fail "[llength $lost] constraints in $sdc match nothing"
  }
}

proc check_endpoints {level} {
  set path [file join [level_dir $level] check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock > $path
  set in [open $path r]
  set text [read $in]
  close $in
  if {[regexp {Warning: There (is|are) [0-9]+} $text]} {
    puts $text
    flow_fail "unconstrained or unclocked endpoints, listed in $path"
  }
  flow_note "every endpoint is constrained and clocked"
}

# Hold every block inside the core, on the manufacturing grid, apart from
# the others and in an orientation that its supply pins allow.
proc check_blocks {orientations} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    set allowed [dict get $orientations [$master getName]]
    if {[$inst getOrient] ni $allowed} {
      lappend faults "$name is [$inst getOrient], allowed $allowed"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    puts [join $faults \n]
    flow_fail "[llength $faults] block placement faults"
  }
  flow_note "[expr {[llength $boxes] / 2}] blocks legal"
}

# Fail on any supply pin left off its net, and on a broken grid
proc check_supplies {nets} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    puts [join [lrange $open 0 19] \n]
    flow_fail "[llength $open] supply pins are unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  flow_note "every supply pin is connected, and the grid of [join $nets {, }] is whole"
}
