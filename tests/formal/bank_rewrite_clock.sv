// ============================================================================
// bank_rewrite_clock.sv  Clock and inputs of the bank word proof
// ============================================================================

// The gated SRAM clocks need the proof to run on global steps. The clock
// toggles on every step and the inputs change only at its rising edge, as
// if they came from flops of the same clock, so the immediate assertions
// see the values that the edge samples.
module bank_rewrite_clock (
  input wire       rst_n_in,
  input wire       send_in,
  input wire       advance_in,
  input wire       advance_next_in,
  input wire [2:0] bank_in,
  input wire [7:0] address_in
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= ~clk;
  end

  reg       rst_n;
  reg       send;
  reg       advance;
  reg       advance_next;
  reg [2:0] bank;
  reg [7:0] address;

  always @(posedge clk) begin
    rst_n        <= rst_n_in;
    send         <= send_in;
    advance      <= advance_in;
    advance_next <= advance_next_in;
    bank         <= bank_in;
    address      <= address_in;
  end

  bank_rewrite u_proof (
    .clk          (clk),
    .rst_n        (rst_n),
    .send         (send),
    .advance      (advance),
    .advance_next (advance_next),
    .bank         (bank),
    .address      (address)
  );

endmodule
