module af_gate_check (
  input clk,
  input enable,
  input test_en,
  input gclk
);

  // model of the gate's latch, open while clk is low
  logic open;
  logic settled = 1'b0;

  always_latch begin
    if (!clk) open = enable | test_en;
  end

  // the model and the cell start from unrelated states, so the check waits for the first low phase
  always @(negedge clk) settled <= 1'b1;

  always @(posedge gclk) begin
    if (settled) begin
      assert (open) else $error("gated clock rose while its enable and test enable were low");
    end
  end

endmodule

module af_spectrum_check #(
  parameter LANES = 2
) (
  input       clk,
  input       rst_n,
  input       search,
  input [3:0] men,
  input [3:0] wen,
  input       bist_en,
  input       bist_men
);

  // pass 1 of each group, in cycles from the bank's first read in a candidate
  localparam int PASS = 1024 / LANES;
  localparam int GROUP = 4 * PASS;
  localparam int CANDIDATE = 2 * GROUP;

  always @(posedge clk) begin
    if (rst_n && bist_men) begin
      assert (bist_en) else $error("spectrum BIST_MEN high outside a BIST run");
    end
  end

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : bank
      wire read = men[k] && !wen[k];
      int  since = CANDIDATE;

      always @(posedge clk) begin
        if (!rst_n) since <= CANDIDATE;
        else if (read && since >= CANDIDATE) since <= 1;
        else if (since < CANDIDATE) since <= since + 1;
      end

      always @(posedge clk) begin
        if (rst_n && men[k]) begin
          assert (search == read) else $error("spectrum bank %0d %0s a search", k, read ? "read outside" : "written during");
        end
        if (rst_n && read && since < CANDIDATE) begin
          assert (since < PASS || (since >= GROUP && since < GROUP + PASS))
            else $error("spectrum bank %0d read %0d cycles after the first read of a candidate, outside pass 1", k, since);
        end
      end
    end
  endgenerate

endmodule

bind af_clock_gate af_gate_check u_gate_check (
  .clk     (clk),
  .enable  (enable),
  .test_en (test_en),
  .gclk    (gclk)
);

bind pingtung_af af_spectrum_check #(.LANES(LANES)) u_spectrum_check (
  .clk      (clk),
  .rst_n    (core_rst_n),
  .search   (search_busy),
  .men      ({g_spectrum[3].u_bank.men, g_spectrum[2].u_bank.men, g_spectrum[1].u_bank.men, g_spectrum[0].u_bank.men}),
  .wen      ({g_spectrum[3].u_bank.wen, g_spectrum[2].u_bank.wen, g_spectrum[1].u_bank.wen, g_spectrum[0].u_bank.wen}),
  .bist_en  (bist_en),
  .bist_men (bist_spec_men)
);
