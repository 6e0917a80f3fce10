// ============================================================================
// ifm_reset_sync.v  Reset synchronizer, assertion and release
// ============================================================================

module ifm_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_en,
  output wire rst_n_out
);

  wire rst_n_sync;

  // Assertion is synchronized as well as release, so the reset and the
  // port gates it drives change only at clock edges.
  ifm_sync #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // Held released while scan shifts
  assign rst_n_out = rst_n_sync | scan_en;

endmodule
