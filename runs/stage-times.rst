Stage times: what one ``make signoff`` from a clean checkout takes
==================================================================

The first part below adds up the logs of the runs that built the databases
of the signed-off records, on the machine of that time. The later parts are
makes from a clean checkout on the machine that replaced it: ``make -j 2
signoff`` (make-signoff-01), which ran the same steps to the same databases
in about half the time, the release make on its databases
(make-signoff-02), and the last, one ``make -j 3 signoff`` from an empty
build folder to its last verdict in 4 h 27 min (make-signoff-03).

The wall time and peak memory of every flow step that built the present
databases, read from the lines that ``/usr/bin/time`` writes into the flow
logs (``make stage-times``, below as it printed). OpenROAD ran on eight
threads, synthesis on four, the leakage ECOs on four, each pinned, on the
project's machine of 15 cores and 48 GB. The sign-off runs' times are those
of their own logs, at six or eight jobs.

Flow steps
----------

The lines of ``make stage-times`` (level, log, minutes, GB)::

    # written by mk/signoff.mk (make stage-times) from the flow logs: level, log, wall time in minutes, peak memory in GB
    tile     cts                   4.9    1.6
    tile     dpl                   1.0    0.5
    tile     final                 0.6    0.7
    tile     floorplan             0.2    0.5
    tile     gds                   0.2    0.7
    tile     gpl                   6.7    1.1
    tile     grt                  12.6    2.2
    tile     pdn                   0.3    0.4
    tile     pins                  0.2    0.4
    tile     resize                1.0    0.7
    tile     route                50.6   17.2
    tile     scan                  0.8    0.6
    tile     synth                 2.8    0.9
    tile     taps                  0.2    0.4
    vce      balance               5.3    2.8
    vce      cts                  20.2    1.5
    vce      dpl                   5.0    3.0
    vce      eco                   9.8    4.6
    vce      eco_apply            85.8   16.5
    vce      final                 1.1    2.1
    vce      floorplan             0.2    0.3
    vce      gds                   0.6    1.7
    vce      gpl                   3.2    0.6
    vce      grt                  14.9    2.8
    vce      grt_first_bar        16.8    2.7
    vce      macros                0.2    0.3
    vce      pdn                   0.3    0.4
    vce      pins                  0.2    0.3
    vce      port_hold             0.8    1.6
    vce      regions               0.1    0.3
    vce      resize                0.4    0.5
    vce      route               210.9   16.7
    vce      scan                  2.0    0.5
    vce      swap                  2.2    2.6
    vce      taps                  0.2    0.3
    tile-vt  gds                   0.3    0.7
    tile-vt  vt_eco               47.5    2.5
    vce-vt   gds                   0.7    1.7
    vce-vt   vt_eco                4.5    2.9

``grt_first_bar`` is the log of an earlier global route, kept beside the
present one; it is no step of the flow. The tile's three timing views are
written without a ``time`` line, and are left out.

Sign-off runs
-------------

=================== ========== ====== ===================================
run                 level      jobs   wall time
=================== ========== ====== ===================================
tile-vt-02          tile       6      34 min (2,067 s to the last check)
vce-signoff-05      top        8      2 h 55 min (10,465 s); DRC ended
                                      1 h 36 min after every other check
vce-signoff-07      top        6      4 h 4 min (14,650 s), beside
                                      vce-vt-03 and a clean-checkout
                                      make
vce-vt-03           top        6      4 h 32 min (16,308 s), beside the
                                      same
=================== ========== ====== ===================================

The chain
---------

Each step of the top waits for the one before, and the top's synthesis
waits for the routed tile's views. The longest chain of ``make -j 2
signoff``, from the figures above (minutes):

=========================================== =========
step                                        minutes
=========================================== =========
tile: synthesis to global route             about 28
tile: detailed route, final, GDS            52
tile: three timing views                    not timed
top: synthesis to detailed placement        about 13
top: clock tree, balance, global route      40
top: detailed route                         211
top: ECO (edits 10, applied and routed 86)  96
top: swaps, port hold, final, GDS           5
top: sign-off run, beside the leakage ECO's 175
top: leakage ECO, then its sign-off run     180
flat timing, clock report and own scripts   about 30
=========================================== =========

That is about 11 h 20 min on the longest chain, if the top's two sign-off
runs overlap as ``mk/signoff.mk`` now lets them; before, the leakage ECO's run
waited for the top's, and the chain was about three hours longer. The tile's
sign-off, its leakage ECO (48 min) and that ECO's sign-off run beside the top's
flow and are not on the chain.

What bounds it
--------------

- The top's detailed route (3 h 31 min) is two router calls: 2 h 11 min for
  the first, which leaves 2 markers after 16 iterations, and 1 h 13 min for
  the second, which starts again from iteration 0 on the whole die after the
  wires of the nets in a marker are cleared (vce-route-03).
