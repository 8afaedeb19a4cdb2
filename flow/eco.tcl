# Timing ECO on the routed database: Vt swaps against extracted parasitics
#
# The three Vt flavours of an ASAP7 cell share one footprint and one set of pin shapes, so a swap leaves every wire
# valid. The global router drops the wires of every net on a swapped cell, though, and a detailed reroute of them
# stopped on a pin without access (DRT-1231), so the wires are held aside during the swaps and put back after.
# The parasitics come from the SPEF of the input database, extracted in its own stage, because extraction in this
# session would drop the router's patches. ECO_INPUT names the input, the detailed route unless ECO rounds ran.

source flow/load.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
read_db $build/$input.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use

# Extracted parasitics of the routed database
foreach corner $corners {
    read_spef -corner $corner $build/$input.spef
}
set parasitics_source extracted
set stage_name eco_before
source flow/report.tcl

# Footprints before the swaps
set block [ord::get_db_block]
set footprints [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set footprints [$inst getName] [list [$master getWidth] [$master getHeight] [$master getName]]
}

# Swaps
# The global router's callbacks must be live while cells change masters, although nothing is rerouted.
set held {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        lappend held $wire $net
    }
}
global_route -start_incremental
# Pin swaps would leave the wires on the wrong pins, and the last pass resizes across footprints, so both are off.
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -repair_tns 100
foreach {wire net} $held {
    if {[$net getWire] ne "NULL"} { error "eco: [$net getName] got a new wire during the swaps" }
    $wire attach $net
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [dict get $footprints [$inst getName]] width height name
    if {$name eq [$master getName]} continue
    if {$width != [$master getWidth] || $height != [$master getHeight]} {
        error "eco: [$inst getName] changed footprint from $name to [$master getName]"
    }
    incr swapped
}
puts "eco: $swapped cells swapped to a faster Vt, [expr {[llength $held] / 2}] wires kept"
write_db $build/5_3_eco.odb

set stage_name eco
source flow/report.tcl
