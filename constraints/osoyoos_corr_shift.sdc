# Chip constraints, scan shift and capture

set sdc_mode shift
source [file join [file dirname [info script]] osoyoos_corr.sdc]
