// ============================================================================
// ifm_lane.v  Partition: detection, flag chain and tile repair
// ============================================================================

module ifm_lane #(
  parameter MEDIAN_TAPS = 11
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  input  wire [31:0]  rf_data,
  input  wire         rf_valid,
  input  wire         rf_frame_start,
  input  wire         rf_record_start,

  input  wire         chain_head,
  input  wire         chain_in_valid,
  input  wire         chain_in_first,
  input  wire [15:0]  chain_in_flags,
  output wire         chain_out_valid,
  output wire         chain_out_first,
  output wire [15:0]  chain_out_flags,

  input  wire [4:0]   cfg_segments,
  input  wire [6:0]   cfg_records,
  input  wire [11:0]  cfg_threshold,

  input  wire [255:0] tin_data,
  input  wire [1:0]   tin_flags,
  input  wire         tin_valid,
  input  wire         tin_last,
  output wire         tin_ready,

  output wire [255:0] tout_data,
  output wire         tout_valid,
  output wire         tout_last,
  input  wire         tout_ready
);

  // ==========================================================================
  // Reset entry register
  // ==========================================================================

  // A one-stage kit flop, kept out of the scan chains like the top's
  // reset synchronizer, so that shifting never pulses the lane reset.
  wire reset_n;

  ifm_sync #(
    .STAGES (1)
  ) u_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n)
  );

  // Chains are stitched by the layout flow
  assign scan_out = 4'd0;

  // ==========================================================================
  // Configuration entry register
  // ==========================================================================

  reg [4:0]  segments;
  reg [6:0]  records;
  reg [11:0] threshold;

  always @(posedge clk) begin
    segments  <= cfg_segments;
    records   <= cfg_records;
    threshold <= cfg_threshold;
  end

  // ==========================================================================
  // Detection
  // ==========================================================================

  wire        magnitude_valid;
  wire [11:0] magnitude;
  wire        magnitude_frame_start;
  wire        magnitude_record_start;

  ifm_logmag u_logmag (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .in_valid         (rf_valid),
    .in_data          (rf_data),
    .in_frame_start   (rf_frame_start),
    .in_record_start  (rf_record_start),
    .out_valid        (magnitude_valid),
    .out_lm           (magnitude),
    .out_frame_start  (magnitude_frame_start),
    .out_record_start (magnitude_record_start)
  );

  wire        median_valid;
  wire [11:0] median;
  wire        median_frame_start;
  wire        median_record_start;

  ifm_median #(
    .TAPS (MEDIAN_TAPS)
  ) u_median (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .in_valid         (magnitude_valid),
    .in_lm            (magnitude),
    .in_frame_start   (magnitude_frame_start),
    .in_record_start  (magnitude_record_start),
    .out_valid        (median_valid),
    .out_med          (median),
    .out_frame_start  (median_frame_start),
    .out_record_start (median_record_start)
  );

  wire        decision_valid;
  wire        decision_first;
  wire [15:0] decision_flags;

  ifm_floor u_floor (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_segments    (segments),
    .cfg_records     (records),
    .cfg_threshold   (threshold),
    .in_valid        (median_valid),
    .in_med          (median),
    .in_frame_start  (median_frame_start),
    .in_record_start (median_record_start),
    .dec_valid       (decision_valid),
    .dec_first       (decision_first),
    .dec_flags       (decision_flags)
  );

  // ==========================================================================
  // Flag chain
  // ==========================================================================

  wire chain_valid;

  ifm_chain u_chain (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .chain_head      (chain_head),
    .own_valid       (decision_valid),
    .own_first       (decision_first),
    .own_flags       (decision_flags),
    .chain_in_valid  (chain_in_valid),
    .chain_in_first  (chain_in_first),
    .chain_in_flags  (chain_in_flags),
    .chain_out_valid (chain_valid),
    .chain_out_first (chain_out_first),
    .chain_out_flags (chain_out_flags)
  );

  assign chain_out_valid = chain_valid & reset_n;

  // ==========================================================================
  // Tile store
  // ==========================================================================

  wire         write_enable;
  wire         write_slot;
  wire [31:0]  write_address;
  wire [255:0] write_data;
  wire [1:0]   slot_full;
  wire [1:0]   slot_release;
  wire [1:0]   flag_rotate;
  wire [39:0]  slot0_flags;
  wire [39:0]  slot1_flags;

  ifm_tile_write u_tile_write (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .tin_data      (tin_data),
    .tin_flags     (tin_flags),
    .tin_valid     (tin_valid),
    .tin_last      (tin_last),
    .tin_ready     (tin_ready),
    .write_enable  (write_enable),
    .write_slot    (write_slot),
    .write_address (write_address),
    .write_data    (write_data),
    .slot_full     (slot_full),
    .slot_release  (slot_release),
    .flag_rotate   (flag_rotate),
    .slot0_flags   (slot0_flags),
    .slot1_flags   (slot1_flags)
  );

  wire         read_enable;
  wire         read_slot;
  wire [7:0]   read_address;
  wire [511:0] read_data;

  ifm_bank_array u_bank_array (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_slot    (write_slot),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Tile read and repair
  // ==========================================================================

  wire          advance;
  wire          advance_next;
  wire [255:0]  beat_current;
  wire [31:0]   ahead_value;
  wire          newest_valid;
  wire          newest_last;
  wire [5:0]    newest_position;
  wire [39:0]   newest_clean;

  ifm_tile_read u_tile_read (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .slot_full       (slot_full),
    .slot_release    (slot_release),
    .slot0_flags     (slot0_flags),
    .slot1_flags     (slot1_flags),
    .flag_rotate     (flag_rotate),
    .read_enable     (read_enable),
    .read_slot       (read_slot),
    .read_address    (read_address),
    .read_data       (read_data),
    .advance         (advance),
    .advance_next    (advance_next),
    .beat_current    (beat_current),
    .ahead_value     (ahead_value),
    .newest_valid    (newest_valid),
    .newest_last     (newest_last),
    .newest_position (newest_position),
    .newest_clean    (newest_clean)
  );

  ifm_repair u_repair (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .advance_next    (advance_next),
    .beat_current    (beat_current),
    .ahead_value     (ahead_value),
    .newest_valid    (newest_valid),
    .newest_last     (newest_last),
    .newest_position (newest_position),
    .newest_clean    (newest_clean),
    .tout_data       (tout_data),
    .tout_valid      (tout_valid),
    .tout_last       (tout_last),
    .tout_ready      (tout_ready)
  );

endmodule
