// ============================================================================
// ifm_tile_stage.v  Broadcast lane register beside a partition pair
// ============================================================================

module ifm_tile_stage (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [255:0] tin_data,
  input  wire [1:0]   tin_flags,
  input  wire         tin_last,
  input  wire [1:0]   tin_valid,

  output wire [255:0] pair_data,
  output wire [1:0]   pair_flags,
  output wire         pair_last,
  output wire [1:0]   pair_valid
);

  // Beat registers
  reg [255:0] stage_data;
  reg [1:0]   stage_flags;
  reg         stage_last;
  reg [1:0]   stage_valid;

  // The beat is read only with its valid, so the beat registers are clocked
  // only when the dealer sends to this pair.
  wire stage_clock;

  ifm_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (|tin_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always @(posedge stage_clock) begin
    stage_data  <= tin_data;
    stage_flags <= tin_flags;
    stage_last  <= tin_last;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 2'd0;
    end else begin
      stage_valid <= tin_valid;
    end
  end

  assign pair_data  = stage_data;
  assign pair_flags = stage_flags;
  assign pair_last  = stage_last;
  assign pair_valid = stage_valid;

endmodule
