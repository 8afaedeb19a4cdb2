# rxb_top, functional mode
set sdc_mode func
source [file join [file dirname [info script]] rxb_top.sdc]
