module af_golden (
  input             clk,
  input             rst_n,
  input             start,
  input  [31:0]     rate_lo,
  input  [31:0]     rate_hi,
  input  [4:0]      count,
  input             metric_valid,
  input  [63:0]     metric,
  output reg        launch,
  output reg [31:0] rate,
  output reg        busy,
  output reg        done,
  output reg [31:0] best_rate,
  output reg [63:0] best_metric,
  output reg [4:0]  eval_index,
  output [31:0]     bracket_a,
  output [31:0]     bracket_b,
  output reg [31:0] last_rate,
  output reg [63:0] last_metric
);

  localparam [22:0] RHO = 23'd6408326;
  localparam [23:0] STEP_ROUND = 24'h80_0000;

  reg [32:0] low;
  reg [32:0] high;
  reg [32:0] inner_low;
  reg [32:0] inner_high;
  reg [32:0] next_low;
  reg [32:0] next_high;
  reg [63:0] kept_metric;
  reg        evaluated_high;
  reg [4:0]  total;
  reg        setup;
  reg        setup_start;

  assign bracket_a = low[31:0];
  assign bracket_b = high[31:0];

  // both next points, one serial product R(d) = (d * RHO + 2^23) >> 24 after the other
  reg  [23:0] step_high;
  reg  [32:0] step_low;
  reg  [5:0]  step_count;
  reg         step_second;
  reg         step_busy;
  wire        step_start = setup_start | launch;
  wire [32:0] step_width = (step_start ? inner_high : high) - (step_start ? low : inner_low);
  wire [24:0] step_sum = step_high + (step_low[0] ? RHO : 23'd0);
  wire [32:0] step_value = {step_high, step_low[32:24]};
  wire [32:0] step_point = (step_second ? high : low) + (step_second ? ~step_value : step_value) + step_second;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_busy <= 1'b0;
      step_second <= 1'b0;
      step_count <= 6'd0;
    end else if (step_start) begin
      step_busy <= 1'b1;
      step_second <= 1'b0;
      step_count <= 6'd0;
    end else if (step_busy) begin
      if (step_count != 6'd33) begin
        step_count <= step_count + 1'b1;
      end else if (!step_second) begin
        step_second <= 1'b1;
        step_count <= 6'd0;
      end else begin
        step_busy <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_high <= 24'd0;
      step_low <= 33'd0;
      next_low <= 33'd0;
      next_high <= 33'd0;
    end else begin
      if (step_start | (step_busy & (step_count == 6'd33) & ~step_second)) begin
        step_high <= STEP_ROUND;
        step_low <= step_width;
      end else if (step_busy) begin
        step_high <= step_sum[24:1];
        step_low <= {step_sum[0], step_low[32:1]};
      end

      if (step_busy & (step_count == 6'd33) & ~step_second)
        next_low <= step_point;
      if (step_busy & (step_count == 6'd33) & step_second)
        next_high <= step_point;
    end
  end

  // search control
  wire        ordered = $signed(rate_lo) < $signed(rate_hi);
  wire [32:0] start_low = ordered ? {rate_lo[31], rate_lo} : {rate_hi[31], rate_hi};
  wire [32:0] start_high = ordered ? {rate_hi[31], rate_hi} : {rate_lo[31], rate_lo};
  wire        better = metric > best_metric;
  wire        greater = metric > kept_metric;
  wire        equal = metric == kept_metric;
  wire        keep_low = evaluated_high ? ~greater : (greater | equal);
  wire [4:0]  finished = eval_index + 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      setup <= 1'b0;
      setup_start <= 1'b0;
      eval_index <= 5'd0;
      low <= 33'd0;
      high <= 33'd0;
      rate <= 32'd0;
      best_rate <= 32'd0;
      best_metric <= 64'd0;
      last_rate <= 32'd0;
      last_metric <= 64'd0;
    end else begin
      launch <= 1'b0;
      done <= 1'b0;
      setup_start <= start;
      if (done)
        busy <= 1'b0;

      if (start) begin
        busy <= 1'b1;
        setup <= 1'b1;
        eval_index <= 5'd0;
        low <= start_low;
        high <= start_high;
      end

      // first two points
      if (setup & ~setup_start & ~step_busy) begin
        setup <= 1'b0;
        launch <= 1'b1;
        rate <= next_low[31:0];
      end

      if (metric_valid) begin
        eval_index <= finished;
        last_rate <= rate;
        last_metric <= metric;
        if ((eval_index == 5'd0) | better) begin
          best_rate <= rate;
          best_metric <= metric;
        end

        if (finished == total) begin
          done <= 1'b1;
        end else begin
          launch <= 1'b1;
          if (eval_index == 5'd0)
            rate <= inner_high[31:0];
          else if (keep_low)
            rate <= next_low[31:0];
          else
            rate <= next_high[31:0];
          if ((eval_index != 5'd0) & keep_low)
            high <= inner_high;
          if ((eval_index != 5'd0) & ~keep_low)
            low <= inner_low;
        end
      end
    end
  end

  // interior points and the metric of the one kept
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= 5'd0;
      inner_low <= 33'd0;
      inner_high <= 33'd0;
      kept_metric <= 64'd0;
      evaluated_high <= 1'b0;
    end else begin
      if (start) begin
        total <= count;
        inner_low <= start_low;
        inner_high <= start_high;
      end

      if (setup & ~setup_start & ~step_busy) begin
        inner_low <= next_low;
        inner_high <= next_high;
        evaluated_high <= 1'b0;
      end

      if (metric_valid & (finished != total)) begin
        if (eval_index == 5'd0) begin
          kept_metric <= metric;
          evaluated_high <= 1'b1;
        end else if (keep_low) begin
          inner_high <= inner_low;
          inner_low <= next_low;
          if (!evaluated_high)
            kept_metric <= metric;
          evaluated_high <= 1'b0;
        end else begin
          inner_low <= inner_high;
          inner_high <= next_high;
          if (evaluated_high)
            kept_metric <= metric;
          evaluated_high <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk)
    if (metric_valid & rst_n)
      assert (!step_busy);

endmodule
