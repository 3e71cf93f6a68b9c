Ondol-VCE interface
===================

This document gives what can be seen at the ports and registers of
``ondol_vce``, and of the tile ``ondol_tile`` for the integration of the array.
The behaviour behind it is in the specification.

Ports of ondol_vce
------------------

All signals are active high unless the name ends in ``_n``. Port delays are
the specification's budgets and count from the mean clock arrival at the
block's registers.

========================== ===== ===== ========= ================================
port                       dir   bits  clock     meaning
========================== ===== ===== ========= ================================
``clk``                    in    1               core clock, 943.54 ps
``rst_n``                  in    1     any       core reset, low active
``axi_clk``                in    1               AXI clock, ``clk`` divided by 2
``axi_rst_n``              in    1     any       AXI reset, low active
``factor_in_valid``        in    1     clk       word offered
``factor_in_ready``        out   1     clk       word accepted when both are high
``factor_in_first``        in    1     clk       word 0 of a tone
``factor_in_tone``         in    12    clk       tone number, read with word 0
``factor_in_data``         in    128   clk       stream word
``error_in_valid``         in    1     clk       report offered
``error_in_ready``         out   1     clk       report accepted when both high
``error_in_line``          in    4     clk       line of the report
``error_in_tone``          in    12    clk       tone t of the pair (t, t + 1)
``error_in_data``          in    64    clk       {sample t + 1, sample t}
``factor_out_valid``       out   1     clk       refreshed word
``factor_out_first``       out   1     clk       word 0 of a tone
``factor_out_tone``        out   12    clk       tone number, on every word
``factor_out_data``        out   128   clk       stream word
``s_axi_awvalid``          in    1     axi_clk   write address channel
``s_axi_awready``          out   1     axi_clk
``s_axi_awaddr``           in    12    axi_clk
``s_axi_wvalid``           in    1     axi_clk   write data channel
``s_axi_wready``           out   1     axi_clk
``s_axi_wdata``            in    32    axi_clk
``s_axi_wstrb``            in    4     axi_clk
``s_axi_bvalid``           out   1     axi_clk   write response channel
``s_axi_bready``           in    1     axi_clk
``s_axi_bresp``            out   2     axi_clk
``s_axi_arvalid``          in    1     axi_clk   read address channel
``s_axi_arready``          out   1     axi_clk
``s_axi_araddr``           in    12    axi_clk
``s_axi_rvalid``           out   1     axi_clk   read data channel
``s_axi_rready``           in    1     axi_clk
``s_axi_rdata``            out   32    axi_clk
``s_axi_rresp``            out   2     axi_clk
``test_mode``              in    1     static    scan test mode, holds gates open
``scan_enable``            in    1     scan_clk  shift enable
``scan_in``                in    7     scan_clk  chain inputs
``scan_out``               out   7     scan_clk  chain outputs
========================== ===== ===== ========= ================================

Every output is driven from a flop, directly or through one AND gate. A ready
output is its flop ANDed with the inverse of its domain's synchronised reset.
``s_axi_bvalid`` and ``s_axi_rvalid`` are their flops ANDed with the
``axi_rst_n`` port, so they are low whenever ``axi_rst_n`` is low, also in the
cycles before the AXI logic sees its reset. The path from ``axi_rst_n``
through these two gates is the only one from an input port to an output
port. ``factor_in`` and ``error_in`` each have a two-entry skid buffer behind
a registered ready, so a word accepted in the cycle after the head stalls still
has an entry.

Scan chains 0 to 3 run through the tiles, 4 and 5 through the top's core
flops, and 6 through the AXI domain. In the RTL the chains are not yet
stitched and ``scan_out`` is zero.

Handshakes
^^^^^^^^^^

A transfer happens at a rising edge of its clock at which valid and ready are
both high. A source must hold valid and its data until the transfer. The
factor port additionally requires the 98 words of a tone in 98 consecutive
cycles once word 0 has been accepted (see Factor input in the specification).
``factor_in_first`` must be high on word 0 and low on the other words. A word
0 offered while a tone is in progress, or a word other than word 0 offered
between tones, is accepted and discarded, and sets the framing status bit.

Registers
---------

The AXI4-Lite slave decodes bits [11:2] of the address. Reads and writes of a
full word are handled one at a time. A write needs its address and its data,
which can arrive in either order or together. ``s_axi_wstrb`` must be 1111,
and a write with any other strobe is answered SLVERR and changes nothing.
Unmapped addresses answer DECERR, and reads of them return zero.

====== =========== ==== ====================================== ===========
offset name        type fields                                 reset
====== =========== ==== ====================================== ===========
0x000  CONTROL     RW   [0] enable                             0x00000000
0x004  FORGET      RW   [3:0] shift k, 4 to 10                 0x00000004
0x008  RANGE       RW   [11:0] first tone, [27:16] last tone   0x07FF0000
0x00C  LINES       RW   [15:0] line enables                    0x0000FFFF
0x010  STATUS      RO/  [0] idle, [1] running, [2] underrun,   0x00000001
                   W1C  [3] tone mismatch, [4] report dropped,
                        [5] framing
