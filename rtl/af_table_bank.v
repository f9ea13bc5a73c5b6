module af_table_bank (
  input         clk,
  input         rst_n,
  input         men,
  input         wen,
  input         ren,
  input  [7:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [7:0]  bist_addr,
  input  [31:0] bist_wdata
);

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

  // bist enable edge check, skipped around a reset because it drops every enable at once
  reg bist_en_1;
  reg bist_en_2;
  reg enabled_1;
  reg enabled_2;
  reg running_1;
  reg running_2;

  always @(posedge clk) begin
    bist_en_1 <= bist_en;
    bist_en_2 <= bist_en_1;
    enabled_1 <= men | bist_men;
    enabled_2 <= enabled_1;
    running_1 <= rst_n;
    running_2 <= running_1;
    if (rst_n && running_1 && running_2 && (bist_en_1 != bist_en_2)) begin
      assert (!(men | bist_men) && !enabled_1 && !enabled_2);
    end
  end

endmodule
