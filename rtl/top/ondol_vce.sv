// Ondol-VCE top level
module ondol_vce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         factor_in_valid,
  output logic         factor_in_ready,
  input  logic         factor_in_first,
  input  logic [11:0]  factor_in_tone,
  input  logic [127:0] factor_in_data,

  input  logic         error_in_valid,
  output logic         error_in_ready,
  input  logic [3:0]   error_in_line,
  input  logic [11:0]  error_in_tone,
  input  logic [63:0]  error_in_data,

  output logic         factor_out_valid,
  output logic         factor_out_first,
  output logic [11:0]  factor_out_tone,
  output logic [127:0] factor_out_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         test_mode,
  input  logic         scan_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [6:0]   scan_out
);

  localparam int TILES = 16;

  logic         core_reset_n;
  logic         array_reset_n;
  logic         axi_reset_n;

  logic         enable;
  logic [3:0]   forget_shift;
  logic [11:0]  first_tone;
  logic [11:0]  last_tone;
  logic [15:0]  line_enables;
  logic [3:0]   sticky_clear;
  logic         running;
  logic [3:0]   sticky;
  logic [31:0]  tones;
  logic [31:0]  mismatches;
  logic [31:0]  drops;
  logic [31:0]  underruns;

  logic         tone_started;
  logic         tone_mismatch;
  logic         tone_broken;
  logic         framing_error;
  logic         report_dropped;
  logic         flush;
  logic         idle;

  logic         factor_accept;
  logic         factor_start;
  logic         factor_word;
  logic         head_valid;
  logic         head_start;
  logic         head_word;
  logic [11:0]  head_tone;
  logic [127:0] head_data;

  logic [3:0]   bank_write_macros;
  logic [2:0]   bank_write_row;
  logic [4:0]   bank_write_pair;
  logic [63:0]  bank_write_data;
  logic         release_bank;
  logic         read_bank;
  logic         read_ready;
  logic [15:0]  read_mask;
  logic         read_enable;
  logic [2:0]   read_row;
  logic [4:0]   read_pair;
  logic         read_odd;
  logic [31:0]  read_low;
  logic [31:0]  read_high;

  logic         vector_write;
  logic [2:0]   vector_row;
  logic [31:0]  vector_low;
  logic [31:0]  vector_high;
  logic         vector_done;

  logic         word_valid;
  logic         word_keep;
  logic [6:0]   word_index;
  logic [3:0]   tone_shift;
  logic [15:0]  tone_enables;
  logic [11:0]  tone_number;

  logic         fetched_valid;
  logic         fetched_keep;
  logic [6:0]   fetched_index;
  logic [127:0] fetched_data;
  logic         scaled_valid;
  logic         scaled_keep;
  logic [6:0]   scaled_index;
  logic [127:0] scaled_data;

  logic         tone_end;
  logic         tone_end_broken;

  logic [TILES:0]        chain_valid;
  logic [TILES:0]        chain_first;
  logic [TILES:0][127:0] chain_data;
  // Tile 15's side lane, index and enables end here
  // verilator lint_off UNUSEDSIGNAL
  logic [TILES:0][31:0]  chain_side;
  logic [TILES:0][3:0]   chain_index;
  logic [TILES:0][15:0]  chain_enables;
  // verilator lint_on UNUSEDSIGNAL
  logic [TILES:0][11:0]  chain_tone;
  logic [TILES:0][3:0]   chain_scan;

  // Resets
  ondol_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_n    (core_reset_n)
  );

  // The tiles take the core reset one cycle later, from a register that the
  // placer puts between the west strip and the array. A single cycle from
  // the synchroniser does not reach the far tiles.
  always_ff @(posedge clk) begin
    array_reset_n <= core_reset_n;
  end

  ondol_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .reset_in_n (axi_rst_n),
    .reset_n    (axi_reset_n)
  );

  // Registers and status
  ondol_axi_regs u_axi_regs (
    .axi_clk       (axi_clk),
    .reset_n       (axi_reset_n),
    .reset_port_n  (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .enable        (enable),
    .forget_shift  (forget_shift),
    .first_tone    (first_tone),
    .last_tone     (last_tone),
    .line_enables  (line_enables),
    .sticky_clear  (sticky_clear),
    .idle          (idle),
    .running       (running),
    .sticky        (sticky),
    .tones         (tones),
    .mismatches    (mismatches),
    .drops         (drops),
    .underruns     (underruns)
  );

  ondol_status u_status (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .enable         (enable),
    .tone_started   (tone_started),
    .tone_mismatch  (tone_mismatch),
    .report_dropped (report_dropped),
    .tone_broken    (tone_broken),
    .framing_error  (framing_error),
    .sticky_clear   (sticky_clear),
    .running        (running),
    .sticky         (sticky),
    .tones          (tones),
    .mismatches     (mismatches),
    .drops          (drops),
    .underruns      (underruns)
  );

  // Factor input register. It never stalls, because every word goes to the
  // prefetch macros or is dropped in the cycle after it.
  ondol_skid_buffer #(
    .WIDTH  (142),
    .STALLS (1'b0)
  ) u_factor_skid (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .accept    (factor_accept),
    .in_valid  (factor_in_valid),
    .in_ready  (factor_in_ready),
    .in_data   ({factor_start, factor_word, factor_in_tone, factor_in_data}),
    .out_valid (head_valid),
    .out_ready (1'b1),
    .out_data  ({head_start, head_word, head_tone, head_data})
  );

  // Error reports
  ondol_error_gather u_error_gather (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .flush          (flush),
    .enable         (enable),
    .first_tone     (first_tone),
    .last_tone      (last_tone),
    .line_enables   (line_enables),
    .error_in_valid (error_in_valid),
    .error_in_ready (error_in_ready),
    .error_in_line  (error_in_line),
    .error_in_tone  (error_in_tone),
    .error_in_data  (error_in_data),
    .write_macros   (bank_write_macros),
    .write_row      (bank_write_row),
    .write_pair     (bank_write_pair),
    .write_data     (bank_write_data),
    .release_bank   (release_bank),
    .read_bank      (read_bank),
    .read_ready     (read_ready),
    .read_mask      (read_mask),
    .report_dropped (report_dropped)
  );

  ondol_corner_turn u_corner_turn (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .write_macros (bank_write_macros),
    .write_row    (bank_write_row),
    .write_pair   (bank_write_pair),
    .write_data   (bank_write_data),
    .read_enable  (read_enable),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_pair    (read_pair),
    .read_odd     (read_odd),
    .read_low     (read_low),
    .read_high    (read_high)
  );

  // Tones
  ondol_tone_scheduler u_tone_scheduler (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .enable        (enable),
    .forget_shift  (forget_shift),
    .first_tone    (first_tone),
    .last_tone     (last_tone),
    .line_enables  (line_enables),
    .factor_valid  (factor_in_valid),
    .factor_first  (factor_in_first),
    .factor_ready  (factor_in_ready),
    .factor_accept (factor_accept),
    .factor_start  (factor_start),
    .factor_word   (factor_word),
    .head_valid    (head_valid),
    .head_start    (head_start),
    .head_word     (head_word),
    .head_tone     (head_tone),
    .word_valid    (word_valid),
    .word_keep     (word_keep),
    .word_index    (word_index),
    .tone_shift    (tone_shift),
    .tone_enables  (tone_enables),
    .tone_number   (tone_number),
    .read_ready    (read_ready),
    .read_mask     (read_mask),
    .release_bank  (release_bank),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .read_pair     (read_pair),
    .read_odd      (read_odd),
    .read_low      (read_low),
    .read_high     (read_high),
    .vector_write  (vector_write),
    .vector_row    (vector_row),
    .vector_low    (vector_low),
    .vector_high   (vector_high),
    .vector_done   (vector_done),
    .flush         (flush),
    .idle          (idle),
    .tone_started  (tone_started),
    .tone_mismatch (tone_mismatch),
    .tone_broken   (tone_broken),
    .framing_error (framing_error)
  );

  ondol_factor_prefetch u_factor_prefetch (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .word_valid (word_valid),
    .word_keep  (word_keep),
    .word_index (word_index),
    .word_data  (head_data),
    .out_valid  (fetched_valid),
    .out_keep   (fetched_keep),
    .out_index  (fetched_index),
    .out_data   (fetched_data)
  );

  ondol_forget_scaler u_forget_scaler (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .shift     (tone_shift),
    .in_valid  (fetched_valid),
    .in_keep   (fetched_keep),
    .in_index  (fetched_index),
    .in_data   (fetched_data),
    .out_valid (scaled_valid),
    .out_keep  (scaled_keep),
    .out_index (scaled_index),
    .out_data  (scaled_data)
  );

  ondol_chain_feed u_chain_feed (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .test_mode     (test_mode),
    .in_valid      (scaled_valid),
    .in_keep       (scaled_keep),
    .in_index      (scaled_index),
    .in_data       (scaled_data),
    .tone_enables  (tone_enables),
    .tone_number   (tone_number),
    .vector_write  (vector_write),
    .vector_row    (vector_row),
    .vector_low    (vector_low),
    .vector_high   (vector_high),
    .vector_done   (vector_done),
    .tone_end      (tone_end),
    .tone_broken   (tone_end_broken),
    .chain_valid   (chain_valid[0]),
    .chain_first   (chain_first[0]),
    .chain_data    (chain_data[0]),
    .chain_side    (chain_side[0]),
    .chain_index   (chain_index[0]),
    .chain_enables (chain_enables[0]),
    .chain_tone    (chain_tone[0])
  );

  // Tile array, chained in index order with no register between tiles
  assign chain_scan[0] = scan_in[3:0];

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    ondol_tile u_tile (
      .clk               (clk),
      .rst_n             (array_reset_n),
      .chain_in_valid    (chain_valid[tile]),
      .chain_in_first    (chain_first[tile]),
      .chain_in_data     (chain_data[tile]),
      .chain_in_side     (chain_side[tile]),
      .chain_in_index    (chain_index[tile]),
      .chain_in_enables  (chain_enables[tile]),
      .chain_in_tone     (chain_tone[tile]),
      .chain_out_valid   (chain_valid[tile+1]),
      .chain_out_first   (chain_first[tile+1]),
      .chain_out_data    (chain_data[tile+1]),
      .chain_out_side    (chain_side[tile+1]),
      .chain_out_index   (chain_index[tile+1]),
      .chain_out_enables (chain_enables[tile+1]),
      .chain_out_tone    (chain_tone[tile+1]),
      .test_mode         (test_mode),
      .scan_enable       (scan_enable),
      .scan_in           (chain_scan[tile]),
      .scan_out          (chain_scan[tile+1])
    );
  end

  // Output
  ondol_output_stage u_output_stage (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .tone_end         (tone_end),
    .tone_broken      (tone_end_broken),
    .chain_valid      (chain_valid[TILES]),
    .chain_first      (chain_first[TILES]),
    .chain_data       (chain_data[TILES]),
    .chain_tone       (chain_tone[TILES]),
    .factor_out_valid (factor_out_valid),
    .factor_out_first (factor_out_first),
    .factor_out_tone  (factor_out_tone),
    .factor_out_data  (factor_out_data)
  );

  // Scan chains 4 to 6 are stitched after synthesis
  assign scan_out = {3'b0, chain_scan[TILES]};

endmodule
