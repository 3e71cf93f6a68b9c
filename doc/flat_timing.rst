Flat timing
===========

The top level reads each tile through its Liberty view, so its own timing
never sees a register inside a tile. The hops at the two ends of the chain,
from the chain feed into tile 0 and from tile 15 into the output stage, run
between a top-level register and a tile register, and their hold margin
depends on how the tile's clock tree lines up with the top's. Flat timing
links the top with sixteen copies of the tile's final netlist and times the
whole block in cells, with the extracted parasitics of both levels. It is the
check named in row R10 of the Design review, where a view with a driving cell
on ``clk`` made a hop look about 25 ps better at the top than it is flat.

Running
-------

``make flat-timing`` runs four OpenSTA sessions, SS and FF in the functional
and the shift mode. They run one after another because each holds about
15 GB. Each session uses four threads and is stopped after two hours. Every
session runs even when an earlier one fails, and the target fails at the end
if any did.

================================ =================================================
file under ``build/flat-timing`` contents
================================ =================================================
``SS_func.txt`` and three more   the report of one session, ending in its verdict
``summary.txt``                  one row a session, with run time and peak memory
================================ =================================================

One session can be run alone from the repository's root::

   FLAT_CORNER=FF FLAT_MODE=func sta -no_init -threads 4 -exit scripts/flat_timing.tcl

Inputs
------

=================== ==================================================================
input               file
=================== ==================================================================
tile netlist        ``build/tile/6_final.v``
tile parasitics     ``build/tile/6_final.spef``, read once for each tile with
                    ``read_spef -path``
top netlist         ``build/vce/6_final.v``, with the tiles as ``ondol_tile`` cells
top parasitics      ``build/vce/6_final.spef``
cells               ASAP7 RVT, LVT and SLVT, groups AO, INVBUF, OA, SIMPLE and SEQ,
                    at the session's corner, the same files as the tile flow reads
SRAMs               ``fakeram_256x64`` and ``fakeram_256x128``, typical view only
constraints         ``constraints/ondol_vce.func.sdc`` or ``ondol_vce.shift.sdc``
=================== ==================================================================

``FLAT_TILE_DIR`` and ``FLAT_TOP_DIR`` name other build folders for the two
levels. ``make flat-timing-vt`` runs the same four sessions on the leakage
ECOs' hierarchy (``build/tile-vt`` inside ``build/vce-vt``) and writes them to
``build/flat-timing-vt``.

A missing file fails the session before anything is read. The tile's own SDCs
are not used, because flat, the tile's registers are timed against the top's
clock.

In the functional mode the SDC cuts the scan inputs, which carry no
function there, so the scan input of each chain's first flop is an
unconstrained endpoint by design. The script lists each unconstrained
endpoint whose every startpoint is a ``scan_in`` port and leaves it out of
the count. Any other unconstrained endpoint fails the session, which a small
netlist with one flop fed from a cut port and one fed from a cut register
showed (the first left out, the second counted).

Timing is on-chip variation with the sign-off derates, 0.95 early and 1.05
late on cells and nets, and the SDC adds 0.90 and 1.10 on the SRAMs. Clocks
are propagated from the ports through the top's tree and each tile's own.
Recovery, removal and clock-gating checks are on. All of this is set before
the SDC first asks for a clock arrival, so the design is timed in full once.

