Tile sign-off 01: the first full sign-off run of the tile
=========================================================

``signoff run signoff/ondol_tile.toml --record`` on the routed tile of run
tile-route-01 (tile RTL of commit 110c24a, the final database, GDS and
netlist of the committed tile flow), four cores, 41 minutes. The verdict is
SIGNOFF OPEN: 26 checks pass and one is open.

=========== ======== ==================================================================
check       result   figures
=========== ======== ==================================================================
bench       pass     tile latency 20 cycles in every run
coverage    pass     100% of lines and branches
mutants     pass     27 of 30 and 16 of 20 (90% and 80%)
gatesim     pass     synthesised and final netlists
equiv       pass     final netlist proved equal to the synthesised one
rtl         open     140 of 5,949 registers unmatched or differing, all in
                     ``select.a_queue.entries``
size        pass     56,562 cells at synthesis, 5,915 registers
placement   pass     59,215 cells, 7,509 um2, 61.2% of the core
routing     pass     222,921 um of wire, 0 router violations
drc         pass     0 violations; 11,119 markers in 11 rules that stock blocks
                     break too (the deck ran on 36 of 144 windows)
lvs         pass     metal and vias traced to the cells' pins (the kit has no deck)
ir          pass     0.29% (2.0 mV) against the tile's 0.5% share
power       pass     19.4 mW in the workload, 6.2 mW of it in the clock tree
slack       pass     setup +0.5 ps at SS, hold +9.2 ps at FF (func); shift setup
                     +2,591 ps, hold +9.2 ps
clocks      pass     insertion 312 ps at SS, spread 25 ps, port registers within
                     11 ps of the mean, clock slew 18 ps
=========== ======== ==================================================================

The earlier run of the same day (without ``--record``) failed only because
the open items listed before routing had gone stale. All of them but ``rtl``
were taken out of signoff/pending.

The ``rtl`` check matches the final netlist's registers to the RTL by name.
The select unit's ``a_queue`` (eight entries of 36 bits) reaches synthesis as
a memory, and Yosys merges its words into two of 144 bits, so 70 registers of
the netlist have no partner and 140 compare against the wrong RTL bit. The
netlist itself is proved equal to the synthesised one and passes the bench at
gate level, so this is a naming miss, not a logic one. The fix is in the RTL
(storage that synthesis does not take for a memory, such as a packed array),
which needs a new tile run from synthesis and has not been made.

Setup at SS is met by +0.5 ps, which is the sign-off's figure for the same
database that the flow's own report read at +1.3 ps. Hold at FF is +9.2 ps.
