// ============================================================================
// flag_command.sv  Flag commands done only after their memory accesses
// ============================================================================

// The register crossing is modelled by its clk side without the handshake
// back, so a new access may start in the cycle after a done. The flag
// memory port grants the register port in any cycle the memory is free,
// as the combiner does, and returns any word. The access gate is modelled
// open, and every register behind it is shown to hold in each cycle that
// the gate is not enabled, so the gated block holds the same values.
module flag_command (
  input wire        clk,
  input wire        rst_n,
  input wire        start,
  input wire        start_we,
  input wire [7:0]  start_addr,
  input wire [31:0] start_wdata,
  input wire        memory_free,
  input wire [63:0] memory_word
);

  localparam [7:0] ADDR_FLAG_CMD      = 8'h07;
  localparam [7:0] ADDR_FLAG_RDATA_LO = 8'h08;
  localparam [7:0] ADDR_FLAG_RDATA_HI = 8'h09;

  // --------------------------------------------------------------------------
  // Access source
  // --------------------------------------------------------------------------

  wire        acc_done;
  wire [31:0] acc_rdata;

  reg        busy;
  reg        access_valid;
  reg        access_we;
  reg [7:0]  access_addr;
  reg [31:0] access_wdata;

  wire access_start = start & ~busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= access_start;
      if (access_start) begin
        busy <= 1'b1;
      end else if (busy & acc_done) begin
        busy <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (access_start) begin
      access_we    <= start_we;
      access_addr  <= start_addr;
      access_wdata <= start_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  wire        fm_req;
  wire        fm_we;
  wire [63:0] fm_rdata;

  reg granted;
  reg granted_we;

  ifm_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .acc_valid     (access_valid),
    .acc_we        (access_we),
    .acc_addr      (access_addr),
    .acc_wdata     (access_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .cfg_segments  (),
    .cfg_records   (),
    .cfg_threshold (),
    .overrun_event (1'b0),
    .mem0_state    (2'd0),
    .mem1_state    (2'd0),
    .frame_detect  (8'd0),
    .frame_repair  (8'd0),
    .flag_count    (32'd0),
    .fm_req        (fm_req),
    .fm_we         (fm_we),
    .fm_sel        (),
    .fm_addr       (),
    .fm_wdata      (),
    .fm_done       (granted),
    .fm_rdata      (fm_rdata)
  );

  // --------------------------------------------------------------------------
  // Flag memory port
  // --------------------------------------------------------------------------

  wire grant = fm_req & ~granted & memory_free;

  always @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
    end else begin
      granted <= grant;
    end
  end

  always @(posedge clk) begin
    granted_we <= fm_we;
  end

  assign fm_rdata = memory_word;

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
  // Command in progress
  // --------------------------------------------------------------------------

  wire command_access = access_we & (access_addr == ADDR_FLAG_CMD) & (access_wdata[1:0] != 2'b00);
  wire command        = access_valid & command_access;

  reg valid_before;

  always @(posedge clk) begin
    valid_before <= access_valid;
  end

  reg        command_write;
  reg        command_read;
  reg        write_seen;
  reg        read_seen;
  reg [63:0] word_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_read  <= 1'b0;
      write_seen    <= 1'b0;
      read_seen     <= 1'b0;
      word_read     <= 64'd0;
    end else if (access_valid) begin
      command_write <= command & access_wdata[0];
      command_read  <= command & access_wdata[1];
      write_seen    <= 1'b0;
      read_seen     <= 1'b0;
    end else if (granted & granted_we) begin
      write_seen <= 1'b1;
    end else if (granted) begin
      read_seen <= 1'b1;
      word_read <= fm_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Done after the accesses
  // --------------------------------------------------------------------------

  always @(*) begin
    if (started && rst_n) begin
      // one done for each access, and no memory access outside a command
      assert (!acc_done || busy);
      assert (!fm_req || busy);
      assert (!granted || busy);

      // the write before the read, both before the done
      if (granted && !granted_we) begin
        assert (!command_write || write_seen);
      end
      if (acc_done) begin
        assert (!command_write || write_seen);
        assert (!command_read || read_seen);
      end

      // state of the command unit against the access in progress
      assert (!u_regs.memory_request || u_regs.command_busy);
      assert (!u_regs.command_busy || command_access);
      assert (!u_regs.done || command_access || valid_before);
      assert (!u_regs.command_busy || busy);
      assert (!u_regs.done || busy);
      assert (!access_valid || (!u_regs.done && !u_regs.command_busy));
      assert (!busy || access_valid || u_regs.done || u_regs.command_busy);
      assert (!u_regs.pending_write || (command_write && !write_seen));
      assert (!u_regs.pending_read || (command_read && !read_seen));
      assert (!u_regs.command_busy || !command_write || write_seen || u_regs.pending_write);
      assert (!u_regs.command_busy || !command_read || read_seen || u_regs.pending_read);
      assert (!granted || (u_regs.memory_request && granted_we == u_regs.pending_write));
      assert (u_regs.flag_rdata == word_read);

      // the word read is the one read back
      if (acc_done && !access_we && access_addr == ADDR_FLAG_RDATA_LO) begin
        assert (acc_rdata == word_read[31:0]);
      end
      if (acc_done && !access_we && access_addr == ADDR_FLAG_RDATA_HI) begin
        assert (acc_rdata == word_read[63:32]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gated registers hold while the gate is closed
  // --------------------------------------------------------------------------

  wire [191:0] gated_state = {u_regs.segments, u_regs.records, u_regs.threshold,
                              u_regs.flag_word, u_regs.flag_select,
                              u_regs.flag_wdata_low, u_regs.flag_wdata_high,
                              u_regs.flag_rdata, u_regs.rdata};

  reg [191:0] gated_state_before;
  reg         gate_enable_before = 1'b1;

  always @(posedge clk) begin
    gated_state_before <= gated_state;
    gate_enable_before <= u_regs.u_access_gate.enable;
  end

  always @(*) begin
    if (!gate_enable_before) begin
      assert (gated_state == gated_state_before);
    end
  end

endmodule
