module af_input_unit (
  input             clk,
  input             rst_n,
  input             test_en,
  input      [31:0] s_axis_tdata,
  input             s_axis_tvalid,
  input             s_axis_tuser,
  input             s_axis_tlast,
  output reg        s_axis_tready,
  input             hold,
  input             search_busy,
  input             bist_busy,
  input             release_block,
  input             clear_block,
  output reg        block_stored,
  output            input_idle,
  output reg        framing_error,
  output reg [3:0]  spec_men,
  output reg [8:0]  spec_addr,
  output reg [31:0] spec_wdata
);

  reg         loading;
  reg  [10:0] beat;
  wire        gclk;

  // beat framing
  wire        accept     = s_axis_tvalid && s_axis_tready;
  wire        in_block   = s_axis_tuser || loading;
  wire [10:0] index      = s_axis_tuser ? 11'd0 : beat;
  wire        last_index = (index == 11'd2047);
  wire        end_wrong  = s_axis_tlast != last_index;
  wire        restart    = s_axis_tuser && loading;
  wire        store      = accept && in_block && !end_wrong;
  wire        complete   = store && last_index;
  wire        error      = accept && (restart || (in_block && end_wrong));

  wire        stored_next = (block_stored || complete) && !release_block && !clear_block;
  wire        ready_next  = !stored_next && !search_busy && !bist_busy && !hold;

  // gated clock
  // The wake term compares tready with its value on an idle input, not with ready_next, so that the gate
  // enable does not wait for the beat count compare behind the input ports. Every beat that could end a block
  // comes with tvalid, which wakes the unit anyway.
  wire ready_quiet = !block_stored && !search_busy && !bist_busy && !hold;
  wire wake        = s_axis_tvalid || (|spec_men) || framing_error || release_block || clear_block || (ready_quiet != s_axis_tready);

  af_clock_gate u_gate (
    .clk     (clk),
    .enable  (wake),
    .test_en (test_en),
    .gclk    (gclk)
  );

  assign input_idle = !loading;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      loading       <= 1'b0;
      beat          <= 11'd0;
      block_stored  <= 1'b0;
      s_axis_tready <= 1'b0;
      framing_error <= 1'b0;
      spec_men      <= 4'd0;
    end else begin
      s_axis_tready <= ready_next;
      block_stored  <= stored_next;
      framing_error <= error;
      spec_men      <= 4'd0;

      if (accept) begin
        loading <= store && !last_index;

        if (store) begin
          beat                 <= index + 11'd1;
          spec_men[index[7:6]] <= 1'b1;
        end
      end
    end
  end

  // bank bin[7:6], address {line, bin[5:0]}
  always @(posedge gclk) begin
    spec_addr  <= {index[10:8], index[5:0]};
    spec_wdata <= s_axis_tdata;
  end

endmodule
