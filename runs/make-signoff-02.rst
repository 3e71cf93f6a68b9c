Make sign-off 02: the release make of 218ae7d
=============================================

The make of release 1.0: ``make signoff`` from a clean clone of 218ae7d,
with the release bars on all four sign-off runs::

    make -j 2 signoff SIGNOFF_FLAGS=--release

It started at 07:51 UTC on the machine of make-signoff-01 (15 cores, 47 GB,
no swap), and ended at 12:17, 4 h 26 min later. Nothing else ran beside it
but one clean-checkout CI run at the lowest priority, 10:28 to 10:45, during
the DRC of the last run (after a first CI start at 10:25 that stopped at
pip within seconds).

The databases
-------------

The clone's build folder was not empty: it held the databases that
make-signoff-01 had built from an empty folder at 563e486. Between 563e486
and 218ae7d only ``mk/signoff.mk``, ``scripts/signoff_gate.sh``, the
README, ``doc/integration.rst`` and records under ``runs/`` changed, so
every flow stage found the hash of its inputs unchanged, and the make's
log holds no flow step: it went straight to the sign-off runs. The databases
judged here are therefore those that make-signoff-01 rebuilt, step by step,
to the figures of the signed-off records. What this run shows is the
target's sign-off part, the gates below and the release bars, on those
databases; the rebuild from empty is make-signoff-01's.

The memory fault and its fix
----------------------------

In make-signoff-01 the run of the top's leakage ECO, started seven minutes
after the top's own, was killed out of memory. 218ae7d holds the fix:
``scripts/signoff_gate.sh`` keeps the flat timing and that run from
starting while the top's own run is in its heavy checks.

Memory was sampled every 30 s beside this make (the largest processes and
``MemAvailable``). The top's run holds one process of 10 to 16 GB for its
whole length once its first checks are done. In its function, equivalence
and mutant checks, the first 25 minutes, two Yosys processes of 7 and 9 GB
and an OpenROAD of up to 7 GB run as well; with the tile's run beside it,
15.3 GB were left at the lowest sample (07:55). From its routing check on,
44 minutes in, only its DRC is left, which here ran to 117 minutes, and it
holds about 12 GB (its process at 9.8 GB and six KLayout windows at 0.4 GB
each). The leakage ECO's run alone left 20.8 GB at its lowest sample
(09:52), and 17.7 GB with the CI run beside its DRC.

A first start of this make, at d2ec2ee at 07:39, let the leakage ECO's run
start once 32 GB were available past the top's routing check. Its samples
showed 8.7 GB left at the top's peak with the tile's run beside it (38 GB
in use), so a second top run's peak beside the top's DRC (about 12 GB)
would have left a few GB at best. It was stopped by hand at 07:51, before
any verdict, and 218ae7d raised that level to 40 GB, which
in practice is the end of the top's run. The flat timing, at about 15 GB a
session, still waits only for the top's routing check and 18 GB.

Verdicts
--------

Every run carried ``--release``, and each ``report.json`` says
``"release": true``. In the order of the make's log:

=================== ============= ================================================
step                UTC           result
=================== ============= ================================================
``ondol_tile``      07:51--08:07  SIGNOFF PASS ondol_tile: 28 passed; record 15
                                  of 15; setup +16.5 ps, hold +11.8 ps
``ondol_vce``       07:51--09:49  SIGNOFF PASS ondol_vce: 30 passed; record 17
                                  of 17; setup +9.7 ps, hold +6.3 ps; DRC
                                  7,022 s, 0 violations on 583 of 2,912 windows
own scripts         08:36--09:16  gate opened after 29 min (past ``routing``,
                                  34 GB available); scan shift PASS at both
                                  levels, four-state 8 of 8 and 23 of 23,
                                  flat timing all four sessions PASS (setup
                                  +14.4 ps at SS, hold +2.4 ps at FF)
``ondol_tile_vt``   09:16--09:31  SIGNOFF PASS ondol_tile_vt: 29 passed;
                                  record 15 of 15; setup +12.0 ps, hold
                                  +11.8 ps, power 19.126 mW
``ondol_vce_vt``    09:49--11:52  gate opened after 18 min, when the top's run
                                  had ended; SIGNOFF PASS ondol_vce_vt: 31
                                  passed; record 17 of 17; setup +1.2 ps,
                                  hold +9.9 ps, power 377.31 mW; DRC 7,376 s
flat timing, ECOs   11:52--12:17  all four sessions PASS on the ECO'd hierarchy:
                                  setup +8.4 ps at SS, hold +2.4 ps at FF in
                                  both modes, as in vce-vt-02
``stage-times``     12:17         written; the make's log ends with no error
                                  line (its exit status was not captured)
=================== ============= ================================================

The figures are those of the signed-off records (tile-signoff-02,
tile-vt-02, vce-signoff-07, vce-vt-03), as ``record`` confirms against
``runs/signoff.csv``. The make's own scripts ran from its own step this
time, and the clock reports, whose inputs' hashes were those of
make-signoff-01's, were found up to date and not run again: their figures
stay those of make-signoff-01 (05:56 to 06:04 UTC the same day), on the same
databases.

What was not done
-----------------

- No flow step ran: the databases are make-signoff-01's rebuild from an
  empty folder, reused because their stage inputs are unchanged. One make
  from an empty build folder to its last verdict has not run; added up from
  the two makes' parts it takes about 8 h (``runs/stage-times.rst``).
- The clock reports were up to date and did not run again (see above).
- The first start of this make, at d2ec2ee, was stopped by hand after 12
  minutes, before any verdict, as said above.
- The CI run at the lowest priority from 10:28 to 10:45 shared the machine
  with the leakage ECO's DRC, whose 7,376 s against the top's 7,022 s may
  owe something to it; that was not separated.
- The memory samples come from a sampler started by hand beside the make
  (every 30 s: ``MemAvailable`` and the six largest processes by resident
  size); it is not part of the make. The lowest samples of each part:

  ::

      07:55:29 avail 15.3 GB | yosys.bin 8.7; yosys.bin 7.0; openroad.bin 6.3; python3 4.5; python3 2.6  (top's and tile's runs, function checks)
      08:16:00 avail 24.2 GB | python3 16.5; openroad.bin 4.1; klayout.bin 0.4 ...                       (top's run, timing checks)
      08:54:32 avail 20.7 GB | sta 14.5; python3 9.8; klayout.bin 0.4 ...                                (top's DRC beside the flat timing)
      09:52:34 avail 20.8 GB | yosys.bin 8.5; yosys.bin 7.0; python3 5.6; openroad.bin 2.8; cc1plus 1.5  (leakage ECO's run alone)
      10:30:35 avail 17.7 GB | python3 9.7; yosys.bin 8.5; yosys.bin 7.0 ...                             (its DRC beside the CI run)

  and at the first start, with the tile's run beside the top's::

      07:45:07 avail 8.7 GB | yosys.bin 8.9; python3 8.1; yosys.bin 7.0; openroad.bin 6.9; python3 4.6; openroad.bin 1.3
