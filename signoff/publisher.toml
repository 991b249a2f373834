include = "signoff/publisher.limits.toml"
design = "design.json"

[vars]
shard_views = "build/pnr/shard"

[files]
synth = "build/synth/publisher/synth.v"
def = "build/pnr/publisher/final.def"
gds = "build/pnr/publisher/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/publisher.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/publisher.sdc"]

# Scan ports in functional mode carry no data and keep a fifth of their clock's period
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "shard"
lef = "$shard_views/shard.lef"
gds = "$shard_views/final.gds"
lib = { slow = "$shard_views/shard_slow.lib", typical = "$shard_views/shard_typical.lib", fast = "$shard_views/shard_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only two-stage synchronizers, one in its own clock domain and one in the other"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode the tester holds both resets inactive and the synchronizer flops shift as members of their own clock's chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_controller.request_toggle*", "u_ring_controller.acknowledge_toggle*"]
reason = "request and acknowledge toggles of the ring handshake, each into a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring_controller.request_write*", "u_ring_controller.request_address*", "u_ring_controller.request_wdata*", "u_ring_controller.response_rdata*", "u_ring_controller.response_error*"]
reason = "request and response words stay unchanged from their toggle until the other side has seen it through its synchronizer"
