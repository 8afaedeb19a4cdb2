# Clock insertion, skew, the scheduled clock offsets and clock-path slew of one level, or of the top flat

set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(OUT)
set flat [expr {[info exists ::env(FLAT)] && $::env(FLAT)}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set run [expr {$flat ? "${level}_flat" : $level}]_$mode
file mkdir $out

# Both corners
# Without CORNER, the script runs itself once a corner, then writes the schedule table from both.
if {![info exists ::env(CORNER)]} {
    if {$flat} {
        set command [list [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}] -no_init -exit]
    } else {
        set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
        set command [list $openroad -threads $threads -no_init -exit]
    }
    set failed 0
    set measured {}
    foreach corner {ss ff} {
        set log $out/${run}_$corner.log
        set ::env(CORNER) $corner
        file delete $out/${run}_$corner.groups
        set status [catch { exec {*}$command [info script] >& $log }]
        set lines [regexp -all -inline -line {^(?:PASS|FAIL|INFO) .*$} [exec cat $log]]
        puts [join $lines \n]
        if {$status} {
            incr failed
            if {![llength [lsearch -all $lines FAIL*]]} { puts "FAIL session/$run/$corner: stopped early, see $log" }
        }
        if {[file exists $out/${run}_$corner.groups]} {
            dict set measured $corner [exec cat $out/${run}_$corner.groups]
        }
    }

    # Schedule table
    # One row a scheduled group, in ps ahead of the mean arrival of the scheduled clock's registers.
    if {[dict exists $measured ss] && [dict size [dict get $measured ss]]} {
        set table [open $out/${run}_clock_schedule.tsv w]
        puts $table [join {group pins path planned_ps achieved_ss_ps achieved_ff_ps} \t]
        dict for {group entry} [dict get $measured ss] {
            set fast [expr {[dict exists $measured ff $group] ? [dict get $measured ff $group achieved] : ""}]
            puts $table [join [list $group [dict get $entry pins] [dict get $entry path] [dict get $entry planned] \
                [dict get $entry achieved] $fast] \t]
        }
        close $table
        puts "INFO schedule/$run: table in $out/${run}_clock_schedule.tsv"
    }
    puts "clock check $run: [expr {$failed ? "$failed of 2 corners failed" : "both corners clean"}]"
    exit [expr {$failed ? 1 : 0}]
}

set corner $::env(CORNER)
set tolerance 15.0

# Limits in ps, by level and clock
# The partition has 200 ps of the 600 ps core_clk insertion, and the top's branch to a partition's pin has 350.
set limits [dict create \
    rxb_port {core_clk {insertion 200 skew 100} rx_clk {insertion 350 skew 80}} \
    rxb_top {core_clk {insertion 600 skew 100} rx_clk* {insertion 350 skew 80}}]
set partition_pin_limit 350

# Clock-path slew limits
# They are recorded as the SDC sets them, because the tool has no command that reads them back.
set clock_slew_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
        set clocks [lmap clock [lindex $args end] {
            expr {[string match *_p_Clock $clock] ? [get_name $clock] : $clock}
        }]
        lappend ::clock_slew_limits [list $value $clocks]
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

# Session
if {$flat} {
    set flat_session_only 1
    source scripts/flat_sta.tcl
} else {
    source flow/load.tcl
    read_db $::env(DB)
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef [string map [list "{corner}" $corner] $::env(SPEF)]
        puts "INFO parasitics/$run/$corner: [string map [list "{corner}" $corner] $::env(SPEF)]"
    } else {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        puts "INFO parasitics/$run/$corner: estimated from placement"
    }
    set ::clock_tree_built 1
    read_constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.$mode.sdc"}]
    set_propagated_clock [all_clocks]
    set failed 0
}
rename ::set_max_transition {}
rename ::sdc_set_max_transition ::set_max_transition
# Insertion counts from the clock port, so any source latency in the SDC is set aside.
set_clock_latency -source 0 [all_clocks]
if {[info commands ::clock_arrival::edges] eq ""} {
    source /opt/signoff/sdc.tcl
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Arrival of the rising clock edge at a pin, in ps, midway between early and late as the port budgets count it
proc arrivals {pin} {
    global corner
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key clock at edge
            if {$at eq $corner && $edge eq "rise"} { dict lappend times $clock [expr {1e12 * $time}] }
        }
    }
    return [dict map {clock values} $times {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
    }]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc verdict {ok item detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} { incr ::failed }
}

