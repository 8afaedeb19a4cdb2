# Placed design and flow settings against the floorplan and scan targets of the level in LEVEL

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level.settings.tcl"}]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build/4_place.odb"}]
source $settings

# Targets
# Utilisation counts the scan netlist; a netlist with plain flops left gets the cost of their swap added in.
set targets [dict create \
    rxb_port {aspect 1.2 aspect_tolerance 0.05 utilisation 0.58 utilisation_tolerance 0.03 max_layer M5 supply_layer M5
              chains 2} \
    rxb_top {aspect 2.0 aspect_tolerance 0.2 max_layer M7 supply_layer M9 partition_gap 12.0 bank_channel 12.0
             halo 2.0 chains 12}]
set target [dict get $targets $level]

set passed 0
set failed 0
proc verdict {ok item detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $item: $detail"
    } else {
        incr ::failed
        puts "FAIL $item: $detail"
    }
}

# Layout
if {[file extension $layout] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {$value / $::dbu}] }
proc layer_number {name} { return [[$::tech findLayer $name] getRoutingLevel] }

# Flow settings
verdict [expr {$max_routing_layer eq [dict get $target max_layer]}] settings/routing_layer \
    "signals up to $max_routing_layer (target [dict get $target max_layer])"
verdict [expr {$supply_top_layer eq [dict get $target supply_layer]}] settings/supply_layer \
    "supply straps up to $supply_top_layer (target [dict get $target supply_layer])"
verdict [expr {abs($aspect_ratio - [dict get $target aspect]) <= [dict get $target aspect_tolerance]}] settings/aspect \
    "aspect setting $aspect_ratio (target [dict get $target aspect])"
if {[dict exists $target utilisation]} {
    verdict [expr {abs($target_utilisation - [dict get $target utilisation]) <= [dict get $target utilisation_tolerance]}] \
        settings/utilisation "utilisation setting $target_utilisation (target [dict get $target utilisation])"
}

# Outline
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - [dict get $target aspect]) <= [dict get $target aspect_tolerance]}] outline/aspect \
    [format "core %.2f x %.2f um, aspect %.3f (target %.2f +- %.2f)" [um [$core dx]] [um [$core dy]] $aspect \
        [dict get $target aspect] [dict get $target aspect_tolerance]]

# Cells and scan flops
set cell_area 0.0
set macro_area 0.0
set plain_flops {}
set scan_flops {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} { lappend plain_flops $inst }
    if {[string match SDFH* [$master getName]]} { lappend scan_flops $inst }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[dict exists $target utilisation]} {
    set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
    set plain_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
    set step [expr {[um [expr {[$scan_flop getWidth] - [$plain_flop getWidth]}]] * [um [$scan_flop getHeight]]}]
    set estimate [expr {$cell_area + [llength $plain_flops] * $step}]
    set utilisation [expr {($estimate + $macro_area) / $core_area}]
    set basis [expr {[llength $plain_flops] ? "with [llength $plain_flops] flops still to be swapped for SDFH" : "scan netlist"}]
    verdict [expr {abs($utilisation - [dict get $target utilisation]) <= [dict get $target utilisation_tolerance]}] \
        outline/utilisation [format "%.1f%% of %.0f um2, %s (target %.0f%% +- %.0f)" [expr {100 * $utilisation}] \
            $core_area $basis [expr {100 * [dict get $target utilisation]}] [expr {100 * [dict get $target utilisation_tolerance]}]]
}

