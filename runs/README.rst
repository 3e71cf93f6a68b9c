Runs
====

One row a run that decided something. Timing is at SS (0.63 V, 100 C) with
the functional constraints, 5% derates and 28 ps setup uncertainty; before the
clock tree the clocks are ideal and wires are estimated from placement. Hold
before the clock tree is with ideal clocks at SS. Overflow and DRC count are
blank where the run did not route.

================= ========= =============== ======== ========== ======== ======== ========= ==================
run               level     stage reached   WNS (ps) TNS (ps)   hold     overflow DRC count area
================= ========= =============== ======== ========== ======== ======== ========= ==================
tile-place-01     tile      detailed place  -275.5   -43,976    +29.7                       50,515 cells synth
tile-place-02     tile      detailed place  +0.2     0          +31.6                       58,499 cells,
                                                                                            7,326 um2, 59.3%
vce-place-01      top       detailed place  -210.1   -1,872     +8.0                        14,489 cells synth
vce-place-02      top       detailed place  +1.3     0          +23.5                       15,185 cells,
                                                                                            2,332 um2
tile-route-01     tile      GDS             +1.3     0          +9.2 FF  0        0         59,215 cells,
                                                                                            7,509 um2, 60.8%
tile-signoff-01   tile      sign-off        +0.5     0          +9.2 FF  0        0         59,215 cells,
                                                                                            7,509 um2, 61.2%
vce-cts-01        top       global route    -313.9   -1,177     +14.9 FF 0                  14,241 cells synth
vce-route-01      top       detailed route                                        1         not finished
vce-cts-02        top       global route    -39.1    -87        +4.8 FF  0                  14,233 cells synth
vce-route-02      top       GDS             -45.9    -350       -2.9 SS  0        0         20,614 cells
vce-signoff-01    top       sign-off        -45.9               -2.0     0                  DRC not finished
vce-signoff-02    top       sign-off        -45.9               -2.0     0        0         every check; DRC 0 on
                                                                                            561 windows
vce-eco-01        top       GDS             +8.3       0        +9.4 FF  0        0         20,869 cells
vce-signoff-03    top       sign-off        -9.5                +9.4 FF  0        15,992    patch shapes lost
                                                                                            by the ECO's save
tile-route-02     tile      GDS             +17.8     0         +13.1 FF 0        0         60,054 cells synth,
                                                                                            7,933 um2, 61.0%
tile-signoff-02   tile      sign-off        +16.5               +11.8 FF 0        0         SIGNOFF PASS
                                                                                            (second run)
vce-pdn-01        top       grid, placed                                                    IR estimate 2.05%
                                                                                            to 0.99%
tile-vt-01        tile      sign-off        +12.0               +11.8 FF 0        0         leakage 0.166 to
                                                                                            0.046 mW; record row
                                                                                            missing (FAIL)
vce-eco-02        top       ECO route trial                                                 stopped in its
                                                                                            first optimization
vce-route-03      top       detailed route  -24.8     -247      +0.7 FF  0        3         3 markers left to
                                                                                            the ECO; timing
                                                                                            extracted
tile-vt-02        tile      sign-off        +12.0               +11.8 FF 0        0         SIGNOFF PASS;
                                                                                            leakage 0.166 to
                                                                                            0.035 mW
vce-signoff-04    top       sign-off, no    -24.8               +0.9 FF  0        1         before the ECO;
                            DRC                                                             IR 1.34%
vce-eco-03        top       GDS             +18.6     0         +13.5 FF 0        0         44 flavour swaps
                                                                                            after the ECO
vce-signoff-05    top       sign-off        +9.7                -2.0 FF  0        0         one output, shift
                                                                                            mode; rest passes
vce-vt-01         top       sign-off        +1.2                -0.1 FF  0        0         leakage 0.785 to
                                                                                            0.777 mW; one miss
vce-signoff-06    top       sign-off, no    +9.7                +6.3 FF  0                  port hold swaps; 26
                            DRC verdict                                                     pass, none fails
vce-vt-02         top       sign-off, no    +1.2                +9.9 FF  0                  tiles' arcs derated;
                            DRC verdict                                                     27 pass, none fails
vce-signoff-07    top       sign-off        +9.7                +6.3 FF  0        0         SIGNOFF PASS
vce-vt-03         top       sign-off        +1.2                +9.9 FF  0        0         SIGNOFF PASS;
                                                                                            leakage 0.7766 mW
