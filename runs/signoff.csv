name,figure,value
shard,bench_cycles,25138
shard,bench_delta_latency_cycles,14
shard,bench_event_interval_cycles,3
shard,cell_area_um2,4984.38
shard,core_area_um2,16286.3
shard,die_area_um2,16563.3
shard,excepted_endpoints,0
shard,exceptions,2
shard,hold_slack_ns,0.00222
shard,period_ns,1
shard,power_mw,38.1291
shard,setup_slack_ns,0.090237
shard,synth_cells,24375
shard,timed_endpoints,31704
shard,wire_length_um,299114
