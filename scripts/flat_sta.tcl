# Flat timing of rxb_top with the partition's netlist in all four slots

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set out $::env(OUT)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
file mkdir $out

# Netlist and placement parasitics of a database
# Before the final netlists exist, this writes stand-ins from the placed or clock-tree database in EXPORT_DB. The
# netlist and one SPEF a corner go to the path prefix in EXPORT_TO.
if {[info exists ::env(EXPORT_DB)]} {
    define_corners ss ff
    foreach corner {ss ff} {
        foreach file [glob $lib_dir/*_[string toupper $corner]_nldm_*.lib] {
            read_liberty -corner $corner $file
        }
    }
    read_db $::env(EXPORT_DB)
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(EXPORT_TO).spef
    write_verilog $::env(EXPORT_TO).v
    exit 0
}

# All modes and corners
# Without MODE and CORNER, the script runs itself once for each pair, then lists the setup and hold figures of
# each and gives one verdict. A side whose figures are missing from its session's log fails, even if the session
# exited clean.
if {![info exists ::env(MODE)] && ![info exists ::env(CORNER)]} {
    set sta [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
    set failed 0
    set figures {}
    foreach mode {func shift} {
        foreach corner {ss ff} {
            set log $out/flat_${mode}_$corner.log
            set ::env(MODE) $mode
            set ::env(CORNER) $corner
            set status [catch { exec $sta -no_init -exit [info script] >& $log }]
            set lines {}
            if {![catch { open $log } channel]} {
                set lines [regexp -all -inline -line {^(?:PASS|FAIL|INFO) .*$} [read $channel]]
                close $channel
            }
            foreach check {setup hold} {
                set figure [lsearch -inline -regexp $lines "^(PASS|FAIL) $check/$mode/$corner: "]
                if {$figure eq ""} { set figure "FAIL $check/$mode/$corner: no figures, see $log" }
                lappend figures $figure
            }
            set details [lsearch -all -inline -regexp -not $lines {^(PASS|FAIL) (setup|hold)/[a-z]+/[a-z]+: }]
            if {[llength $details]} { puts [join $details \n] }
            if {$status} {
                incr failed
                if {![llength [lsearch -all $lines FAIL*]]} {
                    puts "FAIL session/$mode/$corner: stopped early, see $log"
                }
            }
        }
    }

    # Summary
    puts [join $figures \n]
    set missed [llength [lsearch -all $figures FAIL*]]
    if {$missed || $failed} {
        puts "flat timing: failed, setup or hold missed or unmeasured in $missed of 8, $failed of 4 sessions failed"
    } else {
        puts "flat timing: clean, setup and hold met in all 8, all 4 sessions clean"
    }
    exit [expr {$missed || $failed ? 1 : 0}]
}

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {ss ff}} {
    puts "FAIL session: MODE must be func or shift and CORNER ss or ff"
    exit 1
}
sta::set_thread_count $threads
source flow/rxb_top.settings.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rxb_top.$mode.sdc"}]
set top_netlist $::env(TOP_NETLIST)
set port_netlist $::env(PORT_NETLIST)
# A SPEF path may hold {corner} for the corner's name.
set top_spef [string map [list "{corner}" $corner] $::env(TOP_SPEF)]
set port_spef [string map [list "{corner}" $corner] $::env(PORT_SPEF)]
set partitions {u_port0 u_port1 u_port2 u_port3}
set failed 0

# Cells
# Each session loads one corner, because with both loaded the tool mixes the corners of generated clocks and views.
define_corners $corner
# The kit's Liberty files raise 1212 thousands of times, and the check below replaces the black-box warning 198.
suppress_msg 1212 198
foreach file [glob $lib_dir/*_[string toupper $corner]_nldm_*.lib] {
    read_liberty -corner $corner $file
}
foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}

# Netlists
read_verilog $port_netlist
read_verilog $top_netlist
link_design rxb_top
set missing {}
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
        set master [get_property $inst ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend missing [get_full_name $inst]:$master }
    }
}
foreach name $partitions {
    set inst [get_cells -quiet $name]
    if {![llength $inst] || [get_property $inst ref_name] ne "rxb_port" || ![get_property $inst is_hierarchical]} {
        lappend missing "$name:not an rxb_port netlist"
    }
}
if {[llength $missing]} {
    puts "FAIL link/$mode/$corner: [llength $missing] instances without a timing model or netlist,\
        [lrange $missing 0 9]"
    exit 1
}

# Parasitics
if {$top_spef ne ""} {
    read_spef $top_spef
}
if {$port_spef ne ""} {
    foreach name $partitions {
        read_spef -path $name $port_spef
    }
}
# A driver without parasitics is timed as an ideal net, which is harmless only where nothing listens.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    puts "FAIL parasitics/$mode/$corner: [llength $unannotated] drivers with loads and no parasitics,\
        [lrange $unannotated 0 4]"
    incr failed
} else {
    puts "PASS parasitics/$mode/$corner: every driver with a load is annotated"
}

# Constraints
# The derates are recorded as they are set, because the tool has no command that reads them back.
set derates {}
rename ::set_timing_derate ::sdc_set_timing_derate
proc ::set_timing_derate {args} {
    set words {}
    foreach word $args {
        foreach item $word {
            lappend words [expr {[string match *_p_LibertyCell $item] ? [$item name] : $item}]
        }
    }
    lappend ::derates $words
    uplevel 1 [list ::sdc_set_timing_derate {*}$args]
}
set ::clock_tree_built 1
source $sdc
# The top's SDC bounds only the crossings it can see. Those inside the partitions come from EXTRA_SDC.
if {[info exists ::env(EXTRA_SDC)]} {
    foreach file $::env(EXTRA_SDC) {
        source $file
        puts "INFO constraints/$mode/$corner: $sdc and $file"
    }
}
rename ::set_timing_derate {}
rename ::sdc_set_timing_derate ::set_timing_derate
set_propagated_clock [all_clocks]

# Derates of the typical-only macros
# Each macro needs at least 10% on its delays both ways and on its checks.
proc derate_of {master side kind} {
    set value ""
    foreach words $::derates {
        if {"-$side" ni $words || "-$kind" ni $words || $master ni $words} continue
        foreach word $words {
            if {[string is double -strict $word]} { set value $word }
        }
    }
    return $value
}
set memories [lsort -unique [lmap inst [get_cells -quiet -hierarchical * -filter "ref_name =~ fake*"] {
    get_property $inst ref_name
}]]
foreach master $memories {
    set early_delay [derate_of $master early cell_delay]
    set late_delay [derate_of $master late cell_delay]
    set early_check [derate_of $master early cell_check]
    set late_check [derate_of $master late cell_check]
    set ok [expr {[string is double -strict $early_delay] && $early_delay <= 0.90
        && [string is double -strict $late_delay] && $late_delay >= 1.10
        && [string is double -strict $early_check] && $early_check >= 1.10
        && [string is double -strict $late_check] && $late_check >= 1.10}]
    set detail "delay early '$early_delay' late '$late_delay', check early '$early_check' late '$late_check'\
        (0.90 or less, then 1.10 or more)"
    puts "[expr {$ok ? "PASS" : "FAIL"}] derate/$master/$mode: $detail"
    if {!$ok} { incr failed }
}

# Session only
# The clock check builds the same flat session and measures it in its own way.
if {[info exists flat_session_only]} {
    return
}

# Slack by path group
# Setup and hold at both corners. The top's sign-off reads each partition through a view that is optimistic for
# hold on the partition's outputs, so a hold miss across the boundary at SS shows up only here.
foreach {side check} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 \
        > $out/flat_${mode}_${corner}_$check.txt
    set groups [lsort -unique [concat [lmap clock [all_clocks] { get_name $clock }] [sta::path_group_names]]]
    set endpoints {}
    set worst_slack ""
    foreach group $groups {
        # Each call of find_timing_paths frees the paths of the one before.
        set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
        if {![llength $worst]} {
            puts "INFO $check/$mode/$corner/$group: no paths"
            continue
        }
        set wns [get_property [lindex $worst 0] slack]
        if {$worst_slack eq "" || $wns < $worst_slack} {
            set worst_slack $wns
            set worst_path "[get_full_name [get_property [lindex $worst 0] startpoint]] ->\
                [get_full_name [get_property [lindex $worst 0] endpoint]]"
        }
        set ends [find_timing_paths -path_group [list $group] -path_delay $side -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]
        set total 0.0
        set failing 0
        foreach path $ends {
            set slack [get_property $path slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
                set pin [get_full_name [get_property $path endpoint]]
                if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
                    dict set endpoints $pin $slack
                }
            }
        }
        puts [format "%s %s/%s/%s/%s: wns %.1f ps, tns %.1f ps, %d failing endpoints" [expr {$failing ? "FAIL" : "PASS"}] \
            $check $mode $corner $group $wns $total $failing]
        if {$failing} { incr failed }
    }

    # Figures of the side
    # An endpoint captured by more than one clock counts once, at its worst slack. A side without a single timed
    # path fails, because then the constraints did not reach the netlist.
    if {$worst_slack eq ""} {
        puts "FAIL $check/$mode/$corner: no timed paths"
        incr failed
        continue
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $endpoints]]
    set failing [dict size $endpoints]
    puts [format "%s %s/%s/%s: wns %.1f ps, tns %.1f ps, %d failing endpoints, worst %s" \
        [expr {$failing ? "FAIL" : "PASS"}] $check $mode $corner $worst_slack $total $failing $worst_path]
}

puts "flat $mode $corner: [expr {$failed ? "$failed items failed" : "clean"}]"
exit [expr {$failed ? 1 : 0}]
