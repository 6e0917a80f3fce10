// ============================================================================
// fakeram_256x64.v  Simulation model of the 256 x 64 SRAM
// ============================================================================

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // Read data is valid only after an access; a read during a write
  // returns the old word, as the macro does.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
