Mohaka-BFS tile integration
===========================

``bfs_tile`` is one tile of the 64-tile accelerator, delivered as a hard
block with eight copies of the hardened ``bfs_bank`` inside. It talks to its
NoC router on the north edge (edge-page read, record write), to software on
the north edge (AXI4-Lite), and to the other tiles through the router on the
south edge (remote VISIT messages). Here we give what the chip around it
must provide. What is seen at each port and register is in the Mohaka-BFS
tile interface, and the outline, pins and channels in the Mohaka-BFS
floorplan note.

The block that we deliver, the delivered tile, is release 1.3's RTL with
the patches in ``eco/``: the remote map of ECO 1, an AXI4-Lite response that
stays offered through ``rst_n``, and a command's clear of the done bits that
wins over a done bit set in the same cycle. The tile's flow lays it out
afresh inside release 1.3's outline and with its pins, and its sign-off
configuration is ``bfs_tile_eco1``. The bank is release 1.3's.

``make handoff`` builds the views that go with this note under
``build/handoff/``: GDS, the bank's LEF and Liberty at SS, TT and FF,
netlists, SPEF, SDC for each level and mode, and the port budgets. In run
release-1.6 it built 19 views of the bank and the delivered tile,
listed with their checksums in ``build/handoff/MANIFEST``, and its own checks
of them passed: every view present and not empty, and each level timed on
its own netlist, SPEF and SDC of each mode, one corner to a session, with
no negative setup or hold slack (section Sign-off). The kit's
extraction rules have one corner, so each level has one SPEF, which serves
the SS, TT and FF timing corners alike, as it does in sign-off. The SPEF is
the flow's extraction of the routed database, whose net names match the
delivered netlist.

Run release-1.6 is the release: ``make signoff SIGNOFF_ARGS=--record`` and
then ``make handoff``, in a clean clone of commit 6bb575b. Every figure
measured on a layout or in simulation names the run that measured it.
Figures marked as estimates rest on the SRAMs' typical-only views or on
their stated power.

Clocks
------

The tile has two clocks and no asynchronous crossing.

============= ========= ================================================================
port          period    source
============= ========= ================================================================
``clk``       943 ps    core clock of the top and the banks
``axi_clk``   1,886 ps  ``clk`` divided by two outside the tile, 50% duty cycle
============= ========= ================================================================

The constraints declare ``axi_clk`` as a clock generated from the ``clk``
port, divided by two, so each rising edge of ``axi_clk`` falls on a rising
edge of ``clk`` at the ports. Paths between the two domains are timed as
synchronous, with a budget for the offset between the two ports (below). Register accesses cross by a toggle
handshake whose every path is timed, and there is no synchronizer. The AXI4-Lite
ports are timed on ``axi_clk`` itself, so the AXI master launches and
captures on ``axi_clk`` (or on the ``clk`` edges on which ``axi_clk`` rises).

The integrator must provide:

* ``clk`` and ``axi_clk`` from one source, with the divider outside the
  tile.
* Each rising edge of ``axi_clk`` at its port within 50 ps of the rising
  edge of ``clk`` on which it falls, before or after it, in both modes. The
  tile's constraints carry this offset as inter-clock uncertainty on every
  crossing, on top of the clocks' own uncertainty, so sign-off and flat
  timing close with it. Timed without the budget, the crossings of the
  delivered tile allow ``axi_clk`` to lead ``clk`` by 63.4 ps and to lag it
  by 59.0 ps (run release-1.6, both modes at SS and FF). The lead is bound by
  the hold of ``u_axi_regs_file.sizes_written`` at FF (an ``axi_clk`` to
  ``clk`` crossing), the lag by the hold of ``u_axi_regs.read_data[28]`` at
  FF (``clk`` to ``axi_clk``).
* Clock jitter within the uncertainty that the constraints assume, 28 ps
  for setup and 8 ps for hold on both clocks.
* In scan shift, ``axi_clk`` at the same 10 ns as ``clk`` and in phase with
  it, not divided (section Scan).

The delivered tile's trees add this insertion delay after each clock port,
to every register and macro clock pin, the banks' own trees included from
their timing views (run release-1.6). The skew is the spread between the
earliest and the latest of those pins. The integrator balances its own
registers against the mean arrival at the port registers (section Port
budgets).

======= ================= ========= ================= =========
clock   insertion, TT     skew, TT  insertion, SS     skew, SS
======= ================= ========= ================= =========
clk     388.3 to 479.4 ps 91.0 ps   517.5 to 636.1 ps 118.7 ps
axi_clk 409.1 to 478.0 ps 68.9 ps   542.1 to 632.9 ps 90.8 ps
======= ================= ========= ================= =========