- The ECO's detailed route (1 h 26 min) re-runs the router's passes over the
  whole die, though the ECO gives it 361 nets to route of the top's 24,089
  (vce-eco-03). This router has no way to leave out the regions that an
  ECO did not touch. Holding the untouched nets as special wires was tried
  and did not shorten its first two passes, nor did it route clean (the
  flow's notes on the top, ``flow/vce/README.rst``).
- DRC goes on alone for more than half of the top's sign-off run.

None of these three was shortened in the present flow. A single session
here lasts eight hours, so ``make signoff`` from a clean checkout has not
run in one, and the time above is a sum of the stages' own logs, not a
measured run of the target.

Measured: a clean checkout on the present machine
-------------------------------------------------

``make -j 2 signoff`` from a fresh clone of 563e486 with an empty build
folder (record make-signoff-01), started at 01:37 UTC with the machine to
itself apart from two CI runs at the lowest priority. Its ``make
stage-times`` gave, in minutes (level, log, minutes, GB)::

    tile     synth                 1.6    0.9
    tile     gpl                   4.8    1.1
    tile     cts                   2.4    1.7
    tile     grt                   6.2    2.2
    tile     route                28.1   17.0
    vce      cts                   8.8    1.5
    vce      balance               2.1    2.8
    vce      grt                   7.5    2.8
    vce      route                92.2   16.7
    vce      eco                   6.6    4.6
    vce      eco_apply            46.7   16.2
    vce      swap                  1.2    2.6
    tile-vt  vt_eco               34.8    2.5
    vce-vt   vt_eco                2.5    2.9

(the steps under a minute are left out here). On the clock of the make's
log:

=========================================== ======
point                                       UTC
=========================================== ======
start                                       01:37
tile's views written                        02:25
tile's sign-off run: SIGNOFF PASS           02:37
top's detailed route starts                 02:50
top's detailed route ends                   04:22
top's final GDS; its sign-off run starts    05:18
tile's leakage ECO run: SIGNOFF PASS        05:15
top's leakage ECO GDS; its run starts       05:25
top's sign-off run: SIGNOFF PASS            07:12
=========================================== ======

So the flow reaches both final top databases 3 h 48 min after the start.
The own scripts, started by hand beside the two top runs at 05:48 since
under ``make -j 2`` they wait for a free job slot, took 31 minutes and all
passed (make-signoff-01). The top's own run took 1 h 53 min at six jobs beside the leakage ECO's
run; that one was killed by the kernel out of memory five minutes after
its start, so the make did not end (make-signoff-01). Up to the top's verdict, the chain took 5 h 35 min.

Measured: the release make
--------------------------

``make -j 2 signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
218ae7d (record make-signoff-02), on the databases of make-signoff-01, so
that no flow step ran. Its sign-off part, on the clock of its log:

=========================================== ======
point                                       UTC
=========================================== ======
start; tile's and top's runs start          07:51
tile's run: SIGNOFF PASS                    08:07
top's run past its routing check            08:36
own scripts start (gate opens)              08:36
own scripts end; tile ECO's run starts      09:16
tile leakage ECO run: SIGNOFF PASS          09:31
top's run: SIGNOFF PASS; gate opens         09:49
top leakage ECO run: SIGNOFF PASS           11:52
flat timing of the ECO'd hierarchy ends     12:17
=========================================== ======

The top's run took 1 h 57 min and the top leakage ECO's run 2 h 03 min, one
after the other, since memory keeps them apart (make-signoff-02); the
flat timing of the ECO'd hierarchy, after them, 25 minutes.

The longest chain of one make from an empty build folder, added up from
the two makes' parts and not seen in one make: 3 h 41 min to the top's
final database (make-signoff-01), 1 h 57 min for its run, the leakage
ECO's run after it and the flat timing after that, about 8 h in all. The
tile's runs and the own scripts run beside that chain. Two ways to shorten
it, not tried: run the flat timing of the ECO'd hierarchy beside the
leakage ECO's DRC instead of after it (about 15 GB beside about 12 GB), and
start the leakage ECO's run beside the top's DRC with fewer jobs, if its
peak then fits beside the top's 12 GB.

Measured: one make from an empty build folder
---------------------------------------------

``make -j 3 signoff SIGNOFF_FLAGS=--release`` from a clean clone of 2189c36
with an empty build folder (record make-signoff-03), 13:34:31 to 18:01:08
UTC, exit status 0: 4 h 27 min to its last verdict, with all four sign-off
runs SIGNOFF PASS and every own script passing. Its databases equal
make-signoff-01's (the record lists what was compared). What 2189c36 changed
to get there, each read from the make-signoff-01 and make-signoff-02 times
above:

- detailed routing on the cores that are free, since the router gave the
  same wires at other thread counts (route-threads-01, and the top's route
  and ECO route in this make): the tile's route 15.7 minutes at 14 threads
  (28.1 at 8), the top's 62.2 at 11 (92.2), the ECO's 21.9 at 14 (46.7);
- the top's sign-off runs at 12 jobs: 59.3 and 53.9 minutes (1 h 57 min
  and 2 h 03 min at six), most of it in the DRC's one-core windows;
- the flat timing of the ECO'd hierarchy beside the last run's DRC
  instead of after it (25 minutes off the chain);
- the tile's leakage ECO and its run beside the top's flow from the end of
  the tile's run, and ``make -j 3``.

On the clock of the make:

=========================================== ======
point                                       UTC
=========================================== ======
start                                       13:34
tile's views written                        14:08
top's detailed route starts                 14:32
top's detailed route ends                   15:34
top's final GDS; its sign-off run starts    16:03
own scripts start (gate opens)              16:36
top's run: SIGNOFF PASS; ECO's run starts   17:02
own scripts end                             17:13
top leakage ECO run: SIGNOFF PASS           17:56
flat timing of the ECO'd hierarchy ends     18:01
=========================================== ======

The longest chain is now the tile to its views (34 minutes), the top's
flow (1 h 55 min, of which the detailed route is 62 minutes and the ECO 26),
then the two top sign-off runs one after the other (1 h 53 min), which
memory keeps apart. Not tried: the top's runs at 14 or 15 jobs; the
placement and repair stages at other thread counts, which would need the
same comparison of databases first.
