Ondol-VCE specification
=======================

Ondol-VCE refreshes the QR factors of the 16-line G.fast vectoring precoder, one
tone at a time. For every tone it reads the upper triangular factor R and the
unitary factor Q from the coefficient store, scales R by the forgetting factor
1 - 2^-k, and folds in that tone's error vector with sixteen complex Givens
rotations, one per line. The refreshed R and Q go back to the store.

The block is one hard macro on ASAP7 with two levels:

========== ============== ====== =======================================
level      RTL top        copies contents
========== ============== ====== =======================================
tile       ``ondol_tile`` 16     one Givens rotation stage, hardened once
top        ``ondol_vce``  1      register block, error gather, factor
                                 prefetch, scheduler, scaler, chain feed,
                                 output stage and the tile array
========== ============== ====== =======================================

The core clock runs at 1,059.84 MHz (943.5 ps), which is 20,480 times the
51.75 kHz tone spacing. One tone takes a slot of 102 cycles, so the block keeps
up with the store's 128-bit link.

Number formats
--------------

Every value is a 16-bit two's complement integer. A complex value is a 32-bit
slot with the imaginary part in bits [31:16] and the real part in bits [15:0].

=========================== ======= ==================
quantity                    format  LSB
=========================== ======= ==================
R, including its diagonal   Q3.13   2^-13
Q                           Q1.15   2^-15
error samples               Q1.15   2^-15
rotation coefficients c, s  Q1.15   2^-15
=========================== ======= ==================

Two operations are used wherever a result is narrowed.

``rnd(P, n)``
  P / 2^n rounded to the nearest integer, with ties away from zero. In
  integer terms this is ``(P + 2^(n-1) - (P < 0)) >>> n`` with an
  arithmetic shift.

``sat(v)``
  v clamped to the range -32768 to 32767.

Each narrowing step below names its own rounding. Internal steps of the
reciprocal square root that are written with ``>>`` truncate toward minus
infinity, and every other step is exact.

Stream format
-------------

The factor input, the tile chain and the factor output use one format of 98
words of 128 bits. A word holds four slots: slot number s lies in word s / 4 at
bits [32(s mod 4) + 31 : 32(s mod 4)].

========= ======= ====================================================
section   words   contents
========= ======= ====================================================
R         0 - 33  the 136 slots of the upper triangle, column by column
Q         34 - 97 the 256 elements of Q, column by column
========= ======= ====================================================

R is stored column-major. Column j holds rows 0 to j, with the diagonal last, so
element R(i, j) with i <= j is slot j(j+1)/2 + i. The diagonal is real, and its
imaginary half is sent as zero. Q is stored column-major too: element Q(i, j)
is in word 34 + 4j + i/4, slot i mod 4.

Column-major order matters, because tile k can rotate row k only once column k
has passed it, and the order spreads each tile's work along the tone. The table
below gives the word of each column's first element and of its diagonal.

====== ========== ============= ===========
column first word diagonal word side lane
====== ========== ============= ===========
0      0          0             0
1      0          0             1
2      0          1             2
3      1          2             3
4      2          3             4
5      3          5             5
6      5          6             6
7      7          8             7
8      9          11            9
9      11         13            11
10     13         16            13
11     16         19            16
12     19         22            19
13     22         26            22
14     26         29            26
15     30         33            30
====== ========== ============= ===========

Side lane
^^^^^^^^^

Beside each word the chain carries a 32-bit side lane. During the R section it
carries the error vector: element e_j travels with word p_j, the last column of
the table above. That is the word of column j's first element, moved later
where several columns start in one word. During the Q section it carries the
companion row: element q_j travels with word 34 + 4j, the first word of Q's
column j. At every other word the side lane is zero.

The chain feed puts the tone's error vector on the side lane and zeros in all
companion positions. Each tile replaces the side-lane elements that it rotates
with their rotated values in the same positions, and the output stage drops the
side lane after tile 15.

Arithmetic
----------

Tile k forms the rotation that zeroes error element e_k against the diagonal
r = R(k, k), and applies it to row k of R and Q and to the side lane. In what
follows capital letters are the integers of the stream (R for the real part of
the diagonal slot, E for e_k).

Diagonal
^^^^^^^^

The energy is formed exactly at a scale of 2^-30::

    M = 16 R^2 + E.re^2 + E.im^2          (unsigned, below 2^35)

