// ============================================================================
// cell_models.v  Kit cell models for formal proofs
// ============================================================================

// The kit's model of this cell is built from primitives that the proof tools
// cannot read. This one has the same function: a latch that is open while
// CLK is low and an AND gate after it.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Flop with inverted output, as in the kit
module DFFHQNx1_ASAP7_75t_R (
  output reg  QN,
  input  wire D,
  input  wire CLK
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
