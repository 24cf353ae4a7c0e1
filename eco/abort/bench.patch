diff --git a/design.json b/design.json
index 12e34b1..4272093 100644
--- a/design.json
+++ b/design.json
@@ -72,14 +72,14 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=short",
-      "+test=nsss+nsss_hold",
-      "+test=nsss_between",
+      "+test=short+abort_status+abort_late_pass",
+      "+test=nsss+nsss_hold+abort_nsss_start",
+      "+test=nsss_between+abort_nsss_search",
       "+test=drift",
       "+test=core_reset+reset_edges",
       "+test=sample_reset+nsss_sample_reset",
       "+test=ctrl_reset",
-      "+test=fifo_full+abort_held",
+      "+test=fifo_full+abort_held+abort_config",
       "+test=overrun+nsss_late",
       "+test=axi_traffic",
       "+test=limits"
diff --git a/tb/acq_tb.sv b/tb/acq_tb.sv
index da1eb47..366e78c 100644
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -21,10 +21,13 @@ module acq_tb;
   localparam int NSSS_DISTANCE = 960;
   localparam int JOB_CYCLES = 126 * OFFSET_SAMPLES;
   localparam int ABORT_RELEASE [6] = '{11260, 11261, 11262, 11328, 11500, 16000};
-  localparam string TEST_NAMES [17] = '{
+  localparam int STATUS_RELEASE [6] = '{0, 8, 9, 10, 11, 40};
+  localparam int SCORING_LEAD [2] = '{170, 100};
+  localparam string TEST_NAMES [22] = '{
     "workload", "short", "nsss", "nsss_between", "drift", "core_reset", "sample_reset", "ctrl_reset",
     "fifo_full", "overrun", "axi_traffic", "limits", "reset_edges", "nsss_hold", "nsss_sample_reset",
-    "nsss_late", "abort_held"
+    "nsss_late", "abort_held", "abort_config", "abort_status", "abort_nsss_start", "abort_nsss_search",
+    "abort_late_pass"
   };
 
   // register map
@@ -191,6 +194,7 @@ module acq_tb;
   logic [15:0] ready_lfsr;
   logic [63:0] received [$];
   int received_offered [$];
+  realtime received_ns [$];
   bit stream_waiting;
   logic [63:0] stream_held;
 