If M is zero, or line k is disabled, the tile passes everything unchanged (the
identity case below). Otherwise M is normalised by an even shift. With n the
number of leading zeros of M as a 36-bit number, sh = n rounded down to an even
number, and X = M << sh, so X[35:34] is not 00 and x = X / 2^36 lies in
[0.25, 1). The reciprocal square root of x is seeded from a table indexed by
the top eight bits of X and refined by one Newton step::

    idx = X[35:28]                                   (64 to 255)
    Y0  = round(2^15 / sqrt((idx + 0.5) / 256))      (table, 16 bits)
    T3  = (Y0^3 + 2^29) >> 30                        (table, 18 bits)
    XT  = X[35:18]                                   (18 bits)
    Y1  = 6 Y0 - ((XT T3 + 2^16) >> 17)              (18 bits)

Y1 approximates 2^17 / sqrt(x) with a relative error below 2^-15 and is always
below 2^18. Both tables are constants of the design: the reference model
computes them with the formulas above, and the RTL holds the same values. The
coefficients and the new diagonal then are::

    C    = sat(rnd(R * Y1,       18 - sh/2))
    S.re = sat(rnd(E.re * Y1,    20 - sh/2))
    S.im = sat(rnd(-E.im * Y1,   20 - sh/2))
    G    = sat(rnd(XT * Y1,      19 + sh/2))

C is c = r / sqrt(m) in Q1.15, saturated to 0x7FFF when it reaches one. S is
s = conj(e_k) / sqrt(m), and G is the new diagonal sqrt(m) in Q3.13.

Rotation
^^^^^^^^

Each pair (a, b) has a from row k and b from the side lane, and becomes::

    a' = c a + s b
    b' = -conj(s) a + c b

For a pair of the R section, a is R(k, j) for j > k (Q3.13) and b is e_j
(Q1.15). The products with a are moved two bits up so that both sums are formed
exactly at 2^-30 and rounded once::

    A'.re = sat(rnd(4 C A.re + S.re B.re - S.im B.im, 17))
    A'.im = sat(rnd(4 C A.im + S.re B.im + S.im B.re, 17))
    B'.re = sat(rnd(-4 (S.re A.re + S.im A.im) + C B.re, 15))
    B'.im = sat(rnd(-4 (S.re A.im - S.im A.re) + C B.im, 15))

For a pair of the Q section, a is Q(k, j) and b is q_j, both Q1.15, for every
j from 0 to 15. The same sums are formed without the factor 4 and rounded by 15
bits on both outputs.

The diagonal pair itself is not sent through the rotator. R(k, k) becomes G
with a zero imaginary half, and e_k becomes exactly zero, because that is what
the rotation is for.

Identity
^^^^^^^^

When line k is disabled in the tone's line enables, or M is zero, tile k
changes nothing: row k of R and Q, the diagonal and every side-lane element
leave as they came. Without this flag a disabled line would be rotated by
c = 0x7FFF, which is not one, and every element above half scale would lose an
LSB at each update. With r = e_k = 0 the coefficients would be zero and row k
would be wiped.

Forgetting scale
^^^^^^^^^^^^^^^^

Before the chain, every 16-bit half of every slot in words 0 to 33 is scaled
by 1 - 2^-k::

    V' = rnd(V (2^k - 1), k)       (k from 4 to 10)

The result is never larger in magnitude than V, so it needs no saturation. The
diagonal's zero imaginary half stays zero. The Q section is not scaled.

Rotation tile
-------------

A tile registers its chain inputs at its south edge and its outputs at its north
edge. Every word leaves exactly L = 20 cycles after it enters, so the chain is
a fixed pipeline of 16 x 20 cycles and needs no flow control. When no tone is
in flight the delay line's clock is gated off, so the valid bit of an idle word
still passes in 20 cycles but its data is not carried, and the output holds
the last word that was.

Chain
^^^^^

The chain carries, with each word:

=================== ===== ==================================================
field               bits  meaning
=================== ===== ==================================================
``valid``           1     the word and side lane carry data
``first``           1     word 0 of a tone
``data``            128   the stream word
``side``            32    the side lane
``index``           4     tile index, with the first word
``enables``         16    the tone's line enables, with the first word
``tone``            12    the tone number, with the first word
=================== ===== ==================================================

