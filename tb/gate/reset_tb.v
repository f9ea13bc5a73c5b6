`timescale 1ns/1ps

module reset_tb;

  localparam WATCH_CYCLES = 50;
  localparam IDLE_BUS_UNKNOWN = 1;

  `include "gate_host.vh"

  integer checked;
  integer core_edges;
  reg     watching;

  task error;
    input [8*80:1] message;
    begin
      errors = errors + 1;
      $display("ERROR %0.3f ns: %0s", $realtime, message);
      if (errors == 20) begin
        $display("RESET FAIL stopped after %0d errors", errors);
        $finish;
      end
    end
  endtask

  // clocks start unknown
  initial begin
    clk = 1'bx;
    #23.0;
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'bx;
    #31.7;
    reg_clk = 1'b0;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_edges <= 0;
    else if (core_edges < 3) core_edges <= core_edges + 1;
  end

  // control outputs at every falling clk edge once the first reset is applied
  always @(negedge clk) begin
    if (watching) begin
      checked = checked + 1;
      if (^{s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack} === 1'bx) begin
        show_outputs("unknown");
        error("control output unknown");
      end
      if (s_axis_tready === 1'b1 && core_edges < 3)
        error("s_axis_tready high before the third clk edge after rst_n rises");
      if (m_axis_tvalid === 1'b1)
        error("m_axis_tvalid high without a search");
      if (reg_ack === 1'b1 && !transfer)
        error("reg_ack high without a request");
    end
  end

  task show_outputs;
    input [8*24:1] label;
    begin
      $display("%0.3f ns %0s: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b reg_ack %b reg_rdata %h m_axis_tdata %h",
               $realtime, label, s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack, reg_rdata, m_axis_tdata);
    end
  endtask

  task expect_idle_port;
    begin
      if (reg_ack !== 1'b0) error("reg_ack not low in a register-port reset");
      if (reg_rdata !== 32'd0) error("reg_rdata not 0 in a register-port reset");
    end
  endtask

  task expect_register;
    input [7:0]  address;
    input [31:0] expected;
    reg   [31:0] data;
    begin
      access(1'b0, address, 32'd0, data);
      $display("%0.3f ns: register %h reads %h", $realtime, address, data);
      if (data !== expected) error("register read differs from its documented value");
    end
  endtask

  task write_register;
    input [7:0]  address;
    input [31:0] data;
    reg   [31:0] unused;
    begin
      access(1'b1, address, data, unused);
    end
  endtask

  task watch_clk_cycles;
    input integer count;
    begin
      repeat (count) @(negedge clk);
    end
  endtask

  initial begin
    checked = 0;
    watching = 1'b0;
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    s_axis_tdata = 32'bx;
    s_axis_tvalid = 1'bx;
    s_axis_tuser = 1'bx;
    s_axis_tlast = 1'bx;
    m_axis_tready = 1'bx;
    reg_req = 1'bx;
    reg_we = 1'bx;
    reg_addr = 8'bx;
    reg_wdata = 32'bx;
    test_mode = 1'bx;
    scan_en = 1'bx;
    scan_in = 8'bx;

    // power-up, both resets at their minimum lengths
    #60.0;
    show_outputs("before reset");
    test_mode = 1'b0;
    scan_en = 1'b0;
    s_axis_tvalid = 1'b0;
    reg_req = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    watching = 1'b1;
    #(4.0 * CLK_PERIOD);
    show_outputs("end of rst_n");
    expect_idle_port;
    rst_n = 1'b1;
    #(4.0 * REG_PERIOD - 4.0 * CLK_PERIOD);
    show_outputs("end of reg_rst_n");
    expect_idle_port;
    reg_rst_n = 1'b1;
    watch_clk_cycles(WATCH_CYCLES);
    show_outputs("after release");
    if (s_axis_tready !== 1'b1) error("s_axis_tready not high after reset with no block stored");

    expect_register(8'h00, 32'h5041_4631);
    expect_register(8'h02, 32'h0000_2010);
    write_register(8'h02, 32'h0000_2000);
    expect_register(8'h02, 32'h0000_0010);

    // core reset alone
    #(3.1);
    rst_n = 1'b0;
    #(4.0 * CLK_PERIOD);
    show_outputs("end of rst_n alone");
    if (s_axis_tready !== 1'b0) error("s_axis_tready not low in a core reset");
    rst_n = 1'b1;
    watch_clk_cycles(WATCH_CYCLES);
    if (s_axis_tready !== 1'b1) error("s_axis_tready not high after a core reset");
    expect_register(8'h02, 32'h0000_2010);

    // register-port reset alone
    #(7.3);
    reg_rst_n = 1'b0;
    #(4.0 * REG_PERIOD);
    show_outputs("end of reg_rst_n alone");
    expect_idle_port;
    reg_rst_n = 1'b1;
    watch_clk_cycles(WATCH_CYCLES);
    show_outputs("after release");
    expect_register(8'h00, 32'h5041_4631);
    expect_register(8'h02, 32'h0000_2010);

    $display("value checked_cycles %0d", checked);
    if (errors == 0) $display("RESET PASS");
    else $display("RESET FAIL %0d errors", errors);
    $finish;
  end

endmodule
