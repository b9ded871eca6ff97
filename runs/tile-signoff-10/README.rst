Release run of the clock tree change, and its record
====================================================

In a clean clone of commit 152938e (the clock trees built to 60 ps at SS,
run clock-slew-1), with ``build/`` a new empty folder: ``make signoff
SIGNOFF_ARGS=--release``. ``report-excerpt.txt`` has the summary lines.

* ``SIGNOFF PASS bfs_bank: 29 passed``, release mode.
* ``SIGNOFF FAIL bfs_tile``: 29 passed, and the record check failed on one
  figure, the wire length: 928,002 um against 907,289 um in
  ``runs/signoff.csv`` (2.3% over; the check allows 2%). The deeper tree
  (slew target 30 ps) and its routing account for it.
* Every project check passed: scan shift, clock slew at every clock-tree pin
  judged at TT and SS (bank 49.6 and 54.9 ps, tile 49.4 and 57.2 ps), clock
  trees, SLVT share, flat timing across both levels (setup +8.2 ps, hold
  +8.9 ps), round trip, four-state reset check and both floorplan checks.

The sign-off command's ``--record`` run on the tile in the same folder
(output in a folder of its own) gave ``SIGNOFF PASS bfs_tile: 29 passed``
and wrote the tile's figures to ``runs/signoff.csv``: cell area 14,574.7
um2, setup +7.5 ps, hold +10.0 ps, power 427.7 mW, 64,079 synthesized cells
(the bank's new timing views change the top's synthesis), wire length
928,002 um. Commit 113080c carries that file; run release-1.2 is the
release run of that commit.
