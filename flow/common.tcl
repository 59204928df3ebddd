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

# Take the router's own settings from its hook, where the make include names one
set ::pnr_cts_options {}
set ::pnr_lane_cts_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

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
  set files [list [view_file CELLS $corner]]
  foreach macro $macros {
    if {[string match RM_IHPSG13_* $macro]} {
      lappend files [view_file $macro $corner]
    }
  }
  if {"pads" in $macros} {
    lappend files [view_file PADS $corner]
  }
  return $files
}

# Take each corner's views from flow/views.mk, which sign-off's corners match
proc view_file {kind corner} {
  set name VIEW_${kind}_$corner
  if {![info exists ::env($name)]} {
    flow_fail "$name is not set; run the flow through make"
  }
  return [need_file $::env($name) "$kind view of corner $corner"]
}

# Read the platform's technology, cell and memory views, which sign-off
# reads too: the kit's technology view names its top via rules otherwise,
# and a layout made with it does not read back. The kit has no bond pad.
proc read_physical {macros {extra_lefs {}}} {
  read_lef [file join $::platform_dir lef sg13g2_tech.lef]
  read_lef [file join $::platform_dir lef sg13g2_stdcell.lef]
  foreach macro $macros {
    if {$macro eq "pads"} {
      read_lef [file join $::kit_dir sg13g2_io lef sg13g2_io.lef]
      read_lef [file join $::platform_dir lef bondpad_70x70.lef]
    } else {
      read_lef [file join $::platform_dir lef $macro.lef]
    }
  }
  foreach lef $extra_lefs {
    read_lef [need_file $lef "block abstract"]
  }
}

proc read_timing {corner macros {extra_libs {}}} {
  set ::timing_corners [list $corner]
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
  set ::timing_corners $corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner $macros] {
      read_liberty -corner $corner $lib
    }
    foreach lib $extra_libs {
      read_liberty -corner $corner [need_file [string map [list %corner% $corner] $lib] "block timing view"]
    }
  }
}

# Estimate wires with the platform's values, their capacitance scaled for
# each loaded corner as extraction scales it and their vias at the
# technology LEF's resistance, so that placement, the clock tree and repair
# see the slow corner's wires as the routed layout does
proc set_wire_values {} {
  set in [open [file join $::platform_dir setRC.tcl]]
  set lines [split [read $in] \n]
  close $in
  set cuts [cut_resistances [file join $::platform_dir lef sg13g2_tech.lef]]
  foreach corner $::timing_corners {
    set scale [env_or RC_SCALE_$corner {}]
    if {![string is double -strict $scale]} {
      flow_fail "RC_SCALE_$corner is not set; run the flow through make"
    }
    set scope [expr {[llength $::timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line -> command]} {
        continue
      }
      set words [lrange $line 1 end]
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
      }

      # Take each via's resistance from the technology LEF, which
      # extraction and sign-off use (20 ohm a cut, ten times the
      # platform's estimate), in the estimate's kilohms
      set via [lsearch -exact $words -via]
      set index [lsearch -exact $words -resistance]
      if {$via >= 0 && $index >= 0 && [dict exists $cuts [lindex $words [expr {$via + 1}]]]} {
        lset words [expr {$index + 1}] [expr {[dict get $cuts [lindex $words [expr {$via + 1}]]] / 1000.0}]
      }
      $command {*}$words {*}$scope
    }
  }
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

