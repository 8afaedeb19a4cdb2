# Timing and area report of the current stage

# Parasitics come from placement, global route or extraction, as the stage sets.
if {![info exists parasitics_source]} {
    set parasitics_source placement
}
if {$parasitics_source ne "extracted"} {
    estimate_parasitics -$parasitics_source
}
set stage [expr {[info exists stage_name] ? $stage_name : "place"}]
set report [open $reports/${stage}_summary.txt w]

# Slack by clock
# Setup at the slow corner and hold at the fast one; clocks are still ideal before the tree.
# Crossings bounded by set_max_delay are in the group "path delay" of the path reports below.
foreach name [lmap clock [all_clocks] { get_name $clock }] {
    foreach {side corner} {max ss min ff} {
        # Each call of find_timing_paths frees the paths of the one before, so one call serves both figures.
        set ends [find_timing_paths -path_group $name -path_delay $side -corner $corner \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        set wns none
        set total 0.0
        set failing 0
        foreach path $ends {
            set slack [get_property $path slack]
            if {$wns eq "none"} { set wns [format %.1f $slack] }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts $report [format "%-10s %-5s %s  wns %s  tns %.1f  failing %d" $name \
            [expr {$side eq "max" ? "setup" : "hold"}] $corner $wns $total $failing]
    }
}

# Area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set area 0.0
set macro_area 0.0
set physical_area 0.0
set cells 0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    # Fill, decap and tap cells are counted apart, so the cell count and utilisation stay those of the logic.
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        set physical_area [expr {$physical_area + $size}]
        continue
    }
    set area [expr {$area + $size}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { incr flavour($vt) }
}
puts $report [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilisation %.1f%%" \
    $cells $area $macro_area $core_area [expr {100 * ($area + $macro_area) / $core_area}]]
puts $report [format "fill, decap and tap cells %.1f um2" $physical_area]
puts $report [format "Vt mix LVT %d RVT %d SLVT %d (SLVT %.1f%%)" $flavour(L) $flavour(R) $flavour(SL) \
    [expr {100.0 * $flavour(SL) / max(1, $cells)}]]
close $report
puts [exec cat $reports/${stage}_summary.txt]

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
