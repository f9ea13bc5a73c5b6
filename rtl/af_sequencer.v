module af_sequencer #(
  parameter LANES = 4
) (
  input              clk,
  input              rst_n,
  input              start,
  input              launch,
  output [5:0]       issue_index,
  output [5:0]       next_index,
  output [1:0]       issue_pass,
  output             issue_half,
  output             table_read,
  output reg [3:0]   spec_men,
  output reg [35:0]  spec_addr,
  output reg [3:0]   work_a_men,
  output reg [31:0]  work_a_addr,
  output             read_spectrum,
  output [1:0]       read_rotate,
  output             read_half,
  output             butterfly_first,
  output             butterfly_half,
  output             output_half,
  output [3:0]       write_men,
  output [31:0]      write_addr,
  output [1:0]       write_rotate,
  output             metric_valid,
  output             metric_last,
  output reg [15:0]  candidate_cycles,
  output reg [7:0]   turnaround_cycles
);

  localparam HALF = (LANES == 4) ? 0 : 1;
  localparam WIDTH = 11 + HALF;
  localparam DEPTH = 7 + HALF;

  function [1:0] digit_sum;
    input [5:0] index;
    digit_sum = index[1:0] + index[3:2] + index[5:4];
  endfunction

  // address bits 5:0 of the position that holds point j of butterfly b
  function [5:0] position_word;
    input [1:0] pass;
    input [1:0] point;
    input [5:0] index;
    case (pass)
      2'd0: position_word = index;
      2'd1: position_word = {index[5:2], point};
      2'd2: position_word = {index[5:4], point, index[3:2]};
      default: position_word = {point, index[5:2]};
    endcase
  endfunction

  // issue counter
  reg  [WIDTH-1:0] issue_count;
  reg              issue_run;
  wire             issue_active = launch | issue_run;
  wire [WIDTH-1:0] issue_step = issue_active ? issue_count + 1'b1 : issue_count;

  wire       half = HALF ? issue_count[0] : 1'b0;
  wire [5:0] index = issue_count[HALF +: 6];
  wire [1:0] line = issue_count[HALF + 6 +: 2];
  wire [1:0] pass = issue_count[HALF + 8 +: 2];
  wire       group = issue_count[HALF + 10];
  wire [1:0] rotate = digit_sum(index);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= {WIDTH{1'b0}};
      issue_run <= 1'b0;
    end else begin
      issue_count <= issue_step;
      issue_run <= issue_active & ~(&issue_count);
    end
  end

  assign issue_index = index;
  assign next_index = issue_step[HALF +: 6];
  assign issue_pass = pass;
  assign issue_half = half;

  // read ports
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : read_bank
      wire [1:0] bank = k;
      wire [1:0] point = bank - rotate;
      wire       spectrum_turn = HALF ? (bank[1] == half) : 1'b1;
      wire       work_turn = HALF ? (point[1] == half) : 1'b1;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          spec_men[k] <= 1'b0;
          work_a_men[k] <= 1'b0;
          spec_addr[9 * k +: 9] <= 9'd0;
          work_a_addr[8 * k +: 8] <= 8'd0;
        end else begin
          spec_men[k] <= issue_active & (pass == 2'd0) & spectrum_turn;
          work_a_men[k] <= issue_active & (pass != 2'd0) & work_turn;
          spec_addr[9 * k +: 9] <= {group, line, index[1:0], index[3:2], index[5:4]};
          work_a_addr[8 * k +: 8] <= {line, position_word(pass, point, index)};
        end
      end
    end
  endgenerate

  // control pipeline, stage d is valid in cycle r + d
  reg [DEPTH:0] pipe_valid;
  reg [DEPTH:0] pipe_half;
  reg [5:0]     pipe_first;
  reg [5:0]     pipe_rotate;
  reg           first_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= {(DEPTH + 1){1'b0}};
      pipe_half <= {(DEPTH + 1){1'b0}};
      pipe_first <= 6'd0;
      pipe_rotate <= 6'd0;
      first_read <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH - 1:0], issue_active};
      pipe_half <= {pipe_half[DEPTH - 1:0], half};
      pipe_first <= {pipe_first[4:0], pass == 2'd0};
      pipe_rotate <= {pipe_rotate[3:0], rotate};
      first_read <= issue_active & ~(|issue_count);
    end
  end

  assign table_read = pipe_valid[0];
  assign read_spectrum = pipe_first[2];
  assign read_rotate = pipe_rotate[5:4];
  assign read_half = pipe_half[2];
  assign butterfly_first = pipe_first[5];
  assign butterfly_half = pipe_half[5];
  assign output_half = pipe_half[7];

  // write counter, follows the butterfly output register
  reg  [WIDTH-1:0] write_count;
  wire             out_valid = pipe_valid[DEPTH];
  wire             write_turn_half = HALF ? write_count[0] : 1'b0;
  wire [5:0]       write_index = write_count[HALF +: 6];
  wire [1:0]       write_line = write_count[HALF + 6 +: 2];
  wire [1:0]       write_pass = write_count[HALF + 8 +: 2];
  wire [1:0]       write_rotation = digit_sum(write_index);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_count <= {WIDTH{1'b0}};
    else if (out_valid)
      write_count <= write_count + 1'b1;
  end

  generate
    for (k = 0; k < 4; k = k + 1) begin : write_bank
      wire [1:0] point = k - write_rotation;
      wire       turn = HALF ? (point[0] == write_turn_half) : 1'b1;

      assign write_men[k] = out_valid & (write_pass != 2'd3) & turn;
      assign write_addr[8 * k +: 8] = {write_line, position_word(write_pass, point, write_index)};
    end
  endgenerate

  assign write_rotate = write_rotation;
  assign metric_valid = out_valid & (write_pass == 2'd3);
  assign metric_last = &write_count;

  // turnaround and candidate period
  wire       last_out = out_valid & (&write_count);
  reg        turn_run;
  reg [7:0]  turn_count;
  reg        period_run;
  reg [15:0] period_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_run <= 1'b0;
      turn_count <= 8'd0;
      period_run <= 1'b0;
      period_count <= 16'd0;
      turnaround_cycles <= 8'd0;
      candidate_cycles <= 16'd0;
    end else if (start) begin
      turn_run <= 1'b0;
      period_run <= 1'b0;
    end else begin
      if (last_out) begin
        turn_run <= 1'b1;
        turn_count <= 8'd1;
      end else if (turn_run & first_read) begin
        turn_run <= 1'b0;
        turnaround_cycles <= turn_count;
      end else if (turn_run) begin
        turn_count <= turn_count + 1'b1;
      end

      if (first_read) begin
        period_run <= 1'b1;
        period_count <= 16'd1;
        if (period_run)
          candidate_cycles <= period_count;
      end else if (period_run) begin
        period_count <= period_count + 1'b1;
      end
    end
  end

  always @(posedge clk)
    if (out_valid & rst_n)
      assert (pipe_half[DEPTH] == write_turn_half);

endmodule
