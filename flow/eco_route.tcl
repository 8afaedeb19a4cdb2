# Routed-database ECO: clock corrections on extracted wires, then, in the repair round, slew, setup and hold
# repair, with a reroute
#
# ECO_INPUT and ECO_OUTPUT name the databases, ECO_TAG names the round's new cells, ECO_CLOCK is 0 for a round that
# measures the clock without editing it, and ECO_REPAIR is 1 for a round that repairs timing as well. The input's SPEF, extracted after its route, gives the parasitics.
# ECO_REROUTE is "changed" to route only the nets whose pins changed, or "all" to route every signal net again from
# its guide. The router leaves violations in an incremental route on this top (top_eco_3: 100, most of them
# between new clock wires and old ones that it may not move), so the first round's route serves only to measure
# the clock, and the repair rounds route everything again.

source flow/load.tcl
source flow/partition_hold.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set tag $::env(ECO_TAG)
set repair $::env(ECO_REPAIR)
set reroute $::env(ECO_REROUTE)
if {$reroute ni {changed all}} { error "eco: ECO_REROUTE must be changed or all" }
read_db $build/$input.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# A repair round that edits no clock first estimates every net from placement and then reads the extraction over
# it, so that the nets its repair creates or changes are estimated from placement rather than read with no wire
# (OpenROAD's EST-0027, wire load models). Release run 5's third round repaired on the bare view: its slew repair put
# chains of BUFx2 repeaters on long write-bus and clock-gate enable wires, its setup repair ended at +9.5 ps and its
# extraction read -214.2 ps. A probe of the same start with the estimate first read -83.4 ps, the extraction's
# figure, before the repair and -75.5 ps after its slew repair, with no EST-0027 (runs/release_5.rst). A round that
# edits the clock cannot do so: the estimator then sees the edits made outside the repair and stops it with EST-0104.
if {$repair && [info exists ::env(ECO_CLOCK)] && !$::env(ECO_CLOCK)} {
    estimate_parasitics -placement
}
foreach corner $corners {
    read_spef -corner $corner $build/$input.spef
}
set parasitics_source extracted
set stage_name ${output}_before
source flow/report.tcl

# Connections before the edits
# A net whose pins change, or whose cells move or change footprint, loses its wires and is routed again. The Vt
# flavours of a cell share one footprint, so the signature leaves the flavour out.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient] \
                $footprint]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]
set old_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set old_insts [$inst getName] [[$inst getMaster] getName]
}

# The incremental global route serves only a round that routes its changed nets in this session. A round that
# routes everything again does so from a fresh global route in a session of its own, and in release run 6's third
# round the incremental router stopped the setup repair with GRT-0703 (a pin without a route segment).
if {$reroute eq "changed"} {
    global_route -start_incremental
}

# Clock
source flow/clock_branches.tcl
source flow/clock_eco.tcl
source $partition_latency_file
sta::worst_slack_cmd max
set clock_plan [measure_clock_corrections [scheduled_groups]]
# ECO_CLOCK 0 measures the clock and edits nothing of it. The last repair round runs so, because a clock net that a
# round edits loses its extracted parasitics and the round's own repair reads it with no wire (OpenROAD's EST-0027,
# wire load models): on release run 4's round-2 database, clkbuf_leaf_292 moved to clkbuf_3_5_0 read 441.8 ps at
# its input, the buffer's own output time, where it had read 542.8 ps before the move. That round's repair ended
# at +2.0 ps of hold and its extraction read -43.2 ps on 103 endpoints, and no later stage repairs hold on wires.
# The rounds before it are measured and repaired again by the round after them.
if {![info exists ::env(ECO_CLOCK)] || $::env(ECO_CLOCK)} {
    apply_clock_corrections $clock_plan $tag
} else {
    puts "clock eco: measured only, no clock edits in this round (ECO_CLOCK 0)"
}

# Repair
# Both modes are repaired, as at global route. The slew repair runs first, because the setup and hold repair
# read the slews that it leaves.
# A round after a full reroute repairs with margins, because the estimates for the nets that it changes come out
# optimistic against their extraction (top_eco_4: -18.3 ps estimated, -86.7 ps extracted). The same holds for
# slew: nets buffered with 20% of margin came out up to 27% over the limit after the reroute (top_final_5).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
if {$repair} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $setup_margin

    # Top flops behind partition outputs
    set capture_pins [partition_hold_capture_pins]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    partition_hold_release $capture_pins
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Legalisation of the new and resized cells alone
# Every cell that kept its master is locked while the placer runs, so that only new cells and cells of another
# size move, and is unlocked after.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [[$inst getMaster] getName]} continue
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

# Wires of the changed nets
# A full reroute keeps the wires of every clock net whose pins did not change. Routed afresh, the clock moved by
# up to 27 ps between the measurement and the next extraction (release run 4's second round: banks 4 to 7, within
# 8 ps of plan when measured, came out 19 to 27 ps short), so no round could settle the schedule.
set after [net_signatures]
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set same [expr {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]}]
    if {$same && ($reroute eq "changed" || [$net getSigType] eq "CLOCK")} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $old_insts]}]
puts "eco: $added cells added, $rerouted nets to route again ($reroute)"
if {$reroute eq "all"} {
    # Every signal net is routed again, so the route runs in a session of its own from a fresh global route
    # (flow/eco_reroute.tcl). Ending the incremental route here took over 90 min in release run 3's third round
    # and had not ended: one thread of maze routing over the changed nets against the congestion that the other
    # nets' old routes still held. A fresh global route of the whole top takes about 5 min.
    write_db $build/${output}_edit.odb
    exit
}
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

source flow/eco_finish.tcl