The slew at clock-tree pins is limited to 60 ps at TT. The sign-off command
holds the register and macro clock pins to it, and reads at most 28.3 ps in
the bank and 22.3 ps in the delivered tile. ``make own-checks`` reads every
pin of each tree, buffers included, in both modes at SS, TT and FF, and
judges the TT and SS figures against the same limit, since the
specification wants the tree built to meet it at the slow corner. Both
levels pass (run release-1.6):

============== ======== ======== ======== ========================================
level          TT       SS       FF       worst pin
============== ======== ======== ======== ========================================
bank           49.6 ps  54.9 ps  49.2 ps  input of ``clkbuf_leaf_40_clk``
delivered tile 37.7 ps  49.2 ps  36.3 ps  input of ``clkbuf_leaf_0__027591_``
============== ======== ======== ======== ========================================

The delivered tile's register and macro clock pins read at most 22.3 ps at
TT and 29.0 ps at SS. Its tree builder keeps its buffers at most 40 um
apart, each page buffer's clock pin has a leaf buffer of its own beside the
nearest register leaf, and the router lays the clock nets first, each held
to 1.5 times the span of its pins plus 20 um, so that no tree net runs
round a page buffer. The tile's SDC sets no clock-path transition limit.
The tree builder's slew target is 40 ps in the bank and 25 ps in the tile,
and each of the tile's clock gates that drives a clock buffer is an ICGx2:
an ICGx1 there reached 62.0 ps at SS at its output (run clock-slew-1).

Resets
------

``rst_n`` belongs to ``clk`` and ``axi_rst_n`` to ``axi_clk``. Both are
synchronous and active low, and each is timed as an input of its own clock
with the budget of section Port budgets (330 ps and 943 ps outside). The tile
has no reset synchronizer, so the integrator must assert and release each
reset synchronously to its clock.

===================== =========================== ===================================================
reset                 minimum length              what it resets
===================== =========================== ===================================================
``rst_n`` alone       4 cycles of ``clk``         the whole ``clk`` domain, the banks and the
                                                  registers; bitmaps are undefined afterwards
``axi_rst_n`` alone   2 cycles of ``axi_clk``     the AXI4-Lite slave only; an access in flight
                                                  is dropped without a response
both                  4 of ``clk``, 2 of          everything
                      ``axi_clk``
===================== =========================== ===================================================

With four cycles of ``clk`` the AXI slave, which samples ``rst_n`` on
``axi_clk``, sees the reset at two of its edges. The testbench applies each
reset alone and both together at these lengths, in every cycle of a
register access. The exact effect of each reset is in the Mohaka-BFS tile
interface, section Resets.

Every ready and valid output drops from the first clock edge at which its
reset is low, from a register and never combinationally from the reset
port. The AXI4-Lite readies also drop from the first edge at which the
slave samples ``rst_n`` low, but a response that it already offers stays
offered through ``rst_n`` until the master takes it. After a reset,
``page_rsp_ready`` rises after the second rising edge of ``clk`` at which
``rst_n`` is high, and the AXI4-Lite readies after the first rising edge of
``axi_clk`` at which the slave samples both resets high. ``rin_ready`` stays low until START, and the tile's valids stay low
until a command gives them work. After ``rst_n`` software writes the
configuration registers again, since they reset with it, and issues CLEAR
before SEED.

Drain and reset across tiles
----------------------------

A search in progress is stopped in every tile together, so that no beat or
message of it reaches the next one. The sequence:

1. Software writes DRAIN to every tile. DRAIN is taken in any state.
2. Software waits for drain done in every tile, and until the sums of
   REMOTE_SENT and REMOTE_RECEIVED over all tiles are equal. The router then
   holds no message for any tile.
3. Software then either writes CLEAR to every tile, which starts a new search
   without a reset, or asserts ``rst_n``. If it resets, it holds the router's
   tile-side ports in reset with the tile.
4. After a reset, software writes the configuration registers and CLEAR.

What the router must do at the tile's ports:

* From DRAIN to drain done, accept the page requests still offered (two at
  most), and deliver every beat of every request it has accepted, each
  request in order and whole, with ``page_rsp_last`` on its last beat. The
  tile takes every beat and discards the ones that arrive after DRAIN.
* Keep taking ``rec_`` and ``rout_`` beats through DRAIN and CLEAR. Records
  already decided and messages already queued are still sent, and drain
  done waits for them.
