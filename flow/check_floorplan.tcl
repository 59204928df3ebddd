# Floorplan and scan check

set level $::env(LEVEL)
source [file join [file dirname [file normalize [info script]]] $level setup.tcl]
set def [env_or DEF [file join $::build_dir $level place.def]]

# Targets of the plan
set targets(corr_lane) {
  row_density_max 0.70
  macro_west 40.0
  memory_band_min 100.0
  memories {*u_state_ram* R0 south *u_acc_ram* MX north}
  clock_port clk
  scan_ports {scan_in scan_out}
  chains 1
  top_signal_layer Metal5
  supply_pin_layer TopMetal1
  supply_rail_layer Metal1
  supply_grid_layers {TopMetal1 TopMetal2}
  supply_memory_layer Metal5
  supply_patch_max {1.0 12.0}
}
set targets(osoyoos_corr) {
  row_density_max 0.70
  start_utilization 0.53
  die_margin 720.0
  west_channel 250.0
  lane_east_margin 10.0
  lane_gap 10.0
  lanes 4
  top_region_min 560.0
  pads_per_side 14
  port_sides {
    west {CORE_CLK RST_N SAMPLE_CLK I[0] I[1] Q[0] Q[1]}
    north {SCLK CS_N MOSI MISO IRQ EPOCH}
    east {TEST_MODE SCAN_EN BIST_DONE SCAN_IN[0] SCAN_IN[1] SCAN_IN[2] SCAN_IN[3]
          SCAN_OUT[0] SCAN_OUT[1] SCAN_OUT[2] SCAN_OUT[3]}
    south {}
  }
  supplies {
    south {sg13g2_IOPadVdd 5 sg13g2_IOPadVss 5 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
    west {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 3 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    north {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
    east {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  }
  southernmost_west CORE_CLK
  memories {*u_param_ram* R0 south *u_epoch_ram0* MX north *u_epoch_ram1* R0 south}
  chains 4
  chain_balance 0.05
  top_signal_layer Metal5
  supply_rail_layer Metal1
  supply_grid_layers {TopMetal1 TopMetal2}
  supply_memory_layer Metal5
  supply_patch_max {1.0 12.0}
}
set target $targets($level)

# Record each result; a check that cannot run counts as failed
set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts "check: pass  $name: $detail"
  } else {
    puts "check: FAIL  $name: $detail"
    incr ::failures
  }
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc center {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc named {insts pattern} {
  set found {}
  foreach inst $insts {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Read the layout
if {![file exists $def]} {
  result layout 0 "no layout at $def"
  exit 1
}
if {$level eq "corr_lane"} {
  read_physical $::macros
} else {
  read_physical $::macros [list $::lane_lef]
}
read_def $def
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
puts "check: $level from $def, die [format {%.2f x %.2f} $die_width $die_height] um"

# Utilization of the rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
set density_max [dict get $target row_density_max]
if {$row_area > 0} {
  set density [expr {$cell_area / $row_area}]
  result utilization [expr {$density <= $density_max}] \
    [format "cells fill %.3f of the rows, at most %.2f" $density $density_max]
} else {
  result utilization 0 "the layout has no rows"
}
result placement [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Memories: orientation and place, with the side their pins face
set memories [insts_of_master RM_IHPSG13_*]
set boxes {}
foreach {pattern orient facing} [dict get $target memories] {
  set found [named $memories $pattern]
  if {[llength $found] != 1} {
    result "memory $pattern" 0 "[llength $found] instances found"
    continue
  }
  set inst [lindex $found 0]
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  dict set boxes $pattern $box
  result "orientation $name" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], wanted $orient"
  if {$level eq "corr_lane"} {
    set west [expr {[lindex $box 0] - $die_left}]
    result "west offset $name" [near $west [dict get $target macro_west] 0.5] [format "%.2f um from the west edge" $west]
  } else {
    result "east edge $name" [near [lindex $box 2] $core_right 0.5] \
      [format "east side at %.2f um, core edge at %.2f um" [lindex $box 2] $core_right]
  }
}
foreach inst $memories {
  result "orientation kind [$inst getName]" [expr {[$inst getOrient] in {R0 MX}}] "[$inst getOrient], only R0 or MX"
}

# Keep two memories from standing side by side
set side_by_side 0
foreach first $memories {
  foreach second $memories {
    if {[$first getId] < [$second getId]} {
      lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
      lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
      if {$ay0 < $by1 && $by0 < $ay1} {
        incr side_by_side
      }
    }
  }
}
result "memories side by side" [expr {$side_by_side == 0}] "$side_by_side pairs share a band of rows"

# Keep cells out of the blocks' halos
if {$level eq "corr_lane"} {
  set halo [list $::lane(halo_x) $::lane(halo_y)]
} else {
  set halo [list $::chip(halo_x) $::chip(halo_y)]
}
lassign $halo halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo_x + 0.01}] [expr {$y0 - $halo_y + 0.01}] \
      [expr {$x1 + $halo_x - 0.01}] [expr {$y1 + $halo_y - 0.01}]]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach keep $keepouts {
    lassign $keep kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a block's keep-out of $halo_x x $halo_y um [lrange $intruders 0 2]"

# Hold the routing layers and the wires to Metal5
set top_level [layer_level [dict get $target top_signal_layer]]
lassign [split $::route(signal_layers) -] low_layer high_layer
result "routing layers" [expr {[layer_level $high_layer] <= $top_level}] \
  "signal layers $::route(signal_layers), at most [dict get $target top_signal_layer]"
set high_nets {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_nets [$net getName]
      break
    }
  }
}
result "signal wires" [expr {[llength $high_nets] == 0}] "[llength $high_nets] nets above [dict get $target top_signal_layer]"

# Hold the supply straps to the grid's layers: the cells' rails, the grid
# layers anywhere, and the memory layer only over the memories and their
# keep-outs. Vias may stand anywhere.
set rail_layer [dict get $target supply_rail_layer]
set grid_layers [dict get $target supply_grid_layers]
set memory_layer [dict get $target supply_memory_layer]
set memory_boxes {}
foreach inst [insts_of_master RM_IHPSG13_*] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend memory_boxes [list [expr {$x0 - $halo_x - 0.01}] [expr {$y0 - $halo_y - 0.01}] \
    [expr {$x1 + $halo_x + 0.01}] [expr {$y1 + $halo_y + 0.01}]]
}
set patch_max [dict get $target supply_patch_max]
set straps 0
set patches 0
set stray {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      # The grid builder pads a via stack with thin patches of metal, at most
      # as long as the widest strap or ring above; they are part of the via
      # stack, not straps
      set layer [[$sbox getTechLayer] getName]
      set sides [lsort -real [list [um [$sbox getDX]] [um [$sbox getDY]]]]
      if {[$sbox getWireShapeType] eq "DRCFILL" && [lindex $sides 0] <= [lindex $patch_max 0]
          && [lindex $sides 1] <= [lindex $patch_max 1]} {
        incr patches
        continue
      }
      incr straps
      if {$layer eq $rail_layer || $layer in $grid_layers} {
        continue
      }
      set inside 0
      if {$layer eq $memory_layer} {
        lassign [box_um $sbox] x0 y0 x1 y1
        foreach memory $memory_boxes {
          lassign $memory mx0 my0 mx1 my1
          if {$x0 >= $mx0 && $y0 >= $my0 && $x1 <= $mx1 && $y1 <= $my1} {
            set inside 1
            break
          }
        }
      }
      if {!$inside} {
        lassign [box_um $sbox] x0 y0 x1 y1
        lappend stray [format "%s %s (%.2f %.2f %.2f %.2f)" [$net getName] $layer $x0 $y0 $x1 $y1]
      }
    }
  }
}
result "supply straps" [expr {$straps > 0 && [llength $stray] == 0}] \
  "$straps supply shapes and $patches via patches, [llength $stray] outside $rail_layer rails, [join $grid_layers {, }] and $memory_layer over memories [lrange $stray 0 1]"