The chain feed sends index zero, and each tile sends its own index plus one
(modulo 16, so tile 15 sends zero), so the sixteen tiles share one netlist
without straps. Bit l of ``enables`` enables line l, and tile k reads bit k. A tile holds the three
per-tone fields in a register when the first word enters and sends them out
again with that word. They are not carried through the delay line.

A tone is 98 valid words in 98 consecutive cycles, and the valid bit is low
between tones. The first flag and the per-tone fields have a meaning only on a
valid word. Tones follow each other at least 102 cycles apart, start to
start, with at least four idle cycles between one tone's word 97 and the next
tone's word 0. The top level guarantees both rules (see Factor input), so a
tile needs no flow control and counts the words of a tone from its first word.

Units
^^^^^

``diagonal unit``
  Takes R(k, k) and e_k when the later of the two arrives, and returns C, S
  and G nine cycles later (D = 9). Its multiplications are split into two or
  three narrower products that are summed in the next stage, so no stage holds
  a full 16 x 16 multiplier. Each operand is squared in the cycle it arrives.

``rotator``
  Takes one pair every two cycles (C = 2) and returns a' and b' four cycles
  after it starts (P = 4). The first cycle of a pair forms a', the second b',
  each with six half-width products.

``slot selector``
  Counts the valid words of the tone, finds row k's slots and its side-lane
  partners from the word count and the tile index, and queues the operands for
  the rotator in pair order: R(k, k+1) to R(k, 15), then Q(k, 0) to Q(k, 15).

``delay line``
  Carries every word for the rest of the 20 cycles, with a mask of the slots
  that the tile replaces. Its clock is gated off when no tone is in flight.

``output merge``
  Replaces the masked slots and side-lane elements with the rotator's results
  as the word enters the output register. The results leave the rotator in the
  same order as the slots leave the delay line.

Latency of each tile
^^^^^^^^^^^^^^^^^^^^

Take word w at the tile's chain input in cycle w. It is in the input register
in cycle w + 1, and is merged in cycle w + 19 into the output register, which
drives it in cycle w + 20. The diagonal unit starts in the cycle after the later
of R(k, k) and e_k arrives. A rotator pair starts when its operands are queued
(two cycles after the later partner arrives), C cycles after the previous pair,
and not before the coefficients are ready. Its result must be ready by the cycle
in which the earlier partner is merged, so each pair needs

    L >= start + P - (arrival of the earlier partner) + 1.

The table gives, for every tile with C = 2, D = 9 and P = 4, the cycle in which
the diagonal unit starts, the cycle in which the coefficients are ready, and
the latency that its worst R pair and its worst Q pair need. The figures come
from the schedule above and hold when every word of the tone is valid.

==== ========= ============ ============ ============
tile diag from coefficients worst R pair worst Q pair
==== ========= ============ ============ ============
0    1         10           20           11
1    2         11           19           10
2    3         12           18           9
3    4         13           17           8
4    5         14           16           8
5    6         15           15           8
6    7         16           14           8
7    9         18           14           8
8    12        21           15           9
9    14        23           15           9
10   17        26           15           9
11   20        29           15           9
12   23        32           15           10
13   27        36           15           11
14   30        39           14           12
15   34        43           none         14
==== ========= ============ ============ ============

Tile 0 sets L. Its pairs 5 to 10 each need exactly 20 cycles, because they
arrive one every two words while the rotator has been busy since cycle 10, so
L = D + P + 7 = 20. A rotator of three cycles a pair would need
L = D + P + 11, so it would fit only with D + P <= 9, which the multipliers at
943.5 ps do not allow. C is therefore 2.

A gap inside a tone would separate rotation partners by more than the slack
in the table, and a result would not be ready when its word leaves. This is
why the chain never carries a gap inside a tone.

Top level
---------

The top level turns the store's factor stream and the lines' error reports into
a chain of tones, and hands the chain's output back to the store.

.. code-block:: text

   factor_in -> skid buffer -> prefetch SRAMs -> forgetting scaler -> chain feed
                                                                         |
   error_in -> skid buffer -> error gather -> corner-turn buffer ---> side lane
                                                                         v
                                  tile 0 -> tile 1 -> ... -> tile 15 -> output stage -> factor_out

============================ =================================================
unit                         function
============================ =================================================
AXI register block           AXI4-Lite slave on ``axi_clk``: forgetting shift,
                             tone range, global and line enables, status and
                             counters (see the interface document)
error gather                 checks each report's tag, writes it into the bank
                             of its batch and keeps a completion bitmap a bank
