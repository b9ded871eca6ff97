Mohaka-BFS tile interface
=========================

The tile ``bfs_tile`` runs breadth-first search over its shard of 131,072
vertices, one level at a time, under software control through an AXI4-Lite
register port. It reads its graph through the edge-page read port, writes one
record for each vertex that it reaches through the record write port, and
exchanges VISIT messages with other tiles through the remote ports. This note
gives what is seen at those ports and registers, fully enough to verify the
tile from.

Vertices, records and messages
------------------------------

A vertex ID is a 32-bit word. Bits [22:17] are the tile and bits [16:0] the
shard index. Shard index bits [2:0] select the bank and bits [16:3] are the
bank-local index. A word of a head or edge array with any of bits [31:23]
set is an empty slot, and the tile skips it. Only the head arrays need empty
slots, in the slots beyond each vertex's degree (section Graph in memory).
The tile takes each vertex's edges from its two offsets, ignores the other
words of the beats that it reads, and never reads a beat past an array's
last entry, so no array needs padding after its end.

A record and a remote message are both 64 bits:

======= ======== =============================================
bits    field    meaning
======= ======== =============================================
[22:0]  vertex   the vertex reached (record) or target (message)
[45:23] parent   its parent, one level nearer the root
[61:46] depth    the depth of the vertex
[62]    valid    records only: 1 in a used slot
[63]    zero
======= ======== =============================================

A record beat carries four records, slot 0 in bits [63:0]. Unused slots of
a beat are all zero, so their valid bit is 0. A remote message keeps bits
[63:62] at zero, and a receiver ignores them. The router delivers a message
only to the tile that its target's tile field names, so the receiver also
ignores the target's bits [22:17] and takes the message for its own shard.

Graph in memory
---------------

Software lays out three graphs of the shard in the memory behind the router,
each at base addresses held in registers. Addresses on the request channel
are beat addresses (byte address bits [36:5]), and every array starts on a
beat.

=============== ===================================================================
array           contents
=============== ===================================================================
out head        one beat for each shard index v: the first eight local out-neighbors
                of v, in order, and 0xFFFFFFFF in the slots beyond its degree
out offset      VERTEX_COUNT + 1 words, word v at beat base + v/8, slot v mod 8:
                the index in the out edge array of v's first local out-neighbor
out edge        every local out-neighbor of every vertex, the first eight included,
                word i at beat base + i/8, slot i mod 8
in arrays       in head, in offset and in edge: the same three arrays for local
                in-neighbors, used by bottom-up levels
remote arrays   remote offset and remote edge: a plain CSR of the neighbors in other
                tiles (no head array), used in both directions while REMOTE_EDGES is
                not zero
remote map      512 beats, one bit for each shard index: bit v mod 256 of beat
                base + v/256 is 1 when v has at least one remote neighbor. The base
                is a multiple of 512 beats. Read only while the map is on (section
                Registers).
=============== ===================================================================

For an undirected graph software points the in registers at the out arrays.
Every vertex in a local array lies in this tile, and every vertex in the
remote array lies in another tile. Neighbors of shard indices at or above
VERTEX_COUNT are never read.

The remote map tells the tile which vertices need their remote offsets.
Software writes it beside the remote arrays and keeps it true to them: a
vertex with a remote neighbor must have its map bit set. This is the
software's contract, and the tile does not check it. While the map is on, a
frontier vertex whose map bit is 0 sends no remote message in either
direction, whatever the remote arrays hold for it, so a missing bit loses
that vertex's remote VISITs without an error. A bit set for a vertex with no
remote neighbor costs only the read of its offsets. The map takes 512 beats
whatever VERTEX_COUNT is, and its bits of shard indices at or above
VERTEX_COUNT are never used.

Levels and directions
---------------------

Level L has frontier F(L), the vertices at depth L. Running it finds the
unvisited vertices that have an edge from F(L) and gives each depth L + 1 and
a parent in F(L). A level runs two streams at the same time:

* Local stream, top-down: for each v in F(L), send VISIT(u, v) for every local
  out-neighbor u. Bottom-up: for each unvisited local vertex u, read its local
  in-neighbors v in order, head beat first, and stop reading once u has been
  claimed. u is claimed by the first neighbor found in F(L).
