Top CTS 02: the array's reset register, a buffered scan enable, hold by mode
===========================================================================

Top RTL of commit 50caf49 (one register between the core synchroniser and the
tiles' ``rst_n``), the routed tile's views (tile-route-01), the committed top
flow from synthesis to global routing on eight threads. Timing at SS and FF
with placement parasitics (clock tree stage) and global-route parasitics
(global route stage), func mode, 5% derates and the specification's
uncertainty.

Three runs of the stages from global placement to global route decided this
pass. Each fix below came from the worst path of the run before it.

================================ =============== ============ ==========================
run                              setup SS        hold FF      worst path at global route
================================ =============== ============ ==========================
register on the east tree        -399.0 ps       +8.8 ps      ``array_reset_n`` to tile 3
                                                              ``rst_n``, launched at
                                                              1,160 ps
own branch from the H-tree       -36.9 ps        -17.1 ps     hold repair stopped, no
                                                              buffer inserted
hold repair by mode (committed)  -39.1 ps        +4.8 ps      ``error_in_valid`` to
                                                              ``u_error_gather.u_skid.ready``
================================ =============== ============ ==========================

Scan enable
-----------

``repair_design`` leaves a net under case analysis alone, and the functional
SDC holds ``scan_enable`` low. In vce-cts-01 the enable therefore went to
detailed routing as one net of 3,303 pins (the router warned, DRT-0120). With
the case analysis lifted it reads a slew of 66,688 ps against 320 ps. The
flow now lifts it for electrical repair only (``repair_electrical``), which
put 150 buffers on it at the resize stage.

The array's reset register
--------------------------

``gpl`` holds the register at the crossing of the middle channels
(279.6, 253.0 um) while the placer puts its buffers. On the east tree it was
clocked at 1,160 ps at SS, 400 ps after the tiles' registers, and the path of
about 430 um to tile 3 took 744 ps of repeated wire after it::

    1159.9 ^ array_reset_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    1903.7 v gen_tile[3].u_tile/rst_n (ondol_tile)
    -399.0   slack (VIOLATED)

The register now hangs on a buffer from the H-tree's centre, with 17 delay
buffers that bring it to 150 ps ahead of the tiles' registers (612 ps at SS).
The reset paths then meet setup, and the core's insertion spread at SS reads
193 ps at the clock tree stage, most of it that deliberate lead.

Hold repair
-----------

The global route stage repaired hold with the scan enable free, so that the
chain hops were repaired as well. With the enable buffered, its own paths
from the port (timed in no mode of the sign-off, which holds it in both) had
130 ps of hold to find at the scan flops' SE pins, and the repair stopped
there without inserting a buffer (RSZ-0064). It now runs once with the enable
low and once with it high: 1,164 buffers in the first pass and none needed in
the second. The clock tree stage still repairs with the enable free; its
repair ended at +13.7 ps at FF in this run.

=============================== ================= ============ ==============
stage (committed run)           setup WNS / TNS   hold WNS     core clock SS
=============================== ================= ============ ==============
clock tree and repair           +1.4 / 0          +15.5 SS,    783 ps mean,
                                                  +13.7 FF     spread 193 ps
global route, after repair      -39.1 / -87.4     +16.6 SS,    797 ps mean,
                                                  +4.8 FF      spread 211 ps
=============================== ================= ============ ==============

Global routing had no overflow. The paths that miss at global route are port
and control paths of the west strip. The worst starts at ``error_in_valid``,
where hold repair has put a BUFx2 (89 ps) behind the port, and ends at a
register clocked 104 ps before the registers' mean, from which the port
budget counts::

     833.0   clock network delay (propagated)
    1303.0 ^ input external delay
    1430.7 ^ hold8551/Y (BUFx2_ASAP7_75t_R)
    1656.5 v u_error_gather.u_skid.ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
     728.6   clock network delay (propagated), capture
     -36.2   slack (VIOLATED)

The next are ``scan_out[2]`` (-19.6 ps), the error skid's queue flags, the
output stage's valid and the tone scheduler's sample registers, all within
37 ps. The top's registers spread over 211 ps at global route, so the next
closure step is the spread inside the west bands, not the logic.

Not done in this pass: the SRAM clocks of the corner-turn buffer still end 26
to 50 ps late of their target, and the delay chains still scale less than the
trees between corners: at FF the latest of the top's registers is clocked at
557 ps against 459 ps for the tile's registers, and the hops from tile 15 into
the output stage needed hold buffers for it.
