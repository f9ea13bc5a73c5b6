`timescale 1ns/1ps

module memory_fault_tb;

  localparam IDLE_BUS_UNKNOWN = 0;
  localparam LANES = 2;
  localparam BIST_CYCLES = 7686;
  localparam WATCHDOG_NS = 20.0e6;

  // fault paths
  localparam CELL = 0;
  localparam PORT_A = 1;
  localparam PORT_B = 2;

  `include "gate_host.vh"

  task error(input string message);
    errors = errors + 1;
    $display("ERROR %0.3f ns: %0s", $realtime, message);
  endtask

  // clocks, reg_clk 7.9 ns behind clk, and a watchdog
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    {clk, reg_clk} = 2'b00;
    #7.9 forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("MEMORY FAULT FAIL: watchdog after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // fault under test, planted at every falling clk edge, between the macro edges
  reg        fault_on = 1'b0;
  integer    fault_macro = 0;
  integer    fault_path = CELL;
  integer    fault_word = 0;
  integer    fault_bit = 0;
  reg        fault_value = 1'b0;
  integer    planted = 0;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_spectrum_fault
      always @(negedge clk) begin
        if (fault_on && fault_macro == k) begin
          dut.g_spectrum[k].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
          planted = planted + 1;
        end
      end
    end

    for (k = 0; k < 4; k = k + 1) begin : g_work_fault
      reg read_a;
      reg read_b;

      // a port fault shows only in that port's read of the word
      always @(posedge clk) begin
        read_a <= dut.g_work[k].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX
          && dut.g_work[k].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.A_REN_MUX
          && dut.g_work[k].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX == fault_word;
        read_b <= dut.g_work[k].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX
          && dut.g_work[k].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.B_REN_MUX
          && dut.g_work[k].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX == fault_word;
      end

      always @(negedge clk) begin
        if (fault_on && fault_macro == 4 + k) begin
          if (fault_path == CELL) begin
            dut.g_work[k].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
            planted = planted + 1;
          end else if (fault_path == PORT_A && read_a) begin
            dut.g_work[k].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r[fault_bit] = fault_value;
            planted = planted + 1;
          end else if (fault_path == PORT_B && read_b) begin
            dut.g_work[k].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r[fault_bit] = fault_value;
            planted = planted + 1;
          end
        end
      end
    end

    for (k = 0; k < LANES; k = k + 1) begin : g_table_fault
      always @(negedge clk) begin
        if (fault_on && fault_macro == 8 + k) begin
          dut.g_table[k].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
          planted = planted + 1;
        end
      end
    end
  endgenerate

  // one bist run through the register port
  reg [31:0] status;
  reg [31:0] result;
  integer    start_cycle;
  integer    misses = 0;

  task run_bist;
    begin
      access(1'b1, 8'h03, 32'd1, result);
      start_cycle = request_cycle;
      status = 32'd0;
      while (status[8] !== 1'b1 && cycle - start_cycle < 2 * BIST_CYCLES)
        access(1'b0, 8'h02, 32'd0, status);
      if (status[8] !== 1'b1) error("BIST_DONE not set within twice the run length");
      if (status[11] !== 1'b0) error("BIST start refused");
      access(1'b0, 8'h04, 32'd0, result);
      access(1'b0, 8'h02, 32'd0, status);
      if (status[5] !== |result[11:0]) error("BIST_FAIL differs from the OR of BIST_RESULT");
      access(1'b1, 8'h02, 32'h0000_0100, status);
    end
  endtask

  function string macro_name(integer macro);
    if (macro < 4) return $sformatf("S%0d", macro);
    if (macro < 8) return $sformatf("W%0d", macro - 4);
    return $sformatf("T%0d", macro - 8);
  endfunction

  task check_result;
    input string label;
    input [31:0] expected;
    begin
      if (result !== expected || errors > 0) misses = misses + 1;
      $display("%0s: BIST_RESULT %h, expected %h, %0s", label, result, expected,
               result === expected && errors == 0 ? "ok" : "MISS");
      errors = 0;
    end
  endtask

  task run_fault;
    input integer macro;
    input integer path;
    input integer word;
    input integer bit_index;
    input         value;
    begin
      fault_macro = macro;
      fault_path = path;
      fault_word = word;
      fault_bit = bit_index;
      fault_value = value;
      planted = 0;
      fault_on = 1'b1;
      run_bist;
      fault_on = 1'b0;
      if (planted == 0) error("the fault never took effect");
      check_result($sformatf("%0s %0s word %0d bit %0d stuck at %0d", macro_name(macro),
                             path == CELL ? "cell" : path == PORT_A ? "port A read" : "port B read",
                             word, bit_index, value), 32'd1 << macro);
    end
  endtask

  integer macro;
  integer path;
  integer value;
  integer number;

  initial begin
    {s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast, reg_req, reg_we, reg_addr, reg_wdata} = 0;
    {test_mode, scan_en, scan_in} = 0;
    m_axis_tready = 1'b1;

    // both resets at their minimum lengths
    {rst_n, reg_rst_n} = 2'b00;
    #(4.0 * REG_PERIOD + 1.7);
    {rst_n, reg_rst_n} = 2'b11;
    repeat (4) @(posedge reg_clk);
    access(1'b0, 8'h00, 32'd0, result);
    if (result !== 32'h5041_4631) error("ID does not read 5041_4631");

    run_bist;
    check_result("no fault", 32'd0);

    // one stuck bit at a time, in the array of every macro and on each read port of the work banks
    number = 0;
    for (macro = 0; macro < 8 + LANES; macro = macro + 1) begin
      for (path = CELL; path <= (macro >= 4 && macro < 8 ? PORT_B : CELL); path = path + 1) begin
        for (value = 0; value < 2; value = value + 1) begin
          run_fault(macro, path, (97 * number + 13) % (macro < 4 ? 512 : 256), (11 * number + 5) % 32, value[0]);
          number = number + 1;
        end
      end
    end

    run_bist;
    check_result("no fault after the faults", 32'd0);

    if (misses == 0) $display("MEMORY FAULT PASS");
    else $display("MEMORY FAULT FAIL: %0d of %0d runs missed", misses, number + 2);
    $finish;
  end

endmodule
