# Hold-buffer area and SLVT share of one level's layout

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level.settings.tcl"}]
set layout $::env(LAYOUT)
source $settings

# Limits in percent
# Hold buffers stay under a share of the level's own standard-cell area, and SLVT cells at or under a share of its
# standard cells.
set hold_limits {rxb_port 8.0 rxb_top 10.0}
set slvt_limit 28.0

# Hold buffers by instance name
# repair_timing -hold names its buffers hold*, and the settings list any delay cells the flow adds besides.
if {[info exists hold_buffer_names]} {
    set patterns $hold_buffer_names
    set origin "from $settings"
} else {
    set patterns {hold*}
    set origin "the tool's default, because $settings sets no hold_buffer_names"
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
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Standard cells
# Fill, decap, tap and end cells carry no logic and are left out, and so are macros and partitions.
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set hold_masters {}
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match ENDCAP* [$master getType]]
            || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { incr flavour($vt) }
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $size}]
            dict incr hold_masters $name
            break
        }
    }
}

set failed 0
proc verdict {ok item detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} { incr ::failed }
}

if {!$cells} {
    verdict 0 $level/cells "no standard cells in $layout"
    exit 1
}

# Hold buffers
set hold_limit [dict get $hold_limits $level]
set hold_share [expr {100.0 * $hold_area / $area}]
set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] 0 5]
verdict [expr {$hold_share < $hold_limit}] $level/hold_area [format \
    "%.1f um2 in %d hold buffers, %.2f%% of %.1f um2 of standard cells (under %.0f%%)" \
    $hold_area $hold_cells $hold_share $area $hold_limit]
puts "INFO $level/hold_cells: patterns {$patterns}, $origin; most used [expr {[llength $common] ? $common : "none"}]"

# Threshold flavours
set slvt_share [expr {100.0 * $flavour(SL) / $cells}]
verdict [expr {$slvt_share <= $slvt_limit}] $level/slvt_share [format \
    "%d of %d standard cells are SLVT, %.2f%% (at most %.0f%%); LVT %d, RVT %d" \
    $flavour(SL) $cells $slvt_share $slvt_limit $flavour(L) $flavour(R)]

puts "level metrics $level: [expr {$failed ? "$failed items failed" : "clean"}]"
exit [expr {$failed ? 1 : 0}]
