Tile route on the wider spine
=============================

The floorplan of run tile-place-2 (spine rows at 40%, commit 0d3c5ae) was taken
through the clock tree, routing, the ECO stage and the GDS merge with
``make gds-tile``. No sign-off run was made on it.

============ =========== ===================== ========== ========== ==========
stage        elapsed     WNS / TNS at SS       hold       overflow   markers
============ =========== ===================== ========== ========== ==========
clock tree   64.8 s      -289.1 ps / -33.9 ns  -60.0 ps
route        385.0 s     -240.8 ps / -18.0 ns  -4.2 ps    37         28,005
============ =========== ===================== ========== ========== ==========

Global routing now nearly closes (37 overflows against 7,804 with the spine
rows at 60%), but detailed routing stopped after four rounds with 28,005
markers, against 164,607 before. The picture shows the wiring packed over the
north and south ends of the spine and along the middle banks' pin edges, where
the crossbar region meets the banks. Extraction refused the shorted layout
(RCX-0577), so the ECO stage had nothing to repair, and the timing figures
above are from global-route parasitics. The next steps are a route with more
rounds and keep-outs at the banks' pin edges, and setup repair after the
tree, whose -289 ps comes from clock skew between the top's gated trees.
