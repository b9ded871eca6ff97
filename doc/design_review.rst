Mohaka-BFS design review
========================

The plan was reviewed twice by reviewers who had no part in it. Each reviewer
worked concrete cases through it and reported only faults that a case could
show. The first round covered the whole plan, and the second covered the plan
after the first round's fixes. Every fault below is fixed in the plan unless
the row gives a reason. The last column names the testbench run or project
check that covers the case, and says "not covered" where none does. Tile
tests are runs of the tile testbench (``+test=NAME``), and bank tests runs of
the bank testbench. The messages and bank pipeline models are the Murphi
models that ``make model`` runs, and "rule N" refers to the rule that
``make model-faults`` breaks to show that the model catches it.

Every tile test named here passed in run function-1 (14 of 14 items), again
on commit a5cbdce, and in run tile-signoff-6 (15 of 15 items). Every bank test passed in runs function-1 and
bank-signoff-1, and ``make test-bank`` passes all of them at PENDING_DEPTH 4,
8 and 16 on commit a5cbdce.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 1
     - The pending table is full. VISIT(x) decides and makes entry W. A later
       VISIT to a new word evicts W, which is written to V in cycle t, while a
       second VISIT(x) sampled its V read in cycle t - 1, before x's bit was
       written. One cycle later it finds neither an entry nor the bit, so x
       gets a second record and the count rises twice. An idle write-back
       does the same.
     - high
     - A written-back entry stays in the compare until every VISIT whose read
       was sampled at or before its write has decided, two cycles. The model
       showed that this takes two victim entries.
     - bank ``test=evict``, a second VISIT or claim of x, or of another
       vertex of its word, in the cycles around the write-back, with x in
       every entry, at PENDING_DEPTH 4, 8 and 16 (``make test-bank``); bank
       pipeline model, rules 1, 2 and 6
   * - 2
     - A bottom-up level with a 39% frontier. Each CHECK hits with
       probability 0.39, and every claim took the bank's only read-modify-write
       slot, so the level ran at most 6.8 / 1.39 = 4.9 probes a cycle.
     - high
     - Each bank does one V read-modify-write (VISIT or claim) and one F read
       (CHECK) a cycle, on different macros.
     - tile ``test=workload`` prints each level's rate with its direction
       (run function-1). Bank ``test=random`` and ``test=backpressure_mixed``
       issue CHECKs beside VISITs and claims. The cycle model was not rerun
       with claims: not covered.
   * - 3
     - Bottom-up early exit had no input. A claim returns about 11 cycles (88
       slots) after its CHECK, so a vertex of degree 16 never saved a probe,
       and bottom-up ran slower than top-down.
     - medium
     - Claimed vertices return from the top's claim register to the
       streamer, which masks their remaining slots. Head beats are read
       before any tail.
     - tile ``test=workload`` prints the probes per unvisited vertex of each
       bottom-up level against their mean in-degree. No test compares it
       with the plan's figure: not covered.
   * - 4
     - At the end of a growing level the new frontier's degrees are not yet
       known, so the estimator used the level before and switched direction
       one level late.
     - medium
     - The frontier's edges are estimated as its vertex count times the mean
       local degree. The unvisited edges are the exact degree sums seen so far
       less that estimate.
     - every tile test checks each level's direction against the reference
       model's estimator; tile ``test=directed`` runs an automatic search
       that must switch both ways
   * - 5
     - Software starts tile 0 at level k + 1 while tile 40 is still at level
       k. Tile 0's remote VISIT reaches tile 40, which records it a level
       early or loses it in its swap, and the message counts never balance.
     - high
     - A message carries its depth. remote_in holds ``rin_ready`` low for a
       message of a level not yet started and during a swap. The message counts
       and swap done are reported to software.
     - tile ``test=remote`` and ``test=random``, next-level messages offered
       before START and during SWAP; messages model, rule 8
   * - 6
     - ``rst_n`` alone with two page requests outstanding. After the reset
       the router delivers 128 old beats, which are steered to the new
       search's requests, and open valids drop in the reset.
     - high
     - A DRAIN command empties the NoC channels first. The router's tile-side
       ports reset with ``rst_n``, as the integration notes require.
     - tile ``test=drain``: ``rst_n`` after a drain, ``rst_n`` alone and both
       resets in mid-level, each followed by a search, with the bench's
       router reset by ``rst_n``. Tile ``test=reset``: each reset in each
       cycle of a register access, and an access in the first cycle after
       it.
   * - 7
     - A graph with a 300-vertex path. An 8-bit depth wraps at level 256, and
       the new vertices are recorded at depth 0.
     - medium
     - Depth is 16 bits in messages, records and commands, and a level past
       65,535 stops the search with an error.
     - tile ``test=directed``, levels 253 to 258, and 65,533 to 65,535 with
       the depth error
   * - 8
     - The remote pass ran after the local one at one message a cycle, so a
       level with remote share r ran at most 1 / ((1 - r) / 6.8 + r), 4.3 at
       r = 10%.
     - high
     - The local and remote streams run at the same time, and the plan states
       the workload's remote share. The remote ports still bound the dense
       bottom-up levels at 4.3 probes a cycle (Mohaka-BFS plan, section
       Throughput). Open: 2.40 measured against 5.5.
     - tile ``test=workload`` at a 10% remote share, 2.40 probes a cycle (run
       function-1)
   * - 9
     - A sparse top-down frontier of degree 32 costs 6.0 response beats for 32
       probes, so the channel caps the rate at 5.33, and at 4.0 for degree
       16. Records cap the levels where nearly every probe is new.
     - medium
     - The offset fetcher merges contiguous ranges into whole pages. The plan
       states the bound, the workload's degree and that the rate is taken
       over whole searches.
     - tile ``test=workload`` prints the response beats of each level;
       Mohaka-BFS plan, section Throughput
   * - 10
     - The 45 um spine holds the page buffers only unrotated and stacked (93.6
       um), which leaves an 11.75 um strip beside them for a crossbar of about
       13,000 cells and 2,400 flops.
     - medium
     - The page buffers stand beside pairs 0 and 1 and the crossbar alone at
       the center. The first synthesis gave 63,463 top cells, and the spine
       was widened to 126.52 um (run tile-place-2).
     - tile floorplan, placement and route (runs tile-route-2 and
       tile-route-3): the spine routes with no marker once the crossbar is
       left to timing-driven placement
   * - 11
     - A bottom-up level fetched the offset and every edge beat of each
       unvisited vertex. With a large frontier most vertices are claimed by
       their first few in-neighbors, so most fetched beats were wasted and the
       level was capped near 3.8 probes a cycle.
     - high
     - Each vertex has a head beat with its first eight in-neighbors. A
       bottom-up level reads head beats first and fetches the offsets and
       tails only of vertices still unclaimed.
     - tile ``test=directed`` and ``test=random``, bottom-up searches that
       read heads and tails; ``test=workload`` prints the probes per
       unvisited vertex of each bottom-up level
   * - 12
     - A level ends with one record in a bank's last beat. The three unused
       slots are zero and read as vertex 0 of tile 0, parent 0, depth 0, a
       second record of that vertex. Without a flush the partial beat also
       stayed in the packer past level done.
     - high
     - Record bit 62 is a valid bit, 0 in unused slots, and a partial beat is
       flushed before level done.
     - tile ``test=directed``, a search from root 0 of tile 0, which must
       leave a partial beat; messages model, rules 1 and 2
   * - 13
     - Software aborts a search with remote messages still in the network
       toward the tile. They arrive after the reset and CLEAR and are taken as
       VISITs of the next search.
     - high
     - During DRAIN every remote message is accepted, counted and discarded.
       Software resets only when the sums of REMOTE_SENT and REMOTE_RECEIVED
       over all tiles agree.
     - tile ``test=drain``, 5 to 40 remote messages offered during DRAIN,
       which must be taken and counted in REMOTE_RECEIVED; messages model,
       rules 3 and 7
   * - 14
     - A remote VISIT of a new vertex is accepted just before SWAP and is still
       in the feeder when N is copied to F. It is decided after the swap, so
       the vertex misses the next frontier and its record gets depth L + 2.
     - high
     - SWAP holds ``rin_ready`` low and waits until every accepted message has
       been decided and its records written.
     - tile ``test=remote``, a message offered after level done with the
       record port held, and every message of a level after level done;
       messages model, rules 4 and 6
   * - 15
     - A directed graph with an edge v -> u and none back. Bottom-up read u's
       out-neighbors, so it claimed u from a frontier vertex with no edge to u,
       or never found u.
     - high
     - Bottom-up levels read their own in-edge arrays (in head, in offset, in
       edge). Software points them at the out arrays for an undirected graph.
     - tile ``test=directed``, a directed graph searched bottom-up, top-down
       and automatically; ``test=remote`` with directed remote edges;
       messages model, rule 5

