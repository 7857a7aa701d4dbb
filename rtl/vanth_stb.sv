// Vanth-STB store buffer
module vanth_stb #(
  parameter int LINE_ENTRIES = 44
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // Store port
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [47:4]  st_addr,
  input  logic [15:0]  st_be,
  input  logic [127:0] st_data,
  input  logic         st_tag,
  input  logic         st_tag_only,
  input  logic         st_flush,
  output logic         st_empty,

  // Load pipes
  input  logic         ld0_valid,
  input  logic [47:4]  ld0_addr,
  input  logic         ld0_cap,
  input  logic         ld0_replay,
  input  logic         ld1_valid,
  input  logic [47:4]  ld1_addr,
  input  logic         ld1_cap,
  input  logic         ld1_replay,

  // Forwarded data
  output logic         fw0_valid,
  output logic [127:0] fw0_data,
  output logic [15:0]  fw0_mask,
  output logic [1:0]   fw0_status,
  output logic         fw1_valid,
  output logic [127:0] fw1_data,
  output logic [15:0]  fw1_mask,
  output logic [1:0]   fw1_status,

  // Line drain
  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [47:6]  dr_addr,
  output logic [511:0] dr_data,
  output logic [63:0]  dr_be,

  // Tag drain
  output logic         tg_valid,
  input  logic         tg_ready,
  output logic [47:10] tg_addr,
  output logic [63:0]  tg_tags,
  output logic [63:0]  tg_mask,

  // Configuration port
  input  logic         axi_awvalid,
  output logic         axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_wvalid,
  output logic         axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Test port
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int ENTRIES = LINE_ENTRIES;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // Resets
  logic core_reset_now;
  logic core_reset_sync;
  logic cfg_reset_now;
  logic cfg_reset_sync;

  // Store pipe
  logic         compare_valid;
  logic [47:4]  compare_address;
  logic         line_fresh;
  logic         line_alloc;
  logic         line_data;
  logic         line_tag_only;
  logic [63:0]  line_bytes;
  logic [3:0]   line_granule;
  logic         line_tag;
  logic         tag_fresh;
  logic         tag_alloc;
  logic         tag_touch;
  logic         tag_set;
  logic         skid_valid;
  logic [41:0]  skid_line;
  logic [3:0]         write_valid;
  logic [3:0][5:0]    write_row;
  logic [3:0][127:0]  write_data;
  logic [3:0][127:0]  write_mask;
  logic         store_taken;
  logic         store_waiting;

  // Line entries
  logic                      line_hit_any;
  logic [5:0]                line_row;
  logic                      line_full;
  logic [COUNT_BITS-1:0]     line_count;
  logic                      line_occupied_next;
  logic [ENTRIES-1:0]        line_load0_hit;
  logic [ENTRIES-1:0]        line_load1_hit;
  logic                      line_request_any;
  logic [5:0]                line_seal_row;
  logic                      line_seal_complete;
  logic [ENTRIES-1:0]        line_open;
  logic [ENTRIES-1:0][41:0]  line_address;
  logic [ENTRIES-1:0][63:0]  line_mask;
  logic [ENTRIES-1:0][3:0]   line_granules;
  logic [ENTRIES-1:0][3:0]   line_tags;
  logic [ENTRIES-1:0][3:0]   line_held;

  // Tag queue
  logic             region_hit_any;
  logic             tag_full;
  logic [3:0]       tag_count;
  logic             tag_occupied_next;
  logic [7:0]       tag_load0_hit;
  logic [7:0]       tag_load1_hit;
  logic             tag_request_any;
  logic [2:0]       tag_seal_row;
  logic             tag_seal_complete;
  logic [7:0]       tag_open;
  logic [7:0][37:0] tag_region;
  logic [7:0][63:0] tag_tags;
  logic [7:0][63:0] tag_held;

  // Load pipes
  logic         look0_valid;
  logic [47:4]  look0_address;
  logic         look1_valid;
  logic [47:4]  look1_address;
  logic         ld1_clash;
  logic         load0_request;
  logic         load0_may_request;
  logic [1:0]   load0_bank;
  logic [5:0]   load0_row;
  logic         load0_replay;
  logic         load0_taken;
  logic         load1_request;
  logic         load1_may_request;
  logic [1:0]   load1_bank;
  logic [5:0]   load1_row;
  logic         load1_replay;
  logic         load1_taken;
  logic         retry0;
  logic         retry1;
  logic         line_request0;
  logic [5:0]   line_request0_row;
  logic         tag_request0;
  logic [2:0]   tag_request0_row;
  logic         line_request1;
  logic [5:0]   line_request1_row;
  logic         tag_request1;
  logic [2:0]   tag_request1_row;

  // Drain
  logic               line_seal;
  logic               tag_seal;
  logic               line_free;
  logic               tag_free;
  logic [5:0]         free_row;
  logic [3:0]         head_need;
  logic [5:0]         head_row;
  logic [3:0]         young_need;
  logic [5:0]         young_row;
  logic [3:0]         head_grant;
  logic [3:0]         young_grant;
  logic [ENTRIES-1:0] young_line;
  logic [7:0]         young_tag;

  // Banks
  logic [3:0]         bank_read;
  logic [3:0]         bank_read_clock;
  logic [3:0][5:0]    bank_row;
  logic [3:0][127:0]  bank_data;

  // Configuration
  logic        cfg_flush;
  logic        cfg_no_forward;
  logic        cfg_no_cap_forward;
  logic [6:0]  cfg_watermark;
  logic [15:0] cfg_timeout;

  assign scan_out = 8'd0;

  // Synchronize resets
  stb_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .reset_now  (core_reset_now),
    .reset_sync (core_reset_sync)
  );

  stb_reset_sync u_cfg_reset (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .reset_now  (cfg_reset_now),
    .reset_sync (cfg_reset_sync)
  );

  // Take stores
  stb_store_pipe u_store (
    .clk                (clk_core),
    .reset_sync         (core_reset_sync),
    .reset_now          (core_reset_now),
    .scan_en            (scan_en),
    .st_valid           (st_valid),
    .st_ready           (st_ready),
    .st_addr            (st_addr),
    .st_be              (st_be),
    .st_data            (st_data),
    .st_tag             (st_tag),
    .st_tag_only        (st_tag_only),
    .st_empty           (st_empty),
    .compare_valid      (compare_valid),
    .compare_address    (compare_address),
    .line_hit_any       (line_hit_any),
    .line_row           (line_row),
    .line_full          (line_full),
    .line_occupied_next (line_occupied_next),
    .region_hit_any     (region_hit_any),
    .tag_full           (tag_full),
    .tag_occupied_next  (tag_occupied_next),
    .line_fresh         (line_fresh),
    .line_alloc         (line_alloc),
    .line_data          (line_data),
    .line_tag_only      (line_tag_only),
    .line_bytes         (line_bytes),
    .line_granule       (line_granule),
    .line_tag           (line_tag),
    .tag_fresh          (tag_fresh),
    .tag_alloc          (tag_alloc),
    .tag_touch          (tag_touch),
    .tag_set            (tag_set),
    .skid_valid         (skid_valid),
    .skid_line          (skid_line),
    .write_valid        (write_valid),
    .write_row          (write_row),
    .write_data         (write_data),
    .write_mask         (write_mask),
    .store_taken        (store_taken),
    .store_waiting      (store_waiting)
  );

  // Hold lines
  stb_line_entries #(
    .ENTRIES (ENTRIES)
  ) u_lines (
    .clk                (clk_core),
    .reset_sync         (core_reset_sync),
    .scan_en            (scan_en),
    .store_line         (compare_address[47:6]),
    .store_fresh        (line_fresh),
    .store_alloc        (line_alloc),
    .store_data         (line_data),
    .store_tag_only     (line_tag_only),
    .store_bytes        (line_bytes),
    .store_granule      (line_granule),
    .store_tag          (line_tag),
    .store_hit_any      (line_hit_any),
    .store_row          (line_row),
    .line_full          (line_full),
    .line_count         (line_count),
    .line_occupied_next (line_occupied_next),
    .load0_line         (look0_address[47:6]),
    .load1_line         (look1_address[47:6]),
    .load0_hit          (line_load0_hit),
    .load1_hit          (line_load1_hit),
    .request0_valid     (line_request0),
    .request0_row       (line_request0_row),
    .request1_valid     (line_request1),
    .request1_row       (line_request1_row),
    .request_any        (line_request_any),
    .seal               (line_seal),
    .seal_row           (line_seal_row),
    .seal_complete      (line_seal_complete),
    .free               (line_free),
    .free_row           (free_row),
    .entry_open         (line_open),
    .entry_line         (line_address),
    .entry_mask         (line_mask),
    .entry_granules     (line_granules),
    .entry_tags         (line_tags),
    .entry_held         (line_held)
  );

  // Hold tag-only stores
  stb_tag_queue u_tags (
    .clk               (clk_core),
    .reset_sync        (core_reset_sync),
    .scan_en           (scan_en),
    .store_region      (compare_address[47:10]),
    .store_index       (compare_address[9:4]),
    .store_tag         (line_tag),
    .store_fresh       (tag_fresh),
    .store_alloc       (tag_alloc),
    .store_touch       (tag_touch),
    .store_set         (tag_set),
    .store_hit_any     (region_hit_any),
    .tag_full          (tag_full),
    .tag_count         (tag_count),
    .tag_occupied_next (tag_occupied_next),
    .load0_region      (look0_address[47:10]),
    .load1_region      (look1_address[47:10]),
    .load0_hit         (tag_load0_hit),
    .load1_hit         (tag_load1_hit),
    .request0_valid    (tag_request0),
    .request0_row      (tag_request0_row),
    .request1_valid    (tag_request1),
    .request1_row      (tag_request1_row),
    .request_any       (tag_request_any),
    .seal              (tag_seal),
    .seal_row          (tag_seal_row),
    .seal_complete     (tag_seal_complete),
    .free              (tag_free),
    .free_row          (free_row[2:0]),
    .entry_open        (tag_open),
    .entry_region      (tag_region),
    .entry_tags        (tag_tags),
    .entry_held        (tag_held)
  );

  // Retry pipe 1 on pipe 0's granule offset
  assign ld1_clash = look0_valid & look1_valid & (look0_address[5:4] == look1_address[5:4]);

  // Forward to pipe 0
  stb_load_pipe #(
    .ENTRIES (ENTRIES)
  ) u_load0 (
    .clk              (clk_core),
    .reset_sync       (core_reset_sync),
    .reset_now        (core_reset_now),
    .scan_en          (scan_en),
    .no_forward       (cfg_no_forward),
    .no_cap_forward   (cfg_no_cap_forward),
    .ld_valid         (ld0_valid),
    .ld_addr          (ld0_addr),
    .ld_cap           (ld0_cap),
    .ld_replay        (ld0_replay),
    .fw_valid         (fw0_valid),
    .fw_data          (fw0_data),
    .fw_mask          (fw0_mask),
    .fw_status        (fw0_status),
    .answer_retry     (retry0),
    .look_valid       (look0_valid),
    .look_address     (look0_address),
    .bank_clash       (1'b0),
    .line_hit         (line_load0_hit),
    .line_open        (line_open),
    .young_line       (young_line),
    .line_mask        (line_mask),
    .line_tags        (line_tags),
    .line_held        (line_held),
    .tag_hit          (tag_load0_hit),
    .tag_open         (tag_open),
    .young_tag        (young_tag),
    .tag_tags         (tag_tags),
    .tag_held         (tag_held),
    .store_valid      (compare_valid),
    .store_line       (compare_address[47:6]),
    .skid_valid       (skid_valid),
    .skid_line        (skid_line),
    .bank_request     (load0_request),
    .bank_may_request (load0_may_request),
    .bank_granule     (load0_bank),
    .bank_row         (load0_row),
    .bank_replay      (load0_replay),
    .bank_taken       (load0_taken),
    .bank_data        (bank_data),
    .line_request     (line_request0),
    .line_request_row (line_request0_row),
    .tag_request      (tag_request0),
    .tag_request_row  (tag_request0_row)
  );

  // Forward to pipe 1
  stb_load_pipe #(
    .ENTRIES (ENTRIES)
  ) u_load1 (
    .clk              (clk_core),
    .reset_sync       (core_reset_sync),
    .reset_now        (core_reset_now),
    .scan_en          (scan_en),
    .no_forward       (cfg_no_forward),
    .no_cap_forward   (cfg_no_cap_forward),
    .ld_valid         (ld1_valid),
    .ld_addr          (ld1_addr),
    .ld_cap           (ld1_cap),
    .ld_replay        (ld1_replay),
    .fw_valid         (fw1_valid),
    .fw_data          (fw1_data),
    .fw_mask          (fw1_mask),
    .fw_status        (fw1_status),
    .answer_retry     (retry1),
    .look_valid       (look1_valid),
    .look_address     (look1_address),
    .bank_clash       (ld1_clash),
    .line_hit         (line_load1_hit),
    .line_open        (line_open),
    .young_line       (young_line),
    .line_mask        (line_mask),
    .line_tags        (line_tags),
    .line_held        (line_held),
    .tag_hit          (tag_load1_hit),
    .tag_open         (tag_open),
    .young_tag        (young_tag),
    .tag_tags         (tag_tags),
    .tag_held         (tag_held),
    .store_valid      (compare_valid),
    .store_line       (compare_address[47:6]),
    .skid_valid       (skid_valid),
    .skid_line        (skid_line),
    .bank_request     (load1_request),
    .bank_may_request (load1_may_request),
    .bank_granule     (load1_bank),
    .bank_row         (load1_row),
    .bank_replay      (load1_replay),
    .bank_taken       (load1_taken),
    .bank_data        (bank_data),
    .line_request     (line_request1),
    .line_request_row (line_request1_row),
    .tag_request      (tag_request1),
    .tag_request_row  (tag_request1_row)
  );

  // Share the bank read ports
  stb_bank_arbiter u_arbiter (
    .clk               (clk_core),
    .reset_sync        (core_reset_sync),
    .load0_request     (load0_request),
    .load0_may_request (load0_may_request),
    .load0_bank        (load0_bank),
    .load0_row         (load0_row),
    .load0_replay      (load0_replay),
    .load1_request     (load1_request),
    .load1_may_request (load1_may_request),
    .load1_bank        (load1_bank),
    .load1_row         (load1_row),
    .load1_replay      (load1_replay),
    .load0_taken       (load0_taken),
    .load1_taken       (load1_taken),
    .head_need         (head_need),
    .head_row          (head_row),
    .young_need        (young_need),
    .young_row         (young_row),
    .head_grant        (head_grant),
    .young_grant       (young_grant),
    .bank_read         (bank_read),
    .bank_row          (bank_row),
    .bank_read_clock   (bank_read_clock)
  );

  // Drain lines and tags
  stb_drain #(
    .ENTRIES (ENTRIES)
  ) u_drain (
    .clk                (clk_core),
    .reset_sync         (core_reset_sync),
    .reset_now          (core_reset_now),
    .scan_en            (scan_en),
    .st_flush           (st_flush),
    .cfg_flush          (cfg_flush),
    .cfg_watermark      (cfg_watermark),
    .cfg_timeout        (cfg_timeout),
    .store_taken        (store_taken),
    .store_waiting      (store_waiting),
    .line_count         (line_count),
    .tag_full           (tag_full),
    .line_request_any   (line_request_any),
    .tag_request_any    (tag_request_any),
    .line_seal_complete (line_seal_complete),
    .tag_seal_complete  (tag_seal_complete),
    .line_alloc         (line_alloc),
    .tag_alloc          (tag_alloc),
    .line_seal          (line_seal),
    .tag_seal           (tag_seal),
    .line_seal_row      (line_seal_row),
    .tag_seal_row       (tag_seal_row),
    .line_free          (line_free),
    .tag_free           (tag_free),
    .free_row           (free_row),
    .line_address       (line_address),
    .line_mask          (line_mask),
    .line_granules      (line_granules),
    .line_tags          (line_tags),
    .line_held          (line_held),
    .tag_region         (tag_region),
    .tag_tags           (tag_tags),
    .tag_held           (tag_held),
    .write_valid        (write_valid),
    .write_row          (write_row),
    .head_need          (head_need),
    .head_row           (head_row),
    .young_need         (young_need),
    .young_row          (young_row),
    .head_grant         (head_grant),
    .young_grant        (young_grant),
    .bank_data          (bank_data),
    .young_line         (young_line),
    .young_tag          (young_tag),
    .dr_valid           (dr_valid),
    .dr_ready           (dr_ready),
    .dr_addr            (dr_addr),
    .dr_data            (dr_data),
    .dr_be              (dr_be),
    .tg_valid           (tg_valid),
    .tg_ready           (tg_ready),
    .tg_addr            (tg_addr),
    .tg_tags            (tg_tags),
    .tg_mask            (tg_mask)
  );

  // Granule banks
  for (genvar g = 0; g < 4; g++) begin : g_bank
    stb_sram_bank u_bank (
      .clk               (clk_core),
      .reset_sync        (core_reset_sync),
      .scan_en           (scan_en),
      .read_clock_enable (bank_read_clock[g]),
      .read_enable       (bank_read[g]),
      .read_row          (bank_row[g]),
      .read_data         (bank_data[g]),
      .write_enable      (write_valid[g]),
      .write_row         (write_row[g]),
      .write_data        (write_data[g]),
      .write_mask        (write_mask[g])
    );
  end

  // Configuration registers
  stb_cfg #(
    .ENTRIES (ENTRIES)
  ) u_cfg (
    .clk_cfg         (clk_cfg),
    .reset_sync      (cfg_reset_sync),
    .reset_now       (cfg_reset_now),
    .scan_en         (scan_en),
    .clk_core        (clk_core),
    .core_reset_sync (core_reset_sync),
    .retry0          (retry0),
    .retry1          (retry1),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr[7:2]),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata[15:0]),
    .axi_wstrb       (axi_wstrb[1:0]),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr[7:2]),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .line_count      (line_count),
    .tag_count       (tag_count),
    .empty           (st_empty),
    .cfg_flush       (cfg_flush),
    .cfg_no_forward  (cfg_no_forward),
    .cfg_no_cap_forward (cfg_no_cap_forward),
    .cfg_watermark   (cfg_watermark),
    .cfg_timeout     (cfg_timeout)
  );

endmodule
