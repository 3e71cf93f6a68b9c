# Ondol-VCE

Ondol-VCE is the per-tone QR vectoring updater of a 16-line G.fast
distribution-point processor. For every tone it reads the triangular factor R
and the unitary factor Q from the coefficient store, scales R by the forgetting
factor 1 - 2^-k, and folds in the tone's error vector with sixteen complex
Givens rotations, one per line, in a chain of sixteen identical rotation tiles.
It is built as one hard macro on ASAP7 at 1,059.84 MHz (943.5 ps), with six
SRAM macros and sixteen copies of the hardened tile `ondol_tile` inside the top
`ondol_vce`.

![routed top level](runs/vce_routed_eco04.png)

The tile is **signed off** on the database built here: the sign-off
command's full run ends in SIGNOFF PASS on it (tile-signoff-02) and on its
leakage ECO (tile-vt-02), and the present RTL does not change it.

The top is **signed off** on the present RTL (04123d4). Since 48070d2 the
top mends five defects: a report for the next batch dropped when it followed
the completing report within four cycles, a flush meeting a tone start when
the enable fell while idle, a line disabled and enabled again before a tone
start rotated in that tone, the rate lost at every pass where the range's
last batch is short, and RVALID and BVALID high in the first cycles of an
AXI reset. Each has a top testbench case that fails on 48070d2 and passes
now, and the latency (327 cycles) and rate (102 cycles) hold. The top was
routed again on this RTL (vce-route-04), taken through the ECO, the flavour
swaps and the fix stage (vce-eco-04), and through a new ties stage
(vce-ties-01): an M3 VDD strap along the west strip's row ends that ties
the rails' dead ends together, which took the static drop on VDD from
1.511% to 0.99%, and the output ports' last hold swaps. The sign-off
command's full run on the final database ends in SIGNOFF PASS, 29 checks
passing, DRC included (vce-signoff-09), and so does the top leakage ECO on
it (ondol_vce_vt, 30 checks, leakage 0.7776 mW against 0.778 mW). The own
scripts pass on the top: flat timing in all four sessions, scan shift
through all seven chains, the four-state runs and the clock reports.
The top leakage ECO was built again with a rule that keeps the flavour of cells on output ports' near-critical paths, after its first build left `scan_out[2]` at -3.4 ps in flat timing; the rebuilt ECO ends in SIGNOFF PASS and its flat timing passes in all four sessions (vce-vt-04).

The picture above is the final top of vce-eco-04; the ties stage's changes
(an M3 strap one track wide and six cells of the same outline) don't show at
its scale. The top's layout figures in the table are of the present layout
where the row names vce-ties-01, vce-signoff-09 or vce-vt-04.

Release 1.0 is commit 218ae7d (tag `release-1.0`). A `make -j 2 signoff
SIGNOFF_FLAGS=--release` from a clean checkout of it ended in SIGNOFF PASS at
the release bars in all four sign-off runs: `ondol_tile` (28 passed),
`ondol_tile_vt` (29), `ondol_vce` (30, record 17 of 17) and `ondol_vce_vt`
(31), and every own script that it ran passed (make-signoff-02). Its
build folder held the databases that make-signoff-01 had rebuilt from an
empty folder with the same stage inputs, so no flow step ran again there;
the rebuild from empty is make-signoff-01's.

One `make -j 3 signoff SIGNOFF_FLAGS=--release` from a clean checkout of
2189c36 with an empty build folder rebuilt both levels, both ECOs
included, to the same databases and ended in SIGNOFF PASS in all four
sign-off runs with every own script passing, 4 h 27 min after its start
(make-signoff-03). Detailed routing on more threads gave the same layouts
(route-threads-01, and the comparison in make-signoff-03), and the top's sign-off runs at 12 jobs
took an hour each. Nothing is open on the pending list. In that make a
flat timing session met the first checks of the top leakage ECO's run and
left 1.0 GB of memory free; the gate that starts that run now also waits
for memory once the top's run has ended, which no whole make has run yet.
Both makes were of the RTL before the top-level mends. On the present
commit the top's flow ends in the layout of vce-ties-01, signed off in
vce-signoff-09 by `make -j 3 signoff-vce own-scripts-built signoff-vce-vt`
on the databases already built; no whole `make signoff` from an empty build
folder has run on it.

## RTL freeze

