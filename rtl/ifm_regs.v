// ============================================================================
// ifm_regs.v  Configuration, status and flag memory registers
// ============================================================================

module ifm_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        acc_valid,
  input  wire        acc_we,
  input  wire [7:0]  acc_addr,
  input  wire [31:0] acc_wdata,
  output wire        acc_done,
  output wire [31:0] acc_rdata,
  output wire [4:0]  cfg_segments,
  output wire [6:0]  cfg_records,
  output wire [11:0] cfg_threshold,
  input  wire        overrun_event,
  input  wire [1:0]  mem0_state,
  input  wire [1:0]  mem1_state,
  input  wire [7:0]  frame_detect,
  input  wire [7:0]  frame_repair,
  input  wire [31:0] flag_count,
  output wire        fm_req,
  output wire        fm_we,
  output wire        fm_sel,
  output wire [6:0]  fm_addr,
  output wire [63:0] fm_wdata,
  input  wire        fm_done,
  input  wire [63:0] fm_rdata
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam ADDR_ID            = 8'h00;
  localparam ADDR_GEOMETRY      = 8'h01;
  localparam ADDR_THRESHOLD     = 8'h02;
  localparam ADDR_STATUS        = 8'h03;
  localparam ADDR_FLAG_ADDR     = 8'h04;
  localparam ADDR_FLAG_WDATA_LO = 8'h05;
  localparam ADDR_FLAG_WDATA_HI = 8'h06;
  localparam ADDR_FLAG_CMD      = 8'h07;
  localparam ADDR_FLAG_RDATA_LO = 8'h08;
  localparam ADDR_FLAG_RDATA_HI = 8'h09;
  localparam ADDR_FLAG_COUNT    = 8'h0A;

  localparam ID_VALUE           = 32'h49464D02;

  wire write = acc_valid & acc_we;

  // --------------------------------------------------------------------------
  // Access clock
  // --------------------------------------------------------------------------

  // Configuration, flag memory data and read data change only with an
  // access or a flag memory request, so they are clocked only then or in
  // reset.
  reg memory_request;

  wire access_clock;

  ifm_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (acc_valid | memory_request | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (access_clock)
  );

  // --------------------------------------------------------------------------
  // GEOMETRY and THRESHOLD
  // --------------------------------------------------------------------------

  reg [4:0]  segments;
  reg [6:0]  records;
  reg [11:0] threshold;

  wire [4:0] segments_write = acc_wdata[4:0];
  wire [6:0] records_write  = acc_wdata[14:8];

  always @(posedge access_clock) begin
    if (!rst_n) begin
      segments  <= 5'd16;
      records   <= 7'd48;
      threshold <= 12'h080;
    end else if (write) begin
      if (acc_addr == ADDR_GEOMETRY) begin
        if (segments_write == 5'd0) begin
          segments <= 5'd1;
        end else if (segments_write > 5'd16) begin
          segments <= 5'd16;
        end else begin
          segments <= segments_write;
        end
        if (records_write == 7'd0) begin
          records <= 7'd1;
        end else if (records_write > 7'd64) begin
          records <= 7'd64;
        end else begin
          records <= records_write;
        end
      end
      if (acc_addr == ADDR_THRESHOLD) begin
        threshold <= acc_wdata[11:0];
      end
    end
  end

  assign cfg_segments  = segments;
  assign cfg_records   = records;
  assign cfg_threshold = threshold;

  // --------------------------------------------------------------------------
  // STATUS overrun bit
  // --------------------------------------------------------------------------

  // A new overrun wins over a clearing write in the same cycle.
  reg overrun;

  always @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (overrun_event) begin
      overrun <= 1'b1;
    end else if (write & (acc_addr == ADDR_STATUS) & acc_wdata[0]) begin
      overrun <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Flag memory address and write data
  // --------------------------------------------------------------------------

  reg [6:0]  flag_word;
  reg        flag_select;
  reg [31:0] flag_wdata_low;
  reg [31:0] flag_wdata_high;

  always @(posedge access_clock) begin
    if (!rst_n) begin
      flag_word       <= 7'd0;
      flag_select     <= 1'b0;
      flag_wdata_low  <= 32'd0;
      flag_wdata_high <= 32'd0;
    end else if (write) begin
      if (acc_addr == ADDR_FLAG_ADDR) begin
        flag_word   <= acc_wdata[6:0];
        flag_select <= acc_wdata[8];
      end
      if (acc_addr == ADDR_FLAG_WDATA_LO) begin
        flag_wdata_low <= acc_wdata;
      end
      if (acc_addr == ADDR_FLAG_WDATA_HI) begin
        flag_wdata_high <= acc_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flag memory command
  // --------------------------------------------------------------------------

  // With both command bits set the write is done first, then the read, so
  // the word read back is the one just written. The request is dropped for
  // a cycle between the two.
  reg        pending_write;
  reg        pending_read;
  reg        command_busy;
  reg [63:0] flag_rdata;

  wire command = write & (acc_addr == ADDR_FLAG_CMD) & (acc_wdata[1:0] != 2'b00);

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_write  <= 1'b0;
      pending_read   <= 1'b0;
      memory_request <= 1'b0;
      command_busy   <= 1'b0;
    end else if (command) begin
      pending_write  <= acc_wdata[0];
      pending_read   <= acc_wdata[1];
      memory_request <= 1'b1;
      command_busy   <= 1'b1;
    end else if (memory_request) begin
      if (fm_done) begin
        memory_request <= 1'b0;
        if (pending_write) begin
          pending_write <= 1'b0;
        end else begin
          pending_read <= 1'b0;
        end
      end
    end else if (pending_write | pending_read) begin
      memory_request <= 1'b1;
    end else begin
      command_busy <= 1'b0;
    end
  end

  always @(posedge access_clock) begin
    if (!rst_n) begin
      flag_rdata <= 64'd0;
    end else if (memory_request & fm_done & ~pending_write) begin
      flag_rdata <= fm_rdata;
    end
  end

  assign fm_req   = memory_request;
  assign fm_we    = pending_write;
  assign fm_sel   = flag_select;
  assign fm_addr  = flag_word;
  assign fm_wdata = {flag_wdata_high, flag_wdata_low};

  // --------------------------------------------------------------------------
  // Read data and done
  // --------------------------------------------------------------------------

  reg [31:0] read_value;

  always @(*) begin
    case (acc_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_GEOMETRY:      read_value = {17'd0, records, 3'd0, segments};
      ADDR_THRESHOLD:     read_value = {20'd0, threshold};
      ADDR_STATUS:        read_value = {8'd0, frame_repair, frame_detect, 2'd0, mem1_state, mem0_state, 1'b0, overrun};
      ADDR_FLAG_ADDR:     read_value = {23'd0, flag_select, 1'b0, flag_word};
      ADDR_FLAG_WDATA_LO: read_value = flag_wdata_low;
      ADDR_FLAG_WDATA_HI: read_value = flag_wdata_high;
      ADDR_FLAG_RDATA_LO: read_value = flag_rdata[31:0];
      ADDR_FLAG_RDATA_HI: read_value = flag_rdata[63:32];
      ADDR_FLAG_COUNT:    read_value = flag_count;
      default:            read_value = 32'd0;
    endcase
  end

  // A plain access answers in the next cycle, a flag command when its
  // memory accesses are over.
  reg        done;
  reg [31:0] rdata;

  wire command_over = command_busy & ~memory_request & ~pending_write & ~pending_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (acc_valid & ~command) | command_over;
    end
  end

  always @(posedge access_clock) begin
    if (acc_valid & ~acc_we) begin
      rdata <= read_value;
    end else if (acc_valid) begin
      rdata <= 32'd0;
    end
  end

  assign acc_done  = done;
  assign acc_rdata = rdata;

endmodule
