# Delays of the routed chip as SDF

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdf: ERROR: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need {path what} {
  if {![file readable $path]} {
    puts "sdf: ERROR: $what is missing: $path"
    exit 1
  }
  return [file normalize $path]
}

proc fail {message} {
  puts "sdf: ERROR: $message"
  exit 1
}

set corner [setting SDF_CORNER]
set out_dir [setting SDF_OUT]
set chip_netlist [need [setting SDF_CHIP_NETLIST] "chip netlist"]
set chip_spef [need [setting SDF_CHIP_SPEF] "chip parasitics"]
set lane_netlist [need [setting SDF_LANE_NETLIST] "lane netlist"]
set lane_spef [need [setting SDF_LANE_SPEF] "lane parasitics"]
set bondpad_lib [need [setting SDF_BONDPAD_LIB] "bond pad view"]
set lanes [setting SDF_LANES]
set memory_count [setting SDF_MEMORY_COUNT]
file mkdir $out_dir

# Read the corner's views, as flow/views.mk names them
set libraries {}
foreach kind {CELLS RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist PADS} {
  lappend libraries [setting VIEW_${kind}_$corner]
}
lappend libraries $bondpad_lib
foreach library $libraries {
  read_liberty [need $library "Liberty of corner $corner"]
}
puts "sdf: $corner: read [llength $libraries] libraries"

# Link the chip with the lane netlist below each lane instance
read_verilog $lane_netlist
read_verilog $chip_netlist
link_design osoyoos_corr
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    fail "lane instance $lane did not link to the lane netlist"
  }
}

# Stop on a cell with no view, other than the cells without timing
set physical {sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
set masters {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    dict incr masters [get_property $instance ref_name]
  }
}
set leaf_count 0
dict for {master count} $masters {
  incr leaf_count $count
  if {[get_lib_cells -quiet */$master] ne ""} {
    continue
  }
  set known 0
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      set known 1
    }
  }
  if {!$known} {
    fail "$count instances of $master have no Liberty view"
  }
}
set memories [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $memories] != $memory_count} {
  fail "found [llength $memories] memories, expected $memory_count"
}
puts "sdf: $corner: $leaf_count cells, [llength $memories] memories, [llength $lanes] lanes"

# Annotate the wires of each level
read_spef $chip_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
report_parasitic_annotation > [file join $out_dir annotation.rpt]

# Give the ports the board's drive and load, as the chip's constraints do
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Write the delays of every cell and wire
set sdf_file [file join $out_dir osoyoos_corr.sdf]
write_sdf -divider . -digits 4 -include_typ -no_timestamp $sdf_file

# Count the entries by kind
set channel [open $sdf_file]
set cells 0
set wires 0
set port_wires 0
set checks 0
set memory_checks 0
set memory 0
while {[gets $channel line] >= 0} {
  if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> type]} {
    set memory [string match RM_IHPSG13_* $type]
  } elseif {[string match "*(INSTANCE *" $line]} {
    incr cells
  } elseif {[regexp {\(INTERCONNECT (\S+) (\S+) } $line -> from to]} {
    incr wires
    if {![regexp {[^\\]\.} $from] || ![regexp {[^\\]\.} $to]} {
      incr port_wires
    }
  } elseif {[regexp {^\s*\((SETUPHOLD|SETUP|HOLD|RECREM|RECOVERY|REMOVAL|WIDTH|PERIOD) } $line]} {
    incr checks
    incr memory_checks $memory
  }
}
close $channel
puts "sdf: $corner: $cells instances, $wires wire delays ($port_wires at the chip's ports),\
  $checks timing checks ($memory_checks on the memories) in $sdf_file"
if {$cells == 0 || $wires == 0 || $checks == 0} {
  fail "the SDF file lacks cell delays, wire delays or timing checks"
}

# Keep the counts for the simulation's annotation check
set counts [open [file join $out_dir counts.tsv] w]
foreach {name value} [list instances $cells wires $wires port_wires $port_wires checks $checks memory_checks $memory_checks] {
  puts $counts "$name\t$value"
}
close $counts

# Report the timed paths into chosen pins, under a mode's constraints
if {[info exists ::env(SDF_REPORT_SDC)] && $::env(SDF_REPORT_SDC) ne ""} {
  source [need $::env(SDF_REPORT_SDC) "constraints to report with"]
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set report [file join $out_dir paths.rpt]
  close [open $report w]
  foreach name [setting SDF_REPORT_PINS] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "no pin $name to report"
    }
    foreach side {max min} {
      report_checks -to $pin -path_delay $side -format full_clock_expanded -digits 3 >> $report
    }
  }
  puts "sdf: $corner: paths into [llength [setting SDF_REPORT_PINS]] pins in $report"
}
exit 0
