Make sign-off 01: ``make signoff`` from a clean checkout on a new machine
=========================================================================

The machine of this project was provisioned anew between two sessions: the
checkout was laid again and no build folder was left. Every database had to
be built again from the committed files, which is what ``make signoff`` from
a clean checkout does. It ran from a fresh clone of 563e486 with an empty
build folder of its own, on a machine of the same kind (15 cores, 48 GB)::

    make -j 2 signoff

It started at 01:37 UTC. Nothing else ran beside it but two CI runs at the
lowest priority (01:50 to 02:10 and 04:30 to 05:05) and the tile's release
run below (04:09 to 04:32, four jobs).

The same databases again
------------------------

At eight threads every flow step repeats exactly, and this run rebuilt the
databases that the signed-off runs judged. What was compared, log line
against record:

=================================== ========================================
step                                this run, as in the record named
=================================== ========================================
tile synthesis                      60,054 cells (tile-route-02)
tile sign-off figures               all 15 of ``record`` within 2% of
                                    ``runs/signoff.csv``; setup +16.5 ps,
                                    hold +11.8 ps (tile-signoff-02)
top detailed route                  2 markers after the first call, the
                                    wires of ``net4799`` and ``net8186``
                                    cleared, 3 left after the second
                                    (vce-route-03)
top ECO edits                       173 cells added, 5 changed, 7 removed,
                                    353 nets changed; at SS -7.5 ps and
                                    -30.8 ps, hold +12.6 ps at FF on
                                    global-route estimates (vce-eco-03)
top ECO route                       178 cells placed, 361 nets routed, 0
                                    violations (vce-eco-03)
flavour swaps                       44 cells to LVT in one round, worst
                                    -5.3 to +18.6 ps (vce-eco-03)
port hold stage                     2 swaps, ``s_axi_bresp[0]`` and
                                    ``s_axi_bvalid`` (vce-signoff-06)
final report, functional mode       setup +18.6 ps at SS, hold +13.5 ps at
                                    FF (vce-eco-03)
tile leakage ECO sign-off           setup +12.0 ps, hold +11.8 ps, record
                                    15 of 15 (tile-vt-02)
=================================== ========================================

Verdicts
--------

The lines of the make's own sign-off runs::

    SIGNOFF PASS ondol_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ondol_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The tile's run took 12 minutes at six jobs beside the top's flow, and that of
its leakage ECO ended at 05:15.

With the tile's run passed, the release bars were run on the same tile
database, from the same clone, at four jobs, in 23 minutes::

    signoff run signoff/ondol_tile.toml --release -j 4 --out build/signoff-release/ondol_tile
    SIGNOFF PASS ondol_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The own scripts ran by hand from the same clone at 05:48, beside the two
top runs, with ``make -k -j 2 own-scripts``: under ``make -j 2`` the make
would have started them only once one of those runs had ended. They took 31
minutes, and every one passed on the rebuilt databases:

=================== =========================================================
script              result
=================== =========================================================
scan shift, tile    4 chains, 5,915 scan flops, 0 mismatches: PASS
scan shift, top     97,927 scan flops on the chains through all tiles, 0
                    mismatches: PASS
four-state, tile    8 of 8 runs PASS
four-state, top     23 of 23 runs PASS
flat timing         all four sessions PASS: setup +14.4 ps at SS in
                    functional mode, hold +2.4 ps at FF in both modes, as
                    in vce-signoff-06
clock report        no clock slew over its limit at any corner or mode; top
                    ``core_clk`` 728.0 ps mean at SS, port registers within
                    31.6 ps, as in vce-signoff-07
=================== =========================================================

The top's own run, every check, DRC included, at six jobs beside the run
of the top's leakage ECO, from 05:19 to 07:12 (1 h 53 min; DRC's own 6,791 s
ran for nearly all of it)::

    SIGNOFF PASS ondol_vce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are those of vce-signoff-07, and ``record`` passes 17 of 17
against ``runs/signoff.csv``: setup +9.7 ps at SS, hold +6.3 ps at FF,
power 382.97 mW, die 285,230 um2, 102 cycles a tone, latency 327 cycles;
DRC 0 violations on 583 of the die's 2,912 windows (438,683 markers in 18
rules that stock blocks break too, not judged); slack 36 of 36, lvs 7 of
7, ir 2 of 2, clocks 13 of 13.

Wall times
----------

From the make's log and ``make stage-times`` in that clone (minutes):

=========================================== ========= =================
step                                        this run  the sum in
                                                      stage-times.rst
=========================================== ========= =================
tile: synthesis to GDS and its three views  48        about 80
top: synthesis to global route              25        about 53
top: detailed route                         92        211
top: ECO (edits 6.6, applied and routed     56        about 101
46.7) and swaps, port hold, final, GDS
start to both final top databases           228       about 445
(05:18 and 05:25 UTC)
top's sign-off run, to its verdict          113       about 175
=========================================== ========= =================

The steps ran about twice as fast as the logs that ``runs/stage-times.rst``
adds up. Those logs came from runs on the earlier machine, most of them
beside one or two sign-off runs or other flows; this one had the machine to
itself for the top's chain. Neither cause was separated from the other here.

What was not done
-----------------

- The sign-off run of the top's leakage ECO (``ondol_vce_vt``) started at
  05:26 and passed lock, size, structure, equiv, design, frozen (24 of
  24), bench and coverage. At 05:31 the kernel killed it out of memory
  (its Python process held 12.8 GB; the machine has 47 GB and no swap),
  while the top's own run beside it was in its RTL and mutant checks,
  with four ``yosys-abc`` and two OpenROAD processes of its own. The make
  stopped there with ``Error 137`` once the top's own run had ended. So
  neither that verdict nor ``make flat-timing-vt``, which follows it in the
  make, is from this run: their records stay vce-vt-03 and vce-vt-02.
- This is a fault of ``make signoff``: under ``make -j 2`` it starts the two
  top runs within seven minutes of each other, and their early checks do
  not fit in memory together. In the earlier pair of such runs
  (vce-signoff-07 and vce-vt-03) one Yosys process was killed the same
  way, and both runs still passed. The target is not changed yet.
- The make therefore did not end, and its closing ``make stage-times``
  was run by hand in the clone for the table above.
- The own scripts ran by hand, as said, not from the make's own step.
- ``signoff run --release`` ran on the tile alone. The top's, and those of
  the leakage ECOs, have not run.
