Own checks
==========

Several targets of the specification are ours alone and are not measured by
the sign-off: the tile's utilization, the array's channels and margins, the Vt
mix, the sides and layers of the pins, the orientation of the macros, the scan
chains and the routing layers. Six scripts hold the databases to them, and each
of them has been run on a deliberately broken copy of its input and seen to
fail with the finding that the fault should cause.

Scripts
-------

.. list-table::
   :header-rows: 1
   :widths: 24 8 30 38

   * - script
     - level
     - reads
     - holds
   * - ``scripts/check_floorplan.tcl``
     - tile
     - the tile's settings (``TILE_SETTINGS``), ``floorplan.odb``
       (``TILE_FLOORPLAN``) and ``dpl.odb`` or ``6_final.odb`` (``TILE_DB``)
     - utilization 58% in the settings and within one point in the
       floorplan, at most 66.7% placed, aspect 0.9 to 1.1, taps, chain pins on
       the south and north edges on M5 at the same x, other signal pins on the
       west edge on M4, ``clk`` at the middle of the west edge, supply pins on
       M6, nothing above M6, four balanced scan chains through every flop
   * - ``scripts/check_top_floorplan.tcl``
     - top
     - a placed database (``VCE_ODB``)
     - die aspect at most 1.2, tiles in chain order with R0 and MX by column,
       rows and columns aligned, channels 10 to 12 um, margins above and below
       the array at most 12 um, the SRAM column (count, west edge, MY, 336 um),
       every macro in the core, the east strip, every port on its edge, west
       pins on M6, ``clk`` at the middle of the west edge
   * - ``flow/vce/scan_check.tcl``
     - top
     - a placed database (``SCAN_ODB``) with the tile's views
     - seven chains traced port to port, chains 0 to 3 through the sixteen
       tiles, chains 4 to 6 through flops of one clock domain each, no
       inversion, every flop but the synchronisers on exactly one chain
   * - ``scripts/vt_mix.py``
     - both
     - a netlist or a database
     - at most 35% SLVT and at least 30% RVT of the counted cells (taps, fill
       and macros aside)
   * - ``scripts/check_gds.py``
     - tile
     - the streamed GDS and its DEF
     - one top cell, one instance a component, no empty cell, every via of the
       DEF's routing in the GDS, vias on each of V1 to V5
   * - ``scripts/clock_report.tcl``
     - both
     - a final database, its SPEF and the SDC of one mode, one corner a session
     - clock tree slew within the Liberty, design and clock-path limits, and
       the optional limits on spread, insertion delay, port register offset
       and register clock slew

In the flows, ``check_floorplan.tcl`` and ``vt_mix.py`` run on the placed and
on the final tile, ``check_gds.py`` on the tile's GDS, and
``check_top_floorplan.tcl`` and ``scan_check.tcl`` on the placed top.
``vt_mix.py`` runs on the top only through ``make vce-vt``, and
``clock_report.tcl`` only through its own targets (below).

Broken inputs
-------------

``make own-checks-selftest`` makes every broken input below afresh from the
current databases under ``build/clock-report/selftest`` and runs the check on
it. A step passes only when the check exits non-zero and its log holds the
expected finding, so a check that passes a broken input, crashes or misses a
file fails the self-test. The whole run takes about six minutes on two threads.
The unmodified databases pass the same scripts.

