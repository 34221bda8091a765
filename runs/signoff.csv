name,figure,value
srr_partition,bench_drain_cycles,1024
srr_partition,bench_lanes,2
srr_partition,bench_skipped_zones,0
srr_partition,bench_ts_stall_cycles,0
srr_partition,bench_update_latency_cycles,5
srr_partition,cell_area_um2,317183
srr_partition,core_area_um2,1.10083e+06
srr_partition,die_area_um2,1.10937e+06
srr_partition,drain_lane_cycles,2048
srr_partition,excepted_endpoints,0
srr_partition,exceptions,2
srr_partition,hold_slack_ns,0.091847
srr_partition,period_ns,9.259
srr_partition,power_mw,13.1318
srr_partition,setup_slack_ns,1.395
srr_partition,synth_cells,14967
srr_partition,timed_endpoints,16532
srr_partition,wire_length_um,749862
srr_top,bench_drain_cycles,1024
srr_top,bench_lanes,2
srr_top,bench_skipped_zones,0
srr_top,bench_ts_stall_cycles,0
srr_top,bench_update_latency_cycles,5
srr_top,cell_area_um2,163144
srr_top,core_area_um2,5.80981e+06
srr_top,die_area_um2,5.84002e+06
srr_top,drain_lane_cycles,2048
srr_top,excepted_endpoints,16
srr_top,exceptions,6
srr_top,hold_slack_ns,0.100135
srr_top,max_delays_ns,5
srr_top,period_ns,9.259
srr_top,power_mw,55.1116
srr_top,setup_slack_ns,0.952783
srr_top,synth_cells,4422
srr_top,timed_endpoints,10948
srr_top,wire_length_um,1.22247e+06
srr_top_eco1,bench_drain_cycles,1024
srr_top_eco1,bench_lanes,2
srr_top_eco1,bench_skipped_zones,0
srr_top_eco1,bench_ts_stall_cycles,0
srr_top_eco1,bench_update_latency_cycles,5
srr_top_eco1,cell_area_um2,169006
srr_top_eco1,core_area_um2,5.80981e+06
srr_top_eco1,die_area_um2,5.84002e+06
srr_top_eco1,drain_lane_cycles,2048
srr_top_eco1,excepted_endpoints,16
srr_top_eco1,exceptions,6
srr_top_eco1,hold_slack_ns,0.100228
srr_top_eco1,max_delays_ns,5
srr_top_eco1,period_ns,9.259
srr_top_eco1,power_mw,55.1486
srr_top_eco1,setup_slack_ns,0.952783
srr_top_eco1,synth_cells,4607
srr_top_eco1,timed_endpoints,11320
srr_top_eco1,wire_length_um,1.29251e+06
