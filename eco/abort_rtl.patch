diff -ruN a/rtl/slice/caf_slice.sv b/rtl/slice/caf_slice.sv
--- a/rtl/slice/caf_slice.sv
+++ b/rtl/slice/caf_slice.sv
@@ -102,10 +102,12 @@
   logic write_channel;
   logic write_freq;
   logic write_delay;
+  logic write_abort;
 
   assign write_channel = cfg_we_q && cfg_addr_q == 4'd0;
   assign write_freq    = cfg_we_q && cfg_addr_q == 4'd1;
   assign write_delay   = cfg_we_q && cfg_addr_q == 4'd2;
+  assign write_abort   = cfg_we_q && cfg_addr_q == 4'd3;
 
   logic       channel_clk;
   logic       freq_clk;
@@ -201,6 +203,7 @@
   // status
   logic capture_begin;
   logic capture_finish;
+  logic capturing;
   logic pass_running;
   logic pass_finish;
   logic bist_running;
@@ -213,7 +216,10 @@
       sts_busy  <= 1'b0;
       sts_error <= 1'b0;
     end else begin
-      if (capture_begin || pass_accept || bist_accept) begin
+      // an abort ends arming or a capture, never a pass or bist
+      if (write_abort && (sts_armed || capturing)) begin
+        sts_busy <= 1'b0;
+      end else if (capture_begin || pass_accept || bist_accept) begin
         sts_busy <= 1'b1;
       end else if (capture_finish || pass_finish || bist_finish) begin
         sts_busy <= 1'b0;
@@ -237,12 +243,14 @@
     .rst_n          (rst_n),
     .test_mode      (test_mode),
     .arm            (capture_accept),
+    .abort          (write_abort),
     .channel        (channel),
     .word_valid     (tap_valid),
     .word_channel   (tap_channel),
     .word_marker    (tap_marker),
     .word_sample    (tap_sample),
     .armed          (sts_armed),
+    .capturing      (capturing),
     .capture_begin  (capture_begin),
     .capture_finish (capture_finish),
     .read_men       (rover_read_men),
diff -ruN a/rtl/slice/rover_capture.sv b/rtl/slice/rover_capture.sv
--- a/rtl/slice/rover_capture.sv
+++ b/rtl/slice/rover_capture.sv
@@ -3,12 +3,14 @@
   input  logic        rst_n,
   input  logic        test_mode,
   input  logic        arm,
+  input  logic        abort,
   input  logic [1:0]  channel,
   input  logic        word_valid,
   input  logic [1:0]  word_channel,
   input  logic        word_marker,
   input  logic [15:0] word_sample,
   output logic        armed,
+  output logic        capturing,
   output logic        capture_begin,
   output logic        capture_finish,
   input  logic        read_men,
@@ -20,7 +22,6 @@
   output logic [63:0] mem_din
 );
 
-  logic        capturing;
   logic [10:0] count;
   logic        write_pending;
   logic        word_match;
@@ -35,6 +36,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       armed <= 1'b0;
+    end else if (abort) begin
+      armed <= 1'b0;
     end else if (capture_begin) begin
       armed <= 1'b0;
     end else if (arm) begin
@@ -48,7 +51,9 @@
       count         <= 11'd0;
       write_pending <= 1'b0;
     end else begin
-      if (capture_begin) begin
+      if (abort) begin
+        capturing <= 1'b0;
+      end else if (capture_begin) begin
         capturing <= 1'b1;
       end else if (capture_finish) begin
         capturing <= 1'b0;
diff -ruN a/rtl/top/batch_seq.sv b/rtl/top/batch_seq.sv
--- a/rtl/top/batch_seq.sv
+++ b/rtl/top/batch_seq.sv
@@ -8,6 +8,7 @@
   // commands and settings
   input  logic             start_capture,
   input  logic             start_run,
+  input  logic             abort,
   input  logic             halt,
   input  logic [7:0]       slice_channel,
   input  logic [7:0]       map_rows,
@@ -296,6 +297,20 @@
           state <= IDLE;
         end
       endcase
