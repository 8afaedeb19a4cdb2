# Late leaves of the register tree
# The tree builder places its branch points by geometry. Where one stands north of the bank band and drives a
# leaf south of it, the leaf's wire crosses the band and its registers come up to 90 ps after the others. Such a
# leaf is moved onto the nearby tree buffer that brings its registers nearest the mean arrival.
proc retap_late_leaves {} {
    global scheduled_clock clock_leaf_tolerance clock_retap_radius
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nodes {}
    set leaves {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_*_${scheduled_clock}_regs $name]} continue
        if {[string match clkbuf_leaf_* $name]} { lappend leaves $inst } else { lappend nodes $inst }
    }
    estimate_parasitics -placement
    set mean [mean_clock_arrival $scheduled_clock ss]
    set late {}
    foreach leaf $leaves {
        set sinks [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        set arrival [group_arrival $sinks]
        if {$arrival > $mean + $clock_leaf_tolerance} { lappend late [list $leaf $sinks $arrival] }
    }
    puts [format "clock leaves: %d of %d leaves of %s more than %.0f ps after the mean of %.1f ps" \
        [llength $late] [llength $leaves] $scheduled_clock $clock_leaf_tolerance $mean]

    foreach entry $late {
        lassign $entry leaf sinks arrival
        set input [$leaf findITerm A]
        set original [$input getNet]
        set best [list [expr {abs($arrival - $mean)}] $original]
        lassign [$leaf getLocation] leaf_x leaf_y
        set near {}
        foreach node $nodes {
            lassign [$node getLocation] node_x node_y
            set distance [expr {(abs($node_x - $leaf_x) + abs($node_y - $leaf_y)) / double($dbu)}]
            if {$distance <= $clock_retap_radius} { lappend near [list $distance $node] }
        }
        foreach candidate [lrange [lsort -real -index 0 $near] 0 9] {
            set net [[[lindex $candidate 1] findITerm Y] getNet]
            if {$net eq $original} continue
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set error [expr {abs([group_arrival $sinks] - $mean)}]
            if {$error < [lindex $best 0]} { set best [list $error $net] }
        }
        $input disconnect
        $input connect [lindex $best 1]
        estimate_parasitics -placement
        puts [format "clock leaves: %s from %.1f to %.1f ps after the mean, on %s" [$leaf getName] \
            [expr {$arrival - $mean}] [expr {[group_arrival $sinks] - $mean}] [[lindex $best 1] getName]]
    }

    # A tree buffer left without loads is removed with its net.
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        set only [lindex [$net getITerms] 0]
        if {![$only isOutputSignal]} continue
        set driver [$only getInst]
        if {![string match clkbuf_*_${scheduled_clock}_regs [$driver getName]] && ![string match wire* [$driver getName]]} continue
        puts "clock leaves: [$driver getName] has no loads left and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    estimate_parasitics -placement

    set still 0
    foreach entry $late {
        lassign $entry leaf sinks arrival
        if {[group_arrival $sinks] > $mean + $clock_leaf_tolerance} { incr still }
    }
    puts [format "clock leaves: %d of %d late leaves moved within %.0f ps of the mean" \
        [expr {[llength $late] - $still}] [llength $late] $clock_leaf_tolerance]
}