# Scan chains
# A chain runs from a scan_in port through the SI and QN pins of its flops to a scan_out port. Repair may put
# buffers and inverters on it, and at the top a chain may pass through a partition from its scan_in to its scan_out.
proc chain_successor {net} {
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach out [$net getBTerms] {
            if {[string match scan_out* [$out getName]] && [$out getIoType] eq "OUTPUT"} { return [list end $out] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { return [list flop $inst] }
            if {[$master isBlock] && [string match scan_in* $pin]} {
                set through [$inst findITerm [string map {scan_in scan_out} $pin]]
                return [list block [$through getNet]]
            }
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
                }
            }
        }
    }
    return [list none]
}
set chains 0
set lengths {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set reached 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        lassign [chain_successor $net] kind object
        if {$kind eq "flop"} {
            incr length
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "block"} {
            set net $object
        } else {
            set reached [expr {$kind eq "end"}]
            break
        }
    }
    if {$reached} {
        incr chains
        lappend lengths $length
    }
}
if {![llength $scan_flops]} {
    verdict 0 scan/chains "not yet stitched: [llength $plain_flops] flops and no scan flop"
} else {
    verdict [expr {$chains == [dict get $target chains]}] scan/chains \
        "$chains chains stitched from scan_in to scan_out (target [dict get $target chains]), lengths $lengths"
    set chained [tcl::mathop::+ 0 {*}$lengths]
    verdict [expr {$chained == [llength $scan_flops] && ![llength $plain_flops]}] scan/coverage \
        "$chained of [llength $scan_flops] scan flops on chains, [llength $plain_flops] plain flops left"
}

# Pins
proc side_of {box} {
    global die
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
proc wanted_side {name} {
    global level
    if {$level eq "rxb_port"} {
        if {[string match mac_* $name] || $name in {rx_clk rx_rst_n}} { return south }
        return north
    }
    if {[regexp {^(mac\d_|rx_clk\d$|rx_rst_n\d$)} $name]} { return south }
    if {[string match host_* $name]} { return north }
    return west
}
set misplaced {}
set outside {}
set pins 0
set highest 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr pins
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
                || [$box yMax] > [$die yMax]} {
                lappend outside $name
            }
            set side [side_of $box]
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            if {$side ne [wanted_side $name]} { lappend misplaced "$name on $side" }
        }
    }
}
verdict [expr {![llength $misplaced]}] pins/sides \
    "[expr {$pins - [llength $misplaced]}] of $pins pins on their side[expr {[llength $misplaced] ? ", [lrange $misplaced 0 7]" : ""}]"
verdict [expr {![llength $outside]}] pins/in_die \
    "[llength $outside] pins reaching past the die edge[expr {[llength $outside] ? ": [lrange $outside 0 7]" : ""}]"
verdict [expr {$highest <= [layer_number [dict get $target max_layer]]}] pins/layers \
    "pins up to routing level $highest (at most [dict get $target max_layer])"

# Supply straps
set top_supply 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} { set top_supply [expr {max($top_supply, [$layer getRoutingLevel])}] }
        }
    }
}
verdict [expr {$top_supply > 0 && $top_supply <= [layer_number [dict get $target supply_layer]]}] grid/layers \
    "supply straps up to routing level $top_supply (at most [dict get $target supply_layer])"

