Four-state reset simulation
===========================

Every flop of Ondol-VCE powers up with an arbitrary value, and only the resets
bring the handshake state back to something the neighbours can trust. The
four-state simulation checks this in Icarus, where an unreset flop stays X
and an X spreads through everything it feeds. We start each level with every
flop unknown, feed it unknown data, apply the resets for the specification's
minimum length at several phases of the clock, and then idle. Once a reset
has taken effect, no valid, ready or first output may be X or Z, and while it
lasts they must be low. This is the simulation that item R5 of the design
review asks for, and it covers the three parts of its fix: ready outputs
gated by the synchronised reset, clock-gate enables forced on in reset, and a
reset on every valid and first flag.

What is simulated
-----------------

Both levels are simulated from their RTL with the project's SRAM models. The
clock gate wrapper instantiates the kit's ICG cell, so its Verilog model from
the ASAP7 platform is compiled in as well. Its latch turns an unknown enable
into an unknown gated clock, which is the power-up case of R5.

The routed tile netlist is simulated too, with the kit's cell models. The kit
ships RVT models only, so the LVT and SLVT cells of the netlist are simulated
with the RVT models under their own names. They are the same logic
functions. The models are zero-delay apart from the flop outputs, which are
given 10 ps so that the clock tree's buffers cannot race the data. All flops
of the netlist are kit scan flops, whose table models start at X like the RTL.

Icarus 13 can't elaborate the counter loop of ``ondol_status``, which indexes
a part-select of a packed array on the left of a nonblocking assignment. The
targets therefore simulate a copy of ``rtl/`` in which that one loop is
unrolled, which changes nothing else. It can't elaborate either a variable index into
both dimensions of a packed two-dimensional array on the right of an
assignment, as the error gather's ``fresh`` flag reads ``mask`` and
``line_full``. In the copy, that one line reads flattened copies of the two
arrays at the joined index (bank, line). A bit-select with an unknown index
reads X in either form, so this changes nothing in four states either. Once
the loop and the line are written in forms that Icarus accepts, the copy is
identical to the RTL.

Stimulus
--------

Every data input is X for the whole run (chain words, side lane, tone numbers,
error reports, AXI addresses, write data and strobes, and ``scan_in``). Every
valid input and both first flags are held low, ``s_axi_bready`` and
``s_axi_rready`` are high, and ``test_mode`` and ``scan_enable`` are low. One
tile run drives ``chain_in_first`` to X instead, because the flag has a
meaning only on a valid word.

A reset starts at a fixed phase after a rising clock edge and lasts a whole
number of periods, so it also ends at that phase. The tile has no minimum of
its own, because its ``rst_n`` comes from the core reset. We hold it for 4
``clk`` cycles, and one run holds it for a single cycle. At the top,
``rst_n`` is held for the minimum of 5 ``clk`` cycles and ``axi_rst_n``
for 4 ``axi_clk`` cycles (8 ``clk`` cycles). Phases at the top are measured
from a rising edge of ``axi_clk``, so that 943 ps and 945 ps fall just before
and just after the ``clk`` edge that has no ``axi_clk`` edge.

The clock period is rounded to 944 ps so that a reset held for whole periods
keeps its phase. In a zero-delay simulation this makes no difference.

===== ======================== ==================================================
level case                     resets
===== ======================== ==================================================
tile  ``phase``                ``rst_n`` low 1 ps, 236, 472, 708 and 943 ps after
                               an edge, for 4 cycles
tile  ``from_zero``            ``rst_n`` low from time zero for 4 cycles
tile  ``first_unknown``        as ``phase`` at 236 ps, with ``chain_in_first`` X
                               while ``chain_in_valid`` is low
tile  ``reset_cycles=1``       as ``phase`` at 236 ps, for a single cycle
top   ``together``             both low at 1 ps, 236, 472, 943, 945, 1,416 and
                               1,887 ps, released together after 8 ``clk``
                               cycles