Changes since the review
------------------------

These changes came from later work and have not had the same review yet.
Until they do, only the tests named here cover them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - cause
     - test or run
   * - The bank's VISITs and CHECKs wait in separate queues of 8, so a VISIT
       and a CHECK issue in one cycle and a CHECK passes a VISIT held for an
       R slot.
     - Bank ``test=backpressure_mixed`` showed no claim for 500 cycles while
       a VISIT waited at the head of the single buffer (commit 6abf8d8).
     - bank ``test=backpressure_mixed`` and ``test=random``
   * - PENDING_DEPTH is 16, so decide compares 18 word addresses.
     - The bank is far below its estimated size at every accepted depth
       (commit f990846).
     - bank tests at PENDING_DEPTH 4, 8 and 16; run bank-signoff-1
   * - The crossbar's picks are registered with the window, and the round
       trip grows from 8 to 9 cycles.
     - placed timing of the top (commit 86cd85b)
     - ``make roundtrip``, 9 cycles for every bank
   * - Remote VISITs fill the empty lanes of passing streamer beats.
     - The workload's bottom-up level 5 took 183,216 cycles (run function-1).
     - tile ``test=workload``, ``test=remote``
   * - The spine is 126.52 um wide, not 45 um.
     - The top has 63,463 cells, not 16,000 (commit 10266c6).
     - tile floorplan and placement (runs tile-place-1 and tile-place-2);
       the floorplan check holds the spine to its new width
   * - Port readies and valids drop from the first reset edge, not
       combinationally from the reset ports.
     - ``rst_n`` to the AXI outputs at -403 ps in placed timing (commit
       a5cbdce)
     - tile ``test=reset`` and ``test=drain``, and gate-level simulation of
       the routed tile (run tile-signoff-3)
   * - The crossbar's registers have no region of their own. From release
       1.3 all of its cells are held to a band across the spine during
       placement (section Review of the release 1.3 outline).
     - A region held to its registers packed the other cells along its
       edges, and the route left 28,005 markers (run tile-route-2).
     - runs tile-route-3 and tile-signoff-3: no router marker, DRC and LVS
       pass; run release-1.3 with the band
   * - The tile's scan chains are ordered again by clock leaf after the
       tree.
     - 10,902 hold buffers on shift paths between leaves (run tile-route-2).
     - ``make scan-chains-tile``, shift through all 36 chains
   * - The spine's grid has M6 and M7 straps, and the M8 and M9 mesh
       straps 1.96 um wide at a 6 um pitch. The bumps stand on the banks'
       centre lines, 32.755 by 24.752 um apart.
     - M6.W.2 markers at the M5 to M8 stacks (run tile-signoff-2), 9.4% of
       static drop at a 20 um pitch (run tile-signoff-3), and 2.9% from a
       40 um bump grid centred on the die (run tile-signoff-5).
     - the sign-off run's drc and ir checks, 1.29% and 1.49% (run
       tile-signoff-6)
   * - The interface note states which of a waiting AXI read and write goes
       first.
     - A mutant of the slave's turn survived every test, since the note left
       the order free (run tile-signoff-5).
     - tile ``test=axi``, a read and a write of TILE_ID waiting together
       after a write, a read and ``axi_rst_n``

