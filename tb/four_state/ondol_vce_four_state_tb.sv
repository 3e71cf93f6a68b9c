// Four-state reset check of ondol_vce
`timescale 1ns / 1ps

module ondol_vce_four_state_tb;

  // The period is rounded to the picosecond so that a reset held for whole
  // periods keeps its phase. A zero-delay simulation doesn't see the 0.5 ps.
  localparam real PERIOD_NS = 0.944;
  localparam int BEFORE_CYCLES = 4;
  localparam int SETTLE_CYCLES = 30;
  localparam int REPORT_LIMIT = 20;
  localparam real POWER_UP_PHASE_NS = 0.2;

  // Minimum reset lengths in clk periods, four of axi_clk for the AXI reset
  localparam int CORE_RESET_CYCLES = 5;
  localparam int AXI_RESET_CYCLES = 8;

  // Every word of the chain leaves factor_out 327 cycles after its tone was
  // accepted, so a valid bit left anywhere in the chain shows within this run
  localparam int IDLE_CYCLES = 400;

  // Run options
  string reset_case = "together";
  real phase_ns = 0.2;

  // Clocks, axi_clk rising with every other rising edge of clk
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  // Device under test, with every data input unknown and every valid low
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         factor_in_valid = 1'b0;
  logic         factor_in_first = 1'b0;
  logic [11:0]  factor_in_tone = 'x;
  logic [127:0] factor_in_data = 'x;
  wire          factor_in_ready;
  logic         error_in_valid = 1'b0;
  logic [3:0]   error_in_line = 'x;
  logic [11:0]  error_in_tone = 'x;
  logic [63:0]  error_in_data = 'x;
  wire          error_in_ready;
  wire          factor_out_valid;
  wire          factor_out_first;
  wire  [11:0]  factor_out_tone;
  wire  [127:0] factor_out_data;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = 'x;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = 'x;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [6:0]   scan_in = 'x;
  wire  [6:0]   scan_out;

  ondol_vce dut (.*);

  // Errors
  int core_cycle = 0;
  int errors = 0;

  // Any X or Z bit makes the reduction X. Icarus 13 gets $isunknown of a
  // concatenation wrong, so this is used instead.
  function automatic bit unknown(logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR clk cycle %0d: %s", core_cycle, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("further errors are counted but not printed");
  endfunction

  // Core monitor
  // Each reset passes two synchroniser flops, so a domain's logic is in reset
  // at an edge when the pin was low two edges before. Readies must be low at
  // that edge already, and valids from the edge after.
  logic [1:0] core_pin_low = 2'b0;
  logic       core_in_reset = 1'b0;
  logic       core_was_in_reset = 1'b0;
  bit         core_taken = 1'b0;
  int         core_checked = 0;
  int         core_held = 0;
  int         core_unknown_before = 0;

  always @(posedge clk) begin
    core_cycle++;
    core_in_reset = core_pin_low[1];

    if (core_in_reset && (factor_in_ready !== 1'b0 || error_in_ready !== 1'b0))
      fail($sformatf("factor_in_ready/error_in_ready %b/%b in reset", factor_in_ready, error_in_ready));

    if (core_in_reset && core_was_in_reset) begin
      core_held++;
      if (factor_out_valid !== 1'b0 || factor_out_first !== 1'b0)
        fail($sformatf("factor_out_valid/first %b/%b in reset", factor_out_valid, factor_out_first));
    end

    if (core_was_in_reset)
      core_taken = 1'b1;

    if (!core_taken && unknown({factor_in_ready, error_in_ready, factor_out_valid, factor_out_first}))
      core_unknown_before++;

    if (core_taken) begin
      core_checked++;
      if (unknown({factor_in_ready, error_in_ready, factor_out_valid, factor_out_first}))
        fail($sformatf("core outputs unknown: factor_in_ready %b, error_in_ready %b, factor_out_valid %b, factor_out_first %b",
                       factor_in_ready, error_in_ready, factor_out_valid, factor_out_first));
    end

    core_was_in_reset = core_in_reset;
    core_pin_low = {core_pin_low[0], !rst_n};
  end

  // AXI monitor
  // The response valids are also gated by the pin itself, so they must be low
  // at every edge at which axi_rst_n is low, even with their flops unknown.
  logic [1:0] axi_pin_low = 2'b0;
  logic       axi_in_reset = 1'b0;
  logic       axi_was_in_reset = 1'b0;
  bit         axi_taken = 1'b0;
  int         axi_checked = 0;
  int         axi_held = 0;
  int         axi_pin_held = 0;
  int         axi_unknown_before = 0;

  always @(posedge axi_clk) begin
    axi_in_reset = axi_pin_low[1];

    if (axi_in_reset && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail($sformatf("s_axi_awready/wready/arready %b/%b/%b in reset",
                     s_axi_awready, s_axi_wready, s_axi_arready));

    if (!axi_rst_n) begin
      axi_pin_held++;
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("s_axi_bvalid/rvalid %b/%b with axi_rst_n low", s_axi_bvalid, s_axi_rvalid));
    end

    if (axi_in_reset && axi_was_in_reset) begin
      axi_held++;
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("s_axi_bvalid/rvalid %b/%b in reset", s_axi_bvalid, s_axi_rvalid));
    end

    if (axi_was_in_reset)
      axi_taken = 1'b1;

    if (!axi_taken && unknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      axi_unknown_before++;

    if (axi_taken) begin
      axi_checked++;
      if (unknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail($sformatf("AXI outputs unknown: awready %b, wready %b, arready %b, bvalid %b, rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end

    axi_was_in_reset = axi_in_reset;
    axi_pin_low = {axi_pin_low[0], !axi_rst_n};
  end

  // Resets
  // A reset starts phase_ns after a rising edge of axi_clk, which is also one
  // of clk, and lasts a whole number of clk periods, so it ends at the same
  // phase. A phase beyond one clk period starts between two axi_clk edges.
  task automatic reset(int core_cycles, int axi_cycles, real phase);
    @(posedge axi_clk);
    #(phase);
    if (core_cycles > 0) rst_n = 1'b0;
    if (axi_cycles > 0) axi_rst_n = 1'b0;
    fork
      if (core_cycles > 0) begin
        #(core_cycles * PERIOD_NS);
        rst_n = 1'b1;
      end
      if (axi_cycles > 0) begin
        #(axi_cycles * PERIOD_NS);
        axi_rst_n = 1'b1;
      end
    join
  endtask

  // One AXI write, with its address and data known only while they are offered
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;

    @(posedge axi_clk);
    #(PERIOD_NS / 4);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    while (!address_done || !data_done) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      #(PERIOD_NS / 4);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
    end
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("write of %h to %h answered %b", data, address, s_axi_bresp));
  endtask

  // Run
  bit core_only;

  initial begin
    void'($value$plusargs("case=%s", reset_case));
    void'($value$plusargs("phase_ns=%f", phase_ns));

    $display("case %s, phase %.3f ns after an axi_clk edge", reset_case, phase_ns);
    $display("checked outputs: factor_in_ready error_in_ready factor_out_valid factor_out_first");
    $display("checked outputs: s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid");

    if (reset_case == "from_zero") begin
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      #(AXI_RESET_CYCLES * PERIOD_NS + phase_ns);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;

    // Both released together, or each after its own minimum, which lets the
    // core out of reset four cycles before the AXI registers
    end else if (reset_case == "together") begin
      repeat (BEFORE_CYCLES) @(posedge axi_clk);
      reset(AXI_RESET_CYCLES, AXI_RESET_CYCLES, phase_ns);

    end else if (reset_case == "together_minimum") begin
      repeat (BEFORE_CYCLES) @(posedge axi_clk);
      reset(CORE_RESET_CYCLES, AXI_RESET_CYCLES, phase_ns);

    // One domain's reset while the other runs, with the enable set, so that
    // error_in_ready is high when either reset arrives
    end else if (reset_case == "core_alone" || reset_case == "axi_alone") begin
      core_only = reset_case == "core_alone";
      repeat (BEFORE_CYCLES) @(posedge axi_clk);
      reset(AXI_RESET_CYCLES, AXI_RESET_CYCLES, POWER_UP_PHASE_NS);
      repeat (SETTLE_CYCLES) @(posedge clk);
      axi_write(12'h000, 32'h1);
      repeat (SETTLE_CYCLES) @(posedge clk);
      #(PERIOD_NS / 4);

      $display("before the reset: error_in_ready %b, s_axi_awready %b", error_in_ready, s_axi_awready);
      if (error_in_ready !== 1'b1 || !core_only && s_axi_awready !== 1'b1)
        fail("a ready that the reset must drop was not high before it");
      if (core_only)
        reset(CORE_RESET_CYCLES, 0, phase_ns);
      else
        reset(0, AXI_RESET_CYCLES, phase_ns);

    end else begin
      $fatal(1, "unknown case %s", reset_case);
    end

    repeat (IDLE_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4);

    if (!core_taken || !axi_taken)
      fail("a reset never took effect");
    if (core_unknown_before == 0 || axi_unknown_before == 0)
      fail("the outputs were never unknown before the first reset, so the run did not start from X");
    $display("unchecked outputs unknown at the end: factor_out_tone %b, factor_out_data %b, bresp %b, rresp %b, rdata %b, scan_out %b",
             unknown(factor_out_tone), unknown(factor_out_data), unknown(s_axi_bresp),
             unknown(s_axi_rresp), unknown(s_axi_rdata), unknown(scan_out));
    $display("outputs unknown before the first reset took effect: %0d clk edges, %0d axi_clk edges",
             core_unknown_before, axi_unknown_before);
    $display("%0d clk edges checked, %0d with factor_out held in reset; %0d axi_clk edges checked, %0d with the responses held in reset, %0d with axi_rst_n low; %0d errors",
             core_checked, core_held, axi_checked, axi_held, axi_pin_held, errors);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $fatal(1, "FOUR-STATE FAIL");
  end

endmodule
