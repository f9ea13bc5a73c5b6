module af_read_xbar #(
  parameter LANES = 4
) (
  input                      clk,
  input                      rst_n,
  input  [127:0]             spec_rdata,
  input  [127:0]             work_rdata,
  input                      spectrum,
  input  [1:0]               rotate,
  input                      half,
  output reg [LANES*32-1:0]  sample
);

  // capture at the macro pins
  reg [127:0] spec_word;
  reg [127:0] work_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_word <= 128'd0;
      work_word <= 128'd0;
    end else begin
      spec_word <= spec_rdata;
      work_word <= work_rdata;
    end
  end

  // point j comes from spectrum bank j or from work bank (r + j) mod 4
  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      wire [1:0] point = (LANES == 4) ? l : {half, 1'b0} + l;
      wire [1:0] bank = point + rotate;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          sample[32 * l +: 32] <= 32'd0;
        else
          sample[32 * l +: 32] <= spectrum ? spec_word[32 * point +: 32] : work_word[32 * bank +: 32];
      end
    end
  endgenerate

endmodule
