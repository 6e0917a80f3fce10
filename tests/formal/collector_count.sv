// ============================================================================
// collector_count.sv  Beat count of the collector's current tile
// ============================================================================

// The lanes are modelled by the rules they keep at the partition boundary,
// and the data, which do not steer the count, are held at zero. The clock
// gates are modelled open, and a beat is shown to arrive only while its
// lane's entry gate is enabled, so the gated entry takes the same beats.
// A lane sends a beat only two cycles after its ready was high, only while
// its own reset (one cycle behind the collector's) is released, and marks
// the 256th beat of each tile since that reset with last.
module collector_count (
  input wire          clk,
  input wire          rst_n,
  input wire          port_reset_n,
  input wire [3:0]    tout_valid,
  input wire [3:0]    tout_last,
  input wire          order_push,
  input wire          rep_ready
);

  wire [3:0] tout_ready;

  ifm_collector u_collector (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_reset_n (port_reset_n),
    .scan_en      (1'b0),
    .tout_data    (1024'd0),
    .tout_valid   (tout_valid),
    .tout_last    (tout_last),
    .tout_ready   (tout_ready),
    .order_push   (order_push),
    .order_bin    (8'd0),
    .order_full   (),
    .rep_data     (),
    .rep_valid    (),
    .rep_last     (),
    .rep_bin      (),
    .rep_ready    (rep_ready)
  );

  // --------------------------------------------------------------------------
  // Lane rules
  // --------------------------------------------------------------------------

  reg [3:0] ready_delay1;
  reg [3:0] ready_delay2;
  reg       lane_rst_n;
  reg [2:0] reset_cycles;

  always @(posedge clk) begin
    ready_delay1 <= tout_ready;
    ready_delay2 <= ready_delay1;
    lane_rst_n   <= rst_n;
    reset_cycles <= rst_n ? 3'd0 : (reset_cycles == 3'd7 ? 3'd7 : reset_cycles + 3'd1);
  end

  // Resets last at least four cycles
  always @(*) begin
    if (reset_cycles != 3'd0 && reset_cycles < 3'd4) begin
      assume (!rst_n);
    end
  end

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg [7:0] beats;

      always @(posedge clk) begin
        if (!lane_rst_n) begin
          beats <= 8'd0;
        end else if (tout_valid[lane]) begin
          beats <= beats + 8'd1;
        end
      end

      always @(*) begin
        if (tout_valid[lane]) begin
          assume (ready_delay2[lane] && lane_rst_n);
          assume (tout_last[lane] == (beats == 8'd255));
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Count against the lanes
  // --------------------------------------------------------------------------

  // Out of reset, the current lane has sent the beats counted so far and
  // the one in the entry register, and the other lanes have neither a beat
  // on the way nor a ready level.
  wire [1:0] current  = u_collector.current;
  wire [8:0] received = u_collector.received;
  wire [3:0] entry    = u_collector.entry_valid;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_count
      always @(*) begin
        if (rst_n && lane_rst_n) begin
          if (current == lane) begin
            assert (g_lane[lane].beats == 8'(received + {8'd0, entry[lane]}));
          end else begin
            assert (g_lane[lane].beats == 8'd0 && !entry[lane] && !tout_ready[lane]);
            assert (!ready_delay1[lane] && !ready_delay2[lane]);
          end
        end
      end
    end
  endgenerate

  always @(*) begin
    if (rst_n && lane_rst_n) begin
      assert ({1'b0, received} + {7'd0, u_collector.outstanding} <= 10'd256);
    end
  end

  // Every beat finds its lane's entry gate enabled
  wire [3:0] entry_enable = {u_collector.g_entry[3].u_entry_gate.enable,
                             u_collector.g_entry[2].u_entry_gate.enable,
                             u_collector.g_entry[1].u_entry_gate.enable,
                             u_collector.g_entry[0].u_entry_gate.enable};

  always @(*) begin
    assert ((tout_valid & ~entry_enable) == 4'd0);
  end

  // The count never reaches 256, so its bit 8 is never set
  always @(*) begin
    assert (!received[8]);
  end

  // The lanes can send: a count of 3 is reached
  always @(*) begin
    cover (received == 9'd3);
  end

endmodule
