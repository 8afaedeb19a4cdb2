# Global route from placement, shared by the branch tuning and the global-route stage

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use

# Routing resources
# Most of M2 and M3 go to pin access under the standard cells, so they count at reduced capacity.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# Clock spacing rule
# The clock nets above the register leaves are routed at twice the minimum spacing. Coupling to signal wires was
# over half of their capacitance, so each reroute of the signals moved the scheduled groups on kept clock wires
# (release run 5: the tap net of banks 4 and 5 went from 27.6 to 21.4 fF, and the banks 7 and 11 ps earlier).
# A net whose loads are only buffers, clock gates, macros and partitions takes the rule; a leaf keeps the default.
if {[info exists scheduled_clock]} {
    set route_block [ord::get_db_block]
    if {[$route_block findNonDefaultRule clock_spacing] eq "NULL"} {
        create_ndr -name clock_spacing \
            -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
            -spacing {M2 0.018 M3 0.018 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
    }
    # The loop's variables carry a prefix, because this file is sourced at the top level of its callers and
    # flow/eco_reroute.tcl keeps its database name in "output".
    set clock_queue [list [[$route_block findBTerm $scheduled_clock] getNet]]
    set clock_rule_nets 0
    while {[llength $clock_queue]} {
        set rule_net [lindex $clock_queue 0]
        set clock_queue [lrange $clock_queue 1 end]
        set rule_next {}
        set rule_leaf 0
        foreach rule_iterm [$rule_net getITerms] {
            if {[$rule_iterm isOutputSignal]} continue
            set rule_inst [$rule_iterm getInst]
            if {[[$rule_inst getMaster] getType] eq "BLOCK"} continue
            if {[regexp {^(BUF|INV|ICG)} [[$rule_inst getMaster] getName]] && [[$rule_iterm getMTerm] getName] in {A CLK}} {
                foreach rule_output [$rule_inst getITerms] {
                    if {[$rule_output isOutputSignal] && [$rule_output getNet] ne "NULL"} {
                        lappend rule_next [$rule_output getNet]
                    }
                }
            } else {
                set rule_leaf 1
            }
        }
        if {$rule_leaf} continue
        $rule_net setNonDefaultRule [$route_block findNonDefaultRule clock_spacing]
        incr clock_rule_nets
        lappend clock_queue {*}$rule_next
    }
    puts "clock spacing rule on $clock_rule_nets nets"
}

# Low-resistance layers for the most critical nets, where the level asks for them
set critical {}
if {[info exists route_critical_percent]} {
    set critical [list -critical_nets_percentage $route_critical_percent -resistance_aware]
}
global_route -congestion_iterations 100 {*}$critical -congestion_report_file $reports/${route_step}_congestion.rpt \
    -verbose
