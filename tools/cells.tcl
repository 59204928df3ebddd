# Cells by instance

# Keep every module as its own instance, but optimize over the borders as in
# the flat run, so that the cells fall into the instances that hold their logic.
# The word hierarchy=flat runs synth.tcl unchanged, which ignores the word.
if {"hierarchy=flat" ni $argv} {
    rename link_design link_design_flat
    proc link_design {args} {
        set_keep_hierarchy -all -across
        link_design_flat {*}$args
    }
}

# Run the synthesis of synth.tcl on the same words
source [file join [file dirname [info script]] synth.tcl]

# Sum the standard cells of each instance, without those of its children.
# Only leaf cells are listed, each under its path (u_core/u_spi_port/..).
set sums [dict create]
set others 0
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set split [string last / $name]
    if {$split < 0} {
        set owner $top
    } else {
        set owner [string range $name 0 [expr {$split - 1}]]
    }

    # Leave pads, macros and black boxes out of the standard cells
    if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]} {
        incr others
        continue
    }

    set kind logic
    if {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[string match sg13g2_tie* $master]} {
        set kind tie
    } elseif {[string match sg13g2_*df* $master]} {
        set kind flop
    }
    if {![dict exists $sums $owner]} {
        dict set sums $owner [dict create cells 0 buffer 0 tie 0 flop 0 logic 0 area 0.0 buffer_tie_area 0.0]
    }
    set entry [dict get $sums $owner]
    dict incr entry cells
    dict incr entry $kind
    set area [get_property $cell area]
    dict set entry area [expr {[dict get $entry area] + $area}]
    if {$kind in {buffer tie}} {
        dict set entry buffer_tie_area [expr {[dict get $entry buffer_tie_area] + $area}]
    }
    dict set sums $owner $entry
}

# Write one line an instance
set table [open $out/instances.tsv w]
puts $table "instance\tcells\tbuffers\tties\tflops\tarea_um2\tbuffer_and_tie_area_um2"
set total 0
foreach owner [lsort [dict keys $sums]] {
    set entry [dict get $sums $owner]
    puts $table [join [list $owner [dict get $entry cells] \
        [dict get $entry buffer] [dict get $entry tie] [dict get $entry flop] \
        [format %.1f [dict get $entry area]] [format %.1f [dict get $entry buffer_tie_area]]] "\t"]
    incr total [dict get $entry cells]
}
close $table
puts "cells: $total standard cells in [dict size $sums] instances and $others pads, macros and black boxes, written to $out/instances.tsv"
