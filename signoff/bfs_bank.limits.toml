# Mohaka-BFS bank partition (bfs_bank): the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                    # twice the corrected 10,000 cells of one partition (9,181 synthesized at PENDING_DEPTH 16)

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                # 1.06 GHz core clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 1.0                # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "core_area_um2"         # 56% utilization over the core: (1,728 + 2,060 um2) / 0.56 = 6,763 um2
min = 6700
max = 6830
