# Scheduled clock offsets before the tree: the planned early clock of each SRAM macro as ideal latency on its pins

if {[info exists macro_clock_offset]} {
    set macro_clock_pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
        foreach name {clk rclk wclk} {
            set pin [get_pins -quiet [get_full_name $cell]/$name]
            if {[llength $pin]} { lappend macro_clock_pins $pin }
        }
    }
    if {![llength $macro_clock_pins]} { error "clock schedule: no SRAM clock pin found" }
    set_clock_latency -$macro_clock_offset $macro_clock_pins
    puts "clock schedule: [llength $macro_clock_pins] SRAM clock pins $macro_clock_offset ps early"
}