make-signoff-01   both      sign-off        +9.7                +6.3 FF  0        0         clean checkout:
                                                                                            tile and top
                                                                                            SIGNOFF PASS
make-signoff-02   both      sign-off,       +9.7                +6.3 FF  0        0         release 1.0: all
                            release bars                                                    four runs
                                                                                            SIGNOFF PASS
route-threads-01  tile      detailed route                                        0         same route.odb at
                                                                                            12 threads as at 8
make-signoff-03   both      sign-off,       +9.7                +6.3 FF  0        0         from empty in
                            release bars                                                    4 h 27 min: all
                                                                                            four runs
                                                                                            SIGNOFF PASS
vce-function-01   top       function checks                                                 RTL 04123d4: bench,
                                                                                            coverage, mutants
                                                                                            pass
vce-route-04      top       detailed route  -60.4     -428      -2.2 FF  0        4         RTL 04123d4; 4
                                                                                            markers left to
                                                                                            the ECO
vce-eco-04        top       GDS             +6.9      0         +12.0 FF 0        0         ECO, swaps and two
                                                                                            fix rounds
vce-signoff-08    top       sign-off        +6.9                +1.5 FF  0                  ir fails: VDD
                                                                                            1.511%
vce-ties-01       top       GDS             +7.2      0         +12.0 FF 0        0         M3 VDD ties at the
                                                                                            west strip's row
                                                                                            ends; 6 output swaps
vce-signoff-09    top       sign-off        +7.2                +5.1 FF  0        0         SIGNOFF PASS; VDD
                                                                                            drop 0.99%
vce-vt-04         top       sign-off        +7.2                +7.0 FF  0        0         SIGNOFF PASS;
                                                                                            leakage 0.7776 mW;
                                                                                            flat passes
================= ========= =============== ======== ========== ======== ======== ========= ==================

The records:

* ``tile-place-01.rst``: the first tile synthesis and placement, and why the
  ABC script changed.
* ``tile-place-02.rst``: the tile placed at the real clock.
* ``vce-place-01.rst``: the first top placement and the error-gather decode.
* ``vce-place-02.rst``: the top placed with scan.
* ``tile-route-01.rst``: the tile's clock tree, routing and GDS.
* ``tile-signoff-01.rst``: the first full sign-off run of the tile.
* ``vce-cts-01.rst``: the top's designed clock trees and its first global
  route.
* ``vce-route-01.rst``: the top's first detailed route, down to one
  violation but not ended when this state was recorded.
* ``vce-cts-02.rst``: the array's reset register on a branch of its own, the
  buffered scan enable and hold repair by mode, through global route.
* ``vce-route-02.rst``: the top's detailed route without violations.
* ``vce-signoff-01.rst``: the first sign-off runs of the routed top, the via
  clash in its GDS, and its flat timing.
* ``vce-signoff-02.rst``: every sign-off check of the routed top in one run,
  DRC included.
* ``vce-eco-01.rst``: the ECO on the routed top (register trees moved by
  whole delay steps, port buffers, repair) and its new detailed route.
* ``vce-signoff-03.rst``: the sign-off run of the top after its ECO, the
  patch shapes that the ECO's save lost, and the four shapes that its GDS
  loses.
* ``tile-route-02.rst``: the tile from the frozen RTL, with setup repaired
  to a 12 ps margin.
* ``tile-signoff-02.rst``: the tile's sign-off runs on it.
* ``vce-pdn-01.rst``: where the top's static drop came from, and the denser
  M8 and M9.
* ``tile-vt-01.rst``: the leakage ECO on the signed-off tile.
* ``vce-route-03.rst``: the top on the signed-off tile with the new clock
  tree and grid.
* ``tile-vt-02.rst``: the tile's leakage ECO with smaller batches, and its
  sign-off.
* ``vce-eco-02.rst``: the two-session ECO tried on the routed top of
  vce-route-02, and what its detailed route cost.
* ``vce-signoff-04.rst``: the sign-off command on the routed top of
  vce-route-03 before its ECO, DRC left out.
* ``vce-eco-03.rst``: the ECO on the routed top of vce-route-03, its route
  without violations and the flavour swaps that closed setup.
* ``vce-signoff-05.rst``: the full sign-off run of that top, with one output
  hold miss in shift mode left.