The port budgets count from the register nearest the mean clock arrival, as
in sign-off. Flat, that mean takes in the 94,640 tile registers, which the
top's own timing leaves out, and the register it picks lies in a tile. We
keep that reference here. It is the one that any flat timing of the chip
will use, and the tiles' registers are most of the macro's registers. The
top's own sign-off must then agree with it, so the clock tree stage and the
balance stage step the top's register trees to the tiles' registers (each
tile's clock pin arrival plus the tile's own insertion delay, from the
tile's report) rather than to the mean of the top's own registers. The two
means then differ by less than one delay step at SS (about 25 ps, and in
practice a few ps), which the flow's 15 ps hold margin covers at the input
ports. Each report names the register, so this can be checked.

Report
------

========================= ======================================================
section                   contents
========================= ======================================================
parasitic annotation      OpenSTA's counts of unannotated and partly annotated
                          drivers, the drivers without a load that are left out
                          (628 clock-tree dummy loads in each tile), and up to
                          20 of the drivers that are missing parasitics
slack by path group       setup and hold WNS, TNS and violating endpoints for
                          each clock and for the asynchronous, path delay and
                          gated-clock groups, overall, and by place (top or
                          tile)
worst paths               the worst setup and hold path of each group
hops                      the worst setup and hold path from ``u_chain_feed``
                          into tile 0 and from tile 15 into ``u_output_stage``
clock arrival             early and late arrival at the registers at both ends
                          of each hop, and capture minus launch over the worst
                          setup and hold path to each endpoint
constraint check          ``check_setup`` with unconstrained endpoints,
                          unclocked registers, loops and generated clocks
========================= ======================================================

Setup and hold are reported and judged at both corners. A session fails, with
the reason on its last line, on any of these:

* a negative setup or hold slack,
* a driver without parasitics, or with part of its net unannotated,
* an unconstrained endpoint,
* a missing input, a Tcl error, a crash or a time-out.

The report is written in full before the verdict. Its last two lines are the
summary row and the verdict, for example::

   FLAT TIMING FAIL (FF func): setup -535.3 ps at 418 endpoints, hold -1106.2 ps at 30161 endpoints (development run: top without parasitics)

Results on the top of the present RTL
-------------------------------------

On the final database of vce-ties-01 (the top of the RTL with the five
top-level mends, after its fix stage, port hold stage and ties stage),
``make flat-timing`` passes all four sessions (vce-signoff-09):

======== ========= ========= ======== ======= =======
session  setup WNS hold WNS  time     peak    verdict
         (ps)      (ps)      (s)      (GB)
======== ========= ========= ======== ======= =======
SS func  +7.2      +20.9     424      14.3    PASS
SS shift +1,367.5  +33.1     369      14.5    PASS
FF func  +191.3    +3.5      415      14.4    PASS
FF shift +2,607.0  +2.8      311      14.4    PASS
======== ========= ========= ======== ======= =======

On the layout before the ties stage (vce-eco-04) the FF shift session had
failed with hold -1.2 ps at ``s_axi_rdata[0]``: flat, the port budget
counts from a register inside tile 0 whose clock arrives 2.8 ps later than
the top register that the port hold stage and the sign-off took as the
reference. The ties stage swapped that port's output buffer, which the port
hold stage could not swap in place.

The port budgets' reference register differs in the same way at SS: flat
timing took a register of tile 14 whose clock arrives at 772.1 ps, where a
session of the top on the tiles' views takes a top register at 805.2 ps. On
the leakage ECOs' hierarchy of the ties layout this left ``scan_out[2]`` at
-3.4 ps flat at SS once the top's leakage ECO had swapped its output buffer,
while the sign-off's view read +50.5 ps there. The top's leakage ECO now
keeps the flavour of the cells on output ports' paths with under 40 ps at SS
(vce-vt-04).

Development switches
--------------------

The top's final netlist and parasitics exist only once the top is routed.
These environment variables let the script run on earlier inputs, and on bad
ones. ``make flat-timing`` clears all of them, and the summary row and verdict
of any run that sets one say so.

========================== ============================================================
variable                   effect
========================== ============================================================
``FLAT_DEV_TOP_NETLIST``   top netlist to read in place of the final one. The top is
                           then timed without parasitics, and only gaps inside a tile
                           count as missing annotation.
``FLAT_DEV_TOP_SPEF``      with the one above, a SPEF for that netlist, such as the
                           placement estimate. Annotation is then checked in full.
``FLAT_DEV_SKIP_TILE``     index of a tile whose SPEF is left out
``FLAT_DEV_SDC``           SDC to read in place of the mode's
========================== ============================================================

``make flat-timing-dev-netlist`` writes ``build/flat-timing/dev/ondol_vce.v``
from the placed top, ``build/vce/dpl.odb``, without its taps.

Development results
-------------------

The top was still being routed when the script was written, so it was run on
the routed tile (``build/tile/6_final.v`` and ``6_final.spef``, from the run
record Tile route 01) and on a top netlist written by
``make flat-timing-dev-netlist`` from the placed top: 15,184 cells, the six
SRAMs and the sixteen tiles, without taps. The placed database has been
rebuilt since, and the runs were not repeated on the new one. The placed top
has no clock tree. ``clk`` drives about 2,650 top registers, the SRAMs and
the sixteen tile clock pins over one unbuffered net, with a slew near 5 ns at
SS, so the slacks below say nothing about the design. They show that every
section of the script runs at this size, and what a session costs.

========= ========= ========= ================ ======== ======== =======
session   setup WNS hold WNS  violators, setup run time peak     verdict
          (ps)      (ps)      and hold         (min)    (GB)
========= ========= ========= ================ ======== ======== =======
SS func   -2,498.8  -2,720.3  29,827 / 30,164  15.8     14.5     FAIL
SS shift  +1,372.8  -2,720.3  0 / 30,005       11.7     14.5     FAIL
FF func   -535.3    -1,106.2  418 / 30,161     15.1     14.5     FAIL
FF shift  +3,446.6  -1,101.5  0 / 30,005       10.7     14.5     FAIL
========= ========= ========= ================ ======== ======== =======

Each verdict names the development run, for example::

   FLAT TIMING FAIL (SS shift): hold -2720.3 ps at 30005 endpoints (development run: top without parasitics)

Every tile was annotated completely. Of OpenSTA's 25,824 unannotated drivers,
10,048 are the tiles' clock-tree dummy loads and 8 more drive nothing, and the
rest are the top's own drivers and the nets that leave a tile. A second run of
SS func gave the same figures to the last digit.

A session takes 15 to 25 s to link, about 4 min to read the sixteen tile
SPEF files (about 14 s each), about 5 min for the SDC and the first full
timing, and up to 6 min to split the 60,000 violating endpoints by path
group. A clean run skips most of that last step. Peak memory is 14.5 GB in
every session.

At FF the top's registers get the clock at 806 ps early and 1,110 ps late,
and the tile registers at the hops 1,083 to 1,091 ps early and 1,456 to
1,466 ps late, so capture follows launch by 312 to 319 ps into tile 0 and
leads it by 313 to 320 ps out of tile 15. This gives the FF hop figures:

============================== ========= ========
hop at FF, func                setup     hold
============================== ========= ========
chain feed to tile 0           +599.2    -480.8
tile 15 to output stage        -8.8      -47.7
============================== ========= ========

Each tile also misses hold at 1,443 to 1,447 endpoints, which the routed tile
alone does not. The cause is the slow clock edge. The tile's ``clk`` net
splits into the register tree and the clock gate's tree at two root buffers,
and with a 5 ns edge the two roots switch about 200 ps apart. The tile alone
at FF with a 3 pF load on its ``clk`` port (4.9 ns slew) missed hold at 1,446
endpoints by up to 224 ps, against +9.2 ps as routed. A top clock tree with a
sharp edge at the tile pins should remove these misses.

Estimated top parasitics
^^^^^^^^^^^^^^^^^^^^^^^^

To try the reading of a top SPEF beside the tiles', FF func was run once more
with ``FLAT_DEV_TOP_SPEF`` set to a placement estimate of the same top,
written by OpenROAD's ``estimate_parasitics -placement -spef_file`` after the
top's own session setup. The top and tile parasitics joined at every tile port
that carries data. Ten drivers were left missing, all of them clock nets,
which the estimate leaves out: ``axi_clk``, the eight clock gates of the chain
feed, and ``clk``, which is annotated only inside the tiles. The verdict was
FAIL on those ten drivers and on slack (setup -569.4 ps, hold -1,101.8 ps),
in 16.8 min and 14.6 GB. Names that keep the top's hierarchy with a slash,
such as ``u_chain_feed/chain_data[3]``, were found as written.

Bad inputs
^^^^^^^^^^

SS func was run with tile 5's SPEF left out and with the functional SDC plus
``set_case_analysis 0 [get_ports axi_clk]``, which stops the AXI clock. Every
check failed as it should::

   FLAT TIMING FAIL (SS func): setup -1403.6 ps at 29770 endpoints, hold -1251.3 ps at 30109 endpoints, 58389 drivers without parasitics, 268 unconstrained endpoints (development run: top without parasitics, tile 5 without parasitics, SDC func_axi_clock_stopped.sdc)

The 58,389 missing drivers are all in tile 5, and the list of unconstrained
endpoints starts with the AXI outputs. ``make flat-timing`` on the current
tree fails every session on the missing ``build/vce/6_final.v`` and writes
"no result" rows to the summary.

Results on the routed top
-------------------------

``make flat-timing`` on the final netlists and SPEF of both levels, each
session with four threads. The column vce-signoff-06 is the top of
vce-eco-03 after the output ports' hold swaps (``flow/vce/port_hold.tcl``),
the database that the sign-off runs of vce-signoff-06 read.

================ ==================== ==================== ==================== ==================== ===============
session          run vce-route-02     run vce-eco-01       run vce-eco-03       vce-signoff-06       time, peak
                                                                                                     (signoff-06)
================ ==================== ==================== ==================== ==================== ===============
SS func          setup -45.9 ps (26), setup -3.0 ps (16),  pass, setup +14.4,   pass, setup +14.4,   952 s, 14.3 GB
                 hold -45.9 ps (46)   hold -10.1 ps (13)   hold +27.4 ps        hold +27.4 ps
SS shift         pass, hold +4.5 ps   pass, hold +36.0 ps  pass, hold +32.8 ps  pass, hold +32.8 ps  667 s, 14.3 GB
FF func          hold -6.7 ps (12)    pass, hold +2.8 ps   pass, hold +2.4 ps   pass, hold +2.4 ps   927 s, 14.4 GB
FF shift         hold -6.7 ps (9)     pass, hold +2.8 ps   hold -5.3 ps (1)     pass, hold +2.4 ps   679 s, 14.3 GB
================ ==================== ==================== ==================== ==================== ===============

On vce-eco-03 the sessions ran one at a time by the command above with two
threads, beside the sign-off runs, since ``make flat-timing`` was twice
stopped by the kernel out of memory there. On vce-signoff-06 they ran one at
a time with four threads as ``make flat-timing`` runs them, each started
again after the kernel stopped it for memory beside the two sign-off runs.
Each functional session left out the seven scan inputs that only the cut
``scan_in`` ports reach. The one miss of vce-eco-03, at FF in shift mode, was
the output ``s_axi_bresp[0]``, the miss that the top's sign-off read at
-2.0 ps (vce-signoff-05): here its budget counted from a register inside
tile 9 at 412.3 ps, since the flat mean takes in the tiles' registers,
against 409.0 ps in the sign-off. The port hold stage's slower output buffer
(+21 ps) closed it; the worst hold at FF in shift mode is now a hop inside
the chain, +2.4 ps.

The leakage ECOs' hierarchy
---------------------------

``make flat-timing-vt`` times the ECO'd tile of tile-vt-02 in all sixteen
places of the ECO'd top. The column vce-vt-02 is the top's leakage ECO run
again on the top of vce-signoff-06, with the tiles' clock-to-output arcs
derated in the ECO's own session (below).

================ ============================ ============================
session          vce-vt-01                    vce-vt-02
================ ============================ ============================
SS func          setup -12.8 ps (1)           pass, setup +8.4 ps, hold +38.8 ps
SS shift         not run                      pass, hold +38.8 ps
FF func          pass, hold +2.4 ps           pass, hold +2.4 ps
FF shift         hold -3.4 ps (1)             pass, hold +2.4 ps
================ ============================ ============================

The setup miss of vce-vt-01 was the hop from tile 15 into the output stage
(``gen_tile[15].u_tile/chain_out_valid`` to
``u_output_stage/factor_out_data[94]``), whose cells in the output stage the
ECO had moved to RVT; the record vce-vt-01 named the wrong endpoint. The
top's own session with the tile's view reads that path at +15.3 ps, and
the flat session at -12.8 ps. The whole difference lies in the tile's arc
from ``clk`` to ``chain_out_valid``: the view gives 514.0 ps at SS, and the
flat session 540.7 ps from the tile's clock pin to its output. The view is
written with an ideal transition on the tile's clock pin, where the top's
tree brings 86 to 120 ps at SS (119.7 ps at tile 15), which slows the
tile's first clock buffers. The leakage ECO now derates the tiles' arcs late
by 1.11 in place of the SDC's 1.05 in its own session, which adds 29 ps to
that arc, and so keeps 10 more LVT cells. The worst setup flat is then a
path inside tile 15 (+8.4 ps, against +12.0 ps in the ECO'd tile's own
sign-off).

Counts of violating endpoints are in brackets. On the database after the
ECO, the 16 setup misses at SS are one register inside each tile (the worst
in tile 14's merge queue, 3.0 ps short), where the tile's own sign-off meets
setup by 0.5 ps: the flat session reads the tile's paths a little slower than
the tile's own run. The 13 hold misses are the top's registers fed from input
ports (``scan_in[4]`` to ``u_factor_skid`` the worst), whose budgets count
from the mean arrival over every register in the flat session, tiles
included, which lies earlier than the top's own mean. The hops from the chain
feed into tile 0 now meet hold at FF by 2.8 ps; on vce-route-02 they missed
by 6.7 ps, which the ECO's 15 ps hold margin covered.

Open points
-----------

* The port budgets' reference in a flat session is the mean over all
  registers, tiles included, which is not the top's own reference; the hold
  misses at input ports come from that difference and are not seen by the
  top's sign-off.
* Only SS and FF are run. TT is not.
* The tile's views are written with an ideal transition on its clock pin,
  while the top's tree brings 86 to 120 ps there at SS. Paths launched in a
  tile then read up to 27 ps later flat than at the top, and the tile's
  inputs see their capture clock later too. Only the top's leakage ECO
  allows for it, by a derate in its own session; the top's own flow and
  its sign-off read the views as written. A view written at the top's
  clock transition would need the top's ECO and sign-off again.
