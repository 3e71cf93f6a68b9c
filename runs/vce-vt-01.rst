Top Vt ECO 01: the leakage ECO on the signed-off tile's views and the top of vce-eco-03
=======================================================================================

``make vce-vt-eco`` on the final top of vce-eco-03 (after its flavour
swaps), with the views of the ECO'd tile of tile-vt-02, four threads. The
flow at daf31f0. It ran beside the top's sign-off run vce-signoff-05.

The ECO
-------

The top's own cells come in RVT and LVT, so the one step is LVT to RVT. The
limits are the start's slack capped at +10 ps for setup at SS and +6 ps for
hold at FF, in the functional mode:

    Limits: setup 10.0 ps at SS (start 18.6), hold 6.0 ps at FF (start 13.5)

Of 10,073 candidates, 9,901 changed flavour and 116 were taken back, in
batches of 1,000 that never had to be halved. The session took 6.0 minutes
(3.0 GB at the peak).

=========== ================================= ============== ========== =========
state       Vt mix (top's own cells)          leakage at TT  setup SS   hold FF
                                              (own cells)    (ps)       (ps)
=========== ================================= ============== ========== =========
before      RVT 50.3%, LVT 49.7%, SLVT 0      0.0144 mW      +18.6      +13.5
after       RVT 98.9%, LVT 1.1%, SLVT 0       0.0040 mW      +10.1      +13.9
=========== ================================= ============== ========== =========

Leakage here is the sum of the unconditional Liberty leakage of the top's
own standard cells at TT. The session's reports from the new extraction
(``make vce-vt-eco``) passed in both modes:

    PASS vt_eco: func setup 10.1 ps at SS, hold 13.9 ps at FF
    PASS vt_eco: shift setup 1808.8 ps at SS, hold 8.9 ps at FF

The GDS check passes on the ECO'd top's GDS, which merges the ECO'd tile's.

Sign-off
--------

    signoff run signoff/ondol_vce_vt.toml -j 6 --record --out build/signoff-vce-vt-01

It ran beside the top's sign-off run vce-signoff-05 and a CI run.
``frozen`` passed all 24 items: placement, pins, outline, the clock tree and
the logic are the start's, and every wire on M1 to M9 is unchanged. Power
counts each tile at the ECO'd tile's 19.13 mW.

Slack fails on one item of 36, the base top's one miss made smaller:

    fail output_hold/shift/FF: -9.8e-05 ns (at least 0), u_axi_regs.s_axi_bresp[0]$_DFFE_PP_/QN to s_axi_bresp[0]; 1 of 192 endpoints miss

The ECO swapped that path's inverter (``_10630_``) to RVT, which gave 1.9 ps
of the 2.0 ps that the path lacks in vce-signoff-05. The path has no LVT cell
left. Every other check that had ended when this was written passed: lock,
size, structure, design, equiv, frozen, bench, coverage, crossings, rtl,
gatesim, mutants, power, parasitics, electrical, corners, grid, lvs,
placement, clocks, constrained, exceptions, sdc, ir, macros and routing.
DRC passed with 0 violations on 583 windows, levels passed, and goals
passed with leakage at 0.7766 mW against the ceiling of 0.778 mW (0.7848 mW
in vce-signoff-05). The figure lies below the sixteen tiles' own leakage
before their ECO (16 x 0.1656 mW = 2.65 mW) and fell by about the top's
own cells' saving, so it leaves the tiles out, whose power comes from their
own runs. The run took 3 h 42 min:

    SIGNOFF FAIL ondol_vce_vt (not signed off): 29 passed; failed: slack

Its other figures: setup +1.2 ps at SS on an input path
(``factor_in_valid`` into ``u_factor_skid``), against +10.1 ps in the ECO's
own session, where the reference register of the port budgets differs as in
vce-signoff-05; power 377.31 mW in the workload (382.97 mW before); IR drop
1.33% on VDD and 0.87% on VSS.

Flat timing of the ECO'd hierarchy (the ECO'd tile in all sixteen places of
the ECO'd top), one session at a time by hand, SS shift not run:

    summary: SS     func        -12.8        -12.8         1       38.8          0.0         0           0             0    1018    14.3 FAIL
    summary: FF     func        187.7          0.0         0        2.4          0.0         0           0             0     948    14.3 PASS
    summary: FF     shift      2599.1          0.0         0       -3.4         -3.4         1           0             0     947    14.3 FAIL

FF shift misses at the same output (-5.3 ps on the base hierarchy). SS func
misses setup by 12.8 ps at one endpoint, ``u_axi_regs.last_tone[10]``, on a
path from ``u_tone_scheduler.idle`` in the core clock's domain whose cells
the ECO moved to RVT. The ECO's own session held setup there to its +10 ps
limit, and the base hierarchy meets setup flat by 14.4 ps. The difference
between the flat session and the ECO's session on this path has not been
looked into.

Correction: the paragraph above names the wrong endpoint. The report lists
the worst path of each group, and ``u_axi_regs.last_tone[10]`` is the worst
of the ``axi_clk`` group at +93.7 ps. The one miss, -12.8 ps, is the hop
from ``gen_tile[15].u_tile/chain_out_valid`` into
``u_output_stage/factor_out_data[94]``. The record vce-vt-02 gives its cause.
