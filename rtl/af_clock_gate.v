module af_clock_gate (
  input  clk,
  input  enable,
  input  test_en,
  output gclk
);

  sg13g2_slgcp_1 u_gate (
    .GCLK (gclk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_en)
  );

endmodule
