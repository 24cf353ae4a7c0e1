diff -ruN a/rtl/acq.sv b/rtl/acq.sv
--- a/rtl/acq.sv
+++ b/rtl/acq.sv
@@ -383,6 +383,7 @@
     .bin_last(bin_last[0]),
     .nsss_shift(nsss_shift),
     .job_base(job_base),
+    .flush(start_command | nsss_start_command),
     .report_valid(nsss_valid),
     .report_word(nsss_word),
     .report_ready(nsss_ready),
@@ -401,6 +402,7 @@
     .test_mode(test_mode),
     .clock_enable(peak_clock_enable),
     .start(peak_start),
+    .flush(start_command),
     .window_length(window_length),
     .threshold(threshold),
     .frames_m1(frames_m1),
diff -ruN a/rtl/acq_core_control.sv b/rtl/acq_core_control.sv
--- a/rtl/acq_core_control.sv
+++ b/rtl/acq_core_control.sv
@@ -372,7 +372,7 @@
       detected_lane <= '0;
       job_nco_word <= '0;
     end else begin
-      if (start_accept) begin
+      if (start_command) begin
         last_detect <= 1'b0;
       end else if (detect_valid) begin
         last_detect <= 1'b1;
diff -ruN a/rtl/acq_nsss.sv b/rtl/acq_nsss.sv
--- a/rtl/acq_nsss.sv
+++ b/rtl/acq_nsss.sv
@@ -22,6 +22,7 @@
   input  logic               bin_last,
   input  logic [5:0]         nsss_shift,
   input  logic [15:0]        job_base,
+  input  logic               flush,
   output logic               report_valid,
   output logic [63:0]        report_word,
   input  logic               report_ready,
@@ -48,9 +49,9 @@
   logic busy;
   logic clock_request;
 
-  // Open the gate for job bins, window requests and work in flight as well, so that the
+  // Open the gate for job bins, window requests, work in flight and a flush as well, so that the
   // unit finishes a root, a report or a window read whatever the sequencer does with its enable.
-  assign clock_request = clock_enable | (bin_valid & bin_job) | win_req | busy;
+  assign clock_request = clock_enable | (bin_valid & bin_job) | win_req | busy | flush;
 
   acq_clock_gate u_clock_gate (
     .clk(clk),
@@ -678,6 +679,20 @@
   // Report word
 
   logic report_pending;
+  logic discard;
+
+  // A START or NSSS_START ends the work that an ABORT left under way, in this unit or still in
+  // the lanes. Its word would take the start field and the shift of the new search or job, so
+  // the next word is dropped, unless a root that ends no candidate comes first.
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      discard <= 1'b0;
+    end else if (flush) begin
+      discard <= 1'b1;
+    end else if ((root_end && !bin_final) || (report_pending && !report_valid)) begin
+      discard <= 1'b0;
+    end
+  end
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -693,9 +708,9 @@
       end
 
       if (report_pending && !report_valid) begin
-        report_valid <= 1'b1;
+        report_valid <= !(discard | flush);
         report_word <= {WORD_NSSS, score_candidate, best_hypothesis, job_base, 16'd0, best_score};
-      end else if (report_ready) begin
+      end else if (report_ready | flush) begin
         report_valid <= 1'b0;
       end
 
diff -ruN a/rtl/acq_peak.sv b/rtl/acq_peak.sv
--- a/rtl/acq_peak.sv
+++ b/rtl/acq_peak.sv
@@ -8,6 +8,7 @@
   input  logic        test_mode,
   input  logic        clock_enable,
   input  logic        start,
+  input  logic        flush,
   input  logic [11:0] window_length,
   input  logic [7:0]  threshold,
   input  logic [7:0]  frames_m1,
@@ -202,6 +203,15 @@
           state <= IDLE;
         end
       endcase
+
+      // A START ends a peak search that an ABORT left running. Its words that are not yet in
+      // the FIFO are dropped, it raises no detection, and its done only closes the clock gate.
+      if (flush) begin
+        state <= IDLE;
+        report_valid <= 1'b0;
+        detect_valid <= 1'b0;
+        done <= 1'b1;
+      end
     end
   end
 
