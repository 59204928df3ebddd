# Chip clock trim on the routed layout
#
# The taps of the top memories and of the clock muxes' test inputs were
# trimmed at the placement estimate, which reads each chain's cells and wires
# some 0.02 to 0.06 ns apart from the routed layout. This stage sizes the
# same cells again in place, against flat timing of the routed chip and lanes
# with sign-off's parasitics (trim_measure.tcl, one session for each mode and
# corner), legalizes only them and routes only their nets again. A cell that
# is resized moves and its nets take new routes, which moved a lead by up to
# 0.02 ns, so make runs the stage twice.

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical $::macros [list $::lane_lef]
read_timing_corners $::repair(corners) $::macros [list [file join $::lane_views corr_lane_%corner%.lib] \
  [file join $::bondpad_views bondpad_70x70_%corner%.lib]]
set path [level_dir osoyoos_corr]
set ::trim_dir [file join $path trim]

# Start from the stage that the round names, the routed chip or the last trim
set channel [open [need_file [file join $::trim_dir input] "trim input"]]
set input [string trim [read $channel]]
close $channel
load_stage osoyoos_corr $input
set ::clock_tree_built 1
read_constraints osoyoos_corr $::sdc
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $::dont_use
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
foreach {layer adjustment} $::route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Read a table of the measuring sessions, by its header
proc read_table {session name} {
  set file [need_file [file join $::trim_dir $session $name] "trim measurement"]
  set in [open $file]
  set header [split [gets $in] \t]
  set rows {}
  while {[gets $in line] >= 0} {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $in
  return $rows
}

proc references {session} {
  set values {}
  foreach row [read_table $session references.tsv] {
    dict set values [dict get $row kind] [dict get $row name] [dict get $row value_ns]
  }
  return $values
}

# Medians and memory arrivals at the slow and fast corners in function
set slow [references func_slow]
set fast [references func_fast]
set lanes {}
foreach name [dict keys [dict get $slow median]] {
  if {$name ni {top behind_mux}} {
    lappend lanes $name
  }
}

# The lanes' memories give the proportion of the fast lead to the slow one
set ratios {}
dict for {memory arrival} [dict get $slow memory] {
  set level [lindex [split $memory /] 0]
  if {$level in $lanes} {
    set lead_slow [expr {[dict get $slow median $level] - $arrival}]
    set lead_fast [expr {[dict get $fast median $level] - [dict get $fast memory $memory]}]
    lappend ratios [expr {$lead_fast / $lead_slow}]
  }
}
if {[llength $ratios] == 0} {
  flow_fail "no lane memory in the trim measurement"
}
set ratio [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}]
flow_note [format "lanes' memories lead at the fast corner by %.3f of their slow lead" $ratio]

# Each top memory's error for every size of its tap and chain. The slow
# lead is held within half the tolerance of its share where any size
# allows, to leave room for the reroute, and among those sizes the fast
# lead is brought nearest the lanes' proportion of the slow lead
proc combo_drive {combo} {
  set sum 0
  foreach {cell size} $combo {
    if {[regexp {_(\d+)$} $size -> strength]} {
      incr sum $strength
    }
  }
  return $sum
}

