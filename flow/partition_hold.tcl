# Hold uncertainty on top flops behind partition outputs
#
# The partition's timing view reads hold on its outputs more optimistically than flat timing of the two netlists
# does (the level's settings give the figure), so a hold repair at the top holds the flops that partition outputs
# reach within partition_hold_uncertainty plus the hold margin to that uncertainty, and then takes it off again.
# Both procs do nothing at a level without partitions.

proc partition_hold_capture_pins {} {
    global partition_hold_uncertainty hold_margin
    if {![info exists partition_hold_uncertainty]} { return {} }
    set partitions [get_cells -quiet -filter "ref_name == rxb_port" *]
    if {![llength $partitions]} { return {} }
    set outputs [get_pins -of_objects $partitions -filter "direction == output"]
    set capture_pins {}
    foreach path [sta::find_timing_paths -from $outputs -path_delay min -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max [expr {$partition_hold_uncertainty + $hold_margin}]] {
        set clock_pin [get_pins -quiet [get_full_name [[$path pin] instance]]/CLK]
        if {[llength $clock_pin]} { lappend capture_pins $clock_pin }
    }
    set capture_pins [lsort -unique $capture_pins]
    puts "partition hold: [llength $capture_pins] flops behind partition outputs held to\
        $partition_hold_uncertainty ps of hold uncertainty"
    if {[llength $capture_pins]} { set_clock_uncertainty -hold $partition_hold_uncertainty $capture_pins }
    return $capture_pins
}

proc partition_hold_release {capture_pins} {
    if {[llength $capture_pins]} { unset_clock_uncertainty -hold $capture_pins }
}
