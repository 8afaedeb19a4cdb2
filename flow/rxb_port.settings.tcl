# rxb_port flow settings

# Synthesis
set design rxb_port
set clock_period 888.8
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the scan stage swaps for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set blackboxes {}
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
set min_routing_layer M2
set max_routing_layer M5
