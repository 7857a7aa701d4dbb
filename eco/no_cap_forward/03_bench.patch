diff --git a/tb/stb_invariants.sv b/tb/stb_invariants.sv
index 831dd95..e50d6fb 100644
--- a/tb/stb_invariants.sv
+++ b/tb/stb_invariants.sv
@@ -96,17 +96,17 @@ module stb_invariants #(
       else $error("bank %0d writes from registers that were not loaded at the edge before", g);
   end
 
-  // Read no bank for a load that NO_FORWARD refused in its lookup
+  // Read no bank for a load that NO_FORWARD or NO_CAP_FORWARD refused in its lookup
   refused_no_bank0: assert property (@(posedge clk) disable iff (reset_sync || !armed)
-    $past(vanth_stb.u_load0.look_valid && vanth_stb.cfg_no_forward &&
+    $past(vanth_stb.u_load0.look_valid && (vanth_stb.cfg_no_forward || (vanth_stb.cfg_no_cap_forward && vanth_stb.u_load0.look_cap)) &&
           (|vanth_stb.u_load0.line_hit || vanth_stb.u_load0.holder[0] || vanth_stb.u_load0.holder[2] || vanth_stb.u_load0.holder[4]))
       |-> !vanth_stb.u_load0.bank_request)
-    else $error("pipe 0 load refused by NO_FORWARD requests bank %0d", vanth_stb.u_load0.bank_granule);
+    else $error("pipe 0 load refused by NO_FORWARD or NO_CAP_FORWARD requests bank %0d", vanth_stb.u_load0.bank_granule);
 
   refused_no_bank1: assert property (@(posedge clk) disable iff (reset_sync || !armed)
-    $past(vanth_stb.u_load1.look_valid && vanth_stb.cfg_no_forward &&
+    $past(vanth_stb.u_load1.look_valid && (vanth_stb.cfg_no_forward || (vanth_stb.cfg_no_cap_forward && vanth_stb.u_load1.look_cap)) &&
           (|vanth_stb.u_load1.line_hit || vanth_stb.u_load1.holder[0] || vanth_stb.u_load1.holder[2] || vanth_stb.u_load1.holder[4]))
       |-> !vanth_stb.u_load1.bank_request)
-    else $error("pipe 1 load refused by NO_FORWARD requests bank %0d", vanth_stb.u_load1.bank_granule);
+    else $error("pipe 1 load refused by NO_FORWARD or NO_CAP_FORWARD requests bank %0d", vanth_stb.u_load1.bank_granule);
 
 endmodule
diff --git a/tb/vanth_stb_tb.sv b/tb/vanth_stb_tb.sv
index 72614bd..afded9c 100644
--- a/tb/vanth_stb_tb.sv
+++ b/tb/vanth_stb_tb.sv
@@ -330,14 +330,18 @@ module vanth_stb_tb;
   int unsigned retry_hist[int unsigned];
   int max_latency = 0;
 
-  // NO_FORWARD as loads see it: value nf_value[i] from core cycle nf_from[i]
+  // NO_FORWARD and NO_CAP_FORWARD as loads see them: values nf_value[i] and
+  // ncf_value[i] from core cycle nf_from[i]
   int unsigned nf_from[$] = '{0};
   bit nf_value[$] = '{1'b0};
+  bit ncf_value[$] = '{1'b0};
   int cfg_low_edges = 0;
   int unsigned nf_reset_cycle = 0;
   int unsigned held_write_core = 0;
   int unsigned nf_retries = 0;
+  int unsigned ncf_retries = 0;
   bit nf_toggling = 1'b0;
+  bit ctrl_toggling = 1'b0;
 
   // Last store and last beat per line, region and granule, for held lines and tags
   int unsigned last_data_line[longint];
@@ -412,11 +416,27 @@ module vanth_stb_tb;
   always @(posedge clk_core) cyc <= cyc + 1;
   always @(posedge clk_cfg) ccyc <= ccyc + 1;
 
-  // Watchdog
+  // Split a list of runs, given as +test=NAME,NAME
+  string run_names[$];
+
+  function automatic void split_runs(string list, ref string names[$]);
+    int start;
+    names.delete();
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  // Watchdog, max_cycles for each run of the list
   initial begin
