module af_butterfly #(
  parameter LANES = 4
) (
  input                      clk,
  input                      rst_n,
  input  [LANES*21-1:0]      in_re,
  input  [LANES*21-1:0]      in_im,
  input                      first,
  input                      half,
  input                      out_half,
  output reg [LANES*32-1:0]  data
);

  function [15:0] saturate;
    input [22:0] value;
    begin
      if (value[22:15] == {8{value[15]}})
        saturate = value[15:0];
      else
        saturate = value[22] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  // radix-2 pairs, the rounding constant of the scaling rides on the sums with u0
  wire signed [21:0] round = first ? 22'sd16 : 22'sd8;
  reg  [21:0] sum_re;
  reg  [21:0] sum_im;
  reg  [21:0] difference_re;
  reg  [21:0] difference_im;
  reg  [21:0] odd_sum_re;
  reg  [21:0] odd_sum_im;
  reg  [21:0] odd_difference_re;
  reg  [21:0] odd_difference_im;
  reg         first_late;

  wire signed [20:0] point_re [0:3];
  wire signed [20:0] point_im [0:3];

  genvar l;
  generate
    if (LANES == 4) begin : four
      for (l = 0; l < 4; l = l + 1) begin : unpack
        assign point_re[l] = in_re[21 * l +: 21];
        assign point_im[l] = in_im[21 * l +: 21];
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sum_re <= 22'd0;
          sum_im <= 22'd0;
          difference_re <= 22'd0;
          difference_im <= 22'd0;
          odd_sum_re <= 22'd0;
          odd_sum_im <= 22'd0;
          odd_difference_re <= 22'd0;
          odd_difference_im <= 22'd0;
          first_late <= 1'b0;
        end else begin
          sum_re <= point_re[0] + point_re[2] + round;
          sum_im <= point_im[0] + point_im[2] + round;
          difference_re <= point_re[0] - point_re[2] + round;
          difference_im <= point_im[0] - point_im[2] + round;
          odd_sum_re <= point_re[1] + point_re[3];
          odd_sum_im <= point_im[1] + point_im[3];
          odd_difference_re <= point_re[1] - point_re[3];
          odd_difference_im <= point_im[1] - point_im[3];
          first_late <= first;
        end
      end
    end else begin : two
      // points 0 and 1 arrive a cycle ahead of points 2 and 3
      reg [20:0] held0_re;
      reg [20:0] held0_im;
      reg [20:0] held1_re;
      reg [20:0] held1_im;

      assign point_re[0] = held0_re;
      assign point_im[0] = held0_im;
      assign point_re[1] = held1_re;
      assign point_im[1] = held1_im;
      assign point_re[2] = in_re[20:0];
      assign point_im[2] = in_im[20:0];
      assign point_re[3] = in_re[41:21];
      assign point_im[3] = in_im[41:21];

      // the held points are only read in the cycle after they are taken
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          held0_re <= 21'd0;
          held0_im <= 21'd0;
          held1_re <= 21'd0;
          held1_im <= 21'd0;
        end else begin
          held0_re <= in_re[20:0];
          held0_im <= in_im[20:0];
          held1_re <= in_re[41:21];
          held1_im <= in_im[41:21];
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sum_re <= 22'd0;
          sum_im <= 22'd0;
          difference_re <= 22'd0;
          difference_im <= 22'd0;
          odd_sum_re <= 22'd0;
          odd_sum_im <= 22'd0;
          odd_difference_re <= 22'd0;
          odd_difference_im <= 22'd0;
          first_late <= 1'b0;
        end else if (half) begin
          sum_re <= point_re[0] + point_re[2] + round;
          sum_im <= point_im[0] + point_im[2] + round;
          difference_re <= point_re[0] - point_re[2] + round;
          difference_im <= point_im[0] - point_im[2] + round;
          odd_sum_re <= point_re[1] + point_re[3];
          odd_sum_im <= point_im[1] + point_im[3];
          odd_difference_re <= point_re[1] - point_re[3];
          odd_difference_im <= point_im[1] - point_im[3];
          first_late <= first;
        end
      end
    end
  endgenerate

  // second stage, scaling and saturation
  generate
    if (LANES == 4) begin : four_out
      wire signed [22:0] y0_re = $signed(sum_re) + $signed(odd_sum_re);
      wire signed [22:0] y0_im = $signed(sum_im) + $signed(odd_sum_im);
      wire signed [22:0] y2_re = $signed(sum_re) - $signed(odd_sum_re);
      wire signed [22:0] y2_im = $signed(sum_im) - $signed(odd_sum_im);
      wire signed [22:0] y1_re = $signed(difference_re) - $signed(odd_difference_im);
      wire signed [22:0] y1_im = $signed(difference_im) + $signed(odd_difference_re);
      wire signed [22:0] y3_re = $signed(difference_re) + $signed(odd_difference_im);
      wire signed [22:0] y3_im = $signed(difference_im) - $signed(odd_difference_re);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          data <= 128'd0;
        else begin
          data[0 +: 32] <= {saturate(first_late ? y0_im >>> 5 : y0_im >>> 4), saturate(first_late ? y0_re >>> 5 : y0_re >>> 4)};
          data[32 +: 32] <= {saturate(first_late ? y1_im >>> 5 : y1_im >>> 4), saturate(first_late ? y1_re >>> 5 : y1_re >>> 4)};
          data[64 +: 32] <= {saturate(first_late ? y2_im >>> 5 : y2_im >>> 4), saturate(first_late ? y2_re >>> 5 : y2_re >>> 4)};
          data[96 +: 32] <= {saturate(first_late ? y3_im >>> 5 : y3_im >>> 4), saturate(first_late ? y3_re >>> 5 : y3_re >>> 4)};
        end
      end
    end else begin : two_out
      // slot m carries output out_half + 2m
      wire signed [21:0] left_re = out_half ? difference_re : sum_re;
      wire signed [21:0] left_im = out_half ? difference_im : sum_im;
      wire signed [21:0] right_re = out_half ? odd_difference_im : odd_sum_re;
      wire signed [21:0] right_im = out_half ? odd_difference_re : odd_sum_im;
      wire signed [22:0] plus_re = left_re + right_re;
      wire signed [22:0] minus_re = left_re - right_re;
      wire signed [22:0] plus_im = left_im + right_im;
      wire signed [22:0] minus_im = left_im - right_im;
      wire signed [22:0] slot0_re = out_half ? minus_re : plus_re;
      wire signed [22:0] slot1_re = out_half ? plus_re : minus_re;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          data <= 64'd0;
        else begin
          data[0 +: 32] <= {saturate(first_late ? plus_im >>> 5 : plus_im >>> 4), saturate(first_late ? slot0_re >>> 5 : slot0_re >>> 4)};
          data[32 +: 32] <= {saturate(first_late ? minus_im >>> 5 : minus_im >>> 4), saturate(first_late ? slot1_re >>> 5 : slot1_re >>> 4)};
        end
      end
    end
  endgenerate

endmodule
