// ============================================================================
// ifm_median.v  Running median, sorted insert and evict
// ============================================================================

module ifm_median #(
  parameter TAPS = 15
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [11:0] in_lm,
  input  wire        in_frame_start,
  input  wire        in_record_start,
  output wire        out_valid,
  output wire [11:0] out_med,
  output wire        out_frame_start,
  output wire        out_record_start
);

  localparam AGE_BITS = 5;
  localparam MIDDLE   = (TAPS - 1) / 2;

  // --------------------------------------------------------------------------
  // Window, ascending, with the age of every entry
  // --------------------------------------------------------------------------

  reg [11:0]         window_value [0:TAPS-1];
  reg [AGE_BITS-1:0] window_age   [0:TAPS-1];

  wire record_first = in_frame_start | in_record_start;

  // --------------------------------------------------------------------------
  // Compare and evict position
  // --------------------------------------------------------------------------

  // not_above[i]: entry i sorts at or below the new sample
  // evict_above[i]: the oldest entry is at position i or above
  reg [TAPS:0]   not_above;
  reg [TAPS-1:0] oldest;
  reg [TAPS:0]   evict_above;
  integer        slot;

  always @(*) begin
    for (slot = 0; slot < TAPS; slot = slot + 1) begin
      not_above[slot] = (window_value[slot] <= in_lm);
      oldest[slot]    = (window_age[slot] == TAPS - 1);
    end
    not_above[TAPS] = 1'b0;

    evict_above[TAPS] = 1'b0;
    for (slot = TAPS - 1; slot >= 0; slot = slot - 1) begin
      evict_above[slot] = evict_above[slot+1] | oldest[slot];
    end
  end

  // --------------------------------------------------------------------------
  // Insert and evict
  // --------------------------------------------------------------------------

  // The window without its oldest entry is shifted down from the evicted
  // slot, and the new sample goes between the entries below and above it.
  // Slot j keeps its entry, takes the one above, the one below, or the new
  // sample.
  reg [11:0]         next_value [0:TAPS-1];
  reg [AGE_BITS-1:0] next_age   [0:TAPS-1];
  reg                below_sample;
  reg                above_sample;

  always @(*) begin
    for (slot = 0; slot < TAPS; slot = slot + 1) begin

      // Compacted entry at this slot sorts at or below the sample
      if (evict_above[slot+1]) begin
        below_sample = not_above[slot];
      end else begin
        below_sample = not_above[slot+1];
      end

      // Compacted entry one slot lower sorts above the sample
      if (slot == 0) begin
        above_sample = 1'b0;
      end else if (evict_above[slot]) begin
        above_sample = ~not_above[slot-1];
      end else begin
        above_sample = ~not_above[slot];
      end

      if (below_sample) begin
        if (evict_above[slot+1]) begin
          next_value[slot] = window_value[slot];
          next_age[slot]   = window_age[slot] + 1'b1;
        end else begin
          next_value[slot] = window_value[(slot + 1) % TAPS];
          next_age[slot]   = window_age[(slot + 1) % TAPS] + 1'b1;
        end
      end else if (above_sample) begin
        if (evict_above[slot]) begin
          next_value[slot] = window_value[(slot + TAPS - 1) % TAPS];
          next_age[slot]   = window_age[(slot + TAPS - 1) % TAPS] + 1'b1;
        end else begin
          next_value[slot] = window_value[slot];
          next_age[slot]   = window_age[slot] + 1'b1;
        end
      end else begin
        next_value[slot] = in_lm;
        next_age[slot]   = {AGE_BITS{1'b0}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window update
  // --------------------------------------------------------------------------

  // Window clock
  wire window_clock;

  ifm_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  // A record start fills the window with copies of its sample. The ages
  // only need to be distinct, so the slot number is used.
  always @(posedge window_clock) begin
    for (slot = 0; slot < TAPS; slot = slot + 1) begin
      if (record_first) begin
        window_value[slot] <= in_lm;
        window_age[slot]   <= slot[AGE_BITS-1:0];
      end else begin
        window_value[slot] <= next_value[slot];
        window_age[slot]   <= next_age[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  reg median_valid;
  reg median_frame_start;
  reg median_record_start;

  always @(posedge clk) begin
    if (!rst_n) begin
      median_valid <= 1'b0;
    end else begin
      median_valid <= in_valid;
    end
  end

  // The markers are read only with valid
  always @(posedge window_clock) begin
    median_frame_start  <= in_frame_start;
    median_record_start <= in_record_start;
  end

  assign out_valid        = median_valid;
  assign out_med          = window_value[MIDDLE];
  assign out_frame_start  = median_frame_start;
  assign out_record_start = median_record_start;

endmodule
