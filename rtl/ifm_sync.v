// ============================================================================
// ifm_sync.v  Multi-stage bit synchronizer from kit flip-flops
// ============================================================================

module ifm_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire d,
  output wire q
);

  // Kit flops are instantiated so that the stages keep their names and
  // are never swapped for scan flops. Each stage inverts (QN output).
  wire [STAGES:0] stage_n;

  assign stage_n[0] = d;

  genvar i;
  generate
    for (i = 0; i < STAGES; i = i + 1) begin : g_stage
      DFFHQNx1_ASAP7_75t_R u_flop (
        .CLK (clk),
        .D   (stage_n[i]),
        .QN  (stage_n[i+1])
      );
    end
  endgenerate

  generate
    if (STAGES % 2 == 0) begin : g_even
      assign q = stage_n[STAGES];
    end else begin : g_odd
      assign q = ~stage_n[STAGES];
    end
  endgenerate

endmodule