* Deliver remote messages to the tile through DRAIN and until CLEAR. The
  tile keeps ``rin_ready`` high then while its queue has room, and counts
  and discards each message, except the last two that it takes in CLEAR,
  which wait undecided for the next START (Mohaka-BFS tile interface,
  section Commands). After the drain sequence above no message is in
  flight at CLEAR.
* Reset its tile-side ports with ``rst_n``. At the first edge of ``clk`` at
  which ``rst_n`` is low it drops ``page_rsp_valid``, ``rin_valid`` and its
  readies, as the tile drops its own, and it discards every beat and message
  it holds for the tile. A valid held across the reset would deliver a beat of
  the old search to the new one.
* In normal operation, make none of its readies wait on a transfer at
  another port of the same tile, as the tile's own do not:
  ``page_rsp_ready`` never waits on ``rec_ready``, and ``rin_ready`` never
  on ``rout_ready``. A stalled record port stops the banks and then new
  page requests, and a stalled ``rout_`` holds back level done.
* Deliver each remote message only to the tile that bits [22:17] of its
  target name. The router may hold messages for a tile whose ``rin_ready``
  is low. A tile opens ``rin_`` at START, and software starts every tile's
  level before it waits on any, so a held message is always taken.

The testbench's model of the router resets its tile-side ports with
``rst_n`` and is the only router that this sequence has run against.

Scan
----

The tile has full scan with 36 chains, each from ``scan_in[k]`` to
``scan_out[k]`` on the south edge. Each chain stays in one clock domain, so
there are no lockup latches.

=============== ================================= ===================== ==================
chains          logic                             clock in shift        flops (release-1.6)
=============== ================================= ===================== ==================
4b to 4b + 3    bank b (``u_bank0`` to            ``clk``               703, 703, 703, 704
                ``u_bank7``)
32 to 34        the top's own logic               ``clk``               8,310, 8,310, 8,311
35              the AXI4-Lite slave               ``axi_clk``           103
=============== ================================= ===================== ==================

Every scan flop drives its successor from its inverted output, so a chain of
odd length delivers its bits inverted. Chains 4b + 3, 32 and 33 deliver
their bits as shifted in, and every other chain inverts them. The length of each
chain, and with it its polarity, is printed by the scan stitch step of the
build (``scan_stitch.log`` of each level). ``make own-checks`` shifts 256
random bits through every chain of the routed netlist against it, and all
36 chains of the delivered tile passed in run release-1.6.

The shift mode's constraints hold ``scan_en`` at 1 and run both clocks at
10 ns from the tester, in phase. Every input and output has 30% of the
period outside (3,000 ps, minimum 0). Chain 35 and the AXI4-Lite ports are
timed on ``axi_clk``, every other port on ``clk``. The clock gates take
``scan_en`` as their test enable, so every flop shifts. In the functional
mode ``scan_en`` must be held at 0.

Package bumps and power
-----------------------

The tile's static drop was analysed with current fed from bumps, never from
all straps, so its figure holds only if the package gives the tile this
bump map (Mohaka-BFS plan, section Power). Coordinates are from the lower
left corner of the die, which is release 1.3's outline of 313.524 x
280.26 um.

=========================== ========================================================
item                        value
=========================== ========================================================
bumps                       120, 60 VDD and 60 VSS, in 10 columns and 12 rows
arrangement                 checkerboard, VDD where column + row (from 0) is even
first bump (VDD)            (22.661, 12.706) um
column pitch                29.8 um, with columns 1 and 8 on the banks' centre
                            lines at x = 52.461 and 261.063 um (column 8 at
                            261.061 um, since the pitch is rounded to the
                            nanometre)
row pitch                   23.168 um, a third of the pair pitch
nearest same-net bump       37.77 um, on the diagonal
pad                         16 um, landing on the M9 straps of its own net
                            (1.96 um wide at a 6 um pitch for each net)
=========================== ========================================================

The drop analysis feeds each bump at three points 6 um apart on every M9
strap of its net under its pad, 432 points for VDD and 396 for VSS. They
stand in ``signoff/bfs_tile_eco1.toml``, section ``[power]``, as in
``signoff/bfs_tile.toml``, written by ``scripts/bump_sources.py`` from the
top's power grid. The command that regenerates them after a change of the
grid is in each file.

============================= ================= ============== ==================
figure                        limit             measured       run
============================= ================= ============== ==================
top drop, VDD and VSS         2% (the top's     1.28%, 1.37%   release-1.6
                              share of 3%)      (estimate)
