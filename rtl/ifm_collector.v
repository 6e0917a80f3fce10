// ============================================================================
// ifm_collector.v  Lane outputs to rep_ in deal order
// ============================================================================

module ifm_collector (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          port_reset_n,
  input  wire          scan_en,

  input  wire [1023:0] tout_data,
  input  wire [3:0]    tout_valid,
  input  wire [3:0]    tout_last,
  output wire [3:0]    tout_ready,

  input  wire          order_push,
  input  wire [7:0]    order_bin,
  output wire          order_full,

  output wire [255:0]  rep_data,
  output wire          rep_valid,
  output wire          rep_last,
  output wire [7:0]    rep_bin,
  input  wire          rep_ready
);

  // Six entries cover the loop from a ready level to the beat in the queue,
  // so one lane can send on every cycle.
  localparam DEPTH = 6;

  // --------------------------------------------------------------------------
  // Lane entry
  // --------------------------------------------------------------------------

  reg [1:0] ready_history;
  reg [1:0] current;
  reg [3:0] entry_valid;

  wire [1023:0] entry_data;
  wire [3:0]    entry_last;

  always @(posedge clk) begin
    entry_valid <= tout_valid;
  end

  // A lane sends exactly two cycles after its ready level, and only the lane
  // being served has one, so each lane's entry is clocked only in cycles
  // whose ready history allows a beat. The late tout_valid stays out of the
  // enable.
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_entry
      reg [255:0] data;
      reg         last;

      wire entry_clock;

      ifm_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (ready_history[1] & (current == lane)),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= tout_data[256*lane +: 256];
        last <= tout_last[lane];
      end

      assign entry_data[256*lane +: 256] = data;
      assign entry_last[lane]            = last;
    end
  endgenerate

  wire         current_valid = entry_valid[current] & rst_n;
  wire         current_last  = entry_last[current];
  wire [255:0] current_data  = entry_data[256*current +: 256];
  wire         current_end   = current_valid & current_last;

  // --------------------------------------------------------------------------
  // Deal order queue
  // --------------------------------------------------------------------------

  reg [7:0] order_entry [0:15];
  reg [3:0] order_write;
  reg [3:0] order_read;
  reg [4:0] order_count;
  reg       order_full_level;

  wire [4:0] order_count_next = order_count + {4'd0, order_push} - {4'd0, current_end};

  wire order_clock;

  ifm_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (order_push),
    .scan_en   (scan_en),
    .gated_clk (order_clock)
  );

  always @(posedge order_clock) begin
    order_entry[order_write] <= order_bin;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      order_write      <= 4'd0;
      order_read       <= 4'd0;
      order_count      <= 5'd0;
      order_full_level <= 1'b0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 4'd1;
      end
      if (current_end) begin
        order_read <= order_read + 4'd1;
      end
      order_count      <= order_count_next;
      order_full_level <= (order_count_next >= 5'd14);
    end
  end

  wire [7:0] current_bin = order_entry[order_read];

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------

  wire [264:0] queue_entry [0:DEPTH-1];
  reg  [2:0]   queue_write;
  reg  [2:0]   queue_read;
  reg  [2:0]   queue_count;
  reg          loaded;

  function [2:0] advance;
    input [2:0] pointer;
    begin
      advance = (pointer == DEPTH - 1) ? 3'd0 : pointer + 3'd1;
    end
  endfunction

  // One gate for each entry, opened by the write pointer
  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_queue
      reg [264:0] beat;

      wire slot_clock;

      ifm_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (current_valid & (queue_write == slot)),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      always @(posedge slot_clock) begin
        beat <= {current_bin, current_last, current_data};
      end

      assign queue_entry[slot] = beat;
    end
  endgenerate

  // The output register reports a load one cycle late, so the read side
  // works from the count and pointer corrected by that load.
  wire [2:0] queue_available = queue_count - {2'd0, loaded};
  wire [2:0] queue_head      = loaded ? advance(queue_read) : queue_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (current_valid) begin
        queue_write <= advance(queue_write);
      end
      if (loaded) begin
        queue_read <= advance(queue_read);
      end
      queue_count <= queue_count + {2'd0, current_valid} - {2'd0, loaded};
    end
  end

  // --------------------------------------------------------------------------
  // Lane ready levels
  // --------------------------------------------------------------------------

  // A lane may send one beat for each cycle its ready flop was high, and the
  // beat reaches the entry flop three cycles later. Ready is raised only
  // while those outstanding beats fit both in the tile and in the queue.
  reg [3:0] ready_level;
  reg [8:0] received;

  wire [2:0] outstanding = {2'd0, |ready_level} + {2'd0, ready_history[0]} +
                           {2'd0, ready_history[1]} + {2'd0, current_valid};

  wire tile_room  = ({1'b0, received} + {7'd0, outstanding}) < 10'd256;
  wire queue_room = ({1'b0, queue_available} + {1'b0, outstanding}) < DEPTH;
  wire grant      = tile_room & queue_room & ~current_end & (order_count != 5'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      current       <= 2'd0;
      received      <= 9'd0;
      ready_level   <= 4'd0;
      ready_history <= 2'd0;
    end else begin
      if (current_end) begin
        current  <= current + 2'd1;
        received <= 9'd0;
      end else if (current_valid) begin
        received <= received + 9'd1;
      end
      ready_level   <= {4{grant}} & (4'd1 << current);
      ready_history <= {ready_history[0], |ready_level};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  reg [255:0] output_data;
  reg         output_last;
  reg [7:0]   output_bin;
  reg         output_valid;

  // rep_ready reaches only the load enable of this register and its flag
  wire load = (rep_ready & port_reset_n) | ~output_valid;

  wire [264:0] head_entry = queue_entry[queue_head];
  wire         available  = (queue_available != 3'd0);

  always @(posedge clk) begin
    if (load) begin
      output_data <= head_entry[255:0];
      output_last <= head_entry[256];
      output_bin  <= head_entry[264:257];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      loaded       <= 1'b0;
    end else begin
      if (load) begin
        output_valid <= available;
      end
      loaded <= load & available;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign tout_ready = ready_level;
  assign order_full = order_full_level;
  assign rep_data   = output_data;
  assign rep_valid  = output_valid & port_reset_n;
  assign rep_last   = output_last & rep_valid;
  assign rep_bin    = output_bin;

endmodule
