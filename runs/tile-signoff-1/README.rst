Tile to GDS and its first whole sign-off
========================================

The top level was taken from placement through the clock tree, routing, a
hold ECO round and the GDS merge with the signed-off bank, on the RTL of
commit 8121848 and the floorplan with the spine rows at 60% (spine 88.18 um).
The whole sign-off run took 23.4 minutes and failed, as expected of a first
pass. Its verdict lines are in ``report-excerpt.txt``, and the routed layout
is ``bfs_tile_routed.png``.

============ ============ ==================== ============ ========== ==========
stage        elapsed      WNS / TNS at SS      hold         overflow   markers
============ ============ ==================== ============ ========== ==========
global place 22.5 s       -434.7 ps / -216 ns  -7.9 ps      4,325      
clock tree   149.5 s      -462.5 ps / -47 ns   -66.2 ps                
route        959 s        -470.9 ps / -191 ns  -57.6 ps     7,804      164,607
============ ============ ==================== ============ ========== ==========

Clock tree. An eight-buffer trunk runs down the spine with a tap at each pair,
level with the banks' clock pins, whose Liberty gives 147 to 190 ps of inner
latency. The bank pins arrive 167 to 182 ps before the top registers' mean of
422 ps. The top's 331 gated trees are balanced only coarsely, so register
latency spreads from 144 to 525 ps. axi_clk gets 22 buffers so that its mean
arrival (415 ps) matches clk's.

Routing. The hot spots were the mouth of the page-buffer column and the left
banks' pin edges. The spine rows stood about 70% full after the tree and
9,351 shift-mode hold buffers, and detailed routing stopped at its 900 s limit
with 164,607 markers. Repair at global route added 22,561 buffers and made it
worse (572,948 markers), so that step was removed. A trial with the spine
rows at 40% (spine 122.2 um, die 329.9 um wide) routed globally with no
overflow and ended detailed routing with 17 markers. The floorplan now uses
40%.

Sign-off. Passed: lock, placement, grid, design, macros, crossings, equiv,
rtl and levels. Failed from the route: routing (29 opens and rule markers),
lvs (953 shorts, 29 opens), drc (M4.S.2 4,601, M5.S.2 6,158, M6.S.2 1,946 and
others), and every timing check, because the shorts left 10 nets with an
empty connection section in the SPEF (STA-1670). Failed otherwise: size
(63,216 cells against 48,000) and structure (40 constant outputs and 18
unread inputs that the interface note fixes or leaves unused). The bench,
coverage, gate-level, power and drop checks failed because the run took an
RTL older than the bench: its AXI outputs were still high after the first
edge of axi_rst_n, which the bench of that time already rejected. The
current RTL passes the bench in CI.
