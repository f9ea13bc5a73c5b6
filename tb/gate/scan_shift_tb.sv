`timescale 1ns/1ps

module scan_shift_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  always #20 clk = ~clk;
  always #20 reg_clk = ~reg_clk;

  pingtung_af dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(32'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_rdata(),
    .reg_ack()
  );

`ifdef SDF_FILE
  initial if (!$test$plusargs("skip_annotation")) $sdf_annotate(`SDF_FILE, dut);
`include "sdf_probes.vh"
`endif

  reg [7:0] pattern [0:65535];
  string pattern_file;
  string trace_file;
  integer cycles;
  integer cycle;
  integer trace;

  // scan_in changes and scan_out is sampled on the falling edge, half a period clear of the shift
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: +pattern, +trace and +cycles are required");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    scan_in = pattern[0];
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      if (cycle + 1 < cycles)
        scan_in = pattern[cycle + 1];
    end
    $fclose(trace);
    $finish;
  end

endmodule