Review of the plan's first revision
-----------------------------------

The plan's first revision (sustained-rate workload, sizes and closure) was
reviewed once before it was built, and the remote edge total that the
front-end work added was reviewed once on paper by a reviewer who had only
the specification and the plan. Rows R1 to R5 are the first review's, rows
P1 to P10 the second's. The last column names the run or test that covers
the case, or says that none does.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - finding
     - severity
     - response
     - test or run
   * - R1
     - The 2.81 bound is the 10% search's probe count over its remote
       messages, a property of the direction-optimizing search and not of
       every design: forced top-down, the same graph issues about 2.3 million
       probes, a port bound of 10. With the 10% run left without a limit, a
       feeder that gave each remote VISIT a beat of its own (183,216 cycles in
       one level instead of 132,986) would pass. The testbench built a mean
       degree of 17.78, not the 16 stated.
     - high
     - The bound is stated for the direction-optimizing search. The 10% run
       has figure names of its own and the limits cap its cycles at 285,000.
       The plan's section Testbench workload describes both graphs as the
       testbench builds them.
     - tile ``test=workload_remote`` with ``bench_remote_search_cycles``
       held by the limits (run tile-signoff-8)
   * - R2
     - 5.5 is reached only with all eight head CHECKs sent, of which about
       2.5 decide anything, and a rate without a cycle limit lets a longer
       search pass: forced top-down gives 5.90 probes a cycle over 355,160
       cycles, 3.3 times the direction-optimizing search.
     - high
     - Every workload run pins DIR_CTRL automatic, ALPHA 14 and BETA 24 and
       reads them back; the limits cap the shard-local search at 130,000
       cycles. The plan, section Throughput, states that the rate rests on
       the eight head CHECKs, that the crossbar binds, and the margin.
     - tile ``test=workload`` with ``bench_search_cycles`` held by the
       limits (run tile-signoff-8)
   * - R3
     - An outline goal on the die's area at 56% utilization (7,148 um2)
       would fail a bank at exactly 56% (die 7,526 um2), which passed only
       because its core ran at 59.2% after repair.
     - medium
     - The goal is on the core's area, 6,700 to 6,830 um2, from the
       synthesized cell and tap area and the macros.
     - the bank's whole sign-off run (``core_area_um2`` 6,763.5 um2, run
       bank-signoff-3)
   * - R4
     - With cell settings of 20,000 and 130,000 the size check fails only
       above 30,000 and 195,000, and 195,000 for the top alone exceeds the
       specification's 192,000 for the whole tile.
     - medium
     - No change to the limits: the settings stay at twice the corrected
       estimates, because synthesis settings alone move a count by half. The
       README gives the placed total against 192,000, and the plan derives
       each front-end buffer's depth.
     - both levels' sign-off runs (size) and the README's targets table
   * - R5
     - At a 0% remote share the testbench drew the root in a peer, so the
       search would never enter the tile; and both runs printed the same
       figure names, of which the sign-off command keeps one.
     - medium
     - The shard-local run draws its root from the tile and fails if no
       probe ran in the tile; each run prints names of its own.
     - tile ``test=workload``, a non-zero ``bench_probes_per_cycle`` (run
       tile-signoff-8)
   * - P1
     - The rate is met on a graph with no remote edge, where REMOTE_EDGES at
       zero removes all remote work; on the 10% graph the tile runs 2.41
       probes a cycle, and a uniform graph over 64 tiles would be 98%
       remote. Any remote share above about 6% is bound by the ports.
     - high
     - The plan's first revision takes the rate on the shard-local graph for
       this reason (plan, section Throughput). The README gives both figures
       side by side and states the condition.
     - tile ``test=workload`` and ``test=workload_remote``, both held by the
       limits (run tile-signoff-8)
   * - P2
     - A REMOTE_EDGES of zero on a shard with remote edges drops every remote
       VISIT while the search still ends cleanly. The plan gave no reset
       value; a count that resets to zero would do that to software that
       never writes it, or after a core reset.
     - high
     - The register resets to all ones, so a tile that is never told runs
       the remote stream (commit 77e0317). The interface note states its
       behaviour under each reset and CLEAR. The testbench's reference is a
       plain search of the graph, which ignores the register.
     - tile ``test=reset``: a search after ``rst_n`` on a graph with remote
       edges and no write to REMOTE_EDGES sends every message; ``test=axi``
       and ``test=drain`` check the reset value
   * - P3
     - A write of REMOTE_EDGES between two levels of one search takes effect
       at the next START, and a zero there loses that level's remote VISITs
       for good.
     - medium
     - The interface note states that START samples the register, that
       software writes it before the search's first START and keeps it for
       the whole search, and that a zero means the shard has no remote edge.
       The tile does not guard against a wrong value.
     - not covered: no test writes the register during a search
   * - P4
     - Remote VISITs can reach a tile whose REMOTE_EDGES is zero (a directed
       graph whose remote edges only enter it); the register must gate only
       the outbound walk, and the messages model has no such register.
     - high
     - The register acts only on the remote extractor, which then lists no
       window; ``rin_``, its decisions, the counters, SWAP and drain are
       unchanged. A level whose frontier has no remote edge already gives
       the remote stream nothing to send, as the level of vertex e does in
       the messages model, so the model was not extended.
     - tile ``test=remote``: a directed search whose remote edges only
       enter the tile, REMOTE_EDGES 0, every peer VISIT taken; the model: not
       extended
   * - P5
     - The 130,000-cycle cap is below the rated search's probes at 5.5
       (132,865 cycles for seed 1), seed 2 passes it by 758 cycles, and seed 3
       would let a search with 16% more probes pass.
     - medium
     - The cap is the specification's limit and is not changed. The sign-off
       run uses seed 1; the plan gives the figures of seeds 1 to 4, so the
       margin per seed is on record.
     - tile ``test=workload``, seed 1 (run tile-signoff-8); seeds 2 to 4 in
       the plan, section Throughput
   * - P6
     - About 58% of the counted probes decide nothing (CHECKs after a
       vertex's first hit), and their number follows timing: the change
       alone added 4,947 CHECKs on the same graph.
     - medium
     - The rate counts every probe that reaches a bank, as the specification
       defines it; the cycle cap bounds a search that sends more to finish
       later. No limit on cycles against a fixed work figure was added.
     - not covered beyond the cycle cap
   * - P7
     - One remote edge in the shard brings the remote offset walk back on
       every dense level, about 3.6 probes a cycle.
     - medium
     - Listed as a weakness in the plan and the README. ECO 1 adds a map of
       the vertices with remote edges (section Review of ECO 1).
     - tile ``test=workload_map``, the shard-local graph with one remote
       edge: 200,862 cycles at 3.63 probes a cycle with the map off,
       126,202 cycles at 5.81 with it on (run release-1.5, on the
       delivered tile)
   * - P8
     - The sign-off, power and drop figures came from the RTL before the
       change and from the 10% workload's activity; the rated run does about
       2.5 times the bank accesses.
     - high
     - Both levels were rebuilt from the changed RTL, and the power and drop
       analyses take their activity from the shard-local run.
     - runs bank-signoff-3 and tile-signoff-8
   * - P9
     - The plan described only the 10% graph, under the rated run's name.
     - medium
     - The plan's section Testbench workload describes both graphs as the
       testbench builds them.
     - the two workload runs (run tile-signoff-8)
   * - P10
     - The plan counted 209,715 remote edges and 233,016 messages each way,
       and its figures disagreed in places (5.29 and 5.31, 2.40 and 2.41).
     - medium
     - The graph has 233,016 remote edges (n x 16 x 10 / 90), one message
       each way per edge; the plan's tables are measured again on the
       released RTL.
     - tile ``test=workload_remote``: the reference model counts every
       remote message (run tile-signoff-8)

Review of the release 1.3 outline
---------------------------------

The outline of release 1.3 (Mohaka-BFS plan, section Tile outline: the
crossbar held to a band at the spine's centre, stacked banks 0.114 um apart,
the spine's rows at 50%) was reviewed once on paper by a reviewer who had
only the specification and the plan, with the plan's Power section not yet
brought to the new outline. Rows O1 to O4 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - O1
     - The bump map still had release 1.2's 30.826 x 24.752 um pitch from
       (21.635, 10.729). On the 280.26 um die its twelfth row (y = 283.0)
       falls off the die, its eighth column stands 7.2 um off the east
       column's centre line (x = 261.063), and the north ends of the bank
       lines lie about 21 um from the last row.
     - high
     - The map follows the outline: columns 29.8 um apart from x = 22.661,
       on both centre lines, rows a third of the 69.504 um pair pitch
       (23.168 um) from y = 12.706, 120 bumps. The drop analysis's feed
       points were generated again from the new grid.
     - the sign-off command's ir check, 1.28% VDD and 1.37% VSS (run
       release-1.3)
   * - O2
     - The band splits the offset walk's registers north and south of it,
       and that gated tree's root buffer drove 176 um of wire: 64.8 ps of
       slew at SS against 60 ps (run tile-outline-1). A lower target for
       the tree builder need not cure a wire that its estimate misjudged.
     - high
     - The builder's target went from 30 to 25 ps, which reads 55.5 ps in
       the flow's own extraction. Copying each clock gate whose registers
       straddle the band, or a region for the front end, was not tried: the
       target change meets the limit with margin in sign-off extraction.
     - ``make clock-slew-tile`` (run release-1.3)
   * - O3
     - The die has 132 um² of margin to the 88,000 um² goal, which 0.47 um
       of spine takes. The floorplan script widens the spine with the top's
       cells, so 65 um² more of top cells would break the goal without a
       word before sign-off.
     - medium
     - The tile's floorplan check reads the goal from the locked limits and
       fails when the die exceeds it. It fails on release 1.2's placed
       layout (94,384 um²).
     - ``make check-floorplan-tile``
   * - O4
     - The bus length of about 160 um is measured to the crossbar's
       centroid. To its far edge an end pair's wire is about 189 um (226 um
       with a 20% detour), beyond the 165 um and 200 um that the port
       budgets assume, and a bank output then drives up to 39 fF against
       the 32 fF it was signed off with.
     - low
     - No change. The crossings are timed with extracted wires at both
       levels, and each bank's worst crossing keeps ample setup margin (run
       release-1.3, crossing skew report). The bank's port budgets stay as
       they were derived.
     - ``make flat-timing`` and ``make crossing-skew`` (run release-1.3)

