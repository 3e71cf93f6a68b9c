// Corner-turn buffer: two banks of two 256x64 macros, lines 0-7 and 8-15
module ondol_corner_turn (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [3:0]  write_macros,
  input  logic [2:0]  write_row,
  input  logic [4:0]  write_pair,
  input  logic [63:0] write_data,

  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [2:0]  read_row,
  input  logic [4:0]  read_pair,
  input  logic        read_odd,
  output logic [31:0] read_low,
  output logic [31:0] read_high
);

  logic                  read_bank_held;
  logic                  read_odd_held;
  logic [63:0]           low_word;
  logic [63:0]           high_word;
  logic [1:0][1:0][63:0] read_data;

  // Checks wait until reset has been seen, because the state before it is
  // arbitrary. The flag's initial value is for simulation only, and nothing
  // but the checks reads it.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    for (genvar half = 0; half < 2; half++) begin : gen_half
      logic written;
      logic read;

      assign written = write_macros[2*bank + half];
      assign read    = read_enable & read_bank == 1'(bank);

      ondol_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (written | read),
        .write      (written),
        .address    (written ? {write_row, write_pair} : {read_row, read_pair}),
        .write_data (write_data),
        .read_data  (read_data[bank][half])
      );

      // The gather writes only open banks and the scheduler reads only closed ones
      always @(posedge clk) begin
        if (reset_seen && reset_n)
          assert (!(written && read));
      end
    end
  end

  // Read data. The bank and the sample of the pair are picked here, next to
  // the macros, from selects held with the read.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank_held <= read_bank;
      read_odd_held  <= read_odd;
    end
  end

  assign low_word  = read_bank_held ? read_data[1][0] : read_data[0][0];
  assign high_word = read_bank_held ? read_data[1][1] : read_data[0][1];
  assign read_low  = low_word[32*read_odd_held +: 32];
  assign read_high = high_word[32*read_odd_held +: 32];

endmodule
