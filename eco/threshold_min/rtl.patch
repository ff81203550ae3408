diff -ru a/rtl/prach.sv b/rtl/prach.sv
--- a/rtl/prach.sv
+++ b/rtl/prach.sv
@@ -75,6 +75,7 @@
   // configuration
   logic [4:0]   cfg_root_count;
   logic [7:0]   cfg_threshold;
+  logic [7:0]   cfg_threshold_min;
   logic [63:0]  cfg_roots;
   logic         cfg_configured;
   logic         cfg_load_pending;
@@ -208,6 +209,7 @@
     .lag_first    (lag_first),
     .lag_last     (lag_last),
     .cfg_threshold(cfg_threshold),
+    .cfg_threshold_min(cfg_threshold_min),
     .peaks_ready  (peaks_ready),
     .peak_count   (peak_count),
     .peak_lag     (peak_lag),
@@ -268,6 +270,7 @@
     .event_strobe_overrun(event_strobe_overrun),
     .cfg_root_count      (cfg_root_count),
     .cfg_threshold       (cfg_threshold),
+    .cfg_threshold_min   (cfg_threshold_min),
     .cfg_roots           (cfg_roots),
     .cfg_configured      (cfg_configured),
     .cfg_load_pending    (cfg_load_pending)
diff -ru a/rtl/prach_config.sv b/rtl/prach_config.sv
--- a/rtl/prach_config.sv
+++ b/rtl/prach_config.sv
@@ -13,6 +13,7 @@
   input  wire logic         commit_request,
   input  wire logic [4:0]   ring_root_count,
   input  wire logic [7:0]   ring_threshold,
+  input  wire logic [7:0]   ring_threshold_min,
   input  wire logic [8*ROOTS_MAX-1:0] ring_roots,
   output logic              commit_acknowledge,
   input  wire logic         status_refresh,
@@ -24,6 +25,7 @@
   input  wire logic         event_strobe_overrun,
   output logic      [4:0]   cfg_root_count,
   output logic      [7:0]   cfg_threshold,
+  output logic      [7:0]   cfg_threshold_min,
   output logic [8*ROOTS_MAX-1:0] cfg_roots,
   output logic              cfg_configured,
   output logic              cfg_load_pending
@@ -136,6 +138,7 @@
   // Captured set
   logic [4:0]   captured_root_count;
   logic [7:0]   captured_threshold;
+  logic [7:0]   captured_threshold_min;
   logic [8*ROOTS_MAX-1:0] captured_roots;
   logic [4:0]   clamped_root_count;
 
@@ -143,6 +146,7 @@
     if (capture) begin
       captured_root_count <= ring_root_count;
       captured_threshold <= ring_threshold;
+      captured_threshold_min <= ring_threshold_min;
       captured_roots <= ring_roots;
     end
   end
@@ -161,6 +165,7 @@
     if (!rst_n) begin
       cfg_root_count <= 5'(ROOTS_MAX);
       cfg_threshold <= 8'd80;
+      cfg_threshold_min <= 8'd0;
       for (int s = 0; s < ROOTS_MAX; s++) begin
         cfg_roots[8*s +: 8] <= 8'(s + 1);
       end
@@ -168,6 +173,7 @@
     end else if (apply) begin
       cfg_root_count <= clamped_root_count;
       cfg_threshold <= captured_threshold;
+      cfg_threshold_min <= captured_threshold_min;
       cfg_roots <= captured_roots;
       cfg_configured <= 1'b1;
     end
diff -ru a/rtl/prach_detector.sv b/rtl/prach_detector.sv
--- a/rtl/prach_detector.sv
+++ b/rtl/prach_detector.sv
@@ -19,6 +19,7 @@
   input  wire logic         lag_last,
 
   input  wire logic [7:0]   cfg_threshold,
+  input  wire logic [7:0]   cfg_threshold_min,
 
   output logic              peaks_ready,
   output logic [3:0]        peak_count,
@@ -415,14 +416,21 @@
     end
   end
 
-  // candidates are S > T, a prefix of the sorted list
+  // candidates are S > T and S > 256 * THRESHOLD_MIN, a prefix of the sorted list. The floor
+  // test has registers of its own beside those of S > T, taken at the same step, so that the
+  // compare against T stays as release 1.0.1 built it and the count reads both.
   logic [PEAKS-1:0] above;
