include = "signoff/bfs_bank.limits.toml"
design = "designs/bfs_bank.json"

[files]
synth = "build/bank/synth/bfs_bank.v"
def = "build/bank/final/bfs_bank.def"
gds = "build/bank/final/bfs_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfs_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfs_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains in the layout"
