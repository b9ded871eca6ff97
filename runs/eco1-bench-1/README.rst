ECO 1 bench: the remote map on the patched RTL
==============================================

The first runs of the ECO's testbench on the patched RTL (commit b22aa64),
in the sign-off command's bench, coverage and mutant checks of
``bfs_tile_eco1`` and in Verilator by hand for the two runs that sign-off's
list of twelve leaves out (random and remote at seed 2). Summary lines are
in ``report-excerpt.txt``.

With the map off the patched tile is release 1.3 cycle for cycle: the ten
frozen runs and random and remote at seed 2 print the same lines, timing
lines aside, on release 1.3's RTL and on the patched RTL, with the frozen
and with the patched testbench.

Search figures of ``test=workload_map`` at seed 1 and of the frozen workload
runs:

======================================== ===== ============== ========== ==========
search                                   map   search cycles  probes a   map beats
                                                              cycle
======================================== ===== ============== ========== ==========
shard-local (``test=workload``)          off   123,042        5.96       0
one remote edge (``edge_off_``)          off   200,862        3.63       0
one remote edge (``edge_map_``)          on    125,852        5.82       2,188
10% share (``test=workload_remote``)     off   272,868        2.41       0
10% share (``map_remote_``)              on    273,678        2.39       1,844
1% share (``share1_map_``)               on    130,434        4.30       2,014
======================================== ===== ============== ========== ==========

One remote edge costs the frozen design 77,820 cycles (63%), since the
remote stream then reads the remote offsets of every frontier vertex. With
the map on, the same search takes 2,810 cycles more than the shard-local
one: 2,450 of them in the sparse top-down levels 1, 2 and 6, whose frontier
groups wait on their map beats four at a time, and 200 in level 3, whose
response channel also carries the map beats (plan, section ECO 1: remote
map). Both of
the ECO's goals are met: 5.82 probes a cycle (at least 5.5) and 125,852
cycles (at most 130,000). The 10% search with the map on stays under its
cap of 285,000. The 1% search is measured only; the plan compares it level
by level with its floors.

The mutant check drew 30 mutants and 20 control mutants in the changed
units and caught 26 and 19 (bars 85% and 70%). It failed only on 22 keep
entries for modules that are inside other kept modules, which were
removed. Of the five survivors, three (14, 28 and 18: the partial window's
guards of both lists) are caught by the tests that commit 2e0954a added to
``test=map``, shown on mutated copies of the RTL. Survivor 1 is release
1.3's survivor 7 and survivor 101 changes no port in any cycle; both are
argued in the design review.

Not run here: the bench on netlists, equivalence and the layout's checks,
which the ECO's whole sign-off run makes.