proc write_report {path title values {digits 2}} {
  set out [open $path w]
  puts $out "# $title"
  foreach {key value} $values {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.${digits}f $value]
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

# Flops that stay out of scan, by instance name pattern
proc scan_kept_out {inst} {
  if {![info exists ::scan(keep_out)]} {
    return 0
  }
  foreach pattern $::scan(keep_out) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Swap every flop for its scan twin and tie its enable to the scan enable
# port. Run before the power grid: a swap on a built grid has crashed.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [core_net $scan_enable]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    if {[scan_kept_out $inst]} {
      flow_note "kept [$inst getName] out of scan"
      incr kept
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
  if {[info exists ::scan(keep_out)] && $kept != [llength $::scan(keep_out)]} {
    flow_fail "scan keep-out list $::scan(keep_out) matched $kept flops"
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

proc iterm_center {iterm} {
  set box [$iterm getBBox]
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

# Order flops by nearest neighbour, walking back from the chain's end point
# so that the last flop sits next to the scan output. A synchronizer pair
# moves as one unit and keeps its first stage ahead of its second.
proc order_by_location {flops pairs end} {
  set followers [dict values $pairs]
  set units {}
  foreach inst $flops {
    if {$inst in $followers} {
      continue
    }
    if {[dict exists $pairs $inst]} {
      set tail [dict get $pairs $inst]
      lappend units [list [inst_center $tail] [inst_center $inst] [list $inst $tail]]
    } else {
      set point [inst_center $inst]
      lappend units [list $point $point [list $inst]]
    }
  }
  set walked {}
  lassign $end x y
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
    lappend walked [lindex $unit 2]
    lassign [lindex $unit 1] x y
  }
  set order {}
  foreach unit [lreverse $walked] {
    lappend order {*}$unit
  }
  return $order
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

# Stitch one chain through the given flops from a start net, ending next to
# a given point, with a lockup latch wherever the clock root changes. The
# chain begins and ends on the main root: the scan input is timed on it, and
# the lane after the chain runs on it, so that no latch hands data to
# another clock outside a scan input. The flops of at most one other root
# lie between an entry register, the main root's flop nearest the start,
# and the rest. A shift path straight between two other clocks would be timed
# as a synchronous path between asynchronous clocks, so such a chain is
# refused. Returns the chain's last net.
proc stitch_chain {name flops scan_in_net start end first_stage_pattern main_root} {
  set roots {}
  foreach inst $flops {
    dict lappend roots [clock_root [$inst findITerm CLK]] $inst
  }
  set pairs [synchronizer_pairs $flops $first_stage_pattern]
  set others [lsearch -all -inline -not -exact [dict keys $roots] $main_root]
  if {[llength $others] > 1} {
    flow_fail "chain $name has roots [join $others {, }] besides the main root $main_root"
  }

  # Split the segments, each ordered back from the start of the next
  set segments {}
  if {![dict exists $roots $main_root]} {
    lappend segments [order_by_location [dict get $roots [lindex $others 0]] $pairs $end]
  } elseif {[llength $others] == 0} {
    lappend segments [order_by_location [dict get $roots $main_root] $pairs $end]
  } else {
    set paired [concat [dict keys $pairs] [dict values $pairs]]
    set head ""
    set best -1
    lassign $start x y
    foreach inst [dict get $roots $main_root] {
      if {$inst in $paired} {
        continue
      }
      lassign [inst_center $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best < 0 || $distance < $best} {
        set head $inst
        set best $distance
      }
    }
    if {$head eq ""} {
      flow_fail "chain $name has no main-root flop outside a synchronizer to take the scan input"
    }
    set rest [lsearch -all -inline -not -exact [dict get $roots $main_root] $head]
    set last [order_by_location $rest $pairs $end]
    set middle [order_by_location [dict get $roots [lindex $others 0]] $pairs [inst_center [lindex $last 0]]]
    set segments [list [list $head] $middle $last]
  }

  set net $scan_in_net
  set previous ""
  set lockups 0
  set length 0
  foreach order $segments {
    if {[llength $order] == 0} {
      continue
    }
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
    flow_note "chain $name: [llength $order] flops on clock root [clock_root [[lindex $order 0] findITerm CLK]]"
  }
  flow_note "chain $name: $length flops, $lockups lockup latches"
  return [dict create net $net last $previous length $length lockups $lockups]
}

# Spare cells

# Centers of an anchor's placed cells, split by x into equal groups
proc anchor_centers {pattern count} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match $pattern [$inst getName]]} {
      lappend points [inst_center $inst]
    }
  }
  if {[llength $points] < $count} {
    flow_fail "spare anchor $pattern matches [llength $points] placed cells"
  }
  set points [lsort -integer -index 0 $points]
  set size [expr {double([llength $points]) / $count}]
  set centers {}
  for {set k 0} {$k < $count} {incr k} {
    set group [lrange $points [expr {round($k * $size)}] [expr {round(($k + 1) * $size) - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend centers [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
  return $centers
}

# Points of a grid over the core that lie outside every block and macro
# with a margin, so that each point has standard-cell rows around it
proc open_grid_points {columns rows margin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set keep_out [expr {round($margin * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
  }
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $rows}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {round([$core xMin] + ($i + 0.5) * $step_x)}]
      set y [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]
      set open 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set open 0
          break
        }
      }
      if {$open} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Add one cluster of spare cells at a point. Its flops join the given
# clock, reset and scan enable nets with only D tied, so that the chains,
# the trees and repair take them in like any register. Every other cell is
# kept by dont_touch with its inputs tied low, a tie cell for each few pins,
# and its output open.
proc add_spare_cluster {name mix point nets tie_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $point x y
  set tie_net ""
  set tie_loads $tie_fanout
  set ties 0
  set cells 0
  set kept {}
  foreach {master count} $mix {
    set kind [string map {sg13g2_ {}} $master]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$k]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr cells
      set flop [is_scan_flop $inst]
      if {!$flop} {
        lappend kept $inst
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$flop && [dict exists $nets $pin]} {
          $iterm connect [dict get $nets $pin]
          continue
        }
        if {($flop && $pin ne "D") || [string match sg13g2_antenna* $master]} {
          continue
        }
        if {$tie_loads >= $tie_fanout} {
          set tie_net [odb::dbNet_create $block spare_${name}_tie${ties}_net]
          set tie [odb::dbInst_create $block [$db findMaster $::spare(tie_cell)] spare_${name}_tie$ties]
          [$tie findITerm L_LO] connect $tie_net
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          lappend kept $tie $tie_net
          set tie_loads 0
          incr ties
          incr cells
        }
        $iterm connect $tie_net
        incr tie_loads
      }
    }
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  return [list $cells $ties]
}

# Clock, reset and scan enable nets of the register that a cluster's
# flops follow
proc spare_nets {pattern} {
  foreach inst [insts_of_master sg13g2_sdf*] {
    if {[string match $pattern [$inst getName]]} {
      return [dict create CLK [[$inst findITerm CLK] getNet] RESET_B [[$inst findITerm RESET_B] getNet] \
        SCE [core_net $::scan(enable)]]
    }
  }
  flow_fail "no register named $pattern for the spare flops"
}

# Add every cluster of a level, anchored ones at the centers of their
# anchor's registers and general ones on the open points of a grid, and
# legalize them at once, so that they stay where the plan puts them
proc add_spares {} {
  set summary {}
  set total 0
  set number 0
  set anchored {}
  foreach {anchor kind count register} $::spare(anchored) {
    dict lappend anchored $anchor [list $kind $count $register]
  }
  dict for {anchor entries} $anchored {
    set wanted 0
    foreach entry $entries {
      incr wanted [lindex $entry 1]
    }
    set centers [anchor_centers $anchor $wanted]
    foreach entry $entries {
      lassign $entry kind count register
      if {$register eq "-"} {
        set register $::spare(register)
      }
      for {set k 0} {$k < $count} {incr k} {
        set point [lindex $centers 0]
        set centers [lrange $centers 1 end]
        lassign [add_spare_cluster c$number [dict get $::spare(mix) $kind] $point [spare_nets $register] $::spare(tie_fanout)] cells ties
        lappend summary [list c$number $kind $anchor $point $cells]
        incr total $cells
        incr number
      }
    }
  }
  lassign $::spare(grid) columns rows
  foreach point [open_grid_points $columns $rows $::spare(grid_margin)] {
    lassign [add_spare_cluster c$number [dict get $::spare(mix) general] $point [spare_nets $::spare(register)] $::spare(tie_fanout)] cells ties
    lappend summary [list c$number general grid $point $cells]
    incr total $cells
    incr number
  }
  flow_note "spares: $number clusters, $total cells"
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  flow_note "spares: legalized and held in place"
  return $summary
}

# Spread of each cluster from its point on the placed layout; a cluster
# whose farthest cell lies beyond the radius fails the stage
proc check_spares {summary radius} {
  set block [ord::get_db_block]
  set result {}
  set far 0
  foreach entry $summary {
    lassign $entry name kind anchor point cells
    lassign $point x y
    set largest 0.0
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {![string match spare_${name}_* [$inst getName]]} {
        continue
      }
      lassign [inst_center $inst] ix iy
      set distance [um [expr {abs($ix - $x) + abs($iy - $y)}]]
      set largest [expr {max($largest, $distance)}]
      set sum [expr {$sum + $distance}]
      incr count
    }
    if {$count != $cells} {
      flow_fail "spare cluster $name holds $count cells, $cells were added"
    }
    if {$largest > $radius} {
      flow_note "spare cluster $name reaches [format %.1f $largest] um from its point, over $radius"
      incr far
    }
    lappend result $name $kind $anchor [um $x] [um $y] $cells [expr {$sum / $count}] $largest
  }
  if {$far > 0} {
    flow_fail "$far spare clusters spread beyond $radius um"
  }
  return $result
}

# One line a cluster: name, kind, anchor, point, cells and spread
proc write_spare_report {level result} {
  set out [open [file join [level_dir $level] spares.rpt] w]
  puts $out "# $level spare clusters: name kind anchor x_um y_um cells mean_um farthest_um (Manhattan, from the point)"
  foreach {name kind anchor x y cells mean largest} $result {
    puts $out [format "%-6s %-9s %-30s %9.2f %9.2f %4d %7.1f %7.1f" $name $kind $anchor $x $y $cells $mean $largest]
  }
  close $out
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

# Clock structures

# Place a buffer at a point, snapped to the rows, between two nets. Nets
# and instances never share a name, which the netlist writers would merge.
proc place_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round([snap_down $x 0.48] * $dbu)}]
  set y [expr {round([snap_down $y 3.78] * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Every clock net at or below a net, through gates, muxes, buffers and
# inverters
proc clock_nets_below {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      switch -glob $master {
        sg13g2_*lgcp_* { set through [expr {$pin eq "CLK"}]; set out GCLK }
        sg13g2_mux2_* { set through [expr {$pin in {A0 A1}}]; set out X }
        sg13g2_buf_* - sg13g2_clkbuf_* { set through 1; set out X }
        sg13g2_inv_* - sg13g2_clkinv_* { set through 1; set out Y }
        default { set through 0 }
      }
      if {!$through} {
        continue
      }
      set next [[$inst findITerm $out] getNet]
      if {$next ne "NULL" && $next ni $found} {
        lappend found $next
        lappend queue $next
      }
    }
  }
  return $found
}

# Mean, least and largest rising arrival at the flops of one clock
proc register_arrivals {clock} {
  set count 0
  set sum 0.0
  set least 1e9
  set largest -1e9
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    incr count
    set sum [expr {$sum + $arrival}]
    set least [expr {min($least, $arrival)}]
    set largest [expr {max($largest, $arrival)}]
  }
  if {$count == 0} {
    flow_fail "no register of $clock has an arrival"
  }
  return [dict create count $count mean [expr {$sum / $count}] least $least largest $largest]
}