* Remote stream, both directions: for each v in F(L), send the message
  (u, v, L + 1) on ``rout_`` for every remote neighbor u. While the remote map
  is on, only the vertices of F(L) whose map bit is 1 are walked.

Incoming remote messages of depth L + 1 are VISITs like local ones. A
message is received at the port into a queue of two, and it is decided
(counted, and then processed, dropped or discarded) when it reaches the
queue's head while a level runs or a drain is in progress. A level runs from
START until the next SWAP, CLEAR or DRAIN, so messages are still decided
after level done. ``rin_ready`` is 1 only while a level runs or from DRAIN
into the CLEAR that follows it, and only while the queue has room and no
message of a deeper level waits at its head. Section Commands gives the last
edge at which a message can be taken at SWAP and at that CLEAR.

The direction of level L + 1 is chosen at the swap that ends level L. Let n
be the number of vertices found in level L, E the LOCAL_EDGES register, N the
VERTEX_COUNT register and d = E / N the mean local degree, truncated to 8.8
fixed point and held at 0xFFFF when E >= 256 x N, VERTEX_COUNT 0 included.
For the frontier that SEED makes, n counts every root that a SEED visited
since the last SWAP or CLEAR. The frontier edges are estimated as f = n x d.
The unvisited edges are U = E - S - f, where S is the sum of the exact
out-degrees of all frontiers expanded top-down so far plus the estimates f
of the frontiers that were not (the root counts as expanded when level 0
runs top-down). With ALPHA and BETA from their registers:

* top-down to bottom-up when f x ALPHA > U;
* bottom-up to top-down when n x BETA < N.

DIR_CTRL can force either direction. Level 0 after CLEAR is top-down unless
forced.

Ports
-----

All ports but the clocks and resets are synchronous to ``clk`` unless the
table says ``axi_clk``. Every valid/ready channel follows the AXI rule: a
beat moves in a cycle where both are 1, valid does not wait for ready, and
once valid is 1 the data holds until the beat moves.

============================ ====== ==== ========================================================
port                         dir    bits meaning
============================ ====== ==== ========================================================
``clk``                      in     1    core clock, 943 ps
``axi_clk``                  in     1    ``clk`` divided by two outside the tile, rising edges on
                                         rising edges of ``clk``
``rst_n``                    in     1    synchronous reset of the ``clk`` domain, active low
``axi_rst_n``                in     1    synchronous reset of the ``axi_clk`` domain, active low
``page_req_valid``/``ready`` out/in 1    edge-page request handshake
``page_req_data``            out    64   [31:0] beat address, [37:32] beats minus one (1 to 64),
                                         [63:38] zero
``page_rsp_valid``/``ready`` in/out 1    response handshake
``page_rsp_data``            in     256  one beat, slot k in bits [32k+31:32k]
``page_rsp_last``            in     1    last beat of a request
``rec_valid``/``ready``      out/in 1    record write handshake
``rec_data``                 out    256  four records
``rin_valid``/``ready``      in/out 1    remote message in
``rin_data``                 in     64   message
``rout_valid``/``ready``     out/in 1    remote message out
``rout_data``                out    64   message
``axi_*``                    —      —    AXI4-Lite slave on ``axi_clk``, channels aw, w, b, ar and r:
                                         awaddr[11:0], awprot, wdata[31:0], wstrb[3:0], bresp,
                                         araddr[11:0], arprot, rdata[31:0], rresp, with their
                                         valid and ready
``scan_en``                  in     1    scan shift enable
``scan_in``/``scan_out``     in/out 36   scan chains, 32 in the banks and 4 in the top
============================ ====== ==== ========================================================

Page requests are answered in order, each with exactly its number of beats,
the last one marked by ``page_rsp_last``. The tile raises ``page_req_valid``
only for a request whose beats it has room for, so ``page_rsp_ready`` is 1 in
every cycle out of reset and never waits on another port. A beat that
arrives while no request is outstanding is taken and discarded.

The tile makes four kinds of page request. When more than one kind waits
and has room for its beats, the request port takes them in this order:

