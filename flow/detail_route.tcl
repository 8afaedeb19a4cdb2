# Detailed route and antenna repair

source flow/load.tcl
read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
    error "detailed route: $build/5_1_grt.odb holds no global route"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/route_maze.log -verbose 1

# Antennas
# Each repair adds diodes and reroutes their nets, so the loop stops after three rounds and reports what is left.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/route_maze.log -verbose 1
    incr rounds
}
check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
    error "detailed route: the design has unrouted nets"
}
write_db $build/5_2_route.odb

# Extracted parasitics for the ECO, written after the database, because extraction drops the router's patches
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
