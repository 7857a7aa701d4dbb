diff --git a/rtl/stb_cfg.sv b/rtl/stb_cfg.sv
index f9a4793..7849272 100644
--- a/rtl/stb_cfg.sv
+++ b/rtl/stb_cfg.sv
@@ -40,6 +40,7 @@ module stb_cfg #(
 
   // Settings, read directly by the core
   output logic                  cfg_flush,
+  output logic                  cfg_no_forward,
   output logic [6:0]            cfg_watermark,
   output logic [15:0]           cfg_timeout
 );
@@ -62,6 +63,7 @@ module stb_cfg #(
   logic [31:0] rdata_q;
   logic        rresp_error;
   logic        flush_q;
+  logic        no_forward_q;
   logic [6:0]  watermark_q;
   logic [15:0] timeout_q;
   logic [31:0] retries;
@@ -159,11 +161,13 @@ module stb_cfg #(
   always_ff @(posedge settings_clk) begin
     if (reset_sync) begin
       flush_q <= 1'b0;
+      no_forward_q <= 1'b0;
       watermark_q <= 7'(ENTRIES - 8);
       timeout_q <= 16'd64;
     end else begin
       if (write_ctrl & w_strb[0]) begin
         flush_q <= w_data[0];
+        no_forward_q <= w_data[1];
       end
       if (write_watermark & w_strb[0]) begin
         watermark_q <= w_data[6:0];
@@ -178,6 +182,7 @@ module stb_cfg #(
   end
 
   assign cfg_flush = flush_q;
+  assign cfg_no_forward = no_forward_q;
   assign cfg_watermark = watermark_q;
   assign cfg_timeout = timeout_q;
 
@@ -202,7 +207,7 @@ module stb_cfg #(
     read_value = 32'd0;
     read_ok = 1'b1;
     case (axi_araddr)
-      OFFSET_CTRL: read_value = {31'd0, flush_q};
+      OFFSET_CTRL: read_value = {30'd0, no_forward_q, flush_q};
       OFFSET_WATERMARK: read_value = {25'd0, watermark_q};
       OFFSET_TIMEOUT: read_value = {16'd0, timeout_q};
       OFFSET_STATUS: read_value = {15'd0, empty, 4'd0, tag_count, 1'b0, 7'(line_count)};
diff --git a/rtl/stb_load_pipe.sv b/rtl/stb_load_pipe.sv
index 93e540b..8da461c 100644
--- a/rtl/stb_load_pipe.sv
+++ b/rtl/stb_load_pipe.sv
@@ -6,6 +6,7 @@ module stb_load_pipe #(
   input  logic                      reset_sync,
   input  logic                      reset_now,
   input  logic                      scan_en,
+  input  logic                      no_forward,
 
   // Load port
   input  logic                      ld_valid,
@@ -73,6 +74,7 @@ module stb_load_pipe #(
   logic                match_cap;
   logic                match_replay;
   logic                match_retry;
+  logic                match_refused;
   logic [5:0]          match_holder;
   logic                match_tag_open;
   logic [2:0]          match_tag_row;
@@ -118,6 +120,7 @@ module stb_load_pipe #(
   logic [5:0]          holder;
   logic [2:0]          tag_open_row;
   logic                store_conflict;
+  logic                forward_refused;
 
   // Read stage signals
   logic                youngest_bytes;
@@ -226,6 +229,9 @@ module stb_load_pipe #(
   // Retry on a store of the line still in the input pipeline
   assign store_conflict = (store_valid & (store_line == look_address[47:6])) | (skid_valid & (skid_line == look_address[47:6]));
 
+  // Refuse to forward while NO_FORWARD is set and the block holds the line or the tag
+  assign forward_refused = no_forward & (|line_hit | holder[0] | holder[2] | holder[4]);
+
   stb_clock_gate u_match_gate (
     .clk        (clk),
     .enable     (look_valid),
@@ -242,7 +248,8 @@ module stb_load_pipe #(
     match_granule <= look_granule;
     match_cap <= look_cap;
     match_replay <= look_replay;
-    match_retry <= store_conflict | bank_clash;
+    match_retry <= store_conflict | bank_clash | forward_refused;
+    match_refused <= forward_refused;
     match_holder <= holder;
     match_tag_open <= |tag_open_hit;
     match_tag_row <= tag_open_row;
@@ -252,7 +259,7 @@ module stb_load_pipe #(
   assign tag_known = match_holder[0] | match_holder[2] | match_holder[4];
   assign tag_set = match_holder[0] ? match_holder[1] : (match_holder[2] ? match_holder[3] : match_holder[5]);
 
-  // Decide retry reasons 1, 2, 3 and 5 before the bank request
+  // Decide retry reasons 1, 2, 3, 5 and 6 before the bank request
   assign youngest_bytes = |match_mask;
   assign other_bytes = |(match_older_mask & ~match_mask);
   assign holds_byte = youngest_bytes | (|match_older_mask);
@@ -277,7 +284,7 @@ module stb_load_pipe #(
 
   always_ff @(posedge read_clk) begin
     read_mask <= match_mask;
-    read_drain_wanted <= drain_wanted;
+    read_drain_wanted <= drain_wanted | match_refused;
     read_tag_known <= tag_known;
     read_tag_set <= tag_set;
     read_retry <= bound_retry | bank_taken;
diff --git a/rtl/vanth_stb.sv b/rtl/vanth_stb.sv
index 0dcc6cd..3d32644 100644
--- a/rtl/vanth_stb.sv
+++ b/rtl/vanth_stb.sv
@@ -201,6 +201,7 @@ module vanth_stb #(
 
   // Configuration
   logic        cfg_flush;
+  logic        cfg_no_forward;
   logic [6:0]  cfg_watermark;
   logic [15:0] cfg_timeout;
 
@@ -356,6 +357,7 @@ module vanth_stb #(
     .reset_sync       (core_reset_sync),
     .reset_now        (core_reset_now),
     .scan_en          (scan_en),
+    .no_forward       (cfg_no_forward),
     .ld_valid         (ld0_valid),
     .ld_addr          (ld0_addr),
     .ld_cap           (ld0_cap),
@@ -403,6 +405,7 @@ module vanth_stb #(
     .reset_sync       (core_reset_sync),
     .reset_now        (core_reset_now),
     .scan_en          (scan_en),
+    .no_forward       (cfg_no_forward),
     .ld_valid         (ld1_valid),
     .ld_addr          (ld1_addr),
     .ld_cap           (ld1_cap),
@@ -573,6 +576,7 @@ module vanth_stb #(
     .tag_count       (tag_count),
     .empty           (st_empty),
     .cfg_flush       (cfg_flush),
+    .cfg_no_forward  (cfg_no_forward),
     .cfg_watermark   (cfg_watermark),
     .cfg_timeout     (cfg_timeout)
   );