1. offset beats of the out, in or remote offset array;
2. remote map beats;
3. remote edge pages;
4. head beats and local edge pages.

A map request asks for two beats, 2g and 2g + 1 of the map, for group g
(shard indices 512g to 512g + 511): address REMOTE_MAP[31:9] x 512 + 2g,
``page_req_data[37:32]`` = 1. The tile makes one, in increasing g, for each
group that holds at least one vertex of the current frontier and lies below
VERTEX_COUNT (g < ceil(VERTEX_COUNT / 512)), once its banks have scanned
it. A group with no frontier vertex gets no request. Map requests are made
only in a level started with the map on and REMOTE_EDGES not zero, so a
level reads at most 2 x ceil(VERTEX_COUNT / 512) map beats, 512 at a full
shard. Map beats come back in request order with every other beat
and always have room reserved.

The record port sends a beat when its four slots are full, and a partial
beat when no record has arrived for 8 cycles and before level done, seed
done, swap done, clear done and drain done. Remote messages of one level
leave on ``rout_`` in the order of the remote edge array, so their parents
come in increasing shard index.

Registers
---------

The registers are 32 bits wide at byte addresses of the AXI4-Lite port. Writes
take the bytes that ``wstrb`` enables. Reads and writes of an unmapped address
answer SLVERR, and a read of one returns zero. A write to a configuration
register (RW in the table) while the tile is busy is ignored and answers
SLVERR. A write to a read-only register is ignored. Every other access
answers OKAY. Address bits [1:0] and the protection type (``axi_awprot``,
``axi_arprot``) are ignored. Bits outside a register's fields in the table
read zero, and writes to them are dropped.

The slave holds one read and one write at a time and passes one access at a
time to the registers. A read waits from the cycle in which its address is
accepted, a write from the cycle in which its address and its data both are,
and either only once the response of the access of its kind before it has
been taken (``axi_rvalid`` or ``axi_bvalid`` low).
When a read and a write wait together and no access is in progress, the kind
other than the last access taken goes first, and the write goes first if
none has been taken since ``axi_rst_n``. An access that is refused (see
Resets) counts as taken. So a read and a write of one register that wait
together after a write return the register's old value, and after a read
the new one.

====== =============== ===== ===========================================================
offset name            type  contents
====== =============== ===== ===========================================================
0x000  ID              RO    0x4D420001
0x004  TILE_ID         RW    [5:0] this tile's number
0x008  COMMAND         WO    [2:0] 1 CLEAR, 2 SEED, 3 START, 4 SWAP, 5 DRAIN; reads zero
0x00C  STATUS          RO    [0] busy, [1] clear done, [2] seed done, [3] level done,
                             [4] swap done, [5] drain done, [6] depth error,
                             [7] command error, [8] remote error, [9] direction
                             (1 bottom-up) of the level running or last run, and from
                             swap done that of the next level
0x010  LEVEL           RW    [15:0] depth of the current frontier
0x014  ROOT            RW    [22:0] root vertex of SEED
0x018  ALPHA           RW    [15:0] top-down to bottom-up ratio, reset value 14
0x01C  BETA            RW    [15:0] bottom-up to top-down ratio, reset value 24
0x020  DIR_CTRL        RW    [1:0] 0 or 3 automatic, 1 always top-down, 2 always
                             bottom-up
0x024  VERTEX_COUNT    RW    [17:0] vertices in the shard, at most 131,072
0x028  LOCAL_EDGES     RW    local edge total of the out graph
0x02C  REMOTE_EDGES    RW    entries of the remote edge array, reset value 0xFFFFFFFF;
                             sampled at START, and with zero the level reads neither
                             remote array and sends no remote message
0x040  OUT_HEAD        RW    beat address of the out head array
0x044  OUT_OFFSET      RW    beat address of the out offset array
0x048  OUT_EDGE        RW    beat address of the out edge array
0x04C  IN_HEAD         RW    beat address of the in head array
0x050  IN_OFFSET       RW    beat address of the in offset array
0x054  IN_EDGE         RW    beat address of the in edge array
0x058  REMOTE_OFFSET   RW    beat address of the remote offset array
0x05C  REMOTE_EDGE     RW    beat address of the remote edge array
0x064  REMOTE_MAP      RW    [31:9] beat address of the remote map divided by 512,
                             [0] on (1 uses the map); sampled at START