Review of ECO 1
---------------

ECO 1, the remote map (Mohaka-BFS plan, section ECO 1: remote map), was
reviewed on paper against the specification and the plan, with the level
sizes of a degree-16 random graph worked out. Rows E1 to E5 are that
review's faults; row E6 was found in the layout of release 1.4. The tile tests named
here are runs of the ECO's testbench, the patch in eco/: ``test=map`` holds
the map's function tests and ``test=workload_map`` four searches (one remote
edge with the map off and on, the 10% share with the map on and the 1%
share with the map on). Run eco1-bench-1 is that testbench in Verilator at
seed 1. The other runs are sign-off runs of the ECO's configuration
``bfs_tile_eco1``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - E1
     - The plan held the map of two groups. With a 26-cycle map round trip
       two slots let the remote list take a group every 13 cycles. In the
       one-remote-edge search with the map on, the last bottom-up level has a
       frontier vertex in all 256 groups and under 1,000 cycles of local
       work, yet it would last at least 3,328 cycles, and a level of 256
       frontier vertices 2,106 cycles instead of about 1,100. The search
       comes to about 127,900 cycles, and a map round trip of 34 cycles puts
       it over the 130,000 cap.
     - high
     - A map entry sits beside each of the work queue's four scanned words
       of a bank, the bank's four credits, and an entry goes back to the bank
       only when both lists have passed its group. The remote list waits for
       its map while the local list goes on, up to four groups ahead. The
       plan derives the 30-cycle round trip and the 37-cycle entry loop, one
       requested group every 9.25 cycles, and expects the search at 125,750
       to 129,270 cycles. A level started with REMOTE_EDGES at zero requests
       no map beat.
     - tile ``test=workload_map`` (run eco1-bench-1): with the map on the
       one-remote-edge search takes 125,852 cycles at 5.82 probes a cycle
       against the limits of 130,000 and 5.5 (200,862 and 3.63 with the map
       off). Its last bottom-up level takes 3,006 cycles and its 242-vertex
       level 2,386, within the plan's estimates. Tile ``test=map`` covers
       the function.
   * - E2
     - At a 1% remote share a level's messages leave at one a cycle while
       its frontier holds their sources. The level whose frontier is 59% of
       the shard sends about 12,500 of the search's 21,200 messages with
       under 1,000 cycles of local work, so the search needs about 135,000
       cycles whatever the map saves, and that level still reads about 56%
       of its offset beats. The 130,000 cap then holds only up to about a
       0.5% share.
     - medium
     - The plan sets floors for each level of the 1% search from the
       remote ports, the response channel and the remote offset beats still
       read, at most 0.4 beats a cycle for the offset walk. The level sizes
       come from the run, because the split of the dense frontier between
       the two bottom-up levels sets the cycles and the mean graph does not
       give it. The 1% run is compared with those floors, not with the
       shard-local cap.
     - tile ``test=workload_map`` (run eco1-bench-1): the 1% search takes
       130,434 cycles at 4.30 probes a cycle against floors of 121,260, 434
       cycles over the shard-local cap, which does not apply to it. No 59%
       level occurs. The dense frontier splits into 54% and 41%, level 6 is
       bound inside the tile, level 7 by the offset walk (19,236 cycles
       against 17,719), and the remote output port is at most 44% busy.
       Offset beats are derived, not counted.
   * - E3
     - An ECO that copies only the data cones of the changed registers
       leaves out the clock gates of the new map storage. A map flop on an
       ungated leaf then takes every response beat, one behind another
       unit's gate misses map beats, and equivalence fails. Hanging the new
       flops on leaves sized for release 1.3 also moves the clock latency of
       the frozen flops already there.
     - medium
     - The ECO copies each new clock gate with the cone of its enable,
       places it beside its flops and drives it from a new leaf buffer off
       the nearest trunk. A new sink goes onto an existing leaf only after
       that leaf's load and the hold at FF of its frozen flops are checked
       again. The slew at every new clock pin is read at SS.
     - run eco1-layout-1: equivalence of the final netlist with the
       synthesized patched RTL passes, the 2,236 new register clock pins
       read at most 30.4 ps at SS, hold at FF +10.2 ps. Each new gate hangs
       on the frozen tree net whose arrival best matches its flops', within
       40 um, rather than the nearest trunk. The project's slew check fails
       at two frozen pins (65.7 ps at SS) after the whole reroute. Run
       release-1.4 (third attempt): equivalence passes, the 2,237 new
       register clock pins read at most 26.8 ps at SS in the clock stage,
       hold at FF +9.6 ps, and the slew check passes at every clock-tree pin
       (47.3 ps at TT, 55.1 ps at SS)
   * - E4
     - The REMOTE_MAP flops are placed in the register file beside the AXI
       slave, and the nearest scan chain there runs on ``axi_clk``. Stitched
       into it, the ``clk`` flops put two clocks in one chain, and a shift
       path becomes a hold path between the two trees.
     - low
     - Every new flop joins a chain of its own clock, the nearest one with
       room, so that the chains of a clock stay within a flop of each other.
       No port is added, so the tile keeps its 36 chains and their ports.
     - run eco1-layout-1: the scan shift simulation passes through all 36
       chains; the clk chains are no longer balanced (8,351, 8,969 and
       7,610 flops), which the floorplan check fails. Run release-1.4: the
       scan shift passes through all 36 chains, and the clk chains hold
       8,310, 8,311 and 8,310 flops, which the floorplan check passes
   * - E5
     - The frozen routed database is filled. With every frozen cell locked
       no site is left for a new cell, and taking filler out breaks the
       [frozen] rule on placement.
     - low
     - Filler is taken out only in the spine rows chosen for the ECO, and
       in the rows where a buffer beside a slow net's driver takes a filler
       run (row E6), and put back after routing. The [frozen] table lists the swept dead gates
       with their reason; the sign-off command's placement rule does not
       count filler.
     - run eco1-layout-1: the frozen check failed only on the 1,453 swept
       gates, which the table then listed; run release-1.4: the frozen
       check passes, with the third attempt's 1,482 swept gates listed
   * - E6
     - New loads on frozen nets of the weakest flops (``SDFHx1``, QN only)
       stand in the ECO rows far below them, and the whole reroute
       lengthens those nets further. The flops may not be sized, and the
       rows around them are full, so the repair's buffers land 35 um off.
     - medium
     - The final stage of the ECO's layout reads the slew of every signal
       net at SS on extracted wires and, over 270 ps, puts a buffer beside
       the driver in the nearest filler run for the loads more than 10 um
       off; that filler's row joins the ECO rows, and both nets are routed
       again. A second round reads the new wires.
     - run release-1.4: 30 pins over the 320 ps limit at SS (374 ps), on
       the offset buffer's entries and the page requests' fill registers.
       Run eco1-layout-3: 19 buffers, and the sign-off command's
       electrical check passes at SS in both modes