@@ -351,6 +355,7 @@ module acq_tb;
         if (rpt_valid === 1'b1 && rpt_ready) begin
           received.push_back(rpt_data);
           received_offered.push_back(drive_next);
+          received_ns.push_back($realtime);
           note($sformatf("report word %0d taken: %s", received.size() - 1, describe(rpt_data)));
         end
         stream_waiting = (rpt_valid === 1'b1) && !rpt_ready;
@@ -576,6 +581,7 @@ module acq_tb;
     repeat (4) @(posedge smp_clk);
     received.delete();
     received_offered.delete();
+    received_ns.delete();
     armed = 1'b1;
     note("all three domains reset and released");
   endtask
@@ -748,6 +754,21 @@ module acq_tb;
     end
   endtask
 
+  // compare the words from first on with a list, and show any word beyond it
+  task automatic compare_words(input int first, input logic [63:0] expected [$], input string what);
+    for (int index = 0; first + index < received.size(); index++) begin
+      if (index >= expected.size()) begin
+        fail($sformatf("%s: word %0d is %s, beyond the %0d expected", what, index, describe(received[first + index]),
+                       expected.size()));
+      end else if (received[first + index] != expected[index]) begin
+        fail($sformatf("%s: word %0d is %s, expected %s", what, index, describe(received[first + index]),
+                       describe(expected[index])));
+      end
+    end
+    check(received.size() - first == expected.size(),
+          $sformatf("%s: %0d words, expected %0d", what, received.size() - first, expected.size()));
+  endtask
+
   task automatic wait_reports_within(input int first, input int count, input int cycles, input string what);
     int waited;
     waited = 0;
@@ -1713,26 +1734,34 @@ module acq_tb;
     return word;
   endfunction
 
-  // START a search after an ABORT that leaves a DETECT word on the full FIFO
-  // The ABORT lets the stopped search's words follow it, so the new search must report its
-  // own five words after them, whenever the FIFO frees a place.
-  task automatic abort_held_search(input int release_delay);
+  // fill the FIFO, then hold a second search's DETECT word in the peak unit
+  task automatic hold_detect_word(input bit stream);
     logic [31:0] status;
-    logic [63:0] expected;
     int first;
-    int waited;
-    reset_all();
     ready_mode = 1;
-    program_case();
     first = received.size();
     issue_command(CMD_START, "START of a search to fill the FIFO");
-    drive_start(sample_count);
+    if (stream) drive_start(sample_count);
     wait_idle();
     issue_command(CMD_START, "START of a search whose DETECT word will wait");
     repeat (OFFSET_SAMPLES * window_length + 4000) @(posedge core_clk);
     read_status(status);
     check(status[STATUS_SEARCH_BUSY] && rpt_valid === 1'b1 && received.size() == first,
-          $sformatf("second search waits with %0d words at the port", report_count + LANES));
+          $sformatf("second search waits with %0d words at the port", 2 * LANES + 1));
+  endtask
+
+  // START a search after an ABORT that leaves a DETECT word held in the peak unit
+  // The START ends the stopped search's peak search, so the held word is dropped and the new
+  // search reports its own five words after the nine that wait, whenever the FIFO frees a place.
+  task automatic abort_held_search(input int release_delay);
+    logic [31:0] status;
+    logic [63:0] expected [$];
+    int first;
+    int waited;
+    reset_all();
+    program_case();
+    first = received.size();
+    hold_detect_word(1'b1);
 
     // swap the carrier words of lanes 0 and 2, so the new detection moves to lane 0
     write_register(REG_NCO, case_config[13]);
@@ -1748,25 +1777,16 @@ module acq_tb;
     repeat (OFFSET_SAMPLES * window_length + 4000) @(posedge core_clk);
     ready_mode = 0;
     waited = 0;
-    while (received.size() < first + 3 * report_count && waited < 4000) begin
+    while (received.size() < first + 3 * report_count - 1 && waited < 4000) begin
       @(posedge core_clk);
       waited++;
     end
-    check(received.size() == first + 3 * report_count,
-          $sformatf("release at %0d: %0d words of three searches, expected %0d", release_delay,
-                    received.size() - first, 3 * report_count));
-
-    // compare the words of the two searches before the ABORT and of the new one
-    for (int index = 0; index < 3 * report_count && first + index < received.size(); index++) begin
-      expected = (index < 2 * report_count) ? case_reports[index % report_count]
-                                            : swapped_report(index - 2 * report_count);
-      if (received[first + index] != expected) begin
-        fail($sformatf("release at %0d: word %0d is %s, expected %s", release_delay, index,
-                       describe(received[first + index]), describe(expected)));
-      end
-    end
-    note($sformatf("release at %0d: %0d words compared", release_delay, received.size() - first));
-    check_no_more_reports(first + 3 * report_count);
+    repeat (2000) @(posedge core_clk);
+
+    // compare the nine waiting words and the new search's
+    for (int index = 0; index < 2 * report_count - 1; index++) expected.push_back(case_reports[index % report_count]);
+    for (int index = 0; index < report_count; index++) expected.push_back(swapped_report(index));
+    compare_words(first, expected, $sformatf("release at %0d", release_delay));
     read_status(status);
     check(!status[STATUS_SEARCH_BUSY] && status[STATUS_LAST_DETECT],
           $sformatf("release at %0d: idle, and the new search detected a lane", release_delay));
@@ -1785,6 +1805,312 @@ module acq_tb;
     foreach (ABORT_RELEASE[index]) abort_held_search(ABORT_RELEASE[index]);
   endtask
 
+  // START with other FRAMES, THRESHOLD and WINDOW_LENGTH while a DETECT word is held
+  task automatic test_abort_config();
+    logic [31:0] status;
+    logic [31:0] cycles;
+    logic [63:0] expected [$];
+    int words;
+    int first;
+    int length;
+    load_case("abort_config");
+    words = LANES + 1;
+    if (report_count != 2 * words || case_reports[LANES][63:60] != WORD_DETECT) begin
+      fatal("case abort_config must give two searches of four LANE words and a DETECT word");
+    end
+    program_case();
+    first = received.size();
+    hold_detect_word(1'b1);
+    issue_command(CMD_ABORT, "ABORT with the DETECT word waiting");
+    expect_read(REG_STATUS, 32'h0, 32'h3, OKAY, "idle after the ABORT");
+
+    // start the new search with its own configuration and open the port
+    program_register(REG_FRAMES, case_config[29], 32'h0000_00FF);
+    program_register(REG_THRESHOLD, case_config[30], 32'h0000_00FF);
+    program_register(REG_WINDOW_LENGTH, case_config[31], 32'h0000_0FFF);
+    length = int'(case_config[31]);
+    issue_command(CMD_START, $sformatf("START with frames %0d, THRESHOLD %02h, W %0d", case_config[29] + 1,
+                                       case_config[30], length));
+    ready_mode = 0;
+    note("port opened after the new START");
+    wait_reports_within(first, 3 * words - 1, (int'(case_config[29]) + 1) * OFFSET_SAMPLES * length + 4000,
+                        "words of the new search");
+    repeat (2000) @(posedge core_clk);
+
+    // expect the nine waiting words, then the second search of the case
+    for (int index = 0; index < 2 * words - 1; index++) expected.push_back(case_reports[index % words]);
+    for (int index = 0; index < words; index++) expected.push_back(case_reports[words + index]);
+    compare_words(first, expected, "after the START with the new configuration");
+    wait_idle();
+    read_status(status);
+    check(int'(status[15:8]) == int'(case_config[29]) + 1 && status[STATUS_LAST_DETECT],
+          $sformatf("STATUS %08h: passes of the new search and its detection", status));
+    read_register(REG_PASS_CYCLES, cycles);
+    check(cycles == 32'(OFFSET_SAMPLES * length), $sformatf("PASS_CYCLES %0d of the new window", cycles));
+  endtask
+
+  // START of a search without detection while a DETECT word is held
+  // One FIFO place is freed around the START, so the held word can reach the FIFO before the
+  // START, in its own cycles or after it. LAST_DETECT must read 0 in every case.
+  task automatic abort_status_release(input int release_delay, input bit stream);
+    logic [31:0] status;
+    logic [31:0] events;
+    int first;
+    int next;
+    program_case();
+    first = received.size();
+    hold_detect_word(stream);
+    issue_command(CMD_ABORT, "ABORT with the DETECT word waiting");
+    program_register(REG_WINDOW_START, 32'h0, 32'h0000_FFFF);
+
+    // free one place release_delay core cycles after the START write begins
+    fork
+      begin
+        issue_command(CMD_START, "START of a search at window start 0");
+        write_register(REG_IRQ_STATUS, 32'hF);
+      end
+      begin
+        repeat (release_delay) @(posedge core_clk);
+        take_one_word();
+      end
+    join
+    note($sformatf("one FIFO place freed %0d core cycles after the START write began", release_delay));
+
+    // open the port and let the new search end
+    ready_mode = 0;
+    wait_idle();
+    repeat (2000) @(posedge core_clk);
+    read_status(status);
+    check(!status[STATUS_LAST_DETECT],
+          $sformatf("release at %0d: STATUS %08h, LAST_DETECT clear after a search without detection",
+                    release_delay, status));
+    read_register(REG_IRQ_STATUS, events);
+    check(events[3:0] == IRQ_SEARCH_DONE,
+          $sformatf("release at %0d: IRQ_STATUS %h since the START, expected SEARCH_DONE alone", release_delay,
+                    events[3:0]));
+    write_register(REG_IRQ_STATUS, 32'hF);
+
+    // expect the nine waiting words, the held DETECT word only when it reached the FIFO first,
+    // then four LANE words below the threshold
+    next = first + 2 * LANES + 1;
+    for (int index = first; index < next && index < received.size(); index++) begin
+      if (received[index] != case_reports[(index - first) % report_count]) begin
+        fail($sformatf("release at %0d: waiting word %0d is %s, expected %s", release_delay, index - first,
+                       describe(received[index]), describe(case_reports[(index - first) % report_count])));
+      end
+    end
+    if (next < received.size() && received[next] == case_reports[LANES]) begin
+      note($sformatf("release at %0d: held DETECT word delivered", release_delay));
+      next++;
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (next + lane >= received.size()) begin
+        fail($sformatf("release at %0d: no LANE word of lane %0d", release_delay, lane));
+      end else begin
+        check(received[next + lane][63:56] == {WORD_LANE, 3'(lane), 1'b0},
+              $sformatf("release at %0d: LANE word of lane %0d below the threshold: %s", release_delay, lane,
+                        describe(received[next + lane])));
+      end
+    end
+    check(received.size() == next + LANES,
+          $sformatf("release at %0d: %0d words, expected %0d", release_delay, received.size() - first,
+                    next + LANES - first));
+  endtask
+
+  task automatic test_abort_status();
+    load_case("short");
+    if (report_count != LANES + 1 || case_reports[LANES][63:60] != WORD_DETECT) begin
+      fatal("case short must give four LANE words and a DETECT word");
+    end
+
+    // With this bench's AXI timing the core takes the START nine cycles after its write begins,
+    // so releases of 8 to 11 cycles let the held word enter the FIFO one cycle before that
+    // cycle, in it, and one and two cycles after it.
+    foreach (STATUS_RELEASE[index]) abort_status_release(STATUS_RELEASE[index], index == 0);
+  endtask
+
+  // jobs from case words 29 to 31
+  task automatic program_other_jobs();
+    program_register(REG_NSSS_BASE, case_config[29], 32'h0000_FFFF);
+    program_register(REG_NSSS_FWORD, case_config[30], 32'h0000_FFFF);
+    program_register(REG_NSSS_SHIFT, case_config[31], 32'h0000_003F);
+  endtask
+
+  // run those jobs whole and time their candidate 1 word from their candidate 0 word
+  task automatic time_other_jobs(output int gap);
+    logic [63:0] expected [$];
+    int first;
+    program_other_jobs();
+    first = received.size();
+    issue_command(CMD_NSSS_START, "NSSS_START of the jobs to be timed");
+    wait_reports_within(first, 2, 2 * JOB_CYCLES + 4000, "words of the timed jobs");
+    repeat (2000) @(posedge core_clk);
+    expected.push_back(case_reports[LANES + 3]);
+    expected.push_back(case_reports[LANES + 4]);
+    compare_words(first, expected, "jobs run whole");
+    gap = int'((received_ns[first + 1] - received_ns[first]) / core_period);
+    note($sformatf("candidate 1 word taken %0d core cycles after candidate 0", gap));
+    wait_idle();
+  endtask
+
+  // start those jobs again and ABORT lead core cycles before their candidate 1 word would come
+  // The last root leaves the sequencer about 175 cycles before the word and lane 0 about 145,
+  // so a lead of 170 finds it in lane 0 and one of 100 finds it being scored.
+  task automatic abort_other_jobs(input int gap, input int lead, output int first, output realtime aborted_ns);
+    program_other_jobs();
+    first = received.size();
+    issue_command(CMD_NSSS_START, "NSSS_START of the jobs to be stopped");
+
+    // set the case's own jobs for the next command, then wait for the lead
+    program_register(REG_NSSS_BASE, case_config[9], 32'h0000_FFFF);
+    program_register(REG_NSSS_FWORD, case_config[10], 32'h0000_FFFF);
+    program_register(REG_NSSS_SHIFT, case_config[7], 32'h0000_003F);
+    wait_reports_within(first, 1, JOB_CYCLES + 4000, "candidate 0 word of the jobs to be stopped");
+    check(received[first] == case_reports[LANES + 3],
+          $sformatf("candidate 0 word of the jobs to be stopped: %s", describe(received[first])));
+    while ($realtime < received_ns[first] + real'(gap - lead) * core_period) @(posedge core_clk);
+    issue_command(CMD_ABORT, $sformatf("ABORT %0d core cycles before the candidate 1 word", lead));
+    aborted_ns = $realtime;
+  endtask
+
+  // take the stopped jobs' candidate 1 word, if it came
+  // It may follow the ABORT unchanged or be dropped, but never carry the new configuration.
+  task automatic skip_stopped_word(input realtime aborted_ns, input string what, inout int next);
+    if (next < received.size() && received[next][63:59] == {WORD_NSSS, 1'b1}) begin
+      if (received[next] != case_reports[LANES + 4]) begin
+        fail($sformatf("%s: stopped candidate 1 word is %s, expected %s", what, describe(received[next]),
+                       describe(case_reports[LANES + 4])));
+      end else begin
+        note($sformatf("ok: %s: stopped candidate 1 word unchanged", what));
+      end
+      check(received_ns[next] > aborted_ns, $sformatf("%s: stopped candidate 1 word follows the ABORT", what));
+      next++;
+    end else begin
+      note($sformatf("%s: stopped candidate 1 word dropped", what));
+    end
+  endtask
+
+  // prove that an ABORT at the first lead finds the last root streamed
+  task automatic abort_scoring_alone(input int gap);
+    realtime aborted_ns;
+    int first;
+    int next;
+    int waited;
+    abort_other_jobs(gap, SCORING_LEAD[0], first, aborted_ns);
+    waited = 0;
+    while (received.size() < first + 2 && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    check(received.size() == first + 2,
+          $sformatf("candidate 1 word after an ABORT %0d cycles ahead with nothing started", SCORING_LEAD[0]));
+    next = first + 1;
+    skip_stopped_word(aborted_ns, "ABORT alone", next);
+    check_no_more_reports(first + 2);
+    wait_idle();
+  endtask
+
+  task automatic load_abort_nsss();
+    load_case("abort_nsss");
+    if (report_count != LANES + 5 || case_config[29] == case_config[9] || case_config[31] == case_config[7]) begin
+      fatal("case abort_nsss must give a search, and two pairs of jobs with their own base and shift");
+    end
+    program_case();
+    drive_start(sample_count);
+    wait_write_index(sample_count);
+  endtask
+
+  // NSSS_START of new jobs while the stopped jobs' last root is scored
+  task automatic test_abort_nsss_start();
+    logic [63:0] expected [$];
+    realtime aborted_ns;
+    string what;
+    int gap;
+    int first;
+    int next;
+    load_abort_nsss();
+    time_other_jobs(gap);
+    abort_scoring_alone(gap);
+    foreach (SCORING_LEAD[index]) begin
+      what = $sformatf("NSSS_START after an ABORT %0d cycles ahead", SCORING_LEAD[index]);
+      abort_other_jobs(gap, SCORING_LEAD[index], first, aborted_ns);
+      issue_command(CMD_NSSS_START, "NSSS_START of jobs with another NSSS_BASE, NSSS_FWORD and NSSS_SHIFT");
+      wait_idle();
+      repeat (2000) @(posedge core_clk);
+      next = first + 1;
+      skip_stopped_word(aborted_ns, what, next);
+      expected.delete();
+      expected.push_back(case_reports[LANES + 1]);
+      expected.push_back(case_reports[LANES + 2]);
+      compare_words(next, expected, what);
+    end
+    compare_scores();
+  endtask
+
+  // START of a search while the stopped jobs' last root is scored
+  task automatic test_abort_nsss_search();
+    logic [63:0] expected [$];
+    logic [31:0] status;
+    realtime aborted_ns;
+    string what;
+    int gap;
+    int first;
+    int next;
+    load_abort_nsss();
+    time_other_jobs(gap);
+    abort_scoring_alone(gap);
+    what = $sformatf("START after an ABORT %0d cycles ahead", SCORING_LEAD[0]);
+    abort_other_jobs(gap, SCORING_LEAD[0], first, aborted_ns);
+    issue_command(CMD_START, "START of a search after the ABORT");
+    wait_idle();
+    repeat (2000) @(posedge core_clk);
+    next = first + 1;
+    skip_stopped_word(aborted_ns, what, next);
+    for (int index = 0; index <= LANES; index++) expected.push_back(case_reports[index]);
+    compare_words(next, expected, what);
+    read_status(status);
+    check(status[15:8] == 8'd1 && status[STATUS_LAST_DETECT], $sformatf("%s: STATUS %08h", what, status));
+  endtask
+
+  // ABORT before the lane results of the last pass are out, then START
+  // The lanes stop 63 cycles after an ABORT and the results come 128 cycles after the last
+  // sample, so the ABORT must land within about 60 cycles of the pass end. STATUS counts the
+  // pass once its last sample is streamed, so poll it and abort at once.
+  task automatic test_abort_late_pass();
+    logic [31:0] status;
+    logic [63:0] expected [$];
+    int first;
+    load_case("short");
+    if (report_count != LANES + 1 || case_reports[LANES][59:57] != 3'd2) begin
+      fatal("case short must give four LANE words and a DETECT word on lane 2");
+    end
+    program_case();
+    first = received.size();
+    issue_command(CMD_START, "START of a search to abort at its pass end");
+    drive_start(sample_count);
+    do begin
+      read_status(status);
+    end while (status[15:8] == 8'd0);
+    issue_command(CMD_ABORT, "ABORT once STATUS counts the pass");
+    check(status[STATUS_SEARCH_BUSY] && received.size() == first, "ABORT after the pass and before any LANE word");
+
+    // check that the lane results never come
+    repeat (2000) @(posedge core_clk);
+    check(received.size() == first, "no word of the stopped search 2000 cycles after the ABORT");
+
+    // swap the carrier words of lanes 0 and 2 and start a new search
+    write_register(REG_NCO, case_config[13]);
+    write_register(REG_NCO + 16'd8, case_config[11]);
+    issue_command(CMD_START, "START of a new search after the late ABORT");
+    wait_reports_within(first, report_count, OFFSET_SAMPLES * window_length + 4000, "words of the new search");
+    wait_idle();
+    repeat (2000) @(posedge core_clk);
+    for (int index = 0; index < report_count; index++) expected.push_back(swapped_report(index));
+    compare_words(first, expected, "after the late ABORT");
+    read_status(status);
+    check(status[15:8] == 8'd1 && status[STATUS_LAST_DETECT], $sformatf("STATUS %08h after the new search", status));
+  endtask
+
   task automatic test_overrun();
     logic [31:0] value;
     logic [15:0] index;
@@ -2376,6 +2702,8 @@ module acq_tb;
       "nsss", "nsss_between", "drift", "nsss_sample_reset": limit = 3.5e6;
       "short", "limits", "fifo_full", "nsss_hold", "nsss_late": limit = 2.5e6;
       "abort_held": limit = 5.0e6;
+      "abort_status", "abort_nsss_search": limit = 3.5e6;
+      "abort_nsss_start": limit = 4.5e6;
       default: limit = 1.2e6;
     endcase
     deadline_ns = $realtime + limit;
@@ -2467,6 +2795,41 @@ module acq_tb;
     end
   end
 
+  always @(test_go) begin
+    if (test_name == "abort_config") begin
+      test_abort_config();
+      -> test_end;
+    end
+  end
+
+  always @(test_go) begin
+    if (test_name == "abort_status") begin
+      test_abort_status();
+      -> test_end;
+    end
+  end
+
+  always @(test_go) begin
+    if (test_name == "abort_nsss_start") begin
+      test_abort_nsss_start();
+      -> test_end;
+    end
+  end
+
+  always @(test_go) begin
+    if (test_name == "abort_nsss_search") begin
+      test_abort_nsss_search();
+      -> test_end;
+    end
+  end
+
+  always @(test_go) begin
+    if (test_name == "abort_late_pass") begin
+      test_abort_late_pass();
+      -> test_end;
+    end
+  end
+
   always @(test_go) begin
     if (test_name == "overrun") begin
       test_overrun();
