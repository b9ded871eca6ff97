Release 1.0
===========

In a clean clone of commit c68b0a9, with ``build/`` a new empty folder:
``make signoff SIGNOFF_ARGS=--release``, which rebuilt both levels from the
checkout, ran the sign-off command on each in release mode and ran the
project's own checks, and then ``make handoff`` and ``make
picture-units``. ``report-excerpt.txt`` has the summary lines of all of
them.

* ``SIGNOFF PASS bfs_bank: 29 passed``, release mode, the figures within 2%
  of ``runs/signoff.csv``.
* ``SIGNOFF PASS bfs_tile: 30 passed``, release mode, likewise.
* The project's own checks: all pass but one. The tile's clock slew at TT
  is 62.8 ps against the 60 ps limit at one pin, the input of the leaf
  clock buffer ``clkbuf_leaf_8_clk_tap1_out``, which its driver reaches over
  a 167 um branch (72.0 ps at SS, 59.7 ps at FF). Every register and macro
  clock pin is within it (48.8 ps), and so is the sign-off command's clock
  check. ``make signoff`` therefore ended with an error.
* ``make handoff`` built all 19 views and its check passed; the MANIFEST
  names commit c68b0a9 and both levels' sign-off as passed on this layout.

================================ ===============================================
figure                           value
================================ ===============================================
shard-local workload             5.96 probes a cycle, 123,042 search cycles
10% remote-share workload        2.41 probes a cycle, 272,868 search cycles,
                                 233,016 messages each way
bank setup, hold                 +122.8 ps at SS, +9.4 ps at FF
top setup, hold                  +18.7 ps at SS (``rin_data[49]`` to the
                                 remote input), +9.6 ps at FF
flat timing, both levels         setup +18.8 ps, hold +8.6 ps
static drop                      bank 0.47% VDD, 0.50% VSS; top 1.29% VDD,
                                 1.50% VSS (estimates)
power                            bank 48.0 mW, tile 425.5 mW on the
                                 shard-local run (estimates)
cells                            bank 9,181 synthesized, 12,183 placed; top
                                 64,165 synthesized, 78,791 placed; all placed
                                 176,255
die                              bank 102.762 x 69.39 um (core 6,763.5 um2);
                                 tile 320.706 x 294.30 um
clock trees at TT                bank 115.9 to 152.0 ps; tile ``clk`` 206.8 to
                                 339.9 ps (skew 133.2, the banks' trees in),
                                 ``axi_clk`` 285.5 to 328.9 ps
clock trees at SS                bank 160.7 to 211.1 ps; tile ``clk`` 270.5 to
                                 452.5 ps, ``axi_clk`` 381.3 to 440.3 ps
clock slew at TT                 bank 48.5 ps; tile 62.8 ps at one clock buffer
                                 input, 48.8 ps at the registers (limit 60)
SLVT share                       bank 1.3%, tile 3.0%
scan shift                       bank 4 chains of 703 to 704 flops; tile 36
                                 chains of 103 to 7,565 flops
round trip                       9 cycles for every bank (limit 12)
mutants                          bank 29 of 30, 19 of 20; tile 26 of 30, 18 of 20
coverage                         bank 99.4% lines, 98.6% branches; tile 99.5%,
                                 98.1%
================================ ===============================================

``bfs_tile_units.png`` is the placed tile of this run by unit, drawn by
``scripts/layout_picture_units.py``: the banks light blue with their SRAMs
dark grey, the page buffers dark green, and the top's registers and clock
gates by unit (crossbar red, front end orange, edge stream green, record
packer purple, feeder cyan, remote ports pink, AXI4-Lite blue, control and
direction rule olive), other logic grey.