# Least, median and largest rising arrival at the flops of one clock, and
# the spread above the median
proc register_spread {clock} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    flow_fail "no register of $clock has an arrival"
  }
  set sorted [lsort -real $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  return [dict create count [llength $sorted] least [lindex $sorted 0] median $median \
    largest [lindex $sorted end] above [expr {[lindex $sorted end] - $median}]]
}

# Rising arrival at a pin of an instance
# Clock pin of a register or lockup latch
proc sink_clock_pin {inst} {
  if {[string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
    return GATE_N
  }
  return CLK
}

proc flop_arrival {inst pin} {
  set name [$inst getName]/$pin
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    flow_fail "pin $name not found by the timer"
  }
  return [get_property $pins arrival_max_rise]
}

proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq ""} {
    flow_fail "pin $name has no arrival"
  }
  return $arrival
}

# Delay a branch: put a run of buffers in front of the clock input of its
# driver, a buffer, an inverter or a clock gate
proc delay_branch {name driver count master} {
  delay_branch_cells $name $driver [lrepeat $count $master]
}

proc delay_branch_cells {name driver masters} {
  set input [$driver findITerm A]
  if {$input eq "NULL"} {
    set input [$driver findITerm CLK]
  }
  set net [$input getNet]
  lassign [inst_center $driver] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $input disconnect
  set index 0
  foreach master $masters {
    set out [odb::dbNet_create [ord::get_db_block] ${name}_delay${index}_net]
    place_buffer $master ${name}_delay$index $net $out \
      [expr {double($x) / $dbu - 4.0 * ($index + 1)}] [expr {double($y) / $dbu}]
    set net $out
    incr index
  }
  $input connect $net
}

