diff --git a/tb/stb_invariants.sv b/tb/stb_invariants.sv
index 366ebb7..831dd95 100644
--- a/tb/stb_invariants.sv
+++ b/tb/stb_invariants.sv
@@ -96,4 +96,17 @@ module stb_invariants #(
       else $error("bank %0d writes from registers that were not loaded at the edge before", g);
   end
 
+  // Read no bank for a load that NO_FORWARD refused in its lookup
+  refused_no_bank0: assert property (@(posedge clk) disable iff (reset_sync || !armed)
+    $past(vanth_stb.u_load0.look_valid && vanth_stb.cfg_no_forward &&
+          (|vanth_stb.u_load0.line_hit || vanth_stb.u_load0.holder[0] || vanth_stb.u_load0.holder[2] || vanth_stb.u_load0.holder[4]))
+      |-> !vanth_stb.u_load0.bank_request)
+    else $error("pipe 0 load refused by NO_FORWARD requests bank %0d", vanth_stb.u_load0.bank_granule);
+
+  refused_no_bank1: assert property (@(posedge clk) disable iff (reset_sync || !armed)
+    $past(vanth_stb.u_load1.look_valid && vanth_stb.cfg_no_forward &&
+          (|vanth_stb.u_load1.line_hit || vanth_stb.u_load1.holder[0] || vanth_stb.u_load1.holder[2] || vanth_stb.u_load1.holder[4]))
+      |-> !vanth_stb.u_load1.bank_request)
+    else $error("pipe 1 load refused by NO_FORWARD requests bank %0d", vanth_stb.u_load1.bank_granule);
+
 endmodule
diff --git a/tb/vanth_stb_tb.sv b/tb/vanth_stb_tb.sv
index 9d11726..72614bd 100644
--- a/tb/vanth_stb_tb.sv
+++ b/tb/vanth_stb_tb.sv
@@ -7,6 +7,7 @@ module vanth_stb_tb;
   localparam int EXP_ANY = 0;
   localparam int EXP_RETRY = 1;
   localparam int EXP_FORWARD = 2;
+  localparam int EXP_NO_FORWARD = 3;
 
   // Load origins
   localparam int ORG_DIRECTED = 0;
@@ -280,6 +281,10 @@ module vanth_stb_tb;
     int origin;
     bit allow_retry;
     bit must_retry;
+    bit forward_only;
+    bit exact;
+    bit held_sure;
+    bit held_might;
     logic [127:0] exp_data;
     logic [127:0] l1d_data;
     bit exp_tag;
@@ -297,6 +302,7 @@ module vanth_stb_tb;
   int ans_status[int];
   logic [127:0] ans_data[int];
   logic [15:0] ans_mask[int];
+  int unsigned ans_load_cycle[int];
   int ld_mode = LD_OFF;
   int ld_cap_pct = 25;
   int ld_same_offset_pct = 3;
@@ -324,6 +330,21 @@ module vanth_stb_tb;
   int unsigned retry_hist[int unsigned];
   int max_latency = 0;
 
+  // NO_FORWARD as loads see it: value nf_value[i] from core cycle nf_from[i]
+  int unsigned nf_from[$] = '{0};
+  bit nf_value[$] = '{1'b0};
+  int cfg_low_edges = 0;
+  int unsigned nf_reset_cycle = 0;
+  int unsigned held_write_core = 0;
+  int unsigned nf_retries = 0;
+  bit nf_toggling = 1'b0;
+
+  // Last store and last beat per line, region and granule, for held lines and tags
+  int unsigned last_data_line[longint];
+  int unsigned last_tag_only_granule[longint];
+  int unsigned last_line_beat[longint];
+  int unsigned last_region_beat[longint];
+
   // Drain ports
   int dr_mode = RDY_ONE;
   int tg_mode = RDY_ONE;
@@ -461,6 +482,10 @@ module vanth_stb_tb;
     line_done.delete();
     last_store_line.delete();
     last_store_region.delete();
+    last_data_line.delete();
+    last_tag_only_granule.delete();
+    last_line_beat.delete();
+    last_region_beat.delete();
     store_q.delete();
     load_q0.delete();
     load_q1.delete();
@@ -480,6 +505,42 @@ module vanth_stb_tb;
     first_ready_load = 1'b0;
   endtask
 
+  function automatic bit nf_for_load(int unsigned n);
+    for (int i = nf_from.size() - 1; i >= 0; i--)
+      if (nf_from[i] <= n) return nf_value[i];
+    return 1'b0;
+  endfunction
+
+  // Judge whether the block holds a line match or a tag holder for a load of
+  // cycle n. Sure: a data store to the line, or a tag-only store to the
+  // granule, taken before cycle n with no beat of its line or region accepted
+  // since. Might: such a store taken since st_empty was last 1.
+  function automatic bit held_sure(logic [47:4] a, int unsigned n);
+    longint kl;
+    longint kg;
+    longint kr;
+    kl = line_key(a[47:6]);
+    kg = gran_key(a);
+    kr = region_key(a[47:10]);
+    if (last_data_line.exists(kl) && last_data_line[kl] < n &&
+        !(last_line_beat.exists(kl) && last_line_beat[kl] >= last_data_line[kl]))
+      return 1'b1;
+    if (last_tag_only_granule.exists(kg) && last_tag_only_granule[kg] < n &&
+        !(last_region_beat.exists(kr) && last_region_beat[kr] >= last_tag_only_granule[kg]))
+      return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit held_might(logic [47:4] a);
+    longint kl;
+    longint kg;
+    kl = line_key(a[47:6]);
+    kg = gran_key(a);
+    if (store_taken_now && (store_now_rec.addr[47:6] == a[47:6] || (store_now_rec.tag_only && store_now_rec.addr == a))) return 1'b1;
+    if (last_data_line.exists(kl) && last_data_line[kl] >= last_empty_cycle) return 1'b1;
+    return last_tag_only_granule.exists(kg) && last_tag_only_granule[kg] >= last_empty_cycle;
+  endfunction
+
   // Record a load presented in cycle n
   task automatic record_load(int p, int unsigned n, bit v, logic [47:4] a, bit cap, bit rep, int id, int org, int expect_answer, bit strict);
     flight_t f;
@@ -497,6 +558,10 @@ module vanth_stb_tb;
     f.tc_tag_now = tc_tag_of(gran_key(a));
     f.must_retry = (expect_answer == EXP_RETRY);
     f.allow_retry = !load_quiet(a, cap);
+    f.forward_only = (expect_answer == EXP_FORWARD);
+    f.exact = (expect_answer == EXP_NO_FORWARD);
+    f.held_sure = held_sure(a, n);
+    f.held_might = held_might(a);
     if (p == 1 && ld0_valid && ld0_addr[5:4] == a[5:4]) begin
       f.must_retry = 1'b1;
       f.allow_retry = 1'b1;
