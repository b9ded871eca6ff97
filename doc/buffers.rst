Front-end buffers
-----------------

Each buffer of the top, from the banks' scan ports through the streamer and
the crossbar to the record and remote ports, holds what is in flight across
one latency, or evens out two rates. Its depth is
that latency times the rate at which entries arrive, rounded up, unless the
bank's credits fix it. A handshake whose ready or full flag is a register of
the buffer's own count needs two entries to pass one item a cycle, and
several buffers below are that case and no more.

Most latencies here are the request round trip. The testbench's memory gives
the first beat of a request 24 cycles after it takes the request. In the
workload run a request leaves the request queues 26 cycles before its first
beat is at the response port (the port queue and the memory's output
register add a cycle each), and the beat is in a page buffer or in the
offset buffer two cycles later. We call these 28 cycles the round trip. A
room or credit returned with a beat adds one cycle more.

We count flops from the RTL: the entries with their pointers, counts and
flags, and one clock gate for each entry that has its own. Pipeline
registers of a single stage (the crossbar's two-beat window, the port and
skid registers) are not buffers and are not listed. The page buffers are
SRAM macros and are listed for their split only.

======================= ================== ============== ============= ============= ============================================ =======
buffer                  unit               width x depth  flops (gates) flops (gates) covers                                       derived
                                                          before        after                                                      depth
======================= ================== ============== ============= ============= ============================================ =======
scanned words, 8 banks  work_queue         128 x 4        4,152 (32)    4,152 (32)    the bank's scan credit loop of 7 cycles      7, the
                                                                                                                                   bank
                                                                                                                                   fixes 4
offset beats            offset_fetch_beats 263 x 12       3,168 (12)    3,168 (12)    offset round trip, 0.34 beats a cycle        12
pending batches         offset_fetch       45 x 8         370 (8)       370 (8)       round trip of a batch's offsets              8
bottom-up wait          offset_fetch       49 x 4         208           208           head fetch, head stream and claim wait       4
walk tokens             offset_fetch_walk  88 x 2         181 (2)       181 (2)       full flag from the registered count          2
request queues, 3       page_req           38 x 2         243 (6)       243 (6)       full flag from the registered count          2
request port            page_req           38 x 2         81 (2)        81 (2)        room chosen from the registered count        2
response track          page_req           2 x 32, was 64 148 (64)      81 (32)       issue to last beat, 26 cycles                32
page buffer rings       edge_stream        256 x 96, 32   SRAM          SRAM          round trip and the crossbar's backlog        macros
local segments          edge_stream        45 x 16        734 (16)      734 (16)      segments of 28 beats in flight               16
claim table             edge_stream_claims 45 x 4         187           187           the bottom-up wait's batches                 4
slot beats              edge_stream        162 x 3        493 (3)       493 (3)       read granted a cycle before its data         3
remote segments         edge_stream        37 x 24        904 (24)      904 (24)      one message a cycle over the round trip      24
remote beats            edge_stream_remote 192 x 3        582           582           eight messages a beat, reads behind writes   3
remote VISITs           probe_feeder       45 x 8         370 (8)       370 (8)       one beat of eight lanes                      8
bank queues, 8          probe_xbar_queue   38 x 8         2,584 (64)    2,584 (64)    bank conflicts of a random probe stream      8
claim sources, 8        probe_xbar_claim   31 x 2         536 (16)      536 (16)      clm_out_ready from the registered count      2
bank records, 8         record_pack        53 x 4         1,760 (32)    1,760 (32)    the bank's record credit loop of 6 cycles    3, the
                                                                                                                                   bank
                                                                                                                                   fixes 4
remote in               remote_in          58 x 2         121 (2)       121 (2)       rin_ready from the next count                2
remote out              remote_out         62 x 2, was 16 1,006 (16)    129 (2)       message_ready from the next count            2
total                                                     17,828 (307)  16,884 (261)
======================= ================== ============== ============= ============= ============================================ =======

Two buffers were deeper than they need and are resized, the response track
from 64 to 32 requests and the remote-out queue from 16 to 2 messages. That
removes 944 flops and 46 clock gates, 5.3% of the buffers' flops. Every
other buffer is at its derived depth, and shortening it by one step cost
level cycles in the workload run. Four of those steps cost less than 1%
each (offset beats 10, pending batches 7, local segments 14 and remote
segments 20). Together they would remove 809 flops and 9 clock gates, but
the 10% search then took 1.84% more level cycles and the shard-local runs
0.27 to 0.43% more, so we keep all four.

Work queue
~~~~~~~~~~