0x080  REMOTE_SENT     RO    messages sent since the last CLEAR
0x084  REMOTE_RECEIVED RO    messages decided since the last CLEAR, drain included
0x088  FOUND           RO    [17:0] vertices found since the last START, SEED or CLEAR
0x08C  VISITED         RO    [17:0] vertices visited since CLEAR
0x090  LEVEL_CYCLES    RO    cycles from the last START to its level done
0x094  PROBES          RO    VISITs and CHECKs that the crossbar issued to the banks
                             since the last START, remote VISITs included (claims and
                             the root of SEED are not probes)
====== =============== ===== ===========================================================

The configuration registers reset to zero except ALPHA, BETA and
REMOTE_EDGES. All registers hold their values through ``axi_rst_n`` alone,
and reset with ``rst_n``.

Software writes REMOTE_EDGES with the number of entries of the remote edge
array before the first START of a search and keeps it for the whole search.
Zero tells the tile that the shard has no remote edge: a level started with
it lists no remote work, which spares every frontier vertex its remote
offsets. The tile does not check the value. A zero on a shard that has
remote edges drops their VISITs without an error, and a zero written between
two levels drops them from the next level on. Incoming messages on ``rin_``
are taken and decided whatever the register holds.

REMOTE_MAP turns the remote map on and gives its place in memory. It is a
configuration register like the base registers: it resets to zero (map
off) with ``rst_n``, a write while busy is ignored and answers SLVERR, and
a write takes the bytes that ``wstrb`` enables. START samples it as it
samples REMOTE_EDGES, so a value written between two levels applies from the
next START. Software writes it before the first START of a search and keeps
it for the whole search.

* With bit 0 at 1 and REMOTE_EDGES not zero, a level reads the map beats of
  the groups that hold a frontier vertex (section Ports) and walks the remote
  arrays only for frontier vertices whose map bit is 1.
* With REMOTE_EDGES at zero no map beat is read, whatever REMOTE_MAP holds.
* With bit 0 at 0 no map beat is read, and every port behaves as in release
  1.3, cycle for cycle. The one difference is an access to 0x064 itself,
  which release 1.3 answered as an unmapped address.

Commands
--------

A command written while busy is refused, except DRAIN, which is taken at
any time. A refused command answers SLVERR and changes only the command
error bit, which it sets. A command code of 0, 6 or 7 answers OKAY and does
nothing, also while busy, and a write with ``wstrb[0]`` at 0 counts as code
0. A command that is taken clears the done bits and the command error bit,
and sets busy until the command is done. A command is taken before its write
is answered, so a STATUS read that follows the answer sees busy or the
command's done bit. A command can be written in the first access after
either reset.

======= ===================================================================================
command effect
======= ===================================================================================
CLEAR   waits until every decided message has been processed and its records written, then
        zeroes the visited, next-frontier and frontier bitmaps of every bank, sets LEVEL,
        FOUND, VISITED and both remote counters to zero and the direction to top-down, and
        clears the depth and remote error bits
SEED    sets FOUND to zero, then, if ROOT's tile field equals TILE_ID, visits ROOT at depth
        0 with itself as parent and writes its record, which FOUND counts. A root already
        visited gets no second record. If the tile field differs, seed done is set at once
        and busy is never set.
START   runs level LEVEL. Found vertices get depth LEVEL + 1. With LEVEL = 65,535 it runs
        nothing, and sets depth error and level done. Level done is set when both streams
        are finished, every probe and claim has been decided, every record has been
        written (a partial beat included) and every remote message sent.
SWAP    stops deciding remote messages at once. ``rin_ready`` is 0 from the first rising
        edge of ``clk`` after the ``axi_clk`` edge at which the master first sees SWAP's
        ``axi_bvalid``, so a message can still be taken at that ``axi_clk`` edge but at no
        later one. A message taken after SWAP waits undecided. SWAP then waits until every
        message already decided has been processed and its records written, makes the
        next frontier the current one, clears the next frontier, adds one to LEVEL if a
        level ran since the last SWAP or CLEAR (so the SWAP after SEED leaves LEVEL at 0),
        chooses the next direction and sets swap done. After a SWAP with no level run
        since the last SWAP or CLEAR, the automatic rule keeps its choice. FOUND keeps its
        value. LEVEL stays at 65,535 once there.
