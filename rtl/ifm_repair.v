// ============================================================================
// ifm_repair.v  Run analysis, interpolation and repaired tile output
// ============================================================================

module ifm_repair (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  output wire          advance,
  output wire          advance_next,

  input  wire [255:0]  beat_current,
  input  wire [1023:0] beat_ahead,
  input  wire          newest_valid,
  input  wire          newest_last,
  input  wire [5:0]    newest_position,
  input  wire [39:0]   newest_clean,

  output wire [255:0]  tout_data,
  output wire          tout_valid,
  output wire          tout_last,
  input  wire          tout_ready
);

  // ==========================================================================
  // Stage clock
  // ==========================================================================

  // The whole pipeline moves as one on a registered advance, so that an
  // issued bank read always finds the window ready to take it.
  reg advance_reg;

  wire stage_clock;

  ifm_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance_reg),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  // ==========================================================================
  // Analysis 1: anchors and distances
  // ==========================================================================

  // Distances are measured in chirps from the chirp being repaired. A
  // missing left anchor sits at chirp -1 and a missing right anchor at
  // chirp 512, so the run length is always k + r - 1. Distances saturate
  // at 63, far above the 32 at which a run is zero filled.
  reg [5:0] carry_distance;
  reg       carry_valid;

  wire       bin_start   = (newest_position == 6'd0);
  wire [5:0] distance_in = bin_start ? 6'd1 : carry_distance;
  wire       anchor_in   = bin_start ? 1'b0 : carry_valid;

  // Lookahead anchor
  reg        ahead_found;
  reg [5:0]  ahead_offset;
  reg [31:0] ahead_select;
  integer    offset;

  always @(*) begin
    ahead_found  = 1'b0;
    ahead_offset = 6'd0;
    ahead_select = 32'd0;
    for (offset = 39; offset >= 8; offset = offset - 1) begin
      if (newest_clean[offset]) begin
        ahead_found  = 1'b1;
        ahead_offset = offset;
        ahead_select = 32'd1 << (offset - 8);
      end
    end
  end

  wire [6:0] ahead_beat = {1'b0, newest_position} + {4'd0, ahead_offset[5:3]};
  wire       ahead_end  = ahead_beat[6];
  wire       ahead_real = ahead_found & ~ahead_end;

  // Last clean chirp of the beat
  reg       beat_clean;
  reg [2:0] beat_last_index;
  reg [7:0] beat_last_select;
  integer   index;

  always @(*) begin
    beat_clean       = 1'b0;
    beat_last_index  = 3'd0;
    beat_last_select = 8'd0;
    for (index = 0; index < 8; index = index + 1) begin
      if (newest_clean[index]) begin
        beat_clean       = 1'b1;
        beat_last_index  = index;
        beat_last_select = 8'd1 << index;
      end
    end
  end

  wire [6:0] distance_step = {1'b0, distance_in} + 7'd8;

  always @(posedge clk) begin
    if (!rst_n) begin
      carry_distance <= 6'd1;
      carry_valid    <= 1'b0;
    end else if (advance_reg & newest_valid) begin
      if (beat_clean) begin
        carry_distance <= 6'd8 - {3'd0, beat_last_index};
        carry_valid    <= 1'b1;
      end else begin
        carry_distance <= distance_step[6] ? 6'd63 : distance_step[5:0];
        carry_valid    <= anchor_in;
      end
    end
  end

  // Per chirp
  wire [7:0]  analysed_flagged;
  wire [47:0] analysed_left;
  wire [47:0] analysed_right;
  wire [7:0]  analysed_left_exists;
  wire [7:0]  analysed_right_exists;
  wire [71:0] analysed_left_select;
  wire [71:0] analysed_right_select;

  genvar chirp;
  generate
    for (chirp = 0; chirp < 8; chirp = chirp + 1) begin : g_analysis
      reg       left_found;
      reg [2:0] left_index;
      reg       right_found;
      reg [2:0] right_index;
      integer   position;

      always @(*) begin
        left_found  = 1'b0;
        left_index  = 3'd0;
        right_found = 1'b0;
        right_index = 3'd0;
        for (position = 0; position < chirp; position = position + 1) begin
          if (newest_clean[position]) begin
            left_found = 1'b1;
            left_index = position;
          end
        end
        for (position = 7; position > chirp; position = position - 1) begin
          if (newest_clean[position]) begin
            right_found = 1'b1;
            right_index = position;
          end
        end
      end

      wire [6:0] carried = {1'b0, distance_in} + chirp;
      wire [5:0] left_distance;
      wire [5:0] right_distance;

      assign left_distance  = left_found  ? chirp - left_index :
                              carried[6]  ? 6'd63 : carried[5:0];
      assign right_distance = right_found ? right_index - chirp :
                              ahead_found ? ahead_offset - chirp : 6'd63;

      assign analysed_flagged[chirp]           = ~newest_clean[chirp];
      assign analysed_left[6*chirp +: 6]       = left_distance;
      assign analysed_right[6*chirp +: 6]      = right_distance;
      assign analysed_left_exists[chirp]       = left_found | anchor_in;
      assign analysed_right_exists[chirp]      = right_found | ahead_real;
      assign analysed_left_select[9*chirp +: 9] = left_found ? {8'd1 << left_index, 1'b0} : 9'd1;
      assign analysed_right_select[9*chirp +: 9] = right_found ? {1'b0, 8'd1 << right_index} : 9'h100;
    end
  endgenerate

  reg [7:0]  first_flagged;
  reg [47:0] first_left;
  reg [47:0] first_right;
  reg [7:0]  first_left_exists;
  reg [7:0]  first_right_exists;
  reg [71:0] first_left_select;
  reg [71:0] first_right_select;
  reg [31:0] first_ahead_select;
  reg [7:0]  first_last_select;
  reg        first_last;

  always @(posedge stage_clock) begin
    first_flagged      <= analysed_flagged;
    first_left         <= analysed_left;
    first_right        <= analysed_right;
    first_left_exists  <= analysed_left_exists;
    first_right_exists <= analysed_right_exists;
    first_left_select  <= analysed_left_select;
    first_right_select <= analysed_right_select;
    first_ahead_select <= ahead_select;
    first_last_select  <= beat_last_select;
    first_last         <= newest_last;
  end

  // ==========================================================================
  // Analysis 2: repair mode and reciprocal
  // ==========================================================================

  // Every mode shares one datapath, y = A + (d * w + 32768) >>> 16 with
  // d = E - A. Only interpolation has a weight; the others set w = 0 and
  // choose the value itself as A (zero fill selects nothing).
  wire [79:0]  mode_value_select;
  wire [71:0]  mode_end_select;
  wire [39:0]  mode_step;
  wire [127:0] mode_reciprocal;

  generate
    for (chirp = 0; chirp < 8; chirp = chirp + 1) begin : g_mode
      wire [6:0] span        = {1'b0, first_left[6*chirp +: 6]} + {1'b0, first_right[6*chirp +: 6]};
      wire       long_run    = (span > 7'd32);
      wire       flagged     = first_flagged[chirp];
      wire       left        = first_left_exists[chirp];
      wire       right       = first_right_exists[chirp];
      wire       interpolate = flagged & ~long_run & left & right;
      wire       left_only   = flagged & ~long_run & left & ~right;
      wire       right_only  = flagged & ~long_run & ~left & right;

      wire [9:0] left_value  = {1'b0, first_left_select[9*chirp +: 9]};
      wire [9:0] right_value = {first_right_select[9*chirp + 8], first_right_select[9*chirp +: 8], 1'b0};
      wire [9:0] own_value   = 10'd2 << chirp;

      reg [15:0] reciprocal;

      always @(*) begin
        case (span[5:0])
          6'd2:    reciprocal = 16'd32768;
          6'd3:    reciprocal = 16'd21845;
          6'd4:    reciprocal = 16'd16384;
          6'd5:    reciprocal = 16'd13107;
          6'd6:    reciprocal = 16'd10923;
          6'd7:    reciprocal = 16'd9362;
          6'd8:    reciprocal = 16'd8192;
          6'd9:    reciprocal = 16'd7282;
          6'd10:   reciprocal = 16'd6554;
          6'd11:   reciprocal = 16'd5958;
          6'd12:   reciprocal = 16'd5461;
          6'd13:   reciprocal = 16'd5041;
          6'd14:   reciprocal = 16'd4681;
          6'd15:   reciprocal = 16'd4369;
          6'd16:   reciprocal = 16'd4096;
          6'd17:   reciprocal = 16'd3855;
          6'd18:   reciprocal = 16'd3641;
          6'd19:   reciprocal = 16'd3449;
          6'd20:   reciprocal = 16'd3277;
          6'd21:   reciprocal = 16'd3121;
          6'd22:   reciprocal = 16'd2979;
          6'd23:   reciprocal = 16'd2849;
          6'd24:   reciprocal = 16'd2731;
          6'd25:   reciprocal = 16'd2621;
          6'd26:   reciprocal = 16'd2521;
          6'd27:   reciprocal = 16'd2427;
          6'd28:   reciprocal = 16'd2341;
          6'd29:   reciprocal = 16'd2260;
          6'd30:   reciprocal = 16'd2185;
          6'd31:   reciprocal = 16'd2114;
          6'd32:   reciprocal = 16'd2048;
          default: reciprocal = 16'd0;
        endcase
      end

      assign mode_value_select[10*chirp +: 10] = ~flagged              ? own_value   :
                                                 interpolate | left_only ? left_value :
                                                 right_only            ? right_value : 10'd0;
      assign mode_end_select[9*chirp +: 9]     = interpolate ? first_right_select[9*chirp +: 9] : 9'd0;
      assign mode_step[5*chirp +: 5]           = first_left[6*chirp +: 5];
      assign mode_reciprocal[16*chirp +: 16]   = interpolate ? reciprocal : 16'd0;
    end
  endgenerate

  reg [79:0]  second_value_select;
  reg [71:0]  second_end_select;
  reg [39:0]  second_step;
  reg [127:0] second_reciprocal;
  reg [31:0]  second_ahead_select;
  reg [7:0]   second_last_select;
  reg         second_last;

  always @(posedge stage_clock) begin
    second_value_select <= mode_value_select;
    second_end_select   <= mode_end_select;
    second_step         <= mode_step;
    second_reciprocal   <= mode_reciprocal;
    second_ahead_select <= first_ahead_select;
    second_last_select  <= first_last_select;
    second_last         <= first_last;
  end

  // ==========================================================================
  // Analysis 3 and 4: weight w = k * Rn over two stages
  // ==========================================================================

  wire [143:0] weight_low;
  wire [151:0] weight_high;

  generate
    for (chirp = 0; chirp < 8; chirp = chirp + 1) begin : g_weight_partial
      wire [4:0]  step       = second_step[5*chirp +: 5];
      wire [15:0] reciprocal = second_reciprocal[16*chirp +: 16];

      assign weight_low[18*chirp +: 18]  = step[1:0] * reciprocal;
      assign weight_high[19*chirp +: 19] = step[4:2] * reciprocal;
    end
  endgenerate

  reg [79:0]  third_value_select;
  reg [71:0]  third_end_select;
  reg [143:0] third_weight_low;
  reg [151:0] third_weight_high;
  reg [31:0]  third_ahead_select;
  reg [7:0]   third_last_select;
  reg         third_last;

  always @(posedge stage_clock) begin
    third_value_select <= second_value_select;
    third_end_select   <= second_end_select;
    third_weight_low   <= weight_low;
    third_weight_high  <= weight_high;
    third_ahead_select <= second_ahead_select;
    third_last_select  <= second_last_select;
    third_last         <= second_last;
  end

  wire [127:0] weight_sum;

  generate
    for (chirp = 0; chirp < 8; chirp = chirp + 1) begin : g_weight_sum
      wire [19:0] sum = {2'd0, third_weight_low[18*chirp +: 18]} + {third_weight_high[19*chirp +: 19], 2'd0};

      assign weight_sum[16*chirp +: 16] = sum[15:0];
    end
  endgenerate

  reg [79:0]  fourth_value_select;
  reg [71:0]  fourth_end_select;
  reg [127:0] fourth_weight;
  reg [31:0]  fourth_ahead_select;
  reg [7:0]   fourth_last_select;
  reg         fourth_last;

  always @(posedge stage_clock) begin
    fourth_value_select <= third_value_select;
    fourth_end_select   <= third_end_select;
    fourth_weight       <= weight_sum;
    fourth_ahead_select <= third_ahead_select;
    fourth_last_select  <= third_last_select;
    fourth_last         <= third_last;
  end

  // ==========================================================================
  // Anchor select and difference
  // ==========================================================================

  // The fourth analysis stage lines up with the current beat of the window
  reg [31:0] ahead_value;
  reg [31:0] left_carry;
  integer    source;

  always @(*) begin
    ahead_value = 32'd0;
    for (source = 0; source < 32; source = source + 1) begin
      ahead_value = ahead_value | ({32{fourth_ahead_select[source]}} & beat_ahead[32*source +: 32]);
    end
  end

  wire [319:0] value_sources = {ahead_value, beat_current, left_carry};
  wire [287:0] end_sources   = {ahead_value, beat_current};

  wire [255:0] anchor_base;
  wire [271:0] anchor_difference;

  generate
    for (chirp = 0; chirp < 8; chirp = chirp + 1) begin : g_anchor
      reg [31:0] base;
      reg [31:0] far;
      integer    choice;

      always @(*) begin
        base = 32'd0;
        far  = 32'd0;
        for (choice = 0; choice < 10; choice = choice + 1) begin
          base = base | ({32{fourth_value_select[10*chirp + choice]}} & value_sources[32*choice +: 32]);
        end
        for (choice = 0; choice < 9; choice = choice + 1) begin
          far = far | ({32{fourth_end_select[9*chirp + choice]}} & end_sources[32*choice +: 32]);
        end
      end

      wire signed [16:0] difference_i = $signed({far[31], far[31:16]}) - $signed({base[31], base[31:16]});
      wire signed [16:0] difference_q = $signed({far[15], far[15:0]}) - $signed({base[15], base[15:0]});

      assign anchor_base[32*chirp +: 32]       = base;
      assign anchor_difference[34*chirp +: 34] = {difference_i, difference_q};
    end
  endgenerate

  // Left anchor carried across beats of a bin
  reg [31:0] beat_last_value;

  always @(*) begin
    beat_last_value = 32'd0;
    for (source = 0; source < 8; source = source + 1) begin
      beat_last_value = beat_last_value | ({32{fourth_last_select[source]}} & beat_current[32*source +: 32]);
    end
  end

  reg [3:0] analysis_valid;

  always @(posedge clk) begin
    if (advance_reg & analysis_valid[3] & (|fourth_last_select)) begin
      left_carry <= beat_last_value;
    end
  end

  reg [255:0] difference_base;
  reg [271:0] difference_value;
  reg [127:0] difference_weight;
  reg         difference_last;

  always @(posedge stage_clock) begin
    difference_base   <= anchor_base;
    difference_value  <= anchor_difference;
    difference_weight <= fourth_weight;
    difference_last   <= fourth_last;
  end

  // ==========================================================================
  // Product stage 1: two 17 x 8 partial products per component
  // ==========================================================================

  wire [831:0] partial_products;

  generate
    for (chirp = 0; chirp < 16; chirp = chirp + 1) begin : g_partial
      wire signed [16:0] difference = difference_value[17*chirp +: 17];
      wire [15:0]        weight     = difference_weight[16*(chirp/2) +: 16];

      wire signed [25:0] product_low  = difference * $signed({1'b0, weight[7:0]});
      wire signed [25:0] product_high = difference * $signed({1'b0, weight[15:8]});

      assign partial_products[52*chirp +: 52] = {product_high, product_low};
    end
  endgenerate

  reg [255:0] product_base;
  reg [831:0] product_partial;
  reg         product_last;

  always @(posedge stage_clock) begin
    product_base    <= difference_base;
    product_partial <= partial_products;
    product_last    <= difference_last;
  end

  // ==========================================================================
  // Product stage 2: sum, round and saturate
  // ==========================================================================

  // Component index 2c is Q and 2c+1 is I of chirp c, matching the
  // {I, Q} order of both the sample and the difference register.
  wire [255:0] repaired;

  generate
    for (chirp = 0; chirp < 16; chirp = chirp + 1) begin : g_result
      wire signed [15:0] base         = product_base[16*chirp +: 16];
      wire signed [25:0] product_low  = product_partial[52*chirp +: 26];
      wire signed [25:0] product_high = product_partial[52*chirp + 26 +: 26];

      wire signed [34:0] total = {{3{base[15]}}, base, 16'd0}
                               + {{9{product_low[25]}}, product_low}
                               + {{1{product_high[25]}}, product_high, 8'd0}
                               + 35'sd32768;

      wire signed [18:0] shifted = total[34:16];
      wire               above   = ~shifted[18] & (|shifted[17:15]);
      wire               below   = shifted[18] & ~(&shifted[17:15]);

      assign repaired[16*chirp +: 16] = above ? 16'h7fff :
                                        below ? 16'h8000 : shifted[15:0];
    end
  endgenerate

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

  reg difference_valid;
  reg product_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      analysis_valid   <= 4'd0;
      difference_valid <= 1'b0;
      product_valid    <= 1'b0;
    end else if (advance_reg) begin
      analysis_valid   <= {analysis_valid[2:0], newest_valid};
      difference_valid <= analysis_valid[3];
      product_valid    <= difference_valid;
    end
  end

  // ==========================================================================
  // Output buffer and advance
  // ==========================================================================

  // Head and skid hold two beats. The pipeline advances next cycle only
  // if a beat then leaving the product stage is sure to find room, which
  // is known now because the head's send bit for next cycle is already
  // decided by the registered ready.
  reg         ready_copy;
  reg         head_valid;
  reg         skid_valid;
  reg         send;
  reg [255:0] head_data;
  reg         head_last;
  reg [255:0] skid_data;
  reg         skid_last;

  always @(posedge clk) begin
    ready_copy <= tout_ready;
  end

  wire       push       = advance_reg & product_valid;
  wire       head_stays = head_valid & ~send;
  wire       head_load  = ~head_stays & (skid_valid | push);
  wire       skid_load  = push & (head_stays | skid_valid);
  wire [1:0] occupancy  = {1'b0, head_valid} + {1'b0, skid_valid} + {1'b0, push} - {1'b0, send};

  wire head_valid_next  = (occupancy != 2'd0);
  wire skid_valid_next  = (occupancy == 2'd2);
  wire send_next        = head_valid_next & ready_copy;
  wire product_valid_up = advance_reg ? difference_valid : product_valid;

  assign advance_next = ~product_valid_up | ~skid_valid_next | send_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      advance_reg <= 1'b0;
      head_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      send        <= 1'b0;
    end else begin
      advance_reg <= advance_next;
      head_valid  <= head_valid_next;
      skid_valid  <= skid_valid_next;
      send        <= send_next;
    end
  end

  wire head_clock;
  wire skid_clock;

  ifm_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  ifm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always @(posedge head_clock) begin
    if (skid_valid) begin
      head_data <= skid_data;
      head_last <= skid_last;
    end else begin
      head_data <= repaired;
      head_last <= product_last;
    end
  end

  always @(posedge skid_clock) begin
    skid_data <= repaired;
    skid_last <= product_last;
  end

  assign advance    = advance_reg;
  assign tout_data  = head_data;
  assign tout_last  = head_last & send;
  assign tout_valid = send & rst_n;

endmodule
