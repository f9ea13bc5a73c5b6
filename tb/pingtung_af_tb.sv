`timescale 1ns/1ps

module pingtung_af_tb;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_BIST_START = 8'h03;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h04;
  localparam logic [7:0] ADDR_RATE_LO = 8'h08;
  localparam logic [7:0] ADDR_RATE_HI = 8'h09;
  localparam logic [7:0] ADDR_EVAL_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_TABLE_INDEX = 8'h0C;
  localparam logic [7:0] ADDR_TABLE_DATA = 8'h0D;
  localparam logic [7:0] ADDR_RESULT_RATE = 8'h10;
  localparam logic [7:0] ADDR_RESULT_METRIC_LO = 8'h11;
  localparam logic [7:0] ADDR_RESULT_METRIC_HI = 8'h12;
  localparam logic [7:0] ADDR_CANDIDATE_CYCLES = 8'h13;
  localparam logic [7:0] ADDR_TURNAROUND_CYCLES = 8'h14;
  localparam logic [7:0] ADDR_SEARCH_INDEX = 8'h18;
  localparam logic [7:0] ADDR_SEARCH_A = 8'h19;
  localparam logic [7:0] ADDR_SEARCH_B = 8'h1A;
  localparam logic [7:0] ADDR_LAST_RATE = 8'h1B;
  localparam logic [7:0] ADDR_LAST_METRIC_LO = 8'h1C;
  localparam logic [7:0] ADDR_LAST_METRIC_HI = 8'h1D;

  localparam logic [31:0] ID_VALUE = 32'h5041_4631;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_TABLES_VALID = 32'h2;

  localparam logic [31:0] ST_BLOCK_STORED = 32'h0001;
  localparam logic [31:0] ST_SEARCH_BUSY = 32'h0002;
  localparam logic [31:0] ST_RESULT_PENDING = 32'h0004;
  localparam logic [31:0] ST_BIST_BUSY = 32'h0008;
  localparam logic [31:0] ST_INPUT_IDLE = 32'h0010;
  localparam logic [31:0] ST_BIST_FAIL = 32'h0020;
  localparam logic [31:0] ST_BIST_DONE = 32'h0100;
  localparam logic [31:0] ST_FRAMING_ERROR = 32'h0200;
  localparam logic [31:0] ST_TABLE_REFUSED = 32'h0400;
  localparam logic [31:0] ST_BIST_REFUSED = 32'h0800;
  localparam logic [31:0] ST_CONFIG_REFUSED = 32'h1000;
  localparam logic [31:0] ST_CORE_RESET = 32'h2000;
  localparam logic [31:0] ST_STICKY = 32'h3F00;

  // throughput limits and the butterfly latency the period is checked against (two lanes)
  localparam int TABLES = 2;
  localparam int ISSUE_CYCLES = 4095;
  localparam int BUTTERFLY_LATENCY = 8;
  localparam int PERIOD_LIMIT = 4128;
  localparam int TURNAROUND_LIMIT = 12;
  localparam int BIST_CYCLES = 7686;

  // case files
  localparam int NOISE_A = 0;
  localparam int NOISE_B = 1;
  localparam int CHIRP = 2;
  localparam int TONE = 3;

  localparam int CHIRP_R1K = 0;
  localparam int CHIRP_R64K = 1;
  localparam int CHIRP_R1M = 2;
  localparam int CHIRP_FULL = 3;
  localparam int CHIRP_REVERSED = 4;
  localparam int CHIRP_EMPTY = 5;
  localparam int TONE_ZERO = 6;
  localparam int NOISE_A_WIDE = 7;
  localparam int NOISE_B_WIDE = 8;
  localparam int SEARCHES = 9;
  localparam int SEARCH_WORDS = 132;
  localparam int BLOCK_BEATS = 2048;

  string block_names [4] = '{"noise_a", "noise_b", "chirp", "tone"};
  string search_names [SEARCHES] = '{"chirp_r1k", "chirp_r64k", "chirp_r1m", "chirp_full", "chirp_reversed",
                                     "chirp_empty", "tone_zero", "noise_a_wide", "noise_b_wide"};
  int search_blocks [SEARCHES] = '{CHIRP, CHIRP, CHIRP, CHIRP, CHIRP, CHIRP, TONE, NOISE_A, NOISE_B};
  logic [31:0] search_lo [SEARCHES] = '{32'd36500, -32'sd3000, -32'sd500000, 32'h8000_0000, 32'd62535,
                                        32'd37000, 32'd0, -32'sd131072, -32'sd131072};
  logic [31:0] search_hi [SEARCHES] = '{32'd37500, 32'd62535, 32'd548575, 32'h7FFF_FFFF, -32'sd3000,
                                        32'd37000, 32'd0, 32'd131072, 32'd131072};

  logic [31:0] table_words [0:255];
  logic [31:0] block_words [0:4*BLOCK_BEATS-1];
  logic [31:0] search_words [0:SEARCHES*SEARCH_WORDS-1];

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = 32'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  int ready_mode = 0;

  // pins are copied by module processes, because Verilator does not settle the logic behind a variable written in
  // class code until the next clock edge, so the design would see the inputs late
  logic [31:0] pin_tdata = 32'd0;
  logic        pin_tvalid = 1'b0;
  logic        pin_tuser = 1'b0;
  logic        pin_tlast = 1'b0;
  logic        pin_m_ready = 1'b1;
  logic        pin_req = 1'b0;
  logic        pin_we = 1'b0;
  logic [7:0]  pin_addr = 8'd0;
  logic [31:0] pin_wdata = 32'd0;
  logic        pin_rst_n = 1'b1;
  logic        pin_reg_rst_n = 1'b1;
  event        input_drive;
  event        reg_drive;
  event        core_reset_drive;
  event        port_reset_drive;

  always @(input_drive) begin
    s_axis_tdata = pin_tdata;
    s_axis_tvalid = pin_tvalid;
    s_axis_tuser = pin_tuser;
    s_axis_tlast = pin_tlast;
    if (ready_mode == 3) m_axis_tready = pin_m_ready;
  end

  always @(reg_drive) begin
    reg_req = pin_req;
    reg_we = pin_we;
    reg_addr = pin_addr;
    reg_wdata = pin_wdata;
  end

  always @(core_reset_drive) rst_n = pin_rst_n;

  always @(port_reset_drive) reg_rst_n = pin_reg_rst_n;

  pingtung_af dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string test_name = "workload";
  real period_ns = 8.695;
  real reg_period_ns = 40.0;
  real reg_phase_ns = 13.1;
  real watchdog_ns = 3.0e6;
  real clk_edge_ns = 0.0;
  real reg_edge_ns = 0.0;
  int errors = 0;
  bit finished = 1'b0;
  int unsigned cycle = 0;
  logic [31:0] random_state = 32'h1234_5679;

  // monitor state
  bit monitor_on = 1'b0;
  typedef struct {
    logic [31:0] rate;
    logic [31:0] metric_lo;
    logic [31:0] metric_hi;
    int unsigned rise;
    int unsigned done;
  } packet_t;
  packet_t packets [$];
  logic [31:0] beat_words [0:2];
  int beat_count = 0;
  bit out_stalled = 1'b0;
  bit out_prev_valid = 1'b0;
  logic [31:0] out_held_data = 32'd0;
  logic out_held_last = 1'b0;
  int unsigned result_rise_cycle = 0;
  real result_rise_ns = 0.0;
  int core_release_edges = 3;
  bit input_closed = 1'b0;
  int unsigned input_closed_cycle = 0;
  bit bist_watch = 1'b0;
  int unsigned bist_tready_cycle = 0;

  bit core_low_seen = 1'b0;
  bit port_low_seen = 1'b0;
  bit [2:0] core_low_history = 3'b000;
  bit [2:0] port_low_history = 3'b000;
  bit ack_prev = 1'b0;
  bit req_prev = 1'b0;
  logic [31:0] rdata_prev = 32'd0;
  int ack_rises = 0;
  int host_resets = 0;
  int reg_timeout = 40;
  int unsigned reg_request_cycle = 0;
  int unsigned reg_request_edge = 0;
  int unsigned reg_edges = 0;
  int unsigned bist_request_cycle = 0;

  // A reset that falls less than RESET_ORDER_NS before an edge may reach a flop only after that edge, so the
  // reset edge run takes an acknowledge that rises at that edge as given before the reset.
  localparam real RESET_ORDER_NS = 0.4;
  bit edge_watch = 1'b0;
  bit host_keeps_request = 1'b0;
  real ack_rise_ns = 0.0;
  real core_fall_ns = 0.0;
  logic [31:0] watched_rdata = 32'd0;
  bit watched_ack = 1'b0;
  bit rdata_cleared = 1'b0;
  bit request_takeable = 1'b0;
  bit transfer_cut = 1'b0;
  bit cut_window = 1'b0;
  bit rdata_early = 1'b0;
  string edge_case = "";
  int unsigned ready_low_cycles = 0;

  // input driver state
  int unsigned last_beat_cycle = 0;
  real last_beat_ns = 0.0;
  bit sending = 1'b0;
  bit sender_stall_check = 1'b1;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      clk_edge_ns = $realtime;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": reg_phase_ns = 13.1;
      "search": reg_phase_ns = 3.7;
      "bracket": reg_phase_ns = 27.3;
      "tone": reg_phase_ns = 9.9;
      "registers": reg_phase_ns = 21.7;
      "framing": reg_phase_ns = 33.1;
      "resets": reg_phase_ns = 17.9;
      "bist": reg_phase_ns = 5.3;
      "reset_edges": reg_phase_ns = 29.5;
      default: reg_phase_ns = 11.3;
    endcase
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
      reg_edge_ns = $realtime;
    end
  end

  // inputs are driven and outputs sampled at falling edges, away from every edge the design uses
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) core_release_edges <= 0;
    else if (core_release_edges < 3) core_release_edges <= core_release_edges + 1;
  end

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR in %s: %s", $realtime, test_name, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in %s, stopped", errors, test_name);
      finished = 1'b1;
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // case data
  function automatic logic [31:0] block_word(int block, int beat);
    return block_words[block * BLOCK_BEATS + beat];
  endfunction

  function automatic logic [31:0] case_word(int search, int word);
    return search_words[search * SEARCH_WORDS + word];
  endfunction

  function automatic logic [31:0] eval_rate(int search, int e);
    return case_word(search, 4 + 5 * e);
  endfunction

  function automatic logic [63:0] eval_metric(int search, int e);
    return {case_word(search, 6 + 5 * e), case_word(search, 5 + 5 * e)};
  endfunction

  function automatic logic [31:0] eval_a(int search, int e);
    return case_word(search, 7 + 5 * e);
  endfunction

  function automatic logic [31:0] eval_b(int search, int e);
    return case_word(search, 8 + 5 * e);
  endfunction

  function automatic logic [31:0] best_rate(int search, int count);
    return case_word(search, 84 + 3 * (count - 1));
  endfunction

  function automatic logic [63:0] best_metric(int search, int count);
    return {case_word(search, 86 + 3 * (count - 1)), case_word(search, 85 + 3 * (count - 1))};
  endfunction

  function automatic longint signed_word(logic [31:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint golden_step(longint span);
    return (span * 64'sd6408326 + 64'sd8388608) >>> 24;
  endfunction

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // search files are also checked against the search rule, so that a model fault is not taken for a design fault
  function automatic void check_search_file(int search);
    longint a;
    longint b;
    longint x1;
    longint x2;
    longint rate;
    logic [63:0] f1;
    logic [63:0] f2;
    logic [63:0] value;
    logic [63:0] best;
    logic [31:0] best_at;
    bit upper;
    string name;
    name = search_names[search];
    if (case_word(search, 0) !== search_lo[search] || case_word(search, 1) !== search_hi[search])
      fail($sformatf("case file search_%s.hex has bracket %0d, %0d instead of %0d, %0d", name,
                     signed_word(case_word(search, 0)), signed_word(case_word(search, 1)),
                     signed_word(search_lo[search]), signed_word(search_hi[search])));
    if (case_word(search, 2) !== search_blocks[search] || case_word(search, 3) !== 32'd0)
      fail($sformatf("case file search_%s.hex names block %0d", name, case_word(search, 2)));
    a = signed_word(search_lo[search]);
    b = signed_word(search_hi[search]);
    if (a > b) begin
      a = signed_word(search_hi[search]);
      b = signed_word(search_lo[search]);
    end
    x1 = a + golden_step(b - a);
    x2 = b - golden_step(b - a);
    f1 = 64'd0;
    f2 = 64'd0;
    best = 64'd0;
    best_at = 32'd0;
    for (int e = 0; e < 16; e++) begin
      upper = 1'b0;
      if (e == 0) begin
        rate = x1;
      end else if (e == 1) begin
        rate = x2;
        upper = 1'b1;
      end else if (f1 >= f2) begin
        b = x2;
        x2 = x1;
        f2 = f1;
        x1 = a + golden_step(b - a);
        rate = x1;
      end else begin
        a = x1;
        x1 = x2;
        f1 = f2;
        x2 = b - golden_step(b - a);
        rate = x2;
        upper = 1'b1;
      end
      value = eval_metric(search, e);
      if (upper) f2 = value;
      else f1 = value;
      if (eval_rate(search, e) !== rate[31:0] || eval_a(search, e) !== a[31:0] || eval_b(search, e) !== b[31:0])
        fail($sformatf("case file search_%s.hex evaluation %0d is rate %0d in [%0d, %0d], the search rule gives %0d in [%0d, %0d]",
                       name, e + 1, signed_word(eval_rate(search, e)), signed_word(eval_a(search, e)),
                       signed_word(eval_b(search, e)), rate, a, b));
      if (e == 0 || value > best) begin
        best = value;
        best_at = rate[31:0];
      end
      if (best_rate(search, e + 1) !== best_at || best_metric(search, e + 1) !== best)
        fail($sformatf("case file search_%s.hex result of count %0d is %0d/%0d, expected %0d/%0d", name, e + 1,
                       signed_word(best_rate(search, e + 1)), best_metric(search, e + 1), signed_word(best_at), best));
    end
  endfunction

  task automatic load_cases();
    string path;
    path = "tests/cases/table.hex";
    if (!file_present(path)) fail({"missing case file ", path});
    for (int i = 0; i < 256; i++) table_words[i] = 32'hDEAD_0000 | i;
    $readmemh(path, table_words);
    for (int b = 0; b < 4; b++) begin
      path = {"tests/cases/block_", block_names[b], ".hex"};
      if (!file_present(path)) fail({"missing case file ", path});
      $readmemh(path, block_words, b * BLOCK_BEATS, b * BLOCK_BEATS + BLOCK_BEATS - 1);
    end
    for (int s = 0; s < SEARCHES; s++) begin
      path = {"tests/cases/search_", search_names[s], ".hex"};
      if (!file_present(path)) fail({"missing case file ", path});
      $readmemh(path, search_words, s * SEARCH_WORDS, s * SEARCH_WORDS + SEARCH_WORDS - 1);
    end
    if (table_words[0] !== 32'h0000_7FFF || table_words[128] !== 32'h5A82_5A82 || table_words[255] === 32'hDEAD_00FF)
      fail("table.hex does not hold the standard table");
    for (int i = 0; i < BLOCK_BEATS; i++)
      if (block_word(TONE, i) !== 32'h0000_2EE0) begin
        fail($sformatf("block_tone.hex beat %0d is %08h", i, block_word(TONE, i)));
        break;
      end
    for (int s = 0; s < SEARCHES; s++) check_search_file(s);
  endtask

  // result port, input port and register port monitors
  always @(negedge clk) begin
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = random32() % 3 != 0;
      2: m_axis_tready = 1'b0;
      default: ;
    endcase
    if (monitor_on && !finished) begin
      sample_result_port();
      sample_input_port();
    end
  end

  function automatic void sample_result_port();
    packet_t packet;
    if (!rst_n) begin
      if (m_axis_tvalid) fail("m_axis_tvalid is high while rst_n is low");
      beat_count = 0;
      out_stalled = 1'b0;
      out_prev_valid = 1'b0;
      return;
    end
    if (core_release_edges <= 2) begin
      if (m_axis_tvalid) fail("m_axis_tvalid is high while the core leaves reset");
      out_prev_valid = m_axis_tvalid;
      return;
    end
    if (out_stalled) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell while m_axis_tready was low");
      else if (m_axis_tdata !== out_held_data || m_axis_tlast !== out_held_last)
        fail($sformatf("m_axis_tdata changed from %08h to %08h while m_axis_tready was low", out_held_data, m_axis_tdata));
    end
    if (out_prev_valid && !m_axis_tvalid && beat_count != 0)
      fail($sformatf("m_axis_tvalid fell after beat %0d of a result packet", beat_count));
    if (m_axis_tvalid && !out_prev_valid && beat_count == 0) begin
      result_rise_cycle = cycle;
      result_rise_ns = $realtime;
      input_closed = 1'b0;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      beat_words[beat_count] = m_axis_tdata;
      if (m_axis_tlast !== (beat_count == 2))
        fail($sformatf("m_axis_tlast is %0b on beat %0d of a result packet", m_axis_tlast, beat_count + 1));
      beat_count++;
      if (beat_count == 3) begin
        packet.rate = beat_words[0];
        packet.metric_lo = beat_words[1];
        packet.metric_hi = beat_words[2];
        packet.rise = result_rise_cycle;
        packet.done = cycle;
        packets.push_back(packet);
        beat_count = 0;
      end
    end
    out_stalled = m_axis_tvalid && !m_axis_tready;
    out_held_data = m_axis_tdata;
    out_held_last = m_axis_tlast;
    out_prev_valid = m_axis_tvalid;
  endfunction

  function automatic void sample_input_port();
    if (!rst_n) begin
      if (s_axis_tready) fail("s_axis_tready is high while rst_n is low");
      input_closed = 1'b0;
      return;
    end
    if (core_release_edges <= 2 && s_axis_tready) fail("s_axis_tready is high while the core leaves reset");
    if (input_closed && cycle > input_closed_cycle && s_axis_tready)
      fail($sformatf("s_axis_tready is high %0d cycles after beat 2047, before the search of that block ended",
                     cycle - input_closed_cycle));
    if (bist_watch && s_axis_tready && bist_tready_cycle == 0) bist_tready_cycle = cycle;
  endfunction

  always @(negedge rst_n) core_low_seen = 1'b1;

  always @(negedge reg_rst_n) begin
    port_low_seen = 1'b1;
    // the host shares the register-port reset, unless a run holds the request through it
    if (!host_keeps_request) begin
      pin_req = 1'b0;
      reg_req = 1'b0;
    end
    host_resets++;
  end

  // reset history per reg_clk cycle, and the request as the design samples it
  always @(posedge reg_clk) begin
    core_low_history = {core_low_history[1:0], core_low_seen || !rst_n};
    port_low_history = {port_low_history[1:0], port_low_seen || !reg_rst_n};
    core_low_seen = !rst_n;
    port_low_seen = !reg_rst_n;
    req_prev = reg_req;
  end

  always @(negedge reg_clk) begin
    bit any_reset;
    if (monitor_on && !finished) begin
      any_reset = core_low_seen || port_low_seen || (core_low_history != 0) || (port_low_history != 0);
      if (!reg_rst_n && (reg_ack || reg_rdata != 32'd0))
        fail($sformatf("reg_ack %0b, reg_rdata %08h while reg_rst_n is low", reg_ack, reg_rdata));
      if ((core_low_history[0] || core_low_history[1]) && reg_ack && !ack_prev) fail("reg_ack rose while the core is in reset");
      if (reg_ack && !ack_prev) begin
        ack_rises++;
        if (!req_prev) fail("reg_ack rose without reg_req");
      end
      if (!reg_ack && ack_prev && req_prev && !any_reset) fail("reg_ack fell while reg_req was still high");
      if (reg_ack && ack_prev && reg_rdata !== rdata_prev && !any_reset)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_prev, reg_rdata));
    end
    ack_prev = reg_ack;
    rdata_prev = reg_rdata;
  end

  always @(posedge reg_clk) reg_edges <= reg_edges + 1;

  // register port watch of the reset edge run
  always @(negedge rst_n) begin
    core_fall_ns = $realtime;
    if (request_takeable && reg_req && !reg_ack) begin
      transfer_cut = 1'b1;
      cut_window = 1'b1;
    end
  end

  // A transfer that a core reset cuts after the port could take it may load reg_rdata before its reg_ack, which
  // then comes with 0. A reset that fell less than RESET_ORDER_NS before that edge may still let the port take it.
  always @(posedge reg_clk) begin
    if (reg_req && !reg_ack && reg_rst_n && !request_takeable && (rst_n || $realtime < core_fall_ns + RESET_ORDER_NS)) begin
      request_takeable = 1'b1;
      if (!rst_n) begin
        transfer_cut = 1'b1;
        cut_window = 1'b1;
      end
    end
  end

  always @(posedge reg_ack or negedge reg_req or negedge reg_rst_n) begin
    request_takeable = 1'b0;
    transfer_cut = 1'b0;
  end

  always @(posedge reg_ack) begin
    ack_rise_ns = $realtime;
    if (edge_watch && !finished) begin
      if (!rst_n && $realtime > core_fall_ns + RESET_ORDER_NS)
        fail($sformatf("%s: reg_ack rose %0.1f ns after rst_n fell, with rst_n still low", edge_case,
                       $realtime - core_fall_ns));
      if (!reg_rst_n) fail({edge_case, ": reg_ack rose while reg_rst_n is low"});
      if (!reg_req) fail({edge_case, ": reg_ack rose without reg_req"});
    end
  end

  always @(negedge reg_ack) begin
    if (edge_watch && !finished && reg_req && reg_rst_n) fail({edge_case, ": reg_ack fell while reg_req was still high"});
  end

  always @(negedge reg_rst_n) rdata_cleared = 1'b1;

  // s_axis_tready low time of a trial
  always @(negedge clk) if (edge_watch && rst_n && !s_axis_tready) ready_low_cycles++;

  always @(negedge reg_clk) begin
    if (edge_watch && !finished) begin
      if (!reg_rst_n && (reg_ack || reg_rdata != 32'd0))
        fail($sformatf("%s: reg_ack %0b, reg_rdata %08h while reg_rst_n is low", edge_case, reg_ack, reg_rdata));
      if (reg_rdata !== watched_rdata && !(reg_ack && !watched_ack) && !rdata_cleared) begin
        if (!cut_window)
          fail($sformatf("%s: reg_rdata changed from %08h to %08h without a rising reg_ack, outside a transfer cut by a core reset",
                         edge_case, watched_rdata, reg_rdata));
        rdata_early = 1'b1;
      end
      if (reg_ack && !watched_ack && rdata_early && reg_rdata !== 32'd0)
        fail($sformatf("%s: reg_ack of a cut transfer that loaded reg_rdata early came with %08h", edge_case, reg_rdata));
    end
    if (reg_ack && !watched_ack || rdata_cleared || !reg_req) rdata_early = 1'b0;
    watched_rdata = reg_rdata;
    watched_ack = reg_ack;
    rdata_cleared = !reg_rst_n;
    cut_window = transfer_cut;
  end


  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns && !finished) begin
        fail($sformatf("watchdog time-out after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL: watchdog in %s", test_name);
        finished = 1'b1;
        $finish;
      end
    end
  end

  class Bench;

    task automatic drive_input(logic valid, logic [31:0] data, logic user, logic last);
      pin_tvalid = valid;
      pin_tdata = data;
      pin_tuser = user;
      pin_tlast = last;
      -> input_drive;
    endtask

    task automatic drive_reg(logic request, logic write, logic [7:0] address, logic [31:0] data);
      pin_req = request;
      pin_we = write;
      pin_addr = address;
      pin_wdata = data;
      -> reg_drive;
    endtask

    task automatic drive_core_reset(logic level);
      pin_rst_n = level;
      -> core_reset_drive;
    endtask

    task automatic drive_port_reset(logic level);
      pin_reg_rst_n = level;
      -> port_reset_drive;
    endtask

    task automatic clocks(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic reg_clocks(int count);
      repeat (count) @(posedge reg_clk);
    endtask

    // register port host
    task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata,
                              output bit done);
      int waited;
      int resets;
      done = 1'b0;
      rdata = 32'd0;
      waited = 0;
      @(negedge reg_clk);
      while (reg_ack || !reg_rst_n) begin
        @(negedge reg_clk);
        waited++;
        if (waited > 200) begin
          fail("reg_ack stayed high after reg_req fell");
          return;
        end
      end
      resets = host_resets;
      drive_reg(1'b1, write, address, data);
      reg_request_cycle = cycle;
      reg_request_edge = reg_edges;
      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (host_resets != resets) return;
        if (reg_ack) break;
        waited++;
        if (waited > reg_timeout) begin
          fail($sformatf("no reg_ack %0d reg_clk cycles after a %s of address %02h", waited, write ? "write" : "read", address));
          drive_reg(1'b0, write, address, data);
          return;
        end
      end
      rdata = reg_rdata;
      done = 1'b1;
      drive_reg(1'b0, random32() % 2 != 0, random32(), random32());
    endtask

    task automatic write_reg(logic [7:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit done;
      reg_access(1'b1, address, data, unused, done);
    endtask

    task automatic read_reg(logic [7:0] address, output logic [31:0] data);
      bit done;
      reg_access(1'b0, address, 32'd0, data, done);
    endtask

    task automatic expect_reg(logic [7:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      read_reg(address, data);
      if (data !== expected)
        fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
    endtask

    task automatic expect_status(logic [31:0] expected, string what);
      expect_reg(ADDR_STATUS, expected, {what, " (STATUS)"});
    endtask

    // input port driver
    task automatic input_idle();
      drive_input(1'b0, random32(), random32() % 2 != 0, random32() % 2 != 0);
    endtask

    task automatic send_beat(logic [31:0] data, logic user, logic last, bit no_wait_check);
      int waited;
      @(negedge clk);
      drive_input(1'b1, data, user, last);
      waited = 0;
      while (!(s_axis_tready && rst_n)) begin
        @(negedge clk);
        waited++;
        if (waited > 400000) begin
          fail("s_axis_tready stayed low");
          return;
        end
      end
      if (waited != 0 && sender_stall_check && !no_wait_check)
        fail($sformatf("s_axis_tready fell for %0d cycles inside a block", waited));
      last_beat_cycle = cycle;
      last_beat_ns = $realtime;
    endtask

    // part of a block, with optional marks and idle gaps
    task automatic send_beats(int block, int first, int count, bit mark_start, int last_at, int gap_percent, bit closes);
      for (int i = first; i < first + count; i++) begin
        if (gap_percent != 0 && random_below(100) < gap_percent) begin
          @(negedge clk);
          input_idle();
          repeat (random_below(3)) @(negedge clk);
          input_idle();
        end
        send_beat(block_word(block, i), mark_start && i == 0, i == last_at, i == first);
      end
      if (closes) begin
        input_closed_cycle = cycle;
        input_closed = 1'b1;
      end
      @(negedge clk);
      input_idle();
    endtask

    task automatic send_block(int block, int gap_percent);
      for (int i = 0; i < BLOCK_BEATS; i++) begin
        if (gap_percent != 0 && i != 0 && random_below(100) < gap_percent) begin
          @(negedge clk);
          input_idle();
          repeat (random_below(3)) @(negedge clk);
          input_idle();
        end
        send_beat(block_word(block, i), i == 0, i == BLOCK_BEATS - 1, i == 0);
      end
      input_closed_cycle = cycle;
      input_closed = 1'b1;
    endtask

    task automatic start_block(int block, int gap_percent);
      sending = 1'b1;
      fork
        begin
          send_block(block, gap_percent);
          @(negedge clk);
          input_idle();
          sending = 1'b0;
        end
      join_none
    endtask

    task automatic wait_sender();
      while (sending) @(posedge clk);
    endtask

    // result packets
    task automatic wait_packet(int limit, output packet_t packet, output bit found);
      int waited;
      waited = 0;
      found = 1'b0;
      while (packets.size() == 0) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no result packet within %0d cycles", limit));
          return;
        end
      end
      packet = packets.pop_front();
      found = 1'b1;
    endtask

    task automatic expect_result(int search, int count, output packet_t packet);
      bit found;
      wait_packet(count * (PERIOD_LIMIT + 120) + 40000, packet, found);
      if (!found) return;
      if (packet.rate !== best_rate(search, count) || {packet.metric_hi, packet.metric_lo} !== best_metric(search, count))
        fail($sformatf("result packet mismatch for %s count %0d: rate %0d metric %0d, expected rate %0d metric %0d",
                       search_names[search], count, signed_word(packet.rate), {packet.metric_hi, packet.metric_lo},
                       signed_word(best_rate(search, count)), best_metric(search, count)));
      else
        note($sformatf("%s count %0d: rate %0d metric %0d", search_names[search], count, signed_word(packet.rate),
                       {packet.metric_hi, packet.metric_lo}));
    endtask

    task automatic expect_no_packet(string what);
      if (packets.size() != 0 || beat_count != 0 || m_axis_tvalid) begin
        fail($sformatf("unexpected result packet (%s)", what));
        packets.delete();
      end
    endtask

    // configuration
    task automatic load_tables();
      write_reg(ADDR_TABLE_INDEX, 32'd0);
      for (int i = 0; i < 256; i++) write_reg(ADDR_TABLE_DATA, table_words[i]);
    endtask

    task automatic configure(int search, int count);
      write_reg(ADDR_RATE_LO, search_lo[search]);
      write_reg(ADDR_RATE_HI, search_hi[search]);
      write_reg(ADDR_EVAL_COUNT, count);
    endtask

    task automatic check_result_registers(int search, int count);
      expect_reg(ADDR_RESULT_RATE, best_rate(search, count), "RESULT_RATE");
      expect_reg(ADDR_RESULT_METRIC_LO, best_metric(search, count) & 64'hFFFF_FFFF, "RESULT_METRIC_LO");
      expect_reg(ADDR_RESULT_METRIC_HI, best_metric(search, count) >> 32, "RESULT_METRIC_HI");
      expect_reg(ADDR_SEARCH_INDEX, count, "SEARCH_INDEX after the search");
      expect_reg(ADDR_LAST_RATE, eval_rate(search, count - 1), "LAST_RATE after the search");
      expect_reg(ADDR_LAST_METRIC_LO, eval_metric(search, count - 1) & 64'hFFFF_FFFF, "LAST_METRIC_LO after the search");
      expect_reg(ADDR_LAST_METRIC_HI, eval_metric(search, count - 1) >> 32, "LAST_METRIC_HI after the search");
    endtask

    task automatic check_period_registers();
      logic [31:0] period;
      logic [31:0] turnaround;
      read_reg(ADDR_CANDIDATE_CYCLES, period);
      read_reg(ADDR_TURNAROUND_CYCLES, turnaround);
      if (period > PERIOD_LIMIT || turnaround > TURNAROUND_LIMIT ||
          period != ISSUE_CYCLES + BUTTERFLY_LATENCY + turnaround)
        fail($sformatf("CANDIDATE_CYCLES %0d and TURNAROUND_CYCLES %0d disagree or exceed the limits", period, turnaround));
    endtask

    // running search, one evaluation at a time
    task automatic follow_search(int search, int count);
      logic [31:0] index;
      logic [31:0] again;
      logic [31:0] rate;
      logic [31:0] metric_lo;
      logic [31:0] metric_hi;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] status;
      longint previous_a;
      longint previous_b;
      int seen;
      int unsigned start;
      string name;
      name = search_names[search];
      start = cycle;
      clocks(24);
      read_reg(ADDR_STATUS, status);
      if ((status & (ST_SEARCH_BUSY | ST_BLOCK_STORED)) != (ST_SEARCH_BUSY | ST_BLOCK_STORED))
        fail($sformatf("%s: STATUS %08h after the block, expected a search running on a stored block", name, status));
      seen = -1;
      previous_a = signed_word(eval_a(search, 0));
      previous_b = signed_word(eval_b(search, 0));
      forever begin
        if (cycle - start > count * (PERIOD_LIMIT + 120) + 4000) begin
          fail($sformatf("%s: SEARCH_INDEX stays at %0d", name, seen));
          return;
        end
        read_reg(ADDR_SEARCH_INDEX, index);
        if (int'(index) == seen) continue;
        read_reg(ADDR_LAST_RATE, rate);
        read_reg(ADDR_LAST_METRIC_LO, metric_lo);
        read_reg(ADDR_LAST_METRIC_HI, metric_hi);
        read_reg(ADDR_SEARCH_A, a);
        read_reg(ADDR_SEARCH_B, b);
        read_reg(ADDR_SEARCH_INDEX, again);
        if (again != index) continue;
        if (index > count || int'(index) != seen + 1) begin
          fail($sformatf("%s: SEARCH_INDEX went from %0d to %0d", name, seen, index));
          if (index >= count) return;
        end
        if (index > 0 && index <= 16) begin
          if (rate !== eval_rate(search, index - 1) || {metric_hi, metric_lo} !== eval_metric(search, index - 1))
            fail($sformatf("%s evaluation %0d: LAST_RATE %0d LAST_METRIC %0d, expected %0d %0d", name, index,
                           signed_word(rate), {metric_hi, metric_lo}, signed_word(eval_rate(search, index - 1)),
                           eval_metric(search, index - 1)));
        end
        if (index < count) begin
          if (a !== eval_a(search, index) || b !== eval_b(search, index))
            fail($sformatf("%s evaluation %0d: SEARCH_A %0d SEARCH_B %0d, expected %0d %0d", name, index + 1,
                           signed_word(a), signed_word(b), signed_word(eval_a(search, index)), signed_word(eval_b(search, index))));
          if (signed_word(a) > signed_word(b) || signed_word(a) < previous_a || signed_word(b) > previous_b)
            fail($sformatf("%s evaluation %0d: bracket [%0d, %0d] is reversed or wider than [%0d, %0d]", name, index + 1,
                           signed_word(a), signed_word(b), previous_a, previous_b));
          previous_a = signed_word(a);
          previous_b = signed_word(b);
        end
        seen = int'(index);
        if (index >= count) return;
      end
    endtask

    // one search on a fresh block
    task automatic run_search(int search, int count, bit follow, int gap_percent, output packet_t packet);
      configure(search, count);
      start_block(search_blocks[search], gap_percent);
      wait_sender();
      if (follow) follow_search(search, count);
      expect_result(search, count, packet);
      check_result_registers(search, count);
    endtask

    // reset edges are moved off the clock edges, so that no monitor samples in the same time step
    task automatic avoid_edges();
      real now;
      for (int i = 0; i < 10; i++) begin
        now = $realtime;
        if (now - clk_edge_ns > 0.05 && clk_edge_ns + period_ns / 2.0 - now > 0.05 &&
            now - reg_edge_ns > 0.05 && reg_edge_ns + reg_period_ns / 2.0 - now > 0.05)
          break;
        #(0.29);
      end
    endtask

    task automatic core_reset();
      avoid_edges();
      drive_core_reset(1'b0);
      #(4.0 * period_ns);
      avoid_edges();
      drive_core_reset(1'b1);
    endtask

    task automatic port_reset();
      avoid_edges();
      drive_port_reset(1'b0);
      #(4.0 * reg_period_ns);
      avoid_edges();
      drive_port_reset(1'b1);
    endtask

    task automatic bring_up();
      input_idle();
      #0.5;
      drive_core_reset(1'b0);
      drive_port_reset(1'b0);
      #(2.0 * reg_period_ns);
      monitor_on = 1'b1;
      #(2.0 * reg_period_ns + 0.37);
      drive_core_reset(1'b1);
      #(1.13);
      drive_port_reset(1'b1);
    endtask

    task automatic enable_search();
      write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_TABLES_VALID);
    endtask

    task automatic clear_status(logic [31:0] bits);
      write_reg(ADDR_STATUS, bits);
    endtask

    task automatic finish_run();
      clocks(64);
      expect_no_packet("end of run");
      if (s_axis_tvalid) fail("the input driver is still busy at the end of the run");
      if (finished) return;
      finished = 1'b1;
      note($sformatf("%0d clk cycles, %0.1f us simulated", cycle, $realtime / 1000.0));
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    endtask

    `include "tb/pingtung_af_tb_runs.svh"

  endclass

  Bench bench;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    load_cases();
    bench = new;
    case (test_name)
      "workload": bench.run_workload();
      "search": bench.run_search_test();
      "bracket": bench.run_bracket();
      "tone": bench.run_tone();
      "registers": bench.run_registers();
      "framing": bench.run_framing();
      "resets": bench.run_resets();
      "bist": bench.run_bist();
      "reset_edges": bench.run_reset_edges();
      default: fail({"unknown test ", test_name});
    endcase
    bench.finish_run();
  end

endmodule
