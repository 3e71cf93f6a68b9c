Ondol-VCE integration
=====================

Ondol-VCE is delivered as one hard macro, ``ondol_vce``, with sixteen copies of
the hardened tile ``ondol_tile`` and six SRAM macros inside it. The die is
554.688 x 514.620 um with its origin at the lower left corner, and the tile is
116.208 x 115.56 um (runs vce-signoff-09 and tile-route-02). Each measured
figure below names the run that made it.

The tile is signed off: the sign-off command's full run ends in SIGNOFF PASS
on it (tile-signoff-02) and on its leakage ECO (tile-vt-02). The top is
signed off on the present RTL, which mends five top-level defects in the
error gather, the tone scheduler and the AXI register block since 48070d2:
the full run on its final database ends in SIGNOFF PASS (vce-signoff-09),
and its leakage ECO's run ends in SIGNOFF PASS as well (vce-vt-04). The present layout's die is 0.432 um wider than that of
vce-route-03, on the same grid and constraints. The pin
positions below are of vce-route-03's layout; those of the present layout
have not been compared with the table.

Pins
----

Signal pins sit on the west, east and south edges, and the north edge has
none. Each pin is 0.384 um long and one wire wide (0.032 um on M6, 0.024 um
on M4 and M5), and it stands on a routing track. Buses run from bit 0 at the
lower coordinate. Positions are the pin centres along the edge in run
vce-route-03.

====== ====== ========== ================================ =================
edge   layer  pitch (um) ports                            position (um)
====== ====== ========== ================================ =================
west   M6     0.768      ``scan_in[0]`` to ``scan_in[6]`` y 3.088 to 7.696
west                     ``factor_in_valid``, ``_ready``, y 144.400 to
                         ``_first``, ``_tone``, ``_data`` 253.456
west                     ``rst_n``                        y 255.760
west                     ``clk``                          y 257.296
west                     ``test_mode``                    y 258.832
west                     ``scan_enable``                  y 259.600
west                     ``error_in_valid``, ``_ready``,  y 261.904 to
                         ``_line``, ``_tone``, ``_data``  324.112
east   M4     0.384      ``factor_out_valid``,            y 3.084 to 57.228
                         ``_first``, ``_tone``, ``_data``
east                     ``scan_out[0]`` to               y 57.612 to
                         ``scan_out[6]``                  59.916
south  M5     0.384      ``s_axi_aw*``, ``s_axi_w*``,     x 2.076 to 23.196
                         ``s_axi_b*``
south                    ``axi_rst_n``                    x 23.580
south                    ``axi_clk``                      x 23.964
south                    ``s_axi_ar*``, ``s_axi_r*``      x 24.348 to 43.164
====== ====== ========== ================================ =================

The west inputs use M6 because the SRAMs along that edge block M1 to M4.
Within each group the ports follow the order of the table, so on the west
edge ``factor_in_valid`` is lowest and ``factor_in_data[127]`` highest. Each
AXI channel starts with its valid and ready pins. The pins are centred on the
die edge, so 0.192 um of each lies outside the outline.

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

The two functional clocks are timed together with no clock groups, and every
path between them keeps its setup and hold checks. The chip must therefore
deliver them with their rising edges aligned at the pins. The constraints put
both edges at the same time at the pins, so any skew between the two pins
must fit, together with jitter, within the uncertainty of 28 ps for setup and
8 ps for hold. On-chip variation is 5%, and 10% on the SRAMs, which have a
typical timing view only.

``clk`` enters at the middle of the west edge and ``axi_clk`` in the middle of
the AXI group on the south edge. Inside the macro the AXI tree's insertion
delay is matched to the core tree's. In run vce-eco-01 the mean clock arrival
at the top's registers was 750.9 ps for core_clk and 744.6 ps for axi_clk at
SS.

Resets
------

Both resets are active low and may be asserted and released at any time, with
no relation to the clocks, because each passes through a two-flop synchroniser
in assertion and release. The clocks must run while a reset is held, since the
synchronisers have no asynchronous clear. A ready output falls at the edge at
which its domain enters reset, and the tiles enter and leave reset two cycles
after the top's logic.

=============== ===================== ==================================================
reset           minimum length        what it clears alone
=============== ===================== ==================================================
``rst_n``       5 ``clk`` cycles      the chain, the skid buffers, both banks and their
                                      bitmaps, the scheduler and the counters. Tones in
                                      flight are lost and ``factor_out_valid`` is low.
                                      The AXI registers keep their values, so with the
                                      enable still set the block starts again from
                                      ``first``.
``axi_rst_n``   4 ``axi_clk`` cycles  the AXI registers to their reset values, which
                                      clears the global enable. No new tone starts,
                                      tones already in the chain finish normally, and
                                      an AXI transfer in progress is abandoned.
=============== ===================== ==================================================

The minimum lengths cover one edge lost to metastability, every register
stage down to the tiles and one edge of the gated delay-line clock. A reset
may be held for any longer time. After an AXI reset, software must wait for
STATUS.idle before it sets the enable again.

