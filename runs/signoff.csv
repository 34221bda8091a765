name,figure,value
srr_partition,bench_drain_cycles,1024
srr_partition,bench_lanes,2
srr_partition,bench_skipped_zones,0
srr_partition,bench_ts_stall_cycles,0
srr_partition,bench_update_latency_cycles,5
srr_partition,cell_area_um2,310101
srr_partition,core_area_um2,1.10083e+06
srr_partition,die_area_um2,1.10937e+06
srr_partition,drain_lane_cycles,2048
srr_partition,excepted_endpoints,0
srr_partition,exceptions,2
srr_partition,hold_slack_ns,0.092494
srr_partition,period_ns,9.259
srr_partition,power_mw,12.8215
srr_partition,setup_slack_ns,0.814698
srr_partition,synth_cells,14967
srr_partition,timed_endpoints,16532
srr_partition,wire_length_um,748385
