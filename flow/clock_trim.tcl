# Clock trim on the routed database: Vt swaps of the scheduled branches against extracted wires
#
# Each fresh global route lays the spurs off the long east trunk anew, and two routes of one database put groups up
# to 30 ps apart. A Vt swap keeps footprint and pins, so the wires are held aside as in flow/eco.tcl and the input's
# SPEF stays valid for the output.

source flow/load.tcl
source flow/clock_branches.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
read_db $build/$input.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach corner $corners {
    read_spef -corner $corner $build/$input.spef
}
source $partition_latency_file
report_scheduled_branches [scheduled_groups] $reports/trim_before_schedule.txt

# A group within this of its plan is left alone; one swap moves a branch by about 3 to 6 ps at SS.
set trim_tolerance 3.0

# Flavours from slow to fast, and the next one each way
set flavours {R L SL}
proc flavour_step {master direction} {
    global flavours
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
    set index [expr {[lsearch $flavours $flavour] + $direction}]
    if {$index < 0 || $index >= [llength $flavours]} { return "" }
    return $stem[lindex $flavours $index]
}

# Delay buffers of a group's branch, its leaf last, since the leaf's drive sets the pins' spread
proc trim_candidates {group} {
    set block [ord::get_db_block]
    set names [lsort -dictionary [lmap inst [$block getInsts] {
        if {![string match clock_delay_${group}_* [$inst getName]]} continue
        $inst getName
    }]]
    set chain [lmap name $names { $block findInst $name }]
    set leaf [$block findInst clock_leaf_$group]
    if {$leaf ne "NULL"} { lappend chain $leaf }
    return $chain
}

# Wires held aside, with the global router's callbacks live, as in flow/eco.tcl
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        lappend held $wire $net
    }
}
global_route -start_incremental

# Swaps, one buffer at a time
# A group that leads too little needs a faster branch (direction +1), one that leads too much a slower one. Each
# swap is kept only if it brings the group nearer its plan.
set groups [scheduled_groups]
set mean [mean_clock_arrival $scheduled_clock ss]
set swaps 0
dict for {group iterms} $groups {
    set error [expr {$mean - [group_arrival $iterms] - [group_lead $group]}]
    if {abs($error) <= $trim_tolerance} continue
    set direction [expr {$error < 0 ? 1 : -1}]
    foreach inst [concat [trim_candidates $group] [trim_candidates $group]] {
        set old [[$inst getMaster] getName]
        set new [flavour_step $old $direction]
        if {$new eq ""} continue
        $inst swapMaster [[ord::get_db] findMaster $new]
        set trial [expr {$mean - [group_arrival $iterms] - [group_lead $group]}]
        if {abs($trial) >= abs($error)} {
            $inst swapMaster [[ord::get_db] findMaster $old]
            continue
        }
        puts [format "clock trim: %s %s %s -> %s, %.1f -> %.1f ps from plan" $group [$inst getName] $old $new $error $trial]
        set error $trial
        incr swaps
        if {abs($error) <= $trim_tolerance} break
    }
}
set moved [expr {[mean_clock_arrival $scheduled_clock ss] - $mean}]
if {abs($moved) > 0.1} {
    error [format "clock trim: the register mean moved by %.1f ps" $moved]
}

foreach {wire net} $held {
    if {[$net getWire] ne "NULL"} { error "clock trim: [$net getName] got a new wire during the swaps" }
    $wire attach $net
}
puts "clock trim: $swaps delay buffers swapped, [expr {[llength $held] / 2}] wires kept"
report_scheduled_branches [scheduled_groups] $reports/trim_schedule.txt

set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_2_4_trim"}]
write_db $build/$output.odb
file copy -force $build/$input.spef $build/$output.spef
