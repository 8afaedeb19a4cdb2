# Clock corrections on extracted wires, for the routed-database ECO
#
# The tree and global-route stages tune the clock on estimated wires. Extracted, the register tree comes out about
# 45 ps faster than its global-route estimate while the scheduled branches gain little, so every group leads by
# less than its plan (top_final_3: 19 to 55 ps short), and a few register leaves end far from the mean. These
# procedures measure the routed clock on the parasitics that the session has read and edit it by whole buffers.
# They are run once a round, and the round's reroute and extraction show what they achieved.

# Arrival of the rising clock edge at any pin of the clock network, in ps at SS, midway between early and late
proc pin_arrival_ss {pin} {
    return [clock_arrival_ss $pin]
}

proc inst_pin {inst name} {
    return [get_pins [$inst getName]/$name]
}

# Loads of a net, the driver left out
proc net_loads {net} {
    return [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# A clock buffer put in front of the given loads, beside them, from the net that drove them
proc clock_buffer_before {name master loads} {
    set driver_net [[lindex $loads 0] getNet]
    return [branch_buffer $name $master [pin_centre $loads] $driver_net $loads]
}

# Load model for a leaf moved to another tree buffer
# A moved leaf lands at the new buffer's output time, plus the wire to it, plus its own cell and output net. The
# new wire and the leaf's input load the new buffer, whose own sinks then come out later by its drive resistance
# times that load. Release run 4's first round left both out: clkbuf_leaf_292 went onto clkbuf_4_9_0 about 124 um
# away, predicted 4.6 ps from the mean, and came out 50.7 ps late; clkbuf_leaf_197 went onto clkbuf_5_17_0, whose
# own leaves then came out 43 to 50 ps late. At SS a 124 um M5 wire is about 25 ps by Elmore and loads the
# buffer with 21 fF, about 10 ps on a BUFx12f. The wire is taken as straight and on M5, the layer whose RC the
# clock's estimates use (set_wire_rc -clock -layer M5).
set clock_eco_wire_layer M5

# Resistance and capacitance per um of the clock's wire layer, in kohm and fF, from the platform's RC table
set clock_wire_rc_cache {}
proc clock_wire_rc {} {
    global platform clock_eco_wire_layer clock_wire_rc_cache
    if {[llength $clock_wire_rc_cache]} { return $clock_wire_rc_cache }
    set file [open $platform/setRC.tcl]
    set text [read $file]
    close $file
    if {![regexp "set_layer_rc\\s+-layer\\s+$clock_eco_wire_layer\\s+-resistance\\s+(\\S+)\\s+-capacitance\\s+(\\S+)" \
            $text -> resistance capacitance]} {
        error "clock eco: no RC for $clock_eco_wire_layer in $platform/setRC.tcl"
    }
    set clock_wire_rc_cache [list [expr {double($resistance)}] [expr {double($capacitance)}]]
    return $clock_wire_rc_cache
}

# Drive resistance of a cell at SS, in kohm (ps per fF): the slope of its first cell_rise table between the
# second and fifth load, on the input-slew row nearest 40 ps, from the SS Liberty that holds the cell
set drive_resistance_cache [dict create]
proc drive_resistance {master} {
    global lib_dir drive_resistance_cache
    if {[dict exists $drive_resistance_cache $master]} { return [dict get $drive_resistance_cache $master] }
    set found ""
    foreach path [lsort [glob $lib_dir/*_SS_nldm_*.lib]] {
        set file [open $path]
        set text [read $file]
        close $file
        set start [string first "cell ($master)" $text]
        if {$start >= 0} {
            set found $path
            break
        }
    }
    if {$found eq ""} { error "clock eco: no SS Liberty holds $master" }
    set rise [string first "cell_rise" $text $start]
    set end [string first "\}" $text $rise]
    if {$rise < 0 || $end < 0} { error "clock eco: no cell_rise table for $master in $found" }
    set table [string range $text $rise $end]
    if {![regexp {index_1\s*\("([^"]+)"\)} $table -> slews] || ![regexp {index_2\s*\("([^"]+)"\)} $table -> loads] ||
            ![regexp {values\s*\((.*)\)} $table -> values]} {
        error "clock eco: unparsed cell_rise table for $master in $found"
    }
    set slews [lmap value [split $slews ,] { string trim $value }]
    set loads [lmap value [split $loads ,] { string trim $value }]
    set rows [regexp -all -inline {"[^"]+"} $values]
    if {[llength $loads] < 5 || [llength $rows] != [llength $slews]} {
        error "clock eco: cell_rise table of $master in $found has [llength $loads] loads and [llength $rows] rows"
    }
    set row 0
    for {set i 1} {$i < [llength $slews]} {incr i} {
        if {abs([lindex $slews $i] - 40.0) < abs([lindex $slews $row] - 40.0)} { set row $i }
    }
    set delays [lmap value [split [string trim [lindex $rows $row] {"}] ,] { string trim $value }]
    set resistance [expr {([lindex $delays 4] - [lindex $delays 1]) / ([lindex $loads 4] - [lindex $loads 1])}]
    if {$resistance <= 0} { error "clock eco: drive resistance of $master read as $resistance" }
    dict set drive_resistance_cache $master $resistance
    return $resistance
}

# Input capacitance of a cell's pin, in fF
proc pin_capacitance {master pin} {
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    if {![llength $lib_pins]} { error "clock eco: no Liberty pin $master/$pin" }
    return [get_property [lindex $lib_pins 0] capacitance]
}

# Elmore delay of a straight wire of the given length that ends in the given load, in ps
proc wire_elmore {length load} {
    lassign [clock_wire_rc] resistance capacitance
    return [expr {$resistance * $length * ($capacitance * $length / 2.0 + $load)}]
}

# Where a leaf moved to a tree buffer would be driven from: the new wire joins the buffer's net at the pin nearest
# the leaf (taps: x, y and arrival of the buffer's output and of its loads), and arrives there later by the net's
# own delay, measured, and by the wire's Elmore delay. Release run 4's third round showed why the net counts: a
# leaf 27 um from its buffer read 16 ps after the buffer's output, where a lone 27 um wire is 2 ps. The buffer
# slows down by its drive resistance times the wire and pin it gains (prior: load already added this round), for
# the moved leaf and for everything it already drives, and the joining point further by the wire's resistance up
# to it. Returns the new wire's length in um, the load added in fF, the buffer's slowdown and the arrival at the
# leaf's input, in ps.
proc leaf_move_estimate {node taps leaf_x leaf_y input_cap prior} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [clock_wire_rc] wire_r wire_c
    lassign [$node getLocation] node_x node_y
    set distance ""
    foreach tap $taps {
        lassign $tap tap_x tap_y tap_arrival
        set length [expr {(abs($tap_x - $leaf_x) + abs($tap_y - $leaf_y)) / double($dbu)}]
        if {$distance eq "" || $length < $distance} {
            set distance $length
            set join_arrival $tap_arrival
            set upstream [expr {(abs($tap_x - $node_x) + abs($tap_y - $node_y)) / double($dbu)}]
        }
    }
    set added [expr {$input_cap + $wire_c * $distance + $prior}]
    set drive [drive_resistance [[$node getMaster] getName]]
    set slowdown [expr {$drive * $added}]
    set arrival [expr {$join_arrival + ($drive + $wire_r * $upstream) * $added + [wire_elmore $distance $input_cap]}]
    return [list $distance $added $slowdown $arrival]
}

# Measurement
# Everything is measured before anything is edited, because an edited net has no extracted parasitics left and
# would move the arrivals read after it.
proc measure_clock_corrections {groups} {
    global scheduled_clock clock_delay_buffer_ps clock_group_spread_ps clock_eco_leaf_tolerance clock_retap_radius
    global clock_eco_slew_ps
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mean [mean_clock_arrival $scheduled_clock ss]
    set plan [dict create splits {} groups {} early {} late {} pins {}]

    # Groups whose pins spread
    # The four link and the four order-queue macros share one leaf each, and the leaf's wire over the west column
    # puts their clock pins up to 33 ps apart (top_final_3), more than the schedule's window. Each macro of such a
    # group gets a buffer of its own beside its clock pins, fed from the group's leaf.
    dict for {group iterms} $groups {
        set times [lmap pin [group_pins $iterms] { pin_arrival_ss $pin }]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        set by_inst [dict create]
        foreach iterm $iterms {
            dict lappend by_inst [[$iterm getInst] getName] $iterm
        }
        if {$spread <= $clock_group_spread_ps || [dict size $by_inst] < 2} continue
        dict set plan splits $group [dict values $by_inst]
        puts [format "clock eco: %s pins %.1f ps apart, one buffer for each of its %d macros" $group $spread \
            [dict size $by_inst]]
    }

    # Scheduled groups against their plan
    # A group that is off its plan by more than half a delay buffer gains or loses whole delay buffers in front of
    # its leaf. The delay of one buffer is read off the group's own chain. A group that is split is not retimed in
    # the same round: the split takes the slow wire of its shared leaf away, which no measurement before the edit
    # predicts. In release run 3 the first round split the order and link groups, counted each as one buffer later,
    # and took 3 and 2 delay buffers out; they came out 49.0 and 77.3 ps early. The next round retimes them on the
    # wires of the split.
    dict for {group iterms} $groups {
        if {[dict exists $plan splits $group]} {
            dict set plan groups $group 0
            puts [format "clock eco: %s split, %.1f ps from plan before the split, retimed in the next round" $group \
                [expr {[group_arrival $iterms] - ($mean - [group_lead $group])}]]
            continue
        }
        set chain [group_chain $group]
        set step $clock_delay_buffer_ps
        if {[llength $chain] >= 2} {
            set first [pin_arrival_ss [inst_pin [lindex $chain end] A]]
            set last [pin_arrival_ss [inst_pin [lindex $chain 0] Y]]
            set step [expr {($last - $first) / [llength $chain]}]
        }
        set arrival [group_arrival $iterms]
        set error [expr {$arrival - ($mean - [group_lead $group])}]
        set count [expr {abs($error) <= $step / 2.0 ? 0 : round(abs($error) / $step)}]
        if {$error > 0} { set count [expr {min($count, [llength $chain])}] }
        set change [expr {$error > 0 ? -$count : $count}]
        dict set plan groups $group $change
        puts [format "clock eco: %s %.1f ps from plan, %+d delay buffers of %.1f ps" $group $error $change $step]
    }

    # Register leaves far from the mean
    # A leaf whose registers arrive more than the tolerance before the mean gets delay buffers in front of it. A
    # leaf more than the tolerance after the mean is moved to another tree buffer within reach, the one whose
    # output, plus the leaf's own delay, lands nearest the mean, since its lateness is the wire from a far branch
    # point (top_final_3: clkbuf_leaf_291, fed over 120 um). The nearest earlier buffer is not taken blindly: in
    # the release run it was the tree's root for five leaves, which then came out 135 to 157 ps early, and the
    # leaves that moved to a neighbouring level-5 buffer made its own leaves 80 to 97 ps late. So a move must be
    # predicted within half the tolerance of the mean, and each tree buffer takes at most two moved leaves a round.
    set leaves {}
    set nodes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_*_${scheduled_clock}_regs $name]} continue
        if {[string match clkbuf_leaf_* $name]} { lappend leaves $inst } else { lappend nodes $inst }
    }
    set node_arrival [dict create]
    set node_taps [dict create]
    foreach node $nodes {
        dict set node_arrival $node [pin_arrival_ss [inst_pin $node Y]]
        # The pins on a tree buffer's net, with their arrivals, are where a moved leaf's wire can join it.
        set output [$node findITerm Y]
        set taps {}
        foreach iterm [concat [list $output] [net_loads [$output getNet]]] {
            set box [$iterm getBBox]
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend taps [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
                [pin_arrival_ss $pin]]
        }
        dict set node_taps $node $taps
    }
    # A leaf inside the tolerance can still cost a failing path its slack. A late leaf shortens the paths that its
    # registers launch, and an early one those that they capture (release run 3 after two rounds: the write picks
    # into the banks launched up to 45 ps after the mean, and the host data registers captured host_ready 36 ps
    # before it). Such a leaf is corrected from the path tolerance instead, as far as the paths on its other side
    # keep 10 ps of setup slack, and of hold slack at 0.6 of the move (the FF share of an SS delay).
    set path_tolerance 15.0
    set path_margin 10.0
    set taken [dict create]
    set added_load [dict create]
    foreach leaf $leaves {
        set registers [lmap iterm [net_loads [[$leaf findITerm Y] getNet]] {
            if {[string match clkload* [[$iterm getInst] getName]]} continue
            set iterm
        }]
        if {![llength $registers]} continue
        set offset [expr {[group_arrival $registers] - $mean}]
        set tolerance $clock_eco_leaf_tolerance
        set for_paths 0
        if {abs($offset) > $path_tolerance && abs($offset) <= $clock_eco_leaf_tolerance} {
            lassign [register_slacks $registers] capture_setup capture_hold launch_setup launch_hold
            if {$offset < 0 && $capture_setup < 0 || $offset > 0 && $launch_setup < 0} {
                set tolerance $path_tolerance
                set for_paths 1
            }
        }
        if {$offset < -$tolerance} {
            if {$for_paths} {
                set room [expr {min($launch_setup - $path_margin, $capture_hold / 0.6)}]
                set count [expr {min(round(-$offset / $clock_delay_buffer_ps), int($room / $clock_delay_buffer_ps))}]
                if {$count < 1} {
                    puts [format "clock eco: %s %.1f ps before the mean on failing paths, no room on its launch side" \
                        [$leaf getName] [expr {-$offset}]]
                    continue
                }
            } else {
                set count [expr {max(1, round((-$offset - $clock_eco_leaf_tolerance / 2.0) / $clock_delay_buffer_ps))}]
            }
            dict set plan early $leaf $count
            puts [format "clock eco: %s %.1f ps before the mean%s, %d delay buffers" [$leaf getName] [expr {-$offset}] \
                [expr {$for_paths ? " on failing paths" : ""}] $count]
        } elseif {$offset > $tolerance} {
            # A leaf can hang on a repeater that the tree builder put on a long tree net (release run 3:
            # clkbuf_leaf_293, with the write picks, 44 ps late behind wire45085), so its driver's own arrival is read.
            set driver [net_driver [[$leaf findITerm A] getNet]]
            if {[dict exists $node_arrival $driver]} {
                set driver_arrival [dict get $node_arrival $driver]
            } elseif {$driver eq "" || [catch {pin_arrival_ss [inst_pin $driver Y]} driver_arrival]} {
                puts [format "clock eco: %s %.1f ps after the mean, no clock arrival at its driver, left alone" \
                    [$leaf getName] $offset]
                continue
            }
            # The leaf's own part runs from its input pin to its registers; the wire before it is replaced.
            set leaf_input [pin_arrival_ss [inst_pin $leaf A]]
            set own [expr {$offset + $mean - $leaf_input}]
            set input_cap [pin_capacitance [[$leaf getMaster] getName] A]
            lassign [clock_wire_rc] wire_r wire_c
            lassign [$leaf getLocation] leaf_x leaf_y
            lassign [$driver getLocation] driver_x driver_y
            set old_length [expr {(abs($driver_x - $leaf_x) + abs($driver_y - $leaf_y)) / double($dbu)}]
            set best ""
            set best_error 0
            foreach node $nodes {
                if {$node eq $driver || [dict exists $taken $node] && [dict get $taken $node] >= 2} continue
                lassign [leaf_move_estimate $node [dict get $node_taps $node] $leaf_x $leaf_y $input_cap \
                    [expr {[dict exists $added_load $node] ? [dict get $added_load $node] : 0.0}]] \
                    distance added slowdown arrival
                if {$distance > $clock_retap_radius || $slowdown > $path_tolerance / 3.0} continue
                set landing [expr {$arrival + $own - $mean}]
                set error [expr {abs($landing)}]
                if {$error > ($for_paths ? $path_tolerance : $clock_eco_leaf_tolerance / 2.0)} continue
                if {$for_paths} {
                    set advance [expr {$offset - $landing}]
                    if {$advance < $path_margin || $capture_setup - $advance < $path_margin ||
                        $launch_hold < 0.6 * $advance} continue
                }
                if {$best eq "" || $error < $best_error} {
                    set best $node
                    set best_error $error
                    set best_landing $landing
                    set best_distance $distance
                    set best_slowdown $slowdown
                    set best_added $added
                }
            }
            if {$best eq ""} {
                puts [format "clock eco: %s %.1f ps after the mean%s, no tree buffer within %.0f um lands it near the mean\
                    and slows by %.1f ps or less" [$leaf getName] $offset [expr {$for_paths ? " on failing paths" : ""}] \
                    $clock_retap_radius [expr {$path_tolerance / 3.0}]]
                continue
            }
            dict incr taken $best
            dict set added_load $best $best_added
            dict set plan late $leaf $best
            puts [format "clock eco: %s %.1f ps after the mean%s, to move from %s to %s, predicted %+.1f ps from the mean" \
                [$leaf getName] $offset [expr {$for_paths ? " on failing paths" : ""}] [$driver getName] [$best getName] \
                $best_landing]
            # The wire figures are printed so that later rounds can set the model against what the route gave.
            puts [format "clock eco:   wire %.0f um was %.1f ps measured (%.1f ps by the model), now %.0f um %.1f ps;\
                %s slows by %.1f ps" $old_length [expr {$leaf_input - $driver_arrival}] \
                [wire_elmore $old_length $input_cap] $best_distance [wire_elmore $best_distance $input_cap] \
                [$best getName] $best_slowdown]
        }
    }

    # Clock pins with a slow edge
    # A register hung straight on a tree buffer far away sees a slow edge (top_final_3: 81.6 ps at SS on
    # u_bank_sched.write_pick[55]_reg, over the clock-slew limit at TT). Such a pin gets a buffer beside it.
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew <= $clock_eco_slew_ps} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || [string match clkbuf_leaf_* [$driver getName]]} {
            puts [format "clock eco: %s has a %.1f ps edge from a leaf, left alone" [get_full_name $pin] $slew]
            continue
        }
        dict lappend plan pins $iterm
        puts [format "clock eco: %s has a %.1f ps edge from %s, to be buffered beside it" [get_full_name $pin] \
            $slew [$driver getName]]
    }
    return $plan
}

# Worst setup and hold slack of a leaf's registers, on the paths that they capture and those that they launch
proc register_slacks {registers} {
    set capture_setup 1e9
    set capture_hold 1e9
    set launch_setup 1e9
    set launch_hold 1e9
    foreach iterm $registers {
        foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
            if {[get_property $pin is_clock]} continue
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {[get_property $pin direction] eq "input"} {
                set capture_setup [expr {min($capture_setup, $setup)}]
                set capture_hold [expr {min($capture_hold, $hold)}]
            } else {
                set launch_setup [expr {min($launch_setup, $setup)}]
                set launch_hold [expr {min($launch_hold, $hold)}]
            }
        }
    }
    return [list $capture_setup $capture_hold $launch_setup $launch_hold]
}

# Delay buffers of a group's chain, leaf side first
proc group_chain {group} {
    set block [ord::get_db_block]
    set chain {}
    set input [[$block findInst clock_leaf_$group] findITerm A]
    while {1} {
        set driver [net_driver [$input getNet]]
        if {$driver eq "" || ![string match clock_delay_${group}_* [$driver getName]]} break
        lappend chain $driver
        set input [$driver findITerm A]
    }
    return $chain
}

# Edits
# New buffers carry the round's tag in their names, so a later round never reuses one.
proc apply_clock_corrections {plan tag} {
    global clock_branch_buffer
    set block [ord::get_db_block]
    set groups [scheduled_groups]

    dict for {group sets} [dict get $plan splits] {
        set index 0
        foreach pins $sets {
            clock_buffer_before clock_split_${group}_${tag}_$index $clock_branch_buffer $pins
            incr index
        }
    }

    dict for {group change} [dict get $plan groups] {
        set leaf_input [[$block findInst clock_leaf_$group] findITerm A]
        for {set i 1} {$i <= abs($change)} {incr i} {
            if {$change > 0} {
                branch_buffer clock_delay_${group}_${tag}_$i $clock_branch_buffer [pin_centre [dict get $groups $group]] \
                    [$leaf_input getNet] [list $leaf_input]
            } else {
                set delay [net_driver [$leaf_input getNet]]
                set inner [[$delay findITerm A] getNet]
                set outer [$leaf_input getNet]
                $leaf_input disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $outer
                $leaf_input connect $inner
            }
        }
    }

    dict for {leaf count} [dict get $plan early] {
        set input [$leaf findITerm A]
        for {set i 1} {$i <= $count} {incr i} {
            branch_buffer [$leaf getName]_delay_${tag}_$i $clock_branch_buffer [pin_centre [list $input]] \
                [$input getNet] [list $input]
        }
    }

    dict for {leaf node} [dict get $plan late] {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect [[$node findITerm Y] getNet]
    }

    set index 0
    foreach iterm [dict get $plan pins] {
        clock_buffer_before clock_pin_${tag}_$index BUFx4f_ASAP7_75t_L [list $iterm]
        incr index
    }
    puts "clock eco: [dict size [dict get $plan splits]] groups split,\
        [dict size [dict filter [dict get $plan groups] script {group change} { expr {$change != 0} }]] groups retimed,\
        [dict size [dict get $plan early]] early and [dict size [dict get $plan late]] late leaves,\
        [llength [dict get $plan pins]] slow clock pins"
}
