# Partition abstract: one timing view for the corner in CORNER, and the LEF and clock insertion from the slow session

source flow/load.tcl
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The views are written without driving cells, because write_timing_model would count the driver into every arc.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc

write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib
if {$corners eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef

    # The top's branch to each partition leads the top's registers by the partition's own mean insertion.
    set latency [open $build/${design}_clock_latency.tcl w]
    puts $latency "# Mean core_clk insertion of the partition's registers at SS, written by flow/abstract.tcl"
    puts $latency [format "set partition_clock_latency %.1f" [mean_clock_arrival core_clk]]
    close $latency
}
