# Synthesis of one level

# Read the words name=value; lib, file and blackbox repeat
set options [dict create blackbox {} lib {} file {} lef {} reset {} dont_use {} threads 4 effort medium]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: word '$word' is not name=value"
    }
    if {$key in {lib file blackbox lef dont_use}} {
        dict lappend options $key $value
    } else {
        dict set options $key $value
    }
}
foreach key {top out sdc} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
puts "synth: $top into $out"

set_thread_count [dict get $options threads]

# Libraries, standard cells first since the first file sets the units
foreach lib [dict get $options lib] {
    read_liberty $lib
}
foreach lef [dict get $options lef] {
    read_lef $lef
}

# Pads are placed by hand in the RTL, delay cells are for hold repair
# after the clock tree, and scan flops are swapped in by the layout flow.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_dlygate4sd* sg13g2_sdfbbp_1 sg13g2_sdfrbp* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}
if {[llength [dict get $options dont_use]]} {
    set_dont_use -quiet [dict get $options dont_use]
    puts "synth: [llength [dict get $options dont_use]] more kinds set dont_use"
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
if {[dict get $options reset] ne ""} {
    set_reset_inputs [dict get $options reset]
}

# Sources; a hardened level below stays an instance
foreach box [dict get $options blackbox] {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}[dict get $options file]
link_design $top

# Keep the kit cells that the RTL places (pads, clock gates, clock and reset
# muxes), which nothing may fold away even where an input looks constant.
set placed {}
foreach cell [get_cells -hierarchical *] {
    if {[string match sg13g2_* [get_property $cell ref_name]]} {
        lappend placed $cell
    }
}
if {[llength $placed]} {
    set_dont_touch $placed
}
puts "synth: [llength $placed] kit cells placed in the RTL kept"

# Constraints of the main mode; the signoff helper lives outside the project
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Build, with the stages that guide the equivalence check
synthesize -effort [dict get $options effort] -stages $out/stages

# Write the netlist, the register record and the reference for equivalence
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt

# Count cells with and without buffers and ties
set counts [dict create cells 0 buffers 0 ties 0 registers 0 macros 0 area 0.0 boxes {}]
foreach cell [get_cells *] {
    dict incr counts cells
    set master [get_property $cell ref_name]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    }
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    }
    if {[string match sg13g2_*df* $master]} {
        dict incr counts registers
    }
    # A black box without Liberty has no area
    set area [get_property $cell area]
    if {$area eq ""} {
        dict lappend counts boxes [get_full_name $cell]
    } else {
        dict set counts area [expr {[dict get $counts area] + $area}]
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set figures [open $out/figures.txt w]
puts $figures "level $top"
puts $figures "cells [dict get $counts cells]"
puts $figures "cells_without_buffers_and_ties $logic"
puts $figures "buffers [dict get $counts buffers]"
puts $figures "ties [dict get $counts ties]"
puts $figures "flops [dict get $counts registers]"
puts $figures "macros [dict get $counts macros]"
puts $figures "area_um2 [format %.1f [dict get $counts area]]"
puts $figures "black_boxes [llength [dict get $counts boxes]]"
puts $figures "worst_slack_ns [format %.4f [worst_slack -max]]"
puts $figures "total_negative_slack_ns [format %.4f [total_negative_slack -max]]"
close $figures
puts "synth: [dict get $counts cells] cells, $logic without buffers and ties, worst slack [format %.3f [worst_slack -max]] ns"