The work queue keeps four scanned words of each bank. A word popped in cycle
t returns a credit that the bank sees at t + 2, and the word that it allows
is in the queue at t + 7. A dense level lists 16 windows of a group, one a
cycle, so one word a bank would do there. A sparse level can take a group a
cycle and would need 7. The bank sends four words after reset without a
credit, so the depth is fixed at four by the bank and is shallower than a
sparse level would use. The queue was full in 85% of the cycles of the
shard-local search (seed 1), the scan running ahead of the lists. The sparse
levels, which are short and spend much of their time in this scan, take
about 5% of that search.

Offset fetcher
~~~~~~~~~~~~~~

Offset beats. Room for an offset beat is reserved when its request issues
and comes back when the walk leaves the beat, 30 cycles later at least. In
the top-down level 4 of the 10% search the offsets of the local and remote
arrays took 8,938 of the 26,636 response beats, 0.34 beats a cycle, so 10
beats arrive over the round trip. The walk keeps a beat until it has stepped
through the beat's vertices, one a cycle, which holds up to two beats more.
We keep 12. All 12 beats were reserved in 3% of the cycles of the
shard-local search and in 21% of the 10% search. At 11 the 10% search took
0.37% more level cycles, at 10 0.97% more, and at 8 8.9% more, while the
shard-local runs took 0.6 to 1.7% more. At 16 no run gained more than
0.25%.

Pending batches. A batch waits from its offset request until the walk takes
it, the round trip and the walk of the batch ahead. In the top-down level 4
of the 10% search the two lists issued 6,474 offset requests in 27,686
cycles, a little more than one a batch, so about 5.5 batches wait over the
round trip and one or two more behind the walk of a dense batch. We keep 8.
At 7 the 10% search took 0.32% more level cycles and at 6 1.00% more. At 12
the shard-local runs took up to 0.15% more and the 10% search 0.2% fewer.

Bottom-up wait and claim table. Both hold CLAIM_BATCHES bottom-up batches.
A batch enters the wait when its head segment is pushed. Its head requests
take about 2 cycles to issue, its first head beat is in the page buffer after
the round trip, its head beats stream for about 24 cycles (79,547 heads of
4,096 windows in the 100,016 cycles of the main bottom-up level, seed 1), and
the claim check follows CLAIM_WAIT (12) cycles after its last head beat.
That is 68 cycles for a batch every 24.4 cycles, 2.8 batches, and the next
batch must have its head requests out before the stream reaches it, so 4.
At 3 the shard-local runs took 1.9 to 9.6% more level cycles and seed 3 fell
to 5.29 probes a cycle. At 5 they took 0.1 to 0.7% fewer.

Walk tokens. The tail and range engines see a full flag taken from the
registered count, so that their decisions stay out of the walk, and two
entries keep one token a cycle. With one entry the 10% search took 7.9% more
level cycles.

Page requests
~~~~~~~~~~~~~

Request queues and port. Each of the three class queues tells its producer
full from its registered count, and the port queue is chosen by the room
that it had at the clock edge, so each needs two entries for one request a
cycle. A sparse top-down level issues 0.65 requests a cycle (10,308 in the
15,826 cycles of level 3, seed 1). With one entry in the class queues the
shard-local runs took 1.9 to 4.5% more level cycles, and with one in the port
queue 4.3 to 8.0% more.

Response track. The track keeps the class of every request from issue until
its last beat is at the port. The channel gives one beat a cycle and a
request's first beat comes 26 cycles after issue at least, so single-beat
requests fill the channel with 27 in flight. More requests only wait in the
memory behind a busy channel. We take 32. The track held at most 29 requests
in the shard-local search and 49 in the 10% search, where requests queued at
a saturated channel. At 32 the shard-local runs are unchanged and the 10%
search took 20 fewer level cycles. At 24 the shard-local runs took up to
0.03% more.

Streamer
~~~~~~~~

Page buffer rings. The two 64 x 256 macros hold a local ring of 96 beats and
a remote ring of 32. Room in a ring is reserved at issue and returned when
the beat is read, so the local ring covers the 28 beats of the round trip
and the beats waiting for the crossbar. It was reserved up to 90 beats in
the shard-local search. The remote ring takes requests of up to 16 beats,
half the ring, so that two overlap. Neither is flops, and neither was
changed.

Local segments. A local segment is the stream work of one request, a head
segment for each batch and a tail segment for each vertex of more than eight
neighbors. It waits from its request until the stream reaches it. In a
sparse top-down level a vertex costs about 4 response beats and 2 segments
(15,351 beats for 3,831 vertices in level 3 of seed 1), so the 28 beats of
the round trip hold 14 segments. We keep 16. At 14 the shard-local runs took 0.3
to 0.4% more level cycles, at 12 they took 1.0 to 1.8% more, and 24 gained
at most 0.13%.

