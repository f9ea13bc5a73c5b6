module af_datapath #(
  parameter LANES = 4
) (
  input                   clk,
  input                   rst_n,
  input                   test_en,
  input                   start,
  input  [31:0]           cfg_rate_lo,
  input  [31:0]           cfg_rate_hi,
  input  [4:0]            cfg_count,
  output                  busy,
  output                  done,
  output [31:0]           best_rate,
  output [63:0]           best_metric,
  output [4:0]            eval_index,
  output [31:0]           bracket_a,
  output [31:0]           bracket_b,
  output [31:0]           last_rate,
  output [63:0]           last_metric,
  output [15:0]           candidate_cycles,
  output [7:0]            turnaround_cycles,
  output [3:0]            spec_men,
  output [4*9-1:0]        spec_addr,
  input  [4*32-1:0]       spec_rdata,
  output [LANES-1:0]      tab_men,
  output [LANES*8-1:0]    tab_addr,
  input  [LANES*32-1:0]   tab_rdata,
  output [3:0]            work_a_men,
  output [4*8-1:0]        work_a_addr,
  input  [4*32-1:0]       work_a_rdata,
  output [3:0]            work_b_men,
  output [4*8-1:0]        work_b_addr,
  output [4*32-1:0]       work_b_wdata
);

  wire                 launch;
  wire [31:0]          rate;
  wire                 metric_done;
  wire [63:0]          metric;

  wire [5:0]           issue_index;
  wire [5:0]           next_index;
  wire [1:0]           issue_pass;
  wire                 issue_half;
  wire                 table_read;
  wire                 read_spectrum;
  wire [1:0]           read_rotate;
  wire                 read_half;
  wire                 butterfly_first;
  wire                 butterfly_half;
  wire                 output_half;
  wire [3:0]           write_men;
  wire [31:0]          write_addr;
  wire [1:0]           write_rotate;
  wire                 metric_valid;
  wire                 metric_last;

  wire [LANES*10-1:0]  phase;
  wire [LANES*32-1:0]  sample;
  wire [LANES*21-1:0]  lane_re;
  wire [LANES*21-1:0]  lane_im;
  wire [LANES*32-1:0]  butterfly_data;

  af_golden u_golden (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .rate_lo      (cfg_rate_lo),
    .rate_hi      (cfg_rate_hi),
    .count        (cfg_count),
    .metric_valid (metric_done),
    .metric       (metric),
    .launch       (launch),
    .rate         (rate),
    .busy         (busy),
    .done         (done),
    .best_rate    (best_rate),
    .best_metric  (best_metric),
    .eval_index   (eval_index),
    .bracket_a    (bracket_a),
    .bracket_b    (bracket_b),
    .last_rate    (last_rate),
    .last_metric  (last_metric)
  );

  af_sequencer #(.LANES(LANES)) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .launch            (launch),
    .issue_index       (issue_index),
    .next_index        (next_index),
    .issue_pass        (issue_pass),
    .issue_half        (issue_half),
    .table_read        (table_read),
    .spec_men          (spec_men),
    .spec_addr         (spec_addr),
    .work_a_men        (work_a_men),
    .work_a_addr       (work_a_addr),
    .read_spectrum     (read_spectrum),
    .read_rotate       (read_rotate),
    .read_half         (read_half),
    .butterfly_first   (butterfly_first),
    .butterfly_half    (butterfly_half),
    .output_half       (output_half),
    .write_men         (write_men),
    .write_addr        (write_addr),
    .write_rotate      (write_rotate),
    .metric_valid      (metric_valid),
    .metric_last       (metric_last),
    .candidate_cycles  (candidate_cycles),
    .turnaround_cycles (turnaround_cycles)
  );

  // phase generators
  wire phase_clk;

  af_clock_gate u_phase_gate (
    .clk     (clk),
    .enable  (busy),
    .test_en (test_en),
    .gclk    (phase_clk)
  );

  af_phase #(.LANES(LANES)) u_phase (
    .clk        (phase_clk),
    .rst_n      (rst_n),
    .rate       (rate),
    .next_index (next_index),
    .index      (issue_index),
    .pass       (issue_pass),
    .half       (issue_half),
    .phase      (phase)
  );

  af_read_xbar #(.LANES(LANES)) u_read_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .spec_rdata (spec_rdata),
    .work_rdata (work_a_rdata),
    .spectrum   (read_spectrum),
    .rotate     (read_rotate),
    .half       (read_half),
    .sample     (sample)
  );

  // lanes
  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      wire lane_clk;

      af_clock_gate u_gate (
        .clk     (clk),
        .enable  (busy),
        .test_en (test_en),
        .gclk    (lane_clk)
      );

      af_lane u_lane (
        .clk         (lane_clk),
        .rst_n       (rst_n),
        .phase       (phase[10 * l +: 10]),
        .table_read  (table_read),
        .table_rdata (tab_rdata[32 * l +: 32]),
        .sample      (sample[32 * l +: 32]),
        .table_men   (tab_men[l]),
        .table_addr  (tab_addr[8 * l +: 8]),
        .out_re      (lane_re[21 * l +: 21]),
        .out_im      (lane_im[21 * l +: 21])
      );
    end
  endgenerate

  af_butterfly #(.LANES(LANES)) u_butterfly (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_re    (lane_re),
    .in_im    (lane_im),
    .first    (butterfly_first),
    .half     (butterfly_half),
    .out_half (output_half),
    .data     (butterfly_data)
  );

  af_write_xbar #(.LANES(LANES)) u_write_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .data         (butterfly_data),
    .write_men    (write_men),
    .write_addr   (write_addr),
    .rotate       (write_rotate),
    .work_b_men   (work_b_men),
    .work_b_addr  (work_b_addr),
    .work_b_wdata (work_b_wdata)
  );

  // metric unit
  wire metric_clk;

  af_clock_gate u_metric_gate (
    .clk     (clk),
    .enable  (busy),
    .test_en (test_en),
    .gclk    (metric_clk)
  );

  af_metric #(.LANES(LANES)) u_metric (
    .clk          (metric_clk),
    .rst_n        (rst_n),
    .data         (butterfly_data),
    .valid        (metric_valid),
    .last         (metric_last),
    .result_valid (metric_done),
    .result       (metric)
  );

endmodule
