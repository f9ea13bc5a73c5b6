`timescale 1ns/1ps

module bist_tb;

  localparam BIST_CYCLES = 7686;
  localparam WAIT_LIMIT = 12000;
  localparam IDLE_BUS_UNKNOWN = 0;

  `include "gate_host.vh"

  integer start_request;
  integer start_ack;
  integer done_ack;
  integer busy_request;
  reg     busy_seen;
  reg     done_seen;
  reg [31:0] status;
  reg [31:0] result;

  task error;
    input [8*80:1] message;
    begin
      errors = errors + 1;
      $display("ERROR %0.3f ns: %0s", $realtime, message);
    end
  endtask

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #5.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // one read data bit held at 0 on the chosen macro, or nothing, as the script writes it
  task inject_fault;
    begin
`include "fault_site.vh"
    end
  endtask

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`include "sdf_probes.vh"
`endif

  initial begin
    busy_seen = 1'b0;
    done_seen = 1'b0;
    busy_request = 0;
    s_axis_tdata = 32'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;

    // both resets at their minimum lengths
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(4.0 * REG_PERIOD + 1.7);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    access(1'b0, 8'h00, 32'd0, result);
    if (result !== 32'h5041_4631) error("ID does not read 5041_4631");
    inject_fault;

    // start and wait for BIST_DONE
    access(1'b1, 8'h03, 32'd1, result);
    start_request = request_cycle;
    start_ack = ack_cycle;
    while (!done_seen && cycle - start_request < WAIT_LIMIT) begin
      access(1'b0, 8'h02, 32'd0, status);
      if (status[8] === 1'b1) begin
        done_seen = 1'b1;
        done_ack = ack_cycle;
      end else begin
        if (status[3] === 1'b1) busy_seen = 1'b1;
        busy_request = request_cycle;
      end
    end
    if (!done_seen) error("BIST_DONE not set within the wait limit");
    if (!busy_seen) error("BIST_BUSY never seen after the start");

    // the run ended between these bounds, counted from the start access
    $display("value done_after_min %0d", busy_request - start_ack + 1);
    $display("value done_after_max %0d", done_ack - start_request);
    if (done_seen && done_ack - start_request < BIST_CYCLES)
      error("BIST_DONE set earlier than 7,686 clk cycles after the start");
    if (done_seen && busy_request - start_ack >= BIST_CYCLES)
      error("BIST_DONE not set 7,686 clk cycles after the start");

    access(1'b0, 8'h04, 32'd0, result);
    $display("value bist_result %h", result);
    access(1'b0, 8'h02, 32'd0, status);
    $display("value status %h", status);
    if (status[3] !== 1'b0) error("BIST_BUSY still set after BIST_DONE");
    if (status[5] !== |result) error("BIST_FAIL differs from the OR of BIST_RESULT");
    if (status[11] !== 1'b0) error("BIST_REFUSED set");
    if (result !== 32'd0) error("BIST_RESULT not 0");

    if (errors == 0) $display("BIST PASS");
    else $display("BIST FAIL %0d errors", errors);
    $finish;
  end

endmodule
