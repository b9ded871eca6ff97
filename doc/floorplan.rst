Mohaka-BFS floorplan
====================

The tile ``bfs_tile`` holds eight copies of one hardened bank, ``bfs_bank``,
in four pairs stacked along a vertical spine. The right column places the
bank as it is (R0) and the left column mirrors it (MY), so every bank's ports
face the spine. The spine holds the top's own logic and the two page buffers.
Nothing but the top's upper metal crosses the banks.

Figures on the layout are those of run release-1.2, the released layouts of
both levels, unless another run is named. ``make handoff`` measures them with
``scripts/handoff_floorplan.tcl`` on the layouts that it delivers and writes
them to ``build/handoff/bfs_bank/floorplan.txt`` and
``build/handoff/bfs_tile/floorplan.txt``. Coordinates are in um from the lower
left corner of each level's die.

Bank
----

=============================== ============================== ======================
figure                          value                          run
=============================== ============================== ======================
die                             102.762 x 69.390 um            release-1.2
core                            100.602 x 67.230 um, 1.08 um   release-1.2
                                (four rows) inside the die
core area                       6,763.5 um²                    release-1.2
aspect ratio                    1.496 core, 1.481 die          release-1.2
utilization at the floorplan    56.0% (cells 1,691.7 um², taps release-1.2,
                                36.1 um², macros 2,059.9 um²)  floorplan log
utilization after global        57.1%                          release-1.2,
placement                                                      floorplan check
utilization after routing       60.5% (cells and taps          release-1.2
                                2,029.2 um², macros
                                2,059.9 um²)
=============================== ============================== ======================

Utilization counts cells, taps and macros over the core, as the
specification does. The floorplan script sets the core from the synthesized
netlist at 56%, with each flop counted at the size of its scan twin.
Placement, the clock tree and repair add the rest. ``make check-floorplan``
holds the placed bank to within 1.5 points of 56%.

The six SRAMs stand unturned along the long edges and the far (east) edge,
with their pins facing the logic. The bitmaps stand staggered in four
columns, because the core is too low for two of them and their halos in one
column. N0 is mirrored to face F. Positions are those of run release-1.2.

========= ========================================== ====================== =========== ====== ================= ==========
role      instance                                   macro                  size (um)   orient lower left        pins face
========= ========================================== ====================== =========== ====== ================= ==========
V0        ``u_bitmaps.g_macro[0].u_visited.u_macro`` ``fakeregfile_128x64`` 8.36 x 33.6 R0     (36.888, 34.704)  west
N0        ``u_bitmaps.g_macro[0].u_next.u_macro``    ``fakeregfile_128x64`` 8.36 x 33.6 MY     (61.912, 34.704)  east
V1        ``u_bitmaps.g_macro[1].u_visited.u_macro`` ``fakeregfile_128x64`` 8.36 x 33.6 R0     (49.416, 1.104)   west
N1        ``u_bitmaps.g_macro[1].u_next.u_macro``    ``fakeregfile_128x64`` 8.36 x 33.6 R0     (74.424, 1.104)   west
F         ``u_bitmaps.u_frontier.u_macro``           ``fakeram_256x64``     16.72 x 42  R0     (84.936, 13.728)  west
R         ``u_records.u_record.u_macro``             ``fakeregfile_64x64``  8.36 x 28   R0     (17.256, 20.736)  west
========= ========================================== ====================== =========== ====== ================= ==========

All 376 signal ports stand on M4 on the west edge, from y = 13.920 to
55.512 um, which is the middle 60% of the edge. ``clk`` is at y = 34.716 um,
the middle of the edge. The supply pins are the bank's M6 straps, which run
across the whole core. The abstract (LEF) blocks M1 to M6 over the whole
bank, so the top routes over a bank on M7 only and feeds it from M7 down.

Tile
----

=============================== ============================== ======================
figure                          value                          run
=============================== ============================== ======================
die                             320.706 x 294.300 um,          release-1.2
                                94,384 um²
