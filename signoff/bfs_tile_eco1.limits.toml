# Mohaka-BFS tile top level after ECO 1 (bfs_tile_eco1): the specification's limits, the same as the tile's
kind = "block"
kit = "asap7"
cells = 130000                   # twice the corrected 65,000 cells of the top's own logic (65,340 synthesized)

[timing]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.886                # 530 MHz, divided by two from clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                # 1.06 GHz core clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz, both clocks
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["page_req_*", "page_rsp_*", "rec_*"]
modes = ["func"]
input_ns = [0.0, 0.330]          # edge-page read and record write, to the NoC router
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["rin_*", "rout_*"]
modes = ["func"]
input_ns = [0.0, 0.425]          # remote visit updates
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 50]              # AXI4-Lite: half of the axi_clk period
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 5.0

[[goal]]
figure = "bench_probes_per_cycle"   # shard-local search, direction control pinned
min = 5.5

[[goal]]
figure = "bench_search_cycles"   # shard-local search: its probes at a little under 5.5 a cycle
max = 130000

[[goal]]
figure = "bench_remote_search_cycles"   # 10% remote-share search: 3% above the 276,875 cycles of the first measurement
max = 285000

[[goal]]
figure = "die_area_um2"          # the tile's outline after the spine and channel rework: at most 88,000 um2, 6.8% under the 94,384 of release 1.2
max = 88000
