// ============================================================================
// ifm_bank_array.v  Eight tile banks in two slots
// ============================================================================

module ifm_bank_array (
  input  wire         clk,
  input  wire         scan_en,

  input  wire         write_enable,
  input  wire         write_slot,
  input  wire [31:0]  write_address,
  input  wire [255:0] write_data,

  input  wire         read_enable,
  input  wire         read_slot,
  input  wire [7:0]   read_address,
  output wire [511:0] read_data
);

  // --------------------------------------------------------------------------
  // Port select per bank
  // --------------------------------------------------------------------------

  // The two ports never address the same slot, so write data needs no mux.
  wire [7:0] bank_write;
  wire [7:0] bank_read;
  wire [7:0] bank_address [0:7];

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_port
      localparam SLOT     = bank / 4;
      localparam POSITION = bank % 4;

      assign bank_write[bank]   = write_enable & (write_slot == SLOT);
      assign bank_read[bank]    = read_enable & (read_slot == SLOT);
      assign bank_address[bank] = bank_write[bank] ? write_address[8*POSITION +: 8] : read_address;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  ifm_bank u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[0] | bank_read[0]),
    .we      (bank_write[0]),
    .addr    (bank_address[0]),
    .wdata   (write_data[63:0]),
    .rdata   (read_data[63:0])
  );

  ifm_bank u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[1] | bank_read[1]),
    .we      (bank_write[1]),
    .addr    (bank_address[1]),
    .wdata   (write_data[127:64]),
    .rdata   (read_data[127:64])
  );

  ifm_bank u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[2] | bank_read[2]),
    .we      (bank_write[2]),
    .addr    (bank_address[2]),
    .wdata   (write_data[191:128]),
    .rdata   (read_data[191:128])
  );

  ifm_bank u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[3] | bank_read[3]),
    .we      (bank_write[3]),
    .addr    (bank_address[3]),
    .wdata   (write_data[255:192]),
    .rdata   (read_data[255:192])
  );

  ifm_bank u_bank4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[4] | bank_read[4]),
    .we      (bank_write[4]),
    .addr    (bank_address[4]),
    .wdata   (write_data[63:0]),
    .rdata   (read_data[319:256])
  );

  ifm_bank u_bank5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[5] | bank_read[5]),
    .we      (bank_write[5]),
    .addr    (bank_address[5]),
    .wdata   (write_data[127:64]),
    .rdata   (read_data[383:320])
  );

  ifm_bank u_bank6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[6] | bank_read[6]),
    .we      (bank_write[6]),
    .addr    (bank_address[6]),
    .wdata   (write_data[191:128]),
    .rdata   (read_data[447:384])
  );

  ifm_bank u_bank7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[7] | bank_read[7]),
    .we      (bank_write[7]),
    .addr    (bank_address[7]),
    .wdata   (write_data[255:192]),
    .rdata   (read_data[511:448])
  );

endmodule