# Sinks
# Registers are balanced against each other. The SRAM clock pins and, at the top alone, the partitions' clock pins
# are sinks of their own, each in a group with a planned lead, and stay out of the skew.
set balanced {}
set scheduled {}
set group_pins {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {[string match fake* $master] || $master eq "rxb_port"} continue
    set times [arrivals $pin]
    dict set balanced $pin $times
    if {![dict size $times]} { lappend unclocked [get_full_name $pin] }
}
# A register that no rising clock edge reaches is left out of every timing check of the mode.
verdict [expr {![llength $unclocked]}] clocked/$mode/$corner \
    "[expr {[dict size $balanced] - [llength $unclocked]}] of [dict size $balanced] register clock pins see a rising\
    clock edge[expr {[llength $unclocked] ? ", not [lrange $unclocked 0 2]" : ""}]"
foreach inst [get_cells -quiet -hierarchical * -filter "ref_name =~ fake*"] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set master [get_property $inst ref_name]
    if {[regexp {g_bank\[(\d+)\]} $name -> bank] && $master eq "fakeram_256x128"} {
        set group bank$bank
    } elseif {$master eq "fakeregfile_128x64"} {
        set group link
    } elseif {$master eq "fakeregfile_32x46"} {
        set group order
    } else {
        set group $master
    }
    foreach port {clk rclk wclk} {
        set pin [get_pins -quiet [get_full_name $inst]/$port]
        if {[llength $pin]} {
            dict set scheduled $pin [arrivals $pin]
            dict lappend group_pins $group $pin
        }
    }
}
foreach inst [expr {$flat ? {} : [get_cells -quiet * -filter "ref_name == rxb_port"]}] {
    foreach port {core_clk rx_clk} {
        set pin [get_pins -quiet [get_full_name $inst]/$port]
        if {![llength $pin]} continue
        dict set scheduled $pin [arrivals $pin]
        if {$port eq "core_clk"} { dict lappend group_pins [get_full_name $inst] $pin }
    }
}

# Insertion and skew by clock
set clock_means {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set registers {}
    foreach {pin times} $balanced {
        if {[dict exists $times $clock]} { lappend registers [list [dict get $times $clock] [get_full_name $pin]] }
    }
    set sinks $registers
    foreach {pin times} $scheduled {
        if {[dict exists $times $clock]} { lappend sinks [list [dict get $times $clock] [get_full_name $pin]] }
    }
    if {![llength $sinks]} {
        puts "INFO insertion/$clock/$mode/$corner: reaches no sink"
        continue
    }
    set sinks [lsort -real -index 0 $sinks]
    set registers [lsort -real -index 0 $registers]
    set first [lindex $sinks 0]
    set last [lindex $sinks end]
    set average [mean [lmap sink $sinks { lindex $sink 0 }]]
    dict set clock_means $clock [mean [lmap sink $registers { lindex $sink 0 }]]
    set limit ""
    dict for {pattern entry} [dict get $limits $level] {
        if {[string match $pattern $clock]} { set limit $entry }
    }
    set detail [format "%.1f to %.1f ps, mean %.1f, over %d sinks, latest %s" [lindex $first 0] [lindex $last 0] \
        $average [llength $sinks] [lindex $last 1]]
    if {$limit eq ""} {
        puts "INFO insertion/$clock/$mode/$corner: $detail"
    } else {
        verdict [expr {[lindex $last 0] <= [dict get $limit insertion]}] insertion/$clock/$mode/$corner \
            "$detail (at most [dict get $limit insertion])"
    }
    if {[llength $registers]} {
        set skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
        set detail [format "%.1f ps over %d registers, from %s to %s" $skew [llength $registers] \
            [lindex $registers 0 1] [lindex $registers end 1]]
        if {$limit eq ""} {
            puts "INFO skew/$clock/$mode/$corner: $detail"
        } else {
            verdict [expr {$skew <= [dict get $limit skew]}] skew/$clock/$mode/$corner \
                "$detail (at most [dict get $limit skew])"
        }
    }
}

# One pattern for the pins of a group, in which path segments that differ become a wildcard between their common ends
proc name_pattern {names} {
    set parts [lmap name $names { split $name ./ }]
    set pattern {}
    for {set i 0} {$i < [llength [lindex $parts 0]]} {incr i} {
        set segments [lsort -unique [lmap part $parts { lindex $part $i }]]
        set head [lindex $segments 0]
        set tail [lindex $segments 0]
        foreach segment $segments {
            while {[string range $segment 0 [string length $head]-1] ne $head} {
                set head [string range $head 0 end-1]
            }
            while {[string range $segment end-[expr {[string length $tail] - 1}] end] ne $tail} {
                set tail [string range $tail 1 end]
            }
        }
        lappend pattern [expr {[llength $segments] == 1 ? $head : "$head*$tail"}]
    }
    set path [lindex $pattern 0]
    foreach separator [regexp -all -inline {[./]} [lindex $names 0]] segment [lrange $pattern 1 end] {
        append path $separator$segment
    }
    return $path
}

