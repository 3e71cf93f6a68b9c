Top ties 01: supply ties along the west strip's row ends
========================================================

The layout of vce-eco-04 failed one sign-off check, the static drop on VDD:
1.5106% against 1.5%, at ``u_chain_feed/place5271`` (36.261, 17.55)
(vce-signoff-08). This record gives the cause, a trial of the fix on that
final database, and the new ties stage (``flow/vce/ties.tcl``, flow at
b63df2e) that builds it into the flow after the port hold stage.

Finding the cause
-----------------

We read ``ir/VDD.voltage.csv`` of vce-signoff-08 and the grid of the final
database.

- The 13 pins below the 1.5% line all sit on the VDD rail at y 17.55 um, at
  x 35.1 um and east of it, up to the rail's end at 36.504 um. The next
  worst rails (y 11.07, 66.69, 156.87, 13.77 um, from 1.42% down to 1.17%)
  also reach their worst at the same end, x 35.8 to 36.4 um.
- Along the rail at y 17.55 um the voltage falls steadily from the stack at
  x 4.6 um (0.69997 V) through those at x 15.4 (0.69979 V) and x 26.2 um
  (0.69788 V) to the rail's end (0.68943 V). So 8.5 mV of the 10.6 mV come
  in the last 10.3 um, east of the last stack.
- The west strip's rows end at 36.504 um, 2 um short of tile 0 (38.544 um).
  The M7 VDD straps stand at x 4.6, 15.4, 26.2 and 37.0 um. The last lies in
  that gap, where the grid puts no stack, so it feeds the strip's rails only
  below the tiles (y under 9 um, eight stacks). Each rail of the strip is a
  dead end for its last 10.3 um.
- The loads on that stretch of the rail at y 17.55 um (rows 60 and 61)
  total 44 uW. Clock buffers are most of it: ``clkbuf_leaf_153_clk_west0_regs``
  (6.4 uW at x 35.1 um), ``clkbuf_leaf_152_clk_west0_regs`` (6.9 uW at 33.0)
  and ``clkbuf_4_12__f_clk_west0_regs`` (13.7 uW at 29.3). Their moment about
  the stack and the 8.5 mV give about 28 ohm a micron for the rail, M1 and
  M2 together, as their widths and the sign-off's sheet resistances give.

Trial
-----

In a scratch session we added an M3 VDD strap along the row ends to copies of
the final database of vce-eco-04, in the four stretches of rows that end at
36.504 um (y 9.18 to 129.06, 134.73 to 254.61, 260.28 to 380.16 and 385.83
to 505.71 um), with a VIA23 onto each VDD rail that it crosses (886). We ran
the VDD session script that vce-signoff-08 had written (``ir/VDD.tcl``, the
same cell powers and source points) with only the database's path changed:

=================================== ========= ==============================
database                            VDD drop  worst point
=================================== ========= ==============================
final of vce-eco-04, as it is       1.51%     the rail at y 17.55 um, as in
                                              vce-signoff-08
with a strap 0.054 um wide          0.99%     an SRAM of the corner turn
with a strap one track wide         0.99%     the same SRAM; the worst rail
                                              0.96% (y 11.07 um)
=================================== ========= ==============================

The strap joins the dead ends of all the strip's rails, so a hot rail's end
is fed through its neighbours: from one rail's end to the next it has
about 54 ohm (two V2 vias of 17.2 ohm and 0.54 um of M3), against about 290
ohm along a rail's dead end.

The trials put the strap on the track at x 36.441 um. The VSS stacks at
x 35.9 um have M3 landing pads out to x 36.428 um, so a strap there would be
4 nm from them. The stage therefore takes the last M3 track inside the rows,
x 36.477 um (36.468 to 36.486 um), 40 nm clear of those pads, and checks
that clearance against every supply's M3 before it draws the strap.

The stage
---------

``make vce-final`` on b63df2e ran the new ties stage on the port hold
stage's database of vce-eco-04, then the final stage:

- It drew the four straps and 886 vias as above.
- The six AXI outputs that the port hold stage had left between +1.5 and
  +4.9 ps (hold at FF in shift mode) had their output buffers swapped from
  ``BUFx2`` to ``HB2xp67``, which the in-place stage had refused because of
  the new cell's first metal under the routed vias. Before routing their
  hold read +23.2 to +36.5 ps.
- 54 nets lost their wires: 48 with M3 or a via to M3 within the spacing of
  the strap, and the six swapped buffers' input and output nets.
- The router's iterations left 281, 65, 60, 41, 41 and 0 violations, in
  15.8 minutes on 14 threads; no antenna violation, no unrouted net.
- After routing, from the stage's own extraction, the lowest output hold at
  FF in shift mode is +5.4 ps (``s_axi_rdata[13]``, which the stage did not
  touch).
- The stage took 17.8 minutes and 17.0 GB at its peak.

The final stage's reports on the new final database: setup +7.2 ps at SS and
hold +12.0 ps at FF in functional mode (+6.9 and +12.0 before), shift mode
setup +1,590 ps at SS. The trial's script on the new final database, with
vce-signoff-08's cell powers, read VDD 0.99%.

The sign-off run on this database is vce-signoff-09.