Slot beats. A page-buffer read is granted a cycle before its data, and the
grant looks at the registered count and the read in flight rather than at
es_ready. One beat a cycle therefore needs room for the beat leaving, the
beat landing and the beat read, 3. At 2 the shard-local runs took 36 to 40%
more level cycles.

Remote segments. The remote stream sends one VISIT a cycle, and a segment
(one vertex's remote range or part of it) holds 1.78 messages at the 10%
share, so the round trip holds 16 segments. The range engine pushes a
segment as it joins the request it is building, and the request leaves only
when it stops growing. Requests averaged 1.4 beats in the bottom-up levels
of the 10% search, about 6 segments more. We keep 24. At 20 the 10% search
took 0.42% more level cycles, at 16 3.6% more and at 12 18% more. 32 gained
nothing.

Remote beats. One beat holds eight messages, eight cycles of the remote
stream. A beat read can wait behind page-buffer writes and local reads, and
a segment that ends keeps its beat in front until the next segment shows
whether it shares it. The queue holds the beat in use and two read ahead.
With two beats the 10% search took 8.9% more level cycles.

Feeder and crossbar
~~~~~~~~~~~~~~~~~~~

Remote VISITs. The feeder's queue is one beat, because a beat of remote
VISITs alone takes the whole queue and its lane logic ranks the entries by
lane. It held eight VISITs in the 10% search.

Bank queues. Each queue takes up to two probes a cycle from the window and
issues one to its bank, and it evens out the bursts that a random probe
stream sends to one bank. The plan's cycle model gives 6.8 probes a cycle
with 8 entries. The depth must be a power of two, because the two writes of
a cycle land in entries of opposite parity and the pointers wrap by
overflow. At 4 the shard-local runs fell to 5.22 to 5.32 probes a cycle,
below the specification's 5.5. At 16 they rose to 6.09 to 6.35 and took 1.8
to 4.1% fewer level cycles, for 2,432 more flops and 64 more clock gates.
Every limit holds at 8, so we keep 8. The closest figure is seed 2, at
129,242 level cycles against the cap of 130,000, and 16 entries would give
it 124,012.

Claim sources. clm_out_ready is a register of the next count, so two entries
take a claim every cycle.

Records and remote ports
~~~~~~~~~~~~~~~~~~~~~~~~

Bank records. A record popped from the queue returns a credit, and the
record that it allows is at the head of the queue about six cycles later. A
pair of banks places one record a cycle, so a bank that shares it needs 3
entries, and the bank's four credits fix 4. The queues held at most 4
records.

Remote in. rin_ready is a register of the queue's next count, so two entries
take a message every cycle, as the interface note states.

Remote out. message_ready is a register of the queue's next count, so two
entries pass one message a cycle. The remote stream makes at most one
message a cycle and the port takes one, so the queue fills only while
rout_ready is low, and the remote stream then waits with its beats in the
ring. The queue never held more than one message in the 10% search, and at
2 no run changed.

Measurements
~~~~~~~~~~~~

Every figure above is from the testbench's workload run at a 0.943 ns clock:
the shard-local search with its root in the tile at seeds 1 to 4, and the
search with a 10% remote share at seed 1. Level cycles are the cycles from
each level's start to its end, summed over the search. Each depth was
changed alone and the runs repeated, and the four steps of under 1% once
together. A resize is kept only where every figure stays within 1% of the
figure before it. Occupancies were counted in simulation of the seed-1 runs.
The 10% search was also run at seeds 2 to 4.

========================== ============================== ==============================
run                        before (probes a cycle,        after
                           level cycles)
========================== ============================== ==============================
shard-local, seed 1        5.98, 122,102                  5.98, 122,102
shard-local, seed 2        5.89, 129,242                  5.89, 129,242
shard-local, seed 3        5.82, 106,272                  5.82, 106,272
shard-local, seed 4        5.98, 114,932                  5.98, 114,932
10% remote share, seed 1   2.41, 272,888                  2.41, 272,868
10% remote share, seed 2   3.03, 395,008                  3.03, 394,638
10% remote share, seed 3   2.24, 289,678                  2.24, 289,728
10% remote share, seed 4   2.36, 282,828                  2.36, 282,818
========================== ============================== ==============================

The smoke, directed, random, remote, drain and corner tests pass with both
resizes, the last four at seeds 1 to 6, where the testbench drops rout_ready
and the other handshakes at random.
