ECO 1 layout: the remote map in release 1.3's routed tile
=========================================================

The ECO's stages (``make eco1-gds``: netlist change, ECO rows, placement,
clock leaves, scan, route, repair, fill, GDS) on release 1.3's routed tile,
rebuilt from the frozen sources, and the sign-off command's whole run of
``bfs_tile_eco1`` on the result of the second attempt. The ECO does not
close: setup at SS misses by 87.4 ps in sign-off. Summary lines of the run
are in ``report-excerpt.txt``, and the picture by unit shows the ECO's cells
in black.

Two attempts were made, each a full pass of the stages from the netlist
change on:

* Attempt 1 (RTL of commit 2e0954a). The work queue read the remote list's
  windows through a second 512-bit entry mux at the remote list's position,
  ANDed them with the map entry, and decided each map request from the OR
  of the group's four 64-bit bank words. The bank-word flops, which the ECO
  may not size, then drove three trees of logic over the spine. Their clock
  to output reached 193 ps, and some 15 new levels followed to the remote
  list's choice, the entries' count and the map queue's clock gate enables.
* Attempt 2 (RTL of commit a17eba7). Each map half is stored already ANDed
  with its group's frontier bits, so the remote list reads its windows from
  the map entry alone, and with the map off from the local list's windows.
  The request side reads a registered flag per bank entry instead of the
  wide OR. The bench figures stay as they were (one remote edge with the
  map on: 126,202 cycles, 5.81 probes a cycle, against 125,852 for attempt
  1, since a request now starts a cycle after the scan).
* Within attempt 2 the final stage also let frozen cells change threshold
  voltage within their footprint. The repair found no such change that
  helped, and no frozen cell changed.

======================================== =================== ===================
figure (layout stages' own reports)      attempt 1           attempt 2
======================================== =================== ===================
endpoints with new cones, new registers  418, 2,192          418, 2,236
cells added (netlist, clock, scan,       12,895 (7,588, 384, 14,069 (7,702, 351,
route, repair)                           120, 4,640, 163)    122, 5,758, 136)
frozen gates swept                       1,431               1,453
frozen cells moved or resized            0                   0
nets routed again                        94,320 (whole       95,503 (whole
                                         reroute)            reroute)
DRC markers after the route              0                   0
setup at SS, worst                       -145.8 ps           -110.1 ps
setup at SS, total                       -15.6 ns            -10.2 ns
hold at FF, worst                        +11.1 ps            +10.8 ps
slew and load misses                     14 (up to 507 ps)   0
======================================== =================== ===================

The frozen tile reads +6.2 ps of setup at SS and +11.0 ps of hold at FF in
the same stage's timing. Sign-off on attempt 2 reads setup at SS -87.4 ps
on 166 of 51,877 endpoints (-4.27 ns in all) and one output, page_req_data
bit 35, 15.4 ps late; hold at FF, electrical rules, equivalence with the
patched synthesized netlist, LVS, gate-level simulation and the frozen
pins, pin order and outline pass.

What is left after attempt 2 is the frozen path of the local list, from the
list's entry pointer through the 512-bit entry mux and the window choice to
the entries' count, which the ECO lengthens by the held-entry logic (an
entry goes back to its bank only when both lists have passed it), and the
offset walk's ``pair_start`` registers, whose cones the patched synthesis
resolves differently at an out-of-range read of the offset beat buffer
(``offset_fetch_beats``: a pointer value the buffer never holds), so that
they take new cones far from their registers. Both run through frozen cells
that the ECO may not size or move, over wires that the spine's 65% use
lengthens.

The route of both attempts did not converge incrementally (72,184 markers
left after two iterations in attempt 1), so the route stage routed every
signal net again from the kept cells, which the [frozen] table allows: it
keeps pins, pin order, outline and placement, not wires. Filler was taken
out of 1,080 row segments of the spine (most of it), since the rows are
65% used and the new cells, 1,500 um² with their buffers, need a 75% cap
to route.

A third attempt would move the held-entry release off the local list's
path (a cycle later, with the entry count kept consistent) and place the
offset walk's new cones beside its registers. It was not made.
