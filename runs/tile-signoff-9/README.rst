Tile sign-off after the clock tree fix
======================================

``make signoff`` on commit b502dcd, which lowers the tree builder's slew
target from 45 to 38 ps after run release-1.0 read 62.8 ps at TT at one
leaf clock buffer's input. The build folder is the working copy's, which the
stages rebuilt from the committed files (a stage reruns when its inputs'
content changes), not a fresh clone. ``report-excerpt.txt`` has the summary
lines.

* ``SIGNOFF PASS bfs_bank: 29 passed`` and ``SIGNOFF PASS bfs_tile: 30
  passed`` (not in release mode), the figures within 2% of
  ``runs/signoff.csv``.
* Project checks: all pass (scan shift, clock slew, clock trees, SLVT share,
  flat timing, round trip, four-state reset check, floorplan checks), and
  ``make signoff`` ended without an error.

================================ ============================================
figure                           value
================================ ============================================
clock slew at clock-tree pins    56.8 ps at TT (limit 60), 69.5 at SS, 52.1
                                 at FF; 42.0 ps at register and macro pins
setup at SS                      +2.2 ps, from ``rin_data[54]`` to the remote
                                 input's ``port_ready`` (+18.7 ps in
                                 release-1.0)
hold at FF                       +9.9 ps
flat timing, both levels         setup +11.5 ps, hold +8.1 ps
clock trees at TT                ``clk`` 213.6 to 343.3 ps (skew 129.7),
                                 ``axi_clk`` 287.6 to 331.5 ps
clock trees at SS                ``clk`` 281.2 to 464.2 ps, ``axi_clk`` 383.4
                                 to 443.1 ps
top cells                        64,165 synthesized, 78,666 placed; SLVT 3.3%
static drop, power               1.29% VDD, 1.50% VSS; 425.6 mW (estimates)
workloads                        5.96 probes a cycle over 123,042 cycles;
                                 10% search 272,868 cycles
================================ ============================================

The setup margin fell from 18.7 to 2.2 ps on an input port path whose
inputs the ECO round pads for hold 8 ps under their budget; it passes, but
thinly.
