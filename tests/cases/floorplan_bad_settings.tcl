# rxb_port settings with the routing limit, utilisation and aspect off target
source flow/rxb_port.settings.tcl
set target_utilisation 0.70
set aspect_ratio 1.5
set max_routing_layer M7
