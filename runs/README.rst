Runs
====

One row a run that decided something, failed ones too. Times are at SS with
OCV and uncertainty; hold is the worst of SS and FF. A record of each run is
in the folder of its name.

=================== ===== ===================== ================ ============ ========= ========== ========== ===============
run                 level stage reached         WNS              TNS          hold      overflow   markers    area
=================== ===== ===================== ================ ============ ========= ========== ========== ===============
bank-place          bank  global placement      +100.7 ps        0            +29 ps    0          —          1,301 um2 cells
bank-signoff-1      bank  GDS, whole sign-off   +105.1 ps        0            +6.2 ps   0          0          7,131 um2 die
bank-signoff-2      bank  GDS, whole sign-off   +105.1 ps        0            +6.2 ps   0          0          7,131 um2 die
tile-place-1        tile  global placement      -428 ps          -174 ns      —         8,248      —          79,600 um2 die
tile-place-1        tile  after pipelining      -403.8 ps        -15.0 ns     —         —          —          65,882 cells
tile-signoff-1      tile  GDS, whole sign-off   -470.9 ps        -191 ns      -57.6 ps  7,804      164,607    86,200 um2 die
tile-place-2        tile  global placement      -77.5 ps         -0.48 ns     -7.2 ps   —          —          98,360 um2 die
tile-route-2        tile  detailed route, GDS   -240.8 ps        -18.0 ns     -4.2 ps   37         28,005     98,360 um2 die
tile-route-3        tile  detailed route, GDS   +14.1 ps         0            +0.9 ps   0          0          98,357 um2 die
tile-signoff-2      tile  GDS, whole sign-off   +18.4 ps         0            +3.4 ps   0          0          98,357 um2 die
tile-signoff-3      tile  GDS, whole sign-off   +9.0 ps          0            +4.3 ps   0          0          98,357 um2 die
tile-signoff-4      tile  GDS, whole sign-off   +23.1 ps         0            +4.5 ps   0          0          98,357 um2 die
tile-signoff-5      tile  GDS, whole sign-off   +20.8 ps         0            +0.6 ps   0          0          98,357 um2 die
tile-signoff-6      tile  GDS, whole sign-off   +12.3 ps         0            +0.2 ps   0          0          98,357 um2 die
tile-signoff-7      tile  GDS, whole sign-off   +12.3 ps         0            +0.2 ps   0          0          98,357 um2 die
frontend-1          tile  partial sign-off      +17.5 ps         0            +7.2 ps   0          0          5.96 probes a cycle
bank-signoff-3      bank  GDS, whole sign-off   +122.8 ps        0            +9.4 ps   0          0          7,131 um2 die
tile-place-3        tile  tree, congestion map  +4.2 ps          0            —         0          —          94,384 um2 die
tile-signoff-8      tile  GDS, whole sign-off   +18.8 ps         0            +4.8 ps   0          0          94,384 um2 die
release-1.0         bank  GDS, whole sign-off   +122.8 ps        0            +9.4 ps   0          0          7,131 um2 die
release-1.0         tile  GDS, whole sign-off   +18.7 ps         0            +9.6 ps   0          0          94,384 um2 die
tile-signoff-9      tile  GDS, whole sign-off   +2.2 ps          0            +9.9 ps   0          0          94,384 um2 die
release-1.1         bank  GDS, whole sign-off   +122.8 ps        0            +9.4 ps   0          0          7,131 um2 die
release-1.1         tile  GDS, whole sign-off   +2.2 ps          0            +9.9 ps   0          0          94,384 um2 die
clock-slew-1        bank  partial sign-off      +112.6 ps        0            +9.4 ps   0          0          54.9 ps SS slew
clock-slew-1        tile  partial sign-off      +7.5 ps          0            +10.0 ps  0          0          57.2 ps SS slew
tile-signoff-10     bank  GDS, whole sign-off   +112.6 ps        0            +9.4 ps   0          0          7,131 um2 die
tile-signoff-10     tile  GDS, whole sign-off   +7.5 ps          0            +10.0 ps  0          0          94,384 um2 die
release-1.2         bank  GDS, whole sign-off   +112.6 ps        0            +9.4 ps   0          0          7,131 um2 die
release-1.2         tile  GDS, whole sign-off   +7.5 ps          0            +10.0 ps  0          0          94,384 um2 die
tile-outline-1      tile  GDS, whole sign-off   +17.8 ps         0            +9.3 ps   0          0          87,868 um2 die
release-1.3         bank  GDS, whole sign-off   +112.6 ps        0            +9.4 ps   0          0          7,131 um2 die
release-1.3         tile  GDS, whole sign-off   +11.8 ps         0            +10.0 ps  0          0          87,868 um2 die
eco1-bench-1        eco1  bench and mutants     —                —            —         —          —          5.82 probes a cycle
eco1-layout-1       eco1  GDS, whole sign-off   -87.4 ps         -4.27 ns     +10.2 ps  0          0          87,868 um2 die
eco1-layout-2       eco1  GDS, layout stages    -107.9 ps        —            +11.1 ps  —          0          87,868 um2 die
release-1.4         bank  GDS, whole sign-off   +112.6 ps        0            +9.4 ps   0          0          7,131 um2 die
release-1.4         tile  GDS, whole sign-off   +11.8 ps         0            +10.0 ps  0          0          87,868 um2 die
release-1.4         eco1  GDS, whole sign-off   -81.1 ps         -1.64 ns     +9.6 ps   0          0          87,868 um2 die
eco1-layout-3       eco1  GDS, whole sign-off   -81.0 ps         -1.22 ns     +9.6 ps   —          0          87,868 um2 die
release-1.4.1       bank  GDS, whole sign-off   +112.6 ps        0            +9.4 ps   0          0          7,131 um2 die
release-1.4.1       tile  GDS, whole sign-off   +11.8 ps         0            +10.0 ps  0          0          87,868 um2 die
release-1.4.1       eco1  GDS, whole sign-off   -81.0 ps         -1.22 ns     +9.6 ps   0          0          87,868 um2 die
delivered-layout-1  eco1  GDS, flow's report    +5.7 ps          0            +11.1 ps  0          0          90,441 um2 die
delivered-layout-1  eco1  GDS, frozen table     +8.4 ps          0            +10.8 ps  0          0          87,868 um2 die
delivered-layout-1  eco1  GDS, whole sign-off   +6.7 ps          0            +6.7 ps   0          0          87,868 um2 die
workload-draws-1    eco1  48 workload draws     —                —            —         —          —          5.12 to 6.00 probes a cycle
release-1.5         bank  GDS, whole sign-off   +112.6 ps        0            +9.4 ps   0          0          7,131 um2 die
release-1.5         tile  GDS, whole sign-off   +11.8 ps         0            +10.0 ps  0          0          87,868 um2 die
release-1.5         eco1  GDS, whole sign-off   +6.7 ps          0            +6.7 ps   0          0          87,868 um2 die
delivered-layout-2  eco1  partial sign-off      +8.7 ps          0            +8.2 ps   —          —          60.2 ps SS slew
delivered-layout-2  eco1  partial sign-off      +16.3 ps         0            +8.7 ps   —          —          97.3 ps SS slew
delivered-layout-2  eco1  partial sign-off      +15.9 ps         0            +8.7 ps   —          —          49.2 ps SS slew
release-1.6         bank  GDS, whole sign-off   +112.6 ps        0            +9.4 ps   0          0          7,131 um2 die
release-1.6         tile  GDS, whole sign-off   +11.8 ps         0            +10.0 ps  0          0          87,868 um2 die
release-1.6         eco1  GDS, whole sign-off   +15.9 ps         0            +8.7 ps   0          0          87,868 um2 die
=================== ===== ===================== ================ ============ ========= ========== ========== ===============

