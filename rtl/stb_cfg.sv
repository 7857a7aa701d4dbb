// Configuration registers
module stb_cfg #(
  parameter  int ENTRIES = 44,
  localparam int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                  clk_cfg,
  input  logic                  reset_sync,
  input  logic                  reset_now,
  input  logic                  scan_en,

  // Retry counter on the core clock
  input  logic                  clk_core,
  input  logic                  core_reset_sync,
  input  logic                  retry0,
  input  logic                  retry1,

  // AXI4-Lite slave
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [7:2]            axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [15:0]           axi_wdata,
  input  logic [1:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [7:2]            axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  // Core status, read directly
  input  logic [COUNT_BITS-1:0] line_count,
  input  logic [3:0]            tag_count,
  input  logic                  empty,

  // Settings, read directly by the core
  output logic                  cfg_flush,
  output logic                  cfg_no_forward,
  output logic                  cfg_no_cap_forward,
  output logic [6:0]            cfg_watermark,
  output logic [15:0]           cfg_timeout
);

  localparam logic [5:0] OFFSET_CTRL = 6'h00;
  localparam logic [5:0] OFFSET_WATERMARK = 6'h01;
  localparam logic [5:0] OFFSET_TIMEOUT = 6'h02;
  localparam logic [5:0] OFFSET_STATUS = 6'h03;
  localparam logic [5:0] OFFSET_RETRIES = 6'h04;
  localparam logic [5:0] OFFSET_PARAMS = 6'h05;

  logic        aw_held;
  logic [5:0]  aw_offset;
  logic        w_held;
  logic [15:0] w_data;
  logic [1:0]  w_strb;
  logic        bvalid_q;
  logic        bresp_error;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        rresp_error;
  logic        flush_q;
  logic        no_forward_q;
  logic        no_cap_forward_q;
  logic [6:0]  watermark_q;
  logic [15:0] timeout_q;
  logic [31:0] retries;

  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        ar_fire;
  logic        r_fire;
  logic        perform;
  logic        write_ok;
  logic        write_ctrl;
  logic        write_watermark;
  logic        write_timeout;
  logic [31:0] read_value;
  logic        read_ok;
  logic        aw_clk;
  logic        w_clk;
  logic        b_clk;
  logic        r_clk;
  logic        settings_clk;
  logic        retries_clk;

  // Handshakes
  assign axi_awready = !aw_held & !reset_now;
  assign axi_wready = !w_held & !reset_now;
  assign axi_arready = !rvalid_q & !reset_now;
  assign axi_bvalid = bvalid_q & !reset_now;
  assign axi_rvalid = rvalid_q & !reset_now;
  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign b_fire = axi_bvalid & axi_bready;
  assign ar_fire = axi_arvalid & axi_arready;
  assign r_fire = axi_rvalid & axi_rready;

  // Perform a write once address and data are held
  assign perform = aw_held & w_held & !bvalid_q;

  always_ff @(posedge clk_cfg) begin
    if (reset_sync) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      aw_held <= aw_fire | (aw_held & !b_fire);
      w_held <= w_fire | (w_held & !b_fire);
      bvalid_q <= perform | (bvalid_q & !b_fire);
      rvalid_q <= ar_fire | (rvalid_q & !r_fire);
    end
  end

  // Hold the write address
  stb_clock_gate u_aw_gate (
    .clk        (clk_cfg),
    .enable     (aw_fire),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_offset <= axi_awaddr;
  end

  // Hold the write data
  stb_clock_gate u_w_gate (
    .clk        (clk_cfg),
    .enable     (w_fire),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= axi_wdata[15:0];
    w_strb <= axi_wstrb[1:0];
  end

  // Decode the write
  assign write_ctrl = aw_offset == OFFSET_CTRL;
  assign write_watermark = aw_offset == OFFSET_WATERMARK;
  assign write_timeout = aw_offset == OFFSET_TIMEOUT;
  assign write_ok = write_ctrl | write_watermark | write_timeout;

  // Write the settings, byte by byte
  stb_clock_gate u_settings_gate (
    .clk        (clk_cfg),
    .enable     (perform & write_ok),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (reset_sync) begin
      flush_q <= 1'b0;
      no_forward_q <= 1'b0;
      no_cap_forward_q <= 1'b0;
      watermark_q <= 7'(ENTRIES - 8);
      timeout_q <= 16'd64;
    end else begin
      if (write_ctrl & w_strb[0]) begin
        flush_q <= w_data[0];
        no_forward_q <= w_data[1];
        no_cap_forward_q <= w_data[2];
      end
      if (write_watermark & w_strb[0]) begin
        watermark_q <= w_data[6:0];
      end
      if (write_timeout & w_strb[0]) begin
        timeout_q[7:0] <= w_data[7:0];
      end
      if (write_timeout & w_strb[1]) begin
        timeout_q[15:8] <= w_data[15:8];
      end
    end
  end

  assign cfg_flush = flush_q;
  assign cfg_no_forward = no_forward_q;
  assign cfg_no_cap_forward = no_cap_forward_q;
  assign cfg_watermark = watermark_q;
  assign cfg_timeout = timeout_q;

  // Answer the write
  stb_clock_gate u_b_gate (
    .clk        (clk_cfg),
    .enable     (perform),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (b_clk)
  );

  always_ff @(posedge b_clk) begin
    bresp_error <= !write_ok;
  end

  // Answer OKAY or SLVERR
  assign axi_bresp = {bresp_error & axi_bvalid, 1'b0};

  // Select the register read
  always_comb begin
    read_value = 32'd0;
    read_ok = 1'b1;
    case (axi_araddr)
      OFFSET_CTRL: read_value = {29'd0, no_cap_forward_q, no_forward_q, flush_q};
      OFFSET_WATERMARK: read_value = {25'd0, watermark_q};
      OFFSET_TIMEOUT: read_value = {16'd0, timeout_q};
      OFFSET_STATUS: read_value = {15'd0, empty, 4'd0, tag_count, 1'b0, 7'(line_count)};
      OFFSET_RETRIES: read_value = retries;
      OFFSET_PARAMS: read_value = {20'd0, 4'd8, 1'b0, 7'(ENTRIES)};
      default: read_ok = 1'b0;
    endcase
  end

  // Answer the read
  stb_clock_gate u_r_gate (
    .clk        (clk_cfg),
    .enable     (ar_fire),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (r_clk)
  );

  always_ff @(posedge r_clk) begin
    rdata_q <= read_value;
    rresp_error <= !read_ok;
  end

  assign axi_rdata = rdata_q & {32{axi_rvalid}};
  assign axi_rresp = {rresp_error & axi_rvalid, 1'b0};

  // Count retried loads on the core clock
  stb_clock_gate u_retries_gate (
    .clk        (clk_core),
    .enable     (retry0 | retry1),
    .force_open (core_reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (retries_clk)
  );

  always_ff @(posedge retries_clk) begin
    if (core_reset_sync) begin
      retries <= '0;
    end else begin
      retries <= retries + 32'(retry0) + 32'(retry1);
    end
  end

endmodule
