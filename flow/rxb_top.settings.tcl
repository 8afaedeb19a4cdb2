# rxb_top flow settings

# Synthesis
set design rxb_top
set clock_period 888.8
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the scan stage swaps for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set blackboxes {rxb_port}
# Each tap of the crossbar buses stays one cell, so the placer can lay every bus along its sources. Each select
# before a host data flop stays one cell too, so host_ready passes a single gate there.
set kept_modules {bus_tap bus_join hold_select enable_gate}
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46}

# Floorplan
set aspect_ratio 2.0
set core_margin 2.16
set partition_gap 10.8
set bank_channel 10.8
# Rows under the partitions for the MAC input buffers and their hold buffers, because the partitions' input flops
# are clocked about 110 ps after the MAC's launch at FF
set south_strip 10.8
# The top grows at 2:1 by this factor over the width that its macros need, because at 1.0 the staging and host
# bands lacked horizontal tracks in their middle (38,975 overflow at placement against 3,991 at 1.1)
set top_growth 1.1
set macro_halo 2.0
# Share of the height between the partitions and the host edge, less the bank band, that goes to the staging band.
# Its 1,024 write-bus wires and their control need about 1,400 east-west tracks, the host band's 512 read-bus wires
# about 700 with M6 over the bank band beside them (design plan, Floorplan).
set staging_share 0.7
set south_pins {}
set partition_pins {mac%k_* rx_clk%k rx_rst_n%k}
set north_pins {host_*}
set west_pins {core_clk core_rst_n pclk presetn apb_* scan_* test_mode}
set east_pins {}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set supply_top_layer M9

# Placement
# The partition views give scan_out no arc in functional mode and rx_rst_n only a bound from the pin, so these
# endpoints have no clocked arrival at the top. The shift mode and set_max_delay time them.
set allowed_unconstrained {scan_out* u_port*/rx_rst_n}
set place_density 0.5
# Guides: a cell pattern, with the index it captures, and the partition whose data path the cell belongs to.
# Each port's staging registers stand over its own partition, where its cells arrive, so that each write bus runs
# past the four ports in order. Timing-driven placement otherwise draws all four ports' registers into the middle
# third of the die, and the cells from the outer partitions cross the staging band to reach them.
set placement_guides {
    {^entry_data\\?\[(\d+)\\?\]_reg$} {$index / 1024}
    {^u_cell_stage\.g_entry\\?\[(\d+)\\?\]\.} {$index / 2}
}
set min_routing_layer M2
set max_routing_layer M7

# Clock schedule
# Every SRAM macro is clocked early by this much at SS (design plan, Timing plan); before the tree exists the
# placement stages apply it as ideal latency on the macros' clock pins.
set macro_clock_offset 110

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 25
# The scan reorder at the tree joins each chain's new last flop to its scan output through the port's own buffer
# alone (flow/scan_reorder.tcl). The partition leaves this off: its chain 0 would lose one buffer, and its signed-off
# layout of release run 7 was made without it.
set scan_collapse_tails 1
set hold_margin 2
set hold_buffer_percent 20
# Slew and capacitance margin of the repair at global route, whose nets are routed afresh and extracted after it.
# Without a margin the staging load selects came out at 401.9 ps extracted (limit 320 ps, release run 7), and nets
# repaired with 20% came out up to 27% over after their reroute (release run 5).
set grt_slew_margin 30

# Scheduled branches of core_clk
set scheduled_clock core_clk
set clock_branch_buffer BUFx12f_ASAP7_75t_L
# A BUFx24 every 100 um of M5 is about the fastest spacing for the wire's resistance at SS. In the congested
# staging band of the earlier floorplan global route detoured such segments by up to 300 ps. With the bus taps it
# no longer does: the far groups came 100.5 ps after plan on estimated wires against 188.9 ps at 50 um, and every
# group stayed within 8.1 ps of plan on routed wires (runs/grt_top_4.rst).
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_trunk_step 100.0
set clock_branch_tolerance 5.0
# The register tree is delayed until the far groups lead by their plan and this margin. Extracted, banks 6 and 7
# came out 22.0 and 22.7 ps short of plan with empty chains in release run 3, and only a group with delay buffers
# in its chain can be moved earlier by the tuning.
set clock_far_group_margin 25.0
# Delay of one branch delay buffer at SS on global-route parasitics (top_grt_9: 49 ps for 3, 156 ps for 9)
set clock_delay_buffer_ps 16.0
# Lead that the tuning and leaf sizing on a global route add to each group's plan (flow/clock_branches.tcl,
# estimated_lead). A fresh route reads each group within -2.4 to +4.1 ps of its extraction (release run 7).
set clock_estimate_lead_bias 0.0
# A register-tree leaf this late after the mean is moved to a nearer tree buffer.
set clock_leaf_tolerance 30.0
set clock_retap_radius 150.0
set clock_leaf_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The partition's flops' mean insertion, written with its views, is the lead of its branch.
set partition_latency_file $::env(PORT_DIR)/rxb_port_clock_latency.tcl

# Global route
# M6 and M7 carry no cell pins and lose their straps to the router's own blockages already, so they keep only a
# tenth in reserve. The crossbar buses need their east-west tracks; at a quarter the staging band overflowed.
set route_adjustments {M2 0.25 M3 0.25 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
# The router puts long wires on M2 and M3 unless told their resistance: the write-bus wires between two ports'
# taps ran 240 um on M2, 247 ps each, on a trial of release run 4's tree. With the resistance-aware layer
# assignment for the worst tenth of the nets (clock nets always among them) the setup miss before repair fell from
# -231.1 to -57.2 ps on the same database (runs/grt_resistance_1.rst). The partition, signed off without it, keeps
# the plain assignment.
set route_critical_percent 10

# Repair at global route
# It runs on the top as on the partition: with the bus taps the route is no longer congested, and the repair of
# top_grt_14 took about 11 min (it had run over an hour on the earlier floorplan without an end).
set route_repair 1

# Routed ECO rounds (TOP_ECO_ROUNDS=3)
# The clock is corrected on extracted wires in two rounds (flow/clock_eco.tcl). A group whose pins spread more
# than this is split into one buffer a macro, since the schedule's window is 15 ps at every pin.
set clock_group_spread_ps 10.0
# A register leaf further than this from the mean is moved back; the registers were 66 ps apart but for two
# such leaves in top_final_3, against the 100 ps skew limit.
set clock_eco_leaf_tolerance 40.0
# A register clock pin with a slower edge than this at SS gets a buffer beside it. The clock-slew limit is 60 ps
# at TT, and the one pin over it in top_final_3 read 81.6 ps at SS for 74.3 ps at TT.
set clock_eco_slew_ps 55.0
# Flat timing reads hold from a partition output into a top flop about 15.5 ps worse than the partition's timing
# view does (top_final_5: scan_retime_0 +7.7 ps by the view and -7.8 ps flat; rel7_final: u_port1/cell_ptr[6] into
# entry_ptr[26] -0.7 ps by the view and -16.1 ps flat), so the repair at global route and the repair rounds hold such
# flops to 26 ps of hold uncertainty, the SDC's 8 ps and 18 ps more (flow/partition_hold.tcl).
set partition_hold_uncertainty 26.0

# Fill
# Filler and decap cells of each Vt, because the placer fills a gap only with cells of its neighbours' implant.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Hold buffers, as repair_timing names them, for the hold-buffer budget
set hold_buffer_names {hold*}