The RTL is frozen at commit 5f8b059, which stores the tile queue's entries as
a packed array so that synthesis keeps every register under its RTL name.
From then on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message, and CI adds the sign-off's
coverage check at both levels. The outline stands as goals in the limits:
at most 14,000 um2 for the tile and 296,000 um2 for the die. The five
top-level mends after 48070d2 (833b31c to 04123d4) each came with a failing
bench case.

## Targets and results

Figures name the run in `runs/` that made them. Sign-off figures are
extracted, at SS for setup and FF for hold with 5% derates and the
specification's uncertainty. Timing before routing uses placement or
global-route parasitics. The top's figures are of the present layout
(vce-ties-01, signed off in vce-signoff-09, its leakage ECO in vce-vt-04)
except where a row names the layout of 48070d2.

| target | specification | measured | run, commit |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks pass, 6 have nothing to judge | tile-signoff-02, RTL 5f8b059, flow eb193cc |
| top sign-off, present RTL | SIGNOFF PASS | **SIGNOFF PASS**: 29 checks pass, DRC included, 5 have nothing to judge (setup +7.2 ps at SS, hold +12.0 ps at FF functional, +5.1 ps at FF in shift mode, VDD drop 0.99%); leakage ECO on it **SIGNOFF PASS**, 30 checks pass (leakage 0.7776 mW against 0.778 mW), and its flat timing passes | vce-signoff-09, vce-vt-04, RTL 04123d4, flow b63df2e |
| top sign-off, RTL of 48070d2 | SIGNOFF PASS | **SIGNOFF PASS**: 29 checks pass, 5 have nothing to judge; leakage ECO on it SIGNOFF PASS, 30 pass (layout since replaced by the present one) | vce-signoff-07, vce-vt-03, flow 3655427 |
| release | one `make signoff` from a clean checkout | **SIGNOFF PASS** at the release bars in all four runs (tile, tile leakage ECO, top, top leakage ECO), own scripts pass; databases reused from make-signoff-01's rebuild from empty | make-signoff-02, 218ae7d (release 1.0) |
| make signoff from empty | well under eight hours | 4 h 27 min from an empty build folder to the last verdict, all four runs **SIGNOFF PASS** at the release bars, own scripts pass, databases equal to make-signoff-01's | make-signoff-03, 2189c36 |
| core clock, tile | 943.5 ps, setup and hold met | setup +16.5 ps at SS, hold +11.8 ps at FF, both modes | tile-signoff-02 |
| core clock, top | 943.5 ps, setup and hold met | setup +7.2 ps at SS, hold +12.0 ps at FF in functional mode; shift mode setup +1.57 ns, outputs' hold +5.1 ps at FF; after the leakage ECO setup +7.2 ps, hold +11.8 ps at FF | vce-signoff-09; vce-vt-04 |
| tile latency | at most 20 cycles | 20 cycles (FIGURE tile_latency_cycles) | tile testbench, every run |
| block latency | at most 330 cycles | 327 cycles (FIGURE block_latency_cycles) | top testbench, workload run |
| rate | one tone per 102 cycles | 102 cycles (FIGURE cycles_per_tone) | top testbench, workload run |
| tile size | about 24,000 cells | 60,054 cells at synthesis, 2.5 times the plan, 63,140 routed | tile-signoff-02 |
| top's own size | about 13,000 cells | 15,485 at synthesis, 21,762 placed after the ECO, fix and ties stages with buffers | vce-signoff-09 |
| tile outline and utilisation | 58%, at most 14,000 um2 | 116.208 x 115.560 um (13,429 um2), scan netlist at 58.1% of the core at the floorplan, 61.3% routed | tile-signoff-02 |
| die outline | near square, at most 296,000 um2 | 554.688 x 514.620 um (285,454 um2) | vce-signoff-09 |
| channels | at most 12 um | 10.032 um and 10.008 um; margins 11.232 and 11.124 um | floorplan check on the final top of vce-ties-01 |
| Vt mix, tile | SLVT <= 35%, RVT >= 30% | RVT 65.7%, LVT 6.6%, SLVT 27.7% routed; after the leakage ECO RVT 74.1%, LVT 22.2%, SLVT 3.8% | tile-route-02; tile-vt-02, 2ba2186 |
| leakage, tile | recorded before and after the Vt ECO | 0.1656 mW at TT, 0.0352 mW after the ECO (setup +12.0 ps, hold +11.8 ps), **SIGNOFF PASS** on the ECO'd tile | tile-signoff-02; tile-vt-02, 2ba2186 |
| Vt mix, top | SLVT <= 35%, RVT >= 30% | RVT 48.0%, LVT 52.0%, SLVT 0 after the ECO, swaps and fix stage; after the leakage ECO RVT 96.0%, LVT 4.0% | vce-ties-01; vce-vt-04 |
| leakage, top | recorded before and after the Vt ECO | 0.7868 mW at TT (the sign-off's figure, which leaves the tiles out) before, 0.7776 mW after against the ECO's goal of 0.778 mW; the top's own cells 0.0160 to 0.0051 mW; power 383.21 to 377.55 mW | vce-signoff-09; vce-vt-04 |
| clock, tile | skew within the sign-off bar | insertion 309.8 ps at SS, spread 32 ps, port registers within 15.6 ps | tile-signoff-02 |
| clock, top | strips balanced to the tile | `core_clk` insertion 730.8 ps mean at SS over the top's 3,174 registers; port registers within 42.1 ps of the mean at SS and 20.6 ps at FF | vce-signoff-09, clock report |
| IR drop | 2% a rail, 0.5% in the tile | tile 0.36% (0.32% and 0.36% after its leakage ECO); top 0.99% on VDD and 0.88% on VSS against its 1.5% (0.99% and 0.87% after its leakage ECO) | tile-signoff-02, tile-vt-02, vce-signoff-09, vce-vt-04 |
| DRC, LVS | no error class beyond a stock block's | tile 0 violations, LVS traced (tile-signoff-02, tile-vt-02); top 0 violations on 583 windows, LVS traced with the router's patches, before and after the leakage ECO | tile-signoff-02, vce-signoff-09, vce-vt-04 |
| power | recorded | tile 19.47 mW in the workload (tile-signoff-02), 19.13 mW after the leakage ECO (tile-vt-02); top 383.21 mW with each tile at its own run's 19.47 mW, leakage 0.787 mW; 377.55 mW after the leakage ECOs | tile-signoff-02, tile-vt-02, vce-signoff-09, vce-vt-04 |
| coverage | 90% lines and branches | tile 100% and 100%; top 100% and 100% on the present RTL | tile-signoff-02; vce-function-01 |
| mutants | 26 of 30 and 14 of 20 | tile 27 and 19; top 27 and 17 on the present RTL: survivors 4, 11, 24 and 106 shown unreachable in the bench case notes, 94 and 105 (the range copies of the split) caught by no case, because the documents leave open which range files a report between an AXI reset and the flush | tile-signoff-02; vce-function-01 |
| scan shift | every chain, final netlists | tile: four chains, 0 mismatches; top of vce-ties-01: seven chains through all tiles (97,927 scan flops), 0 mismatches | doc/scan_shift.rst, vce-signoff-09 |
| flat timing | met across the hierarchy at SS and FF | top of vce-ties-01: all four sessions pass (setup +7.2 ps at SS, hold +3.5 ps at FF functional and +2.8 ps in shift mode); the leakage ECOs' hierarchy: all four pass as well (setup +2.1 ps at SS at `scan_out[2]`, hold +3.5 ps at FF) | doc/flat_timing.rst, vce-signoff-09, vce-vt-04 |
| four-state after reset | no control output unknown | tile RTL 8/8, routed tile 8/8, top RTL 23/23 on the present RTL (rst_n at its minimum of 5 cycles) | doc/four_state.rst |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, the design review table and the descriptions of the own checks |
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`), the wrappers (`rtl/common`) and the project's own models of the two fakeram macros (`rtl/macros`) |
| `model/` | the bit-exact reference model, its tests and the vector generators |
| `tb/`, `tests/cases/` | the testbenches of both levels, the four-state and scan shift benches, and the vectors that the model writes |
| `constraints/` | the SDC of each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages for each level |
| `scripts/` | the flow gate, the floorplan, scan, GDS and clock checks, the Vt-mix count, and the scan shift, four-state and flat timing scripts |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off figures (`signoff.csv`) and layout pictures |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the tile's flow through global placement with its gate
(`scripts/check_flow.sh`: unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), the placed tile's floorplan,
scan and Vt checks, the top's synthesis on the placed tile's views, and
`signoff run --early` at both levels.

`make -j 3 signoff` rebuilds both levels from a clean checkout to GDS, runs
the sign-off command on each and, beside it, the leakage ECO of each level
on the same final database with that ECO's own sign-off, and the
project's own scripts (scan shift, four-state simulation, flat timing, clock
report). It is not part of CI. On the present machine it took 4 h 27 min
from an empty build folder to its last verdict, 2 h 28 min of it to the
top's final database (make-signoff-03, `runs/stage-times.rst`, which `make
stage-times` helps write). Detailed routing takes 14 threads in the tile
and in the top's ECO and 11 in the top's route, every other OpenROAD stage
eight; the top's sign-off runs take 12 jobs and the tile's 4.
`make signoff SIGNOFF_FLAGS=--release` holds its four sign-off runs to the
release bars. The top's sign-off run left 15.3 GB of 47 GB free at the peak
of its function and mutant checks with the tile's run beside it, and holds
about 12 GB in its DRC, so the flat timing
waits at `scripts/signoff_gate.sh` until the run that it follows is past its
routing check with 18 GB available, and the top leakage ECO's run until 40
GB are available, which in practice is once the top's run and the flat
timing have ended; two top runs started seven minutes apart had run the 47
GB machine out of memory (make-signoff-01), and a flat timing session beside
the leakage ECO's first checks left 1.0 GB (make-signoff-03).

The leakage ECOs swap combinational cells with slack to a higher threshold
flavour of the same footprint, in place, in order of leakage saved per ps
of slack spent (`scripts/vt_eco_procs.tcl`). The top's keeps the flavour
of its cells on output ports' paths with under 40 ps at SS, because flat
timing counts those ports' budgets from a tile register that arrives 33 ps
earlier at SS than the top register that its own session takes
(`doc/flat_timing.rst`). `make tile-vt` builds the
tile's into `build/tile-vt` (sign-off configuration
`signoff/ondol_tile_vt.toml`), `make tile-vt-views` writes that tile's
views, and `make vce-vt-eco` builds the top's into `build/vce-vt` on those
views (`signoff/ondol_vce_vt.toml`). Each hashes its start database instead
of naming it, so it never starts the flow before it. `make selftests` runs every own check on a broken input and fails
if one of them passes. Other targets: `make tile`, `make vce-place`,
`make vce-final` and the stage targets in `flow/*/README.rst`.

`make handoff` builds the views for chip integration from the final
databases of both levels into `build/handoff/ondol_tile` and
`build/handoff/ondol_vce` (`make handoff-tile` and `make handoff-vce` build
one level), and `make handoff-vt` builds the same views of the leakage
ECOs' final databases (the ECO'd tile with its own views, the ECO'd top
read with them) into `build/handoff-vt`. The views are built, not committed. The target never starts the
flow, because it hashes the final databases instead of naming them as
prerequisites, and it fails when an input is missing or older than what it
is made from. The tile's Liberty, abstract, netlist and SPEF are those of
`make tile-views`. The top's Liberty and abstract come from
`flow/vce/views.tcl`, one corner in each OpenROAD session, and `VCE_BUILD`
and `VCE_VIEWS` point it at another build of the top and the tile views
that the build used. The SDCs are written by OpenSTA's `write_sdc` from each
level's final layout and parasitics after its own constraints have been
read, and they source no file. Each port budget is given against the clock
pin of a register in the level's final netlist (`-reference_pin` on
`set_input_delay` and `set_output_delay`), so it counts from that
register's clock arrival at every corner, and the receiving tool must
support the option. A written SDC is read again in a session of its own and
must give the worst setup and hold slacks at SS and at FF, and the slack at
each endpoint of the port paths for both checks at both corners, within
0.1 ps of the original constraints.

| view | file (`LEVEL` is `ondol_tile` or `ondol_vce`) | made by |
|---|---|---|
| layout | `LEVEL.gds` | copy of the final stage's GDS |
| abstract | `LEVEL.lef` | `write_abstract_lef -bloat_occupied_layers` |
| timing | `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | `write_timing_model` on the functional SDC, with no driving cell on the clock ports |
| netlist | `LEVEL.v` | final stage, without taps and fill |
| parasitics | `LEVEL.spef` | final extraction, one file for all corners because the kit has one set of extraction rules |
| constraints | `LEVEL.func.sdc`, `LEVEL.shift.sdc` | `write_sdc` on the final layout with the constraints of `constraints/`, port budgets against a register's clock pin |

## Tools

The project needs these installed tools and uses them where they lie:
the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with
pytest (installed by `.ci/run`). The scan shift simulation needs Verilator 5
and the four-state simulation Icarus 13; both must come first on the PATH,
since older copies of each are installed too and fail on these benches.