+    string names[$];
     void'($value$plusargs("test=%s", test_name));
-    #(real'(max_cycles) * period_ns + 100.0);
-    $display("ERROR watchdog: run %s passed %0d cycles", test_name, max_cycles);
+    split_runs(test_name, names);
+    #(real'(max_cycles * names.size()) * period_ns + 100.0);
+    $display("ERROR watchdog: run %s passed %0d cycles", test_name, max_cycles * names.size());
     $display("BENCH FAIL");
     $finish;
   end
@@ -511,6 +531,12 @@ module vanth_stb_tb;
     return 1'b0;
   endfunction
 
+  function automatic bit ncf_for_load(int unsigned n);
+    for (int i = nf_from.size() - 1; i >= 0; i--)
+      if (nf_from[i] <= n) return ncf_value[i];
+    return 1'b0;
+  endfunction
+
   // Judge whether the block holds a line match or a tag holder for a load of
   // cycle n. Sure: a data store to the line, or a tag-only store to the
   // granule, taken before cycle n with no beat of its line or region accepted
@@ -588,6 +614,8 @@ module vanth_stb_tb;
     logic [127:0] seen;
     bit tag_seen;
     bit nf;
+    bit ncf;
+    bit refused;
     bit must;
     bit allow;
     due = f.valid && f.cycle + 5 == n;
@@ -603,12 +631,14 @@ module vanth_stb_tb;
     end
     answers++;
 
-    // Add retry reason 6 with the value of NO_FORWARD in the load's lookup
+    // Add retry reason 6 with the values of NO_FORWARD and NO_CAP_FORWARD in the load's lookup
     nf = nf_for_load(f.cycle);
-    must = f.must_retry || (nf && f.held_sure);
-    allow = f.allow_retry || must || (nf && f.held_might && !f.forward_only);
+    ncf = ncf_for_load(f.cycle);
+    refused = nf || (ncf && f.cap);
+    must = f.must_retry || (refused && f.held_sure);
+    allow = f.allow_retry || must || (refused && f.held_might && !f.forward_only);
     if (f.exact) begin