+  logic [PEAKS-1:0] above_min;
   logic [3:0]       count;
+  logic [23:0]      floor_min;
+
+  assign floor_min = {8'd0, cfg_threshold_min, 8'd0};
 
   for (genvar i = 0; i < PEAKS; i++) begin : g_above
     always_ff @(posedge clk) begin
       if (select_run && select_step == 4'd8) begin
         above[i] <= list_used[i] & ({5'd0, list_key[i][31:8]} > limit);
+        above_min[i] <= list_key[i][31:8] > floor_min;
       end
     end
   end
@@ -430,7 +438,7 @@
   always_comb begin
     count = 4'd0;
     for (int i = 0; i < PEAKS; i++) begin
-      count = count + {3'd0, above[i]};
+      count = count + {3'd0, above[i] & above_min[i]};
     end
   end
 
diff -ru a/rtl/prach_ring.sv b/rtl/prach_ring.sv
--- a/rtl/prach_ring.sv
+++ b/rtl/prach_ring.sv
@@ -22,6 +22,7 @@
   input  wire logic         event_strobe_overrun,
   output logic      [4:0]   cfg_root_count,
   output logic      [7:0]   cfg_threshold,
+  output logic      [7:0]   cfg_threshold_min,
   output logic [8*ROOTS_MAX-1:0] cfg_roots,
   output logic              cfg_configured,
   output logic              cfg_load_pending
@@ -36,6 +37,7 @@
   localparam logic [7:0] ADDRESS_ROOT_COUNT = 8'h01;
   localparam logic [7:0] ADDRESS_THRESHOLD = 8'h02;
   localparam logic [7:0] ADDRESS_STATUS = 8'h03;
+  localparam logic [7:0] ADDRESS_THRESHOLD_MIN = 8'h04;
   localparam logic [3:0] ADDRESS_ROOT_PAGE = 4'h1;
 
   localparam logic [15:0] ID_VALUE = 16'h5052;
@@ -95,6 +97,7 @@
 
   assign header_set_address = header_address == ADDRESS_ROOT_COUNT
                            || header_address == ADDRESS_THRESHOLD
+                           || header_address == ADDRESS_THRESHOLD_MIN
                            || root_address(header_address);
 
   assign refuse_header = serve_header && locked
@@ -141,12 +144,14 @@
   // Register set
   logic [4:0]       root_count;
   logic [7:0]       threshold;
+  logic [7:0]       threshold_min;
   logic [ROOTS_MAX-1:0][7:0] roots;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       root_count <= 5'(ROOTS_MAX);
       threshold <= 8'd80;
+      threshold_min <= 8'd0;
       for (int s = 0; s < ROOTS_MAX; s++) begin
         roots[s] <= 8'(s + 1);
       end
@@ -157,6 +162,9 @@
       if (frame_address == ADDRESS_THRESHOLD) begin
         threshold <= in_data[7:0];
       end
+      if (frame_address == ADDRESS_THRESHOLD_MIN) begin
+        threshold_min <= in_data[7:0];
+      end
       if (root_address(frame_address)) begin
         roots[frame_address[$clog2(ROOTS_MAX)-1:0]] <= in_data[7:0];
       end
@@ -286,6 +294,7 @@
       ADDRESS_ID: read_value = ID_VALUE;
       ADDRESS_ROOT_COUNT: read_value[4:0] = root_count;
       ADDRESS_THRESHOLD: read_value[7:0] = threshold;
+      ADDRESS_THRESHOLD_MIN: read_value[7:0] = threshold_min;
       ADDRESS_STATUS: read_value[4:0] = {status_strobe_overrun,
                                          status_ingest_error,
                                          status_refused,
@@ -327,6 +336,7 @@
     .commit_request      (commit_request),
     .ring_root_count     (root_count),
     .ring_threshold      (threshold),
+    .ring_threshold_min  (threshold_min),
     .ring_roots          (roots),
     .commit_acknowledge  (commit_acknowledge),
     .status_refresh      (status_refresh),
@@ -338,6 +348,7 @@
     .event_strobe_overrun(event_strobe_overrun),
     .cfg_root_count      (cfg_root_count),
     .cfg_threshold       (cfg_threshold),
+    .cfg_threshold_min   (cfg_threshold_min),
     .cfg_roots           (cfg_roots),
     .cfg_configured      (cfg_configured),
     .cfg_load_pending    (cfg_load_pending)