corner-turn buffer           four ``fakeram_256x64`` as two banks of two, one
                             filling while the other is read tone by tone
factor prefetch              two ``fakeram_256x128``, even words in one and odd
                             words in the other, each word read the cycle after
                             it is written
tone scheduler               starts a tone only when it can run at once, and
                             checks the factor tone number
forgetting scaler            two pipeline stages over words 0 to 33
chain feed                   drives tile 0 with the word, the side lane, index
                             zero, the line enables and the tone number
output stage                 registers tile 15's output and drives
                             ``factor_out_*``
============================ =================================================

Tone range and batches
^^^^^^^^^^^^^^^^^^^^^^

Software sets the first and last tone (``first`` to ``last``, at least eight
tones). The block refreshes the tones of the range in order and starts again at
``first`` after ``last``, for as long as it is enabled. The range is cut into
P positions of 64 tones from ``first``. Position p holds tones first + 64p to
first + 64p + 63, and the last position, P - 1, holds the remaining
r = (last - first) mod 64 + 1 tones.

Each position is one batch, except where P is two or more and r is 32 or less.
Then the last batch also takes the last 32 tones of position P - 2, so batch
P - 2 has 32 tones and the last batch 32 + r. We do this because a batch must
fill while the batch before it is read (see Latency and rate), and a very short
batch leaves too little time. For example, the range 1000 to 1064 has the
batches 1000 to 1031 and 1032 to 1064, and the range 3000 to 3128 has 3000 to
3063, 3064 to 3095 and 3096 to 3128.

Batches are numbered in the order in which they are used, so with a range of
200 tones the batch sequence is 0, 1, 2, 3, 0, 1, and so on by position, while
the block counts sequence numbers 0, 1, 2, 3, 4, 5.

Error reports
^^^^^^^^^^^^^

A report carries two error samples of one line for tones t and t + 1, where
t - first is even: ``error_in_data[31:0]`` is the sample of tone t and
``error_in_data[63:32]`` that of tone t + 1. The tag ``error_in_tone`` is t.
Where t + 1 lies beyond ``last`` the upper sample is ignored. A report whose
tag is outside the range or has t - first odd is dropped and counted.

Reports arrive batch by batch, in any line and tone order inside a batch. The
gather keeps a filling batch, sequence number f, which starts at 0.

* A report for batch f is written into bank f mod 2. A second report for the
  same line and tone pair overwrites the first.
* A report for batch f + 1, where that is a different batch of the range (two
  or more batches), is written into bank (f + 1) mod 2. This lets a fast line
  run one batch ahead.
* Any other report is dropped and counted.

A report belongs to the batch that holds its tone t, so under the split a
report for the upper half of position P - 2 goes to the last batch.

A bank can be written for sequence s only once it has been read out for
sequence s - 2. Until then a report for s waits in the skid buffer with
``error_in_ready`` low. Without this stall a report for the next batch would
overwrite samples that the scheduler has not read yet.

Each bank keeps its own completion bitmap (16 lines by 32 tone pairs) and its
own line mask. The mask is loaded from the line enables when the bank is
cleared for a new batch, and a line that is disabled afterwards drops out of
the mask at once. A line that is enabled later joins only with the next batch,
because its samples in this bank may belong to an older batch. A cleared bank
starts with the bits of the pairs that its batch does not have already set.
Batch f is complete when every line in its bank's mask has reported every tone
pair of the batch. The filling batch then becomes f + 1.

Completion is found through the write register, the bitmap, the line-done and
the bank-done registers, and f steps on the edge after that. Where batch f + 1
is complete already, it steps again on the next edge. So for five cycles after
a write, a line leaving a mask or a bank clear, the gather's view of f can be
stale. During those cycles a report is written at once only if it is for f or
f + 1, its line is enabled and in that bank's mask, and that line still lacks
a pair of the batch in the bitmap, counting the write in the write register.
Such a batch cannot be complete, so the decode holds, and a second report for
a pair of such a line overwrites the first as usual. Any other report (one of
a line that has reported every pair, a line outside the mask, or one that
would be dropped) waits with
``error_in_ready`` low until the five cycles have passed, and is then written
or dropped by the rules above. The banks therefore fill at one report a cycle
in every range, and no report is written or dropped against a completion that
is still on its way. A report with the position of a batch that has just
completed, such as the first report of the next batch in a range of one
position, waits up to five cycles.