The table gives the finding as it was seen. Logs are under
``build/clock-report/selftest``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 28 12

   * - target
     - script
     - broken input
     - finding
     - log
   * - tile utilization 58%
     - ``check_floorplan.tcl``
     - ``floorplan.odb`` with the core inset by 1.674 um on every side
     - ``FAIL  scan netlist at 61.8% of the core, 58% within 1 points``
     - ``check_floorplan_core.log``
   * - tile utilization 58%
     - ``check_floorplan.tcl``
     - the tile's settings with utilization 0.60, given as ``TILE_SETTINGS``
     - ``FAIL  utilization setting 0.60 is 0.58``
     - ``check_floorplan_settings.log``
   * - tile pin sides and layers
     - ``check_floorplan.tcl``
     - ``dpl.odb`` with ``chain_in_data[0]`` moved to the north edge at the same x and layer
     - ``FAIL  194 chain inputs on the south edge on M5 {chain_in_data[0]}``
     - ``check_floorplan_pin.log``
   * - tile routing layers
     - ``check_floorplan.tcl``
     - ``dpl.odb`` with a 10 x 1 um VDD strap on M7
     - ``FAIL  no wire or strap above M6 (1)``
     - ``check_floorplan_layer.log``
   * - tile scan chains
     - ``check_floorplan.tcl``
     - ``dpl.odb`` with the SI pin of the first scan flop in database order left open
     - ``FAIL  every scan flop on a chain (485 left out)``
     - ``check_floorplan_chain.log``
   * - channel widths at most 12 um
     - ``check_top_floorplan.tcl``
     - the top's ``dpl.odb`` with tiles 4 to 7 (column 1) moved 3 um east
     - ``FAIL  channels between columns 7.032 to 13.032 um (10 to 12)``
     - ``check_top_channel.log``
   * - macro orientation
     - ``check_top_floorplan.tcl``
     - the top's ``dpl.odb`` with tile 5 turned from MX to R0
     - ``FAIL  tile 5 oriented R0 (MX)``
     - ``check_top_orientation.log``
   * - top pin sides and layers
     - ``check_top_floorplan.tcl``
     - the top's ``dpl.odb`` with ``factor_in_data[0]`` moved to the south edge on M5
     - ``FAIL  every port on its edge factor_in_data[0] (south)``
     - ``check_top_pin.log``
   * - top scan chains
     - ``scan_check.tcl``
     - the top's ``dpl.odb`` with the SI pin of the first scan flop in database order (on chain 6) left open
     - ``FAIL  124 flops on no chain``
     - ``scan_check_chain.log``
   * - Vt mix, SLVT at most 35%
     - ``vt_mix.py``
     - the tile's ``dpl.odb`` with every LVT cell and every RVT buffer and inverter in SLVT
     - ``FAIL vt_mix: SLVT 50.7% is above 35%``
     - ``vt_mix_tile.log``
   * - Vt mix, RVT at least 30%
     - ``vt_mix.py``
     - the top's ``dpl.odb`` with every RVT cell but the flops, latches and clock gates in LVT
     - ``FAIL vt_mix: RVT 21.7% is below 30%``
     - ``vt_mix_top.log``
   * - GDS against its DEF
     - ``check_gds.py``
     - the tile's GDS against a DEF written from ``6_final.odb`` with one filler removed
     - ``FAIL check_gds: 234641 instances against 234640 components``
     - ``check_gds_instances.log``
   * - GDS vias
     - ``check_gds.py``
     - that DEF streamed from our own folder with the tile's KLayout technology file, whose LEF paths count from ``build/tile``
     - ``FAIL check_gds: vias missing from the GDS: VIA12, VIA23, VIA34, VIA45, VIA56``
     - ``check_gds_vias.log``
   * - clock tree slew
     - ``clock_report.tcl``
     - the tile's functional SDC with ``set_max_transition 15 -clock_path`` on every clock, at TT
     - ``FAIL  core_clk: slew 35.4 ps at clk, limit 15.0 ps (SDC clock path)``
     - ``clock_report_clock_path.log``
   * - clock tree slew
     - ``clock_report.tcl``
     - the same SDC with ``set_max_transition 20`` on the design
     - ``FAIL  core_clk: slew 35.4 ps at clk, limit 20.0 ps (timer)``
     - ``clock_report_design.log``
   * - clock spread, insertion, port offset and register slew
     - ``clock_report.tcl``
     - limits of 5, 100, 1 and 10 ps in ``CLOCK_SKEW_PS``, ``CLOCK_INSERTION_PS``, ``CLOCK_PORT_OFFSET_PS`` and ``CLOCK_SLEW_PS``
     - ``FAIL  core_clk: spread at the registers 18.3 ps, limit 5.0 ps``
     - ``clock_report_limits.log``
   * - clock report inputs
     - ``clock_report.tcl``
     - a SPEF that does not exist
     - ``Error: clock_report.tcl, 47 clock_report: can't read /var/cache/ondol-build/clock-report/selftest/missing.spef``
     - ``clock_report_missing.log``

Each broken input exercises one or two rules of its script. These rules have
not been seen to fail on a broken input: in ``check_floorplan.tcl`` the aspect
ratio, the taps, pins above M6, the north edge, the same x on both edges, the
straps over chain pins, the west pins, the ``clk`` position, the supply pin
layer, the scan enable tree and the chain balance (the last one fails together
with the open SI pin); in ``check_top_floorplan.tcl`` the die aspect, the
margins above and below the array, the SRAM rules, macros outside the core, the
east strip and the ``clk`` position; in ``scan_check.tcl`` a chain that crosses
clock domains; in ``check_gds.py`` a second top cell and an empty cell.

