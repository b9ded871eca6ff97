Workload draws 1: the sustained rate at seeds 1 to 48
=====================================================

The rated shard-local search (``test=workload``) of the delivered tile's RTL
and testbench at seeds 1 to 48, one Verilator build, six runs side by side
(``make workload-draws-eco1`` at commit ed470fb, 2 min 37 s). Before this
run the rate was judged on seed 1 alone. ``draws.csv`` is the script's
table of the draws; ``report-excerpt.txt`` has its summary lines.

The run fails: 44 draws reach 5.5 probes a cycle and four do not. The mean
over the draws is 5.83, and the probes of all 48 over their level cycles give
5.80. No run failed, timed out or lacked a figure. The workload has no remote
edge, so release 1.3's RTL gives the same figures for every draw.

===== ======= =========== ========= ============ ============= ==============
seed  TILE_ID root degree probes    level cycles probes/cycle  search cycles
===== ======= =========== ========= ============ ============= ==============
6     24      7           1,083,088 211,398      5.12          211,492
37    10      8           1,021,662 196,010      5.21          196,102
32    0       8           988,906   186,973      5.29          187,052
9     5       28          559,868   104,095      5.37          104,192
1     0       15          732,911   122,965      5.96          123,042
===== ======= =========== ========= ============ ============= ==============

Cause, from the per-level lines of the runs (every draw runs seven levels,
TD TD TD TD BU BU TD):

* Low-degree roots (seeds 6, 37, 32). Level 3 finds only 26,000 to 30,000
  vertices (47,176 at seed 1), so the main bottom-up level 4, which runs at
  6.30 to 6.34 probes a cycle bound by the response channel, leaves 2,664 to
  4,208 vertices unvisited (241 at seed 1). Bottom-up level 5 then runs at
  0.88 to 1.03 probes a cycle for 23,666 to 32,176 cycles, with page
  requests and response beats at 0.12 a cycle: nearly every window's head
  fetch is one beat. A monitor bound to the offset fetcher in a separate
  build (outside the project) showed its wait holding 3.77 of its
  CLAIM_BATCHES (4) batches on average at seed 37, full in 22,471 of 27,409
  cycles, at about 46 cycles from a batch's push to its claim check, so a
  batch every 12.3 cycles. Top-down level 6 follows with that small
  frontier at 2.95 to 3.28 probes a cycle. At seed 37 levels 5 and 6 take
  39,682 cycles (20%) for 6% of the probes, and 5.5 would need 10,345 fewer
  cycles.

  ::

    seed 37  level 4 BU  frontier 28,375  921,678 probes  145,366 cycles  6.34  response channel
    seed 37  level 5 BU  frontier 97,381   24,815 probes   27,016 cycles  0.92  inside the tile
    seed 37  level 6 TD  frontier  3,166   38,423 probes   12,666 cycles  3.03  inside the tile

* A high-degree root (seed 9). Top-down level 3 issues 118,215 probes over
  27,736 cycles, 4.26 a cycle, bound by the response channel at 0.98 beats
  a cycle, and the bottom-up level 4 issues only 433,320 probes, at 6.02 a
  cycle with the offset fetcher's wait full in 86% of its cycles. The whole
  search issues 559,868 probes, the fewest of the 48.

Thirteen draws take more than 130,000 level cycles (seeds 6, 12, 16, 23, 25,
32, 33, 37, 38, 44, 45, 46 and 48), ten of them at 5.5 or more; every draw
whose root has degree 12 or less is among them. The cap is a figure of the
seed-1 graph, which issues 732,911 probes; 22 draws issue more than the
715,000 that 5.5 allows in 130,000 cycles.

Not run: the 10% remote-share search at other seeds, and any change of the
RTL. The draws run was seen to fail on a bench that prints no rate figure,
on runs cut by a 3 s limit, on a bench that does not build and on a log
without its search-cycles line.

The miss stands in ``signoff/pending`` under ``workload-draws-eco1``.
