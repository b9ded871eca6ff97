Tile placement, first passes
============================

The top level ``bfs_tile`` was synthesized with the placed bank's views and
taken through global placement on its designed floorplan: four mirrored
pairs (left column MY), 4.86 um plain channels, the page buffers stacked
beside pairs 0 and 1, the crossbar held to the centre, ports on the north and
south edges, and an M8 and M9 mesh. ``bfs_tile_placed.png`` and
``bfs_tile_congestion.png`` are the first placement.

Size
----

The first synthesis gave 63,463 top cells (22,654 registers) against the
plan's 16,000. The crossbar with its claim network is about 17,900 cells and
the front end about 32,400, most of them the buffers of bank words, offset
beats and segment descriptors. A 45 um spine cannot hold them, so the spine
was widened to 90.88 um and the die to 286.4 x 278.1 um. The size check's
limit, 1.5 times the 32,000 cells of the locked limits, is exceeded and stands
in the pending list.

Timing
------

=================================== ================ ================ =========
run                                 WNS at SS        TNS              failing
=================================== ================ ================ =========
first placement (commit 10266c6)    -428 ps          -174 ns          2,076
after RTL pipelining (86cd85b)      -403.8 ps        -15.0 ns         360
same, one repair pass by hand       -403.8 ps        -2.36 ns         19
=================================== ================ ================ =========

The first run's worst groups were:

* ``rst_n`` to the AXI ready and valid outputs, -428 ps. The path launches
  on a ``clk`` edge in the middle of an ``axi_clk`` cycle, and with 330 ps
  outside at the input and half of ``axi_clk`` outside at the output it has
  -358 ps before any logic::

      Startpoint: rst_n (input port clocked by clk)
      Endpoint: axi_wready (output port clocked by axi_clk)
       943.0  943.0   clock clk (rise edge)
       330.0 1273.0 v input external delay
        34.4 1318.3 v _090205_/Y (AND2x2_ASAP7_75t_SL)

* ``axi_rst_n`` into ``clk`` registers, -259 ps on 407 endpoints.
* Deep logic in the offset fetcher's range and tail formers, the page
  requests and the crossbar's bank queues, about -320 ps.

The fixes: ``axi_rst_n`` is registered on ``axi_clk`` before the ``clk``
side uses it; the clk logic takes registered reset copies; the range and tail
flags are precomputed from registers (each with an assertion that it equals
the compare it replaces); the crossbar's picks are registered, which adds one
cycle to the round trip (9 of 12). The reset-port-to-output paths cannot be
met by any logic, so the interface note now has every port output drop from
the first reset edge, and a later commit takes the combinational gating out.
That RTL has not been placed yet. Shift mode, hold and routing were not run
in these passes.
