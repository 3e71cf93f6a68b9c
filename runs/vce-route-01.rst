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
guides tiles 4 and 5        22            3.3 min
stubborn tiles 6            3             35.7 min  19.5 GB
guides tiles 7              3             0.2 min
stubborn tiles 8            2             9.3 min
guides tiles 9 and 10       1             0.3 min
11 to 26                    1             about 35 min
=========================== ============= ========= ==================

The count fell from 4,771 to 22 in four iterations, and the stubborn-tile
iterations, much slower than the others, took it to one by the ninth. It
stayed at one through the 26th iteration, and the run had not ended when this
state was recorded, two hours after it started, so the top
has no routed database, final netlist, SPEF or GDS from this pass, and the
sign-off and flat timing of the top were not run. The router reports its
markers only when it ends, so the class and place of the last violations are
not known. The first two passes and the stubborn tiles took most of the time,
which points at crowding somewhere. The 10 um channels between the tiles carry the
194-bit chain hops, the H-tree and the reset, and each tile has 194 chain pins on
M5 along each of its south and north edges, so pin access at the tile edges and the channel mouths
are the places to look first, with the congestion map of the global route.
