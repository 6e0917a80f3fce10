// ============================================================================
// ifm_tile_dealer.v  Tile input, frame hand-over and broadcast lane
// ============================================================================

module ifm_tile_dealer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_reset_n,
  input  wire         scan_en,

  input  wire [255:0] tile_data,
  input  wire         tile_valid,
  input  wire         tile_last,
  input  wire         tile_frame_start,
  input  wire [7:0]   tile_bin,
  output wire         tile_ready,

  output wire [255:0] tin_data,
  output wire [1:0]   tin_flags,
  output wire         tin_last,
  output wire [3:0]   tin_valid,
  input  wire [3:0]   tin_ready,

  input  wire [3:0]   memory_state,
  input  wire [15:0]  memory_number,
  input  wire [9:0]   memory_segments,
  input  wire [13:0]  memory_records,
  input  wire [7:0]   frame_detect,
  output wire [1:0]   memory_claim,
  output wire [1:0]   memory_free,
  output wire         read_request,
  output wire         read_select,
  output wire [6:0]   read_address,
  input  wire         read_ack,
  input  wire [63:0]  read_data,
  output wire [7:0]   frame_repair,

  output wire         order_push,
  output wire [7:0]   order_bin,
  input  wire         order_full
);

  localparam [1:0] DETECTING = 2'd1;
  localparam [1:0] COMPLETE  = 2'd2;

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] LOOKUP = 2'd1;
  localparam [1:0] GO     = 2'd2;

  // --------------------------------------------------------------------------
  // Tile input skid buffer
  // --------------------------------------------------------------------------

  reg         ready_level;
  reg         capture_valid;
  reg [255:0] capture_data;
  reg         capture_last;
  reg         capture_frame_start;
  reg [7:0]   capture_bin;
  reg         skid_valid;
  reg [255:0] skid_data;
  reg         skid_last;
  reg         skid_frame_start;
  reg [7:0]   skid_bin;

  wire take;

  // The port is closed by the synchronizer output itself, one edge ahead of
  // the registered reset that clears the logic.
  assign tile_ready = ready_level & port_reset_n;

  wire transfer = tile_valid & tile_ready;

  // The capture register takes the tile_ pins, so it stays on the free
  // clock, where the port delays count from. Behind a gate it stood 39 ps
  // after that mean arrival at FF and its inputs missed hold.
  always @(posedge clk) begin
    if (transfer) begin
      capture_data        <= tile_data;
      capture_last        <= tile_last;
      capture_frame_start <= tile_frame_start;
      capture_bin         <= tile_bin;
    end
  end

  // The skid register is read only while valid, so it takes the capture
  // register only on an edge that leaves it valid: a beat stalled while the
  // skid is empty, or a new beat behind the one taken from the skid. Only
  // its valid bit depends on the input pins.
  wire skid_load = capture_valid & (skid_valid ? take : ~take);
  wire skid_clock;

  ifm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always @(posedge skid_clock) begin
    skid_data        <= capture_data;
    skid_last        <= capture_last;
    skid_frame_start <= capture_frame_start;
    skid_bin         <= capture_bin;
  end

  wire skid_next = skid_valid ? (take ? capture_valid : 1'b1)
                              : (capture_valid & ~take & transfer);

  // Ready assumes a beat arrives whenever ready is high, so the pins never
  // reach its logic.
  wire skid_worst    = skid_valid ? (take ? capture_valid : 1'b1)
                                  : (capture_valid & ~take & tile_ready);
  wire capture_worst = tile_ready | (capture_valid & ~take);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_level   <= 1'b0;
      capture_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      ready_level   <= ~(skid_worst & capture_worst);
      capture_valid <= transfer | (capture_valid & ~take);
      skid_valid    <= skid_next;
    end
  end

  // Head beat
  wire         head_valid       = skid_valid | capture_valid;
  wire [255:0] head_data        = skid_valid ? skid_data : capture_data;
  wire         head_last        = skid_valid ? skid_last : capture_last;
  wire         head_frame_start = skid_valid ? skid_frame_start : capture_frame_start;
  wire [7:0]   head_bin         = skid_valid ? skid_bin : capture_bin;

  // --------------------------------------------------------------------------
  // Memory view
  // --------------------------------------------------------------------------

  // A registered copy of the flag memory state keeps the combiner's long
  // wires out of the hand-over logic. All fields are taken at one edge.
  reg [3:0]  view_state;
  reg [15:0] view_number;
  reg [9:0]  view_segments;
  reg [13:0] view_records;
  reg [7:0]  view_detect;

  always @(posedge clk) begin
    if (!rst_n) begin
      view_state    <= 4'd0;
      view_number   <= 16'd0;
      view_segments <= 10'd0;
      view_records  <= 14'd0;
      view_detect   <= 8'd0;
    end else begin
      view_state    <= memory_state;
      view_number   <= memory_number;
      view_segments <= memory_segments;
      view_records  <= memory_records;
      view_detect   <= frame_detect;
    end
  end

  // --------------------------------------------------------------------------
  // Frame hand-over
  // --------------------------------------------------------------------------

  reg [1:0]  handover;
  reg        discard;
  reg [7:0]  repair_count;
  reg        repair_active;
  reg        repair_select;
  reg [10:0] tile_limit;
  reg [16:0] tile_count;
  reg [1:0]  claim_pulse;
  reg [1:0]  free_pulse;
  reg [7:0]  beat_index;
  reg [1:0]  deal_lane;
  reg        request_level;

  wire send;

  wire [1:0] state0 = view_state[1:0];
  wire [1:0] state1 = view_state[3:2];

  wire match0 = (view_number[7:0] == repair_count) &
                ((state0 == DETECTING) | (state0 == COMPLETE));
  wire match1 = (view_number[15:8] == repair_count) &
                ((state1 == DETECTING) | (state1 == COMPLETE));

  wire claimable0 = match0 & (state0 == COMPLETE);
  wire claimable1 = match1 & (state1 == COMPLETE) & ~claimable0;

  // Frame P was started by detection when (D - 1 - P) mod 256 < 128
  wire [7:0] detect_lead = view_detect - 8'd1 - repair_count;
  wire       started     = ~detect_lead[7];

  wire in_flight = request_level | read_ack;
  wire decide    = (handover == LOOKUP) & ~in_flight;
  wire claim_now = decide & (claimable0 | claimable1);
  wire pass_now  = decide & ~match0 & ~match1 & started;

  // Tile limits in units of 64 tiles. The geometry of a memory is fixed long
  // before it completes, so the product can trail the view by a cycle.
  reg [10:0] limit0;
  reg [10:0] limit1;

  always @(posedge clk) begin
    limit0 <= view_records[6:0] * view_segments[4:0];
    limit1 <= view_records[13:7] * view_segments[9:5];
  end

  wire [10:0] claim_limit = claimable1 ? limit1 : limit0;

  wire tile_end   = send & head_last;
  wire frame_done = tile_end & repair_active & (tile_count + 17'd1 == {tile_limit, 6'd0});

  always @(posedge clk) begin
    if (!rst_n) begin
      handover <= IDLE;
    end else if (handover == IDLE && head_valid && head_frame_start) begin
      handover <= LOOKUP;
    end else if (claim_now || pass_now) begin
      handover <= GO;
    end else if (send && head_frame_start) begin
      handover <= IDLE;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b1;
    end else if (head_valid && head_frame_start) begin
      discard <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      repair_count <= 8'd0;
    end else if (send && head_frame_start) begin
      repair_count <= repair_count + 8'd1;
    end
  end

  // Repairing memory
  always @(posedge clk) begin
    if (!rst_n) begin
      repair_active <= 1'b0;
      repair_select <= 1'b0;
      tile_limit    <= 11'd0;
    end else if (handover == IDLE && head_valid && head_frame_start) begin
      repair_active <= 1'b0;
    end else if (claim_now) begin
      repair_active <= 1'b1;
      repair_select <= claimable1;
      tile_limit    <= claim_limit;
    end else if (frame_done) begin
      repair_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_count <= 17'd0;
    end else if (claim_now) begin
      tile_count <= 17'd0;
    end else if (tile_end && repair_active) begin
      tile_count <= tile_count + 17'd1;
    end
  end

  // Claim and free requests
  wire free_on_start = (handover == IDLE) & head_valid & head_frame_start & repair_active;

  always @(posedge clk) begin
    if (!rst_n) begin
      claim_pulse <= 2'b00;
      free_pulse  <= 2'b00;
    end else begin
      claim_pulse <= {claim_now & claimable1, claim_now & claimable0};
      free_pulse  <= {(free_on_start | frame_done) & repair_select,
                      (free_on_start | frame_done) & ~repair_select};
    end
  end

  // --------------------------------------------------------------------------
  // Flag fetch
  // --------------------------------------------------------------------------

  // One word is read every second cycle at most, because the grant is seen
  // one cycle after the request. Two beats use one word.
  wire [63:0] flag_word [0:3];
  reg  [1:0]  flag_write;
  reg  [1:0]  flag_read;
  reg  [2:0]  flag_count;
  reg  [6:0]  fetch_address;

  wire flag_pop = send & repair_active & beat_index[0];

  wire [2:0] flag_count_next = flag_count + {2'd0, read_ack} - {2'd0, flag_pop};

  // One gate for each word, opened by the write pointer
  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : g_flag
      reg [63:0] value;

      wire word_clock;

      ifm_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (read_ack & (flag_write == word)),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
      );

      always @(posedge word_clock) begin
        value <= read_data;
      end

      assign flag_word[word] = value;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || claim_now) begin
      flag_write    <= 2'd0;
      flag_read     <= 2'd0;
      flag_count    <= 3'd0;
      fetch_address <= 7'd0;
    end else begin
      if (read_ack) begin
        flag_write    <= flag_write + 2'd1;
        fetch_address <= fetch_address + 7'd1;
      end
      if (flag_pop) begin
        flag_read <= flag_read + 2'd1;
      end
      flag_count <= flag_count_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
    end else begin
      request_level <= repair_active & ~claim_now & ~request_level & (flag_count_next < 3'd4);
    end
  end

  // --------------------------------------------------------------------------
  // Dealing
  // --------------------------------------------------------------------------

  reg [3:0] lane_ready;

  always @(posedge clk) begin
    lane_ready <= tin_ready;
  end

  wire first_beat  = (beat_index == 8'd0);
  wire hold_frame  = head_frame_start & (handover != GO);
  wire flags_ready = ~repair_active | (flag_count != 3'd0);
  wire order_ready = ~first_beat | ~order_full;
  wire drop        = discard & head_valid & ~head_frame_start;

  assign send = head_valid & ~discard & ~hold_frame & lane_ready[deal_lane] &
                flags_ready & order_ready;

  assign take = send | drop;

  // Tile position and rotation
  reg [3:0] tile_segment;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_index   <= 8'd0;
      deal_lane    <= 2'd0;
      tile_segment <= 4'd0;
    end else if (handover == IDLE && head_valid && head_frame_start) begin
      beat_index <= 8'd0;
    end else if (send) begin
      if (head_last) begin
        beat_index <= 8'd0;
        deal_lane  <= deal_lane + 2'd1;
      end else begin
        beat_index <= beat_index + 8'd1;
      end
      if (first_beat) begin
        tile_segment <= head_bin[7:4];
      end
    end
  end

  // Beat flags: chirps 2p and 2p+1 of the tile's segment
  wire [3:0]  segment     = first_beat ? head_bin[7:4] : tile_segment;
  wire [63:0] head_word   = flag_word[flag_read];
  wire [15:0] even_chirps = beat_index[0] ? head_word[47:32] : head_word[15:0];
  wire [15:0] odd_chirps  = beat_index[0] ? head_word[63:48] : head_word[31:16];
  wire [1:0]  beat_flags  = repair_active ? {odd_chirps[segment], even_chirps[segment]} : 2'b00;

  // Broadcast lane and deal order. The beat and its bin are read only with
  // their valid bits, so they are clocked only when a beat is sent.
  reg [255:0] lane_data;
  reg [1:0]   lane_flags;
  reg         lane_last;
  reg [3:0]   lane_valid;
  reg         push_level;
  reg [7:0]   push_bin;

  wire lane_clock;

  ifm_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (lane_clock)
  );

  always @(posedge lane_clock) begin
    lane_data  <= head_data;
    lane_flags <= beat_flags;
    lane_last  <= head_last;
    push_bin   <= head_bin;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 4'd0;
    end else begin
      lane_valid <= {4{send}} & (4'd1 << deal_lane);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      push_level <= 1'b0;
    end else begin
      push_level <= send & first_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign tin_data     = lane_data;
  assign tin_flags    = lane_flags;
  assign tin_last     = lane_last;
  assign tin_valid    = lane_valid;
  assign memory_claim = claim_pulse;
  assign memory_free  = free_pulse;
  assign read_request = request_level;
  assign read_select  = repair_select;
  assign read_address = fetch_address;
  assign frame_repair = repair_count;
  assign order_push   = push_level;
  assign order_bin    = push_bin;

endmodule
