Release 1.5: the delivered tile passes the sign-off command
===========================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 7c00d39,
with its own build folder, at the flow's pinned 8 threads. Before the
delivered tile's stage the clone was brought to commit 96207fe, which
changes the delivered tile's testbench patch (the LEVEL_CYCLES check), the
plan and the hand-off's notes, none of which the bank or release 1.3's tile
reads. ``make handoff`` followed in the same clone; its MANIFEST reads
"with local changes" for ``runs/signoff.csv``, which the ``--record`` runs
had written. The delivered tile's layout is byte for byte that of the
working copy's run in delivered-layout-1 (final DEF compared).

The sign-off command gave ``SIGNOFF PASS`` on all three configurations;
``report-excerpt.txt`` has the verdicts and the delivered tile's main lines:

::

    SIGNOFF PASS bfs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bfs_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bfs_tile_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check wrote each configuration's figures into ``runs/signoff.csv``
instead of comparing them: the delivered tile's for the first time, the
bank's again (its setup slack now +112.6 ps against a stale +122.8 ps, and
its wire and cell area within 1%), and the tile's unchanged.

=============================== ===================== ==================================
figure                          release 1.4.1 (ECO)   release 1.5 (delivered tile)
=============================== ===================== ==================================
verdict                         FAIL: slack, record   PASS, 30 checks
setup at SS                     -81.0 ps, 67 ends     +6.7 ps (``rin_data`` into
                                                      ``u_remote_in.port_ready``)
hold at FF                      +9.6 ps               +6.7 ps (a scan shift path)
slew at SS, worst signal pin    met                   301.6 ps (limit 320)
clock port offset budget        none                  50 ps either way, closed
mutants, all and control        28/30, 19/20          30/30, 17/20
coverage, lines and branches    99.5%, 98.2%          99.5%, 98.3%
power (estimate)                430.9 mW              430.6 mW
static drop, VDD and VSS        1.37% (worst)         1.28%, 1.37%
wire length                     1,377,736 um          1,175,383 um
synthesized and placed cells    —                     70,812 and 88,174 (top)
=============================== ===================== ==================================

The project's own checks, as ``make signoff`` summarized them, are in
``report-excerpt.txt`` under "own checks". All pass on the bank and release
1.3's tile. On the delivered tile two fail, so ``make signoff`` ended with
an error and the design is not signed off; both stand in
``signoff/pending``:

* ``clock-slew-eco1``: 74.4 ps at TT and 80.8 ps at SS at the input of
  ``clkbuf_leaf_4__027652_`` (limit 60 ps at every clock-tree pin at both),
  with 3 pins over at TT and 8 at SS. The level-3 buffer
  ``clkbuf_3_5__f__027652_`` at (175.5, 202.5) um drives seven leaf buffers
  over one 133.6 um net: four beside it and three 44 um west, whose inputs
  are the slow pins. The register and macro clock pins read 38.3 ps at TT
  and 52.9 ps at SS, which the sign-off command's clocks check judges.
* ``workload-draws-eco1``: the figures of run workload-draws-1, the same on
  this build (worst 5.121 at seed 6, mean 5.828).

When this record was written, ``make signoff`` had summarized every check
up to the delivered tile's crossing skew and was running its clock offset
check, with its round trip, four-state, floorplan and draws checks still to
come. Those were also run beside it with their own output folders on the
same build, and their lines are in ``report-excerpt.txt``; the checks that
both runs finished read the same. The other checks of the delivered tile: flat timing across both levels
(setup +7.1 ps at SS, hold +6.7 ps at FF), the clock port offset
(``axi_clk`` may lead by 61.7 ps, bound by the hold of
``u_axi_regs_file.response_data[29]`` at FF, and lag by 59.6 ps, bound by
the hold of ``u_axi_regs.read_data[13]`` at FF, against the 50 ps budget),
scan shift through all 36 chains (the top's clk chains 8,310, 8,310 and
8,311 flops), clock-tree insertion and skew, the skew across the bank
crossings (29.3 ps at SS, no bank over 30 ps), SLVT share 4.0%, the
floorplan check, the round trip (9 cycles) and the four-state reset check.

Not run here: the sign-off command's release mode, since the delivered
tile had no recorded figures before this run.