Rows E5 and E6 concern the ECO's layout on release 1.3's routed tile, whose
stages ran last in release 1.4.1. The delivered tile is now laid out afresh
by the tile's flow (run delivered-layout-1).

Faults of the delivered tile
----------------------------

These were found in the delivered tile after release 1.4.1, each with its
failing case, and mended or listed in one layout round (runs
delivered-layout-1 and release-1.5).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - D1
     - A write or read to BETA is answered OKAY while the master holds
       bready or rready low, and ``rst_n`` is pulsed for 4 cycles of
       ``clk``. The slave drops ``axi_bvalid`` or ``axi_rvalid`` at the two
       edges at which it sees the reset and offers the response again after
       it as SLVERR, with zero data for a read.
     - high
     - Only the readies are gated with the registered resets; a response
       valid drops only with ``axi_rst_n``. SLVERR and zero data are set
       only on a response formed while the slave sees ``rst_n`` low.
     - ``test=reset`` (its reset_response part): 80 errors before the mend,
       none after
   * - D2
     - DRAIN taken by the ``clk`` domain in the cycle in which SEED's or a
       level's final flush condition holds leaves seed done or level done
       set with drain done (STATUS 0x024 or 0x028).
     - medium
     - The done bits' clear and the done bits that a command sets at once
       follow the state case, so a new command's clear wins.
     - ``test=drain`` (its drain_done part): 8 errors before the mend, none
       after
   * - D3
     - An ``axi_clk`` that leads or lags ``clk`` at the ports: the
       constraints timed the crossings with coincident edges, and the worst
       crossing kept 17.6 ps of setup at SS.
     - medium
     - A 50 ps budget either way, as inter-clock uncertainty in both modes;
       the layout closes with it, and a check times the crossings without
       it.
     - ``make clock-offset-eco1``, run release-1.5
   * - D4
     - The sustained rate rested on seed 1. At seeds 1 to 48, four draws
       miss 5.5 probes a cycle (5.12 at worst), three of them with a root of
       degree 7 or 8 and one of degree 28.
     - high
     - None in the RTL: the miss stands in ``signoff/pending`` with its
       cause, and the rate is now judged on the 48 draws.
     - ``make workload-draws-eco1``, run workload-draws-1
   * - D5
     - The last two remote messages taken before ``rin_ready`` falls in a
       CLEAR that follows DRAIN wait undecided in the next search instead of
       being discarded.
     - low
     - None in the RTL: the interface note states it, and the integration
       note's drain sequence leaves no message in flight at CLEAR.
     - a directed simulation outside the bench (a record of vertex 9 at
       depth 1 after the next START); no bench run covers it

