// Scan shift testbench for the gate netlist of ondol_tile, or of ondol_vce with SCAN_TOP

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 7;
`else
  localparam int Chains = 4;
`endif

  logic              scan_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Shift mode: the scan clock on every clock port, gates held open
`ifdef SCAN_TOP
  ondol_vce dut (
      .clk               (scan_clk),
      .rst_n             (1'b1),
      .axi_clk           (scan_clk),
      .axi_rst_n         (1'b1),
      .factor_in_valid   (1'b0),
      .factor_in_ready   (),
      .factor_in_first   (1'b0),
      .factor_in_tone    ('0),
      .factor_in_data    ('0),
      .error_in_valid    (1'b0),
      .error_in_ready    (),
      .error_in_line     ('0),
      .error_in_tone     ('0),
      .error_in_data     ('0),
      .factor_out_valid  (),
      .factor_out_first  (),
      .factor_out_tone   (),
      .factor_out_data   (),
      .s_axi_awvalid     (1'b0),
      .s_axi_awready     (),
      .s_axi_awaddr      ('0),
      .s_axi_wvalid      (1'b0),
      .s_axi_wready      (),
      .s_axi_wdata       ('0),
      .s_axi_wstrb       ('0),
      .s_axi_bvalid      (),
      .s_axi_bready      (1'b0),
      .s_axi_bresp       (),
      .s_axi_arvalid     (1'b0),
      .s_axi_arready     (),
      .s_axi_araddr      ('0),
      .s_axi_rvalid      (),
      .s_axi_rready      (1'b0),
      .s_axi_rdata       (),
      .s_axi_rresp       (),
      .test_mode         (1'b1),
      .scan_enable       (1'b1),
      .scan_in           (scan_in),
      .scan_out          (scan_out)
  );
`else
  ondol_tile dut (
      .clk               (scan_clk),
      .rst_n             (1'b1),
      .chain_in_valid    (1'b0),
      .chain_in_first    (1'b0),
      .chain_in_data     ('0),
      .chain_in_side     ('0),
      .chain_in_index    ('0),
      .chain_in_enables  ('0),
      .chain_in_tone     ('0),
      .chain_out_valid   (),
      .chain_out_first   (),
      .chain_out_data    (),
      .chain_out_side    (),
      .chain_out_index   (),
      .chain_out_enables (),
      .chain_out_tone    (),
      .test_mode         (1'b1),
      .scan_enable       (1'b1),
      .scan_in           (scan_in),
      .scan_out          (scan_out)
  );
`endif

  // 100 MHz, rising edges at 5 ns + 10 ns k
  always #5 scan_clk = ~scan_clk;

  // scan_in changes 1 ns after the falling edge, and scan_out is recorded
  // 1 ns before the rising edge, so a chain of n flops returns the bit driven
  // in cycle k in the record of cycle k + n
  string stimulus_path, response_path;
  int    stimulus_file, response_file, cycles;
  logic [Chains-1:0] word;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path))
      $fatal(1, "scan_shift_tb: +stimulus= and +response= are required");
    stimulus_file = $fopen(stimulus_path, "r");
    if (stimulus_file == 0) $fatal(1, "scan_shift_tb: cannot read %s", stimulus_path);
    response_file = $fopen(response_path, "w");
    if (response_file == 0) $fatal(1, "scan_shift_tb: cannot write %s", response_path);

    #1;
    cycles = 0;
    while ($fscanf(stimulus_file, "%h\n", word) == 1) begin
      scan_in = word;
      #3;
      $fwrite(response_file, "%b\n", scan_out);
      #7;
      cycles++;
    end
    $fclose(stimulus_file);
    $fclose(response_file);
    $display("scan_shift_tb: %0d cycles", cycles);
    $finish;
  end

endmodule
