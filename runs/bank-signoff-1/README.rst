Bank sign-off, first pass
=========================

The bank (``bfs_bank``, PENDING_DEPTH 16) went from RTL to GDS with the
project's flow and passed the whole sign-off run, ``SIGNOFF PASS bfs_bank:
27 passed``, on commit 8121848. The report's lines are in
``report-excerpt.txt`` and the routed layout in ``bfs_bank_routed.png``.

Two earlier whole runs failed, and their causes were fixed before this one.

* The port budgets were in the SDC but not in the sign-off configuration, so
  ``sdc`` failed on every port (``no [[timing.port]] gives input_ns``). The
  bank's budgets of 283 ps outside and 40 ps minimum now stand in
  ``signoff/bfs_bank.toml``.
* Static drop was 1.13% on VDD at the record SRAM and 1.07% on VSS at a
  visited SRAM, against the bank's 1% share. M5 straps at a 1.8 um pitch over
  the upright SRAMs, joined up to M6, took it to 0.50%.

Before routing, the visited and next-frontier SRAMs stood turned by 90 and
270 degrees to stack two of them in the bank's height. The router then found
no access point for 444 of their pins, and after the pins were aligned to
tracks 1,431 violations were left, because the macro's own M4 rails end
48 nm behind each pin. Every SRAM now stands unturned, the four bitmaps
staggered west of F, each nudged so that its pins sit midway between M5
tracks. Detailed routing then ended with 0 violations.

============================== =========== ===========
figure                         first run   this run
============================== =========== ===========
PENDING_DEPTH                  8           16
synthesized cells              6,706       9,181
setup slack at SS              +140.8 ps   +105.1 ps
hold slack (FF)                +5.9 ps     +6.2 ps
static drop, VDD               1.13%       0.50%
router violations              0           0
die                            6,316 um2   7,131 um2
power (workload)               47.8 mW     48.0 mW
============================== =========== ===========

Two mutants survive the bank testbench, both a reset held inactive in the
sequencer's counter and the scanner's issue register. The check passes with
them (28 of 30 and 19 of 20), and they are listed as a weakness of the bench.
Power and drop rest on the SRAMs' stated power and typical-only views, so
they are estimates.
