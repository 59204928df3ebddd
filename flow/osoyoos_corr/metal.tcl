# Chip metal-only change on spare cells

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set product_level [env_or PRODUCT_LEVEL eco/osoyoos_corr]
set metal_level [env_or METAL_LEVEL metal/osoyoos_corr]
set path [level_dir $metal_level]
file mkdir $path
source [need_file [env_or METAL_PATCH [file join $path patch.tcl]] "gate-level patch of the change"]

read_physical $::macros [list $::lane_lef]
load_stage $product_level route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# Record every cell's place and master, which the change must keep
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Nets whose pins change, for the router
set ::touched {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

# Move a pin to another net, past the dont_touch of tie nets and pads
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    touch $old
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  touch $net
}

# Spares whose pins the router could not reach past the held wiring, and
# spares already taken by this change
set ::taken {}
set ::excluded {}
set excluded_file [file join $path excluded_spares.txt]
if {[file exists $excluded_file]} {
  set ::excluded [split [string trim [read [open $excluded_file]]] \n]
  flow_note "spares left out, their pins shut in: [join $::excluded {, }]"
}

# Free spares of a kind: gates still kept by dont_touch, flops whose D is tied
proc free_spares {master} {
  set found {}
  foreach inst [insts_of_master $master] {
    if {![string match spare_* [$inst getName]] || [$inst getName] in $::excluded || $inst in $::taken} {
      continue
    }
    if {[is_scan_flop $inst]} {
      set net [[$inst findITerm D] getNet]
      if {$net ne "NULL" && [string match spare_*_tie*_net [$net getName]]} {
        lappend found $inst
      }
    } elseif {[$inst isDoNotTouch]} {
      lappend found $inst
    }
  }
  return $found
}

proc nearest_spare {master point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [free_spares $master] {
    lassign [inst_center $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no free spare $master is left"
  }
  lappend ::taken $best
  return $best
}

proc net_center {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc layout_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    flow_fail "net $name of the patch is not in the product chip"
  }
  return $net
}

proc layout_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "instance $name of the patch is not in the product chip"
  }
  return $inst
}

# Center of the product chip's cells that the patch connects to
set points {}
foreach entry $::metal_gates {
  foreach {pin source} [lindex $entry 4] {
    if {[lindex $source 0] eq "layout"} {
      set center [net_center [layout_net [lindex $source 1]]]
      if {$center ne ""} {
        lappend points $center
      }
    }
  }
}
foreach entry $::metal_loads {
  lassign $entry kind target
  if {$kind eq "layout"} {
    lappend points [inst_center [layout_inst $target]]
  }
}
if {[llength $points] == 0} {
  flow_fail "the patch connects to no cell of the product chip"
}
set center [mean_point $points]
flow_note "patch centered at [format {%.1f %.1f} [um [lindex $center 0]] [um [lindex $center 1]]] um"

# Take a spare flop for each new register, nearest the patch's center.
# It stays in its chain and on its clock and reset trees.
set used {}
set register_q {}
foreach register $::metal_registers {
  set flop [nearest_spare sg13g2_sdfrbpq_1 $center]
  dict set register_q $register [pin_net [$flop findITerm Q]]
  dict set register_flop $register $flop
  lappend used [list $flop $register]
  touch [pin_net [$flop findITerm Q]]
}

# Net of a source of the patch
set patch_nets {}
proc source_net {source} {
  lassign $source kind name
  switch $kind {
    layout {
      return [layout_net $name]
    }
    patch {
      return [dict get $::patch_nets $name]
    }
    new {
      return [dict get $::register_q $name]
    }
    const {
      return [dict get $::constant_nets $name]
    }
  }
  flow_fail "source $source not understood"
}

# Constant inputs take a tie net of a spare cluster
set constant_nets {}
foreach {value master pin} {0 sg13g2_tielo L_LO 1 sg13g2_tiehi L_HI} {
  set tie [lindex [lsearch -all -inline -glob [lmap inst [insts_of_master $master] {$inst getName}] spare_*] 0]
  if {$tie eq ""} {
    continue
  }
  set tie [layout_inst $tie]
  $tie setDoNotTouch 0
  dict set constant_nets $value [pin_net [$tie findITerm $pin]]
  $tie setDoNotTouch 1
}