# Lane ports: west edge, layers, spread, clock at mid-height
if {$level eq "corr_lane"} {
  set wrong_side {}
  set wrong_layer {}
  set heights {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        if {($supply && $layer ne [dict get $target supply_pin_layer]) || (!$supply && [layer_level $layer] > $top_level)} {
          lappend wrong_layer [$bterm getName]
        }
      }
    }
    if {$supply} {
      continue
    }
    set box [box_um [$bterm getBBox]]
    if {![near [lindex $box 0] $die_left 0.01]} {
      lappend wrong_side [$bterm getName]
    }
    lappend heights [lindex [center $box] 1]
  }
  result "port side" [expr {[llength $wrong_side] == 0}] \
    "[llength $heights] ports, [llength $wrong_side] off the west edge [lrange $wrong_side 0 4]"
  result "port layers" [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins on a wrong layer [lrange $wrong_layer 0 4]"
  set heights [lsort -real $heights]
  set span [expr {[llength $heights] > 1 ? ([lindex $heights end] - [lindex $heights 0]) / $die_height : 0}]
  result "port spread" [expr {$span >= 0.8}] [format "ports span %.2f of the west edge" $span]
  set clock_port [$block findBTerm [dict get $target clock_port]]
  if {$clock_port eq "NULL"} {
    result "clock port" 0 "no port [dict get $target clock_port]"
  } else {
    set clock_y [lindex [center [box_um [$clock_port getBBox]]] 1]
    result "clock port" [near $clock_y [expr {$die_height / 2}] [expr {0.05 * $die_height}]] \
      [format "at %.2f um, mid-height %.2f um" $clock_y [expr {$die_height / 2}]]
  }

  # Memory band and sides
  if {[dict exists $boxes *u_state_ram*] && [dict exists $boxes *u_acc_ram*]} {
    set state [dict get $boxes *u_state_ram*]
    set accumulate [dict get $boxes *u_acc_ram*]
    result "state memory north" [near [lindex $state 3] $core_top 0.01] [format "top at %.2f um, core top %.2f um" [lindex $state 3] $core_top]
    result "accumulator memory south" [near [lindex $accumulate 1] $core_bottom 0.01] \
      [format "bottom at %.2f um, core bottom %.2f um" [lindex $accumulate 1] $core_bottom]
    set band [expr {[lindex $state 1] - [lindex $accumulate 3]}]
    result "memory band" [expr {$band >= [dict get $target memory_band_min]}] \
      [format "%.2f um, at least %.1f um" $band [dict get $target memory_band_min]]
  }
}

