Mohaka-BFS floorplan
====================

The tile ``bfs_tile`` holds eight copies of one hardened bank, ``bfs_bank``,
in four pairs stacked along a vertical spine. The right column places the
bank as it is (R0) and the left column mirrors it (MY), so every bank's ports
face the spine. The spine holds the top's own logic and the two page buffers.
Nothing but the top's upper metal crosses the banks.

Figures on the layout come from the run records under ``runs/``. Where no
record has them, ``scripts/handoff_floorplan.tcl`` measured them on a final
layout (marked "measured", with the commit whose floorplan it has). ``make
handoff`` runs that script on the layouts that it delivers and writes the
figures to ``build/handoff/bfs_bank/floorplan.txt`` and
``build/handoff/bfs_tile/floorplan.txt``. Coordinates are in um from the lower
left corner of each level's die.

Bank
----

=============================== ============================== ======================
figure                          value                          source
=============================== ============================== ======================
die                             102.762 x 69.390 um            bank-signoff-2
core                            100.602 x 67.230 um, 1.08 um   bank-signoff-2
                                (four rows) inside the die
core area                       6,763.5 um²                    bank-signoff-2
aspect ratio                    1.496 core, 1.481 die          bank-signoff-2
utilization at the floorplan    56.0% (cells 1,691.7 um², taps bank-signoff-2,
                                36.1 um², macros 2,059.9 um²)  floorplan log
utilization after routing       59.8%                          bank-signoff-2
=============================== ============================== ======================

Utilization counts cells, taps and macros over the core, as the
specification does. The floorplan script sets the core from the synthesized
netlist at 56%, with each flop counted at the size of its scan twin, and the
clock tree and repair add the rest.

The six SRAMs stand unturned along the long edges and the far (east) edge,
with their pins facing the logic. The bitmaps stand staggered in four
columns, because the core is too low for two of them and their halos in one
column. N0 is mirrored to face F. Positions are measured on the bank's
final layout, whose floorplan is that of run bank-signoff-2.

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
figure                          value                          source
=============================== ============================== ======================
die                             320.706 x 294.300 um           measured, e662f3f
core                            318.546 x 292.140 um, 1.08 um  measured, e662f3f
                                inside the die
banks                           8, in two columns of four      measured, e662f3f
pair pitch                      74.256 um (bank height 69.390  measured, e662f3f
                                and a 4.866 um channel)
spine                           113.022 um between the columns measured, e662f3f
=============================== ============================== ======================

Pair p holds bank 2p in the west column, mirrored, and bank 2p + 1 in the
east column. Pair 0 is at the north edge. Positions are measured on a final
layout with the floorplan of commit e662f3f.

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
over the full bank width of 102.762 um (measured, e662f3f). The bank channel
is a setting of the floorplan, and run tile-signoff-7 measured the same
channels, rounded to 4.87 um, on the wider spine. They hold no cell and no row, since the floorplan puts a keep-out
over each, and only the top's M7 to M9 cross them. Every bank signal leaves
on the spine side.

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
map of that spine showed 44% of its tracks used on average and no gcell
full, so the rows were filled to 44% (commit e662f3f), which takes 13.5 um
off the spine and the die.

North to south, the spine holds the NoC and AXI4-Lite logic, the record
packer and the page requests in the 21.6 um above the page buffers, then
the two page buffers (``fakeram7_64x256``, 33.25 x 46.8 um, MY, pins east)
stacked 2.16 um apart in its middle beside pairs 0 and 1, with their lower
left corners at (143.728, 224.832) and (143.728, 175.872) (measured,
e662f3f). The strips of 39.886 um on either side of them are routing
channels for the banks' pins. Below them come the offset fetcher and the crossbar, which
timing-driven placement puts at the spine's centre without a region (run
tile-route-3), and the remote ports at the south end.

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

Both bands are 90 um wide and centred on the die (measured, e662f3f).
``clk`` stands at the middle of the north edge, x = 160.332 um, where the
clock trunk starts down the spine.

Power grid
----------

The bank has M1 and M2 rails, M5 straps at a 5.4 um pitch over its logic and
1.8 um over its SRAMs, and M6 straps, which are its supply pins. The top
builds its own grid in the spine and lays its upper layers over the whole
tile. The straps are measured on a final layout of commit e662f3f, and the
rails are the flow's settings.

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
24.752 um from (21.635, 10.729) um, so that a column stands on each bank
column's centre line (x = 52.461 and 268.245 um). The Mohaka-BFS tile
integration, section Package bumps and power, gives the map as the package
must provide it. The analysis feeds each bump at three points 6 um apart
along every M9 strap of its own net under its 16 um pad: 432 points for VDD
and 396 for VSS (``signoff/bfs_tile.toml``, commit e662f3f). Each bank draws
its current at the middle of each of its M6 pin straps, on its centre line.

============== ================ ============================== =================
level          limit            static drop (estimate)         run
============== ================ ============================== =================
bank           1% of the 3%     0.47% VDD, 0.50% VSS           bank-signoff-2
top            2% of the 3%     1.29% VDD, 1.49% VSS           tile-signoff-7
============== ================ ============================== =================

The top's figure is that of the 126.52 um spine and its bump map at a
32.755 um column pitch. The drop of the narrower tile has not been analysed
yet. The figures are estimates, because the SRAM power is the
specification's figure from abstract models.

Farthest-bank round trip
------------------------

The end pairs stand two pair pitches from the crossbar at the spine's centre,
and a probe must return from any bank within 12 cycles without contention.
``make roundtrip`` measures each bank in simulation of the tile's RTL, with a
monitor from the crossbar's input to the top's claim register. The crossing
between a bank and the crossbar is one register-to-register path with no
spine register, since the bank's port budgets leave 283 ps outside the bank
for it (Mohaka-BFS plan, section Bank port budgets), and the routed tile
of the 126.52 um spine met them in flat timing across both levels (run
tile-signoff-7). The narrower spine shortens that crossing.

====== ============== ======= ===============
bank   round trip     limit   run
====== ============== ======= ===============
0      9 cycles       12      tile-signoff-7
1      9 cycles       12      tile-signoff-7
2      9 cycles       12      tile-signoff-7
3      9 cycles       12      tile-signoff-7
4      9 cycles       12      tile-signoff-7
5      9 cycles       12      tile-signoff-7
6      9 cycles       12      tile-signoff-7
7      9 cycles       12      tile-signoff-7
====== ============== ======= ===============

Every bank takes 9 cycles, since the path to each has the same registers.
The wire to the end pairs fits in one cycle at SS, so no bank needs the spine
register that the plan allowed for, and the margin is 3 cycles.