bank drop, VDD and VSS        1%                0.47%, 0.57%   release-1.6
                                                (estimate)
tile power, shard-local       —                 431.1 mW       release-1.6
workload                                        (estimate)
bank power, the bank's        —                 48.1 mW        release-1.6
directed test                                   (estimate)
============================= ================= ============== ==================

The top's worst drop lies on the east column's centre line, at bank 5 for
VDD and at bank 7 for VSS.

The map matters. On a 40 um checkerboard centred on the die the top's drop
was 2.9% on VDD and 2.8% on VSS (run tile-signoff-5), worst at the ends of
the bank lines by the die's edges. A package that cannot give a 23.17 um
row pitch must have the drop analysed again on its own map.

Port budgets
------------

Every budget is a delay outside the tile, counted from the clock as it
reaches the tile's registers (the register nearest the tree's mean
arrival), so the integrator's registers must be balanced to that arrival.
In run release-1.6 the mean arrival at the delivered tile's port registers
is 574.9 ps at SS, 432.7 ps at TT and 352.2 ps at FF for ``clk``, and 586.5,
442.8 and 361.8 ps for ``axi_clk``. No port register is more than 14.9 ps
from that mean.
The minimum is the hold budget. The constraints drive every input from a
``BUFx4_ASAP7_75t_R`` and load every output of the tile with 4 fF.

=================================================== ======= ======= =========== ===========
ports                                               mode    clock   input       output
=================================================== ======= ======= =========== ===========
``page_req_*``, ``page_rsp_*``, ``rec_*``           func    clk     0 to 330 ps 0 to 330 ps
``rin_*``, ``rout_*``                               func    clk     0 to 425 ps 0 to 425 ps
``axi_*`` (``axi_rst_n`` included)                  func    axi_clk 0 to 943 ps 0 to 943 ps
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``   func    clk     0 to 330 ps 0 to 330 ps
``axi_*``, ``scan_in[35]``, ``scan_out[35]``        shift   axi_clk 0 to 3 ns   0 to 3 ns
every other port                                    shift   clk     0 to 3 ns   0 to 3 ns
=================================================== ======= ======= =========== ===========

The AXI4-Lite budget is half of ``axi_clk`` at each end, and the shift
budget 30% of the 10 ns period. These come from the specification and stand
in ``signoff/bfs_tile_eco1.limits.toml``, the same limits as release 1.3's
tile, which the sign-off command holds the constraints to.
``constraints/bfs_tile.func.sdc`` and ``constraints/bfs_tile.shift.sdc``
apply them, and ``constraints/bfs_tile.clock_offset.sdc`` adds the clock
port offset of section Clocks in both modes.

Inside the tile every bank port is registered in the bank, and the bank's
budgets are derived in the Mohaka-BFS plan, section Bank port budgets:
283 ps outside on every input and output in ``func`` (input minimum 40 ps,
output minimum 0), 30% of 10 ns in ``shift``, inputs driven from a
``BUFx4_ASAP7_75t_R`` and outputs loaded with 32 fF. ``make handoff`` also
writes a port-budget SDC for each mode and a generated table of the bank's
boundary budgets.

SRAM views
----------

================================ ===== ========== ========================== ================
macro                            count where      use                        power (estimate)
================================ ===== ========== ========================== ================
``fakeregfile_128x64``           32    4 a bank   visited and next-frontier  2.5 mW
                                                  bits
``fakeram_256x64``               8     1 a bank   current frontier           3 mW
``fakeregfile_64x64``            8     1 a bank   record FIFO                1.5 mW
``fakeram7_64x256``              2     spine      edge pages, ping-pong      5 mW
================================ ===== ========== ========================== ================

The kit gives these macros a typical Liberty view only. We use that view at
the slow and fast corners as well, and the constraints derate the macros'
cells by 10% (twice the 5% OCV of the other cells) early and late, in both
modes. Every timing figure through an SRAM is therefore an estimate,
including the bank's SS, TT and FF Liberty views that ``make handoff``
writes, since their paths through the macros rest on the same view. The
read access is 218 ps in the typical view.

The power of each macro is the specification's estimate from abstract
models, given in the sign-off limits. Every power and drop figure uses it,
and is an estimate.

Simulation uses behavioral models of our own with the kit's pin names,
because the kit's models have other ports, OR their writes or are empty. In
them a read and a write of one address at one edge return the old word, and
the register files write only the bits whose mask bit is 1. The design was
verified with that behaviour, and a production macro must be checked
against it.

