// ============================================================================
// window_reads.sv  Lookahead window outputs that the repair reads
// ============================================================================

// Two copies of the tile read take the same slots, flags and advances. Copy
// b has its window gate enabled on every advance, and it sees the bank data
// of the slot that copy a read only in the cycle after that read, with any
// other data in every other cycle and half. The repair reads the window's
// outputs only beside a valid beat: the newest fields when newest_valid is
// high, the current beat in its last analysis stage, and the ahead value only
// when the current beat's right anchor lies inside its bin.
module window_reads (
  input wire         clk,
  input wire         rst_n,
  input wire         advance_next,
  input wire [1:0]   fill,
  input wire [511:0] fill_flags,
  input wire [511:0] read_data,
  input wire [511:0] other_data
);

  // --------------------------------------------------------------------------
  // Advance, slots and flags
  // --------------------------------------------------------------------------

  // The repair registers its advance, and a slot stays full from its last
  // beat until the read releases it.
  reg         advance;
  reg [1:0]   full;
  reg [511:0] flags0;
  reg [511:0] flags1;

  wire [1:0] release_a;
  wire [1:0] rotate_a;

  always @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      full    <= 2'b00;
    end else begin
      advance <= advance_next;
      full    <= (full & ~release_a) | fill;
    end
  end

  always @(posedge clk) begin
    if (fill[0] & ~full[0]) begin
      flags0 <= fill_flags;
    end else if (rotate_a[0]) begin
      flags0 <= {flags0[7:0], flags0[511:8]};
    end
    if (fill[1] & ~full[1]) begin
      flags1 <= fill_flags;
    end else if (rotate_a[1]) begin
      flags1 <= {flags1[7:0], flags1[511:8]};
    end
  end

  // --------------------------------------------------------------------------
  // Two tile reads
  // --------------------------------------------------------------------------

  wire         read_enable_a;
  wire         read_slot_a;
  wire [7:0]   read_address_a;
  wire [255:0] current_a;
  wire [31:0]  ahead_a;
  wire         newest_valid_a;
  wire         newest_last_a;
  wire [5:0]   newest_position_a;
  wire [39:0]  newest_clean_a;

  wire         read_enable_b;
  wire         read_slot_b;
  wire [7:0]   read_address_b;
  wire [1:0]   release_b;
  wire [1:0]   rotate_b;
  wire [255:0] current_b;
  wire [31:0]  ahead_b;
  wire         newest_valid_b;
  wire         newest_last_b;
  wire [5:0]   newest_position_b;
  wire [39:0]  newest_clean_b;

  ifm_tile_read u_read_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .slot_full       (full),
    .slot_release    (release_a),
    .slot0_flags     (flags0[39:0]),
    .slot1_flags     (flags1[39:0]),
    .flag_rotate     (rotate_a),
    .read_enable     (read_enable_a),
    .read_slot       (read_slot_a),
    .read_address    (read_address_a),
    .read_data       (read_data),
    .advance         (advance),
    .advance_next    (advance_next),
    .beat_current    (current_a),
    .ahead_value     (ahead_a),
    .newest_valid    (newest_valid_a),
    .newest_last     (newest_last_a),
    .newest_position (newest_position_a),
    .newest_clean    (newest_clean_a)
  );

  // The bank data of the slot read, one cycle after the read
  wire         issued_a      = u_read_a.issued_valid;
  wire         issued_slot_a = u_read_a.issued_slot;
  wire [511:0] data_b        = !issued_a     ? other_data :
                               issued_slot_a ? {read_data[511:256], other_data[255:0]} :
                                               {other_data[511:256], read_data[255:0]};

  ifm_tile_read u_read_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .slot_full       (full),
    .slot_release    (release_b),
    .slot0_flags     (flags0[39:0]),
    .slot1_flags     (flags1[39:0]),
    .flag_rotate     (rotate_b),
    .read_enable     (read_enable_b),
    .read_slot       (read_slot_b),
    .read_address    (read_address_b),
    .read_data       (data_b),
    .advance         (advance),
    .advance_next    (advance_next),
    .beat_current    (current_b),
    .ahead_value     (ahead_b),
    .newest_valid    (newest_valid_b),
    .newest_last     (newest_last_b),
    .newest_position (newest_position_b),
    .newest_clean    (newest_clean_b)
  );

  // --------------------------------------------------------------------------
  // Current stage as the repair sees it
  // --------------------------------------------------------------------------

  // The repair's analysis valid bits shift on the same advance, so its last
  // analysis stage holds the beat of the window's current stage. Its flag
  // window travels beside it through the repair's delay registers.
  reg        current_valid;
  reg [5:0]  ahead3_position;
  reg [5:0]  ahead2_position;
  reg [5:0]  ahead1_position;
  reg [5:0]  current_position;
  reg [39:0] ahead3_clean;
  reg [39:0] ahead2_clean;
  reg [39:0] ahead1_clean;
  reg [39:0] current_clean;

  always @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (advance) begin
      current_valid <= u_read_a.ahead_valid[1];
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      ahead3_position  <= newest_position_a;
      ahead2_position  <= ahead3_position;
      ahead1_position  <= ahead2_position;
      current_position <= ahead1_position;
      ahead3_clean     <= newest_clean_a;
      ahead2_clean     <= ahead3_clean;
      ahead1_clean     <= ahead2_clean;
      current_clean    <= ahead1_clean;
    end
  end

  // Right anchor ahead of the current beat, as the repair finds it
  reg       ahead_found;
  reg [5:0] ahead_offset;
  integer   offset;

  always @(*) begin
    ahead_found  = 1'b0;
    ahead_offset = 6'd0;
    for (offset = 39; offset >= 8; offset = offset - 1) begin
      if (current_clean[offset]) begin
        ahead_found  = 1'b1;
        ahead_offset = offset;
      end
    end
  end

  wire [6:0] ahead_beat = {1'b0, current_position} + {4'd0, ahead_offset[5:3]};
  wire       ahead_used = current_valid & ahead_found & ~ahead_beat[6];

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  wire [3:1] ahead_valid_a = u_read_a.ahead_valid;

  always @(*) begin
    if (started) begin

      // read sequence and valid bits
      assert (read_enable_a == read_enable_b);
      assert (read_slot_a == read_slot_b);
      assert (read_address_a == read_address_b);
      assert (release_a == release_b);
      assert (rotate_a == rotate_b);
      assert (newest_valid_a == newest_valid_b);
      assert (u_read_a.issued_valid == u_read_b.issued_valid);
      assert (ahead_valid_a == u_read_b.ahead_valid);

      // fields that the repair reads
      if (newest_valid_a) begin
        assert (newest_last_a == newest_last_b);
        assert (newest_position_a == newest_position_b);
        assert (newest_clean_a == newest_clean_b);
      end
      if (current_valid) begin
        assert (current_a == current_b);
      end
      if (ahead_used) begin
        assert (ahead_a == ahead_b);
      end

      // stages behind them
      if (u_read_a.issued_valid) begin
        assert (u_read_a.issued_slot == u_read_b.issued_slot);
        assert (u_read_a.issued_bin == u_read_b.issued_bin);
        assert (u_read_a.issued_position == u_read_b.issued_position);
        assert (u_read_a.issued_last == u_read_b.issued_last);
        assert (u_read_a.issued_clean == u_read_b.issued_clean);
      end
      if (newest_valid_a) begin
        assert (u_read_a.newest_beat == u_read_b.newest_beat);
      end
      if (ahead_valid_a[3]) begin
        assert (u_read_a.ahead3_beat == u_read_b.ahead3_beat);
        assert (u_read_a.ahead3_first == u_read_b.ahead3_first);
        assert (u_read_a.ahead3_has_clean == u_read_b.ahead3_has_clean);
      end
      if (ahead_valid_a[2]) begin
        assert (u_read_a.ahead2_beat == u_read_b.ahead2_beat);
        assert (u_read_a.ahead2_first == u_read_b.ahead2_first);
        assert (u_read_a.ahead2_has_clean == u_read_b.ahead2_has_clean);
      end
      if (ahead_valid_a[1]) begin
        assert (u_read_a.ahead1_beat == u_read_b.ahead1_beat);
        assert (u_read_a.ahead1_first == u_read_b.ahead1_first);
        assert (u_read_a.ahead1_has_clean == u_read_b.ahead1_has_clean);
      end

      // A slot is read only while full, and released after its last beat
      assert (u_read_a.step == 8'd0 || full[u_read_a.slot]);
      assert (!release_a[0] || (u_read_a.step == 8'd0 && u_read_a.slot));
      assert (!release_a[1] || (u_read_a.step == 8'd0 && !u_read_a.slot));

      // Inside a slot every advance brings a read, and every read is taken
      // by the next advance.
      assert (!(advance && u_read_a.step != 8'd0) || u_read_a.issued_valid);
      assert (!u_read_a.issued_valid || advance);

      // Inside a bin the beats after a valid one follow it without a gap,
      // and each sees the flag window of the one before it moved by a beat.
      if (current_valid && current_position != 6'd63) begin
        assert (ahead_valid_a[1] && ahead1_position == current_position + 6'd1);
        assert (ahead1_clean[31:0] == current_clean[39:8]);
      end
      if (ahead_valid_a[1] && ahead1_position != 6'd63) begin
        assert (ahead_valid_a[2] && ahead2_position == ahead1_position + 6'd1);
        assert (ahead2_clean[31:0] == ahead1_clean[39:8]);
      end
      if (ahead_valid_a[2] && ahead2_position != 6'd63) begin
        assert (ahead_valid_a[3] && ahead3_position == ahead2_position + 6'd1);
        assert (ahead3_clean[31:0] == ahead2_clean[39:8]);
      end
      if (ahead_valid_a[3] && ahead3_position != 6'd63) begin
        assert (newest_valid_a && newest_position_a == ahead3_position + 6'd1);
        assert (newest_clean_a[31:0] == ahead3_clean[39:8]);
      end
      if (newest_valid_a && newest_position_a != 6'd63) begin
        if (u_read_a.issued_valid) begin
          assert (u_read_a.issued_position == newest_position_a + 6'd1);
          assert (u_read_a.issued_clean[31:0] == newest_clean_a[39:8]);
        end else begin
          assert (full[u_read_a.slot] && u_read_a.step[5:0] == newest_position_a + 6'd1);
          assert (u_read_a.window_clean[31:0] == newest_clean_a[39:8]);
        end
      end
      if (u_read_a.issued_valid && u_read_a.issued_position != 6'd63) begin
        assert (full[u_read_a.slot] && u_read_a.step[5:0] == u_read_a.issued_position + 6'd1);
        assert (u_read_a.window_clean[31:0] == u_read_a.issued_clean[39:8]);
      end

      // each ahead stage's own first clean sample
      if (ahead_valid_a[3]) begin
        assert (u_read_a.ahead3_has_clean == |ahead3_clean[7:0]);
      end
      if (ahead_valid_a[2]) begin
        assert (u_read_a.ahead2_has_clean == |ahead2_clean[7:0]);
      end
      if (ahead_valid_a[1]) begin
        assert (u_read_a.ahead1_has_clean == |ahead1_clean[7:0]);
      end
    end
  end

endmodule