Port timing
-----------

Budgets are the delays outside the macro and count from the mean clock
arrival at the macro's registers. They assume that the chip clocks the
register at the other end of each port path at that same arrival. Minimum
input and output delays are 0 ps.

===================== ======== =========== ============ =====================
interface             edge     clock       input delay  output delay
===================== ======== =========== ============ =====================
``factor_in_*``       west     core_clk    425 ps       380 ps (ready)
``error_in_*``        west     core_clk    470 ps       380 ps (ready)
``factor_out_*``      east     core_clk                 380 ps
``s_axi_*``           south    axi_clk     1,040 ps     1,040 ps
===================== ======== =========== ============ =====================

Every output is driven from a flop, a ready output through one AND gate with
its domain's synchronised reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` pass
through one AND gate with the ``axi_rst_n`` pin, so they are low whenever the
pin is low, and that is the only combinational path from an input to an
output. Inputs are specified with a BUFx4 driver and outputs with a 5 fF load.
The resets need no timing from the chip. The functional constraints bound the
path from ``axi_rst_n`` to the two valids to one AXI period less the output
budget, about 850 ps from pin to pin.

In functional mode ``test_mode`` and ``scan_enable`` are held low by case
analysis, and the scan inputs are not timed at all. The functional
constraints cut every path from ``scan_in``, because with ``scan_enable`` low
every scan flop takes its D input, and each ``scan_in`` port reaches only scan
inputs of flops and tiles through buffers. The scan outputs keep a budget of
half a core period (one core period for ``scan_out[6]``, on axi_clk) only so
that the flow repairs the chain hops. They carry no function.

In shift mode the tester drives every input half the 10 ns scan period after
the scan clock's mean arrival, with the same early and late delay, and
samples every output within 5 ns.

========= ================================================ ========
direction ports                                            delay
========= ================================================ ========
input     ``scan_in``, ``scan_enable``, ``test_mode``,     5 ns
          both resets and every functional input
output    ``scan_out`` and every functional output         5 ns
========= ================================================ ========

``scan_enable`` has no case analysis in shift mode and is timed as an input
like the others, so that its rise and fall ahead of a capture edge are checked
at every scan flop. ``test_mode`` is high for the whole test but is timed as
an input too, because a constant 1 on the clock gates' enable would leave the
gated flops without a rising clock edge in the timing tool.

Latency and rate
----------------

The block latency runs from the edge at which word 0 of a tone is accepted on
``factor_in`` to the edge at which word 0 of the refreshed tone is on
``factor_out``. It is 327 cycles for every tone, against a limit of 330, and
the precoder schedules its writes on that figure. Word 0 of a tone accepted at
edge n is driven on ``factor_out`` from edge n + 326 and taken by the store at
edge n + 327. The sustained rate is one tone every 102 cycles, that is 98
words in consecutive cycles and at least four idle cycles, for every range
that RANGE accepts, as long as the store offers factors and every report of
batch r + 1 is accepted before batch r's last tone starts. The top testbench
measures both figures in its workload run, and its ``fill_rate`` run holds
ranges with a short last batch to the same rate.

Power
-----

The macro has one supply, VDD, and one ground, VSS. Their pins are the M9
straps, which run north to south over the core height from y 1.071 to
513.549 um. There are 51 of each at a pitch of 10.8 um, the first VSS strap
at x 5.680 to 7.280 um and the first VDD strap at x 8.880 to 10.480 um (run
vce-route-03). The chip's grid must connect to these pins on M9.

===== =========== ========== ============ ========== ==========================
layer direction   width (um) spacing (um) pitch (um) role
===== =========== ========== ============ ========== ==========================
M9    vertical    1.6        1.6          10.8       straps and supply pins
M8    horizontal  1.6        1.6          10.8       straps
M7    vertical    0.544      0.544        10.8       straps, with via stacks to
                                                     the M1 and M2 rails and vias
                                                     to the tiles' M6 supply pins
===== =========== ========== ============ ========== ==========================

M8 and M9 run at half their earlier pitch of 21.6 um, which doubles the vias
above the SRAMs and the number of supply pins. Below M7 the grid is the
macro's own. The tiles route on M1 to M6 and have their supply pins on M6,
and M5 and M6 straps over each SRAM carry its M4 supply pins up to M7. One
M3 VDD strap, one track wide at x 36.468 to 36.486 um, runs along the west
strip's row ends and is tied to every VDD rail there; it lies inside the
macro and changes nothing at its boundary.

The static drop limit is 2% a rail, shared as 0.5% inside a tile and 1.5% in
the top. The analysis feeds the grid through every M9 pin, so the chip must
connect all of them, and its drop up to the pins comes out of the chip's own
budget. It assumes 6 mW for each 256x64 SRAM and 9 mW for each 256x128 SRAM.
In the workload the macro draws 383.2 mW, with each tile at 19.47 mW (run
vce-signoff-09), and the drop is 0.99% on VDD and 0.88% on VSS.

