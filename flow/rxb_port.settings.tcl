# rxb_port flow settings

# Synthesis
set design rxb_port
set clock_period 888.8
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the scan stage swaps for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set blackboxes {}
set kept_modules {}
set macros {}

# Floorplan
set target_utilisation 0.58
set aspect_ratio 1.2
set core_margin 1.08
set south_pins {mac_* rx_clk rx_rst_n}
set north_pins {core_clk core_rst_n cell_* fp_* cfg_* stat_* scan_en test_mode scan_in* scan_out*}
set west_pins {}
set east_pins {}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set supply_top_layer M5
set strap_pitch 2.976

# Placement
set allowed_unconstrained {}
set place_density 0.66
set placement_guides {}
set min_routing_layer M2
set max_routing_layer M5

# Clock tree
# LVT buffers on M5 keep the insertion inside the partition's 200 ps share, and small clusters keep the clock pin
# slew under the 60 ps that sign-off allows.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 25
# The detailed route takes up to 5 ps of hold from the scan links and input-port paths that the repair at global
# route leaves just over their limit, and sign-off read 1.6 ps less again on the worst of them (release run 7:
# scan_in[0] into the first chain flop at -3.5 ps after a 3 ps margin). Only about 115 endpoints of the routed
# partition sit within 10 ps of their limit, so the wider margin costs about a hundred buffers.
set hold_margin 10
# The hold repair on the routed database reads extracted wires and needs only the 1.6 ps by which sign-off reads
# lower, with some room.
set eco_hold_margin 3
# The same stage repairs slew and capacitance on extracted wires, since the route can take a high-fanout net past a
# limit that the estimates at global route met; the margin keeps the repaired nets under it after their own route.
set eco_slew_margin 10
set hold_buffer_percent 20

# Global route
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}

# Repair at global route
set route_repair 1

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
