include = "signoff/bfs_bank.limits.toml"
design = "designs/bfs_bank.json"

[files]
synth = "build/bank/synth/bfs_bank.v"
def = "build/bank/final/bfs_bank.def"
gds = "build/bank/final/bfs_bank.gds"

# PORT BUDGETS
# Every port faces the spine and is registered inside the bank. The outside
# gets 283 ps of the period, the crossing to an end pair with its repeater and
# the skew between the levels, as the plan's floorplan note derives.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.283]
output_ns = [0.0, 0.283]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 32

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 32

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
