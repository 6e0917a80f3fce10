// ============================================================================
// ifm_tile_write.v  Tile input, slot fill and slot flag registers
// ============================================================================

module ifm_tile_write (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [255:0] tin_data,
  input  wire [1:0]   tin_flags,
  input  wire         tin_valid,
  input  wire         tin_last,
  output wire         tin_ready,

  output wire         write_enable,
  output wire         write_slot,
  output wire [31:0]  write_address,
  output wire [255:0] write_data,

  output wire [1:0]   slot_full,
  input  wire [1:0]   slot_release,
  input  wire [1:0]   flag_rotate,
  output wire [39:0]  slot0_flags,
  output wire [39:0]  slot1_flags
);

  // --------------------------------------------------------------------------
  // Entry register
  // --------------------------------------------------------------------------

  // Port inputs go straight into flops; the lane reset qualifies them after.
  reg [255:0] entry_data;
  reg [1:0]   entry_flags;
  reg         entry_valid_raw;
  reg         entry_last;

  always @(posedge clk) begin
    entry_data      <= tin_data;
    entry_flags     <= tin_flags;
    entry_valid_raw <= tin_valid;
    entry_last      <= tin_last;
  end

  wire entry_valid = entry_valid_raw & rst_n;

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  reg       fill_slot;
  reg [7:0] beat;
  reg [1:0] full;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= 1'b0;
      beat      <= 8'd0;
    end else if (entry_valid) begin
      if (entry_last) begin
        fill_slot <= ~fill_slot;
        beat      <= 8'd0;
      end else begin
        beat <= beat + 8'd1;
      end
    end
  end

  wire [1:0] slot_done;

  assign slot_done[0] = entry_valid & entry_last & (fill_slot == 1'b0);
  assign slot_done[1] = entry_valid & entry_last & (fill_slot == 1'b1);

  always @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
    end else begin
      full <= (full & ~slot_release) | slot_done;
    end
  end

  assign slot_full = full;

  // --------------------------------------------------------------------------
  // Flow control
  // --------------------------------------------------------------------------

  // Up to four beats can still be on their way when ready falls (one at
  // the pins now, one in the dealer's lane register and two sent on the
  // dealer's registered copy), because the top registers the broadcast
  // once more beside each pair. Ready is therefore held only while five
  // or more beats of room remain.
  wire       fill_free  = ~full[fill_slot];
  wire       other_free = ~full[~fill_slot];
  wire [8:0] filled     = {1'b0, beat} + {8'd0, entry_valid};
  wire       room       = other_free | (fill_free & (filled <= 9'd251));

  reg ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= room;
    end
  end

  assign tin_ready = ready & rst_n;

  // --------------------------------------------------------------------------
  // Bank write port
  // --------------------------------------------------------------------------

  // Word (bin b, pair p) lies in bank position (b + p) mod 4 at {b, p[7:2]}
  genvar position;
  generate
    for (position = 0; position < 4; position = position + 1) begin : g_position
      localparam [1:0] LANE = position;

      wire [1:0] bin = LANE - beat[1:0];

      assign write_address[8*position +: 8] = {bin, beat[7:2]};
      assign write_data[64*position +: 64]  = entry_data[64*bin +: 64];
    end
  endgenerate

  assign write_enable = entry_valid;
  assign write_slot   = fill_slot;

  // --------------------------------------------------------------------------
  // Slot flag registers
  // --------------------------------------------------------------------------

  // Filled two flags a beat by shifting; while the slot is read the register
  // rotates eight places a beat, so that bits 39:0 always hold the chirps
  // from the beat being analysed onwards.
  wire [1:0] flag_fill;

  assign flag_fill[0] = entry_valid & (fill_slot == 1'b0);
  assign flag_fill[1] = entry_valid & (fill_slot == 1'b1);

  // The mode comes from slot state flops, because entry valid arrives
  // too late to steer all 1,024 flag bits.
  wire [1:0] flag_filling;

  assign flag_filling[0] = (fill_slot == 1'b0) & ~full[0];
  assign flag_filling[1] = (fill_slot == 1'b1) & ~full[1];

  wire [1:0] flag_clock;

  ifm_clock_gate u_flag_gate0 (
    .clk       (clk),
    .enable    (flag_fill[0] | flag_rotate[0]),
    .scan_en   (scan_en),
    .gated_clk (flag_clock[0])
  );

  ifm_clock_gate u_flag_gate1 (
    .clk       (clk),
    .enable    (flag_fill[1] | flag_rotate[1]),
    .scan_en   (scan_en),
    .gated_clk (flag_clock[1])
  );

  reg [511:0] flags0;
  reg [511:0] flags1;

  always @(posedge flag_clock[0]) begin
    if (flag_filling[0]) begin
      flags0 <= {entry_flags, flags0[511:2]};
    end else begin
      flags0 <= {flags0[7:0], flags0[511:8]};
    end
  end

  always @(posedge flag_clock[1]) begin
    if (flag_filling[1]) begin
      flags1 <= {entry_flags, flags1[511:2]};
    end else begin
      flags1 <= {flags1[7:0], flags1[511:8]};
    end
  end

  assign slot0_flags = flags0[39:0];
  assign slot1_flags = flags1[39:0];

endmodule