Keep-outs
---------

The macro's layout uses every metal layer from M1 to M9. The top routes
signals on M2 to M7, in the channels between tiles and across the tiles on
M7, and carries power on M7, M8 and M9 over the whole die. The chip must
route nothing over the macro on M1 to M9. The macro's abstract is written,
like the tile's, with ``write_abstract_lef -bloat_occupied_layers``, which
obstructs each layer that the layout uses with one rectangle over the
layout's bounding box. Only the layers above M9 stay open.

The bounding box ends at the last shapes rather than at the outline. On the
layout of run vce-eco-01 it reached 0.192 um beyond the west, east and south
edges, where the pins stand, and stopped 1.053 um short of the north edge.
The abstract leaves that strip along the north edge open, and the chip must
keep its wires out of it all the same.

We set no halo around the macro. The chip must keep its own shapes clear of
the 0.192 um by which the pins reach beyond the west, east and south edges,
apart from the wires that connect to them.

Hops between tiles
------------------

A hop is a register in one tile, a top-level wire and a register in the next
tile. The tile's constraints put 70% of the period outside each chain port, so
each tile keeps its own part of the hop within 283 ps at each end, and the
top-level wire, the skew between the two tiles' clock pins and the uncertainty
share the remaining 40% of the period (377 ps). Hops inside a column cross a
10 um channel. Column turnarounds run one tile pitch along the array's margin
on M4 and M6.

Views
-----

``make handoff`` writes the views of both levels from their final layouts:

================ =====================================================
view             contents
================ =====================================================
GDS              the layout, with the tile's GDS merged in at the top.
                 The two fakeram SRAM cells are empty, since the kit
                 has no layout for them.
LEF              the abstract, with the pins and the obstructions
                 described under Keep-outs
Liberty          timing models at SS, TT and FF, each written in a
                 session with only that corner loaded
netlist          the final Verilog netlist, without physical cells
SPEF             parasitics extracted from the final layout, one file
                 for all three corners, since the kit has one set of
                 extraction rules
SDC              the constraints of each mode (``func`` and ``shift``),
                 written by OpenSTA from the final layout, with every
                 port budget against a register's clock pin
================ =====================================================

The macro's timing models are written from its functional constraints and
extracted parasitics, with no driving cell on ``clk`` or ``axi_clk`` and with
no source latency, so each arc holds the macro's own insertion delay and
nothing from outside. The figures that rest on the SRAMs' typical-only views
are estimates. ``make handoff`` writes these views from the final databases
of both levels, and ``make handoff-vt`` from those of the leakage ECOs; they
are built, not committed.

The hand-off SDCs need no tool of our own. Each port delay is a budget under
Port timing, given with ``-reference_pin`` against the clock pin of the
register nearest the mean arrival. It therefore counts from that register's
clock arrival at every corner, for setup and for hold alike, as in our own
constraints. The receiving tool must support ``-reference_pin`` on
``set_input_delay`` and ``set_output_delay``.

Test
----

``test_mode`` holds every clock gate open. It must be low in functional
operation and high for the whole test. ``scan_enable`` selects shift when
high and must be low in functional operation. In shift mode both clock ports
carry the 100 MHz scan clock. Seven chains run from ``scan_in`` on the west
edge to ``scan_out`` on the east edge, and none inverts from port to port.
Every flop except the four of the reset synchronisers is on a chain.

====== ================================================= ================
chain  through                                           flops
====== ================================================= ================
0      the sixteen tiles in chain order                  23,648
1 to 3 the sixteen tiles in chain order                  23,664 each
4, 5   the top's core flops                              1,573 each
6      the AXI domain                                    141
====== ================================================= ================

The lengths are those of run vce-eco-01, as the scan shift simulation traced
them.

Open items
----------

No check of the sign-off command fails at either level, and the pending list
is empty. These items are open or estimated.

* Release 1.0 (218ae7d): ``make signoff`` at the release bars from a clean
  checkout ended in SIGNOFF PASS in all four sign-off runs and passed its
  own scripts (make-signoff-02), on the databases that make-signoff-01 had
  rebuilt from an empty build folder. One ``make -j 3 signoff`` at the
  release bars from an empty build folder at 2189c36, whose flow uses the
  machine differently but builds the same databases, took 4 h 27 min to
  its last verdict, all four runs SIGNOFF PASS (make-signoff-03). The
  memory gate's change after it (it also waits for memory once the top's
  run has ended) has not run in a whole make.
* Paths that touch the SRAMs are timed from their typical-only views, so
  their figures are estimates, and the SRAMs' power is what their Liberty
  states.
* The tile's timing views give its clock-to-output arcs at an ideal
  transition on its clock pin, where the top's tree brings 86 to 120 ps at
  SS; flat timing read one such arc 26.7 ps longer (vce-vt-02). Flat timing
  passes in all four sessions on both hierarchies, and the top's leakage ECO
  derates those arcs in its own session.
* The DRC deck ran on 583 of the die's 2,912 windows; the others were not
  checked.
