// ============================================================================
// repair_guard.sv  Saturation guards of the repair product stage
// ============================================================================

module repair_guard (
  input wire         clk,
  input wire         rst_n,
  input wire         stage_clock,
  input wire [3:0]   analysis_valid,
  input wire         difference_valid,
  input wire         product_valid,
  input wire [15:0]  first_base,
  input wire [47:0]  first_span,
  input wire [15:0]  second_base,
  input wire [7:0]   second_interpolated,
  input wire [255:0] difference_base,
  input wire [271:0] difference_value,
  input wire [127:0] difference_weight,
  input wire [415:0] product_high,
  input wire [271:0] product_low,
  input wire [15:0]  below,
  input wire [15:0]  above
);

  localparam [1:0] BASE_LEFT = 2'd1;

  genvar chirp;

  // --------------------------------------------------------------------------
  // Stage loads and reset
  // --------------------------------------------------------------------------

  reg [2:0] loads      = 3'd0;
  reg       reset_seen = 1'b0;

  always @(posedge stage_clock) begin
    if (loads < 3'd4) begin
      loads <= loads + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage contents
  // --------------------------------------------------------------------------

  // Interpolation takes its base from the left anchor, so base plus
  // difference is the right anchor, a 16-bit sample.
  wire [7:0]  first_consistent;
  wire [7:0]  second_consistent;
  wire [15:0] in_range;

  generate
    for (chirp = 0; chirp < 8; chirp = chirp + 1) begin : g_chirp
      assign first_consistent[chirp]  = (first_span[6*chirp +: 6] == 6'd0) | (first_base[2*chirp +: 2] == BASE_LEFT);
      assign second_consistent[chirp] = ~second_interpolated[chirp] | (second_base[2*chirp +: 2] == BASE_LEFT);
    end

    for (chirp = 0; chirp < 16; chirp = chirp + 1) begin : g_component
      wire signed [15:0] base       = difference_base[16*chirp +: 16];
      wire signed [16:0] difference = difference_value[17*chirp +: 17];
      wire signed [17:0] right      = base + difference;

      assign in_range[chirp] = (right >= -18'sd32768) & (right <= 18'sd32767);
    end
  endgenerate

  // The product stage holds zeros at a start of zeros, which are in range.
  reg [15:0] product_in_range = 16'hffff;

  always @(posedge stage_clock) begin
    product_in_range <= in_range;
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

`ifdef LANE

  // Once the product stage has been loaded, neither guard of one product
  // lane acts if base plus difference was a 16-bit sample at the load,
  // whatever the 16-bit weight.
  always @(*) begin
    if (loads != 3'd0) begin
      assert (!product_in_range[`LANE] || !below[`LANE]);
      assert (!product_in_range[`LANE] || !above[`LANE]);
    end
  end

`elsif ZERO_START

  // From a start of zeros the stage contents are consistent in every cycle,
  // and the difference and product stages hold zeros until their first load.
  always @(*) begin
    assert (&first_consistent);
    assert (&second_consistent);
    assert (&in_range);
    assert (&product_in_range);
    if (loads == 3'd0) begin
      assert (difference_base == 256'd0 && difference_value == 272'd0 && difference_weight == 128'd0);
      assert (product_high == 416'd0 && product_low == 272'd0);
      assert (below == 16'd0 && above == 16'd0);
    end
  end

`else

  // From any start each stage is consistent once it has been loaded from the
  // one before, and after a reset a valid beat in the product stage has
  // passed four loads.
  always @(*) begin
    assert (loads < 3'd1 || &first_consistent);
    assert (loads < 3'd2 || &second_consistent);
    assert (loads < 3'd3 || &in_range);
    assert (loads < 3'd4 || &product_in_range);
    if (reset_seen) begin
      assert (!analysis_valid[0] || loads >= 3'd1);
      assert (!analysis_valid[1] || loads >= 3'd2);
      assert (!(|analysis_valid[3:2] || difference_valid) || loads >= 3'd3);
      assert (!product_valid || loads >= 3'd4);
    end
  end

`endif

endmodule

bind ifm_repair repair_guard u_guard (
  .clk                 (clk),
  .rst_n               (rst_n),
  .stage_clock         (stage_clock),
  .analysis_valid      (analysis_valid),
  .difference_valid    (difference_valid),
  .product_valid       (product_valid),
  .first_base          (first_base),
  .first_span          (first_span),
  .second_base         (second_base),
  .second_interpolated (second_interpolated),
  .difference_base     (difference_base),
  .difference_value    (difference_value),
  .difference_weight   (difference_weight),
  .product_high        (product_high),
  .product_low         (product_low),
  .below               ({g_result[15].below, g_result[14].below, g_result[13].below, g_result[12].below,
                         g_result[11].below, g_result[10].below, g_result[9].below,  g_result[8].below,
                         g_result[7].below,  g_result[6].below,  g_result[5].below,  g_result[4].below,
                         g_result[3].below,  g_result[2].below,  g_result[1].below,  g_result[0].below}),
  .above               ({g_result[15].above, g_result[14].above, g_result[13].above, g_result[12].above,
                         g_result[11].above, g_result[10].above, g_result[9].above,  g_result[8].above,
                         g_result[7].above,  g_result[6].above,  g_result[5].above,  g_result[4].above,
                         g_result[3].above,  g_result[2].above,  g_result[1].above,  g_result[0].above})
);
