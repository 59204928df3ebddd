# Lane constraints, functional mode

set sdc_mode func
source [file join [file dirname [info script]] corr_lane.sdc]
