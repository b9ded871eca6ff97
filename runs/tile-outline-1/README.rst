Tile outline: the crossbar at the spine's centre
================================================

The first attempt at the tile's 88,000 um² outline, built with ``make
signoff`` from the files of commit 20e4261 in a build folder of its own, with
the bank's stages and sign-off taken over unchanged from release 1.2. The
tile's sign-off run was followed by ``signoff run --record`` on the same
layout, once the outline's row had left the pending list.

In release 1.2 the placer put the crossbar one pair pitch south of the
spine's centre, and the floorplan check now measures that: its cells centred
67.5 um south of the centre. The change holds all of the crossbar's cells,
found by name and connectivity, to a band across the spine at the banks'
crossbar pins, and lifts the band at the clock tree. The page buffers stand
on the band's north edge. The stacked banks stand 0.114 um apart instead of
4.866 um, and the spine's rows are filled to 50% instead of 44%. A trial
with the banks 0.018 um apart routed with 18 spacing markers between the
banks' abstracts, which obstruct M4 to M6 up to the edge, so the gap keeps
the layers' 0.072 um spacing, which the pins' snap to the M4 tracks turns
into 0.114 um.

The outline closes and timing improves, because the end pairs now reach the
crossbar over about 160 um each way. The spine is fuller and its global
route starts with more overflow, but the router ends with none, and the
detailed route leaves no marker. The sign-off command passed every check but
the pending row of the outline, which the outline had met, and the record
check, whose die, core and wire length figures had moved. The project's
checks passed except the clock slew at SS.

``congestion_tree.png`` and ``congestion_tree_release-1.2.png`` are the
router's congestion maps at the clock tree, drawn by
``scripts/congestion_map.tcl`` and reduced to 480 pixels, and
``bfs_tile_units.png`` is the routed tile by unit.

==================================== ======================== ========================
figure                               release-1.2              tile-outline-1
==================================== ======================== ========================
die                                  320.706 x 294.30 um,     313.524 x 280.26 um,
                                     94,384 um²               87,868 um²
spine                                113.02 um                105.84 um
channels between stacked banks       4.866 um                 0.114 um
spine rows used, placed / tree       48.7% / 50.9%            55.4% / 58.1%
spine use at the tree: mean, p90     47.2%, 77.8%             53.7%, 81.1%
gcells above 80%, at 100%            9.0%, 0.22%              12.8%, 0.17%
router's first overflow, final       23,598 tracks, 0         40,753 tracks, 0
crossbar centroid from the centre    67.5 um south            7.9 um south, 1.8 east
bus, pair 0 (banks 0, 1)             230.1, 234.1 um          163.3, 159.6 um
bus, pair 1                          155.8, 159.6 um          93.8, 90.3 um
bus, pair 2                          81.6, 85.5 um            85.2, 81.5 um
bus, pair 3                          101.8, 105.8 um          154.8, 151.1 um
top setup at SS, hold at FF          +7.5, +10.0 ps           +17.8, +9.3 ps
flat timing, setup and hold          +8.2, +8.9 ps            +18.6, +9.2 ps
farthest-bank round trip             9 cycles                 9 cycles
top cells placed                     78,853                   79,412
wire length                          928,002 um               1,008,900 um
tile power, shard-local              427.7 mW                 427.4 mW
top static drop, VDD and VSS         1.30%, 1.51%             1.28%, 1.37%
clock slew at SS                     57.2 ps                  64.8 ps (limit 60)
==================================== ======================== ========================

The congestion figures are the spine's gcells in the map of each layout at
the clock tree, summarized by ``scripts/congestion_stats.py``. The bus of a
bank is the Manhattan distance from the middle of its pins that reach
crossbar cells to the crossbar's centroid, from ``make
check-floorplan-tile`` on the placed database. Power and drop are estimates.

Failed: the project's clock slew check at SS. One net of the offset
walk's gated tree reached 64.8 ps at ``clkbuf_2_0_0__025376_/A`` (55.3 ps
at TT). That clock gate stands in the crossbar's band, and its registers
were placed both north and south of the band, so the tree builder's root
buffer drove 176 um of wire to four buffers. Trials from the same
placement, read with the flow's own extraction, which gave 63.6 ps for this
layout:

====================================================== =========== ==================
clock tree                                             slew at SS  setup, flow's view
====================================================== =========== ==================
target 30 ps (this run)                                63.6 ps     +11.2 ps
target 30 ps, at most 60 um between tree cells         60.2 ps     +6.3 ps
target 30 ps, buffers on clock wires over 100 um       59.5 ps     +6.9 ps
target 25 ps                                           55.5 ps     +6.2 ps
target 25 ps, buffers on clock wires over 100 um       53.1 ps     +3.7 ps
====================================================== =========== ==================

The builder's slew target went from 30 to 25 ps, the smallest change that
leaves a margin. Release 1.3 is built with it.