core                            318.546 x 292.140 um, 1.08 um  release-1.2
                                inside the die
banks                           8, in two columns of four      release-1.2
pair pitch                      74.256 um (bank height 69.390  release-1.2
                                and a 4.866 um channel)
spine                           113.022 um between the columns release-1.2
=============================== ============================== ======================

Pair p holds bank 2p in the west column, mirrored, and bank 2p + 1 in the
east column. Pair 0 is at the north edge. The centre lines of the two
columns are x = 52.461 um (west) and x = 268.245 um (east).

====== ==== ====== ==================
pair   bank orient lower left
====== ==== ====== ==================
0      0    MY     (1.080, 223.872)
0      1    R0     (216.864, 223.872)
1      2    MY     (1.080, 149.616)
1      3    R0     (216.864, 149.616)
2      4    MY     (1.080, 75.360)
2      5    R0     (216.864, 75.360)
3      6    MY     (1.080, 1.104)
3      7    R0     (216.864, 1.104)
====== ==== ====== ==================

Channels
~~~~~~~~

The specification allows plain channels of at most 10 um between
partitions. Each of the six channels between stacked banks is 4.866 um wide
over the full bank width of 102.762 um, and ``make check-floorplan-tile``
reads all six as 4.87 um (run release-1.2). They hold no cell and no row,
since the floorplan puts a keep-out over each, and only the top's M7 to M9
cross them. Every bank signal leaves on the spine side.

============ ======================== =============
column       between banks            width (um)
============ ======================== =============
west         0 and 2                  4.866
west         2 and 4                  4.866
west         4 and 6                  4.866
east         1 and 3                  4.866
east         3 and 5                  4.866
east         5 and 7                  4.866
============ ======================== =============

Spine
~~~~~

The spine is 113.022 um wide between the two bank columns. Its width is set
by the top's own cells: the floorplan script widens the spine until those
cells, each flop counted at the size of its scan twin, fill no more than 44%
of the spine's rows outside the page-buffer column. The planned 45 um held
the specification's estimate of 16,000 cells. The top synthesized to about
four times that, and a spine whose rows were filled to 60% did not route
(run tile-signoff-1). At 40% the spine was 126.52 um (run tile-place-2) and
the tile routed with no marker (run tile-route-3). The router's congestion
map of that spine showed 44.1% of its tracks used on average and no gcell
over its capacity, so the rows are now filled to 44%, which takes 13.5 um
off the spine and the die. At the clock tree the narrower spine is 46.5%
used on average and 77.8% at the 90th percentile, again with no gcell over
its capacity (run tile-place-3). The released tile routes with no router
violation and no open (run release-1.2).

North to south, the spine holds the NoC and AXI4-Lite logic, the record
packer and the page requests in the 21.6 um above the page buffers, then
the two page buffers (``fakeram7_64x256``, 33.25 x 46.8 um, MY, pins east)
stacked 2.16 um apart in its middle beside pairs 0 and 1, with their lower
left corners at (143.728, 224.832) and (143.728, 175.872). The strips of
39.886 um on either side of them are routing channels for the banks' pins.
Below them come the offset fetcher and the crossbar, which timing-driven
placement puts at the spine's centre without a region (run tile-route-3),
and the remote ports at the south end.

Pins
~~~~

=========== ========= ====== =========================================== ===========================
edge        count     layers ports                                       band (x, um)
=========== ========= ====== =========================================== ===========================
north       699       M5, M7 ``clk``, ``axi_clk``, ``rst_n``,            115.392 to 205.344
                             ``axi_rst_n``, ``page_req_*``,
                             ``page_rsp_*``, ``rec_*``, ``axi_*``
south       205       M5, M7 ``rin_*``, ``rout_*``, ``scan_*``           115.392 to 205.344
east, west  0
=========== ========= ====== =========================================== ===========================

Both bands are 90 um wide and centred on the die. ``clk`` stands at the
middle of the north edge, x = 160.332 um, where the clock trunk starts down
the spine.