top   ``together_minimum``     both low at 1 ps, 472, 943, 1,416 and 1,887 ps,
                               each released after its own minimum, so the core
                               leaves reset 3 cycles before the AXI domain
top   ``from_zero``            both low from time zero for 8 ``clk`` cycles
top   ``core_alone``           a power-up reset of both, a write of 1 to CONTROL,
                               then ``rst_n`` alone at 1 ps, 472, 943, 945 and
                               1,887 ps
top   ``axi_alone``            as ``core_alone``, with ``axi_rst_n`` alone
===== ======================== ==================================================

In the two cases with one reset alone, the enable is set first so that
``error_in_ready`` and ``s_axi_awready`` are high when the reset arrives. The
run fails if they are not, because the ready check would then have nothing to
catch.

Checks
------

The bench models the reset path from the specification. The tile registers
``rst_n`` once, so its logic is in reset at an edge when the pin was low at the
edge before. At the top each reset passes two synchroniser flops, so a domain
is in reset at an edge when its pin was low two edges before. The AXI
response valids are also gated by the ``axi_rst_n`` pin itself, so they are
checked at every ``axi_clk`` edge at which the pin is low as well. Each output
is sampled at the rising edge of its own clock.

======= ====================== ===================================================
level   outputs                rule
======= ====================== ===================================================
tile    ``chain_out_valid``,   low at every edge in reset after the first, and
        ``chain_out_first``    known from that edge to the end of the run
top     ``factor_in_ready``,   low at every edge in reset, including the first,
        ``error_in_ready``     and known from the edge after the first
top     ``factor_out_valid``,  low at every edge in reset after the first, and
        ``factor_out_first``   known from that edge to the end of the run
top     ``s_axi_awready``,     low at every ``axi_clk`` edge in reset, including
        ``s_axi_wready``,      the first, and known from the edge after the first
        ``s_axi_arready``
top     ``s_axi_bvalid``,      low and known at every ``axi_clk`` edge at which
        ``s_axi_rvalid``       ``axi_rst_n`` is low, including the first, low at
                               every edge in reset after the first, and known
                               from that edge to the end of the run
======= ====================== ===================================================

A ready is held to the first edge in reset because the specification has a
port stop accepting at the edge at which its logic enters reset. The block
has no interrupt output. The data outputs, the per-tone fields, the AXI
responses and ``scan_out`` are not checked. Each run prints which of them are
still unknown at its end (the data, as expected, until the first tone).

The tile idles for 60 cycles after its reset, three times its latency. The
top idles for 400 cycles, longer than the block latency of 327 cycles, so a
valid bit left anywhere in the chain would reach ``factor_out_valid`` within
the run. A run also fails if a reset never took effect, or if the checked
outputs were never unknown before the first reset, because then the run did
not start from X.

Running it
----------

=========================== ======================================================
target                      what it runs
=========================== ======================================================
``four-state-tile``         the tile RTL, 8 runs
``four-state-tile-gates``   the routed tile netlist with the kit's cell models,
                            the same 8 runs
``four-state-vce``          the top RTL, 23 runs
``four-state-selftest``     two mutants of the RTL, each of which must fail
``four-state``              all four
=========================== ======================================================

Results go to ``build/four-state``, one folder a target, with a log for each
run, ``runs.txt`` with the verdicts, and ``state.txt`` with the simulator, the
commit, the files changed since it and the hash of every compiled file. A
missing tool, a compile error, a run without a verdict and a run of more than
ten minutes fail the target.

The netlist is not a prerequisite of ``four-state-tile-gates``, because that
would start the tile flow. Instead the target fails when the netlist was built
from other tile RTL than the current one, as recorded in the flow's synthesis
stamp.

