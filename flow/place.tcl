# Placement: repair, legalisation and timing

source flow/load.tcl
read_db $build/4_1_gplace.odb
read_constraints constraints/$design.func.sdc
source flow/clock_schedule.tcl

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use

# Port buffers, electrical and setup repair
estimate_parasitics -placement
# The functional case analysis holds scan_en and test_mode at 0, which would hide their fanout (every scan flop,
# every clock gate's test enable) from the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_pin_swap -repair_tns 0

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/4_place.odb

# Timing and area
source flow/report.tcl
