# rxb_top flat timing only: the partitions' own crossings between core_clk and each rx clock, read after the top's
# SDC of either mode. The top alone sees these paths only inside the partition views, so they live here and not in
# rxb_top.sdc, where they would match nothing.

# Clock crossings inside the partitions
# The bounds and hold exceptions are the partition's own, for the same reasons (Gray pointers and reset state
# through sync_2ff, an entry read only after its write pointer has crossed).
foreach k {0 1 2 3} {
    set_max_delay -ignore_clock_latency -from [get_clocks rx_clk$k] -to [get_clocks core_clk] $core_period
    set_false_path -hold -from [get_clocks rx_clk$k] -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$k] $core_period
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$k]
}
