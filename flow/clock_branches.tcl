# Scheduled clock branches: SRAM macros early by the planned offset, partitions early by their own insertion

# Groups of scheduled sinks
# Each bank's two macros share one branch, and so do the four link macros and the four order-queue macros. Each
# partition's core_clk pin has its own branch, which leads its flops' arrival by the partition's internal insertion.
proc scheduled_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[regexp {^g_bank\\?\[(\d+)\\?\]} $name -> bank] && $master eq "fakeram_256x128"} {
            set group bank$bank
        } elseif {$master eq "fakeregfile_128x64"} {
            set group link
        } elseif {$master eq "fakeregfile_32x46"} {
            set group order
        } elseif {$master eq "rxb_port"} {
            set group $name
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk core_clk}} { dict lappend groups $group $iterm }
        }
    }
    return $groups
}

proc detach_scheduled_sinks {} {
    global scheduled_clock
    if {![info exists scheduled_clock]} { return {} }
    set groups [scheduled_groups]
    dict for {group iterms} $groups {
        foreach iterm $iterms {
            if {[[$iterm getNet] getName] ne $scheduled_clock} {
                error "clock branches: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on $scheduled_clock"
            }
            $iterm disconnect
        }
    }
    puts "clock branches: [dict size $groups] groups taken off $scheduled_clock before the tree"
    return $groups
}

# Arrival of a clock pin at SS in ps, midway between early and late, as the port budgets count it
proc clock_arrival_ss {pin} {
    global scheduled_clock
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key clock corner edge
            if {$clock eq $scheduled_clock && $corner eq "ss" && $edge eq "rise"} { lappend times $time }
        }
    }
    if {![llength $times]} { error "clock branches: no arrival at [get_full_name $pin]" }
    return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc group_pins {iterms} {
    return [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}

proc group_arrival {iterms} {
    sta::worst_slack_cmd max
    set times [lmap pin [group_pins $iterms] { clock_arrival_ss $pin }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Planned lead of a group ahead of the mean register arrival, in ps at SS
proc group_lead {group} {
    global macro_clock_offset partition_clock_latency
    if {[string match u_port* $group]} { return $partition_clock_latency }
    return $macro_clock_offset
}

# Lead aimed at on estimated wires
# The tuning and the leaf sizing on a global route aim at the plan plus clock_estimate_lead_bias, and the ECO
# rounds on extracted wires at the plan itself. The bias is whatever the global route reads a group's lead beyond
# extraction; the level's settings give its value and the runs that it rests on (on release run 3's database the
# fresh route put the register mean 49.2 ps after its extracted value, run record "The clock estimate against
# extraction"; on release run 7's the route and extraction agreed within a few ps). The tree stage keeps the plan:
# there the far groups set the delay ahead of the register tree, and a bias added to it would raise every
# register's insertion by up to as much, against the 600 ps limit.
proc estimated_lead {group} {
    global clock_estimate_lead_bias
    return [expr {[group_lead $group] + $clock_estimate_lead_bias}]
}

proc pin_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]
}

# A clock buffer placed by hand, driven from a net, with its own output net to the given loads
proc branch_buffer {name master location driver_net loads} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    # The net takes a name of its own, because a SPEF node of a net named like an instance reads as its pin.
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $driver_net
    [$inst findITerm Y] connect $net
    foreach load $loads {
        if {[$load getNet] ne "NULL"} { $load disconnect }
        $load connect $net
    }
    return $inst
}

# Trunk
# One trunk runs from the branch root to the height of the lowest group's pins, then east past the farthest group,
# with a buffer every clock_trunk_step um. At the top that height is the partitions' north edge. A trunk through
# the bank band, where M6 is the only east-west layer, was detoured by the global router up to 300 ps, and one
# through the strip under the partitions needs spurs of 120 um or more, which made each trunk stage 88 ps. Every
# group's leaf takes the clock from the nearest trunk buffer by a vertical spur.
proc trunk_of {group} {
    return east
}

