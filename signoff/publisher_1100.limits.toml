# Publisher top level, 1.1 GHz grade: the specification's limits with the core clock at 0.909 ns
kind = "block"
kit = "asap7"

# Twice the planned 14,000 cells of the top's own logic
cells = 28000

# Share of the 3% static drop for the top, bumps to the shard pins; a shard takes 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Longest bound on the ring crossing and the reset inputs: one core period
[timing]
max_delay_ns = 0.909

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Functional interfaces: the specification's delays outside the block, unchanged in time
[[timing.port]]
name = "ingest_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "gap_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ring_req_*", "ring_rsp_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Shard event rate and event-to-delta latency, from the testbench
[[goal]]
figure = "bench_event_interval_cycles"
max = 3.0

[[goal]]
figure = "bench_delta_latency_cycles"
max = 16

# Same outline as the 1.0 GHz grade
[[goal]]
figure = "die_area_um2"
max = 103000
