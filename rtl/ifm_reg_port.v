// ============================================================================
// ifm_reg_port.v  Register port front end and clock crossing
// ============================================================================

module ifm_reg_port (
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  output wire        acc_valid,
  output wire        acc_we,
  output wire [7:0]  acc_addr,
  output wire [31:0] acc_wdata,
  input  wire        acc_done,
  input  wire [31:0] acc_rdata
);

  // ==========================================================================
  // reg_clk side
  // ==========================================================================

  reg        request;
  reg        request_we;
  reg [7:0]  request_addr;
  reg [31:0] request_wdata;
  reg        ack;
  reg [31:0] read_data;
  reg        core_ack;
  wire       core_ack_sync;

  ifm_sync #(
    .STAGES (2)
  ) u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  // A new access starts only once the core has dropped the acknowledge of
  // the previous one, which also covers an access cut off by reg_rst_n.
  wire request_start = reg_req & ~request & ~ack & ~core_ack_sync;
  wire request_end   = request & core_ack_sync;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (request_end) begin
      request <= 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    if (request_start) begin
      request_we    <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge and read data
  // --------------------------------------------------------------------------

  reg [31:0] core_read_data;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack <= 1'b0;
    end else if (request_end) begin
      ack <= 1'b1;
    end else if (!reg_req) begin
      ack <= 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    if (request_end) begin
      if (request_we) begin
        read_data <= 32'd0;
      end else begin
        read_data <= core_read_data;
      end
    end
  end

  assign reg_ack   = ack & reg_rst_n;
  assign reg_rdata = read_data;

  // ==========================================================================
  // clk side
  // ==========================================================================

  wire request_sync;

  // Three stages, because at 1.25 GHz one period leaves about 656 ps to
  // resolve, which with the slow corner's time constant may not be enough.
  ifm_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  // An access whose request falls while it is busy was abandoned by a
  // reg_clk reset. It is finished without an acknowledge, so that a new
  // request raised meanwhile is not answered with the old data.
  reg        busy;
  reg        abandoned;
  reg        access_valid;
  reg        access_we;
  reg [7:0]  access_addr;
  reg [31:0] access_wdata;

  wire access_start = request_sync & ~busy & ~core_ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      abandoned    <= 1'b0;
      access_valid <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      access_valid <= access_start;
      if (access_start) begin
        busy      <= 1'b1;
        abandoned <= 1'b0;
      end else if (busy & acc_done) begin
        busy      <= 1'b0;
        core_ack  <= request_sync & ~abandoned;
      end else if (busy & ~request_sync) begin
        abandoned <= 1'b1;
      end else if (core_ack & ~request_sync) begin
        core_ack  <= 1'b0;
      end
    end
  end

  // Access fields and read data load only while a request is raised or an
  // access is busy.
  wire access_clock;

  ifm_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (request_sync | busy),
    .scan_en   (scan_en),
    .gated_clk (access_clock)
  );

  always @(posedge access_clock) begin
    if (access_start) begin
      access_we    <= request_we;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  always @(posedge access_clock) begin
    if (busy & acc_done) begin
      core_read_data <= acc_rdata;
    end
  end

  assign acc_valid = access_valid;
  assign acc_we    = access_we;
  assign acc_addr  = access_addr;
  assign acc_wdata = access_wdata;

endmodule
