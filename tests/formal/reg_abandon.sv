// ============================================================================
// reg_abandon.sv  Register crossing answers each request with its own access
// ============================================================================

// The clocks run free against the global step with at least three clk
// edges in each reg_clk period, a third of the ratio at the specified
// clocks. The crossing loses requests below that ratio. The resets are the
// synchronizer outputs, low for three edges at least. The core finishes an
// access after any number of cycles. The master numbers its requests and
// sends the number as write data, and the core answers a read with the
// number of the access it carried out. The access gate of the clk side is
// the cell with its latch, and scan shift is off.
module reg_abandon (
  input wire clk,
  input wire reg_clk,
  input wire rst_n_pin,
  input wire reg_rst_n_pin,
  input wire raise,
  input wire raise_we,
  input wire drop,
  input wire finish
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  localparam [2:0] RATIO = 3'd3;

  reg       clk_before     = 1'b0;
  reg       reg_clk_before = 1'b0;
  reg [2:0] clk_edges      = 3'd0;

  wire clk_rise     = clk & ~clk_before;
  wire reg_clk_rise = reg_clk & ~reg_clk_before;

  always @($global_clock) begin
    clk_before     <= clk;
    reg_clk_before <= reg_clk;
    if (reg_clk_rise) begin
      clk_edges <= {2'd0, clk_rise};
    end else if (clk_rise && clk_edges != RATIO) begin
      clk_edges <= clk_edges + 3'd1;
    end
  end

  always @(*) begin
    if (reg_clk_rise) begin
      assume (clk_edges == RATIO);
    end
  end

  reg rst_n     = 1'b0;
  reg reg_rst_n = 1'b0;

  always @(posedge clk) begin
    rst_n <= rst_n_pin;
  end

  always @(posedge reg_clk) begin
    reg_rst_n <= reg_rst_n_pin;
  end

  reg [1:0] core_low     = 2'd0;
  reg [1:0] reg_low      = 2'd0;
  reg       core_started = 1'b0;
  reg       reg_started  = 1'b0;

  always @(posedge clk) begin
    core_low     <= rst_n ? 2'd0 : (core_low == 2'd3 ? 2'd3 : core_low + 2'd1);
    core_started <= core_started | (core_low >= 2'd2);
  end

  always @(posedge reg_clk) begin
    reg_low     <= reg_rst_n ? 2'd0 : (reg_low == 2'd3 ? 2'd3 : reg_low + 2'd1);
    reg_started <= reg_started | (reg_low >= 2'd2);
  end

  // A reset stays low for three edges, and both act before any check
  always @(*) begin
    if ((!rst_n && core_low < 2'd2) || !core_started) begin
      assume (!rst_n_pin);
    end
    if ((!reg_rst_n && reg_low < 2'd2) || !reg_started) begin
      assume (!reg_rst_n_pin);
    end
  end

  // --------------------------------------------------------------------------
  // Master, four-phase on reg_clk
  // --------------------------------------------------------------------------

  wire        reg_ack;
  wire [31:0] reg_rdata;

  reg       reg_req = 1'b0;
  reg       reg_we;
  reg [2:0] number  = 3'd0;

  // A request is dropped only after its acknowledge or during a reset, and
  // the next one is raised only once the acknowledge is low.
  always @(posedge reg_clk) begin
    if (!reg_req) begin
      if (raise && !reg_ack) begin
        reg_req <= 1'b1;
        reg_we  <= raise_we;
        number  <= number + 3'd1;
      end
    end else if (reg_ack || (drop && !reg_rst_n)) begin
      reg_req <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------

  wire        acc_valid;
  wire        acc_we;
  wire [31:0] acc_wdata;

  reg        done;
  reg [31:0] done_data;

  ifm_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (8'd0),
    .reg_wdata ({29'd0, number}),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .acc_valid (acc_valid),
    .acc_we    (acc_we),
    .acc_addr  (),
    .acc_wdata (acc_wdata),
    .acc_done  (done),
    .acc_rdata (done_data)
  );

  // --------------------------------------------------------------------------
  // Core, any latency
  // --------------------------------------------------------------------------

  reg       pending;
  reg       pending_we;
  reg [2:0] pending_number;
  reg [2:0] finished_number;

  wire       active        = acc_valid | pending;
  wire       active_we     = acc_valid ? acc_we : pending_we;
  wire [2:0] active_number = acc_valid ? acc_wdata[2:0] : pending_number;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      done    <= 1'b0;
    end else begin
      pending <= active & ~finish;
      done    <= active & finish;
    end
  end

  always @(posedge clk) begin
    if (acc_valid) begin
      pending_we     <= acc_we;
      pending_number <= acc_wdata[2:0];
    end
    if (rst_n && active && finish) begin
      done_data       <= active_we ? 32'd0 : {29'd0, active_number};
      finished_number <= active_number;
    end
  end

  // --------------------------------------------------------------------------
  // Each acknowledge answers its own request
  // --------------------------------------------------------------------------

  reg ack_before = 1'b0;

  always @($global_clock) begin
    ack_before <= reg_ack;
  end

  always @(*) begin
    if (reg_ack && !ack_before && core_started && reg_started) begin
      assert (reg_req);
      assert (finished_number == number);
      if (!reg_we) begin
        assert (reg_rdata == {29'd0, number});
      end
    end
  end

endmodule
