// Tone scheduler: decides when the factor port takes a new tone, and runs it.
// The port side counts the 98 words of a tone and raises ready for the next
// one only when the error vector of the expected tone is loaded and the slot
// and gap rules allow it. The input register side checks the tone number on
// word 0, then steps through the tone's 98 slots, one a cycle: each word that
// is there in its slot goes to the prefetch macros, and from the first missing
// word on the tone is broken. Between tones the vector of the next expected
// tone is read from the corner-turn bank, two lines a cycle.
module ondol_tone_scheduler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic [3:0]  forget_shift,
  input  logic [11:0] first_tone,
  input  logic [11:0] last_tone,
  input  logic [15:0] line_enables,

  input  logic        factor_valid,
  input  logic        factor_first,
  input  logic        factor_ready,
  output logic        factor_accept,
  output logic        factor_start,
  output logic        factor_word,

  input  logic        head_valid,
  input  logic        head_start,
  input  logic        head_word,
  input  logic [11:0] head_tone,

  output logic        word_valid,
  output logic        word_keep,
  output logic [6:0]  word_index,

  output logic [3:0]  tone_shift,
  output logic [15:0] tone_enables,
  output logic [11:0] tone_number,

  input  logic        read_ready,
  input  logic [15:0] read_mask,
  output logic        release_bank,
  output logic        read_enable,
  output logic [2:0]  read_row,
  output logic [4:0]  read_pair,
  output logic        read_odd,
  input  logic [31:0] read_low,
  input  logic [31:0] read_high,

  output logic        vector_write,
  output logic [2:0]  vector_row,
  output logic [31:0] vector_low,
  output logic [31:0] vector_high,
  input  logic        vector_done,

  output logic        flush,
  output logic        idle,
  output logic        tone_started,
  output logic        tone_mismatch,
  output logic        tone_broken,
  output logic        framing_error
);

  localparam int WORDS = 98;
  localparam int SLOT_CYCLES = 102;
  localparam int GAP_CYCLES = 4;

  // From a word's prefetch slot to its cycle in the output register: prefetch
  // 2, scaler 2, chain feed 1, tiles 320 and the output register 1
  localparam int FLIGHT_CYCLES = 326;

  logic        clear;

  logic        take;
  logic        start_taken;
  logic        port_open;
  logic [6:0]  head_count;
  logic        last_word;
  logic        port_close;
  logic [6:0]  since_start;
  logic [1:0]  since_end;
  logic        start_allowed;

  logic [11:0] expected_tone;
  logic [11:0] expected_offset;
  logic [11:0] range_span;
  logic        split;
  logic [5:0]  split_position;
  logic [5:0]  last_position;
  logic        in_split_half;
  logic        in_last_batch;
  logic        batch_end;
  logic        tone_match;
  logic        chain_start;
  logic        slot_active;
  logic [6:0]  slot;
  logic        intact;

  logic        vector_loaded;
  logic        vector_busy;
  logic        loading;
  logic        reading;
  logic [2:0]  load_row;
  logic        fetch_valid;
  logic [2:0]  fetch_row;
  logic [15:0] vector_mask;
  logic        low_used;
  logic        high_used;
  logic [31:0] low_sample;
  logic [31:0] high_sample;
  logic        final_write;

  logic [8:0]  drain;

  assign clear = ~reset_n | flush;

  // Factor port. Ready is registered, so the rules for the next word 0 are
  // checked two cycles ahead of the edge that may take it, which is
  // SLOT_CYCLES after the previous word 0 and GAP_CYCLES + 1 after its last word.
  assign take = factor_valid & factor_ready;
  assign factor_start = ~port_open & factor_first;
  assign factor_word = port_open & ~factor_first;
  assign start_taken = take & factor_start;
  assign port_close = take & factor_word & last_word;
  assign framing_error = take & ~factor_start & ~factor_word;

  // Ready stays low in a flush cycle, because the flush clears the vector
  // and the expected tone that a word 0 taken at the next edge would use
  assign start_allowed = enable & ~flush & vector_loaded
                       & since_start == 7'(SLOT_CYCLES - 2)
                       & since_end == 2'(GAP_CYCLES - 1);

  assign factor_accept = (port_open & ~port_close) | start_taken | (~port_open & start_allowed);

  // Words of the tone taken so far. The count runs a cycle behind, from the
  // input register, and the word taken at the last edge is added in the
  // compare, so that the factor port inputs reach no counter.
  always_ff @(posedge clk) begin
    if (!reset_n)
      head_count <= 7'd0;
    else if (head_valid && head_start)
      head_count <= 7'd1;
    else if (head_valid && head_word)
      head_count <= head_count + 7'd1;
  end

  always_comb begin
    if (head_valid && head_start)
      last_word = 1'b0;
    else if (head_valid && head_word)
      last_word = head_count == 7'(WORDS - 2);
    else
      last_word = head_count == 7'(WORDS - 1);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_open   <= 1'b0;
      since_start <= 7'(SLOT_CYCLES - 2);
      since_end   <= 2'(GAP_CYCLES - 1);
    end else begin
      if (take && factor_start) begin
        port_open   <= 1'b1;
        since_start <= 7'd0;
      end else begin
        if (port_close)
          port_open <= 1'b0;
        if (since_start != 7'(SLOT_CYCLES - 2))
          since_start <= since_start + 7'd1;
      end

      if (port_close)
        since_end <= 2'd0;
      else if (since_end != 2'(GAP_CYCLES - 1))
        since_end <= since_end + 2'd1;
    end
  end

  // Tone number check
  assign tone_match = head_tone == expected_tone;
  assign chain_start = head_valid & head_start & tone_match;
  assign tone_mismatch = head_valid & head_start & ~tone_match;
  assign tone_started = chain_start;

  // A line enabled now but outside the vector's mask is bypassed like a
  // disabled line, and the chain feed sends it a zero element
  always_ff @(posedge clk) begin
    if (chain_start) begin
      tone_shift   <= forget_shift;
      tone_enables <= line_enables & vector_mask;
      tone_number  <= head_tone;
    end
  end

  // Expected tone. In a range of two or more positions whose last position
  // has 32 tones or fewer, the last batch starts halfway through the position
  // before it.
  assign range_span = last_tone - first_tone;

  always_ff @(posedge clk) begin
    if (clear) begin
      split          <= range_span[11:6] != 6'd0 && !range_span[5];
      split_position <= range_span[11:6] - 6'd1;
      last_position  <= range_span[11:6];
    end
  end

  assign in_split_half = split && expected_offset[11:6] == split_position;
  assign in_last_batch = split && (expected_offset[11:6] == last_position || in_split_half && expected_offset[5]);
  assign batch_end = expected_tone == last_tone
                  || (in_split_half ? expected_offset[5:0] == 6'd31 : expected_offset[5:0] == 6'd63);

  always_ff @(posedge clk) begin
    if (clear) begin
      expected_tone   <= first_tone;
      expected_offset <= 12'd0;
    end else if (chain_start) begin
      if (expected_tone == last_tone) begin
        expected_tone   <= first_tone;
        expected_offset <= 12'd0;
      end else begin
        expected_tone   <= expected_tone + 12'd1;
        expected_offset <= expected_offset + 12'd1;
      end
    end
  end

  // Prefetch slots. Word w is in time only if it is in the input register in
  // slot w, which it can be only if every word before it was in time too.
  assign word_valid = chain_start | slot_active;
  assign word_index = slot_active ? slot : 7'd0;
  assign word_keep  = ~slot_active | (intact & head_valid & head_word);
  assign tone_broken = slot_active & slot == 7'(WORDS - 1) & ~word_keep;

  always_ff @(posedge clk) begin
    if (!reset_n)
      slot_active <= 1'b0;
    else if (chain_start)
      slot_active <= 1'b1;
    else if (slot == 7'(WORDS - 1))
      slot_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      slot   <= word_index + 7'd1;
      intact <= word_keep;
    end
  end

  // Vector load. The chain feed reads the vector until word 30 of the tone
  // has passed, and only then may the next one be written.
  assign read_enable = reading;
  assign read_row    = load_row;
  assign read_pair   = {expected_offset[5] ^ in_last_batch, expected_offset[4:1]};
  assign read_odd    = expected_offset[0];
  assign final_write = vector_write & vector_row == 3'd7;

  // Release the bank a cycle after the vector's last write, to keep the wide
  // bitmap clear off the tone compare
  always_ff @(posedge clk) begin
    if (clear) begin
      vector_loaded <= 1'b0;
      vector_busy   <= 1'b0;
      loading       <= 1'b0;
      reading       <= 1'b0;
      fetch_valid   <= 1'b0;
      vector_write  <= 1'b0;
      release_bank  <= 1'b0;
    end else begin
      release_bank <= final_write & batch_end;

      if (chain_start) begin
        vector_loaded <= 1'b0;
        vector_busy   <= 1'b1;
      end else if (final_write) begin
        vector_loaded <= 1'b1;
      end
      if (vector_done)
        vector_busy <= 1'b0;

      if (!loading && !vector_loaded && !vector_busy && read_ready) begin
        loading <= 1'b1;
        reading <= 1'b1;
      end
      if (reading && load_row == 3'd7)
        reading <= 1'b0;
      if (final_write)
        loading <= 1'b0;

      fetch_valid  <= reading;
      vector_write <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!loading)
      load_row <= 3'd0;
    else if (reading)
      load_row <= load_row + 3'd1;
  end

  // A line outside the bank's mask or disabled now gets a zero element. The
  // zeroing follows the sample registers, so the mask select drives one flop
  // and not the 64 data bits.
  always_ff @(posedge clk) begin
    fetch_row <= load_row;
    if (fetch_valid) begin
      vector_row  <= fetch_row;
      low_used    <= read_mask[{1'b0, fetch_row}] && line_enables[{1'b0, fetch_row}];
      high_used   <= read_mask[{1'b1, fetch_row}] && line_enables[{1'b1, fetch_row}];
      low_sample  <= read_low;
      high_sample <= read_high;
    end
  end

  assign vector_low  = low_used ? low_sample : 32'b0;
  assign vector_high = high_used ? high_sample : 32'b0;

  // The vector's copy of the bank mask keeps shrinking with LINES until the
  // tone starts, as the bank's own mask does. The last vector of a batch
  // starts after its bank has been released and its mask reloaded, so the
  // copy cannot be taken from the bank at the start.
  always_ff @(posedge clk) begin
    vector_mask <= (fetch_valid ? read_mask : vector_mask) & line_enables;
  end

  // Idle and flush. The drain count and the idle register take one cycle more
  // than a word's flight, so idle rises just after the last word has left the
  // output register, and falls at the edge that takes a word 0. Ready is a
  // flop, so a word 0 can still be taken at the edge at which the enable
  // falls and at the next one. The flush therefore waits until ready is low.
  always_ff @(posedge clk) begin
    if (!reset_n)
      drain <= 9'd0;
    else if (word_valid)
      drain <= 9'(FLIGHT_CYCLES - 1);
    else if (drain != 9'd0)
      drain <= drain - 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle  <= 1'b1;
      flush <= 1'b0;
    end else begin
      idle  <= ~port_open & ~start_taken & ~word_valid & drain == 9'd0;
      flush <= ~enable & idle & ~factor_ready;
    end
  end

  // Only tones whose vector is loaded are let in, one at a time. So the
  // expected tone holds while a vector loads, and the sample select that the
  // corner-turn buffer takes with each read is still current when the data
  // returns. Checks wait until reset has been seen, because the state before
  // it is arbitrary. The flag's initial value is for simulation only, and
  // nothing but the checks reads it.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && reset_n && chain_start)
      assert (vector_loaded && !slot_active && !vector_busy);
    if (reset_seen && reset_n && loading)
      assert (!chain_start);
  end

endmodule
