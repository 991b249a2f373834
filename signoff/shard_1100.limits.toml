# Shard partition, 1.1 GHz grade: the specification's limits with the core clock at 0.909 ns
kind = "block"
kit = "asap7"

# Twice the planned 22,000 cells
cells = 44000

# Share of the 3% static drop left to the inside of a shard; the top takes 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Same outline as the 1.0 GHz grade
[[goal]]
figure = "die_area_um2"
max = 16600
