module af_result_unit (
  input             clk,
  input             rst_n,
  input             search_done,
  input      [31:0] best_rate,
  input      [63:0] best_metric,
  output reg [31:0] m_axis_tdata,
  output reg        m_axis_tvalid,
  output reg        m_axis_tlast,
  input             m_axis_tready,
  output            result_pending
);

  // the datapath holds its best result until the next start, which waits for this packet
  reg [1:0] beat;

  assign result_pending = m_axis_tvalid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata  <= 32'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      beat          <= 2'd0;
    end else if (search_done) begin
      m_axis_tdata  <= best_rate;
      m_axis_tvalid <= 1'b1;
      m_axis_tlast  <= 1'b0;
      beat          <= 2'd0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      case (beat)
        2'd0: begin
          m_axis_tdata <= best_metric[31:0];
          beat         <= 2'd1;
        end
        2'd1: begin
          m_axis_tdata <= best_metric[63:32];
          m_axis_tlast <= 1'b1;
          beat         <= 2'd2;
        end
        default: begin
          m_axis_tvalid <= 1'b0;
          m_axis_tlast  <= 1'b0;
          beat          <= 2'd0;
        end
      endcase
    end
  end

endmodule
