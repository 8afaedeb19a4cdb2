# Global route from placement, shared by the branch tuning and the global-route stage

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use

# Routing resources
# Most of M2 and M3 go to pin access under the standard cells, so they count at reduced capacity.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/${route_step}_congestion.rpt -verbose
