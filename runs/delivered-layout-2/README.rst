Delivered layout 2: the clock tree's slew and the hand-off's own timing
======================================================================

Release 1.5's delivered tile missed two figures (run release-1.5). The
project's clock slew check read 74.4 ps at TT and 80.8 ps at SS at the
inputs of three leaf buffers of the gated tree ``_027652_``, against 60 ps
at every clock-tree pin. And the hand-off's own views, its netlist, its
SPEF (the flow's extraction) and its SDC, read -1.4 ps of setup at SS in
``func``, where the sign-off command's own extraction of the same layout
read +6.7 ps. This run lays the delivered tile out again by the tile's
flow, three times, at the pinned 8 threads on one machine, from the same
netlist, floorplan and placement, in the working copy; each change of the
tile's scripts was checked on release 1.3's tile, whose final DEF stayed
byte for byte the same.

Figures: "flow" is the ECO stage's own report on the final extraction
(setup at SS, hold at FF); "sign-off" is the sign-off command's slack
check (``--only slack,electrical,clocks``, setup at SS, hold at FF);
"hand-off" is ``make handoff-timing`` on the views that ``make handoff``
wrote from that layout; "clock slew" is ``make clock-slew-eco1`` on the
sign-off command's parasitics of that layout, the worst clock-tree pin at
TT and SS.

=================================== ============ ============ ============ ==================================
layout                              flow         sign-off     hand-off     clock slew, TT / SS
=================================== ============ ============ ============ ==================================
A: tree buffers 40 um apart,        +6.0 ps,     +8.7 ps,     +3.4 ps,     49.9 / 60.2 ps: FAIL, a register
timing rounds                       +7.7 ps      +8.2 ps      +8.3 ps      pin on the lower page buffer's leaf
B: A, page buffers on leaves        +7.5 ps,     +16.3 ps,    +8.2 ps,     91.8 / 97.3 ps: FAIL, one tree
of their own                        +11.0 ps     +8.7 ps      +11.0 ps     net routed round the page buffer
C: B, clock nets routed first       +7.0 ps,     +15.9 ps,    +6.9 ps,     37.7 / 49.2 ps: PASS
                                    +11.0 ps     +8.7 ps      +11.1 ps
=================================== ============ ============ ============ ==================================

Layout C is the delivered tile of release 1.6; its settings are in
``flow/tile/delivered.tcl``.

The hand-off's own timing
-------------------------

``make handoff`` now ends with ``make handoff-timing``, which times each
level on its hand-off netlist, SPEF and SDC, one mode and corner to a
session, and fails on a negative setup or hold slack, on an ideal clock, on
a driven net that the SPEF leaves out and on any input it cannot read. On
release 1.5's views, in the working copy before these layouts, it failed
all twelve sessions on ideal clocks: the delivered SDCs had lost their
``set_propagated_clock`` line, so an integrator would have timed ideal
clocks. The hand-off SDCs now end with it. With that line, the tile read
-1.4 ps of setup at SS in ``func``, from ``u_axi_regs.request_write`` to
``u_axi_regs_file.remote_edges[27]``, an ``axi_clk`` to ``clk`` crossing,
and every other session passed. On that layout the flow's extraction reads
the worst paths about 5 ps later than the sign-off command's.

The ECO stage had judged setup on the route stage's extraction, and its own
new wires took the margin back: release 1.5 ended the stage at -1.8 ps on
the final extraction. The stage now goes on with timing rounds, up to two,
while the final extraction, which is the hand-off's SPEF, reads setup under
5 ps or hold under 11 ps. On layout C the rounds started at +1.5 ps and
+2.1 ps and the stage ended at +7.0 ps; the hand-off's views read +6.9 ps
(``u_offset_fetch.u_walk.pair_start[7]``) and sign-off +15.9 ps (the port
path from ``rin_data[61]`` to ``u_remote_in.entry_current[0]``).

The clock tree's slew
---------------------

Release 1.5. The tree builder aims its slew at register pins only; the
inputs of its own buffers are not bounded. The level-3 buffer
``clkbuf_3_5__f__027652_`` at (175.5, 202.5) um, east of the lower page
buffer (x 140.1 to 173.4 um, y 169.3 to 216.1 um), drove seven leaves over
one 133.6 um net, three of them at x 132 um west of the macro. Placement's
estimates put every tree pin under 50 ps, so they do not tell such nets;
the global route's estimate does. Re-run from release 1.5's placement with
the tree stage alone changed, the global route's estimate read, at SS:

============================ ================ ============== ===========================
buffers at most              worst tree pin   pins over 60   setup at global route
============================ ================ ============== ===========================
the builder's own choice     107.8 ps         23             -73.5 ps
60 um                        61.9 ps          2              —
50 um                        87.0 ps          8              —
40 um                        54.7 ps          0              -32.6 ps
============================ ================ ============== ===========================

At 40 um the tree has 3,169 clock buffers against 2,836, the mean clock
arrival at the top's registers is 573.1 ps against 433 ps, and ``axi_clk``
is delayed by 25 buffers against 19 to follow it.

Layout A (40 um). The routed tree's buffers all read under 55 ps at SS, but
one leaf's register clock pins reached 60.2 ps
(``u_offset_fetch.u_walk.pair_start[29]``): the tree stage hangs each page
buffer's clock pin on the nearest leaf of the register tree, and the new
tree's nearest leaf to the lower page buffer, ``clkbuf_leaf_67_clk_tap0_out``,
already clocked 21 registers. The page buffer's clock pin is 25 fF, the 21
registers' about 8 fF and the wire 6 fF, so the leaf drove 38 to 41 fF,
with 52.7 ps at its own output. The ECO stage's first round left setup at -24.1 ps on the final
extraction (the offset walk, from ``u_offset_fetch.u_beats.read_pointer[3]``
to ``u_walk.pair_end[4]``, its launch clock 72 ps later than the capture
clock across two taps); the timing rounds took it to +1.2 ps and then to
+6.0 ps.

Layout B (page buffers on leaves of their own). Each page buffer now gets a
clock buffer of its own beside the nearest register leaf, driven by the same
net. The register and macro clock pins fell to 29.1 ps at SS, and the page
buffers' clocks arrive 16.6 and 20.1 ps after the registers' mean (20.5 and
24.6 ps in layout A). One tree input then read 97.3 ps at SS,
``clkbuf_5_1__f__027649_/A``, with about the same at FF, so it was the wire:
the net ``clknet_4_3_0__027649_`` joins a level-4 buffer at (135.6, 206.6)
um, west of the lower page buffer, to two level-5 buffers, one of them at
(175.7, 206.8) um east of it, a span of 48 um. The macro blocks M1 to M4
only, and in layout A the same net, on the same placement, crossed it on M6
in 57.2 um. In layout B the global router's congestion rounds took it 172.7
um round the macro's south end, with 25.8 fF of wire.

Layout C (clock nets routed first). The route stage now holds every clock
net to 1.5 times the span of its pins plus 20 um, which the router takes as
a greatest length: such nets are laid first and give way last. Release 1.3's
tile routes every clock net inside that bound, layout A all but two (the
tap net ``clk_tap0_out``, 111.8 um against 77.5) and layout B all but the
one above. In layout C all 3,507 clock nets are inside it, the longest
detour is 40.8 um over a 63.0 um span of ten pins, and the worst clock-tree
pin reads 49.2 ps at SS (``clkbuf_leaf_0__027591_/A``) and 37.7 ps at TT.

Not run here: the project's other checks and the sign-off command's other
checks on layouts A to C; release-1.6 runs them all on layout C.