Each bank holds 16 lines by 32 tone pairs of 64 bits. Lines 0 to 7 are in the
bank's first macro and lines 8 to 15 in its second, at address
{line[2:0], pair[4:0]}. The pair index is ((t - first) mod 64) / 2, with bit 4
inverted in a last batch that takes half of position P - 2. The pairs 16 to 31
of position P - 2 then go to 0 to 15, and the pairs of position P - 1 to 16
and up. The split point is even, so no pair lies on both sides of it.

Tone scheduler
^^^^^^^^^^^^^^

The scheduler reads batches in sequence, r starting at 0. Before a tone can
start, its error vector is read from bank r mod 2 into the vector register:
two reads a cycle, one from each macro of the bank, for eight cycles. The pair
address is the one the gather writes, ((t - first) mod 64) / 2 with bit 4
inverted for the tones of a last batch that takes half of position P - 2. A
line outside the bank's mask, or disabled now, gets a zero element.
``factor_in_ready`` rises for a new tone only when all of these hold:

* the global enable is set and neither reset is active,
* batch r is complete and the vector of the next expected tone is loaded,
* at least 102 cycles have passed since the previous tone's word 0 was
  accepted, and at least four cycles since its word 97.

Once word 0 has been accepted, ``factor_in_ready`` stays high until the 98
words of the tone have been accepted, and then falls. The scheduler checks
``factor_in_tone`` with word 0 against the expected tone.

* A match starts the tone. The forgetting shift and the line enables are taken
  at this point and hold for the whole tone. The enables sent with the tone are
  the LINES register ANDed with the mask of the bank that the vector came from,
  so a line outside the mask is bypassed with a zero element. The scheduler
  keeps a copy of that mask with the vector, and a line that is disabled after
  the vector has been read leaves the copy at once, as it leaves the bank's
  mask. The line then stays bypassed in that tone even if it is enabled again
  before the tone starts. The expected tone moves to the next in the range, and
  after the vector of a batch's last tone is loaded the bank is released for
  sequence r + 2 and r moves on. Under the split, the last tone of batch P - 2
  is the one at offset 31 in its position.
* A mismatch consumes all 98 words, drops them and counts the tone. Nothing
  enters the chain and the expected tone stays the same. The dropped tone takes
  its 102-cycle slot.

Factor input
^^^^^^^^^^^^

The store must send the 98 words of a tone in 98 consecutive cycles once word 0
has been accepted, because the chain cannot carry a gap inside a tone. If
``factor_in_valid`` falls inside a tone, the chain feed still sends 98
consecutive words into the chain, with zero words for every word that was not
in the prefetch buffer in time. Source words that arrive after their slot are
accepted and discarded. A word 0 inside a tone is discarded too (and sets the
framing bit), so its slot becomes a gap. A word 0 inside a tone is not one of
its 98 words, so the tone takes one more source word. The tone is marked as
broken, the underrun counter and sticky status bit are set, and the output
stage sends none of its words, so the store keeps that tone's previous factors.
The next tone can start after four idle cycles following the source's last
word of the broken tone, as between any two tones. A mismatched tone is
counted only as a mismatch, also when its words have a gap.

A word accepted at the edge of cycle n is in the input register in cycle n,
written into its prefetch macro at edge n + 1 and read at edge n + 2. The
scaler's two stages and the chain feed register follow, so word w of a tone
whose word 0 was accepted at edge n is on tile 0's chain input in cycle
n + 5 + w. The two prefetch macros see one access each a cycle: in cycle
n + 1 + w one is written with word w while the other is read for word w - 1.

Output stage
^^^^^^^^^^^^

The output stage registers tile 15's chain output. ``factor_out_valid`` is its
valid bit, cleared for every word of a broken tone, whose first flag is held
low too. ``factor_out_first`` marks
word 0, and ``factor_out_tone`` holds the tone number for all 98 words. The
side lane, the tile index and the line enables are dropped.

Latency and rate
----------------

The block latency runs from the edge at which word 0 of a tone is accepted on
``factor_in`` to the edge at which word 0 of the refreshed tone is on
``factor_out``. It is the same for every tone. Word 0 of a tone accepted at
edge n is driven on ``factor_out`` from edge n + 326 and taken by the store at
edge n + 327.

