include = "signoff/bfs_tile_eco1.limits.toml"
design = "designs/bfs_tile_eco1.json"

[files]
synth = "build/eco1/synth/bfs_tile.v"
def = "build/eco1/final/bfs_tile.def"
gds = "build/eco1/final/bfs_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfs_tile.func.sdc", "constraints/bfs_tile.clock_offset.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfs_tile.shift.sdc", "constraints/bfs_tile.clock_offset.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/src/tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/src/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco1/src/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "bfs_bank"
lef = "build/bank/views_final/bfs_bank.lef"
gds = "build/bank/final/bfs_bank.gds"
lib = { slow = "build/bank/views_final/bfs_bank_SS.lib", typical = "build/bank/views_final/bfs_bank_TT.lib", fast = "build/bank/views_final/bfs_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains in the layout"

# STRUCTURE
# Port bits that the interface fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "Mohaka-BFS tile interface, section Registers: every access answers OKAY or SLVERR, never EXOKAY or DECERR, so bit 0 of each response reads zero"

[[allow]]
what = "constant_output"
names = [
  "page_req_data[38]", "page_req_data[39]", "page_req_data[40]", "page_req_data[41]", "page_req_data[42]",
  "page_req_data[43]", "page_req_data[44]", "page_req_data[45]", "page_req_data[46]", "page_req_data[47]",
  "page_req_data[48]", "page_req_data[49]", "page_req_data[50]", "page_req_data[51]", "page_req_data[52]",
  "page_req_data[53]", "page_req_data[54]", "page_req_data[55]", "page_req_data[56]", "page_req_data[57]",
  "page_req_data[58]", "page_req_data[59]", "page_req_data[60]", "page_req_data[61]", "page_req_data[62]",
  "page_req_data[63]",
]
reason = "Mohaka-BFS tile interface, section Ports: page_req_data bits [63:38] are zero"

[[allow]]
what = "constant_output"
names = ["rec_data[63]", "rec_data[127]", "rec_data[191]", "rec_data[255]"]
reason = "Mohaka-BFS tile interface, section Vertices, records and messages: bit 63 of each record is zero, and a record beat carries four records, slot k in bits [64k+63:64k]"

[[allow]]
what = "constant_output"
names = ["rout_data[62]", "rout_data[63]"]
reason = "Mohaka-BFS tile interface, section Vertices, records and messages: a remote message keeps bits [63:62] at zero"

[[allow]]
what = "unread_input"
names = ["rin_data[62]", "rin_data[63]"]
reason = "Mohaka-BFS tile interface, section Vertices, records and messages: a receiver ignores bits [63:62] of a remote message"

[[allow]]
what = "unread_input"
names = ["rin_data[17]", "rin_data[18]", "rin_data[19]", "rin_data[20]", "rin_data[21]", "rin_data[22]"]
reason = "Mohaka-BFS tile interface, section Vertices, records and messages: the router delivers a message only to the tile that its target's tile field names, so the receiver ignores the target's bits [22:17]"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "Mohaka-BFS tile interface, section Registers: address bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "Mohaka-BFS tile interface, section Registers: the protection type is ignored"

# FROZEN LAYOUT
# The delivered tile is laid out afresh by the tile's flow, inside release
# 1.3's outline and with its pins, which make rebuilds from the frozen
# sources.
[frozen]
start = "build/tile/final/bfs_tile.def"
keep = ["pins", "pin_order", "outline"]

# MUTANTS
# Mutants are drawn in the units that the patches change. The others are
# unchanged since release 1.3, where the tile's configuration draws them. A
# kept module keeps the modules inside it.
[[mutants.keep]]
module = "bfs_bank"
reason = "unchanged by the patches; its mutants are drawn in the bfs_tile configuration"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged by the patches; its mutants are drawn in the bfs_tile configuration"

[[mutants.keep]]
module = "density_est"
reason = "unchanged by the patches; its mutants are drawn in the bfs_tile configuration"

[[mutants.keep]]
module = "edge_stream"
reason = "unchanged by the patches; its mutants are drawn in the bfs_tile configuration"

[[mutants.keep]]
module = "fifo_flops"
reason = "unchanged by the patches; its mutants are drawn in the bfs_tile configuration"

[[mutants.keep]]
module = "offset_fetch"
reason = "unchanged by the patches; its mutants are drawn in the bfs_tile configuration"

[[mutants.keep]]
module = "probe_feeder"
reason = "unchanged by the patches; its mutants are drawn in the bfs_tile configuration"

[[mutants.keep]]
module = "probe_xbar"
reason = "unchanged by the patches; its mutants are drawn in the bfs_tile configuration"

[[mutants.keep]]
module = "record_pack"
reason = "unchanged by the patches; its mutants are drawn in the bfs_tile configuration"

[[mutants.keep]]
module = "remote_in"
reason = "unchanged by the patches; its mutants are drawn in the bfs_tile configuration"

[[mutants.keep]]
module = "remote_out"
reason = "unchanged by the patches; its mutants are drawn in the bfs_tile configuration"

# GOALS OF THE DELIVERED TILE
[[goal]]
figure = "bench_edge_map_probes_per_cycle"   # shard-local graph with one remote edge, map on
min = 5.5

[[goal]]
figure = "bench_edge_map_search_cycles"      # the same search
max = 130000

[[goal]]
figure = "bench_map_remote_search_cycles"    # 10% remote-share search, map on
max = 285000

# POWER FEED
# Bump columns stand on the banks' centre lines and rows at a third of the
# pair pitch, as the Mohaka-BFS plan derives in its section Power. Regenerate after
# a change of the top's grid with
#   python3 scripts/bump_sources.py build/tile/pdn/bfs_tile.def \
#     --pitch-x 29.8 --pitch-y 23.168 --x-first 22.661
# Generated by scripts/bump_sources.py from the top's power grid: 10 x 12 bumps
# on a 29.8 x 23.168 um checkerboard from (22.661, 12.706), VDD first,
# each fed at three points 6 um apart on every strap of its own net under its
# 16 um pad.
[power]
workload = "test=workload"       # activity of the shard-local search
sources.VDD = [
  ["M9", 29.080, 6.706],
  ["M9", 29.080, 12.706],
  ["M9", 29.080, 18.706],
  ["M9", 23.080, 6.706],
  ["M9", 23.080, 12.706],
  ["M9", 23.080, 18.706],
  ["M9", 17.080, 6.706],
  ["M9", 17.080, 12.706],
  ["M9", 17.080, 18.706],
  ["M9", 89.080, 6.706],
  ["M9", 89.080, 12.706],
  ["M9", 89.080, 18.706],
  ["M9", 83.080, 6.706],
  ["M9", 83.080, 12.706],
  ["M9", 83.080, 18.706],
  ["M9", 77.080, 6.706],
  ["M9", 77.080, 12.706],
  ["M9", 77.080, 18.706],
  ["M9", 143.080, 6.706],
  ["M9", 143.080, 12.706],
  ["M9", 143.080, 18.706],
  ["M9", 137.080, 6.706],
  ["M9", 137.080, 12.706],
  ["M9", 137.080, 18.706],
  ["M9", 203.080, 6.706],
  ["M9", 203.080, 12.706],
  ["M9", 203.080, 18.706],
  ["M9", 197.080, 6.706],
  ["M9", 197.080, 12.706],
  ["M9", 197.080, 18.706],
  ["M9", 263.080, 6.706],
  ["M9", 263.080, 12.706],
  ["M9", 263.080, 18.706],
  ["M9", 257.080, 6.706],
  ["M9", 257.080, 12.706],
  ["M9", 257.080, 18.706],
  ["M9", 59.080, 29.874],
  ["M9", 59.080, 35.874],
  ["M9", 59.080, 41.874],
  ["M9", 53.080, 29.874],
  ["M9", 53.080, 35.874],
  ["M9", 53.080, 41.874],
  ["M9", 47.080, 29.874],
  ["M9", 47.080, 35.874],
  ["M9", 47.080, 41.874],
  ["M9", 119.080, 29.874],
  ["M9", 119.080, 35.874],
  ["M9", 119.080, 41.874],
  ["M9", 113.080, 29.874],
  ["M9", 113.080, 35.874],
  ["M9", 113.080, 41.874],
  ["M9", 107.080, 29.874],
  ["M9", 107.080, 35.874],
  ["M9", 107.080, 41.874],
  ["M9", 173.080, 29.874],
  ["M9", 173.080, 35.874],
  ["M9", 173.080, 41.874],
  ["M9", 167.080, 29.874],
  ["M9", 167.080, 35.874],
  ["M9", 167.080, 41.874],
  ["M9", 233.080, 29.874],
  ["M9", 233.080, 35.874],
  ["M9", 233.080, 41.874],
  ["M9", 227.080, 29.874],
  ["M9", 227.080, 35.874],
  ["M9", 227.080, 41.874],
  ["M9", 293.080, 29.874],
  ["M9", 293.080, 35.874],
  ["M9", 293.080, 41.874],
  ["M9", 287.080, 29.874],
  ["M9", 287.080, 35.874],
  ["M9", 287.080, 41.874],
  ["M9", 29.080, 53.042],
  ["M9", 29.080, 59.042],
  ["M9", 29.080, 65.042],
  ["M9", 23.080, 53.042],
  ["M9", 23.080, 59.042],
  ["M9", 23.080, 65.042],
  ["M9", 17.080, 53.042],
  ["M9", 17.080, 59.042],
  ["M9", 17.080, 65.042],
  ["M9", 89.080, 53.042],
  ["M9", 89.080, 59.042],
  ["M9", 89.080, 65.042],
  ["M9", 83.080, 53.042],
  ["M9", 83.080, 59.042],
  ["M9", 83.080, 65.042],
  ["M9", 77.080, 53.042],
  ["M9", 77.080, 59.042],
  ["M9", 77.080, 65.042],
  ["M9", 143.080, 53.042],
  ["M9", 143.080, 59.042],
  ["M9", 143.080, 65.042],
  ["M9", 137.080, 53.042],
  ["M9", 137.080, 59.042],
  ["M9", 137.080, 65.042],
  ["M9", 203.080, 53.042],
  ["M9", 203.080, 59.042],
  ["M9", 203.080, 65.042],
  ["M9", 197.080, 53.042],
  ["M9", 197.080, 59.042],
  ["M9", 197.080, 65.042],
  ["M9", 263.080, 53.042],
  ["M9", 263.080, 59.042],
  ["M9", 263.080, 65.042],
  ["M9", 257.080, 53.042],
  ["M9", 257.080, 59.042],
  ["M9", 257.080, 65.042],
  ["M9", 59.080, 76.210],
  ["M9", 59.080, 82.210],
  ["M9", 59.080, 88.210],
  ["M9", 53.080, 76.210],
  ["M9", 53.080, 82.210],
  ["M9", 53.080, 88.210],
  ["M9", 47.080, 76.210],
  ["M9", 47.080, 82.210],
  ["M9", 47.080, 88.210],
  ["M9", 119.080, 76.210],
  ["M9", 119.080, 82.210],
  ["M9", 119.080, 88.210],
  ["M9", 113.080, 76.210],
  ["M9", 113.080, 82.210],
  ["M9", 113.080, 88.210],
  ["M9", 107.080, 76.210],
  ["M9", 107.080, 82.210],
  ["M9", 107.080, 88.210],
  ["M9", 173.080, 76.210],
  ["M9", 173.080, 82.210],
  ["M9", 173.080, 88.210],
  ["M9", 167.080, 76.210],
  ["M9", 167.080, 82.210],
  ["M9", 167.080, 88.210],
  ["M9", 233.080, 76.210],
  ["M9", 233.080, 82.210],
  ["M9", 233.080, 88.210],
  ["M9", 227.080, 76.210],
  ["M9", 227.080, 82.210],
  ["M9", 227.080, 88.210],
  ["M9", 293.080, 76.210],
  ["M9", 293.080, 82.210],
  ["M9", 293.080, 88.210],
  ["M9", 287.080, 76.210],
  ["M9", 287.080, 82.210],
  ["M9", 287.080, 88.210],
  ["M9", 29.080, 99.378],
  ["M9", 29.080, 105.378],
  ["M9", 29.080, 111.378],
  ["M9", 23.080, 99.378],
  ["M9", 23.080, 105.378],
  ["M9", 23.080, 111.378],
  ["M9", 17.080, 99.378],
  ["M9", 17.080, 105.378],
  ["M9", 17.080, 111.378],
  ["M9", 89.080, 99.378],
  ["M9", 89.080, 105.378],
  ["M9", 89.080, 111.378],
  ["M9", 83.080, 99.378],
  ["M9", 83.080, 105.378],
  ["M9", 83.080, 111.378],
  ["M9", 77.080, 99.378],
  ["M9", 77.080, 105.378],
  ["M9", 77.080, 111.378],
  ["M9", 143.080, 99.378],
  ["M9", 143.080, 105.378],
  ["M9", 143.080, 111.378],
  ["M9", 137.080, 99.378],
  ["M9", 137.080, 105.378],
  ["M9", 137.080, 111.378],
  ["M9", 203.080, 99.378],
  ["M9", 203.080, 105.378],
  ["M9", 203.080, 111.378],
  ["M9", 197.080, 99.378],
  ["M9", 197.080, 105.378],
  ["M9", 197.080, 111.378],
  ["M9", 263.080, 99.378],
  ["M9", 263.080, 105.378],
  ["M9", 263.080, 111.378],
  ["M9", 257.080, 99.378],
  ["M9", 257.080, 105.378],
  ["M9", 257.080, 111.378],
  ["M9", 59.080, 122.546],
  ["M9", 59.080, 128.546],
  ["M9", 59.080, 134.546],
  ["M9", 53.080, 122.546],
  ["M9", 53.080, 128.546],
  ["M9", 53.080, 134.546],
  ["M9", 47.080, 122.546],
  ["M9", 47.080, 128.546],
  ["M9", 47.080, 134.546],
  ["M9", 119.080, 122.546],
  ["M9", 119.080, 128.546],
  ["M9", 119.080, 134.546],
  ["M9", 113.080, 122.546],
  ["M9", 113.080, 128.546],
  ["M9", 113.080, 134.546],
  ["M9", 107.080, 122.546],
  ["M9", 107.080, 128.546],
  ["M9", 107.080, 134.546],
  ["M9", 173.080, 122.546],
  ["M9", 173.080, 128.546],
  ["M9", 173.080, 134.546],
  ["M9", 167.080, 122.546],
  ["M9", 167.080, 128.546],
  ["M9", 167.080, 134.546],
  ["M9", 233.080, 122.546],
  ["M9", 233.080, 128.546],
  ["M9", 233.080, 134.546],
  ["M9", 227.080, 122.546],
  ["M9", 227.080, 128.546],
  ["M9", 227.080, 134.546],
  ["M9", 293.080, 122.546],
  ["M9", 293.080, 128.546],
  ["M9", 293.080, 134.546],
  ["M9", 287.080, 122.546],
  ["M9", 287.080, 128.546],
  ["M9", 287.080, 134.546],
  ["M9", 29.080, 145.714],
  ["M9", 29.080, 151.714],
  ["M9", 29.080, 157.714],
  ["M9", 23.080, 145.714],
  ["M9", 23.080, 151.714],
  ["M9", 23.080, 157.714],
  ["M9", 17.080, 145.714],
  ["M9", 17.080, 151.714],
  ["M9", 17.080, 157.714],
  ["M9", 89.080, 145.714],
  ["M9", 89.080, 151.714],
  ["M9", 89.080, 157.714],
  ["M9", 83.080, 145.714],
  ["M9", 83.080, 151.714],
  ["M9", 83.080, 157.714],
  ["M9", 77.080, 145.714],
  ["M9", 77.080, 151.714],
  ["M9", 77.080, 157.714],
  ["M9", 143.080, 145.714],
  ["M9", 143.080, 151.714],
  ["M9", 143.080, 157.714],
  ["M9", 137.080, 145.714],
  ["M9", 137.080, 151.714],
  ["M9", 137.080, 157.714],
  ["M9", 203.080, 145.714],
  ["M9", 203.080, 151.714],
  ["M9", 203.080, 157.714],
  ["M9", 197.080, 145.714],
  ["M9", 197.080, 151.714],
  ["M9", 197.080, 157.714],
  ["M9", 263.080, 145.714],
  ["M9", 263.080, 151.714],
  ["M9", 263.080, 157.714],
  ["M9", 257.080, 145.714],
  ["M9", 257.080, 151.714],
  ["M9", 257.080, 157.714],
  ["M9", 59.080, 168.882],
  ["M9", 59.080, 174.882],
  ["M9", 59.080, 180.882],
  ["M9", 53.080, 168.882],
  ["M9", 53.080, 174.882],
  ["M9", 53.080, 180.882],
  ["M9", 47.080, 168.882],
  ["M9", 47.080, 174.882],
  ["M9", 47.080, 180.882],
  ["M9", 119.080, 168.882],
  ["M9", 119.080, 174.882],
  ["M9", 119.080, 180.882],
  ["M9", 113.080, 168.882],
  ["M9", 113.080, 174.882],
  ["M9", 113.080, 180.882],
  ["M9", 107.080, 168.882],
  ["M9", 107.080, 174.882],
  ["M9", 107.080, 180.882],
  ["M9", 173.080, 168.882],
  ["M9", 173.080, 174.882],
  ["M9", 173.080, 180.882],
  ["M9", 167.080, 168.882],
  ["M9", 167.080, 174.882],
  ["M9", 167.080, 180.882],
  ["M9", 233.080, 168.882],
  ["M9", 233.080, 174.882],
  ["M9", 233.080, 180.882],
  ["M9", 227.080, 168.882],
  ["M9", 227.080, 174.882],
  ["M9", 227.080, 180.882],
  ["M9", 293.080, 168.882],
  ["M9", 293.080, 174.882],
  ["M9", 293.080, 180.882],
  ["M9", 287.080, 168.882],
  ["M9", 287.080, 174.882],
  ["M9", 287.080, 180.882],
  ["M9", 29.080, 192.050],
  ["M9", 29.080, 198.050],
  ["M9", 29.080, 204.050],
  ["M9", 23.080, 192.050],
  ["M9", 23.080, 198.050],
  ["M9", 23.080, 204.050],
  ["M9", 17.080, 192.050],
  ["M9", 17.080, 198.050],
  ["M9", 17.080, 204.050],
  ["M9", 89.080, 192.050],
  ["M9", 89.080, 198.050],
  ["M9", 89.080, 204.050],
  ["M9", 83.080, 192.050],
  ["M9", 83.080, 198.050],
  ["M9", 83.080, 204.050],
  ["M9", 77.080, 192.050],
  ["M9", 77.080, 198.050],
  ["M9", 77.080, 204.050],
  ["M9", 143.080, 192.050],
  ["M9", 143.080, 198.050],
  ["M9", 143.080, 204.050],
  ["M9", 137.080, 192.050],
  ["M9", 137.080, 198.050],
  ["M9", 137.080, 204.050],
  ["M9", 203.080, 192.050],
  ["M9", 203.080, 198.050],
  ["M9", 203.080, 204.050],
  ["M9", 197.080, 192.050],
  ["M9", 197.080, 198.050],
  ["M9", 197.080, 204.050],
  ["M9", 263.080, 192.050],
  ["M9", 263.080, 198.050],
  ["M9", 263.080, 204.050],
  ["M9", 257.080, 192.050],
  ["M9", 257.080, 198.050],
  ["M9", 257.080, 204.050],
  ["M9", 59.080, 215.218],
  ["M9", 59.080, 221.218],
  ["M9", 59.080, 227.218],
  ["M9", 53.080, 215.218],
  ["M9", 53.080, 221.218],
  ["M9", 53.080, 227.218],
  ["M9", 47.080, 215.218],
  ["M9", 47.080, 221.218],
  ["M9", 47.080, 227.218],
  ["M9", 119.080, 215.218],
  ["M9", 119.080, 221.218],
  ["M9", 119.080, 227.218],
  ["M9", 113.080, 215.218],
  ["M9", 113.080, 221.218],
  ["M9", 113.080, 227.218],
  ["M9", 107.080, 215.218],
  ["M9", 107.080, 221.218],
  ["M9", 107.080, 227.218],
  ["M9", 173.080, 215.218],
  ["M9", 173.080, 221.218],
  ["M9", 173.080, 227.218],
  ["M9", 167.080, 215.218],
  ["M9", 167.080, 221.218],
  ["M9", 167.080, 227.218],
  ["M9", 233.080, 215.218],
  ["M9", 233.080, 221.218],
  ["M9", 233.080, 227.218],
  ["M9", 227.080, 215.218],
  ["M9", 227.080, 221.218],
  ["M9", 227.080, 227.218],
  ["M9", 293.080, 215.218],
  ["M9", 293.080, 221.218],
  ["M9", 293.080, 227.218],
  ["M9", 287.080, 215.218],
  ["M9", 287.080, 221.218],
  ["M9", 287.080, 227.218],
  ["M9", 29.080, 238.386],
  ["M9", 29.080, 244.386],
  ["M9", 29.080, 250.386],
  ["M9", 23.080, 238.386],
  ["M9", 23.080, 244.386],
  ["M9", 23.080, 250.386],
  ["M9", 17.080, 238.386],
  ["M9", 17.080, 244.386],
  ["M9", 17.080, 250.386],
  ["M9", 89.080, 238.386],
  ["M9", 89.080, 244.386],
  ["M9", 89.080, 250.386],
  ["M9", 83.080, 238.386],
  ["M9", 83.080, 244.386],
  ["M9", 83.080, 250.386],
  ["M9", 77.080, 238.386],
  ["M9", 77.080, 244.386],
  ["M9", 77.080, 250.386],
  ["M9", 143.080, 238.386],
  ["M9", 143.080, 244.386],
  ["M9", 143.080, 250.386],
  ["M9", 137.080, 238.386],
  ["M9", 137.080, 244.386],
  ["M9", 137.080, 250.386],
  ["M9", 203.080, 238.386],
  ["M9", 203.080, 244.386],
  ["M9", 203.080, 250.386],
  ["M9", 197.080, 238.386],
  ["M9", 197.080, 244.386],
  ["M9", 197.080, 250.386],
  ["M9", 263.080, 238.386],
  ["M9", 263.080, 244.386],
  ["M9", 263.080, 250.386],
  ["M9", 257.080, 238.386],
  ["M9", 257.080, 244.386],
  ["M9", 257.080, 250.386],
  ["M9", 59.080, 261.554],
  ["M9", 59.080, 267.554],
  ["M9", 59.080, 273.554],
  ["M9", 53.080, 261.554],
  ["M9", 53.080, 267.554],
  ["M9", 53.080, 273.554],
  ["M9", 47.080, 261.554],
  ["M9", 47.080, 267.554],
  ["M9", 47.080, 273.554],
  ["M9", 119.080, 261.554],
  ["M9", 119.080, 267.554],
  ["M9", 119.080, 273.554],
  ["M9", 113.080, 261.554],
  ["M9", 113.080, 267.554],
  ["M9", 113.080, 273.554],
  ["M9", 107.080, 261.554],
  ["M9", 107.080, 267.554],
  ["M9", 107.080, 273.554],
  ["M9", 173.080, 261.554],
  ["M9", 173.080, 267.554],
  ["M9", 173.080, 273.554],
  ["M9", 167.080, 261.554],
  ["M9", 167.080, 267.554],
  ["M9", 167.080, 273.554],
  ["M9", 233.080, 261.554],
  ["M9", 233.080, 267.554],
  ["M9", 233.080, 273.554],
  ["M9", 227.080, 261.554],
  ["M9", 227.080, 267.554],
  ["M9", 227.080, 273.554],
  ["M9", 293.080, 261.554],
  ["M9", 293.080, 267.554],
  ["M9", 293.080, 273.554],
  ["M9", 287.080, 261.554],
  ["M9", 287.080, 267.554],
  ["M9", 287.080, 273.554],
]
sources.VSS = [
  ["M9", 56.080, 6.706],
  ["M9", 56.080, 12.706],
  ["M9", 56.080, 18.706],
  ["M9", 50.080, 6.706],
  ["M9", 50.080, 12.706],
  ["M9", 50.080, 18.706],
  ["M9", 116.080, 6.706],
  ["M9", 116.080, 12.706],
  ["M9", 116.080, 18.706],
  ["M9", 110.080, 6.706],
  ["M9", 110.080, 12.706],
  ["M9", 110.080, 18.706],
  ["M9", 176.080, 6.706],
  ["M9", 176.080, 12.706],
  ["M9", 176.080, 18.706],
  ["M9", 170.080, 6.706],
  ["M9", 170.080, 12.706],
  ["M9", 170.080, 18.706],
  ["M9", 236.080, 6.706],
  ["M9", 236.080, 12.706],
  ["M9", 236.080, 18.706],
  ["M9", 230.080, 6.706],
  ["M9", 230.080, 12.706],
  ["M9", 230.080, 18.706],
  ["M9", 296.080, 6.706],
  ["M9", 296.080, 12.706],
  ["M9", 296.080, 18.706],
  ["M9", 290.080, 6.706],
  ["M9", 290.080, 12.706],
  ["M9", 290.080, 18.706],
  ["M9", 284.080, 6.706],
  ["M9", 284.080, 12.706],
  ["M9", 284.080, 18.706],
  ["M9", 26.080, 29.874],
  ["M9", 26.080, 35.874],
  ["M9", 26.080, 41.874],
  ["M9", 20.080, 29.874],
  ["M9", 20.080, 35.874],
  ["M9", 20.080, 41.874],
  ["M9", 86.080, 29.874],
  ["M9", 86.080, 35.874],
  ["M9", 86.080, 41.874],
  ["M9", 80.080, 29.874],
  ["M9", 80.080, 35.874],
  ["M9", 80.080, 41.874],
  ["M9", 146.080, 29.874],
  ["M9", 146.080, 35.874],
  ["M9", 146.080, 41.874],
  ["M9", 140.080, 29.874],
  ["M9", 140.080, 35.874],
  ["M9", 140.080, 41.874],
  ["M9", 206.080, 29.874],
  ["M9", 206.080, 35.874],
  ["M9", 206.080, 41.874],
  ["M9", 200.080, 29.874],
  ["M9", 200.080, 35.874],
  ["M9", 200.080, 41.874],
  ["M9", 266.080, 29.874],
  ["M9", 266.080, 35.874],
  ["M9", 266.080, 41.874],
  ["M9", 260.080, 29.874],
  ["M9", 260.080, 35.874],
  ["M9", 260.080, 41.874],
  ["M9", 254.080, 29.874],
  ["M9", 254.080, 35.874],
  ["M9", 254.080, 41.874],
  ["M9", 56.080, 53.042],
  ["M9", 56.080, 59.042],
  ["M9", 56.080, 65.042],
  ["M9", 50.080, 53.042],
  ["M9", 50.080, 59.042],
  ["M9", 50.080, 65.042],
  ["M9", 116.080, 53.042],
  ["M9", 116.080, 59.042],
  ["M9", 116.080, 65.042],
  ["M9", 110.080, 53.042],
  ["M9", 110.080, 59.042],
  ["M9", 110.080, 65.042],
  ["M9", 176.080, 53.042],
  ["M9", 176.080, 59.042],
  ["M9", 176.080, 65.042],
  ["M9", 170.080, 53.042],
  ["M9", 170.080, 59.042],
  ["M9", 170.080, 65.042],
  ["M9", 236.080, 53.042],
  ["M9", 236.080, 59.042],
  ["M9", 236.080, 65.042],
  ["M9", 230.080, 53.042],
  ["M9", 230.080, 59.042],
  ["M9", 230.080, 65.042],
  ["M9", 296.080, 53.042],
  ["M9", 296.080, 59.042],
  ["M9", 296.080, 65.042],
  ["M9", 290.080, 53.042],
  ["M9", 290.080, 59.042],
  ["M9", 290.080, 65.042],
  ["M9", 284.080, 53.042],
  ["M9", 284.080, 59.042],
  ["M9", 284.080, 65.042],
  ["M9", 26.080, 76.210],
  ["M9", 26.080, 82.210],
  ["M9", 26.080, 88.210],
  ["M9", 20.080, 76.210],
  ["M9", 20.080, 82.210],
  ["M9", 20.080, 88.210],
  ["M9", 86.080, 76.210],
  ["M9", 86.080, 82.210],
  ["M9", 86.080, 88.210],
  ["M9", 80.080, 76.210],
  ["M9", 80.080, 82.210],
  ["M9", 80.080, 88.210],
  ["M9", 146.080, 76.210],
  ["M9", 146.080, 82.210],
  ["M9", 146.080, 88.210],
  ["M9", 140.080, 76.210],
  ["M9", 140.080, 82.210],
  ["M9", 140.080, 88.210],
  ["M9", 206.080, 76.210],
  ["M9", 206.080, 82.210],
  ["M9", 206.080, 88.210],
  ["M9", 200.080, 76.210],
  ["M9", 200.080, 82.210],
  ["M9", 200.080, 88.210],
  ["M9", 266.080, 76.210],
  ["M9", 266.080, 82.210],
  ["M9", 266.080, 88.210],
  ["M9", 260.080, 76.210],
  ["M9", 260.080, 82.210],
  ["M9", 260.080, 88.210],
  ["M9", 254.080, 76.210],
  ["M9", 254.080, 82.210],
  ["M9", 254.080, 88.210],
  ["M9", 56.080, 99.378],
  ["M9", 56.080, 105.378],
  ["M9", 56.080, 111.378],
  ["M9", 50.080, 99.378],
  ["M9", 50.080, 105.378],
  ["M9", 50.080, 111.378],
  ["M9", 116.080, 99.378],
  ["M9", 116.080, 105.378],
  ["M9", 116.080, 111.378],
  ["M9", 110.080, 99.378],
  ["M9", 110.080, 105.378],
  ["M9", 110.080, 111.378],
  ["M9", 176.080, 99.378],
  ["M9", 176.080, 105.378],
  ["M9", 176.080, 111.378],
  ["M9", 170.080, 99.378],
  ["M9", 170.080, 105.378],
  ["M9", 170.080, 111.378],
  ["M9", 236.080, 99.378],
  ["M9", 236.080, 105.378],
  ["M9", 236.080, 111.378],
  ["M9", 230.080, 99.378],
  ["M9", 230.080, 105.378],
  ["M9", 230.080, 111.378],
  ["M9", 296.080, 99.378],
  ["M9", 296.080, 105.378],
  ["M9", 296.080, 111.378],
  ["M9", 290.080, 99.378],
  ["M9", 290.080, 105.378],
  ["M9", 290.080, 111.378],
  ["M9", 284.080, 99.378],
  ["M9", 284.080, 105.378],
  ["M9", 284.080, 111.378],
  ["M9", 26.080, 122.546],
  ["M9", 26.080, 128.546],
  ["M9", 26.080, 134.546],
  ["M9", 20.080, 122.546],
  ["M9", 20.080, 128.546],
  ["M9", 20.080, 134.546],
  ["M9", 86.080, 122.546],
  ["M9", 86.080, 128.546],
  ["M9", 86.080, 134.546],
  ["M9", 80.080, 122.546],
  ["M9", 80.080, 128.546],
  ["M9", 80.080, 134.546],
  ["M9", 146.080, 122.546],
  ["M9", 146.080, 128.546],
  ["M9", 146.080, 134.546],
  ["M9", 140.080, 122.546],
  ["M9", 140.080, 128.546],
  ["M9", 140.080, 134.546],
  ["M9", 206.080, 122.546],
  ["M9", 206.080, 128.546],
  ["M9", 206.080, 134.546],
  ["M9", 200.080, 122.546],
  ["M9", 200.080, 128.546],
  ["M9", 200.080, 134.546],
  ["M9", 266.080, 122.546],
  ["M9", 266.080, 128.546],
  ["M9", 266.080, 134.546],
  ["M9", 260.080, 122.546],
  ["M9", 260.080, 128.546],
  ["M9", 260.080, 134.546],
  ["M9", 254.080, 122.546],
  ["M9", 254.080, 128.546],
  ["M9", 254.080, 134.546],
  ["M9", 56.080, 145.714],
  ["M9", 56.080, 151.714],
  ["M9", 56.080, 157.714],
  ["M9", 50.080, 145.714],
  ["M9", 50.080, 151.714],
  ["M9", 50.080, 157.714],
  ["M9", 116.080, 145.714],
  ["M9", 116.080, 151.714],
  ["M9", 116.080, 157.714],
  ["M9", 110.080, 145.714],
  ["M9", 110.080, 151.714],
  ["M9", 110.080, 157.714],
  ["M9", 176.080, 145.714],
  ["M9", 176.080, 151.714],
  ["M9", 176.080, 157.714],
  ["M9", 170.080, 145.714],
  ["M9", 170.080, 151.714],
  ["M9", 170.080, 157.714],
  ["M9", 236.080, 145.714],
  ["M9", 236.080, 151.714],
  ["M9", 236.080, 157.714],
  ["M9", 230.080, 145.714],
  ["M9", 230.080, 151.714],
  ["M9", 230.080, 157.714],
  ["M9", 296.080, 145.714],
  ["M9", 296.080, 151.714],
  ["M9", 296.080, 157.714],
  ["M9", 290.080, 145.714],
  ["M9", 290.080, 151.714],
  ["M9", 290.080, 157.714],
  ["M9", 284.080, 145.714],
  ["M9", 284.080, 151.714],
  ["M9", 284.080, 157.714],
  ["M9", 26.080, 168.882],
  ["M9", 26.080, 174.882],
  ["M9", 26.080, 180.882],
  ["M9", 20.080, 168.882],
  ["M9", 20.080, 174.882],
  ["M9", 20.080, 180.882],
  ["M9", 86.080, 168.882],
  ["M9", 86.080, 174.882],
  ["M9", 86.080, 180.882],
  ["M9", 80.080, 168.882],
  ["M9", 80.080, 174.882],
  ["M9", 80.080, 180.882],
  ["M9", 146.080, 168.882],
  ["M9", 146.080, 174.882],
  ["M9", 146.080, 180.882],
  ["M9", 140.080, 168.882],
  ["M9", 140.080, 174.882],
  ["M9", 140.080, 180.882],
  ["M9", 206.080, 168.882],
  ["M9", 206.080, 174.882],
  ["M9", 206.080, 180.882],
  ["M9", 200.080, 168.882],
  ["M9", 200.080, 174.882],
  ["M9", 200.080, 180.882],
  ["M9", 266.080, 168.882],
  ["M9", 266.080, 174.882],
  ["M9", 266.080, 180.882],
  ["M9", 260.080, 168.882],
  ["M9", 260.080, 174.882],
  ["M9", 260.080, 180.882],
  ["M9", 254.080, 168.882],
  ["M9", 254.080, 174.882],
  ["M9", 254.080, 180.882],
  ["M9", 56.080, 192.050],
  ["M9", 56.080, 198.050],
  ["M9", 56.080, 204.050],
  ["M9", 50.080, 192.050],
  ["M9", 50.080, 198.050],
  ["M9", 50.080, 204.050],
  ["M9", 116.080, 192.050],
  ["M9", 116.080, 198.050],
  ["M9", 116.080, 204.050],
  ["M9", 110.080, 192.050],
  ["M9", 110.080, 198.050],
  ["M9", 110.080, 204.050],
  ["M9", 176.080, 192.050],
  ["M9", 176.080, 198.050],
  ["M9", 176.080, 204.050],
  ["M9", 170.080, 192.050],
  ["M9", 170.080, 198.050],
  ["M9", 170.080, 204.050],
  ["M9", 236.080, 192.050],
  ["M9", 236.080, 198.050],
  ["M9", 236.080, 204.050],
  ["M9", 230.080, 192.050],
  ["M9", 230.080, 198.050],
  ["M9", 230.080, 204.050],
  ["M9", 296.080, 192.050],
  ["M9", 296.080, 198.050],
  ["M9", 296.080, 204.050],
  ["M9", 290.080, 192.050],
  ["M9", 290.080, 198.050],
  ["M9", 290.080, 204.050],
  ["M9", 284.080, 192.050],
  ["M9", 284.080, 198.050],
  ["M9", 284.080, 204.050],
  ["M9", 26.080, 215.218],
  ["M9", 26.080, 221.218],
  ["M9", 26.080, 227.218],
  ["M9", 20.080, 215.218],
  ["M9", 20.080, 221.218],
  ["M9", 20.080, 227.218],
  ["M9", 86.080, 215.218],
  ["M9", 86.080, 221.218],
  ["M9", 86.080, 227.218],
  ["M9", 80.080, 215.218],
  ["M9", 80.080, 221.218],
  ["M9", 80.080, 227.218],
  ["M9", 146.080, 215.218],
  ["M9", 146.080, 221.218],
  ["M9", 146.080, 227.218],
  ["M9", 140.080, 215.218],
  ["M9", 140.080, 221.218],
  ["M9", 140.080, 227.218],
  ["M9", 206.080, 215.218],
  ["M9", 206.080, 221.218],
  ["M9", 206.080, 227.218],
  ["M9", 200.080, 215.218],
  ["M9", 200.080, 221.218],
  ["M9", 200.080, 227.218],
  ["M9", 266.080, 215.218],
  ["M9", 266.080, 221.218],
  ["M9", 266.080, 227.218],
  ["M9", 260.080, 215.218],
  ["M9", 260.080, 221.218],
  ["M9", 260.080, 227.218],
  ["M9", 254.080, 215.218],
  ["M9", 254.080, 221.218],
  ["M9", 254.080, 227.218],
  ["M9", 56.080, 238.386],
  ["M9", 56.080, 244.386],
  ["M9", 56.080, 250.386],
  ["M9", 50.080, 238.386],
  ["M9", 50.080, 244.386],
  ["M9", 50.080, 250.386],
  ["M9", 116.080, 238.386],
  ["M9", 116.080, 244.386],
  ["M9", 116.080, 250.386],
  ["M9", 110.080, 238.386],
  ["M9", 110.080, 244.386],
  ["M9", 110.080, 250.386],
  ["M9", 176.080, 238.386],
  ["M9", 176.080, 244.386],
  ["M9", 176.080, 250.386],
  ["M9", 170.080, 238.386],
  ["M9", 170.080, 244.386],
  ["M9", 170.080, 250.386],
  ["M9", 236.080, 238.386],
  ["M9", 236.080, 244.386],
  ["M9", 236.080, 250.386],
  ["M9", 230.080, 238.386],
  ["M9", 230.080, 244.386],
  ["M9", 230.080, 250.386],
  ["M9", 296.080, 238.386],
  ["M9", 296.080, 244.386],
  ["M9", 296.080, 250.386],
  ["M9", 290.080, 238.386],
  ["M9", 290.080, 244.386],
  ["M9", 290.080, 250.386],
  ["M9", 284.080, 238.386],
  ["M9", 284.080, 244.386],
  ["M9", 284.080, 250.386],
  ["M9", 26.080, 261.554],
  ["M9", 26.080, 267.554],
  ["M9", 26.080, 273.554],
  ["M9", 20.080, 261.554],
  ["M9", 20.080, 267.554],
  ["M9", 20.080, 273.554],
  ["M9", 86.080, 261.554],
  ["M9", 86.080, 267.554],
  ["M9", 86.080, 273.554],
  ["M9", 80.080, 261.554],
  ["M9", 80.080, 267.554],
  ["M9", 80.080, 273.554],
  ["M9", 146.080, 261.554],
  ["M9", 146.080, 267.554],
  ["M9", 146.080, 273.554],
  ["M9", 140.080, 261.554],
  ["M9", 140.080, 267.554],
  ["M9", 140.080, 273.554],
  ["M9", 206.080, 261.554],
  ["M9", 206.080, 267.554],
  ["M9", 206.080, 273.554],
  ["M9", 200.080, 261.554],
  ["M9", 200.080, 267.554],
  ["M9", 200.080, 273.554],
  ["M9", 266.080, 261.554],
  ["M9", 266.080, 267.554],
  ["M9", 266.080, 273.554],
  ["M9", 260.080, 261.554],
  ["M9", 260.080, 267.554],
  ["M9", 260.080, 273.554],
  ["M9", 254.080, 261.554],
  ["M9", 254.080, 267.554],
  ["M9", 254.080, 273.554],
]
