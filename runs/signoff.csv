name,figure,value
lane_partition,cell_area_um2,4604.8
lane_partition,core_area_um2,20533.3
lane_partition,die_area_um2,21816.3
lane_partition,excepted_endpoints,0
lane_partition,exceptions,2
lane_partition,hold_slack_ns,0.005271
lane_partition,period_ns,0.909
lane_partition,power_mw,94.4828
lane_partition,setup_slack_ns,0.008773
lane_partition,synth_cells,27736
lane_partition,timed_endpoints,17230
lane_partition,wire_length_um,231067
lane_partition_eco,cell_area_um2,4959.96
lane_partition_eco,core_area_um2,20533.3
lane_partition_eco,die_area_um2,21816.3
lane_partition_eco,excepted_endpoints,0
lane_partition_eco,exceptions,2
lane_partition_eco,hold_slack_ns,0.008766
lane_partition_eco,period_ns,0.909
lane_partition_eco,power_mw,95.798
lane_partition_eco,setup_slack_ns,0.007135
lane_partition_eco,synth_cells,30650
lane_partition_eco,timed_endpoints,17230
lane_partition_eco,wire_length_um,297604
repack,bench_refill_cycles_per_warp,8
repack,bench_refill_latency_cycles,6
repack,bench_spill_cycles_per_warp,8
repack,cell_area_um2,21251
repack,core_area_um2,153015
repack,die_area_um2,154723
repack,excepted_endpoints,1726
repack,exceptions,10
repack,hold_slack_ns,-0.078238
repack,max_delays_ns,0.909
repack,period_ns,0.909
repack,power_mw,439.209
repack,setup_slack_ns,-0.181281
repack,synth_cells,115586
repack,timed_endpoints,105524
repack,wire_length_um,2.40669e+06
