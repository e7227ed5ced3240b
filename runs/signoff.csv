name,figure,value
lane_partition,bench_refill_cycles_per_warp,8
lane_partition,bench_refill_latency_cycles,6
lane_partition,bench_spill_cycles_per_warp,8
lane_partition,cell_area_um2,4461.89
lane_partition,core_area_um2,20533.3
lane_partition,die_area_um2,21816.3
lane_partition,excepted_endpoints,0
lane_partition,exceptions,2
lane_partition,hold_slack_ns,-0.003286
lane_partition,period_ns,0.909
lane_partition,power_mw,83.0138
lane_partition,setup_slack_ns,-0.009842
lane_partition,synth_cells,27736
lane_partition,timed_endpoints,17208
lane_partition,wire_length_um,222989
