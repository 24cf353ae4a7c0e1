diff -Naur a/rtl/acq.sv b/rtl/acq.sv
--- a/rtl/acq.sv
+++ b/rtl/acq.sv
@@ -402,6 +402,7 @@
     .test_mode(test_mode),
     .clock_enable(peak_clock_enable),
     .start(peak_start),
+    .abort(abort_command),
     .flush(start_command),
     .window_length(window_length),
     .threshold(threshold),
diff -Naur a/rtl/acq_peak.sv b/rtl/acq_peak.sv
--- a/rtl/acq_peak.sv
+++ b/rtl/acq_peak.sv
@@ -8,6 +8,7 @@
   input  logic        test_mode,
   input  logic        clock_enable,
   input  logic        start,
+  input  logic        abort,
   input  logic        flush,
   input  logic [11:0] window_length,
   input  logic [7:0]  threshold,
@@ -204,6 +205,14 @@
         end
       endcase
 
+      // Drop the search on an ABORT while a lane result is still missing. The missing results
+      // stay in the lanes once their clocks stop, and would start the search whenever the lane
+      // clocks run again.
+      if (abort && (start || state == WAIT)) begin
+        state <= IDLE;
+        done <= 1'b1;
+      end
+
       // A START ends a peak search that an ABORT left running. Its words that are not yet in
       // the FIFO are dropped, it raises no detection, and its done only closes the clock gate.
       if (flush) begin
diff -Naur a/rtl/acq_sequencer.sv b/rtl/acq_sequencer.sv
--- a/rtl/acq_sequencer.sv
+++ b/rtl/acq_sequencer.sv
@@ -264,6 +264,13 @@
       search_done <= 1'b0;
       error_event <= 1'b0;
 
+      // Raise the events of an ERROR word when the FIFO takes it, since the FIFO takes it in
+      // the cycle of an ABORT as well.
+      if (error_valid && error_ready) begin
+        error_event <= 1'b1;
+        search_done <= search_running;
+      end
+
       if (abort) begin
         state <= IDLE;
         search_running <= 1'b0;
@@ -409,8 +416,6 @@
           ERROR_POST: begin
             if (error_ready) begin
               error_valid <= 1'b0;
-              error_event <= 1'b1;
-              search_done <= search_running;
               search_running <= 1'b0;
               nsss_running <= 1'b0;
               command_pending <= 1'b0;
@@ -575,7 +580,10 @@
       align_last <= fetch_last;
       align_job <= fetch_job;
       align_candidate <= fetch_candidate;
-      align_final <= fetch_final;
+      // Keep the final flag of a halted stream out of the lanes, because it would complete the
+      // pass or candidate that the halt ends. A stream ends in IDLE or ERROR_POST only when
+      // an ABORT or a fault halts it.
+      align_final <= fetch_final && state != IDLE && state != ERROR_POST;
     end
   end
 
