// Self-checking testbench of ondol_vce, driven by the scenario files of model/gen_top_cases.py

module ondol_vce_tb;

  localparam int WORDS = 98;
  localparam int SLOT = 102;
  localparam int LATENCY_LIMIT = 330;
  localparam int SPEC_LATENCY = 327;
  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_TONES = 560;
  localparam int MAX_REPORTS = 6144;
  localparam int AXI_TIMEOUT = 64;

  // A tone that starts later than this after axi_rst_n falls means the enable
  // crossed without its reset: two synchroniser edges, the register edge and
  // the registered ready take about 10 clk cycles, and the rest is margin.
  localparam int AXI_RESET_REACH = 16;
  localparam int CORE_RESET_MIN = 5;

  localparam logic [11:0] CONTROL = 12'h000, FORGET = 12'h004, RANGE = 12'h008, LINES = 12'h00C,
                          STATUS = 12'h010, TONES = 12'h014, MISMATCHES = 12'h018,
                          DROPS = 12'h01C, UNDERRUNS = 12'h020;
  localparam logic [1:0] OKAY = 2'b00, SLVERR = 2'b10, DECERR = 2'b11;
  localparam int IDLE = 0, RUNNING = 1, UNDERRUN = 2, MISMATCH = 3, DROPPED = 4, FRAMING = 5;
  localparam logic [31:0] RANGE_RESET = 32'h07FF_0000;

  // Ports
  logic         clk = 0, axi_clk = 0;
  logic         rst_n = 0, axi_rst_n = 0;
  logic         factor_in_valid = 0, factor_in_first = 0;
  logic [11:0]  factor_in_tone = 0;
  logic [127:0] factor_in_data = 0;
  wire          factor_in_ready;
  logic         error_in_valid = 0;
  logic [3:0]   error_in_line = 0;
  logic [11:0]  error_in_tone = 0;
  logic [63:0]  error_in_data = 0;
  wire          error_in_ready;
  wire          factor_out_valid, factor_out_first;
  wire [11:0]   factor_out_tone;
  wire [127:0]  factor_out_data;
  logic         s_axi_awvalid = 0, s_axi_wvalid = 0, s_axi_bready = 1, s_axi_arvalid = 0, s_axi_rready = 1;
  logic [11:0]  s_axi_awaddr = 0, s_axi_araddr = 0;
  logic [31:0]  s_axi_wdata = 0;
  logic [3:0]   s_axi_wstrb = 0;
  wire          s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0]    s_axi_bresp, s_axi_rresp;
  wire [31:0]   s_axi_rdata;
  logic         test_mode = 0, scan_enable = 0;
  logic [6:0]   scan_in = 0;
  wire  [6:0]   scan_out;

  ondol_vce dut (
    .clk(clk), .rst_n(rst_n), .axi_clk(axi_clk), .axi_rst_n(axi_rst_n),
    .factor_in_valid(factor_in_valid), .factor_in_ready(factor_in_ready),
    .factor_in_first(factor_in_first), .factor_in_tone(factor_in_tone),
    .factor_in_data(factor_in_data),
    .error_in_valid(error_in_valid), .error_in_ready(error_in_ready),
    .error_in_line(error_in_line), .error_in_tone(error_in_tone), .error_in_data(error_in_data),
    .factor_out_valid(factor_out_valid), .factor_out_first(factor_out_first),
    .factor_out_tone(factor_out_tone), .factor_out_data(factor_out_data),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode), .scan_enable(scan_enable), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 0.94354;
  real drive_ns = 0.94354 / 4;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 4;
    forever begin
      #(period_ns / 2);
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2);
      clk = 0;
    end
  end

  // Errors
  string test = "workload";
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at cycle %0d: %s", cycle, message);
    else if (errors == 41)
      $display("ERROR: later errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Scenario data
  logic [67:0]  segment_mem [MAX_SEGMENTS];
  logic [95:0]  tone_mem [MAX_TONES];
  logic [255:0] word_mem [MAX_TONES * WORDS];
  logic [83:0]  report_mem [MAX_REPORTS];
  int segment_count = 0;
  int tone_base [MAX_SEGMENTS];
  int report_base [MAX_SEGMENTS];

  function automatic int seg_first(int s);       return int'(segment_mem[s][11:0]);  endfunction
  function automatic int seg_last(int s);        return int'(segment_mem[s][23:12]); endfunction
  function automatic logic [3:0] seg_k(int s);   return segment_mem[s][27:24];       endfunction
  function automatic logic [15:0] seg_lines(int s); return segment_mem[s][43:28];    endfunction
  function automatic int seg_tones(int s);       return int'(segment_mem[s][55:44]); endfunction
  function automatic int seg_reports(int s);     return int'(segment_mem[s][67:56]); endfunction

  function automatic logic [11:0] tone_number(int i); return tone_mem[i][11:0];   endfunction
  function automatic logic [3:0]  tone_k(int i);      return tone_mem[i][15:12];  endfunction
  function automatic logic [15:0] tone_lines(int i);  return tone_mem[i][31:16];  endfunction
  function automatic bit tone_dropped(int i);         return tone_mem[i][48];     endfunction
  function automatic bit tone_broken(int i);          return tone_mem[i][49];     endfunction
  function automatic int tone_late_word(int i);       return int'(tone_mem[i][62:56]); endfunction
  function automatic int tone_late_cycles(int i);     return int'(tone_mem[i][70:64]); endfunction
  function automatic int tone_idle(int i);            return int'(tone_mem[i][79:72]); endfunction
  function automatic bit tone_stray(int i);           return tone_mem[i][80];     endfunction

  function automatic logic [127:0] factor_word(int i, int w); return word_mem[i * WORDS + w][127:0];   endfunction
  function automatic logic [127:0] expected_word(int i, int w); return word_mem[i * WORDS + w][255:128]; endfunction

  // Report index of the first report of batch b in segment s
  function automatic int batch_start(int s, int b);
    int index = report_base[s];
    for (int seen = 0; seen < b; index++)
      if (report_mem[index][80]) seen++;
    return index;
  endfunction

  function automatic bit report_dropped(int r);
    return r >= 0 && report_mem[r][81];
  endfunction

  function automatic int batch_size(int s, int b);
    int index = batch_start(s, b);
    int count = 1;
    while (!report_mem[index][80]) begin
      index++;
      count++;
    end
    return count;
  endfunction

  task automatic load_scenario();
    string base = {"tests/cases/top/", test, "_"};
    int tones = 0, reports = 0;

    // gate runs fill unloaded memory with random values
    for (int s = 0; s < MAX_SEGMENTS; s++) segment_mem[s] = 0;
    segment_mem[0] = '1;
    $readmemh({base, "segments.hex"}, segment_mem);
    $readmemh({base, "tones.hex"}, tone_mem);
    $readmemh({base, "words.hex"}, word_mem);
    $readmemh({base, "reports.hex"}, report_mem);
    if (segment_mem[0] === '1) begin
      fail({"no scenario in ", base, "segments.hex"});
      return;
    end
    while (segment_count < MAX_SEGMENTS && seg_tones(segment_count) != 0) begin
      tone_base[segment_count] = tones;
      report_base[segment_count] = reports;
      tones += seg_tones(segment_count);
      reports += seg_reports(segment_count);
      segment_count++;
    end
    note($sformatf("scenario %s: %0d segments, %0d tones, %0d reports", test, segment_count, tones, reports));
  endtask

  // Bench state, written by the monitors
  typedef struct {
    int index;
    int accepted;
    bit broken;
  } flight_t;

  flight_t flight [$];
  bit core_hold = 1, axi_hold = 1, started_once = 0;
  int tone_accept [MAX_TONES];
  bit tone_phase [MAX_TONES];
  int tone_output [MAX_TONES];
  int report_accept [MAX_REPORTS];
  int src_index = -1, rep_index = -1;
  int cur_first = 0, cur_last = 0;
  int count_tones = 0, count_mismatches = 0, count_drops = 0, count_underruns = 0, count_framing = 0;
  int reports_accepted = 0;
  int last_start = -1, last_word = -1;
  bit sustained = 0;
  int interval_max = 0, intervals = 0;
  int latency_ref = -1, latency_max = 0;
  int tones_checked = 0, words_checked = 0;

  // Resets seen from the pins: a port is in reset from the third edge at which
  // its reset is sampled low until two edges after it is sampled high again
  int core_low = 0, core_since = 9, axi_low = 0, axi_since = 9;

  function automatic bit core_window();
    return core_low >= 3 && core_since <= 2;
  endfunction

  // Factor input
  bit in_tone = 0;
  int in_word = 0;

  function automatic void tone_started();
    int i = src_index;
    if (i < 0 || factor_in_tone != tone_number(i)) begin
      fail($sformatf("word 0 of tone %0d accepted, which the source did not offer", factor_in_tone));
      return;
    end
    tone_accept[i] = cycle;
    tone_phase[i] = axi_clk;
    in_tone = 1;
    in_word = 0;
    if (last_start >= 0) begin
      int interval = cycle - last_start;
      if (interval < SLOT)
        fail($sformatf("tone %0d started %0d cycles after the previous one", factor_in_tone, interval));
      if (sustained) begin
        intervals++;
        if (interval > interval_max) interval_max = interval;
        if (interval != SLOT)
          fail($sformatf("sustained rate lost: tone %0d started %0d cycles after the previous one",
                         factor_in_tone, interval));
      end
    end
    if (last_word >= 0 && cycle - last_word < 4)
      fail($sformatf("tone %0d started %0d cycles after the previous tone's last word",
                     factor_in_tone, cycle - last_word));
    last_start = cycle;
    if (tone_dropped(i)) begin
      count_mismatches++;
    end else begin
      count_tones++;
      if (tone_broken(i)) count_underruns++;
      flight.push_back('{i, cycle, tone_broken(i)});
    end
  endfunction

  function automatic void watch_factor_in();
    if (core_hold) begin
      in_tone = 0;
      return;
    end
    if (in_tone && !factor_in_ready)
      fail($sformatf("factor_in_ready low after word %0d of a tone", in_word));
    if (factor_in_valid && factor_in_ready) begin
      if (!in_tone && factor_in_first) begin
        tone_started();
      end else if (in_tone) begin
        in_word++;
        if (in_word == WORDS - 1) begin
          in_tone = 0;
          last_word = cycle;
        end
      end else begin
        count_framing++;
      end
    end
  endfunction

  // Error input
  function automatic void watch_error_in();
    int tag;
    if (core_hold || !(error_in_valid && error_in_ready)) return;
    reports_accepted++;
    if (rep_index >= 0) report_accept[rep_index] = cycle;
    tag = int'(error_in_tone);
    if (tag < cur_first || tag > cur_last || (tag - cur_first) % 2 != 0 || report_dropped(rep_index))
      count_drops++;
  endfunction

  // Factor output
  int out_word = 0, out_index = -1, out_errors = 0;
  bit show_words = 0;

  function automatic void start_output();
    out_index = -1;
    out_errors = 0;
    while (flight.size() != 0 && flight[0].broken) begin
      int reach = (latency_ref >= 0 ? latency_ref : LATENCY_LIMIT) + WORDS - 1;
      if (cycle - flight[0].accepted <= reach) begin
        fail($sformatf("tone %0d came out although a gap broke it", factor_out_tone));
        void'(flight.pop_front());
        return;
      end
      void'(flight.pop_front());
    end
    if (flight.size() == 0) begin
      fail($sformatf("tone %0d came out with no tone in flight", factor_out_tone));
      return;
    end
    begin
      flight_t head = flight.pop_front();
      int latency = cycle - head.accepted;
      out_index = head.index;
      tone_output[out_index] = cycle;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("tone %0d: latency %0d cycles, above %0d", factor_out_tone, latency, LATENCY_LIMIT));
      if (latency_ref < 0) begin
        latency_ref = latency;
        note($sformatf("block latency %0d cycles (specification %0d)", latency, SPEC_LATENCY));
      end else if (latency != latency_ref) begin
        fail($sformatf("tone %0d: latency %0d cycles, while earlier tones took %0d",
                       factor_out_tone, latency, latency_ref));
      end
    end
  endfunction

  function automatic void watch_factor_out();
    if (core_hold) begin
      out_word = 0;
      return;
    end

    if (factor_out_valid) begin
      if (out_word == 0) begin
        if (!factor_out_first) fail("factor_out word 0 without factor_out_first");
        start_output();
      end else if (factor_out_first) begin
        fail($sformatf("factor_out_first on word %0d", out_word));
      end
      if (show_words) $display("WORD %0d %0d %0d %032h", out_index, factor_out_tone, out_word, factor_out_data);
      if (out_index >= 0) begin
        logic [127:0] want = expected_word(out_index, out_word);
        if (factor_out_tone !== tone_number(out_index))
          fail($sformatf("factor_out_tone %0d on word %0d, expected %0d",
                         factor_out_tone, out_word, tone_number(out_index)));
        if (factor_out_data !== want) begin
          out_errors++;
          if (out_errors <= 3)
            fail($sformatf("tone %0d (entry %0d) word %0d: got %032h, expected %032h",
                           tone_number(out_index), out_index, out_word, factor_out_data, want));
        end
        words_checked++;
      end
      out_word++;
      if (out_word == WORDS) begin
        out_word = 0;
        if (out_index >= 0) tones_checked++;
        if (out_errors > 3)
          fail($sformatf("tone %0d: %0d words differ in all", tone_number(out_index), out_errors));
      end
    end else if (out_word != 0) begin
      fail($sformatf("factor_out_valid fell after word %0d", out_word - 1));
      out_word = 0;
    end

    // a tone overdue at the limit is missing, and a broken one leaves once its slot has passed
    if (flight.size() != 0 && out_word == 0) begin
      if (flight[0].broken) begin
        if (cycle - flight[0].accepted > LATENCY_LIMIT + WORDS) void'(flight.pop_front());
      end else if (cycle - flight[0].accepted > LATENCY_LIMIT) begin
        fail($sformatf("tone %0d did not come out within %0d cycles",
                       tone_number(flight[0].index), LATENCY_LIMIT));
        void'(flight.pop_front());
      end
    end
  endfunction

  // Core reset window, X after reset
  function automatic void watch_core_reset();
    if (!rst_n) begin
      core_low++;
      core_since = 0;
    end else if (core_since < 9) begin
      core_since++;
      if (core_since > 2) core_low = 0;
    end
    if (core_window()) begin
      assert (!(factor_in_valid && factor_in_ready))
        else fail("factor_in transfer while the core is in reset");
      assert (!(error_in_valid && error_in_ready))
        else fail("error_in transfer while the core is in reset");
      if (factor_in_ready || error_in_ready) fail("a core ready is high while the core is in reset");
      if (factor_out_valid && (core_low >= 4 || core_since > 0))
        fail("factor_out_valid high while the core is in reset");
    end
    if (started_once && !core_window() && $isunknown({factor_out_valid, factor_in_ready, error_in_ready}))
      fail("factor_out_valid or a core ready is X after reset");
  endfunction

  always @(posedge clk) begin
    watch_core_reset();
    watch_factor_in();
    watch_error_in();
    watch_factor_out();
    cycle++;
  end

  // AXI monitor
  int writes_open = 0, reads_open = 0;
  bit last_bvalid = 0, last_bready = 0, last_rvalid = 0, last_rready = 0;
  logic [1:0] last_bresp = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_low++;
      axi_since = 0;
    end else if (axi_since < 9) begin
      axi_since++;
      if (axi_since > 2) axi_low = 0;
    end
    if (axi_low >= 3 && axi_since <= 2) begin
      assert (!(s_axi_awvalid && s_axi_awready)) else fail("AXI write address accepted in reset");
      assert (!(s_axi_wvalid && s_axi_wready)) else fail("AXI write data accepted in reset");
      assert (!(s_axi_arvalid && s_axi_arready)) else fail("AXI read address accepted in reset");
      if (s_axi_awready || s_axi_wready || s_axi_arready) fail("an AXI ready is high in reset");
      if ((s_axi_bvalid || s_axi_rvalid) && axi_since > 0)
        fail("an AXI response is valid in reset");
    end
    if (!axi_rst_n && (s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("s_axi_bvalid/rvalid %b/%b at an axi_clk edge with axi_rst_n low",
                     s_axi_bvalid, s_axi_rvalid));
    if (!axi_hold) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("an AXI ready or valid is X after reset");
      if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp != last_bresp))
        fail("write response changed before it was taken");
      if (last_rvalid && !last_rready && !s_axi_rvalid) fail("read response dropped before it was taken");
      if (s_axi_bvalid && s_axi_bready) begin
        if (writes_open == 0) fail("write response with no write open");
        else writes_open--;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (reads_open == 0) fail("read response with no read open");
        else reads_open--;
      end
    end
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
  end

  // Stepping. Procedures run and drive inputs at drive points, a quarter clk
  // period after a rising edge, and the monitors sample at the edges. Verilator
  // lets the design see an assignment made by a process woken at an edge at
  // that same edge, so driving at the edge itself would race.
  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(drive_ns);
  endtask

  task automatic axi_step(int count = 1);
    repeat (count) @(posedge axi_clk);
    #(drive_ns);
  endtask

  // Noise on the inputs
  task automatic core_noise();
    factor_in_valid = 1'($urandom);
    factor_in_first = 1'($urandom);
    factor_in_tone = 12'($urandom);
    factor_in_data = {$urandom, $urandom, $urandom, $urandom};
    error_in_valid = 1'($urandom);
    error_in_line = 4'($urandom);
    error_in_tone = 12'($urandom);
    error_in_data = {$urandom, $urandom};
  endtask

  task automatic core_quiet();
    factor_in_valid = 0;
    factor_in_first = 0;
    error_in_valid = 0;
  endtask

  task automatic axi_noise();
    s_axi_awvalid = 1'($urandom);
    s_axi_awaddr = 12'($urandom);
    s_axi_wvalid = 1'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    s_axi_arvalid = 1'($urandom);
    s_axi_araddr = 12'($urandom);
    s_axi_bready = 1'($urandom);
    s_axi_rready = 1'($urandom);
  endtask

  task automatic axi_quiet();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 1;
    s_axi_rready = 1;
  endtask

  // Resets
  bit src_abort = 0, rep_abort = 0, axi_abort = 0;

  function automatic void clear_counts();
    count_tones = 0;
    count_mismatches = 0;
    count_drops = 0;
    count_underruns = 0;
    count_framing = 0;
    last_start = -1;
    last_word = -1;
    flight.delete();
  endfunction

  // rst_n low for `cycles` clk edges, from skew_ns after the next edge
  task automatic core_reset(int cycles, real skew_ns = 0.3, bit noise = 1);
    @(posedge clk);
    #(skew_ns);
    src_abort = 1;
    rep_abort = 1;
    core_hold = 1;
    rst_n = 0;
    clear_counts();
    for (int c = 0; c < cycles; c++) begin
      if (noise) core_noise();
      @(posedge clk);
      #(skew_ns);
    end
    core_quiet();
    rst_n = 1;
    src_abort = 0;
    rep_abort = 0;
    fork
      begin
        repeat (2) @(posedge clk);
        core_hold = 0;
        started_once = 1;
      end
    join_none
  endtask

  // axi_rst_n low for `cycles` axi_clk edges, from skew_ns after the next clk edge
  task automatic axi_reset(int cycles, real skew_ns = 0.3, bit noise = 0);
    @(posedge clk);
    #(skew_ns);
    axi_abort = 1;
    axi_hold = 1;
    axi_rst_n = 0;
    for (int c = 0; c < cycles; c++) begin
      if (noise) axi_noise();
      @(posedge axi_clk);
      #(skew_ns);
    end
    axi_quiet();
    axi_rst_n = 1;
    writes_open = 0;
    reads_open = 0;
    axi_abort = 0;
    fork
      begin
        repeat (2) @(posedge axi_clk);
        axi_hold = 0;
      end
    join_none
  endtask

  // AXI master: one write and one read may be open at a time
  bit axi_wbusy = 0, axi_rbusy = 0;
  int w_accept = -1;
  int b_hold = 0;

  // order 0 sends address and data together, 1 the address first, 2 the data first
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int order,
                           output logic [1:0] resp, output bit answered);
    bit aw_done = 0, w_done = 0;
    int waited = 0;
    resp = 0;
    answered = 0;
    while (axi_wbusy) axi_step();
    axi_wbusy = 1;
    axi_step();
    if (axi_abort) begin
      axi_wbusy = 0;
      return;
    end
    fork
      begin
        if (order == 2) axi_step(3);
        if (!axi_abort) begin
          s_axi_awvalid = 1;
          s_axi_awaddr = addr;
          do begin
            aw_done = s_axi_awready;
            axi_step();
            waited++;
          end while (!aw_done && !axi_abort && waited < AXI_TIMEOUT);
          if (!axi_abort) s_axi_awvalid = 0;
        end
      end
      begin
        int w_waited = 0;
        if (order == 1) axi_step(3);
        if (!axi_abort) begin
          s_axi_wvalid = 1;
          s_axi_wdata = data;
          s_axi_wstrb = strb;
          do begin
            w_done = s_axi_wready;
            if (w_done) w_accept = cycle;
            axi_step();
            w_waited++;
          end while (!w_done && !axi_abort && w_waited < AXI_TIMEOUT);
          if (!axi_abort) s_axi_wvalid = 0;
        end
      end
    join
    if (axi_abort) begin
      axi_wbusy = 0;
      return;
    end
    if (!aw_done || !w_done) begin
      fail($sformatf("AXI write to 0x%03h not accepted", addr));
      axi_wbusy = 0;
      return;
    end
    writes_open++;
    if (b_hold > 0) begin
      s_axi_bready = 0;
      axi_step(b_hold);
      s_axi_bready = 1;
    end
    waited = 0;
    while (!s_axi_bvalid && !axi_abort && waited < AXI_TIMEOUT) begin
      axi_step();
      waited++;
    end
    if (!axi_abort) begin
      if (!s_axi_bvalid) begin
        fail($sformatf("AXI write to 0x%03h got no response", addr));
      end else begin
        resp = s_axi_bresp;
        answered = 1;
        axi_step();
      end
    end
    axi_wbusy = 0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit answered);
    bit ar_done = 0;
    int waited = 0;
    data = 0;
    resp = 0;
    answered = 0;
    while (axi_rbusy) axi_step();
    axi_rbusy = 1;
    axi_step();
    if (axi_abort) begin
      axi_rbusy = 0;
      return;
    end
    s_axi_arvalid = 1;
    s_axi_araddr = addr;
    do begin
      ar_done = s_axi_arready;
      axi_step();
      waited++;
    end while (!ar_done && !axi_abort && waited < AXI_TIMEOUT);
    if (!axi_abort) s_axi_arvalid = 0;
    if (!ar_done) begin
      if (!axi_abort) fail($sformatf("AXI read of 0x%03h not accepted", addr));
      axi_rbusy = 0;
      return;
    end
    reads_open++;
    waited = 0;
    while (!s_axi_rvalid && !axi_abort && waited < AXI_TIMEOUT) begin
      axi_step();
      waited++;
    end
    if (!axi_abort) begin
      if (!s_axi_rvalid) begin
        fail($sformatf("AXI read of 0x%03h got no response", addr));
      end else begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        answered = 1;
        axi_step();
      end
    end
    axi_rbusy = 0;
  endtask

  task automatic write_expect(logic [11:0] addr, logic [31:0] data, logic [1:0] want,
                              logic [3:0] strb = 4'hF, int order = 0);
    logic [1:0] resp;
    bit answered;
    axi_write(addr, data, strb, order, resp, answered);
    if (answered && resp != want)
      fail($sformatf("write of 0x%08h to 0x%03h (strobe %b) answered %0d, expected %0d",
                     data, addr, strb, resp, want));
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    write_expect(addr, data, OKAY);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit answered;
    axi_read(addr, data, resp, answered);
    if (answered && resp != OKAY)
      fail($sformatf("read of 0x%03h answered %0d", addr, resp));
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] want, string what,
                             logic [31:0] mask = '1, logic [1:0] want_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    axi_read(addr, data, resp, answered);
    if (!answered) return;
    if (resp != want_resp)
      fail($sformatf("%s: read of 0x%03h answered %0d, expected %0d", what, addr, resp, want_resp));
    if ((data & mask) != (want & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, want, mask));
  endtask

  // Segments
  int cur_seg = 0;

  task automatic use_segment(int s);
    cur_seg = s;
    cur_first = seg_first(s);
    cur_last = seg_last(s);
  endtask

  function automatic logic [31:0] range_of(int s);
    return {4'b0, 12'(seg_last(s)), 4'b0, 12'(seg_first(s))};
  endfunction

  task automatic configure(int s);
    use_segment(s);
    write_reg(FORGET, 32'(seg_k(s)));
    write_reg(LINES, 32'(seg_lines(s)));
    write_reg(RANGE, range_of(s));
    write_reg(CONTROL, 32'h1);
  endtask

  // Factor source
  int src_deadline = -1;
  int src_phase = -1;

  task automatic offer_factor(logic first, logic [11:0] tone, logic [127:0] data, output bit taken);
    bit ready;
    taken = 0;
    if (src_abort) return;
    factor_in_valid = 1;
    factor_in_first = first;
    factor_in_tone = tone;
    factor_in_data = data;
    forever begin
      ready = factor_in_ready;
      step();
      if (src_abort) return;
      if (ready) break;
      if (src_deadline >= 0 && cycle >= src_deadline) begin
        factor_in_valid = 0;
        return;
      end
    end
    taken = 1;
    factor_in_valid = 0;
  endtask

  // Register writes that the next tone's entry asks for
  task automatic register_changes(int i);
    int next = i + 1;
    if (next >= tone_base[cur_seg] + seg_tones(cur_seg)) return;
    if (tone_k(next) != tone_k(i))
      fork
        write_reg(FORGET, 32'(tone_k(next)));
      join_none
    if (tone_lines(next) != tone_lines(i))
      fork
        write_reg(LINES, 32'(tone_lines(next)));
      join_none
  endtask

  task automatic send_tone(int i, output bit started);
    bit taken;
    started = 0;
    for (int c = 0; c < tone_idle(i); c++) begin
      step();
      if (src_abort) return;
    end
    src_index = i;
    if (tone_stray(i)) begin
      offer_factor(0, tone_number(i), {$urandom, $urandom, $urandom, $urandom}, taken);
      if (!taken) return;
    end

    // start on the wanted phase of axi_clk
    if (src_phase >= 0) begin
      while (!factor_in_ready && !src_abort) step();
      if (axi_clk == 1'(src_phase)) step();
      src_phase = -1;
    end

    offer_factor(1, tone_number(i), factor_word(i, 0), taken);
    if (!taken) return;
    started = 1;
    register_changes(i);
    for (int w = 1; w < WORDS; w++) begin
      if (w == tone_late_word(i)) begin
        factor_in_valid = 0;
        step(tone_late_cycles(i));
      end
      offer_factor(0, tone_number(i), factor_word(i, w), taken);
      if (!taken) return;
    end
  endtask

  // Offers tones first to first + count - 1 of the file, then stops
  task automatic source(int first, int count);
    bit started;
    for (int i = first; i < first + count; i++) begin
      send_tone(i, started);
      if (!started) break;
    end
  endtask

  task automatic source_segment(int s);
    source(tone_base[s], seg_tones(s));
  endtask

  // Error reports
  int rep_deadline = -1;

  task automatic offer_report(logic [3:0] line, logic [11:0] tag, logic [63:0] data, int index,
                              output bit taken);
    bit ready;
    taken = 0;
    if (rep_abort) return;
    rep_index = index;
    error_in_valid = 1;
    error_in_line = line;
    error_in_tone = tag;
    error_in_data = data;
    forever begin
      ready = error_in_ready;
      step();
      if (rep_abort) return;
      if (ready) break;
      if (rep_deadline >= 0 && cycle >= rep_deadline) begin
        error_in_valid = 0;
        return;
      end
    end
    taken = 1;
    error_in_valid = 0;
  endtask

  task automatic send_reports(int first, int count);
    bit taken;
    for (int r = first; r < first + count; r++) begin
      offer_report(report_mem[r][79:76], report_mem[r][75:64], report_mem[r][63:0], r, taken);
      if (!taken) return;
    end
  endtask

  task automatic send_batch(int s, int b);
    send_reports(batch_start(s, b), batch_size(s, b));
  endtask

  task automatic send_all_reports(int s);
    send_reports(report_base[s], seg_reports(s));
  endtask

  // Waits
  task automatic wait_accepted(int i);
    while (tone_accept[i] < 0) step();
  endtask

  task automatic wait_reports(int last);
    while (report_accept[last] < 0) step();
  endtask

  task automatic wait_drain(string what);
    int waited = 0;
    while ((flight.size() != 0 || out_word != 0) && waited < LATENCY_LIMIT + 2 * WORDS) begin
      step();
      waited++;
    end
    if (flight.size() != 0 || out_word != 0) fail($sformatf("%s: tones still in flight", what));
  endtask

  task automatic wait_idle(string what);
    logic [31:0] value = 0;
    for (int polls = 0; polls < 100; polls++) begin
      read_reg(STATUS, value);
      if (value[IDLE]) return;
      step(8);
    end
    fail($sformatf("%s: STATUS.idle never set", what));
  endtask

  task automatic stop(string what);
    write_reg(CONTROL, 0);
    wait_idle(what);
    wait_drain(what);
  endtask

  // Segment with every report and tone sent as fast as the block takes them
  task automatic run_segment(int s);
    fork
      send_all_reports(s);
      source_segment(s);
    join
    wait_drain($sformatf("segment %0d", s));
  endtask

  task automatic check_tones_accepted(int s);
    for (int i = tone_base[s]; i < tone_base[s] + seg_tones(s); i++)
      if (tone_accept[i] < 0) fail($sformatf("segment %0d: tone entry %0d was never accepted", s, i));
  endtask

  task automatic check_counters(string what);
    read_expect(TONES, count_tones, {what, ": TONES"});
    read_expect(MISMATCHES, count_mismatches, {what, ": MISMATCHES"});
    read_expect(DROPS, count_drops, {what, ": DROPS"});
    read_expect(UNDERRUNS, count_underruns, {what, ": UNDERRUNS"});
  endtask

  // Power-up: inputs idle, both resets held for ten clk cycles
  task automatic power_up();
    step(10);
    rst_n = 1;
    axi_rst_n = 1;
    fork
      begin
        repeat (2) @(posedge clk);
        core_hold = 0;
        started_once = 1;
      end
      begin
        repeat (2) @(posedge axi_clk);
        axi_hold = 0;
      end
    join
    step(2);
  endtask

  // Runs
  task automatic traffic(int s);
    fork
      send_all_reports(s);
      source_segment(s);
    join
  endtask

  // Tones that started after an AXI reset took the enable away
  task automatic check_no_late_start(int s, int reset_cycle, string what);
    for (int i = tone_base[s]; i < tone_base[s] + seg_tones(s); i++)
      if (tone_accept[i] >= 0 && tone_accept[i] > reset_cycle + AXI_RESET_REACH)
        fail($sformatf("%s: tone %0d started %0d cycles after axi_rst_n fell", what,
                       tone_number(i), tone_accept[i] - reset_cycle));
  endtask

  task automatic check_reset_registers(string what);
    read_expect(CONTROL, 0, what);
    read_expect(FORGET, 4, what);
    read_expect(RANGE, RANGE_RESET, what);
    read_expect(LINES, 32'hFFFF, what);
    read_expect(STATUS, 0, {what, ", STATUS.running"}, 32'h2);
  endtask

  task automatic check_kept_registers(int s, string what);
    read_expect(CONTROL, 1, what);
    read_expect(FORGET, 32'(seg_k(s)), what);
    read_expect(RANGE, range_of(s), what);
    read_expect(LINES, 32'(seg_lines(s)), what);
  endtask

  int axi_reset_cycle = -1;

  // AXI reset alone while tones run: the source gives up a word 0 that is not taken
  task automatic axi_reset_in_traffic(int cycles, real skew_ns);
    src_deadline = cycle + AXI_RESET_REACH + 40;
    axi_reset_cycle = cycle + 1;
    axi_reset(cycles, skew_ns, 0);
  endtask

  // Workload: sustained tones, all lines enabled, reports one batch ahead
  task automatic run_workload();
    watchdog = 12000;
    power_up();
    configure(0);
    sustained = 1;
    run_segment(0);
    sustained = 0;
    check_tones_accepted(0);
    check_counters("workload");
    if (intervals == 0) fail("no tone interval measured");
  endtask

  // Source ahead of the reports, and a late third batch, then a range of
  // three batch positions and reports held at a flush
  task automatic run_ahead();
    int late = 0;
    watchdog = 28000;
    power_up();
    configure(0);
    fork
      source_segment(0);
      begin
        step(60);
        send_batch(0, 0);
        send_batch(0, 1);
        wait_accepted(tone_base[0] + 15);
        step(300);
        late = cycle;
        send_batch(0, 2);
        send_batch(0, 3);
      end
    join
    wait_drain("ahead");
    check_tones_accepted(0);
    for (int p = 0; p < 4; p++) begin
      int first_tone = tone_base[0] + 8 * p;
      int last_report = batch_start(0, p) + batch_size(0, p) - 1;
      if (tone_accept[first_tone] <= report_accept[last_report])
        fail($sformatf("pass %0d started before its batch was complete", p));
    end
    if (tone_accept[tone_base[0] + 16] < late) fail("pass 2 started before its late batch was sent");
    check_counters("ahead");
    stop("ahead");
    three_batches(1);
    held_at_flush(2);
  endtask

  // Range of 129 tones: batches 0, 1 and 2 have positions of their own, and
  // batch 3 has position 0 again. The last position has one tone, so batch 1
  // holds tones 64 to 95 and batch 2 tones 96 to 128. Line 15 runs one batch
  // ahead in the first report group.
  task automatic three_batches(int s);
    int batch_two_report, batch_three_report;
    configure(s);

    // third report of batches 2 and 3, past the two that the skid buffer may take
    batch_two_report = batch_start(s, 1) + 2;
    batch_three_report = batch_start(s, 2) + 2;
    last_start = -1;
    sustained = 1;
    fork
      source_segment(s);
      begin
        send_batch(s, 0);
        send_batch(s, 1);

        // Batch 3 would be two ahead of f, and dropped, until batch 1 is seen
        // complete. A tone of batch 1 has started once it is.
        wait_accepted(tone_base[s] + 64);
        send_batch(s, 2);
      end
    join
    wait_drain("three batches");
    sustained = 0;
    check_tones_accepted(s);

    // A bank is read out once the vector of its batch's last tone is loaded,
    // which is after the tone before that has started
    if (report_accept[batch_two_report] <= tone_accept[tone_base[s] + 62])
      fail("a report of batch 2 was taken before batch 0 had been read");
    if (report_accept[batch_three_report] <= tone_accept[tone_base[s] + 94])
      fail("a report of batch 3 was taken before batch 1 had been read");
    check_counters("three batches");

    // bank 1 still holds batch 3, and position 2 is not f's after the flush
    held_reports(s, 3, "sequence 5");
  endtask

  // Reports of group b wait for a bank that is still being read, with
  // error_in_ready low, until the disable. The flush then drops those taken.
  task automatic held_reports(int s, int b, string what);
    int taken_before, held;
    taken_before = reports_accepted;
    rep_deadline = cycle + 60;
    send_batch(s, b);
    rep_deadline = -1;
    held = reports_accepted - taken_before;
    note($sformatf("%0d reports for %s taken while their bank was being read", held, what));
    if (held == 0) fail($sformatf("no report for %s was taken into the skid buffer", what));
    if (held == batch_size(s, b)) fail($sformatf("every report for %s was taken while its bank was being read", what));
    read_expect(DROPS, count_drops - held, {"reports waiting for their bank, ", what});
    stop({"flush with reports for ", what});
    check_counters({"after the flush with reports for ", what});
  endtask

  // Both banks full after one tone, so batch 2 waits for bank 0. Its position
  // is f's again after the flush.
  task automatic held_at_flush(int s);
    configure(s);
    send_batch(s, 0);
    send_batch(s, 1);
    source_segment(s);
    wait_drain("held at the flush");
    check_tones_accepted(s);
    held_reports(s, 2, "batch 2");
  endtask

  // Lines shuffled in each batch, line 9 silent and disabled mid-batch, odd first tone.
  // Batch 1 is complete only once line 9 is disabled (with tone 309), and until
  // then a report of batch 2 has batch 1's position and would overwrite it, so
  // batch 2 is held back until tone 309 has started.
  task automatic run_shuffle();
    watchdog = 45000;
    power_up();
    configure(0);
    sustained = 1;
    fork
      source_segment(0);
      begin
        send_batch(0, 0);
        send_batch(0, 1);
        wait_accepted(tone_base[0] + 8);
        send_batch(0, 2);
      end
    join
    wait_drain("shuffle");
    sustained = 0;
    check_tones_accepted(0);
    check_counters("shuffle");
    stop("shuffle");
    last_lines(1);
  endtask

  // 32 passes of 8 tones. In pass p, line p / 2 sends its reports after every
  // other line, so each line is the last to report once in each bank. A line
  // counted complete too early would leave its samples out of the pass.
  task automatic last_lines(int s);
    configure(s);
    last_start = -1;
    sustained = 1;
    run_segment(s);
    sustained = 0;
    check_tones_accepted(s);
    check_counters("last lines");
  endtask

  task automatic register_checks();
    read_expect(CONTROL, 0, "reset value");
    read_expect(FORGET, 4, "reset value");
    read_expect(RANGE, RANGE_RESET, "reset value");
    read_expect(LINES, 32'hFFFF, "reset value");
    read_expect(STATUS, 32'h1, "reset value");
    check_counters("reset value");

    // address first, data first, unused bits
    write_expect(FORGET, 5, OKAY, 4'hF, 1);
    read_expect(FORGET, 5, "address before data");
    write_expect(FORGET, 6, OKAY, 4'hF, 2);
    read_expect(FORGET, 6, "data before address");
    write_reg(FORGET, 32'hFFFF_FFF7);
    read_expect(FORGET, 7, "unused bits");

    // refused writes change nothing
    write_expect(FORGET, 3, SLVERR);
    write_expect(FORGET, 11, SLVERR);
    write_expect(FORGET, 0, SLVERR);
    write_expect(FORGET, 15, SLVERR);
    write_expect(FORGET, 5, SLVERR, 4'b0001);
    read_expect(FORGET, 7, "after refused writes");
    write_expect(CONTROL, 1, SLVERR, 4'b1110);
    read_expect(CONTROL, 0, "after a partial strobe");
    write_expect(LINES, 0, SLVERR, 4'b0011);
    read_expect(LINES, 32'hFFFF, "after a partial strobe");
    write_expect(RANGE, 32'h0100_0200, SLVERR);
    write_expect(RANGE, 32'h020E_0208, SLVERR);
    write_expect(RANGE, range_of(0), SLVERR, 4'b0111);
    read_expect(RANGE, RANGE_RESET, "after refused writes");
    write_reg(RANGE, range_of(0) | 32'hF000_F000);
    read_expect(RANGE, range_of(0), "ignored range bits");

    // unmapped addresses
    read_expect(12'h024, 0, "unmapped", '1, DECERR);
    read_expect(12'h800, 0, "unmapped", '1, DECERR);
    read_expect(12'hFFC, 0, "unmapped", '1, DECERR);
    write_expect(12'h024, 1, DECERR);
    write_expect(12'hFFC, 1, DECERR);

    // a read beside a write of the same register sees the old value
    fork
      write_reg(FORGET, 6);
      read_expect(FORGET, 7, "read beside a write");
    join
    read_expect(FORGET, 6, "after the write");

    // a response held back by bready
    b_hold = 5;
    write_reg(LINES, 32'hFFFF);
    b_hold = 0;
  endtask

  // Mismatched tones, refused writes while enabled, a core reset mid-stream,
  // then the enable falling as word 0 of a tone is taken
  task automatic run_mismatch();
    int reset_at = tone_base[0] + 12;
    watchdog = 16000;
    power_up();
    register_checks();
    configure(0);
    write_expect(RANGE, range_of(0), SLVERR);
    fork
      traffic(0);
      begin
        wait_accepted(tone_base[0] + 5);
        write_expect(FORGET, 3, SLVERR);
        write_expect(FORGET, 11, SLVERR);
        write_expect(FORGET, 7, SLVERR, 4'b1100);
        write_expect(RANGE, 32'h0300_0200, SLVERR);
        read_expect(FORGET, 7, "refused writes while enabled");
        read_expect(RANGE, range_of(0), "refused writes while enabled");
        read_expect(MISMATCHES, 1, "first mismatch");
        read_expect(STATUS, 32'h8, "first mismatch", 32'h8);
        wait_accepted(reset_at);
        step(40);
        core_reset(6);
      end
    join
    if (tone_accept[tone_base[0] + 9] < 0) fail("the tone after the second mismatch was not accepted");

    // registers kept, counters and status as after reset, restart from the first tone
    check_counters("after the core reset");
    check_kept_registers(1, "after the core reset");
    read_expect(STATUS, 32'h3, "after the core reset", 32'h3F);
    use_segment(1);
    run_segment(1);
    check_tones_accepted(1);
    check_counters("after the restart");
    stop("after the restart");

    enable_falls(2, 0);
    enable_falls(3, 1);
    enable_falls(4, 0);
    enable_falls(5, 1);
  endtask

  // The CONTROL write of 0 lands as word 0 of the segment's last tone is
  // taken, at the edge at which the enable falls (late 0) or at the edge
  // after it (late 1). Ahead of that tone comes either a mismatch, which fixes
  // the edge of the next word 0, or a pause until the block is idle. Two
  // reports for batch 2 wait in the skid buffer until the flush drops them,
  // so DROPS shows whether a flush came while the tone was in flight.
  task automatic enable_falls(int s, int late);
    int last = tone_base[s] + seg_tones(s) - 1;
    int fall, taken_before, held;
    logic [31:0] drops_before;
    string what = $sformatf("enable falling %0d edges before word 0 in segment %0d", late, s);
    note(what);
    configure(s);
    send_batch(s, 0);
    send_batch(s, 1);
    taken_before = reports_accepted;
    rep_deadline = cycle + 60;
    send_batch(s, 2);
    rep_deadline = -1;
    held = reports_accepted - taken_before;
    if (held != 2) fail($sformatf("%s: %0d reports for batch 2 held, expected 2", what, held));
    read_reg(DROPS, drops_before);

    // word 0 of the expected tone follows a mismatch after exactly one slot
    w_accept = -1;
    if (tone_dropped(tone_base[s])) begin
      src_phase = late ? 0 : 1;
      fork
        source_segment(s);
        begin
          wait_accepted(tone_base[s]);
          fall = tone_accept[tone_base[s]] + SLOT - late;
          while (cycle < fall - 4) step();
          write_reg(CONTROL, 0);
        end
      join
    end else begin
      bit started;
      source(tone_base[s], seg_tones(s) - 1);
      wait_drain(what);
      wait_idle(what);
      while (axi_clk) step();
      fall = cycle + 4;
      fork
        write_reg(CONTROL, 0);
        begin
          while (cycle < fall + late) step();
          send_tone(last, started);
        end
      join
    end

    // the enable falls two AXI edges after the data handshake
    if (w_accept + 3 != fall || tone_accept[last] != fall + late)
      fail($sformatf("%s: enable fell at %0d and word 0 was taken at %0d", what, w_accept + 3, tone_accept[last]));
    write_expect(RANGE, range_of(0), SLVERR);
    read_expect(STATUS, 0, {what, ", STATUS in flight"}, 32'h3);
    while (tone_output[last] < 0) step();
    step(WORDS - 18);
    read_expect(DROPS, drops_before, {what, ", DROPS before the tone has left"});
    wait_idle(what);
    read_expect(DROPS, drops_before + held, {what, ", DROPS after the flush"});
    wait_drain(what);
    check_tones_accepted(s);
    read_expect(RANGE, range_of(s), what);
    check_counters(what);
  endtask

  // Resets at several phases of the traffic
  task automatic run_reset_phases();
    watchdog = 12000;
    power_up();
    configure(0);

    // during the first batch
    fork
      traffic(0);
      begin
        wait_reports(report_base[0] + 29);
        core_reset(5, 0.1);
      end
    join
    check_counters("reset during the first batch");
    check_kept_registers(0, "reset during the first batch");

    // one cycle after word 0 was taken
    note("reset after word 0");
    use_segment(1);
    fork
      traffic(1);
      begin
        wait_accepted(tone_base[1] + 2);
        core_reset(CORE_RESET_MIN, 0.001);
      end
    join
    check_counters("reset after word 0");

    // inside a tone's transfer
    note("reset inside a transfer");
    use_segment(2);
    fork
      traffic(2);
      begin
        wait_accepted(tone_base[2] + 3);
        step(50);
        core_reset(7, period_ns - 0.001);
      end
    join
    check_counters("reset inside a transfer");

    // while the first tone leaves on factor_out
    note("reset during the output");
    use_segment(3);
    fork
      traffic(3);
      begin
        while (tone_output[tone_base[3]] < 0) step();
        step(40);
        core_reset(CORE_RESET_MIN, 0.2);
      end
    join
    check_counters("reset during the output");

    // between paced tones
    note("reset between tones");
    use_segment(4);
    fork
      traffic(4);
      begin
        wait_accepted(tone_base[4] + 4);
        step(110);
        if (in_tone) fail("the reset between tones fell inside a tone");
        core_reset(CORE_RESET_MIN, 0.3);
      end
    join
    check_counters("reset between tones");
    if (tones_checked == 0) fail("no tone came out before the resets");

    // AXI reset alone while a read is open: tones already started finish
    note("AXI reset alone");
    use_segment(5);
    fork
      traffic(5);
      begin
        wait_accepted(tone_base[5] + 2);
        step(20);
        fork
          begin
            logic [31:0] value;
            logic [1:0] resp;
            bit answered;
            axi_read(STATUS, value, resp, answered);
          end
        join_none
        axi_step(2);
        axi_reset_in_traffic(4, 0.2);
      end
    join
    src_deadline = -1;
    check_no_late_start(5, axi_reset_cycle, "AXI reset alone");
    wait_drain("AXI reset alone");
    check_reset_registers("after the AXI reset");
    wait_idle("after the AXI reset");
    check_counters("after the AXI reset");

    configure(6);
    run_segment(6);
    check_tones_accepted(6);
    check_counters("after the resets");
  endtask

  // Sticky bit 4 cleared by a write while a dropped report arrives o cycles later
  task automatic sticky_sweep();
    localparam int TRIALS = 16;
    localparam int MARK = MAX_REPORTS - 1;
    int offset [TRIALS];
    bit kept [TRIALS];
    int threshold = 99;
    logic [31:0] value;
    bit taken;

    write_reg(CONTROL, 1);
    for (int o = 0; o < TRIALS; o++) begin
      offer_report(0, 12'(cur_first + 1), 0, -1, taken);
      step(12);
      read_expect(STATUS, 32'h10, "dropped report before the clear", 32'h10);
      w_accept = -1;
      report_accept[MARK] = -1;
      fork
        write_reg(STATUS, 32'h10);
        begin
          step(o);
          offer_report(0, 12'(cur_first + 1), 64'(o), MARK, taken);
        end
      join
      step(20);
      read_reg(STATUS, value);
      offset[o] = report_accept[MARK] - w_accept;
      kept[o] = value[DROPPED];
    end

    // one clear pulse: drops before it are cleared, drops from it on stay
    for (int a = 0; a < TRIALS; a++)
      for (int b = 0; b < TRIALS; b++)
        if (offset[a] < offset[b] && kept[a] && !kept[b])
          fail($sformatf("sticky bit kept for a drop %0d cycles after the clearing write, lost for one %0d cycles after",
                         offset[a], offset[b]));
    for (int o = 0; o < TRIALS; o++)
      if (kept[o] && offset[o] < threshold) threshold = offset[o];
    if (!kept[TRIALS - 1]) fail("sticky bit lost for a drop long after the clearing write");
    if (kept[0]) fail("sticky bit not cleared for a drop before the clearing write");
    note($sformatf("sticky clear: drops from %0d cycles after the write handshake stay set", threshold));
  endtask

  // Both phases of axi_clk, counters against the bench's own counts, sticky
  // bits, and DROPS past 65535
  task automatic run_status();
    watchdog = 80000;
    power_up();
    configure(0);
    src_phase = 1;
    run_segment(0);
    if (tone_phase[tone_base[0]] != 1) fail("segment 0 did not start on a rising edge of axi_clk");
    if (count_framing != 1) fail($sformatf("%0d stray words taken, expected 1", count_framing));
    stop("segment 0");
    check_counters("segment 0");
    read_expect(STATUS, 32'h3D, "sticky bits after segment 0", 32'h3F);
    write_reg(STATUS, 32'h0C);
    read_expect(STATUS, 32'h31, "after clearing bits 2 and 3", 32'h3F);
    write_reg(STATUS, 0);
    read_expect(STATUS, 32'h31, "after writing 0", 32'h3F);
    write_reg(STATUS, 32'h30);
    read_expect(STATUS, 32'h01, "after clearing bits 4 and 5", 32'h3F);

    configure(1);
    src_phase = 0;
    run_segment(1);
    if (tone_phase[tone_base[1]] != 0) fail("segment 1 did not start on a falling edge of axi_clk");
    stop("segment 1");
    check_counters("segment 1");
    read_expect(STATUS, 32'h19, "sticky bits after segment 1", 32'h3F);

    sticky_sweep();
    check_counters("after the sweep");
    drop_flood();
  endtask

  // DROPS up to 65533, then in steps of two, two and one across the carry out
  // of its low 16 bits, read after each step
  task automatic drop_flood();
    int bursts [4] = '{0, 2, 2, 1};
    bit taken;
    while (count_drops < 65533) begin
      offer_report(0, 12'(cur_first + 1), 0, -1, taken);
      if (!taken) return;
    end
    foreach (bursts[i]) begin
      repeat (bursts[i]) offer_report(0, 12'(cur_first + 1), 0, -1, taken);
      step(4);
      read_expect(DROPS, count_drops, $sformatf("%0d drops", count_drops));
    end
    check_counters("after the drop flood");
  endtask

  // Each reset alone and both together at their minimum length, with an access
  // on every port in the first cycle after each reset, then offset sweeps
  task automatic run_resets();
    int s;
    watchdog = 20000;

    // random state and random inputs before the first reset
    rst_n = 1;
    axi_rst_n = 1;
    for (int c = 0; c < 8; c++) begin
      core_noise();
      axi_noise();
      step();
    end
    fork
      begin
        core_reset(CORE_RESET_MIN, 0.05);
        use_segment(0);
        traffic(0);
      end
      begin
        axi_reset(4, 0.05, 1);
        fork
          write_reg(FORGET, 32'(seg_k(0)));
          read_expect(CONTROL, 0, "first read after the AXI reset");
        join
        write_reg(LINES, 32'(seg_lines(0)));
        write_reg(RANGE, range_of(0));
        write_reg(CONTROL, 1);
        wait_accepted(tone_base[0] + 10);
        step(30);
        core_reset(CORE_RESET_MIN, 0.2);
      end
    join

    // rst_n alone: registers kept, counters cleared, restart from the first tone
    note("rst_n alone done, restart");
    use_segment(1);
    fork
      traffic(1);
      begin
        check_counters("after rst_n alone");
        check_kept_registers(0, "after rst_n alone");
        wait_accepted(tone_base[1] + 5);
        step(20);
        axi_reset_in_traffic(4, 0.3);
        fork
          read_expect(CONTROL, 0, "first read after axi_rst_n alone");
          write_reg(FORGET, 32'(seg_k(2)));
        join
      end
    join
    src_deadline = -1;
    check_no_late_start(1, axi_reset_cycle, "axi_rst_n alone");
    wait_drain("axi_rst_n alone");
    read_expect(FORGET, 32'(seg_k(2)), "after axi_rst_n alone");
    read_expect(RANGE, RANGE_RESET, "after axi_rst_n alone");
    read_expect(LINES, 32'hFFFF, "after axi_rst_n alone");
    wait_idle("after axi_rst_n alone");
    check_counters("after axi_rst_n alone");

    // both together mid-traffic
    note("axi_rst_n alone done, both resets next");
    configure(2);
    fork
      traffic(2);
      begin
        wait_accepted(tone_base[2] + 3);
        step(60);
        fork
          begin
            core_reset(CORE_RESET_MIN, 0.4);
            use_segment(3);
            traffic(3);
          end
          begin
            axi_reset(4, 0.4, 1);
            fork
              write_reg(FORGET, 32'(seg_k(3)));
              read_expect(RANGE, RANGE_RESET, "first read after both resets");
            join
            write_reg(LINES, 32'(seg_lines(3)));
            write_reg(RANGE, range_of(3));
            write_reg(CONTROL, 1);
          end
        join
      end
    join
    wait_drain("after both resets");
    check_tones_accepted(3);
    check_counters("after both resets");

    // rst_n edges at each clk cycle of a FORGET write's crossing
    note("reset edges across a FORGET write");
    for (int o = 0; o < 4; o++) begin
      logic [31:0] old_tones = 0;
      s = 4 + o;
      read_reg(TONES, old_tones);
      w_accept = -1;
      fork
        write_reg(FORGET, 32'(seg_k(s)));
        begin
          while (w_accept < 0) step();
          step(o);
          fork
            core_reset(CORE_RESET_MIN + o, 0.1 + 0.2 * o);
            begin
              logic [31:0] value;
              logic [1:0] resp;
              bit answered;
              axi_read(TONES, value, resp, answered);
              if (answered && value != old_tones && value != 0)
                fail($sformatf("TONES read 0x%08h across the core reset, neither %0d nor 0", value, old_tones));
            end
          join
        end
      join
      check_kept_registers(s, $sformatf("rst_n sweep %0d", o));
      check_counters($sformatf("rst_n sweep %0d", o));
      use_segment(s);
      traffic(s);
      wait_drain($sformatf("rst_n sweep %0d", o));
      check_tones_accepted(s);
    end

    // axi_rst_n edges at each clk cycle of a FORGET write's crossing
    for (int o = 0; o < 4; o++) begin
      logic [1:0] resp;
      bit answered;
      s = 8 + o;
      w_accept = -1;
      fork
        begin
          axi_write(FORGET, 32'(seg_k(s)), 4'hF, 0, resp, answered);
          if (answered && resp != OKAY) fail("FORGET write across the AXI reset answered an error");
        end
        begin
          while (w_accept < 0) step();
          step(o);
          axi_reset_cycle = cycle + 1;
          axi_reset(4 + o / 2, 0.1 + 0.2 * o);
        end
      join
      check_reset_registers($sformatf("axi_rst_n sweep %0d", o));
      wait_idle($sformatf("axi_rst_n sweep %0d", o));
      configure(s);
      traffic(s);
      wait_drain($sformatf("axi_rst_n sweep %0d", o));
      check_tones_accepted(s);
    end
    check_counters("after the sweeps");
  endtask

  // Gaps inside tones, then reports for a batch while both banks are full
  task automatic run_gap_banks();
    int taken_before, early, third;
    watchdog = 14000;
    power_up();
    configure(0);
    run_segment(0);
    check_tones_accepted(0);
    check_counters("gaps");
    read_expect(STATUS, 32'h4, "after the gaps", 32'h4);
    stop("gaps");

    note("both banks full");
    configure(1);
    send_batch(1, 0);
    send_batch(1, 1);
    taken_before = reports_accepted;
    fork
      send_batch(1, 2);
      begin
        step(300);
        early = reports_accepted - taken_before;
        note($sformatf("%0d reports of the third batch taken while both banks were full", early));
        if (early > 2) fail($sformatf("%0d reports taken for a third batch while both banks were full", early));
        source_segment(1);
      end
    join
    wait_drain("banks");
    check_tones_accepted(1);
    third = batch_start(1, 2) + 2;
    if (report_accept[third] <= tone_accept[tone_base[1]])
      fail("a third batch report was taken before the first bank was read");
    check_counters("banks");
  endtask

  // Range change after traffic, a line enabled while its bank is read, and a
  // line disabled and enabled again between a tone's vector load and its start
  task automatic run_range_lines();
    int batch_end;
    watchdog = 20000;
    power_up();
    configure(0);
    fork
      begin
        send_batch(0, 0);
      end
      source_segment(0);
      begin
        wait_accepted(tone_base[0] + 3);
        write_reg(CONTROL, 0);
        write_expect(RANGE, range_of(1), SLVERR);
        read_expect(RANGE, range_of(0), "range write while busy");
        read_expect(STATUS, 0, "disabled with tones in flight", 32'h3);
      end
    join
    wait_idle("range change");
    wait_drain("range change");
    configure(1);
    read_expect(RANGE, range_of(1), "new range");
    run_segment(1);
    check_tones_accepted(1);
    stop("new range");

    note("line 5 enabled during readout");
    configure(2);
    batch_end = batch_start(2, 1) + batch_size(2, 1) - 1;
    fork
      run_segment(2);
      begin
        wait_accepted(tone_base[2] + 3);
        if (report_accept[batch_end] < 0) fail("batch 1 was not complete when line 5 was enabled");
      end
    join
    check_tones_accepted(2);
    check_counters("late line");
    stop("late line");
    line_rejoins(3);
  endtask

  // Line 11 leaves and rejoins between the vector load of tone 1446, about 50
  // cycles after tone 1445 started, and its start. It must stay bypassed for
  // the rest of batch 0 and in batch 1.
  task automatic line_rejoins(int s);
    int previous = tone_base[s] + 5;
    int leave, back;
    note("line 11 off and on before a tone starts");
    configure(s);
    fork
      run_segment(s);
      begin
        wait_accepted(previous);
        step(76);
        write_reg(LINES, 32'hF7FF);
        leave = w_accept;
        write_reg(LINES, 32'hFFFF);
        back = w_accept;
      end
    join
    if (leave - tone_accept[previous] < 60)
      fail("line 11 left before the vector of tone 1446 could have been loaded");
    if (back + 4 >= tone_accept[previous + 1])
      fail("line 11 came back after tone 1446 started");
    note($sformatf("LINES data taken %0d and %0d cycles after tone 1445 started", leave + 1 - tone_accept[previous],
                   back + 1 - tone_accept[previous]));
    check_tones_accepted(s);
    check_counters("line 11 rejoined");
  endtask

  // A write and a read response held by the master when axi_rst_n falls,
  // offset_ns after an axi_clk edge (less than two clk periods)
  task automatic held_responses(real offset_ns);
    bit aw_done = 0, w_done = 0, ar_done = 0;
    int waited = 0;
    while (axi_wbusy || axi_rbusy) axi_step();
    axi_wbusy = 1;
    axi_rbusy = 1;
    s_axi_bready = 0;
    s_axi_rready = 0;

    // write LINES and read FORGET together
    axi_step();
    s_axi_awvalid = 1;
    s_axi_awaddr = LINES;
    s_axi_wvalid = 1;
    s_axi_wdata = 32'hFFFF;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1;
    s_axi_araddr = FORGET;
    while (!(aw_done && w_done && ar_done) && waited < AXI_TIMEOUT) begin
      aw_done |= s_axi_awvalid && s_axi_awready;
      w_done |= s_axi_wvalid && s_axi_wready;
      ar_done |= s_axi_arvalid && s_axi_arready;
      axi_step();
      waited++;
      if (aw_done) s_axi_awvalid = 0;
      if (w_done) s_axi_wvalid = 0;
      if (ar_done) s_axi_arvalid = 0;
    end
    writes_open++;
    reads_open++;

    // both responses wait, then the reset falls between two axi_clk edges
    axi_step(4);
    if (!s_axi_bvalid || !s_axi_rvalid)
      fail($sformatf("responses not pending before the AXI reset (bvalid %b, rvalid %b)",
                     s_axi_bvalid, s_axi_rvalid));
    @(posedge axi_clk);
    #(offset_ns < period_ns ? 1.5 * period_ns : 0.5 * period_ns);
    note($sformatf("axi_rst_n falls %.3f ns after an axi_clk edge with both responses held", offset_ns));
    axi_reset(4, offset_ns < period_ns ? offset_ns : offset_ns - period_ns, 0);
    axi_wbusy = 0;
    axi_rbusy = 0;

    axi_step(2);
    if (s_axi_bvalid || s_axi_rvalid) fail("a response held across the AXI reset came back after it");
    read_expect(FORGET, 4, "read after the held responses");
  endtask

  // AXI reset close to a clk edge around a tone start: k is never half reset
  task automatic run_axi_reset_k();
    watchdog = 28000;
    power_up();
    held_responses(0.005);
    held_responses(period_ns - 0.005);
    held_responses(period_ns + 0.005);
    held_responses(2 * period_ns - 0.005);
    for (int trial = 0; trial < segment_count; trial++) begin
      configure(trial);
      fork
        traffic(trial);
        begin
          wait_accepted(tone_base[trial] + 2);
          step(86 + trial);
          axi_reset_in_traffic(4, trial % 2 == 0 ? 0.005 : period_ns - 0.005);
        end
      join
      src_deadline = -1;
      begin
        int started = 0;
        for (int i = tone_base[trial]; i < tone_base[trial] + seg_tones(trial); i++)
          if (tone_accept[i] >= 0) started++;
        note($sformatf("trial %0d: axi_rst_n sampled low from cycle %0d, %0d cycles after tone 2 started, %0d tones started",
                       trial, axi_reset_cycle, axi_reset_cycle - tone_accept[tone_base[trial] + 2], started));
      end
      check_no_late_start(trial, axi_reset_cycle, $sformatf("trial %0d", trial));
      wait_drain($sformatf("trial %0d", trial));
      check_reset_registers($sformatf("trial %0d", trial));
      wait_idle($sformatf("trial %0d", trial));
    end
    check_counters("after the trials");
  endtask

  // Every tone offered as soon as ready allows and every report as soon as
  // error_in takes it, in ranges whose last position is short. The rate must
  // hold from the first tone of a segment to its last, and the first two
  // batches, whose banks are open from the start, must go in at one report a
  // cycle.
  task automatic run_fill_rate();
    watchdog = 75000;
    power_up();
    for (int s = 0; s < 2; s++) begin
      int counted = intervals;
      int first_report = report_base[s];
      int second_end = batch_start(s, 2) - 1;
      configure(s);
      last_start = -1;
      sustained = 1;
      run_segment(s);
      sustained = 0;
      check_tones_accepted(s);
      if (intervals - counted != seg_tones(s) - 1)
        fail($sformatf("segment %0d: %0d rate intervals for %0d tones", s, intervals - counted, seg_tones(s)));
      if (report_accept[second_end] - report_accept[first_report] != second_end - first_report)
        fail($sformatf("segment %0d: batches 0 and 1 took %0d cycles for %0d reports", s,
                       report_accept[second_end] - report_accept[first_report] + 1,
                       second_end - first_report + 1));
      check_counters($sformatf("segment %0d", s));
      stop($sformatf("segment %0d", s));
    end
    completion_window(2);
  endtask

  // Six positions. Line 12's first reports of batch 2 follow the report that
  // completes batch 0 at once, and must wait for bank 0 instead of being
  // judged against the old f. A duplicate right after the report that
  // completes batch 1 is dropped.
  task automatic completion_window(int s);
    configure(s);
    write_reg(STATUS, 32'(1 << DROPPED));
    read_expect(STATUS, 0, "completion window, STATUS.dropped cleared", 32'(1 << DROPPED));
    fork
      source_segment(s);
      begin
        send_batch(s, 0);
        step(20);
        read_expect(DROPS, count_drops, "completion window, after batch 2 of line 12: DROPS");
        read_expect(STATUS, 0, "completion window, after batch 2 of line 12: STATUS.dropped",
                    32'(1 << DROPPED));
        send_batch(s, 1);
        step(20);
        read_expect(DROPS, count_drops, "completion window, after the duplicate: DROPS");
        send_batch(s, 2);
      end
    join
    wait_drain("completion window");
    check_tones_accepted(s);
    check_counters("completion window");
    read_expect(STATUS, 32'(1 << DROPPED), "completion window, STATUS.dropped after the duplicate",
                32'(1 << DROPPED));
  endtask

  int watchdog = 200000;

  initial begin
    for (int i = 0; i < MAX_TONES; i++) begin
      tone_accept[i] = -1;
      tone_output[i] = -1;
      tone_phase[i] = 0;
    end
    for (int r = 0; r < MAX_REPORTS; r++) report_accept[r] = -1;
    void'($value$plusargs("test=%s", test));
    show_words = $test$plusargs("show_words");
    load_scenario();

    if (errors == 0) begin
      case (test)
        "workload":     run_workload();
        "ahead":        run_ahead();
        "shuffle":      run_shuffle();
        "mismatch":     run_mismatch();
        "reset_phases": run_reset_phases();
        "status":       run_status();
        "resets":       run_resets();
        "gap_banks":    run_gap_banks();
        "range_lines":  run_range_lines();
        "axi_reset_k":  run_axi_reset_k();
        "fill_rate":    run_fill_rate();
        default:        fail({"unknown test ", test});
      endcase
    end
    finish();
  end

  always @(posedge clk)
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog));
      finish();
    end

  function automatic void finish();
    note($sformatf("%0d tones checked, %0d words, latency %0d, %0d rate intervals",
                   tones_checked, words_checked, latency_max, intervals));
    if (test == "workload") begin
      $display("FIGURE cycles_per_tone %0d", interval_max);
      $display("FIGURE block_latency_cycles %0d", latency_max);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

endmodule
