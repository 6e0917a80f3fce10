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
  input  wire [31:0]   ahead_value,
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
  // issued bank read always finds the window ready to take it. The stage
  // registers load only on an advance that carries a valid beat into some
  // stage. An invalid stage is never read, so it may keep its old beat.
  reg       advance_reg;
  reg [3:0] analysis_valid;
  reg       difference_valid;
  reg       product_valid;

  wire stage_load = advance_reg & (newest_valid | (|analysis_valid) | difference_valid);
  wire stage_clock;

  ifm_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  // ==========================================================================
  // Flag window delay
  // ==========================================================================

  // Only the 40 clean bits and the position travel with the window. The run
  // analysis is done two beats before the beat reaches the current stage.
  reg [39:0] delay1_clean;
  reg [5:0]  delay1_position;
  reg        delay1_last;
  reg [39:0] delay2_clean;
  reg [5:0]  delay2_position;
  reg        delay2_last;

  always @(posedge stage_clock) begin
    delay1_clean    <= newest_clean;
    delay1_position <= newest_position;
    delay1_last     <= newest_last;
    delay2_clean    <= delay1_clean;
    delay2_position <= delay1_position;
    delay2_last     <= delay1_last;
  end

  // ==========================================================================
  // Run analysis: distances, mode and reciprocal
  // ==========================================================================

  // Distances are measured in chirps from the chirp being repaired. A
  // missing left anchor sits at chirp -1 and a missing right anchor at
  // chirp 512, so the run length is always k + r - 1. Distances saturate
  // at 63, far above the 32 at which a run is zero filled.
  reg [5:0] carry_distance;
  reg       carry_valid;

  wire       bin_start   = (delay2_position == 6'd0);
  wire [5:0] distance_in = bin_start ? 6'd1 : carry_distance;
  wire       anchor_in   = bin_start ? 1'b0 : carry_valid;

  // Lookahead anchor
  reg       ahead_found;
  reg [5:0] ahead_offset;
  integer   offset;

  always @(*) begin
    ahead_found  = 1'b0;
    ahead_offset = 6'd0;
    for (offset = 39; offset >= 8; offset = offset - 1) begin
      if (delay2_clean[offset]) begin
        ahead_found  = 1'b1;
        ahead_offset = offset;
      end
    end
  end

  wire [6:0] ahead_beat = {1'b0, delay2_position} + {4'd0, ahead_offset[5:3]};
  wire       ahead_real = ahead_found & ~ahead_beat[6];

  // Last clean chirp of the beat
  reg       beat_clean;
  reg [2:0] beat_last_index;
  integer   index;

  always @(*) begin
    beat_clean      = 1'b0;
    beat_last_index = 3'd0;
    for (index = 0; index < 8; index = index + 1) begin
      if (delay2_clean[index]) begin
        beat_clean      = 1'b1;
        beat_last_index = index;
      end
    end
  end

  wire [6:0] distance_step = {1'b0, distance_in} + 7'd8;

  always @(posedge clk) begin
    if (!rst_n) begin
      carry_distance <= 6'd1;
      carry_valid    <= 1'b0;
    end else if (advance_reg & analysis_valid[1]) begin
      if (beat_clean) begin
        carry_distance <= 6'd8 - {3'd0, beat_last_index};
        carry_valid    <= 1'b1;
      end else begin
        carry_distance <= distance_step[6] ? 6'd63 : distance_step[5:0];
        carry_valid    <= anchor_in;
      end
    end
  end

  // Per chirp. The base is the sample the output starts from: the chirp
  // itself, its left anchor, its right anchor or zero. Only interpolation
  // keeps its span, and so gets a weight.
  localparam BASE_OWN   = 2'd0;
  localparam BASE_LEFT  = 2'd1;
  localparam BASE_RIGHT = 2'd2;
  localparam BASE_ZERO  = 2'd3;

  wire [15:0]  mode_base;
  wire [39:0]  mode_step;
  wire [47:0]  mode_span;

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
          if (delay2_clean[position]) begin
            left_found = 1'b1;
            left_index = position;
          end
        end
        for (position = 7; position > chirp; position = position - 1) begin
          if (delay2_clean[position]) begin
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

      wire [6:0] span        = {1'b0, left_distance} + {1'b0, right_distance};
      wire       long_run    = (span > 7'd32);
      wire       flagged     = ~delay2_clean[chirp];
      wire       left        = left_found | anchor_in;
      wire       right       = right_found | ahead_real;
      wire       interpolate = flagged & ~long_run & left & right;
      wire       left_only   = flagged & ~long_run & left & ~right;
      wire       right_only  = flagged & ~long_run & ~left & right;

      assign mode_base[2*chirp +: 2]         = ~flagged                ? BASE_OWN   :
                                               interpolate | left_only ? BASE_LEFT  :
                                               right_only              ? BASE_RIGHT : BASE_ZERO;
      assign mode_step[5*chirp +: 5]         = left_distance[4:0];
      assign mode_span[6*chirp +: 6]         = interpolate ? span[5:0] : 6'd0;
    end
  endgenerate

  reg [15:0]  first_base;
  reg [39:0]  first_step;
  reg [47:0]  first_span;
  reg         first_last;

  always @(posedge stage_clock) begin
    first_base       <= mode_base;
    first_step       <= mode_step;
    first_span       <= mode_span;
    first_last       <= delay2_last;
  end

  // ==========================================================================
  // Reciprocal and weight w = k * Rn
  // ==========================================================================

  wire [127:0] chirp_weight;
  wire [7:0]   interpolated;

  generate
    for (chirp = 0; chirp < 8; chirp = chirp + 1) begin : g_weight
      reg [15:0] reciprocal;

      always @(*) begin
        case (first_span[6*chirp +: 6])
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

      wire [20:0] product = first_step[5*chirp +: 5] * reciprocal;

      assign chirp_weight[16*chirp +: 16] = product[15:0];
      assign interpolated[chirp]           = (first_span[6*chirp +: 6] != 6'd0);
    end
  endgenerate

  reg [15:0]  second_base;
  reg [127:0] second_weight;
  reg [7:0]   second_interpolated;
  reg         second_last;

  always @(posedge stage_clock) begin
    second_base         <= first_base;
    second_weight       <= chirp_weight;
    second_interpolated <= interpolated;
    second_last         <= first_last;
  end

  // ==========================================================================
  // Anchor chains and difference
  // ==========================================================================

  // The second stage lines up with the current beat. The left anchor of
  // each chirp is the last clean sample before it, seeded with the one
  // carried from earlier beats of the bin. The right anchor is the first
  // clean sample after it, seeded with the first clean sample ahead.
  reg [31:0] left_carry;
  reg [7:0]  current_clean;
  integer    source;

  always @(*) begin
    for (source = 0; source < 8; source = source + 1) begin
      current_clean[source] = (second_base[2*source +: 2] == BASE_OWN);
    end
  end

  reg [255:0] left_anchor;
  reg [255:0] right_anchor;
  reg [31:0]  left_run;
  reg [31:0]  right_run;

  always @(*) begin
    left_run = left_carry;
    for (source = 0; source < 8; source = source + 1) begin
      left_anchor[32*source +: 32] = left_run;
      if (current_clean[source]) begin
        left_run = beat_current[32*source +: 32];
      end
    end
    right_run = ahead_value;
    for (source = 7; source >= 0; source = source - 1) begin
      right_anchor[32*source +: 32] = right_run;
      if (current_clean[source]) begin
        right_run = beat_current[32*source +: 32];
      end
    end
  end

  always @(posedge stage_clock) begin
    if (analysis_valid[3]) begin
      left_carry <= left_run;
    end
  end

  wire [255:0] anchor_base;
  wire [271:0] anchor_difference;

  generate
    for (chirp = 0; chirp < 8; chirp = chirp + 1) begin : g_anchor
      wire [31:0] own   = beat_current[32*chirp +: 32];
      wire [31:0] left  = left_anchor[32*chirp +: 32];
      wire [31:0] right = right_anchor[32*chirp +: 32];
      wire [1:0]  base_mode = second_base[2*chirp +: 2];

      wire [31:0] base = (base_mode == BASE_OWN)   ? own   :
                         (base_mode == BASE_LEFT)  ? left  :
                         (base_mode == BASE_RIGHT) ? right : 32'd0;

      // The difference is held at zero outside interpolation. Its weight is
      // zero there anyway, but an anchor register that was never loaded
      // would otherwise carry an unknown value into a four-state simulation.
      wire               interpolate  = second_interpolated[chirp];
      wire signed [16:0] difference_i = interpolate ? $signed({right[31], right[31:16]}) - $signed({left[31], left[31:16]}) : 17'sd0;
      wire signed [16:0] difference_q = interpolate ? $signed({right[15], right[15:0]}) - $signed({left[15], left[15:0]}) : 17'sd0;

      assign anchor_base[32*chirp +: 32]       = base;
      assign anchor_difference[34*chirp +: 34] = {difference_i, difference_q};
    end
  endgenerate

  reg [255:0] difference_base;
  reg [271:0] difference_value;
  reg [127:0] difference_weight;
  reg         difference_last;

  always @(posedge stage_clock) begin
    difference_base   <= anchor_base;
    difference_value  <= anchor_difference;
    difference_weight <= second_weight;
    difference_last   <= second_last;
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // The weight is split into bytes. The high product takes the base and the
  // low product the rounding, and only bits 24:8 of the low sum are kept
  // because its bits 7:0 never carry into the result. Component index 2c is
  // Q and 2c+1 is I of chirp c, matching the {I, Q} order of both the sample
  // and the difference register.
  wire [415:0] partial_high;
  wire [271:0] partial_low;

  generate
    for (chirp = 0; chirp < 16; chirp = chirp + 1) begin : g_partial
      wire signed [15:0] base       = difference_base[16*chirp +: 16];
      wire signed [16:0] difference = difference_value[17*chirp +: 17];
      wire [15:0]        weight     = difference_weight[16*(chirp/2) +: 16];

      wire signed [24:0] high_product = difference * $signed({1'b0, weight[15:8]});
      wire signed [24:0] low_sum      = difference * $signed({1'b0, weight[7:0]}) + 25'sd32768;

      assign partial_high[26*chirp +: 26] = {{2{base[15]}}, base, 8'd0} + {high_product[24], high_product};
      assign partial_low[17*chirp +: 17]  = low_sum[24:8];
    end
  endgenerate

  reg [415:0] product_high;
  reg [271:0] product_low;
  reg         product_last;

  always @(posedge stage_clock) begin
    product_high <= partial_high;
    product_low  <= partial_low;
    product_last <= difference_last;
  end

  // ==========================================================================
  // Sum and saturate
  // ==========================================================================

  wire [255:0] repaired;

  generate
    for (chirp = 0; chirp < 16; chirp = chirp + 1) begin : g_result
      wire signed [25:0] high = product_high[26*chirp +: 26];
      wire signed [16:0] low  = product_low[17*chirp +: 17];

      wire signed [26:0] total = {high[25], high} + {{10{low[16]}}, low};

      wire signed [18:0] shifted = total[26:8];
      wire               above   = ~shifted[18] & (|shifted[17:15]);
      wire               below   = shifted[18] & ~(&shifted[17:15]);

      assign repaired[16*chirp +: 16] = above ? 16'h7fff :
                                        below ? 16'h8000 : shifted[15:0];
    end
  endgenerate

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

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

  // The head register is the partition's output register. The pipeline
  // advances next cycle only if a beat then leaving the product stage is
  // sure to find the head free, which is known now because the head's send
  // bit for next cycle is already decided by the registered ready.
  reg         ready_copy;
  reg         head_valid;
  reg         send;
  reg [255:0] head_data;
  reg         head_last;

  always @(posedge clk) begin
    ready_copy <= tout_ready;
  end

  wire push             = advance_reg & product_valid;
  wire head_valid_next  = (head_valid & ~send) | push;
  wire send_next        = head_valid_next & ready_copy;
  wire product_valid_up = advance_reg ? difference_valid : product_valid;

  assign advance_next = ~product_valid_up | ~head_valid_next | send_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      advance_reg <= 1'b0;
      head_valid  <= 1'b0;
      send        <= 1'b0;
    end else begin
      advance_reg <= advance_next;
      head_valid  <= head_valid_next;
      send        <= send_next;
    end
  end

  wire head_clock;

  ifm_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always @(posedge head_clock) begin
    head_data <= repaired;
    head_last <= product_last;
  end

  // Port copies of the send bit and of the last bit it qualifies. The
  // pipeline's own send register stands among the stage logic, and these
  // stand at the pins, so the output budget holds in all four instances.
  reg port_valid;
  reg port_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last  <= 1'b0;
    end else begin
      port_valid <= send_next;
      port_last  <= send_next & (push ? product_last : head_last);
    end
  end

  assign advance    = advance_reg;
  assign tout_data  = head_data;
  assign tout_last  = port_last;
  assign tout_valid = port_valid & rst_n;

endmodule
