// Forgetting scaler: V' = rnd(V (2^k - 1), k) on every half of words 0 to 33.
// With q = V >>> k this is V' = V - q - c, where the rounding bit c is V[k-1]
// for a negative V, and V[k-1] with any of V[k-2:0] set for the others. We
// take q and c in the first stage, straight from the SRAM read, and form
// V + ~q + ~c with one adder in the second.
module ondol_forget_scaler (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [3:0]   shift,
  input  logic         in_valid,
  input  logic         in_keep,
  input  logic [6:0]   in_index,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic         out_keep,
  output logic [6:0]   out_index,
  output logic [127:0] out_data
);

  localparam int R_WORDS = 34;
  localparam int MIN_SHIFT = 4;
  localparam int MAX_SHIFT = 10;

  logic                   scaled;
  logic                   mid_valid;
  logic                   mid_keep;
  logic [6:0]             mid_index;
  logic [7:0][15:0]       mid_value;
  logic [7:0][15:0]       mid_minus;
  logic [7:0]             mid_carry;
  logic [2:0]             extra_shift;
  logic [MAX_SHIFT-1:0]   round_bit;
  logic [MAX_SHIFT-2:0]   below_round;

  // The shift changes only when a tone starts, a cycle before the tone's first
  // word arrives here, so its decoded forms can be registered. FORGET accepts
  // k from 4 to 10 only, so q needs a fixed shift and one of seven steps, and
  // the rounding looks at bits 0 to 9.
  always_ff @(posedge clk) begin
    extra_shift <= 3'(shift - 4'(MIN_SHIFT));
    round_bit   <= MAX_SHIFT'(1) << (shift - 4'd1);
    below_round <= (MAX_SHIFT - 1)'((MAX_SHIFT'(1) << (shift - 4'd1)) - MAX_SHIFT'(1));
  end

  // Flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      out_valid <= mid_valid;
    end
  end

  // Quotient and rounding bit. Words of the Q section pass with
  // V + ~0 + 1 = V.
  assign scaled = in_index < 7'(R_WORDS);

  always_ff @(posedge clk) begin
    mid_keep  <= in_keep;
    mid_index <= in_index;
    for (int half = 0; half < 8; half++) begin
      logic [15:0] value;
      logic [15:0] quotient;
      logic        round_up;

      value = in_data[16*half +: 16];
      quotient = 16'($signed(16'($signed(value) >>> MIN_SHIFT)) >>> extra_shift);
      round_up = |(value[MAX_SHIFT-1:0] & round_bit) && (value[15] || |(value[MAX_SHIFT-2:0] & below_round));

      mid_value[half] <= value;
      mid_minus[half] <= scaled ? ~quotient : 16'hffff;
      mid_carry[half] <= scaled ? ~round_up : 1'b1;
    end
  end

  // Add, with the rounding in the carry input
  always_ff @(posedge clk) begin
    out_keep  <= mid_keep;
    out_index <= mid_index;
    for (int half = 0; half < 8; half++)
      out_data[16*half +: 16] <= 16'(({mid_value[half], 1'b1} + {mid_minus[half], mid_carry[half]}) >> 1);
  end

endmodule
