Function checks, first pass
===========================

The first whole-tile runs of the testbenches, the round-trip test and the
mutant check, on the RTL of commits 51f47f4 to 8121848.

Benches
-------

``signoff run signoff/bfs_tile.toml --only bench`` passed 14 of 14 items
(ten plusargs entries) and ``signoff/bfs_bank.toml`` 12 of 12 (nine
entries). The tile's sustained workload printed::

    figures: bench_cycles=2.768e+05 bench_probes_per_cycle=2.4 bench_remote_share=0.1

The workload is the plan's: a uniform random graph over the whole shard of
131,072 vertices, mean degree 16 with 10% of edges remote, searched from one
root to the end. The specification asks for 5.5 probes a cycle. The plan's
level-by-level estimate is 3.3 and its bound from the remote ports alone is
4.3, because every frontier vertex sends 1.6 messages on a port that moves
one a cycle. The miss stays open.

Two RTL changes came from these runs:

* The probe feeder gave each incoming remote VISIT a beat of its own once it
  had waited behind full streamer beats. An 8-entry queue that fills every
  open lane of passing beats took the bottom-up level 5 from 183,216 to
  132,986 cycles and the search from 2.22 to 2.40 probes a cycle.
* The bank's single probe buffer held CHECKs behind a VISIT that waited for a
  record slot (the bank bench's ``backpressure_mixed`` case showed no claim in
  500 cycles). Separate VISIT and CHECK queues fixed it.

Round trip
----------

``make roundtrip`` measured 8 cycles from the crossbar input to the claim
register for every bank, against 12. The fault patch with five extra crossbar
registers gives 13 and fails, as it should (``make roundtrip-fault``).

Mutants
-------

The bank bench catches 28 of 30 mutants and 19 of 20 in control logic, and
passes. The tile's first mutant run could not start: the bench failed on the
RTL as the mutant tool reads it (177 records at depth 3 against 178). The
cause was a write to a variable part-select in ``offset_fetch_walk.sv``, which
that reader turned into a shift by a negative amount, so bytes 1 to 3 of the
walk mask were cleared instead of updated. Verilator wrapped the index and
hid the fault. The writes now use constant selects. The tile bench then
caught 21 of 30 mutants (bar 85%) and 15 of 20 in control logic (bar 70%).