The self-test takes one part of the R5 fix out of a copy of the RTL and runs
the bench on it. The ``delay_valid`` mutant drops the reset of the tile delay
line's valid flags, and every run must fail with ``chain_out_valid`` unknown
after reset. The ``axi_ready`` mutant drives ``s_axi_awready`` from its flop
alone. Its ``together`` run must fail with the ready unknown in the power-up
reset, and its ``axi_alone`` run with the ready still high at the edge at
which the AXI logic enters the later reset. A mutant whose text is no longer
found in the RTL fails the self-test as well.

Results
-------

The runs below used Icarus 13.0. The tile RTL is that of commit f73dcbb. The
top RTL of the ``four-state-vce`` row is commit 04123d4, the present RTL,
simulated from the copy with the gather's line rewritten as above (scripts
at b63df2e), and that of the ``four-state-selftest`` row is 48070d2 with the
response valids gated by ``axi_rst_n``. ``state.txt`` holds the hashes. The
netlist is the routed tile's final netlist (SHA-256 beginning f0be4f02),
whose synthesis stamp matches the current tile RTL.

========================= ==== ========================================== ======
target                    runs result                                     time
========================= ==== ========================================== ======
``four-state-tile``       8    all pass                                   1 s
``four-state-tile-gates`` 8    all pass                                   2 min
``four-state-vce``        23   all pass                                   18 s
``four-state-selftest``   4    every mutant run fails for the expected    3 s
                               reason
========================= ==== ========================================== ======

At the tile the flags are unknown for the 5 edges before the reset takes
effect (2 in ``from_zero``), are held low for 3 edges in reset, and stay known
for the 59 to 62 edges checked. RTL and gates give the same counts. The
single-cycle reset is enough, because the gated delay line is cleared at the
first edge of the tile's reset. The X on ``chain_in_first`` does not reach the
outputs. The tile's index, enable and tone outputs are known after reset,
while its data and side lane stay unknown until a tone passes.

At the top the checked outputs are unknown for 12 or 13 ``clk`` edges and 7
``axi_clk`` edges before the first reset takes effect (3 and 2 in
``from_zero``), and known at every one of the 405 to 484 ``clk`` edges and
201 to 240 ``axi_clk`` edges checked in each run. ``s_axi_bvalid`` and
``s_axi_rvalid`` are low and known at each of the 4 ``axi_clk`` edges with
``axi_rst_n`` low (8 in ``axi_alone``), including those of ``from_zero``,
where their flops are still unknown. ``factor_out_tone``,
``factor_out_data`` and the read response stay unknown, as they carry no
value before the first tone or read.

The self-test log shows the failures it looks for::

    FAIL       case=phase,phase_ns=0.236
               ERROR cycle 10: valid/first x/0 after reset
    FAIL       case=together,phase_ns=0.236
               ERROR clk cycle 15: s_axi_awready/wready/arready x/0/0 in reset
    FAIL       case=axi_alone,phase_ns=0.472
               ERROR clk cycle 93: s_axi_awready/wready/arready 1/0/0 in reset

Open points
-----------

On the RTL of 48070d2, in three ``together_minimum`` runs (1 ps, 472 ps and
943 ps), the base assertion at the end of ``ondol_error_gather`` fired once,
one cycle after the core leaves reset, while the AXI registers are still in
theirs. On the present RTL no run prints it. The gather
has loaded the tone range from those registers while they were X, and the
flush reloads it two cycles later. The assertion compares fill and next bases
that depend on the unknown range, and Icarus treats an unknown condition as a
failure. In silicon both sides are loaded from the same register values at
the same edge, so the comparison holds, and no output is affected. The targets
count such messages in ``runs.txt`` but don't fail on them. Guarding the
assertion with a check that its operands are known would remove it.

Not covered: ``test_mode`` high, traffic other than the one register write,
resets during traffic (the top testbench covers those), the top's netlist,
and any timing. The gate-level runs are zero-delay, so they show the reset
logic of the routed tile, not its timing.
