# Lane constraints, scan shift and capture

set sdc_mode shift
source [file join [file dirname [info script]] corr_lane.sdc]
