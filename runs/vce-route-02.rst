Top route 02: the top's detailed route without violations
=========================================================

The global-route database of run vce-cts-02, detailed routing by the
committed ``route`` stage on eight threads. The stage now stops the router
at its 16th iteration and reroutes the nets of any violation left once more;
neither was needed here.

=========================== ============= ========= ==================
iteration                   violations    elapsed   peak memory
=========================== ============= ========= ==================
pin access and guides                     2.0 min   1.2 GB
initial route               6,671         28.3 min  12.6 GB
optimization 1              847           42.0 min  13.5 GB
optimization 2              667           7.6 min
optimization 3              64            5.4 min
guides tiles 4 and 5        30            2.5 min
stubborn tiles 6            0             20.6 min  23.7 GB
=========================== ============= ========= ==================

The route ended clean after 1 h 46 min, with 352,578 um of wire and 208,095
vias, and check_antennas found no violation (the kit's LEFs carry no antenna
rules, so it has nothing to judge). vce-route-01 had stayed at one spacing
miss on M3 from its ninth to its 26th iteration. The differences between the
two runs are the buffered scan enable (one net of 3,303 pins in run 01), the
array's reset register and 1,164 hold buffers more, so this run does not show
which of them removed the stuck miss.

The initial route and the first optimization pass still take 70 minutes,
about as long as in run 01, and the stubborn-tile pass needs 23.7 GB. The
channels and the tile edges were not looked at further in this pass.
