// Error gather: files each report into the corner-turn bank of its batch.
// Reports wait in the skid buffer as they came, and the one at its head is
// decoded and filed by comparing its batch position with those of the filling
// batch f and the batch after it, then written to the macro and the bank's
// bitmap a cycle later. A bank takes writes only from its release by the
// scheduler until its batch is complete, so a report for a bank still being
// read waits in the skid buffer, and completion is found from the bitmaps
// through two pipeline stages. While a completion may still be on its way
// through those stages, only a head that cannot depend on it is filed.
module ondol_error_gather (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,
  input  logic        enable,
  input  logic [11:0] first_tone,
  input  logic [11:0] last_tone,
  input  logic [15:0] line_enables,

  input  logic        error_in_valid,
  output logic        error_in_ready,
  input  logic [3:0]  error_in_line,
  input  logic [11:0] error_in_tone,
  input  logic [63:0] error_in_data,

  output logic [3:0]  write_macros,
  output logic [2:0]  write_row,
  output logic [4:0]  write_pair,
  output logic [63:0] write_data,

  input  logic        release_bank,
  output logic        read_bank,
  output logic        read_ready,
  output logic [15:0] read_mask,

  output logic        report_dropped
);

  logic        clear;
  logic        write_enable;
  logic        write_bank;
  logic [3:0]  write_line;
  logic [11:0] range_span;
  logic [11:0] span;
  logic [5:0]  last_position;
  logic        split;
  logic [5:0]  split_base;
  logic [31:0] missing_pairs;

  logic        held_valid;
  logic        report_ready;
  logic [3:0]  held_line;
  logic [11:0] held_tone;
  logic [63:0] held_data;
  logic [5:0]  held_high;
  logic [5:0]  held_low;
  logic [5:0]  first_high;
  logic [5:0]  first_low;
  logic [5:0]  last_low;
  logic        below_first;
  logic        low_wraps;
  logic        low_fits;
  logic        even;
  logic [5:0]  fill_base;
  logic [5:0]  next_base;
  logic        fill_usable;
  logic        next_usable;
  logic [4:0]  held_offset;
  logic [4:0]  held_pair;
  logic        upper_half;
  logic        at_fill;
  logic        at_next;
  logic        at_split;

  logic        fill_bank;
  logic [5:0]  fill_position;
  logic [5:0]  next_position;
  logic [5:0]  after_next;
  logic        fill_last;
  logic        fill_penult;
  logic        next_last;
  logic        next_penult;
  logic        to_fill;
  logic        to_next;
  logic        usable;
  logic        target_bank;
  logic        target_last;
  logic        fresh;
  logic        filed;
  logic        line_leaving;
  logic        settling;
  logic [4:0]  recent;
  logic        complete;

  logic [1:0]        bank_open;
  logic [1:0]        bank_clear;
  logic [1:0]        bank_last;
  logic [1:0]        bank_penult;
  logic [1:0][15:0]  mask;
  logic [1:0][15:0]  line_full;
  logic [1:0][15:0]  line_done;
  logic [1:0]        bank_done;

  // Registered, so the reset and flush reach the wide bitmaps from a local flop
  always_ff @(posedge clk) begin
    clear <= ~reset_n | flush;
  end

  // Range, taken while the gather is cleared. RANGE is written only while
  // the block is idle and disabled, which is when the scheduler flushes, so
  // in normal operation this is the live range. An AXI reset while enabled
  // changes the range at once, and the reports that are still held here are
  // then filed under the range they were accepted in.
  assign range_span = last_tone - first_tone;

  always_ff @(posedge clk) begin
    if (clear) begin
      span                    <= range_span;
      split                   <= range_span[11:6] != 6'd0 && !range_span[5];
      {first_high, first_low} <= first_tone;
      last_low                <= last_tone[5:0];
      split_base              <= first_high + last_position - 6'd1;
    end
  end

  assign last_position = span[11:6];

  // Pairs that the last batch of the range does not have
  always_comb begin
    for (int pair = 0; pair < 32; pair++)
      missing_pairs[pair] = 6'(2 * pair) > span[5:0];
  end

  // Reports enter the skid buffer undecoded, so the port reaches only flops
  ondol_skid_buffer #(
    .WIDTH (80)
  ) u_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .accept    (enable),
    .in_valid  (error_in_valid),
    .in_ready  (error_in_ready),
    .in_data   ({error_in_line, error_in_tone, error_in_data}),
    .out_valid (held_valid),
    .out_ready (report_ready),
    .out_data  ({held_line, held_tone, held_data})
  );

  assign report_ready = filed | report_dropped;

  // Decode of the head. The batch position of tone - first is
  // tone[11:6] - first[11:6] - (tone[5:0] < first[5:0]), so each position p
  // is matched against first[11:6] + p and its successor. Those bases are
  // registers that step with the positions, so no 12-bit carry lies between
  // the head and the filing.
  assign {held_high, held_low} = held_tone;
  assign below_first = held_low < first_low;

  assign at_fill  = below_first ? held_high == fill_base + 6'd1 : held_high == fill_base;
  assign at_next  = below_first ? held_high == next_base + 6'd1 : held_high == next_base;
  assign at_split = below_first ? held_high == split_base + 6'd1 : held_high == split_base;

  // Split range. Where the last position has 32 tones or fewer, the last
  // batch also takes the upper half of the position before it.
  assign held_offset = 5'((held_low - first_low) >> 1);
  assign upper_half  = held_offset[4];

  always_comb begin
    if (split && fill_last)
      to_fill = at_fill || at_split && upper_half;
    else if (split && fill_penult)
      to_fill = at_fill && !upper_half;
    else
      to_fill = at_fill;

    if (split && next_last)
      to_next = !to_fill && (at_next || at_fill && upper_half);
    else if (split && next_penult)
      to_next = !to_fill && at_next && !upper_half;
    else
      to_next = !to_fill && at_next;
  end

  // In range means tone - first <= last - first. Only the last position can
  // hold tones beyond last, and there the low six bits of tone - first must
  // not pass those of last - first, which is the cyclic interval from
  // first[5:0] to last[5:0].
  assign low_wraps = first_low > last_low;
  assign low_fits  = low_wraps ? !below_first || held_low <= last_low
                               : !below_first && held_low <= last_low;
  assign even      = held_tone[0] == first_low[0];

  assign fill_usable = even && (!fill_last || !at_fill || low_fits);
  assign next_usable = even && (!next_last || !at_next || low_fits);

  assign usable      = to_fill ? fill_usable : to_next & next_usable;
  assign target_bank = to_fill ? fill_bank : ~fill_bank;
  assign target_last = split & (to_fill ? fill_last : next_last);
  assign held_pair   = {held_offset[4] ^ target_last, held_offset[3:0]};

  // Settling. A write, a line leaving a mask or a bank clear can complete a
  // batch up to five edges later: write register, bitmap, line done, bank
  // done, then the step of f. Where f + 1 is complete already, f steps again
  // on the next edge, so the decode against f and f + 1 may be stale for
  // five cycles after any of these events.
  assign line_leaving = |((mask[0] | mask[1]) & ~line_enables);
  assign settling = line_leaving | (|recent);

  always_ff @(posedge clk) begin
    if (!reset_n)
      recent <= 5'b0;
    else
      recent <= {recent[3:0], filed | line_leaving | release_bank | clear};
  end

  // A head for f or f + 1 whose line is in that bank's mask and still lacks
  // a pair there keeps the batch incomplete, so its decode holds while
  // settling, and a second report for a pair is then an overwrite. Each
  // line's flag is formed from flops, so the head selects one bit a bank.
  assign fresh = mask[target_bank][held_line] & line_enables[held_line] & ~line_full[target_bank][held_line];

  // Filing. A range of one batch has no next position, so f takes everything.
  // Any other head waits until nothing is settling before it is filed or dropped.
  assign filed = held_valid & ~flush & usable & bank_open[target_bank] & (~settling | fresh);
  assign report_dropped = held_valid & (flush | ~usable & ~settling);

  // Write register, which keeps the compare off the bitmap's wide fan-out.
  // The macro strobes, bit 2 bank + half, are decoded here as well, so the
  // macros' enables come straight from flops.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_macros <= 4'b0;
    end else begin
      write_enable <= filed;
      write_macros <= filed ? 4'(1) << {to_fill ? fill_bank : ~fill_bank, held_line[3]} : 4'b0;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= target_bank;
    write_line <= held_line;
    write_pair <= held_pair;
    write_data <= held_data;
  end

  assign write_row = write_line[2:0];

  // Sequences
  assign complete = bank_open[fill_bank] & bank_done[fill_bank];
  assign after_next = next_position == last_position ? 6'd0 : next_position + 6'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      fill_bank     <= 1'b0;
      read_bank     <= 1'b0;
      fill_position <= 6'd0;
      next_position <= last_position == 6'd0 ? 6'd0 : 6'd1;
      fill_base     <= first_tone[11:6];
      next_base     <= last_position == 6'd0 ? first_tone[11:6] : first_tone[11:6] + 6'd1;
      fill_last     <= last_position == 6'd0;
      fill_penult   <= last_position == 6'd1;
      next_last     <= last_position <= 6'd1;
      next_penult   <= last_position == 6'd2;
    end else begin
      if (complete) begin
        fill_bank     <= ~fill_bank;
        fill_position <= next_position;
        next_position <= after_next;
        fill_base     <= next_base;
        next_base     <= next_position == last_position ? first_high : next_base + 6'd1;
        fill_last     <= next_last;
        fill_penult   <= next_penult;
        next_last     <= after_next == last_position;
        next_penult   <= after_next == last_position - 6'd1;
      end
      if (release_bank)
        read_bank <= ~read_bank;
    end
  end

  // A closed bank may still have its last write in the write register
  assign read_ready = ~bank_open[read_bank] & ~(write_enable & write_bank == read_bank);
  assign read_mask  = mask[read_bank];

  // Banks. A bank is cleared for its next batch when the scheduler releases
  // it, and closes when its batch is complete.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    assign bank_clear[bank] = clear | (release_bank & read_bank == 1'(bank));
    assign bank_last[bank]   = 1'(bank) == fill_bank ? fill_last : next_last;
    assign bank_penult[bank] = 1'(bank) == fill_bank ? fill_penult : next_penult;

    always_ff @(posedge clk) begin
      if (bank_clear[bank])
        bank_open[bank] <= 1'b1;
      else if (complete && fill_bank == 1'(bank))
        bank_open[bank] <= 1'b0;
    end

    // The mask only shrinks between clears, so a disabled line stops
    // counting at once and an enabled one waits for the next batch.
    always_ff @(posedge clk) begin
      if (bank_clear[bank])
        mask[bank] <= line_enables;
      else
        mask[bank] <= mask[bank] & line_enables;
    end

    // Bitmap and completion. A bank cleared for the last batch of the range
    // starts with the pairs it lacks already set, and so does the batch that
    // gives its upper half to a split last batch. Bits only set and lines only
    // leave the mask while the bank is open, so a stale stage never completes
    // a batch early.
    logic [31:0]  preset;

    always_comb begin
      if (split && bank_last[bank])
        preset = {missing_pairs[15:0], 16'b0};
      else if (split && bank_penult[bank])
        preset = {16'hFFFF, 16'b0};
      else if (bank_last[bank])
        preset = missing_pairs;
      else
        preset = 32'b0;
    end

    for (genvar line = 0; line < 16; line++) begin : gen_line
      logic [31:0] reported;
      logic [31:0] writing;
      logic        done;

      // Full with the write in the write register
      assign writing = write_enable && write_bank == 1'(bank) && write_line == 4'(line) ? 32'(1) << write_pair : 32'b0;
      assign line_full[bank][line] = &(reported | writing);

      always_ff @(posedge clk) begin
        if (bank_clear[bank]) begin
          reported <= preset;
          done     <= 1'b0;
        end else begin
          if (write_enable && write_bank == 1'(bank) && write_line == 4'(line))
            reported[write_pair] <= 1'b1;
          done <= &reported;
        end
      end

      assign line_done[bank][line] = done;
    end

    always_ff @(posedge clk) begin
      if (bank_clear[bank])
        bank_done[bank] <= 1'b0;
      else
        bank_done[bank] <= &(line_done[bank] | ~mask[bank]);
    end
  end

  // Only a complete batch is released. Checks wait until reset has been
  // seen, because the state before it is arbitrary. The flag's initial value
  // is for simulation only, and nothing but the checks reads it.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && reset_n && release_bank)
      assert (!bank_open[read_bank]);
  end

  // The bases follow the positions
  always @(posedge clk) begin
    if (reset_seen && reset_n && !clear)
      assert (fill_base == first_high + fill_position && next_base == first_high + next_position);
  end

endmodule
