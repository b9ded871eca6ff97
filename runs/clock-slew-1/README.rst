Clock trees at the slow corner
==============================

The specification wants each clock tree built to meet the 60 ps slew limit
at clock-tree pins at the slow corner. Release 1.1 (run release-1.1) met it
at TT, where the sign-off command holds the register and macro clock pins
to it, but not at SS at every pin of the tree:

* bank: 60.4 ps at SS at the input of ``clkbuf_leaf_11_clk``;
* tile: 69.5 ps at SS at the input of ``clkbuf_leaf_6_clk_tap1_out``, with 15
  pins over 60 ps, all inputs of clock buffers on long buffer-to-buffer nets
  (the tree builder's estimate, at a slew target of 38 ps, is on M5 wire,
  while the routed nets also use thinner layers).

Two builds in the working copy's build folder, each judged with the sign-off
command's parasitics, slack and clock checks (``signoff run --only``, in
folders of their own) and the project's clock slew script at every clock-tree
pin.

========================= ================= ================= =================
step                      bank worst at SS  tile worst at SS  tile setup, hold
========================= ================= ================= =================
release-1.1               60.4 ps           69.5 ps           +2.2 ps, +9.9 ps
slew targets 40 / 30 ps   54.9 ps           62.0 ps           +18.7 ps, +9.5 ps
and clock gates ICGx2     54.9 ps           57.2 ps           +7.5 ps, +10.0 ps
========================= ================= ================= =================

With the tree builder's slew target lowered (bank 45 -> 40 ps, tile 38 ->
30 ps) the buffer-to-buffer nets came within the limit; the tile's worst pin
was then the output of an ``ICGx1`` clock gate that drives the root buffer
of its own subtree over 10.8 um of wire (62.0 ps at SS). The tile's 256 clock
gates that drive a clock buffer now take ``ICGx2`` after the tree is built;
the worst pin at SS is then a leaf buffer's input at 57.2 ps, 49.4 ps at TT
and 47.2 ps at FF. The bank's worst is 54.9 ps at SS and 49.6 ps at TT.

The sign-off command's equivalence, gate-level simulation, electrical,
parasitics, slack and clock checks passed on the tile with the ICGx2 gates,
and the scan chains of the tile shifted clean with a model of ICGx2. Bank
setup +112.6 ps and hold +9.4 ps. Cell area: bank 1,990.1 um2 (2,000.3
before), tile 14,574.7 um2 (14,528.4 before), counted without fill and tap
cells.

The project's clock slew check now judges SS as well as TT; on release-1.1's
layouts it fails (60.4 ps and 69.5 ps at SS), as it must.
