# Scan chains reordered by clock leaf once the tree is built
#
# The chains stitched after global placement run in bands across the die, so most links join flops on two
# different leaves of the tree and sit within a few ps of their hold limit at FF. Reordered so that each leaf's flops
# follow one another, only the links between leaves cross the tree, and they are few.

source flow/scan_chains.tcl

proc scan_is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc scan_input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return "NULL"
}

# The net that feeds the first SI, found from scan_in through the port buffer
proc scan_head_net {name} {
    set net [[$::scan_block findBTerm $name] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} { return $net }
            if {[$iterm isInputSignal] && [scan_is_buffer $inst]} { set next [[scan_output_of $inst] getNet] }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    error "scan reorder: no scan flop found behind $name"
}

# The pin that takes the last flop's output towards scan_out: the port itself or the first buffer in front of it.
# The walk stops at a net with other loads. Repair may have buffered the old last flop's functional fanout and the
# scan output on one tree, and moving the root of that tree to the new last flop would move the logic with it.
proc scan_tail_pin {name} {
    set bterm [$::scan_block findBTerm $name]
    set sink $bterm
    set net [$bterm getNet]
    set shared ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver "NULL"
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$driver eq "NULL"} break
        if {$shared eq "" && $loads > 1} { set shared $sink }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return [expr {$shared eq "" ? $sink : $shared}] }
        if {![scan_is_buffer $inst]} break
        set sink [scan_input_of $inst]
        set net [$sink getNet]
    }
    error "scan reorder: no scan flop found in front of $name"
}

# Buffers that fed only scan inputs drive nothing once those are cut, and go.
proc scan_remove_idle_buffers {nets keep} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]] || $net in $keep} continue
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads || $driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} continue
        set inst [$driver getInst]
        set input [[scan_input_of $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} { lappend nets $input }
    }
    return $removed
}

# The buffers between a chain's last flop and its scan output were placed for the old last flop. Where they form a
# chain of their own (each net with one load), the port's own buffer takes the new last flop's output and the rest
# go, so that the repair after the tree buffers the new wire along its own way instead of through the old one.
proc scan_collapse_tail {name} {
    set bterm [$::scan_block findBTerm $name]
    set net [$bterm getNet]
    set port_buffer "NULL"
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} break
        if {![scan_is_buffer $inst]} { return 0 }
        if {[llength [$net getBTerms]] + [llength [$net getITerms]] != 2} { return 0 }
        if {$port_buffer eq "NULL"} {
            set port_buffer $inst
        }
        set net [[scan_input_of $inst] getNet]
    }
    if {$port_buffer eq "NULL"} { return 0 }
    set input [scan_input_of $port_buffer]
    set old [$input getNet]
    if {$old eq $net} { return 0 }
    $input disconnect
    $input connect $net
    return [scan_remove_idle_buffers [list $old] {}]
}

# Leaf-grouped order
# Leaves are visited nearest first from the scan input, and each leaf's flops nearest first from where the chain
# stands.
proc scan_nearest_order {items point_of start} {
    set order {}
    set here $start
    while {[llength $items]} {
        set best 0
        set best_distance {}
        for {set i 0} {$i < [llength $items]} {incr i} {
            set distance [scan_distance $here [{*}$point_of [lindex $items $i]]]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set item [lindex $items $best]
        lappend order $item
        set here [{*}$point_of $item]
        set items [lreplace $items $best $best]
    }
    return $order
}

proc scan_leaf_order {flops start} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres [dict create]
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach inst $members {
            lassign [scan_point $inst] px py
            incr x $px
            incr y $py
        }
        dict set centres $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set order {}
    set here $start
    foreach leaf [scan_nearest_order [dict keys $leaves] [list dict get $centres] $start] {
        set members [scan_nearest_order [dict get $leaves $leaf] scan_point $here]
        lappend order {*}$members
        set here [scan_point [lindex $members end]]
    }
    return [list $order [dict size $leaves]]
}

# Reorder
set scan_domains [scan_flops_by_clock]
set scan_links 0
dict for {clock chains} [scan_chain_plan $level] {
    set flops [dict get $scan_domains $clock]
    set heads [lmap chain $chains { scan_head_net "scan_in\[$chain\]" }]
    set tails [lmap chain $chains { scan_tail_pin "scan_out\[$chain\]" }]

    set cut {}
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        lappend cut [$scan_input getNet]
        $scan_input disconnect
    }
    set removed [scan_remove_idle_buffers [lsort -unique $cut] $heads]

    lassign [scan_leaf_order $flops [scan_pin_point "scan_in\[[lindex $chains 0]\]"]] ordered leaves
    set count [llength $chains]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set chain [lindex $chains $part]
        set members [scan_safe_tail $chain [lrange $ordered [expr {$part * $total / $count}] \
            [expr {($part + 1) * $total / $count - 1}]]]
        set net [lindex $heads $part]
        set previous_leaf ""
        set crossings 0
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings }
            set previous_leaf $leaf
            set net [[$inst findITerm QN] getNet]
        }
        set tail [lindex $tails $part]
        $tail disconnect
        $tail connect $net
        set collapsed [expr {[info exists scan_collapse_tails] && $scan_collapse_tails ? \
            [scan_collapse_tail "scan_out\[$chain\]"] : 0}]
        incr scan_links $crossings
        puts "scan reorder: chain $chain, [llength $members] flops on $clock, $crossings links between leaves,\
            $collapsed buffers before scan_out removed"
    }
    puts "scan reorder: $clock has $leaves leaves, $removed buffers that fed only scan inputs removed"
}

set scan_open 0
foreach inst [$scan_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr scan_open }
}
if {$scan_open} { error "scan reorder: $scan_open scan flops left off the chains" }
