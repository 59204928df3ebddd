# Chip metal-only change: the spliced layout as a database

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set metal_level [env_or METAL_LEVEL metal/osoyoos_corr]
set path [level_dir $metal_level]

read_physical $::macros [list $::lane_lef]
read_def [need_file [file join $path final.def] "spliced layout"]
check_placement
check_supplies {VDD VSS IOVDD IOVSS}
save_stage $metal_level final
exit 0
