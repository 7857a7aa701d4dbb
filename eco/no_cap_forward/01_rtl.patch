diff -ru a/rtl/stb_cfg.sv b/rtl/stb_cfg.sv
--- a/rtl/stb_cfg.sv
+++ b/rtl/stb_cfg.sv
@@ -41,6 +41,7 @@
   // Settings, read directly by the core
   output logic                  cfg_flush,
   output logic                  cfg_no_forward,
+  output logic                  cfg_no_cap_forward,
   output logic [6:0]            cfg_watermark,
   output logic [15:0]           cfg_timeout
 );
@@ -64,6 +65,7 @@
   logic        rresp_error;
   logic        flush_q;
   logic        no_forward_q;
+  logic        no_cap_forward_q;
   logic [6:0]  watermark_q;
   logic [15:0] timeout_q;
   logic [31:0] retries;
@@ -162,12 +164,14 @@
     if (reset_sync) begin
       flush_q <= 1'b0;
       no_forward_q <= 1'b0;
+      no_cap_forward_q <= 1'b0;
       watermark_q <= 7'(ENTRIES - 8);
       timeout_q <= 16'd64;
     end else begin
       if (write_ctrl & w_strb[0]) begin
         flush_q <= w_data[0];
         no_forward_q <= w_data[1];
+        no_cap_forward_q <= w_data[2];
       end
       if (write_watermark & w_strb[0]) begin
         watermark_q <= w_data[6:0];
@@ -183,6 +187,7 @@
 
   assign cfg_flush = flush_q;
   assign cfg_no_forward = no_forward_q;
+  assign cfg_no_cap_forward = no_cap_forward_q;
   assign cfg_watermark = watermark_q;
   assign cfg_timeout = timeout_q;
 
@@ -207,7 +212,7 @@
     read_value = 32'd0;
     read_ok = 1'b1;
     case (axi_araddr)
-      OFFSET_CTRL: read_value = {30'd0, no_forward_q, flush_q};
+      OFFSET_CTRL: read_value = {29'd0, no_cap_forward_q, no_forward_q, flush_q};
       OFFSET_WATERMARK: read_value = {25'd0, watermark_q};
       OFFSET_TIMEOUT: read_value = {16'd0, timeout_q};
       OFFSET_STATUS: read_value = {15'd0, empty, 4'd0, tag_count, 1'b0, 7'(line_count)};
diff -ru a/rtl/stb_load_pipe.sv b/rtl/stb_load_pipe.sv
--- a/rtl/stb_load_pipe.sv
+++ b/rtl/stb_load_pipe.sv
@@ -7,6 +7,7 @@
   input  logic                      reset_now,
   input  logic                      scan_en,
   input  logic                      no_forward,
+  input  logic                      no_cap_forward,
 
   // Load port
   input  logic                      ld_valid,
@@ -229,8 +230,8 @@
   // Retry on a store of the line still in the input pipeline
   assign store_conflict = (store_valid & (store_line == look_address[47:6])) | (skid_valid & (skid_line == look_address[47:6]));
 
-  // Refuse to forward while NO_FORWARD is set and the block holds the line or the tag
-  assign forward_refused = no_forward & (|line_hit | holder[0] | holder[2] | holder[4]);
+  // Refuse to forward while NO_FORWARD, or NO_CAP_FORWARD for a capability load, is set and the block holds the line or the tag
+  assign forward_refused = (no_forward | (no_cap_forward & look_cap)) & (|line_hit | holder[0] | holder[2] | holder[4]);
 
   stb_clock_gate u_match_gate (
     .clk        (clk),
diff -ru a/rtl/vanth_stb.sv b/rtl/vanth_stb.sv
--- a/rtl/vanth_stb.sv
+++ b/rtl/vanth_stb.sv
@@ -202,6 +202,7 @@
   // Configuration
   logic        cfg_flush;
   logic        cfg_no_forward;
+  logic        cfg_no_cap_forward;
   logic [6:0]  cfg_watermark;
   logic [15:0] cfg_timeout;
 
@@ -358,6 +359,7 @@
     .reset_now        (core_reset_now),
     .scan_en          (scan_en),
     .no_forward       (cfg_no_forward),
+    .no_cap_forward   (cfg_no_cap_forward),
     .ld_valid         (ld0_valid),
     .ld_addr          (ld0_addr),
     .ld_cap           (ld0_cap),
@@ -406,6 +408,7 @@
     .reset_now        (core_reset_now),
     .scan_en          (scan_en),
     .no_forward       (cfg_no_forward),
+    .no_cap_forward   (cfg_no_cap_forward),
     .ld_valid         (ld1_valid),
     .ld_addr          (ld1_addr),
     .ld_cap           (ld1_cap),
@@ -577,6 +580,7 @@
     .empty           (st_empty),
     .cfg_flush       (cfg_flush),
     .cfg_no_forward  (cfg_no_forward),
+    .cfg_no_cap_forward (cfg_no_cap_forward),
     .cfg_watermark   (cfg_watermark),
     .cfg_timeout     (cfg_timeout)
   );
