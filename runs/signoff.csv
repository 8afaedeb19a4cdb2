name,figure,value
rxb_port,bench_cycles,9925
rxb_port,bench_latency_ns,18.197
rxb_port,bench_workload_gbps,400.1
rxb_port,bench_workload_lost_frames,0
rxb_port,cell_area_um2,3816.5
rxb_port,core_area_um2,6147.1
rxb_port,die_area_um2,6491.9
rxb_port,excepted_endpoints,2464
rxb_port,exceptions,11
rxb_port,hold_slack_ns,0.007842
rxb_port,max_delays_ns,13.449
rxb_port,period_ns,0.8888
rxb_port,power_mw,5.808
rxb_port,setup_slack_ns,0.016499
rxb_port,synth_cells,18577
rxb_port,timed_endpoints,23719
rxb_port,wire_length_um,151150
rxb_top,bench_cycles,9925
rxb_top,bench_latency_ns,18.197
rxb_top,bench_workload_gbps,400
rxb_top,bench_workload_lost_frames,0
rxb_top,cell_area_um2,10273.1
rxb_top,core_area_um2,111747
rxb_top,die_area_um2,114806
rxb_top,excepted_endpoints,4654
rxb_top,exceptions,15
rxb_top,hold_slack_ns,-0.014469
rxb_top,max_delays_ns,13.4488
rxb_top,period_ns,0.8888
rxb_top,power_mw,229.856
rxb_top,setup_slack_ns,-0.031988
rxb_top,synth_cells,57339
rxb_top,timed_endpoints,47867
rxb_top,wire_length_um,1.32637e+06
