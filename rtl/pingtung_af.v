module pingtung_af #(
  parameter LANES = 2
) (
  input         clk,
  input         rst_n,
  input         reg_clk,
  input         reg_rst_n,
  input  [31:0] s_axis_tdata,
  input         s_axis_tvalid,
  input         s_axis_tuser,
  input         s_axis_tlast,
  output        s_axis_tready,
  output [31:0] m_axis_tdata,
  output        m_axis_tvalid,
  output        m_axis_tlast,
  input         m_axis_tready,
  input         reg_req,
  input         reg_we,
  input  [7:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // resets, each also carried into the other domain
  wire core_rst_n;
  wire port_alive;
  wire port_rst_n;
  wire core_alive;

  af_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  af_reset_sync u_port_alive (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_alive)
  );

  af_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  af_reset_sync u_core_alive (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_alive)
  );

  // register crossing
  wire        req_int;
  wire        hold_we;
  wire [7:0]  hold_addr;
  wire [31:0] hold_wdata;
  wire        ack_int;
  wire [31:0] core_rdata;

  af_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .port_rst_n (port_rst_n),
    .core_alive (core_alive),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_int    (req_int),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_int    (ack_int),
    .core_rdata (core_rdata)
  );

  // core control
  wire                 block_stored;
  wire                 input_idle;
  wire                 framing_error;
  wire                 input_hold;
  wire                 block_clear;
  wire                 result_pending;
  wire                 bist_start;
  wire                 bist_busy;
  wire                 bist_done;
  wire [11:0]          bist_fail;
  wire                 search_start;
  wire                 search_busy;
  wire                 search_done;
  wire [31:0]          rate_lo;
  wire [31:0]          rate_hi;
  wire [4:0]           eval_count;
  wire [31:0]          best_rate;
  wire [63:0]          best_metric;
  wire [4:0]           eval_index;
  wire [31:0]          bracket_a;
  wire [31:0]          bracket_b;
  wire [31:0]          last_rate;
  wire [63:0]          last_metric;
  wire [15:0]          candidate_cycles;
  wire [7:0]           turnaround_cycles;
  wire                 reg_tab_men;
  wire                 reg_tab_wen;
  wire                 reg_tab_ren;
  wire [7:0]           reg_tab_addr;
  wire [31:0]          reg_tab_wdata;
  wire [LANES*32-1:0]  tab_rdata;

  af_reg_bank #(.LANES(LANES)) u_reg_bank (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .port_alive        (port_alive),
    .req_int           (req_int),
    .hold_we           (hold_we),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .ack_int           (ack_int),
    .core_rdata        (core_rdata),
    .block_stored      (block_stored),
    .input_idle        (input_idle),
    .framing_error     (framing_error),
    .input_hold        (input_hold),
    .block_clear       (block_clear),
    .result_pending    (result_pending),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .search_start      (search_start),
    .search_busy       (search_busy),
    .search_done       (search_done),
    .rate_lo           (rate_lo),
    .rate_hi           (rate_hi),
    .eval_count        (eval_count),
    .best_rate         (best_rate),
    .best_metric       (best_metric),
    .eval_index        (eval_index),
    .bracket_a         (bracket_a),
    .bracket_b         (bracket_b),
    .last_rate         (last_rate),
    .last_metric       (last_metric),
    .candidate_cycles  (candidate_cycles),
    .turnaround_cycles (turnaround_cycles),
    .tab_men           (reg_tab_men),
    .tab_wen           (reg_tab_wen),
    .tab_ren           (reg_tab_ren),
    .tab_addr          (reg_tab_addr),
    .tab_wdata         (reg_tab_wdata),
    .tab_rdata         (tab_rdata)
  );

  // spectrum input
  wire [3:0]  input_men;
  wire [8:0]  input_addr;
  wire [31:0] input_wdata;

  af_input_unit u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .hold          (input_hold),
    .search_busy   (search_busy),
    .bist_busy     (bist_busy),
    .release_block (search_done),
    .clear_block   (block_clear),
    .block_stored  (block_stored),
    .input_idle    (input_idle),
    .framing_error (framing_error),
    .spec_men      (input_men),
    .spec_addr     (input_addr),
    .spec_wdata    (input_wdata)
  );

  // result output
  af_result_unit u_result (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .search_done    (search_done),
    .best_rate      (best_rate),
    .best_metric    (best_metric),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .result_pending (result_pending)
  );

  // search datapath
  wire [3:0]          dp_spec_men;
  wire [4*9-1:0]      dp_spec_addr;
  wire [4*32-1:0]     spec_rdata;
  wire [LANES-1:0]    dp_tab_men;
  wire [LANES*8-1:0]  dp_tab_addr;
  wire [3:0]          work_a_men;
  wire [4*8-1:0]      work_a_addr;
  wire [4*32-1:0]     work_a_rdata;
  wire [4*32-1:0]     work_b_rdata;
  wire [3:0]          work_b_men;
  wire [4*8-1:0]      work_b_addr;
  wire [4*32-1:0]     work_b_wdata;
  wire                datapath_busy;

  af_datapath #(.LANES(LANES)) u_datapath (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .start             (search_start),
    .cfg_rate_lo       (rate_lo),
    .cfg_rate_hi       (rate_hi),
    .cfg_count         (eval_count),
    .busy              (datapath_busy),
    .done              (search_done),
    .best_rate         (best_rate),
    .best_metric       (best_metric),
    .eval_index        (eval_index),
    .bracket_a         (bracket_a),
    .bracket_b         (bracket_b),
    .last_rate         (last_rate),
    .last_metric       (last_metric),
    .candidate_cycles  (candidate_cycles),
    .turnaround_cycles (turnaround_cycles),
    .spec_men          (dp_spec_men),
    .spec_addr         (dp_spec_addr),
    .spec_rdata        (spec_rdata),
    .tab_men           (dp_tab_men),
    .tab_addr          (dp_tab_addr),
    .tab_rdata         (tab_rdata),
    .work_a_men        (work_a_men),
    .work_a_addr       (work_a_addr),
    .work_a_rdata      (work_a_rdata),
    .work_b_men        (work_b_men),
    .work_b_addr       (work_b_addr),
    .work_b_wdata      (work_b_wdata)
  );

  // memory bist
  wire        bist_en;
  wire        bist_spec_men;
  wire        bist_tab_men;
  wire        bist_work_a_men;
  wire        bist_work_b_men;
  wire        bist_wen;
  wire        bist_ren;
  wire [8:0]  bist_addr;
  wire        bist_wdata;

  af_bist #(.LANES(LANES)) u_bist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .start        (bist_start),
    .done         (bist_done),
    .fail         (bist_fail),
    .bist_en      (bist_en),
    .spec_men     (bist_spec_men),
    .tab_men      (bist_tab_men),
    .work_a_men   (bist_work_a_men),
    .work_b_men   (bist_work_b_men),
    .wen          (bist_wen),
    .ren          (bist_ren),
    .addr         (bist_addr),
    .wdata        (bist_wdata),
    .spec_rdata   (spec_rdata),
    .tab_rdata    (tab_rdata),
    .work_a_rdata (work_a_rdata),
    .work_b_rdata (work_b_rdata)
  );

  // the search owns the spectrum and table ports from its start until its done
  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_spectrum
      af_spectrum_bank u_bank (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .men        (search_busy ? dp_spec_men[k] : input_men[k]),
        .wen        (search_busy ? 1'b0 : input_men[k]),
        .ren        (search_busy ? dp_spec_men[k] : 1'b0),
        .addr       (search_busy ? dp_spec_addr[k*9 +: 9] : input_addr),
        .wdata      (input_wdata),
        .rdata      (spec_rdata[k*32 +: 32]),
        .bist_en    (bist_en),
        .bist_men   (bist_spec_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_wdata ({32{bist_wdata}})
      );
    end

    for (k = 0; k < 4; k = k + 1) begin : g_work
      af_work_bank u_bank (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .a_men        (work_a_men[k]),
        .a_wen        (1'b0),
        .a_ren        (work_a_men[k]),
        .a_addr       (work_a_addr[k*8 +: 8]),
        .a_wdata      (32'd0),
        .a_rdata      (work_a_rdata[k*32 +: 32]),
        .b_men        (work_b_men[k]),
        .b_wen        (work_b_men[k]),
        .b_ren        (1'b0),
        .b_addr       (work_b_addr[k*8 +: 8]),
        .b_wdata      (work_b_wdata[k*32 +: 32]),
        .b_rdata      (work_b_rdata[k*32 +: 32]),
        .bist_en      (bist_en),
        .a_bist_men   (bist_work_a_men),
        .a_bist_wen   (bist_wen),
        .a_bist_ren   (bist_ren),
        .a_bist_addr  (bist_addr[7:0]),
        .a_bist_wdata ({32{bist_wdata}}),
        .b_bist_men   (bist_work_b_men),
        .b_bist_wen   (bist_wen),
        .b_bist_ren   (bist_ren),
        .b_bist_addr  (bist_addr[7:0]),
        .b_bist_wdata ({32{bist_wdata}})
      );
    end

    for (k = 0; k < LANES; k = k + 1) begin : g_table
      af_table_bank u_bank (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .men        (search_busy ? dp_tab_men[k] : reg_tab_men),
        .wen        (search_busy ? 1'b0 : reg_tab_wen),
        .ren        (search_busy ? dp_tab_men[k] : reg_tab_ren),
        .addr       (search_busy ? dp_tab_addr[k*8 +: 8] : reg_tab_addr),
        .wdata      (reg_tab_wdata),
        .rdata      (tab_rdata[k*32 +: 32]),
        .bist_en    (bist_en),
        .bist_men   (bist_tab_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr[7:0]),
        .bist_wdata ({32{bist_wdata}})
      );
    end
  endgenerate

  // the datapath must leave the shared ports idle outside its search
  always @(posedge clk) begin
    if (core_rst_n && !search_busy) begin
      assert ((dp_spec_men == 4'd0) && (dp_tab_men == {LANES{1'b0}}) && !datapath_busy);
    end
  end

endmodule