0x014  TONES       RO   tones started into the chain           0
0x018  MISMATCHES  RO   tones dropped for a wrong tone number   0
0x01C  DROPS       RO   reports dropped                        0
0x020  UNDERRUNS   RO   broken tones                           0
====== =========== ==== ====================================== ===========

Unused bits read as zero and ignore writes. Writes to the read-only counters
with a full strobe are answered OKAY and change nothing. An unmapped address is answered DECERR
even where its strobe would also be refused.

CONTROL
  ``enable`` starts and stops the refresh. When it falls, tones already started
  finish and no new tone starts. Because ``factor_in_ready`` is registered, a
  word 0 can still be accepted at the ``clk`` edge at which the enable falls
  and at the edge after it, and that tone finishes like the others. Once the
  block is idle with the enable low, both banks are flushed and the next
  enable starts from the first tone.

FORGET
  A write whose field [3:0] is outside 4 to 10 is answered SLVERR and changes
  nothing.
  The core takes k when a tone starts, so a tone never mixes two values.

RANGE
  A write is accepted only while ``enable`` is low and STATUS.idle is set, and
  only if first <= last and last - first + 1 >= 8. It can be carried out two
  AXI cycles after the write that cleared ``enable`` at the earliest, when a
  tone started at the fall has already cleared STATUS.idle. Any other write is
  answered SLVERR and changes nothing. The bits [15:12] and [31:28] are
  ignored.

LINES
  Bit l enables line l. A line that is disabled stops counting toward batch
  completion at once and is bypassed (identity) in every tone that starts
  afterwards. A line that is enabled joins with the first batch whose bank is
  cleared after the write (a bank is cleared once the last vector of its
  previous batch is loaded, and at the flush).

STATUS
  ``idle`` is set when no tone is between the factor input and the output
  stage. It falls at the edge at which a word 0 is accepted. It rises in the
  cycle after the last ``factor_out_valid`` word, and after a mismatched tone
  once its last word has been accepted. After a broken tone it rises once the
  tone's slots have left the output stage and its last source word has been
  accepted. A read shows a change one or two
  ``clk`` cycles later, at the next ``axi_clk`` edge. ``running`` is set while
  the enable is set and the core is out of reset. Bits 2 to 5 are sticky.
  Writing 1 to a sticky bit clears it, and a write of 0 leaves it. A sticky bit
  that is set by an event in the same cycle as the clearing write stays set.

Counters
  32-bit counters in the core domain, cleared by the core reset only, and
  wrapping at 2^32. They are read as levels through the synchronous crossing.
  A counter steps two core cycles after its event, so a read that starts in
  the cycle after an event can still return the old count.

Requests that meet
^^^^^^^^^^^^^^^^^^

========================================== =================================================
case                                       outcome
========================================== =================================================
write and read of one register together    the read returns the value before the write
write address and data in different cycles the write waits for both, then answers once
two reports for one line and tone pair     the later overwrites the earlier, counted once
report for the filling or the next batch   written; the next batch only once its bank was
                                           read out, otherwise it waits with ready low
report for any other batch, outside the    dropped, DROPS counts it, STATUS bit 4 is set
range, or with t - first odd
report in the five cycles after a write,   waits with ready low until they have passed,
a line leaving a mask or a bank clear      unless its line is enabled, in the mask of the
                                           filling or the next batch, and still lacks a
                                           pair of that batch
factor tone that matches no error vector   consumed and dropped, MISMATCHES counts it,
(tone number not the expected one)         STATUS bit 3 is set, the expected tone stays
RANGE write while enabled or busy          SLVERR, nothing changes
FORGET write of k outside 4 to 10          SLVERR, nothing changes
LINES write during a tone                  used from the next tone that starts
FORGET write during a tone                 used from the next tone that starts
a gap inside a tone on factor_in           tone broken and not sent, UNDERRUNS counts it,
                                           STATUS bit 2 is set
sticky bit set and cleared in one cycle    stays set
core reset during an AXI transfer          the AXI transfer completes normally, counters and
                                           status read as after reset
AXI reset during a tone                    the tone finishes, no new tone starts
AXI reset while a response waits           ``s_axi_bvalid`` or ``s_axi_rvalid`` falls
                                           with ``axi_rst_n``, and the response is lost
========================================== =================================================

Ports of ondol_tile
-------------------

========================== ===== ===== ==========================================
port                       dir   bits  meaning
========================== ===== ===== ==========================================
``clk``                    in    1     core clock, pin at the middle of the west
                                       edge
``rst_n``                  in    1     synchronous reset, registered in the tile
``chain_in_valid``         in    1     south edge, see the chain table in the
``chain_in_first``         in    1     specification
``chain_in_data``          in    128
``chain_in_side``          in    32
``chain_in_index``         in    4
``chain_in_enables``       in    16
``chain_in_tone``          in    12
``chain_out_*``            out         north edge, the same fields, 20 cycles
                                       later, index plus one
``test_mode``              in    1     holds the clock gate open
``scan_enable``            in    1     shift enable
``scan_in``                in    4     chain inputs
``scan_out``               out   4     chain outputs
========================== ===== ===== ==========================================

Each chain bit has its input pin on the south edge and its output pin on the
north edge at the same x. The tile's SDC puts 70% of the period outside each
chain port, so the top-level wire, skew and uncertainty of a hop between tiles
keep 40% of the period (377 ps).