# Cells for a delay, the longest delay cells first and buffers last, so
# that the cell next to the driver can be trimmed in size. Each cell's
# delay is its estimate at the slow corner driving the next one.
proc delay_cells_for {delay} {
  if {![string is double -strict $delay] || $delay > 5.0} {
    flow_fail "a delay of $delay ns is beyond any branch: an arrival is missing"
  }
  set masters {}
  set least [lindex $::clock(delay_cells) end]
  set left $delay
  foreach {master step} [lrange $::clock(delay_cells) 0 end-2] {
    while {$left >= $step + $::clock(delay_reserve)} {
      lappend masters $master
      set left [expr {$left - $step}]
    }
  }
  set count [expr {int(floor($left / $least + 0.25))}]
  return [concat $masters [lrepeat [expr {max($count, 0)}] [lindex $::clock(delay_cells) end-1]]]
}

proc delay_sum {masters} {
  set sum 0.0
  foreach master $masters {
    set sum [expr {$sum + [dict get $::clock(delay_cells) $master]}]
  }
  return $sum
}

# Delay a branch by about a given time; returns the number of cells
proc delay_branch_by {name driver delay} {
  set masters [delay_cells_for $delay]
  if {[llength $masters] > 0} {
    delay_branch_cells $name $driver $masters
  }
  return [llength $masters]
}