# Scheduled groups
# Each group leads the mean register arrival of the scheduled clock by its planned offset. The SRAM groups lead by
# macro_clock_offset, and at the top alone each partition's pin leads by the partition's own mean insertion.
set schedule_clock [expr {[info exists scheduled_clock] ? $scheduled_clock : "core_clk"}]
if {[info exists partition_latency_file] && [file exists $partition_latency_file]} {
    source $partition_latency_file
}
set groups {}
dict for {group pins} $group_pins {
    if {[string match u_port* $group]} {
        set planned [expr {[info exists partition_clock_latency] ? $partition_clock_latency : ""}]
        set path $group/core_clk
    } else {
        set planned [expr {[info exists macro_clock_offset] ? $macro_clock_offset : ""}]
        set path [name_pattern [lmap pin $pins { string map {\\ {}} [get_full_name $pin] }]]
    }
    if {![dict exists $clock_means $schedule_clock]} {
        puts "FAIL offset/$group/$mode/$corner: $schedule_clock reaches no register to count from"
        incr failed
        continue
    }
    set reference [dict get $clock_means $schedule_clock]
    set leads {}
    foreach pin $pins {
        set times [dict get $scheduled $pin]
        if {![dict exists $times $schedule_clock]} {
            puts "FAIL offset/$group/$mode/$corner: [get_full_name $pin] is not reached by $schedule_clock"
            incr failed
            continue
        }
        lappend leads [expr {$reference - [dict get $times $schedule_clock]}]
    }
    if {![llength $leads]} continue
    set achieved [mean $leads]
    dict set groups $group [dict create pins [llength $pins] path $path planned $planned \
        achieved [format %.1f $achieved]]
    set detail [format "achieved %.1f ps (%.1f to %.1f) over %d pins" $achieved [tcl::mathfunc::min {*}$leads] \
        [tcl::mathfunc::max {*}$leads] [llength $pins]]
    if {$corner eq "ss" && $planned ne ""} {
        set error [tcl::mathfunc::max {*}[lmap lead $leads { expr {abs($lead - $planned)} }]]
        verdict [expr {$error <= $tolerance}] offset/$group/$mode/$corner \
            [format "planned %.1f ps, %s, worst pin %.1f off (at most %.0f)" $planned $detail $error $tolerance]
    } else {
        puts "INFO offset/$group/$mode/$corner: [expr {$planned eq "" ? "no plan, " : ""}]$detail"
    }
}
# The parent session writes the schedule table from both corners' groups.
set handle [open $out/${run}_$corner.groups w]
puts $handle $groups
close $handle

# Partition clock pins at the top alone
foreach {pin times} $scheduled {
    if {[get_property [$pin instance] ref_name] ne "rxb_port" || ![dict exists $times $schedule_clock]} continue
    set arrival [dict get $times $schedule_clock]
    verdict [expr {$arrival <= $partition_pin_limit}] insertion/[get_full_name $pin]/$mode/$corner \
        [format "%.1f ps from the port (at most %d)" $arrival $partition_pin_limit]
}

# Clock-path slew
proc clock_network {clock} {
    set pins [$clock sources]
    set seen {}
    foreach pin $pins { dict set seen $pin 1 }
    for {set i 0} {$i < [llength $pins]} {incr i} {
        foreach vertex [[lindex $pins $i] vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set next [[$edges next] to_pin]
                if {[sta::is_clock $next] && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend pins $next
                }
            }
            $edges finish
        }
    }
    return $pins
}
if {![llength $clock_slew_limits]} {
    puts "INFO clock_slew/$mode/$corner: the SDC sets no clock-path slew limit, so the item does not apply"
}
foreach entry $clock_slew_limits {
    lassign $entry limit clocks
    foreach name $clocks {
        set worst {0.0 none}
        set pins [clock_network [get_clocks $name]]
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
        }
        verdict [expr {[lindex $worst 0] <= $limit}] clock_slew/$name/$mode/$corner \
            [format "%.1f ps at %s over %d clock pins (at most %s)" {*}$worst [llength $pins] $limit]
    }
}

puts "clock check $run $corner: [expr {$failed ? "$failed items failed" : "clean"}]"
exit [expr {$failed ? 1 : 0}]
