# rxb_port, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] rxb_port.sdc]