* ``vce-vt-01.rst``: the top's leakage ECO on the ECO'd tile's views, and its
  sign-off.
* ``vce-signoff-06.rst``: the port hold stage that mends that miss in place,
  the sign-off runs of the result (stopped in DRC) and its flat timing.
* ``vce-vt-02.rst``: the top's leakage ECO run again on that top, with the
  tiles' arcs derated after the cause of its flat setup miss, its sign-off
  run (stopped in DRC) and its flat timing.
* ``vce-signoff-07.rst``: the full sign-off run of the top of
  vce-signoff-06, SIGNOFF PASS, and the first part of a ``make signoff``
  from a clean checkout.
* ``vce-vt-03.rst``: the full sign-off run of the top's leakage ECO,
  SIGNOFF PASS, and the leakage before and after.
* ``make-signoff-01.rst``: ``make signoff`` from a clean checkout on the
  newly provisioned machine: the same databases again, the tile's runs and
  its release run, the own scripts, the top's run, and the wall times.
* ``make-signoff-02.rst``: the make of release 1.0 at the release bars,
  from a clean checkout of 218ae7d on make-signoff-01's databases: all
  four sign-off runs SIGNOFF PASS, the own scripts, the memory that made
  the two top runs wait for each other, and the wall times.
* ``route-threads-01.rst``: the tile's detailed route at 12 threads in
  place of 8, byte for byte the same database in 64% of the time.
* ``make-signoff-03.rst``: one ``make -j 3 signoff`` at the release bars
  from a clean checkout of 2189c36 with an empty build folder, 4 h 27 min
  to its last verdict: every database as make-signoff-01's, all four
  sign-off runs SIGNOFF PASS, the own scripts, the wall times and a memory
  near-miss.
* ``stage-times.rst``: the wall time of every flow step that built the
  signed-off databases, and the longest chain of ``make signoff`` that they
  add up to.
* ``vce-function-01.rst``: the sign-off's function checks on the RTL with
  the five top-level mends, and the two new surviving mutants.
* ``vce-route-04.rst``: the top of that RTL through detailed route, and the
  versions of the gather's filing logic that did not close at placement.
* ``vce-eco-04.rst``: its ECO with useful skew, the router's pins without
  access, the marker over a supply stack, and the fix stage that closed
  setup after the swaps.
* ``vce-signoff-08.rst``: the sign-off run on that top, which fails its
  static drop on VDD by 0.011 points, and the own scripts on it.
* ``vce-ties-01.rst``: the cause of that drop (the strip's rails end 10 um
  past their last via stack), the trial of an M3 tie on the final database,
  and the ties stage that builds it with the output ports' last hold swaps.
* ``vce-signoff-09.rst``: the sign-off run on the top of the ties stage,
  SIGNOFF PASS, and the own scripts on it.
* ``vce-vt-04.rst``: the top leakage ECO on that top, the flat timing miss
  at ``scan_out[2]`` that its first build left, and its sign-off.

``vce_routed_eco04.png`` is the final top of vce-eco-04 in the same
colours. The final top of vce-ties-01, the present layout, draws to the same
picture byte for byte: its M3 ties and six swapped cells don't show at this
scale.

``vce_drop_VDD_signoff09.png`` and ``vce_drop_VSS_signoff09.png`` are the
static drop maps of vce-signoff-09, drawn by ``scripts/drop_map.py`` as
below.

``vce_routed.png`` is the final top of vce-signoff-06 (vce-eco-03 with the
two output buffers swapped in place, which the picture can't show), drawn by
``flow/vce/image.py`` in the colours of ``vce_placed.png`` below.

``vce_drop_VDD.png`` and ``vce_drop_VSS.png`` are the static drop maps of
sign-off run vce-signoff-04, drawn by ``scripts/drop_map.py``.

``tile_routed.png`` is the routed tile of tile-route-02, drawn by ``make
tile-pictures`` (``scripts/layout_png.tcl``) and scaled to 800 pixels with
ImageMagick.

``vce_placed.png`` is the placed top of vce-route-03: the sixteen tiles (blue),
the SRAM column against the west edge (green) and the top's cells (red and
yellow) in the west strip, below the SRAMs and in the east strip.

``vce_global_route.png`` is the top of vce-cts-01 at global route, with its
cells only: the west strip and the south margin hold nearly all of the top's
logic, and the output stage sits in the south-east corner beside tile 15.