======================================= ======
stage                                   cycles
======================================= ======
input register                          1
prefetch SRAM write, then read          2
forgetting scaler                       2
chain feed register                     1
16 tiles of 20 cycles                   320
output stage                            1
block latency                           327
======================================= ======

The limit is 330 cycles, and the precoder schedules its writes on the figure.
The sustained rate is one tone every 102 cycles for every range that RANGE
accepts, as long as the store offers factors and every report of batch r + 1
is accepted before batch r's last tone starts. A report for a bank that is
still being read holds ``error_in``, and every report behind it, until the
bank is released.

The rate holds because every batch fills in time. Batch s can be written once
the vector of the last tone of batch s - 2 has been loaded, and it must be
complete before the first tone after batch s - 1 starts. The window is thus
about as long as batch s - 1 takes to run. A batch has at most 16 x 32 = 512
reports, which the gather writes at one a cycle. With two or more positions
every batch has at least 32 tones, so the window is at least 32 slots
(3,264 cycles). With one position batch s - 1 has as many tones as batch s,
and its window of 102 cycles a tone is far longer than the eight reports a
tone that batch s needs.

Clocks
------

``clk`` carries the core clock ``core_clk`` at 943.54 ps. ``axi_clk`` is the
core clock divided by two in the chip's clock generator, so its rising edges
line up with every other rising edge of ``clk`` at the macro's pins. The two
clocks are timed together with no clock groups, and every path between them is
a synchronous path with full setup and hold checks. The counters and status
live in the core domain, and the AXI block reads them as levels. A write
strobe from the AXI domain (clearing the sticky status bits) is turned into a
single core pulse by an edge detector in the core domain, because the core sees
every AXI level for two of its cycles. In shift mode both clock ports carry
the 100 MHz ``scan_clk``.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
synchronised by two flops without an asynchronous clear, in assertion and in
release, so every other flop sees a reset that starts and ends on a clock edge.
The synchronised reset is the only reset used by the logic, by the ready
outputs and by the clock-gate enables. No flop has an asynchronous reset, and
ASAP7's scan flops have none.

A ready output is its flop ANDed with the inverse of its domain's synchronised
reset, so a port stops accepting at the edge at which its logic enters reset.
The AXI response valids follow the pin instead. The AXI protocol lets ARESETn
fall at any time and has the slave drive RVALID and BVALID low during reset,
so ``s_axi_bvalid`` and ``s_axi_rvalid`` are their flops ANDed with the
``axi_rst_n`` port itself. They fall with the pin, and because the
synchronised reset clears their flops before it ends, they are still low when
the pin rises.
Clock-gate enables are forced on during reset wherever the gated registers
have a reset, so that a gated delay line is cleared, and every valid and first-word flag has a reset. The tiles' ``rst_n``
comes from one more register after the core synchroniser, placed at the
centre of the array, and is registered once more in each tile. The tiles
therefore enter and leave reset two cycles after the top's own logic.

=============== ========================================== ======================
reset           what it does alone                         minimum length
=============== ========================================== ======================
``rst_n``       clears the chain, the skid buffers, both   5 ``clk`` cycles
                banks and their bitmaps, the scheduler and
                the counters. Tones in flight are lost and
                ``factor_out_valid`` is low. The AXI
                registers keep their values, so with the
                enable still set the block starts again
                from ``first``.
``axi_rst_n``   returns the AXI registers to their reset   4 ``axi_clk`` cycles
                values, which clears the global enable.
                No new tone starts, and tones already in
                the chain finish and leave normally. An
                AXI transfer in progress is abandoned.
=============== ========================================== ======================

The minimum lengths cover one edge lost to metastability at the first
synchroniser flop, the second synchroniser flop, the array's reset register,
the reset register in each tile, and one edge of the gated delay-line clock with its enable forced on.
A reset may be held for any longer time.

Disable, idle and flush
^^^^^^^^^^^^^^^^^^^^^^^

The block is idle when no tone is anywhere between the factor input and the
output stage. Idle falls at the edge at which word 0 of a tone is accepted and
rises in the cycle after the tone's last word has left the output stage.

While the global enable is low, no new tone starts and ``error_in_ready`` is
low. The scheduler decides ``factor_in_ready`` two cycles ahead of the edge
that takes a word, so a word 0 can still be accepted at the edge at which the
enable falls and at the edge after it. Such a tone runs with its own vector
and leaves normally.