Surviving mutants
-----------------

The sign-off command's mutant check on the tile, on the RTL of commit
6967a74, leaves six mutants: four of the 30 drawn over all modules and two of
the 20 drawn in control logic. We applied each by hand to a copy of the RTL
and ran every tile run on it. All of them pass, and a cycle-by-cycle
comparison of every port with the unchanged RTL shows that five of the six
change no port in any cycle of any run. The sixth moves page requests by a
cycle. None of them changes a record, a register or a status bit, so no check
that the interface note supports can fail on them. The design stays as it is.
With the runs named below, the check on commit 9f53baa leaves the same six
(26 of 30 and 18 of 20 caught).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - finding
     - response
     - test or run
   * - The work queue's live flag of bottom-up window 9 sees bit 19 stuck at
       1 (``work_queue.sv`` line 182, mutant 7).
     - A window of 32 visited vertices is listed with an empty mask. The
       offset fetcher takes such a token and drops it, as it does for the
       window that holds VERTEX_COUNT, so nothing is fetched for it. The token
       can delay later page requests, by one cycle in the runs, and the
       interface note sets no cycle for a request. A check of request cycles would fail on
       any change of timing, so none is added.
     - every tile run passes on it; page requests move in ``test=directed``,
       ``test=remote`` and ``test=drain``, and no port moves in
       ``test=workload``
   * - A new vertex of a word held in entry 13 of bank 7's pending table does
       not merge into it (``bank_pending_table.sv`` line 117, mutant 13).
     - The vertex takes a new entry at the tail. Both entries match in the
       compare and both are written back by mask, so no vertex is lost or
       recorded twice. Only the table's occupancy changes, and with it the
       cycle of a write-back. That can delay a bank's SWAP by a cycle or let
       a bottom-up scan miss a pending bit, which costs only wasted CHECKs.
     - tile ``test=corner``, runs of 64 VISITs to one word of bank 7 with
       vertices visited twice in a level, 50 of which merge into entry 13;
       no port changes in any run
   * - The bank's block gate is stuck at 0 for every request of bank 2
       (``bank_sequencer.sv`` line 141, mutant 22) or for the seed request of
       bank 6 alone (``bank_issue.sv`` line 66, mutant 104).
     - The tile sends CLEAR and SWAP to the banks only after every bank has
       been idle for eight cycles with the feeder, crossbar and remote input
       empty, and SEED and SCAN only after the previous bank command is done.
       remote_in decides no message while no level runs or a swap holds, and
       DRAIN stops the front end and discards messages. No probe, claim, seed
       or scan therefore waits in a bank while it clears or swaps, and the
       gate never closes on a request. It stays as the bank's own guard.
     - tile ``test=drain``, DRAIN inside a SWAP and inside a CLEAR, each
       followed by CLEAR as soon as drain done is read; ``test=corner``,
       SWAP, START and CLEAR as soon as the done bit before them is read. A
       count in every bank of a copy of the RTL found no request waiting
       while blocked in any run.
   * - The arriving-claim term of bank 4's idle flag is stuck at 0
       (``bfs_bank.sv`` line 305, mutant 27).
     - The bank's idle flag can rise in the cycle after a claim is taken and
       falls one cycle later, when the claim is in its input queue. The claim
       register counts as not empty while the claim is on ``clm_in_valid``,
       and every wait of the tile that reads bank idle while claims can exist
       also needs the crossbar empty for eight unbroken cycles. The tile
       never acts on that cycle. The bank testbench does not catch the
       change either, since its idle check lets idle rise up to three cycles
       after the last input.
     - tile ``test=corner``, a bottom-up level whose claims all reach bank 4
       after its own scan has ended, with SWAP as soon as level done is read;
       no port changes in any run
   * - The decide-stage VISIT term of bank 6's pipeline empty flag is stuck
       at 0 (``bank_pipeline.sv`` line 167, mutant 102).
     - The bank reports idle one cycle early after a VISIT that is dropped at
       decide, and for one cycle before the record of a new vertex reaches R
       or its port. A dropped VISIT changes nothing after decide, and the
       one-cycle rise is shorter than the tile's eight-cycle wait, so a
       command can finish a cycle earlier but never before its records are
       written. CLEAR and SWAP reach a bank only long after its pipeline has
       emptied.
     - bank ``test=directed``, ``test=evict``, ``test=reset`` and
       ``test=random`` (all four seeds) fail on this change with the bank
       idle beside a record valid; no port of the tile changes in any run

