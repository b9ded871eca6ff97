Tile sign-off, recorded
=======================

A whole sign-off run of ``bfs_tile`` with ``--record``, in a clean clone of
commit d38f176, after ``make`` had rebuilt both levels from the checkout and
run bank-signoff-3 had signed off the bank. It wrote the tile's figures into
``runs/signoff.csv``. ``report-excerpt.txt`` has the summary lines.

``SIGNOFF PASS bfs_tile: 29 passed``, the first for the tile. Against run
tile-signoff-7 the RTL has the remote edge total and the resized buffers
(run frontend-1), the spine is 113.02 um (run tile-place-3), the bumps
follow the banks' centre lines at a 30.826 um column pitch, and the flow
repairs hold to 8 ps after the route.

================================ ============================================
figure                           value
================================ ============================================
setup, worst of both modes       +18.8 ps at SS (work queue read pointer to
                                 its count)
hold, worst of both modes        +4.8 ps at FF, from ``rout_ready`` to the
                                 remote output's ``sent`` register
shard-local workload             5.96 probes a cycle, 123,042 search cycles
                                 (limits 5.5 and 130,000)
10% remote-share workload        2.41 probes a cycle, 272,868 search cycles
                                 (limit 285,000), 233,016 messages each way
die                              320.706 x 294.30 um, 94,384 um2
top cells                        64,165 synthesized, 64,057 counted by the
                                 size check (at most 195,000 on a setting of
                                 130,000), 78,299 placed
static drop                      1.29% VDD, 1.50% VSS (limit 2%, estimate)
power on the shard-local run     425.5 mW (estimate; each bank counts with
                                 the 48.0 mW of its own run)
clock slew at clock-tree pins    48.8 ps (limit 60)
mutants                          26 of 30, 18 of 20 in control logic
coverage                         99.5% of lines, 98.1% of branches
router markers, DRC, LVS         0, 0, 0 opens and shorts
================================ ============================================

The hold figure is under the 5 ps that the plan's closure keeps at FF on
every endpoint. The route's ECO round had repaired hold to 8 ps in the
flow's own analysis, and the sign-off command's read the port path 3.2 ps
lower, so commit f53d5c9 raises the ECO round's hold margin to 11 ps (the
sign-off command's slack check then read +8.1 ps). Flat timing across both
levels read the port paths lower still, 0.3 ps on this layout and 3.9 ps
with the 11 ps margin, from ``rst_n`` to the AXI slave's ``ports_open``,
because it takes the clock's mean arrival over the banks' registers too.
The next commit repairs the inputs against a minimum delay 8 ps under
their budget, which puts the delay at the ports. The release run has both.

``bfs_tile_units.png`` is the placement of this layout drawn by
``scripts/layout_picture_units.py`` (``make picture-units``): the banks
light blue with their SRAMs dark grey, the page buffers dark green, and the
top's registers and clock gates by unit: crossbar red, front end (work
queue, offset fetcher, page requests) orange, edge stream green, record
packer purple, feeder cyan, remote ports pink, AXI4-Lite blue, control and
direction rule olive, other logic grey.
