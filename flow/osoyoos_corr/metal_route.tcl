# Chip metal-only ECO routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] metal_setup.tcl]

set metal_level [env_or METAL_LEVEL metal/osoyoos_corr]
set path [level_dir $metal_level]
set held_def [need_file [env_or METAL_HELD_DEF [file join $path held.def]] "DEF with every other net held"]
set routed_def [env_or METAL_ROUTED_DEF [file join $path routed.def]]
set layers [env_or METAL_ROUTE_LAYERS $::metal(route_layers)]
lassign [split $layers -] bottom top

# Read the chip with every net but the changed ones held as special wiring
read_physical $::macros [list $::lane_lef]
read_def $held_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set changed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend changed $net
  }
}
if {[llength $changed] == 0} {
  flow_fail "$held_def has no regular net to route"
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    flow_fail "changed net [$net getName] is already wired in $held_def"
  }
}
set start_cells [llength [$block getInsts]]
flow_note "routing [llength $changed] changed nets on $layers, [expr {[llength [$block getNets]] - [llength $changed]}] nets held"

# Route the changed nets alone, within the layers
set_routing_layers -signal $layers -clock $layers
global_route -congestion_report_file [file join $path metal_congestion.rpt]
set drc_report [file join $path metal_route_drc.rpt]
file delete -force $drc_report
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $::route(end_iteration) -output_drc $drc_report

# Count the violations left in the router's report
if {![file exists $drc_report]} {
  flow_fail "the router wrote no violation report $drc_report"
}
set in [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
if {$violations > 0} {
  flow_fail "$violations violations left, see $drc_report"
}

# Check that no cell was added and that each changed net is wired
if {[llength [$block getInsts]] != $start_cells} {
  flow_fail "the router added [expr {[llength [$block getInsts]] - $start_cells}] cells"
}
set unrouted {}
set single {}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend single [$net getName]
  } else {
    lappend unrouted "[$net getName] ([llength [$net getITerms]] pins)"
  }
}
if {[llength $single] > 0} {
  flow_note "[llength $single] changed nets keep one pin and need no wire: $single"
}
set wired [lmap net $changed {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]
if {[llength $unrouted] > 0} {
  flow_fail "changed nets left unrouted: $unrouted"
}

# List the layers that the plan allows: Metal1 for pin access, the routing
# layers and the cuts between them
set allowed {}
set low [[$tech findLayer Metal1] getRoutingLevel]
set high [[$tech findLayer $top] getRoutingLevel]
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
    lappend allowed [$layer getName]
  } elseif {$type eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"} {
    set lower [[$layer getLowerLayer] getRoutingLevel]
    set upper [[$layer getUpperLayer] getRoutingLevel]
    if {$lower >= $low && $upper <= $high} {
      lappend allowed [$layer getName]
    }
  }
}
flow_note "allowed layers: $allowed"

# Check every shape of the changed nets against them
set outside {}
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net $wired {
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    incr shapes
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      foreach box [$via getBoxes] {
        lappend names [[$box getTechLayer] getName]
      }
    } else {
      set names [list [[$shape getTechLayer] getName]]
    }
    foreach name $names {
      if {$name ni $allowed} {
        dict lappend outside [$net getName] $name
      }
    }
  }
}
if {[dict size $outside] > 0} {
  dict for {name found} $outside {
    puts "ERROR: net $name has shapes on [lsort -unique $found]"
  }
  flow_fail "[dict size $outside] changed nets leave the allowed layers"
}
flow_note "$shapes shapes of the changed nets lie on the allowed layers"

# Check that each changed net joins all its pins by metal: pin shapes, wire
# segments and vias are joined where they touch on a layer, and a via joins
# its layers
proc net_shapes {net} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    if {![$shape isVia]} {
      lappend shapes [list wire [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
    set bounds [$via getBBox]
    set dx [expr {[$box xMin] - [$bounds xMin]}]
    set dy [expr {[$box yMin] - [$bounds yMin]}]
    set boxes {}
    foreach part [$via getBoxes] {
      lappend boxes [list [[$part getTechLayer] getName] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
        [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
    }
    lappend shapes [list via $boxes]
  }
  return $shapes
}

proc pin_shapes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set boxes {}
  foreach pin [[$iterm getMTerm] getMPins] {
    foreach part [$pin getGeometry] {
      set rect [$part getBox]
      $transform apply $rect
      lappend boxes [list [[$part getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc touching {first second} {
  foreach a $first {
    lassign $a layer xl yl xh yh
    foreach b $second {
      lassign $b other ol_x ol_y oh_x oh_y
      if {$layer eq $other && $xl <= $oh_x && $ol_x <= $xh && $yl <= $oh_y && $ol_y <= $yh} {
        return 1
      }
    }
  }
  return 0
}

proc unjoined_pins {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    lappend nodes [pin_shapes $iterm]
  }
  set pins [llength $nodes]
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach pin [$bterm getBPins] {
      foreach part [$pin getBoxes] {
        lappend boxes [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
      }
    }
    lappend nodes $boxes
    incr pins
  }
  foreach shape [net_shapes $net] {
    lappend nodes [expr {[lindex $shape 0] eq "via" ? [lindex $shape 1] : [list [lrange $shape 1 end]]}]
  }

  # Spread from the first pin over touching shapes
  set reached [list 0]
  set queue [list 0]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    for {set index 0} {$index < [llength $nodes]} {incr index} {
      if {$index ni $reached && [touching [lindex $nodes $current] [lindex $nodes $index]]} {
        lappend reached $index
        lappend queue $index
      }
    }
  }
  set unjoined 0
  for {set index 0} {$index < $pins} {incr index} {
    if {$index ni $reached} {
      incr unjoined
    }
  }
  return $unjoined
}

set opens {}
foreach net $wired {
  set unjoined [unjoined_pins $net]
  if {$unjoined > 0} {
    lappend opens "[$net getName] ($unjoined pins)"
  }
}
if {[llength $opens] > 0} {
  flow_fail "changed nets with pins that their wire does not reach: [join $opens {, }]"
}
flow_note "every changed net joins all its pins"

write_report [file join $path metal_route.rpt] "chip metal-only ECO routing" [list \
  changed_nets [llength $changed] \
  held_nets [expr {[llength [$block getNets]] - [llength $changed]}] \
  route_layers $layers \
  changed_shapes $shapes \
  violations $violations]
write_def $routed_def
flow_note "wrote $routed_def"
exit 0
