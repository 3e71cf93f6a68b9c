Route threads 01: the tile's detailed route at 12 threads
==========================================================

Question: does OpenROAD's detailed router give the same wires at another
thread count? The flow pins every stage at eight threads so that each
repeats exactly. If the router's result depends on the count, raising it
to shorten ``make signoff`` means a new layout to close; if it does not,
the route stages can take the cores that are free without changing a
database.

What was run
------------

``flow/tile/route.tcl`` of 2af88bf, unchanged, on a copy of the tile's
global-route database (``grt.odb``) that make-signoff-01 built from an
empty folder, with ``openroad -no_init -threads 12`` in place of 8, on the
project's machine (15 cores, 47 GB) with nothing else running. The
database that make-signoff-01 wrote from the same ``grt.odb`` at eight
threads is the reference.

Result
------

================================ ================ ================
                                 8 threads        12 threads
                                 (make-signoff-01) (this run)
================================ ================ ================
violations after iterations 0-4  11,906; 1,320;   the same
                                 917; 21; 0
wire length, vias                225,697 um,      the same
                                 562,103
detailed route, wall time        24 min 02 s      14 min 55 s
detailed route, core time        2 h 54 min       2 h 36 min
whole stage, wall time           1,685 s          1,084 s
whole stage, peak memory         17.0 GB          18.1 GB
``route.odb``                    reference        byte for byte equal
DEF written from it              reference        byte for byte equal
================================ ================ ================

So the tile's route came out the same at 8 and at 12 threads. One block
and one other count were tried, and the router's code was not read; this
shows no more than that. The top's route (two router calls) and the ECO's
route use the same router on other databases: the next make from an empty
folder checks them by comparing its databases with those of
make-signoff-01, which were routed at eight threads.

What changed
------------

The route stages now take the cores that are free at their place in
``make -j 3 signoff``: the tile's route 14 threads (nothing else runs
then), the top's route 11 (beside the tile's leakage ECO and its sign-off
run at four each), and the top ECO's route 14. Every other OpenROAD stage
stays at eight threads, since placement and repair were not tried at
another count.
