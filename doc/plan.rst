Mohaka-BFS plan
===============

Mohaka-BFS is one tile of a 64-tile graph accelerator. The tile owns a shard
of 131,072 vertices and runs breadth-first search over it one level at a time,
top-down from the frontier or bottom-up over the unvisited vertices. It is
built in ASAP7 for 1.06 GHz (943 ps) as a top level, ``bfs_tile``, holding
eight copies of one hardened partition, ``bfs_bank``, along a vertical spine.
The specification estimates about 192,000 placed cells and 50 SRAM macros:
22,000 cells a partition, 16,000 at the top and 38,000 unique. The syntheses
gave far smaller banks and a far larger top (section Where the design
stands). What is seen at the ports and registers is specified in the
Mohaka-BFS tile interface, and the units and the signals between them in the
Mohaka-BFS microarchitecture. This note is the specification restated as our
plan, with the floorplan, the clocking and the budgets derived from them.

Function
--------

Each level runs two streams at the same time. The local stream walks the
current frontier (top-down) or the unvisited vertices (bottom-up) and sends
probes to the banks. The remote stream walks the frontier and sends a VISIT
message to the other tiles for every neighbor there. The density estimator
picks the local stream's direction for the next level at each swap.

* The offset fetcher turns vertex IDs into offset and edge-page requests and
  merges contiguous ranges of consecutive vertices into whole pages.
* The edge-page streamer holds two 2 KB pages in ping-pong ``fakeram7_64x256``
  macros and issues eight 32-bit neighbor probes a cycle into an 8x8 crossbar.
* Each vertex has a head beat with its first eight neighbors. A bottom-up level
  reads the head beats first and fetches the rest of a vertex's in-neighbors
  only if it is still unclaimed. Bottom-up levels read their own in-edge
  arrays, so directed graphs are searched correctly.
* Eight banks, interleaved by the low three bits of the shard index, hold
  16,384 vertices each. A bank does one read-modify-write of the visited bits
  (a VISIT or a claim) and one frontier read (a CHECK) a cycle, resolves
  probes that meet on one word through its pending-update table, and emits
  parent and depth records.
* Records are packed four to a 256-bit beat. Bit 62 of a record is its valid
  bit, and a partial beat is flushed before level done.

Memories of one bank:

====================== ===== ========================= ==============
macro                  count use                       size (um)
====================== ===== ========================= ==============
``fakeregfile_128x64`` 4     visited V0, V1, next N0,  8.36 x 33.6
                             N1, two-clock 1R1W, mask
``fakeram_256x64``     1     current frontier F        16.72 x 42.0
``fakeregfile_64x64``  1     64 pending records R      8.36 x 28.0
====================== ===== ========================= ==============

The spine adds the two ``fakeram7_64x256`` page buffers (33.25 x 46.8 um),
for 50 macros in the tile. The pending table holds PENDING_DEPTH entries, 8
planned and 4 to 16 accepted, and moves the bank's size more than anything
else. We set it to 16, the accepted depth nearest the planned 22,000 cells.
The bank synthesizes to 5,525, 6,712 and 9,039 cells at 4, 8 and 16 entries
(commit f990846), so the specification's 22,000 was an estimate that even the
deepest table stays far below. With the separate VISIT and CHECK queues the
signed-off bank has 9,181 cells (run bank-signoff-1).

Planned sizes. The specification's cell counts are estimates, and the
synthesized design corrects them: we plan 10,000 cells a bank and 65,000 for
the top's own logic, and the sign-off size settings are twice those, 20,000
and 130,000. At commit c80497a the bank synthesized to 9,181 cells at
PENDING_DEPTH 16 and the top to 65,340: the crossbar 17,855, the front end
(work queue, offset fetcher, page requests and streamer) 32,403, of which
13,207 are flops and clock gates, the record packer 4,094, the feeder 3,683,
and the register file, control, direction rule and remote ports the other
7,305. The remote edge total and the resized buffers (section Front-end
buffers) bring the top to 64,175 synthesized cells at commit e3aa6a9. All
placed standard cells of the tile stay under the specification's 192,000
(section Where the design stands).

Clocks, modes and interfaces
----------------------------

There is one core clock, ``clk`` at 943 ps, on both levels. The AXI4-Lite
port runs on ``axi_clk`` at 1,886 ps, which is divided by two from ``clk``
outside the tile and declared as a generated clock on its port, so paths
between the two are timed as synchronous. There are no asynchronous clocks.
Setup uncertainty is 28 ps and hold 8 ps. The delivered tile's constraints
let the two clock ports stand up to 50 ps apart either way, which every
crossing carries on top of that uncertainty (Mohaka-BFS integration note,
section Clocks). The modes are functional (``func``)
and scan shift (``shift``, both clocks at 10 ns with ``scan_en`` at 1), with
full scan, clock gating and synchronous resets.

====================== ============================================ ======= ===================
interface              ports                                        edge    budget outside
====================== ============================================ ======= ===================
edge-page request      ``page_req_*``, 64 bits, valid/ready         north   330 ps
edge-page response     ``page_rsp_*``, 256 bits, valid/ready, last  north   330 ps
record write           ``rec_*``, 256 bits, valid/ready             north   330 ps
AXI4-Lite              ``axi_*``, ``axi_rst_n``                     north   half of ``axi_clk``
remote in and out      ``rin_*``, ``rout_*``, 64 bits, valid/ready  south   425 ps
scan                   ``scan_en``, ``scan_in``/``scan_out[35:0]``  south   30% of 10 ns
clocks, reset          ``clk``, ``axi_clk``, ``rst_n``              north
====================== ============================================ ======= ===================

Floorplan
---------

Bank outline
~~~~~~~~~~~~

The bank is a rectangle at 56% utilization (cells, taps and macros over the
core) with a 1.5:1 aspect ratio, wide side across the tile. Its macro area
from the kit's LEF sizes is:

* V and N: 4 x 8.36 x 33.6 = 1,123.6 um²
* F: 16.72 x 42.0 = 702.2 um²
* R: 8.36 x 28.0 = 234.1 um²
* total A_macro = 2,059.9 um²

With A_cells the standard-cell and tap area, the core is

    A_core = (A_macro + A_cells) / 0.56,  W = sqrt(1.5 A_core),  H = W / 1.5.

A_cells is the figure that the synthesis fills in. We first planned an
outline of 112 x 75 um (8,400 um²), which holds 0.56 x 8,400 - 2,060 =
2,644 um² of cells and taps, 0.12 um² a cell for 22,000 cells.

The floorplan script now sets the outline from the synthesized netlist at
56%, with flops counted at the size of their scan twins and the taps
estimated. For the signed-off bank it gives a die of 102.762 x 69.39 um, a
core of 100.60 x 67.23 um (1.50:1) and a die aspect of 1.48 (run
bank-signoff-1). Utilization rises to 56.9% after placement (commit 10266c6)
and to 59.8% after the clock tree and repair (run bank-signoff-1).

The SRAM pins are all on M4 along one side edge (x = 0 in the LEF), and M4 is
horizontal. Every macro stands unturned (R0 or MY). We first turned the
bitmaps by 90 and 270 degrees to stack two of them in the bank's height. The
router then found no access point for 444 of their pins, and after the pins
were aligned to tracks 1,431 violations were left, because the macro's own M4
rails end 48 nm behind each pin (run bank-signoff-1).

* The core is 67.2 um high, too low for two bitmaps (2 x 33.6 um) and their
  halos in one column. The four bitmaps therefore stand staggered in four
  columns west of F: V0 and N0 on the north edge, V1 and N1 on the south
  edge, each facing the logic pocket beside its neighbor. N0 is mirrored to
  face F.
* F stands on the far (east) edge and R 16.2 um in from the ports, with
  room for the port logic in front of it. Both face west.
* Each macro is moved by less than an M5 pitch so that its pins lie midway
  between M5 tracks and are reached along M4 alone. A via on the pin would
  come too near the ends of the macro's rails.

With this placement the detailed router ends with 0 violations (run
bank-signoff-1). The ports take the middle 60% of the spine-facing (west)
edge on M4, with ``clk`` at its center. The bank routes on M1 to M6 and has
its power pins on M6.

Tile outline
~~~~~~~~~~~~

The tile holds four mirrored pairs along the spine: the right column in R0,
the left column in MY, ports facing the spine.

* Width: 2 x 112 + 45 (spine) + 2 x 2 (core margin) = 273 um.
* Height: 4 x 75 + 3 x 5 (channels) + 2 x 2 = 319 um.

We plan 5 um channels between stacked banks, half the specification's 10 um.
Nothing is placed in them and only the top's M8 and M9 mesh crosses them,
because every bank signal leaves on the spine side. The pair pitch is 80 um,
so the pair centers stand at 40 and 120 um either side of the spine's center.
A crossbar register on the far side of the crossbar (25 um beyond the
center) reaches an end pair's ports over 25 + 120 + 22.5 = 167.5 um,
about 165 um. This is the length that sets the port budgets below.

The first tile floorplan (run tile-place-1) took the top's 63,463 synthesized
cells, four times the 16,000 estimated. At 60% of the spine's free rows they
needed a spine of 90.88 um, so the floorplan script widened it from 45 um.
That layout did not route (run tile-signoff-1): the spine rows stood about
70% full after the clock tree and its hold buffers. The floorplan now fills
the spine rows to 40%, which with the signed-off bank (102.762 x 69.39 um)
gives a 126.52 um spine and a die of 334.21 x 294.30 um (run tile-place-2).
The plain channels between stacked banks are 4.866 um.

The planned spine was 45 x 315 um (14,175 um²). Its two page buffers stand
unrotated and stacked (93.6 um) beside pairs 0 and 1, and the strips on either
side of them are routing channels for the banks' pins. The NoC and AXI logic,
the record packer and the page requests take the north end and the remote
ports the south end. The crossbar synthesizes to 17,855 cells (section Where
the design stands), not the 13,000 planned. Its registers were first held to
a region 60 um high at the center, between pairs 1 and 2. The placer kept
every other cell out of that region, so the crossbar's logic packed along its
edges, and the route left 28,005 markers there (run tile-route-2). Without
the region, timing-driven placement puts the crossbar between the banks by
itself, and the tile routes with no marker (run tile-route-3). Release 1.3
holds all of its cells to a band at the centre instead (below).

Each bank has 376 signal ports. Across the spine just north of the crossbar
run the buses of four banks, about 1,500 wires, while the 45 um spine has 703
tracks on M7 and 937 on M5. The buses therefore use M5 to M7 in the spine and
spread over the banks on M7 (1,605 tracks over each 102.762 um bank
column), which the banks leave free. The widened spine has about twice those tracks.