# Macros
if {$level eq "rxb_port"} {
    verdict [expr {![llength $macros]}] macros/none "[llength $macros] macros in the partition"
} else {
    set halo [expr {round([dict get $target halo] * $dbu)}]

    # Partitions in MAC order along the south edge
    set row {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "rxb_port"} { lappend row [list [[$inst getBBox] xMin] $inst] }
    }
    set row [lsort -integer -index 0 $row]
    set order [lmap entry $row { [lindex $entry 1] getName }]
    verdict [expr {$order eq {u_port0 u_port1 u_port2 u_port3}}] partitions/order "west to east: $order"
    set gaps {}
    set south 1
    set previous ""
    foreach entry $row {
        set box [[lindex $entry 1] getBBox]
        # A strip of rows under the partitions, no wider than a channel, still counts as the south edge.
        if {[$box yMin] - [$core yMin] > [dict get $target partition_gap] * $dbu} { set south 0 }
        if {$previous ne ""} { lappend gaps [format %.2f [um [expr {[$box xMin] - [$previous xMax]}]]] }
        set previous $box
    }
    verdict $south partitions/south "every partition on the south edge of the core, at most [dict get $target partition_gap] um above it"
    verdict [expr {[llength $gaps] == 3 && [tcl::mathfunc::max {*}$gaps] <= [dict get $target partition_gap]}] \
        partitions/gaps "gaps $gaps um (at most [dict get $target partition_gap])"

    # MAC pins under their own partition
    foreach entry $row {
        regexp {u_port(\d)} [[lindex $entry 1] getName] -> k
        set span($k) [[lindex $entry 1] getBBox]
    }
    set strays {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(?:mac(\d)_|rx_clk(\d)$|rx_rst_n(\d)$)} [$bterm getName] -> a b c]} continue
        set k "$a$b$c"
        if {![info exists span($k)]} {
            lappend strays [$bterm getName]
            continue
        }
        set box $span($k)
        foreach bpin [$bterm getBPins] {
            set pin [$bpin getBBox]
            if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} { lappend strays [$bterm getName] }
        }
    }
    verdict [expr {![llength $strays]}] pins/under_partition \
        "[llength $strays] MAC or rx pins outside their partition's span[expr {[llength $strays] ? ": [lrange $strays 0 5]" : ""}]"

    # Bank tiles: two mirrored macros with their pin edges facing one channel, bank 0 at the west
    set tiles {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        if {![regexp {g_bank\\?\[(\d+)\\?\].*u_ram_(low|high)} [$inst getName] -> bank half]} {
            verdict 0 banks/names "cannot tell the bank of [$inst getName]"
            continue
        }
        dict set tiles $bank $half $inst
    }
    set faults {}
    set channels {}
    set west_edges {}
    foreach bank [lsort -integer [dict keys $tiles]] {
        set low [dict get $tiles $bank low]
        set high [dict get $tiles $bank high]
        set left [expr {[[$low getBBox] xMin] < [[$high getBBox] xMin] ? $low : $high}]
        set right [expr {$left eq $low ? $high : $low}]
        # Pins stand on the west edge in R0 and MX, and on the east edge in MY and R180.
        if {[$left getOrient] ni {MY R180} || [$right getOrient] ni {R0 MX}} {
            lappend faults "bank $bank pin edges do not face ([$left getOrient] [$right getOrient])"
        }
        lappend channels [format %.2f [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]]
        lappend west_edges [[$left getBBox] xMin]
    }
    verdict [expr {![llength $faults]}] banks/orientation \
        "[dict size $tiles] bank tiles[expr {[llength $faults] ? ", [join $faults {; }]" : ", pin edges facing"}]"
    verdict [expr {[llength $channels] && [tcl::mathfunc::max {*}$channels] <= [dict get $target bank_channel]}] \
        banks/channels "shared channels $channels um (at most [dict get $target bank_channel])"
    verdict [expr {$west_edges eq [lsort -integer $west_edges]}] banks/order "bank 0 at the west, banks in order"

    # Register files in a west column beside the bank band
    set first_bank [expr {[llength $west_edges] ? [tcl::mathfunc::min {*}$west_edges] : 0}]
    set east_of_banks {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeregfile_32x46}} continue
        if {[[$inst getBBox] xMax] > $first_bank} { lappend east_of_banks [$inst getName] }
    }
    verdict [expr {![llength $east_of_banks]}] macros/west_column \
        "[llength $east_of_banks] register files east of bank 0[expr {[llength $east_of_banks] ? ": $east_of_banks" : ""}]"

    # Keep-outs: no logic cell within the halo of a macro, and no macro over another
    set intruders 0
    set overlaps {}
    foreach inst $macros {
        set box [$inst getBBox]
        set xl [expr {[$box xMin] - $halo}]
        set yl [expr {[$box yMin] - $halo}]
        set xh [expr {[$box xMax] + $halo}]
        set yh [expr {[$box yMax] + $halo}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend overlaps [$inst getName]
            }
        }
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock] || [[$cell getMaster] getType] eq "CORE_WELLTAP"} continue
            set cbox [$cell getBBox]
            if {[$cbox xMax] > $xl && [$cbox xMin] < $xh && [$cbox yMax] > $yl && [$cbox yMin] < $yh} { incr intruders }
        }
    }
    verdict [expr {!$intruders}] macros/halo "$intruders cells inside a [dict get $target halo] um macro halo"
    verdict [expr {![llength $overlaps]}] macros/overlap "[llength $overlaps] overlapping macros"
}

puts "floorplan $level: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