DRAIN   ends the command in progress, whose done bit is then never set, and stops new
        page requests. The requests already offered on ``page_req_`` (two at most) stay
        offered. Every response beat that arrives from then on is taken and discarded,
        map beats included. Records already decided and messages already queued are
        still sent. Drain done is set when no request is outstanding, every record and
        message has left and no output valid is open. From DRAIN into the CLEAR that
        follows, remote messages are taken, counted in REMOTE_RECEIVED and discarded.
        Let B be the ``axi_clk`` edge at which the master first sees that CLEAR's
        ``axi_bvalid``. A message can still be taken at the eighth rising edge of ``clk``
        after B, which comes before clear done, and at no later one. The messages taken
        at the seventh and eighth edges are not discarded. They wait undecided, and the
        next START decides them. After DRAIN, SEED, START and SWAP are refused until a
        CLEAR or a reset.
======= ===================================================================================

A search is CLEAR, SEED, SWAP, then START and SWAP for each level until no tile
finds a vertex. Software starts level L in every tile before it waits on any,
reads every tile's level done before it reads any counter, and issues SWAP
only when the sums of REMOTE_SENT and REMOTE_RECEIVED over all tiles are
equal. It reads FOUND after swap done, because a remote VISIT decided after
level done can still find a vertex, and the search ends when FOUND is zero in
every tile. The remote counters run from CLEAR, so that their sums balance
even when a search is abandoned between two tiles' STARTs.

Requests that meet
------------------

A vertex gets at most one record from CLEAR to the next CLEAR, SEED
included, whatever VISITs, claims and messages meet on it. Inside the tile
every VISIT and claim of a vertex goes to its bank, and the first one
decided there gives the record. The rows below give what that means at the
ports, and what happens where two requests meet on one register or port.

================================================== ================================================
case                                               outcome
================================================== ================================================
two or more VISITs to one vertex in one level      one record if the vertex was unvisited, counted
                                                   once in FOUND and VISITED; its parent is one of
                                                   theirs (local, remote or both), and which one
                                                   is free
remote messages of the running level to one vertex the message taken first on ``rin_`` gives the
                                                   record, if no local VISIT or claim reaches the
                                                   vertex
a claim and a VISIT reaching a bank in one cycle   the claim is decided first and gives the record
                                                   (bank ports ``clm_in_`` and ``prb_``)
a VISIT and a claim to one word or vertex          as two VISITs: each sees the other's update
two probes to one bitmap word                      each sees every earlier update of the word
a CHECK and a claim to one vertex                  free: CHECKs read the frontier, which does not
                                                   change during a level
two CHECKs that claim one vertex u                 one record for u, with the parent of the claim
                                                   decided first
SEED of a root that is already visited             no record, seed done
a remote message of depth L + 1 in level L         decided: treated as a VISIT and counted
a remote message of a deeper level                 waits at the head of the port's queue of two,
                                                   undecided and uncounted, until its level starts;
                                                   ``rin_ready`` is low while it waits
a remote message of depth at most L                decided: counted, dropped, and sets remote error
a remote message during SWAP                       not taken, or waits undecided, until the next
                                                   START
a remote message from DRAIN until CLEAR            decided: counted and discarded, except the
                                                   last two taken before ``rin_ready`` falls in
                                                   CLEAR, which wait undecided until START
                                                   (section Commands)
a remote message while no level runs               not taken (``rin_ready`` low), or waits
                                                   undecided if already queued: only START lets it
                                                   be decided
records of one level                               any order; every record of depth L + 1 is
                                                   written before the SWAP that ends level L sets
                                                   swap done
messages on ``rin_`` and on ``rout_``              independent: ``rin_ready`` does not wait on
                                                   ``rout_ready``
