Top Vt ECO 02: the leakage ECO on the top of vce-signoff-06, with the tiles' arcs derated
=========================================================================================

``make vce-vt-eco`` on the final top of vce-signoff-06 (vce-eco-03 after its
flavour swaps and the output ports' hold swaps), with the views of the
ECO'd tile of tile-vt-02, four threads. It ran twice: first as in vce-vt-01
(flow at 3655427), then with the tiles' arcs derated (0e206ba).

The flat miss of vce-vt-01
--------------------------

Flat timing of vce-vt-01 missed setup at SS by 12.8 ps on the hop from
``gen_tile[15].u_tile/chain_out_valid`` into
``u_output_stage/factor_out_data[94]``; the record vce-vt-01 named the wrong
endpoint. A session of the ECO'd top at SS alone, with the parasitics read
ahead of the SDC, reads the same path at +15.3 ps. Both sessions agree on
the capture clock (1605.7 ps, with 24.2 ps of reconvergence pessimism) and
within 1.4 ps on the top's cells of the path. The difference is the tile's
own part::

    top, view:  435.9 ^ gen_tile[15].u_tile/clk   949.9 ^ gen_tile[15].u_tile/chain_out_valid (514.0 ps)
    flat:       771.7 ^ gen_tile[15].u_tile/chain_out_valid$_SDFF_PN0_/CLK ... 976.6 ^ gen_tile[15].u_tile/output399/Y

The view's arc has one index, the output load, and was written with an ideal
transition on the tile's clock pin. The top's tree brings 86 to 120 ps of
transition to the sixteen clock pins at SS (119.7 ps at tile 15), which
slows the tile's first clock buffers, so the flat arc is 26.7 ps longer.

The fix
-------

The ECO derates the tiles' cell arcs late by 1.11 in place of the SDC's
1.05, in its own session only, which adds 29 ps to that arc
(``flow/vce/vt_eco.tcl``). The start then reads 13.2 ps of setup at SS
instead of 18.6 ps, and the limit stays at 10 ps.

=========== ================================= ============== ========== =========
state       Vt mix (top's own cells)          leakage at TT  setup SS   hold FF
                                              (own cells)    (ps)       (ps)
=========== ================================= ============== ========== =========
before      RVT 50.3%, LVT 49.7%, SLVT 0      0.0144 mW      +13.2      +13.5
first run   RVT 98.9%, LVT 1.1%, SLVT 0       0.0040 mW      +10.1      +13.9
derated     RVT 98.8%, LVT 1.2%, SLVT 0       0.0041 mW      +10.1      +13.9
=========== ================================= ============== ========== =========

The setup figures of the derated run are with the derate; the first run's
and the reports' are without. The reports from the new extraction pass in
both modes::

    PASS vt_eco: func setup 10.1 ps at SS, hold 13.9 ps at FF
    PASS vt_eco: shift setup 1808.8 ps at SS, hold 13.9 ps at FF

The shift mode's hold at FF is 13.9 ps against 8.9 ps in vce-vt-01: the
output hold swaps of vce-signoff-06 are in the start database.

Flat timing
-----------

``make flat-timing-vt``'s sessions, one at a time, each started again after
the kernel stopped it for memory beside the sign-off runs::

    SS     func          8.4          0.0         0       38.8          0.0         0           0             0     836    14.3 PASS
    SS     shift      1160.9          0.0         0       38.8          0.0         0           0             0     579    14.2 PASS
    FF     func        199.5          0.0         0        2.4          0.0         0           0             0     933    14.4 PASS
    FF     shift      2599.1          0.0         0        2.4          0.0         0           0             0     621    14.3 PASS

SS func missed by 12.8 ps on vce-vt-01 and FF shift by 3.4 ps. The worst
setup is now a path inside tile 15 (+8.4 ps, against +12.0 ps in the ECO'd
tile's own sign-off), and the worst hold at FF a hop inside the chain.

Sign-off
--------

``signoff run signoff/ondol_vce_vt.toml -j 6 --record``, beside the
top's own sign-off runs of vce-signoff-06. Run vce-vt-02 (``--out
build/signoff-vce-vt-02``) was stopped after its slack check had failed
only on the pending row ``ondol_vce_vt:slack``, with all 36 timing items
passing; the row was removed. Run vce-vt-03 first stopped on a full disk and
ran again from the start. It passed every check that it reached::

    27 passed, 0 failed, 2 with nothing to judge (rebuilt, antenna)
    lock size design structure equiv frozen bench coverage rtl gatesim placement grid mutants parasitics
    electrical slack corners lvs power crossings exceptions clocks constrained sdc macros ir routing

``frozen`` passed all 24 items on the start database of vce-signoff-06. Slack
passed 36 of 36: setup +1.2 ps at SS on the input path ``factor_in_valid``
into ``u_factor_skid`` (as in vce-vt-01), hold +13.9 ps at FF, and in shift
mode the outputs' worst hold at FF is +9.9 ps (``s_axi_wready``, whose
gates the ECO moved to RVT). The run was stopped in DRC, with every other
job of the session, when the shell that had started them was restarted, so
``drc``, ``goals`` (the leakage goal among them) and ``levels`` have no
verdict and no figures reached ``runs/signoff.csv``. The sign-off's
leakage figure of this top has not been read: the ECO's own sum over the
top's cells is 0.0041 mW against 0.0040 mW in vce-vt-01, whose sign-off
read 0.7766 mW against the goal of 0.778 mW.

Hand-off
--------

``make handoff-vt`` built every view of both ECO'd levels into
``build/handoff-vt``: GDS, abstract, Liberty at SS, TT and FF (one corner a
session), netlist, SPEF and the SDC of each mode. Each written SDC was read
back against the original constraints: the tile's 1,604 slacks in
functional mode and 1,608 in shift mode, the top's 2,280 and 15,492, 0
differ in each.
