# Lane abstract

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set stage [env_or ABSTRACT_STAGE place]
read_physical $::macros
load_stage corr_lane $stage

# Block every used layer over the lane, keeping the pins open
set views [file join [level_dir corr_lane] views]
file mkdir $views
write_abstract_lef -bloat_occupied_layers [file join $views corr_lane.lef]
flow_note "wrote the abstract of stage $stage"
exit 0
