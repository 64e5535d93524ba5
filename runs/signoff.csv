name,figure,value
mslsu,bench_footprint_first_write_interval_cycles,4
mslsu,bench_footprint_rewrite_interval_cycles,4
mslsu,bench_footprint_same_group_interval_cycles,4
mslsu,bench_hit_latency_cycles,8
mslsu,bench_instruction_interval_cycles,4
mslsu,bench_lanes,8
mslsu,bench_one_bank_rewrite_interval_cycles,2.043
mslsu,bench_one_pixel_store_interval_cycles,4
mslsu,cell_area_um2,19078.9
mslsu,core_area_um2,47724.3
mslsu,die_area_um2,49669.4
mslsu,excepted_endpoints,21086
mslsu,exceptions,16
mslsu,hold_slack_ns,0.009723
mslsu,lane_throughput_ratio,1
mslsu,max_delays_ns,1
mslsu,period_ns,1.176
mslsu,power_mw,97.291
mslsu,setup_slack_ns,0.043323
mslsu,synth_cells,99984
mslsu,timed_endpoints,106208
mslsu,wire_length_um,1.32395e+06
