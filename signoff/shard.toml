include = "signoff/shard.limits.toml"
design = "designs/shard.json"

[files]
synth = "build/synth/shard/synth.v"
def = "build/pnr/shard/final.def"
gds = "build/pnr/shard/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shard.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shard.sdc"]

# Scan ports in shift mode: the tester's 3 ns at the top and the wire to the shard
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Boundary budgets against the shard's mean register clock, derived in constraints/shard.sdc
[[timing.port]]
name = ["rst_n", "event_valid", "event_data", "publish_taken", "ring_in_valid", "ring_in_data", "shard_index", "scan_in"]
input_ns = [0.02, 0.25]

[[timing.port]]
name = ["event_credit", "publish_valid", "publish_data", "publish_delta", "ring_out_valid", "ring_out_data", "scan_out"]
output_ns = [0.0, 0.25]

# Every port is driven and loaded like the top's boundary registers
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