proc build_trunk {name origin y x_end driver_net} {
    global clock_trunk_buffer clock_trunk_step
    lassign $origin x0 y0
    set length [expr {abs($y - $y0) + max(0.0, $x_end - $x0)}]
    set nodes {}
    set net $driver_net
    for {set i 1} {$i * $clock_trunk_step < $length + $clock_trunk_step / 2} {incr i} {
        set along [expr {min($i * $clock_trunk_step, $length)}]
        if {$along <= abs($y - $y0)} {
            set location [list $x0 [expr {$y0 + ($y > $y0 ? $along : -$along)}]]
        } else {
            set location [list [expr {$x0 + $along - abs($y - $y0)}] $y]
        }
        set net [[[branch_buffer clock_trunk_${name}_$i $clock_trunk_buffer $location $net {}] findITerm Y] getNet]
        lappend nodes [list {*}$location $net]
    }
    return $nodes
}

# Branch building
# The branches start at one root beside the clock pin and run out along the trunks. Each group's leaf buffer takes
# the clock from the nearest trunk node. The far groups set the pace: where even they arrive after their plan, the
# register tree is delayed at its root by the difference, and the near groups are then slowed with delay buffers in
# front of their leaves until each reaches its plan. Each leaf is finally sized to centre its arrival.
proc build_scheduled_branches {groups} {
    global scheduled_clock clock_branch_buffer clock_branch_tolerance clock_leaf_sizes clock_far_group_margin
    if {![dict size $groups]} { return }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set source [$block findBTerm $scheduled_clock]
    set source_net [$source getNet]
    set box [$source getBBox]
    set origin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set register_roots [lmap iterm [$source_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]

    # Root, trunks and leaves
    set root [branch_buffer clock_branch_root $clock_branch_buffer $origin $source_net {}]
    set root_net [[$root findITerm Y] getNet]
    set extent [dict create]
    dict for {group iterms} $groups {
        lassign [pin_centre $iterms] x y
        dict lappend extent [trunk_of $group] [list $x $y]
    }
    set trunks [dict create]
    dict for {trunk points} $extent {
        set y [tcl::mathfunc::min {*}[lmap point $points { lindex $point 1 }]]
        set x_end [tcl::mathfunc::max {*}[lmap point $points { lindex $point 0 }]]
        dict set trunks $trunk [build_trunk $trunk $origin $y $x_end $root_net]
    }
    # A trunk node between the first and the last drives its spurs through a tap buffer, so that the trunk
    # buffers carry little more than the trunk wire. The first node keeps its spurs, since there a tap buffer's
    # delay made the link macros the far group, and the last has no trunk stage after it.
    set taps [dict create]
    dict for {group iterms} $groups {
        lassign [pin_centre $iterms] x y
        set tap $root_net
        set nearest {}
        set nodes [dict get $trunks [trunk_of $group]]
        set index 0
        foreach node $nodes {
            lassign $node node_x node_y node_net
            set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set tap $node_net
                set tap_node $node
                set tap_last [expr {$index == [llength $nodes] - 1}]
            }
            incr index
        }
        if {!$tap_last && $tap ne [lindex $nodes 0 2]} {
            if {![dict exists $taps $tap]} {
                lassign $tap_node node_x node_y
                set buffer [branch_buffer clock_tap_[$tap getName] $clock_branch_buffer [list $node_x $node_y] $tap {}]
                dict set taps $tap [[$buffer findITerm Y] getNet]
            }
            set tap [dict get $taps $tap]
        }
        set leaf [branch_buffer clock_leaf_$group [lindex $clock_leaf_sizes end] [list $x $y] $tap $iterms]

        # A group whose macros stand apart gets one buffer a macro behind its leaf, because a leaf wire across the
        # west column put the link macros' pins 33 ps apart (top_final_3).
        set by_inst [dict create]
        foreach iterm $iterms {
            dict lappend by_inst [[$iterm getInst] getName] $iterm
        }
        set centres [lmap pins [dict values $by_inst] { pin_centre $pins }]
        set span 0.0
        foreach a $centres {
            foreach b $centres {
                set span [expr {max($span, abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}]
            }
        }
        if {$span > 30.0} {
            set index 0
            dict for {name pins} $by_inst {
                branch_buffer clock_split_${group}_$index $clock_branch_buffer [pin_centre $pins] \
                    [[$leaf findITerm Y] getNet] $pins
                incr index
            }
            puts [format "clock branches: %s macros %.0f um apart, one buffer each" $group $span]
        }
    }
    estimate_parasitics -placement

    # Register tree delay
    set mean [mean_clock_arrival $scheduled_clock ss]
    set late 0.0
    dict for {group iterms} $groups {
        set late [expr {max($late, [group_arrival $iterms] - ($mean - [group_lead $group]) + $clock_far_group_margin)}]
    }
    set delays 0
    if {$late > $clock_branch_tolerance} {
        set location [pin_centre $register_roots]
        set loads $register_roots
        while {[mean_clock_arrival $scheduled_clock ss] < $mean + $late && $delays < 20} {
            incr delays
            set delay [branch_buffer clock_tree_delay_$delays $clock_branch_buffer $location $source_net $loads]
            set loads [list [$delay findITerm A]]
            estimate_parasitics -placement
        }
    }
    set mean [mean_clock_arrival $scheduled_clock ss]
    puts [format "clock branches: far groups %.1f ps after plan, %d delay buffers ahead of the register tree,\
        mean register arrival of %s at SS %.1f ps" $late $delays $scheduled_clock $mean]

    # Lengthen the chains at their leaves until each reaches its plan, then size each leaf
    # A change behind one leaf does not move the others, so all of them are tuned in one pass of the timer.
    set targets [dict map {group iterms} $groups { expr {$mean - [group_lead $group]} }]
    set added [dict map {group iterms} $groups { expr 0 }]
    for {set round 1} {$round <= 30} {incr round} {
        set short {}
        dict for {group iterms} $groups {
            if {[group_arrival $iterms] < [dict get $targets $group] - $clock_branch_tolerance} { lappend short $group }
        }
        if {![llength $short]} break
        foreach group $short {
            set input [[$block findInst clock_leaf_$group] findITerm A]
            branch_buffer clock_delay_${group}_$round $clock_branch_buffer [pin_centre [dict get $groups $group]] \
                [$input getNet] [list $input]
            dict incr added $group
        }
        estimate_parasitics -placement
    }
    set best {}
    foreach size $clock_leaf_sizes {
        dict for {group iterms} $groups {
            [$block findInst clock_leaf_$group] swapMaster [[ord::get_db] findMaster $size]
        }
        estimate_parasitics -placement
        dict for {group iterms} $groups {
            set error [expr {abs([group_arrival $iterms] - [dict get $targets $group])}]
            if {![dict exists $best $group] || $error < [lindex [dict get $best $group] 0]} {
                dict set best $group [list $error $size]
            }
        }
    }
    dict for {group choice} $best {
        lassign $choice error size
        [$block findInst clock_leaf_$group] swapMaster [[ord::get_db] findMaster $size]
        puts [format "clock branches: %s, %d delay buffers, leaf %s, %.1f ps from plan" $group \
            [dict get $added $group] $size $error]
    }
    estimate_parasitics -placement
}

# Planned against achieved lead of every group, at SS against the mean register arrival
proc report_scheduled_branches {groups file} {
    global scheduled_clock
    set report [open $file w]
    if {![dict size $groups]} {
        puts $report "no scheduled clock branches at this level"
        close $report
        return
    }
    set mean [mean_clock_arrival $scheduled_clock ss]
    puts $report [format "mean register arrival of %s at SS: %.1f ps" $scheduled_clock $mean]
    puts $report [format "%-10s %5s %9s %9s %9s" group pins planned achieved error]
    dict for {group iterms} $groups {
        set lead [expr {$mean - [group_arrival $iterms]}]
        puts $report [format "%-10s %5d %9.1f %9.1f %9.1f" $group [llength $iterms] [group_lead $group] $lead \
            [expr {$lead - [group_lead $group]}]]
    }
    close $report
    puts [exec cat $file]
}

# Branches against routed wires
# The tree is built on estimated wires, and global route can put a branch on other layers or around a busy band.
# Each group that is off plan by more than the tolerance on routed wires gains or loses delay buffers in front of
# its leaf, by the delay of one buffer measured on the tree. The edits are not routed here: after an incremental
# route every clock arrival read up to 30 ps away from a fresh route of the same database (release runs 1 and 2),
# and a second global route in one session left nets without routes. The global-route stage routes them afresh
# in a session of its own, and there each leaf is sized.
proc retune_scheduled_branches {} {
    global scheduled_clock clock_branch_buffer clock_branch_tolerance clock_delay_buffer_ps
    set groups [scheduled_groups]
    if {![dict size $groups]} { return }
    set block [ord::get_db_block]
    # One delay buffer moves a group by about clock_delay_buffer_ps, so a group is only moved when it is more than
    # half of that off, or it is pushed past its plan (top_grt_14: about 10 ps each way a round).
    set deadband [expr {max($clock_branch_tolerance, $clock_delay_buffer_ps / 2.0)}]
    estimate_parasitics -global_routing
    set mean [mean_clock_arrival $scheduled_clock ss]
    set errors [dict map {group iterms} $groups {
        expr {[group_arrival $iterms] - ($mean - [estimated_lead $group])}
    }]
    set off [dict filter $errors script {group error} { expr {abs($error) > $deadband} }]
    puts [format "clock branches: mean %.1f ps on routed wires, %d groups off plan" $mean [dict size $off]]
    dict for {group error} $off {
        set leaf [$block findInst clock_leaf_$group]
        set input [$leaf findITerm A]
        set count [expr {max(1, round(abs($error) / $clock_delay_buffer_ps))}]
        set changed 0
        for {set i 1} {$i <= $count} {incr i} {
            if {$error < 0} {
                branch_buffer clock_delay_${group}_routed_$i $clock_branch_buffer \
                    [pin_centre [dict get $groups $group]] [$input getNet] [list $input]
                incr changed
            } else {
                set delay [net_driver [$input getNet]]
                if {$delay eq "" || ![string match clock_delay_${group}_* [$delay getName]]} break
                set inner [[$delay findITerm A] getNet]
                set outer [$input getNet]
                $input disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $outer
                $input connect $inner
                incr changed -1
            }
        }
        puts [format "clock branches: %s %.1f ps off plan on routed wires, %+d delay buffers" $group $error $changed]
    }
    detailed_placement
}

# Leaf sizes against routed wires
# A size swap keeps the leaf's wires, so each size is judged on the same route; the caller legalizes the leaves.
proc size_scheduled_leaves {} {
    global scheduled_clock clock_leaf_sizes
    set groups [scheduled_groups]
    if {![dict size $groups]} { return }
    set block [ord::get_db_block]
    estimate_parasitics -global_routing
    set mean [mean_clock_arrival $scheduled_clock ss]
    set best {}
    foreach size $clock_leaf_sizes {
        dict for {group iterms} $groups {
            [$block findInst clock_leaf_$group] swapMaster [[ord::get_db] findMaster $size]
        }
        estimate_parasitics -global_routing
        dict for {group iterms} $groups {
            set error [expr {abs([group_arrival $iterms] - ($mean - [estimated_lead $group]))}]
            if {![dict exists $best $group] || $error < [lindex [dict get $best $group] 0]} {
                dict set best $group [list $error $size]
            }
        }
    }
    dict for {group choice} $best {
        lassign $choice error size
        [$block findInst clock_leaf_$group] swapMaster [[ord::get_db] findMaster $size]
        puts [format "clock branches: %s leaf %s, %.1f ps from plan on routed wires" $group $size $error]
    }

    # A full estimate from global route leaves the nets of the swapped leaves marked stale, and the repair that
    # follows then stops (EST-0104). The placement estimate clears them.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