The spine's width after the front-end work. Three things set it: the top's
cells, the page buffer column, and the crossbar buses. The floorplan sizes
the spine so that the top's synthesized cells, at their scan twins' size,
fill its rows to a set share, the page buffer column and its halo taken out
of the rows. The buses of four banks, about 1,500 wires, cross the spine's
section north of the crossbar on M5 and M7: at 113 um the spine has 2,354
tracks on M5 and 1,766 on M7, so they take about 37% of its vertical
tracks there, and the rest of its routing goes to the cells. The router's
congestion map of the 126.52 um spine with its rows at 40% (the layout of
commit 77e0317 at the tree, ``scripts/congestion_map.tcl``, run
tile-place-3) showed 44% of
the spine's tracks used on average and 75% at the 90th percentile, no gcell
over its capacity (0.2% at it), 14 to 18% of gcells above 80% only in the
120 um beside the page buffers, and the spine's southern 60 um a quarter
used. The rows now
fill to 44%, which with 12,950 um2 of top cells gives a 113.02 um spine and
a die of 320.71 x 294.30 um. At the tree its spine is 46.5% used on
average and 77.8% at the 90th percentile, with 7.7% of gcells above 80%
(6.8% before) and again none over capacity. The router's own global route
has 0.9% of the die above 100% (the tightest gcell at 119%, beside the page
buffers, against 116% at 126.52 um), and the detailed route leaves no
marker. The bank's port
placement and the 4.86 um channels stay as they were.

The outline of release 1.3. The tile is replicated 64 times on the
accelerator, so its area counts 64 times. Release 1.2's die was 320.706 x
294.30 um (94,384 um²), and three things in it were not needed:

* The crossbar stood about one pair pitch south of the spine's centre. The
  placer chose that place, since nothing held the crossbar: its cells
  centred 67.5 um south of the centre (the floorplan check on the placed
  release-1.2 layout), so pair 0's buses ran about 230 um to them, and six
  banks' buses passed the page buffer column.
* The six channels between stacked banks (4.866 um) held no cell and no
  row, and only M7 to M9 crossed them.
* The spine's rows were filled to 44%, a share set by the congestion beside
  the page buffers in that layout.

The floorplan now finds the crossbar's cells by query (its registers by
name, its logic as the cells whose fan-out, or else fan-in, reaches only
crossbar registers, ``flow/tile/units.tcl``) and holds all of them to a band
across the spine. The band is centred on the mean height of the bank pins
that reach crossbar cells, and it is as high as the crossbar's cells need at
the spine's utilization: 17,353 cells and 3,273 um² give 63.18 um. The
earlier region held only the registers, which kept their logic out and
packed it along its edges. The band guides placement only, and the clock
tree stage lifts it, so that clock buffers and repair can use the whole
spine. The page buffers follow from where the pages arrive and where the
streamer feeds the crossbar: stacked on the band's north edge, with 13.05 um
of rows north of them for the NoC and AXI logic.

The stacked banks now stand 0.114 um apart. Nothing else crosses between
them, and the merged GDS passes DRC, because the bank's own shapes stay
1.08 um inside its edge. Their abstracts obstruct M1 to M6 up to the edge,
so they must keep the 0.072 um spacing of M4 to M6 (0.018 um left 18
spacing markers in a trial route), and the pins' snap to the 48 nm M4
tracks turns that into 0.114 um. The spine's rows are filled to 50%, which
gives 105.84 um. The outline meets 88,000 um² only from 49.4%, so 50% is
the least share that meets it, and the congestion map of that placement at
the tree decides whether it can stand: the spine is used 53.7% on average
and 81.1% at the 90th percentile, against 47.2% and 77.8% before, with
fewer gcells at their capacity than before (0.17% against 0.22%), none over
it in the router's final global route, and no marker after detailed
routing (table below, run tile-outline-1). The die is 313.524 x 280.26 um, 87,868 um², 6.9% less,
and both end pairs now reach the crossbar over about 160 um. The crossbar's
band split the offset walk's registers north and south of it, and one net
of that gated clock tree reached 64.8 ps of slew at SS, so the tree
builder's slew target went from 30 to 25 ps (run tile-outline-1).

=============================== ===================== =====================
figure                          release-1.2           tile-outline-1
=============================== ===================== =====================
spine rows used, placed / tree  48.7% / 50.9%         55.4% / 58.1%
spine use at the tree: mean,    47.2%, 77.8%, 9.0%,   53.7%, 81.1%, 12.8%,
p90, above 80%, at 100%         0.22%                 0.17%
crossbar centroid from centre   67.5 um south         7.9 um south
=============================== ===================== =====================

Clock plan
----------

* One ``clk`` tree: a trunk down the spine with a tap at each pair. Each
  bank's ``clk`` pin is at the middle of its spine-facing edge.
* The bank's inner latency comes from its timing view, and the top's taps are
  balanced against it, so the registers on both sides of a crossing see
  about 30 ps of skew at most. The port budgets carry that allowance.
  ``make crossing-skew`` measures it in the flat setup across both levels,
  at both registers' late clock arrivals: in release 1.3 the top's
  registers see the clock from 3.1 ps earlier to 31.7 ps later than the
  bank's port registers at SS, so four banks pass the allowance by at most
  1.7 ps, and 24.1 ps at most at TT (run release-1.3). Every crossing keeps
  at least 77 ps of setup slack at SS, and flat timing closes hold.
* A small ``axi_clk`` tree at the north end, where the AXI4-Lite ports enter.
* Clock gates are the ``ICGx*`` wrappers, with the test enable on
  ``scan_en``.
* Full scan: four chains a bank and four in the top (one on ``axi_clk``), 36
  chains to the top ports. Each chain stays in one clock domain.

Bank port budgets
-----------------

Every bank port is registered inside the bank, so each crossing is one
register-to-register path over the spine. We size it for the end pairs.

Wire of 165 um on M7 (the platform's extraction figures, r = 12.5 ohm/um and
c = 0.147 fF/um):

* R = 165 x 12.5 = 2.07 kohm and C = 165 x 0.147 = 24.3 fF.
* A ``BUFx12f`` at the slow corner (SS, 0.63 V, 100 C) has about 24 ps of
  intrinsic delay, 0.57 kohm of drive (its delay rises 0.57 ps a fF) and
  2.2 fF of input.
* The best repeater spacing is sqrt(2 x 24 ps / (r c)) = sqrt(48 /
  1.84e-3) = 160 um, so 165 um is one stage.
* Stage delay: 24 + 0.57 x (24.3 + 2.2) + 0.38 x 2.07 x 24.3 + 0.69 x 2.07
  x 2.2 = 24 + 15 + 19 + 3 = 61 ps.

With the kit's timing tables and a distributed RC, static timing gives 62 ps
for that stage (estimate). The whole path is a ``DFFHQNx1`` clock-to-output of
81 ps, the stage of 62 ps and a setup of 36 ps, 179 ps of the 915 ps left
after uncertainty. For the worst case we take a 20% longer route (200 um) and
twice the capacitance for coupling. One driver then leaves 218 ps of slew at
the far end, so the end pairs get one repeater at mid-span for slew. The path
becomes 213 ps to the port plus 35 ps of setup. No spine register is needed.
At the fast corner the same path takes 76 ps against a 2 ps hold.

We split each crossing 30% outside the bank, 70% inside:

=========================== ======== =========== ====== ================================================
ports                       delay    max         min    derivation
=========================== ======== =========== ====== ================================================
inputs: ``prb_*``,          input    283 ps      40 ps  The top's share is 213 ps to the port and 30 ps
``clm_in_valid``/``data``,                              of skew, 243 ps at worst. The fastest path at
                                                        the fast corner takes 54 ps.
``clm_out_ready``,
``rcd_credit``,
``wrk_credit``, ``ctl_*``
outputs: ``prb_credit``,    output   283 ps      0 ps   The wire and repeater after the bank's driver
``clm_in_ready``,                                       take 89 ps, setup 35 ps and skew 30 ps, 154 ps
                                                        in all.
``clm_out_valid``/``data``,
``rcd_*``, ``wrk_*``,
``sts_*``
=========================== ======== =========== ====== ================================================

