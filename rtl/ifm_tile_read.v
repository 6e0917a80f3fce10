// ============================================================================
// ifm_tile_read.v  Slow-time slot reads with four-beat lookahead
// ============================================================================

module ifm_tile_read (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [1:0]    slot_full,
  output wire [1:0]    slot_release,
  input  wire [39:0]   slot0_flags,
  input  wire [39:0]   slot1_flags,
  output wire [1:0]    flag_rotate,

  output wire          read_enable,
  output wire          read_slot,
  output wire [7:0]    read_address,
  input  wire [511:0]  read_data,

  input  wire          advance,
  input  wire          advance_next,

  output wire [255:0]  beat_current,
  output wire [31:0]   ahead_value,
  output wire          newest_valid,
  output wire          newest_last,
  output wire [5:0]    newest_position,
  output wire [39:0]   newest_clean
);

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  // A read is issued only when the whole pipeline will advance next cycle,
  // because the bank data is valid for that one cycle only.
  reg       slot;
  reg [7:0] step;

  wire issue = slot_full[slot] & advance_next & rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      step <= 8'd0;
    end else if (issue) begin
      step <= step + 8'd1;
      if (step == 8'd255) begin
        slot <= ~slot;
      end
    end
  end

  reg [1:0] release_pulse;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_pulse <= 2'b00;
    end else begin
      release_pulse[0] <= issue & (step == 8'd255) & (slot == 1'b0);
      release_pulse[1] <= issue & (step == 8'd255) & (slot == 1'b1);
    end
  end

  assign slot_release = release_pulse;
  assign read_enable  = issue;
  assign read_slot    = slot;
  assign read_address = step;

  assign flag_rotate[0] = issue & (slot == 1'b0);
  assign flag_rotate[1] = issue & (slot == 1'b1);

  // --------------------------------------------------------------------------
  // Flag window of the issued beat
  // --------------------------------------------------------------------------

  // Chirps past 511 wrap round in the rotating register; they are marked
  // clean here and recognised as the bin end downstream.
  wire [39:0] window_flags = slot ? slot1_flags : slot0_flags;
  wire [5:0]  position     = step[5:0];

  reg [39:0] window_clean;
  integer    offset;

  always @(*) begin
    for (offset = 0; offset < 40; offset = offset + 1) begin
      if ({1'b0, position} + (offset / 8) >= 7'd64) begin
        window_clean[offset] = 1'b1;
      end else begin
        window_clean[offset] = ~window_flags[offset];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  reg        issued_valid;
  reg        issued_slot;
  reg [1:0]  issued_bin;
  reg [5:0]  issued_position;
  reg        issued_last;
  reg [39:0] issued_clean;

  always @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
    end
  end

  // The issue already enables the banks' clock gates, so it can enable one more.
  wire issue_clock;

  ifm_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clock)
  );

  always @(posedge issue_clock) begin
    issued_slot     <= slot;
    issued_bin      <= step[7:6];
    issued_position <= position;
    issued_last     <= (step == 8'd255);
    issued_clean    <= window_clean;
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  // Lane i of a read beat is chirp pair 4q+i, held in slot bank (b + i) mod 4
  reg [255:0] read_beat;
  integer     lane;

  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      read_beat[64*lane +: 64] = read_data[64*{issued_slot, issued_bin + lane[1:0]} +: 64];
    end
  end

  // --------------------------------------------------------------------------
  // Lookahead window
  // --------------------------------------------------------------------------

  // The window moves only on an advance that carries a valid beat into
  // some stage. Within a slot every advance brings a read, so a beat that
  // the lookahead of a valid beat reaches is valid itself.
  reg       newest_step_valid;
  reg [3:1] ahead_valid;

  wire window_load = advance & (issued_valid | newest_step_valid | (|ahead_valid));
  wire window_clock;

  ifm_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_load),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  reg [255:0] newest_beat;
  reg [255:0] ahead3_beat;
  reg [255:0] ahead2_beat;
  reg [255:0] ahead1_beat;
  reg [255:0] current_beat;
  reg         newest_last_step;
  reg [5:0]   newest_step_position;
  reg [39:0]  newest_step_clean;

  always @(posedge window_clock) begin
    newest_beat          <= read_beat;
    ahead3_beat          <= newest_beat;
    ahead2_beat          <= ahead3_beat;
    ahead1_beat          <= ahead2_beat;
    current_beat         <= ahead1_beat;
    newest_last_step     <= issued_last;
    newest_step_position <= issued_position;
    newest_step_clean    <= issued_clean;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      newest_step_valid <= 1'b0;
      ahead_valid       <= 3'd0;
    end else if (advance) begin
      newest_step_valid <= issued_valid;
      ahead_valid       <= {newest_step_valid, ahead_valid[3:2]};
    end
  end

  // --------------------------------------------------------------------------
  // First clean sample ahead
  // --------------------------------------------------------------------------

  // The right anchor of the current beat's last run is the first clean
  // sample of the first beat ahead that has one, so each beat keeps its own
  // first clean sample beside it in the window.
  reg [31:0] newest_first;
  reg        newest_has_clean;
  integer    chirp;

  always @(*) begin
    newest_first     = 32'd0;
    newest_has_clean = 1'b0;
    for (chirp = 7; chirp >= 0; chirp = chirp - 1) begin
      if (newest_step_clean[chirp]) begin
        newest_first     = newest_beat[32*chirp +: 32];
        newest_has_clean = 1'b1;
      end
    end
  end

  reg [31:0] ahead3_first;
  reg [31:0] ahead2_first;
  reg [31:0] ahead1_first;
  reg        ahead3_has_clean;
  reg        ahead2_has_clean;
  reg        ahead1_has_clean;

  always @(posedge window_clock) begin
    ahead3_first     <= newest_first;
    ahead2_first     <= ahead3_first;
    ahead1_first     <= ahead2_first;
    ahead3_has_clean <= newest_has_clean;
    ahead2_has_clean <= ahead3_has_clean;
    ahead1_has_clean <= ahead2_has_clean;
  end

  assign beat_current    = current_beat;
  assign ahead_value     = ahead1_has_clean ? ahead1_first :
                           ahead2_has_clean ? ahead2_first :
                           ahead3_has_clean ? ahead3_first : newest_first;
  assign newest_valid    = newest_step_valid;
  assign newest_last     = newest_last_step;
  assign newest_position = newest_step_position;
  assign newest_clean    = newest_step_clean;

endmodule
