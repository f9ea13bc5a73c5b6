module af_reg_bank #(
  parameter LANES = 4
) (
  input                     clk,
  input                     rst_n,
  input                     test_en,
  input                     port_alive,

  input                     req_int,
  input                     hold_we,
  input      [7:0]          hold_addr,
  input      [31:0]         hold_wdata,
  output reg                ack_int,
  output reg [31:0]         core_rdata,

  input                     block_stored,
  input                     input_idle,
  input                     framing_error,
  output reg                input_hold,
  output reg                block_clear,

  input                     result_pending,

  output reg                bist_start,
  output reg                bist_busy,
  input                     bist_done,
  input      [11:0]         bist_fail,

  output reg                search_start,
  output reg                search_busy,
  input                     search_done,
  output reg [31:0]         rate_lo,
  output reg [31:0]         rate_hi,
  output reg [4:0]          eval_count,
  input      [31:0]         best_rate,
  input      [63:0]         best_metric,
  input      [4:0]          eval_index,
  input      [31:0]         bracket_a,
  input      [31:0]         bracket_b,
  input      [31:0]         last_rate,
  input      [63:0]         last_metric,
  input      [15:0]         candidate_cycles,
  input      [7:0]          turnaround_cycles,

  output reg                tab_men,
  output reg                tab_wen,
  output reg                tab_ren,
  output reg [7:0]          tab_addr,
  output reg [31:0]         tab_wdata,
  input      [LANES*32-1:0] tab_rdata
);

  localparam ADDR_ID          = 8'h00;
  localparam ADDR_CTRL        = 8'h01;
  localparam ADDR_STATUS      = 8'h02;
  localparam ADDR_BIST_START  = 8'h03;
  localparam ADDR_BIST_RESULT = 8'h04;
  localparam ADDR_RATE_LO     = 8'h08;
  localparam ADDR_RATE_HI     = 8'h09;
  localparam ADDR_EVAL_COUNT  = 8'h0A;
  localparam ADDR_TABLE_INDEX = 8'h0C;
  localparam ADDR_TABLE_DATA  = 8'h0D;
  localparam ADDR_RESULT_RATE = 8'h10;
  localparam ADDR_RESULT_LO   = 8'h11;
  localparam ADDR_RESULT_HI   = 8'h12;
  localparam ADDR_CANDIDATE   = 8'h13;
  localparam ADDR_TURNAROUND  = 8'h14;
  localparam ADDR_SEARCH_IDX  = 8'h18;
  localparam ADDR_SEARCH_A    = 8'h19;
  localparam ADDR_SEARCH_B    = 8'h1A;
  localparam ADDR_LAST_RATE   = 8'h1B;
  localparam ADDR_LAST_LO     = 8'h1C;
  localparam ADDR_LAST_HI     = 8'h1D;

  localparam IDLE   = 3'd0;
  localparam SETUP  = 3'd1;
  localparam DECIDE = 3'd2;
  localparam TABLE1 = 3'd3;
  localparam TABLE2 = 3'd4;
  localparam TABLE3 = 3'd5;
  localparam ACK    = 3'd6;
  localparam WAIT   = 3'd7;

  reg  [2:0]  state;
  reg         armed;
  reg         enable;
  reg         tables_valid;
  reg  [9:0]  table_index;
  reg  [11:0] bist_result;
  reg  [31:0] result_rate;
  reg  [63:0] result_metric;
  reg  [31:0] table_capture [0:LANES-1];

  // sticky status
  reg         bist_done_flag;
  reg         framing_flag;
  reg         table_refused;
  reg         bist_refused;
  reg         config_refused;
  reg         core_reset_flag;

  wire        req_sync;
  wire        gclk;

  // request crossing, reset to 1 so a reset never shows a false low
  af_sync2 #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_int),
    .q     (req_sync)
  );

  // port_alive falls asynchronously with reg_rst_n, and go loads both state and input_hold, so it takes a copy
  // synchronized for both edges
  wire port_seen;

  af_sync2 #(.RESET_VALUE(1'b0)) u_port_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_alive),
    .q     (port_seen)
  );

  // access decode
  wire go           = (state == IDLE) && armed && req_sync && !ack_int && port_seen;
  wire is_write     = hold_we;
  wire table_access = (hold_addr == ADDR_TABLE_DATA);
  wire table_free   = !search_busy && !bist_busy;
  wire bist_request = hold_we && (hold_addr == ADDR_BIST_START) && hold_wdata[0];
  wire bist_allowed = !search_busy && !result_pending && !bist_busy && input_idle;
  wire count_bad    = (hold_wdata == 32'd0) || (hold_wdata > 32'd16);
  wire valid_bad    = hold_wdata[1] && bist_busy;

  // search start, held off while a table access owns the table port
  wire table_owned  = (state == DECIDE) || (state == TABLE1) || (state == TABLE2) || (state == TABLE3);
  wire start_ready  = block_stored && tables_valid && enable && !result_pending && !bist_busy && !search_busy && !table_owned;

  // gated clock
  wire wake = req_sync || !armed || (state != IDLE) || framing_error || bist_done || search_done || start_ready || search_start || bist_start || block_clear;

  af_clock_gate u_gate (
    .clk     (clk),
    .enable  (wake),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // read data
  // FRAMING_ERROR also shows the error pulse, which comes with INPUT_IDLE one cycle ahead of the sticky flag
  wire [31:0] status_word = {18'd0, core_reset_flag, config_refused, bist_refused, table_refused, framing_flag || framing_error, bist_done_flag,
                             2'd0, (|bist_result), input_idle, bist_busy, result_pending, search_busy, block_stored};
  reg  [31:0] read_word;

  always @* begin
    case (hold_addr)
      ADDR_ID:          read_word = 32'h5041_4631;
      ADDR_CTRL:        read_word = {30'd0, tables_valid, enable};
      ADDR_STATUS:      read_word = status_word;
      ADDR_BIST_RESULT: read_word = {20'd0, bist_result};
      ADDR_RATE_LO:     read_word = rate_lo;
      ADDR_RATE_HI:     read_word = rate_hi;
      ADDR_EVAL_COUNT:  read_word = {27'd0, eval_count};
      ADDR_TABLE_INDEX: read_word = {22'd0, table_index};
      ADDR_RESULT_RATE: read_word = result_rate;
      ADDR_RESULT_LO:   read_word = result_metric[31:0];
      ADDR_RESULT_HI:   read_word = result_metric[63:32];
      ADDR_CANDIDATE:   read_word = {16'd0, candidate_cycles};
      ADDR_TURNAROUND:  read_word = {24'd0, turnaround_cycles};
      ADDR_SEARCH_IDX:  read_word = {27'd0, eval_index};
      ADDR_SEARCH_A:    read_word = bracket_a;
      ADDR_SEARCH_B:    read_word = bracket_b;
      ADDR_LAST_RATE:   read_word = last_rate;
      ADDR_LAST_LO:     read_word = last_metric[31:0];
      ADDR_LAST_HI:     read_word = last_metric[63:32];
      default:          read_word = 32'd0;
    endcase
  end

  // table readback
  wire [1:0]  table_select = table_index[9:8];
  reg  [31:0] table_word;
  integer     t;

  always @* begin
    table_word = 32'd0;
    for (t = 0; t < LANES; t = t + 1) begin
      if (table_select == t[1:0]) begin
        table_word = table_capture[t];
      end
    end
  end

  // every table output is captured on its own before the select
  always @(posedge gclk) begin
    for (t = 0; t < LANES; t = t + 1) begin
      table_capture[t] <= tab_rdata[t*32 +: 32];
    end
  end

  always @(posedge gclk) begin
    tab_addr  <= table_index[7:0];
    tab_wdata <= hold_wdata;
  end

  // core_rdata has no reset, it is only read while ack_int is high
  always @(posedge gclk) begin
    if (state == DECIDE) begin
      core_rdata <= (is_write || table_access) ? 32'd0 : read_word;
    end else if (state == TABLE3) begin
      core_rdata <= table_word;
    end
  end

  // access sequence
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      armed      <= 1'b0;
      ack_int    <= 1'b0;
      input_hold <= 1'b0;
      tab_men    <= 1'b0;
      tab_wen    <= 1'b0;
      tab_ren    <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (go) begin
            input_hold <= bist_request;
            state      <= SETUP;
          end
        end
        SETUP: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (table_access && table_free) begin
            tab_men <= 1'b1;
            tab_wen <= is_write;
            tab_ren <= !is_write;
            state   <= TABLE1;
          end else begin
            state <= ACK;
          end
        end
        TABLE1: begin
          tab_men <= 1'b0;
          tab_wen <= 1'b0;
          tab_ren <= 1'b0;
          state   <= is_write ? ACK : TABLE2;
        end
        TABLE2: begin
          state <= TABLE3;
        end
        TABLE3: begin
          state <= ACK;
        end
        ACK: begin
          ack_int    <= 1'b1;
          input_hold <= 1'b0;
          state      <= WAIT;
        end
        default: begin
          if (!req_sync) begin
            ack_int <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // configuration and table index
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      tables_valid <= 1'b0;
      rate_lo      <= 32'd0;
      rate_hi      <= 32'd0;
      eval_count   <= 5'd16;
      table_index  <= 10'd0;
    end else begin
      if (state == DECIDE && is_write) begin
        case (hold_addr)
          ADDR_CTRL: begin
            enable <= hold_wdata[0];
            if (!valid_bad) begin
              tables_valid <= hold_wdata[1];
            end
          end
          ADDR_RATE_LO: begin
            rate_lo <= hold_wdata;
          end
          ADDR_RATE_HI: begin
            rate_hi <= hold_wdata;
          end
          ADDR_EVAL_COUNT: begin
            if (!count_bad) begin
              eval_count <= hold_wdata[4:0];
            end
          end
          ADDR_TABLE_INDEX: begin
            table_index <= hold_wdata[9:0];
          end
          default: begin
          end
        endcase
      end

      if (state == DECIDE && bist_request && bist_allowed) begin
        tables_valid <= 1'b0;
      end

      if ((state == TABLE1 && is_write) || state == TABLE3) begin
        table_index[7:0] <= table_index[7:0] + 8'd1;
      end
    end
  end

  // sticky status, a set wins over a clear in the same cycle
  wire status_write = (state == DECIDE) && is_write && (hold_addr == ADDR_STATUS);
  wire [5:0] clear  = status_write ? hold_wdata[13:8] : 6'd0;
  wire decide       = (state == DECIDE);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_flag  <= 1'b0;
      framing_flag    <= 1'b0;
      table_refused   <= 1'b0;
      bist_refused    <= 1'b0;
      config_refused  <= 1'b0;
      core_reset_flag <= 1'b1;
    end else begin
      bist_done_flag  <= (bist_done_flag && !clear[0]) || bist_done;
      // the framing pulse shows in STATUS already, so a clear decided in its cycle takes it too
      framing_flag    <= (framing_flag || framing_error) && !clear[1];
      table_refused   <= (table_refused && !clear[2]) || (decide && table_access && !table_free);
      bist_refused    <= (bist_refused && !clear[3]) || (decide && bist_request && !bist_allowed);
      config_refused  <= (config_refused && !clear[4]) || (decide && is_write && (((hold_addr == ADDR_EVAL_COUNT) && count_bad) || ((hold_addr == ADDR_CTRL) && valid_bad)));
      core_reset_flag <= core_reset_flag && !clear[5];
    end
  end

  // search and bist control
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      search_busy  <= 1'b0;
      bist_start   <= 1'b0;
      bist_busy    <= 1'b0;
      block_clear  <= 1'b0;
      bist_result  <= 12'd0;
    end else begin
      search_start <= start_ready;
      bist_start   <= decide && bist_request && bist_allowed;
      block_clear  <= decide && bist_request && bist_allowed;

      if (start_ready) begin
        search_busy <= 1'b1;
      end else if (search_done) begin
        search_busy <= 1'b0;
      end

      if (decide && bist_request && bist_allowed) begin
        bist_busy <= 1'b1;
      end else if (bist_done) begin
        bist_busy   <= 1'b0;
        bist_result <= bist_fail;
      end
    end
  end

  // result of the last finished search
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_rate   <= 32'd0;
      result_metric <= 64'd0;
    end else if (search_done) begin
      result_rate   <= best_rate;
      result_metric <= best_metric;
    end
  end

endmodule
