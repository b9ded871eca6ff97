include = "signoff/bfs_tile.limits.toml"
design = "designs/bfs_tile.json"

[files]
synth = "build/tile/synth/bfs_tile.v"
def = "build/tile/final/bfs_tile.def"
gds = "build/tile/final/bfs_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfs_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfs_tile.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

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