# Chip: square core, margins, lanes, top region and pads
if {$level eq "osoyoos_corr"} {
  set side [expr {$core_right - $core_left}]
  result "square core" [near $side [expr {$core_top - $core_bottom}] 0.5] \
    [format "%.2f x %.2f um" $side [expr {$core_top - $core_bottom}]]
  result "die margin" [near [expr {$die_width - $side}] [dict get $target die_margin] 10.0] \
    [format "die %.2f um over the core side" [expr {$die_width - $side}]]
  set plan [read_report [file join $::build_dir osoyoos_corr plan.rpt]]
  set start [expr {([dict get $plan all_scan_cell_area_um2] + [dict get $plan sram_area_um2]) / ($side * ($core_top - $core_bottom))}]
  result "start utilization" [near $start [dict get $target start_utilization] 0.01] \
    [format "%.3f of the core at the floorplan, target %.2f" $start [dict get $target start_utilization]]

  set lanes [insts_of_master corr_lane]
  result "lane count" [expr {[llength $lanes] == [dict get $target lanes]}] "[llength $lanes] lanes"
  set previous_top ""
  set lanes_top $core_bottom
  for {set k 0} {$k < [llength $lanes]} {incr k} {
    set found [named $lanes *u_lane$k]
    if {[llength $found] != 1} {
      result "lane $k" 0 "no instance u_lane$k"
      continue
    }
    set lane [lindex $found 0]
    lassign [box_um [$lane getBBox]] x0 y0 x1 y1
    result "lane $k orientation" [expr {[$lane getOrient] eq "R0"}] [$lane getOrient]
    result "lane $k west channel" [expr {$x0 - $core_left >= [dict get $target west_channel]}] \
      [format "starts %.2f um from the core's west edge" [expr {$x0 - $core_left}]]
    result "lane $k east margin" [near [expr {$core_right - $x1}] [dict get $target lane_east_margin] 1.0] \
      [format "ends %.2f um from the core's east edge" [expr {$core_right - $x1}]]
    if {$k == 0} {
      result "lane 0 south" [near $y0 $core_bottom 0.01] [format "at %.2f um" $y0]
    } else {
      result "lane $k gap" [near [expr {$y0 - $previous_top}] [dict get $target lane_gap] 1.0] \
        [format "%.2f um above lane [expr {$k - 1}]" [expr {$y0 - $previous_top}]]
    }
    set previous_top $y1
    set lanes_top [expr {max($lanes_top, $y1)}]
  }
  set top_region [expr {$core_top - $lanes_top}]
  result "top region" [expr {$top_region >= [dict get $target top_region_min]}] \
    [format "%.2f um above the lanes, at least %.1f um" $top_region [dict get $target top_region_min]]
  if {[dict exists $boxes *u_param_ram*] && [dict exists $boxes *u_epoch_ram0*] && [dict exists $boxes *u_epoch_ram1*]} {
    set param [dict get $boxes *u_param_ram*]
    set epoch0 [dict get $boxes *u_epoch_ram0*]
    set epoch1 [dict get $boxes *u_epoch_ram1*]
    result "parameter memory above the lanes" [expr {[lindex $param 1] >= $lanes_top}] \
      [format "bottom at %.2f um, lanes end at %.2f um" [lindex $param 1] $lanes_top]
    result "epoch memories at the north edge" [expr {[near [lindex $epoch1 3] $core_top 0.01] && [lindex $epoch0 3] < [lindex $epoch1 1]}] \
      [format "top at %.2f um, core top %.2f um" [lindex $epoch1 3] $core_top]
  }

  # Pads: side of every pad, supplies per side, no abutment
  set pad_insts {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      lappend pad_insts $inst
    }
  }
  proc pad_side {inst} {
    lassign [center [box_um [$inst getBBox]]] x y
    lassign [box_um [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
    set distances [list [expr {$x - $x0}] west [expr {$x1 - $x}] east [expr {$y - $y0}] south [expr {$y1 - $y}] north]
    return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  }
  foreach side {west north east south} {
    set count($side) 0
  }
  foreach inst $pad_insts {
    incr count([pad_side $inst])
  }
  foreach side {west north east south} {
    result "pads $side" [expr {$count($side) == [dict get $target pads_per_side]}] "$count($side) pads"
    foreach port [dict get $target port_sides $side] {
      set bterm [$block findBTerm $port]
      set pad ""
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
          if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad [$iterm getInst]
          }
        }
      }
      if {$pad eq ""} {
        result "pad $port" 0 "no pad found"
      } else {
        result "pad $port" [expr {[pad_side $pad] eq $side}] "on the [pad_side $pad] side"
      }
    }
    dict for {master wanted} [dict get $target supplies $side] {
      set have 0
      foreach inst $pad_insts {
        if {[[$inst getMaster] getName] eq $master && [pad_side $inst] eq $side} {
          incr have
        }
      }
      result "supplies $side $master" [expr {$have == $wanted}] "$have, wanted $wanted"
    }
  }
  set west_pads {}
  foreach inst $pad_insts {
    if {[pad_side $inst] eq "west"} {
      lappend west_pads [list [lindex [center [box_um [$inst getBBox]]] 1] $inst]
    }
  }
  set lowest [lindex [lsort -real -index 0 $west_pads] 0 1]
  set clock_pad [[[$block findBTerm [dict get $target southernmost_west]] getNet] getITerms]
  set southernmost 0
  foreach iterm $clock_pad {
    if {[$iterm getInst] eq $lowest} {
      set southernmost 1
    }
  }
  result "southernmost west pad" $southernmost "[$lowest getName] is lowest on the west side"
  set touching 0
  foreach first $pad_insts {
    foreach second $pad_insts {
      if {[$first getId] < [$second getId]} {
        lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
        lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
        if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
          incr touching
        }
      }
    }
  }
  result "pad spacing" [expr {$touching == 0}] "$touching pairs of pads abut, a filler must stand between"
}

