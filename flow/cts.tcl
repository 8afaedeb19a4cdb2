# Clock tree: register trees, scheduled branches and the scan chains reordered along the tree

source flow/load.tcl
read_db $build/4_place.odb
read_constraints constraints/$design.func.sdc

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use

# Scheduled sinks off the tree
# The tree builder would put the SRAMs and partitions on one macro tree and balance it against nothing we control,
# so their clock pins are taken off before the tree and get branches of their own afterwards.
source flow/clock_branches.tcl
if {[info exists partition_latency_file]} {
    source $partition_latency_file
}
set scheduled [detach_scheduled_sinks]

# Register trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_leaves.tcl
if {[info exists scheduled_clock]} {
    retap_late_leaves
}

# Scheduled branches
build_scheduled_branches $scheduled
detailed_placement

# Scan chains by clock leaf
source flow/scan_reorder.tcl

global_connect
write_db $build/5_1_tree.odb
