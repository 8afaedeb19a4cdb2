# rxb_port settings with a delay cell that the flow adds for hold
source flow/rxb_port.settings.tcl
set hold_buffer_names {hold* delay_hold_*}
