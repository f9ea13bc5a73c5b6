    // variables used by forked processes are members, because Verilator gives a fork its own copy of the locals
    int unsigned last_a;
    int unsigned last_b;
    real loop_start;
    bit reset_done;
    bit stop_random;
    int outcomes [6];
    logic [31:0] swept_status;
    // the sweep counts are an array, because Verilator read a plain int counter back as 0 after the sweep loop
    int sweep_reads [2];
    real edge_fall_ns;
    bit edge_reset_over;
    int edge_outcomes [5];
    real slot_take_ns;
    real slot_edge_ns;
    int clear_pairs [2];

    // sustained search on full-scale noise, throughput and power window
    task automatic run_workload();
      packet_t first;
      packet_t second;
      packet_t single;
      packet_t pair;
      int unsigned time_a;
      int unsigned time_b;
      int unsigned time_single;
      int unsigned time_pair;
      int period;
      real loop_end;
      logic [31:0] period_register;
      logic [31:0] turnaround_register;
      watchdog_ns = 3e6;
      bring_up();
      clear_status(ST_CORE_RESET);
      load_tables();
      enable_search();
      configure(NOISE_A_WIDE, 16);

      // two blocks back to back
      sending = 1'b1;
      fork
        begin
          send_block(NOISE_A, 0);
          last_a = last_beat_cycle;
          loop_start = last_beat_ns + 20.0 * period_ns;
          send_block(NOISE_B, 0);
          last_b = last_beat_cycle;
          @(negedge clk);
          input_idle();
          sending = 1'b0;
        end
      join_none
      expect_result(NOISE_A_WIDE, 16, first);
      loop_end = result_rise_ns;
      expect_result(NOISE_B_WIDE, 16, second);
      wait_sender();
      time_a = first.rise - last_a;
      time_b = second.rise - last_b;
      if (last_b <= first.rise) fail("the second block was taken before the first search ended");
      note($sformatf("second block started %0d cycles after the first result", last_b - 2047 - first.rise));

      // one and two evaluations on the same block
      configure(NOISE_A_WIDE, 1);
      start_block(NOISE_A, 0);
      wait_sender();
      time_single = last_beat_cycle;
      expect_result(NOISE_A_WIDE, 1, single);
      time_single = single.rise - time_single;
      configure(NOISE_A_WIDE, 2);
      start_block(NOISE_A, 0);
      wait_sender();
      time_pair = last_beat_cycle;
      expect_result(NOISE_A_WIDE, 2, pair);
      time_pair = pair.rise - time_pair;
      check_result_registers(NOISE_A_WIDE, 2);

      // candidate period at the ports
      period = int'(time_pair) - int'(time_single);
      note($sformatf("block to result: %0d cycles (1 evaluation), %0d (2), %0d and %0d (16)", time_single, time_pair,
                     time_a, time_b));
      if (time_a != time_single + 15 * period || time_b != time_a)
        fail($sformatf("candidate period is not constant: %0d + 15 x %0d != %0d or %0d", time_single, period, time_a, time_b));
      read_reg(ADDR_CANDIDATE_CYCLES, period_register);
      read_reg(ADDR_TURNAROUND_CYCLES, turnaround_register);
      $display("FIGURE candidate_cycles %0d", period);
      $display("FIGURE turnaround_cycles %0d", turnaround_register);
      $display("FIGURE loop_start_ns %0d", longint'(loop_start));
      $display("FIGURE loop_end_ns %0d", longint'(loop_end));
      if (period_register != period)
        fail($sformatf("CANDIDATE_CYCLES reads %0d, the period at the ports is %0d", period_register, period));
      if (period != ISSUE_CYCLES + BUTTERFLY_LATENCY + int'(turnaround_register))
        fail($sformatf("period %0d and TURNAROUND_CYCLES %0d disagree (expected %0d = %0d + %0d + T)", period,
                       turnaround_register, ISSUE_CYCLES + BUTTERFLY_LATENCY + int'(turnaround_register), ISSUE_CYCLES, BUTTERFLY_LATENCY));
      if (period > PERIOD_LIMIT) fail($sformatf("candidate period %0d exceeds %0d", period, PERIOD_LIMIT));
      if (turnaround_register > TURNAROUND_LIMIT)
        fail($sformatf("turnaround %0d exceeds %0d", turnaround_register, TURNAROUND_LIMIT));
      expect_status(ST_INPUT_IDLE, "after the workload");
    endtask

    // known best rates at counts 1, 2 and 16, followed evaluation by evaluation
    task automatic run_search_test();
      packet_t packet;
      logic [31:0] period_before;
      logic [31:0] turnaround_before;
      watchdog_ns = 2e6;
      bring_up();
      clear_status(ST_CORE_RESET);
      load_tables();
      enable_search();
      ready_mode = 1;
      run_search(CHIRP_R1K, 1, 1'b1, 10, packet);
      run_search(CHIRP_R1M, 2, 1'b1, 0, packet);
      check_period_registers();
      run_search(CHIRP_R64K, 16, 1'b1, 0, packet);
      check_period_registers();

      // a single evaluation measures no period, so both registers keep the last search's values
      read_reg(ADDR_CANDIDATE_CYCLES, period_before);
      read_reg(ADDR_TURNAROUND_CYCLES, turnaround_before);
      run_search(CHIRP_R1M, 1, 1'b0, 0, packet);
      expect_reg(ADDR_CANDIDATE_CYCLES, period_before, "CANDIDATE_CYCLES after a search of one evaluation");
      expect_reg(ADDR_TURNAROUND_CYCLES, turnaround_before, "TURNAROUND_CYCLES after a search of one evaluation");
      expect_status(ST_INPUT_IDLE, "after the searches");
    endtask

    // long searches on four ranges, reversed and empty brackets
    task automatic run_bracket();
      packet_t packet;
      int ranges [4] = '{CHIRP_R1K, CHIRP_R64K, CHIRP_R1M, CHIRP_FULL};
      watchdog_ns = 8e6;
      bring_up();
      clear_status(ST_CORE_RESET);
      load_tables();
      enable_search();
      // counts 11 to 15 are spread over the ranges, each count 16 is followed step by step
      foreach (ranges[r]) run_search(ranges[r], 16, 1'b1, 0, packet);
      run_search(CHIRP_R1K, 11, 1'b0, 0, packet);
      run_search(CHIRP_R64K, 12, 1'b0, 0, packet);
      run_search(CHIRP_R64K, 13, 1'b0, 0, packet);
      run_search(CHIRP_R1M, 14, 1'b0, 0, packet);
      run_search(CHIRP_FULL, 15, 1'b0, 0, packet);
      run_search(CHIRP_REVERSED, 4, 1'b1, 0, packet);
      run_search(CHIRP_EMPTY, 3, 1'b1, 0, packet);
      expect_status(ST_INPUT_IDLE, "after the searches");
    endtask

    // single tone at rate 0 and table entry 0
    task automatic run_tone();
      packet_t packet;
      watchdog_ns = 8e5;
      bring_up();
      clear_status(ST_CORE_RESET);
      load_tables();
      for (int t = 0; t < TABLES; t++) begin
        write_reg(ADDR_TABLE_INDEX, t << 8);
        expect_reg(ADDR_TABLE_DATA, 32'h0000_7FFF, $sformatf("table %0d entry 0", t));
        expect_reg(ADDR_TABLE_DATA, table_words[1], $sformatf("table %0d entry 1", t));
        expect_reg(ADDR_TABLE_INDEX, (t << 8) | 2, "TABLE_INDEX after two reads");
      end
      enable_search();
      run_search(TONE_ZERO, 2, 1'b1, 0, packet);
      expect_status(ST_INPUT_IDLE, "after the search");
    endtask

    // register map, access types, tables and refusals
    task automatic run_registers();
      packet_t packet;
      logic [31:0] data;
      logic [31:0] kept;
      logic [7:0] read_only [13] = '{ADDR_ID, ADDR_BIST_RESULT, ADDR_RESULT_RATE, ADDR_RESULT_METRIC_LO,
                                     ADDR_RESULT_METRIC_HI, ADDR_CANDIDATE_CYCLES, ADDR_TURNAROUND_CYCLES,
                                     ADDR_SEARCH_INDEX, ADDR_SEARCH_A, ADDR_SEARCH_B, ADDR_LAST_RATE,
                                     ADDR_LAST_METRIC_LO, ADDR_LAST_METRIC_HI};
      logic [7:0] unmapped [25] = '{8'h05, 8'h06, 8'h07, 8'h0B, 8'h0E, 8'h0F, 8'h15, 8'h16, 8'h17, 8'h1E, 8'h1F,
                                    8'h20, 8'h21, 8'h41, 8'h81, 8'h82, 8'h83, 8'h88, 8'h89, 8'h8A, 8'h8C, 8'h8D,
                                    8'h90, 8'hC1, 8'hFF};
      watchdog_ns = 3e6;
      bring_up();

      // reset values
      if (reg_rdata !== 32'd0) fail("reg_rdata is not 0 after reset");
      expect_reg(ADDR_ID, ID_VALUE, "ID");
      expect_reg(ADDR_CTRL, 32'd0, "CTRL reset value");
      expect_status(ST_CORE_RESET | ST_INPUT_IDLE, "reset value");
      expect_reg(ADDR_BIST_START, 32'd0, "BIST_START read");
      expect_reg(ADDR_BIST_RESULT, 32'd0, "BIST_RESULT reset value");
      expect_reg(ADDR_RATE_LO, 32'd0, "RATE_LO reset value");
      expect_reg(ADDR_RATE_HI, 32'd0, "RATE_HI reset value");
      expect_reg(ADDR_EVAL_COUNT, 32'd16, "EVAL_COUNT reset value");
      expect_reg(ADDR_TABLE_INDEX, 32'd0, "TABLE_INDEX reset value");
      foreach (read_only[i]) if (i != 0) expect_reg(read_only[i], 32'd0, "read-only register reset value");

      // write one to clear
      clear_status(~ST_CORE_RESET);
      expect_status(ST_CORE_RESET | ST_INPUT_IDLE, "writing other bits keeps CORE_RESET");
      clear_status(ST_CORE_RESET);
      expect_status(ST_INPUT_IDLE, "CORE_RESET cleared");

      // read-write registers
      write_reg(ADDR_CTRL, 32'hFFFF_FFFC);
      expect_reg(ADDR_CTRL, 32'd0, "CTRL other bits");
      write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
      expect_reg(ADDR_CTRL, 32'd3, "CTRL all ones");
      write_reg(ADDR_CTRL, 32'd1);
      expect_reg(ADDR_CTRL, 32'd1, "CTRL ENABLE");
      write_reg(ADDR_CTRL, 32'd0);
      expect_reg(ADDR_CTRL, 32'd0, "CTRL cleared");
      write_reg(ADDR_RATE_LO, 32'hA5C3_0F69);
      write_reg(ADDR_RATE_HI, 32'h5A3C_F096);
      expect_reg(ADDR_RATE_LO, 32'hA5C3_0F69, "RATE_LO");
      expect_reg(ADDR_RATE_HI, 32'h5A3C_F096, "RATE_HI");
      write_reg(ADDR_RATE_LO, 32'h7FFF_FFFF);
      write_reg(ADDR_RATE_HI, 32'h8000_0000);
      expect_reg(ADDR_RATE_LO, 32'h7FFF_FFFF, "RATE_LO");
      expect_reg(ADDR_RATE_HI, 32'h8000_0000, "RATE_HI");
      write_reg(ADDR_EVAL_COUNT, 32'd1);
      expect_reg(ADDR_EVAL_COUNT, 32'd1, "EVAL_COUNT 1");
      write_reg(ADDR_EVAL_COUNT, 32'd16);
      expect_reg(ADDR_EVAL_COUNT, 32'd16, "EVAL_COUNT 16");
      write_reg(ADDR_EVAL_COUNT, 32'd7);
      expect_reg(ADDR_EVAL_COUNT, 32'd7, "EVAL_COUNT 7");
      foreach (read_only[i]) begin
        if (i == 0) begin
          write_reg(ADDR_EVAL_COUNT, 32'd0);
          expect_reg(ADDR_EVAL_COUNT, 32'd7, "EVAL_COUNT after a write of 0");
          expect_status(ST_INPUT_IDLE | ST_CONFIG_REFUSED, "EVAL_COUNT 0 refused");
          clear_status(ST_CONFIG_REFUSED);
          write_reg(ADDR_EVAL_COUNT, 32'd17);
          expect_reg(ADDR_EVAL_COUNT, 32'd7, "EVAL_COUNT after a write of 17");
          expect_status(ST_INPUT_IDLE | ST_CONFIG_REFUSED, "EVAL_COUNT 17 refused");
          clear_status(ST_CONFIG_REFUSED);
          write_reg(ADDR_EVAL_COUNT, 32'd32);
          expect_reg(ADDR_EVAL_COUNT, 32'd7, "EVAL_COUNT after a write of 32");
          expect_status(ST_INPUT_IDLE | ST_CONFIG_REFUSED, "EVAL_COUNT 32 refused");
          clear_status(ST_CONFIG_REFUSED);
          expect_status(ST_INPUT_IDLE, "CONFIG_REFUSED cleared");
        end
        read_reg(read_only[i], kept);
        write_reg(read_only[i], 32'hFFFF_FFFF);
        expect_reg(read_only[i], kept, "read-only register after a write");
      end
      write_reg(ADDR_TABLE_INDEX, 32'hFFFF_FFFF);
      expect_reg(ADDR_TABLE_INDEX, 32'h3FF, "TABLE_INDEX all ones");
      write_reg(ADDR_TABLE_INDEX, 32'h155);
      expect_reg(ADDR_TABLE_INDEX, 32'h155, "TABLE_INDEX");

      // BIST_START without bit 0
      write_reg(ADDR_BIST_START, 32'd0);
      write_reg(ADDR_BIST_START, 32'hFFFF_FFFE);
      expect_status(ST_INPUT_IDLE, "BIST_START without bit 0");

      // unmapped addresses
      write_reg(ADDR_EVAL_COUNT, 32'd0);
      foreach (unmapped[i]) write_reg(unmapped[i], 32'hFFFF_FFFF);
      foreach (unmapped[i]) expect_reg(unmapped[i], 32'd0, "unmapped address");
      expect_reg(ADDR_CTRL, 32'd0, "CTRL after unmapped writes");
      expect_reg(ADDR_RATE_LO, 32'h7FFF_FFFF, "RATE_LO after unmapped writes");
      expect_reg(ADDR_RATE_HI, 32'h8000_0000, "RATE_HI after unmapped writes");
      expect_reg(ADDR_EVAL_COUNT, 32'd7, "EVAL_COUNT after unmapped writes");
      expect_reg(ADDR_TABLE_INDEX, 32'h155, "TABLE_INDEX after unmapped writes");
      expect_status(ST_INPUT_IDLE | ST_CONFIG_REFUSED, "after unmapped writes");
      clear_status(ST_CONFIG_REFUSED);

      // table load, readback and auto-increment
      load_tables();
      expect_reg(ADDR_TABLE_INDEX, 32'd0, "TABLE_INDEX after 256 writes");
      for (int t = 0; t < TABLES; t++) begin
        write_reg(ADDR_TABLE_INDEX, t << 8);
        for (int i = 0; i < 256; i++) expect_reg(ADDR_TABLE_DATA, table_words[i], $sformatf("table %0d entry %0d", t, i));
        expect_reg(ADDR_TABLE_INDEX, t << 8, "TABLE_INDEX after 256 reads");
      end
      for (int t = TABLES; t < 4; t++) begin
        write_reg(ADDR_TABLE_INDEX, t << 8);
        expect_reg(ADDR_TABLE_DATA, 32'd0, $sformatf("table %0d, which this build lacks, entry 0", t));
      end
      write_reg(ADDR_TABLE_INDEX, 32'h1FE);
      expect_reg(ADDR_TABLE_DATA, table_words[254], "table 1 entry 254");
      expect_reg(ADDR_TABLE_DATA, table_words[255], "table 1 entry 255");
      expect_reg(ADDR_TABLE_INDEX, 32'h100, "TABLE_INDEX wraps within table 1");
      expect_reg(ADDR_TABLE_DATA, table_words[0], "table 1 entry 0");
      expect_reg(ADDR_TABLE_INDEX, 32'h101, "TABLE_INDEX after the wrap");
      write_reg(ADDR_TABLE_INDEX, 32'h3FE);
      write_reg(ADDR_TABLE_DATA, 32'h1111_2222);
      write_reg(ADDR_TABLE_DATA, 32'h3333_4444);
      expect_reg(ADDR_TABLE_INDEX, 32'h300, "TABLE_INDEX wraps after writes");
      for (int t = 0; t < TABLES; t++) begin
        write_reg(ADDR_TABLE_INDEX, (t << 8) | 254);
        expect_reg(ADDR_TABLE_DATA, 32'h1111_2222, $sformatf("table %0d entry 254 written through table 3", t));
        expect_reg(ADDR_TABLE_DATA, 32'h3333_4444, $sformatf("table %0d entry 255 written through table 3", t));
      end
      write_reg(ADDR_TABLE_INDEX, 32'd254);
      write_reg(ADDR_TABLE_DATA, table_words[254]);
      write_reg(ADDR_TABLE_DATA, table_words[255]);
      for (int t = 0; t < TABLES; t++) begin
        write_reg(ADDR_TABLE_INDEX, (t << 8) | 254);
        expect_reg(ADDR_TABLE_DATA, table_words[254], $sformatf("table %0d entry 254 restored", t));
        expect_reg(ADDR_TABLE_DATA, table_words[255], $sformatf("table %0d entry 255 restored", t));
      end

      // writes during a search
      enable_search();
      configure(CHIRP_R1K, 2);
      write_reg(ADDR_TABLE_INDEX, 32'd5);
      start_block(CHIRP, 0);
      wait_sender();
      clocks(24);
      expect_status(ST_BLOCK_STORED | ST_SEARCH_BUSY | ST_INPUT_IDLE, "during the search");
      configure(CHIRP_R1M, 1);
      expect_reg(ADDR_RATE_LO, search_lo[CHIRP_R1M], "RATE_LO written during the search");
      expect_reg(ADDR_EVAL_COUNT, 32'd1, "EVAL_COUNT written during the search");
      expect_reg(ADDR_SEARCH_A, search_lo[CHIRP_R1K], "SEARCH_A after a bracket write during the search");
      expect_reg(ADDR_SEARCH_B, search_hi[CHIRP_R1K], "SEARCH_B after a bracket write during the search");
      write_reg(ADDR_TABLE_DATA, 32'hBAD0_0001);
      expect_reg(ADDR_TABLE_INDEX, 32'd5, "TABLE_INDEX after a refused write");
      expect_status(ST_BLOCK_STORED | ST_SEARCH_BUSY | ST_INPUT_IDLE | ST_TABLE_REFUSED, "table write refused");
      clear_status(ST_TABLE_REFUSED);
      expect_reg(ADDR_TABLE_DATA, 32'd0, "table read during the search");
      expect_reg(ADDR_TABLE_INDEX, 32'd5, "TABLE_INDEX after a refused read");
      write_reg(ADDR_BIST_START, 32'd1);
      expect_status(ST_BLOCK_STORED | ST_SEARCH_BUSY | ST_INPUT_IDLE | ST_TABLE_REFUSED | ST_BIST_REFUSED,
                    "table read and BIST start refused");
      clear_status(ST_TABLE_REFUSED);
      expect_status(ST_BLOCK_STORED | ST_SEARCH_BUSY | ST_INPUT_IDLE | ST_BIST_REFUSED, "TABLE_REFUSED cleared alone");
      clear_status(ST_BIST_REFUSED);
      expect_result(CHIRP_R1K, 2, packet);
      check_result_registers(CHIRP_R1K, 2);
      expect_status(ST_INPUT_IDLE, "after the search");
      for (int t = 0; t < TABLES; t += TABLES - 1) begin
        write_reg(ADDR_TABLE_INDEX, (t << 8) | 5);
        expect_reg(ADDR_TABLE_DATA, table_words[5], $sformatf("table %0d entry 5 after the refused write", t));
      end

      // the bracket written during the last search, enable cleared during this one
      start_block(CHIRP, 0);
      wait_sender();
      clocks(24);
      write_reg(ADDR_CTRL, CTRL_TABLES_VALID);
      expect_status(ST_BLOCK_STORED | ST_SEARCH_BUSY | ST_INPUT_IDLE, "search goes on with ENABLE cleared");
      expect_result(CHIRP_R1M, 1, packet);
      check_result_registers(CHIRP_R1M, 1);
      configure(CHIRP_REVERSED, 1);
      start_block(CHIRP, 0);
      wait_sender();
      clocks(400);
      expect_status(ST_BLOCK_STORED | ST_INPUT_IDLE, "block stored with ENABLE clear");
      expect_no_packet("ENABLE clear");
      enable_search();
      expect_result(CHIRP_REVERSED, 1, packet);
      check_result_registers(CHIRP_REVERSED, 1);

      // framing error flag
      send_beats(CHIRP, 0, 1, 1'b1, 0, 0, 1'b0);
      expect_status(ST_INPUT_IDLE | ST_FRAMING_ERROR, "start and end mark on one beat");
      clear_status(ST_STICKY & ~ST_FRAMING_ERROR);
      expect_status(ST_INPUT_IDLE | ST_FRAMING_ERROR, "FRAMING_ERROR kept");
      clear_status(ST_FRAMING_ERROR);
      expect_status(ST_INPUT_IDLE, "FRAMING_ERROR cleared");

      // BIST clears TABLES_VALID, refuses it and table access
      write_reg(ADDR_TABLE_INDEX, 32'd7);
      write_reg(ADDR_BIST_START, 32'd1);
      bist_request_cycle = reg_request_cycle;
      read_reg(ADDR_STATUS, data);
      if ((data & ~ST_STICKY) !== (ST_BIST_BUSY | ST_INPUT_IDLE)) fail($sformatf("STATUS %08h after the BIST start", data));
      expect_reg(ADDR_CTRL, CTRL_ENABLE, "CTRL after the BIST start");
      write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_TABLES_VALID);
      expect_reg(ADDR_CTRL, CTRL_ENABLE, "CTRL after setting TABLES_VALID during BIST");
      write_reg(ADDR_TABLE_DATA, 32'hBAD0_0002);
      expect_reg(ADDR_TABLE_DATA, 32'd0, "table read during BIST");
      expect_reg(ADDR_TABLE_INDEX, 32'd7, "TABLE_INDEX after refused access during BIST");
      expect_status(ST_BIST_BUSY | ST_INPUT_IDLE | ST_CONFIG_REFUSED | ST_TABLE_REFUSED, "during BIST");
      wait_bist_done();
      expect_reg(ADDR_BIST_RESULT, 32'd0, "BIST_RESULT");
      expect_status(ST_INPUT_IDLE | ST_BIST_DONE | ST_CONFIG_REFUSED | ST_TABLE_REFUSED, "after BIST");
      clear_status(ST_BIST_DONE);
      expect_status(ST_INPUT_IDLE | ST_CONFIG_REFUSED | ST_TABLE_REFUSED, "BIST_DONE cleared");
      clear_status(ST_CONFIG_REFUSED);
      expect_status(ST_INPUT_IDLE | ST_TABLE_REFUSED, "CONFIG_REFUSED cleared");
      clear_status(ST_TABLE_REFUSED);
      expect_status(ST_INPUT_IDLE, "all flags cleared");
      expect_reg(ADDR_CTRL, CTRL_ENABLE, "CTRL after BIST");
      write_reg(ADDR_CTRL, 32'd0);
    endtask

    // polls STATUS until a BIST run ends, and checks that the input stayed closed meanwhile
    task automatic wait_bist_done();
      logic [31:0] status;
      int unsigned busy_until;
      int unsigned start;
      start = cycle;
      busy_until = cycle;
      forever begin
        read_reg(ADDR_STATUS, status);
        if ((status & ST_BIST_BUSY) != 0) begin
          busy_until = reg_request_cycle;
        end else begin
          if ((status & ST_BIST_DONE) == 0) fail($sformatf("BIST_BUSY fell without BIST_DONE (STATUS %08h)", status));
          // the run lasts exactly BIST_CYCLES from acceptance, which follows the request within a few cycles
          if (reg_request_cycle - bist_request_cycle < BIST_CYCLES)
            fail($sformatf("BIST ended less than %0d cycles after its start request", BIST_CYCLES));
          if (busy_until - bist_request_cycle > BIST_CYCLES + 60)
            fail($sformatf("BIST still busy %0d cycles after its start request", busy_until - bist_request_cycle));
          break;
        end
        if (cycle - start > 60000) begin
          fail("BIST does not end");
          break;
        end
      end
      if (bist_watch && bist_tready_cycle != 0 && bist_tready_cycle <= busy_until)
        fail($sformatf("s_axis_tready was high at cycle %0d while BIST ran", bist_tready_cycle));
      bist_watch = 1'b0;
      note($sformatf("BIST ended within %0d cycles of the last poll", cycle - start));
    endtask

    // STATUS against the end of a BIST run, in every clk cycle around the read
    task automatic sweep_bist_end();
      logic [31:0] status;
      int unsigned start_edge;
      real rated;
      int waited;
      int n;
      int slow;
      rated = period_ns;
      sweep_reads = '{0, 0};
      for (int step = 0; step < 10; step++) begin
        n = 1671 + step / 5;
        slow = step % 5;
        write_reg(ADDR_BIST_START, 32'd1);
        start_edge = reg_request_edge;

        // A read starts only at a reg_clk edge, so n alone moves it in steps of 4.6 clk cycles. Stretching 200 clk
        // periods by slow periods in all fills the steps in, and a slower clk stays within the rating.
        period_ns = rated + slow * rated / 200.0;
        clocks(200);
        period_ns = rated;
        while (reg_edges < start_edge + n - 1) @(negedge reg_clk);
        read_reg(ADDR_STATUS, status);

        if ((status & (ST_BIST_BUSY | ST_BIST_DONE)) == 0)
          fail($sformatf("STATUS %08h read %0d reg_clk cycles after a BIST start, %0d slow clk periods: neither BIST_BUSY nor BIST_DONE",
                         status, n, slow));
        else if (status == (ST_BIST_BUSY | ST_INPUT_IDLE))
          sweep_reads[0]++;
        else if (status == (ST_BIST_DONE | ST_INPUT_IDLE))
          sweep_reads[1]++;
        else
          fail($sformatf("STATUS %08h read %0d reg_clk cycles after a BIST start, %0d slow clk periods, expected %08h or %08h",
                         status, n, slow, ST_BIST_BUSY | ST_INPUT_IDLE, ST_BIST_DONE | ST_INPUT_IDLE));
        waited = 0;
        while ((status & ST_BIST_DONE) == 0 && waited < 400) begin
          read_reg(ADDR_STATUS, status);
          waited++;
        end
        if ((status & ST_BIST_DONE) == 0) fail("BIST does not end");
        expect_reg(ADDR_BIST_RESULT, 32'd0, "BIST_RESULT after a sweep step");
        clear_status(ST_BIST_DONE);
      end
      note($sformatf("BIST end: %0d reads saw the run busy, %0d saw it done", sweep_reads[0], sweep_reads[1]));
      if (sweep_reads[0] == 0 || sweep_reads[1] == 0) fail("the BIST sweep missed the end of the run");
      expect_status(ST_INPUT_IDLE, "after the BIST sweep");
    endtask

    task automatic start_bist_watched();
      write_reg(ADDR_BIST_START, 32'd1);
      bist_request_cycle = reg_request_cycle;
      bist_tready_cycle = 0;
      bist_watch = 1'b1;
    endtask

    // input framing faults, each followed by a clean block
    task automatic run_framing();
      packet_t packet;
      packet_t held;
      int unsigned released;
      watchdog_ns = 3e6;
      bring_up();
      clear_status(ST_CORE_RESET);
      load_tables();
      enable_search();
      configure(CHIRP_R1K, 1);

      // plain beats before any start mark
      send_beats(NOISE_A, 100, 40, 1'b0, -1, 20, 1'b0);
      expect_status(ST_INPUT_IDLE, "beats without a start mark");

      // early end mark
      send_beats(CHIRP, 0, 1000, 1'b1, 999, 5, 1'b0);
      send_beats(CHIRP, 1000, 60, 1'b0, -1, 0, 1'b0);
      clocks(20);
      expect_status(ST_INPUT_IDLE | ST_FRAMING_ERROR, "early end mark");
      expect_no_packet("early end mark");
      clear_status(ST_FRAMING_ERROR);
      start_block(CHIRP, 10);
      wait_sender();
      expect_result(CHIRP_R1K, 1, packet);

      // missing end mark
      send_beats(CHIRP, 0, 2048, 1'b1, -1, 0, 1'b0);
      send_beats(NOISE_B, 0, 50, 1'b0, -1, 0, 1'b0);
      clocks(20);
      expect_status(ST_INPUT_IDLE | ST_FRAMING_ERROR, "missing end mark");
      expect_no_packet("missing end mark");
      clear_status(ST_FRAMING_ERROR);
      start_block(CHIRP, 0);
      wait_sender();
      expect_result(CHIRP_R1K, 1, packet);

      // start mark in mid-block, which begins the clean block
      configure(CHIRP_R1M, 1);
      send_beats(NOISE_A, 0, 700, 1'b1, -1, 0, 1'b0);
      start_block(CHIRP, 0);
      wait_sender();
      expect_result(CHIRP_R1M, 1, packet);
      expect_status(ST_INPUT_IDLE | ST_FRAMING_ERROR, "start mark in mid-block");
      clear_status(ST_FRAMING_ERROR);

      // core reset in mid-block while the source goes on sending
      sender_stall_check = 1'b0;
      sending = 1'b1;
      fork
        begin
          send_beats(NOISE_A, 0, 2048, 1'b1, 2047, 0, 1'b0);
          sending = 1'b0;
        end
      join_none
      clocks(900);
      core_reset();
      wait_sender();
      sender_stall_check = 1'b1;
      expect_status(ST_INPUT_IDLE | ST_CORE_RESET, "rest of a block cut by a core reset");
      clear_status(ST_CORE_RESET);
      start_block(CHIRP, 0);
      configure(CHIRP_R1K, 1);
      enable_search();
      wait_sender();
      expect_result(CHIRP_R1K, 1, packet);
      expect_status(ST_INPUT_IDLE, "after the clean block");

      // result held back while the next block arrives
      ready_mode = 2;
      start_block(CHIRP, 0);
      wait_sender();
      while (!m_axis_tvalid) @(negedge clk);
      configure(CHIRP_R1M, 1);
      start_block(CHIRP, 0);
      wait_sender();
      clocks(3000);
      expect_status(ST_BLOCK_STORED | ST_RESULT_PENDING | ST_INPUT_IDLE, "second block waits for the result");
      if (packets.size() != 0 || beat_count != 0) fail("a result beat was taken with m_axis_tready low");
      ready_mode = 1;
      released = cycle;
      expect_result(CHIRP_R1K, 1, held);
      expect_result(CHIRP_R1M, 1, packet);
      if (packet.rise < released + 2048) fail($sformatf("second search ended %0d cycles after the result was released",
                                                        packet.rise - released));
      ready_mode = 0;
      expect_status(ST_INPUT_IDLE, "after both results");

      // STATUS against the beat that ends a block, in every clk cycle around the read
      configure(CHIRP_R1K, 1);
      sweep_block_end(0, "missing end mark");
      sweep_block_end(1, "early end mark");
      sweep_block_end(2, "complete block");

      // FRAMING_ERROR clear against the bad beat, paired with a read in the same clk cycle
      sweep_framing_clear(0, "missing end mark");
      sweep_framing_clear(1, "early end mark");
      expect_status(ST_INPUT_IDLE, "after the sweeps");
    endtask

    // kind 0 ends on beat 2047 without an end mark, 1 on an end mark at beat 39, 2 is a clean block
    task automatic sweep_block_end(int kind, string what);
      packet_t packet;
      logic [31:0] later;
      int length;
      length = kind == 1 ? 40 : BLOCK_BEATS;
      later = kind == 2 ? ST_BLOCK_STORED | ST_INPUT_IDLE : ST_FRAMING_ERROR | ST_INPUT_IDLE;
      sweep_reads = '{0, 0};
      for (int j = 0; j < 12; j++) begin
        clear_status(ST_FRAMING_ERROR);
        send_beats(CHIRP, 0, length - 1, 1'b1, -1, 0, 1'b0);
        expect_status(32'd0, {what, ", block loading"});

        // the read is decided about five clk cycles after the port takes it, so j = 0 to 11 straddles it
        fork
          read_reg(ADDR_STATUS, swept_status);
          begin
            @(posedge reg_req);
            @(posedge reg_clk);
            repeat (j) @(negedge clk);
            send_beat(block_word(CHIRP, length - 1), 1'b0, kind != 0, 1'b1);
            if (kind == 2) begin
              input_closed_cycle = cycle;
              input_closed = 1'b1;
            end
            @(negedge clk);
            input_idle();
          end
        join

        if ((swept_status & ST_INPUT_IDLE) != 0 && (swept_status & (ST_BLOCK_STORED | ST_FRAMING_ERROR)) == 0)
          fail($sformatf("%s taken %0d clk cycles after the port took a STATUS read: STATUS %08h, hunting with neither a stored block nor FRAMING_ERROR",
                         what, j, swept_status));
        else if (swept_status == 32'd0)
          sweep_reads[0]++;
        else if (swept_status == later || kind == 2 && swept_status == (later | ST_SEARCH_BUSY))
          sweep_reads[1]++;
        else
          fail($sformatf("%s taken %0d clk cycles after the port took a STATUS read: STATUS %08h, expected %08h or %08h",
                         what, j, swept_status, 32'd0, later));

        if (kind == 2) begin
          expect_result(CHIRP_R1K, 1, packet);
          expect_status(ST_INPUT_IDLE, {what, ", after its search"});
        end else begin
          clocks(8);
          expect_status(later, {what, ", after the sweep step"});
          expect_no_packet(what);
        end
      end
      note($sformatf("%s: %0d reads saw the block loading, %0d the state after the beat", what, sweep_reads[0], sweep_reads[1]));
      if (sweep_reads[0] == 0 || sweep_reads[1] == 0) fail({what, ": the sweep missed the decision of the read"});
      clear_status(ST_FRAMING_ERROR);
    endtask

    // bad beat at clk edge n of a STATUS read, or of a clear followed by a read after the block
    // Edges are counted from the first clk edge after the port takes the access. Where a clk edge lies within 0.1 ns
    // of the port's edge the count could slip by one, so the trial is run again a few reg_clk cycles later.
    task automatic slot_trial(int kind, int n, bit clear, output logic [31:0] status);
      string kind_names [2] = '{"missing end mark", "early end mark"};
      string access_names [2] = '{"read", "clear"};
      string what;
      int length;
      bit counted;
      length = kind == 1 ? 40 : BLOCK_BEATS;
      what = $sformatf("%s taken at clk edge %0d of a STATUS %s", kind_names[kind], n, access_names[clear]);
      counted = 1'b0;
      for (int attempt = 0; attempt < 4 && !counted; attempt++) begin
        reg_clocks(attempt);
        clear_status(ST_FRAMING_ERROR);
        send_beats(CHIRP, 0, length - 1, 1'b1, -1, 0, 1'b0);
        expect_status(32'd0, {what, ", block loading"});

        fork
          if (clear) write_reg(ADDR_STATUS, ST_FRAMING_ERROR);
          else read_reg(ADDR_STATUS, swept_status);
          begin
            @(posedge reg_req);
            @(posedge reg_clk);
            slot_take_ns = $realtime;
            @(posedge clk);
            slot_edge_ns = $realtime;
            repeat (n - 2) @(posedge clk);
            send_beat(block_word(CHIRP, length - 1), 1'b0, kind == 1, 1'b0);
            @(negedge clk);
            input_idle();
          end
        join
        counted = slot_edge_ns - slot_take_ns > 0.1 && slot_edge_ns - slot_take_ns < period_ns - 0.1;
        if (!counted && attempt < 3) note({what, ": a clk edge lies at the port's edge, trial repeated"});

        clocks(8);
        if (clear) read_reg(ADDR_STATUS, status);
        else begin
          status = swept_status;
          expect_status(ST_FRAMING_ERROR | ST_INPUT_IDLE, {what, ", after the block"});
        end
        expect_no_packet(what);
      end
      if (!counted) fail({what, ": every attempt had a clk edge at the port's edge"});
    endtask

    // kind 0 ends on beat 2047 without an end mark, 1 on an end mark at beat 39
    task automatic sweep_framing_clear(int kind, string what);
      logic [31:0] seen;
      logic [31:0] left;
      clear_pairs = '{0, 0};
      for (int n = 2; n < 14; n++) begin
        slot_trial(kind, n, 1'b0, seen);
        slot_trial(kind, n, 1'b1, left);
        if (seen == (ST_FRAMING_ERROR | ST_INPUT_IDLE)) begin
          clear_pairs[0]++;
          if (left != ST_INPUT_IDLE)
            fail($sformatf("%s at clk edge %0d: a read there shows FRAMING_ERROR, but a clear there leaves STATUS %08h, expected %08h",
                           what, n, left, ST_INPUT_IDLE));
        end else if (seen == 32'd0) begin
          clear_pairs[1]++;
          if (left != (ST_FRAMING_ERROR | ST_INPUT_IDLE))
            fail($sformatf("%s at clk edge %0d: a read there shows the block loading, but a clear there leaves STATUS %08h, expected %08h",
                           what, n, left, ST_FRAMING_ERROR | ST_INPUT_IDLE));
        end else begin
          fail($sformatf("%s at clk edge %0d: the read shows STATUS %08h, expected %08h or %08h", what, n, seen, 32'd0,
                         ST_FRAMING_ERROR | ST_INPUT_IDLE));
        end
      end
      note($sformatf("%s: %0d clears came after the error, %0d before it", what, clear_pairs[0], clear_pairs[1]));
      if (clear_pairs[0] == 0 || clear_pairs[1] == 0) fail({what, ": the clear sweep missed one order of error and clear"});
      clear_status(ST_FRAMING_ERROR);
    endtask

    bit stop_polling = 1'b0;

    task automatic poll_registers();
      logic [31:0] data;
      bit done;
      while (!stop_polling) reg_access(1'b0, ADDR_SEARCH_INDEX, 32'd0, data, done);
    endtask

    // table entry e of table t through the register port
    task automatic read_entry(int t, int e, output logic [31:0] data);
      write_reg(ADDR_TABLE_INDEX, (t << 8) | e);
      read_reg(ADDR_TABLE_DATA, data);
    endtask

    task automatic write_entry(int e, logic [31:0] data);
      write_reg(ADDR_TABLE_INDEX, e);
      write_reg(ADDR_TABLE_DATA, data);
    endtask

    // table access at entry 100 cut by a reset in reg_clk cycle k
    task automatic cut_transfer(bit core, bit write, int k, real shift);
      logic [31:0] value;
      logic [31:0] rdata;
      logic [31:0] index;
      logic [31:0] entry0;
      logic [31:0] entry1;
      logic [31:0] entry100;
      logic [31:0] entry101;
      logic [31:0] status;
      real offset;
      bit acked;
      int rises;
      int resets;
      int waited;
      string what;
      what = $sformatf("%s reset in cycle %0d of a table %s", core ? "core" : "port", k, write ? "write" : "read");
      value = 32'hC0DE_0000 | (core << 12) | (write << 8) | k;
      offset = k * 13.7 + (core ? 3.1 : 11.9) + (write ? 5.3 : 0.0) + shift;
      offset = 1.3 + offset - 37.0 * $floor(offset / 37.0);
      if (k == 0 && offset > 18.0) offset = offset - 18.0;
      write_reg(ADDR_TABLE_INDEX, 32'd100);

      @(negedge reg_clk);
      while (reg_ack) @(negedge reg_clk);
      rises = ack_rises;
      resets = host_resets;
      reset_done = 1'b0;
      drive_reg(1'b1, write, ADDR_TABLE_DATA, value);
      fork
        begin
          repeat (k) @(posedge reg_clk);
          #(offset);
          if (core) core_reset();
          else port_reset();
          reset_done = 1'b1;
        end
      join_none

      // host side of the cut transfer
      acked = 1'b0;
      rdata = 32'd0;
      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (host_resets != resets) break;
        if (reg_ack) begin
          acked = 1'b1;
          rdata = reg_rdata;
          drive_reg(1'b0, write, ADDR_TABLE_DATA, value);
          break;
        end
        waited++;
        if (waited > 80) begin
          fail({what, ": the transfer never ends"});
          break;
        end
      end
      drive_reg(pin_req, write, random32(), random32());
      wait (reset_done);

      // first access right after the reset, then the outcome
      read_reg(ADDR_TABLE_INDEX, index);
      reg_clocks(1);
      rises = ack_rises - rises - 1;
      if (core && (rises != 1 || !acked))
        fail($sformatf("%s: the transfer ended with %0d acknowledges", what, rises));
      if (!core && rises != int'(acked))
        fail($sformatf("%s: %0d acknowledges", what, rises));
      read_entry(0, 0, entry0);
      read_reg(ADDR_TABLE_DATA, entry1);
      read_entry(0, 100, entry100);
      read_reg(ADDR_TABLE_DATA, entry101);
      if (entry1 !== table_words[1] || entry101 !== table_words[101])
        fail($sformatf("%s: entries 1 and 101 read %08h %08h", what, entry1, entry101));
      if (core && write) outcomes[entry100 === value ? 0 : entry0 === value ? 1 : 2]++;
      if (core && !write) outcomes[rdata === table_words[100] ? 0 : rdata === table_words[0] ? 1 : 2]++;
      if (!core) outcomes[index == 32'd101 ? 3 : 4]++;
      if (acked) outcomes[5]++;
      if (core) begin
        read_reg(ADDR_STATUS, status);
        if ((status & ST_CORE_RESET) == 0) fail({what, ": STATUS.CORE_RESET is not set"});
        clear_status(ST_CORE_RESET);
        if (write) begin
          if (entry0 === value && entry100 === value) fail({what, ": the write was done twice"});
          if (entry0 !== value && entry0 !== table_words[0]) fail($sformatf("%s: entry 0 reads %08h", what, entry0));
          if (entry100 !== value && entry100 !== table_words[100]) fail($sformatf("%s: entry 100 reads %08h", what, entry100));
          if (index !== (entry0 === value ? 32'd1 : 32'd0)) fail($sformatf("%s: TABLE_INDEX %0d after the reset", what, index));
        end else begin
          if (rdata !== 32'd0 && rdata !== table_words[100] && rdata !== table_words[0])
            fail($sformatf("%s: read returned %08h", what, rdata));
          if (index !== (rdata === table_words[0] ? 32'd1 : 32'd0))
            fail($sformatf("%s: TABLE_INDEX %0d after a read that returned %08h", what, index, rdata));
        end
      end else begin
        expect_reg(ADDR_CTRL, CTRL_TABLES_VALID, {what, ": CTRL"});
        read_reg(ADDR_STATUS, status);
        if ((status & ST_CORE_RESET) != 0) fail({what, ": STATUS.CORE_RESET set by a port reset"});
        if (write) begin
          if (entry0 !== table_words[0]) fail($sformatf("%s: entry 0 reads %08h", what, entry0));
          if (index == 32'd101 && entry100 !== value || index == 32'd100 && entry100 !== table_words[100] ||
              index != 32'd100 && index != 32'd101)
            fail($sformatf("%s: TABLE_INDEX %0d with entry 100 = %08h", what, index, entry100));
          if (acked && index != 32'd101) fail($sformatf("%s: acknowledged write left TABLE_INDEX at %0d", what, index));
        end else begin
          if (entry0 !== table_words[0] || entry100 !== table_words[100])
            fail($sformatf("%s: entries 0 and 100 read %08h %08h", what, entry0, entry100));
          if (index != 32'd100 && index != 32'd101) fail($sformatf("%s: TABLE_INDEX %0d", what, index));
          if (acked && (index != 32'd101 || rdata !== table_words[100]))
            fail($sformatf("%s: acknowledged read returned %08h with TABLE_INDEX %0d", what, rdata, index));
        end
      end
      if (entry0 !== table_words[0]) write_entry(0, table_words[0]);
      if (entry100 !== table_words[100]) write_entry(100, table_words[100]);
    endtask

    // random start, each reset alone and both together, cut register transfers
    task automatic run_resets();
      packet_t packet;
      logic [31:0] data;
      logic [31:0] index;
      logic [31:0] entry0;
      logic [31:0] entry200;
      bit done;
      watchdog_ns = 3e6;

      // random inputs before the first reset
      random_state = 32'h9E37_79B9;
      stop_random = 1'b0;
      fork
        begin
          while (!stop_random) begin
            @(negedge clk);
            pin_m_ready = random32() % 2 != 0;
            drive_input(random32() % 2 != 0, random32(), random32() % 2 != 0, random32() % 2 != 0);
          end
          input_idle();
        end
      join_none
      ready_mode = 3;
      for (int i = 0; i < 12; i++) begin
        @(negedge reg_clk);
        drive_reg(random32() % 2 != 0, random32() % 2 != 0, random32() % 32, random32());
      end
      #(3.3);
      fork
        begin
          core_reset();
          stop_random = 1'b1;
        end
        port_reset();
        begin
          wait (!rst_n && !reg_rst_n);
          #(0.2);
          monitor_on = 1'b1;
        end
      join
      ready_mode = 0;
      read_reg(ADDR_ID, data);
      if (data !== ID_VALUE) fail($sformatf("first access after both resets reads ID %08h", data));
      clocks(4);
      expect_status(ST_CORE_RESET | ST_INPUT_IDLE, "after both resets from a random state");
      expect_reg(ADDR_CTRL, 32'd0, "CTRL after both resets");
      clear_status(ST_CORE_RESET);
      expect_no_packet("random start");
      load_tables();
      enable_search();
      run_search(CHIRP_R1K, 1, 1'b0, 0, packet);

      // core reset alone during a search, with register traffic and the next block waiting
      configure(CHIRP_R1K, 2);
      start_block(CHIRP, 0);
      wait_sender();
      stop_polling = 1'b0;
      fork
        poll_registers();
      join_none
      sending = 1'b1;
      fork
        begin
          send_beats(CHIRP, 0, 2048, 1'b1, 2047, 0, 1'b1);
          sending = 1'b0;
        end
      join_none
      clocks(900);
      core_reset();
      reg_clocks(20);
      stop_polling = 1'b1;
      wait_sender();
      clocks(20);
      expect_no_packet("search cut by a core reset");
      expect_status(ST_CORE_RESET | ST_BLOCK_STORED | ST_INPUT_IDLE, "after a core reset in a search");
      expect_reg(ADDR_CTRL, 32'd0, "CTRL after a core reset");
      expect_reg(ADDR_EVAL_COUNT, 32'd16, "EVAL_COUNT after a core reset");
      expect_reg(ADDR_RATE_LO, 32'd0, "RATE_LO after a core reset");
      expect_reg(ADDR_TABLE_INDEX, 32'd0, "TABLE_INDEX after a core reset");
      clear_status(ST_CORE_RESET);
      configure(CHIRP_R1K, 1);
      enable_search();
      expect_result(CHIRP_R1K, 1, packet);
      check_result_registers(CHIRP_R1K, 1);

      // port reset alone during a search with register traffic
      configure(CHIRP_R1K, 2);
      start_block(CHIRP, 0);
      wait_sender();
      stop_polling = 1'b0;
      fork
        poll_registers();
      join_none
      clocks(1500);
      port_reset();
      reg_clocks(10);
      stop_polling = 1'b1;
      expect_result(CHIRP_R1K, 2, packet);
      check_result_registers(CHIRP_R1K, 2);
      expect_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_TABLES_VALID, "CTRL after a port reset");
      expect_reg(ADDR_RATE_LO, search_lo[CHIRP_R1K], "RATE_LO after a port reset");
      expect_status(ST_INPUT_IDLE, "after a port reset in a search");

      // core reset while a result waits
      configure(CHIRP_R1K, 1);
      ready_mode = 2;
      start_block(CHIRP, 0);
      wait_sender();
      while (!m_axis_tvalid) @(negedge clk);
      clocks(37);
      core_reset();
      clocks(10);
      ready_mode = 0;
      clocks(200);
      expect_no_packet("result cut by a core reset");
      expect_status(ST_CORE_RESET | ST_INPUT_IDLE, "after a core reset with a result waiting");
      clear_status(ST_CORE_RESET);

      // both resets during a block and a table write
      write_reg(ADDR_TABLE_INDEX, 32'd200);
      sender_stall_check = 1'b0;
      sending = 1'b1;
      fork
        begin
          send_beats(CHIRP, 0, 2048, 1'b1, 2047, 0, 1'b0);
          sending = 1'b0;
        end
      join_none
      clocks(1100);
      fork
        reg_access(1'b1, ADDR_TABLE_DATA, 32'hFACE_0200, data, done);
        begin
          reg_clocks(2);
          #(7.7);
          fork
            core_reset();
            port_reset();
          join
        end
      join
      read_reg(ADDR_TABLE_INDEX, index);
      if (index !== 32'd0) fail($sformatf("TABLE_INDEX %0d after both resets", index));
      wait_sender();
      sender_stall_check = 1'b1;
      read_entry(0, 0, entry0);
      read_entry(0, 200, entry200);
      if (entry0 !== table_words[0]) fail($sformatf("entry 0 reads %08h after both resets cut a write", entry0));
      if (entry200 !== table_words[200] && entry200 !== 32'hFACE_0200)
        fail($sformatf("entry 200 reads %08h after both resets cut a write", entry200));
      if (entry200 !== table_words[200]) write_entry(200, table_words[200]);
      expect_status(ST_CORE_RESET | ST_INPUT_IDLE, "after both resets in a block");
      clear_status(ST_CORE_RESET);
      configure(CHIRP_R1K, 1);
      enable_search();
      run_search(CHIRP_R1K, 1, 1'b0, 0, packet);

      // each reset in each cycle of a table write and read
      write_reg(ADDR_CTRL, CTRL_TABLES_VALID);
      foreach (outcomes[i]) outcomes[i] = 0;
      // the first cycles, where the crossing is busiest, are cut at a second phase as well
      for (int pass = 0; pass < 2; pass++)
        for (int k = 0; k <= (pass == 0 ? 13 : 4); k++) begin
          cut_transfer(1'b1, 1'b1, k, pass * 19.1);
          cut_transfer(1'b1, 1'b0, k, pass * 19.1);
          write_reg(ADDR_CTRL, CTRL_TABLES_VALID);
          cut_transfer(1'b0, 1'b1, k, pass * 19.1);
          cut_transfer(1'b0, 1'b0, k, pass * 19.1);
        end

      note($sformatf("cut transfers: core reset %0d done before it, %0d served after it, %0d cut; port reset %0d done, %0d not done; %0d acknowledged",
                     outcomes[0], outcomes[1], outcomes[2], outcomes[3], outcomes[4], outcomes[5]));

      // tables intact and a clean search
      for (int t = 0; t < TABLES; t++) begin
        write_reg(ADDR_TABLE_INDEX, t << 8);
        expect_reg(ADDR_TABLE_DATA, table_words[0], $sformatf("table %0d entry 0 after the cut transfers", t));
        write_reg(ADDR_TABLE_INDEX, (t << 8) | 100);
        expect_reg(ADDR_TABLE_DATA, table_words[100], $sformatf("table %0d entry 100 after the cut transfers", t));
      end
      enable_search();
      run_search(CHIRP_R64K, 2, 1'b0, 0, packet);
      expect_status(ST_INPUT_IDLE, "at the end");
    endtask

    // a core reset or a port reset lead ns before reg_clk edge k of a transfer, counted from the edge at which the port
    // takes it, or before clk edge k + 2 after the request rises
    task automatic edge_trial(bit core, int access, bit hold, int k, real lead, bit on_clk);
      string access_names [4] = '{"an ID read", "a RATE_LO write", "a TABLE_DATA read", "a BIST_START write"};
      string edge_names [2] = '{"reg_clk", "clk"};
      logic [7:0] address;
      logic [31:0] value;
      logic [31:0] rdata;
      logic [31:0] data;
      logic [31:0] index;
      logic [31:0] pattern;
      real take_ns;
      real ack_ns;
      bit acked;
      bit changed;
      bit acked_first;
      bit waiting;
      bit near_take;
      int waited;
      string what;
      address = access == 0 ? ADDR_ID : access == 1 ? ADDR_RATE_LO : access == 2 ? ADDR_TABLE_DATA : ADDR_BIST_START;
      value = 32'hE000_0000 | (core << 16) | (access << 12) | (hold << 11) | (on_clk << 10) | k | (access == 3);
      index = 32'h300 | (16 + k);
      what = $sformatf("%s reset %0.1f ns before %s edge %0d of %s", core ? "core" : "port", lead,
                       edge_names[on_clk], k, access_names[access]);
      if (hold) what = {what, " held through the reset"};
      edge_case = what;
      if (access == 2) write_reg(ADDR_TABLE_INDEX, index);

      @(negedge reg_clk);
      while (reg_ack) @(negedge reg_clk);
      edge_reset_over = 1'b0;
      host_keeps_request = hold;
      ready_low_cycles = 0;
      drive_reg(1'b1, access == 1 || access == 3, address, value);
      take_ns = $realtime + reg_period_ns / 2.0;
      fork
        begin
          if (on_clk) begin
            repeat (k + 1) @(posedge clk);
            #(period_ns - lead);
          end else begin
            #(reg_period_ns / 2.0 + k * reg_period_ns - lead);
          end
          edge_fall_ns = $realtime;
          if (core) begin
            drive_core_reset(1'b0);
            #(60.0);
            drive_core_reset(1'b1);
          end else begin
            drive_port_reset(1'b0);
            #(4.0 * reg_period_ns);
            drive_port_reset(1'b1);
          end
          edge_reset_over = 1'b1;
        end
      join_none

      // host, which answers at the next edge
      acked = 1'b0;
      changed = 1'b0;
      rdata = 32'd0;
      ack_ns = 0.0;
      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (reg_ack && !acked) begin
          acked = 1'b1;
          ack_ns = ack_rise_ns;
          rdata = reg_rdata;
          drive_reg(1'b0, random32() % 2 != 0, random32(), random32());
        end else if (reg_ack && reg_rdata !== rdata && !changed) begin
          fail($sformatf("%s: reg_rdata changed from %08h to %08h while reg_ack was high", what, rdata, reg_rdata));
          changed = 1'b1;
        end
        if (edge_reset_over && !reg_ack && (acked || !reg_req)) break;
        waited++;
        if (waited > 200) begin
          fail($sformatf("%s: the transfer does not close, reg_ack %0b after %0d reg_clk cycles", what, reg_ack, waited));
          drive_reg(1'b0, 1'b0, 8'd0, 32'd0);
          break;
        end
      end
      wait (edge_reset_over);
      host_keeps_request = 1'b0;

      // phase of the reset, with an edge within RESET_ORDER_NS of it taken either side
      acked_first = acked && ack_ns < edge_fall_ns + RESET_ORDER_NS;
      waiting = edge_fall_ns < take_ns - RESET_ORDER_NS;
      near_take = !waiting && edge_fall_ns <= take_ns + RESET_ORDER_NS;

      if (core) begin
        if (!acked) fail({what, ": no reg_ack"});
        if (access == 0) begin
          if ((acked_first || waiting) && rdata !== ID_VALUE || near_take && rdata !== ID_VALUE && rdata !== 32'd0 ||
              !acked_first && !waiting && !near_take && rdata !== 32'd0)
            fail($sformatf("%s: read gave %08h, reg_ack rose %0.1f ns after the reset fell", what, rdata, ack_ns - edge_fall_ns));
          edge_outcomes[rdata === ID_VALUE ? (acked_first ? 0 : 1) : 2]++;
        end else begin
          read_reg(ADDR_RATE_LO, data);
          // a write done before the reset is overwritten by it, and one cut by it is never done again
          if (waiting && data !== value || near_take && data !== value && data !== 32'd0 ||
              !waiting && !near_take && data !== 32'd0)
            fail($sformatf("%s: RATE_LO reads %08h afterwards, reg_ack rose %0.1f ns after the reset fell", what, data,
                           ack_ns - edge_fall_ns));
          edge_outcomes[data === value ? 1 : acked_first ? 0 : 2]++;
        end
        expect_status(ST_CORE_RESET | ST_INPUT_IDLE, {what, ", afterwards"});
        clear_status(ST_CORE_RESET);
      end else begin
        if (hold && !acked) fail({what, ": the request held through the reset got no reg_ack"});
        if (acked && access != 3 && rdata !== (access == 0 ? ID_VALUE : 32'd0))
          fail($sformatf("%s: read gave %08h", what, rdata));
        if (access == 2) begin
          read_reg(ADDR_TABLE_INDEX, data);
          // a request held through a port reset is taken again, so the read may be done twice
          if (acked_first && data !== index + 1 || !hold && data !== index && data !== index + 1 ||
              hold && data !== index + 1 && data !== index + 2)
            fail($sformatf("%s: TABLE_INDEX %03h after a read at %03h", what, data, index));
          edge_outcomes[data === index + 2 ? 4 : data === index + 1 ? 3 : 2]++;
        end
        if (access == 3) bist_start_outcome(what);
        expect_status(ST_INPUT_IDLE, {what, ", afterwards"});
      end

      // plain accesses afterwards
      expect_reg(ADDR_ID, ID_VALUE, {what, ", ID afterwards"});
      pattern = value ^ 32'h0F0F_5A5A;
      write_reg(ADDR_RATE_LO, pattern);
      expect_reg(ADDR_RATE_LO, pattern, {what, ", RATE_LO afterwards"});
    endtask

    // A BIST start cut by a port reset is either not performed or accepted. Its s_axis_tready must rise without
    // another register access, which would end a hold left behind by the cut.
    task automatic bist_start_outcome(string what);
      logic [31:0] status;
      int waited;
      waited = 0;
      while (!s_axis_tready && waited < BIST_CYCLES + 40) begin
        @(negedge clk);
        waited++;
      end
      if (!s_axis_tready) begin
        fail($sformatf("%s: s_axis_tready still low after %0d clk cycles, longer than a BIST run", what, ready_low_cycles));
        return;
      end
      if (ready_low_cycles != 0 && (ready_low_cycles < BIST_CYCLES || ready_low_cycles > BIST_CYCLES + 8))
        fail($sformatf("%s: s_axis_tready was low for %0d clk cycles, expected 0 or one BIST run", what, ready_low_cycles));
      read_reg(ADDR_STATUS, status);
      if (status !== (ready_low_cycles != 0 ? ST_BIST_DONE | ST_INPUT_IDLE : ST_INPUT_IDLE))
        fail($sformatf("%s: STATUS %08h after s_axis_tready was low for %0d clk cycles", what, status, ready_low_cycles));
      if ((status & ST_BIST_DONE) != 0) clear_status(ST_BIST_DONE);
      edge_outcomes[ready_low_cycles != 0]++;
    endtask

    // returns before the reg_clk falling edge that comes the given fraction of a clk period after a rising clk edge
    task automatic request_phase(real phase);
      real rise;
      real next;
      for (int i = 0; i < 10; i++) begin
        @(negedge reg_clk);
        rise = clk ? clk_edge_ns : clk_edge_ns - period_ns / 2.0;
        next = ($realtime + reg_period_ns - rise) / period_ns;
        next = next - $floor(next);
        if (next > phase - 0.1 && next < phase + 0.1) return;
      end
      fail($sformatf("no reg_clk falling edge at clk phase %0.2f", phase));
    endtask

    // resets at the edges of a register transfer, at the rated clocks
    task automatic run_reset_edges();
      real leads [3] = '{0.1, 0.5, 5.0};
      real phases [2] = '{0.35, 0.85};
      watchdog_ns = 3e6;
      bring_up();
      // The shared monitor takes a reset 0.1 ns before a reg_clk edge as seen at that edge, which a flop with a late
      // copy of the reset state need not do. This run checks the port with its own watch instead.
      monitor_on = 1'b0;
      edge_watch = 1'b1;
      clear_status(ST_CORE_RESET);
      foreach (edge_outcomes[i]) edge_outcomes[i] = 0;

      // core reset alone
      for (int k = 0; k < 10; k++)
        foreach (leads[l]) begin
          edge_trial(1'b1, 0, 1'b0, k, leads[l], 1'b0);
          edge_trial(1'b1, 1, 1'b0, k, leads[l], 1'b0);
        end
      note($sformatf("core reset: %0d acknowledged before it, %0d served after it, %0d cut", edge_outcomes[0],
                     edge_outcomes[1], edge_outcomes[2]));

      // port reset alone, at reg_clk edges and at the clk edges where the core takes the request
      foreach (edge_outcomes[i]) edge_outcomes[i] = 0;
      for (int k = 0; k < 10; k++)
        foreach (leads[l])
          for (int access = 0; access <= 2; access += 2) begin
            edge_trial(1'b0, access, 1'b0, k, leads[l], 1'b0);
            edge_trial(1'b0, access, 1'b1, k, leads[l], 1'b0);
          end
      for (int k = 0; k < 28; k++)
        for (int access = 0; access <= 2; access += 2) begin
          edge_trial(1'b0, access, 1'b0, k, 0.1, 1'b1);
          edge_trial(1'b0, access, 1'b1, k, 0.1, 1'b1);
        end
      note($sformatf("port reset: table read not done %0d, done once %0d, done twice %0d", edge_outcomes[2],
                     edge_outcomes[3], edge_outcomes[4]));

      // The port takes a request 20 ns after it rises, two clk edges later below phase 0.7 and three above it, so
      // the BIST start steps through the clk edges at a phase of each kind. Either way one trial falls on the edge at
      // which the core leaves idle.
      foreach (edge_outcomes[i]) edge_outcomes[i] = 0;
      foreach (phases[p])
        for (int k = 0; k < 10; k++) begin
          request_phase(phases[p]);
          edge_trial(1'b0, 3, 1'b0, k, 0.1, 1'b1);
        end
      note($sformatf("port reset: BIST start not performed %0d, accepted %0d", edge_outcomes[0], edge_outcomes[1]));
      if (edge_outcomes[0] == 0 || edge_outcomes[1] == 0) fail("the BIST start trials missed the edge where the core takes it");

      edge_watch = 1'b0;
      monitor_on = 1'b1;
      expect_status(ST_INPUT_IDLE, "at the end");
    endtask

    // BIST, its refusals and the state it leaves
    task automatic run_bist();
      packet_t packet;
      logic [31:0] data;
      watchdog_ns = 2.4e6;
      bring_up();
      clear_status(ST_CORE_RESET);

      // when idle, and a second start while it runs
      start_bist_watched();
      expect_status(ST_BIST_BUSY | ST_INPUT_IDLE, "BIST running");
      write_reg(ADDR_BIST_START, 32'd1);
      expect_status(ST_BIST_BUSY | ST_INPUT_IDLE | ST_BIST_REFUSED, "second BIST start");
      wait_bist_done();
      expect_reg(ADDR_BIST_RESULT, 32'd0, "BIST_RESULT");
      expect_status(ST_INPUT_IDLE | ST_BIST_DONE | ST_BIST_REFUSED, "after BIST");
      clear_status(ST_BIST_DONE | ST_BIST_REFUSED);
      expect_status(ST_INPUT_IDLE, "BIST flags cleared");
      sweep_bist_end();

      // during a search, and while a result waits
      load_tables();
      enable_search();
      configure(CHIRP_R1K, 2);
      ready_mode = 2;
      start_block(CHIRP, 0);
      wait_sender();
      clocks(24);
      write_reg(ADDR_BIST_START, 32'd1);
      expect_status(ST_BLOCK_STORED | ST_SEARCH_BUSY | ST_INPUT_IDLE | ST_BIST_REFUSED, "BIST start in a search");
      clear_status(ST_BIST_REFUSED);
      while (!m_axis_tvalid) @(negedge clk);
      write_reg(ADDR_BIST_START, 32'd1);
      expect_status(ST_RESULT_PENDING | ST_INPUT_IDLE | ST_BIST_REFUSED, "BIST start with a result waiting");
      clear_status(ST_BIST_REFUSED);
      ready_mode = 0;
      expect_result(CHIRP_R1K, 2, packet);

      // during a block load
      configure(CHIRP_R1K, 1);
      send_beats(CHIRP, 0, 600, 1'b1, -1, 0, 1'b0);
      write_reg(ADDR_BIST_START, 32'd1);
      expect_status(ST_BIST_REFUSED, "BIST start in a block");
      clear_status(ST_BIST_REFUSED);
      send_beats(CHIRP, 600, 1448, 1'b0, 2047, 0, 1'b1);
      expect_result(CHIRP_R1K, 1, packet);
      expect_status(ST_INPUT_IDLE, "after the block");

      // with a block stored and searching enabled during the run
      write_reg(ADDR_CTRL, CTRL_TABLES_VALID);
      start_block(CHIRP, 0);
      wait_sender();
      clocks(100);
      expect_status(ST_BLOCK_STORED | ST_INPUT_IDLE, "block stored without ENABLE");
      input_closed = 1'b0;
      start_bist_watched();
      expect_status(ST_BIST_BUSY | ST_INPUT_IDLE, "BIST accepted with a stored block");
      expect_reg(ADDR_CTRL, 32'd0, "CTRL after the BIST start");
      write_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_TABLES_VALID);
      expect_reg(ADDR_CTRL, CTRL_ENABLE, "CTRL after setting TABLES_VALID during BIST");
      start_block(CHIRP, 0);
      wait_bist_done();
      expect_reg(ADDR_BIST_RESULT, 32'd0, "BIST_RESULT");
      wait_sender();
      clocks(300);
      expect_no_packet("block after BIST without tables");
      expect_status(ST_BLOCK_STORED | ST_INPUT_IDLE | ST_BIST_DONE | ST_CONFIG_REFUSED, "after BIST with a new block");
      clear_status(ST_BIST_DONE | ST_CONFIG_REFUSED);
      expect_reg(ADDR_CTRL, CTRL_ENABLE, "CTRL after BIST");

      // tables again, then a correct search
      load_tables();
      configure(CHIRP_R64K, 2);
      enable_search();
      expect_result(CHIRP_R64K, 2, packet);
      check_result_registers(CHIRP_R64K, 2);
      expect_status(ST_INPUT_IDLE, "at the end");
    endtask
