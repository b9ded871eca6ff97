Mohaka-BFS floorplan
====================

The tile ``bfs_tile`` holds eight copies of one hardened bank, ``bfs_bank``,
in four pairs stacked along a vertical spine. The right column places the
bank as it is (R0) and the left column mirrors it (MY), so every bank's ports
face the spine. The spine holds the top's own logic and the two page buffers.
Nothing but the top's upper metal crosses the banks.

Figures on the layout are those of run release-1.3, the released layouts of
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
die                             102.762 x 69.390 um            release-1.3
core                            100.602 x 67.230 um, 1.08 um   release-1.3
                                (four rows) inside the die
core area                       6,763.5 um²                    release-1.3
aspect ratio                    1.496 core, 1.481 die          release-1.3
utilization at the floorplan    56.0% (cells 1,691.7 um², taps release-1.3,
                                36.1 um², macros 2,059.9 um²)  floorplan log
utilization after global        57.1%                          release-1.3,
placement                                                      floorplan check
utilization after routing       60.5% (cells and taps          release-1.3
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
column. N0 is mirrored to face F. Positions are those of run release-1.3.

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
die                             313.524 x 280.260 um,          release-1.3
                                87,868 um²
core                            311.364 x 278.100 um, 1.08 um  release-1.3
                                inside the die
banks                           8, in two columns of four      release-1.3
pair pitch                      69.504 um (bank height 69.390  release-1.3
                                and a 0.114 um channel)
spine                           105.840 um between the columns release-1.3
=============================== ============================== ======================

Pair p holds bank 2p in the west column, mirrored, and bank 2p + 1 in the
east column. Pair 0 is at the north edge. The centre lines of the two
columns are x = 52.461 um (west) and x = 261.063 um (east). The floorplan
stacks the pairs from the south, each on the one below as its pins were
snapped to the M4 tracks.

====== ==== ====== ==================
pair   bank orient lower left
====== ==== ====== ==================
0      0    MY     (1.080, 209.616)
0      1    R0     (209.682, 209.616)
1      2    MY     (1.080, 140.112)
1      3    R0     (209.682, 140.112)
2      4    MY     (1.080, 70.608)
2      5    R0     (209.682, 70.608)
3      6    MY     (1.080, 1.104)
3      7    R0     (209.682, 1.104)
====== ==== ====== ==================

Channels
~~~~~~~~

The specification allows plain channels of at most 10 um between
partitions. Stacked banks stand 0.114 um apart over the full bank width of
102.762 um, and ``make check-floorplan-tile`` reads all six channels as
0.11 um (run release-1.3). Every bank signal leaves on the spine side, and
only the top's M7 to M9 cross the banks, so a channel has nothing to carry.
The banks do not quite abut, because their abstracts obstruct M1 to M6 up to
the bank's edge and must keep the 0.072 um spacing of M4 to M6. At 0.018 um a
trial route left 18 spacing markers between the abstracts (run
tile-outline-1). Snapping each bank's pins to the 48 nm M4 tracks turns the
0.072 um into 0.114 um. The bank's own shapes stay 1.08 um inside its edge,
and the merged GDS passes DRC. The floorplan puts a keep-out over each
channel, so that no row lies in it.

Spine
~~~~~

The spine is 105.840 um wide between the two bank columns. The floorplan
script widens the spine until the top's own cells, each flop counted at the
size of its scan twin, fill no more than 50% of the spine's rows outside the
page buffer column. In release 1.2 the share was 44%, set by the congestion
beside the page buffers, where the buses of six banks passed to a crossbar
one pair pitch south of the centre. With the crossbar held at the centre the
spine's rows are 55.4% used at placement and 58.2% after the clock tree, and
the tile routes with no marker (Mohaka-BFS plan, section Tile outline,
gives the congestion map's figures).

North to south, the spine holds the NoC and AXI logic, the record packer
and the page requests in 13.05 um of rows above the page buffers and in the
strips beside them, then the two page buffers (``fakeram7_64x256``,
33.25 x 46.8 um, MY, pins east), stacked 2.16 um apart beside pairs 0 and 1,
with their lower left corners at (140.137, 218.256) and (140.137,
169.296). The strips of 36.295 um on either side of them are routing
channels for the banks' pins. The crossbar takes a band across the spine just south of them,
and the offset fetcher, the work queue, most of the streamer, the feeder
and the remote ports take the south half (run release-1.3, its picture by
unit).

Crossbar
~~~~~~~~

The floorplan finds the crossbar's 17,353 cells (3,273 um² at their scan
twins' size) by query: its registers by name and its logic by connectivity
(``flow/tile/units.tcl``). It holds them to a band across the spine from
y = 105.03 to 168.21 um, centred on the mean height of the bank pins that
reach crossbar cells (136.62 um) and as high as the crossbar needs at
the spine's 50%. The band guides placement only. The clock tree stage lifts
it, so that clock buffers and repair cells can go anywhere in the spine.

``make check-floorplan-tile`` measures the placed tile. It holds the
crossbar's centroid, weighted by cell area, within a quarter pair pitch
(17.38 um) of the spine's centre, and it fails on a copy whose crossbar is
moved one pair pitch south (``make own-faults``). A bank's bus length is
the Manhattan distance from the middle of its pins that reach crossbar
cells to the crossbar's centroid, and its first hop is the mean half
perimeter of those pins' nets.

====================== ================================= ================================
figure                 release-1.2                       release-1.3
====================== ================================= ================================
crossbar centroid      (158.36, 79.61) um, 67.54 um      (158.61, 132.21) um, 7.92 um
                       south of the spine's centre       south and 1.84 um east of it
pair 0 bus             230.1 and 234.1 um                163.3 and 159.6 um
pair 1 bus             155.8 and 159.6 um                93.8 and 90.3 um
pair 2 bus             81.6 and 85.5 um                  85.2 and 81.5 um
pair 3 bus             101.8 and 105.8 um                154.8 and 151.1 um
first hop, all banks   12.5 to 64.7 um                   18.4 to 57.2 um
====================== ================================= ================================

Pins
~~~~

=========== ========= ====== =========================================== ===========================
edge        count     layers ports                                       pins (x, um)
=========== ========= ====== =========================================== ===========================
north       699       M5, M7 ``clk``, ``axi_clk``, ``rst_n``,            111.840 to 201.760
                             ``axi_rst_n``, ``page_req_*``,
                             ``page_rsp_*``, ``rec_*``, ``axi_*``
south       205       M5, M7 ``rin_*``, ``rout_*``, ``scan_*``           111.840 to 201.760
east, west  0
=========== ========= ====== =========================================== ===========================

Both bands are 90 um wide and centred on the die. ``clk`` stands at the
middle of the north edge, x = 156.780 um, where the clock trunk starts down
the spine.

Power grid
----------

The bank has M1 and M2 rails, M5 straps at a 5.4 um pitch over its logic and
1.8 um over its SRAMs, and M6 straps, which are its supply pins. The top
builds its own grid in the spine and lays its upper layers over the whole
tile. The straps are those of run release-1.3, and the rails are the flow's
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
bumps, 60 a net, in a checkerboard of 10 columns and 12 rows at 29.8 x
23.168 um from (22.661, 12.706) um, so that columns 1 and 8 stand on the
centre lines of the bank columns (x = 52.461 and 261.063 um) and the rows
are a third of the pair pitch apart. The pitch is rounded to the nanometre,
which puts column 8 at x = 261.061 um. The Mohaka-BFS tile integration,
section Package bumps and power, gives the map as the package must provide
it. The analysis feeds each bump at three points 6 um apart along every M9
strap of its own net under its 16 um pad: 432 points for VDD and 396 for
VSS, listed in ``signoff/bfs_tile.toml``. Each bank draws its current at the
middle of each of its M6 pin straps, on its centre line.

============== ================ ============================== =================
level          limit            static drop (estimate)         run
============== ================ ============================== =================
bank           1% of the 3%     0.47% VDD, 0.57% VSS           release-1.3
top            2% of the 3%     1.28% VDD, 1.37% VSS           release-1.3
============== ================ ============================== =================

The bank's worst points are the record FIFO's SRAM for VDD and a leaf
clock buffer for VSS. The top's are on the east column's centre line, at
bank 5 for VDD (8.97 mV at y = 104.985 um) and at bank 7 for VSS (9.57 mV
at y = 35.097 um). The analysis draws the power of the tile's shard-local
workload, 427.4 mW, in which each bank counts with the 48.1 mW of its own
testbench's directed run, not with its activity in the tile's search (run
release-1.3). The figures are estimates, because the SRAM power is the
specification's figure from abstract models.

Farthest-bank round trip
------------------------

The end pairs stand two pair pitches from the crossbar at the spine's centre,
and a probe must return from any bank within 12 cycles without contention.
``make roundtrip`` measures each bank in simulation of the tile's RTL, with a
monitor from the crossbar's input to the top's claim register. The crossing
between a bank and the crossbar is one register-to-register path with no
spine register, since the bank's port budgets leave 283 ps outside the bank
for it (Mohaka-BFS plan, section Bank port budgets). The released tile
meets them in flat timing across both levels, at +17.6 ps of setup at SS
and +8.6 ps of hold at FF over all endpoints (run release-1.3), and every
bank crossing keeps at least 77 ps of setup slack at SS.

====== ============== ======= ===============
bank   round trip     limit   run
====== ============== ======= ===============
0      9 cycles       12      release-1.3
1      9 cycles       12      release-1.3
2      9 cycles       12      release-1.3
3      9 cycles       12      release-1.3
4      9 cycles       12      release-1.3
5      9 cycles       12      release-1.3
6      9 cycles       12      release-1.3
7      9 cycles       12      release-1.3
====== ============== ======= ===============

Every bank takes 9 cycles, since the path to each has the same registers.
The wire to the end pairs fits in one cycle at SS, so no bank needs the spine
register that the plan allowed for, and the margin is 3 cycles.

Skew across the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

``make crossing-skew`` takes, in the flat setup of both levels with their
extracted wires, up to 100 paths into each endpoint through each bank's
ports, and reads the late clock arrival at both registers of each path. The
skew is the capture register's arrival less the launch register's, over the
431 register pairs from the top into each bank and about 1,010 from each
bank into the top. At SS (run release-1.3):

====== ===================== ===================== ======================
bank   top to bank, skew     bank to top, skew     worst setup slack
       (min / mean / max)    (min / mean / max)    (in / out)
====== ===================== ===================== ======================
0      -29.1 / -18.8 / -1.2  6.6 / 13.3 / 30.6     126.4 / 131.1 ps
1      -24.5 / -14.1 / -1.3  3.6 / 10.3 / 26.1     131.7 / 88.3 ps
2      -29.1 / -19.2 / -1.2  7.2 / 16.7 / 30.7     136.1 / 146.3 ps
3      -23.5 / -13.3 / 3.1   -1.0 / 8.3 / 25.1     140.4 / 154.7 ps
4      -25.6 / -15.2 / -5.5  -0.1 / 8.8 / 25.7     197.7 / 93.2 ps
5      -24.1 / -15.4 / -5.5  3.0 / 9.4 / 25.5      176.5 / 81.4 ps
6      -31.6 / -21.3 / -9.9  8.0 / 17.3 / 31.7     105.6 / 78.5 ps
7      -29.9 / -21.6 / -9.8  6.5 / 16.4 / 31.5     153.8 / 77.3 ps
====== ===================== ===================== ======================

Skews are in ps. The top's registers see the clock later than the bank's
port registers on almost every path, by up to 31.7 ps at SS and 24.1 ps at
TT. Four banks pass the plan's allowance of 30 ps at SS, by at most 1.7 ps,
on paths that keep at least 77 ps of setup slack. The figure reads both
registers at their late arrival, so the 5% derate on the shared part of
the tree cancels.
