// ============================================================================
// ifm_flag_combiner.v  Chain end, flag memory writes and memory states
// ============================================================================

module ifm_flag_combiner (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        chain_valid,
  input  wire        chain_first,
  input  wire [15:0] chain_flags,

  output wire [3:0]  memory_state,
  output wire [15:0] memory_number,
  output wire [9:0]  memory_segments,
  output wire [13:0] memory_records,
  output wire [7:0]  frame_detect,
  output wire        overrun_event,
  output wire [31:0] flag_count,

  input  wire [1:0]  memory_claim,
  input  wire [1:0]  memory_free,
  input  wire        read_request,
  input  wire        read_select,
  input  wire [6:0]  read_address,
  output wire        read_ack,
  output wire [63:0] read_data,

  input  wire        fm_req,
  input  wire        fm_we,
  input  wire        fm_sel,
  input  wire [6:0]  fm_addr,
  input  wire [63:0] fm_wdata,
  output wire        fm_done,
  output wire [63:0] fm_rdata
);

  localparam [1:0] EMPTY      = 2'd0;
  localparam [1:0] DETECTING  = 2'd1;
  localparam [1:0] COMPLETE   = 2'd2;
  localparam [1:0] REPAIRING  = 2'd3;

  // --------------------------------------------------------------------------
  // Chain entry
  // --------------------------------------------------------------------------

  reg        entry_valid;
  reg        entry_first;
  reg [15:0] entry_flags;

  always @(posedge clk) begin
    entry_first <= chain_first;
    entry_flags <= chain_flags;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= chain_valid;
    end
  end

  wire marker = entry_valid & entry_first;
  wire chirp  = entry_valid & ~entry_first;

  // Frame numbers, counts and the word register change only with a chain
  // message, so they are clocked only with the entry valid or in reset.
  wire message_clock;

  ifm_clock_gate u_message_gate (
    .clk       (clk),
    .enable    (entry_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (message_clock)
  );

  // --------------------------------------------------------------------------
  // Memory selection on a marker
  // --------------------------------------------------------------------------

  reg [1:0] state0;
  reg [1:0] state1;
  reg [7:0] number0;
  reg [7:0] number1;
  reg [4:0] segments0;
  reg [4:0] segments1;
  reg [6:0] records0;
  reg [6:0] records1;
  reg [7:0] detect_count;
  reg       active;
  reg       active_select;
  reg [8:0] chirp_count;

  // A frame cut short frees its memory before the search for an empty one
  wire [1:0] cleared0 = (state0 == DETECTING) ? EMPTY : state0;
  wire [1:0] cleared1 = (state1 == DETECTING) ? EMPTY : state1;

  wire start0  = marker & (cleared0 == EMPTY);
  wire start1  = marker & (cleared0 != EMPTY) & (cleared1 == EMPTY);
  wire overrun = marker & (cleared0 != EMPTY) & (cleared1 != EMPTY);

  wire chirp_taken = chirp & active;
  wire last_chirp  = chirp_taken & (chirp_count == 9'd511);
  wire complete0   = last_chirp & ~active_select;
  wire complete1   = last_chirp & active_select;

  // --------------------------------------------------------------------------
  // Memory states
  // --------------------------------------------------------------------------

  // The dealer only moves COMPLETE and REPAIRING memories and this unit only
  // moves EMPTY and DETECTING ones, so the requests never collide.
  always @(posedge clk) begin
    if (!rst_n) begin
      state0 <= EMPTY;
    end else if (start0) begin
      state0 <= DETECTING;
    end else if (marker && state0 == DETECTING) begin
      state0 <= EMPTY;
    end else if (complete0) begin
      state0 <= COMPLETE;
    end else if (memory_claim[0] && state0 == COMPLETE) begin
      state0 <= REPAIRING;
    end else if (memory_free[0] && state0 == REPAIRING) begin
      state0 <= EMPTY;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state1 <= EMPTY;
    end else if (start1) begin
      state1 <= DETECTING;
    end else if (marker && state1 == DETECTING) begin
      state1 <= EMPTY;
    end else if (complete1) begin
      state1 <= COMPLETE;
    end else if (memory_claim[1] && state1 == COMPLETE) begin
      state1 <= REPAIRING;
    end else if (memory_free[1] && state1 == REPAIRING) begin
      state1 <= EMPTY;
    end
  end

  // Frame numbers and geometry copies
  always @(posedge message_clock) begin
    if (!rst_n) begin
      number0   <= 8'd0;
      segments0 <= 5'd0;
      records0  <= 7'd0;
    end else if (start0) begin
      number0   <= detect_count;
      segments0 <= entry_flags[4:0];
      records0  <= entry_flags[11:5];
    end
  end

  always @(posedge message_clock) begin
    if (!rst_n) begin
      number1   <= 8'd0;
      segments1 <= 5'd0;
      records1  <= 7'd0;
    end else if (start1) begin
      number1   <= detect_count;
      segments1 <= entry_flags[4:0];
      records1  <= entry_flags[11:5];
    end
  end

  // Detection frame counter and the frame in progress
  always @(posedge message_clock) begin
    if (!rst_n) begin
      detect_count  <= 8'd0;
      active        <= 1'b0;
      active_select <= 1'b0;
      chirp_count   <= 9'd0;
    end else if (marker) begin
      detect_count  <= detect_count + 8'd1;
      active        <= start0 | start1;
      active_select <= start1;
      chirp_count   <= 9'd0;
    end else if (chirp_taken) begin
      active        <= ~last_chirp;
      chirp_count   <= chirp_count + 9'd1;
    end
  end

  reg overrun_pulse;

  always @(posedge clk) begin
    if (!rst_n) begin
      overrun_pulse <= 1'b0;
    end else begin
      overrun_pulse <= overrun;
    end
  end

  // --------------------------------------------------------------------------
  // Flag counts of the frame in detection
  // --------------------------------------------------------------------------

  reg [9:0]  flagged_chirps;
  reg [13:0] set_flags;

  wire [4:0] chirp_flags;

  assign chirp_flags = entry_flags[0]  + entry_flags[1]  + entry_flags[2]  + entry_flags[3]
                     + entry_flags[4]  + entry_flags[5]  + entry_flags[6]  + entry_flags[7]
                     + entry_flags[8]  + entry_flags[9]  + entry_flags[10] + entry_flags[11]
                     + entry_flags[12] + entry_flags[13] + entry_flags[14] + entry_flags[15];

  wire        chirp_flagged = |entry_flags;
  wire [9:0]  chirps_sum    = flagged_chirps + {9'd0, chirp_flagged};
  wire [13:0] flags_sum     = set_flags + {9'd0, chirp_flags};

  always @(posedge message_clock) begin
    if (!rst_n) begin
      flagged_chirps <= 10'd0;
      set_flags      <= 14'd0;
    end else if (marker) begin
      flagged_chirps <= 10'd0;
      set_flags      <= 14'd0;
    end else if (chirp_taken) begin
      flagged_chirps <= chirps_sum;
      set_flags      <= flags_sum;
    end
  end

  // Held copy of the last frame that completed, loaded with its memory state
  reg [9:0]  count_chirps;
  reg [13:0] count_flags;
  reg [7:0]  count_frame;

  always @(posedge message_clock) begin
    if (!rst_n) begin
      count_chirps <= 10'd0;
      count_flags  <= 14'd0;
      count_frame  <= 8'd0;
    end else if (last_chirp) begin
      count_chirps <= chirps_sum;
      count_flags  <= flags_sum;
      count_frame  <= active_select ? number1 : number0;
    end
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------

  reg [63:0] word;
  reg        write_valid;
  reg        write_select;
  reg [6:0]  write_address;

  always @(posedge message_clock) begin
    if (chirp_taken) begin
      case (chirp_count[1:0])
        2'd0:    word        <= {48'd0, entry_flags};
        2'd1:    word[31:16] <= entry_flags;
        2'd2:    word[47:32] <= entry_flags;
        default: word[63:48] <= entry_flags;
      endcase
      write_select  <= active_select;
      write_address <= chirp_count[8:2];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= chirp_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  reg        register_busy;
  reg        read_pending;
  reg        read_pending_select;

  wire write0 = write_valid & ~write_select;
  wire write1 = write_valid & write_select;

  wire dealer0 = read_request & ~read_select & ~write0;
  wire dealer1 = read_request & read_select & ~write1;

  wire register_ready = fm_req & ~register_busy;
  wire register0      = register_ready & ~fm_sel & ~write0 & ~dealer0;
  wire register1      = register_ready & fm_sel & ~write1 & ~dealer1;

  wire        enable0     = write0 | dealer0 | register0;
  wire        enable1     = write1 | dealer1 | register1;
  wire        store0      = write0 | (register0 & fm_we);
  wire        store1      = write1 | (register1 & fm_we);
  wire [6:0]  address0    = write0 ? write_address : (dealer0 ? read_address : fm_addr);
  wire [6:0]  address1    = write1 ? write_address : (dealer1 ? read_address : fm_addr);
  wire [63:0] write_word0 = write0 ? word : fm_wdata;
  wire [63:0] write_word1 = write1 ? word : fm_wdata;

  // The register port is granted once per request, because fm_req is still
  // high in the cycle of fm_done.
  always @(posedge clk) begin
    if (!rst_n) begin
      register_busy <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      register_busy <= register0 | register1;
      read_pending  <= dealer0 | dealer1;
    end
  end

  always @(posedge clk) begin
    read_pending_select <= read_select;
  end

  // --------------------------------------------------------------------------
  // Flag memories
  // --------------------------------------------------------------------------

  wire [63:0] read_word0;
  wire [63:0] read_word1;

  ifm_flag_ram u_flag_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable0),
    .we      (store0),
    .addr    (address0),
    .wdata   (write_word0),
    .rdata   (read_word0)
  );

  ifm_flag_ram u_flag_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable1),
    .we      (store1),
    .addr    (address1),
    .wdata   (write_word1),
    .rdata   (read_word1)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign memory_state    = {state1, state0};
  assign memory_number   = {number1, number0};
  assign memory_segments = {segments1, segments0};
  assign memory_records  = {records1, records0};
  assign frame_detect    = detect_count;
  assign overrun_event   = overrun_pulse;
  assign flag_count      = {count_frame, count_flags, count_chirps};

  assign read_ack  = read_pending;
  assign read_data = read_pending_select ? read_word1 : read_word0;

  assign fm_done  = register_busy;
  assign fm_rdata = fm_sel ? read_word1 : read_word0;

endmodule
