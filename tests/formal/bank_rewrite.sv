// ============================================================================
// bank_rewrite.sv  Every bank word written again between two reads
// ============================================================================

// The tile write, the bank array and the tile read are the RTL, with the
// SRAMs left as black boxes whose pins are watched. Tiles are 256 beats with
// last on the 256th, sent in any cycle with the core out of reset, and no
// beat enters a full slot (the proof of the write slot room). The repair
// stage may advance in any cycle. One bank word, chosen freely, is followed.
// The clock gates are the cell with its latch, so the bank wrappers' own
// check that an SRAM clock rises only with its chip enable is proved too.
module bank_rewrite (
  input wire       clk,
  input wire       rst_n,
  input wire       send,
  input wire       advance,
  input wire       advance_next,
  input wire [2:0] bank,
  input wire [7:0] address
);

  // --------------------------------------------------------------------------
  // Tile source
  // --------------------------------------------------------------------------

  reg [7:0] sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent <= 8'd0;
    end else if (send) begin
      sent <= sent + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Slots and banks
  // --------------------------------------------------------------------------

  wire         write_enable;
  wire         write_slot;
  wire [31:0]  write_address;
  wire [255:0] write_data;
  wire [1:0]   slot_full;
  wire [1:0]   slot_release;
  wire [1:0]   flag_rotate;
  wire [39:0]  slot0_flags;
  wire [39:0]  slot1_flags;
  wire         read_enable;
  wire         read_slot;
  wire [7:0]   read_address;
  wire [511:0] read_data;

  ifm_tile_write u_tile_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .tin_data      (256'd0),
    .tin_flags     (2'd0),
    .tin_valid     (send),
    .tin_last      (sent == 8'd255),
    .tin_ready     (),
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

  ifm_bank_array u_bank_array (
    .clk           (clk),
    .scan_en       (1'b0),
    .write_enable  (write_enable),
    .write_slot    (write_slot),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  ifm_tile_read u_tile_read (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .beat_current    (),
    .ahead_value     (),
    .newest_valid    (),
    .newest_last     (),
    .newest_position (),
    .newest_clean    ()
  );

  // --------------------------------------------------------------------------
  // Source rules
  // --------------------------------------------------------------------------

  reg [2:0] reset_cycles = 3'd0;
  reg       started      = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 3'd0 : (reset_cycles == 3'd7 ? 3'd7 : reset_cycles + 3'd1);
    started      <= started | (reset_cycles >= 3'd3);
  end

  // Resets last at least four cycles, the first comes before anything else,
  // and no beat is sent during a reset or into a full slot
  always @(*) begin
    if (reset_cycles != 3'd0 && reset_cycles < 3'd4) begin
      assume (!rst_n);
    end
    if (!started) begin
      assume (!rst_n);
    end
    if (!rst_n) begin
      assume (!send);
    end
    assume (!(u_tile_write.entry_valid && u_tile_write.full[u_tile_write.fill_slot]));
  end

  // --------------------------------------------------------------------------
  // Followed word
  // --------------------------------------------------------------------------

  reg [2:0] bank_before;
  reg [7:0] address_before;
  reg       first = 1'b1;

  always @(posedge clk) begin
    bank_before    <= bank;
    address_before <= address;
    first          <= 1'b0;
  end

  always @(*) begin
    if (!first) begin
      assume (bank == bank_before && address == address_before);
    end
  end

  wire [7:0] bank_enable = {u_bank_array.u_bank7.ce, u_bank_array.u_bank6.ce,
                            u_bank_array.u_bank5.ce, u_bank_array.u_bank4.ce,
                            u_bank_array.u_bank3.ce, u_bank_array.u_bank2.ce,
                            u_bank_array.u_bank1.ce, u_bank_array.u_bank0.ce};
  wire [7:0] bank_write  = {u_bank_array.u_bank7.we, u_bank_array.u_bank6.we,
                            u_bank_array.u_bank5.we, u_bank_array.u_bank4.we,
                            u_bank_array.u_bank3.we, u_bank_array.u_bank2.we,
                            u_bank_array.u_bank1.we, u_bank_array.u_bank0.we};
  wire [7:0] bank_address [0:7];

  assign bank_address[0] = u_bank_array.u_bank0.addr;
  assign bank_address[1] = u_bank_array.u_bank1.addr;
  assign bank_address[2] = u_bank_array.u_bank2.addr;
  assign bank_address[3] = u_bank_array.u_bank3.addr;
  assign bank_address[4] = u_bank_array.u_bank4.addr;
  assign bank_address[5] = u_bank_array.u_bank5.addr;
  assign bank_address[6] = u_bank_array.u_bank6.addr;
  assign bank_address[7] = u_bank_array.u_bank7.addr;

  wire access     = bank_enable[bank] & (bank_address[bank] == address);
  wire word_write = access & bank_write[bank];
  wire word_read  = access & ~bank_write[bank];

  // The word held at power-up is no tile's, so it counts as read
  reg fresh = 1'b0;

  always @(posedge clk) begin
    if (word_write) begin
      fresh <= 1'b1;
    end else if (word_read) begin
      fresh <= 1'b0;
    end
  end

  always @(*) begin
    if (word_read) begin
      assert (fresh);
    end
  end

  // --------------------------------------------------------------------------
  // Slot state behind it
  // --------------------------------------------------------------------------

  // The followed word is written at beat {address[5:0], position - bin}
  wire       slot     = bank[2];
  wire [1:0] position = bank[1:0];
  wire [7:0] due_beat = {address[5:0], position - address[7:6]};

  wire       entry_valid = u_tile_write.entry_valid;
  wire       entry_last  = u_tile_write.entry_last;
  wire [7:0] beat        = u_tile_write.beat;
  wire [1:0] full        = u_tile_write.full;
  wire       fill_slot   = u_tile_write.fill_slot;
  wire [7:0] step        = u_tile_read.step;
  wire [1:0] releasing   = u_tile_read.release_pulse;

  always @(*) begin
    if (started && rst_n) begin
      assert (sent == beat + {7'd0, entry_valid});
      assert (!entry_valid || entry_last == (beat == 8'd255));
      assert (step == 8'd0 || full[read_slot]);
      assert (!full[fill_slot] || beat == 8'd0);
      assert (!releasing[0] || (full[0] && read_slot));
      assert (!releasing[1] || (full[1] && !read_slot));
      assert (!(full[slot] && read_slot != slot && !releasing[slot]) || fresh);
      assert (!(full[slot] && read_slot == slot && step <= address) || fresh);
      assert (!(!full[slot] && fill_slot == slot && beat > due_beat) || fresh);
    end
  end

endmodule

// The SRAM's contents play no part here
(* blackbox *)
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);
endmodule
