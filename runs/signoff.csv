name,figure,value
publisher,bench_cycles,25268
publisher,bench_delta_latency_cycles,14
publisher,bench_event_interval_cycles,3
publisher,cell_area_um2,3603.17
publisher,core_area_um2,101524
publisher,die_area_um2,102919
publisher,excepted_endpoints,360
publisher,exceptions,8
publisher,hold_slack_ns,0.010602
publisher,max_delays_ns,1
publisher,period_ns,1
publisher,power_mw,111.831
publisher,setup_slack_ns,0.14694
publisher,synth_cells,16154
publisher,timed_endpoints,25704
publisher,wire_length_um,531406
publisher_1100,bench_cycles,25268
publisher_1100,bench_delta_latency_cycles,14
publisher_1100,bench_event_interval_cycles,3
publisher_1100,cell_area_um2,3603.17
publisher_1100,core_area_um2,101524
publisher_1100,die_area_um2,102919
publisher_1100,excepted_endpoints,360
publisher_1100,exceptions,8
publisher_1100,hold_slack_ns,0.010602
publisher_1100,max_delays_ns,0.909
publisher_1100,period_ns,0.909
publisher_1100,power_mw,122.53
publisher_1100,setup_slack_ns,0.05594
publisher_1100,synth_cells,16154
publisher_1100,timed_endpoints,25704
publisher_1100,wire_length_um,531406
publisher_eco,bench_cycles,25268
publisher_eco,bench_delta_latency_cycles,14
publisher_eco,bench_event_interval_cycles,3
publisher_eco,cell_area_um2,3610.01
publisher_eco,core_area_um2,101524
publisher_eco,die_area_um2,102919
publisher_eco,excepted_endpoints,360
publisher_eco,exceptions,8
publisher_eco,hold_slack_ns,0.010809
publisher_eco,max_delays_ns,1
publisher_eco,period_ns,1
publisher_eco,power_mw,110.574
publisher_eco,setup_slack_ns,0.045772
publisher_eco,synth_cells,16158
publisher_eco,timed_endpoints,25704
publisher_eco,wire_length_um,532825
shard,bench_cycles,25268
shard,bench_delta_latency_cycles,14
shard,bench_event_interval_cycles,3
shard,cell_area_um2,5073.24
shard,core_area_um2,16286.3
shard,die_area_um2,16563.3
shard,excepted_endpoints,0
shard,exceptions,2
shard,hold_slack_ns,0.004757
shard,period_ns,1
shard,power_mw,22.8695
shard,setup_slack_ns,0.145757
shard,synth_cells,24743
shard,timed_endpoints,31760
shard,wire_length_um,306290
shard_1100,bench_cycles,25268
shard_1100,bench_delta_latency_cycles,14
shard_1100,bench_event_interval_cycles,3
shard_1100,cell_area_um2,5073.24
shard_1100,core_area_um2,16286.3
shard_1100,die_area_um2,16563.3
shard_1100,excepted_endpoints,0
shard_1100,exceptions,2
shard_1100,hold_slack_ns,0.004757
shard_1100,period_ns,0.909
shard_1100,power_mw,25.053
shard_1100,setup_slack_ns,0.054757
shard_1100,synth_cells,24743
shard_1100,timed_endpoints,31760
shard_1100,wire_length_um,306290
