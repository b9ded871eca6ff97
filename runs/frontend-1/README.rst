Sustained rate: the remote edge total
=====================================

The first of the attempts that the plan's first revision allows at the
sustained-rate goal, which failed in run tile-signoff-7 (2.40 probes a cycle
against 5.5, then on the 10% search). Its cause, what it changes and the
review that followed are in the Mohaka-BFS plan, section Throughput, and in
the design review, rows P1 to P10. One attempt sufficed: both rate goals and
the 10% search's cap are met.

What changed, by commit:

* dea3bb6: the REMOTE_EDGES register; while it is zero a level lists no
  remote work and reads neither remote array.
* 1c1b73e: the remote list drops its groups as a drain does, which took the
  register off the window path (2.3 ps of setup in the routed top).
* 77e0317: the register resets to all ones, so a tile that is never told
  runs the remote stream (review row P2).
* 7b8afd2, ef38695: the response track and the remote message queue
  resized to the latency they cover (plan, section Front-end buffers); not
  part of the attempt, listed since the last column includes them.

Figures of the testbench's two workload runs, seed 1, as the sign-off
command's bench check printed them. Cells are the top's synthesized cells.

============================= ============= ============= =============
figure                        before        attempt       released
                              (c80497a)     (77e0317)     (c68b0a9)
============================= ============= ============= =============
shard-local rate              3.63          5.96          5.96
shard-local search cycles     200,762       123,042       123,042
shard-local response beats    145,098       106,001       106,001
shard-local probes            728,335       732,911       732,911
CHECKs per unvisited vertex   8.21          8.27          8.27
10% search rate               2.40          2.41          2.41
10% search cycles             272,828       272,888       272,868
top cells (synthesized)       65,330        65,831        64,165
============================= ============= ============= =============

The "before" column is the bench of commit c530f33 on the RTL of commit
c80497a (the frozen RTL), run by the sign-off command's bench check. The
"attempt" column is this record's own run, ``signoff run --only
bench,goals,power,ir,slack,size`` on the layout of commit 77e0317, whose
summary lines are in ``report-excerpt.txt``: setup +17.5 ps and hold +7.2 ps
at every corner of both modes and the three goals met. Its power (41.3 mW)
and drop leave out the banks' power, which only a whole run counts, so they
are not figures of the tile. The "released" column is run release-1.0, with the
same figures as run tile-signoff-8.
