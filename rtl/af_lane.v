module af_lane (
  input             clk,
  input             rst_n,
  input  [9:0]      phase,
  input             table_read,
  input  [31:0]     table_rdata,
  input  [31:0]     sample,
  output reg        table_men,
  output reg [7:0]  table_addr,
  output reg [20:0] out_re,
  output reg [20:0] out_im
);

  // table port
  reg [1:0]  quadrant_1;
  reg [1:0]  quadrant_2;
  reg [1:0]  quadrant_3;
  reg [1:0]  quadrant_4;
  reg [31:0] table_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_men <= 1'b0;
      table_addr <= 8'd0;
      quadrant_1 <= 2'd0;
      quadrant_2 <= 2'd0;
      table_word <= 32'd0;
      quadrant_3 <= 2'd0;
      quadrant_4 <= 2'd0;
    end else begin
      table_men <= table_read;
      table_addr <= phase[7:0];
      quadrant_1 <= phase[9:8];
      quadrant_2 <= quadrant_1;
      table_word <= table_rdata;
      quadrant_3 <= quadrant_2;
      quadrant_4 <= quadrant_3;
    end
  end

  // complex product, each coefficient split into a signed high and an unsigned low byte
  wire signed [15:0] sample_re = sample[15:0];
  wire signed [15:0] sample_im = sample[31:16];
  wire signed [7:0]  cos_high = table_word[15:8];
  wire signed [8:0]  cos_low = {1'b0, table_word[7:0]};
  wire signed [7:0]  sin_high = table_word[31:24];
  wire signed [8:0]  sin_low = {1'b0, table_word[23:16]};

  reg signed [24:0] real_high;
  reg signed [24:0] real_low;
  reg signed [24:0] imag_high;
  reg signed [24:0] imag_low;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_high <= 25'sd0;
      real_low <= 25'sd0;
      imag_high <= 25'sd0;
      imag_low <= 25'sd0;
    end else begin
      real_high <= sample_re * cos_high - sample_im * sin_high;
      real_low <= sample_re * cos_low - sample_im * sin_low;
      imag_high <= sample_re * sin_high + sample_im * cos_high;
      imag_low <= sample_re * sin_low + sample_im * cos_low;
    end
  end

  // quarter turn, negation folded into the rounding sum
  wire        swap = quadrant_4[0];
  wire        negate_re = quadrant_4[1] ^ quadrant_4[0];
  wire        negate_im = quadrant_4[1];
  wire [32:0] high_re = {swap ? imag_high : real_high, 8'd0};
  wire [32:0] low_re = {{8{swap ? imag_low[24] : real_low[24]}}, swap ? imag_low : real_low};
  wire [32:0] high_im = {swap ? real_high : imag_high, 8'd0};
  wire [32:0] low_im = {{8{swap ? real_low[24] : imag_low[24]}}, swap ? real_low : imag_low};
  wire [32:0] round_re = negate_re ? 33'd4098 : 33'd4096;
  wire [32:0] round_im = negate_im ? 33'd4098 : 33'd4096;
  wire [32:0] sum_re = (high_re ^ {33{negate_re}}) + (low_re ^ {33{negate_re}}) + round_re;
  wire [32:0] sum_im = (high_im ^ {33{negate_im}}) + (low_im ^ {33{negate_im}}) + round_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= 21'd0;
      out_im <= 21'd0;
    end else begin
      out_re <= {sum_re[32], sum_re[32:13]};
      out_im <= {sum_im[32], sum_im[32:13]};
    end
  end

endmodule
