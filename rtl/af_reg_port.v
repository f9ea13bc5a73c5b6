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

  localparam IDLE = 2'd0;
  localparam BUSY = 2'd1;
  localparam CUT  = 2'd2;
  localparam DONE = 2'd3;

  reg  [1:0] state;
  wire       ack_sync;

  af_sync2 #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (ack_int),
    .q     (ack_sync)
  );

  wire start = (state == IDLE) && reg_req && !reg_ack && core_alive && !ack_sync;

  // holding registers have no reset and load only when a transfer starts
  always @(posedge reg_clk) begin
    if (start) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // transfer state
  always @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      state   <= IDLE;
      req_int <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            req_int <= 1'b1;
            state   <= BUSY;
          end
        end
        BUSY: begin
          if (!core_alive) begin
            req_int <= 1'b0;
            state   <= CUT;
          end else if (ack_sync) begin
            req_int <= 1'b0;
            state   <= DONE;
          end
        end
        CUT: begin
          if (core_alive && !ack_sync) begin
            state <= DONE;
          end
        end
        default: begin
          if (!reg_req && !ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // acknowledge and read data
  always @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (core_alive && state == BUSY && ack_sync) begin
      reg_ack   <= 1'b1;
      reg_rdata <= core_rdata;
    end else if (core_alive && state == CUT && !ack_sync) begin
      reg_ack   <= 1'b1;
      reg_rdata <= 32'd0;
    end else if (state == DONE && !reg_req && !ack_sync) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
