// Four-state reset check of ondol_tile, for the RTL and the routed netlist
`timescale 1ns / 1ps

module ondol_tile_four_state_tb;

  // The period is rounded to the picosecond so that a reset held for whole
  // periods keeps its phase. A zero-delay simulation doesn't see the 0.5 ps.
  localparam real PERIOD_NS = 0.944;
  localparam int BEFORE_CYCLES = 3;
  localparam int REPORT_LIMIT = 20;

  // A valid bit left in the delay line leaves within 20 cycles
  localparam int IDLE_CYCLES = 60;

  // Run options
  string reset_case = "phase";
  real phase_ns = 0.2;
  int reset_cycles = 4;
  bit first_unknown = 1'b0;

  // Clock
  logic clk = 1'b0;

  initial forever #(PERIOD_NS / 2) clk = ~clk;

  // Device under test, with every data input unknown
  logic         rst_n = 1'b1;
  logic         chain_in_valid = 1'b0;
  logic         chain_in_first = 1'b0;
  logic [127:0] chain_in_data = 'x;
  logic [31:0]  chain_in_side = 'x;
  logic [3:0]   chain_in_index = 'x;
  logic [15:0]  chain_in_enables = 'x;
  logic [11:0]  chain_in_tone = 'x;
  wire          chain_out_valid;
  wire          chain_out_first;
  wire  [127:0] chain_out_data;
  wire  [31:0]  chain_out_side;
  wire  [3:0]   chain_out_index;
  wire  [15:0]  chain_out_enables;
  wire  [11:0]  chain_out_tone;
  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [3:0]   scan_in = 'x;
  wire  [3:0]   scan_out;

  ondol_tile dut (.*);

  // Errors
  int cycle = 0;
  int errors = 0;
  int edges_checked = 0;
  int edges_in_reset = 0;
  int edges_unknown_before = 0;

  // Any X or Z bit makes the reduction X. Icarus 13 gets $isunknown of a
  // concatenation wrong, so this is used instead.
  function automatic bit unknown(logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("further errors are counted but not printed");
  endfunction

  // Monitor
  // The tile registers rst_n once, so its logic is in reset at an edge when
  // the pin was low at the edge before. The flags are cleared at the first
  // such edge and must read 0 at every later one while the reset lasts.
  logic pin_low = 1'b0;
  logic in_reset = 1'b0;
  logic was_in_reset = 1'b0;
  bit   reset_taken = 1'b0;

  always @(posedge clk) begin
    cycle++;
    in_reset = pin_low;

    if (in_reset && was_in_reset) begin
      edges_in_reset++;
      if (chain_out_valid !== 1'b0 || chain_out_first !== 1'b0)
        fail($sformatf("valid/first %b/%b in reset", chain_out_valid, chain_out_first));
    end

    if (was_in_reset)
      reset_taken = 1'b1;

    if (!reset_taken && unknown({chain_out_valid, chain_out_first}))
      edges_unknown_before++;

    if (reset_taken) begin
      edges_checked++;
      if (unknown({chain_out_valid, chain_out_first}))
        fail($sformatf("valid/first %b/%b after reset", chain_out_valid, chain_out_first));
    end

    was_in_reset = in_reset;
    pin_low = !rst_n;
  end

  // Run
  initial begin
    void'($value$plusargs("case=%s", reset_case));
    void'($value$plusargs("phase_ns=%f", phase_ns));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("first_unknown=%d", first_unknown));

    // The first flag has a meaning only on a valid word
    if (first_unknown)
      chain_in_first = 1'bx;

    if (reset_case == "from_zero")
      $display("case %s, rst_n low from time zero for %0d cycles, chain_in_first %b",
               reset_case, reset_cycles, chain_in_first);
    else
      $display("case %s, rst_n low for %0d cycles from %.3f ns after an edge, chain_in_first %b",
               reset_case, reset_cycles, phase_ns, chain_in_first);
    $display("checked outputs: chain_out_valid chain_out_first");

    if (reset_case == "from_zero") begin
      rst_n = 1'b0;
      repeat (reset_cycles) @(posedge clk);
      #(phase_ns);
    end else begin
      repeat (BEFORE_CYCLES) @(posedge clk);
      #(phase_ns);
      rst_n = 1'b0;
      repeat (reset_cycles) @(posedge clk);
      #(phase_ns);
    end
    rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4);

    if (!reset_taken)
      fail("the reset never took effect");
    if (edges_unknown_before == 0)
      fail("the flags were never unknown before the reset, so the run did not start from X");
    $display("unchecked outputs unknown at the end: index %b, enables %b, tone %b, data %b, side %b",
             unknown(chain_out_index), unknown(chain_out_enables), unknown(chain_out_tone),
             unknown(chain_out_data), unknown(chain_out_side));
    $display("flags unknown at %0d edges before the reset took effect", edges_unknown_before);
    $display("%0d edges checked, %0d of them with the flags held in reset, %0d errors",
             edges_checked, edges_in_reset, errors);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $fatal(1, "FOUR-STATE FAIL");
  end

endmodule
