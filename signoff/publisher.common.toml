# Publisher sign-off settings shared by both speed grades
design = "design.json"

[vars]
shard_views = "build/pnr/shard"
layout = "build/pnr/publisher"

[files]
synth = "build/synth/publisher/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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
report = "$shard_run/report.json"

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
