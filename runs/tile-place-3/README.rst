Spine width from the congestion map
===================================

Two layouts of the top, each global-routed at the clock tree stage by
``scripts/congestion_map.tcl`` (signals on M2 to M7, clocks on M4 to M7, as
the flow routes them), and the spine's gcells summarized by
``scripts/congestion_stats.py`` from the map's table. The pictures are that
script's output, reduced to 480 pixels with ImageMagick; the banks show full
because they block M1 to M6, and the page buffers because they block the
lower layers.

* ``congestion_spine_126.png``: the 126.52 um spine with its rows at 40%,
  the layout of commit 77e0317 (run tile-signoff-7's floorplan on the RTL of
  the remote edge total).
* ``congestion_spine_113.png``: the 113.02 um spine with its rows at 44%,
  commit e662f3f, the floorplan that the sign-off runs from run
  tile-signoff-8 on use.

=============== ======= ====== ====== ============ ===============
spine           mean    p90    p99    above 80%    at or over 100%
=============== ======= ====== ====== ============ ===============
126.52 um, 40%  44.1%   75.0%  91.4%  6.8%         0.20%
113.02 um, 44%  46.5%   77.8%  91.4%  7.7%         0.22%
=============== ======= ====== ====== ============ ===============

In 60 um bands from the south edge, the 126.52 um spine ran 24.7%, 48.3%,
47.4%, 54.6% and 45.8% on average, the band beside the page buffers (180 to
240 um) with 17.6% of its gcells above 80%; the 113.02 um spine runs 29.3%,
47.2%, 49.2%, 59.5% and 47.4%, that band at 23.4%. No gcell is over its
capacity in either. The router's own global route of the narrower layout
had 0.9% of the die above 100% (tightest 119%, beside the page buffers),
against 0.8% (116%) before, and its detailed route left no marker.

Timing through the flow, at SS in the flow's own analysis (the narrower
spine first): global placement +28.8 ps against +18.4 ps, after legalizing
+16.2 against +13.0, after the tree +4.2 against +12.7, at global route
-23.1 against -3.5, routed -4.7 against +7.0, and after the ECO round
+4.7 (which now repairs setup to 5 ps) against +7.0. The narrower spine
costs the routed top about 12 ps of setup before the ECO round. Die
320.71 x 294.30 um against 334.21 x 294.30.
