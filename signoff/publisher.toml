include = "signoff/publisher.limits.toml"
design = "design.json"

[vars]
shard_views = "build/pnr/shard"
layout = "build/pnr/publisher"

[files]
synth = "build/synth/publisher/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Gap-fill SRAM power is the specification's estimate on abstract models
[power]
macro_mw.fakeram7_256x256 = 5.0

# Bumps on the M9 straps, each rail's 50 um apart, the two rails staggered by half a pitch
# Each bump feeds its strap at three points over the 16 um of its pad.
sources.VDD = [
    ["M9", 19.83, 17.00], ["M9", 19.83, 25.00], ["M9", 19.83, 33.00],
    ["M9", 19.83, 67.00], ["M9", 19.83, 75.00], ["M9", 19.83, 83.00],
    ["M9", 19.83, 117.00], ["M9", 19.83, 125.00], ["M9", 19.83, 133.00],
    ["M9", 19.83, 167.00], ["M9", 19.83, 175.00], ["M9", 19.83, 183.00],
    ["M9", 19.83, 217.00], ["M9", 19.83, 225.00], ["M9", 19.83, 233.00],
    ["M9", 19.83, 267.00], ["M9", 19.83, 275.00], ["M9", 69.83, 17.00],
    ["M9", 69.83, 25.00], ["M9", 69.83, 33.00], ["M9", 69.83, 67.00],
    ["M9", 69.83, 75.00], ["M9", 69.83, 83.00], ["M9", 69.83, 117.00],
    ["M9", 69.83, 125.00], ["M9", 69.83, 133.00], ["M9", 69.83, 167.00],
    ["M9", 69.83, 175.00], ["M9", 69.83, 183.00], ["M9", 69.83, 217.00],
    ["M9", 69.83, 225.00], ["M9", 69.83, 233.00], ["M9", 69.83, 267.00],
    ["M9", 69.83, 275.00], ["M9", 119.83, 17.00], ["M9", 119.83, 25.00],
    ["M9", 119.83, 33.00], ["M9", 119.83, 67.00], ["M9", 119.83, 75.00],
    ["M9", 119.83, 83.00], ["M9", 119.83, 117.00], ["M9", 119.83, 125.00],
    ["M9", 119.83, 133.00], ["M9", 119.83, 167.00], ["M9", 119.83, 175.00],
    ["M9", 119.83, 183.00], ["M9", 119.83, 217.00], ["M9", 119.83, 225.00],
    ["M9", 119.83, 233.00], ["M9", 119.83, 267.00], ["M9", 119.83, 275.00],
    ["M9", 169.83, 17.00], ["M9", 169.83, 25.00], ["M9", 169.83, 33.00],
    ["M9", 169.83, 67.00], ["M9", 169.83, 75.00], ["M9", 169.83, 83.00],
    ["M9", 169.83, 117.00], ["M9", 169.83, 125.00], ["M9", 169.83, 133.00],
    ["M9", 169.83, 167.00], ["M9", 169.83, 175.00], ["M9", 169.83, 183.00],
    ["M9", 169.83, 217.00], ["M9", 169.83, 225.00], ["M9", 169.83, 233.00],
    ["M9", 169.83, 267.00], ["M9", 169.83, 275.00], ["M9", 219.83, 17.00],
    ["M9", 219.83, 25.00], ["M9", 219.83, 33.00], ["M9", 219.83, 67.00],
    ["M9", 219.83, 75.00], ["M9", 219.83, 83.00], ["M9", 219.83, 117.00],
    ["M9", 219.83, 125.00], ["M9", 219.83, 133.00], ["M9", 219.83, 167.00],
    ["M9", 219.83, 175.00], ["M9", 219.83, 183.00], ["M9", 219.83, 217.00],
    ["M9", 219.83, 225.00], ["M9", 219.83, 233.00], ["M9", 219.83, 267.00],
    ["M9", 219.83, 275.00], ["M9", 269.83, 17.00], ["M9", 269.83, 25.00],
    ["M9", 269.83, 33.00], ["M9", 269.83, 67.00], ["M9", 269.83, 75.00],
    ["M9", 269.83, 83.00], ["M9", 269.83, 117.00], ["M9", 269.83, 125.00],
    ["M9", 269.83, 133.00], ["M9", 269.83, 167.00], ["M9", 269.83, 175.00],
    ["M9", 269.83, 183.00], ["M9", 269.83, 217.00], ["M9", 269.83, 225.00],
    ["M9", 269.83, 233.00], ["M9", 269.83, 267.00], ["M9", 269.83, 275.00],
    ["M9", 319.83, 17.00], ["M9", 319.83, 25.00], ["M9", 319.83, 33.00],
    ["M9", 319.83, 67.00], ["M9", 319.83, 75.00], ["M9", 319.83, 83.00],
    ["M9", 319.83, 117.00], ["M9", 319.83, 125.00], ["M9", 319.83, 133.00],
    ["M9", 319.83, 167.00], ["M9", 319.83, 175.00], ["M9", 319.83, 183.00],
    ["M9", 319.83, 217.00], ["M9", 319.83, 225.00], ["M9", 319.83, 233.00],
    ["M9", 319.83, 267.00], ["M9", 319.83, 275.00],
]
sources.VSS = [
    ["M9", 57.33, 42.00], ["M9", 57.33, 50.00], ["M9", 57.33, 58.00],
    ["M9", 57.33, 92.00], ["M9", 57.33, 100.00], ["M9", 57.33, 108.00],
    ["M9", 57.33, 142.00], ["M9", 57.33, 150.00], ["M9", 57.33, 158.00],
    ["M9", 57.33, 192.00], ["M9", 57.33, 200.00], ["M9", 57.33, 208.00],
    ["M9", 57.33, 242.00], ["M9", 57.33, 250.00], ["M9", 57.33, 258.00],
    ["M9", 107.33, 42.00], ["M9", 107.33, 50.00], ["M9", 107.33, 58.00],
    ["M9", 107.33, 92.00], ["M9", 107.33, 100.00], ["M9", 107.33, 108.00],
    ["M9", 107.33, 142.00], ["M9", 107.33, 150.00], ["M9", 107.33, 158.00],
    ["M9", 107.33, 192.00], ["M9", 107.33, 200.00], ["M9", 107.33, 208.00],
    ["M9", 107.33, 242.00], ["M9", 107.33, 250.00], ["M9", 107.33, 258.00],
    ["M9", 157.33, 42.00], ["M9", 157.33, 50.00], ["M9", 157.33, 58.00],
    ["M9", 157.33, 92.00], ["M9", 157.33, 100.00], ["M9", 157.33, 108.00],
    ["M9", 157.33, 142.00], ["M9", 157.33, 150.00], ["M9", 157.33, 158.00],
    ["M9", 157.33, 192.00], ["M9", 157.33, 200.00], ["M9", 157.33, 208.00],
    ["M9", 157.33, 242.00], ["M9", 157.33, 250.00], ["M9", 157.33, 258.00],
    ["M9", 207.33, 42.00], ["M9", 207.33, 50.00], ["M9", 207.33, 58.00],
    ["M9", 207.33, 92.00], ["M9", 207.33, 100.00], ["M9", 207.33, 108.00],
    ["M9", 207.33, 142.00], ["M9", 207.33, 150.00], ["M9", 207.33, 158.00],
    ["M9", 207.33, 192.00], ["M9", 207.33, 200.00], ["M9", 207.33, 208.00],
    ["M9", 207.33, 242.00], ["M9", 207.33, 250.00], ["M9", 207.33, 258.00],
    ["M9", 257.33, 42.00], ["M9", 257.33, 50.00], ["M9", 257.33, 58.00],
    ["M9", 257.33, 92.00], ["M9", 257.33, 100.00], ["M9", 257.33, 108.00],
    ["M9", 257.33, 142.00], ["M9", 257.33, 150.00], ["M9", 257.33, 158.00],
    ["M9", 257.33, 192.00], ["M9", 257.33, 200.00], ["M9", 257.33, 208.00],
    ["M9", 257.33, 242.00], ["M9", 257.33, 250.00], ["M9", 257.33, 258.00],
    ["M9", 307.33, 42.00], ["M9", 307.33, 50.00], ["M9", 307.33, 58.00],
    ["M9", 307.33, 92.00], ["M9", 307.33, 100.00], ["M9", 307.33, 108.00],
    ["M9", 307.33, 142.00], ["M9", 307.33, 150.00], ["M9", 307.33, 158.00],
    ["M9", 307.33, 192.00], ["M9", 307.33, 200.00], ["M9", 307.33, 208.00],
    ["M9", 307.33, 242.00], ["M9", 307.33, 250.00], ["M9", 307.33, 258.00],
    ["M9", 357.33, 42.00], ["M9", 357.33, 50.00], ["M9", 357.33, 58.00],
    ["M9", 357.33, 92.00], ["M9", 357.33, 100.00], ["M9", 357.33, 108.00],
    ["M9", 357.33, 142.00], ["M9", 357.33, 150.00], ["M9", 357.33, 158.00],
    ["M9", 357.33, 192.00], ["M9", 357.33, 200.00], ["M9", 357.33, 208.00],
    ["M9", 357.33, 242.00], ["M9", 357.33, 250.00], ["M9", 357.33, 258.00],
]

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

