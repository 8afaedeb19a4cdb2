# End of a routed ECO round: detailed route of the nets without wires, antennas, the database, extraction and the
# round's reports. Sourced by flow/eco_route.tcl after its incremental global route, and by flow/eco_reroute.tcl
# after a fresh one; both set build, output and reports.

# Detailed route of the changed nets, and antennas as after the first route
# The router can rip up an untouched net beside a changed one and then find no access point on one of its pins
# (DRT-1231). That net loses its wires too and the route starts again. The pin is read from the router's own
# messages, because the error itself carries only its number. A stop on a new pin after each such attempt, with more
# violations after the first pass each time, means the partial route is not converging, so after three stops every
# signal net loses its wires and the whole design is routed again along its global routes, from clean pin access.
proc route_changed_nets {} {
    global build output reports
    set targeted 3
    for {set attempt 1} {$attempt <= $targeted + 1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/${output}_drc.rpt -output_maze $build/${output}_maze.log \
            -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} return
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
        set pin [lindex $pins end]
        if {$attempt > $targeted} {
            error "eco: the full route stopped on a pin without access ($pin)"
        }
        if {$attempt == $targeted} {
            set destroyed 0
            foreach net [[ord::get_db_block] getNets] {
                if {[$net isSpecial]} continue
                set wire [$net getWire]
                if {$wire eq "NULL"} continue
                odb::dbWire_destroy $wire
                incr destroyed
            }
            puts "eco: route attempt $attempt stopped at $pin, the wires of all $destroyed signal nets are routed again"
            continue
        }
        set inst [[ord::get_db_block] findInst [string range $pin 0 [string last / $pin]-1]]
        if {$inst eq "NULL"} { error "eco: no instance for $pin" }
        set net [[$inst findITerm [string range $pin [string last / $pin]+1 end]] getNet]
        set wire [$net getWire]
        if {$wire eq "NULL"} { error "eco: $pin has no access point and its net [$net getName] no wire" }
        odb::dbWire_destroy $wire
        puts "eco: route attempt $attempt stopped at $pin, the wires of [$net getName] are routed again"
    }
}
route_changed_nets
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    route_changed_nets
    incr rounds
}
check_antennas -report_file $reports/${output}_antennas.txt
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
global_connect
write_db $build/$output.odb

# Extracted parasitics for the next round, written after the database, because extraction drops the router's
# patches
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
foreach corner $corners {
    read_spef -corner $corner $build/$output.spef
}
set stage_name $output
source flow/report.tcl
report_scheduled_branches [scheduled_groups] $reports/${output}_schedule.txt
