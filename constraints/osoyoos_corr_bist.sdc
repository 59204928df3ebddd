# Chip constraints, memory BIST

set sdc_mode bist
source [file join [file dirname [info script]] osoyoos_corr.sdc]
