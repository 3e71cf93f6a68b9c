Top sign-off 01: the first sign-off runs of the routed top
=========================================================

The final database, netlist and GDS of run vce-route-02, signed off by
``signoff run signoff/ondol_vce.toml`` on six jobs. The first run took every
check. It was stopped 50 minutes in, while the DRC deck was in its first 22
of 561 windows, because by then its lvs had shown that the GDS drew the tiles
wrongly (below), and the deck would have needed about three hours more. The
GDS was streamed again, and a second run took every check that the first had
not finished or that a fix had touched, with DRC left out.

Results
-------

=========== ======== =====================================================
check       run      result
=========== ======== =====================================================
lock        1        pass
size        1        pass (the tiles' cells are not counted)
design      1        pass, 14 of 14
bench       1        pass, 14 of 14, on the RTL
coverage    1        pass
mutants     1        pass, survivors 4, 13, 24 and 102 as at the tile
equiv       1        pass, in functional mode (scan ports not compared)
rtl         1        pass, in functional mode
gatesim     1        pass
placement   1        pass
antenna     1        pass (the kit has no antenna rules)
parasitics  1        pass
corners     1        pass (one set of RC rules for both corners)
power       1        pass
grid        1 and 2  pass
structure   2        pass, with the eight AXI inputs that no register reads
                     listed (word addresses, bits 31 to 28)
crossings   2        pass, with ``axi_clk`` and ``core_clk`` declared related
slack       1        open: setup -45.9 ps at SS (11 endpoints), hold -2.0 ps
                     at SS, TT and FF (3 endpoints)
electrical  1        open: ``test_mode`` is unbuffered
ir          2        open: 2.04% on VDD and 2.06% on VSS against 1.5%,
                     worst at the west edge
lvs         1 and 2  run 1: the tiles not drawn as in their library; run 2,
                     on the GDS streamed again: pass, metal and vias traced
                     to every pin (the kit has no device deck)
drc         none     not run to completion
=========== ======== =====================================================

What failed and why
-------------------

**The tiles in the top's GDS.** lvs of run 1 found ``ondol_tile`` not drawn as
in its library. Both the tile's DEF and the top's define a generated via
``VIA45_1_2_58_58``, with an M5 enclosure of 60 nm in the tile and 192 nm in
the top, and the merge drew every tile with the top's. The top's vias are now
streamed under the prefix ``vce_`` (commit e76dca5), and the tile cell of the
top's GDS then matches the tile's own GDS cell by cell.

**test_mode.** The functional SDC holds ``test_mode`` low, so repair left its
net alone, as it had ``scan_enable`` before run vce-cts-02, and buffer_ports
skips an input under case analysis. Sign-off reads a slew of 1.84 ns at the
chain feed's clock-gate ``SE`` pins (limit 0.32 ns), 265 fF on the port
(limit 184 fF), and no buffer between the port and the logic. The fix is the
same as for ``scan_enable`` (free it for electrical repair) plus a port buffer
by insert_buffer. It needs a new run from global placement and has not been
made.

**Setup.** The worst path runs from the core synchroniser's output to the
output stage's read pointer, 46 ps short at SS. Eleven endpoints miss, by
366 ps in all. At global route in vce-cts-02 the misses were port and control
paths of the top, with its registers spread over 211 ps.

**Hold.** Three AXI write-data registers miss by up to 2.0 ps from their
ports at every corner. In the flat session the register's clock arrives
113 ps after the mean from which the port budget counts.

**IR drop.** The static drop reaches 2.04% on VDD and 2.06% on VSS against
the top's share of 1.5%, with the worst points at the west edge: a corner-turn
SRAM at x = 9 um and a hold buffer at x = 1 um. The supplies enter over the
25 pin shapes on M9, and the west strip, with all six SRAMs and most of the
top's logic, lies at the die's edge. The grid there was not looked at further
in this pass.

Checks that the second run had not reported when this record was written
(routing, macros, clocks, levels, goals and the constraint checks) keep their
earlier rows in the open items.

Flat timing
-----------

The project's flat timing (both netlists, each tile's SPEF by path) of this
database at SS in functional mode reads setup -45.9 ps at 26 endpoints: the
same top paths, and one endpoint inside each of the sixteen tiles, which have
not been read yet. It reads hold
-45.9 ps at 46 endpoints, all at the top's input ports: in the flat session
the port budgets count from the mean arrival over every register, the tiles'
included, which is earlier than the top's own. Shift mode at SS passes.

At FF both modes read hold -6.7 ps at nine registers of tile 0, each fed by a
register of the chain feed (functional mode adds the three AXI inputs above).
The top's sign-off, which times the tile by its Liberty view, passes these
hops at FF, so the tile's view reads these hops better than the flat netlist
does, and the top needs more hold margin at tile 0's inputs.

================ ============ ========== ========== ===========
session          setup WNS    violators  hold WNS   violators
================ ============ ========== ========== ===========
SS func          -45.9 ps     26         -45.9 ps   46
SS shift         +2,972.8 ps  0          +4.5 ps    0
FF func          +184.6 ps    0          -6.7 ps    12
FF shift         +3,572.1 ps  0          -6.7 ps    9
================ ============ ========== ========== ===========

Each session held about 13 GB and took 8 to 13 minutes.

Not run
-------

DRC of the top was not run to completion. The kit's deck runs in 561 windows
over the whole die, about three hours on six jobs, which did not fit in this
pass after the GDS had been streamed again. No DRC figure of the top exists.
