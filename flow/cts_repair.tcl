# Repair against the propagated clocks
# The tree stage edits the netlist by odb, so the repair reads its database in a session of its own.

source flow/load.tcl
read_db $build/5_1_tree.odb

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use
source flow/clock_branches.tcl
if {[info exists partition_latency_file]} {
    source $partition_latency_file
}

# Port budgets against the built tree
# With the tree built, the SDC sets every port delay from the mean arrival of the registers.
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
estimate_parasitics -placement
report_scheduled_branches [scheduled_groups] $reports/cts_schedule.txt

# Timing repair
# The scan enable and test mode are left free so that the shift paths into every scan input get hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 0
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/5_cts.odb

set stage_name cts
source flow/report.tcl
report_clock_skew > $reports/cts_skew.txt
