Ondol-VCE integration
=====================

Ondol-VCE is delivered as one hard macro, ``ondol_vce``, with sixteen copies of
the hardened tile ``ondol_tile`` inside it. This note gives what the chip needs
to place it, clock it, power it and time it.

Clocks
------

========== =========== ============ ==================================================
clock      port        period       notes
========== =========== ============ ==================================================
core_clk   ``clk``     943.54 ps    1,059.84 MHz, 20,480 times the tone spacing
axi_clk    ``axi_clk`` 1,887.08 ps  ``clk`` divided by two in the chip's clock
                                    generator, rising edges aligned with every other
                                    rising edge of ``clk`` at the macro's pins
scan_clk   both        10 ns        shift mode only, 100 MHz
========== =========== ============ ==================================================

The two functional clocks are timed together with no clock groups, so the chip
must deliver them with their edges aligned at the pins. Inside the macro the
AXI tree's insertion delay is matched to the core tree's at the crossing
registers. The clock pin enters at the middle of the west edge. Setup
uncertainty is 28 ps and hold uncertainty 8 ps, with 5% on-chip variation.

Resets
------

Both resets are active low and may be asserted and released at any time, with
no relation to the clocks, because each is synchronised inside the macro in
assertion and release. The clocks must run while a reset is held.
``rst_n`` must be held for at least 5 ``clk`` cycles and ``axi_rst_n`` for at
least 4 ``axi_clk`` cycles. Each domain's reset alone is described in the
specification under Resets.

Port timing
-----------

Budgets count from the mean clock arrival at the macro's registers.

===================== ======== =========== ============ =====================
interface             edge     clock       input delay  output delay
===================== ======== =========== ============ =====================
``factor_in_*``       west     core_clk    425 ps       380 ps (ready)
``error_in_*``        west     core_clk    470 ps       380 ps (ready)
``factor_out_*``      east     core_clk                 380 ps
``s_axi_*``           south    axi_clk     1,040 ps     1,040 ps
===================== ======== =========== ============ =====================

Every output is driven from a flop, and no combinational path runs from an
input to an output. Inputs are specified with a BUFx4 driver and outputs with a
5 fF load.

Hops between tiles
------------------

A hop is a register in one tile, a top-level wire and a register in the next
tile. The tile's SDC puts 70% of the period outside each chain port, so each
tile keeps its own part of the hop within 283 ps at each end, and the top-level
wire, the skew between the two tiles' clock pins and the uncertainty share the
remaining 40% of the period (377 ps). Hops inside a column cross a 10 um channel.
Column turnarounds run one tile pitch along the array's margin on M4 and M6.

Power
-----

The macro has one supply, VDD, and one ground, VSS, with supply pins on M9. The
tiles route on M1 to M6 and have their supply pins on M6. The top routes
signals up to M7 and carries power on M8 and M9. The static IR-drop limit of
2% a rail is shared as 0.5% inside a tile and 1.5% in the top, so the chip's
own grid must feed the macro's M9 pins within its own budget. The drop
analysis assumes 6 mW for each 256x64 SRAM and 9 mW for each 256x128 SRAM.

Views
-----

``make`` builds the hand-off views of each level from the repository:

================ =====================================================
view             contents
================ =====================================================
GDS              the layout, with the tiles and SRAMs as instances
LEF              the abstract, pins and obstructions up to M9
Liberty          timing models at SS, TT and FF, each written in a
                 session with only that corner loaded and without a
                 driving cell on ``clk``
netlist          the final Verilog netlist
SPEF             parasitics extracted from the final layout
SDC              the constraints of each mode (``func`` and ``shift``)
================ =====================================================

The tile's views are written the same way and are what the top level is built
from. Until the design is signed off, the views are those of the latest run
named in the README, and figures that rest on the SRAMs' typical-only timing
views are estimates.

Test
----

``test_mode`` holds every clock gate open and must be low in functional
operation. ``scan_enable`` selects shift. Seven chains run from ``scan_in`` on
the west edge to ``scan_out`` on the east edge: chains 0 to 3 pass through the
sixteen tiles in chain order, chains 4 and 5 through the top's core flops, and
chain 6 through the AXI domain. In shift mode both clock ports carry the
100 MHz scan clock.