# Scan chains: trace each from its input through scan pins to its output.
# Repair may put buffers or inverter pairs on a chain net, so both are followed.
proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads port:[$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ([string match sg13g2_dll* $master] && $pin eq "D")
        || ($master eq "corr_lane" && $pin eq "scan_in")} {
      lappend loads $iterm
    } elseif {[string match sg13g2_IOPadOut* $master] && $pin eq "c2p"} {
      set pad_net [[$inst findITerm pad] getNet]
      if {$pad_net ne "NULL" && [llength [lsearch -all -inline [lmap bterm [$pad_net getBTerms] {$bterm getName}] SCAN_OUT*]] > 0} {
        lappend loads $iterm
      }
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_inv_* $master]} {
      set out [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[chain_loads $out]
      }
    }
  }
  return $loads
}

proc chain_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "corr_lane"} {
    return [[$inst findITerm scan_out] getNet]
  }
  return [[$inst findITerm Q] getNet]
}

# Follow a clock pin to its port, mux or register, through buffers and gates
proc check_clock_root {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_clkbuf_* - sg13g2_clkinv_* {
        set net [[$cell findITerm A] getNet]
      }
      sg13g2_*lgcp_* {
        set net [[$cell findITerm CLK] getNet]
      }
      default {
        return [$cell getName]
      }
    }
  }
  return unknown
}

