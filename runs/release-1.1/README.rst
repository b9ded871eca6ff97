Release 1.1
===========

In a clean clone of commit fbe7a49, with ``build/`` a new empty folder:
``make signoff SIGNOFF_ARGS=--release``, which rebuilt both levels from the
checkout, ran the sign-off command on each in release mode and ran the
project's own checks, and then ``make handoff`` and ``make
picture-units``. ``report-excerpt.txt`` has the summary lines of all of
them. The layout is that of commit b502dcd (the tree builder's slew target
38 ps); the commits after it changed records and documents only, and the
figures equal those of run tile-signoff-9.

* ``SIGNOFF PASS bfs_bank: 29 passed``, release mode, the figures within 2%
  of ``runs/signoff.csv``.
* ``SIGNOFF PASS bfs_tile: 30 passed``, release mode, likewise.
* The project's own checks: all pass (scan shift through the bank's 4 chains and the tile's 36,
  clock slew, clock trees, SLVT share, flat timing across both levels, the
  farthest-bank round trip, the four-state reset check and both floorplan
  checks), and ``make signoff`` ended without an error.
* ``make handoff`` built all 19 views and its check passed; the MANIFEST
  names commit fbe7a49 and both levels' sign-off as passed on this layout.

================================ ===============================================
figure                           value
================================ ===============================================
shard-local workload             5.96 probes a cycle, 123,042 search cycles
10% remote-share workload        2.41 probes a cycle, 272,868 search cycles,
                                 233,016 messages each way
bank setup, hold                 +122.8 ps at SS, +9.4 ps at FF
top setup, hold                  +2.2 ps at SS (``rin_data[54]`` to the
                                 remote input's ``port_ready``), +9.9 ps at FF
flat timing, both levels         setup +11.5 ps, hold +8.1 ps
static drop                      bank 0.47% VDD, 0.50% VSS; top 1.29% VDD,
                                 1.50% VSS (estimates)
power                            bank 48.0 mW, tile 425.6 mW on the
                                 shard-local run (estimates)
cells                            bank 9,181 synthesized, 12,183 placed; top
                                 64,165 synthesized, 78,666 placed; all placed
                                 176,130
die                              bank 102.762 x 69.39 um (core 6,763.5 um2);
                                 tile 320.706 x 294.30 um
clock trees at TT                bank 115.9 to 152.0 ps; tile ``clk`` 213.6 to
                                 343.3 ps (skew 129.7, the banks' trees in),
                                 ``axi_clk`` 287.6 to 331.5 ps
clock trees at SS                bank 160.7 to 211.1 ps; tile ``clk`` 281.2 to
                                 464.2 ps, ``axi_clk`` 383.4 to 443.1 ps
clock slew at TT                 bank 48.5 ps; tile 56.8 ps (limit 60)
SLVT share                       bank 1.3%, tile 3.3%
scan shift                       bank 4 chains of 703 to 704 flops; tile 36
                                 chains of 103 to 7,565 flops
round trip                       9 cycles for every bank (limit 12)
mutants                          bank 29 of 30, 19 of 20; tile 26 of 30, 18 of 20
coverage                         bank 99.4% lines, 98.6% branches; tile 99.5%,
                                 98.1%
================================ ===============================================

The top's setup margin of +2.2 ps is thin: it is an input port path whose
inputs the ECO round pads for hold 8 ps under their budget, and it was
+18.7 ps in release-1.0 before the clock tree change.

``bfs_tile_units.png`` is the placed tile of this run by unit, drawn by
``scripts/layout_picture_units.py``, with the colours of release-1.0.
