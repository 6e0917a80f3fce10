// ============================================================================
// tile_room.sv  Write slot room against beats in flight
// ============================================================================

// The dealer is modelled by its registered copy of tin_ready, its send
// condition and its lane registers, and the top's stage is the RTL. The
// sender deals to this partition alone and may send in any cycle that its
// copy of ready allows, so it is stricter than the dealer's rotation. Tiles
// are 256 beats with last on the 256th. The read side may release a full
// slot at any time, but only in the order in which the slots were filled.
// The clock gates are modelled open, and the stage's gate is shown enabled
// for every beat, so the gated stage holds the same beats.
module tile_room (
  input wire       clk,
  input wire       rst_n,
  input wire       send_request,
  input wire [1:0] slot_release,
  input wire [1:0] flag_rotate
);

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------

  wire tin_ready;

  reg       ready_copy;
  reg [7:0] sent;
  reg       lane_valid;
  reg       lane_last;

  wire send = send_request & ready_copy & rst_n;

  always @(posedge clk) begin
    ready_copy <= tin_ready;
    lane_last  <= (sent == 8'd255);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sent       <= 8'd0;
      lane_valid <= 1'b0;
    end else begin
      sent       <= sent + {7'd0, send};
      lane_valid <= send;
    end
  end

  // --------------------------------------------------------------------------
  // Stage and partition input
  // --------------------------------------------------------------------------

  wire       pair_last;
  wire [1:0] pair_valid;

  ifm_tile_stage u_tile_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .tin_data   (256'd0),
    .tin_flags  (2'd0),
    .tin_last   (lane_last),
    .tin_valid  ({1'b0, lane_valid}),
    .pair_data  (),
    .pair_flags (),
    .pair_last  (pair_last),
    .pair_valid (pair_valid)
  );

  ifm_tile_write u_tile_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .tin_data      (256'd0),
    .tin_flags     (2'd0),
    .tin_valid     (pair_valid[0]),
    .tin_last      (pair_last),
    .tin_ready     (tin_ready),
    .write_enable  (),
    .write_slot    (),
    .write_address (),
    .write_data    (),
    .slot_full     (),
    .slot_release  (slot_release),
    .flag_rotate   (flag_rotate),
    .slot0_flags   (),
    .slot1_flags   ()
  );

  // --------------------------------------------------------------------------
  // Reset rule
  // --------------------------------------------------------------------------

  reg [2:0] reset_cycles = 3'd0;
  reg       started      = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 3'd0 : (reset_cycles == 3'd7 ? 3'd7 : reset_cycles + 3'd1);
    started      <= started | (reset_cycles >= 3'd3);
  end

  // Resets last at least four cycles, and the first comes before any check
  always @(*) begin
    if (reset_cycles != 3'd0 && reset_cycles < 3'd4) begin
      assume (!rst_n);
    end
    if (!started) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Read order
  // --------------------------------------------------------------------------

  reg read_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else if (slot_release != 2'b00) begin
      read_slot <= ~read_slot;
    end
  end

  always @(*) begin
    assume (slot_release == 2'b00 || (rst_n && slot_release == (2'b01 << read_slot) &&
                                      u_tile_write.full[read_slot]));
  end

  // --------------------------------------------------------------------------
  // Room
  // --------------------------------------------------------------------------

  wire       entry_valid = u_tile_write.entry_valid;
  wire       fill_slot   = u_tile_write.fill_slot;
  wire [1:0] full        = u_tile_write.full;
  wire [7:0] beat        = u_tile_write.beat;

  wire [7:0] in_flight = {7'd0, entry_valid} + {7'd0, pair_valid[0]} + {7'd0, lane_valid};

  // Every beat sent since the reset is written or on its way, and none is
  // written into a full slot
  always @(*) begin
    if (started && rst_n) begin
      assert (sent == beat + in_flight);
      assert (!(entry_valid && full[fill_slot]));
    end
  end

  // Every beat finds the stage's gate enabled
  always @(*) begin
    assert (!lane_valid || u_tile_stage.u_stage_gate.enable);
  end

endmodule