# Try a tap and the last delay buffer ahead of it in each size, and keep
# the pair whose sink pin arrives nearest the target; a measure, a command,
# takes the pin's place where the target is a subtree's median
proc trim_tap {tap pin target {measure {}}} {
  if {$measure eq {}} {
    set measure [list pin_arrival $pin]
  }
  set driver [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
  set driver_sizes [list [[$driver getMaster] getName]]
  if {[[$driver getMaster] getName] in $::clock(delay_trim_cells)} {
    set driver_sizes $::clock(delay_trim_cells)
  }
  set before [{*}$measure]
  set best [list [[$tap getMaster] getName] [[$driver getMaster] getName] [expr {abs($before - $target)}]]
  foreach tap_size $::clock(tap_trim_cells) {
    foreach driver_size $driver_sizes {
      $tap swapMaster [[ord::get_db] findMaster $tap_size]
      $driver swapMaster [[ord::get_db] findMaster $driver_size]
      estimate_parasitics -placement
      array unset ::clock_latest
      set error [expr {abs([{*}$measure] - $target)}]
      if {$error < [lindex $best 2]} {
        set best [list $tap_size $driver_size $error]
      }
    }
  }
  $tap swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate_parasitics -placement
  flow_note [format "%s: tap %s after %s, %.3f ns, was %.3f, target %.3f" \
    [expr {$pin eq "" ? [$tap getName] : $pin}] [lindex $best 0] [lindex $best 1] [{*}$measure] $before $target]
}

# Try every combination of sizes for a few cells and keep the one with the
# least error; choices is a list of {instance sizes} pairs and error a
# command that returns the error to minimize
proc trim_sizes {choices error} {
  set combos {{}}
  foreach choice $choices {
    lassign $choice inst sizes
    set next {}
    foreach combo $combos {
      foreach size $sizes {
        lappend next [concat $combo [list [list $inst $size]]]
      }
    }
    set combos $next
  }
  set start [lmap choice $choices {list [lindex $choice 0] [[[lindex $choice 0] getMaster] getName]}]
  set first [{*}$error]
  set tried [list [list $start $first]]
  foreach combo $combos {
    foreach pick $combo {
      [lindex $pick 0] swapMaster [[ord::get_db] findMaster [lindex $pick 1]]
    }
    estimate_parasitics -placement
    array unset ::clock_latest
    lappend tried [list $combo [{*}$error]]
  }

  # Of the combinations within the trim's resolution of the least error,
  # keep the one with the smallest cells, which costs the least clock power
  set least [tcl::mathfunc::min {*}[lmap entry $tried {lindex $entry 1}]]
  set best $start
  set best_error $first
  set best_drive 1e9
  foreach entry $tried {
    lassign $entry combo value
    if {$value > $least + $::clock(trim_resolution)} {
      continue
    }
    set drive 0
    foreach pick $combo {
      if {[regexp {_(\d+)$} [lindex $pick 1] -> strength]} {
        incr drive $strength
      }
    }
    if {$drive < $best_drive || ($drive == $best_drive && $value < $best_error)} {
      set best $combo
      set best_error $value
      set best_drive $drive
    }
  }
  foreach pick $best {
    [lindex $pick 0] swapMaster [[ord::get_db] findMaster [lindex $pick 1]]
  }
  estimate_parasitics -placement
  array unset ::clock_latest
  return [list $first $best_error [lmap pick $best {lindex $pick 1}]]
}

# The cell that drives an instance's clock input
proc input_driver {inst} {
  set input [$inst findITerm A]
  return [[[$input getNet] getFirstOutput] getInst]
}

# Children of a clock net: its flops, and the nets behind buffers,
# inverters and clock gates on it
proc clock_children {net} {
  set flops {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set out ""
    switch -glob [[$inst getMaster] getName] {
      sg13g2_*df* { if {$pin eq "CLK"} { lappend flops $inst } }
      sg13g2_dllrq_* { if {$pin eq "GATE_N"} { lappend flops $inst } }
      sg13g2_*lgcp_* { if {$pin eq "CLK"} { set out GCLK } }
      sg13g2_buf_* { set out X }
      sg13g2_inv_* { set out Y }
    }
    if {$out ne "" && [[$inst findITerm $out] getNet] ne "NULL"} {
      lappend nets [[$inst findITerm $out] getNet]
    }
  }
  return [list $flops $nets]
}

# Latest flop arrival below a clock net, kept per net
proc subtree_latest {net} {
  if {[info exists ::clock_latest($net)]} {
    return $::clock_latest($net)
  }
  lassign [clock_children $net] flops nets
  set latest -1e9
  foreach inst $flops {
    set arrival [flop_arrival $inst [sink_clock_pin $inst]]
    if {$arrival ne ""} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  foreach child $nets {
    set latest [expr {max($latest, [subtree_latest $child])}]
  }
  set ::clock_latest($net) $latest
  return $latest
}

# Bring the early branches of a clock up to its late registers. The tree
# builder balances each given net alone, so the registers behind a clock
# gate come one gate and one subtree later than those on the free
# branches. Each branch is delayed as high up as all its registers allow.
proc balance_branches {root target tolerance {given 0.0}} {
  set added 0
  set latest [subtree_latest $root]
  if {$latest < 0} {
    return 0
  }
  set need [expr {$target - $latest - $given}]
  set output [$root getFirstOutput]
  if {$need > $tolerance && $output ne "NULL"} {
    set masters [delay_cells_for [expr {$need - $tolerance / 2}]]
    if {[llength $masters] > 0} {
      set driver [$output getInst]
      delay_branch_cells [$driver getName]_balance $driver $masters
      set given [expr {$given + [delay_sum $masters]}]
      incr added [llength $masters]
    }
  }
  lassign [clock_children $root] flops children
  foreach child $children {
    incr added [balance_branches $child $target $tolerance $given]
  }

  # Flops that share a net with a later gate get a delayed net of their own
  if {[llength $children] > 0 && [llength $flops] > 0} {
    set latest -1e9
    foreach inst $flops {
      set latest [expr {max($latest, [flop_arrival $inst [sink_clock_pin $inst]])}]
    }
    set masters [delay_cells_for [expr {$target - $latest - $given - $tolerance / 2 \
      - [lindex $::clock(delay_cells) end]}]]
    if {$target - $latest - $given > $tolerance} {
      set name [$root getName]_split
      set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
      lassign [inst_center [lindex $flops 0]] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set driver [place_buffer $::clock(split_cell) $name $root $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      foreach inst $flops {
        set pin [$inst findITerm [sink_clock_pin $inst]]
        $pin disconnect
        $pin connect $net
      }
      if {[llength $masters] > 0} {
        delay_branch_cells $name $driver $masters
      }
      incr added [expr {[llength $masters] + 1}]
    }
  }
  return $added
}

# Move the clock pins of late sinks, and of clock gates whose registers come
# late, one level up the tree, where balancing can only delay early
# branches. A pin moves only onto a buffer's input net inside the tree whose
# driver keeps within the fanout limit. Returns the number of pins moved.
proc hoist_late_sinks {root target tolerance fanout_limit} {
  set moved 0
  set queue [list $root]
  set late {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [clock_children $net] flops nets
    foreach inst $flops {
      set arrival [flop_arrival $inst [sink_clock_pin $inst]]
      if {$arrival ne "" && $arrival > $target + $tolerance} {
        lappend late [list $net [$inst findITerm [sink_clock_pin $inst]]]
      }
    }
    foreach child $nets {
      set driver [[$child getFirstOutput] getInst]
      if {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} {
        if {[subtree_latest $child] > $target + $tolerance} {
          lappend late [list $net [$driver findITerm CLK]]
        }
        continue
      }
      lappend queue $child
    }
  }
  foreach entry $late {
    lassign $entry net pin
    if {$net eq $root} {
      continue
    }
    # Climb past full buffers to a net with room: two levels at most for a
    # clock gate, one for a register, whose pin would otherwise hang on a
    # long upper net (167 ps of slew at the typical corner)
    set parent ""
    set current $net
    set levels [expr {[string match sg13g2_*lgcp_* [[[$pin getInst] getMaster] getName]] ? 2 : 1}]
    for {set level 0} {$level < $levels && $current ne $root} {incr level} {
      set driver [[$current getFirstOutput] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set current [[$driver findITerm A] getNet]
      if {[input_loads $current] < $fanout_limit} {
        set parent $current
        break
      }
    }
    if {$parent eq ""} {
      continue
    }
    $pin disconnect
    $pin connect $parent
    incr moved
  }
  return $moved
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Remove the clock buffers that lifting left without a load, and then
# their drivers, which would otherwise stay as wires to nothing
proc remove_idle_clock_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}

# Arrival that most of a clock's flops reach below a net
proc clock_target {root share} {
  set arrivals {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [clock_children $net] flops nets
    foreach inst $flops {
      set arrival [flop_arrival $inst [sink_clock_pin $inst]]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    lappend queue {*}$nets
  }
  if {[llength $arrivals] == 0} {
    flow_fail "no flop below clock net [$root getName] has an arrival"
  }
  set sorted [lsort -real $arrivals]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

# Lane insertion from its view: the largest clock tree path at the
# sharpest clock slew, which is the registers' insertion. The least path is
# the memories', which lead the registers on purpose.
proc view_insertion {lib} {
  set in [open [need_file $lib "block timing view"] r]
  set text [read $in]
  close $in
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(\[^)\]*\\) \{\\s*values\\(\"(\[0-9.\]+)" $text -> value]} {
      flow_fail "$lib has no $kind"
    }
    lappend values $value
  }
  return [lindex $values 1]
}

# Resistance of each cut layer in a technology LEF
proc cut_resistances {lef} {
  set in [open $lef]
  set values {}
  set layer ""
  set cut 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $in
  if {[dict size $values] == 0} {
    flow_fail "no cut layer resistance in $lef"
  }
  return $values
}

# Extract the routed wires for the timer, and give no wire capacitance to
# nets that have no wire. Pad nets are joined by abutment, and the
# extraction counts the metal of their pad and bond pad pins as wire (about
# 1.6 pF a port), which the pads' Liberty already holds.
# Each corner then reads its own copy, whose capacitance unit carries the
# corner's scale (RC_SCALE_* of flow/views.mk), as sign-off's parasitics do.
proc extract_routed {level rules corners {folder {}}} {
  if {$folder eq {}} {
    set folder [level_dir $level]
  }

  # Give each via layer the resistance of the technology LEF, as sign-off
  # does: the database read back from a stage holds none, and without them
  # the extraction read a third to a fifth of sign-off's wire resistance
  dict for {name ohms} [cut_resistances [file join $::platform_dir lef sg13g2_tech.lef]] {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  extract_parasitics -ext_model_file $rules
  set unwired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
      dict set unwired [$net getName] 1
    }
  }
  set path [file join $folder extracted.spef]
  write_spef $path

  # Zero each capacitance of those nets
  set in [open $path]
  set out [open [file join $folder nominal.spef] w]
  set names {}
  set zeroing 0
  set zeroed 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> id name]} {
      dict set names $id [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+) } $line -> id]} {
      set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
      set zeroing [dict exists $unwired $name]
      if {$zeroing} {
        set line "*D_NET $id 0"
        incr zeroed
      }
    } elseif {[regexp {^\*(RES|END)} $line]} {
      set zeroing 0
    } elseif {$zeroing && [regexp {^(\d+ \S+( \S+)?) \S+$} $line -> head]} {
      set line "$head 0"
    }
    puts $out $line
  }
  close $in
  close $out
  flow_note "$level: $zeroed nets without wires keep no extracted capacitance"

  # Write and read each corner's copy
  foreach corner $corners {
    set scale [env_or RC_SCALE_$corner {}]
    if {![string is double -strict $scale]} {
      flow_fail "RC_SCALE_$corner is not set; run the flow through make"
    }
    set in [open [file join $folder nominal.spef]]
    set out [open [file join $folder $corner.spef] w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT (\S+) (\S+)$} $line -> unit name]} {
        set line "*C_UNIT [expr {$unit * $scale}] $name"
        set scaled 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
      flow_fail "no capacitance unit in [file join $folder nominal.spef]"
    }
    if {[llength $corners] == 1} {
      read_spef [file join $folder $corner.spef]
    } else {
      read_spef -corner $corner [file join $folder $corner.spef]
    }
    flow_note "$level: $corner corner reads the extracted capacitance times $scale"
  }
}
