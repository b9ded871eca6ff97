Delivered layout 1: the patched tile laid out afresh
====================================================

The delivered tile (release 1.3's RTL with the patches in ``eco/``, the
register-port and DRAIN mends included) laid out from its synthesized
netlist by the tile's own stages, with the clock port offset budget of
50 ps, instead of as an ECO on release 1.3's routed tile. The ECO had
missed setup at SS by 81.0 ps after three attempts (runs eco1-layout-1 to
eco1-layout-3), on frozen cells that could neither move nor be sized. Four
layouts were made in working copies at 8 threads; the figures of the
stages are the flow's own, on its extraction, and those of sign-off are the
sign-off command's.

=============================== =========== ========== ============== ============ =====================================
layout                          stage setup stage hold sign-off setup sign-off hold result
=============================== =========== ========== ============== ============ =====================================
spine free to widen, own pins   +5.7 ps     +11.1 ps   —              —            die 90,441 um2, off the outline
spine 105.84 um, own pins       +8.4 ps     +10.8 ps   —              —            [frozen] fails: 828 pin shapes moved
frozen pins                     -1.1 ps     +10.7 ps   +6.7 ps        +6.7 ps      electrical fails: 2 pins over 320 ps
frozen pins, slew round         -1.8 ps     +10.4 ps   see release-1.5             no slew, capacitance or fanout miss
=============================== =========== ========== ============== ============ =====================================

Spine. The tile's floorplan widened the spine while the top's cells filled
its rows past 50%. The patched netlist's 14,257 um2 of cells took it from
105.84 to 115.02 um and the die to 90,441 um2, over the 88,000 um2 goal and
off release 1.3's outline. The floorplan now widens the spine only when the
settings allow it, and the delivered tile's settings do not: its cells fill
the rows to 54.9%. With the spine at 105.84 um the route left no marker.

Pins. The sign-off command's run on that layout failed its [frozen] table
on the pins::

    FAIL  frozen       1 of 3 items passed, 467 s
        fail pins: 828 changes: axi_araddr[10] (was M5 146.88 280.176 146.904 280.26, is M7 114.816 280.191 114.848 280.26), ...
        fail pin_order: 804 changes: ...

The pin placer chooses each pin's place in its band from the netlist. The
floorplan now takes every pin from a file when the settings name one, and
make writes that file from release 1.3's floorplan (904 shapes, the same as
in its final DEF). The [frozen] table then passed.

Timing with the frozen pins. Global placement read -133.6 ps (-35.4 ps with
the pins free), and the tree stage's repair brought setup to +8.8 ps. After
the route and the ECO stage one endpoint stood at -1.1 ps on the flow's
extraction: an ``axi_clk`` to ``clk`` crossing from ``request_write`` into
the register file's ``remote_edges[27]``, whose D input carries five hold
buffers that the offset budget's 58 ps of hold uncertainty asked for. The
sign-off command read it at +13.0 ps and the tile's worst setup at +6.7 ps,
on the path from ``rin_data[53]`` to ``u_remote_in.port_ready``; hold read
+6.7 ps at FF. That run passed every other check but these::

    FAIL  electrical   11 of 13 items passed, 773 s
        fail slew/func/SS: 2 pins over; worst rebuffer12306/A 0.3354 ns (at most 0.32), _088641_/A2 0.3214 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 798 s
        fail pending/setup/func/SS: nothing fails under the pending row bfs_tile_eco1:slack:setup/func/SS: remove the row
    OPEN  record       0 of 1 items passed, 0 s

Slew. Both slow nets were driven by buffers that the ECO stage's setup
repair had placed on the incremental global route's estimates, and that the
router then made longer. The ECO stage now ends with a slew round when the
extracted wires show a slew or capacitance miss. A first version ran
``repair_design`` there: on the incremental route's estimates it found 361
slew violations and 637 long wires, resized 4,661 cells and inserted 6,075
buffers, so the round moved 11,073 cells and routed 17,319 nets again for
three misses. It was stopped. The round now sizes up only the drivers of the
nets that miss, to a cell of the same function and threshold with at least
half again its area: 2 drivers, 4 cells moved, 4 nets routed again, and the
stage's report lists no miss. The frozen tile has no miss, so its layout is
unchanged.

Each change to the tile's floorplan, settings or ECO stage was checked on
the frozen tile, whose final DEF stayed byte for byte the one built before
the changes. Not run here: the project's own checks on these layouts, which
release-1.5 runs on the last one.