set arrivals {}
set starts {}
foreach session {func_slow func_fast} {
  foreach row [read_table $session candidates.tsv] {
    set combo [dict get $row combination]
    set start [string match "start *" $combo]
    set combo [regsub {^start } $combo {}]
    dict set arrivals [dict get $row item] $combo $session [dict get $row value_ns]
    if {$start} {
      dict set starts [dict get $row item] $combo
    }
  }
}
set changes {}
set values [list lane_memory_fast_ratio $ratio]
dict for {memory combos} $arrivals {
  set tried {}
  dict for {combo measured} $combos {
    if {![dict exists $measured func_slow] || ![dict exists $measured func_fast]} {
      flow_fail "$memory: $combo is measured at one corner only"
    }
    set lead_slow [expr {[dict get $slow median top] - [dict get $measured func_slow]}]
    set lead_fast [expr {[dict get $fast median top] - [dict get $measured func_fast]}]
    set slow_error [expr {abs($lead_slow - $::clock(memory_lead))}]
    set error [expr {$slow_error <= 0.5 * $::clock(lead_tolerance) ? abs($lead_fast - $ratio * $lead_slow) : 1.0 + $slow_error}]
    lappend tried [list $combo $error $lead_slow $lead_fast]
  }
  # Keep the routed cells where they are within the trim's resolution of
  # the best, and the smallest cells otherwise
  set least [tcl::mathfunc::min {*}[lmap entry $tried {lindex $entry 1}]]
  set start [dict get $starts $memory]
  set before [lsearch -inline -exact -index 0 $tried $start]
  set best ""
  if {[lindex $before 1] <= $least + $::clock(trim_resolution)} {
    set best $before
  }
  foreach entry $tried {
    if {$best eq $before || [lindex $entry 1] > $least + $::clock(trim_resolution)} {
      continue
    }
    if {$best eq "" || [combo_drive [lindex $entry 0]] < [combo_drive [lindex $best 0]]} {
      set best $entry
    }
  }
  lassign $best combo error lead_slow lead_fast
  flow_note [format "%s: %s, leads %.3f / %.3f ns, were %.3f / %.3f" $memory \
    [join [lmap {cell size} $combo {set size}] " "] $lead_slow $lead_fast [lindex $before 2] [lindex $before 3]]
  set key [string map {u_core. {} .u_macro {}} $memory]
  lappend values ${key}_lead_slow_ns [lindex $before 2] ${key}_lead_fast_ns [lindex $before 3] \
    ${key}_trimmed_slow_ns $lead_slow ${key}_trimmed_fast_ns $lead_fast
  lappend changes {*}$combo
}

# The clock muxes' taps, chosen in scan shift at the slow corner
foreach row [read_table shift_slow choices.tsv] {
  set mux [string map {u_core. {} .u_cell {}} [dict get $row item]]
  lappend changes {*}[dict get $row combination]
  lappend values ${mux}_shift_offset_ns [dict get $row before_ns] ${mux}_trimmed_offset_ns [dict get $row after_ns]
}

# The lanes' taps and their chains, chosen in function at the slow corner
set level_changes 0
foreach row [read_table func_slow levels.tsv] {
  lappend changes [dict get $row cell] [dict get $row size]
  incr level_changes
}
lappend values level_cells $level_changes

# Size the chosen cells in place; the rest of the layout keeps its routes
set block [ord::get_db_block]
global_route -start_incremental
remove_fillers
set resized {}
foreach {name size} $changes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "trimmed cell $name is not in the routed chip"
  }
  if {[[$inst getMaster] getName] ne $size} {
    $inst swapMaster [[ord::get_db] findMaster $size]
    lappend resized $inst
  }
}
flow_note "resized [llength $resized] of [expr {[llength $changes] / 2}] trimmed cells"

# Legalize the resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the nets of the resized cells again, from new guides
set nets {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $::route(signal_layers) -] bottom top
if {[llength $nets] > 0} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $::route(end_iteration) -output_drc [file join $path trim_drc.rpt]
}

# Repair setup and hold on the trimmed layout, with the release of the
# tracking reset timed: the trim moves the memories' clocks after the route
# stage's hold repair, and the lockup latches' half-cycle paths into the
# lanes' scan inputs keep repair buffers that were sized on the global routes
source [file join [file dirname [file normalize [info script]]] reset_feed.tcl]
set target [lindex [dict get [read_report [file join $path clock.rpt]] target_ns] 0]
set release [release_constraints $target]
if {[info procs pnr_repair_routed_paths] ne ""} {
  pnr_repair_routed_paths [file join $::platform_dir rcx_patterns.rules] $bottom $top $::route(end_iteration) \
    $::repair(routed_setup_margin) $::repair(hold_margin)
}
check_antennas -report_file [file join $path trim_antennas.rpt]
lappend values cells_resized [llength $resized] nets_rerouted [llength $nets]
write_report [file join $path trim_from_$input.rpt] \
  "chip clock trim of stage $input, flat timing with sign-off's parasitics" $values 3

# Fill the rows again without decap cells, as the route stage does
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
check_supplies {VDD VSS IOVDD IOVSS}
save_stage osoyoos_corr trim
write_def [file join $path final.def]

# Time the extracted wires, with the release of the tracking reset
extract_routed osoyoos_corr [file join $::platform_dir rcx_patterns.rules] $::repair(corners)
report_stage_timing osoyoos_corr trim $::place(derate)
report_release "osoyoos_corr trim" [lindex $release 1]
flow_note [format "osoyoos_corr trim: worst hold %.3f ns over both corners" [worst_slack -min]]
exit 0
