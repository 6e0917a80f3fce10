// ============================================================================
// ifm_rfft_input.v  Range-FFT stream capture for the four lanes
// ============================================================================

module ifm_rfft_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [127:0] rfft_data,
  input  wire         rfft_valid,
  input  wire         rfft_frame_start,
  input  wire         rfft_record_start,
  output wire [127:0] rf_data,
  output wire [3:0]   rf_valid,
  output wire [3:0]   rf_frame_start,
  output wire [3:0]   rf_record_start
);

  // --------------------------------------------------------------------------
  // Pin capture
  // --------------------------------------------------------------------------

  // The pins feed these flops without logic, so the reset is applied one
  // stage later.
  reg [127:0] capture_data;
  reg         capture_valid;
  reg         capture_frame_start;
  reg         capture_record_start;

  always @(posedge clk) begin
    capture_data         <= rfft_data;
    capture_valid        <= rfft_valid;
    capture_frame_start  <= rfft_frame_start;
    capture_record_start <= rfft_record_start;
  end

  // --------------------------------------------------------------------------
  // Lane drivers
  // --------------------------------------------------------------------------

  reg [127:0] lane_data;
  reg [3:0]   lane_valid;
  reg [3:0]   lane_frame_start;
  reg [3:0]   lane_record_start;

  always @(posedge clk) begin
    lane_data         <= capture_data;
    lane_frame_start  <= {4{capture_frame_start}};
    lane_record_start <= {4{capture_record_start}};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 4'b0000;
    end else begin
      lane_valid <= {4{capture_valid}};
    end
  end

  assign rf_data         = lane_data;
  assign rf_valid        = lane_valid;
  assign rf_frame_start  = lane_frame_start;
  assign rf_record_start = lane_record_start;

endmodule