Power grid
----------

The bank has M1 and M2 rails, M5 straps at a 5.4 um pitch over its logic and
1.8 um over its SRAMs, and M6 straps, which are its supply pins. The top
builds its own grid in the spine and lays its upper layers over the whole
tile. The straps are those of run release-1.2, and the rails are the flow's
settings.

===== ========== ========== ========== ==============================================
layer direction  width (um) pitch (um) where
===== ========== ========== ========== ==============================================
M1-M2 horizontal 0.018      0.54       rails of the spine's rows
M5    vertical   0.120      5.4        spine
M6    horizontal 0.288      5.4        spine
M7    vertical   0.544      10.0       spine and banks, landing on the banks' M6
                                       pins, and a pair of each net beside each
                                       bank's centre line
M8    horizontal 1.960      6.0        whole tile
M9    vertical   1.960      6.0        whole tile, under the bumps
===== ========== ========== ========== ==============================================

The pitches are those of one net, and VDD and VSS alternate. The static drop
is taken from bump feed points, never from all straps. The tile has 120
bumps, 60 a net, in a checkerboard of 10 columns and 12 rows at 30.826 x
24.752 um from (21.635, 10.729) um, so that columns 1 and 8 stand on the
centre lines of the bank columns (x = 52.461 and 268.245 um). The pitch is
rounded to the nanometre, which puts column 8 at x = 268.243 um. The
Mohaka-BFS tile integration, section Package bumps and power, gives the map
as the package must provide it. The analysis feeds each bump at three points
6 um apart along every M9 strap of its own net under its 16 um pad: 432
points for VDD and 396 for VSS, listed in ``signoff/bfs_tile.toml``. Each
bank draws its current at the middle of each of its M6 pin straps, on its
centre line.

============== ================ ============================== =================
level          limit            static drop (estimate)         run
============== ================ ============================== =================
bank           1% of the 3%     0.47% VDD, 0.57% VSS           release-1.2
top            2% of the 3%     1.30% VDD, 1.51% VSS           release-1.2
============== ================ ============================== =================

The bank's worst points are the record FIFO's SRAM for VDD and a leaf
clock buffer for VSS. The top's is on the east
column's centre line, at bank 5 for VDD (9.07 mV at y = 109.737 um) and at
bank 3 for VSS (10.5 mV at y = 183.609 um). The analysis draws the power of
the tile's shard-local workload, 427.7 mW, in which each bank counts with
the 48.1 mW of its own testbench's directed run, not with its activity in
the tile's search (run release-1.2). The figures are estimates, because the
SRAM power is the specification's figure from abstract models.

Farthest-bank round trip
------------------------

The end pairs stand two pair pitches from the crossbar at the spine's centre,
and a probe must return from any bank within 12 cycles without contention.
``make roundtrip`` measures each bank in simulation of the tile's RTL, with a
monitor from the crossbar's input to the top's claim register. The crossing
between a bank and the crossbar is one register-to-register path with no
spine register, since the bank's port budgets leave 283 ps outside the bank
for it (Mohaka-BFS plan, section Bank port budgets). The released tile
meets them in flat timing across both levels, whose worst endpoints are the
AXI slave's registers, at +8.2 ps of setup at SS and +8.9 ps of
hold at FF (run release-1.2). No bank crossing has less slack than that.

====== ============== ======= ===============
bank   round trip     limit   run
====== ============== ======= ===============
0      9 cycles       12      release-1.2
1      9 cycles       12      release-1.2
2      9 cycles       12      release-1.2
3      9 cycles       12      release-1.2
4      9 cycles       12      release-1.2
5      9 cycles       12      release-1.2
6      9 cycles       12      release-1.2
7      9 cycles       12      release-1.2
====== ============== ======= ===============

Every bank takes 9 cycles, since the path to each has the same registers.
The wire to the end pairs fits in one cycle at SS, so no bank needs the spine
register that the plan allowed for, and the margin is 3 cycles.
