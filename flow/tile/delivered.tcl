# SPINE
set spine_widens 0                  ;# the delivered tile keeps release 1.3's outline and pins, so its spine rows hold the patched top's cells at 55%

# PINS
set pin_file $::env(FLOW_PIN_FILE)  ;# the frozen tile's pins

# CLOCK TREE
# With the builder's own spacing, a gated tree's level-3 buffer east of the
# lower page buffer drove three leaves 44 um west of it, round the macro, on
# a 133.6 um net shared with four near leaves: 80.8 ps at SS at their inputs
# (run release-1.5). At 40 um the global route's estimate kept every tree
# pin under 55 ps and the routed tree under 54 ps (run delivered-layout-2).
set tree_buffer_distance 40

# ECO STAGE
# Setup came out of the ECO stage at -1.8 ps on the final extraction, which
# the hand-off's SPEF is (run release-1.5), so rounds go on there.
set timing_rounds 2

# PAGE BUFFERS
# With the tree at 40 um, the lower page buffer's clock pin (25 fF) joined
# a leaf that already clocked 21 registers, whose pins then reached 60.2 ps
# at SS (run delivered-layout-2).
set page_buffer_leaves 1

# CLOCK ROUTES
# The global router's congestion rounds took a 48 um tree net of the gated
# tree _027649_, from west of the lower page buffer to east of it, 173 um
# round its south end: 97.3 ps at SS at its far input (run
# delivered-layout-2). Release 1.3's tile routes every clock net within 1.5
# times its span plus 20 um.
set clock_route_stretch 1.5
