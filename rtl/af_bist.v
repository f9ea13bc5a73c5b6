module af_bist #(
  parameter LANES = 4
) (
  input                     clk,
  input                     rst_n,
  input                     test_en,
  input                     start,
  output reg                done,
  output reg [11:0]         fail,

  output reg                bist_en,
  output reg                spec_men,
  output reg                tab_men,
  output reg                work_a_men,
  output reg                work_b_men,
  output reg                wen,
  output reg                ren,
  output reg [8:0]          addr,
  output reg                wdata,

  input      [4*32-1:0]     spec_rdata,
  input      [LANES*32-1:0] tab_rdata,
  input      [4*32-1:0]     work_a_rdata,
  input      [4*32-1:0]     work_b_rdata
);

  localparam IDLE  = 3'd0;
  localparam RISE  = 3'd1;
  localparam LEAD  = 3'd2;
  localparam MARCH = 3'd3;
  localparam TRAIL = 3'd4;
  localparam FALL  = 3'd5;
  localparam AFTER = 3'd6;

  reg  [2:0] state;
  reg        pass_b;
  reg  [2:0] element;
  reg        step;
  reg  [8:0] address;
  wire       gclk;

  // gated clock
  wire wake = start || (state != IDLE) || done;

  af_clock_gate u_gate (
    .clk     (clk),
    .enable  (wake),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  wire       single    = (element == 3'd0) || (element == 3'd5);
  wire       is_read   = (element == 3'd5) || ((element != 3'd0) && !step);
  wire       rising    = (element == 3'd1) || (element == 3'd3);
  wire       falling   = (element == 3'd2) || (element == 3'd4);
  wire       value     = (rising && step) || (falling && !step);
  wire       down      = (element == 3'd3) || (element == 3'd4);
  wire [8:0] top       = pass_b ? 9'd255 : 9'd511;
  wire       last_addr = down ? (address == 9'd0) : (address == top);
  wire       last_step = single || step;
  wire       last_op   = pass_b && (element == 3'd5) && last_addr && last_step;

  // the half-size macros take part only in the lower half of pass a
  wire       low_half  = !address[8];

  // sequence
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      pass_b  <= 1'b0;
      element <= 3'd0;
      step    <= 1'b0;
      address <= 9'd0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            pass_b  <= 1'b0;
            element <= 3'd0;
            step    <= 1'b0;
            address <= 9'd0;
            state   <= RISE;
          end
        end
        RISE: begin
          state <= LEAD;
        end
        LEAD: begin
          state <= MARCH;
        end
        MARCH: begin
          if (!last_step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!last_addr) begin
              address <= down ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'd5) begin
              pass_b  <= 1'b1;
              element <= 3'd0;
              address <= 9'd0;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? top : 9'd0;
            end
          end
          if (last_op) begin
            state <= TRAIL;
          end
        end
        TRAIL: begin
          state <= FALL;
        end
        FALL: begin
          state <= AFTER;
        end
        AFTER: begin
          done  <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // macro bist ports, all from flops
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      spec_men   <= 1'b0;
      tab_men    <= 1'b0;
      work_a_men <= 1'b0;
      work_b_men <= 1'b0;
      wen        <= 1'b0;
      ren        <= 1'b0;
      addr       <= 9'd0;
      wdata      <= 1'b0;
    end else begin
      if (state == RISE) begin
        bist_en <= 1'b1;
      end else if (state == FALL) begin
        bist_en <= 1'b0;
      end

      if (state == MARCH) begin
        spec_men   <= !pass_b;
        tab_men    <= !pass_b && low_half;
        work_a_men <= !pass_b && low_half;
        work_b_men <= pass_b;
        wen        <= !is_read;
        ren        <= is_read;
        addr       <= address;
        wdata      <= value;
      end else begin
        spec_men   <= 1'b0;
        tab_men    <= 1'b0;
        work_a_men <= 1'b0;
        work_b_men <= 1'b0;
        wen        <= 1'b0;
        ren        <= 1'b0;
      end
    end
  end

  // read check pipeline: macro access, capture, compare
  reg        check_spec_1;
  reg        check_tab_1;
  reg        check_work_a_1;
  reg        check_work_b_1;
  reg        expect_1;
  reg        check_spec_2;
  reg        check_tab_2;
  reg        check_work_a_2;
  reg        check_work_b_2;
  reg        expect_2;
  reg [31:0] capture_spec   [0:3];
  reg [31:0] capture_tab    [0:LANES-1];
  reg [31:0] capture_work_a [0:3];
  reg [31:0] capture_work_b [0:3];
  integer    k;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      check_spec_1   <= 1'b0;
      check_tab_1    <= 1'b0;
      check_work_a_1 <= 1'b0;
      check_work_b_1 <= 1'b0;
      expect_1       <= 1'b0;
      check_spec_2   <= 1'b0;
      check_tab_2    <= 1'b0;
      check_work_a_2 <= 1'b0;
      check_work_b_2 <= 1'b0;
      expect_2       <= 1'b0;
    end else begin
      check_spec_1   <= spec_men && ren;
      check_tab_1    <= tab_men && ren;
      check_work_a_1 <= work_a_men && ren;
      check_work_b_1 <= work_b_men && ren;
      expect_1       <= wdata;
      check_spec_2   <= check_spec_1;
      check_tab_2    <= check_tab_1;
      check_work_a_2 <= check_work_a_1;
      check_work_b_2 <= check_work_b_1;
      expect_2       <= expect_1;
    end
  end

  always @(posedge gclk) begin
    for (k = 0; k < 4; k = k + 1) begin
      capture_spec[k]   <= spec_rdata[k*32 +: 32];
      capture_work_a[k] <= work_a_rdata[k*32 +: 32];
      capture_work_b[k] <= work_b_rdata[k*32 +: 32];
    end
    for (k = 0; k < LANES; k = k + 1) begin
      capture_tab[k] <= tab_rdata[k*32 +: 32];
    end
  end

  // fail bits, cleared when a run starts
  wire [31:0] expected = {32{expect_2}};

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 12'd0;
    end else if (state == IDLE && start) begin
      fail <= 12'd0;
    end else begin
      for (k = 0; k < 4; k = k + 1) begin
        if (check_spec_2 && (capture_spec[k] != expected)) begin
          fail[k] <= 1'b1;
        end
        if ((check_work_a_2 && (capture_work_a[k] != expected)) || (check_work_b_2 && (capture_work_b[k] != expected))) begin
          fail[4 + k] <= 1'b1;
        end
      end
      for (k = 0; k < LANES; k = k + 1) begin
        if (check_tab_2 && (capture_tab[k] != expected)) begin
          fail[8 + k] <= 1'b1;
        end
      end
    end
  end

endmodule
