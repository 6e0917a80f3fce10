// ============================================================================
// clock_gate_open.v  Clock gate cell held open for one-clock proofs
// ============================================================================

// Single-clock proofs cannot take a derived clock. Each harness that reads
// this model must show that its gated registers are enabled whenever their
// contents are used.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  assign GCLK = CLK;

endmodule
