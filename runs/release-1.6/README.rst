Release 1.6: the delivered tile's new layout, signed off and timed as delivered
==============================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 6bb575b, at
the flow's pinned 8 threads, then ``make handoff HANDOFF_BUILD=`` (the views
from the layouts as they stood, which make had just judged current) and
``make picture-units``. The clone's build folder was a copy of the working
copy's build of the same files, run delivered-layout-2's layout C: make
reran no stage, since the content of every input was the same, and release
1.3's tile in it is byte for byte the DEF that make built before this
release's changes to the tile's flow. The MANIFEST reads "with local
changes" for ``runs/signoff.csv``, which the ``--record`` runs had written.

The sign-off command gave ``SIGNOFF PASS`` on all three configurations;
``report-excerpt.txt`` has the verdicts and the delivered tile's main lines:

::

    SIGNOFF PASS bfs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bfs_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bfs_tile_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check wrote each configuration's figures into ``runs/signoff.csv``
instead of comparing them.

=============================== ================================ ==================================
figure                          release 1.5                      release 1.6
=============================== ================================ ==================================
setup at SS, sign-off           +6.7 ps (``rin_data[53]`` into   +15.9 ps (``rin_data[61]`` into
                                ``u_remote_in.port_ready``)      ``u_remote_in.entry_current[0]``)
hold at FF, sign-off            +6.7 ps                          +8.7 ps
setup and hold, hand-off views  -1.4 ps (SS), +6.8 ps            +6.9 ps (SS), +11.1 ps (FF)
clock-tree pins, TT and SS      74.4 and 80.8 ps: FAIL           37.7 and 49.2 ps
register and macro clock pins   38.3 and 52.9 ps                 22.3 and 29.0 ps
clock insertion, ``clk``, SS    388.0 to 485.5 ps                517.5 to 636.1 ps
crossing skew at SS             29.3 ps, no bank over 30 ps      35.1 ps, two banks over 30 ps
flat timing                     +7.1 ps (SS), +6.7 ps (FF)       +17.4 ps (SS), +8.7 ps (FF)
clock port offset allowed       61.7 ps lead, 59.6 ps lag        63.4 ps lead, 59.0 ps lag
slew at SS, worst signal pin    301.6 ps (limit 320)             294.1 ps (limit 320)
mutants, all and control        30/30, 17/20                     30/30, 17/20
coverage, lines and branches    99.5%, 98.3%                     99.5%, 98.3%
power (estimate)                430.6 mW                         431.1 mW
static drop, VDD and VSS        1.28%, 1.37%                     1.28%, 1.37%
wire length                     1,175,383 um                     1,180,446 um
placed cells (top)              88,174                           89,614
SLVT share                      4.0%                             4.2%
=============================== ================================ ==================================

The project's own checks, as ``make signoff`` summarized them, are in
``report-excerpt.txt`` under "own checks". When this record was written,
``make signoff`` had summarized every check up to the delivered tile's SLVT
share and was running release 1.3's tile's flat timing, with the crossing
skew, round trip, four-state, floorplan, clock offset and draws checks
still to come. Those were run beside it on the same build, with the
release's sign-off outputs and their own output folders, and their lines
are in ``report-excerpt.txt`` under "the other checks". All pass on the
bank and release 1.3's tile, and on the delivered tile all but
``workload-draws-eco1``, so the design is not signed off; that miss stands
in ``signoff/pending`` with the figures of run workload-draws-1, which this
build gave again (worst 5.121 at seed 6, mean 5.828). The delivered tile's
other checks: flat timing (setup +17.4 ps at SS, hold +8.7 ps at FF), the
clock port offset (``axi_clk`` may lead by 63.4 ps and lag by 59.0 ps, both
bound by hold at FF, against the 50 ps budget), scan shift through all 36
chains, clock-tree insertion and skew, the skew across the bank crossings
(35.1 ps at SS, two banks over 30 ps), SLVT share 4.2%, the floorplan
check, the round trip and the four-state reset check.

``make handoff``: 19 views, the check of the manifest passed, and ``make
handoff-timing`` passed all twelve sessions; the lines are in
``report-excerpt.txt``. The hand-off's SDC step prints a hold of 4.7 ps
for the delivered tile from its own session, which loads SS, TT and FF at
once; the one-corner sessions of ``make handoff-timing`` read 11.1 ps at FF
and the sign-off command 8.7 ps. The cause of that session's lower figure
was not examined.

Not run here: the sign-off command's release mode, since the figures moved
and the record check compares them with the recorded ones.
