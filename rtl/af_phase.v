module af_phase #(
  parameter LANES = 4
) (
  input                    clk,
  input                    rst_n,
  input  [31:0]            rate,
  input  [5:0]             next_index,
  input  [5:0]             index,
  input  [1:0]             pass,
  input                    half,
  output [LANES*10-1:0]    phase
);

  localparam [31:0] PHASE_ROUND = 32'h0020_0000;

  // twiddle word (j * t * 4^(3 - s)) mod 256
  function [7:0] twiddle_word;
    input [1:0] pass;
    input [1:0] point;
    input [5:0] index;
    reg   [7:0] offset;
    begin
      case (pass)
        2'd1: offset = {2'b00, index[1:0], 4'b0000};
        2'd2: offset = {2'b00, index[3:0], 2'b00};
        default: offset = {2'b00, index[5:0]};
      endcase
      case (point)
        2'd0: twiddle_word = 8'd0;
        2'd1: twiddle_word = offset;
        2'd2: twiddle_word = {offset[6:0], 1'b0};
        default: twiddle_word = offset + {offset[6:0], 1'b0};
      endcase
    end
  endfunction

  // bin offset m = rev3(b), its square is taken a cycle ahead
  wire [5:0] next_bin = {next_index[1:0], next_index[3:2], next_index[5:4]};
  wire [5:0] bin = {index[1:0], index[3:2], index[5:4]};

  reg [11:0]        square;
  reg [31:0]        square_product;
  reg [31:0]        linear_product;
  reg               first;
  reg               half_late;
  reg [LANES*8-1:0] twiddle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= 12'd0;
      square_product <= 32'd0;
      linear_product <= 32'd0;
      first <= 1'b0;
      half_late <= 1'b0;
    end else begin
      square <= next_bin * next_bin;
      square_product <= rate * square + PHASE_ROUND;
      linear_product <= rate * bin;
      first <= pass == 2'd0;
      half_late <= half;
    end
  end

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : twiddle_lane
      wire [1:0] point = (LANES == 4) ? l : {half, 1'b0} + l;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          twiddle[8 * l +: 8] <= 8'd0;
        else
          twiddle[8 * l +: 8] <= twiddle_word(pass, point, index);
      end
    end
  endgenerate

  // phasor of bin 64j + m is rate * (m + offset_j)^2, expanded around m^2
  wire [31:0] linear_7 = linear_product << 7;
  wire [31:0] linear_8 = linear_product << 8;
  wire [31:0] rate_12 = rate << 12;
  wire [31:0] rate_14 = rate << 14;
  wire [31:0] phasor_word [0:LANES-1];

  generate
    if (LANES == 4) begin : four
      assign phasor_word[0] = square_product;
      assign phasor_word[1] = square_product + linear_7 + rate_12;
      assign phasor_word[2] = square_product - linear_8 + rate_14;
      assign phasor_word[3] = square_product - linear_7 + rate_12;
    end else begin : two
      wire [31:0] mask = {32{half_late}};

      assign phasor_word[0] = square_product + (mask & ~linear_8) + (mask & rate_14) + half_late;
      assign phasor_word[1] = square_product + (mask ^ linear_7) + rate_12 + half_late;
    end

    for (l = 0; l < LANES; l = l + 1) begin : select
      assign phase[10 * l +: 10] = first ? phasor_word[l][31:22] : {twiddle[8 * l +: 8], 2'b00};
    end
  endgenerate

endmodule