Once the enable is low, the block is idle and ``factor_in_ready`` is low, the
block is flushed. Both banks, their bitmaps and masks are cleared, the filling
and reading sequences return to 0 and the expected tone to ``first``. The
flush follows idle by one cycle, and idle is low from the acceptance of word 0,
so a flush never meets a tone between the acceptance of its word 0 and its
last word on ``factor_out``. For example, with the enable falling at edge n
and a word 0 accepted at edge n + 1, that tone's word 0 leaves at edge n + 328
and the flush comes only after its word 97. ``factor_in_ready`` is not raised
in a flush cycle, so no word 0 is accepted at the edge after a flush either.

The flush holds until the enable is set, so batches 0 and 1 take their masks
from LINES as it is at the enable. The next enable starts from a clean state,
with the range that was written while the block was disabled. Reports still in the skid buffer at the flush
are dropped and counted. Software must wait for STATUS.idle before it sets the
enable again, also after an AXI reset, which returns RANGE to its reset value.
Without this flush, a range change would leave the expected tone at an old
tone that no factor in the new range matches.

Floorplan
---------

The die is a near-square macro with the 4x4 tile array in the middle, the west
strip for the SRAMs and the top's logic, and the east strip for the output
registers. Inputs enter on the west edge, refreshed factors leave on the east
edge, and the AXI port is on the south edge.

Tile
^^^^

The tile's outline follows from its synthesised cell area with scan flops at a
final utilisation of 58%, near square. Its chain inputs are on the south edge
and its chain outputs on the north edge, each bit at the same x on both edges,
so a hop inside a column is a straight vertical wire. The clock pin is at the
middle of the west edge, so it stays in place when a tile is mirrored about
the x axis. The tile routes on M1 to M6 with rails on M1 and M2, straps on M5
and M6, and its supply pins on M6.

Array
^^^^^

Column 0 runs north from tile 0 at its south end, column 1 runs south, column 2
north and column 3 south, so the chain ends with tile 15 at the south end of
column 3, next to the east strip. Columns 1 and 3 are mirrored about the x axis
(MX), so every tile takes its input on its own south edge and gives its output
on its own north edge. Channels between tiles are 10 um wide (at most 12 um).
Each column turnaround is one tile pitch of horizontal wire in a margin of at
most 12 um above or below the array, on M4 and M6, because top-level wires can
cross a tile only on M7.

West strip
^^^^^^^^^^

The six SRAMs stand in one column against the west edge, mirrored so that their
pins face east toward the logic. The corner-turn macros are 16.72 x 42 um each
and the prefetch macros 16.72 x 84 um, so the column is 4 x 42 + 2 x 84 = 336 um
tall. The AXI block sits at the south end of the strip and the chain feed at
its south-east corner, next to tile 0. Input pins on the west edge use M6 to
cross the SRAMs, whose obstructions cover M1 to M4.

Clock tree and power grid
^^^^^^^^^^^^^^^^^^^^^^^^^

The core clock enters at the middle of the west edge and runs on a trunk to the
middle of the array, then through an H-tree to the sixteen tile clock pins.
The branches to the strips are balanced to the tile's insertion delay as
measured on its routed database, and the SRAM clock pins hang on the register
tree. The tile's timing views are written one corner per session from an SDC
without a driving cell on ``clk``, because a driving cell adds about 25 ps to
every arc and hides hold misses at the exit hop.

The top routes signals up to M7 and carries power on M8 and M9, reaching the
tiles' M6 supply pins through M7 straps and via stacks. The static IR-drop
limit of 2% a rail is shared as 0.5% inside a tile and 1.5% in the top, with
6 mW for each 256x64 SRAM and 9 mW for each 256x128 SRAM.

Vt, scan and clock gating
-------------------------

Flops, delay lines and clock buffers are RVT. Logic starts in LVT, and only
the multiplier trees of the diagonal path and the rotator get SLVT. At each
level at most 35% of the cells may be SLVT and at least 30% must be RVT.
Timing is closed first, and a scripted recovery step then swaps cells toward
RVT where slack allows, with TT leakage recorded before and after.

Every flop except the reset synchronisers is a scan flop. Each tile has four
chains, which the top concatenates from tile 0 to tile 15, so four top-level
chains run through the array. The top's own core flops form two more chains
and the AXI domain a chain of its own, so no chain crosses between the two
clock trees. Clock gates are the kit's ICG cells behind a wrapper, held open
by ``test_mode``.
