Top sign-off 06 and 07: output hold mended in place
===================================================

The top of vce-eco-03 missed one sign-off item (vce-signoff-05): hold at FF
in shift mode at the output ``s_axi_bresp[0]``, by 2.0 ps. This record
covers the new stage that mends it in place, the final stage run again on
its database, and two sign-off runs of the result. The flow at 3655427,
eight threads for the stages.

The cause
---------

In shift mode each port budget counts from the register nearest the mean
arrival of ``scan_clk`` over the top's own registers. At FF the AXI tree
reaches its registers about 60 ps before that mean, so the AXI outputs have
the least hold there, and the ECO, which repairs hold in functional mode,
does not see it. The flow's own sessions read the SDC before the
parasitics and, with SS and FF loaded, took another register as the
reference, 9 ps earlier, and read this path at +7.0 ps.

A session at FF alone that reads the ECO's extracted parasitics ahead of the
shift SDC picks the sign-off's register and reads the sign-off's figures::

    Output ports below +5.0 ps of hold at FF in shift mode, before:
      s_axi_bresp[0]             -2.00 ps
      s_axi_bvalid                3.96 ps

against -2.0 and +3.95 ps in vce-signoff-05, and +6.29 ps at
``s_axi_wready`` against +6.3 ps.

The fix
-------

``flow/vce/port_hold.tcl`` (``make vce-port-hold``) runs between the
flavour swaps and the final stage. For each output port below +5 ps it
tries slower twins of the cells on the port's shortest path that drive
only that path, and keeps one only if its first metal meets every routed
via on the cell as the old cell's did (``flow/vce/README.rst``, Output
ports' hold). No wire changes.

    port_hold: s_axi_bresp[0]: output447 BUFx2_ASAP7_75t_R to HB2xp67_ASAP7_75t_R, hold -2.00 to 19.13 ps
    port_hold: s_axi_bvalid: output449 BUFx2_ASAP7_75t_R to HB2xp67_ASAP7_75t_R, hold 3.96 to 25.78 ps
    port_hold: 2 swaps, 0 twins refused, 2 ports below the margin before, 0 after

The stage took 46 s (1.6 GB). A trial with the margin at 30 ps showed the
landing check refusing twins on a real layout, as it should::

    port_hold: s_axi_bresp[0]: _10630_ INVx1_ASAP7_75t_R to INVxp67_ASAP7_75t_R refused: at (21106, 12190) near the via of A, {A} becomes {}
    port_hold: s_axi_wready: output485 BUFx2_ASAP7_75t_R to HB2xp67_ASAP7_75t_R refused: at (10005, 1656) near the via of Y, {} becomes {OBS}; ...

The inverter's input via lands on a tab of ``INVx1``'s pin that ``INVxp67``
lacks, and ``s_axi_wready``'s output via lands where ``HB2xp67`` has an
obstruction.

``make vce-final`` then wrote the final database, GDS and reports. The
final reports (SS and FF loaded, the flow's own reference) read setup
+18.6 ps at SS and hold +13.5 ps at FF in both modes; the GDS, floorplan,
scan and Vt checks pass.

Sign-off
--------

Run 06, ``signoff run signoff/ondol_vce.toml -j 6 --record --out
build/signoff-vce-06``, was stopped after its slack check::

    FAIL  slack        36 of 37 items passed, 2692 s
            fail pending/*: nothing fails under the pending row ondol_vce:slack: remove the row

Every timing item passed, and the check failed only on the pending row of
the mended miss. The sign-off reads ``signoff/pending`` when it starts, so
the row was removed and run 07 started with the same command and its own
``--out``. Three runs shared the machine at times: the two sign-off runs
of this record and of vce-vt-02, and flat timing. Run 07 first stopped on a
full disk, and ran again from the start.

Run 07 then passed every check that it reached::

    26 passed, 0 failed, 3 with nothing to judge (rebuilt, frozen, antenna)
    lock size design structure equiv rtl bench coverage gatesim placement grid crossings mutants power
    parasitics electrical slack corners exceptions clocks constrained sdc lvs ir macros routing

It did not end. At 4,681 s, in DRC, it was stopped with every other job of
the session when the shell that had started them was restarted, so
``drc``, ``goals`` and ``levels`` have no verdict from it and it wrote no
figures to ``runs/signoff.csv``. A run of those three checks alone
(``--only drc,goals,levels``, which is no sign-off) then had 30 of the 583
DRC windows done after 35 minutes, and did not end within the session.

=============== =========== =====================================================
check           verdict     figure (run 07)
=============== =========== =====================================================
slack           pass        36 of 36 items; setup +9.7 ps at SS in functional
                            mode (``error_in_tone[9]`` into the error skid
                            queue), hold +13.5 ps at FF in functional mode; in
                            shift mode the outputs' worst hold at FF is +6.3 ps
                            (``s_axi_wready``), ``s_axi_bresp[0]`` no longer
                            among the worst
clocks          pass        13 of 13 items
lvs             pass        the GDS traced to the cells' pins
routing         pass        6 of 6 items
ir, power       pass        2 and 4 items
drc             no verdict
goals, levels   no verdict
=============== =========== =====================================================

Flat timing
-----------

``make flat-timing``'s four sessions on this top, each started again after
the kernel stopped it for memory beside the sign-off runs::

    SS     func         14.4          0.0         0       27.4          0.0         0           0             0     952    14.3 PASS
    SS     shift      1401.4          0.0         0       32.8          0.0         0           0             0     667    14.3 PASS
    FF     func        206.1          0.0         0        2.4          0.0         0           0             0     927    14.4 PASS
    FF     shift      2677.1          0.0         0        2.4          0.0         0           0             0     679    14.3 PASS

FF shift missed by 5.3 ps at ``s_axi_bresp[0]`` on vce-eco-03; its worst
hold is now a hop inside the chain, +2.4 ps.

Hand-off
--------

``make handoff`` wrote the top's views again from this final database (the
tile's were up to date). Each written SDC was read back against the
original constraints: 2,280 slacks in functional mode and 15,492 in shift
mode, 0 differ.
