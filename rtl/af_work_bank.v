module af_work_bank (
  input         clk,
  input         rst_n,
  input         a_men,
  input         a_wen,
  input         a_ren,
  input  [7:0]  a_addr,
  input  [31:0] a_wdata,
  output [31:0] a_rdata,
  input         b_men,
  input         b_wen,
  input         b_ren,
  input  [7:0]  b_addr,
  input  [31:0] b_wdata,
  output [31:0] b_rdata,
  input         bist_en,
  input         a_bist_men,
  input         a_bist_wen,
  input         a_bist_ren,
  input  [7:0]  a_bist_addr,
  input  [31:0] a_bist_wdata,
  input         b_bist_men,
  input         b_bist_wen,
  input         b_bist_ren,
  input  [7:0]  b_bist_addr,
  input  [31:0] b_bist_wdata
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );

  // bist enable edge check, skipped around a reset because it drops every enable at once
  wire enabled;
  reg  bist_en_1;
  reg  bist_en_2;
  reg  enabled_1;
  reg  enabled_2;
  reg  running_1;
  reg  running_2;

  assign enabled = a_men | b_men | a_bist_men | b_bist_men;

  always @(posedge clk) begin
    bist_en_1 <= bist_en;
    bist_en_2 <= bist_en_1;
    enabled_1 <= enabled;
    enabled_2 <= enabled_1;
    running_1 <= rst_n;
    running_2 <= running_1;
    if (rst_n && running_1 && running_2 && (bist_en_1 != bist_en_2)) begin
      assert (!enabled && !enabled_1 && !enabled_2);
    end
  end

endmodule
