Release 1.3
===========

In a clean clone of commit 8c6afac, with ``build/`` a new empty folder:
``make signoff SIGNOFF_ARGS=--release``, which rebuilt both levels from the
checkout, ran the sign-off command on each in release mode and ran the
project's own checks, and then ``make handoff`` and ``make
picture-units``. ``report-excerpt.txt`` has the summary lines of all of
them. The layout is the outline of run tile-outline-1 with the tree
builder's slew target at 25 ps, and ``runs/signoff.csv`` holds the tile's
figures that the command recorded on that layout (``--record``, commit
cfc6418, in a build folder of its own, ``SIGNOFF PASS`` there too).

* ``SIGNOFF PASS bfs_bank: 29 passed``, release mode, the figures within 2%
  of ``runs/signoff.csv``. The bank is unchanged from release 1.2.
* ``SIGNOFF PASS bfs_tile: 30 passed``, release mode, likewise, with the
  outline goal of at most 88,000 um² among its goals.
* The project's own checks: all pass, among them the crossing skew, which
  measures and fails only when it cannot run, and the tile's floorplan
  check with the crossbar's centroid and the die against the goal.
  ``make signoff`` ended without an error.
* ``make handoff`` built all 19 views and its check passed; the MANIFEST
  names commit 8c6afac and both levels' sign-off as passed on this layout.
* ``make own-faults`` in the same clone: the tile's floorplan check failed,
  as it must, with the crossbar's cells moved one pair pitch south.

================================ =============================== ===============================
figure                           release-1.2                     release-1.3
================================ =============================== ===============================
tile die                         320.706 x 294.30 um, 94,384 um² 313.524 x 280.26 um, 87,868 um²
spine, channels                  113.02 um, 4.866 um             105.84 um, 0.114 um
crossbar centroid                67.5 um south of the centre     7.9 um south, 1.8 um east
bus, end pairs                   230 to 234 um (pair 0), 102 to  160 to 163 um (pair 0), 151 to
                                 106 um (pair 3)                 155 um (pair 3)
top setup, hold                  +7.5 ps at SS, +10.0 ps at FF   +11.8 ps at SS (``rin_data[60]``
                                                                 into the remote input), +10.0 ps
                                                                 at FF
flat timing, both levels         setup +8.2 ps, hold +8.9 ps     setup +17.6 ps, hold +8.6 ps
skew across bank crossings       —                               31.7 ps at SS (4 banks over 30
                                                                 by at most 1.7 ps), 24.1 at TT
bank setup, hold                 +112.6 ps, +9.4 ps              +112.6 ps, +9.4 ps
static drop, top                 1.30% VDD, 1.51% VSS            1.28% VDD, 1.37% VSS
power, tile                      427.7 mW                        428.0 mW
wire length, tile                928,002 um                      1,004,410 um
top cells                        64,079 synthesized, 78,853      64,079 synthesized, 79,489
                                 placed                          placed
clock slew, tile TT and SS       49.4 and 57.2 ps                45.6 and 54.9 ps (limit 60)
tile ``clk`` tree at TT          222.8 to 356.4 ps               236.1 to 366.1 ps
SLVT share, tile                 3.4%                            3.3%
round trip                       9 cycles, every bank            9 cycles, every bank
workloads                        5.96 probes a cycle, 123,042;   unchanged
                                 272,868 cycles at 10%
mutants, coverage                tile 26 of 30, 18 of 20; 99.5%  unchanged
                                 and 98.1%
================================ =============================== ===============================

Power and drop are estimates. The tile's wire length grew by 8.2%, which
we have not broken down by unit.

``bfs_tile_units.png`` is the routed tile of this run by unit, drawn by
``scripts/layout_picture_units.py``, with the colours of release-1.0.
