# Flat-timing self-test: data_in meets setup at both corners and hold at FF, but misses hold into u_port3 at SS,
# whose clock comes through seven hold buffers that are slower there than data_in's 500 ps input delay

# Clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
foreach k {0 1 2 3} {
    create_clock -name rx_clk$k -period 2560 [get_ports rx_clk$k]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memories [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

# Ports
set_input_delay -clock core_clk 500 [get_ports data_in]
set_output_delay -clock core_clk 200 [get_ports data_out]

# Exceptions
# data_in also reaches the partitions' rx flops, a crossing that would fail here for want of a bound.
set_false_path -from [get_clocks core_clk] -to [get_clocks rx_clk*]
# flop_b's late clock breaks hold from flop_a at both corners, which is the other case's miss; set aside here so
# that only the miss at SS remains.
set_false_path -hold -from [get_pins flop_a/CLK] -to [get_pins flop_b/D]
