Mohaka-BFS microarchitecture
============================

This note fixes the units of the tile, their files and the signals between
them. The ports of ``bfs_tile`` and ``bfs_bank`` are in ``rtl/bfs_tile.sv``
and ``rtl/bfs_bank.sv``, the fields of the bank's ports in section Bank, the
other field positions in ``rtl/bfs_pkg.sv``, and what is seen at the tile's
ports in the Mohaka-BFS tile interface. Every unit is one module in
``rtl/NAME.sv``. All logic is on ``clk`` with synchronous active-low
``rst_n``, except the AXI4-Lite slave on ``axi_clk``.

Memories and cells behind wrappers
----------------------------------

=================== ====================== ================================================
wrapper             macro                  ports of the wrapper
=================== ====================== ================================================
``sram_bitmap``     ``fakeregfile_128x64`` clk, read_enable, read_address[6:0],
                                           read_data[63:0], write_enable,
                                           write_address[6:0], write_data[63:0],
                                           write_mask[63:0]
``sram_record``     ``fakeregfile_64x64``  the same with 6-bit addresses
``sram_frontier``   ``fakeram_256x64``     clk, enable, write_enable, address[7:0],
                                           write_data[63:0], read_data[63:0]
``sram_page``       ``fakeram7_64x256``    clk, enable, write_enable, address[5:0],
                                           write_data[255:0], read_data[255:0]
``clock_gate``      ``ICGx1_ASAP7_75t_R``  clk, enable, test_enable, gated_clk
=================== ====================== ================================================

Read data of every SRAM appears after the rising edge that samples the
address and read enable, and holds until the next read. A read and a write of
one address at one edge return the old word. The fakeregfiles write only the
bits whose mask bit is 1. Behavioral models of the four macros with the
kit's pin names are in ``tb/macros/``, because the kit's models have other
ports, OR their writes or are empty. ``tb/cells/`` holds a behavioral model of
the clock gate cell for the project's own simulations.

Bank
----

``bfs_bank`` holds V0 and V1 (visited), N0 and N1 (next frontier), F
(frontier) and R (records). Its pipeline is input register, issue, SRAM read,
decide and output register, with one V read-modify-write (a VISIT or a claim)
and one F read (a CHECK) each cycle.

The pending table has PENDING_DEPTH entries, 16 in the built bank, and keeps
two victim registers. A full table writes entries back in consecutive
cycles, so two written-back words can need the compare at once, and one
victim register was seen to give double records. V and N are
both written at write-back with the same mask, which gives the same N at
SWAP because SWAP flushes the table first. The read stage selects the probed
bit from the SRAM word, so decide compares addresses and ORs one bit for each
match. VISITs and CHECKs wait in separate in-order queues of 8 probes each,
so a CHECK may pass a VISIT that waits for an R slot. That is safe because F
does not change during a level. The scanner takes a V or F read only in a
cycle with no probe, claim or seed waiting.

* ``prb_``: one probe a cycle, no ready. Behind the port register the bank
  has a VISIT queue and a CHECK queue of 8 probes each, bypassed when empty,
  and returns one ``prb_credit`` pulse for each probe that leaves them. The
  crossbar starts with 8 credits after reset, so either queue can hold every
  probe in flight. A VISIT and a CHECK can leave the queues in one cycle, and
  the second one's credit then follows a cycle later.
* ``clm_in_``: one claim a cycle, valid and ready. A claim is VISIT(u,
  parent) with u's local index. Claims and probes that both need V go claim
  first.
* ``clm_out_``: a CHECK(v, u) that finds v in F sends (u, v) here, with u's
  shard index and v's local index. A CHECK issues only with a slot of the
  claim output queue reserved.
* ``rcd_``: one record a cycle, no ready, with credits from the record packer
  (4 after reset). A VISIT or claim issues only with a slot of R reserved.
* ``wrk_``: the scanner's words, one a cycle, with credits (4 after reset).
  SCAN sends words 0 to 255 in order, each with F's word and the inverted V
  word of the same 64 vertices.
* ``ctl_cmd_valid`` pulses for one cycle with ``ctl_cmd`` and ``ctl_arg``.
  ``ctl_depth`` holds the depth that a VISIT gives (LEVEL + 1) while a level
  runs. SEED visits local index ``ctl_arg[16:3]`` with parent ``ctl_arg`` at
  depth 0. CLEAR zeroes V, N, F and the pending table. SWAP is sent only
  when the bank is idle: it writes the pending table back, copies N to F,
  clears N and zeroes ``sts_found``. SCAN starts the scanner. ``sts_done``
  pulses when CLEAR, SEED, SWAP or SCAN is finished. A command is sent only
  after the previous one's ``sts_done``.
* ``sts_idle`` is 1 when no probe or claim is in the input buffers or the
  pipeline, R and the claim output queue are empty and no command runs.
  ``sts_found`` counts the vertices that the bank has visited since the last
  SWAP or CLEAR.

The bank's ports carry these fields:

================ ======= ==========================================================
port             bits    fields
================ ======= ==========================================================
``prb_data``     [37:0]  kind [37] (0 VISIT, 1 CHECK), local index of the target
                         [36:23], parent (VISIT) or unvisited vertex u (CHECK)
                         [22:0], of which a CHECK uses u's shard index [16:0]
``clm_in_data``  [36:0]  local index of u [36:23], parent [22:0]
``clm_out_data`` [30:0]  shard index of u [30:14], local index of v [13:0]
``rcd_data``     [52:0]  depth [52:37], parent [36:14], local index [13:0]
``wrk_data``     [135:0] word index [135:128], F word [127:64], inverted V word [63:0]
``ctl_cmd``      [2:0]   1 CLEAR, 2 SEED, 3 SWAP, 4 SCAN
================ ======= ==========================================================

Top units
---------

A slot is one neighbor that the streamer sends to the crossbar, 41 bits:
kind [40] (``KIND_VISIT`` or ``KIND_CHECK``), the neighbor's shard index
[39:23] (its bits [2:0] pick the bank) and the second vertex [22:0] (the
source vertex, as a full ID). The crossbar turns it into a bank probe with
the neighbor's local index as target.

============== =================================================================================
unit           signals to other units
============== =================================================================================
work_queue     takes ``wrk_`` of all eight banks; gives two lists of shard indices in increasing
               order, the local list (frontier top-down, unvisited bottom-up) and the remote
               list (frontier), each valid/ready with a last flag; drops indices at or above
               VERTEX_COUNT
offset_fetch   takes the two lists; sends offset and page requests to page_req; takes offset
               beats; gives edge_stream the page and segment descriptors; sums the exact
               out-degrees of a top-down frontier
page_req       merges offset and page requests onto ``page_req_``; steers the in-order
               ``page_rsp_`` beats to offset_fetch or a page buffer; counts outstanding beats
               for drain
edge_stream    two ``sram_page`` buffers; gives the feeder a beat of 8 slots a cycle
               (``slot_valid[7:0]``, slot data, valid/ready for the whole beat) and remote
               messages to remote_out (valid/ready, 64 bits); in bottom-up levels masks the
               slots of vertices claimed, from ``claimed_valid[7:0]`` and
               ``claimed_vertex[8][16:0]`` of the claim register
probe_feeder   merges edge_stream's beats and remote_in's VISITs (valid/ready, target shard
               index 17 bits, parent 23 bits) into the crossbar's 8 lanes (valid/ready for a
               beat, ``lane_valid[7:0]``, 41-bit slots); remote VISITs wait in a queue of 8
               and fill the empty lanes of passing beats, and get a beat of their own only
               when no beat passes, the queue is full or the oldest has waited 16 cycles
probe_xbar     per-bank queues of 8 entries taking up to two slots a cycle from a two-beat
               window; the picks are registered with the window and the queues write the
               picked probes a cycle later; output registers to ``prb_`` with credits; the
               claim register, which captures each bank's ``clm_out_`` and steers claims to
               ``clm_in_`` of u's bank with the full parent ID, and gives the claimed u to
               edge_stream
record_pack    takes ``rcd_`` of all banks with credits, adds bank and tile bits and the valid
               bit, packs four records a beat onto ``rec_``, flushes a partial beat when no
               record has arrived for 8 cycles or when asked
remote_in      ``rin_`` port and its queue of two; decides the message at the head while a
               level runs (a VISIT, or a drop with an error when shallower) or during drain
               (discard), and counts it then; a deeper message waits at the head undecided and
               closes the port
remote_out     queue of remote messages to ``rout_``; counts sent messages
tile_ctrl      commands, level sequencing, bank commands, level done, swap and drain
density_est    mean degree divider, frontier and unvisited edge estimates, next direction
axi_regs       AXI4-Lite slave on ``axi_clk`` and its transfer of register accesses to the
               ``clk`` domain
bfs_tile       instances and wiring only
============== =================================================================================

Every unit reports whether it is empty, and tile_ctrl sets level done only when
every unit is empty, every bank is idle and both streams are finished.

Register accesses cross from ``axi_clk`` to ``clk`` by a toggle handshake:
the slave toggles a request register in its own domain, the ``clk`` side
compares it with its copy, does the access and toggles an acknowledge that
the slave compares in turn. Both clocks come from one source, so these paths
are timed as synchronous and no synchronizer is needed.

Resets
------

``rst_n`` arrives late in the cycle and would reach every register through
one tree, so ``bfs_tile`` registers it once for each top unit and once for
the banks, and every unit resets from its own copy. ``axi_rst_n`` is
registered once more before it reaches the ``clk`` side of the register
transfer. The ports' readies and valids must be gated by these copies, never
by the reset ports themselves. A reset port timed against its own clock
leaves no time to reach an output of the other clock or to cross the die,
so the Mohaka-BFS tile interface, section Resets, lets the outputs drop from
the first reset edge.
