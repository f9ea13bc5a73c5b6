module af_metric #(
  parameter LANES = 4
) (
  input                  clk,
  input                  rst_n,
  input  [LANES*32-1:0]  data,
  input                  valid,
  input                  last,
  output reg             result_valid,
  output reg [63:0]      result
);

  localparam SUM_WIDTH = (LANES == 4) ? 50 : 49;

  // squares from their partial-product rows, about half the rows of a product
  function [13:0] square7;
    input [6:0] value;
    integer i;
    reg [13:0] total;
    begin
      total = 14'd0;
      for (i = 0; i < 7; i = i + 1)
        total = total + ({14{value[i]}} & (((({7'd0, value} >> (i + 1)) << (2 * i + 2))) | (14'd1 << (2 * i))));
      square7 = total;
    end
  endfunction

  function [15:0] square8;
    input [7:0] value;
    integer i;
    reg [15:0] total;
    begin
      total = 16'd0;
      for (i = 0; i < 8; i = i + 1)
        total = total + ({16{value[i]}} & (((({8'd0, value} >> (i + 1)) << (2 * i + 2))) | (16'd1 << (2 * i))));
      square8 = total;
    end
  endfunction

  function [23:0] square12;
    input [11:0] value;
    integer i;
    reg [23:0] total;
    begin
      total = 24'd0;
      for (i = 0; i < 12; i = i + 1)
        total = total + ({24{value[i]}} & (((({12'd0, value} >> (i + 1)) << (2 * i + 2))) | (24'd1 << (2 * i))));
      square12 = total;
    end
  endfunction

  // (-128 s + v)^2 = v^2 - 256 s v + 16384 s
  function [15:0] square_signed8;
    input [7:0] value;
    square_signed8 = {2'b00, square7(value[6:0])} - ({16{value[7]}} & {1'b0, value[6:0], 8'd0}) + {1'b0, value[7], 14'd0};
  endfunction

  reg [3:0] stage_valid;
  reg [3:0] stage_last;

  reg [SUM_WIDTH-1:0] lane_sum;

  wire [SUM_WIDTH-1:0] term [0:LANES-1];

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : slot
      reg [15:0] high_square;
      reg [17:0] cross_term;
      reg [16:0] low_square;
      reg [23:0] intensity;
      reg [23:0] intensity_high;
      reg [23:0] intensity_cross;
      reg [23:0] intensity_low;

      // intensity from byte products of re and im
      wire signed [7:0] re_high = data[32 * l + 8 +: 8];
      wire signed [8:0] re_low = {1'b0, data[32 * l +: 8]};
      wire signed [7:0] im_high = data[32 * l + 24 +: 8];
      wire signed [8:0] im_low = {1'b0, data[32 * l + 16 +: 8]};
      wire signed [17:0] cross_sum = re_high * re_low + im_high * im_low;
      wire [31:0] full_intensity = {high_square, 16'd0} + {{5{cross_term[17]}}, cross_term, 9'd0} + {15'd0, low_square};

      // square of the intensity from its 12-bit halves
      wire [11:0] upper = intensity[23:12];
      wire [11:0] lower = intensity[11:0];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          high_square <= 16'd0;
          cross_term <= 18'd0;
          low_square <= 17'd0;
          intensity <= 24'd0;
          intensity_high <= 24'd0;
          intensity_cross <= 24'd0;
          intensity_low <= 24'd0;
        end else begin
          high_square <= square_signed8(re_high) + square_signed8(im_high);
          cross_term <= cross_sum;
          low_square <= square8(re_low[7:0]) + square8(im_low[7:0]);
          intensity <= full_intensity[31:8];
          intensity_high <= square12(upper);
          intensity_cross <= upper * lower;
          intensity_low <= square12(lower);
        end
      end

      assign term[l] = {intensity_high, 24'd0} + {intensity_cross, 13'd0} + intensity_low;
    end

    if (LANES == 4) begin : four
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          lane_sum <= {SUM_WIDTH{1'b0}};
        else
          lane_sum <= term[0] + term[1] + term[2] + term[3];
      end
    end else begin : two
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          lane_sum <= {SUM_WIDTH{1'b0}};
        else
          lane_sum <= term[0] + term[1];
      end
    end
  endgenerate

  // accumulate in two 32-bit halves, the upper half one cycle behind the carry out of the lower
  reg        carry;
  reg [17:0] upper_term;
  reg        upper_valid;
  reg        upper_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      stage_last <= 4'd0;
      carry <= 1'b0;
      upper_term <= 18'd0;
      upper_valid <= 1'b0;
      upper_last <= 1'b0;
      result_valid <= 1'b0;
      result <= 64'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], valid};
      stage_last <= {stage_last[2:0], valid & last};
      upper_valid <= stage_valid[3];
      upper_last <= stage_last[3];
      upper_term <= lane_sum[SUM_WIDTH-1:32];
      result_valid <= upper_last;

      if (result_valid)
        {carry, result[31:0]} <= 33'd0;
      else if (stage_valid[3])
        {carry, result[31:0]} <= result[31:0] + lane_sum[31:0];

      if (result_valid)
        result[63:32] <= 32'd0;
      else if (upper_valid)
        result[63:32] <= result[63:32] + upper_term + carry;
    end
  end

endmodule
