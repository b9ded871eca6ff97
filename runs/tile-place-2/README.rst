Tile placement with the wider spine
===================================

After the first route failed, the spine rows were set to 40% and the offset
walk's head beat was moved into a register loaded a cycle ahead. The tile
then placed on a 334.21 x 294.30 um die with a 126.52 um spine, 4.86 um
channels and all four chains stitched (7,868, 7,868, 7,869 and 103 flops),
and the floorplan check passed.

=========================== ============ ============
figure at SS                before       after
=========================== ============ ============
WNS, global placement       -202.7 ps    -14.9 ps
WNS, legalized              -235.8 ps    -77.5 ps
TNS, legalized              -12.4 ns     -0.48 ns
=========================== ============ ============

The worst paths before the fix ran from the walk's head-beat select through
the offset buffer's pop into an adder on its count (``count[3]`` arrived at
1,127 ps against 891 ps required). The remaining misses after legalization
are single weak cells driving long wires, which moved by tens of ps between
small edits at this stage; a repair pass at placement is not part of the flow.
Hold, shift mode and routing were not run on this placement.
