// ============================================================================
// ifm_bank.v  Tile bank, 256 x 64 single-port SRAM
// ============================================================================

module ifm_bank (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  // The macro draws its clock-edge energy whether enabled or not, so its
  // clock runs only in access cycles. Scan shift clocks it always.
  wire sram_clk;

  ifm_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  fakeram_256x64 u_sram (
    .clk     (sram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Outside scan shift the macro's clock may rise only in a cycle that
  // accesses it, which no port of the block shows. An enable that is still
  // unknown before reset is not judged.
  assert property (@(posedge sram_clk) scan_en || ce !== 1'b0);

endmodule
