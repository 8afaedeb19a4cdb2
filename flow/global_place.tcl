# Global placement and the flow checks

source flow/load.tcl
read_db $build/3_pdn.odb
read_constraints constraints/$design.func.sdc
source flow/clock_schedule.tcl

source $platform/setRC.tcl
# The platform's clock wire estimate is 51 ohm/um, and the tree will be routed on M5 at 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use

set block [ord::get_db_block]

# Global placement
global_placement -density $place_density -timing_driven

# Guides
# Each guided cell belongs to one partition's data path. The group of each partition is moved over that
# partition, keeping the order that the first pass gave it, and held there while the rest is placed again.
if {[llength $placement_guides]} {
    set dbu [$block getDbUnitsPerMicron]
    set band_top [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne "rxb_port" ? [[$inst getBBox] yMin] : "inf"}
    }]]
    set guided [dict create]
    foreach inst [$block getInsts] {
        foreach {pattern port} $placement_guides {
            if {[regexp $pattern [$inst getName] -> index]} {
                dict lappend guided [expr $port] $inst
                break
            }
        }
    }

    # Logic that serves one group
    # A gate or buffer joins a port's group when its loads in the group reach at least eight of the group's
    # registers for each load outside it, and so on back towards the partition. This takes in the word rotation
    # and its start-bank adder, which also feeds the entry fields that the bank schedule reads: left free, the
    # adder of u_port3 was placed 170 um west of its staging registers, and its fanout tree cost 51 ps at the
    # tree (release run 2). The entry fields themselves stay free, since held over the partitions they put the
    # retire select 197 ps over its budget.
    set member [dict create]
    set weight [dict create]
    dict for {port insts} $guided {
        foreach inst $insts {
            dict set member $inst $port
            dict set weight $inst 1
        }
    }
    set served {}
    set frontier [dict keys $member]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set port [dict get $member $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    set candidate [$driver getInst]
                    if {![$driver isOutputSignal] || [dict exists $member $candidate]} continue
                    if {[[$candidate getMaster] isSequential] || [[$candidate getMaster] getType] ne "CORE"} continue
                    set inside 0
                    set outside 0
                    foreach output [$candidate getITerms] {
                        if {![$output isOutputSignal]} continue
                        if {[$output getNet] eq "NULL"} continue
                        incr outside [llength [[$output getNet] getBTerms]]
                        foreach load [[$output getNet] getITerms] {
                            set owner [$load getInst]
                            if {$owner eq $candidate} continue
                            if {[dict exists $member $owner] && [dict get $member $owner] == $port} {
                                incr inside [dict get $weight $owner]
                            } else {
                                incr outside
                            }
                        }
                    }
                    if {$inside && $inside >= 8 * $outside} {
                        dict set member $candidate $port
                        dict set weight $candidate $inside
                        lappend served $candidate
                        lappend next $candidate
                    }
                }
            }
        }
        set frontier $next
    }

    dict for {port insts} $guided {
        set box [[$block findInst u_port$port] getBBox]
        set x_low [expr {[$box xMin] + $dbu}]
        set x_high [expr {[$box xMax] - $dbu - 5 * 54}]
        set y_low [expr {[$box yMax] + $dbu}]
        set y_high [expr {$band_top - $dbu - 270}]
        # The group's middle nine tenths are stretched over the partition's width and the band's height.
        foreach axis {0 1} low [list $x_low $y_low] high [list $x_high $y_high] {
            set values [lsort -integer [lmap inst $insts { lindex [$inst getLocation] $axis }]]
            set from($axis) [lindex $values [expr {[llength $values] / 20}]]
            set scale($axis) [expr {double($high - $low) / max(1, [lindex $values [expr {[llength $values] * 19 / 20}]] - $from($axis))}]
            set to($axis) [list $low $high]
        }
        foreach inst $insts {
            set location [$inst getLocation]
            foreach axis {0 1} {
                lassign $to($axis) low high
                lset location $axis [expr {round(min($high, max($low, $low + ([lindex $location $axis] - $from($axis)) * $scale($axis))))}]
            }
            $inst setLocation {*}$location
            $inst setPlacementStatus FIRM
        }
        puts "placement guides: [llength $insts] cells over u_port$port"
    }

    # Each serving cell goes to the middle of its loads in the group, nearest the registers first, and is held
    # with them.
    foreach inst $served {
        set x 0.0
        set y 0.0
        set count 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            foreach load [[$output getNet] getITerms] {
                if {![dict exists $member [$load getInst]] || [$load getInst] eq $inst} continue
                lassign [[$load getInst] getLocation] load_x load_y
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
                incr count
            }
        }
        if {!$count} continue
        $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
        dict lappend guided [dict get $member $inst] $inst
    }
    puts "placement guides: [llength $served] cells that serve one group"

    # The design is legalized once with the groups in their new places, so that no two held cells overlap.
    # Overlapping held cells set a floor under the overflow that the next pass cannot reach (0.148 against its
    # target of 0.1, with 9,182 serving cells stacked at their loads).
    dict for {port insts} $guided {
        foreach inst $insts { $inst setPlacementStatus PLACED }
    }
    detailed_placement
    dict for {port insts} $guided {
        foreach inst $insts { $inst setPlacementStatus FIRM }
    }
    # An incremental pass leaves the rest where it was, so the rest is placed afresh around the held groups.
    global_placement -density $place_density -timing_driven
    dict for {port insts} $guided {
        foreach inst $insts { $inst setPlacementStatus PLACED }
    }
}
source flow/scan_stitch.tcl
# Timing-driven placement leaves buffers of its own, which need their supplies.
global_connect

# Flow checks
# Any of these fails the stage, so a broken constraint or supply cannot reach a later stage unseen.
set faults {}
set allowed {}
foreach finding [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    set objects {}
    foreach object [lrange $finding 1 end] {
        set listed 0
        foreach pattern $allowed_unconstrained {
            if {[string match $pattern $object]} { set listed 1 }
        }
        if {$listed} { lappend allowed $object } else { lappend objects $object }
    }
    if {[llength $objects]} { lappend faults "[lindex $finding 0] [lrange $objects 0 9]" }
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set hard_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend hard_macros $inst }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach inst $hard_macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { lappend faults "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    foreach other $hard_macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}
set report [open $reports/flow_checks.txt w]
foreach object $allowed { puts $report "allowed, no arrival: $object" }
foreach fault $faults { puts $report "FAIL $fault" }
if {![llength $faults]} { puts $report "PASS" }
close $report
if {[llength $faults]} {
    error "[llength $faults] flow checks failed, see $reports/flow_checks.txt:\n[join [lrange $faults 0 9] \n]"
}
write_db $build/4_1_gplace.odb