The check on ECO 1's configuration ``bfs_tile_eco1`` draws its mutants in
the units that the ECO changes (the work queue, the page requests, the
register file and the tile's wiring). Its first draw, on the testbench of
commit b22aa64, left five survivors. Three of them, the partial window's
guards of the local and the remote list (14, 28 and 18), fail the tests
that commit 2e0954a added to ``test=map``: a partial last window at each of
the 16 positions, top-down and bottom-up, and a search whose VERTEX_COUNT is
lowered between levels. Each was shown on a mutated copy of the RTL. The
check on the second attempt's RTL catches 27 of 30 and 19 of 20, and on the
third attempt's (run release-1.4) 27 of 30 and 19 of 20 again, with two new
survivors. The remote list's window-1 limit stuck at 1 (``4'(k) <
vertex_count[8:5]`` in ``remote_window_full``, mutant 17) fails the
searches that commit 5c9cd5c added to ``test=map``, which lower
VERTEX_COUNT into the first two windows of a group (6 errors on a mutated
copy of the RTL). Mutant 32, which left the map beats' fill order to the
level start after a reset, is invisible: ``fill_read`` is read only with
``map_fill_valid``, no map beat arrives before a map request, and only a
level start enables the map and clears ``fill_read`` in the same cycle.

The delivered tile's configuration draws in the AXI slave and the sequencer
too, which its patches change. On the delivered RTL it caught 29 of 30 and
17 of 20 in run delivered-layout-1. Of the four survivors, the work queue's live flag of window 9
stuck at 1 (mutant 2, release 1.3's mutant 7) lists a window of visited
vertices with an empty mask, which the offset fetcher drops, and only
moves cycles. Commit TBCOMMIT catches it: with the map off every port moves
as in release 1.3, so ``test=directed`` now holds the LEVEL_CYCLES of each
level of its undirected search to release 1.3's (on a mutated copy of the
RTL, level 5 takes 483 cycles against 477). Three stand:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - mutant
     - why no test can see it
     - runs
   * - ``request_group == 8'(GROUPS - 1)`` stuck at 0, so the map request
       side never stops at group 255 (work queue, mutant 107)
     - Each scanner writes words 0 to 255 once a level, on SCAN, so once the
       request side has stepped past group 255 every entry still held has
       been stepped and ``held`` equals ``request_offset`` in every bank; no
       step can follow before the next level start, which sets the side back
       to scanning. During a drain the request side is stopped throughout.
     - every run passes on a mutated copy, cycle for cycle
   * - The default of the sequencer's wait condition is 1 instead of 0
       (``tile_ctrl.sv``, mutant 100)
     - The default covers IDLE and the three ISSUE states, and codes 14 and 15,
       which no transition reaches. There only the quiet count changes (it
       counts up to 7 instead of staying at 0), and none of those states
       reads the wait condition, the held condition or the count. Every
       change of state clears the count, so each state that reads it starts
       from 0 as before, and the count reaches no port.
     - every run passes on a mutated copy, cycle for cycle
   * - FOUND and VISITED thaw in every SETTLE cycle, not only in the one that
       goes to IDLE (``tile_ctrl.sv``, mutant 109)
     - SETTLE follows CLEAR_RUN or SWAP_RUN only once every bank is done and
       the condition has held eight more cycles, longer than the five-stage
       bank sum, so the sum is already constant. No bank works and no
       message is decided in SETTLE, so thawing earlier writes the values
       that the frozen registers already hold.
     - every run passes on a mutated copy
