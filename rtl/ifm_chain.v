// ============================================================================
// ifm_chain.v  Flag chain stage between lanes
// ============================================================================

module ifm_chain (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        chain_head,
  input  wire        own_valid,
  input  wire        own_first,
  input  wire [15:0] own_flags,
  input  wire        chain_in_valid,
  input  wire        chain_in_first,
  input  wire [15:0] chain_in_flags,
  output wire        chain_out_valid,
  output wire        chain_out_first,
  output wire [15:0] chain_out_flags
);

  // --------------------------------------------------------------------------
  // Entry register
  // --------------------------------------------------------------------------

  reg        entry_valid;
  reg        entry_first;
  reg [15:0] entry_flags;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= chain_in_valid;
    end
  end

  always @(posedge clk) begin
    entry_first <= chain_in_first;
    entry_flags <= chain_in_flags;
  end

  // --------------------------------------------------------------------------
  // Own decision
  // --------------------------------------------------------------------------

  // Kept until the next own decision, because the upstream message for the
  // same chirp arrives two cycles per hop after it.
  reg [15:0] own_decision;

  wire decision_clock;

  ifm_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (own_valid & ~own_first),
    .scan_en   (scan_en),
    .gated_clk (decision_clock)
  );

  always @(posedge decision_clock) begin
    own_decision <= own_flags;
  end

  // --------------------------------------------------------------------------
  // Head strap
  // --------------------------------------------------------------------------

  // chain_head is tied at the top, and it enters a flop like every other
  // input, so the port budget holds wherever the chain logic is placed.
  reg head;

  always @(posedge clk) begin
    head <= chain_head;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  reg        out_valid;
  reg        out_first;
  reg [15:0] out_flags;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head) begin
      out_valid <= own_valid;
    end else begin
      out_valid <= entry_valid;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
    end else if (head) begin
      out_first <= own_first;
    end else begin
      out_first <= entry_first;
    end
  end

  always @(posedge clk) begin
    if (head) begin
      out_flags <= own_flags;
    end else if (entry_first) begin
      out_flags <= entry_flags;
    end else begin
      out_flags <= entry_flags | own_decision;
    end
  end

  assign chain_out_valid = out_valid;
  assign chain_out_first = out_first;
  assign chain_out_flags = out_flags;

endmodule