@@ -505,7 +570,7 @@ module vanth_stb_tb;
       if (org == ORG_ROTATING) f.allow_retry = 1'b0;
       if (org == ORG_ADVERSARIAL || org == ORG_CONSECUTIVE) f.allow_retry = !rep;
     end
-    if (expect_answer == EXP_FORWARD) f.allow_retry = 1'b0;
+    if (expect_answer == EXP_FORWARD || expect_answer == EXP_NO_FORWARD) f.allow_retry = 1'b0;
     if (f.must_retry) f.allow_retry = 1'b1;
     if (p == 0) flight0[n % 8] = f;
     else flight1[n % 8] = f;
@@ -522,6 +587,9 @@ module vanth_stb_tb;
     bit due;
     logic [127:0] seen;
     bit tag_seen;
+    bit nf;
+    bit must;
+    bit allow;
     due = f.valid && f.cycle + 5 == n;
     if (!fv && (fd != '0 || fm != '0 || fs != '0))
       fail($sformatf("fw%0d outputs are not 0 while fw%0d_valid is 0", p, p));
@@ -534,19 +602,31 @@ module vanth_stb_tb;
       return;
     end
     answers++;
+
+    // Add retry reason 6 with the value of NO_FORWARD in the load's lookup
+    nf = nf_for_load(f.cycle);
+    must = f.must_retry || (nf && f.held_sure);
+    allow = f.allow_retry || must || (nf && f.held_might && !f.forward_only);
+    if (f.exact) begin
+      if (nf && f.held_sure != f.held_might)
+        fail($sformatf("pipe %0d load of cycle %0d (addr %h): the bench cannot tell whether the block holds its line", p, f.cycle, {f.addr, 4'b0}));
+      allow = must;
+    end
     if (f.id != 0) begin
       ans_status[f.id] = int'(fs);
       ans_data[f.id] = fd;
       ans_mask[f.id] = fm;
+      ans_load_cycle[f.id] = f.cycle;
     end
     if (fs == 2'd3) begin
       retries++;
       retries_since_reset++;
       if (in_window) window_retries++;
       if (f.replay) retry_replays++;
-      if (!f.allow_retry)
-        fail($sformatf("pipe %0d load of cycle %0d (addr %h cap %0d replay %0d origin %0d) retried with no reason that allows it",
-                       p, f.cycle, {f.addr, 4'b0}, f.cap, f.replay, f.origin));
+      if (nf && f.held_might) nf_retries++;
+      if (!allow)
+        fail($sformatf("pipe %0d load of cycle %0d (addr %h cap %0d replay %0d origin %0d NO_FORWARD %0d) retried with no reason that allows it",
+                       p, f.cycle, {f.addr, 4'b0}, f.cap, f.replay, f.origin, nf));
       if (fd != '0 || fm != '0) fail($sformatf("pipe %0d retry answer carries data or mask", p));
       if (ld_replay_on && f.origin != ORG_DIRECTED) begin
         if (p == 0) replay_q0.push_back(f.addr);
@@ -557,9 +637,9 @@ module vanth_stb_tb;
     answers_ok++;
     if (in_window) window_loads_ok++;
     if (int'(n - f.cycle) > max_latency) max_latency = int'(n - f.cycle);
-    if (f.must_retry)
-      fail($sformatf("pipe %0d load of cycle %0d (addr %h cap %0d) must be retried, answered status %0d mask %h",
-                     p, f.cycle, {f.addr, 4'b0}, f.cap, fs, fm));
+    if (must)
+      fail($sformatf("pipe %0d load of cycle %0d (addr %h cap %0d NO_FORWARD %0d) must be retried, answered status %0d mask %h",
+                     p, f.cycle, {f.addr, 4'b0}, f.cap, nf, fs, fm));
     if ((fd & ~expand16(fm)) != '0) fail($sformatf("pipe %0d forwards nonzero bytes outside its mask", p));
     seen = (fd & expand16(fm)) | (f.l1d_data & ~expand16(fm));
     if (seen != f.exp_data)
@@ -580,6 +660,7 @@ module vanth_stb_tb;
     is_set = 1'b0;
     tag_beats++;
     last_beat_cycle = n;
+    last_region_beat[region_key(tg_addr)] = n;
     if (seq_state == SEQ_DATA) begin
       shifted = tg_mask >> (4 * int'(seq_line[9:6]));
       is_set = tg_addr == seq_line[47:10] && tg_mask != '0 && (tg_mask & ~lane_mask(seq_line)) == '0 &&
@@ -689,6 +770,7 @@ module vanth_stb_tb;
     lines_drained++;
     line_cycles.push_back(n);
     last_beat_cycle = n;
+    last_line_beat[line_key(dr_addr)] = n;
     for (int g = 0; g < 4; g++) gmask[g] = |dr_be[16*g +: 16];
     clear = 4'b0;
     if (dr_be == '0) fail($sformatf("data beat for line %h has no byte enable", {dr_addr, 6'b0}));
@@ -930,7 +1012,9 @@ module vanth_stb_tb;
         last_store_region[region_key(st_addr[47:10])] = n;
         if (st_tag_only) begin
           ref_tag[gran_key(st_addr)] = st_tag;
+          last_tag_only_granule[gran_key(st_addr)] = n;
         end else if (st_be != '0) begin
+          last_data_line[line_key(st_addr[47:6])] = n;
           for (int b = 0; b < 16; b++)
             if (st_be[b]) ref_mem[byte_key(st_addr, b)] = st_data[8*b +: 8];
           ref_tag[gran_key(st_addr)] = (st_be == 16'hFFFF) ? st_tag : 1'b0;
@@ -1101,7 +1185,7 @@ module vanth_stb_tb;
 
   function automatic logic [31:0] reg_field_mask(logic [7:0] a);
     case ({a[7:2], 2'b00})
-      REG_CTRL: return 32'h1;
+      REG_CTRL: return 32'h3;
       REG_WATERMARK: return 32'h7F;
       REG_TIMEOUT: return 32'hFFFF;
       default: return 32'h0;
@@ -1188,7 +1272,30 @@ module vanth_stb_tb;
     if (!rst_cfg_n) begin
       if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
         fail("configuration readies or valids not forced low during rst_cfg_n");
+
+      // Clear NO_FORWARD at the third clk_cfg edge after the fall
+      cfg_low_edges = cfg_was_low ? cfg_low_edges + 1 : 1;
+      if (cfg_low_edges == 3) begin
+        nf_from.push_back(core_at_cfg[e]);
+        nf_value.push_back(1'b0);
+        nf_reset_cycle = core_at_cfg[e];
+      end
       if (!cfg_was_low) begin
+        // A write whose address and data were both held at the fall is
+        // still performed at this edge, and holds until the third edge
+        if (wr_busy && aw_held && w_held && !prev_bvalid) begin
+          held_write_core = core_at_cfg[e];
+          if (reg_writable(wr_cur.addr)) begin
+            old_value = reg_value_now(wr_cur.addr);
+            bytes = {{8{wr_cur.strb[3]}}, {8{wr_cur.strb[2]}}, {8{wr_cur.strb[1]}}, {8{wr_cur.strb[0]}}};
+            new_value = ((old_value & ~bytes) | (wr_cur.data & bytes)) & reg_field_mask(wr_cur.addr);
+            reg_events.push_back('{edge_at: e, kind: 0, addr: wr_cur.addr, value: new_value});
+            if ({wr_cur.addr[7:2], 2'b00} == REG_CTRL) begin
+              nf_from.push_back(core_at_cfg[e]);
+              nf_value.push_back(new_value[1]);
+            end
+          end
+        end
         reg_events.push_back('{edge_at: e, kind: 1, addr: 8'h0, value: 32'h0});
         if (wr_busy) axi_resp[wr_cur.id] = -1;
         if (rd_busy) axi_resp[rd_cur.id] = -1;
@@ -1276,6 +1383,10 @@ module vanth_stb_tb;
             bytes = {{8{wr_cur.strb[3]}}, {8{wr_cur.strb[2]}}, {8{wr_cur.strb[1]}}, {8{wr_cur.strb[0]}}};
             new_value = ((old_value & ~bytes) | (wr_cur.data & bytes)) & reg_field_mask(wr_cur.addr);
             reg_events.push_back('{edge_at: e - 1, kind: 0, addr: wr_cur.addr, value: new_value});
+            if ({wr_cur.addr[7:2], 2'b00} == REG_CTRL) begin
+              nf_from.push_back(core_at_cfg[e - 1]);
+              nf_value.push_back(new_value[1]);
+            end
             if (axi_bresp != 2'd0) fail($sformatf("write of offset %h answered with resp %0d", wr_cur.addr, axi_bresp));
           end else if (axi_bresp != 2'd2) begin
             fail($sformatf("write of offset %h answered with resp %0d, expected SLVERR", wr_cur.addr, axi_bresp));
@@ -1696,6 +1807,7 @@ module vanth_stb_tb;
     st_gap_pct = 20;
     ld_cap_pct = 30;
     phase("random traffic, ready held");
+    nf_toggling = 1'b1;
     st_mode = ST_RANDOM;
     ld_mode = LD_RANDOM;
     tick(2500);
@@ -1740,6 +1852,9 @@ module vanth_stb_tb;
     st_flush = 1'b1;
     tick(800);
     st_flush = 1'b0;
+    nf_toggling = 1'b0;
+    write_no_forward(1'b0);
+    $display("%0d retries for NO_FORWARD", nf_retries);
     drain_all("random");
   endtask
 
@@ -3011,6 +3126,698 @@ module vanth_stb_tb;
     drain_all("ordering");
   endtask
 
+  // NO_FORWARD
+  task automatic write_no_forward(bit value);
+    cfg_write(REG_CTRL, {30'd0, value, 1'b0});
+  endtask
+
+  task automatic expect_drain_begins(int limit, string label);
+    int k;
+    k = 0;
+    while (!tg_valid && !dr_valid && k < limit) begin
+      tick(1);
+      k++;
+    end
+    if (!tg_valid && !dr_valid) fail($sformatf("%s: no entry began to drain within %0d cycles", label, limit));
+  endtask
+
+  task automatic expect_no_drain(int cycles, string label);
+    int unsigned l0;
+    int unsigned t0;
+    l0 = lines_drained;
+    t0 = tag_beats;
+    tick(cycles);
+    if (tg_valid || dr_valid || lines_drained != l0 || tag_beats != t0) fail($sformatf("%s: an entry began to drain", label));
+  endtask
+
+  // Release the drain ports without a flush, so only eligible entries leave
+  task automatic release_eligible(string label);
+    dr_mode = RDY_ONE;
+    tg_mode = RDY_ONE;
+    wait_empty(label);
+  endtask
+
+  task automatic expect_retries(logic [31:0] start_count, int count, string label);
+    logic [31:0] d;
+    tick(8);
+    cfg_read(REG_RETRIES, d);
+    if (d - start_count != 32'(count)) fail($sformatf("%s: RETRIES rose by %0d, expected %0d", label, d - start_count, count));
+  endtask
+
+  // Loads in every cycle around a NO_FORWARD write or a rst_cfg_n; pipe 0 on
+  // a line match without bytes, pipe 1 on a granule that only a tag entry holds
+  task automatic load_window(int unsigned c0, int count, logic [47:6] l, logic [47:10] r, ref int ids0[64], ref int ids1[64]);
+    for (int i = 0; i < count; i++) begin
+      ids0[i] = put_load(0, gaddr(l, 1 + i % 3), i % 4 == 3, 1'b0, c0 + i, EXP_NO_FORWARD);
+      ids1[i] = put_load(1, region_granule(r, 8), 1'b0, 1'b0, c0 + i, EXP_NO_FORWARD);
+    end
+  endtask
+
+  // Find the first load of the window answered the other way, from cycle c0
+  task automatic edge_of_window(int unsigned c0, int count, bit refused_first, ref int ids0[64], ref int ids1[64], output int unsigned first);
+    int st;
+    first = 0;
+    for (int i = 0; i < count; i++) begin
+      wait_answer(ids0[i], st);
+      if ((st == 3) != refused_first && first == 0) first = c0 + i;
+      if ((st == 3) != (ans_status[ids1[i]] == 3))
+        fail($sformatf("pipes differ on the load of cycle %0d: status %0d and %0d", c0 + i, st, ans_status[ids1[i]]));
+    end
+  endtask
+
+  // Wait for the next data beat that the line port accepts
+  task automatic next_data_beat(int limit, string label, output logic [47:6] l, output logic [63:0] be);
+    int k;
+    k = 0;
+    while (!(dr_valid && dr_ready) && k < limit) begin
+      tick(1);
+      k++;
+    end
+    if (!(dr_valid && dr_ready)) fail($sformatf("%s: no data beat within %0d cycles", label, limit));
+    l = dr_addr;
+    be = dr_be;
+    tick(1);
+  endtask
+
+  // A load refused by NO_FORWARD makes its own open entries eligible, whatever
+  // load follows or precedes it on the same pipe: an unmatched load in the
+  // next or the previous cycle neither takes that over nor adds an entry
+  task automatic run_refused_beside_unmatched();
+    logic [47:6] la;
+    logic [47:6] lc;
+    logic [47:6] lu;
+    logic [47:10] rx;
+    logic [47:6] l;
+    logic [63:0] be;
+    logic [31:0] d;
+    logic [31:0] r0;
+    int id_r;
+    int id_u;
+    int unsigned t;
+    int unsigned t_r;
+    int unsigned offer;
+    int unsigned tags0;
+    bit tag;
+    bit offer_line;
+    bit offer_tag;
+    logic [47:10] offer_region;
+    phase("refused load beside an unmatched load on the same pipe");
+    write_no_forward(1'b1);
+    for (int p = 0; p < 2; p++) begin
+      for (int v = 0; v < 3; v++) begin
+        // v 0: refused on a line match in t, unmatched in t+1
+        // v 1: unmatched in t, refused on a line match in t+1
+        // v 2: refused on a tag holder only in t, unmatched in t+1
+        dr_mode = RDY_ZERO;
+        tg_mode = RDY_ZERO;
+        la = 42'hC90000 + 42'(p * 64 + v * 8);
+        lc = la + 42'd1;
+        lu = la + 42'd2;
+        rx = 38'h324100 + 38'(p * 4 + v);
+        // The refused load's entry is older than a line entry that must stay
+        if (v == 2) begin
+          tag = !init_tag(gran_key(region_granule(rx, 4)));
+          put_store(region_granule(rx, 4), 16'h0, '0, tag, 1'b1, 0);
+        end else begin
+          put_store(gaddr(la, 0), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
+        end
+        wait_stores();
+        put_store(gaddr(lc, 0), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
+        wait_stores();
+        tick(3);
+        cfg_read(REG_RETRIES, r0);
+        t = cyc + 2;
+        t_r = v == 1 ? t + 1 : t;
+        if (v == 1) begin
+          id_u = put_load(p, gaddr(lu, 1), 1'b0, 1'b0, t, EXP_NO_FORWARD);
+          id_r = put_load(p, gaddr(la, 1), 1'b0, 1'b0, t + 1, EXP_NO_FORWARD);
+        end else begin
+          id_r = put_load(p, v == 2 ? region_granule(rx, 4) : gaddr(la, 1), 1'b0, 1'b0, t, EXP_NO_FORWARD);
+          id_u = put_load(p, gaddr(lu, 1), 1'b0, 1'b0, t + 1, EXP_NO_FORWARD);
+        end
+        offer = 0;
+        offer_line = 1'b0;
+        offer_tag = 1'b0;
+        offer_region = '0;
+        while (cyc < t + 14) begin
+          if (offer == 0 && (tg_valid || dr_valid)) begin
+            offer = cyc;
+            offer_line = dr_valid;
+            offer_tag = tg_valid;
+            offer_region = tg_addr;
+          end
+          tick(1);
+        end
+        expect_answer(id_r, 3, 16'h0, $sformatf("pipe %0d variant %0d: refused load", p, v));
+        expect_answer(id_u, 0, 16'h0, $sformatf("pipe %0d variant %0d: unmatched load", p, v));
+        if (ans_load_cycle[id_r] != t_r || ans_load_cycle[id_u] != (v == 1 ? t : t + 1))
+          fail($sformatf("pipe %0d variant %0d: loads presented in cycles %0d and %0d, not back to back from %0d",
+                         p, v, ans_load_cycle[id_r], ans_load_cycle[id_u], t));
+        // The first beat of either kind of entry is a tag beat of its region:
+        // a line entry's clear beat, or a tag entry's only beat
+        if (offer == 0)
+          fail($sformatf("pipe %0d variant %0d: no beat offered by t+%0d", p, v, t + 14 - t_r));
+        else if (offer != t_r + 6 || offer_line || !offer_tag || offer_region != (v == 2 ? rx : la[47:10]))
+          fail($sformatf("pipe %0d variant %0d: first beat offered in t+%0d (line port %0d, tag port %0d, region %h), expected a tag beat of region %h in t+6",
+                         p, v, offer - t_r, offer_line, offer_tag, {offer_region, 10'b0}, {v == 2 ? rx : la[47:10], 10'b0}));
+        expect_retries(r0, 1, $sformatf("pipe %0d variant %0d", p, v));
+
+        // Release the ports: the refused load's entry leaves, the younger
+        // line entry stays
+        tags0 = tag_beats;
+        dr_mode = RDY_ONE;
+        tg_mode = RDY_ONE;
+        if (v != 2) begin
+          next_data_beat(20, "refused load's entry", l, be);
+          if (l != la || be[15:0] != 16'h00FF)
+            fail($sformatf("pipe %0d variant %0d: first data beat has line %h be %h", p, v, {l, 6'b0}, be));
+        end
+        tick(20);
+        if (v == 2 && tag_beats == tags0) fail($sformatf("pipe %0d variant %0d: the tag entry did not drain", p, v));
+        cfg_read(REG_STATUS, d);
+        if (d[6:0] != 7'd1 || d[11:8] != 4'd0)
+          fail($sformatf("pipe %0d variant %0d: STATUS %h after the refused load's entry drained, expected the younger line entry alone", p, v, d));
+        expect_no_drain(40, $sformatf("pipe %0d variant %0d: younger line entry", p, v));
+        if (offer != 0)
+          $display("pipe %0d variant %0d: refused load of cycle %0d, unmatched load of cycle %0d, first beat of the refused load's entry in t+%0d",
+                   p, v, ans_load_cycle[id_r], ans_load_cycle[id_u], offer - t_r);
+        ports_release_and_settle();
+      end
+    end
+    write_no_forward(1'b0);
+  endtask
+
+  // A store to the line of a load retried for reason 2, 3 or 6 lands in the
+  // load's open entry only if it compares before that entry begins to drain
+  task automatic run_store_around_refused_load();
+    int reasons[3] = '{3, 6, 2};
+    logic [47:6] la;
+    logic [47:6] l;
+    logic [63:0] be;
+    logic [31:0] d;
+    int id;
+    int base;
+    int unsigned t;
+    int unsigned offer;
+    string outcome;
+    phase("store to the line in t+1 to t+6 of a load retried for reason 2, 3 or 6");
+    foreach (reasons[r]) begin
+      write_no_forward(reasons[r] == 6);
+      for (int k = 1; k <= 6; k++) begin
+        dr_mode = RDY_ZERO;
+        tg_mode = RDY_ZERO;
+        la = 42'hC80000 + 42'(r * 16 + k);
+        base = 1;
+
+        // Seal an older entry of the line for reason 2
+        if (reasons[r] == 2) begin
+          put_store(gaddr(la, 0), 16'h0001, rnd128(), 1'b0, 1'b0, 0);
+          wait_stores();
+          tick(3);
+          seal_with_flush();
+          tick(2);
+          base = 2;
+        end
+        put_store(gaddr(la, 0), reasons[r] == 2 ? 16'h00F0 : 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
+        wait_stores();
+        tick(3);
+
+        // Load in t, store to another granule of the line in t+k
+        t = cyc + 2;
+        id = put_load(0, gaddr(la, 0), reasons[r] == 3, 1'b0, t, EXP_RETRY);
+        put_store(gaddr(la, 2), 16'hFF00, rnd128(), 1'b0, 1'b0, t + k);
+        offer = 0;
+        while (cyc < t + 12) begin
+          if (offer == 0 && (tg_valid || dr_valid)) offer = cyc;
+          tick(1);
+        end
+        wait_stores();
+        if (last_taken_cycle != t + k) fail($sformatf("reason %0d: store taken in cycle %0d, not t+%0d = %0d", reasons[r], last_taken_cycle, k, t + k));
+        expect_answer(id, 3, 16'h0, $sformatf("reason %0d load", reasons[r]));
+        if (reasons[r] != 2 && offer != t + 6)
+          fail($sformatf("reason %0d: first beat of the eligible entry offered in t+%0d, expected t+6", reasons[r], offer - t));
+
+        // Count entries with the ports stalled
+        tick(4);
+        cfg_read(REG_STATUS, d);
+        if (int'(d[6:0]) != base + (k >= 4 ? 1 : 0))
+          fail($sformatf("reason %0d, store in t+%0d: STATUS counts %0d line entries, expected %0d", reasons[r], k, d[6:0], base + (k >= 4 ? 1 : 0)));
+
+        // Release the ports: only the eligible entry and older ones leave
+        dr_mode = RDY_ONE;
+        tg_mode = RDY_ONE;
+        if (reasons[r] == 2) begin
+          next_data_beat(40, "older entry of reason 2", l, be);
+          if (l != la || be != 64'h1) fail($sformatf("reason 2: first data beat line %h be %h", {l, 6'b0}, be));
+        end
+        next_data_beat(40, "eligible entry", l, be);
+        if (l != la || be[15:0] != (reasons[r] == 2 ? 16'h00F0 : 16'h00FF))
+          fail($sformatf("reason %0d: data beat of the eligible entry has line %h be %h", reasons[r], {l, 6'b0}, be));
+        if ((be[47:32] == 16'hFF00) != (k <= 3))
+          fail($sformatf("reason %0d, store in t+%0d: the eligible entry drained with granule 2 enables %h", reasons[r], k, be[47:32]));
+        tick(20);
+        cfg_read(REG_STATUS, d);
+        if (int'(d[6:0]) != (k >= 4 ? 1 : 0))
+          fail($sformatf("reason %0d, store in t+%0d: STATUS counts %0d line entries after the eligible entry drained", reasons[r], k, d[6:0]));
+        if (be[47:32] == 16'hFF00) outcome = "lands in the eligible entry";
+        else outcome = "allocates a new entry";
+        if (reasons[r] != 2) outcome = {outcome, $sformatf(", eligible entry's first beat offered in t+%0d", offer - t)};
+        $display("reason %0d, store taken in t+%0d: %s", reasons[r], k, outcome);
+        ports_release_and_settle();
+      end
+    end
+    write_no_forward(1'b0);
+  endtask
+
+  // Let rst_cfg_n fall just after the clk_cfg edge that completes the
+  // handshakes of a write, or just before that edge
+  task automatic write_at_cfg_reset(logic [7:0] a, logic [31:0] value, bit after_handshake, output int unsigned fall_cycle);
+    int id;
+    id = axi_write_start(a, value, 4'hF, 0, 0, 0);
+    @(negedge clk_cfg);
+    while (!(axi_awvalid && axi_wvalid && axi_awready && axi_wready)) @(negedge clk_cfg);
+    if (after_handshake) @(posedge clk_cfg);
+    #0.2;
+    fall_cycle = cyc;
+    cfg_reset_now();
+  endtask
+
+  // A write held at the fall of rst_cfg_n is performed at the next clk_cfg
+  // edge and holds until the synchronized reset two edges later
+  task automatic run_write_at_cfg_reset();
+    logic [47:6] la;
+    logic [47:10] rx;
+    logic [31:0] d;
+    int ids0[64];
+    int ids1[64];
+    int unsigned c0;
+    int unsigned fall;
+    int unsigned offer;
+    int unsigned first;
+    int unsigned last;
+    int refused;
+    int st;
+    bit after;
+    string outcome;
+    phase("register write held in the slave when rst_cfg_n falls");
+    for (int variant = 0; variant < 3; variant++) begin
+      after = variant != 1;
+      write_no_forward(1'b0);
+      dr_mode = RDY_ZERO;
+      tg_mode = RDY_ZERO;
+      la = 42'hC90000 + 42'(variant * 4);
+      rx = 38'h309000 + 38'(variant);
+      put_store(gaddr(la, 0), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
+      put_store(region_granule(rx, 8), 16'h0, '0, 1'b1, 1'b1, 0);
+      wait_stores();
+      tick(3);
+
+      // Loads in every cycle across the write and the reset
+      c0 = cyc + 3;
+      load_window(c0, 40, la, rx, ids0, ids1);
+      wait_until_cycle(c0 + 4);
+      held_write_core = 0;
+      write_at_cfg_reset(REG_CTRL, variant == 2 ? 32'h1 : 32'h2, after, fall);
+      offer = 0;
+      for (int i = 0; i < 16; i++) begin
+        if (offer == 0 && (tg_valid || dr_valid)) offer = cyc;
+        tick(1);
+      end
+      @(posedge clk_cfg);
+      #0.2;
+      rst_cfg_n = 1'b1;
+      wait_cfg_up();
+
+      // Find the loads that the held write refused
+      first = 0;
+      last = 0;
+      refused = 0;
+      for (int i = 0; i < 40; i++) begin
+        wait_answer(ids0[i], st);
+        if (st == 3) begin
+          if (refused == 0) first = c0 + i;
+          last = c0 + i;
+          refused++;
+        end
+        if ((st == 3) != (ans_status[ids1[i]] == 3))
+          fail($sformatf("pipes differ on the load of cycle %0d: status %0d and %0d", c0 + i, st, ans_status[ids1[i]]));
+      end
+      if (after)
+        outcome = $sformatf("held, performed at clk_core edge %0d", held_write_core);
+      else
+        outcome = "not taken, dropped";
+      if (refused != 0) outcome = {outcome, $sformatf(", loads of cycles %0d to %0d refused", first, last)};
+      if (offer != 0) outcome = {outcome, $sformatf(", first beat in cycle %0d", offer)};
+      $display("CTRL write of %0d, rst_cfg_n fell in cycle %0d, reset values from clk_core edge %0d: %s",
+               variant == 2 ? 1 : 2, fall, nf_reset_cycle, outcome);
+      if (after && held_write_core != fall + 1) fail($sformatf("held write performed at clk_core edge %0d, fall in cycle %0d", held_write_core, fall));
+      if (!after && held_write_core != 0) fail("a write not taken before rst_cfg_n was performed");
+      if (nf_reset_cycle != fall + (after ? 5 : 4)) fail($sformatf("rst_cfg_n in cycle %0d took effect at clk_core edge %0d", fall, nf_reset_cycle));
+      if (variant == 0 && (refused != 4 || first != held_write_core || last != nf_reset_cycle - 1))
+        fail($sformatf("NO_FORWARD written after the fall refused %0d loads, cycles %0d to %0d", refused, first, last));
+      if (variant != 0 && refused != 0) fail($sformatf("%0d loads refused with NO_FORWARD never written", refused));
+      // The refused loads make the entries eligible, and FLUSH is seen from
+      // the cycle after the edge that performs it
+      if (variant == 0 && offer != first + 6)
+        fail($sformatf("entries of loads refused from cycle %0d: first beat in cycle %0d", first, offer));
+      if (variant == 1 && offer != 0) fail($sformatf("an entry began to drain with no write performed, beat in cycle %0d", offer));
+      if (variant == 2 && offer != held_write_core + 3)
+        fail($sformatf("FLUSH performed at clk_core edge %0d: first beat in cycle %0d", held_write_core, offer));
+      cfg_read(REG_CTRL, d);
+      if (d != 32'h0) fail($sformatf("CTRL reads %h after rst_cfg_n", d));
+      cfg_write(REG_TIMEOUT, 32'd0);
+      cfg_write(REG_WATERMARK, 32'h7F);
+      ports_release_and_settle();
+    end
+  endtask
+
+  task automatic run_no_forward();
+    logic [47:6] la;
+    logic [47:6] lb;
+    logic [47:10] rx;
+    logic [31:0] d;
+    logic [31:0] r0;
+    int ids0[64];
+    int ids1[64];
+    int id;
+    int id1;
+    int st;
+    int resp;
+    int tries;
+    int expected;
+    int unsigned c0;
+    int unsigned e_core;
+    int unsigned first;
+    int unsigned l0;
+    bit tag;
+    cfg_write(REG_TIMEOUT, 32'd0);
+    cfg_write(REG_WATERMARK, 32'h7F);
+
+    phase("CTRL reads back NO_FORWARD");
+    cfg_read(REG_CTRL, d);
+    if (d != 32'h0) fail($sformatf("CTRL reads %h after reset", d));
+    write_no_forward(1'b1);
+    cfg_read(REG_CTRL, d);
+    if (d != 32'h2) fail($sformatf("CTRL reads %h after NO_FORWARD was written", d));
+    id = axi_write_start(REG_CTRL, 32'h0, 4'b1110, 0, 0, 0);
+    axi_wait(id, resp);
+    cfg_read(REG_CTRL, d);
+    if (d != 32'h2) fail($sformatf("CTRL reads %h after a write without strobe 0", d));
+    cfg_write(REG_CTRL, 32'hFFFFFFFF);
+    cfg_read(REG_CTRL, d);
+    if (d != 32'h3) fail($sformatf("CTRL reads %h with FLUSH and NO_FORWARD written", d));
+    cfg_write(REG_CTRL, 32'h1);
+    cfg_read(REG_CTRL, d);
+    if (d != 32'h1) fail($sformatf("CTRL reads %h with FLUSH alone written", d));
+    cfg_write(REG_CTRL, 32'h0);
+
+    phase("line match, tag holder only and neither, bit at 0 then 1");
+    dr_mode = RDY_ZERO;
+    tg_mode = RDY_ZERO;
+    la = 42'hC00000;
+    rx = 38'h300100;
+    put_store(gaddr(la, 0), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
+    put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
+    tag = !init_tag(gran_key(region_granule(rx, 4)));
+    put_store(region_granule(rx, 4), 16'h0, '0, tag, 1'b1, 0);
+    wait_stores();
+    tick(3);
+    id = put_load(0, gaddr(la, 1), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    id1 = put_load(1, gaddr(la, 2), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 2, 16'hFFFF, "bit 0: plain load on a full tagged granule");
+    expect_answer(id1, 0, 16'h0, "bit 0: plain load on a granule of the line without bytes");
+    id = put_load(1, gaddr(la, 1), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    id1 = put_load(0, region_granule(rx, 4), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 2, 16'hFFFF, "bit 0: capability load on a full tagged granule");
+    expect_answer(id1, tag ? 2 : 1, 16'h0, "bit 0: plain load on a granule held by a tag entry");
+    expect_no_drain(40, "bit 0 loads");
+    cfg_read(REG_RETRIES, r0);
+    write_no_forward(1'b1);
+    tick(2);
+    expected = 0;
+    for (int g = 0; g < 4; g++) begin
+      id = put_load(g % 2, gaddr(la, g), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+      id1 = put_load(1 - g % 2, gaddr(la, (g + 2) % 4), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+      expect_answer(id, 3, 16'h0, $sformatf("bit 1: plain load on granule %0d of a line match", g));
+      expect_answer(id1, 3, 16'h0, $sformatf("bit 1: capability load on granule %0d of a line match", (g + 2) % 4));
+      expected += 2;
+    end
+    id = put_load(0, region_granule(rx, 4), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    id1 = put_load(1, region_granule(rx, 6), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 3, 16'h0, "bit 1: plain load on a tag holder only");
+    expect_answer(id1, 0, 16'h0, "bit 1: plain load on a granule of the region that no entry holds");
+    id = put_load(1, region_granule(rx, 4), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    id1 = put_load(0, region_granule(rx, 5), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 3, 16'h0, "bit 1: capability load on a tag holder only");
+    expect_answer(id1, 0, 16'h0, "bit 1: capability load on the tag entry's line, granule not held");
+    id = put_load(0, gaddr(la + 42'd1, 0), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    id1 = put_load(1, gaddr(la + 42'd1, 1), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 0, 16'h0, "bit 1: capability load with neither");
+    expect_answer(id1, 0, 16'h0, "bit 1: plain load with neither");
+    expected += 2;
+    expect_retries(r0, expected, "bit 1 loads");
+    $display("RETRIES rose by %0d for %0d loads retried for NO_FORWARD", expected, expected);
+
+    // The line entry is older than the tag entry, so the tag entry leaves
+    // only if its own retry made it eligible.
+    phase("retried entries drain without another cause");
+    expect_drain_begins(20, "line and tag entry after retries for NO_FORWARD");
+    release_eligible("line and tag entry made eligible by NO_FORWARD");
+
+    phase("replay after the drain");
+    id = put_load(0, gaddr(la, 1), 1'b1, 1'b1, cyc + 1, EXP_NO_FORWARD);
+    id1 = put_load(1, region_granule(rx, 4), 1'b0, 1'b1, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 0, 16'h0, "replayed capability load after its line drained");
+    expect_answer(id1, 0, 16'h0, "replayed load after its tag entry drained");
+
+    phase("open tag entry of the region made eligible by a line match");
+    dr_mode = RDY_ZERO;
+    tg_mode = RDY_ZERO;
+    lb = 42'hC00100;
+    put_store(gaddr(lb, 2), 16'h0F0F, rnd128(), 1'b0, 1'b0, 0);
+    put_store(gaddr(lb + 42'd5, 0), 16'h0, '0, 1'b1, 1'b1, 0);
+    wait_stores();
+    tick(3);
+    expect_no_drain(20, "line and tag entry, bit 1, no load");
+    id = put_load(1, gaddr(lb, 2), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 3, 16'h0, "bit 1: line match beside an open tag entry");
+    release_eligible("tag entry made eligible by a load of another line in its region");
+
+    phase("replays retried until the entry drains");
+    dr_mode = RDY_ONE;
+    tg_mode = RDY_ONE;
+    for (int p = 0; p < 2; p++) begin
+      lb = 42'hC00200 + 42'(p);
+      put_store(gaddr(lb, 3), 16'hFFF0, rnd128(), 1'b0, 1'b0, 0);
+      wait_stores();
+      tick(3);
+      tries = 0;
+      st = 3;
+      while (st == 3 && tries < 40) begin
+        id = put_load(p, gaddr(lb, 3), 1'b0, tries > 0, cyc + 1, EXP_ANY);
+        wait_answer(id, st);
+        tries++;
+      end
+      if (st != 0 || ans_mask[id] != 16'h0) fail($sformatf("pipe %0d: replay after the drain answered status %0d mask %h", p, st, ans_mask[id]));
+      if (tries < 2) fail($sformatf("pipe %0d: first load of a held line was not retried", p));
+      $display("pipe %0d: load answered without retry at try %0d, after its line drained", p, tries);
+    end
+    wait_empty("replays");
+
+    // A write at clk_cfg edge E applies from loads presented in core cycle E
+    phase("first load that sees a write of NO_FORWARD");
+    for (int variant = 0; variant < 6; variant++) begin
+      bit start_value;
+      start_value = variant < 3;
+      dr_mode = RDY_ZERO;
+      tg_mode = RDY_ZERO;
+      write_no_forward(start_value);
+      la = 42'hC10000 + 42'(variant * 4);
+      rx = 38'h301000 + 38'(variant);
+      put_store(gaddr(la, 0), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
+      put_store(region_granule(rx, 8), 16'h0, '0, 1'b1, 1'b1, 0);
+      wait_stores();
+      tick(3 + variant % 2);
+      c0 = cyc + 3;
+      load_window(c0, 24, la, rx, ids0, ids1);
+      wait_until_cycle(c0 + 4);
+      id = axi_write_start(REG_CTRL, {30'd0, !start_value, 1'b0}, 4'hF, variant % 3, variant % 2, 0);
+      axi_wait(id, resp);
+      edge_of_window(c0, 24, start_value, ids0, ids1, first);
+      e_core = core_at_cfg[axi_edge[id]];
+      $display("NO_FORWARD %0d -> %0d performed at clk_cfg edge %0d (clk_core edge %0d): first load answered as %0d presented in cycle %0d",
+               start_value, !start_value, axi_edge[id], e_core, !start_value, first);
+      if (first != e_core) fail($sformatf("NO_FORWARD write at clk_core edge %0d first applied to the load of cycle %0d", e_core, first));
+      release_eligible("entries of the write window");
+    end
+
+    // rst_cfg_n clears NO_FORWARD at the third clk_cfg edge after its fall.
+    // Three line entries are eligible and two drain with the ports stalled,
+    // so the third drains after the reset only because it stayed eligible.
+    phase("configuration reset alone while NO_FORWARD is 1");
+    write_no_forward(1'b1);
+    dr_mode = RDY_ZERO;
+    tg_mode = RDY_ZERO;
+    la = 42'hC20000;
+    rx = 38'h302000;
+    for (int l = 0; l < 3; l++) put_store(gaddr(la + 42'(l), 0), 16'h00F0, rnd128(), 1'b0, 1'b0, 0);
+    put_store(region_granule(rx, 8), 16'h0, '0, 1'b0, 1'b1, 0);
+    wait_stores();
+    tick(3);
+    for (int l = 0; l < 3; l++) begin
+      id = put_load(l % 2, gaddr(la + 42'(l), 2), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+      expect_answer(id, 3, 16'h0, "bit 1 before the configuration reset");
+    end
+    expect_drain_begins(10, "entries made eligible before the configuration reset");
+    cfg_read(REG_STATUS, d);
+    if (d[6:0] != 7'd3 || d[11:8] != 4'd1) fail($sformatf("STATUS %h before the configuration reset", d));
+    c0 = cyc + 3;
+    load_window(c0, 40, la + 42'd2, rx, ids0, ids1);
+    wait_until_cycle(c0 + 8);
+    @(posedge clk_cfg);
+    l0 = cyc;
+    #0.2;
+    cfg_reset_now();
+    $display("rst_cfg_n fell after clk_core edge %0d, which is a clk_cfg edge", l0);
+    repeat (8) @(posedge clk_cfg);
+    #0.2;
+    rst_cfg_n = 1'b1;
+    wait_cfg_up();
+    edge_of_window(c0, 40, 1'b1, ids0, ids1, first);
+    $display("NO_FORWARD cleared by rst_cfg_n: third clk_cfg edge at clk_core edge %0d, first load answered as 0 presented in cycle %0d",
+             nf_reset_cycle, first);
+    if (first != nf_reset_cycle) fail($sformatf("rst_cfg_n cleared NO_FORWARD from the load of cycle %0d, not %0d", first, nf_reset_cycle));
+    cfg_read(REG_CTRL, d);
+    if (d != 32'h0) fail($sformatf("CTRL reads %h after rst_cfg_n", d));
+    cfg_read(REG_STATUS, d);
+    if (d[6:0] != 7'd3 || d[11:8] != 4'd1) fail($sformatf("STATUS %h after the configuration reset: buffered entries lost", d));
+    cfg_write(REG_TIMEOUT, 32'd0);
+    cfg_write(REG_WATERMARK, 32'h7F);
+    release_eligible("entries made eligible before rst_cfg_n");
+
+    phase("retry reason 1 with and without NO_FORWARD");
+    for (int variant = 0; variant < 3; variant++) begin
+      write_no_forward(variant != 1);
+      dr_mode = RDY_ZERO;
+      tg_mode = RDY_ZERO;
+      la = 42'hC30000 + 42'(variant * 4);
+      if (variant != 2) begin
+        put_store(gaddr(la, 0), 16'h00FF, rnd128(), 1'b0, 1'b0, 0);
+        wait_stores();
+        tick(3);
+      end
+      c0 = cyc + 3;
+      put_store(gaddr(la, 2), 16'hFFFF, rnd128(), 1'b0, 1'b0, c0);
+      id = put_load(variant % 2, gaddr(la, 1), 1'b0, 1'b0, c0, EXP_RETRY);
+      wait_stores();
+      expect_answer(id, 3, 16'h0, "load beside a store to its line");
+      // Only a line match already in an entry is made eligible
+      if (variant == 0) begin
+        expect_drain_begins(20, "open entry behind reasons 1 and 6");
+        release_eligible("entry behind reasons 1 and 6");
+      end else begin
+        expect_no_drain(100, variant == 1 ? "reason 1 alone" : "reason 1 on the line's first store, bit 1");
+      end
+      write_no_forward(1'b0);
+      ports_release_and_settle();
+    end
+
+    phase("retry reason 2 and 3 with NO_FORWARD");
+    dr_mode = RDY_ZERO;
+    tg_mode = RDY_ZERO;
+    la = 42'hC40000;
+    put_store(gaddr(la, 0), 16'h0001, rnd128(), 1'b0, 1'b0, 0);
+    wait_stores();
+    tick(3);
+    seal_with_flush();
+    tick(2);
+    put_store(gaddr(la, 0), 16'hFFFE, rnd128(), 1'b1, 1'b0, 0);
+    put_store(gaddr(la, 1), 16'h00FF, rnd128(), 1'b1, 1'b0, 0);
+    wait_stores();
+    tick(3);
+    write_no_forward(1'b1);
+    id = put_load(0, gaddr(la, 0), 1'b0, 1'b0, cyc + 1, EXP_RETRY);
+    id1 = put_load(1, gaddr(la, 1), 1'b1, 1'b0, cyc + 1, EXP_RETRY);
+    expect_answer(id, 3, 16'h0, "reasons 2 and 6");
+    expect_answer(id1, 3, 16'h0, "reasons 3 and 6");
+    release_eligible("entries behind reasons 2, 3 and 6");
+    write_no_forward(1'b0);
+
+    phase("retry reason 5 with and without NO_FORWARD");
+    for (int variant = 0; variant < 2; variant++) begin
+      write_no_forward(variant == 0);
+      dr_mode = RDY_ZERO;
+      tg_mode = RDY_ZERO;
+      la = 42'hC50000 + 42'(variant * 4);
+      put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
+      wait_stores();
+      tick(3);
+      c0 = cyc + 2;
+      id = put_load(0, gaddr(la + 42'd2, 1), 1'b0, 1'b0, c0, EXP_FORWARD);
+      id1 = put_load(1, gaddr(la, 1), 1'b0, 1'b0, c0, EXP_RETRY);
+      expect_answer(id, 0, 16'h0, "pipe 0 on a line that no entry holds");
+      expect_answer(id1, 3, 16'h0, "pipe 1 on the offset of pipe 0");
+      if (variant == 0) expect_drain_begins(20, "open entry behind reasons 5 and 6");
+      else expect_no_drain(100, "reason 5 alone");
+      ports_release_and_settle();
+    end
+
+    // Replays are never refused a bank, so a line whose staging needs bank 0
+    // drains only if replays refused by NO_FORWARD leave that bank free.
+    phase("replays refused by NO_FORWARD leave the drain's bank free");
+    write_no_forward(1'b1);
+    dr_mode = RDY_ONE;
+    tg_mode = RDY_ONE;
+    la = 42'hC60000;
+    put_store(gaddr(la, 0), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
+    put_store(gaddr(la + 42'd1, 0), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
+    wait_stores();
+    tick(3);
+    l0 = lines_drained;
+    c0 = cyc + 1;
+    for (int i = 0; i < 150; i++) void'(put_load(0, gaddr(la + 42'd1, 0), 1'b0, 1'b1, c0 + i, EXP_ANY));
+    tick(10);
+    wait_line(l0, 30, "older line beside replays refused by NO_FORWARD");
+    if (load_q0.size() == 0) fail("the replays ended before the older line drained");
+    while (load_q0.size() != 0) tick(1);
+    tick(8);
+    wait_empty("replays on the drain's bank");
+    write_no_forward(1'b0);
+
+    run_refused_beside_unmatched();
+    run_store_around_refused_load();
+    run_write_at_cfg_reset();
+
+    phase("random traffic with NO_FORWARD toggled");
+    line_pool.delete();
+    for (int l = 0; l < 8; l++) line_pool.push_back(42'hC70000 + 42'(l * 3));
+    cfg_write(REG_TIMEOUT, 32'd40);
+    st_gap_pct = 30;
+    ld_cap_pct = 30;
+    random_tag_only_pct = 25;
+    st_mode = ST_RANDOM;
+    ld_mode = LD_RANDOM;
+    dr_mode = RDY_RANDOM;
+    tg_mode = RDY_RANDOM;
+    rdy_pct = 50;
+    nf_toggling = 1'b1;
+    tick(3000);
+    nf_toggling = 1'b0;
+    write_no_forward(1'b0);
+    report_loads("toggled traffic");
+    $display("%0d retries for NO_FORWARD", nf_retries);
+    cfg_write(REG_TIMEOUT, 32'd64);
+    drain_all("no_forward");
+  endtask
+
+  // Write NO_FORWARD at random times while nf_toggling is 1
+  initial begin
+    forever begin
+      tick(1);
+      if (nf_toggling && cfg_up && rst_cfg_n && rnd(100) == 0) write_no_forward(rnd(2) == 0);
+    end
+  end
+
   // Start-up reset and run selection
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -3042,6 +3849,7 @@ module vanth_stb_tb;
       "resets": run_resets();
       "requests": run_requests();
       "ordering": run_ordering();
+      "no_forward": run_no_forward();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