# Walk a chain from a net until the stop port or an output pad
proc trace_chain {start_net stop_port} {
  set net $start_net
  set flops {}
  set problems {}
  set previous ""
  set last_kind ""
  for {set step 0} {$step < 100000} {incr step} {
    set loads [chain_loads $net]
    if {"port:$stop_port" in $loads} {
      return [dict create flops $flops problems $problems end $stop_port]
    }
    set loads [lsearch -all -inline -not $loads port:*]
    if {[llength $loads] != 1} {
      lappend problems "net [$net getName] feeds [llength $loads] scan inputs"
      break
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPadOut* $master]} {
      return [dict create flops $flops problems $problems end $load]
    }
    if {[string match sg13g2_sdf* $master]} {
      set root [check_clock_root $inst CLK]
      if {$previous ne "" && $last_kind eq "flop" && $root ne $previous} {
        lappend problems "no lockup latch between clock roots $previous and $root at [$inst getName]"
      }
      set previous $root
      set last_kind flop
    } else {
      set last_kind latch
    }
    if {![string match sg13g2_dll* $master]} {
      lappend flops $inst
    }
    set net [chain_output $load]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName] has no scan output"
      break
    }
  }
  return [dict create flops $flops problems $problems end ""]
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $master] && ![scan_kept_out $inst]} {
    incr plain_flops
  }
}
result "scan flops" [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $plain_flops flops without scan outside the keep-out list"

# The scan enable reaches every scan flop through buffers or inverter
# pairs alone; each net is listed with its count of inversions
proc buffered_nets {net {inversions 0}} {
  set nets [list $net $inversions]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    switch -glob $master {
      sg13g2_buf_* {set out X; set flip 0}
      sg13g2_inv_* {set out Y; set flip 1}
      sg13g2_IOPadIn {set out p2c; set flip 0}
      default {continue}
    }
    set next [[$inst findITerm $out] getNet]
    if {$next ne "NULL"} {
      lappend nets {*}[buffered_nets $next [expr {$inversions + $flip}]]
    }
  }
  return $nets
}
set enable_port [$block findBTerm $::scan(enable)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  result "scan enable" 0 "port $::scan(enable) is missing or open"
} else {
  set enable_nets {}
  foreach {net inversions} [buffered_nets [$enable_port getNet]] {
    if {$inversions % 2 == 0} {
      dict set enable_nets $net 1
    }
  }
  set off 0
  set on_pad_net 0
  foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets $net]} {
      incr off
    } elseif {$net eq [$enable_port getNet] && $level ne "corr_lane"} {
      incr on_pad_net
    }
  }
  result "scan enable" [expr {$off == 0 && $on_pad_net == 0}] \
    "$off scan flops off $::scan(enable), $on_pad_net on the pad side of its pad"
}