tile-place-2 is the floorplan with the spine rows at 40% on the RTL of the
offset-walk fix (commit of "Tile floorplan: spine rows at 40%"); its WNS is
-14.9 ps at global placement and -77.5 ps after legalization. It has no record
of its own beyond the commit message. Function runs are in ``function-1``.
The route rows of tile-route-3 give the router's own timing on extracted
wires; the sign-off rows give the sign-off command's. tile-signoff-3 to -5
failed only the static drop among the layout checks (9.4%, 3.9%, then 2.9%
on VDD); tile-signoff-6 passed it at 1.29%.

frontend-1 is the partial sign-off run (bench, goals, power, drop, slack,
size) on the layout of the remote edge total, with its before-and-after
table. tile-place-3 compares the router's congestion maps of the 126.52 and
113.02 um spines at the tree stage; its WNS is the flow's own. Runs
bank-signoff-3 and tile-signoff-8 wrote ``signoff.csv`` (``--record``).
release-1.0 is ``make signoff SIGNOFF_ARGS=--release`` and ``make handoff``
in a clean clone of commit c68b0a9: both levels pass in release mode, and
every project check but the tile's clock slew (62.8 ps at one clock buffer
input at TT, limit 60).
tile-signoff-9 is ``make signoff`` on commit b502dcd in the working copy's
build folder: both levels pass and every project check, the tile's clock
slew now 56.8 ps at TT.
release-1.1 is ``make signoff SIGNOFF_ARGS=--release`` and ``make handoff``
in a clean clone of commit fbe7a49 (the layout of b502dcd): both levels pass
in release mode, and every project check.
clock-slew-1 builds the trees to the 60 ps slew limit at SS (release-1.1
read 60.4 ps in the bank and 69.5 ps in the tile there), judged by the
sign-off command's timing checks (``--only``) and the project's slew script.
tile-signoff-10 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone
of commit 152938e: the bank passed, the tile failed only the record check
(wire length 2.3% over the recorded figure), and every project check
passed; the command's ``--record`` run there wrote the tile's new figures.
release-1.2 is ``make signoff SIGNOFF_ARGS=--release`` and ``make handoff``
in a clean clone of commit 113080c: both levels pass in release mode, and
every project check, the clock slew judged at TT and SS.
tile-outline-1 is ``make signoff`` on the files of commit 20e4261 in a
build folder of its own: the crossbar held to a band at the spine's centre,
stacked banks 0.114 um apart and a 105.84 um spine. The outline met its
goal, the tile failed only the pending row of that goal and the record
check, and the project's checks passed but the clock slew at SS (64.8 ps).
release-1.3 is ``make signoff SIGNOFF_ARGS=--release`` and ``make handoff``
in a clean clone of commit 8c6afac, the outline of tile-outline-1 with the
tree builder's slew target at 25 ps: both levels pass in release mode, and
every project check. The command's ``--record`` run on the same layout
(commit cfc6418, in a build folder of its own) wrote the tile's figures
before it.

