Design review
=============

The plan was reviewed against the requirements before design work, and again
later by working concrete cases through it. Each row below is a fault that was
shown with a failing case, the fix that the specification now carries, and the
test or run that covers it. Severity is high where data would be silently
wrong or the block would hang, and medium where a budget or a hand-off would
be missed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A tone accepted at cycle 0 has its last word at cycle 97, and a prefetch of several tones let a complete tone wait several slots, so the latency had no fixed value.
     - high
     - Latency runs from the transfer of word 0 on ``factor_in``. The prefetch SRAMs are cut-through (even and odd words in two macros, each word read the cycle after it is written), and ``factor_in_ready`` rises only when the tone can start. 327 cycles against the 330 limit.
     - Top testbench, FIGURE block_latency_cycles for every tone, with a source that runs ahead and with a late error batch.
   * - R2
     - A source that sends line 0's reports first fills both banks with line 0 and deadlocks. A line that retrains mid- batch leaves the batch incomplete forever. With an odd first tone, pairs split across banks.
     - high
     - Reports arrive batch by batch in any line order inside a batch. Completion is a bitmap over the enabled lines, and a line disabled mid-batch stops counting at once. Pairs are (t, t + 1) with t - first even. Other reports are dropped and counted.
     - Top testbench runs with lines shuffled in a batch, a line disabled and silent mid-batch, and an odd first tone, at one tone per 102 cycles.
   * - R3
     - Factors carried no tone number, so a range change or a core reset alone paired factors with another tone's errors.
     - high
     - ``factor_in_tone`` comes with word 0, and a tone that does not match the next error vector is consumed, dropped and counted. The range changes only while disabled and idle. Illegal ranges and k get SLVERR.
     - Top testbench with a mismatched factor tone, a core reset mid-stream and refused register writes.
   * - R4
     - A disabled line coded as c = 0x7FFF, s = 0 loses an LSB of every element above half scale at each update, and r = e_k = 0 wipes row k.
     - high
     - An identity flag (disabled line, or M = 0) bypasses the rotator. Otherwise c saturates at 0x7FFF.
     - Tile testbench cases with a disabled line holding large elements, r = e_k = 0, and \|e_k\| = 2^-8 r, bit-exact.
   * - R5
     - A reset that asserts just after an edge leaves a registered ready high for one more edge, and a gated delay line keeps random valid bits after power-up.
     - medium
     - Ready outputs are their flop ANDed with the synchronised reset, clock-gate enables are forced on in reset, and every valid and first flag has a reset.
     - Testbench assertion that valid and ready are never both high at an edge in reset, resets at several phases, and the four- state simulation after reset.
   * - R6
     - A one-cycle core pulse is missed by the AXI clock, and an AXI strobe is seen twice by the core.
     - medium
     - Counters stay in the core domain and are read as levels. AXI strobes are edge- detected once in the core domain.
     - Sustained runs started on both phases of ``axi_clk``, counters compared with the testbench's own counts.
   * - R7
     - With e_j in side-lane cycle j, tile 14's partner arrives 18 cycles after e_15, so L would be 29 or more.
     - medium
     - e_j rides with the first word of column j (moved later where columns share a word), q_j with word 34 + 4j.
     - Lag table in the specification, and the tile testbench at every tile index with the RTL's readiness assertions.
   * - R8
     - A rotator of three cycles a pair needs L >= D + P + 11, which is 24 at D + P = 13.
     - medium
     - C = 2. C = 3 would need D + P <= 9.
     - FIGURE tile_latency_cycles <= 20.
   * - R9
     - The delay line's 3,640 scan flops alone take 1,327 um2, above the first area estimate for the whole tile.
     - medium
     - Plan on 0.14 um2 a cell with scan and routing growth, and size the tile from the first synthesis.
     - The first tile synthesis with scan and the floorplan check's utilisation.
   * - R10
     - A tile view with a driving cell on clk adds about 25 ps to every arc, so a hold of +10 ps at the top reads -15 to -40 ps flat.
     - medium
     - Write the tile's views one corner per session from an SDC without a driving cell on clk, and balance the strips to the tile's measured latency.
     - Flat timing at FF from the chain feed to tile 0 and from tile 15 to the output stage.
   * - R11
     - AXI budgets of 1,040 ps each way leave no time for a path from an input to an output port.
     - medium
     - Every output is driven from a flop, and factor_in and error_in have skid buffers with a registered ready. The one exception is T8.
     - report_checks from all inputs to all outputs on the synthesised top, which finds only the path of T8.
   * - S1
     - A pause of the source inside a tone separates rotation partners by more than the tile's slack, and the rotated value is not ready when its word leaves.
     - high
     - The chain never carries a gap inside a tone. The chain feed sends 98 consecutive words with zero fillers for late words, the tone is marked broken, its output is suppressed and it is counted.
     - Top testbench run with a gap inside a tone.
   * - S2
     - Reports for the next batch arrive while one bank is being read and the other has just filled. They would overwrite samples that have not been read.
     - high
     - A bank is written for sequence s only after it has been read out for s - 2, so such a report waits with ready low. Each bank has its own completion bitmap.
     - Top testbench run with reports for the next batch while both banks are occupied.
   * - S3
     - After a range change the expected tone stays at an old tone that no factor of the new range matches, and the block hangs.
     - high
     - Once the enable is low, the block is idle and ``factor_in_ready`` is low, both banks and all completion state are flushed, and the flush holds until the enable is set. The next enable starts from the first tone.
     - Top testbench run with a range change after traffic.
   * - S4
     - A line enabled during readout is no longer forced to zero, so its stale samples from an older batch are rotated into R and Q.
     - high
     - Each bank keeps the line mask that it was filled with, ANDed with the current enables, and a newly enabled line joins only with the next batch.
     - Top testbench run that enables a line during readout.
   * - S5
     - An asynchronously asserted reset reaches register inputs at different times, so for a cycle the core can see a half-reset k with the enable still set, and a ready can fall at the other side's sampling edge.
     - medium
     - Both resets are synchronised in assertion and release through two flops without an asynchronous clear, and only that output drives resets, ready gating and clock-gate enables.
     - Top testbench runs with each reset asserted alone near an edge, and the crossings check of the sign-off.
   * - S6
     - The core reset reaches the sixteen tiles' ``rst_n`` in one cycle from the synchroniser in the west strip. At global route the path to the far tiles is about 800 um long and misses setup by 314 ps at SS (run vce-cts-01).
     - medium
     - One register at the centre of the array drives every tile's ``rst_n``, so each of the two cycles covers at most half of that distance. The tiles leave reset one cycle later than before, and the minimum length of ``rst_n`` grows from 4 to 5 ``clk`` cycles.
     - Top testbench resets at the new minimum, the four-state run of the top, and the setup slack of the top's routed database.
   * - T1
     - A range of 65 tones loses 2,314 cycles a pass. Batch 2 (up to 512 reports, one a cycle at most) can be written only once the last vector of batch 0 is loaded, and must be complete two slots later, after the one tone of batch 1.
     - medium
     - Where a range has two or more positions and its last has 32 tones or fewer, the last batch also takes the last 32 tones of the position before it, so every batch has at least 32 tones. Its pairs are addressed with bit 4 inverted.
     - Top testbench run fill_rate, two passes each of 65 and 133 tones at one tone per 102 cycles.
   * - T2
     - In a range of six positions, reports for batch 2 that follow the report completing batch 0 within four cycles are judged against the old filling batch and dropped, and a late duplicate for the completed batch is written into it.
     - high
     - For five cycles after a write, a mask change or a bank clear, a report is written at once only if its line is in the mask of batch f or f + 1 and still lacks a pair of that batch. Any other report waits, then is written or dropped. Banks fill at one report a cycle in every range.
     - Top testbench run fill_rate, the completion window case with DROPS and the dropped duplicate checked.
   * - T3
     - With the rule of T1, a bank that is cleared by the core reset or the flush without the presets of the split (pairs 16 to 31 of the shortened batch) never completes, and the block hangs. One cleared with the presets of an old range completes a 64-tone batch after 32 tones.
     - high
     - The presets follow the live range at every bank clear, the core reset and the flush included. The flush holds while the block is disabled and idle, so a RANGE write is cleared in before the enable.
     - Top testbench run fill_rate, a split range after power-up and another after a range change.
   * - T4
     - With the rule of T1, filing by position writes the report for tone 40 of the range 0 to 64 into bank 0 at pair 20, whose bit is preset, so the last batch never completes.
     - high
     - Reports are filed by batch, and the upper half of position P - 2 belongs to the last batch under the split.
     - Top testbench run fill_rate (every report of the upper half of position 0 in the 65-tone range).
   * - T5
     - A line that runs one batch ahead sends a report for a bank that is still being read. The report holds ``error_in`` until the bank is released, and 240 reports of the filling batch wait behind it, so in a range of 129 tones the next tone starts about 112 cycles late.
     - medium
     - None in the design. The specification states the condition of the rate: every report of batch r + 1 is accepted before batch r's last tone starts.
     - No test. The condition is stated in the specification and the integration notes.
   * - T6
     - The wait of T2 changes what is seen at ``error_in``: a report of a line that has reported every pair, or of a line outside the mask, waits up to five cycles, and one that arrives after its batch has completed is dropped.
     - medium
     - The interface's table of requests that meet gives the wait and its outcome.
     - Top testbench run fill_rate, the dropped duplicate.
   * - T7
     - In a range of one position, batch f + 1 has the position of f, so filing a report to f + 1 by its clear bit would put samples of two passes into one batch.
     - low
     - A report goes to f + 1 only where that is a different batch of the range.
     - Top testbench runs with one-position ranges (workload, status), bit-exact.
   * - T8
     - An AXI reset asserted with a read or write response pending leaves RVALID or BVALID high at the first one to three ``axi_clk`` edges of the reset, and at power-up they keep their initial value, against the AMBA AXI protocol specification (Clock and reset).
     - medium
     - ``s_axi_rvalid`` and ``s_axi_bvalid`` are their flops ANDed with the ``axi_rst_n`` pin. The path is bounded by the reset's own max delay in functional mode and cut in shift mode, where the tester holds the pin high.
     - Top testbench run axi_reset_k with responses pending at four phases of the reset, the AXI monitor at every edge, and the four-state run of the top.
