// ============================================================================
// ifm_logmag.v  Log2 power of the range sample
// ============================================================================

module ifm_logmag (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  input  wire        in_frame_start,
  input  wire        in_record_start,
  output wire        out_valid,
  output wire [11:0] out_lm,
  output wire        out_frame_start,
  output wire        out_record_start
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  reg        input_valid;
  reg        input_frame_start;
  reg        input_record_start;
  reg [31:0] input_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    input_frame_start  <= in_frame_start;
    input_record_start <= in_record_start;
    input_data         <= in_data;
  end

  // --------------------------------------------------------------------------
  // Stage clock
  // --------------------------------------------------------------------------

  // The stages after the input register load only while a valid sample is
  // in the pipeline. A stage without valid is never read, so it may keep
  // its old sample. The input register takes the pins and stays ungated.
  reg square_valid;
  reg power_valid;
  reg exponent_valid;

  wire stage_clock;

  ifm_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (input_valid | square_valid | power_valid | exponent_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  // --------------------------------------------------------------------------
  // Squares, stage 1: partial products
  // --------------------------------------------------------------------------

  // Each square is split on the low byte, so that a stage holds an 8 x 16
  // product and the two halves are added in the next stage.
  wire signed [15:0] sample_i = input_data[31:16];
  wire signed [15:0] sample_q = input_data[15:0];

  wire signed [7:0]  i_high = sample_i[15:8];
  wire signed [8:0]  i_low  = {1'b0, sample_i[7:0]};
  wire signed [7:0]  q_high = sample_q[15:8];
  wire signed [8:0]  q_low  = {1'b0, sample_q[7:0]};

  reg        square_frame_start;
  reg        square_record_start;
  reg signed [23:0] i_high_product;
  reg signed [24:0] i_low_product;
  reg signed [23:0] q_high_product;
  reg signed [24:0] q_low_product;

  always @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= input_valid;
    end
  end

  always @(posedge stage_clock) begin
    square_frame_start  <= input_frame_start;
    square_record_start <= input_record_start;
    i_high_product      <= i_high * sample_i;
    i_low_product       <= i_low * sample_i;
    q_high_product      <= q_high * sample_q;
    q_low_product       <= q_low * sample_q;
  end

  // --------------------------------------------------------------------------
  // Squares, stage 2: power sum
  // --------------------------------------------------------------------------

  // The sum is at most 2^31 and is taken modulo 2^32, so 32 bits suffice.
  wire signed [31:0] i_high_shifted = {i_high_product, 8'd0};
  wire signed [31:0] i_low_extended = {{7{i_low_product[24]}}, i_low_product};
  wire signed [31:0] q_high_shifted = {q_high_product, 8'd0};
  wire signed [31:0] q_low_extended = {{7{q_low_product[24]}}, q_low_product};
  wire        [31:0] power_sum      = (i_high_shifted + i_low_extended) + (q_high_shifted + q_low_extended);

  reg        power_frame_start;
  reg        power_record_start;
  reg [31:0] power;

  always @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= square_valid;
    end
  end

  always @(posedge stage_clock) begin
    power_frame_start  <= square_frame_start;
    power_record_start <= square_record_start;
    power              <= power_sum;
  end

  // --------------------------------------------------------------------------
  // Leading one
  // --------------------------------------------------------------------------

  reg [4:0] leading_one;
  integer   bit_index;

  always @(*) begin
    leading_one = 5'd0;
    for (bit_index = 1; bit_index < 32; bit_index = bit_index + 1) begin
      if (power[bit_index]) begin
        leading_one = bit_index[4:0];
      end
    end
  end

  reg        exponent_frame_start;
  reg        exponent_record_start;
  reg        exponent_zero;
  reg [4:0]  exponent;
  reg [31:0] mantissa;

  always @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= power_valid;
    end
  end

  always @(posedge stage_clock) begin
    exponent_frame_start  <= power_frame_start;
    exponent_record_start <= power_record_start;
    exponent_zero         <= (power == 32'd0);
    exponent              <= leading_one;
    mantissa              <= power;
  end

  // --------------------------------------------------------------------------
  // Normalize and output register
  // --------------------------------------------------------------------------

  wire [31:0] normalized = mantissa << (5'd31 - exponent);

  reg        result_valid;
  reg        result_frame_start;
  reg        result_record_start;
  reg [11:0] result;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= exponent_valid;
    end
  end

  always @(posedge stage_clock) begin
    result_frame_start  <= exponent_frame_start;
    result_record_start <= exponent_record_start;
    if (exponent_zero) begin
      result <= 12'd0;
    end else begin
      result <= {exponent, normalized[30:24]};
    end
  end

  assign out_valid        = result_valid;
  assign out_lm           = result;
  assign out_frame_start  = result_frame_start;
  assign out_record_start = result_record_start;

endmodule
