# Scan chain queries shared by the stitch after global placement and the reorder after the tree

set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]

# Clock of a flop
# A clock pin is traced back through buffers, inverters and clock gates to the input port that drives it.
proc scan_clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { lappend inputs $candidate }
        }
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}

# Synchronizer first stages
# sync_2ff names its first flop stage. A flop fed within three gates from a reset synchronizer's DFFASRHQN takes
# the raw reset in test mode, so it counts as a first stage too.
proc scan_first_stage {inst} {
    if {[regexp {_sync\.stage(\\?\[\d+\\?\])?_reg$} [$inst getName]]} { return 1 }
    set frontier [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach candidate [$net getITerms] {
                if {![$candidate isOutputSignal]} continue
                set driver [$candidate getInst]
                set master [[$driver getMaster] getName]
                if {[string match DFFASRHQN* $master]} { return 1 }
                if {[string match SDFH* $master] || [[$driver getMaster] isBlock]} continue
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set frontier $next
    }
    return 0
}

proc scan_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_point {inst} {
    return [scan_center [$inst getBBox]]
}

proc scan_pin_point {name} {
    return [scan_center [[$::scan_block findBTerm $name] getBBox]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Chains of the level
# Each chain holds the flops of one clock port, so no chain needs a lockup latch. The top's chains 0 to 7 run
# through the partitions and are wired in the RTL.
proc scan_chain_plan {level} {
    if {$level eq "rxb_port"} {
        return [dict create core_clk {0} rx_clk {1}]
    }
    return [dict create core_clk {8 9 10} pclk {11}]
}

# Partition chains retimed at the top
# Chain 2k is the core chain of partition k. Each entry names the partition, its clock pin and its scan output.
proc scan_retime_plan {level} {
    set plan [dict create]
    if {$level eq "rxb_port"} { return $plan }
    foreach k {0 1 2 3} {
        dict set plan [expr {2 * $k}] [list u_port$k core_clk {scan_out[0]}]
    }
    return $plan
}

# Chain 2k also starts at the top, on a flop by its scan_in pin that feeds the partition's scan input
proc scan_entry_plan {level} {
    set plan [dict create]
    if {$level eq "rxb_port"} { return $plan }
    foreach k {0 1 2 3} {
        dict set plan [expr {2 * $k}] [list u_port$k core_clk {scan_in[0]}]
    }
    return $plan
}

proc scan_is_retime {inst} {
    set name [$inst getName]
    return [expr {[string match scan_retime_* $name] || [string match scan_entry_* $name]}]
}

# Flops by clock port
# The retiming flops belong to their partition's chain, so neither the stitch nor the reorder may take them.
proc scan_flops_by_clock {} {
    set domains [dict create]
    foreach inst [$::scan_block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [scan_is_retime $inst]} continue
        set clock [scan_clock_port [$inst findITerm CLK]]
        if {$clock eq ""} { error "scan: cannot trace the clock of [$inst getName]" }
        dict lappend domains $clock $inst
    }
    return $domains
}

# A synchronizer's first stage must not drive scan_out, so it swaps places with the last other flop.
proc scan_safe_tail {chain flops} {
    if {![scan_first_stage [lindex $flops end]]} { return $flops }
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
        if {![scan_first_stage [lindex $flops $index]]} break
    }
    if {$index < 0} { error "scan: chain $chain holds only synchronizer first stages" }
    set last [lindex $flops end]
    lset flops end [lindex $flops $index]
    lset flops $index $last
    return $flops
}
