# Global route, with repair against global-route parasitics

source flow/load.tcl
source flow/partition_hold.tcl
# A level with scheduled branches comes from their tuning stage.
read_db $build/[expr {[info exists scheduled_clock] ? "5_1_tune" : "5_cts"}].odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc

set route_step grt
source flow/route_setup.tcl

# Scheduled branches on routed wires
# The delay buffers were set by the tuning stage, so this route is the first to carry them.
if {[info exists scheduled_clock]} {
    source flow/clock_branches.tcl
    source $partition_latency_file
    size_scheduled_leaves
    report_scheduled_branches [scheduled_groups] $reports/grt_schedule.txt
}
set parasitics_source global_routing
set stage_name grt_before_repair
source flow/report.tcl

# Repair on routed wires
if {$route_repair} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    global_route -start_incremental
    # A level may repair slew and capacitance with a margin here, where its repaired database is routed afresh and
    # then routed in detail before any later repair (the level's settings say why).
    if {[info exists grt_slew_margin]} {
        repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin
    } else {
        repair_design
    }
    repair_timing -setup -skip_pin_swap -repair_tns 0
    set capture_pins [partition_hold_capture_pins]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    partition_hold_release $capture_pins
    detailed_placement
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {[info exists ::env(GRT_REROUTE)]} {
        # The top's repaired database is routed afresh in a session of its own (flow/global_reroute.tcl). Its
        # incremental route, which reroutes only the changed nets against the old routes of all the others, ended
        # with congestion in release run 4 although the fresh route before the repair had none.
        write_db $build/5_1_grt_repaired.odb
        exit
    }
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
    # Hold on the new routes
    # The incremental route moves the wires of the repaired nets and their neighbours, clock nets among them, by more
    # than the margin on some scan links. Up to two more rounds repair hold on the new routes while any endpoint lies
    # 2 ps or more under the margin.
    for {set round 1} {$round <= 2} {incr round} {
        estimate_parasitics -global_routing
        unset_case_analysis [get_ports {scan_en test_mode}]
        set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
        puts [format "grt: hold round %d, worst hold %.1f ps in both modes" $round $worst_hold]
        if {$worst_hold >= $hold_margin - 2} {
            set_case_analysis 0 [get_ports {scan_en test_mode}]
            break
        }
        global_route -start_incremental
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
        detailed_placement
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        global_route -end_incremental -congestion_report_file $reports/grt_congestion_hold_$round.rpt
    }
} elseif {[info exists scheduled_clock]} {
    # The resized leaves still need legal places.
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# Antennas
repair_antennas -iterations 5
check_placement -verbose
global_connect
write_guides $build/route.guide
write_db $build/5_1_grt.odb

set stage_name grt
source flow/report.tcl
