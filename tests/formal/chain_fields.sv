// ============================================================================
// chain_fields.sv  Chain fields outside valid messages
// ============================================================================

// Two chains of three follower stages take the same messages, except that
// first and flags may differ in any cycle whose valid is low. Each stage's
// output valid is gated by its reset as in ifm_lane.
module chain_fields (
  input wire        clk,
  input wire [2:0]  stage_rst_n,
  input wire [2:0]  own_valid,
  input wire [2:0]  own_first,
  input wire [47:0] own_flags,
  input wire        in_valid,
  input wire [1:0]  in_first,
  input wire [31:0] in_flags
);

  wire [3:0]  valid [0:1];
  wire [3:0]  first [0:1];
  wire [63:0] flags [0:1];

  genvar copy;
  genvar stage;

  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_copy
      assign valid[copy][0]    = in_valid;
      assign first[copy][0]    = in_first[copy];
      assign flags[copy][15:0] = in_flags[16*copy +: 16];

      for (stage = 0; stage < 3; stage = stage + 1) begin : g_stage
        wire chain_valid;

        ifm_chain u_chain (
          .clk             (clk),
          .rst_n           (stage_rst_n[stage]),
          .scan_en         (1'b0),
          .chain_head      (1'b0),
          .own_valid       (own_valid[stage]),
          .own_first       (own_first[stage]),
          .own_flags       (own_flags[16*stage +: 16]),
          .chain_in_valid  (valid[copy][stage]),
          .chain_in_first  (first[copy][stage]),
          .chain_in_flags  (flags[copy][16*stage +: 16]),
          .chain_out_valid (chain_valid),
          .chain_out_first (first[copy][stage+1]),
          .chain_out_flags (flags[copy][16*stage+16 +: 16])
        );

        assign valid[copy][stage+1] = chain_valid & stage_rst_n[stage];
      end
    end

    // Stage registers agree wherever their valid is high. The head strap
    // and the decision gate's latch agree too, because the clock need not
    // rise within the induction window.
    for (stage = 0; stage < 3; stage = stage + 1) begin : g_agree
      always @(*) begin
        assert (g_copy[0].g_stage[stage].u_chain.head == g_copy[1].g_stage[stage].u_chain.head);
        assert (g_copy[0].g_stage[stage].u_chain.u_decision_gate.u_icg.enable_latched ==
                g_copy[1].g_stage[stage].u_chain.u_decision_gate.u_icg.enable_latched);
        assert (g_copy[0].g_stage[stage].u_chain.own_decision == g_copy[1].g_stage[stage].u_chain.own_decision);
        assert (g_copy[0].g_stage[stage].u_chain.entry_valid == g_copy[1].g_stage[stage].u_chain.entry_valid);
        assert (g_copy[0].g_stage[stage].u_chain.out_valid == g_copy[1].g_stage[stage].u_chain.out_valid);
        if (g_copy[0].g_stage[stage].u_chain.entry_valid) begin
          assert (g_copy[0].g_stage[stage].u_chain.entry_first == g_copy[1].g_stage[stage].u_chain.entry_first);
          assert (g_copy[0].g_stage[stage].u_chain.entry_flags == g_copy[1].g_stage[stage].u_chain.entry_flags);
        end
        if (g_copy[0].g_stage[stage].u_chain.out_valid) begin
          assert (g_copy[0].g_stage[stage].u_chain.out_first == g_copy[1].g_stage[stage].u_chain.out_first);
          assert (g_copy[0].g_stage[stage].u_chain.out_flags == g_copy[1].g_stage[stage].u_chain.out_flags);
        end
      end
    end
  endgenerate

  always @(*) begin
    if (in_valid) begin
      assume (in_first[0] == in_first[1] && in_flags[15:0] == in_flags[31:16]);
    end
  end

  // Valid never differs, and a valid message of the last stage never does
  always @(*) begin
    assert (valid[0][3] == valid[1][3]);
    if (valid[0][3]) begin
      assert (first[0][3] == first[1][3] && flags[0][63:48] == flags[1][63:48]);
    end
  end

endmodule
