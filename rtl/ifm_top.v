// ============================================================================
// ifm_top.v  Interference mitigation block, top level
// ============================================================================

module ifm_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         scan_en,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out,

  input  wire [127:0] rfft_data,
  input  wire         rfft_valid,
  input  wire         rfft_frame_start,
  input  wire         rfft_record_start,

  input  wire [255:0] tile_data,
  input  wire         tile_valid,
  input  wire         tile_last,
  input  wire         tile_frame_start,
  input  wire [7:0]   tile_bin,
  output wire         tile_ready,

  output wire [255:0] rep_data,
  output wire         rep_valid,
  output wire         rep_last,
  output wire [7:0]   rep_bin,
  input  wire         rep_ready,

  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire core_reset_sync;
  wire reg_reset_sync;

  ifm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_en   (scan_en),
    .rst_n_out (core_reset_sync)
  );

  ifm_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_en   (scan_en),
    .rst_n_out (reg_reset_sync)
  );

  // One copy for the top and one for each lane, all taken at the same edge
  reg       core_reset_n;
  reg [3:0] lane_reset_n;

  always @(posedge clk) begin
    core_reset_n <= core_reset_sync;
    lane_reset_n <= {4{core_reset_sync}};
  end

  // --------------------------------------------------------------------------
  // Register port and registers
  // --------------------------------------------------------------------------

  wire        access_valid;
  wire        access_we;
  wire [7:0]  access_addr;
  wire [31:0] access_wdata;
  wire        access_done;
  wire [31:0] access_rdata;

  ifm_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_reset_sync),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .acc_valid (access_valid),
    .acc_we    (access_we),
    .acc_addr  (access_addr),
    .acc_wdata (access_wdata),
    .acc_done  (access_done),
    .acc_rdata (access_rdata)
  );

  wire [4:0]  cfg_segments;
  wire [6:0]  cfg_records;
  wire [11:0] cfg_threshold;
  wire        overrun_event;
  wire [3:0]  memory_state;
  wire [7:0]  frame_detect;
  wire [7:0]  frame_repair;
  wire [31:0] flag_count;
  wire        fm_req;
  wire        fm_we;
  wire        fm_sel;
  wire [6:0]  fm_addr;
  wire [63:0] fm_wdata;
  wire        fm_done;
  wire [63:0] fm_rdata;

  ifm_regs u_regs (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .acc_valid     (access_valid),
    .acc_we        (access_we),
    .acc_addr      (access_addr),
    .acc_wdata     (access_wdata),
    .acc_done      (access_done),
    .acc_rdata     (access_rdata),
    .cfg_segments  (cfg_segments),
    .cfg_records   (cfg_records),
    .cfg_threshold (cfg_threshold),
    .overrun_event (overrun_event),
    .mem0_state    (memory_state[1:0]),
    .mem1_state    (memory_state[3:2]),
    .frame_detect  (frame_detect),
    .frame_repair  (frame_repair),
    .flag_count    (flag_count),
    .fm_req        (fm_req),
    .fm_we         (fm_we),
    .fm_sel        (fm_sel),
    .fm_addr       (fm_addr),
    .fm_wdata      (fm_wdata),
    .fm_done       (fm_done),
    .fm_rdata      (fm_rdata)
  );

  // --------------------------------------------------------------------------
  // Range-FFT capture
  // --------------------------------------------------------------------------

  wire [127:0] rf_data;
  wire [3:0]   rf_valid;
  wire [3:0]   rf_frame_start;
  wire [3:0]   rf_record_start;

  ifm_rfft_input u_rfft_input (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .rfft_data         (rfft_data),
    .rfft_valid        (rfft_valid),
    .rfft_frame_start  (rfft_frame_start),
    .rfft_record_start (rfft_record_start),
    .rf_data           (rf_data),
    .rf_valid          (rf_valid),
    .rf_frame_start    (rf_frame_start),
    .rf_record_start   (rf_record_start)
  );

  // --------------------------------------------------------------------------
  // Flag chain and flag memories
  // --------------------------------------------------------------------------

  wire [4:0]  chain_valid;
  wire [4:0]  chain_first;
  wire [79:0] chain_flags;

  // Chain links, u_lane0 is the head
  assign chain_valid[0]    = 1'b0;
  assign chain_first[0]    = 1'b0;
  assign chain_flags[15:0] = 16'd0;

  wire [15:0] memory_number;
  wire [9:0]  memory_segments;
  wire [13:0] memory_records;
  wire [1:0]  memory_claim;
  wire [1:0]  memory_free;
  wire        read_request;
  wire        read_select;
  wire [6:0]  read_address;
  wire        read_ack;
  wire [63:0] read_data;

  ifm_flag_combiner u_flag_combiner (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .chain_valid     (chain_valid[4]),
    .chain_first     (chain_first[4]),
    .chain_flags     (chain_flags[79:64]),
    .memory_state    (memory_state),
    .memory_number   (memory_number),
    .memory_segments (memory_segments),
    .memory_records  (memory_records),
    .frame_detect    (frame_detect),
    .overrun_event   (overrun_event),
    .flag_count      (flag_count),
    .memory_claim    (memory_claim),
    .memory_free     (memory_free),
    .read_request    (read_request),
    .read_select     (read_select),
    .read_address    (read_address),
    .read_ack        (read_ack),
    .read_data       (read_data),
    .fm_req          (fm_req),
    .fm_we           (fm_we),
    .fm_sel          (fm_sel),
    .fm_addr         (fm_addr),
    .fm_wdata        (fm_wdata),
    .fm_done         (fm_done),
    .fm_rdata        (fm_rdata)
  );

  // --------------------------------------------------------------------------
  // Tile dealer and collector
  // --------------------------------------------------------------------------

  wire [255:0]  tin_data;
  wire [1:0]    tin_flags;
  wire          tin_last;
  wire [3:0]    tin_valid;
  wire [3:0]    tin_ready;
  wire [1023:0] tout_data;
  wire [3:0]    tout_valid;
  wire [3:0]    tout_last;
  wire [3:0]    tout_ready;
  wire          order_push;
  wire [7:0]    order_bin;
  wire          order_full;

  ifm_tile_dealer u_tile_dealer (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .port_reset_n     (core_reset_sync),
    .scan_en          (scan_en),
    .tile_data        (tile_data),
    .tile_valid       (tile_valid),
    .tile_last        (tile_last),
    .tile_frame_start (tile_frame_start),
    .tile_bin         (tile_bin),
    .tile_ready       (tile_ready),
    .tin_data         (tin_data),
    .tin_flags        (tin_flags),
    .tin_last         (tin_last),
    .tin_valid        (tin_valid),
    .tin_ready        (tin_ready),
    .memory_state     (memory_state),
    .memory_number    (memory_number),
    .memory_segments  (memory_segments),
    .memory_records   (memory_records),
    .frame_detect     (frame_detect),
    .memory_claim     (memory_claim),
    .memory_free      (memory_free),
    .read_request     (read_request),
    .read_select      (read_select),
    .read_address     (read_address),
    .read_ack         (read_ack),
    .read_data        (read_data),
    .frame_repair     (frame_repair),
    .order_push       (order_push),
    .order_bin        (order_bin),
    .order_full       (order_full)
  );

  // --------------------------------------------------------------------------
  // Broadcast lane stages
  // --------------------------------------------------------------------------

  // One register stage on the spine beside each mirrored pair, because the
  // broadcast wire to the far partitions takes most of a cycle.
  wire [255:0] upper_data;
  wire [1:0]   upper_flags;
  wire         upper_last;
  wire [1:0]   upper_valid;
  wire [255:0] lower_data;
  wire [1:0]   lower_flags;
  wire         lower_last;
  wire [1:0]   lower_valid;

  ifm_tile_stage u_tile_stage_upper (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .tin_data   (tin_data),
    .tin_flags  (tin_flags),
    .tin_last   (tin_last),
    .tin_valid  (tin_valid[1:0]),
    .pair_data  (upper_data),
    .pair_flags (upper_flags),
    .pair_last  (upper_last),
    .pair_valid (upper_valid)
  );

  ifm_tile_stage u_tile_stage_lower (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .tin_data   (tin_data),
    .tin_flags  (tin_flags),
    .tin_last   (tin_last),
    .tin_valid  (tin_valid[3:2]),
    .pair_data  (lower_data),
    .pair_flags (lower_flags),
    .pair_last  (lower_last),
    .pair_valid (lower_valid)
  );

  ifm_collector u_collector (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .port_reset_n (core_reset_sync),
    .scan_en      (scan_en),
    .tout_data    (tout_data),
    .tout_valid   (tout_valid),
    .tout_last    (tout_last),
    .tout_ready   (tout_ready),
    .order_push   (order_push),
    .order_bin    (order_bin),
    .order_full   (order_full),
    .rep_data     (rep_data),
    .rep_valid    (rep_valid),
    .rep_last     (rep_last),
    .rep_bin      (rep_bin),
    .rep_ready    (rep_ready)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  ifm_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_reset_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .rf_data         (rf_data[31:0]),
    .rf_valid        (rf_valid[0]),
    .rf_frame_start  (rf_frame_start[0]),
    .rf_record_start (rf_record_start[0]),
    .chain_head      (1'b1),
    .chain_in_valid  (chain_valid[0]),
    .chain_in_first  (chain_first[0]),
    .chain_in_flags  (chain_flags[15:0]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_first (chain_first[1]),
    .chain_out_flags (chain_flags[31:16]),
    .cfg_segments    (cfg_segments),
    .cfg_records     (cfg_records),
    .cfg_threshold   (cfg_threshold),
    .tin_data        (upper_data),
    .tin_flags       (upper_flags),
    .tin_valid       (upper_valid[0]),
    .tin_last        (upper_last),
    .tin_ready       (tin_ready[0]),
    .tout_data       (tout_data[255:0]),
    .tout_valid      (tout_valid[0]),
    .tout_last       (tout_last[0]),
    .tout_ready      (tout_ready[0])
  );

  ifm_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_reset_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .rf_data         (rf_data[63:32]),
    .rf_valid        (rf_valid[1]),
    .rf_frame_start  (rf_frame_start[1]),
    .rf_record_start (rf_record_start[1]),
    .chain_head      (1'b0),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_first  (chain_first[1]),
    .chain_in_flags  (chain_flags[31:16]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_first (chain_first[2]),
    .chain_out_flags (chain_flags[47:32]),
    .cfg_segments    (cfg_segments),
    .cfg_records     (cfg_records),
    .cfg_threshold   (cfg_threshold),
    .tin_data        (upper_data),
    .tin_flags       (upper_flags),
    .tin_valid       (upper_valid[1]),
    .tin_last        (upper_last),
    .tin_ready       (tin_ready[1]),
    .tout_data       (tout_data[511:256]),
    .tout_valid      (tout_valid[1]),
    .tout_last       (tout_last[1]),
    .tout_ready      (tout_ready[1])
  );

  ifm_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_reset_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .rf_data         (rf_data[95:64]),
    .rf_valid        (rf_valid[2]),
    .rf_frame_start  (rf_frame_start[2]),
    .rf_record_start (rf_record_start[2]),
    .chain_head      (1'b0),
    .chain_in_valid  (chain_valid[2]),
    .chain_in_first  (chain_first[2]),
    .chain_in_flags  (chain_flags[47:32]),
    .chain_out_valid (chain_valid[3]),
    .chain_out_first (chain_first[3]),
    .chain_out_flags (chain_flags[63:48]),
    .cfg_segments    (cfg_segments),
    .cfg_records     (cfg_records),
    .cfg_threshold   (cfg_threshold),
    .tin_data        (lower_data),
    .tin_flags       (lower_flags),
    .tin_valid       (lower_valid[0]),
    .tin_last        (lower_last),
    .tin_ready       (tin_ready[2]),
    .tout_data       (tout_data[767:512]),
    .tout_valid      (tout_valid[2]),
    .tout_last       (tout_last[2]),
    .tout_ready      (tout_ready[2])
  );

  ifm_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_reset_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .rf_data         (rf_data[127:96]),
    .rf_valid        (rf_valid[3]),
    .rf_frame_start  (rf_frame_start[3]),
    .rf_record_start (rf_record_start[3]),
    .chain_head      (1'b0),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_first  (chain_first[3]),
    .chain_in_flags  (chain_flags[63:48]),
    .chain_out_valid (chain_valid[4]),
    .chain_out_first (chain_first[4]),
    .chain_out_flags (chain_flags[79:64]),
    .cfg_segments    (cfg_segments),
    .cfg_records     (cfg_records),
    .cfg_threshold   (cfg_threshold),
    .tin_data        (lower_data),
    .tin_flags       (lower_flags),
    .tin_valid       (lower_valid[1]),
    .tin_last        (lower_last),
    .tin_ready       (tin_ready[3]),
    .tout_data       (tout_data[1023:768]),
    .tout_valid      (tout_valid[3]),
    .tout_last       (tout_last[3]),
    .tout_ready      (tout_ready[3])
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The top's own chains are stitched by the flow, so the RTL ties them low
  assign scan_out[19:16] = 4'd0;

endmodule
