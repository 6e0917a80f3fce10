// ============================================================================
// scan_shift_tb.v  Scan shift through every chain of a netlist
// ============================================================================
`timescale 1ns/10ps

module scan_shift_tb;

  localparam CHAINS  = `SCAN_CHAINS;
  localparam MARGIN  = 200;
  localparam HISTORY = 32768;

  reg                 clk;
  reg                 scan_en;
  reg  [CHAINS-1:0]   scan_in;
  wire [CHAINS-1:0]   scan_out;

  reg  [19:0]         lengths [0:CHAINS-1];
  reg  [CHAINS-1:0]   history [1:HISTORY];
  reg  [31:0]         lfsr;
  integer             longest;
  integer             cycle;
  integer             chain;
  integer             errors;
  integer             chain_errors [0:CHAINS-1];
  reg                 expected;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  // Scan mode holds the reset synchronizers released and the clock gates
  // open, so the functional inputs are simply tied.
`ifdef SCAN_TOP
  ifm_top dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .reg_clk           (clk),
    .reg_rst_n         (1'b1),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rfft_data         (128'd0),
    .rfft_valid        (1'b0),
    .rfft_frame_start  (1'b0),
    .rfft_record_start (1'b0),
    .tile_data         (256'd0),
    .tile_valid        (1'b0),
    .tile_last         (1'b0),
    .tile_frame_start  (1'b0),
    .tile_bin          (8'd0),
    .tile_ready        (),
    .rep_data          (),
    .rep_valid         (),
    .rep_last          (),
    .rep_bin           (),
    .rep_ready         (1'b0),
    .reg_req           (1'b0),
    .reg_we            (1'b0),
    .reg_addr          (8'd0),
    .reg_wdata         (32'd0),
    .reg_ack           (),
    .reg_rdata         ()
  );
`else
  ifm_lane dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rf_data           (32'd0),
    .rf_valid          (1'b0),
    .rf_frame_start    (1'b0),
    .rf_record_start   (1'b0),
    .chain_head        (1'b0),
    .chain_in_valid    (1'b0),
    .chain_in_first    (1'b0),
    .chain_in_flags    (16'd0),
    .chain_out_valid   (),
    .chain_out_first   (),
    .chain_out_flags   (),
    .cfg_segments      (5'd0),
    .cfg_records       (7'd0),
    .cfg_threshold     (12'd0),
    .tin_data          (256'd0),
    .tin_flags         (2'd0),
    .tin_valid         (1'b0),
    .tin_last          (1'b0),
    .tin_ready         (),
    .tout_data         (),
    .tout_valid        (),
    .tout_last         (),
    .tout_ready        (1'b0)
  );
`endif

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  initial begin
    $readmemh(`SCAN_TABLE, lengths);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (lengths[chain] === 20'bx || lengths[chain] == 0) begin
        $error("chain %0d: no length in the chain table", chain);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      chain_errors[chain] = 0;
    end
    if (longest + MARGIN > HISTORY) begin
      $error("chains longer than the bench holds");
      $finish;
    end

    clk     = 1'b0;
    scan_en = 1'b1;
    scan_in = {CHAINS{1'b0}};
    lfsr    = 32'h1d872b41;
    errors  = 0;

    // Bit t is applied before rising edge t. With n flops it appears at
    // scan_out after edge t + n - 1, inverted once by each flop's QN.
    for (cycle = 1; cycle <= longest + MARGIN; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr           = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
      end
      history[cycle] = scan_in;
      #5 clk = 1'b1;
      #5 clk = 1'b0;

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= lengths[chain]) begin
          expected = history[cycle - lengths[chain] + 1][chain] ^ lengths[chain][0];
          if (scan_out[chain] !== expected) begin
            if (chain_errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            chain_errors[chain] = chain_errors[chain] + 1;
          end
        end
      end
    end

    // Verdict
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_errors[chain] != 0) begin
        $display("FAIL  scan_shift    chain %0d: %0d flops, %0d wrong bits", chain, lengths[chain], chain_errors[chain]);
        errors = errors + 1;
      end else begin
        $display("PASS  scan_shift    chain %0d: %0d flops", chain, lengths[chain]);
      end
    end
    if (errors != 0) begin
      $error("%0d of %0d chains failed", errors, CHAINS);
    end
    $finish;
  end

endmodule
