# Shard sign-off settings shared by both speed grades
design = "designs/shard.json"

[files]
synth = "build/synth/shard/synth.v"
def = "build/pnr/shard/final.def"
gds = "build/pnr/shard/final.gds"

# Scan ports in shift mode: the tester's 3 ns at the top and the wire to the shard
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [-0.03, 3.5]
output_ns = [0.0, 3.5]

# Scan ports in functional mode carry no captured data: the top's fifth of the period and the spine's wire lie
# outside, derived in constraints/shard.sdc
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [-0.03, 0.55]
output_ns = [0.0, 0.55]

# Boundary budgets against the shard's mean register clock, derived in constraints/shard.sdc
[[timing.port]]
name = ["rst_n", "event_valid", "event_data", "publish_taken", "ring_in_valid", "ring_in_data", "shard_index"]
input_ns = [0.02, 0.30]

[[timing.port]]
name = ["event_credit", "publish_valid", "publish_data", "publish_delta", "ring_out_valid", "ring_out_data"]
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

# The testbench runs the shard inside the whole publisher, whose gap-fill buffer is this macro
[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["event_data[4]", "event_data[5]", "event_data[6]", "event_data[7]", "event_data[8]", "event_data[9]", "event_data[10]", "event_data[11]", "event_data[12]", "event_data[13]", "event_data[14]", "event_data[15]", "event_data[16]", "event_data[17]", "event_data[18]", "event_data[19]", "event_data[31]", "event_data[160]", "event_data[161]", "event_data[162]", "event_data[163]", "event_data[164]", "event_data[165]", "event_data[166]", "event_data[167]", "event_data[168]", "event_data[169]", "event_data[170]", "event_data[171]", "event_data[172]", "event_data[173]", "event_data[174]", "event_data[175]", "event_data[176]", "event_data[177]", "event_data[178]", "event_data[179]", "event_data[180]", "event_data[181]", "event_data[182]", "event_data[183]", "event_data[184]", "event_data[185]", "event_data[186]", "event_data[187]", "event_data[188]", "event_data[189]", "event_data[190]", "event_data[191]"]
reason = "the stamped event crosses the boundary whole; the instrument was matched in the top, bit 31 is reserved and the engine timestamp is carried but not published"
