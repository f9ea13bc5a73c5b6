module af_write_xbar #(
  parameter LANES = 4
) (
  input                  clk,
  input                  rst_n,
  input  [LANES*32-1:0]  data,
  input  [3:0]           write_men,
  input  [31:0]          write_addr,
  input  [1:0]           rotate,
  output reg [3:0]       work_b_men,
  output reg [31:0]      work_b_addr,
  output reg [127:0]     work_b_wdata
);

  // output k goes to bank (r + k) mod 4
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : bank
      wire [1:0] point = k - rotate;
      wire [1:0] slot = (LANES == 4) ? point : {1'b0, point[1]};

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          work_b_men[k] <= 1'b0;
          work_b_addr[8 * k +: 8] <= 8'd0;
          work_b_wdata[32 * k +: 32] <= 32'd0;
        end else begin
          work_b_men[k] <= write_men[k];
          work_b_addr[8 * k +: 8] <= write_addr[8 * k +: 8];
          work_b_wdata[32 * k +: 32] <= data[32 * slot +: 32];
        end
      end
    end
  endgenerate

endmodule