Sign-off
--------

Run release-1.6 ran the sign-off command on the bank, on release 1.3's
tile and on the delivered tile with ``--record`` rather than in release
mode, so each ``report.json`` gives ``PASS`` with ``release`` false. The
record check, which compares a run's figures with ``runs/signoff.csv``, is
not applicable there, because such a run writes its figures into that file.
The command ended with these verdicts:

::

    SIGNOFF PASS bfs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bfs_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bfs_tile_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks pass on the bank and release 1.3's tile. On the
delivered tile they pass but for the sustained rate over the workload's
draws (section What was not run, and what rests on estimates), so the
design is not signed off.

``make handoff-timing`` times each level on the hand-off's own netlist,
SPEF and SDC of each mode, with one corner's libraries loaded in each
session, and fails on a negative slack, on a clock left ideal and on a net
that the SPEF leaves out. In run release-1.6 it passed all twelve sessions.
Timed so, the delivered tile reads +6.9 ps of setup at SS (at
``u_offset_fetch.u_walk.pair_start[7]``) and +11.1 ps of hold at FF, and the
bank +107.7 ps and +10.1 ps. The SPEF is the flow's extraction, which reads
the delivered tile's worst paths some ps later than the sign-off command's
own.

============================================ ========================= =========================
figure                                       bank                      delivered tile
============================================ ========================= =========================
setup, worst of both modes                   +112.6 ps at SS           +15.9 ps at SS, from
                                                                       ``rin_data[61]``
hold, worst of both modes                    +9.4 ps at FF             +8.7 ps at FF
flat timing across both levels               —                         setup +17.4 ps at SS,
                                                                       hold +8.7 ps at FF, on
                                                                       ``u_axi_regs``
sustained rate, shard-local workload         —                         5.96 probes a cycle over
                                                                       123,042 cycles (at least
                                                                       5.5, at most 130,000)
10% remote-share workload                    —                         2.41 probes a cycle over
                                                                       272,868 cycles (at most
                                                                       285,000)
mutants caught, all and in control logic     29 of 30, 19 of 20        30 of 30, 17 of 20
============================================ ========================= =========================

Every figure in the table is of run release-1.6. Both workloads run with
the remote map off, and take exactly the cycles of release 1.3's tile. Flat
timing reads the top with the netlist and SPEF of each of the eight banks,
where the sign-off command times the top against the bank's Liberty views.
The delivered tile's configuration draws its mutants only in the units that
the patches change. The other units' mutants are drawn in release 1.3's
tile, which catches 26 of 30, and 18 of the 20 in control logic.

What was not run, and what rests on estimates
---------------------------------------------

* The delivered tile's setup margin is +6.9 ps at SS on the hand-off's
  own SPEF, the flow's extraction, and +15.9 ps on the sign-off command's;
  its hold margin is +8.7 ps at FF (section Sign-off).
* Timing through the SRAMs rests on their typical-only views (section SRAM
  views). Every path through an SRAM is an estimate in both levels and in
  the bank's Liberty views.
* The static drop rests on the specification's SRAM power and on the bump
  map of section Package bumps and power. Dynamic drop and electromigration
  were not analysed.
* Power figures rest on the workload's activity in a simulation without
  cell delays, so glitch power is left out, and on the SRAM estimates. Each
  bank's power is that of its own workload, the bank testbench's directed
  run, and the delivered tile's figure counts every bank with those
  48.1 mW rather than with its activity in the tile's search.
* The sustained rate of section Sign-off is that of one graph, at seed 1.
  Over the 48 draws of seeds 1 to 48 the shard-local workload misses 5.5
  probes a cycle on 4, at worst 5.12 at seed 6 (run workload-draws-1).
* A shard with remote edges keeps the rate only with the remote map on
  (Mohaka-BFS tile interface, section Registers). With the map on, the
  shard-local graph with one remote edge keeps 5.81 probes a cycle over
  126,202 cycles, and the 10% remote-share search takes 273,938 cycles (at
  most 285,000). With the map off, that one edge makes the tile read the
  remote offsets of every frontier vertex, and the rate falls to 3.63 probes
  a cycle over 200,862 cycles (run release-1.6).
* Scan is checked only by shifting through every chain in simulation. There
  are no capture-mode constraints, no test patterns and no fault coverage
  figure.
* The kit has no antenna rules, so antennas were not checked.
* The drain and reset sequence has run only against the testbench's model of
  the router.
* Three of the delivered tile's 20 drawn mutants in control logic survive
  the testbench (section Sign-off).
