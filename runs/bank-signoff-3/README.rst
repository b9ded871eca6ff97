Bank sign-off, recorded
=======================

A whole sign-off run of ``bfs_bank`` with ``--record``, in a clean clone of
commit d38f176, after ``make`` had rebuilt the bank from the checkout. It
wrote the bank's figures into ``runs/signoff.csv``, against which later runs
are compared. ``report-excerpt.txt`` has the summary lines.

``SIGNOFF PASS bfs_bank: 28 passed``. Against run bank-signoff-2 the bank's
RTL is unchanged; the flow now repairs hold to 10 ps (commit 632d3cd).

================================ ========================================
figure                           value
================================ ========================================
setup, worst of both modes       +122.8 ps at SS
hold, worst of both modes        +9.4 ps at FF
core area                        6,763.5 um2 (goal 6,700 to 6,830)
die                              102.762 x 69.39 um, 7,130.7 um2
cell area                        2,000.3 um2 in 12,183 placed cells;
                                 60.6% utilization by the sign-off
                                 command's count (56% at the floorplan)
synthesized cells                9,181 (9,175 counted by the size check,
                                 at most 30,000 on a setting of 20,000)
static drop                      0.47% VDD, 0.50% VSS (limit 1%, estimate)
power on the bank's workload     48.0 mW (estimate)
mutants                          29 of 30, 19 of 20 in control logic
================================ ========================================