Targets without a check
-----------------------

The top's routing layers have no check of our own. The specification routes
the top's signals up to M7 with power on M8 and M9, and lets top-level wires
cross a tile only on M7. The top has not been routed yet, and
``check_top_floorplan.tcl`` reads only placement, orientation and pins.

Only the west edge's pin layer (M6) is held at the top, because that is the
only pin layer that the specification names for the top. The east and south
layers follow the top's settings unchecked.

The tile's final utilization of 58% is held at the floorplan (58% within one
point). The placed and final databases are held only to at most 66.7%, so cell
growth in repair shows up only past that bound.

``check_gds.py`` requires vias on V1 to V5 but does not look for a via above
V5. Layers above M6 in the tile are caught on the database by
``check_floorplan.tcl`` instead.

Clock tree report
-----------------

``scripts/clock_report.tcl`` times a level's final database as the sign-off
does, with the SPEF read and clocks propagated, and reports every clock in one
mode at one corner. ``make clock-report-tile`` runs the six sessions of the
tile (``func`` and ``shift`` at SS, TT and FF) into ``build/clock-report/tile``,
and ``make clock-report-vce`` does the same for the top. Each session writes a
report (``MODE_CORNER.txt``), every clock tree pin with its slew and arrival
(``.pins``) and its figures (``.figures``). ``summary.txt`` collects the
figures of all sessions.

Insertion delay is the mean of the early and late arrival at each register's
clock pin, as the port budgets count it. The spread is the highest arrival
less the lowest. Port registers are found as the sign-off finds them: captured
from an input other than a clock, or launching a path to an output with a
delay. ``report_clock_skew`` is printed too, but its figure counts the clock
gate near the root as a target and is far larger than the spread (196.8 ps
against 18.3 ps on the tile at TT).

OpenSTA holds the pins of a propagated clock to the data-path slew limit only,
so a limit set with ``set_max_transition -clock_path`` is recorded while the
SDC is read and applied by the script itself. Every tree pin over its limit is
listed and fails the session.

========================= ===============================================================
variable                  meaning
========================= ===============================================================
``CLOCK_LEVEL``           ``tile`` or ``vce``
``CLOCK_MODE``            ``func`` or ``shift``
``CLOCK_CORNER``          ``SS``, ``TT`` or ``FF``
``CLOCK_ODB``             database, by default the level's ``6_final.odb``
``CLOCK_SPEF``            parasitics, by default the level's ``6_final.spef``
``CLOCK_SDC``             constraints, by default the level's SDC of the mode
``CLOCK_REPORT_DIR``      folder for the ``.pins`` and ``.figures`` files
``CLOCK_SKEW_PS``         largest spread at the registers
``CLOCK_INSERTION_PS``    largest insertion delay at any register
``CLOCK_PORT_OFFSET_PS``  largest distance of a port register from the mean
``CLOCK_SLEW_PS``         largest slew at a register clock pin
``TILE_INSERTION_PS``     the tile's insertion delay, for the top only
========================= ===============================================================

The limits are optional, and a session checks only those that are set. The
tile's session also measures its insertion delay from an ideal ``clk`` pin,
with the SDC's driving cell removed, because that is what the tile's views
hold. At the top, each tile's ``clk`` pin is reported with its arrival, and the
mean of those arrivals plus the tile's insertion delay is compared with the
top registers that feed tile 0 or take tile 15's outputs. The tile's insertion
delay comes from ``TILE_INSERTION_PS`` or else from the tile's own session of
the same mode and corner.

On the routed tile the report gives these figures, in ps. Both modes use the
same tree and give the same figures, and no pin of the tree is over its slew
limit.

====== ===== ===== ===== ====== =========== ============= ==============
corner mean  min   max   spread port offset register slew from ideal pin
====== ===== ===== ===== ====== =========== ============= ==============
SS     312.0 300.8 325.7 25.0   11.2        26.3          280.9
TT     219.3 211.8 230.1 18.3   7.0         18.3          202.2
FF     166.7 160.4 176.2 15.9   5.7         14.3          156.4
====== ===== ===== ===== ====== =========== ============= ==============

The top's path through the script has only been run on the placed top with
parasitics estimated from placement, where it found the tiles and the
registers at both ends of the chain but no clock tree. It has not been run on
a routed top.
