ECO 1 layout, slew repair
=========================

Release 1.4 signed off the ECO'd tile with three failures: setup at SS
(-81.1 ps), the 320 ps slew limit at SS (30 pins, 374 ps at worst) and the
missing record row. Setup had had its three recorded attempts; the slew
limit had not been worked on. This run finds the slew misses' cause and
adds a scripted repair to the final stage of the ECO's layout (commit
2b0acd9). The RTL, the netlist stage and the placement are release 1.4's.

Cause
-----

Read on release 1.4's final layout (its database, against release 1.3's):
every pin over the limit sat on a net whose driver is a frozen flop with
only a QN output of the weakest drive (``SDFHx1``), and whose new loads
stand far off.

* Four nets of the offset beat buffer's entries (``g_entry[0,8,9,10]
  .data[21]``). In release 1.3 they were 4 to 20 um long; their frozen
  ``pair_end`` gates were swept, and the new ones stood in the offset
  fetcher's band 35 um lower. Routed, the nets were 116 to 126 um long.
* Nets of the page requests' fill registers (``fill_data``). A map beat
  goes from these registers to the work queue's map, 200 um down the
  spine. The repair on placement buffers those nets, but the spine's top
  rows are full around the registers (a window of 12 um by 2.2 um beside
  ``fill_data[80]`` holds no filler at all), so the first buffer went to
  the nearest ECO row, 35 to 38 um lower, and the frozen net was routed 107
  to 120 um long.

Variants
--------

All at 7 threads, from release 1.4's netlist. Figures are the layout
stages' own, on their own extraction, except where the route left shorts.

=============================================== =========================================== =============
variant                                         result                                      kept
=============================================== =========================================== =============
new cells moved into the sites of swept gates   234 holes (33.5 um2) took 125 cells; route  no
beside their frozen neighbours (hole pass,      clean in 263 s; the fill-register nets
nets up to 24 pins in the cost)                 still over the limit (383 ps), setup
                                                -128.5 ps after the threshold swaps
rows beside the frozen drivers of changed nets  route 21 min, 41 markers left; extraction    no
join the ECO rows, and the fill spans them      refused the shorts, so the repair ran on
                                                global routes and the layout ended with
                                                35,868 markers
the same rows, filled only by the repair's      route call 1 left 1,216 markers, and         no
buffers and the hole pass; stalled markers'     routing the marked nets again made it
nets routed again                               worse (14,359 markers, 62,565 after three
                                                rounds)
hole pass with every net in the cost, and a     31 buffers; one pin over the limit (327.6    no
buffer beside each frozen driver of a changed   ps at ``rebuffer6098/A``); setup -139.8 ps
net over 270 ps
release 1.4's placement, and a buffer beside    19 buffers, no pin over the limit, no        yes
the driver of any net over 270 ps, two rounds   marker; setup -107.2 ps (release 1.4's
                                                layout: -107.9 ps)
=============================================== =========================================== =============

The moves and the new rows shorten the nets, but they put new logic into
the spine's fullest rows, where the whole reroute then stalls or the
offset walk's paths grow; the kept variant leaves release 1.4's placement
and route as they were and changes only the slow nets.

In a trial of the first variant with buffers, the threshold swaps that
follow changed cells whose M1 pins differ between flavours and left 12
markers (short and minimum area), which stopped the extraction. The final
stage now routes the nets of every swapped cell again.

The repair
----------

After the final stage's setup and hold repair, on extracted wires, every
signal net other than a clock net whose slew at SS exceeds 270 ps gets a
``BUFx2`` beside its driver, which takes the loads more than 10 um from the
driver. Its site is the filler run nearest to the driver, within 6 um above
or below; that filler goes, and the row counts with the ECO rows
(``slew_rows.txt`` of the final stage). Both nets are routed again, and a
second round reads the new extraction. In the kept variant the first round
buffered 18 nets (the four offset-entry nets, three fill-register nets,
eleven nets of frozen gates and repair buffers between 271 and 340 ps) at
0.4 to 19.1 um from their drivers, and the second one more fill-register
net. One net had no filler run within reach and stayed under the limit.

Sign-off
--------

The sign-off command's run of ``bfs_tile_eco1`` on this layout (commit
2b0acd9, its build folder holding the bank's and the frozen tile's stages of
release 1.4 and no sign-off run of the bank):

* electrical: no pin over the slew limit at SS in either mode; the check
  failed only on the two pending slew rows, under which nothing failed, and
  which were then removed (commit 8d4e41c).
* setup at SS: -81.0 ps on 67 of 51,879 endpoints, -1.22 ns in all
  (release 1.4: -81.1 ps on 81, -1.64 ns). 18 are on the offset walk, the
  worst ``pair_start[24]`` from the beat buffer's read pointer as before;
  44 in the work queue, at worst -45.9 ps at ``wrk_credit``; 5 elsewhere,
  at worst -18.5 ps.
* hold at FF +9.6 ps; the [frozen] table, equivalence, the RTL check, LVS,
  DRC, gate-level simulation, the bench, coverage, the mutants (28 of 30
  and 19 of 20, with mutant 17 now caught; survivors 1, 32 and 102 are
  argued in the design review) and both goals pass. Cells added 13,703,
  removed 1,482 (the swept gates), resized 0, moved 0.
* The levels check failed, since this build folder held no sign-off run of
  the bank's GDS, and the tile's power read 45.7 mW, without the banks'
  power that the bank's own run gives; release 1.4.1 runs the whole
  sign-off from a clean clone.
