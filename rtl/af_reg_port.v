module af_reg_port (
  input             reg_clk,
  input             port_rst_n,
  input             core_alive,
  input             reg_req,
  input             reg_we,
  input      [7:0]  reg_addr,
  input      [31:0] reg_wdata,
  output reg        reg_ack,
  output reg [31:0] reg_rdata,
  output reg        req_int,
  output reg        hold_we,
  output reg [7:0]  hold_addr,
  output reg [31:0] hold_wdata,
  input             ack_int,
  input      [31:0] core_rdata
);

  wire ack_sync;
  wire core_seen;

  af_sync2 #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (ack_int),
    .q     (ack_sync)
  );

  // core_alive falls asynchronously with rst_n. Only req_int and reg_ack, one flop each, read it directly, so
  // that a core reset never lets a transfer start or an acknowledge rise. Every other decision takes the copy
  // synchronized for both edges, which all of its flops see alike.
  af_sync2 #(.RESET_VALUE(1'b0)) u_core_seen (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (core_alive),
    .q     (core_seen)
  );

  // transfer state, one-hot with idle as none, so that starting a transfer sets req_int alone
  reg  cut;
  reg  done;
  wire idle = !req_int && !cut && !done;
  wire free = idle && reg_req && !reg_ack && core_seen && !ack_sync;

  always @(posedge reg_clk) begin
    if (free) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      req_int <= 1'b0;
    end else if (free && core_alive) begin
      req_int <= 1'b1;
    end else if (req_int && (!core_seen || ack_sync)) begin
      req_int <= 1'b0;
    end
  end

  // a done transfer without an acknowledge had it held back by a core reset, so it closes through cut
  always @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      cut  <= 1'b0;
      done <= 1'b0;
    end else begin
      if (req_int && !core_seen) begin
        cut <= 1'b1;
      end else if (done && !reg_ack) begin
        cut <= 1'b1;
      end else if (cut && core_seen && !ack_sync) begin
        cut <= 1'b0;
      end

      if (req_int && core_seen && ack_sync) begin
        done <= 1'b1;
      end else if (cut && core_seen && !ack_sync) begin
        done <= 1'b1;
      end else if (done && (!reg_ack || (!reg_req && !ack_sync))) begin
        done <= 1'b0;
      end
    end
  end

  // acknowledge and read data
  wire answer = (req_int && core_seen && ack_sync) || (cut && core_seen && !ack_sync);

  always @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else if (answer && core_alive) begin
      reg_ack <= 1'b1;
    end else if (done && !reg_req && !ack_sync) begin
      reg_ack <= 1'b0;
    end
  end

  always @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_rdata <= 32'd0;
    end else if (req_int && core_seen && ack_sync) begin
      reg_rdata <= core_rdata;
    end else if (cut && core_seen && !ack_sync) begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
