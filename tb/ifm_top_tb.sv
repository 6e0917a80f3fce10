// ============================================================================
// ifm_top_tb.sv  Self-checking testbench of ifm_top
// ============================================================================

`timescale 1ns / 1ps

`ifndef CASES_DIR
`define CASES_DIR "tests/cases/"
`endif

module ifm_top_tb;

  // --------------------------------------------------------------------------
  // Case file codes, as in tests/gen_cases.py
  // --------------------------------------------------------------------------

  localparam int NONE         = 0;
  localparam int RFFT_STARTED = 1;
  localparam int RFFT_ENDED   = 2;
  localparam int TILE_FRAMES  = 3;
  localparam int TILES_TAKEN  = 4;
  localparam int TILES_OUT    = 5;
  localparam int REGS_DONE    = 6;
  localparam int RESETS_DONE  = 7;
  localparam int REGS_STARTED = 9;
  localparam int REP_BEATS    = 10;
  localparam int TILE_BEATS   = 11;

  localparam int RFFT_FRAME  = 0;
  localparam int RFFT_LOOSE  = 1;
  localparam int SEGMENT_END = 2;

  localparam int REG_WRITE = 0;
  localparam int REG_CHECK = 1;

  localparam int ADDR_FLAG_COUNT = 'h0A;

  localparam int RESET_CORE = 1;
  localparam int RESET_REG  = 2;

  localparam int MAX_RFFT   = 64;
  localparam int MAX_GAINS  = 16 * 512;
  localparam int MAX_TILES  = 1024;
  localparam int MAX_FIXES  = 1 << 18;
  localparam int MAX_REGS   = 4096;
  localparam int MAX_RESETS = 128;
  localparam int MAX_STALLS = 16;
  localparam int MAX_READY  = 16;
  localparam int MAX_LEVELS = 16;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  logic [127:0] rfft_data = '0;
  logic         rfft_valid = 1'b0;
  logic         rfft_frame_start = 1'b0;
  logic         rfft_record_start = 1'b0;

  logic [255:0] tile_data = '0;
  logic         tile_valid = 1'b0;
  logic         tile_last = 1'b0;
  logic         tile_frame_start = 1'b0;
  logic [7:0]   tile_bin = '0;
  wire          tile_ready;

  wire  [255:0] rep_data;
  wire          rep_valid;
  wire          rep_last;
  wire  [7:0]   rep_bin;
  logic         rep_ready = 1'b0;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  ifm_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rfft_data         (rfft_data),
    .rfft_valid        (rfft_valid),
    .rfft_frame_start  (rfft_frame_start),
    .rfft_record_start (rfft_record_start),
    .tile_data         (tile_data),
    .tile_valid        (tile_valid),
    .tile_last         (tile_last),
    .tile_bin          (tile_bin),
    .tile_frame_start  (tile_frame_start),
    .tile_ready        (tile_ready),
    .rep_data          (rep_data),
    .rep_valid         (rep_valid),
    .rep_last          (rep_last),
    .rep_bin           (rep_bin),
    .rep_ready         (rep_ready),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------

  logic [31:0]  param_mem  [0:31];
  logic [31:0]  table_mem  [0:4095];
  logic [7:0]   gain_mem   [0:MAX_GAINS-1];
  logic [31:0]  rfft_mem   [0:6*MAX_RFFT-1];
  logic [31:0]  tile_mem   [0:5*MAX_TILES-1];
  logic [31:0]  expect_mem [0:3*MAX_TILES-1];
  logic [511:0] mask_mem   [0:MAX_TILES-1];
  logic [31:0]  fix_mem    [0:MAX_FIXES-1];
  logic [31:0]  reg_mem    [0:6*MAX_REGS-1];
  logic [31:0]  reset_mem  [0:4*MAX_RESETS-1];
  logic [31:0]  stall_mem  [0:4*MAX_STALLS-1];
  logic [31:0]  ready_mem  [0:5*MAX_READY-1];
  logic [31:0]  level_mem  [0:16*MAX_LEVELS-1];

  string test_name = "detect";
  real   period_ns = 0.941;
  int    seed = 1;
  int    max_errors = 10;

  int watchdog = 0;
  int rfft_count = 0;
  int tile_count = 0;
  int expect_count = 0;
  int reg_count = 0;
  int reset_count = 0;
  int stall_count = 0;
  int ready_count = 0;
  int rep_stall_percent = 0;
  int tile_gap_percent = 0;
  int rfft_gap_percent = 0;
  int window_first = 0;
  int window_last = 0;
  int tile_cycles_limit = 0;
  int first_core_reset = 8;
  int first_reg_reset = 4;

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  int  cycle = 0;
  bit  loaded = 1'b0;
  bit  running = 1'b0;
  int  errors = 0;

  int  rfft_started = 0;
  int  rfft_ended = 0;
  int  tile_frames = 0;
  int  tiles_taken = 0;
  int  tiles_out = 0;
  int  rep_beats = 0;
  int  tile_beats = 0;
  int  regs_done = 0;
  int  regs_started = 0;
  int  resets_done = 0;

  bit  core_in_reset = 1'b0;
  bit  rfft_abort = 1'b0;
  bit  tile_abort = 1'b0;
  bit  rep_jump = 1'b0;

  bit  rfft_finished = 1'b0;
  bit  tiles_finished = 1'b0;
  bit  regs_finished = 1'b0;
  bit  resets_finished = 1'b0;
  bit  stalls_finished = 1'b0;
  bit  ready_finished = 1'b0;
  bit  stalled = 1'b0;

  int  expect_index = 0;
  int  rep_beat = 0;
  int  fix_index = 0;
  int  tiles_checked = 0;
  longint samples_checked = 0;
  int  repaired_checked = 0;
  int  holds_checked = 0;
  int  reads_checked = 0;
  int  count_reads_checked = 0;
  int  reset_edges_checked = 0;
  int  ready_cycles_checked = 0;
  int  core_resets = 0;
  int  reg_resets = 0;
  int  tile_done_cycle [0:MAX_TILES-1];

  // The first rising edges come before the first samples below.
  int  core_low = 1;
  int  core_high = 100;
  int  reg_low = 1;
  int  reg_high = 100;
  bit  reg_ack_before = 1'b0;

  event core_released;
  event reg_released;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    $fatal(1, "BENCH FAIL");
  endtask

  task automatic mismatch(input string what);
    errors++;
    $display("MISMATCH %s: %s (cycle %0d)", test_name, what, cycle);
    if (errors >= max_errors) begin
      fail($sformatf("%0d mismatches", errors));
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus functions, mirrored in tests/gen_cases.py
  // --------------------------------------------------------------------------

  // A frame with segment levels takes one fixed sample in each segment.
  function automatic logic [31:0] rfft_sample(input int base, input int lane, input int chirp,
                                              input int record, input int bin_index,
                                              input int gain, input int levels);
    logic [31:0]        raw;
    logic signed [15:0] i;
    logic signed [15:0] q;
    if (levels != 0) begin
      raw = level_mem[16 * (levels - 1) + bin_index / 64];
    end else begin
      raw = table_mem[(base + 1021 * lane + 67 * chirp + 263 * record + 5 * bin_index) & 4095];
    end
    i = $signed(raw[31:16]) >>> 4;
    q = $signed(raw[15:0]) >>> 4;
    i = i <<< gain;
    q = q <<< gain;
    return {i, q};
  endfunction

  // the tag makes every sample of every tile distinct
  function automatic logic [31:0] tile_sample(input int base, input int bin_index, input int chirp);
    logic [31:0] tag;
    tag = {4'd0, 12'(base), 5'd0, 2'(bin_index), 9'(chirp)};
    return table_mem[(base + 1031 * bin_index + 7 * chirp) & 4095] ^ tag;
  endfunction

  function automatic logic [255:0] tile_beat(input int base, input int pair);
    logic [255:0] beat;
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 2; j++) begin
        beat[64 * b + 32 * j +: 32] = tile_sample(base, b, 2 * pair + j);
      end
    end
    return beat;
  endfunction

  function automatic int counter(input logic [31:0] event_word);
    case (int'(event_word[31:24]))
      RFFT_STARTED: return rfft_started;
      RFFT_ENDED:   return rfft_ended;
      TILE_FRAMES:  return tile_frames;
      TILE_BEATS:   return tile_beats;
      TILES_TAKEN:  return tiles_taken;
      TILES_OUT:    return tiles_out;
      REGS_DONE:    return regs_done;
      RESETS_DONE:  return resets_done;
      REGS_STARTED: return regs_started;
      REP_BEATS:    return rep_beats;
      default:      return 32'h7FFFFFFF;
    endcase
  endfunction

  function automatic bit reached(input logic [31:0] event_word);
    return counter(event_word) >= int'(event_word[23:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Set-up
  // --------------------------------------------------------------------------

  task automatic load_case();
    string directory;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    directory = {`CASES_DIR, test_name, "/"};
    $readmemh({directory, "param.hex"}, param_mem);
    $readmemh({directory, "table.hex"}, table_mem);
    $readmemh({directory, "gain.hex"}, gain_mem);
    $readmemh({directory, "rfft.hex"}, rfft_mem);
    $readmemh({directory, "tiles.hex"}, tile_mem);
    $readmemh({directory, "expect.hex"}, expect_mem);
    $readmemh({directory, "mask.hex"}, mask_mem);
    $readmemh({directory, "fix.hex"}, fix_mem);
    $readmemh({directory, "regs.hex"}, reg_mem);
    $readmemh({directory, "resets.hex"}, reset_mem);
    $readmemh({directory, "stalls.hex"}, stall_mem);
    $readmemh({directory, "ready.hex"}, ready_mem);
    $readmemh({directory, "levels.hex"}, level_mem);
    if ($isunknown(param_mem[0])) begin
      fail({"no case data in ", directory});
    end
    watchdog          = param_mem[0];
    rfft_count        = param_mem[1];
    tile_count        = param_mem[2];
    expect_count      = param_mem[3];
    reg_count         = param_mem[4];
    reset_count       = param_mem[5];
    stall_count       = param_mem[6];
    rep_stall_percent = param_mem[7];
    tile_gap_percent  = param_mem[8];
    rfft_gap_percent  = param_mem[9];
    window_first      = param_mem[11];
    window_last       = param_mem[12];
    tile_cycles_limit = param_mem[13];
    first_core_reset  = param_mem[14];
    first_reg_reset   = param_mem[15];
    ready_count       = param_mem[16];
    loaded = 1'b1;
    $display("CASE %s: %0d range-FFT items, %0d tiles in, %0d tiles out, %0d register transfers, %0d resets",
             test_name, rfft_count, tile_count, expect_count, reg_count, reset_count);
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    real high_ns;
    real low_ns;
    load_case();
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // reg_clk starts at an odd phase and drifts against clk
  initial begin
    #3.3;
    forever begin
      #4.0 reg_clk = 1'b1;
      #4.0 reg_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watchdog != 0 && cycle > watchdog) begin
      fail($sformatf("watchdog: rfft %0d/%0d frames, tiles in %0d, tiles out %0d of %0d, registers %0d of %0d, resets %0d of %0d",
                     rfft_started, rfft_ended, tiles_taken, expect_index, expect_count, regs_done,
                     reg_count, resets_done, reset_count));
    end
  end

  // --------------------------------------------------------------------------
  // First reset, both domains from time 0
  // --------------------------------------------------------------------------

  // The bench cannot set the state it starts from. Gate-level runs start
  // from random states and from all ones, so with both resets at their
  // minimum length (test reset_both) this reset is the random-start case.

  initial begin
    wait (loaded);
    fork
      begin
        repeat (first_core_reset) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (first_reg_reset) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    @(negedge clk);
    running = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Range-FFT source
  // --------------------------------------------------------------------------

  task automatic rfft_idle(input bit junk);
    rfft_valid = 1'b0;
    rfft_data = junk ? {$urandom, $urandom, $urandom, $urandom} : '0;
    rfft_frame_start = junk ? 1'($urandom) : 1'b0;
    rfft_record_start = junk ? 1'($urandom) : 1'b0;
  endtask

  task automatic rfft_send(input logic [127:0] data, input bit frame_start, input bit record_start);
    while (rfft_gap_percent != 0 && int'($urandom % 100) < rfft_gap_percent && !rfft_abort) begin
      rfft_idle(1'b1);
      @(negedge clk);
    end
    if (rfft_abort) begin
      return;
    end
    rfft_valid = 1'b1;
    rfft_data = data;
    rfft_frame_start = frame_start;
    rfft_record_start = record_start;
    @(negedge clk);
    if (frame_start) begin
      rfft_started++;
    end
  endtask

  // Every record but the frame's last can be cut short by the next record start.
  task automatic rfft_frame(input int item);
    int chirps;
    int cut;
    int segments;
    int records;
    int levels;
    int base;
    int gains;
    int record_bins;
    logic [127:0] data;
    chirps = rfft_mem[6 * item + 2][15:0];
    cut = rfft_mem[6 * item + 2][27:16];
    segments = rfft_mem[6 * item + 3][4:0];
    records = rfft_mem[6 * item + 3][14:8];
    levels = rfft_mem[6 * item + 3][23:16];
    base = rfft_mem[6 * item + 4];
    gains = 512 * rfft_mem[6 * item + 5];
    for (int chirp = 0; chirp < chirps; chirp++) begin
      for (int record = 0; record < records; record++) begin
        record_bins = chirp == chirps - 1 && record == records - 1 ? 64 * segments : 64 * segments - cut;
        for (int bin_index = 0; bin_index < record_bins; bin_index++) begin
          for (int lane = 0; lane < 4; lane++) begin
            data[32 * lane +: 32] = rfft_sample(base, lane, chirp, record, bin_index,
                                                (gain_mem[gains + chirp] >> (2 * lane)) & 3, levels);
          end
          rfft_send(data, chirp == 0 && record == 0 && bin_index == 0, bin_index == 0);
          if (rfft_abort) begin
            return;
          end
        end
      end
    end
  endtask

  task automatic rfft_loose(input int item);
    int count;
    count = rfft_mem[6 * item + 2][23:0];
    for (int sample = 0; sample < count && !rfft_abort; sample++) begin
      rfft_send({$urandom, $urandom, $urandom, $urandom}, 1'b0, sample % 64 == 0);
    end
  endtask

  initial begin
    int item;
    int kind;
    wait (running);
    item = 0;
    while (item < rfft_count) begin
      kind = rfft_mem[6 * item + 2][31:28];
      if (kind != SEGMENT_END) begin
        while (!reached(rfft_mem[6 * item]) && !rfft_abort) @(negedge clk);
        for (int delay = 0; delay < int'(rfft_mem[6 * item + 1]) && !rfft_abort; delay++) @(negedge clk);
        if (!rfft_abort) begin
          if (kind == RFFT_FRAME) begin
            rfft_frame(item);
            rfft_ended++;
          end else begin
            rfft_loose(item);
          end
          rfft_idle(1'b0);
        end
      end else begin
        while (!rfft_abort) @(negedge clk);
      end

      // after a core reset, go on with the items behind the segment end
      if (rfft_abort) begin
        rfft_idle(1'b0);
        while (int'(rfft_mem[6 * item + 2][31:28]) != SEGMENT_END) item++;
        @(core_released);
        rfft_abort = 1'b0;
      end
      item++;
    end
    rfft_finished = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Tile source, the cube-memory controller
  // --------------------------------------------------------------------------

  // A tile sent back to back offers a beat in every cycle.
  task automatic tile_send(input int item);
    logic [31:0] control;
    int base;
    bit continuing;
    bit accepted;
    bit back_to_back;
    control = tile_mem[4 * item + 2];
    base = tile_mem[4 * item + 3];
    back_to_back = control[17];
    continuing = 1'b0;
    for (int pair = 0; pair < 256; pair++) begin
      while (!back_to_back && tile_gap_percent != 0 && int'($urandom % 100) < tile_gap_percent) begin
        tile_valid = 1'b0;
        @(negedge clk);
      end
      if (tile_abort) begin
        continuing = 1'b1;
      end
      tile_valid = 1'b1;
      tile_data = tile_beat(base, pair);
      tile_last = pair == 255;
      tile_bin = control[7:0];
      tile_frame_start = control[16] && pair == 0 && !continuing;
      forever begin
        accepted = tile_ready === 1'b1;
        @(negedge clk);
        if (accepted) begin
          tile_beats++;
          break;
        end
        if (tile_abort && !continuing) begin
          continuing = 1'b1;
          tile_frame_start = 1'b0;
        end
      end

      if (tile_frame_start === 1'b1) begin
        tile_frames++;
      end
    end
    tile_valid = 1'b0;
    tile_frame_start = 1'b0;
    tile_last = 1'b0;
    if (!continuing) begin
      tiles_taken++;
    end
  endtask

  initial begin
    int item;
    wait (running);
    item = 0;
    while (item < tile_count) begin
      if (int'(tile_mem[4 * item + 2][31:28]) != SEGMENT_END) begin
        while (!reached(tile_mem[4 * item]) && !tile_abort) @(negedge clk);
        for (int delay = 0; delay < int'(tile_mem[4 * item + 1]) && !tile_abort; delay++) @(negedge clk);
        if (!tile_abort) begin
          tile_send(item);
        end
      end else begin
        while (!tile_abort) @(negedge clk);
      end

      // the interrupted tile has been offered to its end, now skip to the next segment
      if (tile_abort) begin
        while (int'(tile_mem[4 * item + 2][31:28]) != SEGMENT_END) item++;
        if (core_in_reset) begin
          @(core_released);
        end
        tile_abort = 1'b0;
      end
      item++;
    end
    tiles_finished = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Doppler FFT sink
  // --------------------------------------------------------------------------

  // ready during a core reset and just after it, for the first-cycle access
  task automatic drive_rep_ready();
    if (!running) begin
      rep_ready = 1'b0;
    end else if (rst_n === 1'b0 || core_high < 3) begin
      rep_ready = 1'b1;
    end else begin
      rep_ready = !stalled && int'($urandom % 100) >= rep_stall_percent;
    end
  endtask

  task automatic check_beat();
    int kind;
    int tile_bin_expected;
    int base;
    int b;
    int q;
    int chirp;
    logic [31:0] expected;
    kind = expect_index < expect_count ? int'(expect_mem[4 * expect_index][31:28]) : SEGMENT_END;
    if (kind == SEGMENT_END) begin
      mismatch($sformatf("rep beat with no tile expected (tile %0d, bin %h)", expect_index, rep_bin));
      return;
    end
    tile_bin_expected = expect_mem[4 * expect_index][7:0];
    base = expect_mem[4 * expect_index + 1];

    // a frame's first tile leaves only after detection got far enough
    if (rep_beat == 0) begin
      fix_index = expect_mem[4 * expect_index + 2];
      if (expect_mem[4 * expect_index + 3] != 0) begin
        holds_checked++;
        if (!reached(expect_mem[4 * expect_index + 3])) begin
          mismatch($sformatf("tile %0d: first tile of a frame left before event %0d reached %0d (now %0d)",
                             expect_index, expect_mem[4 * expect_index + 3][31:24],
                             expect_mem[4 * expect_index + 3][23:0], counter(expect_mem[4 * expect_index + 3])));
        end
      end
    end
    b = rep_beat / 64;
    q = rep_beat % 64;
    if (rep_bin !== 8'(tile_bin_expected)) begin
      mismatch($sformatf("tile %0d beat %0d: rep_bin expected %h seen %h", expect_index, rep_beat,
                         tile_bin_expected, rep_bin));
    end
    if (rep_last !== (rep_beat == 255)) begin
      mismatch($sformatf("tile %0d beat %0d: rep_last seen %b", expect_index, rep_beat, rep_last));
    end
    for (int i = 0; i < 8; i++) begin
      chirp = 8 * q + i;
      if (mask_mem[expect_index][chirp]) begin
        expected = fix_mem[fix_index];
        fix_index++;
        repaired_checked++;
      end else begin
        expected = tile_sample(base, b, chirp);
      end
      samples_checked++;
      if (rep_data[32 * i +: 32] !== expected) begin
        mismatch($sformatf("tile %0d (bin %h) beat %0d: bin %0d chirp %0d %s expected %h seen %h",
                           expect_index, tile_bin_expected, rep_beat, b, chirp,
                           mask_mem[expect_index][chirp] ? "flagged" : "clean", expected,
                           rep_data[32 * i +: 32]));
      end
    end
    rep_beat++;
    rep_beats++;
    if (rep_beat == 256) begin
      rep_beat = 0;
      tile_done_cycle[expect_index] = cycle;
      expect_index++;
      tiles_out++;
      tiles_checked++;
    end
  endtask

  always @(negedge clk) begin
    if (rep_jump) begin
      rep_jump = 1'b0;
      while (expect_index < expect_count && int'(expect_mem[4 * expect_index][31:28]) != SEGMENT_END) begin
        expect_index++;
      end
      expect_index++;
      rep_beat = 0;
    end
    drive_rep_ready();
    if (running && rep_valid === 1'b1 && rep_ready === 1'b1) begin
      check_beat();
    end
  end

  // rep_ready held low over windows of the case
  initial begin
    wait (running);
    for (int item = 0; item < stall_count; item++) begin
      while (!reached(stall_mem[4 * item])) @(negedge clk);
      repeat (stall_mem[4 * item + 1]) @(negedge clk);
      stalled = 1'b1;
      while (!reached(stall_mem[4 * item + 2])) @(negedge clk);
      repeat (stall_mem[4 * item + 3]) @(negedge clk);
      stalled = 1'b0;
    end
    stalls_finished = 1'b1;
  end

  // --------------------------------------------------------------------------
  // tile_ready over windows of the case
  // --------------------------------------------------------------------------

  // tile_ready must hold the given level in every cycle of a window. It is
  // sampled just after the falling edge, once the tile source has counted
  // the beats of the last rising edge, and stands for the next rising edge.
  task automatic check_ready(input int item);
    ready_cycles_checked++;
    if (tile_ready !== 1'(ready_mem[5 * item + 4])) begin
      mismatch($sformatf("tile_ready %b in window %0d, expected %0d (%0d tile beats taken, tile_valid %b)",
                         tile_ready, item, ready_mem[5 * item + 4], tile_beats, tile_valid));
    end
  endtask

  initial begin
    wait (running);
    for (int item = 0; item < ready_count; item++) begin
      while (!reached(ready_mem[5 * item])) @(negedge clk);
      repeat (ready_mem[5 * item + 1]) @(negedge clk);
      #0.1;
      while (!reached(ready_mem[5 * item + 2])) begin
        check_ready(item);
        @(negedge clk);
        #0.1;
      end
      for (int cycles = 0; cycles < int'(ready_mem[5 * item + 3]); cycles++) begin
        check_ready(item);
        @(negedge clk);
        #0.1;
      end
    end
    ready_finished = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Register port master, four-phase on reg_clk
  // --------------------------------------------------------------------------

  // Returns 0 when reg_rst_n cut the access short, so that it is repeated.
  task automatic reg_access(input int item, output logic [31:0] data, output bit done);
    logic [31:0] control;
    control = reg_mem[6 * item + 2];
    done = 1'b0;
    if (reg_ack !== 1'b0) begin
      mismatch($sformatf("register item %0d: reg_ack %b before reg_req", item, reg_ack));
    end
    reg_req = 1'b1;
    reg_we = control[31:28] == REG_WRITE;
    reg_addr = control[7:0];
    reg_wdata = control[31:28] == REG_WRITE ? reg_mem[6 * item + 3] : $urandom;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
    end
    data = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    done = 1'b1;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1 || reg_ack === 1'b0) begin
        break;
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    bit done;
    wait (running);
    @(negedge reg_clk);
    for (int item = 0; item < reg_count; item++) begin
      while (!reached(reg_mem[6 * item])) @(negedge reg_clk);
      repeat (reg_mem[6 * item + 1]) @(negedge reg_clk);
      regs_started++;
      done = 1'b0;
      while (!done) begin
        if (reg_rst_n !== 1'b1) begin
          @(reg_released);
        end
        reg_access(item, data, done);
      end
      if (int'(reg_mem[6 * item + 2][31:28]) == REG_CHECK) begin
        expected = reg_mem[6 * item + 4];
        mask = reg_mem[6 * item + 5];
        reads_checked++;
        if (int'(reg_mem[6 * item + 2][7:0]) == ADDR_FLAG_COUNT) begin
          count_reads_checked++;
        end
        if ((data & mask) !== expected) begin
          mismatch($sformatf("register item %0d: address %h read expected %h seen %h (mask %h)",
                             item, reg_mem[6 * item + 2][7:0], expected, data, mask));
        end
      end
      regs_done++;
      if (reg_rst_n !== 1'b1) begin
        @(reg_released);
      end
    end
    regs_finished = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Resets in mid-traffic
  // --------------------------------------------------------------------------

  // Exactly the given number of rising edges sample the reset asserted.
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    rfft_abort = 1'b1;
    tile_abort = 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rfft_started = 0;
    rfft_ended = 0;
    tile_frames = 0;
    tiles_taken = 0;
    tile_beats = 0;
    tiles_out = 0;
    rep_beats = 0;
    rep_jump = 1'b1;
    core_in_reset = 1'b0;
    core_resets++;
    -> core_released;
  endtask

  task automatic reg_reset(input int cycles);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_resets++;
    -> reg_released;
  endtask

  initial begin
    int which;
    int delay;
    wait (running);
    for (int item = 0; item < reset_count; item++) begin
      which = reset_mem[4 * item + 2];
      delay = reset_mem[4 * item + 1];
      if (which == RESET_REG) begin
        while (!reached(reset_mem[4 * item])) @(negedge reg_clk);
        repeat (delay) @(negedge reg_clk);
        reg_reset(reset_mem[4 * item + 3][31:16]);
      end else begin
        while (!reached(reset_mem[4 * item])) @(negedge clk);
        repeat (delay) @(negedge clk);
        if (which == RESET_CORE) begin
          core_reset(reset_mem[4 * item + 3][15:0]);
        end else begin
          fork
            core_reset(reset_mem[4 * item + 3][15:0]);
            reg_reset(reset_mem[4 * item + 3][31:16]);
          join
        end
      end
      resets_done++;
    end
    resets_finished = 1'b1;
  end

  // --------------------------------------------------------------------------
  // No handshake while a reset is asserted
  // --------------------------------------------------------------------------

  // With two synchronizer stages the gated outputs must be low from the third
  // edge that samples the reset asserted up to the second edge after release.
  // They are sampled just after the falling edge, once the bench has driven
  // its inputs, and stand for the rising edge that follows.
  always @(negedge clk) begin
    #0.1;
    if ((rst_n === 1'b0 && core_low >= 2) || (rst_n === 1'b1 && core_high < 2)) begin
      reset_edges_checked++;
      if (tile_ready !== 1'b0) begin
        mismatch($sformatf("tile_ready %b (tile_valid %b) at rising edge %0d of core reset",
                           tile_ready, tile_valid, rst_n === 1'b0 ? core_low + 1 : -core_high - 1));
      end
      if (rep_valid !== 1'b0) begin
        mismatch($sformatf("rep_valid %b (rep_ready %b) at rising edge %0d of core reset",
                           rep_valid, rep_ready, rst_n === 1'b0 ? core_low + 1 : -core_high - 1));
      end
    end
    if (rst_n === 1'b0) begin
      core_low = core_low + 1;
      core_high = 0;
    end else begin
      core_low = 0;
      core_high = core_high + 1;
    end
  end

  // A core reset holds reg_ack low once the ack in flight has crossed.
  always @(negedge reg_clk) begin
    #0.1;
    if ((reg_rst_n === 1'b0 && reg_low >= 2) || (reg_rst_n === 1'b1 && reg_high < 2)) begin
      reset_edges_checked++;
      if (reg_ack !== 1'b0) begin
        mismatch($sformatf("reg_ack %b at rising edge %0d of reg_clk reset", reg_ack,
                           reg_rst_n === 1'b0 ? reg_low + 1 : -reg_high - 1));
      end
    end
    if (running && core_low >= 32 && reg_ack === 1'b1 && !reg_ack_before) begin
      mismatch("reg_ack rose during a core reset");
    end
    reg_ack_before = reg_ack === 1'b1;
    if (reg_rst_n === 1'b0) begin
      reg_low = reg_low + 1;
      reg_high = 0;
    end else begin
      reg_low = 0;
      reg_high = reg_high + 1;
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  initial begin
    int figure;
    wait (running);
    wait (rfft_finished && tiles_finished && regs_finished && resets_finished && stalls_finished
          && ready_finished && expect_index >= expect_count);
    repeat (300) @(negedge clk);
    if (rep_beat != 0) begin
      mismatch($sformatf("tile %0d stopped after %0d beats", expect_index, rep_beat));
    end

    $display("CHECK rep: %0d tiles, %0d samples, %0d of them repaired", tiles_checked, samples_checked,
             repaired_checked);
    $display("CHECK frame start holds: %0d", holds_checked);
    $display("CHECK registers: %0d transfers, %0d reads compared", reg_count, reads_checked);
    $display("CHECK flag counts: %0d reads compared", count_reads_checked);
    $display("CHECK resets: %0d core, %0d reg_clk, %0d edges checked inside reset windows", core_resets,
             reg_resets, reset_edges_checked);
    $display("CHECK tile_ready: %0d windows, %0d cycles checked", ready_count, ready_cycles_checked);

    if (window_last > window_first) begin
      figure = (tile_done_cycle[window_last] - tile_done_cycle[window_first]) * 4
               / (window_last - window_first);
      $display("FIGURE tile_cycles %0d", figure);
      if (figure > tile_cycles_limit) begin
        fail($sformatf("tile_cycles %0d is over %0d", figure, tile_cycles_limit));
      end
    end

    if (errors != 0) begin
      fail($sformatf("%0d mismatches", errors));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
