// ============================================================================
// ifm_floor.v  Segment floors, frame reference and chirp flags
// ============================================================================

module ifm_floor (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [4:0]  cfg_segments,
  input  wire [6:0]  cfg_records,
  input  wire [11:0] cfg_threshold,
  input  wire        in_valid,
  input  wire [11:0] in_med,
  input  wire        in_frame_start,
  input  wire        in_record_start,
  output wire        dec_valid,
  output wire        dec_first,
  output wire [15:0] dec_flags
);

  localparam LAST_CHIRP = 9'd511;

  // --------------------------------------------------------------------------
  // Frame geometry and counters
  // --------------------------------------------------------------------------

  reg        active;
  reg [4:0]  frame_segments;
  reg [6:0]  frame_records;
  reg [11:0] frame_threshold;
  reg        record_open;
  reg [9:0]  bin;
  reg [6:0]  record;
  reg [8:0]  chirp;
  reg [17:0] segment_sum;

  wire frame_first  = in_valid & in_frame_start;
  wire record_first = in_valid & active & in_record_start & ~in_frame_start;
  wire record_begin = frame_first | record_first;
  wire sample_used  = frame_first | (in_valid & active & (in_record_start | record_open));

  wire [9:0]  bin_now     = record_begin ? 10'd0 : bin;
  wire [3:0]  segment_now = bin_now[9:6];
  wire        segment_end = sample_used & (bin_now[5:0] == 6'd63);
  wire [17:0] sum_now     = (bin_now[5:0] == 6'd0) ? {6'd0, in_med} : segment_sum + {6'd0, in_med};

  wire last_record  = (record == frame_records - 1'b1);
  wire last_segment = ({1'b0, segment_now} == frame_segments - 1'b1);
  wire last_chirp   = (chirp == LAST_CHIRP);

  // Record ends: after its last segment, or cut short by the next record start
  wire record_cut  = record_first & record_open;
  wire record_done = segment_end & last_segment;
  wire chirp_end   = (record_cut | record_done) & last_record;
  wire frame_end   = chirp_end & last_chirp;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (frame_first) begin
      active <= 1'b1;
    end else if (frame_end) begin
      active <= 1'b0;
    end
  end

  // Record clock
  wire record_clock;

  ifm_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_begin),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always @(posedge record_clock) begin
    if (frame_first) begin
      frame_segments  <= cfg_segments;
      frame_records   <= cfg_records;
      frame_threshold <= cfg_threshold;
    end
  end

  always @(posedge record_clock) begin
    if (frame_first) begin
      record <= 7'd0;
      chirp  <= 9'd0;
    end else if (last_record) begin
      record <= 7'd0;
      chirp  <= chirp + 1'b1;
    end else begin
      record <= record + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (record_begin) begin
      record_open <= 1'b1;
    end else if (record_done) begin
      record_open <= 1'b0;
    end
  end

  // Sample clock
  wire sample_clock;

  ifm_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_used),
    .scan_en   (scan_en),
    .gated_clk (sample_clock)
  );

  always @(posedge sample_clock) begin
    bin         <= bin_now + 1'b1;
    segment_sum <= sum_now;
  end

  // --------------------------------------------------------------------------
  // Event stage: floor, marker and decision points
  // --------------------------------------------------------------------------

  // Markers carry the frame geometry {R, S} in the floor field, so every
  // later stage sees the geometry of its own frame. The value and segment
  // are read only beside a marker or floor bit, which a used sample raises,
  // so they load on the sample clock.
  reg        event_valid;
  reg        event_marker;
  reg        event_floor;
  reg        event_chirp_end;
  reg        event_frame_end;
  reg [11:0] event_value;
  reg [3:0]  event_segment;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= frame_first | segment_end | chirp_end;
    end
  end

  always @(posedge clk) begin
    event_marker    <= frame_first;
    event_floor     <= segment_end & ~frame_first;
    event_chirp_end <= chirp_end & ~frame_first;
    event_frame_end <= frame_end & ~frame_first;
  end

  always @(posedge sample_clock) begin
    event_segment <= segment_now;
    if (frame_first) begin
      event_value <= {cfg_records, cfg_segments};
    end else begin
      event_value <= sum_now[17:6];
    end
  end

  // --------------------------------------------------------------------------
  // Frame accumulators
  // --------------------------------------------------------------------------

  reg [26:0] accumulator [0:15];
  reg [26:0] accumulator_selected;
  reg [11:0] compare_threshold;
  reg [4:0]  compare_segments;
  reg [6:0]  compare_records;
  integer    segment;

  // The accumulator is selected a cycle ahead, while its floor is summed.
  // Floors of one segment come at least 64 samples apart, so the selected
  // copy is never stale.
  always @(posedge sample_clock) begin
    accumulator_selected <= accumulator[segment_now];
  end

  wire [26:0] accumulator_sum = accumulator_selected + {15'd0, event_value};

  // Accumulator clock
  wire accumulator_load = event_valid & (event_marker | event_floor);
  wire accumulator_clock;

  ifm_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulator_load),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clock)
  );

  always @(posedge accumulator_clock) begin
    for (segment = 0; segment < 16; segment = segment + 1) begin
      if (event_marker) begin
        accumulator[segment] <= 27'd0;
      end else if (event_segment == segment[3:0]) begin
        accumulator[segment] <= accumulator_sum;
      end
    end
  end

  always @(posedge accumulator_clock) begin
    if (event_marker) begin
      compare_threshold <= frame_threshold;
      compare_segments  <= event_value[4:0];
      compare_records   <= event_value[11:5];
    end
  end

  // --------------------------------------------------------------------------
  // Compare, stage 1: difference and reference select
  // --------------------------------------------------------------------------

  reg [26:0] reference_sum [0:15];
  reg [15:0] reference_valid;
  reg [6:0]  reference_records;

  reg        difference_valid;
  reg        difference_marker;
  reg        difference_chirp_end;
  reg        difference_frame_end;
  reg        difference_candidate;
  reg [11:0] difference;
  reg [26:0] difference_reference;
  reg [3:0]  difference_segment;

  wire above_threshold = (event_value > compare_threshold);

  always @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= event_valid;
    end
  end

  always @(posedge clk) begin
    difference_marker    <= event_marker;
    difference_chirp_end <= event_chirp_end;
    difference_frame_end <= event_frame_end;
    difference_candidate <= event_floor & above_threshold & reference_valid[event_segment];
  end

  // The value fields of this stage and the next are read only beside a
  // marker or candidate bit, so each loads only when one can follow. The
  // bits themselves load in every cycle, because the floor bit may be high
  // without valid after a reset.
  wire difference_clock;

  ifm_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (event_marker | event_floor),
    .scan_en   (scan_en),
    .gated_clk (difference_clock)
  );

  always @(posedge difference_clock) begin
    difference_reference <= reference_sum[event_segment];
    difference_segment   <= event_segment;
    if (event_marker) begin
      difference <= event_value;
    end else begin
      difference <= event_value - compare_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Frame reference
  // --------------------------------------------------------------------------

  // The decision of chirp 511 reaches this stage one cycle after its last
  // floor entered the accumulator.
  wire reference_load = difference_valid & difference_frame_end;
  wire reference_clock;

  ifm_clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (reference_load),
    .scan_en   (scan_en),
    .gated_clk (reference_clock)
  );

  always @(posedge reference_clock) begin
    for (segment = 0; segment < 16; segment = segment + 1) begin
      reference_sum[segment] <= accumulator[segment];
    end
    reference_records <= compare_records;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reference_valid <= 16'd0;
    end else if (reference_load) begin
      for (segment = 0; segment < 16; segment = segment + 1) begin
        reference_valid[segment] <= (segment < compare_segments);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compare, stage 2: scaled difference
  // --------------------------------------------------------------------------

  reg        product_valid;
  reg        product_marker;
  reg        product_chirp_end;
  reg        product_candidate;
  reg [18:0] product;
  reg [26:0] product_reference;
  reg [3:0]  product_segment;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= difference_valid;
    end
  end

  always @(posedge clk) begin
    product_marker    <= difference_marker;
    product_chirp_end <= difference_chirp_end;
    product_candidate <= difference_candidate;
  end

  wire product_clock;

  ifm_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (difference_marker | difference_candidate),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  always @(posedge product_clock) begin
    product_reference <= difference_reference;
    product_segment   <= difference_segment;
    if (difference_marker) begin
      product <= {7'd0, difference};
    end else begin
      product <= difference * reference_records;
    end
  end

  // --------------------------------------------------------------------------
  // Compare, stage 3: flag and chirp decision
  // --------------------------------------------------------------------------

  wire        flag          = product_candidate & ({product, 9'd0} > {1'b0, product_reference});
  wire [15:0] segment_flag  = {15'd0, flag} << product_segment;
  reg  [15:0] chirp_flags;

  always @(posedge clk) begin
    if (product_valid) begin
      if (product_marker | product_chirp_end) begin
        chirp_flags <= 16'd0;
      end else begin
        chirp_flags <= chirp_flags | segment_flag;
      end
    end
  end

  reg        decision_valid;
  reg        decision_first;
  reg [15:0] decision_flags;

  always @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_first <= 1'b0;
    end else begin
      decision_valid <= product_valid & (product_marker | product_chirp_end);
      decision_first <= product_valid & product_marker;
    end
  end

  always @(posedge clk) begin
    if (product_marker) begin
      decision_flags <= {4'd0, product[11:0]};
    end else begin
      decision_flags <= chirp_flags | segment_flag;
    end
  end

  assign dec_valid = decision_valid;
  assign dec_first = decision_first;
  assign dec_flags = decision_flags;

endmodule
