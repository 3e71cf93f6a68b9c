Top sign-off 09: the top of the mended RTL with its supply ties, SIGNOFF PASS
============================================================================

The full sign-off run on the final database of vce-ties-01 (the top of the
RTL at 04123d4 after its ECO, flavour swaps, two fix rounds, the port hold
stage and the ties stage), with the flow at b63df2e and nothing in
``signoff/pending``, beside the own scripts and the top leakage ECO:

    make -j 3 signoff-vce own-scripts-built signoff-vce-vt -o signoff-tile -o signoff-tile-vt SIGNOFF_FLAGS=--record

The tile and its leakage ECO were not run again: their databases and runs
are those of tile-signoff-02 and tile-vt-02, and the present RTL does not
change the tile. The make rewrote the ECO'd tile's views (one corner a
session) before it built the top's leakage ECO.

Verdict
-------

::

    SIGNOFF PASS ondol_vce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 50.9 minutes to the end of its DRC (3,052 s), at 12 jobs. With
``--record`` it wrote its 15 figures to ``runs/signoff.csv``.

=============== ========= =====================================================
check           verdict   figure
=============== ========= =====================================================
slack           pass      36 of 36 items. Setup +7.2 ps at SS and hold +12.0
                          ps at FF in functional mode; in shift mode setup
                          +1.57 ns at SS and hold +5.1 ps at FF
ir              pass      VDD 0.99% (6.9 mV) and VSS 0.88%, against 1.5%
drc             pass      0 violations on 583 of the die's 2,912 windows;
                          442,618 markers in the 17 rules that stock blocks
                          break too, which the check does not judge
clocks          pass      13 of 13 items; ``core_clk`` 730.8 ps mean at SS,
                          skew 207.3 ps over the top's registers, port
                          registers within 135.3 ps in shift mode
power           pass      383.21 mW in the workload, 371.71 mW of it in the
                          macros (tiles and SRAMs), leakage 0.787 mW
bench           pass      15 of 15, 102 cycles a tone, 327 cycles of latency
coverage,       pass      lines and branches 100%; mutants 90% and control
mutants                   mutants 85%, as in vce-function-01
every other     pass      lock, size, design, equiv, structure, placement,
                          rtl, gatesim, parasitics, electrical, corners,
                          constrained, exceptions, sdc, grid, crossings, lvs,
                          macros, routing, levels, goals
=============== ========= =====================================================

The die is 554.688 x 514.620 um (285,454 um2), with 21,762 placed cells
(2,978 um2) and 15,485 cells at synthesis.

The drop maps of this run, drawn from ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` by ``scripts/drop_map.py`` in bins of 1 um, are
``vce_drop_VDD_signoff09.png`` and ``vce_drop_VSS_signoff09.png``. The VDD
map's worst points are an SRAM of the corner turn's column and the west
strip's rails at y 11.07 um (0.96%).

Own scripts
-----------

``make -k own-scripts`` ran beside the DRC, after the gate opened 29
minutes into the run.

================= ========================================================
script            result
================= ========================================================
flat timing       all four sessions pass: setup +7.2 ps at SS in
                  functional mode, +1,367.5 ps in shift mode; hold +3.5 ps
                  at FF in functional mode and +2.8 ps in shift mode
scan shift, tile  PASS
scan shift, top   PASS: seven chains, 97,927 scan flops, 0 mismatches in
                  95,416 shift cycles
four-state        tile 8 of 8, routed tile 8 of 8, top 23 of 23
clock reports     PASS in both modes at SS, TT and FF
================= ========================================================

The top leakage ECO's run beside it is in vce-vt-04.
