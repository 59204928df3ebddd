# Chip constraints, functional mode

set sdc_mode func
source [file join [file dirname [info script]] osoyoos_corr.sdc]