-      if (nf && f.held_sure != f.held_might)
+      if (refused && f.held_sure != f.held_might)
         fail($sformatf("pipe %0d load of cycle %0d (addr %h): the bench cannot tell whether the block holds its line", p, f.cycle, {f.addr, 4'b0}));
       allow = must;
     end
@@ -624,9 +654,10 @@ module vanth_stb_tb;
       if (in_window) window_retries++;
       if (f.replay) retry_replays++;
       if (nf && f.held_might) nf_retries++;
+      else if (refused && f.held_might) ncf_retries++;
       if (!allow)
-        fail($sformatf("pipe %0d load of cycle %0d (addr %h cap %0d replay %0d origin %0d NO_FORWARD %0d) retried with no reason that allows it",
-                       p, f.cycle, {f.addr, 4'b0}, f.cap, f.replay, f.origin, nf));
+        fail($sformatf("pipe %0d load of cycle %0d (addr %h cap %0d replay %0d origin %0d NO_FORWARD %0d NO_CAP_FORWARD %0d) retried with no reason that allows it",
+                       p, f.cycle, {f.addr, 4'b0}, f.cap, f.replay, f.origin, nf, ncf));
       if (fd != '0 || fm != '0) fail($sformatf("pipe %0d retry answer carries data or mask", p));
       if (ld_replay_on && f.origin != ORG_DIRECTED) begin
         if (p == 0) replay_q0.push_back(f.addr);
@@ -638,8 +669,8 @@ module vanth_stb_tb;
     if (in_window) window_loads_ok++;
     if (int'(n - f.cycle) > max_latency) max_latency = int'(n - f.cycle);
     if (must)
-      fail($sformatf("pipe %0d load of cycle %0d (addr %h cap %0d NO_FORWARD %0d) must be retried, answered status %0d mask %h",
-                     p, f.cycle, {f.addr, 4'b0}, f.cap, nf, fs, fm));
+      fail($sformatf("pipe %0d load of cycle %0d (addr %h cap %0d NO_FORWARD %0d NO_CAP_FORWARD %0d) must be retried, answered status %0d mask %h",
+                     p, f.cycle, {f.addr, 4'b0}, f.cap, nf, ncf, fs, fm));
     if ((fd & ~expand16(fm)) != '0) fail($sformatf("pipe %0d forwards nonzero bytes outside its mask", p));
     seen = (fd & expand16(fm)) | (f.l1d_data & ~expand16(fm));
     if (seen != f.exp_data)
@@ -1185,7 +1216,7 @@ module vanth_stb_tb;
 
   function automatic logic [31:0] reg_field_mask(logic [7:0] a);
     case ({a[7:2], 2'b00})
-      REG_CTRL: return 32'h3;
+      REG_CTRL: return 32'h7;
       REG_WATERMARK: return 32'h7F;
       REG_TIMEOUT: return 32'hFFFF;
       default: return 32'h0;
@@ -1273,11 +1304,12 @@ module vanth_stb_tb;
       if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
         fail("configuration readies or valids not forced low during rst_cfg_n");
 
-      // Clear NO_FORWARD at the third clk_cfg edge after the fall
+      // Clear NO_FORWARD and NO_CAP_FORWARD at the third clk_cfg edge after the fall
       cfg_low_edges = cfg_was_low ? cfg_low_edges + 1 : 1;
       if (cfg_low_edges == 3) begin
         nf_from.push_back(core_at_cfg[e]);
         nf_value.push_back(1'b0);
+        ncf_value.push_back(1'b0);
         nf_reset_cycle = core_at_cfg[e];
       end
       if (!cfg_was_low) begin
@@ -1293,6 +1325,7 @@ module vanth_stb_tb;
             if ({wr_cur.addr[7:2], 2'b00} == REG_CTRL) begin
               nf_from.push_back(core_at_cfg[e]);
               nf_value.push_back(new_value[1]);
+              ncf_value.push_back(new_value[2]);
             end
           end
         end
@@ -1386,6 +1419,7 @@ module vanth_stb_tb;
             if ({wr_cur.addr[7:2], 2'b00} == REG_CTRL) begin
               nf_from.push_back(core_at_cfg[e - 1]);
               nf_value.push_back(new_value[1]);
+              ncf_value.push_back(new_value[2]);
             end
             if (axi_bresp != 2'd0) fail($sformatf("write of offset %h answered with resp %0d", wr_cur.addr, axi_bresp));
           end else if (axi_bresp != 2'd2) begin
@@ -3525,7 +3559,7 @@ module vanth_stb_tb;
     if (d != 32'h2) fail($sformatf("CTRL reads %h after a write without strobe 0", d));
     cfg_write(REG_CTRL, 32'hFFFFFFFF);
     cfg_read(REG_CTRL, d);
-    if (d != 32'h3) fail($sformatf("CTRL reads %h with FLUSH and NO_FORWARD written", d));
+    if (d != 32'h7) fail($sformatf("CTRL reads %h with every bit written", d));
     cfg_write(REG_CTRL, 32'h1);
     cfg_read(REG_CTRL, d);
     if (d != 32'h1) fail($sformatf("CTRL reads %h with FLUSH alone written", d));
@@ -3818,6 +3852,352 @@ module vanth_stb_tb;
     end
   end
 
+  // NO_CAP_FORWARD
+  task automatic write_ctrl_bits(bit no_forward, bit no_cap_forward);
+    cfg_write(REG_CTRL, {29'd0, no_cap_forward, no_forward, 1'b0});
+  endtask
+
+  task automatic expect_ctrl(logic [31:0] value, string label);
+    logic [31:0] d;
+    cfg_read(REG_CTRL, d);
+    if (d != value) fail($sformatf("CTRL reads %h %s, expected %h", d, label, value));
+  endtask
+
+  // Loads in every cycle around a CTRL write or a rst_cfg_n: pipe 0 a
+  // capability load on a full tagged granule, pipe 1 a plain load on a
+  // granule of the same line without bytes. Pipe 0 loads are replays, so the
+  // drain never takes their bank.
+  task automatic capability_window(int unsigned c0, int count, logic [47:6] l, ref int ids0[64], ref int ids1[64]);
+    for (int i = 0; i < count; i++) begin
+      ids0[i] = put_load(0, gaddr(l, 1), 1'b1, 1'b1, c0 + i, EXP_NO_FORWARD);
+      ids1[i] = put_load(1, gaddr(l, 2), 1'b0, 1'b0, c0 + i, EXP_NO_FORWARD);
+    end
+  endtask
+
+  // Find the first load of one pipe's window answered the other way
+  task automatic switch_of_window(int unsigned c0, int count, bit refused_first, ref int ids[64], output int unsigned first);
+    int st;
+    first = 0;
+    for (int i = 0; i < count; i++) begin
+      wait_answer(ids[i], st);
+      if ((st == 3) != refused_first && first == 0) first = c0 + i;
+    end
+  endtask
+
+  // Check that a window switches at cycle e_core, or never when it must not switch
+  task automatic expect_switch(int unsigned first, bit switches, int unsigned e_core, string label);
+    if (switches && first != e_core) fail($sformatf("%s: first load answered the other way presented in cycle %0d, expected %0d", label, first, e_core));
+    if (!switches && first != 0) fail($sformatf("%s: load of cycle %0d answered the other way, expected no change", label, first));
+  endtask
+
+  task automatic run_no_cap_forward();
+    logic [47:6] la;
+    logic [47:6] lb;
+    logic [47:10] rx;
+    logic [31:0] d;
+    logic [31:0] r0;
+    int ids0[64];
+    int ids1[64];
+    int id;
+    int id1;
+    int resp;
+    int expected;
+    int unsigned c0;
+    int unsigned e_core;
+    int unsigned first0;
+    int unsigned first1;
+    int unsigned l0;
+    bit tag;
+    bit nf_before;
+    bit ncf_before;
+    bit nf_after;
+    bit ncf_after;
+    cfg_write(REG_TIMEOUT, 32'd0);
+    cfg_write(REG_WATERMARK, 32'h7F);
+
+    phase("CTRL reads back NO_CAP_FORWARD");
+    expect_ctrl(32'h0, "after reset");
+    id = axi_write_start(REG_CTRL, 32'h4, 4'b1110, 0, 0, 0);
+    axi_wait(id, resp);
+    expect_ctrl(32'h0, "after a write of bit 2 without strobe 0");
+    write_ctrl_bits(1'b0, 1'b1);
+    expect_ctrl(32'h4, "after NO_CAP_FORWARD was written");
+    id = axi_write_start(REG_CTRL, 32'h0, 4'b1110, 0, 0, 0);
+    axi_wait(id, resp);
+    expect_ctrl(32'h4, "after a write of 0 without strobe 0");
+    cfg_write(REG_CTRL, 32'hFFFFFFFF);
+    expect_ctrl(32'h7, "with every bit written");
+    cfg_write(REG_CTRL, 32'h2);
+    expect_ctrl(32'h2, "with NO_FORWARD alone written");
+    write_ctrl_bits(1'b1, 1'b1);
+    expect_ctrl(32'h6, "with NO_FORWARD and NO_CAP_FORWARD written");
+    cfg_write(REG_CTRL, 32'h0);
+    expect_ctrl(32'h0, "after a write of 0");
+
+    // Granule 0 partial, 1 full and tagged, 2 without bytes, 3 full and
+    // untagged; the tag entry is younger than the line entry
+    phase("capability and plain loads on one line, bit at 0 then 1");
+    dr_mode = RDY_ZERO;
+    tg_mode = RDY_ZERO;
+    la = 42'hD00000;
+    rx = 38'h340100;
+    put_store(gaddr(la, 0), 16'h00FF, rnd128(), 1'b1, 1'b0, 0);
+    put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
+    put_store(gaddr(la, 3), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
+    tag = !init_tag(gran_key(region_granule(rx, 4)));
+    put_store(region_granule(rx, 4), 16'h0, '0, tag, 1'b1, 0);
+    wait_stores();
+    tick(3);
+    id = put_load(0, gaddr(la, 1), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    id1 = put_load(1, gaddr(la, 3), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 2, 16'hFFFF, "bit 0: capability load on a full tagged granule");
+    expect_answer(id1, 1, 16'hFFFF, "bit 0: capability load on a full untagged granule");
+    id = put_load(1, gaddr(la, 2), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    id1 = put_load(0, gaddr(la, 1), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 0, 16'h0, "bit 0: capability load on a granule of the line without bytes");
+    expect_answer(id1, 2, 16'hFFFF, "bit 0: plain load on a full tagged granule");
+    expect_no_drain(40, "bit 0 loads");
+    cfg_read(REG_RETRIES, r0);
+    write_ctrl_bits(1'b0, 1'b1);
+    tick(2);
+
+    // Plain loads first: they must leave both entries as they are
+    for (int g = 0; g < 4; g++) begin
+      id = put_load(g % 2, gaddr(la, g), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+      expect_answer(id, g == 1 ? 2 : (g == 2 ? 0 : 1), g == 0 ? 16'h00FF : (g == 2 ? 16'h0 : 16'hFFFF),
+                    $sformatf("bit 2: plain load on granule %0d of a line match", g));
+    end
+    id = put_load(1, region_granule(rx, 4), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, tag ? 2 : 1, 16'h0, "bit 2: plain load on a tag holder only");
+    expect_no_drain(40, "bit 2 with plain loads only");
+    expect_retries(r0, 0, "bit 2 with plain loads only");
+    expected = 0;
+    for (int g = 0; g < 4; g++) begin
+      id = put_load(1 - g % 2, gaddr(la, g), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+      expect_answer(id, 3, 16'h0, $sformatf("bit 2: capability load on granule %0d of a line match", g));
+      expected++;
+    end
+    id = put_load(0, region_granule(rx, 4), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    id1 = put_load(1, region_granule(rx, 5), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 3, 16'h0, "bit 2: capability load on a tag holder only");
+    expect_answer(id1, 0, 16'h0, "bit 2: capability load on the tag entry's line, granule not held");
+    id = put_load(0, gaddr(la + 42'd1, 0), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    id1 = put_load(1, gaddr(la + 42'd1, 1), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 0, 16'h0, "bit 2: capability load with neither");
+    expect_answer(id1, 0, 16'h0, "bit 2: plain load with neither");
+    expected++;
+    expect_retries(r0, expected, "bit 2 capability loads");
+    $display("RETRIES rose by %0d for %0d capability loads retried for NO_CAP_FORWARD", expected, expected);
+    phase("retried entries drain without another cause");
+    expect_drain_begins(20, "line and tag entry after retries for NO_CAP_FORWARD");
+    release_eligible("line and tag entry made eligible by NO_CAP_FORWARD");
+
+    phase("capability replay after the drain");
+    id = put_load(0, gaddr(la, 1), 1'b1, 1'b1, cyc + 1, EXP_NO_FORWARD);
+    id1 = put_load(1, region_granule(rx, 4), 1'b1, 1'b1, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 0, 16'h0, "replayed capability load after its line drained");
+    expect_answer(id1, 0, 16'h0, "replayed capability load after its tag entry drained");
+
+    // Only the refusal can make the younger tag entry eligible: the
+    // capability load is answered with data at bit 0
+    phase("open tag entry of the region made eligible by a capability load's line match");
+    dr_mode = RDY_ZERO;
+    tg_mode = RDY_ZERO;
+    lb = 42'hD00100;
+    put_store(gaddr(lb, 2), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
+    put_store(gaddr(lb + 42'd5, 0), 16'h0, '0, 1'b1, 1'b1, 0);
+    wait_stores();
+    tick(3);
+    id = put_load(1, gaddr(lb, 2), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 2, 16'hFFFF, "bit 2: plain load beside an open tag entry");
+    expect_no_drain(20, "line and tag entry, bit 2, plain load");
+    id = put_load(0, gaddr(lb, 2), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+    expect_answer(id, 3, 16'h0, "bit 2: capability load on a full tagged granule beside an open tag entry");
+    release_eligible("tag entry made eligible by a capability load of another line in its region");
+
+    // NO_FORWARD governs: a plain load is retried whenever it is 1
+    phase("NO_CAP_FORWARD with and without NO_FORWARD");
+    for (int variant = 0; variant < 4; variant++) begin
+      bit nf;
+      bit ncf;
+      nf = variant[1];
+      ncf = variant[0];
+      write_ctrl_bits(nf, ncf);
+      dr_mode = RDY_ZERO;
+      tg_mode = RDY_ZERO;
+      la = 42'hD10000 + 42'(variant * 4);
+      put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
+      wait_stores();
+      tick(3);
+      id1 = put_load(variant % 2, gaddr(la, 1), 1'b0, 1'b0, cyc + 1, EXP_NO_FORWARD);
+      expect_answer(id1, nf ? 3 : 2, nf ? 16'h0 : 16'hFFFF, $sformatf("NO_FORWARD %0d NO_CAP_FORWARD %0d: plain load", nf, ncf));
+      if (nf) expect_drain_begins(20, "entry behind a plain load refused by NO_FORWARD");
+      else expect_no_drain(20, "entry behind a forwarded plain load");
+      id = put_load(1 - variant % 2, gaddr(la, 1), 1'b1, 1'b0, cyc + 1, EXP_NO_FORWARD);
+      expect_answer(id, (nf || ncf) ? 3 : 2, (nf || ncf) ? 16'h0 : 16'hFFFF,
+                    $sformatf("NO_FORWARD %0d NO_CAP_FORWARD %0d: capability load", nf, ncf));
+      if (nf || ncf) expect_drain_begins(20, "entry behind a refused capability load");
+      else expect_no_drain(40, "entry behind a forwarded capability load");
+      $display("NO_FORWARD %0d NO_CAP_FORWARD %0d: plain load status %0d, capability load status %0d", nf, ncf, ans_status[id1], ans_status[id]);
+      write_ctrl_bits(1'b0, 1'b0);
+      ports_release_and_settle();
+    end
+
+    // A write at clk_cfg edge E applies from loads presented in core cycle
+    // E. Variants 2 and 3 move NO_FORWARD and NO_CAP_FORWARD the opposite
+    // way at one edge, so pipe 0 stays refused only if both bits switch at
+    // the same load.
+    phase("first load that sees a write of NO_CAP_FORWARD");
+    for (int variant = 0; variant < 6; variant++) begin
+      case (variant)
+        0: begin nf_before = 0; ncf_before = 0; nf_after = 0; ncf_after = 1; end
+        1: begin nf_before = 0; ncf_before = 1; nf_after = 0; ncf_after = 0; end
+        2: begin nf_before = 1; ncf_before = 0; nf_after = 0; ncf_after = 1; end
+        3: begin nf_before = 0; ncf_before = 1; nf_after = 1; ncf_after = 0; end
+        4: begin nf_before = 0; ncf_before = 0; nf_after = 1; ncf_after = 1; end
+        default: begin nf_before = 1; ncf_before = 1; nf_after = 0; ncf_after = 0; end
+      endcase
+      dr_mode = RDY_ZERO;
+      tg_mode = RDY_ZERO;
+      write_ctrl_bits(nf_before, ncf_before);
+      la = 42'hD20000 + 42'(variant * 4);
+      put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
+      put_store(gaddr(la, 0), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
+      wait_stores();
+      tick(3 + variant % 2);
+      c0 = cyc + 3;
+      capability_window(c0, 24, la, ids0, ids1);
+      wait_until_cycle(c0 + 4);
+      id = axi_write_start(REG_CTRL, {29'd0, ncf_after, nf_after, 1'b0}, 4'hF, variant % 3, variant % 2, 0);
+      axi_wait(id, resp);
+      e_core = core_at_cfg[axi_edge[id]];
+      switch_of_window(c0, 24, nf_before || ncf_before, ids0, first0);
+      switch_of_window(c0, 24, nf_before, ids1, first1);
+      $display("CTRL %0d%0d -> %0d%0d (NO_CAP_FORWARD, NO_FORWARD) performed at clk_cfg edge %0d (clk_core edge %0d): capability loads switch at cycle %0d, plain loads at %0d",
+               ncf_before, nf_before, ncf_after, nf_after, axi_edge[id], e_core, first0, first1);
+      expect_switch(first0, (nf_before || ncf_before) != (nf_after || ncf_after), e_core, $sformatf("variant %0d capability loads", variant));
+      expect_switch(first1, nf_before != nf_after, e_core, $sformatf("variant %0d plain loads", variant));
+      release_eligible("entries of the write window");
+    end
+    write_ctrl_bits(1'b0, 1'b0);
+
+    // rst_cfg_n clears NO_CAP_FORWARD at the third clk_cfg edge after its
+    // fall, alone and beside NO_FORWARD
+    phase("configuration reset alone while NO_CAP_FORWARD is 1");
+    for (int variant = 0; variant < 2; variant++) begin
+      write_ctrl_bits(variant == 1, 1'b1);
+      dr_mode = RDY_ZERO;
+      tg_mode = RDY_ZERO;
+      la = 42'hD30000 + 42'(variant * 4);
+      put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
+      put_store(gaddr(la, 0), 16'h0FF0, rnd128(), 1'b0, 1'b0, 0);
+      wait_stores();
+      tick(3);
+      c0 = cyc + 3;
+      capability_window(c0, 40, la, ids0, ids1);
+      wait_until_cycle(c0 + 8);
+      @(posedge clk_cfg);
+      l0 = cyc;
+      #0.2;
+      cfg_reset_now();
+      repeat (8) @(posedge clk_cfg);
+      #0.2;
+      rst_cfg_n = 1'b1;
+      wait_cfg_up();
+      switch_of_window(c0, 40, 1'b1, ids0, first0);
+      switch_of_window(c0, 40, variant == 1, ids1, first1);
+      $display("rst_cfg_n fell after clk_core edge %0d with CTRL %h: third clk_cfg edge at clk_core edge %0d, capability loads answered from cycle %0d, plain loads switch at %0d",
+               l0, variant == 1 ? 6 : 4, nf_reset_cycle, first0, first1);
+      expect_switch(first0, 1'b1, nf_reset_cycle, $sformatf("variant %0d capability loads across rst_cfg_n", variant));
+      expect_switch(first1, variant == 1, nf_reset_cycle, $sformatf("variant %0d plain loads across rst_cfg_n", variant));
+      expect_ctrl(32'h0, "after rst_cfg_n");
+      cfg_read(REG_STATUS, d);
+      if (d[6:0] != 7'd1) fail($sformatf("STATUS %h after the configuration reset: buffered entry lost", d));
+      cfg_write(REG_TIMEOUT, 32'd0);
+      cfg_write(REG_WATERMARK, 32'h7F);
+      release_eligible("entry made eligible before rst_cfg_n");
+    end
+
+    phase("retry reasons 1 and 5 with and without NO_CAP_FORWARD");
+    for (int variant = 0; variant < 4; variant++) begin
+      write_ctrl_bits(1'b0, variant % 2 == 0);
+      dr_mode = RDY_ZERO;
+      tg_mode = RDY_ZERO;
+      la = 42'hD40000 + 42'(variant * 4);
+      put_store(gaddr(la, 1), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
+      wait_stores();
+      tick(3);
+      c0 = cyc + 3;
+      if (variant < 2) begin
+        put_store(gaddr(la, 2), 16'hFFFF, rnd128(), 1'b0, 1'b0, c0);
+        id = put_load(variant % 2, gaddr(la, 1), 1'b1, 1'b0, c0, EXP_RETRY);
+        wait_stores();
+        expect_answer(id, 3, 16'h0, "capability load beside a store to its line");
+      end else begin
+        id1 = put_load(0, gaddr(la + 42'd2, 1), 1'b0, 1'b0, c0, EXP_FORWARD);
+        id = put_load(1, gaddr(la, 1), 1'b1, 1'b0, c0, EXP_RETRY);
+        expect_answer(id1, 0, 16'h0, "pipe 0 on a line that no entry holds");
+        expect_answer(id, 3, 16'h0, "pipe 1 capability load on the offset of pipe 0");
+      end
+      if (variant % 2 == 0) expect_drain_begins(20, $sformatf("open entry behind reasons %0d and 6", variant < 2 ? 1 : 5));
+      else expect_no_drain(100, $sformatf("reason %0d alone", variant < 2 ? 1 : 5));
+      write_ctrl_bits(1'b0, 1'b0);
+      ports_release_and_settle();
+    end
+
+    // Replays are never refused a bank, so a line whose staging needs bank 0
+    // drains only if capability replays refused by NO_CAP_FORWARD leave that
+    // bank free.
+    phase("capability replays refused by NO_CAP_FORWARD leave the drain's bank free");
+    write_ctrl_bits(1'b0, 1'b1);
+    dr_mode = RDY_ONE;
+    tg_mode = RDY_ONE;
+    la = 42'hD50000;
+    put_store(gaddr(la, 0), 16'hFFFF, rnd128(), 1'b0, 1'b0, 0);
+    put_store(gaddr(la + 42'd1, 0), 16'hFFFF, rnd128(), 1'b1, 1'b0, 0);
+    wait_stores();
+    tick(3);
+    l0 = lines_drained;
+    c0 = cyc + 1;
+    for (int i = 0; i < 150; i++) void'(put_load(0, gaddr(la + 42'd1, 0), 1'b1, 1'b1, c0 + i, EXP_ANY));
+    tick(10);
+    wait_line(l0, 30, "older line beside capability replays refused by NO_CAP_FORWARD");
+    if (load_q0.size() == 0) fail("the replays ended before the older line drained");
+    while (load_q0.size() != 0) tick(1);
+    tick(8);
+    wait_empty("capability replays on the drain's bank");
+    write_ctrl_bits(1'b0, 1'b0);
+
+    phase("random traffic with NO_FORWARD and NO_CAP_FORWARD toggled");
+    line_pool.delete();
+    for (int l = 0; l < 8; l++) line_pool.push_back(42'hD60000 + 42'(l * 3));
+    cfg_write(REG_TIMEOUT, 32'd40);
+    st_gap_pct = 30;
+    ld_cap_pct = 50;
+    random_tag_only_pct = 25;
+    st_mode = ST_RANDOM;
+    ld_mode = LD_RANDOM;
+    dr_mode = RDY_RANDOM;
+    tg_mode = RDY_RANDOM;
+    rdy_pct = 50;
+    ctrl_toggling = 1'b1;
+    tick(3000);
+    ctrl_toggling = 1'b0;
+    write_ctrl_bits(1'b0, 1'b0);
+    report_loads("toggled traffic");
+    $display("%0d retries for NO_FORWARD, %0d for NO_CAP_FORWARD alone", nf_retries, ncf_retries);
+    cfg_write(REG_TIMEOUT, 32'd64);
+    drain_all("no_cap_forward");
+  endtask
+
+  // Write NO_FORWARD and NO_CAP_FORWARD at random times while ctrl_toggling is 1
+  initial begin
+    forever begin
+      tick(1);
+      if (ctrl_toggling && cfg_up && rst_cfg_n && rnd(100) == 0) write_ctrl_bits(rnd(4) == 0, rnd(2) == 0);
+    end
+  end
+
   // Start-up reset and run selection
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -3838,20 +4218,24 @@ module vanth_stb_tb;
       cfg_read(REG_PARAMS, d);
     end
     $display("LINE_ENTRIES %0d", line_entries);
-    case (test_name)
-      "workload": run_workload();
-      "random": run_random();
-      "capability": run_capability();
-      "contention": run_contention();
-      "visibility": run_visibility();
-      "flush": run_flush();
-      "config": run_config();
-      "resets": run_resets();
-      "requests": run_requests();
-      "ordering": run_ordering();
-      "no_forward": run_no_forward();
-      default: fail($sformatf("unknown run %s", test_name));
-    endcase
+    split_runs(test_name, run_names);
+    foreach (run_names[i]) begin
+      case (run_names[i])
+        "workload": run_workload();
+        "random": run_random();
+        "capability": run_capability();
+        "contention": run_contention();
+        "visibility": run_visibility();
+        "flush": run_flush();
+        "config": run_config();
+        "resets": run_resets();
+        "requests": run_requests();
+        "ordering": run_ordering();
+        "no_forward": run_no_forward();
+        "no_cap_forward": run_no_cap_forward();
+        default: fail($sformatf("unknown run %s", run_names[i]));
+      endcase
+    end
     finish_run();
   end
 
