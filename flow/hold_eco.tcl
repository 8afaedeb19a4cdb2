# Partition repair on extracted wires, after the Vt swaps: slew and capacitance, then hold
#
# The repair at global route holds the scan links and the input ports a few ps over their limit on estimated wires,
# and the detailed route moves some of them under it: release run 7's partition read -3.5 ps at FF at sign-off from
# scan_in[0] into its first chain flop, and -1.9 ps on a scan link of the rx FIFO. The route can also take a
# high-fanout net past the slew limit that global route's estimate met. This stage repairs both against the route's
# own extraction and routes only the nets that the repairs changed.

source flow/load.tcl
set output 5_4_hold
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/clock_branches.tcl

# The Vt swaps keep every wire, so the route's extraction still gives the parasitics
foreach corner $corners {
    read_spef -corner $corner $build/5_2_route.spef
}
set parasitics_source extracted
set stage_name ${output}_before
source flow/report.tcl

# Cells and connections before the repair
set old_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set old_insts [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set list {}
        foreach iterm [$net getITerms] {
            lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set before [net_pins]

# Repair
# Electrical limits first, since their buffers change the hold paths; then hold in both modes, as at global route,
# with the scan enable and test mode left free. New nets read estimated wires (EST-0027), hence the slew margin.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalisation of the new cells alone
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $old_insts [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the nets whose pins changed
set after [net_pins]
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $old_insts]}]
puts "hold eco: $added cells added, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

# A clean partition is written as it is, because a detailed route of a routed database runs over the whole die
# even with no net to route (about 20 min at 12 threads in release run 7), and more when a pin loses its access.
if {$rerouted == 0} {
    write_db $build/$output.odb
    file copy -force $build/5_2_route.spef $build/$output.spef
    set stage_name $output
    source flow/report.tcl
    exit
}
source flow/eco_finish.tcl