set chained {}
set lengths {}
if {$level eq "corr_lane"} {
  lassign [dict get $target scan_ports] scan_in scan_out
  set in_net [[$block findBTerm $scan_in] getNet]
  if {$in_net eq "NULL"} {
    result chain 0 "$scan_in is not connected"
  } else {
    set chain [trace_chain $in_net $scan_out]
    set flops [dict get $chain flops]
    set problems [dict get $chain problems]
    set reaches [expr {[dict get $chain end] eq $scan_out}]
    result chain [expr {$reaches && [llength $problems] == 0}] \
      "[llength $flops] flops from $scan_in, [expr {$reaches ? {reaching} : {not reaching}}] $scan_out [lrange $problems 0 2]"
    set chained $flops
  }
} else {
  for {set k 0} {$k < [dict get $target chains]} {incr k} {
    set in_net ""
    set in_bterm [$block findBTerm SCAN_IN\[$k\]]
    if {$in_bterm ne "NULL" && [$in_bterm getNet] ne "NULL"} {
      foreach iterm [[$in_bterm getNet] getITerms] {
        if {[string match sg13g2_IOPadIn [[[$iterm getInst] getMaster] getName]]} {
          set in_net [[[$iterm getInst] findITerm p2c] getNet]
        }
      }
    }
    if {$in_net eq "" || $in_net eq "NULL"} {
      result "chain $k" 0 "SCAN_IN\[$k\] drives nothing"
      continue
    }
    set chain [trace_chain $in_net none]
    set flops [dict get $chain flops]
    set problems [dict get $chain problems]
    set end [dict get $chain end]
    set out_ok 0
    if {$end ne ""} {
      set pad_net [[[$end getInst] findITerm pad] getNet]
      if {$pad_net ne "NULL"} {
        foreach bterm [$pad_net getBTerms] {
          set out_ok [expr {[$bterm getName] eq "SCAN_OUT\[$k\]"}]
        }
      }
    }
    set top_flops [lrange $flops 0 end-1]
    set lane [lindex $flops end]
    set lane_ok [expr {$lane ne "" && [[$lane getMaster] getName] eq "corr_lane" && [string match *u_lane$k [$lane getName]]}]
    set lane_name [expr {$lane ne "" ? [$lane getName] : "nothing"}]
    result "chain $k" [expr {$out_ok && $lane_ok && [llength $problems] == 0}] \
      "[llength $top_flops] top flops, then $lane_name, [expr {$out_ok ? {to} : {not to}}] SCAN_OUT\[$k\] [lrange $problems 0 2]"
    lappend chained {*}$top_flops
    lappend lengths [llength $top_flops]
  }
  if {[llength $lengths] > 0} {
    set lengths [lsort -integer $lengths]
    set spread [expr {double([lindex $lengths end] - [lindex $lengths 0]) / max(1, [lindex $lengths end])}]
    result "chain balance" [expr {$spread <= [dict get $target chain_balance]}] \
      [format "top parts of %s flops, spread %.3f" [join $lengths /] $spread]
  }
}

# Every scan flop sits in exactly one chain, none ends on a first stage, and
# each first stage feeds the scan and data inputs of its second on one net
set seen {}
set twice 0
foreach inst $chained {
  if {[dict exists $seen $inst]} {
    incr twice
  }
  dict set seen $inst 1
}
set left_out 0
foreach inst $scan_flops {
  if {![dict exists $seen $inst]} {
    incr left_out
  }
}
result "chain cover" [expr {$left_out == 0 && $twice == 0}] "$left_out scan flops in no chain, $twice in two"
set bad_ends 0
set broken_pairs {}
foreach inst $chained {
  if {![string match $::scan(first_stage) [$inst getName]]} {
    continue
  }
  set next [lsearch -all -inline -not [chain_loads [[$inst findITerm Q] getNet]] port:*]
  set next_inst [expr {[llength $next] == 1 ? [[lindex $next 0] getInst] : ""}]
  if {$next_inst eq "" || ![string match sg13g2_sdf* [[$next_inst getMaster] getName]]} {
    incr bad_ends
  } elseif {[[$next_inst findITerm D] getNet] ne [[$next_inst findITerm SCD] getNet]} {
    lappend broken_pairs "[$inst getName] -> [$next_inst getName]"
  }
}
result "synchronizer stages" [expr {$bad_ends == 0 && [llength $broken_pairs] == 0}] \
  "$bad_ends chains end on a first stage, [llength $broken_pairs] first stages not followed by their second [lrange $broken_pairs 0 1]"

if {$failures > 0} {
  puts "check: $level FAILED, $failures checks"
  exit 1
}
puts "check: $level passed"
exit 0