eco1-bench-1 is the sign-off command's bench, coverage and mutant checks of
``bfs_tile_eco1`` on the ECO's first RTL (commit b22aa64): the map's
function and its workloads. eco1-layout-1 is the ECO's layout stages in two
attempts and the command's whole run on the second (RTL of commit a17eba7),
in a working copy whose build linked the frozen levels' folders: setup at
SS misses, every other timing check passes.
eco1-layout-2 is the ECO's third attempt, measured by the layout stages'
own timing (the final stage's extraction): the work queue's count is off
the critical path, the clk chains are balanced, and four route variants
and a pinned offset read were tried. release-1.4 is ``make signoff
SIGNOFF_ARGS=--release`` and ``make handoff`` in a clean clone of commit
242ac48, which rebuilt eco1-layout-2's layout identically: the bank and
release 1.3's tile pass in release mode, the ECO'd tile fails setup at SS,
the slew limit at 30 pins and the record check.
eco1-layout-3 is the slew repair of the ECO's final stage on the third
attempt's layout, with the variants tried and the sign-off command's run in
a working copy whose build held the bank's and the frozen tile's stages of
release 1.4 but no sign-off run of the bank (so its levels check failed and
its power left out the banks). release-1.4.1 is ``make signoff
SIGNOFF_ARGS=--release`` and ``make handoff`` in a clean clone of commit
8d4e41c, which rebuilt eco1-layout-3's layout identically: the bank and
release 1.3's tile pass in release mode, the ECO'd tile fails setup at SS
and the record check only.

delivered-layout-1 is the delivered tile laid out afresh by the tile's
flow, in working copies: with the spine free to widen (its row gives the
widened die), with the planned spine but the pin placer's own pins (the
[frozen] table failed on the pins), and with release 1.3's pins, whose
sign-off run (the third row) failed only the slew limit on two pins and a
stale pending row; the slew round that followed is in release-1.5.
workload-draws-1 is the rated search at seeds 1 to 48 on the delivered
RTL. release-1.5 is ``make signoff SIGNOFF_ARGS=--record`` and ``make
handoff`` in a clean clone of commit 7c00d39, brought to 96207fe before the
delivered tile's stage: the sign-off command passes all three
configurations, and the project's checks all but the delivered tile's
clock slew at clock-tree pins and the workload draws.
delivered-layout-2 is the delivered tile laid out three times by the
tile's flow in a working copy, with the tree builder's buffers at most 40 um
apart and timing rounds in the ECO stage (first row), then with each page
buffer on a leaf of its own (second), then with the clock nets routed first
(third, the layout of release 1.6); the slack rows are the sign-off
command's slack and electrical checks, the last column the project's clock
slew check at SS. release-1.6 is ``make signoff SIGNOFF_ARGS=--record`` and
``make handoff`` in a clean clone of commit 6bb575b: the sign-off command
passes all three configurations, the project's checks all but the workload
draws, and the hand-off's views close timed as delivered.