page responses and record writes                   independent: ``page_rsp_ready`` stays 1 while
                                                   ``rec_ready`` is low; a stalled record port
                                                   stops the banks and then new page requests
page requests of several kinds waiting together    offset, then map, then remote edge, then local
                                                   (section Ports)
DRAIN with map requests issued                     their beats are taken and discarded, and drain
                                                   done waits until both beats of each have
                                                   arrived; map requests not yet offered are never
                                                   offered
frontier vertex, remote neighbors, map bit 0       no remote message from it while the map is on
                                                   (the software's contract, section Graph in
                                                   memory)
AXI read and write waiting together                both are done, the kind other than the last
                                                   access taken first (section Registers)
AXI write to a configuration register while busy   ignored, SLVERR, also while a level runs
COMMAND write while busy                           refused: SLVERR and command error only (DRAIN
                                                   and codes 0, 6 and 7 excepted)
LEVEL write between level done and SWAP            taken; messages decided after it still give the
                                                   old depth, and SWAP adds one to the value
                                                   written
DIR_CTRL write between swap done and START         taken: START runs the level in the direction
                                                   it gives, and STATUS bit 9 follows at START
TILE_ID write while a search runs                  records and messages formed after it carry the
                                                   new value
VERTEX_COUNT or LOCAL_EDGES write                  taken while not busy; the next SWAP waits until
                                                   the mean degree is computed again
REMOTE_EDGES or REMOTE_MAP write between levels    taken while not busy; it applies from the next
                                                   START
================================================== ================================================

Resets
------

Both resets are synchronous and active low. No port accepts a transfer while
the logic behind it is in reset: every ready and valid output of the ``clk``
ports is 0 from the first rising edge of ``clk`` at which ``rst_n`` is low
until reset ends, and every AXI4-Lite ready and valid output is 0 from the
first rising edge of ``axi_clk`` at which ``axi_rst_n`` is low. The router's
tile-side ports reset with ``rst_n``, and an AXI master keeps its valids low
during reset, so the partner drops a beat at that first edge as the tile does.
The outputs are not gated combinationally by the reset ports: a reset port
timed against its own clock leaves no time to reach an output port of the
other clock (``rst_n`` to an AXI output, with half of ``axi_clk`` outside at
each end) or to cross the die (``rst_n`` from the north edge to the south
ports).

* ``rst_n`` alone resets the whole ``clk`` domain: registers, counters, queues
  and the banks' pipelines. Bitmap contents are undefined after it, so a
  CLEAR must follow. Map beats in flight are dropped with every other beat,
  and REMOTE_MAP returns to zero, which turns the map off. The AXI slave
  samples ``rst_n`` at each rising edge of ``axi_clk``. From the first edge
  at which it sees ``rst_n`` low until the first at which it sees it high,
  it accepts no address, and it answers an access that it had accepted and
  not yet answered with SLVERR (a read returns zero). A response that it
  already offers stays offered and unchanged, with its data, until the
  master takes it, as the AXI rule for a valid requires. Its minimum length
  is 4 cycles of ``clk``.
* ``axi_rst_n`` alone resets the AXI4-Lite slave. A transfer in flight is
  dropped, its response never given, and the ``clk`` domain keeps running and
  keeps its registers. A register write already passed to the ``clk`` domain
  is done. Its minimum length is 2 cycles of ``axi_clk``.
* Both together reset everything. The minimum length is 4 cycles of ``clk``
  and 2 of ``axi_clk``.

A partner may raise its valid in the first cycle after either reset ends,
and the tile takes the transfer as soon as its ready rises. Let E be the
first rising edge of ``clk`` at which ``rst_n`` is high again. ``page_rsp_ready``
rises after edge E + 1, so a response beat can move at edge E + 2 at the
earliest. The AXI4-Lite readies rise after the first rising edge of
``axi_clk`` at which the slave samples both ``rst_n`` and ``axi_rst_n`` high,
so an address can be taken at the next one. The tile's own valids stay low
until a command gives them work, and ``rin_ready`` stays low until START.

Beats that the router holds for the tile are not the tile's: the router's
tile-side ports reset with ``rst_n``, and software drains the tile before it
resets it.
