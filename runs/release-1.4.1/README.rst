Release 1.4.1
=============

In a clean clone of commit 8d4e41c, with ``build/`` a new empty folder:
``make signoff SIGNOFF_ARGS=--release``, which rebuilt the bank, release
1.3's tile from the frozen sources and the ECO'd tile of ECO 1 (the third
attempt with the slew repair, run eco1-layout-3), ran the sign-off command
on each in release mode and ran the project's own checks on all three, and
then ``make handoff``, whose tile views come from the ECO'd tile.
``report-excerpt.txt`` has the summary lines. The frozen base is release
1.3's commit 8c6afac. Release 1.4 (commit 242ac48) differs in the final
stage of the ECO's layout only.

* ``SIGNOFF PASS bfs_bank: 29 passed``, release mode. The bank is release
  1.3's.
* ``SIGNOFF PASS bfs_tile: 30 passed``, release mode. Release 1.3's tile,
  rebuilt from the frozen sources.
* ``SIGNOFF FAIL bfs_tile_eco1``: 29 passed, failed slack and record. Setup
  at SS misses by 81.0 ps on 67 endpoints, and ``runs/signoff.csv`` has no
  row of the ECO'd tile, since its layout is not closed; both stand in
  ``signoff/pending`` with their cause. The electrical check, which release
  1.4 failed on 30 pins over the slew limit at SS, passes. Everything else
  passes, in particular the [frozen] table (pins, pin order, outline and
  placement of release 1.3's tile kept, the 1,482 swept gates listed),
  equivalence with the patched synthesized netlist, gate-level simulation,
  hold at every corner (+9.6 ps at FF), DRC, LVS, the bench and both of the
  ECO's goals.
* The ECO'd tile's layout is the one signed in run eco1-layout-3: the
  release rebuilt it identically (the final DEF matches, date lines aside).
* The project's own checks: all pass on the bank and release 1.3's tile.
  On the ECO'd tile all pass but flat timing, which fails setup at SS with
  the top's -81.0 ps and keeps +8.8 ps of hold at FF: scan shift through
  the 36 chains (clk chains of 8,310, 8,311 and 8,310 flops), the clock
  slew (47.3 ps at TT, 55.2 ps at SS), clock-tree insertion, SLVT share
  (7.6%), the skew across the bank crossings (measured: 55.3 ps at SS,
  41.9 ps at TT, every bank over the plan's 30 ps), the round trip, the
  four-state reset check and the floorplan check. ``make signoff``
  therefore ended with an error (exit 2) after 2 h 56 min.
* ``make handoff``: all 19 views built, and its check passed (522 MB). It
  was first run while the ECO'd tile's sign-off ran, when its MANIFEST
  found no report of that sign-off, and was built again after the own
  checks, with its stamp removed, so that the MANIFEST reads the verdict.
  The MANIFEST names commit 8d4e41c, the bank's sign-off as passed and the
  ECO'd tile's as failed on this layout. The tile's views are the ECO'd
  tile's.

================================ =============================== ===============================
figure                           release 1.4                     release 1.4.1
================================ =============================== ===============================
ECO'd tile verdict, release mode SIGNOFF FAIL: slack,            SIGNOFF FAIL: slack, record
                                 electrical, record              (29 passed)
setup at SS                      -81.1 ps (81 endpoints,         -81.0 ps (67 endpoints,
                                 -1.64 ns)                       -1.22 ns)
slew limit at SS (320 ps)        30 pins over, 374 ps at worst   met
hold at FF                       +9.6 ps                         +9.6 ps
flat timing, both levels         setup -81.1 ps, hold +8.8 ps    setup -81.0 ps, hold +8.8 ps
clock slew, TT and SS            47.3 and 55.1 ps                47.3 and 55.2 ps (limit 60)
skew across bank crossings       55.3 ps at SS, 41.9 ps at TT    55.3 ps at SS, 41.9 ps at TT
SLVT share                       7.6%                            7.6%
static drop, top                 1.37%                           1.37%
power, tile                      430.9 mW                        430.9 mW
wire length, top                 1,378,094 um                    1,377,736 um
top cells added, swept           13,684, 1,482                   13,703, 1,482
mutants, coverage                27 of 30, 19 of 20; 99.5% and   28 of 30, 19 of 20; 99.5% and
                                 98.2%                           98.2%
================================ =============================== ===============================

The bank's and release 1.3's tile's figures equal release 1.4's (bank
+112.6 ps setup, +9.4 ps hold; tile +11.8 ps, +10.0 ps). Power and drop are
estimates.

``bfs_tile_units.png`` is the placed ECO'd tile of this run by unit, with
the netlist's new cells in black (``make picture-units``).
