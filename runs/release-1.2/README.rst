Release 1.2
===========

In a clean clone of commit 113080c, with ``build/`` a new empty folder:
``make signoff SIGNOFF_ARGS=--release``, which rebuilt both levels from the
checkout, ran the sign-off command on each in release mode and ran the
project's own checks, and then ``make handoff`` and ``make
picture-units``. ``report-excerpt.txt`` has the summary lines of all of
them. The layout is that of the clock tree change (run clock-slew-1), and
``runs/signoff.csv`` holds the tile's figures that the command recorded on
it (run tile-signoff-10).

* ``SIGNOFF PASS bfs_bank: 29 passed``, release mode, the figures within 2%
  of ``runs/signoff.csv``.
* ``SIGNOFF PASS bfs_tile: 30 passed``, release mode, likewise.
* The project's own checks: all pass (scan shift through the bank's 4 chains
  and the tile's 36, clock slew at every clock-tree pin judged at TT and SS,
  clock trees, SLVT share, flat timing across both levels, the farthest-bank
  round trip, the four-state reset check and both floorplan checks), and
  ``make signoff`` ended without an error.
* ``make handoff`` built all 19 views and its check passed; the MANIFEST
  names commit 113080c and both levels' sign-off as passed on this layout.

================================ ===============================================
figure                           value
================================ ===============================================
shard-local workload             5.96 probes a cycle, 123,042 search cycles
10% remote-share workload        2.41 probes a cycle, 272,868 search cycles,
                                 233,016 messages each way
bank setup, hold                 +112.6 ps at SS, +9.4 ps at FF
top setup, hold                  +7.5 ps at SS (``rin_data[50]`` into the
                                 remote input), +10.0 ps at FF
flat timing, both levels         setup +8.2 ps, hold +8.9 ps
static drop                      bank 0.47% VDD, 0.57% VSS; top 1.30% VDD,
                                 1.51% VSS (estimates)
power                            bank 48.1 mW, tile 427.7 mW on the
                                 shard-local run (estimates)
cells                            bank 9,181 synthesized, 12,219 placed; top
                                 64,079 synthesized, 78,853 placed; all placed
                                 176,605
die                              bank 102.762 x 69.39 um (core 6,763.5 um2);
                                 tile 320.706 x 294.30 um
clock trees at TT                bank 117.5 to 161.9 ps; tile ``clk`` 222.8 to
                                 356.4 ps (skew 133.6, the banks' trees in),
                                 ``axi_clk`` 285.8 to 331.0 ps
clock trees at SS                bank 164.0 to 216.7 ps; tile ``clk`` 294.5 to
                                 472.1 ps, ``axi_clk`` 382.0 to 441.5 ps
clock slew, TT and SS            bank 49.6 and 54.9 ps; tile 49.4 and 57.2 ps
                                 (limit 60)
SLVT share                       bank 1.3%, tile 3.4%
scan shift                       bank 4 chains of 703 to 704 flops; tile 36
                                 chains of 103 to 7,565 flops
round trip                       9 cycles for every bank (limit 12)
mutants                          bank 29 of 30, 19 of 20; tile 26 of 30, 18 of 20
coverage                         bank 99.4% lines, 98.6% branches; tile 99.5%,
                                 98.1%
================================ ===============================================

``bfs_tile_units.png`` is the placed tile of this run by unit, drawn by
``scripts/layout_picture_units.py``, with the colours of release-1.0.
