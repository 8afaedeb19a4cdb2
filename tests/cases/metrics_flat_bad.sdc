# Flat-timing self-test: the bank macro has no derate, data_out cannot meet its output budget, and flop_b's late
# clock breaks hold from flop_a

# Clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
foreach k {0 1 2 3} {
    create_clock -name rx_clk$k -period 2560 [get_ports rx_clk$k]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Ports
set_input_delay -clock core_clk 100 [get_ports data_in]
set_output_delay -clock core_clk 800 [get_ports data_out]
# data_in also reaches the partitions' rx flops, a crossing that would fail here for want of a bound.
set_false_path -from [get_clocks core_clk] -to [get_clocks rx_clk*]