Inside the bank this leaves 632 ps from an input port to its register and
from an output register to its port. The bank's constraints drive every
input from a ``BUFx4`` and load every output with 32 fF (100 um of M7 at
twice the capacitance, plus the repeater's input). The SRAM cells take twice
the derate, 10%, because their views are typical only. In ``shift`` the scan
ports get 30% of 10 ns. The sign-off configuration holds the same budgets,
driver and load, and the bank meets them (run bank-signoff-1).

Round trip
----------

A CHECK sent to the farthest bank must come back as a claim within 12 cycles
without contention, registered ports and the SRAM read included.

===== ========================================= ==========================================
cycle stage                                     note
===== ========================================= ==========================================
1     crossbar picks, registered with the
      window
2     crossbar queue write
3     crossbar output register at the spine
      center
\-    spine register toward an end pair         not planned: the crossing takes 213 ps
4     bank input port register                  the input queue is bypassed when empty
5     SRAM issue                                address sampled at the end of the cycle
6     registered read data                      218 ps access in the typical view (estimate)
7     decide                                    table and victim compare, forwarding
8     bank output port register
\-    spine register back                       not planned
9     claim captured at the top
===== ========================================= ==========================================

That is 9 cycles and 3 of margin. ``make roundtrip`` measures it with a
monitor on the crossbar input and the top's claim register, for each bank.
It gave 8 cycles for every bank first (commit 832fb9a) and 9 after the
crossbar's picks were registered for timing (commit 86cd85b).

The SRAM access of 218 ps and setup of 50 ps come from typical-only Liberty
views. The read stage's slack of about 660 ps (943 - 28 - 218 - 36) is
therefore an estimate, and the slow corner will take part of it.

The decide stage holds PENDING_DEPTH + 2 compares of the 8-bit word address
(the table and two victims). We take the vertex's bit out of every
entry in parallel with the compares, so the stage needs an AND-OR over
PENDING_DEPTH + 3 single bits after them rather than a 64-bit OR. We expect
about 12 logic levels at 8 entries. At 16 entries the routed bank closes with
+105.1 ps of setup slack at SS (run bank-signoff-1). Paths through the SRAMs
rest on their typical views, so that slack is an estimate.

Throughput
----------

Peak is eight probes a cycle and the specification asks for at least 5.5 a
cycle sustained on the testbench's random-graph workload. The figure is one
of the direction-optimizing search, which is the tile's function: every
workload run keeps DIR_CTRL automatic, ALPHA 14 and BETA 24, and counts whole
searches, the probes of all levels over every cycle from each level's start
to its end.

Why the rated search is shard-local
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first workload had a 10% remote share. Its direction-optimizing search
issued 655,066 probes and moved 233,016 remote messages each way. The remote
ports move one 64-bit message a cycle each way, as the specification fixes
them, so that search cannot end in fewer than 233,016 cycles: at most 2.81
probes a cycle on its probe count. With bottom-up early exit the search
issues about five probes a vertex, so any remote share above about 6% makes
the figure one of those two ports and not of the tile.

The rated run (``test=workload``) therefore searches a uniform random graph
of mean degree 16 whose edges all lie inside the tile's shard, from a root
in the tile. The rate of at least 5.5 probes a cycle holds for every draw
of this workload. The 10% search stays as a second run
(``test=workload_remote``) with figures of its own. The limits' caps of
130,000 and 285,000 cycles are figures of one draw each, seed 1, and apply
to the seed-1 draws of the two runs, which the sign-off goals read.
130,000 cycles hold 715,000 probes at 5.5, a little under the seed-1
search's 732,911, so the cap holds that graph to at least 5.64 probes a
cycle. 285,000 holds the 10% search so that the remote ports, the feeder's
lane packing and the remote stream cannot fall back unseen. Other draws of the
shard-local workload issue 559,868 to 1,083,088 probes (seeds 1 to 48), so
a draw with more than 715,000 probes takes more than 130,000 cycles even at
5.5. Section Testbench workload gives both graphs as the testbench builds
them, and the draws on which the rate is judged.

Resources
~~~~~~~~~

* The response channel gives one 256-bit beat a cycle: a head beat, eight
  offsets or eight edges.
* The crossbar takes up to two slots a cycle into each bank's queue of
  eight. A bank does one read-modify-write a cycle, so a level of uniform
  random targets runs at most eight probes a cycle, less the cycles in
  which one bank's queue is full and holds a beat back.
* Records leave at four a beat, remote messages at one a cycle each way.

A bottom-up level reads one head beat for every unvisited vertex, and sends
all eight of its CHECKs in the cycle the beat arrives, because a claim
returns only after the round trip of about ten cycles. Only the CHECKs up to
the first hit decide anything, yet sending them together is what makes the
head array fast, and the crossbar then binds the level. Only vertices still
unclaimed after their head fetch their offsets and their other
in-neighbors. A top-down level reads, for each frontier vertex, its head
beat, its offsets and the beats of its edges past the first eight, so it
binds on the response channel at about four beats for 17 probes.

The shard-local search as first built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shard-local search on the design of commit c80497a ran at 3.63 probes a
cycle over 199,722 cycles (seed 1; counters of response beats by memory
array and of the crossbar's acceptance bound into a copy of the testbench):

======= ===== ========== ========= ========= ======== ========= ========================================
level   dir   frontier   probes    beats     remote   cycles    bound
                                             offset
======= ===== ========== ========= ========= ======== ========= ========================================
0       TD    1          15        5         1        486       start: the banks' bitmap scan
1       TD    15         257       86        20       546       start
2       TD    241        4,138     1,255     268      1,876     response channel
3       TD    3,831      65,163    19,230    3,879    22,556    response channel (85% busy)
4       BU    47,437     652,274   103,858   17,552   110,656   response channel (94% busy)
5       BU    79,323     1,696     19,080    18,856   61,826    remote offset walk (0.31 beat a cycle)
6       TD    224        2,268     934       250      1,776     response channel
all                      725,811   144,448   40,826   199,722   3.63 probes a cycle
======= ===== ========== ========= ========= ======== ========= ========================================

The graph has no remote edge, yet 40,826 of the 144,448 response beats read
the remote offset array, whose entries are all zero: every frontier vertex
asks for its remote offsets, since only they tell whether it has remote
neighbors. In bottom-up level 5, which finds the last 224 vertices, the
frontier is 61% of the shard, and the remote extractor, which the group scan
waits on, held the level for 61,826 cycles while the walk read 18,856 offset
beats at 0.31 a cycle, bounded by the offset buffer's twelve beats against
the memory's latency.

The remote edge total
~~~~~~~~~~~~~~~~~~~~~

Software already writes the shard's local edge total for the direction
rule. It now also writes REMOTE_EDGES, the number of entries of the remote
edge array (Mohaka-BFS tile interface, section Registers). START samples
it, and while it is zero the level lists no remote work: the remote
extractor lists no window, the group scan waits on the local list alone,
and neither remote array is read. The cost is one 32-bit register and its
compare. A nonzero value changes nothing, so the 10% search runs as before.

Shard-local search with the change (commit dea3bb6, seed 1):

======= ===== ========= ========= ========= ==============================================
level   dir   probes    beats     cycles    bound
======= ===== ========= ========= ========= ==============================================
0       TD    15        4         486       start: the banks' bitmap scan
1       TD    257       66        546       start
2       TD    4,138     987       1,356     response channel
3       TD    65,163    15,351    15,826    response channel (97% busy)
4       BU    657,221   88,245    100,016   crossbar: the feeder's beat held in 11,172
                                            cycles, 7.7 slots a beat taken
5       BU    1,696     224       2,716     start and drain
6       TD    2,268     684       1,156     response channel
all           730,758   105,561   122,102   5.98 probes a cycle
======= ===== ========= ========= ========= ==============================================

Seeds 2, 3 and 4 give 5.89, 5.82 and 5.98 probes a cycle over 129,242,
106,272 and 114,932 cycles. The crossbar binds the main bottom-up level, as
the review's model of this search expects, and the rate rests on its
acceptance of head beats: the margin over 5.5 is about half a probe.

Every level lasts at least the banks' bitmap scan, about 480 cycles; levels
0, 1 and 5, which are little else, take 3,748 of the 122,102 cycles (3.1%).
Bottom-up level 4's offsets and tails are 8,698 of its 88,245 beats, and the
response channel stood idle in 12% of its cycles only because the crossbar
held the feeder. Reusing offset beats, filling idle channel cycles and a
shorter start would each gain under 2% of the limit's margin for a change
to the bank's scan or the offset walk, and none is taken.

Weakness: the gain needs a shard with no remote edge at all. A shard with
even one remote edge reads the remote offsets of every frontier vertex again,
about 16,400 beats for each dense level, and falls back towards the first
figure. A map of the vertices that have remote edges, read ahead of their
offsets, makes the cost follow the remote share. ECO 1 adds it (section
ECO 1: remote map).

CHECKs per unvisited vertex
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the 10% search the bottom-up levels issued 5.29 local CHECKs for every
unvisited vertex, where the head array gives E[min(D, 8)] = 7.96. The cause
is the remote VISITs: in bottom-up level 5 the peers' 132,490 VISITs claimed
22,490 of its 64,916 unvisited vertices (34.6%, the records whose parent
lies in another tile), most of them before their head beat arrived, and the
claim register masks the slots of a claimed vertex. 7.96 x (1 - 0.346) =
5.20, against the 5.31 measured. On the shard-local graph the figure is
8.26, above 7.96 because a vertex's head CHECKs go out before its claim is
back, and a tail read for a vertex whose head found no parent adds more.

The 10% search
~~~~~~~~~~~~~~

The 10% search runs 2.41 probes a cycle over 276,945 cycles (seed 1), the
same as before the change. Each long level is held by one port or channel:

======= ===== ========= ====== ======================================
level   dir   cycles    rate   busiest port
======= ===== ========= ====== ======================================
3       TD    1,646     2.86   remote in, 1,603 messages (97%)
4       TD    27,686    3.27   response channel, 26,636 beats (96%)
5       BU    133,016   3.59   remote in, 132,490 messages (99.6%)
6       BU    108,426   0.77   remote out, 107,062 messages (98.7%)
======= ===== ========= ====== ======================================

On its counts the remote ports bound the rate at 2.81 with perfectly
overlapping levels and about 2.43 with levels one after another, as the
tile runs them.

Testbench workload
~~~~~~~~~~~~~~~~~~

The testbench measures the sustained rate on two whole searches. Both write
DIR_CTRL automatic, ALPHA 14 and BETA 24 before CLEAR and read them back
after the last swap, because the rate is a figure of the direction-optimizing
search. The rate is the sum of PROBES over the levels divided by the sum of
the level cycles. The testbench counts a level's cycles from the cycle in
which START is taken to the STATUS read that shows level done, and LEVEL_CYCLES
must lie at most 200 cycles below that count.

The rated run, ``test=workload``, searches a graph whose edges all lie in the
tile's shard:

* one tile with VERTEX_COUNT 131,072, TILE_ID drawn from the seed and no peer
  tiles;
* 1,048,576 undirected edges (n x 16 / 2), each between two distinct shard
  vertices drawn uniformly and stored both ways, which gives 2,097,152 edge
  entries and a mean degree of 16.00. Repeated edges are kept as drawn (60 of
  them for seed 1), and the in registers point at the out arrays;
* the root drawn uniformly from the tile.

The second run, ``test=workload_remote``, keeps the 10% remote-share graph on
which the rate was first measured:

* the same tile, with exactly the same 2,097,152 local edge entries for the
  same seed;
* two peer tiles that the testbench plays, with the tile IDs TILE_ID + 7 and
  TILE_ID + 14 (modulo 64). Peer 0 has 131,072 edges among its first 16,384
  vertices and peer 1 has 1,048,576 edges among all of its 131,072;
* 233,016 remote edges (n x 16 x 10 / 90, rounded down), each from a tile
  vertex drawn uniformly. With probability 16/1000 it goes to one of peer 0's
  first 16,384 vertices, and a further edge then joins a peer 1 vertex to one
  of them. Otherwise it goes to a peer 1 vertex (for seed 1, 3,744 edges to
  peer 0 and 229,272 to peer 1). A tile vertex therefore has a mean degree of
  17.78, of which 10.0% is remote;
* the root drawn uniformly from peer 0's first 16,384 vertices, so the search
  enters the tile through the peers' VISITs. The peers send the VISITs of a
  level in random order, half of them between swap done and START and the
  rest after START.

In both runs the memory takes every page request at once and answers in
order, 24 cycles from request to first beat and then one beat a cycle. The
record port and ``rout_`` never stall, the peers offer ``rin_`` messages at up to one a cycle,
and the AXI4-Lite master adds no wait states.

We rate the tile on the shard-local graph because the remote ports move one
64-bit message a cycle each way, as the specification fixes them. The 10%
search issues 655,066 probes and moves 233,016 messages each way, so it cannot
end in fewer than 233,016 cycles. That bounds the direction-optimizing search
at 2.81 probes a cycle on its probe count, and its rate measures those two
ports and not the tile. It is kept as a run of its own with a cap on its
length, so that a slower remote port path, feeder lane packing or remote
stream is seen.

The rate is judged on the draws of seeds 1 to 48, a set that the draws run
(``make workload-draws-eco1``) fixes: it builds the bench once, runs the
rated search at each seed, and fails when any draw is under 5.5 or any run
fails or prints no figure. On the delivered tile 44 draws reach 5.5 and four
do not (run workload-draws-1):

===== ======= =========== ========= ============ ============= ==================================
seed  TILE_ID root degree probes    level cycles probes/cycle  level that holds it
===== ======= =========== ========= ============ ============= ==================================
6     24      7           1,083,088 211,398      5.12          bottom-up level 5, then level 6
37    10      8           1,021,662 196,010      5.21          bottom-up level 5, then level 6
32    0       8           988,906   186,973      5.29          bottom-up level 5, then level 6
9     5       28          559,868   104,095      5.37          top-down level 3, response channel
===== ======= =========== ========= ============ ============= ==================================

The mean over the 48 draws is 5.83 and the worst 5.12. A root of low degree
leaves 2,664 to 4,208 vertices unvisited after the main bottom-up level
(241 at seed 1). The next bottom-up level then runs at 0.88 to 1.03 probes a
cycle: nearly every window's head fetch is one beat, and the offset
fetcher's wait holds its CLAIM_BATCHES (4) batches in most cycles, about 12
cycles a batch. A root of high degree makes top-down level 3 large (4.26
probes a cycle, bound by the response channel) and leaves the bottom-up
level few probes. Thirteen of the 48 draws take more than 130,000 level
cycles, ten of them at 5.5 or more; every draw whose root has degree 12 or
less is among them.

The rated run prints ``FIGURE probes_per_cycle``, ``FIGURE search_cycles`` (the
sum of the level cycles, the rate's denominator) and ``FIGURE
checks_per_unvisited``. The second run prints the same figures with the
prefix ``remote_``, and also ``remote_messages_out``, ``remote_messages_in``
and ``remote_share``. No other run prints these names. Each run also prints
the cycles from CLEAR to the last swap done, the response beats, the probes,
and the local CHECKs for every unvisited vertex of its bottom-up levels.

For each level the testbench prints the transfers a cycle at the response
channel, the page request channel, the record port and both remote ports, and
names the level's binding resource from them:

* a port that carries a transfer in at least 95% of the level's cycles binds
  the level (the busiest one if several do);
* otherwise a level of fewer than 2,000 cycles is bound by its start and
  drain, which take 486 cycles in a level with nothing to do;
* otherwise the level is held inside the tile, by the crossbar or the banks.

The threshold is high because a port that is idle in one cycle of ten can be
waiting on the tile. The response channel stalls while the crossbar holds a
beat of the probe feeder, and it can be busy in nearly 90% of a bottom-up
level that the crossbar binds. Every port that binds a level in these runs
carries a transfer in 95% or more of its cycles.

With seed 1 (TILE_ID 0) and the testbench of commit c530f33 the rated run
gives 3.63 probes a cycle over 200,762 level cycles, 145,098 response beats
and 728,335 probes, with 8.21 local CHECKs for every unvisited vertex. Seeds 2
to 4 give 3.59 to 3.65.

===== === ======= ============= ============== ===========================
level dir cycles  probes/cycle  beats/cycle    binding
===== === ======= ============= ============== ===========================
0     TD  486     0.03          0.01           start and drain
1     TD  586     0.44          0.13           start and drain
2     TD  1,916   2.15          0.67           start and drain
3     TD  22,646  2.85          0.85           response channel
4     BU  111,646 5.87          0.94           response channel
5     BU  61,616  0.03          0.31           inside the tile
6     TD  1,866   1.26          0.53           start and drain
===== === ======= ============= ============== ===========================

Level 4 runs at 5.87 with the response channel busy in 94% of its cycles, so
at the ports it is the channel and not the crossbar that holds the main
bottom-up level. Level 5 finds the last 241 vertices in 61,616 cycles while
every port is idle most of the time. Together the two levels keep the search
at 3.63 against 5.5, and at 200,762 cycles against 130,000.

The second run gives 2.40 probes a cycle over 272,828 level cycles (276,905
for the whole run), 203,805 response beats, 655,066 probes and 233,016
messages each way, with 5.29 local CHECKs for every unvisited vertex.

===== === ======= ============= ============== ====== ====== ==================
level dir cycles  probes/cycle  beats/cycle    out    in     binding
===== === ======= ============= ============== ====== ====== ==================
0     TD  486     0.00          0.00           0.00   0.00   start and drain
1     TD  486     0.01          0.00           0.00   0.01   start and drain
2     TD  586     0.33          0.06           0.04   0.16   start and drain
3     TD  1,646   2.86          0.73           0.27   0.97   remote input port
4     TD  27,686  3.27          0.96           0.34   0.55   response channel
5     BU  132,966 3.58          0.83           0.87   1.00   remote input port
6     BU  108,426 0.77          0.60           0.99   0.77   remote output port
7     TD  546     0.21          0.10           0.01   0.01   start and drain
===== === ======= ============= ============== ====== ====== ==================

Front-end buffers
-----------------

Each buffer of the top, from the banks' scan ports through the streamer and
the crossbar to the record and remote ports, holds what is in flight across
one latency, or evens out two rates. Its depth is
that latency times the rate at which entries arrive, rounded up, unless the
bank's credits fix it. A handshake whose ready or full flag is a register of
the buffer's own count needs two entries to pass one item a cycle, and
several buffers below are that case and no more.

Most latencies here are the request round trip. The testbench's memory gives
the first beat of a request 24 cycles after it takes the request. In the
workload run a request leaves the request queues 26 cycles before its first
beat is at the response port (the port queue and the memory's output
register add a cycle each), and the beat is in a page buffer or in the
offset buffer two cycles later. We call these 28 cycles the round trip. A
room or credit returned with a beat adds one cycle more.

We count flops from the RTL: the entries with their pointers, counts and
flags, and one clock gate for each entry that has its own. Pipeline
registers of a single stage (the crossbar's two-beat window, the port and
skid registers) are not buffers and are not listed. The page buffers are
SRAM macros and are listed for their split only.

======================= ================== ============== ============= ============= ============================================ =======
buffer                  unit               width x depth  flops (gates) flops (gates) covers                                       derived
                                                          before        after                                                      depth
======================= ================== ============== ============= ============= ============================================ =======
scanned words, 8 banks  work_queue         128 x 4        4,152 (32)    4,152 (32)    the bank's scan credit loop of 7 cycles      7, the
                                                                                                                                   bank
                                                                                                                                   fixes 4
offset beats            offset_fetch_beats 263 x 12       3,168 (12)    3,168 (12)    offset round trip, 0.34 beats a cycle        12
pending batches         offset_fetch       45 x 8         370 (8)       370 (8)       round trip of a batch's offsets              8
bottom-up wait          offset_fetch       49 x 4         208           208           head fetch, head stream and claim wait       4
walk tokens             offset_fetch_walk  88 x 2         181 (2)       181 (2)       full flag from the registered count          2
request queues, 3       page_req           38 x 2         243 (6)       243 (6)       full flag from the registered count          2
request port            page_req           38 x 2         81 (2)        81 (2)        room chosen from the registered count        2
response track          page_req           2 x 32, was 64 148 (64)      81 (32)       issue to last beat, 26 cycles                32
page buffer rings       edge_stream        256 x 96, 32   SRAM          SRAM          round trip and the crossbar's backlog        macros
local segments          edge_stream        45 x 16        734 (16)      734 (16)      segments of 28 beats in flight               16
claim table             edge_stream_claims 45 x 4         187           187           the bottom-up wait's batches                 4
slot beats              edge_stream        162 x 3        493 (3)       493 (3)       read granted a cycle before its data         3
remote segments         edge_stream        37 x 24        904 (24)      904 (24)      one message a cycle over the round trip      24
remote beats            edge_stream_remote 192 x 3        582           582           eight messages a beat, reads behind writes   3
remote VISITs           probe_feeder       45 x 8         370 (8)       370 (8)       one beat of eight lanes                      8
bank queues, 8          probe_xbar_queue   38 x 8         2,584 (64)    2,584 (64)    bank conflicts of a random probe stream      8
claim sources, 8        probe_xbar_claim   31 x 2         536 (16)      536 (16)      clm_out_ready from the registered count      2
bank records, 8         record_pack        53 x 4         1,760 (32)    1,760 (32)    the bank's record credit loop of 6 cycles    3, the
                                                                                                                                   bank
                                                                                                                                   fixes 4
remote in               remote_in          58 x 2         121 (2)       121 (2)       rin_ready from the next count                2
remote out              remote_out         62 x 2, was 16 1,006 (16)    129 (2)       message_ready from the next count            2
total                                                     17,828 (307)  16,884 (261)
======================= ================== ============== ============= ============= ============================================ =======

Two buffers were deeper than they need and are resized, the response track
from 64 to 32 requests and the remote-out queue from 16 to 2 messages. That
removes 944 flops and 46 clock gates, 5.3% of the buffers' flops. Every
other buffer is at its derived depth, and shortening it by one step cost
level cycles in the workload run. Four of those steps cost less than 1%
each (offset beats 10, pending batches 7, local segments 14 and remote
segments 20). Together they would remove 809 flops and 9 clock gates, but
the 10% search then took 1.84% more level cycles and the shard-local runs
0.27 to 0.43% more, so we keep all four.

Work queue
~~~~~~~~~~

The work queue keeps four scanned words of each bank. A word popped in cycle
t returns a credit that the bank sees at t + 2, and the word that it allows
is in the queue at t + 7. A dense level lists 16 windows of a group, one a
cycle, so one word a bank would do there. A sparse level can take a group a
cycle and would need 7. The bank sends four words after reset without a
credit, so the depth is fixed at four by the bank and is shallower than a
sparse level would use. The queue was full in 85% of the cycles of the
shard-local search (seed 1), the scan running ahead of the lists. The sparse
levels, which are short and spend much of their time in this scan, take
about 5% of that search.

Offset fetcher
~~~~~~~~~~~~~~

Offset beats. Room for an offset beat is reserved when its request issues
and comes back when the walk leaves the beat, 30 cycles later at least. In
the top-down level 4 of the 10% search the offsets of the local and remote
arrays took 8,938 of the 26,636 response beats, 0.34 beats a cycle, so 10
beats arrive over the round trip. The walk keeps a beat until it has stepped
through the beat's vertices, one a cycle, which holds up to two beats more.
We keep 12. All 12 beats were reserved in 3% of the cycles of the
shard-local search and in 21% of the 10% search. At 11 the 10% search took
0.37% more level cycles, at 10 0.97% more, and at 8 8.9% more, while the
shard-local runs took 0.6 to 1.7% more. At 16 no run gained more than
0.25%.

Pending batches. A batch waits from its offset request until the walk takes
it, the round trip and the walk of the batch ahead. In the top-down level 4
of the 10% search the two lists issued 6,474 offset requests in 27,686
cycles, a little more than one a batch, so about 5.5 batches wait over the
round trip and one or two more behind the walk of a dense batch. We keep 8.
At 7 the 10% search took 0.32% more level cycles and at 6 1.00% more. At 12
the shard-local runs took up to 0.15% more and the 10% search 0.2% fewer.

Bottom-up wait and claim table. Both hold CLAIM_BATCHES bottom-up batches.
A batch enters the wait when its head segment is pushed. Its head requests
take about 2 cycles to issue, its first head beat is in the page buffer after
the round trip, its head beats stream for about 24 cycles (79,547 heads of
4,096 windows in the 100,016 cycles of the main bottom-up level, seed 1), and
the claim check follows CLAIM_WAIT (12) cycles after its last head beat.
That is 68 cycles for a batch every 24.4 cycles, 2.8 batches, and the next
batch must have its head requests out before the stream reaches it, so 4.
At 3 the shard-local runs took 1.9 to 9.6% more level cycles and seed 3 fell
to 5.29 probes a cycle. At 5 they took 0.1 to 0.7% fewer.

Walk tokens. The tail and range engines see a full flag taken from the
registered count, so that their decisions stay out of the walk, and two
entries keep one token a cycle. With one entry the 10% search took 7.9% more
level cycles.

Page requests
~~~~~~~~~~~~~

Request queues and port. Each of the three class queues tells its producer
full from its registered count, and the port queue is chosen by the room
that it had at the clock edge, so each needs two entries for one request a
cycle. A sparse top-down level issues 0.65 requests a cycle (10,308 in the
15,826 cycles of level 3, seed 1). With one entry in the class queues the
shard-local runs took 1.9 to 4.5% more level cycles, and with one in the port
queue 4.3 to 8.0% more.

Response track. The track keeps the class of every request from issue until
its last beat is at the port. The channel gives one beat a cycle and a
request's first beat comes 26 cycles after issue at least, so single-beat
requests fill the channel with 27 in flight. More requests only wait in the
memory behind a busy channel. We take 32. The track held at most 29 requests
in the shard-local search and 49 in the 10% search, where requests queued at
a saturated channel. At 32 the shard-local runs are unchanged and the 10%
search took 20 fewer level cycles. At 24 the shard-local runs took up to
0.03% more.

Streamer
~~~~~~~~

Page buffer rings. The two 64 x 256 macros hold a local ring of 96 beats and
a remote ring of 32. Room in a ring is reserved at issue and returned when
the beat is read, so the local ring covers the 28 beats of the round trip
and the beats waiting for the crossbar. It was reserved up to 90 beats in
the shard-local search. The remote ring takes requests of up to 16 beats,
half the ring, so that two overlap. Neither is flops, and neither was
changed.

Local segments. A local segment is the stream work of one request, a head
segment for each batch and a tail segment for each vertex of more than eight
neighbors. It waits from its request until the stream reaches it. In a
sparse top-down level a vertex costs about 4 response beats and 2 segments
(15,351 beats for 3,831 vertices in level 3 of seed 1), so the 28 beats of
the round trip hold 14 segments. We keep 16. At 14 the shard-local runs took 0.3
to 0.4% more level cycles, at 12 they took 1.0 to 1.8% more, and 24 gained
at most 0.13%.

Slot beats. A page-buffer read is granted a cycle before its data, and the
grant looks at the registered count and the read in flight rather than at
es_ready. One beat a cycle therefore needs room for the beat leaving, the
beat landing and the beat read, 3. At 2 the shard-local runs took 36 to 40%
more level cycles.

Remote segments. The remote stream sends one VISIT a cycle, and a segment
(one vertex's remote range or part of it) holds 1.78 messages at the 10%
share, so the round trip holds 16 segments. The range engine pushes a
segment as it joins the request it is building, and the request leaves only
when it stops growing. Requests averaged 1.4 beats in the bottom-up levels
of the 10% search, about 6 segments more. We keep 24. At 20 the 10% search
took 0.42% more level cycles, at 16 3.6% more and at 12 18% more. 32 gained
nothing.

Remote beats. One beat holds eight messages, eight cycles of the remote
stream. A beat read can wait behind page-buffer writes and local reads, and
a segment that ends keeps its beat in front until the next segment shows
whether it shares it. The queue holds the beat in use and two read ahead.
With two beats the 10% search took 8.9% more level cycles.

Feeder and crossbar
~~~~~~~~~~~~~~~~~~~

Remote VISITs. The feeder's queue is one beat, because a beat of remote
VISITs alone takes the whole queue and its lane logic ranks the entries by
lane. It held eight VISITs in the 10% search.

Bank queues. Each queue takes up to two probes a cycle from the window and
issues one to its bank, and it evens out the bursts that a random probe
stream sends to one bank. The plan's cycle model gives 6.8 probes a cycle
with 8 entries. The depth must be a power of two, because the two writes of
a cycle land in entries of opposite parity and the pointers wrap by
overflow. At 4 the shard-local runs fell to 5.22 to 5.32 probes a cycle,
below the specification's 5.5. At 16 they rose to 6.09 to 6.35 and took 1.8
to 4.1% fewer level cycles, for 2,432 more flops and 64 more clock gates.
Every limit holds at 8, so we keep 8. The closest figure is seed 2, at
129,242 level cycles against the cap of 130,000, and 16 entries would give
it 124,012.

Claim sources. clm_out_ready is a register of the next count, so two entries
take a claim every cycle.

Records and remote ports
~~~~~~~~~~~~~~~~~~~~~~~~

Bank records. A record popped from the queue returns a credit, and the
record that it allows is at the head of the queue about six cycles later. A
pair of banks places one record a cycle, so a bank that shares it needs 3
entries, and the bank's four credits fix 4. The queues held at most 4
records.

Remote in. rin_ready is a register of the queue's next count, so two entries
take a message every cycle, as the interface note states.

Remote out. message_ready is a register of the queue's next count, so two
entries pass one message a cycle. The remote stream makes at most one
message a cycle and the port takes one, so the queue fills only while
rout_ready is low, and the remote stream then waits with its beats in the
ring. The queue never held more than one message in the 10% search, and at
2 no run changed.

Measurements
~~~~~~~~~~~~

Every figure above is from the testbench's workload run at a 0.943 ns clock:
the shard-local search with its root in the tile at seeds 1 to 4, and the
search with a 10% remote share at seed 1. Level cycles are the cycles from
each level's start to its end, summed over the search. Each depth was
changed alone and the runs repeated, and the four steps of under 1% once
together. A resize is kept only where every figure stays within 1% of the
figure before it. Occupancies were counted in simulation of the seed-1 runs.
The 10% search was also run at seeds 2 to 4.

========================== ============================== ==============================
run                        before (probes a cycle,        after
                           level cycles)
========================== ============================== ==============================
shard-local, seed 1        5.98, 122,102                  5.98, 122,102
shard-local, seed 2        5.89, 129,242                  5.89, 129,242
shard-local, seed 3        5.82, 106,272                  5.82, 106,272
shard-local, seed 4        5.98, 114,932                  5.98, 114,932
10% remote share, seed 1   2.41, 272,888                  2.41, 272,868
10% remote share, seed 2   3.03, 395,008                  3.03, 394,638
10% remote share, seed 3   2.24, 289,678                  2.24, 289,728
10% remote share, seed 4   2.36, 282,828                  2.36, 282,818
========================== ============================== ==============================

The smoke, directed, random, remote, drain and corner tests pass with both
resizes, the last four at seeds 1 to 6, where the testbench drops rout_ready
and the other handshakes at random.

Resets
------

The exact statement is in the Mohaka-BFS tile interface, section Resets. In
outline:

* ``rst_n`` alone resets the whole ``clk`` domain, banks included. The bitmaps
  are undefined afterwards and a CLEAR follows. ``axi_rst_n`` alone resets only
  the AXI4-Lite slave.
* No port accepts a transfer while the logic behind it is in reset, and every
  output valid is 0 then. The first cycle after a reset may carry a transfer.
* Software drains the tile before it asserts ``rst_n`` alone, and resets only
  when the sums of REMOTE_SENT and REMOTE_RECEIVED over all tiles agree, so no
  message of an aborted search reaches the next one. During a drain every
  remote message is accepted, counted and discarded.
* The router's tile-side ports reset with ``rst_n``.
* Ready and valid outputs drop from the first clock edge at which the reset
  is low, never combinationally from a reset port. Placed timing had
  ``rst_n`` to the AXI outputs at -403 ps with no logic in the path, because
  a ``clk`` launch meets half of ``axi_clk`` outside at each end (commit
  a5cbdce).

Direction rule
--------------

At each swap the tile estimates the frontier edges as f = n x d, with n the
vertices found in the level and d the shard's mean local degree, and the
unvisited edges as U = E - S - f, with S the degree sums of the frontiers
already expanded (exact where they ran top-down, estimated otherwise).
It switches top-down to bottom-up when f x ALPHA > U and back when n x BETA <
N. The reset values are ALPHA 14 and BETA 24, and DIR_CTRL can force either
direction. The fixed-point detail is in the Mohaka-BFS tile interface,
section Levels and directions. On the workload above the rule runs levels 0
to 3 top-down, 4 and 5 bottom-up and 6 top-down again.

Power
-----

* Bank grid: M1 and M2 rails, M5 and M6 straps, pins on M6. The core's M5
  straps cross the SRAMs' M4 supply rails. Over the SRAMs they stand at a
  1.8 um pitch, because at the core's 5.4 um the macros' current came in over
  too few vias and the drop was 1.13% on VDD at R. The bank takes 1% of the 3%
  static drop and measures 0.50% (run bank-signoff-1, estimate). Its power on
  the workload's activity is 48.0 mW (estimate).
* Top grid: in the spine, M1 and M2 rails and M5 and M6 straps as in the
  bank, and M7 straps (0.544 um at a 10 um pitch) over the spine and the
  banks, which land on the banks' M6 pins. An M8 and M9 mesh covers the
  whole tile with straps 1.96 um wide at a 6 um pitch for each net. The
  layers allow straps 2 um wide at most and want 1 um of space beside any
  strap longer than 1 um, so about two thirds of each layer is the most that
  the mesh can hold, some 1.2 ohm a square for each net. At a 20 um pitch it
  had about 5 ohm a square, and the drop was 9.4% on VDD and 10.6% on VSS
  (run tile-signoff-3). The top takes 2%, fed from bumps.
* Bank feed: the drop analysis draws a bank's current at the middle of each
  of its M6 pin straps, on the bank's centre line. Over each bank a VDD and a
  VSS strap on M7 stand 0.31 um either side of that line, and another pair
  0.92 um out, so that the current crosses little M6 (1.3 ohm a micron).
* Bumps: the banks draw 384 of the tile's 428 mW, all of it at their centre
  lines (x = 52.461 and 261.063 um on the 105.84 um spine) in the analysis,
  so the bump map follows them. The bumps stand in a checkerboard of VDD and
  VSS whose columns are 29.8 um apart (a seventh of the distance between
  the two lines, so that a column falls on each, the eighth 2 nm off by the
  rounding) and whose rows are 23.168 um apart (a third of the pair pitch),
  from (22.661, 12.706) um, which centres the rows on the die. That gives
  120 bumps, 60 a net, with 732 um2 of die a bump and a smallest bump pitch
  of 23.17 um. A bump's 16 um pad lands on the M9 straps of its own net
  under it, and the drop analysis feeds each bump at three points 6 um apart
  on each of them, 432 points for VDD and 396 for VSS. The drop is 1.28% on
  VDD and 1.37% on VSS on the outline of release 1.3 (run tile-outline-1).
  Release 1.2's map on its larger die (30.826 x 24.752 um) gave 1.30% and
  1.51%; on a 40 um checkerboard centred on the die the drop was 2.9% on
  VDD and 2.8% on VSS (run tile-signoff-5), worst at the ends of the bank
  lines by the die's edges, which lay up to 30 um from a bump of their net.
* SRAM power for the drop analysis comes from abstract models, so every drop
  figure is an estimate: 2.5 mW a 128x64, 3 mW a 256x64, 1.5 mW a 64x64 and
  5 mW a 64x256.

Targets
-------

The corner is SS at 0.63 V and 100 C with 5% OCV, and hold is checked at FF as
well.

=========================================== ================== ======================
target                                      limit              checked by
=========================================== ================== ======================
setup and hold, both modes, both levels     closed             sign-off
flat timing with extracted parasitics       closed             own script
partition utilization                       56%, 1.5:1         own floorplan check
channels between partitions                 at most 10 um      own floorplan check
SLVT share                                  at most 35%        own script
static IR drop                              at most 3% a rail  sign-off
farthest-bank round trip                    at most 12 cycles  simulation monitor
sustained rate (shard-local search)         at least 5.5       ``test=workload``, seeds 1 to 48
shard-local search, seed 1, level cycles    at most 130,000    ``test=workload``
10% remote-share search, seed 1, cycles     at most 285,000    ``test=workload_remote``
=========================================== ================== ======================

Hand-off
--------

We deliver the partition and top GDS, the partition abstract with its port
budgets, and a floorplan note with the channel widths and the measured
farthest-bank latency. The package must give the tile the bump map of
section Power, on which its drop figure rests. The work is done when both levels sign off and flat
timing closes on the assembled tile.

Protocol models
---------------

The block's main job is ordering: VISITs, claims and remote messages meet on
one vertex, and the bank reads its visited bits and writes them back two
cycles later. We model-checked both in Murphi while the other units went
ahead.
``make model`` runs the two models outside CI (``make model-faults`` reruns
them with one rule broken at a time), and each stays under five minutes.

Messages model
~~~~~~~~~~~~~~

Two tiles of one bank each and six vertices, r, a and e in tile 0 and b, c
and d in tile 1, with the edges r -> a, b -> d and c -> d (local) and r -> b,
r -> c, a -> d and d -> e (remote). This is
the smallest graph in which a local VISIT, a remote VISIT and two claims meet
on one vertex (d), a level is found only through remote messages, and a
message arrives after its tile has reported level done. The model carries the
probes (VISIT, CHECK), claims, crossbar and record credits, records in beats
of two slots, remote VISITs with their depth, SWAP, DRAIN, level done and
software's quiescence check, including one abort, a reset and a second search.
Each tile picks its direction freely at every START, which covers every result
of the density estimator. A message that a state does not expect is an error
(a CHECK or claim in a top-down level, a probe into a full buffer, a record
into a full packer, a message of a finished level or of an aborted search).

It checks:

* ownership: at most one record of each vertex, and one of every vertex when
  the search ends;
* data: each record's depth is the vertex's BFS depth, and its parent is an
  in-neighbor one level up (the root has itself);
* order: after the swap that ends level L the frontier is exactly the
  vertices of depth L + 1 and every record up to that depth is written;
* deadlock: no state without a move. Software reads the counters again only
  after one of them has moved, so a wait that can never end shows as a
  deadlock, and the finished state has its own idle rule.

Bank pipeline model
~~~~~~~~~~~~~~~~~~~

One bank cycle by cycle: issue (V address sampled at the end of the cycle),
read and decide, a pending table of depth 2, the victims, V as an SRAM whose
read and write at one edge give the old word, R of four records with a
credited record port, and SWAP with its table flush. Every cycle the
environment may issue a VISIT or claim to any of four vertices in three words
(one word with two vertices), so every order that the input buffer and the
claim priority can give is covered. The only stall is the planned one: a
VISIT or claim issues only with a record slot reserved. The model
checks that the first VISIT of a vertex to reach decide records it and every
later one is dropped, which fixes both ownership and the parent. It also checks
that V holds only decided bits, that V is complete after a swap, that every
reservation is accounted for, and, as a liveness property, that the bank can
always drain.

Results
~~~~~~~

============== ========== =========== ===================== ====================================
model          states     rules fired time (4 threads)      result
============== ========== =========== ===================== ====================================
messages       5,457,326  29,704,588  83 to 91 s            no error, all 10 cover points hit
bank pipeline  302,089    1,931,292   15 s                  no error, drain proved, 5 covers hit
============== ========== =========== ===================== ====================================

Each broken rule fails, as ``make model-faults`` shows:

========================================================= ===============================================
rule broken                                               reported
========================================================= ===============================================
messages 1: no record valid bit                           two records of one vertex
messages 2: partial beat left at level done and swap      records of the level not all written at swap
messages 3: reset before the remote sums agree            a message of an aborted search reached the next
messages 4: swap without waiting for accepted messages    frontier after the swap is not the next level
messages 5: bottom-up over out-edges                      frontier after the swap is not the next level
messages 6: FOUND cleared by SWAP and read before it      search ended without every vertex's record
messages 7: remote counters cleared by START              deadlock
messages 8: remote_in takes any depth at any time         search ended without every vertex's record
messages 9: the swap after SEED adds one to LEVEL         record with a wrong depth
pipeline 1: no victim register                            second record of one vertex
pipeline 2: one victim register                           second record of one vertex
pipeline 3: idle write-back while decide merges           second record, or V incomplete after a swap
pipeline 4: swap clears the table without writing back    second record of one vertex
pipeline 5: write-back of the whole word, no mask         V incomplete after a swap
pipeline 6: victims held one cycle                        second record of one vertex
========================================================= ===============================================

What the models found and what we decided
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An abort between the STARTs of one level never ends. START had cleared one
  tile's remote counters but not the other's, so the sums could not agree
  after the drain. REMOTE_SENT and REMOTE_RECEIVED now count from CLEAR.
* Software read FOUND before SWAP, while a remote VISIT accepted after level
  done was still undecided, and ended the search early. FOUND now counts
  from START and SWAP keeps it. SWAP already waits for every accepted message,
  so software reads FOUND after swap done to decide whether the search goes on.
* One victim register is not enough. A full table can evict in two consecutive
  cycles, and both victims are needed at once in the second cycle after the
  first write. The bank keeps two victim entries, each for exactly two decide
  cycles.
* An idle write-back happens only in a cycle whose decide stage holds no VISIT
  or claim. Otherwise the bit merged into the entry being written is lost. A
  write-back on a full table happens only when decide misses every entry, so
  it never meets a merge.
* Write-backs are masked by the entry's bits, so V needs no read before a
  write.
* SWAP adds one to LEVEL only if a START ran since the previous SWAP, SEED or
  CLEAR. After CLEAR, SEED and SWAP the root's level is then 0 and the first
  START gives depth 1.
* The flush before level done is needed only because level done must mean
  that the records are out. SWAP waits for the records in any case, and the
  model passes with the flush left out of level done alone.
* Software reads level done of every tile before any counter. Remote messages
  come only from the remote stream, so once every tile is done the sent counts
  are final, and equal sums mean every message has been accepted.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The messages model has one bank a tile, takes a bank's decision in one step
  (the pipeline model covers the steps), and has no pending table, page
  requests or responses, AXI port or clock crossing.
* Its network is an unordered set of messages. It shows no head-of-line
  blocking, which cannot arise: a message of depth L + 2 exists only after
  every tile has swapped at level L, and by then no message of depth L + 1 is
  in flight.
* Beats hold two records, the record port and ``rout_`` queue one entry, and
  the 16-bit depth limit is not reached.
* The pipeline model leaves out the CHECK lane and F, which are read-only
  during a level, N, which is written by mask and never read in a level, the
  scanner's reads of V, CLEAR, and the parent values (the first decided VISIT
  must record, which fixes the parent).
* Both models run at the smallest sizes at which requests collide. The
  bank's PENDING_DEPTH (16, with 4 and 8 in the testbench's runs) and its
  64-bit words are left to the bank testbench.
* Neither model has the bank's separate VISIT and CHECK queues, which came
  later.

The design review names the test that covers each finding.

RTL freeze
----------

The RTL is frozen at commit c80497a (the offset walk's head-beat register,
2026-12-24), which every run from tile-route-3 on was built from. From
here an RTL change needs a reason from a report, a review finding or a
failing test, and its commit message names it. Testbench, constraint and
layout changes go on as before.

Changes after the freeze, each with its reason in its commit: the remote
edge total (commits dea3bb6, 1c1b73e and 77e0317, for the sustained-rate
goal that run tile-signoff-7 failed, the last for review row P2) and the
response track and remote message queue resized to the latency they cover
(commits 7b8afd2 and ef38695, for the plan's sizes). The bank's RTL is
unchanged since the freeze. ECO 1 changes no frozen file: its RTL is a patch
that make applies to a copy (section ECO 1: remote map).

Where the design stands
-----------------------

Both levels are routed to GDS and signed off by the sign-off command in its
release mode (run release-1.3, a clean clone of commit 8c6afac), and every
project check passes there, the clock slew judged at TT and SS. Release 1.3
takes the tile's outline to 87,868 um² (section Tile outline). Release 1.0
(commit c68b0a9) read the tile's clock slew as 62.8 ps at TT at one leaf
clock buffer's input against 60 ps; release 1.1 (commit fbe7a49) met it at
TT but read 60.4 ps (bank) and 69.5 ps (tile) at SS, which release 1.2
(commit 113080c) closed. Each figure below names its run record under
runs/. Figures marked as estimates rest on the SRAMs' typical-only views or
their stated power.

=================================== ================= ========================== ====================
figure                              target            measured                   run
=================================== ================= ========================== ====================
bank cells (PENDING_DEPTH 16)       10,000 (planned)  9,181 synthesized, 12,219  release-1.3
                                                      placed
bank core, die                      56%, 1.5:1        6,763.5 um2 core, 102.762  release-1.3
                                                      x 69.39 um (1.48), 60.5%
                                                      after repair
bank setup at SS, hold at FF        >= 0, >= 5 ps     +112.6 ps, +9.4 ps         release-1.3
bank static drop                    <= 1%             0.57% (estimate)           release-1.3
bank power on its workload          —                 48.1 mW (estimate)         release-1.3
bank SLVT share, clock slew at TT   <= 35%, <= 60 ps  1.3%, 49.6 ps (54.9 at SS) release-1.3
top cells                           65,000 (planned)  64,079 synthesized,        release-1.3
                                                      79,489 placed
all placed cells                    about 192,000     177,241 (8 x 12,219 +      release-1.3
                                                      79,489)
tile die, spine                     <= 88,000 um2     313.524 x 280.26 um,       release-1.3
                                                      87,868 um2, 105.84 um
plain channels                      <= 10 um          0.114 um                   release-1.3
top setup at SS, hold at FF         >= 0, >= 5 ps     +11.8 ps, +10.0 ps         release-1.3
flat timing, both levels            >= 0              setup +17.6 ps, hold       release-1.3
                                                      +8.6 ps
top static drop                     <= 2%             1.28% VDD, 1.37% VSS       release-1.3
                                                      (estimate)
tile power, shard-local workload    —                 428.0 mW (estimate)        release-1.3
top SLVT share                      <= 35%            3.3%                       release-1.3
top clock slew at TT, SS            <= 60 ps          45.6 ps, 54.9 ps           release-1.3
farthest-bank round trip            <= 12 cycles      9 cycles, every bank       release-1.3
sustained rate, shard-local         >= 5.5            5.96 probes a cycle        release-1.3
shard-local search                  <= 130,000        123,042 cycles             release-1.3
10% remote-share search             <= 285,000        272,868 cycles, 2.41       release-1.3
                                                      probes a cycle
bank mutants caught                 26 of 30, 14 of   29 of 30, 19 of 20         release-1.3
                                    20 control
tile mutants caught                 26 of 30, 14 of   26 of 30, 18 of 20         release-1.3
                                    20 control
=================================== ================= ========================== ====================

The top's cells are far above the specification's estimate and the bank's
far below it; the placed total is 8% under the specification's 192,000.
The paragraph on planned sizes near the start of this plan gives the
synthesized breakdown.

The tile's clock trees, at TT, reach the registers 236.1 to 366.1 ps after
the ``clk`` port (130.0 ps of skew, the banks' own trees included) and
311.2 to 367.7 ps after the ``axi_clk`` port (run release-1.3).

ECO 1: remote map
-----------------

Release 1.3 meets the rate only on a shard with no remote edge (section The
remote edge total). With one remote edge the remote stream reads the remote
offsets of every frontier vertex again, about 16,400 beats in each dense
level, and the search falls back towards 3.6 probes a cycle. ECO 1 adds a
remote map, one bit for each shard index that is 1 when the vertex has a
remote neighbor, so that the remote stream walks only the flagged vertices
of the frontier. The register REMOTE_MAP, the map's layout and the map
requests are specified in the Mohaka-BFS tile interface (sections Graph in
memory, Ports and Registers). The change is a functional ECO on release
1.3's routed tile. The frozen RTL, testbench and flow stay as they are, and
the RTL change is a patch in eco/ that make applies to a copy.

The change stays within the work queue, the page requests and the register
file:

* The work queue asks for map beats 2g and 2g + 1 once its banks have
  scanned group g, if the group holds a frontier vertex below VERTEX_COUNT.
  The beats land in a 512-bit map entry beside the group's scanned words.
* The remote list takes a group once its map entry is full, ANDs each
  window's frontier bits with its 32 map bits, and lists no window that this
  leaves empty. It runs up to four groups behind the local list.
* An entry of the work queue goes back to its bank only when both lists
  have passed its group.
* The page requests get a fourth request queue for map requests, chosen
  after offsets and before remote and local pages, and steer map beats to
  the work queue. A map request needs no room in the rings, because the
  group's map entry is its room.
* The register file gets REMOTE_MAP at 0x064.

The local list, the banks, the crossbar and the direction rule do not
change. With the map off, or with REMOTE_EDGES at zero, no map request is
made and both lists leave every group together, so the tile runs as release
1.3, cycle for cycle.

Map round trip
~~~~~~~~~~~~~~

Clock edges are counted from the one at which the last bank's word of
group g is in the work queue, with the testbench's memory (24 cycles from
taking a request to its first beat, then a beat a cycle):

====== ======================================================================
edge   stage done
====== ======================================================================
1      work queue: the group's frontier bits checked, map request pushed
2      page requests: map queue, choice (offsets first), port queue
3      ``page_req_valid``, request taken by the memory
4-27   the memory's latency, 24 cycles
28     the memory's output register, beat 2g in the response register
29     beat 2g in the map entry, beat 2g + 1 in the response register
30     beat 2g + 1 in the map entry, entry marked ready
====== ======================================================================

Without the map both lists can take the group in the cycle after edge 0.
With it the remote list can take the group in the cycle after edge 30, so
the map's round trip is 30 cycles. Beats queued at the response channel
ahead of the map's lengthen it, which happens only in levels whose own work
takes far longer than the map.

Groups in flight
~~~~~~~~~~~~~~~~

The map entries sit beside the work queue's four scanned words of each
bank, one entry for each, so the groups in flight are the bank's four
credits (section Work queue). An entry goes back to its bank only when both
lists have passed its group, and the word that its credit allows is in the
queue 7 cycles after the pop. Without the map an entry of a group with
little work turns in those 7 cycles, one group every 1.75 cycles, 448
cycles for the 256 groups, which with the start is the 486-cycle floor of
every level. With the map a requested group also holds its entry for the
30-cycle round trip, 37 cycles in all, and the four entries pass one
requested group every 37 / 4 = 9.25 cycles. A group with no frontier vertex
is marked ready the cycle after its scan and takes 8 cycles.

Four is what the frozen bank gives, and the levels below show that it is
enough. Two entries would pass a requested group every 18.5 cycles. The
design review's row E1 counted 13 for two, with a 26-cycle trip and no
credit loop.

The cost falls on the sparse levels. We modelled the entry loop in a few
lines of Python (four entries released in order, one pop a cycle, the
7-cycle credit loop and the 30-cycle map trip), with the requested groups
drawn at random for each level's frontier, 200 draws a level. The levels
are those of the shard-local search with one of its edges made remote, at
the sizes and cycles of the table for commit dea3bb6 in section The remote
edge total (seed 1):

===== === ======== ========= ============ ======== =================
level dir frontier requested scan cycles, level    level cycles,
                   groups    1.3 / map on cycles,  map on
                                          1.3      (estimate)
===== === ======== ========= ============ ======== =================
0     TD  1        1         451 / 544    486      579
1     TD  15       15        451 / 865    546      900 to 960
2     TD  241      156       451 / 2,111  1,356    2,146 to 3,016
3     TD  3,831    256       hidden       15,826   16,338
4     BU  47,437   256       hidden       100,016  100,016
5     BU  79,323   256       451 / 2,371  2,716    2,716 to 4,636
6     TD  224      149       451 / 2,082  1,156    2,117 to 2,787
all                                       122,102  124,812 to 128,332
===== === ======== ========= ============ ======== =================

The low estimate lets the level's other work overlap the slower scan, so a
level takes the longer of its release 1.3 cycles and the scan plus the 35
cycles of start and drain that level 0 shows. The high estimate adds the
scan's increase in full. Levels 3 and 4 spend 62 and 390 cycles on each
group, so their scan is hidden, and only their map beats count (section Map
beats on the response channel). Release 1.3 runs the shard-local search in
123,042 cycles, 940 more than the table, so we expect 125,750 to 129,270
cycles, 5.83 to 5.67 probes a cycle, against the limits of 130,000 and 5.5.
The high end leaves 730 cycles. Row E1 gave 3,328 cycles for the last
bottom-up level and 2,106 for a 256-vertex level with two entries. Counted
as above, two entries take 4,225 and 3,474 cycles and four take 2,371 and
2,131.

Storage and flops
~~~~~~~~~~~~~~~~~

Counted from the RTL of the patch:

============= ================================================ ===== ======
unit          what                                             flops clock
                                                                     gates
============= ================================================ ===== ======
work_queue    map entries, 4 x 512 bits in halves of 256       2,048 8
work_queue    remote list and request positions, fill order,   53    0
              ready flags, held-entry offsets and release, map
              on
page_req      map request queue (2 x 31 bits) and map steering 68    2
axi_regs_file REMOTE_MAP                                       24    0
total                                                          2,193 10
============= ================================================ ===== ======

At the scan flop's size (``SDFHx1``, 0.3645 um²) the flops take 799 um²,
before the window muxes. The synthesized patch of the second attempt
(below) adds 6,412 cells and 1,136 um² to the top (70,501 cells and
47,521 um² against 64,089 and 46,385, by synthesis's own count).

Map beats on the response channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A level reads at most 512 map beats, two for each group that holds a
frontier vertex. In the search above that is 2, 29, 312, 512, 512, 512 and
298 beats by level, 2,177 of its 105,561 response beats (2.1%). Only a level
that the channel binds pays for them, a cycle a beat. Level 3, with the
channel 97% busy, should take 512 cycles more (3.2%), and took 200 in run
eco1-bench-1 (section ECO 1 results). Level 4 takes them in the 12% of its
cycles in which the crossbar holds the channel idle. Map requests are issued
ahead of waiting pages, so the remote list does not wait on them longer than
it must. Offset requests still go first, because the tails of their batch
wait on them.

The 1% search
~~~~~~~~~~~~~

The 1% graph is the 10% graph with 21,183 remote edges (131,072 x 16 / 99),
0.162 a vertex, so 1 - e^-0.162 = 14.9% of the shard is flagged. The
testbench builds it from three random graphs: this tile, peer 0 (an eighth
of a shard, which holds the root) and peer 1 (a shard like this one, which
takes most of the remote edges).

Each level of the tile has these floors:

* Messages out leave at one a cycle in the level whose frontier holds their
  source, and messages in are taken at one a cycle.
* An offset beat is still read when one of the nine vertices that need it
  (its own eight and the one before) is a flagged frontier vertex, so a
  level whose frontier holds n of the N vertices reads 16,385 (1 - (1 -
  0.149 n / N)^9) remote offset beats.
* The offset walk has 12 beats of room, which turn in 30 cycles at best
  (section Offset fetcher), so it reads at most 0.4 beats a cycle. The
  first-built design's dense walk read 0.31.
* The response channel carries one beat a cycle.

The search's cycles depend on how its dense frontier splits between the two
bottom-up levels, and the mean of a random graph does not give that split.
We therefore take the level sizes from run eco1-bench-1 and hold its cycles
against the floors. The testbench does not count offset beats by kind, so
the offset beats below are derived with the formula above.

====== === ============ ======== ======= ======= ============== ======= =====================
level  dir frontier     messages remote  floor   floor set by   cycles  binding
                        out      offset
                        (about)  beats
====== === ============ ======== ======= ======= ============== ======= =====================
0 to 3 TD  0 to 21      10       4       2,764   the run        2,764   start and drain
4      TD  421 (0.3%)   170      71      2,443   response beats 2,806   inside the tile
5      TD  6,821 (5.2%) 1,200    1,110   29,657  response beats 29,766  response channel
6      BU  70,206 (54%) 11,300   8,643   67,831  response beats 75,016  inside the tile
7      BU  53,592 (41%) 8,500    7,087   17,719  offset walk    19,236  offset walk (derived)
8      TD  10           0        2       846     the run        846     start and drain
all                     21,183   16,917  121,260                130,434
====== === ============ ======== ======= ======= ============== ======= =====================

The floors come to 121,260 cycles and the run takes 130,434, 7% more. Level
5 is bound by the response channel. Level 6, the first bottom-up level, is
bound inside the tile (crossbar and banks) at 5.64 probes a cycle with the
channel 90% busy, and its 11,300 messages leave at 0.15 a cycle within that
work. Level 7 has ten unvisited vertices and little local work. Its 7,087
offset beats need at least 17,719 cycles, the highest of its floors (its
13,575 messages in come next), so the offset walk binds it at about 0.37
beats a cycle. The testbench names only ports and calls this level bound
inside the tile. A message of level 7 needs 0.84 offset beats, so the walk
lets messages leave at 0.48 a cycle at most, and the run sends 0.44. The
remote output port binds only where a level needs fewer than 0.4 offset
beats a message, as in the last bottom-up level of the 10% search (0.15 by
the same count), where it is 99% busy. Without the map level 7 would read
all 16,385 remote offset beats, at least 41,000 cycles.

We first expected about 135,000 cycles (design review, row E2), bound by the
remote output port in a level whose frontier is 59% of the shard and which
sends about 12,500 messages at one a cycle. The run has no such level, and
the port binds in none. A second derivation kept the 59% level but bound it
by the offset walk (9,244 beats, 23,110 cycles), which is the right
resource, and came to 146,700 to 147,900 cycles. It took the tile's level
sizes from a search from one root, and the local cycles from the shard-local
search, whose first bottom-up level has 79,810 unvisited vertices and takes
100,016 cycles. In the 1% graph the peers keep sending into the tile's early
levels (6, 87 and 274 messages in levels 2 to 4), so the tile's frontier
runs 21, 421 and 6,821 rather than 16, 256 and 4,020. The top-down level 5
then reaches 54% of the shard, the first bottom-up level has 53,602
unvisited vertices and takes 75,016 cycles, and the last holds 41%. That
derivation was an estimate for another split, not a bound, and the run came
in about 16,300 cycles under it.

The 130,000-cycle cap is the shard-local search's and does not apply here.
The 1% search is 434 cycles (0.3%) above it. At that derivation's split
(38% and 59%) the last bottom-up level would read about 9,200 offset beats,
at least 23,000 cycles, and the search would come near 147,000.

The 10% search with the map
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the 10% share 1 - e^-1.78 = 83% of the shard is flagged, so the map
removes few offset beats, and the long levels stay bound by the remote
ports. The map costs the 512 beats of the channel-bound level 4 and the
slower scan of the short levels 0 to 3 and 7. We expect 275,000 to 278,000
cycles against the cap of 285,000, and under 283,000 even if each short
level paid the 1,920 cycles of a level whose every group is requested.

Run eco1-bench-1 took 273,678 cycles, 810 more than release 1.3 and below
that range. The short levels took 1,390 cycles more, and levels 4 and 5 took
580 fewer. Level 4 moved about as many response beats as in release 1.3,
with the channel 98% busy against 96%. Verilator, which the sign-off command
uses, gives these figures, and they meet the cap. The project's simulator
gives 287,088 cycles for the frozen 10% search and 288,398 for this one, so
there the cap is missed.

Method
~~~~~~

The delivered tile is release 1.3's RTL and testbench with the patches in
``eco/``, which make applies to a copy, laid out by the tile's own stages:

1. The patched RTL is synthesized with the frozen settings and the tile's
   constraints joined with the clock port offset.
2. The floorplan keeps release 1.3's outline: the spine stays at its planned
   105.84 um, whose rows the patched top's cells fill to 54.9%, and every
   pin is taken from release 1.3's floorplan.
3. Scan, placement, the clock tree, routing and the ECO stage run as for
   release 1.3's tile, with four settings of the delivered tile's own. The
   tree builder keeps its buffers at most 40 um apart, so that no tree net
   reaches leaves far round a page buffer. Each page buffer's clock pin, of
   25 fF, gets a clock buffer of its own beside the nearest register leaf,
   at the registers' depth. The router lays the clock nets first, each held
   to 1.5 times the span of its pins plus 20 um. And the ECO stage goes on
   for up to two timing rounds while the final extraction, which the
   hand-off's SPEF is, reads setup under 5 ps or hold under 11 ps. Its slew
   round sizes up the drivers of nets that miss the slew limit on extracted
   wires (run delivered-layout-2).

The sign-off configuration ``bfs_tile_eco1`` has the limits of ``bfs_tile``,
a [frozen] table against release 1.3's routed database (pins, pin order and
outline kept) and goals of its own for the new workloads. ``make signoff``
builds and signs off ``bfs_bank``, ``bfs_tile`` and ``bfs_tile_eco1``, and
the hand-off views are the delivered tile's (run release-1.6).

ECO 1 was first laid out as a scripted stage on release 1.3's routed
database, with the changed registers' cones copied in, dead gates swept, the
new cells placed in chosen spine rows with every frozen cell locked, new
clock gates on new leaves and new flops stitched into the nearest chain of
their clock. That layout missed setup at SS on frozen cells that it could
neither move nor size; section Layout of the ECO records its three
attempts, and its stages stay in ``flow/eco1`` outside the build.

ECO 1 results
~~~~~~~~~~~~~

The ECO's testbench adds ``test=map``, the map's function, and
``test=workload_map``, four searches with DIR_CTRL automatic, ALPHA 14 and
BETA 24 as in every workload run. Each search prints figures of its own
names, so that no goal reads another search's figure. Run eco1-bench-1 is
the ECO's testbench in Verilator at seed 1, with ``test=workload`` and
``test=workload_remote`` (map off) and ``test=workload_map``. With the map
off the patched RTL gives release 1.3's figures exactly.

==================================== === =========================== ======= ====== =====
search                               map limit or comparison         search  probes map
                                                                     cycles  a      beats
                                                                             cycle
==================================== === =========================== ======= ====== =====
shard-local (``test=workload``)      off 123,042 exactly             123,042 5.96
10% share (``test=workload_remote``) off 272,868 exactly             272,868 2.41
one remote edge                      off none: the cost that the map 200,862 3.63   0
                                         removes
one remote edge                      on  at most 130,000, at least   125,852 5.82   2,188
                                         5.5; estimate 125,750 to
                                         129,270
10% share                            on  at most 285,000; estimate   273,678 2.39   1,844
                                         275,000 to 278,000
1% share                             on  floors of 121,260 (section  130,434 4.30   2,014
                                         The 1% search)
==================================== === =========================== ======= ====== =====

The one-remote-edge search with the map on, by level and in cycles, beside
the shard-local search of release 1.3 (``test=workload``, whose levels have
the same sizes) and the estimates of section Groups in flight:

===== === ======= ================== ======= ================
level dir release estimate           map on  binding, map on
          1.3
===== === ======= ================== ======= ================
0     TD  486     579                576     start and drain
1     TD  586     900 to 960         966     start and drain
2     TD  1,346   2,146 to 3,016     2,386   inside the tile
3     TD  15,856  16,338             16,056  response channel
4     BU  100,686 100,016            100,636 inside the tile
5     BU  2,886   2,716 to 4,636     3,006   inside the tile
6     TD  1,196   2,117 to 2,787     2,226   inside the tile
all       123,042 125,750 to 129,270 125,852
===== === ======= ================== ======= ================

The map costs this search 2,810 cycles over release 1.3, and the run lies
102 cycles above the low end of the estimate. The entry loop's model (four
entries, one requested group every 9.25 cycles) held for the sparse levels.
Levels 0, 2 and 6 fall within their estimates, nearer the low end, so the
slower scan overlapped much of their other work, and level 1 is 6 cycles
over its high estimate. The model was also right that the scan of level 5,
whose 256 groups are all requested, hides under the level's own work, which
grew by 120 cycles. It was wrong for level 3. It charged that channel-bound
level a cycle for each of its 512 map beats, but the channel, 96% busy in
release 1.3, took most of them in idle cycles, and the level grew by 200
cycles at 98%. Level 4 took its map beats in the crossbar's idle cycles, as
expected. The testbench names a port only when it is busy in 95% of a
level's cycles and calls any other level of 2,000 cycles or more bound
inside the tile, so in levels 2 and 6 that label stands for the map scan.
The search read 2,188 map beats (2, 30, 312, 512, 512, 512 and 308 by level)
against the 2,177 derived.

The 1% search is set out level by level in section The 1% search. It has no
59% level, and its last bottom-up level (41%) takes 19,236 cycles against
the offset walk's floor of 17,719.

Layout of the ECO
~~~~~~~~~~~~~~~~~

These are the attempts of the first layout, on release 1.3's routed tile,
which the delivered tile's new layout replaces (run delivered-layout-1).

The first layout (RTL of commit 2e0954a) missed setup at SS by 145.8 ps.
The bank-word flops of the work queue, which the ECO may not size, drove a
second 512-bit entry mux for the remote list, the AND with the map and a
64-bit OR per bank for each map request, and their clock to output reached
193 ps. The second attempt (commit a17eba7) stores each map half already
ANDed with its group's frontier bits, so the remote list reads its windows
from the map entry, and with the map off from the local list's windows,
and decides requests from a registered flag per entry. A request then
starts a cycle after the scan, and the one-remote-edge search takes 126,202
cycles (5.81 probes a cycle) against 125,852. The layout of the second
attempt, from its own stages and the sign-off command's run of
``bfs_tile_eco1`` (run eco1-layout-1):

======================================= ==========================================
figure                                  ECO 1, second attempt
======================================= ==========================================
ECO rows                                1,080 row segments of the spine, y 16.2 to
                                        249.5 um, filled to at most 75%
filler cells removed, dead gates swept  281,762 (7,915 um²), 1,453
new cells placed                        14,069: 7,702 of the netlist, 351 clock,
                                        122 scan enable, 5,894 route and repair
new clock gates, new leaf buffers       10 gates, 29 new leaves
worst slew at a new clock pin, SS       30.4 ps at a new register's clock pin
flops stitched, longest chain           2,236 new flops, longest chain 8,969
top setup at SS, hold at FF             -87.4 ps (166 endpoints), +10.2 ps
flat timing, setup and hold             -87.4 ps at SS, +8.6 ps at FF
equivalence, frozen check               equivalent; placement kept but for the
                                        1,453 swept gates
DRC, LVS                                pass, pass
======================================= ==========================================

Setup does not close. What is left is the frozen path of the local list,
from its entry pointer through the entry mux and the window choice to the
entries' count, which the held-entry release lengthens, and the offset
walk's ``pair_start`` registers, whose neighbours ``pair_end`` take new
cones because the patched synthesis resolves an out-of-range read of the
offset beat buffer anew. Both run through frozen cells that the ECO may not
size or move. The route did not converge incrementally, so every signal net
was routed again, and the wire length rose from 1,004,410 to 1,375,036 um.

The third attempt (commit 8ca013c, run eco1-layout-2) takes the pops off
the count: the count takes a release a cycle late from a register, and its
readers subtract that register, which gives the second attempt's count
cycle for cycle and its bench figures exactly. New flops now fill the clk
chains evenly (8,310, 8,311 and 8,310 flops). Kept frozen wires, clock
nets among them, left the router hundreds to thousands of markers, so the
layout again routes every signal net. Pinning the offset buffer's unused
read to the frozen netlist's value kept the ``pair_end`` cones frozen, but
that netlist's layout missed by far more and was dropped. On this layout
the sign-off command reads setup at SS -81.1 ps on 81 endpoints, the worst
32 on the offset walk's paths and 41 in the work queue (at worst -45.9 ps),
and 30 pins over the slew limit at SS on frozen
offset-buffer nets that the reroute lengthened (run release-1.4).

The slew misses (commit 2b0acd9, run eco1-layout-3) sat on nets of frozen
``SDFHx1`` flops, the offset buffer's entries and the page requests' fill
registers, whose new loads stand 35 to 200 um lower in the spine. The
rows around those flops are full, so the repair's first buffer stood 35 to
38 um from them, and the frozen nets were routed 107 to 126 um long. The
final stage of the ECO's layout now puts a buffer beside the driver of any
net whose slew at SS exceeds 270 ps, in the nearest filler run, for the
loads more than 10 um off, and routes both nets again; the row of that
filler joins the ECO rows. On the third attempt's placement and route it
placed 19 buffers, and the sign-off command reads no pin over the limit;
setup at SS then reads -81.0 ps on 67 endpoints (-1.22 ns in all). Moving
new cells into the sites of the swept gates, or opening rows beside the
frozen drivers, was tried and dropped: the first left the fill-register
nets over the limit and cost setup, the second stalled the router.
