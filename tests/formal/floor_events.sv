// ============================================================================
// floor_events.sv  Floor events outside valid events
// ============================================================================

// The event stage's floor bit is registered without the reset, so in the
// cycle after a reset edge it can be high while its valid bit is low. Such
// a bit must never meet an accumulator that is used before the next marker
// clears the accumulators.
module floor_events (
  input wire        clk,
  input wire        rst_n,
  input wire [4:0]  cfg_segments,
  input wire [6:0]  cfg_records,
  input wire [11:0] cfg_threshold,
  input wire        in_valid,
  input wire [11:0] in_med,
  input wire        in_frame_start,
  input wire        in_record_start
);

  ifm_floor u_floor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_segments    (cfg_segments),
    .cfg_records     (cfg_records),
    .cfg_threshold   (cfg_threshold),
    .in_valid        (in_valid),
    .in_med          (in_med),
    .in_frame_start  (in_frame_start),
    .in_record_start (in_record_start),
    .dec_valid       (),
    .dec_first       (),
    .dec_flags       ()
  );

  wire event_valid          = u_floor.event_valid;
  wire event_marker         = u_floor.event_marker;
  wire event_floor          = u_floor.event_floor;
  wire event_frame_end      = u_floor.event_frame_end;
  wire difference_valid     = u_floor.difference_valid;
  wire difference_frame_end = u_floor.difference_frame_end;

  // The bench and the top start with a reset
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // A floor bit without valid since the last clearing marker
  reg stray = 1'b0;

  always @(posedge clk) begin
    if (event_valid & event_marker) begin
      stray <= 1'b0;
    end else if (event_floor & ~event_valid) begin
      stray <= 1'b1;
    end
  end

  // Until the accumulators are cleared, no floor is summed into them and no
  // reference is taken from them.
  always @(*) begin
    if (started) begin
      assert (!(event_floor & ~event_valid) || !u_floor.active);
      if (stray) begin
        assert (!(event_valid & (event_floor | event_frame_end)));
        assert (!(difference_valid & difference_frame_end));
        assert (!u_floor.active || (event_valid & event_marker));
      end
    end
  end

endmodule