+
+      // an abort wins over the capture's own next state, also in the
+      // cycle that would end it, and tells every slice at address 3
+      if (abort) begin
+        state         <= IDLE;
+        capture_busy  <= 1'b0;
+        capture_valid <= 1'b0;
+        capture_done  <= 1'b0;
+        capture_error <= 1'b0;
+        mark_req      <= 1'b0;
+        cmd_capture   <= 1'b0;
+        cfg_we        <= 4'hF;
+        cfg_addr[1:0] <= 2'd3;
+      end
     end
   end
 
diff -ruN a/rtl/top/chan_out.sv b/rtl/top/chan_out.sv
--- a/rtl/top/chan_out.sv
+++ b/rtl/top/chan_out.sv
@@ -11,6 +11,7 @@
   input  logic [7:0]  word_q,
   input  logic        word_saturated,
   input  logic        mark_req,
+  input  logic        abort,
   output logic        mark_done,
   output logic [31:0] capture_time,
   output logic        ch_valid,
@@ -61,6 +62,12 @@
           end
         end
       end
+
+      // an aborted capture leaves no mark for the next one
+      if (abort) begin
+        pending   <= 1'b0;
+        mark_left <= 3'd0;
+      end
     end
   end
 
diff -ruN a/rtl/top/channelizer.sv b/rtl/top/channelizer.sv
--- a/rtl/top/channelizer.sv
+++ b/rtl/top/channelizer.sv
@@ -24,6 +24,7 @@
   input  logic [15:0] fir_coef5,
   input  logic [15:0] fir_coef6,
   input  logic        mark_req,
+  input  logic        abort,
   output logic        mark_done,
   output logic [31:0] capture_time,
   output logic        adc_flush,
@@ -208,6 +209,7 @@
     .word_q         (fir_q),
     .word_saturated (fir_saturated),
     .mark_req       (mark_req),
+    .abort          (abort),
     .mark_done      (mark_done),
     .capture_time   (capture_time),
     .ch_valid       (ch_valid),
diff -ruN a/rtl/top/csr.sv b/rtl/top/csr.sv
--- a/rtl/top/csr.sv
+++ b/rtl/top/csr.sv
@@ -51,6 +51,7 @@
   output logic [7:0]       slice_channel,
   output logic             start_capture,
   output logic             start_run,
+  output logic             abort_capture,
 
   // status
   input  logic             capture_busy,
@@ -298,6 +299,9 @@
   assign start_capture = command_write && req_wdata[1:0] == 2'b01 && !capture_refused;
   assign start_run     = command_write && req_wdata[1:0] == 2'b10 && !run_refused;
 
+  // an abort is never refused and acts only on a capture in progress
+  assign abort_capture = command_write && req_wdata[2] && capture_busy;
+
   // sticky status, a new event wins over a clear in the same cycle
   logic status_write;
   logic capture_done_flag;
diff -ruN a/rtl/top/kluang_caf.sv b/rtl/top/kluang_caf.sv
--- a/rtl/top/kluang_caf.sv
+++ b/rtl/top/kluang_caf.sv
@@ -192,6 +192,7 @@
   logic [3:0]       power_shift;
   logic [7:0]       slice_channel;
   logic             start_capture;
+  logic             abort_capture;
   logic             start_run;
   logic             capture_busy;
   logic             capture_valid;
@@ -287,6 +288,7 @@
     .slice_channel (slice_channel),
     .start_capture (start_capture),
     .start_run     (start_run),
+    .abort_capture (abort_capture),
     .capture_busy  (capture_busy),
     .capture_valid (capture_valid),
     .capture_done  (capture_done),
@@ -344,6 +346,7 @@
     .fir_coef5     (fir_coef5),
     .fir_coef6     (fir_coef6),
     .mark_req      (mark_req),
+    .abort         (abort_capture),
     .mark_done     (mark_done),
     .capture_time  (capture_time),
     .adc_flush     (adc_flush),
@@ -398,6 +401,7 @@
     .test_mode     (test_mode),
     .start_capture (start_capture),
     .start_run     (start_run),
+    .abort         (abort_capture),
     .halt          (halt),
     .slice_channel (slice_channel),
     .map_rows      (map_rows),
