Top route 01: the first detailed route of the top
=================================================

The global-route database of run vce-cts-01, detailed routing by the
committed ``route`` stage on eight threads, started at 03:22. Global routing
had no overflow.

=========================== ============= ========= ==================
iteration                   violations    elapsed   peak memory
=========================== ============= ========= ==================
initial route               4,771         25.9 min  12.6 GB
optimization 1              848           32.3 min  13.8 GB
optimization 2              585           9.3 min
optimization 3              48            5.9 min
guides tiles 4              22            2.4 min
guides tiles 5              22            0.9 min
stubborn tiles 6            22 at 30%     over 13 min 15.2 GB
=========================== ============= ========= ==================

The count fell from 4,771 to 22 in four iterations and then stayed at 22. The
sixth iteration, on the stubborn tiles, ran far slower than the ones before,
and the run had not finished when this state was recorded, so the top has no
routed database, final netlist, SPEF or GDS from this pass. The router
reports its markers only when it ends, so the class and place of the last 22
violations are not known. The first two passes took most of the time, which
points at crowding somewhere. The 10 um channels between the tiles carry the
194-bit chain hops, the H-tree and the reset, and each tile has 194 chain pins on
M5 along each of its south and north edges, so pin access at the tile edges and the channel mouths
are the places to look first, with the congestion map of the global route.
