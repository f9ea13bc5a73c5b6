  localparam real CLK_PERIOD = 8.695;
  localparam real REG_PERIOD = 40.0;

  reg         clk;
  reg         reg_clk;
  reg         rst_n;
  reg         reg_rst_n;
  reg  [31:0] s_axis_tdata;
  reg         s_axis_tvalid;
  reg         s_axis_tuser;
  reg         s_axis_tlast;
  reg         m_axis_tready;
  reg         reg_req;
  reg         reg_we;
  reg  [7:0]  reg_addr;
  reg  [31:0] reg_wdata;
  reg         test_mode;
  reg         scan_en;
  reg  [7:0]  scan_in;
  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0]  scan_out;

  pingtung_af dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  integer errors;
  integer cycle;
  integer request_cycle;
  integer ack_cycle;
  reg     transfer;

  initial begin
    errors = 0;
    cycle = 0;
    transfer = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // register host, driving at falling reg_clk edges
  // the including testbench supplies the error task and IDLE_BUS_UNKNOWN
  task access;
    input         write;
    input  [7:0]  address;
    input  [31:0] data;
    output [31:0] rdata;
    integer waited;
    begin
      @(negedge reg_clk);
      transfer = 1'b1;
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      request_cycle = cycle;
      waited = 0;
      @(negedge reg_clk);
      while (reg_ack !== 1'b1 && waited < 64) begin
        @(negedge reg_clk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1) error("no reg_ack within 64 reg_clk cycles");
      ack_cycle = cycle;
      rdata = reg_rdata;
      reg_req = 1'b0;
      if (IDLE_BUS_UNKNOWN) begin
        reg_we = 1'bx;
        reg_addr = 8'bx;
        reg_wdata = 32'bx;
      end
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 64) begin
        @(negedge reg_clk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b0) error("reg_ack stayed high after reg_req fell");
      transfer = 1'b0;
    end
  endtask
