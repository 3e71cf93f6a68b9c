Make sign-off 03: one make from an empty build folder
=====================================================

``make signoff`` from a clean clone of 2189c36 with an empty build folder,
at the release bars on all four sign-off runs::

    make -j 3 signoff SIGNOFF_FLAGS=--release

It started at 13:34:31 UTC and ended at 18:01:08 (exit status 0, written by
the wrapper that started it), 4 h 26 min 37 s later, on the project's machine (15
cores, 47 GB, no swap). Beside it ran one clean-checkout CI run at the
lowest priority (14:10 to 14:28, during the top's placement and clock tree
and the tile's sign-off run), one OpenROAD session of about a minute at
priority 10 that wrote a DEF for the comparison below (14:12), and a memory
sampler.

What changed since make-signoff-01
----------------------------------

2189c36 changed only how the make uses the machine, not what a stage does:

- detailed routing on more threads: the tile's route 14, the top's route
  11 and the top ECO's route 14, in place of eight (route-threads-01 had
  shown the tile's route byte for byte the same at 12 threads);
- the top's sign-off runs at 12 jobs and the tile's at 4, in place of 6;
- the tile's leakage ECO starts after the tile's sign-off run instead of
  waiting for the top's detailed route;
- the flat timing of the ECO'd hierarchy runs beside the top leakage ECO's
  DRC, behind the memory gate, instead of after that run;
- ``make -j 3`` in place of ``-j 2``, so that the top leakage ECO is built
  beside the top's run.

The databases
-------------

Every stage ran, from synthesis on. Each database was compared with the one
that make-signoff-01 built at 563e486 (``cmp``):

- the same byte for byte: the tile's floorplan to clock-tree databases, its
  final DEF and netlist and all its views (Liberty at SS, TT and FF, the
  abstract, the netlist); the top's floorplan to balance databases, its
  routed database, the ECO's edit script and database, the swap, port hold
  and final databases, DEF and netlist; the tile leakage ECO's final DEF and
  SS view; the top leakage ECO's final database, DEF and netlist;
- different: both synthesised netlists, in the source attributes only,
  which hold the clone's folder; every SPEF, in its date line only; the
  tile's global-route, routed and final databases and the tile leakage
  ECO's final database, in 244 to 1,487 bytes each, while the DEF written
  from the tile's routed database is the same byte for byte as
  make-signoff-01's; and the top's global-route database, 8 bytes longer
  and different from byte 3,421,414 on. The detailed route that starts
  from that database wrote a routed database equal byte for byte to
  make-signoff-01's, so the difference did not reach the layout. What the
  differing bytes hold was not read.

So the router gave the same wires at 11 and 14 threads as at 8 at both
levels, in the top's route and in its ECO's route as well, and the make
judged the same layouts as the signed-off records.

Wall times
----------

On the clock of the files that each step wrote (UTC):

=========================================== ========== =================
step                                        ends       minutes
=========================================== ========== =================
start                                       13:34:31
tile: synthesis to global route             13:51:04   16.6
tile: detailed route, 14 threads            14:06:47   15.7 (28.1 before)
tile: final, GDS, three views               14:08:25   1.6
top: synthesis to global route              14:31:49   23.4
tile: sign-off run, 4 jobs                  14:25:36   17 (beside)
tile: leakage ECO, its GDS                  14:46:08   20 (beside)
tile: leakage ECO's sign-off run, 4 jobs    15:03:45   17.6 (beside)
top: detailed route, 11 threads             15:33:59   62.2 (92.2 before)
top: ECO edits                              15:38:06   4.1
top: ECO applied and routed, 14 threads     15:59:59   21.9 (46.7 before)
top: swaps, port hold, final, GDS, picture  16:02:42   2.7
top: sign-off run, 12 jobs                  17:02:17   59.3
top leakage ECO and its GDS                 16:07:25   4.9 (beside)
own scripts, behind the gate                17:13:13   from 16:36, beside
top leakage ECO's sign-off run, 12 jobs     17:56:27   53.9
flat timing of the ECO'd hierarchy          18:01:07   from 17:35, beside
=========================================== ========== =================

The flow reached the top's final database 2 h 28 min after the start
(3 h 41 min in make-signoff-01). The top's sign-off run took 59.3 minutes
at 12 jobs against 117 at 6 (make-signoff-02): its DRC, 583 windows of one
core each, ran from 16:20:41 to 17:02:11, 41.5 minutes for 490 core-minutes,
against 93 minutes at six. Its routing check ended at 2,002 s (2,658 s at
six jobs).

The top leakage ECO's run waited at its gate until the top's run had
ended, and took 53.9 minutes at 12 jobs (2 h 03 min at six in
make-signoff-02); its DRC ran from 17:18:32 to 17:56:18, 37.8 minutes for
446 core-minutes. The flat timing of the ECO'd hierarchy opened its gate 32
minutes into that run, past its routing check with 32 GB available, and
ended 4 minutes after it.

So one make from an empty build folder to its last verdict took 4 h 27 min:
2 h 28 min of flow to the top's final database and 1 h 58 min of sign-off
runs and own scripts after it. The kernel's log holds no out-of-memory kill
from the make's hours.

``make stage-times``, which the make ran at its end (level, log, minutes,
GB)::

    # written by mk/signoff.mk (make stage-times) from the flow logs: level, log, wall time in minutes, peak memory in GB
    tile     cts                   2.1    1.7
    tile     dpl                   0.6    0.5
    tile     final                 0.4    0.7
    tile     floorplan             0.1    0.5
    tile     gds                   0.1    0.7
    tile     gpl                   5.2    1.1
    tile     grt                   5.9    2.2
    tile     pdn                   0.1    0.4
    tile     pins                  0.1    0.4
    tile     resize                0.5    0.6
    tile     route                15.7   18.8
    tile     scan                  0.5    0.6
    tile     synth                 1.2    0.9
    tile     taps                  0.1    0.4
    vce      balance               1.8    2.8
    vce      cts                   9.1    1.5
    vce      dpl                   2.6    3.0
    vce      eco                   4.1    4.6
    vce      eco_apply            21.9   18.3
    vce      final                 0.5    2.1
    vce      floorplan             0.1    0.3
    vce      gds                   0.4    1.7
    vce      gpl                   2.1    0.6
    vce      grt                   5.8    2.8
    vce      macros                0.1    0.3
    vce      pdn                   0.1    0.4
    vce      pins                  0.1    0.3
    vce      port_hold             0.4    1.6
    vce      regions               0.1    0.3
    vce      resize                0.2    0.5
    vce      route                62.2   17.5
    vce      scan                  0.7    0.5
    vce      swap                  0.9    2.6
    vce      taps                  0.1    0.3
    tile-vt  gds                   0.1    0.7
    tile-vt  vt_eco               20.3    2.5
    vce-vt   gds                   0.4    1.7
    vce-vt   vt_eco                1.9    2.9

Verdicts
--------

Every run carried ``--release``, and each ``report.json`` says
``"release": true``.

=================== ================================================
step                result
=================== ================================================
``ondol_tile``      SIGNOFF PASS ondol_tile: 28 passed; record 15 of
                    15; setup +16.5 ps, hold +11.8 ps
``ondol_tile_vt``   SIGNOFF PASS ondol_tile_vt: 29 passed; record 15
                    of 15; setup +12.0 ps, hold +11.8 ps
``ondol_vce``       SIGNOFF PASS ondol_vce: 30 passed; record 17 of 17;
                    setup +9.7 ps, hold +6.3 ps, 382.97 mW
own scripts         scan shift PASS at both levels; four-state 8 of 8
                    and 23 of 23; flat timing all four sessions PASS
                    (setup +14.4 ps at SS, hold +2.4 ps at FF); clock
                    reports written at both levels, no clock slew over
                    its limit
``ondol_vce_vt``    SIGNOFF PASS ondol_vce_vt: 31 passed; record 17
                    of 17; setup +1.2 ps, hold +9.9 ps, 377.31 mW
flat timing, ECOs   all four sessions PASS on the ECO'd hierarchy:
                    setup +8.4 ps at SS, hold +2.4 ps at FF in both
                    modes, as in vce-vt-02
=================== ================================================

The figures are those of the signed-off records, as ``record`` confirms
against ``runs/signoff.csv``.

The memory near-miss
--------------------

At 12 jobs the top's run reached its routing check at 33 minutes and ended
at 59.3, so the own scripts, which waited for that check, were still going
when it ended: the flat timing came last in their list and ran from 16:48
to 17:13. The gate of the top leakage ECO's run opened at the end of the
top's run, since then it asked for no memory, and that run's first checks
(two Yosys of 8.5 and 7 GB and the command's process at up to 12 GB) met a
flat timing session of 14.3 GB. A sampler every 15 s, started outside the make,
read 1.0 GB available at 17:07:03; the 30 s sampler beside the make read 1.9 GB at
17:07:40. Nothing was killed. From 17:01 a watcher, started outside the make, set
the OOM score of each flat timing session of this make to 1000, so that an
out-of-memory kill would have taken that session rather than a sign-off
run; it changed nothing else, and none was needed.

After this make, the gate asks for its memory also once the run that it
follows has ended, and the flat timing comes first among the own scripts,
so that it starts at the gate beside the top's DRC. Neither has run in a
whole make yet.

What was not done
-----------------

- The wall times above are those of one make with the CI run and the
  monitoring beside it, as said; they were not repeated.
- The fix of the memory near-miss above came after this make and has not
  run in one.
- The top's sign-off runs at 12 jobs were not tried at 14 or 15.
