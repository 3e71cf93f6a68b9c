// AXI4-Lite register block on axi_clk
// Write address and data are caught in their own holding registers, in any
// order, and the write is carried out from those registers once both are in
// and the previous response has been taken. A read is likewise served from a
// held address, so a read and a write caught together read the old value.
module ondol_axi_regs (
  input  logic        axi_clk,
  input  logic        reset_n,
  input  logic        reset_port_n,

  // Address bits 1:0 and data bits 31:28 are never used
  // verilator lint_off UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        enable,
  output logic [3:0]  forget_shift,
  output logic [11:0] first_tone,
  output logic [11:0] last_tone,
  output logic [15:0] line_enables,
  output logic [3:0]  sticky_clear,

  input  logic        idle,
  input  logic        running,
  input  logic [3:0]  sticky,
  input  logic [31:0] tones,
  input  logic [31:0] mismatches,
  input  logic [31:0] drops,
  input  logic [31:0] underruns
);

  localparam logic [9:0] CONTROL    = 10'd0;
  localparam logic [9:0] FORGET     = 10'd1;
  localparam logic [9:0] RANGE      = 10'd2;
  localparam logic [9:0] LINES      = 10'd3;
  localparam logic [9:0] STATUS     = 10'd4;
  localparam logic [9:0] TONES      = 10'd5;
  localparam logic [9:0] MISMATCHES = 10'd6;
  localparam logic [9:0] DROPS      = 10'd7;
  localparam logic [9:0] UNDERRUNS  = 10'd8;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic        control_enable;
  logic        bvalid;
  logic        rvalid;

  logic        awready;
  logic        wready;
  logic        arready;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [9:0]  write_word;
  logic [27:0] write_data;
  logic        write_whole;
  logic [9:0]  read_word;
  logic        write_now;
  logic        read_now;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  logic [11:0] new_first;
  logic [11:0] new_last;
  logic [12:0] new_span;
  logic        forget_ok;
  logic        range_ok;
  logic        write_ok;
  logic [1:0]  write_response;
  logic [31:0] read_value;
  logic        read_mapped;

  // The core sees the enable drop as soon as this domain enters reset
  assign enable = control_enable & reset_n;

  // Handshakes
  assign s_axi_awready = awready & reset_n;
  assign s_axi_wready  = wready & reset_n;
  assign s_axi_arready = arready & reset_n;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  assign write_now = aw_full & w_full & ~bvalid;
  assign read_now  = ar_full & ~rvalid;

  assign aw_full_next = (aw_full & ~write_now) | aw_take;
  assign w_full_next  = (w_full & ~write_now) | w_take;
  assign ar_full_next = (ar_full & ~read_now) | ar_take;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      awready      <= 1'b0;
      wready       <= 1'b0;
      arready      <= 1'b0;
      aw_full      <= 1'b0;
      w_full       <= 1'b0;
      ar_full      <= 1'b0;
      bvalid       <= 1'b0;
      rvalid       <= 1'b0;
    end else begin
      awready <= ~aw_full_next;
      wready  <= ~w_full_next;
      arready <= ~ar_full_next;
      aw_full <= aw_full_next;
      w_full  <= w_full_next;
      ar_full <= ar_full_next;

      if (write_now)
        bvalid <= 1'b1;
      else if (s_axi_bready)
        bvalid <= 1'b0;

      if (read_now)
        rvalid <= 1'b1;
      else if (s_axi_rready)
        rvalid <= 1'b0;
    end
  end

  // Holding registers
  always_ff @(posedge axi_clk) begin
    if (aw_take)
      write_word <= s_axi_awaddr[11:2];
    if (w_take) begin
      write_data  <= s_axi_wdata[27:0];
      write_whole <= &s_axi_wstrb;
    end
    if (ar_take)
      read_word <= s_axi_araddr[11:2];
  end

  // Write checks
  assign new_first = write_data[11:0];
  assign new_last  = write_data[27:16];
  assign new_span  = {1'b0, new_last} - {1'b0, new_first};
  assign forget_ok = write_data[3:0] >= 4'd4 && write_data[3:0] <= 4'd10;
  assign range_ok  = !control_enable && idle && !new_span[12] && new_span[11:0] >= 12'd7;

  always_comb begin
    write_response = OKAY;
    if (write_word > UNDERRUNS)
      write_response = DECERR;
    else if (!write_whole)
      write_response = SLVERR;
    else if (write_word == FORGET && !forget_ok)
      write_response = SLVERR;
    else if (write_word == RANGE && !range_ok)
      write_response = SLVERR;
  end

  assign write_ok = write_now && write_response == OKAY;

  // Registers
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      control_enable <= 1'b0;
      forget_shift   <= 4'd4;
      first_tone     <= 12'd0;
      last_tone      <= 12'd2047;
      line_enables   <= 16'hffff;
      sticky_clear   <= 4'b0;
    end else begin
      if (write_ok && write_word == CONTROL)
        control_enable <= write_data[0];
      if (write_ok && write_word == FORGET)
        forget_shift <= write_data[3:0];
      if (write_ok && write_word == RANGE) begin
        first_tone <= new_first;
        last_tone  <= new_last;
      end
      if (write_ok && write_word == LINES)
        line_enables <= write_data[15:0];

      // One cycle of this clock is seen by the core as one rising edge
      if (write_ok && write_word == STATUS)
        sticky_clear <= write_data[5:2];
      else
        sticky_clear <= 4'b0;
    end
  end

  // Read data
  always_comb begin
    read_mapped = 1'b1;
    read_value  = 32'b0;
    case (read_word)
      CONTROL:    read_value = {31'b0, control_enable};
      FORGET:     read_value = {28'b0, forget_shift};
      RANGE:      read_value = {4'b0, last_tone, 4'b0, first_tone};
      LINES:      read_value = {16'b0, line_enables};
      STATUS:     read_value = {26'b0, sticky, running, idle};
      TONES:      read_value = tones;
      MISMATCHES: read_value = mismatches;
      DROPS:      read_value = drops;
      UNDERRUNS:  read_value = underruns;
      default:    read_mapped = 1'b0;
    endcase
  end

  // Response valids
  // AXI lets ARESETn fall at any time and wants both valids low from then on,
  // so we gate them with the raw reset port rather than the synchronised one.
  // The flops clear under the synchronised reset, which outlasts the pin by two
  // edges, so the valids stay low on release.
  assign s_axi_bvalid = bvalid & reset_port_n;
  assign s_axi_rvalid = rvalid & reset_port_n;

  // Responses
  always_ff @(posedge axi_clk) begin
    if (write_now)
      s_axi_bresp <= write_response;
    if (read_now) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? OKAY : DECERR;
    end
  end

endmodule
