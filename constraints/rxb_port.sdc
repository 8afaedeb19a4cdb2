# rxb_port constraints in ps and fF, sourced by rxb_port.func.sdc and rxb_port.shift.sdc with sdc_mode set

if {![info exists sdc_mode] || $sdc_mode ni {func shift}} {
    error "rxb_port.sdc: set sdc_mode to func or shift first"
}

# Clocks
if {$sdc_mode eq "func"} {
    set core_period 888.8
    set rx_period 2560
} else {
    set core_period 10000
    set rx_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
if {$sdc_mode eq "func"} {
    # Functional mode runs with the scan muxes and the reset bypass off.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is low in functional mode, so every reset goes through its synchronizer.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Shift mode holds every scan mux on its scan input.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode passes the raw resets through, so the tester holds the resets inactive.
    set_case_analysis 1 [get_ports test_mode]
    set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
    # The clock gates' SE pins are timed at 0, or no rising clock edge reaches the flops behind them. With SE at 1
    # the ICG's conditional CLK to GCLK arc (when ENA or SE) is always true, so OpenSTA turns off the unconditional
    # arc beside it, and the kit gives the conditional arc a falling edge only. At 0 the gate is timed as in
    # functional mode, with its enable checks on as well, so nothing is left out. The tool warns once a pin that
    # the propagated 1 is overridden.
    set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}

# Drivers and loads
# The timing views are written without driving cells, so the top does not count its driver twice.
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]
# The top reaches each core_clk port from or to a flop over one wire and a buffer, allowed 300 ps, and adds about
# 100 ps of buffer and wire to the 1,150 ps at its own MAC pins.
# The staging credit is the exception: the top drives cell_stage_free from its retire logic with no flop, so that a
# freed staging register can be refilled one cycle sooner, and allows it 700 ps.
if {$sdc_mode eq "func"} {
    set mac_input 1250
    set core_input 300
    set core_output 300
    set credit_input 700
} else {
    set mac_input 4000
    set core_input 4000
    set core_output 4000
    set credit_input 4000
}

# MAC stream, south edge
set mac_ports [get_ports {mac_valid mac_start mac_end mac_bytes* mac_error mac_data*}]
set_input_delay {*}$rx -max $mac_input $mac_ports
set_input_delay {*}$rx -min 0 $mac_ports

# Top interface, north edge
set top_inputs [get_ports {core_rst_n cell_desc_free fp_valid fp_ptr* cfg_enable cfg_max_len*}]
set top_outputs [get_ports {cell_valid cell_ptr* cell_data* cell_first cell_last cell_bytes* cell_status* stat_*}]
set_input_delay {*}$core -max $core_input $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_input_delay {*}$core -max $credit_input [get_ports cell_stage_free]
set_input_delay {*}$core -min 0 [get_ports cell_stage_free]
set_output_delay {*}$core -max $core_output $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Scan ports, chain 0 on core_clk and chain 1 on rx_clk
# In functional mode the scan inputs reach only the scan multiplexers, which scan_en holds off, so half of the
# chain clock's period is budget enough and keeps every scan port timed without an exception.
set core_scan [expr {$sdc_mode eq "shift" ? 4000 : $core_period / 2}]
set rx_scan [expr {$sdc_mode eq "shift" ? 4000 : $rx_period / 2}]
set_input_delay {*}$core -max $core_scan [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$rx -max $rx_scan [get_ports {scan_in[1]}]
set_input_delay {*}$rx -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core -max $core_scan [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$rx -max $rx_scan [get_ports {scan_out[1]}]
set_output_delay {*}$rx -min 0 [get_ports {scan_out[1]}]

# Clock crossings
# The rx FIFO crosses on Gray pointers and the rx reset state through sync_2ff, and an entry is read only after the
# write pointer has crossed.
# One core period bounds the skew between pointer bits and the entry read path, so hold is left to the synchronizers.
set crossing_bound $core_period
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk] $crossing_bound
# Hold across the FIFO crossing means nothing, because the receiving flops resolve in their own domain.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The read pointer and the core reset state return to rx_clk through sync_2ff, bounded by the faster clock as above.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk] $crossing_bound
# Hold is not checked on the return crossing, for the same reason as the FIFO crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Asynchronous reset
# rx_rst_n is asserted asynchronously and released through reset_sync, so its bound is one rx period from the pin.
set_max_delay -ignore_clock_latency -from [get_ports rx_rst_n] $rx_period
# The reset synchronizer takes rx_rst_n at any time, so the pin has no hold check.
set_false_path -hold -from [get_ports rx_rst_n]
