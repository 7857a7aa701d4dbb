// Vanth-STB testbench
`timescale 1ns/1ps

module vanth_stb_tb;

  // Load answer expectations
  localparam int EXP_ANY = 0;
  localparam int EXP_RETRY = 1;
  localparam int EXP_FORWARD = 2;
  localparam int EXP_NO_FORWARD = 3;

  // Load origins
  localparam int ORG_DIRECTED = 0;
  localparam int ORG_RANDOM = 1;
  localparam int ORG_ROTATING = 2;
  localparam int ORG_ADVERSARIAL = 3;
  localparam int ORG_CONSECUTIVE = 4;

  // Generator modes
  localparam int ST_OFF = 0;
  localparam int ST_STREAM = 1;
  localparam int ST_RANDOM = 2;
  localparam int LD_OFF = 0;
  localparam int LD_RANDOM = 1;
  localparam int LD_ROTATING = 2;
  localparam int LD_ADVERSARIAL = 3;
  localparam int LD_CONSECUTIVE = 4;
  localparam int RDY_ONE = 0;
  localparam int RDY_ZERO = 1;
  localparam int RDY_RANDOM = 2;
  localparam int RDY_AFTER_VALID = 3;

  // Register offsets
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_WATERMARK = 8'h04;
  localparam logic [7:0] REG_TIMEOUT = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_RETRIES = 8'h10;
  localparam logic [7:0] REG_PARAMS = 8'h14;

  // Clocks, resets and test inputs
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Store port
  logic st_valid = 1'b0;
  logic st_ready;
  logic [47:4] st_addr = '0;
  logic [15:0] st_be = '0;
  logic [127:0] st_data = '0;
  logic st_tag = 1'b0;
  logic st_tag_only = 1'b0;
  logic st_flush = 1'b0;
  logic st_empty;

  // Load pipes
  logic ld0_valid = 1'b0;
  logic [47:4] ld0_addr = '0;
  logic ld0_cap = 1'b0;
  logic ld0_replay = 1'b0;
  logic ld1_valid = 1'b0;
  logic [47:4] ld1_addr = '0;
  logic ld1_cap = 1'b0;
  logic ld1_replay = 1'b0;
  logic fw0_valid;
  logic [127:0] fw0_data;
  logic [15:0] fw0_mask;
  logic [1:0] fw0_status;
  logic fw1_valid;
  logic [127:0] fw1_data;
  logic [15:0] fw1_mask;
  logic [1:0] fw1_status;

  // Drain ports
  logic dr_valid;
  logic dr_ready = 1'b0;
  logic [47:6] dr_addr;
  logic [511:0] dr_data;
  logic [63:0] dr_be;
  logic tg_valid;
  logic tg_ready = 1'b0;
  logic [47:10] tg_addr;
  logic [63:0] tg_tags;
  logic [63:0] tg_mask;

  // Configuration port
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  vanth_stb dut (
    .clk_core(clk_core), .clk_cfg(clk_cfg), .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n),
    .st_valid(st_valid), .st_ready(st_ready), .st_addr(st_addr), .st_be(st_be), .st_data(st_data),
    .st_tag(st_tag), .st_tag_only(st_tag_only), .st_flush(st_flush), .st_empty(st_empty),
    .ld0_valid(ld0_valid), .ld0_addr(ld0_addr), .ld0_cap(ld0_cap), .ld0_replay(ld0_replay),
    .ld1_valid(ld1_valid), .ld1_addr(ld1_addr), .ld1_cap(ld1_cap), .ld1_replay(ld1_replay),
    .fw0_valid(fw0_valid), .fw0_data(fw0_data), .fw0_mask(fw0_mask), .fw0_status(fw0_status),
    .fw1_valid(fw1_valid), .fw1_data(fw1_data), .fw1_mask(fw1_mask), .fw1_status(fw1_status),
    .dr_valid(dr_valid), .dr_ready(dr_ready), .dr_addr(dr_addr), .dr_data(dr_data), .dr_be(dr_be),
    .tg_valid(tg_valid), .tg_ready(tg_ready), .tg_addr(tg_addr), .tg_tags(tg_tags), .tg_mask(tg_mask),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.111;
  int errors = 0;
  int unsigned cyc = 1;
  int unsigned ccyc = 1;
  int line_entries = 48;
  int max_cycles = 60000;

  // Deterministic random numbers
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic longint unsigned rnd64();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int unsigned rnd(int unsigned n);
    longint unsigned r;
    r = rnd64();
    return int'(r[47:16] % 64'(n));
  endfunction

  function automatic logic [127:0] rnd128();
    return {rnd64(), rnd64()};
  endfunction

  task automatic fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, msg);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Memory images: reference, L1D model, tag-cache model
  logic [7:0] ref_mem[longint];
  logic [7:0] l1d_mem[longint];
  bit ref_tag[longint];
  bit tc_tag[longint];

  function automatic logic [7:0] init_byte(longint a);
    longint unsigned h;
    h = longint'(a) * 64'h9E3779B97F4A7C15;
    return h[47:40];
  endfunction

  function automatic bit init_tag(longint g);
    longint unsigned h;
    h = longint'(g) * 64'hC2B2AE3D27D4EB4F;
    return h[50];
  endfunction

  function automatic logic [7:0] ref_byte(longint a);
    return ref_mem.exists(a) ? ref_mem[a] : init_byte(a);
  endfunction

  function automatic logic [7:0] l1d_byte(longint a);
    return l1d_mem.exists(a) ? l1d_mem[a] : init_byte(a);
  endfunction

  function automatic bit ref_tag_of(longint g);
    return ref_tag.exists(g) ? ref_tag[g] : init_tag(g);
  endfunction

  function automatic bit tc_tag_of(longint g);
    return tc_tag.exists(g) ? tc_tag[g] : init_tag(g);
  endfunction

  function automatic longint gran_key(logic [47:4] a);
    return longint'({16'b0, a});
  endfunction

  function automatic longint byte_key(logic [47:4] a, int b);
    return longint'({16'b0, a, 4'b0}) + longint'(b);
  endfunction

  function automatic logic [127:0] ref_granule(logic [47:4] a);
    logic [127:0] d;
    for (int b = 0; b < 16; b++) d[8*b +: 8] = ref_byte(byte_key(a, b));
    return d;
  endfunction

  function automatic logic [127:0] l1d_granule(logic [47:4] a);
    logic [127:0] d;
    for (int b = 0; b < 16; b++) d[8*b +: 8] = l1d_byte(byte_key(a, b));
    return d;
  endfunction

  // Store requests and stores taken
  typedef struct {
    logic [47:4] addr;
    logic [15:0] be;
    logic [127:0] data;
    logic tag;
    logic tag_only;
    int unsigned not_before;
  } store_t;

  typedef struct {
    logic [47:6] line;
    int unsigned cycle;
    logic [1:0] g;
    logic [15:0] be;
    logic [127:0] data;
  } pend_t;

  store_t store_q[$];
  pend_t pend_q[$];
  int line_done[longint][$];
  int unsigned last_store_line[longint];
  int unsigned last_store_region[longint];
  int unsigned last_empty_cycle = 0;
  int unsigned last_taken_cycle = 0;
  bit store_taken_now = 1'b0;
  store_t store_now_rec;
  int unsigned stores_taken = 0;
  int st_mode = ST_OFF;
  int unsigned stream_index = 0;
  logic [47:6] stream_base = 42'h100000;
  int unsigned st_ready_run = 0;
  int st_gap_pct = 0;
  bit st_ready_fell = 1'b0;

  // Line pool for random traffic
  logic [47:6] line_pool[$];
  int random_full_pct = 35;
  int random_tag_only_pct = 15;
  int random_zero_pct = 4;

  // Loads
  typedef struct {
    logic [47:4] addr;
    logic cap;
    logic replay;
    int unsigned not_before;
    int id;
    int expect_answer;
  } load_req_t;

  typedef struct {
    bit valid;
    bit required;
    logic [47:4] addr;
    bit cap;
    bit replay;
    int id;
    int origin;
    bit allow_retry;
    bit must_retry;
    bit forward_only;
    bit exact;
    bit held_sure;
    bit held_might;
    logic [127:0] exp_data;
    logic [127:0] l1d_data;
    bit exp_tag;
    bit tc_tag_now;
    int unsigned cycle;
  } flight_t;

  load_req_t load_q0[$];
  load_req_t load_q1[$];
  logic [47:4] replay_q0[$];
  logic [47:4] replay_q1[$];
  flight_t flight0[8];
  flight_t flight1[8];
  int next_load_id = 1;
  int ans_status[int];
  logic [127:0] ans_data[int];
  logic [15:0] ans_mask[int];
  int unsigned ans_load_cycle[int];
  int ld_mode = LD_OFF;
  int ld_cap_pct = 25;
  int ld_same_offset_pct = 3;
  bit ld_replay_on = 1'b1;
  int cur_id0 = 0;
  int cur_id1 = 0;
  int cur_org0 = ORG_DIRECTED;
  int cur_org1 = ORG_DIRECTED;
  int cur_exp0 = EXP_ANY;
  int cur_exp1 = EXP_ANY;
  bit in_recovery = 1'b1;
  bit first_ready_pending = 1'b0;
  bit first_ready_store = 1'b0;
  bit first_ready_load = 1'b0;
  int unsigned core_rise_cycle = 0;
  bit core_was_low = 1'b1;

  // Load statistics
  int unsigned answers = 0;
  int unsigned answers_ok = 0;
  int unsigned retries = 0;
  int unsigned retry_replays = 0;
  int unsigned replays_sent = 0;
  int unsigned retries_since_reset = 0;
  int unsigned retry_hist[int unsigned];
  int max_latency = 0;

  // NO_FORWARD and NO_CAP_FORWARD as loads see them: values nf_value[i] and
  // ncf_value[i] from core cycle nf_from[i]
  int unsigned nf_from[$] = '{0};
  bit nf_value[$] = '{1'b0};
  bit ncf_value[$] = '{1'b0};
  int cfg_low_edges = 0;
  int unsigned nf_reset_cycle = 0;
  int unsigned held_write_core = 0;
  int unsigned nf_retries = 0;
  int unsigned ncf_retries = 0;
  bit nf_toggling = 1'b0;
  bit ctrl_toggling = 1'b0;

  // Last store and last beat per line, region and granule, for held lines and tags
  int unsigned last_data_line[longint];
  int unsigned last_tag_only_granule[longint];
  int unsigned last_line_beat[longint];
  int unsigned last_region_beat[longint];

  // Drain ports
  int dr_mode = RDY_ONE;
  int tg_mode = RDY_ONE;
  int rdy_pct = 50;
  int dr_wait = 0;
  int tg_wait = 0;
  bit prev_dr_valid = 1'b0;
  bit prev_dr_ready = 1'b0;
  logic [47:6] prev_dr_addr;
  logic [511:0] prev_dr_data;
  logic [63:0] prev_dr_be;
  bit prev_tg_valid = 1'b0;
  bit prev_tg_ready = 1'b0;
  logic [47:10] prev_tg_addr;
  logic [63:0] prev_tg_tags;
  logic [63:0] prev_tg_mask;

  // Drain order state
  localparam int SEQ_IDLE = 0;
  localparam int SEQ_TAG = 1;
  localparam int SEQ_DATA = 2;
  int seq_state = SEQ_IDLE;
  logic [47:10] seq_region;
  logic [63:0] seq_mask;
  logic [63:0] seq_tags;
  int unsigned seq_cycle = 0;
  logic [47:6] seq_line;
  logic [3:0] seq_clear;
  int unsigned last_alloc_cycle = 0;
  bit last_alloc_valid = 1'b0;
  int unsigned lines_drained = 0;
  int unsigned tag_lines = 0;
  int unsigned tag_beats = 0;
  int unsigned tag_entry_beats = 0;
  int unsigned last_beat_cycle = 0;
  int unsigned line_cycles[$];
  int unsigned tag_line_cycles[$];

  // Store and answer bookkeeping for the workload window
  bit window_on = 1'b0;
  int unsigned window_stores = 0;
  int unsigned window_loads_ok = 0;
  int unsigned window_retries = 0;
  int unsigned window_start = 0;

  // Empty flag history
  bit empty_hist[int unsigned];

  // Clock generation: clk_cfg toggles with every clk_core rising edge
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) cyc <= cyc + 1;
  always @(posedge clk_cfg) ccyc <= ccyc + 1;

  // Split a list of runs, given as +test=NAME,NAME
  string run_names[$];

  function automatic void split_runs(string list, ref string names[$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Watchdog, max_cycles for each run of the list
  initial begin
    string names[$];
    void'($value$plusargs("test=%s", test_name));
    split_runs(test_name, names);
    #(real'(max_cycles * names.size()) * period_ns + 100.0);
    $display("ERROR watchdog: run %s passed %0d cycles", test_name, max_cycles * names.size());
    $display("BENCH FAIL");
    $finish;
  end

  // Address helpers
  function automatic longint line_key(logic [47:6] l);
    return longint'({22'b0, l});
  endfunction

  function automatic longint region_key(logic [47:10] r);
    return longint'({26'b0, r});
  endfunction

  function automatic logic [63:0] lane_mask(logic [47:6] l);
    return 64'hF << (4 * int'(l[9:6]));
  endfunction

  function automatic logic [511:0] expand64(logic [63:0] be);
    logic [511:0] m;
    for (int b = 0; b < 64; b++) m[8*b +: 8] = {8{be[b]}};
    return m;
  endfunction

  function automatic logic [127:0] expand16(logic [15:0] be);
    logic [127:0] m;
    for (int b = 0; b < 16; b++) m[8*b +: 8] = {8{be[b]}};
    return m;
  endfunction

  // Judge whether the buffer can hold anything for a load
  function automatic bit load_quiet(logic [47:4] a, bit cap);
    longint k;
    if (cap) begin
      k = region_key(a[47:10]);
      if (store_taken_now && store_now_rec.addr[47:10] == a[47:10]) return 1'b0;
      return !last_store_region.exists(k) || last_store_region[k] < last_empty_cycle;
    end
    k = line_key(a[47:6]);
    if (store_taken_now && store_now_rec.addr[47:6] == a[47:6]) return 1'b0;
    return !last_store_line.exists(k) || last_store_line[k] < last_empty_cycle;
  endfunction

  // Lines of the store stream, with the cycle of their last store
  logic [47:6] done_line[$];
  int unsigned done_cycle[$];

  function automatic bit pick_done_line(int unsigned m, output logic [47:6] l);
    int cand[$];
    for (int i = done_line.size() - 1; i >= 0 && cand.size() < 3; i--)
      if (done_cycle[i] + 3 <= m) cand.push_back(i);
    if (cand.size() == 0) return 1'b0;
    l = done_line[cand[rnd(cand.size())]];
    return 1'b1;
  endfunction

  // Drop everything the core domain holds
  task automatic on_core_reset();
    ref_mem.delete();
    foreach (l1d_mem[k]) ref_mem[k] = l1d_mem[k];
    ref_tag.delete();
    foreach (tc_tag[k]) ref_tag[k] = tc_tag[k];
    pend_q.delete();
    line_done.delete();
    last_store_line.delete();
    last_store_region.delete();
    last_data_line.delete();
    last_tag_only_granule.delete();
    last_line_beat.delete();
    last_region_beat.delete();
    store_q.delete();
    load_q0.delete();
    load_q1.delete();
    replay_q0.delete();
    replay_q1.delete();
    done_line.delete();
    done_cycle.delete();
    for (int i = 0; i < 8; i++) begin
      flight0[i].valid = 1'b0;
      flight1[i].valid = 1'b0;
    end
    seq_state = SEQ_IDLE;
    last_alloc_valid = 1'b0;
    retries_since_reset = 0;
    in_recovery = 1'b1;
    first_ready_store = 1'b0;
    first_ready_load = 1'b0;
  endtask

  function automatic bit nf_for_load(int unsigned n);
    for (int i = nf_from.size() - 1; i >= 0; i--)
      if (nf_from[i] <= n) return nf_value[i];
    return 1'b0;
  endfunction

  function automatic bit ncf_for_load(int unsigned n);
    for (int i = nf_from.size() - 1; i >= 0; i--)
      if (nf_from[i] <= n) return ncf_value[i];
    return 1'b0;
  endfunction

  // Judge whether the block holds a line match or a tag holder for a load of
  // cycle n. Sure: a data store to the line, or a tag-only store to the
  // granule, taken before cycle n with no beat of its line or region accepted
  // since. Might: such a store taken since st_empty was last 1.
  function automatic bit held_sure(logic [47:4] a, int unsigned n);
    longint kl;
    longint kg;
    longint kr;
    kl = line_key(a[47:6]);
    kg = gran_key(a);
    kr = region_key(a[47:10]);
    if (last_data_line.exists(kl) && last_data_line[kl] < n &&
        !(last_line_beat.exists(kl) && last_line_beat[kl] >= last_data_line[kl]))
      return 1'b1;
    if (last_tag_only_granule.exists(kg) && last_tag_only_granule[kg] < n &&
        !(last_region_beat.exists(kr) && last_region_beat[kr] >= last_tag_only_granule[kg]))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit held_might(logic [47:4] a);
    longint kl;
    longint kg;
    kl = line_key(a[47:6]);
    kg = gran_key(a);
    if (store_taken_now && (store_now_rec.addr[47:6] == a[47:6] || (store_now_rec.tag_only && store_now_rec.addr == a))) return 1'b1;
    if (last_data_line.exists(kl) && last_data_line[kl] >= last_empty_cycle) return 1'b1;
    return last_tag_only_granule.exists(kg) && last_tag_only_granule[kg] >= last_empty_cycle;
  endfunction

  // Record a load presented in cycle n
  task automatic record_load(int p, int unsigned n, bit v, logic [47:4] a, bit cap, bit rep, int id, int org, int expect_answer, bit strict);
    flight_t f;
    f.valid = v;
    f.required = !in_recovery;
    f.addr = a;
    f.cap = cap;
    f.replay = rep;
    f.id = id;
    f.origin = org;
    f.cycle = n;
    f.exp_data = ref_granule(a);
    f.l1d_data = l1d_granule(a);
    f.exp_tag = ref_tag_of(gran_key(a));
    f.tc_tag_now = tc_tag_of(gran_key(a));
    f.must_retry = (expect_answer == EXP_RETRY);
    f.allow_retry = !load_quiet(a, cap);
    f.forward_only = (expect_answer == EXP_FORWARD);
    f.exact = (expect_answer == EXP_NO_FORWARD);
    f.held_sure = held_sure(a, n);
    f.held_might = held_might(a);
    if (p == 1 && ld0_valid && ld0_addr[5:4] == a[5:4]) begin
      f.must_retry = 1'b1;
      f.allow_retry = 1'b1;
    end
    if (strict && !f.must_retry) begin
      if (org == ORG_ROTATING) f.allow_retry = 1'b0;
      if (org == ORG_ADVERSARIAL || org == ORG_CONSECUTIVE) f.allow_retry = !rep;
    end
    if (expect_answer == EXP_FORWARD || expect_answer == EXP_NO_FORWARD) f.allow_retry = 1'b0;
    if (f.must_retry) f.allow_retry = 1'b1;
    if (p == 0) flight0[n % 8] = f;
    else flight1[n % 8] = f;
  endtask

  bit window_flag0[8];
  bit s0_strict = 1'b0;
  bit s1_strict = 1'b0;
  int unsigned retry_ring[16];
  bit window_flag1[8];

  // Check the answer of pipe p in cycle n
  task automatic check_answer(int p, int unsigned n, flight_t f, bit in_window, logic fv, logic [127:0] fd, logic [15:0] fm, logic [1:0] fs);
    bit due;
    logic [127:0] seen;
    bit tag_seen;
    bit nf;
    bit ncf;
    bit refused;
    bit must;
    bit allow;
    due = f.valid && f.cycle + 5 == n;
    if (!fv && (fd != '0 || fm != '0 || fs != '0))
      fail($sformatf("fw%0d outputs are not 0 while fw%0d_valid is 0", p, p));
    if (!due) begin
      if (fv) fail($sformatf("fw%0d_valid without a load five cycles before", p));
      return;
    end
    if (!fv) begin
      if (f.required) fail($sformatf("pipe %0d load of cycle %0d (addr %h) has no answer in cycle %0d", p, f.cycle, {f.addr, 4'b0}, n));
      return;
    end
    answers++;

    // Add retry reason 6 with the values of NO_FORWARD and NO_CAP_FORWARD in the load's lookup
    nf = nf_for_load(f.cycle);
    ncf = ncf_for_load(f.cycle);
    refused = nf || (ncf && f.cap);
    must = f.must_retry || (refused && f.held_sure);
    allow = f.allow_retry || must || (refused && f.held_might && !f.forward_only);
    if (f.exact) begin
      if (refused && f.held_sure != f.held_might)
        fail($sformatf("pipe %0d load of cycle %0d (addr %h): the bench cannot tell whether the block holds its line", p, f.cycle, {f.addr, 4'b0}));
      allow = must;
    end
    if (f.id != 0) begin
      ans_status[f.id] = int'(fs);
      ans_data[f.id] = fd;
      ans_mask[f.id] = fm;
      ans_load_cycle[f.id] = f.cycle;
    end
    if (fs == 2'd3) begin
      retries++;
      retries_since_reset++;
      if (in_window) window_retries++;
      if (f.replay) retry_replays++;
      if (nf && f.held_might) nf_retries++;
      else if (refused && f.held_might) ncf_retries++;
      if (!allow)
        fail($sformatf("pipe %0d load of cycle %0d (addr %h cap %0d replay %0d origin %0d NO_FORWARD %0d NO_CAP_FORWARD %0d) retried with no reason that allows it",
                       p, f.cycle, {f.addr, 4'b0}, f.cap, f.replay, f.origin, nf, ncf));
      if (fd != '0 || fm != '0) fail($sformatf("pipe %0d retry answer carries data or mask", p));
      if (ld_replay_on && f.origin != ORG_DIRECTED) begin
        if (p == 0) replay_q0.push_back(f.addr);
        else replay_q1.push_back(f.addr);
      end
      return;
    end
    answers_ok++;
    if (in_window) window_loads_ok++;
    if (int'(n - f.cycle) > max_latency) max_latency = int'(n - f.cycle);
    if (must)
      fail($sformatf("pipe %0d load of cycle %0d (addr %h cap %0d NO_FORWARD %0d NO_CAP_FORWARD %0d) must be retried, answered status %0d mask %h",
                     p, f.cycle, {f.addr, 4'b0}, f.cap, nf, ncf, fs, fm));
    if ((fd & ~expand16(fm)) != '0) fail($sformatf("pipe %0d forwards nonzero bytes outside its mask", p));
    seen = (fd & expand16(fm)) | (f.l1d_data & ~expand16(fm));
    if (seen != f.exp_data)
      fail($sformatf("pipe %0d load of cycle %0d addr %h: bytes %h (mask %h) differ from the newest stores %h",
                     p, f.cycle, {f.addr, 4'b0}, seen, fm, f.exp_data));
    tag_seen = (fs == 2'd0) ? f.tc_tag_now : (fs == 2'd2);
    if (tag_seen != f.exp_tag)
      fail($sformatf("pipe %0d load of cycle %0d addr %h: tag %0d (status %0d) but the newest store gives %0d",
                     p, f.cycle, {f.addr, 4'b0}, tag_seen, fs, f.exp_tag));
    if (f.cap && !((fm == 16'hFFFF && (fs == 2'd1 || fs == 2'd2)) || (fm == 16'h0 && fs == 2'd0)))
      fail($sformatf("pipe %0d capability load of cycle %0d answered with mask %h status %0d", p, f.cycle, fm, fs));
  endtask

  // Tag beat accepted in cycle n
  task automatic take_tag_beat(int unsigned n);
    logic [63:0] shifted;
    bit is_set;
    is_set = 1'b0;
    tag_beats++;
    last_beat_cycle = n;
    last_region_beat[region_key(tg_addr)] = n;
    if (seq_state == SEQ_DATA) begin
      shifted = tg_mask >> (4 * int'(seq_line[9:6]));
      is_set = tg_addr == seq_line[47:10] && tg_mask != '0 && (tg_mask & ~lane_mask(seq_line)) == '0 &&
               tg_tags == tg_mask && (shifted[3:0] & ~seq_clear) == 4'b0;
      tag_lines++;
      tag_line_cycles.push_back(n);
      seq_state = SEQ_IDLE;
    end else if (seq_state == SEQ_TAG) begin
      tag_entry_beats++;
    end
    if (!is_set) begin
      seq_state = SEQ_TAG;
      seq_region = tg_addr;
      seq_mask = tg_mask;
      seq_tags = tg_tags;
      seq_cycle = n;
    end
    for (int i = 0; i < 64; i++)
      if (tg_mask[i]) tc_tag[longint'({26'b0, tg_addr, 6'(i)})] = tg_tags[i];
  endtask

  // Match a data beat against the oldest stores to its line
  // An entry holds a run of consecutive stores to its line, but a store can
  // rewrite bytes with their own values, so several runs can give one beat.
  // Every run that fits is kept as a possible split until a later beat of the
  // line or st_empty decides it.
  task automatic match_beat(logic [47:6] l, logic [63:0] be, logic [511:0] data);
    longint k;
    logic [63:0] acc_be;
    logic [511:0] acc_data;
    int idx[$];
    int starts[$];
    int ends[$];
    int any_ends[$];
    int unsigned first_cycle;
    int first;
    int done;
    k = line_key(l);
    foreach (pend_q[i]) if (pend_q[i].line == l) idx.push_back(i);
    if (line_done.exists(k)) starts = line_done[k];
    else starts.push_back(0);
    first_cycle = 32'hFFFFFFFF;

    // Try every run from every possible start
    foreach (starts[h]) begin
      first = starts[h];
      if (first >= idx.size()) continue;
      acc_be = '0;
      acc_data = '0;
      for (int j = first; j < idx.size(); j++) begin
        for (int b = 0; b < 16; b++)
          if (pend_q[idx[j]].be[b]) begin
            acc_be[16 * int'(pend_q[idx[j]].g) + b] = 1'b1;
            acc_data[128 * int'(pend_q[idx[j]].g) + 8 * b +: 8] = pend_q[idx[j]].data[8*b +: 8];
          end
        if ((acc_be & ~be) != '0) break;
        if (acc_be != be || (acc_data & expand64(be)) != (data & expand64(be))) continue;
        if (!(j + 1 inside {any_ends})) any_ends.push_back(j + 1);
        if (last_alloc_valid && pend_q[idx[first]].cycle <= last_alloc_cycle) continue;
        if (!(j + 1 inside {ends})) ends.push_back(j + 1);
        if (pend_q[idx[first]].cycle < first_cycle) first_cycle = pend_q[idx[first]].cycle;
      end
    end

    if (any_ends.size() == 0) begin
      fail($sformatf("data beat for line %h (be %h) matches no run of the %0d stores waiting for that line", {l, 6'b0}, be, idx.size()));
      for (int i = idx.size() - 1; i >= 0; i--) pend_q.delete(idx[i]);
      line_done.delete(k);
      return;
    end
    if (ends.size() == 0) begin
      fail($sformatf("line %h whose first store was taken in cycle %0d drains after a line first stored in cycle %0d",
                     {l, 6'b0}, pend_q[idx[starts[0]]].cycle, last_alloc_cycle));
      ends = any_ends;
      first_cycle = pend_q[idx[starts[0]]].cycle;
    end
    last_alloc_valid = 1'b1;
    last_alloc_cycle = first_cycle;

    // Drop the stores that every split has drained
    ends.sort();
    done = ends[0];
    for (int i = done - 1; i >= 0; i--) pend_q.delete(idx[i]);
    foreach (ends[h]) ends[h] -= done;
    if (ends.size() == 1) line_done.delete(k);
    else line_done[k] = ends;
  endtask

  // Count data stores that no split has drained yet
  function automatic int stores_left();
    int left;
    int most;
    left = pend_q.size();
    foreach (line_done[k]) begin
      most = 0;
      foreach (line_done[k][h]) if (line_done[k][h] > most) most = line_done[k][h];
      left -= most;
    end
    return left;
  endfunction

  // Data beat accepted in cycle n
  task automatic take_data_beat(int unsigned n);
    logic [3:0] gmask;
    logic [3:0] clear;
    logic [63:0] shifted;
    lines_drained++;
    line_cycles.push_back(n);
    last_beat_cycle = n;
    last_line_beat[line_key(dr_addr)] = n;
    for (int g = 0; g < 4; g++) gmask[g] = |dr_be[16*g +: 16];
    clear = 4'b0;
    if (dr_be == '0) fail($sformatf("data beat for line %h has no byte enable", {dr_addr, 6'b0}));
    if (seq_state != SEQ_TAG || seq_cycle >= n) begin
      fail($sformatf("data beat for line %h is not preceded by its clear beat", {dr_addr, 6'b0}));
    end else begin
      shifted = seq_mask >> (4 * int'(dr_addr[9:6]));
      clear = shifted[3:0];
      if (seq_region != dr_addr[47:10] || seq_tags != '0 || (seq_mask & ~lane_mask(dr_addr)) != '0 || (gmask & ~clear) != 4'b0)
        fail($sformatf("clear beat before line %h is wrong: region %h mask %h tags %h, line granules %b",
                       {dr_addr, 6'b0}, {seq_region, 10'b0}, seq_mask, seq_tags, gmask));
    end
    for (int g = 0; g < 4; g++)
      if (gmask[g] && tc_tag_of(longint'({16'b0, dr_addr, 2'(g)})) != 1'b0)
        fail($sformatf("data beat for line %h accepted while granule %0d has a set tag in the tag cache", {dr_addr, 6'b0}, g));
    match_beat(dr_addr, dr_be, dr_data);
    for (int b = 0; b < 64; b++)
      if (dr_be[b]) l1d_mem[longint'({16'b0, dr_addr, 6'b0}) + longint'(b)] = dr_data[8*b +: 8];
    seq_state = SEQ_DATA;
    seq_line = dr_addr;
    seq_clear = clear;
  endtask

  // Make a random store to the line pool
  function automatic store_t random_store();
    store_t s;
    int k;
    logic [47:6] l;
    l = line_pool[rnd(line_pool.size())];
    s.addr = {l, 2'(rnd(4))};
    s.data = rnd128();
    s.tag = rnd(2) == 0;
    s.tag_only = 1'b0;
    s.not_before = 0;
    k = int'(rnd(100));
    if (k < random_tag_only_pct) begin
      s.tag_only = 1'b1;
      s.be = 16'(rnd(65536));
    end else if (k < random_tag_only_pct + random_zero_pct) begin
      s.be = 16'h0;
    end else if (k < random_tag_only_pct + random_zero_pct + random_full_pct) begin
      s.be = 16'hFFFF;
    end else begin
      if (rnd(2) == 0) s.be = 16'(rnd(65535)) | 16'h1;
      else s.be = 16'(((32'h1 << (1 + rnd(15))) - 1) << rnd(8));
      if (s.be == 16'hFFFF) s.be = 16'h7FFF;
    end
    return s;
  endfunction

  function automatic store_t stream_store();
    store_t s;
    s.addr = {stream_base + 42'(stream_index / 4), 2'(stream_index % 4)};
    s.be = 16'hFFFF;
    s.data = rnd128();
    s.tag = rnd(2) == 0;
    s.tag_only = 1'b0;
    s.not_before = 0;
    stream_index++;
    return s;
  endfunction

  function automatic int origin_of(int mode);
    case (mode)
      LD_ROTATING: return ORG_ROTATING;
      LD_ADVERSARIAL: return ORG_ADVERSARIAL;
      LD_CONSECUTIVE: return ORG_CONSECUTIVE;
      default: return ORG_RANDOM;
    endcase
  endfunction

  // Choose the generated load of pipe p for cycle m
  task automatic gen_load(int p, int unsigned m, int other_offset, output bit v, output logic [47:4] a,
                          output bit cap, output bit rep, output int org, output bit strict);
    logic [47:6] l;
    int off;
    v = 1'b0;
    a = '0;
    cap = 1'b0;
    rep = 1'b0;
    org = ORG_RANDOM;
    strict = 1'b0;
    case (ld_mode)
      LD_RANDOM: begin
        if (line_pool.size() == 0) return;
        l = line_pool[rnd(line_pool.size())];
        off = int'(rnd(4));
        if (p == 1 && other_offset >= 0 && off == other_offset && int'(rnd(100)) >= ld_same_offset_pct)
          off = (off + 1 + int'(rnd(3))) % 4;
        v = 1'b1;
        a = {l, 2'(off)};
        cap = int'(rnd(100)) < ld_cap_pct;
      end
      LD_ROTATING, LD_ADVERSARIAL, LD_CONSECUTIVE: begin
        if (!pick_done_line(m, l)) return;
        if (ld_mode == LD_ROTATING) begin
          off = (p == 0) ? int'(m % 4) : int'((m + 2) % 4);
          org = ORG_ROTATING;
          cap = int'(rnd(100)) < ld_cap_pct;
        end else if (ld_mode == LD_ADVERSARIAL) begin
          off = (p == 0) ? int'(m % 2) : ((other_offset == 0) ? 1 : 0);
          org = ORG_ADVERSARIAL;
        end else begin
          off = (p == 0) ? int'(m % 4) : int'((m + 1) % 4);
          org = ORG_CONSECUTIVE;
        end
        if (p == 1 && off == other_offset) return;
        v = 1'b1;
        a = {l, 2'(off)};
        strict = st_ready_run >= 6;
      end
      default: ;
    endcase
  endtask

  // Core-side monitor and drivers
  always @(posedge clk_core) begin : core_side
    int unsigned n;
    flight_t f;
    bit wf;
    bit v0;
    bit v1;
    logic [47:4] a0;
    logic [47:4] a1;
    bit c0;
    bit c1;
    bit r0;
    bit r1;
    int o0;
    int o1;
    int id0;
    int id1;
    int e0;
    int e1;
    bit s0;
    bit s1;
    n = cyc;

    if (!rst_core_n) begin
      if (st_ready || fw0_valid || fw1_valid || dr_valid || tg_valid)
        fail($sformatf("core outputs not forced low during reset: st_ready %0d fw0 %0d fw1 %0d dr %0d tg %0d",
                       st_ready, fw0_valid, fw1_valid, dr_valid, tg_valid));
      if (!core_was_low) on_core_reset();
      core_was_low = 1'b1;
      in_recovery = 1'b1;
      prev_dr_valid = 1'b0;
      prev_tg_valid = 1'b0;
      st_ready_run = 0;
      store_taken_now = 1'b0;
      st_valid <= 1'b0;
      ld0_valid <= 1'b0;
      ld1_valid <= 1'b0;
      ld0_replay <= 1'b0;
      ld1_replay <= 1'b0;
    end else begin
      if (core_was_low) begin
        core_was_low = 1'b0;
        core_rise_cycle = n;
      end

      // Recovery after reset
      if (in_recovery) begin
        if (st_ready) begin
          if (n - core_rise_cycle > 6) fail($sformatf("st_ready rose %0d cycles after rst_core_n", n - core_rise_cycle));
          in_recovery = 1'b0;
          first_ready_pending = 1'b1;
        end else if (n - core_rise_cycle == 7) begin
          fail("st_ready did not rise within 6 cycles of rst_core_n");
        end
      end
      st_ready_run = st_ready ? st_ready_run + 1 : 0;
      if (!st_ready && st_valid) st_ready_fell = 1'b1;

      // Empty flag
      if (!in_recovery) begin
        if (st_empty && stores_taken > 0 && last_taken_cycle + 1 == n)
          fail("st_empty is 1 in the cycle after a store was taken");
        if (st_empty && pend_q.size() != 0) begin
          if (stores_left() != 0) fail($sformatf("st_empty is 1 while %0d data stores have not drained", stores_left()));
          pend_q.delete();
          line_done.delete();
        end
        if (st_empty && (dr_valid || tg_valid)) fail("st_empty is 1 while a drain beat is offered");
        if (st_empty) last_empty_cycle = n;
      end
      empty_hist[n] = st_empty;
      if (empty_hist.exists(n - 64)) empty_hist.delete(n - 64);

      // Drain port rules
      if (!dr_valid && (dr_addr != '0 || dr_data != '0 || dr_be != '0)) fail("line drain outputs are not 0 while dr_valid is 0");
      if (!tg_valid && (tg_addr != '0 || tg_tags != '0 || tg_mask != '0)) fail("tag drain outputs are not 0 while tg_valid is 0");
      if (prev_dr_valid && !prev_dr_ready &&
          (!dr_valid || dr_addr != prev_dr_addr || dr_data != prev_dr_data || dr_be != prev_dr_be))
        fail("line drain beat changed while dr_ready was 0");
      if (prev_tg_valid && !prev_tg_ready &&
          (!tg_valid || tg_addr != prev_tg_addr || tg_tags != prev_tg_tags || tg_mask != prev_tg_mask))
        fail("tag drain beat changed while tg_ready was 0");
      if (dr_valid && tg_valid) fail("both drain ports offer a beat in one cycle");
      if (dr_valid && (dr_data & ~expand64(dr_be)) != '0) fail("dr_data has nonzero bytes outside dr_be");
      if (tg_valid && (tg_tags & ~tg_mask) != '0) fail("tg_tags has set bits outside tg_mask");
      if (tg_valid && tg_ready) take_tag_beat(n);
      if (dr_valid && dr_ready) take_data_beat(n);

      // Store taken in this cycle
      store_taken_now = st_valid && st_ready;
      if (first_ready_pending) begin
        first_ready_store = store_taken_now;
        first_ready_load = ld0_valid || ld1_valid;
      end
      first_ready_pending = 1'b0;
      if (store_taken_now) begin
        store_now_rec.addr = st_addr;
        store_now_rec.be = st_be;
        store_now_rec.data = st_data;
        store_now_rec.tag = st_tag;
        store_now_rec.tag_only = st_tag_only;
      end

      // Record loads presented in this cycle
      // The L1D snapshot already holds this cycle's beats, because a beat accepted in cycle t applies to loads of cycle t.
      record_load(0, n, ld0_valid, ld0_addr, ld0_cap, ld0_replay, cur_id0, cur_org0, cur_exp0, s0_strict);
      record_load(1, n, ld1_valid, ld1_addr, ld1_cap, ld1_replay, cur_id1, cur_org1, cur_exp1, s1_strict);
      window_flag0[n % 8] = window_on;
      window_flag1[n % 8] = window_on;

      // Answers of loads of cycle n-5
      check_answer(0, n, flight0[(n + 3) % 8], window_flag0[(n + 3) % 8], fw0_valid, fw0_data, fw0_mask, fw0_status);
      check_answer(1, n, flight1[(n + 3) % 8], window_flag1[(n + 3) % 8], fw1_valid, fw1_data, fw1_mask, fw1_status);
      flight0[(n + 3) % 8].valid = 1'b0;
      flight1[(n + 3) % 8].valid = 1'b0;
      retry_ring[n % 16] = retries_since_reset;

      // Apply the store to the reference image
      if (store_taken_now) begin
        stores_taken++;
        last_taken_cycle = n;
        if (window_on) window_stores++;
        last_store_line[line_key(st_addr[47:6])] = n;
        last_store_region[region_key(st_addr[47:10])] = n;
        if (st_tag_only) begin
          ref_tag[gran_key(st_addr)] = st_tag;
          last_tag_only_granule[gran_key(st_addr)] = n;
        end else if (st_be != '0) begin
          last_data_line[line_key(st_addr[47:6])] = n;
          for (int b = 0; b < 16; b++)
            if (st_be[b]) ref_mem[byte_key(st_addr, b)] = st_data[8*b +: 8];
          ref_tag[gran_key(st_addr)] = (st_be == 16'hFFFF) ? st_tag : 1'b0;
          pend_q.push_back('{line: st_addr[47:6], cycle: n, g: st_addr[5:4], be: st_be, data: st_data});
        end
        if (st_mode == ST_STREAM && st_addr[5:4] == 2'd3 && !st_tag_only) begin
          done_line.push_back(st_addr[47:6]);
          done_cycle.push_back(n);
          if (done_line.size() > 8) begin
            void'(done_line.pop_front());
            void'(done_cycle.pop_front());
          end
        end
        void'(store_q.pop_front());
      end

      // Next store
      if (store_q.size() == 0) begin
        if (st_mode == ST_STREAM) store_q.push_back(stream_store());
        else if (st_mode == ST_RANDOM && line_pool.size() != 0 && int'(rnd(100)) >= st_gap_pct) store_q.push_back(random_store());
      end
      if (st_valid && !store_taken_now) begin
        st_valid <= 1'b1;
      end else if (store_q.size() != 0 && store_q[0].not_before <= n + 1) begin
        st_valid <= 1'b1;
        st_addr <= store_q[0].addr;
        st_be <= store_q[0].be;
        st_data <= store_q[0].data;
        st_tag <= store_q[0].tag;
        st_tag_only <= store_q[0].tag_only;
      end else begin
        st_valid <= 1'b0;
      end

      // Next loads: directed first, then replays, then the generator
      v0 = 1'b0; a0 = '0; c0 = 1'b0; r0 = 1'b0; o0 = ORG_DIRECTED; id0 = 0; e0 = EXP_ANY; s0 = 1'b0;
      v1 = 1'b0; a1 = '0; c1 = 1'b0; r1 = 1'b0; o1 = ORG_DIRECTED; id1 = 0; e1 = EXP_ANY; s1 = 1'b0;
      if (load_q0.size() != 0 && load_q0[0].not_before <= n + 1) begin
        v0 = 1'b1; a0 = load_q0[0].addr; c0 = load_q0[0].cap; r0 = load_q0[0].replay;
        id0 = load_q0[0].id; e0 = load_q0[0].expect_answer;
        void'(load_q0.pop_front());
      end else if (ld_mode != LD_OFF && replay_q0.size() != 0) begin
        v0 = 1'b1; a0 = replay_q0.pop_front(); r0 = 1'b1; o0 = origin_of(ld_mode);
        s0 = (ld_mode != LD_RANDOM) && st_ready_run >= 6;
        replays_sent++;
      end else if (ld_mode != LD_OFF) begin
        gen_load(0, n + 1, -1, v0, a0, c0, r0, o0, s0);
      end
      if (load_q1.size() != 0 && load_q1[0].not_before <= n + 1) begin
        v1 = 1'b1; a1 = load_q1[0].addr; c1 = load_q1[0].cap; r1 = load_q1[0].replay;
        id1 = load_q1[0].id; e1 = load_q1[0].expect_answer;
        void'(load_q1.pop_front());
      end else if (ld_mode != LD_OFF && replay_q1.size() != 0 && !(v0 && replay_q1[0][5:4] == a0[5:4])) begin
        v1 = 1'b1; a1 = replay_q1.pop_front(); r1 = 1'b1; o1 = origin_of(ld_mode);
        s1 = (ld_mode != LD_RANDOM) && st_ready_run >= 6;
        replays_sent++;
      end else if (ld_mode != LD_OFF) begin
        gen_load(1, n + 1, v0 ? int'(a0[5:4]) : -1, v1, a1, c1, r1, o1, s1);
      end
      ld0_valid <= v0; ld0_addr <= a0; ld0_cap <= c0; ld0_replay <= r0;
      ld1_valid <= v1; ld1_addr <= a1; ld1_cap <= c1; ld1_replay <= r1;
      cur_id0 <= id0; cur_org0 <= o0; cur_exp0 <= e0; s0_strict <= s0;
      cur_id1 <= id1; cur_org1 <= o1; cur_exp1 <= e1; s1_strict <= s1;

      prev_dr_valid = dr_valid;
      prev_dr_ready = dr_ready;
      prev_dr_addr = dr_addr;
      prev_dr_data = dr_data;
      prev_dr_be = dr_be;
      prev_tg_valid = tg_valid;
      prev_tg_ready = tg_ready;
      prev_tg_addr = tg_addr;
      prev_tg_tags = tg_tags;
      prev_tg_mask = tg_mask;
    end

    // Next drain readies
    dr_ready <= next_ready(dr_mode, dr_valid, dr_ready, dr_wait);
    tg_ready <= next_ready(tg_mode, tg_valid, tg_ready, tg_wait);
  end

  function automatic logic next_ready(int mode, logic valid, logic ready, inout int wait_count);
    case (mode)
      RDY_ONE: return 1'b1;
      RDY_ZERO: return 1'b0;
      RDY_RANDOM: return int'(rnd(100)) < rdy_pct;
      default: begin
        if (valid && ready) begin
          wait_count = int'(rnd(4));
          return 1'b0;
        end
        if (valid) begin
          if (wait_count == 0) return 1'b1;
          wait_count--;
        end
        return 1'b0;
      end
    endcase
  endfunction

  // Configuration requests and results
  typedef struct {
    logic [7:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int order;
    int gap;
    int resp_delay;
    int id;
  } axi_req_t;

  typedef struct {
    int unsigned edge_at;
    int kind;
    logic [7:0] addr;
    logic [31:0] value;
  } reg_event_t;

  axi_req_t axw_q[$];
  axi_req_t axr_q[$];
  int axi_resp[int];
  logic [31:0] axi_rd[int];
  int unsigned axi_edge[int];
  int axi_next_id = 1;
  reg_event_t reg_events[$];
  bit params_known = 1'b0;

  bit wr_busy = 1'b0;
  axi_req_t wr_cur;
  bit aw_done;
  bit w_done;
  int wr_gap;
  int b_wait;
  bit rd_busy = 1'b0;
  axi_req_t rd_cur;
  int r_wait;
  bit aw_held = 1'b0;
  bit w_held = 1'b0;
  bit ar_held = 1'b0;
  int unsigned aw_edge;
  int unsigned w_edge;
  int unsigned ar_edge;
  bit cfg_was_low = 1'b1;
  bit cfg_up = 1'b0;
  int unsigned cfg_rise_edge = 0;
  bit prev_bvalid = 1'b0;
  bit prev_bready = 1'b0;
  logic [1:0] prev_bresp;
  bit prev_rvalid = 1'b0;
  bit prev_rready = 1'b0;
  logic [31:0] prev_rdata;
  logic [1:0] prev_rresp;
  int unsigned core_at_cfg[int unsigned];
  bit aw_first_pending = 1'b0;
  bit w_first_pending = 1'b0;
  bit ar_first_pending = 1'b0;
  bit aw_first_taken = 1'b0;
  bit w_first_taken = 1'b0;
  bit ar_first_taken = 1'b0;

  function automatic logic [31:0] reg_reset_value(logic [7:0] a);
    case ({a[7:2], 2'b00})
      REG_WATERMARK: return 32'(line_entries - 8);
      REG_TIMEOUT: return 32'd64;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] reg_field_mask(logic [7:0] a);
    case ({a[7:2], 2'b00})
      REG_CTRL: return 32'h7;
      REG_WATERMARK: return 32'h7F;
      REG_TIMEOUT: return 32'hFFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit reg_writable(logic [7:0] a);
    return {a[7:2], 2'b00} == REG_CTRL || {a[7:2], 2'b00} == REG_WATERMARK || {a[7:2], 2'b00} == REG_TIMEOUT;
  endfunction

  function automatic bit reg_mapped(logic [7:0] a);
    return a[7:2] <= 6'd5;
  endfunction

  // Value of a writable register as of edges before e
  function automatic logic [31:0] reg_value_before(logic [7:0] a, int unsigned e);
    logic [31:0] v;
    v = reg_reset_value(a);
    foreach (reg_events[i]) begin
      if (reg_events[i].edge_at >= e) break;
      if (reg_events[i].kind == 1) v = reg_reset_value(a);
      else if (reg_events[i].addr[7:2] == a[7:2]) v = reg_events[i].value;
    end
    return v;
  endfunction

  function automatic logic [31:0] reg_value_now(logic [7:0] a);
    return reg_value_before(a, 32'hFFFFFFFF);
  endfunction

  // Check a read value sampled at cfg edge s
  task automatic check_read(logic [7:0] a, int unsigned s, logic [31:0] d, logic [1:0] resp);
    int unsigned nc;
    bit ok;
    if (!reg_mapped(a)) begin
      if (resp != 2'd2 || d != '0) fail($sformatf("read of unmapped offset %h gave resp %0d data %h", a, resp, d));
      return;
    end
    if (resp != 2'd0) fail($sformatf("read of offset %h gave resp %0d", a, resp));
    nc = core_at_cfg.exists(s) ? core_at_cfg[s] : 0;
    case ({a[7:2], 2'b00})
      REG_STATUS: begin
        if ((d & ~32'h10F7F) != '0) fail($sformatf("STATUS has unlisted bits set: %h", d));
        ok = (empty_hist.exists(nc) && empty_hist[nc] == d[16]) || (empty_hist.exists(nc - 1) && empty_hist[nc - 1] == d[16]);
        if (!ok) fail($sformatf("STATUS.EMPTY %0d differs from st_empty around core cycle %0d", d[16], nc));
        if (d[16] && (d[6:0] != 0 || d[11:8] != 0)) fail($sformatf("STATUS %h counts entries while EMPTY", d));
        if (int'(d[6:0]) > line_entries || d[11:8] > 4'd8) fail($sformatf("STATUS %h counts more entries than exist", d));
      end
      REG_RETRIES: begin
        ok = 1'b0;
        for (int k = 0; k < 4; k++) if (retry_ring[(nc - k) % 16] == d) ok = 1'b1;
        if (!ok) fail($sformatf("RETRIES %0d but %0d retries were answered by core cycle %0d", d, retry_ring[nc % 16], nc));
      end
      REG_PARAMS: begin
        if (!params_known) begin
          line_entries = int'(d[6:0]);
          params_known = 1'b1;
          if (line_entries < 40 || line_entries > 64) fail($sformatf("PARAMS gives %0d line entries", line_entries));
        end
        if (d != (32'(line_entries) | 32'h800)) fail($sformatf("PARAMS reads %h", d));
      end
      default: begin
        if (d != reg_value_before(a, s)) fail($sformatf("register %h reads %h, expected %h", a, d, reg_value_before(a, s)));
      end
    endcase
  endtask

  // Configuration-side monitor and master
  always @(posedge clk_cfg) begin : cfg_side
    int unsigned e;
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    int d;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] bytes;
    e = ccyc;
    core_at_cfg[e] = cyc;
    if (core_at_cfg.exists(e - 32)) core_at_cfg.delete(e - 32);

    if (!rst_cfg_n) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail("configuration readies or valids not forced low during rst_cfg_n");

      // Clear NO_FORWARD and NO_CAP_FORWARD at the third clk_cfg edge after the fall
      cfg_low_edges = cfg_was_low ? cfg_low_edges + 1 : 1;
      if (cfg_low_edges == 3) begin
        nf_from.push_back(core_at_cfg[e]);
        nf_value.push_back(1'b0);
        ncf_value.push_back(1'b0);
        nf_reset_cycle = core_at_cfg[e];
      end
      if (!cfg_was_low) begin
        // A write whose address and data were both held at the fall is
        // still performed at this edge, and holds until the third edge
        if (wr_busy && aw_held && w_held && !prev_bvalid) begin
          held_write_core = core_at_cfg[e];
          if (reg_writable(wr_cur.addr)) begin
            old_value = reg_value_now(wr_cur.addr);
            bytes = {{8{wr_cur.strb[3]}}, {8{wr_cur.strb[2]}}, {8{wr_cur.strb[1]}}, {8{wr_cur.strb[0]}}};
            new_value = ((old_value & ~bytes) | (wr_cur.data & bytes)) & reg_field_mask(wr_cur.addr);
            reg_events.push_back('{edge_at: e, kind: 0, addr: wr_cur.addr, value: new_value});
            if ({wr_cur.addr[7:2], 2'b00} == REG_CTRL) begin
              nf_from.push_back(core_at_cfg[e]);
              nf_value.push_back(new_value[1]);
              ncf_value.push_back(new_value[2]);
            end
          end
        end
        reg_events.push_back('{edge_at: e, kind: 1, addr: 8'h0, value: 32'h0});
        if (wr_busy) axi_resp[wr_cur.id] = -1;
        if (rd_busy) axi_resp[rd_cur.id] = -1;
      end
      wr_busy = 1'b0;
      rd_busy = 1'b0;
      aw_held = 1'b0;
      w_held = 1'b0;
      ar_held = 1'b0;
      cfg_was_low = 1'b1;
      cfg_up = 1'b0;
      aw_first_pending = 1'b1;
      w_first_pending = 1'b1;
      ar_first_pending = 1'b1;
      aw_first_taken = 1'b0;
      w_first_taken = 1'b0;
      ar_first_taken = 1'b0;
      prev_bvalid = 1'b0;
      prev_rvalid = 1'b0;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      if (cfg_was_low) begin
        cfg_was_low = 1'b0;
        cfg_rise_edge = e;
      end

      // Readies after reset
      if (!cfg_up) begin
        if ((axi_awready || aw_held) && (axi_wready || w_held) && (axi_arready || ar_held)) begin
          cfg_up = 1'b1;
          if (e - cfg_rise_edge > 6) fail($sformatf("AXI readies rose %0d cycles after rst_cfg_n", e - cfg_rise_edge));
        end else if (e - cfg_rise_edge == 7) begin
          fail("AXI readies did not rise within 6 cycles of rst_cfg_n");
        end
      end

      // Channel rules
      if (!axi_bvalid && axi_bresp != '0) fail("axi_bresp is not 0 while axi_bvalid is 0");
      if (!axi_rvalid && (axi_rdata != '0 || axi_rresp != '0)) fail("axi_rdata or axi_rresp is not 0 while axi_rvalid is 0");
      if (prev_bvalid && !prev_bready && (!axi_bvalid || axi_bresp != prev_bresp)) fail("B channel changed while axi_bready was 0");
      if (prev_rvalid && !prev_rready && (!axi_rvalid || axi_rdata != prev_rdata || axi_rresp != prev_rresp))
        fail("R channel changed while axi_rready was 0");
      if (axi_awready && aw_held) fail("axi_awready is 1 while a write address is held");
      if (axi_wready && w_held) fail("axi_wready is 1 while write data is held");
      if (axi_arready && ar_held) fail("axi_arready is 1 while a read is held");
      if (cfg_up && !axi_awready && !aw_held) fail("axi_awready is 0 while no write address is held");
      if (cfg_up && !axi_wready && !w_held) fail("axi_wready is 0 while no write data is held");
      if (cfg_up && !axi_arready && !ar_held) fail("axi_arready is 0 while no read is held");
      if (axi_bvalid && !(aw_held && w_held)) fail("axi_bvalid without a held write");
      if (axi_rvalid && !ar_held) fail("axi_rvalid without a held read");

      // Note whether each ready's first cycle after reset carried a transfer
      if (aw_first_pending && axi_awready) begin
        aw_first_pending = 1'b0;
        aw_first_taken = axi_awvalid;
      end
      if (w_first_pending && axi_wready) begin
        w_first_pending = 1'b0;
        w_first_taken = axi_wvalid;
      end
      if (ar_first_pending && axi_arready) begin
        ar_first_pending = 1'b0;
        ar_first_taken = axi_arvalid;
      end

      aw_hs = axi_awvalid && axi_awready;
      w_hs = axi_wvalid && axi_wready;
      b_hs = axi_bvalid && axi_bready;
      ar_hs = axi_arvalid && axi_arready;
      r_hs = axi_rvalid && axi_rready;

      // Write performed at the edge that raised axi_bvalid
      if (axi_bvalid && !prev_bvalid) begin
        d = int'(e) - int'((aw_edge > w_edge) ? aw_edge : w_edge);
        if (d < 1 || d > 2) fail($sformatf("axi_bvalid rose %0d cycles after the write was held", d));
        if (!wr_busy) begin
          fail("axi_bvalid with no write outstanding");
        end else begin
          if (reg_writable(wr_cur.addr)) begin
            old_value = reg_value_now(wr_cur.addr);
            bytes = {{8{wr_cur.strb[3]}}, {8{wr_cur.strb[2]}}, {8{wr_cur.strb[1]}}, {8{wr_cur.strb[0]}}};
            new_value = ((old_value & ~bytes) | (wr_cur.data & bytes)) & reg_field_mask(wr_cur.addr);
            reg_events.push_back('{edge_at: e - 1, kind: 0, addr: wr_cur.addr, value: new_value});
            if ({wr_cur.addr[7:2], 2'b00} == REG_CTRL) begin
              nf_from.push_back(core_at_cfg[e - 1]);
              nf_value.push_back(new_value[1]);
              ncf_value.push_back(new_value[2]);
            end
            if (axi_bresp != 2'd0) fail($sformatf("write of offset %h answered with resp %0d", wr_cur.addr, axi_bresp));
          end else if (axi_bresp != 2'd2) begin
            fail($sformatf("write of offset %h answered with resp %0d, expected SLVERR", wr_cur.addr, axi_bresp));
          end
          axi_edge[wr_cur.id] = e - 1;
        end
      end

      // Read sampled at the edge that raised axi_rvalid
      if (axi_rvalid && !prev_rvalid) begin
        if (e != ar_edge + 1) fail($sformatf("axi_rvalid rose %0d cycles after the AR handshake", e - ar_edge));
        if (!rd_busy) fail("axi_rvalid with no read outstanding");
        else begin
          check_read(rd_cur.addr, e - 1, axi_rdata, axi_rresp);
          axi_edge[rd_cur.id] = e - 1;
        end
      end

      // Held state
      if (aw_hs) begin aw_held = 1'b1; aw_edge = e; end
      if (w_hs) begin w_held = 1'b1; w_edge = e; end
      if (ar_hs) begin ar_held = 1'b1; ar_edge = e; end
      if (b_hs) begin aw_held = 1'b0; w_held = 1'b0; end
      if (r_hs) ar_held = 1'b0;

      // Write master
      if (wr_busy) begin
        if (aw_hs) aw_done = 1'b1;
        if (w_hs) w_done = 1'b1;
        if ((aw_done || w_done) && wr_gap > 0) wr_gap--;
        if (b_hs) begin
          axi_resp[wr_cur.id] = int'(axi_bresp);
          wr_busy = 1'b0;
        end
      end
      if (!wr_busy && axw_q.size() != 0) begin
        wr_cur = axw_q.pop_front();
        wr_busy = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        wr_gap = wr_cur.gap;
        b_wait = wr_cur.resp_delay;
      end
      if (wr_busy) begin
        axi_awvalid <= !aw_done && (wr_cur.order != 2 || (w_done && wr_gap == 0));
        axi_wvalid <= !w_done && (wr_cur.order != 1 || (aw_done && wr_gap == 0));
        axi_awaddr <= wr_cur.addr;
        axi_wdata <= wr_cur.data;
        axi_wstrb <= wr_cur.strb;
        if (wr_cur.resp_delay == 0) axi_bready <= 1'b1;
        else if (axi_bvalid && !b_hs) begin
          if (b_wait <= 1) axi_bready <= 1'b1;
          b_wait--;
        end else axi_bready <= 1'b0;
      end else begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_awaddr <= '0;
        axi_wdata <= '0;
        axi_wstrb <= '0;
        axi_bready <= 1'b0;
      end

      // Read master
      if (rd_busy && r_hs) begin
        axi_resp[rd_cur.id] = int'(axi_rresp);
        axi_rd[rd_cur.id] = axi_rdata;
        rd_busy = 1'b0;
      end
      if (!rd_busy && axr_q.size() != 0) begin
        rd_cur = axr_q.pop_front();
        rd_busy = 1'b1;
        r_wait = rd_cur.resp_delay;
        axi_arvalid <= 1'b1;
      end else if (rd_busy && ar_hs) begin
        axi_arvalid <= 1'b0;
      end else if (!rd_busy) begin
        axi_arvalid <= 1'b0;
      end
      axi_araddr <= rd_busy ? rd_cur.addr : 8'h0;
      if (rd_busy) begin
        if (rd_cur.resp_delay == 0) axi_rready <= 1'b1;
        else if (axi_rvalid && !r_hs) begin
          if (r_wait <= 1) axi_rready <= 1'b1;
          r_wait--;
        end else axi_rready <= 1'b0;
      end else axi_rready <= 1'b0;

      prev_bvalid = axi_bvalid;
      prev_bready = axi_bready;
      prev_bresp = axi_bresp;
      prev_rvalid = axi_rvalid;
      prev_rready = axi_rready;
      prev_rdata = axi_rdata;
      prev_rresp = axi_rresp;
    end
  end

  // Test helpers
  task automatic tick(int k);
    repeat (k) @(negedge clk_core);
  endtask

  task automatic phase(string label);
    $display("PHASE %s (cycle %0d, errors %0d)", label, cyc, errors);
  endtask

  task automatic put_store(logic [47:4] a, logic [15:0] be, logic [127:0] d, bit tag, bit tag_only, int unsigned nb);
    store_t s;
    s.addr = a;
    s.be = be;
    s.data = d;
    s.tag = tag;
    s.tag_only = tag_only;
    s.not_before = nb;
    store_q.push_back(s);
  endtask

  task automatic wait_stores();
    int k;
    k = 0;
    while (store_q.size() != 0 || st_valid) begin
      tick(1);
      k++;
      if (k > 20000) begin
        fail("stores were not taken");
        return;
      end
    end
  endtask

  function automatic int put_load(int p, logic [47:4] a, bit cap, bit rep, int unsigned nb, int expect_answer);
    load_req_t r;
    r.addr = a;
    r.cap = cap;
    r.replay = rep;
    r.not_before = nb;
    r.id = next_load_id;
    r.expect_answer = expect_answer;
    next_load_id++;
    if (p == 0) load_q0.push_back(r);
    else load_q1.push_back(r);
    return r.id;
  endfunction

  task automatic wait_answer(int id, output int status);
    int k;
    k = 0;
    while (!ans_status.exists(id)) begin
      tick(1);
      k++;
      if (k > 40) begin
        fail($sformatf("directed load %0d has no answer", id));
        status = -1;
        return;
      end
    end
    status = ans_status[id];
  endtask

  // Load until the answer is not a retry, replaying after each retry
  task automatic load_until_forward(int p, logic [47:4] a, bit cap, int tries, output int status);
    int id;
    for (int i = 0; i < tries; i++) begin
      id = put_load(p, a, cap, i > 0, cyc + 1, EXP_ANY);
      wait_answer(id, status);
      if (status != 3) return;
      tick(int'(rnd(6)));
    end
    fail($sformatf("load of %h (cap %0d) still retried after %0d tries", {a, 4'b0}, cap, tries));
  endtask

  task automatic wait_until_cycle(int unsigned c);
    while (cyc < c) tick(1);
  endtask

  // Configuration accesses
  function automatic int axi_write_start(logic [7:0] a, logic [31:0] d, logic [3:0] strb, int order, int gap, int delay);
    axi_req_t r;
    r.addr = a;
    r.data = d;
    r.strb = strb;
    r.order = order;
    r.gap = gap;
    r.resp_delay = delay;
    r.id = axi_next_id;
    axi_next_id++;
    axw_q.push_back(r);
    return r.id;
  endfunction

  function automatic int axi_read_start(logic [7:0] a, int delay);
    axi_req_t r;
    r.addr = a;
    r.data = '0;
    r.strb = '0;
    r.order = 0;
    r.gap = 0;
    r.resp_delay = delay;
    r.id = axi_next_id;
    axi_next_id++;
    axr_q.push_back(r);
    return r.id;
  endfunction

  task automatic axi_wait(int id, output int resp);
    int k;
    k = 0;
    while (!axi_resp.exists(id)) begin
      @(negedge clk_cfg);
      k++;
      if (k > 200) begin
        fail($sformatf("AXI transfer %0d did not complete", id));
        resp = -2;
        return;
      end
    end
    resp = axi_resp[id];
  endtask

  task automatic cfg_write(logic [7:0] a, logic [31:0] d);
    int id;
    int resp;
    id = axi_write_start(a, d, 4'hF, 0, 0, 0);
    axi_wait(id, resp);
  endtask

  task automatic cfg_read(logic [7:0] a, output logic [31:0] d);
    int id;
    int resp;
    id = axi_read_start(a, 0);
    axi_wait(id, resp);
    d = axi_rd.exists(id) ? axi_rd[id] : 32'hX;
  endtask

  // Resets
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #0.05;
    if (st_ready || fw0_valid || fw1_valid || dr_valid || tg_valid)
      fail("core ready or valid outputs not low right after rst_core_n fell");
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_now();
    rst_cfg_n = 1'b0;
    #0.05;
    if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
      fail("AXI readies or valids not low right after rst_cfg_n fell");
  endtask

  task automatic cfg_reset(int cycles);
    @(posedge clk_cfg);
    #0.2;
    cfg_reset_now();
    repeat (cycles) @(posedge clk_cfg);
    #0.2;
    rst_cfg_n = 1'b1;
  endtask

  task automatic wait_core_up();
    int k;
    k = 0;
    while (in_recovery || !rst_core_n) begin
      tick(1);
      k++;
      if (k > 100) begin
        fail("core did not come out of reset");
        return;
      end
    end
  endtask

  task automatic wait_cfg_up();
    int k;
    k = 0;
    while (!cfg_up || !rst_cfg_n) begin
      tick(1);
      k++;
      if (k > 100) begin
        fail("configuration port did not come out of reset");
        return;
      end
    end
  endtask

  // Compare final images
  task automatic compare_images(string label);
    int bad;
    bad = 0;
    foreach (ref_mem[k]) if (l1d_byte(k) != ref_mem[k]) begin
      if (bad < 4) fail($sformatf("%s: L1D byte %h is %h, newest store %h", label, k, l1d_byte(k), ref_mem[k]));
      bad++;
    end
    foreach (l1d_mem[k]) if (ref_byte(k) != l1d_mem[k]) begin
      if (bad < 4) fail($sformatf("%s: L1D byte %h is %h, expected %h", label, k, l1d_mem[k], ref_byte(k)));
      bad++;
    end
    foreach (ref_tag[k]) if (tc_tag_of(k) != ref_tag[k]) begin
      if (bad < 8) fail($sformatf("%s: tag of granule %h is %0d, newest store %0d", label, {k, 4'b0}, tc_tag_of(k), ref_tag[k]));
      bad++;
    end
    foreach (tc_tag[k]) if (ref_tag_of(k) != tc_tag[k]) begin
      if (bad < 8) fail($sformatf("%s: tag of granule %h is %0d, expected %0d", label, {k, 4'b0}, tc_tag[k], ref_tag_of(k)));
      bad++;
    end
    $display("images compared after %s: %0d bytes, %0d tags, %0d mismatches", label, ref_mem.size(), ref_tag.size(), bad);
  endtask

  // Drain everything and compare the images
  task automatic drain_all(string label);
    int k;
    st_mode = ST_OFF;
    wait_stores();
    ld_mode = LD_OFF;
    replay_q0.delete();
    replay_q1.delete();
    tick(8);
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    st_flush = 1'b1;
    k = 0;
    while (!(st_empty && !dr_valid && !tg_valid && pend_q.size() == 0)) begin
      tick(1);
      k++;
      if (k > 20000) begin
        fail($sformatf("%s: buffer did not empty under st_flush (%0d data stores left)", label, stores_left()));
        break;
      end
    end
    st_flush = 1'b0;
    tick(10);
    if (seq_state == SEQ_DATA) begin
      tag_lines++;
      tag_line_cycles.push_back(cyc);
      seq_state = SEQ_IDLE;
    end
    compare_images(label);
  endtask

  task automatic report_loads(string label);
    $display("%s: %0d stores, %0d answers, %0d retries, %0d retried replays, %0d lines, %0d tag beats",
             label, stores_taken, answers, retries, retry_replays, lines_drained, tag_beats);
  endtask

  task automatic finish_run();
    report_loads("totals");
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Rate over the events of a window
  function automatic int event_rate(ref int unsigned cycles[$], int unsigned w0, int unsigned w1);
    int unsigned first;
    int unsigned last;
    int count;
    count = 0;
    first = 0;
    last = 0;
    foreach (cycles[i]) if (cycles[i] >= w0 && cycles[i] < w1) begin
      if (count == 0) first = cycles[i];
      last = cycles[i];
      count++;
    end
    if (count < 2 || last == first) return 0;
    return int'((longint'(count - 1) * 1000) / longint'(last - first));
  endfunction

  function automatic logic [47:4] gaddr(logic [47:6] l, int g);
    return {l, 2'(g)};
  endfunction

  // Sustained workload
  task automatic run_workload();
    int unsigned w0;
    int unsigned w1;
    int unsigned span;
    phase("workload warm-up");
    stream_base = 42'h200000;
    st_mode = ST_STREAM;
    ld_mode = LD_ROTATING;
    ld_cap_pct = 25;
    tick(1000);
    phase("workload window");
    window_on = 1'b1;
    w0 = cyc;
    tick(4000);
    window_on = 1'b0;
    w1 = cyc;
    span = w1 - w0;
    tick(10);
    $display("workload window of %0d cycles: %0d stores, %0d loads without retry, %0d retries",
             span, window_stores, window_loads_ok, window_retries);
    $display("FIGURE stores_per_kcycle %0d", int'((longint'(window_stores) * 1000) / longint'(span)));
    $display("FIGURE loads_per_kcycle %0d", int'((longint'(window_loads_ok) * 1000) / longint'(span)));
    $display("FIGURE lines_per_kcycle %0d", event_rate(line_cycles, w0, w1));
    $display("FIGURE tag_lines_per_kcycle %0d", event_rate(tag_line_cycles, w0, w1));
    $display("FIGURE forward_latency %0d", max_latency);
    $display("FIGURE window_start_ns %0d", int'(real'(w0) * period_ns));
    $display("FIGURE window_end_ns %0d", int'(real'(w1) * period_ns));
    if (max_latency != 5) fail($sformatf("largest forward latency %0d", max_latency));
    drain_all("workload");
  endtask

  // Random traffic with back-pressure
  task automatic run_random();
    int unsigned lines_before;
    line_pool.delete();
    for (int r = 0; r < 3; r++)
      for (int l = 0; l < 4; l++) line_pool.push_back(42'h300000 + 42'(r * 16 + l + int'(rnd(4)) * 4));
    st_gap_pct = 20;
    ld_cap_pct = 30;
    phase("random traffic, ready held");
    nf_toggling = 1'b1;
    st_mode = ST_RANDOM;
    ld_mode = LD_RANDOM;
    tick(2500);
    report_loads("random traffic");
    phase("random readies");
    dr_mode = RDY_RANDOM;
    tg_mode = RDY_RANDOM;
    rdy_pct = 40;
    tick(2500);
    report_loads("random readies");
    phase("ready after valid");
    dr_mode = RDY_AFTER_VALID;
    tg_mode = RDY_AFTER_VALID;
    lines_before = lines_drained;
    tick(2500);
    if (lines_drained == lines_before) fail("no line drained while readies followed valid");
    report_loads("ready after valid");
    phase("ready after valid on one port");
    dr_mode = RDY_AFTER_VALID;
    tg_mode = RDY_ONE;
    tick(800);
    dr_mode = RDY_ONE;
    tg_mode = RDY_AFTER_VALID;
    tick(800);
    phase("entries exhausted");
    line_pool.delete();
    for (int l = 0; l < 90; l++) line_pool.push_back(42'h340000 + 42'(l * 3));
    st_gap_pct = 0;
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    st_ready_fell = 1'b0;
    tick(400);
    if (!st_ready_fell) fail("st_ready never fell with the drain ports stalled");
    dr_mode = RDY_RANDOM;
    tg_mode = RDY_AFTER_VALID;
    tick(1500);
    report_loads("entries exhausted");
    phase("st_flush with traffic");
    st_gap_pct = 30;
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    st_flush = 1'b1;
    tick(800);
    st_flush = 1'b0;
    nf_toggling = 1'b0;
    write_no_forward(1'b0);
    $display("%0d retries for NO_FORWARD", nf_retries);
    drain_all("random");
  endtask

  // Capability forwarding and tag ordering
  task automatic seal_with_flush();
    int k;
    st_flush = 1'b1;
    k = 0;
    while (!tg_valid && !dr_valid && k < 60) begin
      tick(1);
      k++;
    end
    if (k >= 60) fail("no entry began to drain under st_flush");
    st_flush = 1'b0;
  endtask

  task automatic ports_release_and_settle();
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    st_flush = 1'b1;
    while (!st_empty || dr_valid || tg_valid) tick(1);
    st_flush = 1'b0;
    tick(4);
  endtask

  task automatic expect_answer(int id, int status_expected, logic [15:0] mask_expected, string label);
    int st;
    wait_answer(id, st);
    if (st != status_expected || ans_mask[id] != mask_expected)
      fail($sformatf("%s: answer status %0d mask %h, expected status %0d mask %h", label, st, ans_mask[id], status_expected, mask_expected));
  endtask

  task automatic run_capability();
    logic [47:6] lx;
    int st;
    int id;
    cfg_write(REG_TIMEOUT, 32'd0);

    phase("two holders, sealed line then tag entry");
    lx = 42'h400010;
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    put_store(gaddr(lx, 0), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
    wait_stores();
    tick(3);
    seal_with_flush();
    put_store(gaddr(lx, 0), 16'h0, '0, 1'b0, 1'b1, 0);
    wait_stores();
    tick(3);
    load_until_forward(0, gaddr(lx, 0), 1'b1, 8, st);
    if (st != 1) fail($sformatf("capability load took the tag of the older holder: status %0d", st));
    load_until_forward(1, gaddr(lx, 0), 1'b0, 8, st);
    if (st != 1) fail($sformatf("plain load took the tag of the older holder: status %0d", st));
    ports_release_and_settle();

    phase("two holders, sealed tag entry then line");
    lx = 42'h400120;
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    put_store(gaddr(lx, 1), 16'h0, '0, 1'b1, 1'b1, 0);
    wait_stores();
    tick(3);
    seal_with_flush();
    put_store(gaddr(lx, 1), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    tick(3);
    load_until_forward(1, gaddr(lx, 1), 1'b1, 8, st);
    if (st != 1 || ans_mask[next_load_id - 1] != 16'hFFFF)
      fail($sformatf("capability load over a sealed tag entry: status %0d mask %h", st, ans_mask[next_load_id - 1]));
    ports_release_and_settle();

    phase("tag-only and data stores on one granule");
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    lx = 42'h400200;
    put_store(gaddr(lx, 0), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
    put_store(gaddr(lx, 0), 16'h0, '0, 1'b0, 1'b1, 0);
    put_store(gaddr(lx, 1), 16'h0, '0, 1'b1, 1'b1, 0);
    put_store(gaddr(lx, 1), 16'h00F0, rnd128(), 1'b1, 1'b0, 0);
    put_store(gaddr(lx, 2), 16'h0, '0, 1'b1, 1'b1, 0);
    put_store(gaddr(lx, 2), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
    put_store(gaddr(lx, 3), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
    put_store(gaddr(lx, 3), 16'h0, '0, 1'b1, 1'b1, 0);
    wait_stores();
    tick(3);
    id = put_load(0, gaddr(lx, 0), 1'b1, 1'b0, cyc + 1, EXP_FORWARD);
    expect_answer(id, 1, 16'hFFFF, "full tagged store then tag-only clear");
    id = put_load(1, gaddr(lx, 1), 1'b1, 1'b0, cyc + 1, EXP_RETRY);
    expect_answer(id, 3, 16'h0, "tag-only set then partial store");
    id = put_load(0, gaddr(lx, 2), 1'b1, 1'b0, cyc + 1, EXP_FORWARD);
    expect_answer(id, 1, 16'hFFFF, "tag-only set then untagged full store");
    id = put_load(1, gaddr(lx, 3), 1'b1, 1'b0, cyc + 1, EXP_FORWARD);
    expect_answer(id, 2, 16'hFFFF, "untagged full store then tag-only set");
    id = put_load(0, gaddr(lx, 1), 1'b0, 1'b0, cyc + 1, EXP_FORWARD);
    expect_answer(id, 1, 16'h00F0, "plain load on a partial granule");

    phase("tag entry then data store on its granule");
    lx = 42'h400310;
    put_store(gaddr(lx, 2), 16'h0, '0, 1'b0, 1'b1, 0);
    put_store(gaddr(lx + 1, 0), 16'h0, '0, 1'b1, 1'b1, 0);
    wait_stores();
    tick(3);
    id = put_load(0, gaddr(lx, 2), 1'b0, 1'b0, cyc + 1, EXP_FORWARD);
    expect_answer(id, 1, 16'h0, "plain load on a granule held by a tag entry");
    id = put_load(1, gaddr(lx, 2), 1'b1, 1'b0, cyc + 1, EXP_RETRY);
    expect_answer(id, 3, 16'h0, "capability load on a tag-only granule");
    put_store(gaddr(lx, 2), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
    put_store(gaddr(lx, 3), 16'h000F, rnd128(), 1'b0, 1'b0, 0);
    put_store(gaddr(lx, 1), 16'h0, '0, 1'b1, 1'b1, 0);
    wait_stores();
    tick(3);
    id = put_load(0, gaddr(lx, 2), 1'b1, 1'b0, cyc + 1, EXP_FORWARD);
    expect_answer(id, 2, 16'hFFFF, "data store takes the tag from a tag entry");
    id = put_load(1, gaddr(lx, 1), 1'b0, 1'b0, cyc + 1, EXP_FORWARD);
    expect_answer(id, 2, 16'h0, "tag-only store into an open line entry");
    ports_release_and_settle();

    phase("capability loads on partial, untagged and full granules");
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    lx = 42'h400400;
    put_store(gaddr(lx, 0), 16'h00FF, rnd128(), 1'b1, 1'b0, 0);
    put_store(gaddr(lx, 1), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
    put_store(gaddr(lx, 2), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
    put_store(gaddr(lx, 3), 16'hFFFE, rnd128(), 1'b1, 1'b0, 0);
    wait_stores();
    tick(3);
    id = put_load(0, gaddr(lx, 0), 1'b1, 1'b0, cyc + 1, EXP_RETRY);
    expect_answer(id, 3, 16'h0, "capability load on a partial granule");
    id = put_load(1, gaddr(lx, 1), 1'b1, 1'b0, cyc + 1, EXP_FORWARD);
    expect_answer(id, 1, 16'hFFFF, "capability load on an untagged full granule");
    id = put_load(0, gaddr(lx, 2), 1'b1, 1'b0, cyc + 1, EXP_FORWARD);
    expect_answer(id, 2, 16'hFFFF, "capability load on a tagged full granule");
    id = put_load(1, gaddr(lx, 3), 1'b1, 1'b0, cyc + 1, EXP_RETRY);
    expect_answer(id, 3, 16'h0, "capability load on a granule one byte short");
    phase("retry makes the entry drain");
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    load_until_forward(0, gaddr(lx, 0), 1'b1, 30, st);
    if (st != 0 || ans_mask[next_load_id - 1] != 16'h0)
      fail($sformatf("replayed capability load after the drain: status %0d mask %h", st, ans_mask[next_load_id - 1]));

    phase("random capability traffic");
    line_pool.delete();
    for (int l = 0; l < 6; l++) line_pool.push_back(42'h400500 + 42'(l));
    random_full_pct = 50;
    random_tag_only_pct = 25;
    ld_cap_pct = 70;
    st_gap_pct = 40;
    cfg_write(REG_TIMEOUT, 32'd40);
    st_mode = ST_RANDOM;
    ld_mode = LD_RANDOM;
    dr_mode = RDY_RANDOM;
    tg_mode = RDY_RANDOM;
    tick(3000);
    report_loads("capability traffic");
    drain_all("capability");
  endtask

  // Drain contention and retry
  task automatic run_contention();
    int unsigned a0;
    int unsigned r0;
    int unsigned l0;
    int unsigned c0;
    int unsigned rr0;
    int unsigned rp0;
    stream_base = 42'h500000;
    st_mode = ST_STREAM;

    phase("adversarial banks 0 and 1 with replays");
    ld_mode = LD_ADVERSARIAL;
    tick(200);
    a0 = answers; r0 = retries; l0 = lines_drained; c0 = cyc; rr0 = retry_replays; rp0 = replays_sent;
    tick(3000);
    $display("adversarial: %0d answers, %0d retries, %0d replays, %0d replays retried, lines_per_kcycle %0d, stores %0d",
             answers - a0, retries - r0, replays_sent - rp0, retry_replays - rr0,
             int'((longint'(lines_drained - l0) * 1000) / longint'(cyc - c0)), stores_taken);

    phase("consecutive banks");
    ld_mode = LD_CONSECUTIVE;
    tick(200);
    a0 = answers; r0 = retries; l0 = lines_drained; c0 = cyc; rr0 = retry_replays; rp0 = replays_sent;
    tick(2000);
    $display("consecutive: %0d answers, %0d retries, %0d replays, %0d replays retried, lines_per_kcycle %0d",
             answers - a0, retries - r0, replays_sent - rp0, retry_replays - rr0,
             int'((longint'(lines_drained - l0) * 1000) / longint'(cyc - c0)));

    phase("adversarial banks under back-pressure");
    ld_mode = LD_ADVERSARIAL;
    dr_mode = RDY_RANDOM;
    tg_mode = RDY_AFTER_VALID;
    rdy_pct = 70;
    tick(1500);
    report_loads("contention");
    drain_all("contention");
  endtask

  // Store-pipe visibility and sealing
  task automatic run_visibility();
    logic [47:6] lx;
    logic [47:10] rx;
    bit tag;
    logic [127:0] d;
    int unsigned c0;
    int id;
    int st;
    int exp_answer;
    cfg_write(REG_TIMEOUT, 32'd0);

    phase("store and load on one granule, load in cycle s-1 to s+3");
    for (int variant = 0; variant < 4; variant++)
      for (int k = -1; k <= 3; k++) begin
        lx = 42'h600000 + 42'((variant * 8 + k + 1) * 2);
        if (variant >= 2) begin
          put_store(gaddr(lx, 3), 16'h0F0F, rnd128(), 1'b0, 1'b0, 0);
          wait_stores();
        end
        tick(4);
        c0 = cyc + 3;
        put_store(gaddr(lx, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, c0);
        exp_answer = (k == 0) ? EXP_RETRY : EXP_FORWARD;
        id = put_load(k[0] ? 1 : 0, gaddr(lx, 1), variant[0], 1'b0, c0 + k, exp_answer);
        wait_stores();
        if (last_taken_cycle != c0) fail($sformatf("directed store taken in cycle %0d, planned %0d", last_taken_cycle, c0));
        wait_answer(id, st);
        if (k >= 1 && st != 2) fail($sformatf("load %0d cycles after its store did not see it: status %0d", k, st));
        if (k == -1 && st == 2) fail("load one cycle before its store saw it");
      end
    ports_release_and_settle();

    phase("store waiting behind a sealed line");
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    lx = 42'h610000;
    put_store(gaddr(lx, 0), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
    for (int l = 1; l < line_entries; l++) put_store(gaddr(lx + 42'(l * 4), 2), 16'h0001, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    tick(20);
    if (!tg_valid) fail("oldest line did not begin to drain with every entry in use");
    put_store(gaddr(lx, 0), 16'h000F, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    c0 = last_taken_cycle;
    for (int k = 0; k < 12; k++) begin
      void'(put_load(0, gaddr(lx, 0), k[0], 1'b0, c0 + 1 + k, EXP_RETRY));
      void'(put_load(1, gaddr(lx, 1), 1'b0, 1'b0, c0 + 1 + k, EXP_RETRY));
    end
    tick(20);
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    load_until_forward(0, gaddr(lx, 0), 1'b0, 60, st);
    load_until_forward(1, gaddr(lx, 0), 1'b1, 60, st);
    if (st != 0) fail($sformatf("capability load on the partial granule after the drain: status %0d", st));
    ports_release_and_settle();

    phase("merge in the seal cycle of a complete line");
    for (int g = 0; g < 4; g++)
      for (int lead = 0; lead < 3; lead++) begin
        lx = 42'h620000 + 42'(g * 16 + lead * 4);
        tick(4);
        c0 = cyc + 3;
        for (int i = 0; i < 4; i++) put_store(gaddr(lx, i), 16'hFFFF, rnd128(), 1'b1, 1'b0, c0 + i);
        put_store(gaddr(lx, g), 16'h0FF0, rnd128(), 1'b0, 1'b0, c0 + 4 + lead);
        put_store(gaddr(lx, (g + 1) % 4), 16'h0, '0, 1'b0, 1'b1, c0 + 5 + lead);
        wait_stores();
        void'(put_load(0, gaddr(lx, g), 1'b0, 1'b0, cyc + 1, EXP_ANY));
        tick(12);
      end
    ports_release_and_settle();

    phase("merge in the seal cycle of st_flush");
    for (int g = 0; g < 4; g++)
      for (int d = -1; d < 3; d++) begin
        lx = 42'h630000 + 42'(g * 16 + (d + 1) * 4);
        put_store(gaddr(lx, (g + 2) % 4), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
        wait_stores();
        tick(4);
        c0 = cyc + 2;
        put_store(gaddr(lx, g), 16'hF00F, rnd128(), 1'b0, 1'b0, c0 + 1 + d);
        put_store(gaddr(lx, (g + 1) % 4), 16'h0, '0, 1'b1, 1'b1, c0 + 2 + d);
        wait_until_cycle(c0);
        st_flush = 1'b1;
        tick(1);
        st_flush = 1'b0;
        wait_stores();
        tick(20);
      end
    ports_release_and_settle();

    phase("store to a line whose entry is draining");
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    lx = 42'h640000;
    put_store(gaddr(lx, 0), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
    put_store(gaddr(lx, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
    wait_stores();
    tick(3);
    seal_with_flush();
    tick(3);
    put_store(gaddr(lx, 0), 16'hFF00, rnd128(), 1'b0, 1'b0, 0);
    put_store(gaddr(lx, 2), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
    wait_stores();
    tick(3);
    id = put_load(0, gaddr(lx, 0), 1'b0, 1'b0, cyc + 1, EXP_RETRY);
    expect_answer(id, 3, 16'h0, "older entry holds bytes the open one lacks");
    id = put_load(1, gaddr(lx, 1), 1'b0, 1'b0, cyc + 1, EXP_RETRY);
    expect_answer(id, 3, 16'h0, "older entry holds a granule the open one lacks");
    id = put_load(0, gaddr(lx, 2), 1'b1, 1'b0, cyc + 1, EXP_FORWARD);
    expect_answer(id, 2, 16'hFFFF, "open entry holds the whole granule");
    ports_release_and_settle();

    // Each pass allocates two entries, so one extra allocation halfway
    // through lets the first store reach the rows of the other parity too.
    phase("store to a line whose entry is draining, every row");
    for (int i = 0; i < line_entries; i++) begin
      if (i == line_entries / 2) begin
        put_store(gaddr(42'h66F000, 0), 16'h0001, rnd128(), 1'b0, 1'b0, 0);
        wait_stores();
        ports_release_and_settle();
      end
      lx = 42'h660000 + 42'(i * 3);
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      put_store(gaddr(lx, i % 4), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
      wait_stores();
      tick(3);
      seal_with_flush();
      tick(3);
      put_store(gaddr(lx, i % 4), 16'hFF00, rnd128(), 1'b0, 1'b0, 0);
      wait_stores();
      tick(3);
      id = put_load(i % 2, gaddr(lx, i % 4), 1'b0, 1'b0, cyc + 1, EXP_RETRY);
      expect_answer(id, 3, 16'h0, $sformatf("pass %0d, older draining entry holds bytes the open one lacks", i));
      ports_release_and_settle();
    end

    // Each pass allocates two tag entries, so one extra allocation halfway
    // through lets the first store reach the tag rows of the other parity.
    phase("tag-only store to a region whose tag entry is draining, every tag row");
    for (int k = 0; k < 8; k++) begin
      if (k == 4) begin
        put_store(region_granule(38'h2DF000, 0), 16'h0, '0, 1'b1, 1'b1, 0);
        wait_stores();
        ports_release_and_settle();
      end
      rx = 38'h2D0000 + 38'(k);
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      tag = !init_tag(gran_key(region_granule(rx, 3)));
      put_store(region_granule(rx, 3), 16'h0, '0, tag, 1'b1, 0);
      wait_stores();
      tick(3);
      seal_with_flush();
      tick(3);
      tag = !init_tag(gran_key(region_granule(rx, 9)));
      put_store(region_granule(rx, 9), 16'h0, '0, tag, 1'b1, 0);
      wait_stores();
      tick(3);
      ports_release_and_settle();
      for (int i = 0; i < 64; i++)
        if (ref_tag.exists(gran_key(region_granule(rx, i))) && tc_tag_of(gran_key(region_granule(rx, i))) != ref_tag[gran_key(region_granule(rx, i))])
          fail($sformatf("tag-only store behind a draining tag entry, pass %0d: granule %0d of region %h lost", k, i, {rx, 10'b0}));
    end

    phase("one line, granules in turn, one store per cycle");
    lx = 42'h650000;
    c0 = cyc + 3;
    for (int i = 0; i < 240; i++) put_store(gaddr(lx, i % 4), 16'hFFFF, rnd128(), i[2], 1'b0, c0);
    line_pool.delete();
    line_pool.push_back(lx);
    ld_mode = LD_RANDOM;
    ld_cap_pct = 30;
    wait_stores();
    ld_mode = LD_OFF;
    if (last_taken_cycle != c0 + 239)
      fail($sformatf("240 stores to one line took %0d cycles", last_taken_cycle - c0 + 1));
    $display("240 stores to one line taken in %0d cycles", last_taken_cycle - c0 + 1);
    drain_all("visibility");
  endtask

  // Flush, idle timeout and st_empty
  task automatic measure_timeout(int unsigned timeout_cycles, string label);
    int unsigned s;
    int k;
    put_store(gaddr(42'h710000 + 42'(timeout_cycles), 1), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    s = last_taken_cycle;
    k = 0;
    while (!tg_valid && !dr_valid && k < int'(timeout_cycles) + 100) begin
      tick(1);
      k++;
    end
    $display("%s: first beat offered %0d cycles after the last store", label, cyc - s);
    if (cyc - s < timeout_cycles || cyc - s > timeout_cycles + 24)
      fail($sformatf("%s: drain began %0d cycles after the last store with TIMEOUT %0d", label, cyc - s, timeout_cycles));
    ports_release_and_settle();
  endtask

  task automatic run_flush();
    int unsigned l0;
    int unsigned t0;
    int unsigned e;
    int k;
    phase("default idle timeout");
    measure_timeout(64, "TIMEOUT 64");
    cfg_write(REG_TIMEOUT, 32'd150);
    measure_timeout(150, "TIMEOUT 150");
    cfg_write(REG_TIMEOUT, 32'd0);

    phase("no drain without a cause");
    for (int l = 0; l < 3; l++) put_store(gaddr(42'h720000 + 42'(l), l), 16'h3C3C, rnd128(), 1'b0, 1'b0, 0);
    put_store(gaddr(42'h720040, 0), 16'h0, '0, 1'b1, 1'b1, 0);
    wait_stores();
    l0 = lines_drained;
    t0 = tag_beats;
    tick(300);
    if (lines_drained != l0 || tag_beats != t0 || dr_valid || tg_valid) fail("entries drained with TIMEOUT 0 and no flush");
    if (st_empty) fail("st_empty is 1 while entries are held");

    phase("st_flush and the rise of st_empty");
    st_flush = 1'b1;
    k = 0;
    while (!st_empty && k < 500) begin
      tick(1);
      k++;
    end
    e = cyc;
    st_flush = 1'b0;
    if (!st_empty) fail("st_empty did not rise under st_flush");
    else if (e != last_beat_cycle + 1) fail($sformatf("st_empty rose in cycle %0d, last beat accepted in cycle %0d", e, last_beat_cycle));

    phase("CTRL.FLUSH");
    for (int l = 0; l < 4; l++) put_store(gaddr(42'h730000 + 42'(l), 3 - l), 16'h8001, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    tick(50);
    if (st_empty) fail("st_empty is 1 while entries are held");
    cfg_write(REG_CTRL, 32'h1);
    k = 0;
    while (!st_empty && k < 500) begin
      tick(1);
      k++;
    end
    if (!st_empty) fail("CTRL.FLUSH did not drain the buffer");
    cfg_write(REG_CTRL, 32'h0);

    phase("zero-byte store and st_empty");
    tick(5);
    l0 = lines_drained;
    put_store(gaddr(42'h740000, 0), 16'h0, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    k = 0;
    while (!st_empty && k < 30) begin
      tick(1);
      k++;
    end
    if (!st_empty) fail("st_empty did not return after a zero-byte store");
    if (lines_drained != l0) fail("a zero-byte store produced a data beat");

    phase("tag-only store and st_empty");
    put_store(gaddr(42'h750000, 2), 16'h0, '0, 1'b1, 1'b1, 0);
    wait_stores();
    tick(20);
    if (st_empty) fail("st_empty is 1 while a tag entry is held");
    st_flush = 1'b1;
    k = 0;
    while (!st_empty && k < 200) begin
      tick(1);
      k++;
    end
    st_flush = 1'b0;
    if (!st_empty) fail("tag entry did not drain under st_flush");

    // Each pass takes every row once, and in pass b every granule holds byte
    // b alone, so each byte lane alone must make its granule be read.
    phase("each byte alone in its granule, every row");
    for (int b = 0; b < 16; b++) begin
      for (int i = 0; i < line_entries; i++)
        for (int g = 0; g < 4; g++) put_store(gaddr(42'h770000 + 42'(b * 64 + i), g), 16'h1 << b, rnd128(), 1'b0, 1'b0, 0);
      wait_stores();
      st_flush = 1'b1;
      k = 0;
      while (!(st_empty && !dr_valid && !tg_valid) && k < 2000) begin
        tick(1);
        k++;
      end
      st_flush = 1'b0;
      if (k >= 2000) fail($sformatf("byte %0d pass did not drain under st_flush", b));
    end
    compare_images("single-byte granules");

    phase("st_flush with stores arriving");
    line_pool.delete();
    for (int l = 0; l < 20; l++) line_pool.push_back(42'h760000 + 42'(l * 5));
    st_gap_pct = 10;
    st_mode = ST_RANDOM;
    ld_mode = LD_RANDOM;
    st_flush = 1'b1;
    l0 = stores_taken;
    tick(1000);
    if (stores_taken - l0 < 700) fail($sformatf("only %0d stores taken in 1000 cycles under st_flush", stores_taken - l0));
    st_flush = 1'b0;
    st_mode = ST_OFF;
    drain_all("flush");
  endtask

  // Configuration port
  task automatic run_config();
    logic [31:0] d;
    int id;
    int idr;
    int resp;
    int unsigned l0;
    int k;
    phase("register reset values");
    cfg_read(REG_CTRL, d);
    cfg_read(REG_WATERMARK, d);
    cfg_read(REG_TIMEOUT, d);
    cfg_read(REG_STATUS, d);
    if (d != 32'h10000) fail($sformatf("STATUS after reset reads %h", d));
    cfg_read(REG_RETRIES, d);
    if (d != 0) fail($sformatf("RETRIES after reset reads %h", d));

    phase("register read and write");
    cfg_write(REG_CTRL, 32'hFFFFFFFF);
    cfg_read(REG_CTRL, d);
    cfg_write(REG_CTRL, 32'h0);
    cfg_read(REG_CTRL, d);
    cfg_write(REG_WATERMARK, 32'h12345678);
    cfg_read(REG_WATERMARK, d);
    cfg_write(REG_TIMEOUT, 32'hABCD1234);
    cfg_read(REG_TIMEOUT, d);

    phase("write strobes");
    id = axi_write_start(REG_TIMEOUT, 32'h00005600, 4'b0010, 0, 0, 0);
    axi_wait(id, resp);
    cfg_read(REG_TIMEOUT, d);
    id = axi_write_start(REG_TIMEOUT, 32'hFFFFFF99, 4'b1101, 0, 0, 0);
    axi_wait(id, resp);
    cfg_read(REG_TIMEOUT, d);
    id = axi_write_start(REG_WATERMARK, 32'h00000011, 4'b0000, 0, 0, 0);
    axi_wait(id, resp);
    cfg_read(REG_WATERMARK, d);
    id = axi_write_start(REG_CTRL, 32'h00000001, 4'b1110, 0, 0, 0);
    axi_wait(id, resp);
    cfg_read(REG_CTRL, d);

    phase("SLVERR");
    cfg_read(8'h18, d);
    cfg_read(8'h1C, d);
    cfg_read(8'h40, d);
    cfg_read(8'hFC, d);
    cfg_write(REG_STATUS, 32'hFFFFFFFF);
    cfg_write(REG_RETRIES, 32'hFFFFFFFF);
    cfg_write(REG_PARAMS, 32'hFFFFFFFF);
    cfg_write(8'h18, 32'hFFFFFFFF);
    cfg_write(8'h80, 32'hFFFFFFFF);
    cfg_read(REG_PARAMS, d);
    cfg_read(REG_STATUS, d);
    cfg_read(REG_WATERMARK, d);
    cfg_read(REG_TIMEOUT, d);

    phase("address bits 1:0 ignored");
    cfg_read(8'h05, d);
    cfg_read(8'h06, d);
    cfg_read(8'h0B, d);
    id = axi_write_start(8'h0A, 32'h00000321, 4'hF, 0, 0, 0);
    axi_wait(id, resp);
    cfg_read(REG_TIMEOUT, d);

    phase("channel order and response back-pressure");
    for (int order = 0; order < 3; order++)
      for (int gap = 0; gap < 3; gap++) begin
        id = axi_write_start(REG_WATERMARK, 32'(10 + order * 3 + gap), 4'hF, order, gap, gap * 2);
        axi_wait(id, resp);
        idr = axi_read_start(REG_WATERMARK, gap * 3);
        axi_wait(idr, resp);
      end

    phase("write and read of one register on one edge");
    for (int k2 = 0; k2 < 5; k2++) begin
      id = axi_write_start(REG_WATERMARK, 32'(20 + k2), 4'hF, 0, 0, 0);
      repeat (k2) @(negedge clk_cfg);
      idr = axi_read_start(REG_WATERMARK, 0);
      axi_wait(id, resp);
      axi_wait(idr, resp);
      if (axi_edge.exists(id) && axi_edge.exists(idr))
        $display("write performed at cfg edge %0d, read sampled at %0d, read %h",
                 axi_edge[id], axi_edge[idr], axi_rd[idr]);
    end

    phase("WATERMARK takes effect");
    cfg_write(REG_TIMEOUT, 32'd0);
    cfg_write(REG_WATERMARK, 32'd4);
    for (int l = 0; l < 3; l++) put_store(gaddr(42'h800000 + 42'(l * 2), l), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    l0 = lines_drained;
    tick(150);
    if (lines_drained != l0 || tg_valid || dr_valid) fail("lines drained below WATERMARK");
    cfg_read(REG_STATUS, d);
    if (d[6:0] != 7'd3 || d[11:8] != 4'd0 || d[16]) fail($sformatf("STATUS %h with three line entries held", d));
    put_store(gaddr(42'h800010, 3), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    tick(60);
    if (lines_drained == l0) fail("no line drained at WATERMARK");
    if (lines_drained > l0 + 2) fail($sformatf("%0d lines drained at WATERMARK 4 with four entries", lines_drained - l0));
    if (st_empty) fail("every entry drained at WATERMARK");
    put_store(gaddr(42'h800020, 0), 16'h0, '0, 1'b1, 1'b1, 0);
    wait_stores();
    tick(4);
    cfg_read(REG_STATUS, d);
    if (d[11:8] != 4'd1) fail($sformatf("STATUS %h with one tag entry held", d));
    cfg_write(REG_WATERMARK, 32'(line_entries - 8));
    ports_release_and_settle();

    phase("TIMEOUT takes effect");
    cfg_write(REG_TIMEOUT, 32'd30);
    measure_timeout(30, "TIMEOUT 30");
    cfg_write(REG_TIMEOUT, 32'd0);

    phase("RETRIES counts pipe 1 retries");
    for (int i = 0; i < 10; i++) begin
      void'(put_load(0, gaddr(42'h810000, i % 4), 1'b0, 1'b0, cyc + 2 + i, EXP_ANY));
      void'(put_load(1, gaddr(42'h810004, i % 4), 1'b0, 1'b0, cyc + 2 + i, EXP_RETRY));
    end
    tick(30);
    cfg_read(REG_RETRIES, d);
    if (d != retries_since_reset) fail($sformatf("RETRIES %0d after %0d retries", d, retries_since_reset));
    cfg_write(REG_TIMEOUT, 32'd64);
    drain_all("config");
  endtask

  // Resets
  task automatic run_resets();
    logic [31:0] d;
    int id;
    int idr;
    int resp;
    int k;
    int unsigned s0;
    int unsigned s;
    int unsigned l0;
    int unsigned t0;
    line_pool.delete();
    for (int l = 0; l < 16; l++) line_pool.push_back(42'h900000 + 42'(l * 7));
    st_gap_pct = 10;
    ld_cap_pct = 25;

    phase("core reset alone in mid-traffic");
    st_gap_pct = 0;
    cfg_write(REG_WATERMARK, 32'd20);
    st_mode = ST_RANDOM;
    ld_mode = LD_RANDOM;
    dr_mode = RDY_RANDOM;
    tg_mode = RDY_RANDOM;
    rdy_pct = 60;
    tick(700);
    fork
      core_reset(8);
      begin
        tick(2);
        cfg_read(REG_TIMEOUT, d);
      end
    join
    wait_core_up();
    if (!first_ready_store) fail("no store taken in the first cycle st_ready was 1 after rst_core_n");
    if (!first_ready_load) fail("no load presented in the first cycle st_ready was 1 after rst_core_n");
    tick(400);
    cfg_read(REG_WATERMARK, d);
    if (d != 32'd20) fail("WATERMARK lost across rst_core_n");
    cfg_read(REG_RETRIES, d);

    phase("configuration reset alone in mid-traffic");
    cfg_write(REG_TIMEOUT, 32'd100);
    tick(100);
    cfg_reset(8);
    wait_cfg_up();
    tick(300);
    cfg_read(REG_TIMEOUT, d);
    cfg_read(REG_WATERMARK, d);

    phase("configuration reset alone with stores buffered");
    st_mode = ST_OFF;
    ld_mode = LD_OFF;
    wait_stores();
    ports_release_and_settle();
    cfg_write(REG_TIMEOUT, 32'd0);
    cfg_write(REG_WATERMARK, 32'h7F);
    put_store(gaddr(42'h930000, 0), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    s0 = last_taken_cycle;
    for (int l = 1; l < 6; l++) put_store(gaddr(42'h930000 + 42'(l * 2), l % 4), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    s = last_taken_cycle;
    l0 = lines_drained;
    t0 = tag_beats;
    cfg_reset(8);
    wait_cfg_up();
    cfg_read(REG_STATUS, d);
    if (d[6:0] != 7'd6) fail($sformatf("STATUS %h after rst_cfg_n with six line entries buffered", d));
    if (lines_drained != l0 || tag_beats != t0) fail("buffered entries drained at rst_cfg_n");
    k = 0;
    while (!tg_valid && !dr_valid && k < 200) begin
      tick(1);
      k++;
    end
    $display("after rst_cfg_n: first beat offered %0d cycles after the first store, %0d after the last", cyc - s0, cyc - s);
    if (cyc - s0 < 64 || cyc - s > 64 + 24)
      fail($sformatf("drain began %0d cycles after the first store and %0d after the last, not at the reset TIMEOUT of 64",
                     cyc - s0, cyc - s));
    cfg_read(REG_WATERMARK, d);
    ports_release_and_settle();
    st_mode = ST_RANDOM;
    ld_mode = LD_RANDOM;

    phase("both resets together at their minimum length");
    tick(200);
    fork
      core_reset(8);
      cfg_reset(8);
      begin
        tick(4);
        id = axi_write_start(REG_TIMEOUT, 32'd90, 4'hF, 0, 0, 0);
        idr = axi_read_start(REG_TIMEOUT, 0);
      end
    join
    wait_core_up();
    wait_cfg_up();
    axi_wait(id, resp);
    if (resp != 0) fail($sformatf("first write after both resets answered %0d", resp));
    axi_wait(idr, resp);
    if (resp != 0) fail($sformatf("first read after both resets answered %0d", resp));
    if (!aw_first_taken || !w_first_taken || !ar_first_taken)
      fail($sformatf("first ready cycle after both resets carried no transfer: aw %0d w %0d ar %0d", aw_first_taken, w_first_taken, ar_first_taken));
    if (!first_ready_store) fail("no store taken in the first cycle st_ready was 1 after both resets");
    if (!first_ready_load) fail("no load presented in the first cycle st_ready was 1 after both resets");
    tick(300);
    cfg_read(REG_RETRIES, d);
    cfg_read(REG_TIMEOUT, d);

    phase("configuration reset in each cycle of a write");
    for (int c = 0; c < 7; c++) begin
      id = axi_write_start(REG_TIMEOUT, 32'(300 + c), 4'hF, 1, 1, 2);
      @(posedge clk_cfg);
      repeat (c) @(posedge clk_cfg);
      #0.2;
      cfg_reset_now();
      repeat (8) @(posedge clk_cfg);
      id = axi_write_start(REG_TIMEOUT, 32'(40 + c), 4'hF, 0, 0, 0);
      #0.2;
      rst_cfg_n = 1'b1;
      axi_wait(id, resp);
      if (resp != 0) fail($sformatf("first write after rst_cfg_n answered %0d", resp));
      if (!aw_first_taken || !w_first_taken) fail("first ready cycle after rst_cfg_n carried no write");
      cfg_read(REG_TIMEOUT, d);
    end

    phase("configuration reset in each cycle of a read");
    for (int c = 0; c < 5; c++) begin
      id = axi_read_start(REG_PARAMS, 2);
      @(posedge clk_cfg);
      repeat (c) @(posedge clk_cfg);
      #0.2;
      cfg_reset_now();
      repeat (8) @(posedge clk_cfg);
      id = axi_read_start(REG_TIMEOUT, 0);
      #0.2;
      rst_cfg_n = 1'b1;
      axi_wait(id, resp);
      if (resp != 0) fail($sformatf("first read after rst_cfg_n answered %0d", resp));
      if (!ar_first_taken) fail("first ready cycle after rst_cfg_n carried no read");
    end
    cfg_write(REG_TIMEOUT, 32'd64);

    phase("core reset in each cycle of a store handshake");
    st_mode = ST_OFF;
    ld_mode = LD_RANDOM;
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < line_entries + 2; l++) put_store(gaddr(42'h910000 + 42'(l), l % 4), 16'h0101, rnd128(), 1'b0, 1'b0, 0);
      k = 0;
      while (st_ready && k < 400) begin
        tick(1);
        k++;
      end
      if (st_ready) fail("st_ready did not fall with every entry in use");
      tick(c);
      st_mode = ST_RANDOM;
      core_reset(8);
      wait_core_up();
      if (!first_ready_store) fail("no store taken in the first cycle st_ready was 1 after rst_core_n");
      if (!first_ready_load) fail("no load presented in the first cycle st_ready was 1 after rst_core_n");
      st_mode = ST_OFF;
      wait_stores();
      tick(5);
    end

    phase("core reset in each cycle of a drain handshake");
    for (int c = 0; c < 6; c++) begin
      dr_mode = (c < 3) ? RDY_ZERO : RDY_ONE;
      tg_mode = (c < 3) ? RDY_ZERO : RDY_AFTER_VALID;
      for (int i = 0; i < 4; i++) put_store(gaddr(42'h920000 + 42'(c), i), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
      wait_stores();
      k = 0;
      while (!(tg_valid || dr_valid) && k < 100) begin
        tick(1);
        k++;
      end
      tick(c % 3);
      st_mode = ST_RANDOM;
      core_reset(8);
      wait_core_up();
      st_mode = ST_OFF;
      wait_stores();
      tick(5);
    end
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    cfg_read(REG_RETRIES, d);
    drain_all("resets");
  endtask

  // Wait until no entry is held
  task automatic wait_empty(string label);
    int k;
    k = 0;
    while (!(st_empty && !dr_valid && !tg_valid) && k < 2000) begin
      tick(1);
      k++;
    end
    if (k >= 2000) fail($sformatf("%s: buffer did not empty", label));
  endtask

  // Wait for the next line to be accepted on the line port
  task automatic wait_line(int unsigned lines_before, int limit, string label);
    int k;
    k = 0;
    while (lines_drained == lines_before && k < limit) begin
      tick(1);
      k++;
    end
    if (lines_drained == lines_before) fail($sformatf("%s: no line drained within %0d cycles", label, limit));
  endtask

  function automatic logic [47:4] region_granule(logic [47:10] r, int i);
    return {r, 6'(i)};
  endfunction

  // Drain requests, older-entry bytes, replays and the hold timeout
  task automatic run_requests();
    logic [47:6] lx;
    logic [47:10] rx;
    bit tag;
    int p;
    logic [31:0] d;
    int unsigned l0;
    int unsigned t0;
    int unsigned s;
    int unsigned c0;
    int id;
    int id1;
    int k;
    int g;
    cfg_write(REG_TIMEOUT, 32'd0);
    cfg_write(REG_WATERMARK, 32'h7F);

    // Allocations take the rows in turn, so two passes of LINE_ENTRIES mark
    // every row once from each pipe and free it with its mark still set. A
    // load that misses follows each marking load on the same pipe, so the
    // request's row moves on in the cycle after its valid falls.
    phase("retry mark alone drains the entry, every row and pipe");
    for (int i = 0; i < 2 * line_entries; i++) begin
      p = i / line_entries;
      lx = 42'hA00000 + 42'(i * 5);
      put_store(gaddr(lx, i % 4), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
      wait_stores();
      tick(3);
      l0 = lines_drained;
      id = put_load(p, gaddr(lx, i % 4), 1'b1, 1'b0, cyc + 1, EXP_RETRY);
      void'(put_load(p, gaddr(42'hA0F000, i % 4), 1'b0, 1'b0, cyc + 2, EXP_ANY));
      expect_answer(id, 3, 16'h0, "capability load on a partial granule");
      wait_line(l0, 60, $sformatf("entry %0d of the passes, marked by a retry on pipe %0d", i, p));
      wait_empty("retry mark");
    end

    phase("reused rows do not inherit retry marks");
    l0 = lines_drained;
    t0 = tag_beats;
    for (int i = 0; i < line_entries; i++)
      put_store(gaddr(42'hA10000 + 42'(i * 3), i % 4), 16'h0F00, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    tick(150);
    if (lines_drained != l0 || tag_beats != t0 || dr_valid || tg_valid)
      fail("an entry drained without a cause after its row was reused");
    cfg_read(REG_STATUS, d);
    if (int'(d[6:0]) != line_entries) fail($sformatf("STATUS %h with every line entry held", d));
    ports_release_and_settle();

    // Sixteen tag entries take the eight tag rows twice, once from each pipe
    phase("retry mark alone drains the tag entry, every tag row and pipe");
    for (int i = 0; i < 16; i++) begin
      p = i / 8;
      rx = 38'h2A0000 + 38'(i);
      tag = !init_tag(gran_key(region_granule(rx, 5)));
      put_store(region_granule(rx, 5), 16'h0, '0, tag, 1'b1, 0);
      wait_stores();
      tick(3);
      t0 = tag_beats;
      id = put_load(p, region_granule(rx, 5), 1'b1, 1'b0, cyc + 1, EXP_RETRY);
      void'(put_load(p, region_granule(38'h2AF000, 5), 1'b0, 1'b0, cyc + 2, EXP_ANY));
      expect_answer(id, 3, 16'h0, "capability load on a granule held by a tag entry");
      k = 0;
      while (tag_beats == t0 && k < 60) begin
        tick(1);
        k++;
      end
      if (tag_beats == t0) fail($sformatf("tag entry %0d of the passes, marked by a retry on pipe %0d, did not drain within 60 cycles", i, p));
      wait_empty("tag retry mark");
    end

    phase("older draining entry holds one byte the open entry lacks");
    for (int b = 0; b < 16; b++) begin
      lx = 42'hA20000 + 42'(b * 4);
      g = b % 4;
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      put_store(gaddr(lx, g), 16'h1 << b, rnd128(), 1'b0, 1'b0, 0);
      wait_stores();
      tick(3);
      seal_with_flush();
      tick(2);
      put_store(gaddr(lx, g), ~(16'h1 << b), rnd128(), 1'b1, 1'b0, 0);
      wait_stores();
      tick(3);
      id = put_load(0, gaddr(lx, g), 1'b0, 1'b0, cyc + 1, EXP_RETRY);
      id1 = put_load(1, gaddr(lx, g), 1'b0, 1'b0, cyc + 2, EXP_RETRY);
      expect_answer(id, 3, 16'h0, $sformatf("pipe 0, byte %0d held only by the older entry", b));
      expect_answer(id1, 3, 16'h0, $sformatf("pipe 1, byte %0d held only by the older entry", b));
      ports_release_and_settle();
    end

    // A full line is the only cause here, so the row's completion must reach
    // the seal on its own in every row.
    phase("complete line alone drains the entry, every row");
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    for (int i = 0; i < line_entries; i++) begin
      lx = 42'hA50000 + 42'(i * 5);
      l0 = lines_drained;
      for (int q = 0; q < 4; q++) put_store(gaddr(lx, q), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
      wait_stores();
      wait_line(l0, 60, $sformatf("entry %0d of the pass, complete and unflushed", i));
      wait_empty("complete line");
    end

    // The waiting store loads the bank write stage with the tail row, which is
    // the oldest entry's row while the array is full, and must not write it.
    phase("store waiting for a line entry beside loads of the oldest line");
    lx = 42'hA60000;
    put_store(gaddr(lx, 1), 16'hFF00, rnd128(), 1'b0, 1'b0, 0);
    for (int i = 1; i < line_entries; i++) put_store(gaddr(lx + 42'(i * 3), 0), 16'h000F, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    tick(4);
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    put_store(gaddr(42'hA68000, 1), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    tick(8);
    if (st_empty || !tg_valid) fail("oldest line did not begin to drain for the waiting store");
    for (int i = 0; i < 4; i++) begin
      id = put_load(0, gaddr(lx, 1), 1'b0, 1'b0, cyc + 1, EXP_FORWARD);
      expect_answer(id, 1, 16'hFF00, "load of the oldest line while a store waits");
      tick(2);
    end
    ports_release_and_settle();

    phase("replayed loads retried for an older entry leave its bank free");
    lx = 42'hA30000;
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    put_store(gaddr(lx, 0), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    tick(3);
    c0 = cyc + 1;
    for (int i = 0; i < 150; i++) void'(put_load(0, gaddr(lx, 0), 1'b0, 1'b1, c0 + i, EXP_ANY));
    tick(6);
    l0 = lines_drained;
    st_flush = 1'b1;
    tick(1);
    st_flush = 1'b0;
    tick(12);
    if (lines_drained != l0) fail("the drain took bank 0 from replayed loads");
    put_store(gaddr(lx, 0), 16'hFF00, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    wait_line(l0, 60, "older entry behind replayed loads retried for reason 2");
    if (load_q0.size() == 0) fail("the replayed loads ended before the older entry drained");
    while (load_q0.size() != 0) tick(1);
    tick(8);
    wait_empty("replayed loads");

    phase("one-store line behind a stream of stores to another line");
    cfg_write(REG_TIMEOUT, 32'd40);
    cfg_write(REG_WATERMARK, 32'(line_entries - 8));
    put_store(gaddr(42'hA40000, 1), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    s = last_taken_cycle;
    for (int i = 0; i < 200; i++) put_store(gaddr(42'hA40010, 0), 16'h1 << (i % 8), rnd128(), 1'b0, 1'b0, 0);
    k = 0;
    while (!tg_valid && !dr_valid && k < 200) begin
      tick(1);
      k++;
    end
    $display("one-store line: first beat offered %0d cycles after its store, %0d stores queued", cyc - s, store_q.size());
    if (cyc - s < 40 || cyc - s > 40 + 24)
      fail($sformatf("line held behind a store stream began to drain %0d cycles after its store with TIMEOUT 40", cyc - s));
    if (store_q.size() == 0) fail("the store stream ended before the held line drained");
    wait_stores();
    cfg_write(REG_TIMEOUT, 32'd64);
    drain_all("requests");
  endtask

  // Load ordering around drains, stores and staging slots
  task automatic run_ordering();
    logic [47:6] lx;
    logic [47:10] rx;
    int unsigned c0;
    int unsigned dcy;
    int unsigned l0;
    int unsigned t0;
    int ids[8];
    int id;
    int id1;
    bit tag;
    cfg_write(REG_TIMEOUT, 32'd0);

    phase("loads around the cycle of an entry's last beat");
    for (int variant = 0; variant < 2; variant++) begin
      lx = 42'hB00000 + 42'(variant * 4);
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ONE;
      if (variant == 0) put_store(gaddr(lx, 1), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
      else put_store(gaddr(lx, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
      wait_stores();
      tick(3);
      t0 = tag_beats;
      st_flush = 1'b1;
      tick(1);
      st_flush = 1'b0;
      while (tag_beats == t0) tick(1);
      if (variant == 1) begin
        tg_mode = RDY_ZERO;
        tick(2);
        l0 = lines_drained;
        dr_mode = RDY_ONE;
        wait_line(l0, 40, "tagged line");
        tick(3);
        if (!tg_valid) fail("set beat of the tagged line is not offered");
      end else begin
        tick(6);
        if (!dr_valid) fail("data beat of the partial line is not offered");
      end

      // Release the last beat in cycle dcy
      c0 = cyc;
      dcy = c0 + 6;
      for (int i = 0; i < 8; i++) ids[i] = put_load(0, gaddr(lx, 1), variant[0], 1'b0, dcy - 4 + i, EXP_FORWARD);
      wait_until_cycle(dcy - 1);
      if (variant == 0) dr_mode = RDY_ONE;
      else tg_mode = RDY_ONE;
      tick(2);
      if (last_beat_cycle != dcy) fail($sformatf("last beat accepted in cycle %0d, planned %0d", last_beat_cycle, dcy));
      for (int i = 0; i < 8; i++) begin
        wait_answer(ids[i], id);
        if (i <= 3 && ans_mask[ids[i]] != (variant == 0 ? 16'h0FF0 : 16'hFFFF))
          fail($sformatf("load %0d cycles before the last beat answered mask %h", 4 - i, ans_mask[ids[i]]));
        if (i >= 4 && ans_mask[ids[i]] != 16'h0)
          fail($sformatf("load %0d cycles after the last beat answered mask %h", i - 4, ans_mask[ids[i]]));
      end
      dr_mode = RDY_ONE;
      tg_mode = RDY_ONE;
      wait_empty("last beat");
    end

    phase("store in the cycle after a load to its youngest entry");
    for (int g = 0; g < 4; g++)
      for (int variant = 0; variant < 2; variant++) begin
        lx = 42'hB10000 + 42'(g * 8 + variant * 4);
        put_store(gaddr(lx, g), 16'h000F << (4 * variant), rnd128(), 1'b0, 1'b0, 0);
        wait_stores();
        tick(4);
        c0 = cyc + 3;
        id = put_load(g % 2, gaddr(lx, g), 1'b0, 1'b0, c0, EXP_FORWARD);
        put_store(gaddr(lx, g), 16'hFFFF, rnd128(), 1'b1, 1'b0, c0 + 1);
        wait_stores();
        if (last_taken_cycle != c0 + 1) fail($sformatf("store taken in cycle %0d, planned %0d", last_taken_cycle, c0 + 1));
        expect_answer(id, 1, 16'h000F << (4 * variant), "load before a store to its youngest entry");
      end
    ports_release_and_settle();

    phase("both pipes on one granule offset");
    lx = 42'hB20000;
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    for (int g = 0; g < 4; g++) put_store(gaddr(lx, g), 16'hFFFF, rnd128(), g[0], 1'b0, 0);
    put_store(gaddr(lx + 42'd8, 2), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    tick(12);
    for (int g = 0; g < 4; g++)
      for (int variant = 0; variant < 3; variant++) begin
        c0 = cyc + 2;
        id = put_load(0, gaddr(lx, g), variant == 1, 1'b0, c0, EXP_FORWARD);
        id1 = put_load(1, variant == 2 ? gaddr(lx + 42'd8, g) : gaddr(lx, g), variant != 0, 1'b0, c0, EXP_RETRY);
        expect_answer(id, g[0] ? 2 : 1, 16'hFFFF, "pipe 0 beside pipe 1 on its offset");
        expect_answer(id1, 3, 16'h0, "pipe 1 on the offset of pipe 0");
      end
    ports_release_and_settle();

    phase("tag-only store in the seal cycle of a tag entry");
    for (int dl = -2; dl < 3; dl++) begin
      rx = 38'h2C0000 + 38'(dl + 2);
      tag = !init_tag(gran_key(region_granule(rx, 3)));
      put_store(region_granule(rx, 3), 16'h0, '0, tag, 1'b1, 0);
      wait_stores();
      tick(4);
      c0 = cyc + 2;
      tag = !init_tag(gran_key(region_granule(rx, 9)));
      put_store(region_granule(rx, 9), 16'h0, '0, tag, 1'b1, c0 + 1 + dl);
      tag = !init_tag(gran_key(region_granule(rx, 40)));
      put_store(region_granule(rx, 40), 16'h0, '0, tag, 1'b1, c0 + 2 + dl);
      wait_until_cycle(c0);
      st_flush = 1'b1;
      tick(1);
      st_flush = 1'b0;
      wait_stores();
      tick(20);
      ports_release_and_settle();
      for (int i = 0; i < 64; i++)
        if (ref_tag.exists(gran_key(region_granule(rx, i))) && tc_tag_of(gran_key(region_granule(rx, i))) != ref_tag[gran_key(region_granule(rx, i))])
          fail($sformatf("tag-only store %0d cycles from the seal: granule %0d of region %h lost", dl, i, {rx, 10'b0}));
    end

    // Tag entries take the eight rows in turn, so each row is staged once in
    // the younger slot.
    phase("tag entry in the younger slot over a line in the older slot, every tag row");
    for (int k = 0; k < 8; k++) begin
      lx = 42'hB40000 + 42'(k * 16);
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      put_store(gaddr(lx, 0), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
      wait_stores();
      tick(3);
      seal_with_flush();
      tick(3);
      put_store(gaddr(lx, 0), 16'h0, '0, 1'b0, 1'b1, 0);
      wait_stores();
      tick(3);
      st_flush = 1'b1;
      tick(2);
      st_flush = 1'b0;
      tick(4);
      id = put_load(0, gaddr(lx, 0), 1'b0, 1'b0, cyc + 1, EXP_FORWARD);
      expect_answer(id, 1, 16'hFFFF, "plain load over two draining holders");
      id = put_load(1, gaddr(lx, 0), 1'b1, 1'b0, cyc + 1, EXP_FORWARD);
      expect_answer(id, 1, 16'hFFFF, "capability load over two draining holders");
      ports_release_and_settle();
    end

    phase("line in the younger slot over a tag entry in the older slot");
    lx = 42'hB40120;
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    put_store(gaddr(lx, 1), 16'h0, '0, 1'b1, 1'b1, 0);
    wait_stores();
    tick(3);
    seal_with_flush();
    tick(3);
    put_store(gaddr(lx, 1), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    tick(3);
    st_flush = 1'b1;
    tick(2);
    st_flush = 1'b0;
    tick(10);
    id = put_load(0, gaddr(lx, 1), 1'b1, 1'b0, cyc + 1, EXP_FORWARD);
    expect_answer(id, 1, 16'hFFFF, "capability load over a draining line and tag entry");
    id = put_load(1, gaddr(lx, 1), 1'b0, 1'b0, cyc + 1, EXP_FORWARD);
    expect_answer(id, 1, 16'hFFFF, "plain load over a draining line and tag entry");
    ports_release_and_settle();

    phase("loads while the older slot is released");
    for (int variant = 0; variant < 3; variant++) begin
      lx = 42'hB50000 + 42'(variant * 4);
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      put_store(gaddr(lx, 2), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
      wait_stores();
      tick(3);
      seal_with_flush();
      tick(3);
      if (variant == 1) put_store(gaddr(lx + 42'd1, 2), 16'hFF00, rnd128(), 1'b0, 1'b0, 0);
      else if (variant == 2) put_store(gaddr(lx, 2), 16'hFF00, rnd128(), 1'b0, 1'b0, 0);
      wait_stores();
      if (variant != 0) begin
        tick(3);
        st_flush = 1'b1;
        tick(2);
        st_flush = 1'b0;
      end
      tick(6);
      c0 = cyc + 2;
      for (int i = 0; i < 40; i++) begin
        void'(put_load(0, gaddr(lx, 2), 1'b0, 1'b0, c0 + i, EXP_ANY));
        void'(put_load(1, gaddr(lx + 42'd1, (i % 2) * 2 + 1), 1'b0, 1'b0, c0 + i, EXP_ANY));
      end
      wait_until_cycle(c0 + 5);
      dr_mode = RDY_ONE;
      tg_mode = RDY_AFTER_VALID;
      while (load_q0.size() != 0) tick(1);
      tick(8);
      load_until_forward(0, gaddr(lx, 2), 1'b0, 20, id1);
      ports_release_and_settle();
    end
    phase("ordering trace: replayed loads hold the bank of a staged line");
    lx = 42'hB60000;
    cfg_write(REG_TIMEOUT, 32'd0);
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    tick(2);
    c0 = cyc + 3;
    put_store(gaddr(42'hB60100, 1), 16'hFFFF, rnd128(), 1'b0, 1'b0, c0);
    put_store(gaddr(42'hB60101, 1), 16'hFFFF, rnd128(), 1'b0, 1'b0, c0 + 1);
    put_store(gaddr(lx, 0), 16'h00FF, {16{8'h11}}, 1'b0, 1'b0, c0 + 2);
    wait_until_cycle(c0);
    st_flush = 1'b1;
    tick(2);
    st_flush = 1'b0;
    for (int i = 0; i < 6; i++) void'(put_load(0, gaddr(lx, 0), 1'b1, 1'b0, c0 + 5 + i, EXP_RETRY));
    for (int i = 0; i < 80; i++) void'(put_load(0, gaddr(lx, 0), 1'b1, 1'b1, c0 + 11 + i, EXP_ANY));
    l0 = lines_drained;
    wait_until_cycle(c0 + 20);
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    while (lines_drained < l0 + 3 && load_q0.size() != 0) tick(1);
    if (lines_drained < l0 + 3) fail($sformatf("%0d of three lines drained while replayed loads held bank 0", lines_drained - l0));
    else $display("line X drained in cycle %0d, %0d replays still queued", last_beat_cycle, load_q0.size());
    while (load_q0.size() != 0) tick(1);
    tick(8);
    wait_empty("replays over a staged line");

    phase("ordering trace: replay retried for a store in the input flop");
    lx = 42'hB60200;
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    tick(2);
    c0 = cyc + 3;
    put_store(gaddr(lx, 0), 16'hFFFF, '0, 1'b0, 1'b0, c0);
    put_store(gaddr(lx, 0), 16'h0, '0, 1'b0, 1'b1, c0 + 1);
    id = put_load(0, gaddr(lx, 0), 1'b0, 1'b1, c0 + 1, EXP_RETRY);
    wait_until_cycle(c0 + 1);
    st_flush = 1'b1;
    tick(1);
    st_flush = 1'b0;
    expect_answer(id, 3, 16'h0, "replay beside a tag-only store in the input flop");
    l0 = lines_drained;
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    wait_line(l0, 12, "line behind a replay retried for reason 1");
    wait_empty("replay retried for reason 1");
    drain_all("ordering");
  endtask

  // NO_FORWARD
  task automatic write_no_forward(bit value);
    cfg_write(REG_CTRL, {30'd0, value, 1'b0});
  endtask

  task automatic expect_drain_begins(int limit, string label);
    int k;
    k = 0;
    while (!tg_valid && !dr_valid && k < limit) begin
      tick(1);
      k++;
    end
    if (!tg_valid && !dr_valid) fail($sformatf("%s: no entry began to drain within %0d cycles", label, limit));
  endtask

  task automatic expect_no_drain(int cycles, string label);
    int unsigned l0;
    int unsigned t0;
    l0 = lines_drained;
    t0 = tag_beats;
    tick(cycles);
    if (tg_valid || dr_valid || lines_drained != l0 || tag_beats != t0) fail($sformatf("%s: an entry began to drain", label));
  endtask

  // Release the drain ports without a flush, so only eligible entries leave
  task automatic release_eligible(string label);
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    wait_empty(label);
  endtask

  task automatic expect_retries(logic [31:0] start_count, int count, string label);
    logic [31:0] d;
    tick(8);
    cfg_read(REG_RETRIES, d);
    if (d - start_count != 32'(count)) fail($sformatf("%s: RETRIES rose by %0d, expected %0d", label, d - start_count, count));
  endtask

  // Loads in every cycle around a NO_FORWARD write or a rst_cfg_n; pipe 0 on
  // a line match without bytes, pipe 1 on a granule that only a tag entry holds
  task automatic load_window(int unsigned c0, int count, logic [47:6] l, logic [47:10] r, ref int ids0[64], ref int ids1[64]);
    for (int i = 0; i < count; i++) begin
      ids0[i] = put_load(0, gaddr(l, 1 + i % 3), i % 4 == 3, 1'b0, c0 + i, EXP_NO_FORWARD);
      ids1[i] = put_load(1, region_granule(r, 8), 1'b0, 1'b0, c0 + i, EXP_NO_FORWARD);
    end
  endtask

  // Find the first load of the window answered the other way, from cycle c0
  task automatic edge_of_window(int unsigned c0, int count, bit refused_first, ref int ids0[64], ref int ids1[64], output int unsigned first);
    int st;
    first = 0;
    for (int i = 0; i < count; i++) begin
      wait_answer(ids0[i], st);
      if ((st == 3) != refused_first && first == 0) first = c0 + i;
      if ((st == 3) != (ans_status[ids1[i]] == 3))
        fail($sformatf("pipes differ on the load of cycle %0d: status %0d and %0d", c0 + i, st, ans_status[ids1[i]]));
    end
  endtask

  // Wait for the next data beat that the line port accepts
  task automatic next_data_beat(int limit, string label, output logic [47:6] l, output logic [63:0] be);
    int k;
    k = 0;
    while (!(dr_valid && dr_ready) && k < limit) begin
      tick(1);
      k++;
    end
    if (!(dr_valid && dr_ready)) fail($sformatf("%s: no data beat within %0d cycles", label, limit));
    l = dr_addr;
    be = dr_be;
    tick(1);
  endtask

  // A load refused by NO_FORWARD makes its own open entries eligible, whatever
  // load follows or precedes it on the same pipe: an unmatched load in the
  // next or the previous cycle neither takes that over nor adds an entry
  task automatic run_refused_beside_unmatched();
    logic [47:6] la;
    logic [47:6] lc;
    logic [47:6] lu;
    logic [47:10] rx;
    logic [47:6] l;
    logic [63:0] be;
    logic [31:0] d;
    logic [31:0] r0;
    int id_r;
    int id_u;
    int unsigned t;
    int unsigned t_r;
    int unsigned offer;
    int unsigned tags0;
    bit tag;
    bit offer_line;
    bit offer_tag;
    logic [47:10] offer_region;
    phase("refused load beside an unmatched load on the same pipe");
    write_no_forward(1'b1);
    for (int p = 0; p < 2; p++) begin
      for (int v = 0; v < 3; v++) begin
        // v 0: refused on a line match in t, unmatched in t+1
        // v 1: unmatched in t, refused on a line match in t+1
        // v 2: refused on a tag holder only in t, unmatched in t+1
        dr_mode = RDY_ZERO;
        tg_mode = RDY_ZERO;
        la = 42'hC90000 + 42'(p * 64 + v * 8);
        lc = la + 42'd1;
        lu = la + 42'd2;
        rx = 38'h324100 + 38'(p * 4 + v);
        // The refused load's entry is older than a line entry that must stay
        if (v == 2) begin
          tag = !init_tag(gran_key(region_granule(rx, 4)));
          put_store(region_granule(rx, 4), 16'h0, '0, tag, 1'b1, 0);
        end else begin
          put_store(gaddr(la, 0), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
        end
        wait_stores();
        put_store(gaddr(lc, 0), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
        wait_stores();
        tick(3);
        cfg_read(REG_RETRIES, r0);
        t = cyc + 2;
        t_r = v == 1 ? t + 1 : t;
        if (v == 1) begin
          id_u = put_load(p, gaddr(lu, 1), 1'b0, 1'b0, t, EXP_NO_FORWARD);
          id_r = put_load(p, gaddr(la, 1), 1'b0, 1'b0, t + 1, EXP_NO_FORWARD);
        end else begin
          id_r = put_load(p, v == 2 ? region_granule(rx, 4) : gaddr(la, 1), 1'b0, 1'b0, t, EXP_NO_FORWARD);
          id_u = put_load(p, gaddr(lu, 1), 1'b0, 1'b0, t + 1, EXP_NO_FORWARD);
        end
        offer = 0;
        offer_line = 1'b0;
        offer_tag = 1'b0;
        offer_region = '0;
        while (cyc < t + 14) begin
          if (offer == 0 && (tg_valid || dr_valid)) begin
            offer = cyc;
            offer_line = dr_valid;
            offer_tag = tg_valid;
            offer_region = tg_addr;
          end
          tick(1);
        end
        expect_answer(id_r, 3, 16'h0, $sformatf("pipe %0d variant %0d: refused load", p, v));
        expect_answer(id_u, 0, 16'h0, $sformatf("pipe %0d variant %0d: unmatched load", p, v));
        if (ans_load_cycle[id_r] != t_r || ans_load_cycle[id_u] != (v == 1 ? t : t + 1))
          fail($sformatf("pipe %0d variant %0d: loads presented in cycles %0d and %0d, not back to back from %0d",
                         p, v, ans_load_cycle[id_r], ans_load_cycle[id_u], t));
        // The first beat of either kind of entry is a tag beat of its region:
        // a line entry's clear beat, or a tag entry's only beat
        if (offer == 0)
          fail($sformatf("pipe %0d variant %0d: no beat offered by t+%0d", p, v, t + 14 - t_r));
        else if (offer != t_r + 6 || offer_line || !offer_tag || offer_region != (v == 2 ? rx : la[47:10]))
          fail($sformatf("pipe %0d variant %0d: first beat offered in t+%0d (line port %0d, tag port %0d, region %h), expected a tag beat of region %h in t+6",
                         p, v, offer - t_r, offer_line, offer_tag, {offer_region, 10'b0}, {v == 2 ? rx : la[47:10], 10'b0}));
        expect_retries(r0, 1, $sformatf("pipe %0d variant %0d", p, v));

        // Release the ports: the refused load's entry leaves, the younger
        // line entry stays
        tags0 = tag_beats;
        dr_mode = RDY_ONE;
        tg_mode = RDY_ONE;
        if (v != 2) begin
          next_data_beat(20, "refused load's entry", l, be);
          if (l != la || be[15:0] != 16'h00FF)
            fail($sformatf("pipe %0d variant %0d: first data beat has line %h be %h", p, v, {l, 6'b0}, be));
        end
        tick(20);
        if (v == 2 && tag_beats == tags0) fail($sformatf("pipe %0d variant %0d: the tag entry did not drain", p, v));
        cfg_read(REG_STATUS, d);
        if (d[6:0] != 7'd1 || d[11:8] != 4'd0)
          fail($sformatf("pipe %0d variant %0d: STATUS %h after the refused load's entry drained, expected the younger line entry alone", p, v, d));
        expect_no_drain(40, $sformatf("pipe %0d variant %0d: younger line entry", p, v));
        if (offer != 0)
          $display("pipe %0d variant %0d: refused load of cycle %0d, unmatched load of cycle %0d, first beat of the refused load's entry in t+%0d",
                   p, v, ans_load_cycle[id_r], ans_load_cycle[id_u], offer - t_r);
        ports_release_and_settle();
      end
    end
    write_no_forward(1'b0);
  endtask

  // A store to the line of a load retried for reason 2, 3 or 6 lands in the
  // load's open entry only if it compares before that entry begins to drain
  task automatic run_store_around_refused_load();
    int reasons[3] = '{3, 6, 2};
    logic [47:6] la;
    logic [47:6] l;
    logic [63:0] be;
    logic [31:0] d;
    int id;
    int base;
    int unsigned t;
    int unsigned offer;
    string outcome;
    phase("store to the line in t+1 to t+6 of a load retried for reason 2, 3 or 6");
    foreach (reasons[r]) begin
      write_no_forward(reasons[r] == 6);
      for (int k = 1; k <= 6; k++) begin
        dr_mode = RDY_ZERO;
        tg_mode = RDY_ZERO;
        la = 42'hC80000 + 42'(r * 16 + k);
        base = 1;

        // Seal an older entry of the line for reason 2
        if (reasons[r] == 2) begin
          put_store(gaddr(la, 0), 16'h0001, rnd128(), 1'b0, 1'b0, 0);
          wait_stores();
          tick(3);
          seal_with_flush();
          tick(2);
          base = 2;
        end
        put_store(gaddr(la, 0), reasons[r] == 2 ? 16'h00F0 : 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
        wait_stores();
        tick(3);

        // Load in t, store to another granule of the line in t+k
        t = cyc + 2;
        id = put_load(0, gaddr(la, 0), reasons[r] == 3, 1'b0, t, EXP_RETRY);
        put_store(gaddr(la, 2), 16'hFF00, rnd128(), 1'b0, 1'b0, t + k);
        offer = 0;
        while (cyc < t + 12) begin
          if (offer == 0 && (tg_valid || dr_valid)) offer = cyc;
          tick(1);
        end
        wait_stores();
        if (last_taken_cycle != t + k) fail($sformatf("reason %0d: store taken in cycle %0d, not t+%0d = %0d", reasons[r], last_taken_cycle, k, t + k));
        expect_answer(id, 3, 16'h0, $sformatf("reason %0d load", reasons[r]));
        if (reasons[r] != 2 && offer != t + 6)
          fail($sformatf("reason %0d: first beat of the eligible entry offered in t+%0d, expected t+6", reasons[r], offer - t));

        // Count entries with the ports stalled
        tick(4);
        cfg_read(REG_STATUS, d);
        if (int'(d[6:0]) != base + (k >= 4 ? 1 : 0))
          fail($sformatf("reason %0d, store in t+%0d: STATUS counts %0d line entries, expected %0d", reasons[r], k, d[6:0], base + (k >= 4 ? 1 : 0)));

        // Release the ports: only the eligible entry and older ones leave
        dr_mode = RDY_ONE;
        tg_mode = RDY_ONE;
        if (reasons[r] == 2) begin
          next_data_beat(40, "older entry of reason 2", l, be);
          if (l != la || be != 64'h1) fail($sformatf("reason 2: first data beat line %h be %h", {l, 6'b0}, be));
        end
        next_data_beat(40, "eligible entry", l, be);
        if (l != la || be[15:0] != (reasons[r] == 2 ? 16'h00F0 : 16'h00FF))
          fail($sformatf("reason %0d: data beat of the eligible entry has line %h be %h", reasons[r], {l, 6'b0}, be));
        if ((be[47:32] == 16'hFF00) != (k <= 3))
          fail($sformatf("reason %0d, store in t+%0d: the eligible entry drained with granule 2 enables %h", reasons[r], k, be[47:32]));
        tick(20);
        cfg_read(REG_STATUS, d);
        if (int'(d[6:0]) != (k >= 4 ? 1 : 0))
          fail($sformatf("reason %0d, store in t+%0d: STATUS counts %0d line entries after the eligible entry drained", reasons[r], k, d[6:0]));
        if (be[47:32] == 16'hFF00) outcome = "lands in the eligible entry";
        else outcome = "allocates a new entry";
        if (reasons[r] != 2) outcome = {outcome, $sformatf(", eligible entry's first beat offered in t+%0d", offer - t)};
        $display("reason %0d, store taken in t+%0d: %s", reasons[r], k, outcome);
        ports_release_and_settle();
      end
    end
    write_no_forward(1'b0);
  endtask

  // Let rst_cfg_n fall just after the clk_cfg edge that completes the
  // handshakes of a write, or just before that edge
  task automatic write_at_cfg_reset(logic [7:0] a, logic [31:0] value, bit after_handshake, output int unsigned fall_cycle);
    int id;
    id = axi_write_start(a, value, 4'hF, 0, 0, 0);
    @(negedge clk_cfg);
    while (!(axi_awvalid && axi_wvalid && axi_awready && axi_wready)) @(negedge clk_cfg);
    if (after_handshake) @(posedge clk_cfg);
    #0.2;
    fall_cycle = cyc;
    cfg_reset_now();
  endtask

  // A write held at the fall of rst_cfg_n is performed at the next clk_cfg
  // edge and holds until the synchronized reset two edges later
  task automatic run_write_at_cfg_reset();
    logic [47:6] la;
    logic [47:10] rx;
    logic [31:0] d;
    int ids0[64];
    int ids1[64];
    int unsigned c0;
    int unsigned fall;
    int unsigned offer;
    int unsigned first;
    int unsigned last;
    int refused;
    int st;
    bit after;
    string outcome;
    phase("register write held in the slave when rst_cfg_n falls");
    for (int variant = 0; variant < 3; variant++) begin
      after = variant != 1;
      write_no_forward(1'b0);
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      la = 42'hC90000 + 42'(variant * 4);
      rx = 38'h309000 + 38'(variant);
      put_store(gaddr(la, 0), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
      put_store(region_granule(rx, 8), 16'h0, '0, 1'b1, 1'b1, 0);
      wait_stores();
      tick(3);

      // Loads in every cycle across the write and the reset
      c0 = cyc + 3;
      load_window(c0, 40, la, rx, ids0, ids1);
      wait_until_cycle(c0 + 4);
      held_write_core = 0;
      write_at_cfg_reset(REG_CTRL, variant == 2 ? 32'h1 : 32'h2, after, fall);
      offer = 0;
      for (int i = 0; i < 16; i++) begin
        if (offer == 0 && (tg_valid || dr_valid)) offer = cyc;
        tick(1);
      end
      @(posedge clk_cfg);
      #0.2;
      rst_cfg_n = 1'b1;
      wait_cfg_up();

      // Find the loads that the held write refused
      first = 0;
      last = 0;
      refused = 0;
      for (int i = 0; i < 40; i++) begin
        wait_answer(ids0[i], st);
        if (st == 3) begin
          if (refused == 0) first = c0 + i;
          last = c0 + i;
          refused++;
        end
        if ((st == 3) != (ans_status[ids1[i]] == 3))
          fail($sformatf("pipes differ on the load of cycle %0d: status %0d and %0d", c0 + i, st, ans_status[ids1[i]]));
      end
      if (after)
        outcome = $sformatf("held, performed at clk_core edge %0d", held_write_core);
      else
        outcome = "not taken, dropped";
      if (refused != 0) outcome = {outcome, $sformatf(", loads of cycles %0d to %0d refused", first, last)};
      if (offer != 0) outcome = {outcome, $sformatf(", first beat in cycle %0d", offer)};
      $display("CTRL write of %0d, rst_cfg_n fell in cycle %0d, reset values from clk_core edge %0d: %s",
               variant == 2 ? 1 : 2, fall, nf_reset_cycle, outcome);
      if (after && held_write_core != fall + 1) fail($sformatf("held write performed at clk_core edge %0d, fall in cycle %0d", held_write_core, fall));
      if (!after && held_write_core != 0) fail("a write not taken before rst_cfg_n was performed");
      if (nf_reset_cycle != fall + (after ? 5 : 4)) fail($sformatf("rst_cfg_n in cycle %0d took effect at clk_core edge %0d", fall, nf_reset_cycle));
      if (variant == 0 && (refused != 4 || first != held_write_core || last != nf_reset_cycle - 1))
        fail($sformatf("NO_FORWARD written after the fall refused %0d loads, cycles %0d to %0d", refused, first, last));
      if (variant != 0 && refused != 0) fail($sformatf("%0d loads refused with NO_FORWARD never written", refused));
      // The refused loads make the entries eligible, and FLUSH is seen from
      // the cycle after the edge that performs it
      if (variant == 0 && offer != first + 6)
        fail($sformatf("entries of loads refused from cycle %0d: first beat in cycle %0d", first, offer));
      if (variant == 1 && offer != 0) fail($sformatf("an entry began to drain with no write performed, beat in cycle %0d", offer));
      if (variant == 2 && offer != held_write_core + 3)
        fail($sformatf("FLUSH performed at clk_core edge %0d: first beat in cycle %0d", held_write_core, offer));
      cfg_read(REG_CTRL, d);
      if (d != 32'h0) fail($sformatf("CTRL reads %h after rst_cfg_n", d));
      cfg_write(REG_TIMEOUT, 32'd0);
      cfg_write(REG_WATERMARK, 32'h7F);
      ports_release_and_settle();
    end
  endtask

  task automatic run_no_forward();
    logic [47:6] la;
    logic [47:6] lb;
    logic [47:10] rx;
    logic [31:0] d;
    logic [31:0] r0;
    int ids0[64];
    int ids1[64];
    int id;
    int id1;
    int st;
    int resp;
    int tries;
    int expected;
    int unsigned c0;
    int unsigned e_core;
    int unsigned first;
    int unsigned l0;
    bit tag;
    cfg_write(REG_TIMEOUT, 32'd0);
    cfg_write(REG_WATERMARK, 32'h7F);

    phase("CTRL reads back NO_FORWARD");
    cfg_read(REG_CTRL, d);
    if (d != 32'h0) fail($sformatf("CTRL reads %h after reset", d));
    write_no_forward(1'b1);
    cfg_read(REG_CTRL, d);
    if (d != 32'h2) fail($sformatf("CTRL reads %h after NO_FORWARD was written", d));
    id = axi_write_start(REG_CTRL, 32'h0, 4'b1110, 0, 0, 0);
    axi_wait(id, resp);
    cfg_read(REG_CTRL, d);
    if (d != 32'h2) fail($sformatf("CTRL reads %h after a write without strobe 0", d));
    cfg_write(REG_CTRL, 32'hFFFFFFFF);
    cfg_read(REG_CTRL, d);
    if (d != 32'h7) fail($sformatf("CTRL reads %h with every bit written", d));
    cfg_write(REG_CTRL, 32'h1);
    cfg_read(REG_CTRL, d);
    if (d != 32'h1) fail($sformatf("CTRL reads %h with FLUSH alone written", d));
    cfg_write(REG_CTRL, 32'h0);

    phase("line match, tag holder only and neither, bit at 0 then 1");
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    la = 42'hC00000;
    rx = 38'h300100;
    put_store(gaddr(la, 0), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
    put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
    tag = !init_tag(gran_key(region_granule(rx, 4)));
    put_store(region_granule(rx, 4), 16'h0, '0, tag, 1'b1, 0);
    wait_stores();
    tick(3);
    id = put_load(0, gaddr(la, 1), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
    id1 = put_load(1, gaddr(la, 2), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 2, 16'hFFFF, "bit 0: plain load on a full tagged granule");
    expect_answer(id1, 0, 16'h0, "bit 0: plain load on a granule of the line without bytes");
    id = put_load(1, gaddr(la, 1), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
    id1 = put_load(0, region_granule(rx, 4), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 2, 16'hFFFF, "bit 0: capability load on a full tagged granule");
    expect_answer(id1, tag ? 2 : 1, 16'h0, "bit 0: plain load on a granule held by a tag entry");
    expect_no_drain(40, "bit 0 loads");
    cfg_read(REG_RETRIES, r0);
    write_no_forward(1'b1);
    tick(2);
    expected = 0;
    for (int g = 0; g < 4; g++) begin
      id = put_load(g % 2, gaddr(la, g), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
      id1 = put_load(1 - g % 2, gaddr(la, (g + 2) % 4), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
      expect_answer(id, 3, 16'h0, $sformatf("bit 1: plain load on granule %0d of a line match", g));
      expect_answer(id1, 3, 16'h0, $sformatf("bit 1: capability load on granule %0d of a line match", (g + 2) % 4));
      expected += 2;
    end
    id = put_load(0, region_granule(rx, 4), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
    id1 = put_load(1, region_granule(rx, 6), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 3, 16'h0, "bit 1: plain load on a tag holder only");
    expect_answer(id1, 0, 16'h0, "bit 1: plain load on a granule of the region that no entry holds");
    id = put_load(1, region_granule(rx, 4), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
    id1 = put_load(0, region_granule(rx, 5), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 3, 16'h0, "bit 1: capability load on a tag holder only");
    expect_answer(id1, 0, 16'h0, "bit 1: capability load on the tag entry's line, granule not held");
    id = put_load(0, gaddr(la + 42'd1, 0), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
    id1 = put_load(1, gaddr(la + 42'd1, 1), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 0, 16'h0, "bit 1: capability load with neither");
    expect_answer(id1, 0, 16'h0, "bit 1: plain load with neither");
    expected += 2;
    expect_retries(r0, expected, "bit 1 loads");
    $display("RETRIES rose by %0d for %0d loads retried for NO_FORWARD", expected, expected);

    // The line entry is older than the tag entry, so the tag entry leaves
    // only if its own retry made it eligible.
    phase("retried entries drain without another cause");
    expect_drain_begins(20, "line and tag entry after retries for NO_FORWARD");
    release_eligible("line and tag entry made eligible by NO_FORWARD");

    phase("replay after the drain");
    id = put_load(0, gaddr(la, 1), 1'b1, 1'b1, cyc + 1, EXP_NO_FORWARD);
    id1 = put_load(1, region_granule(rx, 4), 1'b0, 1'b1, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 0, 16'h0, "replayed capability load after its line drained");
    expect_answer(id1, 0, 16'h0, "replayed load after its tag entry drained");

    phase("open tag entry of the region made eligible by a line match");
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    lb = 42'hC00100;
    put_store(gaddr(lb, 2), 16'h0F0F, rnd128(), 1'b0, 1'b0, 0);
    put_store(gaddr(lb + 42'd5, 0), 16'h0, '0, 1'b1, 1'b1, 0);
    wait_stores();
    tick(3);
    expect_no_drain(20, "line and tag entry, bit 1, no load");
    id = put_load(1, gaddr(lb, 2), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 3, 16'h0, "bit 1: line match beside an open tag entry");
    release_eligible("tag entry made eligible by a load of another line in its region");

    phase("replays retried until the entry drains");
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    for (int p = 0; p < 2; p++) begin
      lb = 42'hC00200 + 42'(p);
      put_store(gaddr(lb, 3), 16'hFFF0, rnd128(), 1'b0, 1'b0, 0);
      wait_stores();
      tick(3);
      tries = 0;
      st = 3;
      while (st == 3 && tries < 40) begin
        id = put_load(p, gaddr(lb, 3), 1'b0, tries > 0, cyc + 1, EXP_ANY);
        wait_answer(id, st);
        tries++;
      end
      if (st != 0 || ans_mask[id] != 16'h0) fail($sformatf("pipe %0d: replay after the drain answered status %0d mask %h", p, st, ans_mask[id]));
      if (tries < 2) fail($sformatf("pipe %0d: first load of a held line was not retried", p));
      $display("pipe %0d: load answered without retry at try %0d, after its line drained", p, tries);
    end
    wait_empty("replays");

    // A write at clk_cfg edge E applies from loads presented in core cycle E
    phase("first load that sees a write of NO_FORWARD");
    for (int variant = 0; variant < 6; variant++) begin
      bit start_value;
      start_value = variant < 3;
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      write_no_forward(start_value);
      la = 42'hC10000 + 42'(variant * 4);
      rx = 38'h301000 + 38'(variant);
      put_store(gaddr(la, 0), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
      put_store(region_granule(rx, 8), 16'h0, '0, 1'b1, 1'b1, 0);
      wait_stores();
      tick(3 + variant % 2);
      c0 = cyc + 3;
      load_window(c0, 24, la, rx, ids0, ids1);
      wait_until_cycle(c0 + 4);
      id = axi_write_start(REG_CTRL, {30'd0, !start_value, 1'b0}, 4'hF, variant % 3, variant % 2, 0);
      axi_wait(id, resp);
      edge_of_window(c0, 24, start_value, ids0, ids1, first);
      e_core = core_at_cfg[axi_edge[id]];
      $display("NO_FORWARD %0d -> %0d performed at clk_cfg edge %0d (clk_core edge %0d): first load answered as %0d presented in cycle %0d",
               start_value, !start_value, axi_edge[id], e_core, !start_value, first);
      if (first != e_core) fail($sformatf("NO_FORWARD write at clk_core edge %0d first applied to the load of cycle %0d", e_core, first));
      release_eligible("entries of the write window");
    end

    // rst_cfg_n clears NO_FORWARD at the third clk_cfg edge after its fall.
    // Three line entries are eligible and two drain with the ports stalled,
    // so the third drains after the reset only because it stayed eligible.
    phase("configuration reset alone while NO_FORWARD is 1");
    write_no_forward(1'b1);
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    la = 42'hC20000;
    rx = 38'h302000;
    for (int l = 0; l < 3; l++) put_store(gaddr(la + 42'(l), 0), 16'h00F0, rnd128(), 1'b0, 1'b0, 0);
    put_store(region_granule(rx, 8), 16'h0, '0, 1'b0, 1'b1, 0);
    wait_stores();
    tick(3);
    for (int l = 0; l < 3; l++) begin
      id = put_load(l % 2, gaddr(la + 42'(l), 2), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
      expect_answer(id, 3, 16'h0, "bit 1 before the configuration reset");
    end
    expect_drain_begins(10, "entries made eligible before the configuration reset");
    cfg_read(REG_STATUS, d);
    if (d[6:0] != 7'd3 || d[11:8] != 4'd1) fail($sformatf("STATUS %h before the configuration reset", d));
    c0 = cyc + 3;
    load_window(c0, 40, la + 42'd2, rx, ids0, ids1);
    wait_until_cycle(c0 + 8);
    @(posedge clk_cfg);
    l0 = cyc;
    #0.2;
    cfg_reset_now();
    $display("rst_cfg_n fell after clk_core edge %0d, which is a clk_cfg edge", l0);
    repeat (8) @(posedge clk_cfg);
    #0.2;
    rst_cfg_n = 1'b1;
    wait_cfg_up();
    edge_of_window(c0, 40, 1'b1, ids0, ids1, first);
    $display("NO_FORWARD cleared by rst_cfg_n: third clk_cfg edge at clk_core edge %0d, first load answered as 0 presented in cycle %0d",
             nf_reset_cycle, first);
    if (first != nf_reset_cycle) fail($sformatf("rst_cfg_n cleared NO_FORWARD from the load of cycle %0d, not %0d", first, nf_reset_cycle));
    cfg_read(REG_CTRL, d);
    if (d != 32'h0) fail($sformatf("CTRL reads %h after rst_cfg_n", d));
    cfg_read(REG_STATUS, d);
    if (d[6:0] != 7'd3 || d[11:8] != 4'd1) fail($sformatf("STATUS %h after the configuration reset: buffered entries lost", d));
    cfg_write(REG_TIMEOUT, 32'd0);
    cfg_write(REG_WATERMARK, 32'h7F);
    release_eligible("entries made eligible before rst_cfg_n");

    phase("retry reason 1 with and without NO_FORWARD");
    for (int variant = 0; variant < 3; variant++) begin
      write_no_forward(variant != 1);
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      la = 42'hC30000 + 42'(variant * 4);
      if (variant != 2) begin
        put_store(gaddr(la, 0), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
        wait_stores();
        tick(3);
      end
      c0 = cyc + 3;
      put_store(gaddr(la, 2), 16'hFFFF, rnd128(), 1'b0, 1'b0, c0);
      id = put_load(variant % 2, gaddr(la, 1), 1'b0, 1'b0, c0, EXP_RETRY);
      wait_stores();
      expect_answer(id, 3, 16'h0, "load beside a store to its line");
      // Only a line match already in an entry is made eligible
      if (variant == 0) begin
        expect_drain_begins(20, "open entry behind reasons 1 and 6");
        release_eligible("entry behind reasons 1 and 6");
      end else begin
        expect_no_drain(100, variant == 1 ? "reason 1 alone" : "reason 1 on the line's first store, bit 1");
      end
      write_no_forward(1'b0);
      ports_release_and_settle();
    end

    phase("retry reason 2 and 3 with NO_FORWARD");
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    la = 42'hC40000;
    put_store(gaddr(la, 0), 16'h0001, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    tick(3);
    seal_with_flush();
    tick(2);
    put_store(gaddr(la, 0), 16'hFFFE, rnd128(), 1'b1, 1'b0, 0);
    put_store(gaddr(la, 1), 16'h00FF, rnd128(), 1'b1, 1'b0, 0);
    wait_stores();
    tick(3);
    write_no_forward(1'b1);
    id = put_load(0, gaddr(la, 0), 1'b0, 1'b0, cyc + 1, EXP_RETRY);
    id1 = put_load(1, gaddr(la, 1), 1'b1, 1'b0, cyc + 1, EXP_RETRY);
    expect_answer(id, 3, 16'h0, "reasons 2 and 6");
    expect_answer(id1, 3, 16'h0, "reasons 3 and 6");
    release_eligible("entries behind reasons 2, 3 and 6");
    write_no_forward(1'b0);

    phase("retry reason 5 with and without NO_FORWARD");
    for (int variant = 0; variant < 2; variant++) begin
      write_no_forward(variant == 0);
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      la = 42'hC50000 + 42'(variant * 4);
      put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
      wait_stores();
      tick(3);
      c0 = cyc + 2;
      id = put_load(0, gaddr(la + 42'd2, 1), 1'b0, 1'b0, c0, EXP_FORWARD);
      id1 = put_load(1, gaddr(la, 1), 1'b0, 1'b0, c0, EXP_RETRY);
      expect_answer(id, 0, 16'h0, "pipe 0 on a line that no entry holds");
      expect_answer(id1, 3, 16'h0, "pipe 1 on the offset of pipe 0");
      if (variant == 0) expect_drain_begins(20, "open entry behind reasons 5 and 6");
      else expect_no_drain(100, "reason 5 alone");
      ports_release_and_settle();
    end

    // Replays are never refused a bank, so a line whose staging needs bank 0
    // drains only if replays refused by NO_FORWARD leave that bank free.
    phase("replays refused by NO_FORWARD leave the drain's bank free");
    write_no_forward(1'b1);
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    la = 42'hC60000;
    put_store(gaddr(la, 0), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
    put_store(gaddr(la + 42'd1, 0), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
    wait_stores();
    tick(3);
    l0 = lines_drained;
    c0 = cyc + 1;
    for (int i = 0; i < 150; i++) void'(put_load(0, gaddr(la + 42'd1, 0), 1'b0, 1'b1, c0 + i, EXP_ANY));
    tick(10);
    wait_line(l0, 30, "older line beside replays refused by NO_FORWARD");
    if (load_q0.size() == 0) fail("the replays ended before the older line drained");
    while (load_q0.size() != 0) tick(1);
    tick(8);
    wait_empty("replays on the drain's bank");
    write_no_forward(1'b0);

    run_refused_beside_unmatched();
    run_store_around_refused_load();
    run_write_at_cfg_reset();

    phase("random traffic with NO_FORWARD toggled");
    line_pool.delete();
    for (int l = 0; l < 8; l++) line_pool.push_back(42'hC70000 + 42'(l * 3));
    cfg_write(REG_TIMEOUT, 32'd40);
    st_gap_pct = 30;
    ld_cap_pct = 30;
    random_tag_only_pct = 25;
    st_mode = ST_RANDOM;
    ld_mode = LD_RANDOM;
    dr_mode = RDY_RANDOM;
    tg_mode = RDY_RANDOM;
    rdy_pct = 50;
    nf_toggling = 1'b1;
    tick(3000);
    nf_toggling = 1'b0;
    write_no_forward(1'b0);
    report_loads("toggled traffic");
    $display("%0d retries for NO_FORWARD", nf_retries);
    cfg_write(REG_TIMEOUT, 32'd64);
    drain_all("no_forward");
  endtask

  // Write NO_FORWARD at random times while nf_toggling is 1
  initial begin
    forever begin
      tick(1);
      if (nf_toggling && cfg_up && rst_cfg_n && rnd(100) == 0) write_no_forward(rnd(2) == 0);
    end
  end

  // NO_CAP_FORWARD
  task automatic write_ctrl_bits(bit no_forward, bit no_cap_forward);
    cfg_write(REG_CTRL, {29'd0, no_cap_forward, no_forward, 1'b0});
  endtask

  task automatic expect_ctrl(logic [31:0] value, string label);
    logic [31:0] d;
    cfg_read(REG_CTRL, d);
    if (d != value) fail($sformatf("CTRL reads %h %s, expected %h", d, label, value));
  endtask

  // Loads in every cycle around a CTRL write or a rst_cfg_n: pipe 0 a
  // capability load on a full tagged granule, pipe 1 a plain load on a
  // granule of the same line without bytes. Pipe 0 loads are replays, so the
  // drain never takes their bank.
  task automatic capability_window(int unsigned c0, int count, logic [47:6] l, ref int ids0[64], ref int ids1[64]);
    for (int i = 0; i < count; i++) begin
      ids0[i] = put_load(0, gaddr(l, 1), 1'b1, 1'b1, c0 + i, EXP_NO_FORWARD);
      ids1[i] = put_load(1, gaddr(l, 2), 1'b0, 1'b0, c0 + i, EXP_NO_FORWARD);
    end
  endtask

  // Find the first load of one pipe's window answered the other way
  task automatic switch_of_window(int unsigned c0, int count, bit refused_first, ref int ids[64], output int unsigned first);
    int st;
    first = 0;
    for (int i = 0; i < count; i++) begin
      wait_answer(ids[i], st);
      if ((st == 3) != refused_first && first == 0) first = c0 + i;
    end
  endtask

  // Check that a window switches at cycle e_core, or never when it must not switch
  task automatic expect_switch(int unsigned first, bit switches, int unsigned e_core, string label);
    if (switches && first != e_core) fail($sformatf("%s: first load answered the other way presented in cycle %0d, expected %0d", label, first, e_core));
    if (!switches && first != 0) fail($sformatf("%s: load of cycle %0d answered the other way, expected no change", label, first));
  endtask

  task automatic run_no_cap_forward();
    logic [47:6] la;
    logic [47:6] lb;
    logic [47:10] rx;
    logic [31:0] d;
    logic [31:0] r0;
    int ids0[64];
    int ids1[64];
    int id;
    int id1;
    int resp;
    int expected;
    int unsigned c0;
    int unsigned e_core;
    int unsigned first0;
    int unsigned first1;
    int unsigned l0;
    bit tag;
    bit nf_before;
    bit ncf_before;
    bit nf_after;
    bit ncf_after;
    cfg_write(REG_TIMEOUT, 32'd0);
    cfg_write(REG_WATERMARK, 32'h7F);

    phase("CTRL reads back NO_CAP_FORWARD");
    expect_ctrl(32'h0, "after reset");
    id = axi_write_start(REG_CTRL, 32'h4, 4'b1110, 0, 0, 0);
    axi_wait(id, resp);
    expect_ctrl(32'h0, "after a write of bit 2 without strobe 0");
    write_ctrl_bits(1'b0, 1'b1);
    expect_ctrl(32'h4, "after NO_CAP_FORWARD was written");
    id = axi_write_start(REG_CTRL, 32'h0, 4'b1110, 0, 0, 0);
    axi_wait(id, resp);
    expect_ctrl(32'h4, "after a write of 0 without strobe 0");
    cfg_write(REG_CTRL, 32'hFFFFFFFF);
    expect_ctrl(32'h7, "with every bit written");
    cfg_write(REG_CTRL, 32'h2);
    expect_ctrl(32'h2, "with NO_FORWARD alone written");
    write_ctrl_bits(1'b1, 1'b1);
    expect_ctrl(32'h6, "with NO_FORWARD and NO_CAP_FORWARD written");
    cfg_write(REG_CTRL, 32'h0);
    expect_ctrl(32'h0, "after a write of 0");

    // Granule 0 partial, 1 full and tagged, 2 without bytes, 3 full and
    // untagged; the tag entry is younger than the line entry
    phase("capability and plain loads on one line, bit at 0 then 1");
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    la = 42'hD00000;
    rx = 38'h340100;
    put_store(gaddr(la, 0), 16'h00FF, rnd128(), 1'b1, 1'b0, 0);
    put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
    put_store(gaddr(la, 3), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
    tag = !init_tag(gran_key(region_granule(rx, 4)));
    put_store(region_granule(rx, 4), 16'h0, '0, tag, 1'b1, 0);
    wait_stores();
    tick(3);
    id = put_load(0, gaddr(la, 1), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
    id1 = put_load(1, gaddr(la, 3), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 2, 16'hFFFF, "bit 0: capability load on a full tagged granule");
    expect_answer(id1, 1, 16'hFFFF, "bit 0: capability load on a full untagged granule");
    id = put_load(1, gaddr(la, 2), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
    id1 = put_load(0, gaddr(la, 1), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 0, 16'h0, "bit 0: capability load on a granule of the line without bytes");
    expect_answer(id1, 2, 16'hFFFF, "bit 0: plain load on a full tagged granule");
    expect_no_drain(40, "bit 0 loads");
    cfg_read(REG_RETRIES, r0);
    write_ctrl_bits(1'b0, 1'b1);
    tick(2);

    // Plain loads first: they must leave both entries as they are
    for (int g = 0; g < 4; g++) begin
      id = put_load(g % 2, gaddr(la, g), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
      expect_answer(id, g == 1 ? 2 : (g == 2 ? 0 : 1), g == 0 ? 16'h00FF : (g == 2 ? 16'h0 : 16'hFFFF),
                    $sformatf("bit 2: plain load on granule %0d of a line match", g));
    end
    id = put_load(1, region_granule(rx, 4), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, tag ? 2 : 1, 16'h0, "bit 2: plain load on a tag holder only");
    expect_no_drain(40, "bit 2 with plain loads only");
    expect_retries(r0, 0, "bit 2 with plain loads only");
    expected = 0;
    for (int g = 0; g < 4; g++) begin
      id = put_load(1 - g % 2, gaddr(la, g), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
      expect_answer(id, 3, 16'h0, $sformatf("bit 2: capability load on granule %0d of a line match", g));
      expected++;
    end
    id = put_load(0, region_granule(rx, 4), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
    id1 = put_load(1, region_granule(rx, 5), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 3, 16'h0, "bit 2: capability load on a tag holder only");
    expect_answer(id1, 0, 16'h0, "bit 2: capability load on the tag entry's line, granule not held");
    id = put_load(0, gaddr(la + 42'd1, 0), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
    id1 = put_load(1, gaddr(la + 42'd1, 1), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 0, 16'h0, "bit 2: capability load with neither");
    expect_answer(id1, 0, 16'h0, "bit 2: plain load with neither");
    expected++;
    expect_retries(r0, expected, "bit 2 capability loads");
    $display("RETRIES rose by %0d for %0d capability loads retried for NO_CAP_FORWARD", expected, expected);
    phase("retried entries drain without another cause");
    expect_drain_begins(20, "line and tag entry after retries for NO_CAP_FORWARD");
    release_eligible("line and tag entry made eligible by NO_CAP_FORWARD");

    phase("capability replay after the drain");
    id = put_load(0, gaddr(la, 1), 1'b1, 1'b1, cyc + 1, EXP_NO_FORWARD);
    id1 = put_load(1, region_granule(rx, 4), 1'b1, 1'b1, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 0, 16'h0, "replayed capability load after its line drained");
    expect_answer(id1, 0, 16'h0, "replayed capability load after its tag entry drained");

    // Only the refusal can make the younger tag entry eligible: the
    // capability load is answered with data at bit 0
    phase("open tag entry of the region made eligible by a capability load's line match");
    dr_mode = RDY_ZERO;
    tg_mode = RDY_ZERO;
    lb = 42'hD00100;
    put_store(gaddr(lb, 2), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
    put_store(gaddr(lb + 42'd5, 0), 16'h0, '0, 1'b1, 1'b1, 0);
    wait_stores();
    tick(3);
    id = put_load(1, gaddr(lb, 2), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 2, 16'hFFFF, "bit 2: plain load beside an open tag entry");
    expect_no_drain(20, "line and tag entry, bit 2, plain load");
    id = put_load(0, gaddr(lb, 2), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
    expect_answer(id, 3, 16'h0, "bit 2: capability load on a full tagged granule beside an open tag entry");
    release_eligible("tag entry made eligible by a capability load of another line in its region");

    // NO_FORWARD governs: a plain load is retried whenever it is 1
    phase("NO_CAP_FORWARD with and without NO_FORWARD");
    for (int variant = 0; variant < 4; variant++) begin
      bit nf;
      bit ncf;
      nf = variant[1];
      ncf = variant[0];
      write_ctrl_bits(nf, ncf);
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      la = 42'hD10000 + 42'(variant * 4);
      put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
      wait_stores();
      tick(3);
      id1 = put_load(variant % 2, gaddr(la, 1), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
      expect_answer(id1, nf ? 3 : 2, nf ? 16'h0 : 16'hFFFF, $sformatf("NO_FORWARD %0d NO_CAP_FORWARD %0d: plain load", nf, ncf));
      if (nf) expect_drain_begins(20, "entry behind a plain load refused by NO_FORWARD");
      else expect_no_drain(20, "entry behind a forwarded plain load");
      id = put_load(1 - variant % 2, gaddr(la, 1), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
      expect_answer(id, (nf || ncf) ? 3 : 2, (nf || ncf) ? 16'h0 : 16'hFFFF,
                    $sformatf("NO_FORWARD %0d NO_CAP_FORWARD %0d: capability load", nf, ncf));
      if (nf || ncf) expect_drain_begins(20, "entry behind a refused capability load");
      else expect_no_drain(40, "entry behind a forwarded capability load");
      $display("NO_FORWARD %0d NO_CAP_FORWARD %0d: plain load status %0d, capability load status %0d", nf, ncf, ans_status[id1], ans_status[id]);
      write_ctrl_bits(1'b0, 1'b0);
      ports_release_and_settle();
    end

    // A write at clk_cfg edge E applies from loads presented in core cycle
    // E. Variants 2 and 3 move NO_FORWARD and NO_CAP_FORWARD the opposite
    // way at one edge, so pipe 0 stays refused only if both bits switch at
    // the same load.
    phase("first load that sees a write of NO_CAP_FORWARD");
    for (int variant = 0; variant < 6; variant++) begin
      case (variant)
        0: begin nf_before = 0; ncf_before = 0; nf_after = 0; ncf_after = 1; end
        1: begin nf_before = 0; ncf_before = 1; nf_after = 0; ncf_after = 0; end
        2: begin nf_before = 1; ncf_before = 0; nf_after = 0; ncf_after = 1; end
        3: begin nf_before = 0; ncf_before = 1; nf_after = 1; ncf_after = 0; end
        4: begin nf_before = 0; ncf_before = 0; nf_after = 1; ncf_after = 1; end
        default: begin nf_before = 1; ncf_before = 1; nf_after = 0; ncf_after = 0; end
      endcase
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      write_ctrl_bits(nf_before, ncf_before);
      la = 42'hD20000 + 42'(variant * 4);
      put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
      put_store(gaddr(la, 0), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
      wait_stores();
      tick(3 + variant % 2);
      c0 = cyc + 3;
      capability_window(c0, 24, la, ids0, ids1);
      wait_until_cycle(c0 + 4);
      id = axi_write_start(REG_CTRL, {29'd0, ncf_after, nf_after, 1'b0}, 4'hF, variant % 3, variant % 2, 0);
      axi_wait(id, resp);
      e_core = core_at_cfg[axi_edge[id]];
      switch_of_window(c0, 24, nf_before || ncf_before, ids0, first0);
      switch_of_window(c0, 24, nf_before, ids1, first1);
      $display("CTRL %0d%0d -> %0d%0d (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge %0d (clk_core edge %0d): capability loads switch at cycle %0d, plain loads at %0d",
               ncf_before, nf_before, ncf_after, nf_after, axi_edge[id], e_core, first0, first1);
      expect_switch(first0, (nf_before || ncf_before) != (nf_after || ncf_after), e_core, $sformatf("variant %0d capability loads", variant));
      expect_switch(first1, nf_before != nf_after, e_core, $sformatf("variant %0d plain loads", variant));
      release_eligible("entries of the write window");
    end
    write_ctrl_bits(1'b0, 1'b0);

    // rst_cfg_n clears NO_CAP_FORWARD at the third clk_cfg edge after its
    // fall, alone and beside NO_FORWARD
    phase("configuration reset alone while NO_CAP_FORWARD is 1");
    for (int variant = 0; variant < 2; variant++) begin
      write_ctrl_bits(variant == 1, 1'b1);
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      la = 42'hD30000 + 42'(variant * 4);
      put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
      put_store(gaddr(la, 0), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
      wait_stores();
      tick(3);
      c0 = cyc + 3;
      capability_window(c0, 40, la, ids0, ids1);
      wait_until_cycle(c0 + 8);
      @(posedge clk_cfg);
      l0 = cyc;
      #0.2;
      cfg_reset_now();
      repeat (8) @(posedge clk_cfg);
      #0.2;
      rst_cfg_n = 1'b1;
      wait_cfg_up();
      switch_of_window(c0, 40, 1'b1, ids0, first0);
      switch_of_window(c0, 40, variant == 1, ids1, first1);
      $display("rst_cfg_n fell after clk_core edge %0d with CTRL %h: third clk_cfg edge at clk_core edge %0d, capability loads answered from cycle %0d, plain loads switch at %0d",
               l0, variant == 1 ? 6 : 4, nf_reset_cycle, first0, first1);
      expect_switch(first0, 1'b1, nf_reset_cycle, $sformatf("variant %0d capability loads across rst_cfg_n", variant));
      expect_switch(first1, variant == 1, nf_reset_cycle, $sformatf("variant %0d plain loads across rst_cfg_n", variant));
      expect_ctrl(32'h0, "after rst_cfg_n");
      cfg_read(REG_STATUS, d);
      if (d[6:0] != 7'd1) fail($sformatf("STATUS %h after the configuration reset: buffered entry lost", d));
      cfg_write(REG_TIMEOUT, 32'd0);
      cfg_write(REG_WATERMARK, 32'h7F);
      release_eligible("entry made eligible before rst_cfg_n");
    end

    phase("retry reasons 1 and 5 with and without NO_CAP_FORWARD");
    for (int variant = 0; variant < 4; variant++) begin
      write_ctrl_bits(1'b0, variant % 2 == 0);
      dr_mode = RDY_ZERO;
      tg_mode = RDY_ZERO;
      la = 42'hD40000 + 42'(variant * 4);
      put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
      wait_stores();
      tick(3);
      c0 = cyc + 3;
      if (variant < 2) begin
        put_store(gaddr(la, 2), 16'hFFFF, rnd128(), 1'b0, 1'b0, c0);
        id = put_load(variant % 2, gaddr(la, 1), 1'b1, 1'b0, c0, EXP_RETRY);
        wait_stores();
        expect_answer(id, 3, 16'h0, "capability load beside a store to its line");
      end else begin
        id1 = put_load(0, gaddr(la + 42'd2, 1), 1'b0, 1'b0, c0, EXP_FORWARD);
        id = put_load(1, gaddr(la, 1), 1'b1, 1'b0, c0, EXP_RETRY);
        expect_answer(id1, 0, 16'h0, "pipe 0 on a line that no entry holds");
        expect_answer(id, 3, 16'h0, "pipe 1 capability load on the offset of pipe 0");
      end
      if (variant % 2 == 0) expect_drain_begins(20, $sformatf("open entry behind reasons %0d and 6", variant < 2 ? 1 : 5));
      else expect_no_drain(100, $sformatf("reason %0d alone", variant < 2 ? 1 : 5));
      write_ctrl_bits(1'b0, 1'b0);
      ports_release_and_settle();
    end

    // Replays are never refused a bank, so a line whose staging needs bank 0
    // drains only if capability replays refused by NO_CAP_FORWARD leave that
    // bank free.
    phase("capability replays refused by NO_CAP_FORWARD leave the drain's bank free");
    write_ctrl_bits(1'b0, 1'b1);
    dr_mode = RDY_ONE;
    tg_mode = RDY_ONE;
    la = 42'hD50000;
    put_store(gaddr(la, 0), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
    put_store(gaddr(la + 42'd1, 0), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
    wait_stores();
    tick(3);
    l0 = lines_drained;
    c0 = cyc + 1;
    for (int i = 0; i < 150; i++) void'(put_load(0, gaddr(la + 42'd1, 0), 1'b1, 1'b1, c0 + i, EXP_ANY));
    tick(10);
    wait_line(l0, 30, "older line beside capability replays refused by NO_CAP_FORWARD");
    if (load_q0.size() == 0) fail("the replays ended before the older line drained");
    while (load_q0.size() != 0) tick(1);
    tick(8);
    wait_empty("capability replays on the drain's bank");
    write_ctrl_bits(1'b0, 1'b0);

    phase("random traffic with NO_FORWARD and NO_CAP_FORWARD toggled");
    line_pool.delete();
    for (int l = 0; l < 8; l++) line_pool.push_back(42'hD60000 + 42'(l * 3));
    cfg_write(REG_TIMEOUT, 32'd40);
    st_gap_pct = 30;
    ld_cap_pct = 50;
    random_tag_only_pct = 25;
    st_mode = ST_RANDOM;
    ld_mode = LD_RANDOM;
    dr_mode = RDY_RANDOM;
    tg_mode = RDY_RANDOM;
    rdy_pct = 50;
    ctrl_toggling = 1'b1;
    tick(3000);
    ctrl_toggling = 1'b0;
    write_ctrl_bits(1'b0, 1'b0);
    report_loads("toggled traffic");
    $display("%0d retries for NO_FORWARD, %0d for NO_CAP_FORWARD alone", nf_retries, ncf_retries);
    cfg_write(REG_TIMEOUT, 32'd64);
    drain_all("no_cap_forward");
  endtask

  // Write NO_FORWARD and NO_CAP_FORWARD at random times while ctrl_toggling is 1
  initial begin
    forever begin
      tick(1);
      if (ctrl_toggling && cfg_up && rst_cfg_n && rnd(100) == 0) write_ctrl_bits(rnd(4) == 0, rnd(2) == 0);
    end
  end

  // Start-up reset and run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hD6E8FEB86659FD93);
    void'(rnd64());
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);
    rst_cfg_n = 1'b1;
    wait_core_up();
    wait_cfg_up();
    begin
      logic [31:0] d;
      cfg_read(REG_PARAMS, d);
    end
    $display("LINE_ENTRIES %0d", line_entries);
    split_runs(test_name, run_names);
    foreach (run_names[i]) begin
      case (run_names[i])
        "workload": run_workload();
        "random": run_random();
        "capability": run_capability();
        "contention": run_contention();
        "visibility": run_visibility();
        "flush": run_flush();
        "config": run_config();
        "resets": run_resets();
        "requests": run_requests();
        "ordering": run_ordering();
        "no_forward": run_no_forward();
        "no_cap_forward": run_no_cap_forward();
        default: fail($sformatf("unknown run %s", run_names[i]));
      endcase
    end
    finish_run();
  end

endmodule