[[allow]]
what = "unread_input"
names = ["ingest_data[192]", "ingest_data[193]", "ingest_data[194]", "ingest_data[195]", "ingest_data[196]", "ingest_data[197]", "ingest_data[198]", "ingest_data[199]", "ingest_data[200]", "ingest_data[201]", "ingest_data[202]", "ingest_data[203]", "ingest_data[204]", "ingest_data[205]", "ingest_data[206]", "ingest_data[207]", "ingest_data[208]", "ingest_data[209]", "ingest_data[210]", "ingest_data[211]", "ingest_data[212]", "ingest_data[213]", "ingest_data[214]", "ingest_data[215]", "ingest_data[216]", "ingest_data[217]", "ingest_data[218]", "ingest_data[219]", "ingest_data[220]", "ingest_data[221]", "ingest_data[222]", "ingest_data[223]", "ingest_data[224]", "ingest_data[225]", "ingest_data[226]", "ingest_data[227]", "ingest_data[228]", "ingest_data[229]", "ingest_data[230]", "ingest_data[231]", "ingest_data[232]", "ingest_data[233]", "ingest_data[234]", "ingest_data[235]", "ingest_data[236]", "ingest_data[237]", "ingest_data[238]", "ingest_data[239]", "ingest_data[240]", "ingest_data[241]", "ingest_data[242]", "ingest_data[243]", "ingest_data[244]", "ingest_data[245]", "ingest_data[246]", "ingest_data[247]", "ingest_data[248]", "ingest_data[249]", "ingest_data[250]", "ingest_data[251]", "ingest_data[252]", "ingest_data[253]", "ingest_data[254]", "ingest_data[255]", "gap_data[58]", "gap_data[59]", "gap_data[60]", "gap_data[61]", "gap_data[62]", "gap_data[63]"]
reason = "the stamp field of an event is ignored at ingest and overwritten by the top, and the reserved bits of a gap request are ignored"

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
scheme = "synchroniser"
from = ["u_ring_controller.request_toggle*", "u_ring_controller.acknowledge_toggle*"]
reason = "request and acknowledge toggles of the ring handshake, each into a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring_controller.request_write*", "u_ring_controller.request_address*", "u_ring_controller.request_wdata*", "u_ring_controller.response_rdata*", "u_ring_controller.response_error*"]
reason = "request and response words stay unchanged from their toggle until the other side has seen it through its synchronizer"