# Where each patch net goes: the gates and endpoints that it feeds
set consumers {}
foreach entry $::metal_gates {
  lassign $entry gate master output net_name pins
  foreach {pin source} $pins {
    if {[lindex $source 0] eq "patch"} {
      dict lappend consumers [lindex $source 1] [list gate $net_name]
    }
  }
}
foreach entry $::metal_loads {
  lassign $entry kind target pin source_kind source
  if {$source_kind eq "patch"} {
    dict lappend consumers $source [list $kind $target]
  }
}

# Map the gates onto spares from the endpoints back, each onto the nearest
# free spare of its kind to what it feeds, so that a cone stays together
# beside its endpoint
set gate_spare {}
foreach entry [lreverse $::metal_gates] {
  lassign $entry gate master output net_name pins
  set near {}
  if {[dict exists $consumers $net_name]} {
    foreach consumer [dict get $consumers $net_name] {
      lassign $consumer kind name
      switch $kind {
        gate {
          lappend near [inst_center [dict get $gate_spare $name]]
        }
        new {
          lappend near [inst_center [dict get $register_flop $name]]
        }
        layout {
          lappend near [inst_center [layout_inst $name]]
        }
      }
    }
  }
  if {[llength $near] == 0} {
    set near [list $center]
  }
  set chosen [nearest_spare $master [mean_point $near]]
  dict set gate_spare $net_name $chosen
}

# Connect each mapped gate
foreach entry $::metal_gates {
  lassign $entry gate master output net_name pins
  set chosen [dict get $gate_spare $net_name]
  $chosen setDoNotTouch 0
  set net [odb::dbNet_create $block $net_name]
  dict set patch_nets $net_name $net
}
foreach entry $::metal_gates {
  lassign $entry gate master output net_name pins
  set chosen [dict get $gate_spare $net_name]
  foreach {pin source} $pins {
    reconnect [$chosen findITerm $pin] [source_net $source]
  }
  reconnect [$chosen findITerm $output] [dict get $patch_nets $net_name]
  lappend used [list $chosen $gate]
}

# Move the changed loads and the new registers' inputs to the patch
foreach entry $::metal_loads {
  lassign $entry kind target pin source_kind source
  if {$kind eq "new"} {
    set inst [dict get $register_flop $target]
  } else {
    set inst [layout_inst $target]
  }
  reconnect [$inst findITerm $pin] [source_net [list $source_kind $source]]
}

# A metal-only change adds, removes, moves and resizes no cell
if {[llength [$block getInsts]] != $start_cells} {
  flow_fail "the cell count changed from $start_cells to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $start_places [$inst getName]]} {
    flow_fail "[$inst getName] moved or changed"
  }
}

# Take the touched nets' old wiring off; the router lays them again
set unwired 0
foreach net $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}

# Spares used, changed nets and the patched layout
set out [open [file join $path spares_used.rpt] w]
puts $out "# spares used by the metal-only change: spare kind x_um y_um for"
foreach entry $used {
  lassign $entry inst role
  lassign [inst_center $inst] x y
  puts $out [format "%-28s %-18s %9.2f %9.2f %s" [$inst getName] [string map {sg13g2_ {}} [[$inst getMaster] getName]] [um $x] [um $y] $role]
}
close $out
set out [open [file join $path changed_nets.txt] w]
foreach net $::touched {
  puts $out [$net getName]
}
close $out
write_report [file join $path metal.rpt] "chip metal-only change" [concat [list \
  registers [llength $::metal_registers] \
  gates [llength $::metal_gates] \
  loads [llength $::metal_loads] \
  spares_used [llength $used] \
  nets_touched [llength $::touched] \
  cells_start $start_cells \
  cells_end [llength [$block getInsts]] \
  nets_unwired $unwired \
]]
write_def [file join $path patched.def]
flow_note "patched layout written, [llength $::touched] nets to route"
exit 0
