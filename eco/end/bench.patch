--- a/design.json
+++ b/design.json
@@ -77,10 +77,10 @@
       "+test=nsss_between+abort_nsss_search",
       "+test=drift",
       "+test=core_reset+reset_edges",
-      "+test=sample_reset+nsss_sample_reset",
-      "+test=ctrl_reset",
+      "+test=sample_reset+nsss_sample_reset+error_last_read",
+      "+test=ctrl_reset+abort_lanes",
       "+test=fifo_full+abort_held+abort_config",
-      "+test=overrun+nsss_late",
+      "+test=overrun+nsss_late+abort_error",
       "+test=axi_traffic",
       "+test=limits"
     ],
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -23,11 +23,26 @@
   localparam int ABORT_RELEASE [6] = '{11260, 11261, 11262, 11328, 11500, 16000};
   localparam int STATUS_RELEASE [6] = '{0, 8, 9, 10, 11, 40};
   localparam int SCORING_LEAD [2] = '{170, 100};
-  localparam string TEST_NAMES [22] = '{
+  localparam int LANE_ABORT [8] = '{4, 18, 34, 50, 64, 66, 96, 130};
+  localparam int LANE_JOB_ABORT [1] = '{34};
+  localparam int LANE_LATE_ABORT [2] = '{132, 140};
+  localparam int JOB_END_ABORT [5] = '{22176, 22178, 22180, 22182, 22184};
+  localparam int JOB_LAST_READ_ABORT = 22180;
+  localparam int LANE_READS = 96;
+  localparam int JOB_DISTANCE = 100;
+  localparam int JOB_SHIFT = 14;
+  localparam int ERROR_WINDOW = 64;
+  localparam int RESET_PASS_END [3] = '{11, 12, 13};
+  localparam int RESET_LAST_READ [2][3] = '{'{22188, 22189, 22190}, '{44543, 44544, 44545}};
+  localparam int OVERRUN_LAST_READ [3] = '{22185, 22186, 22187};
+  localparam int ABORT_RESET [5] = '{6, 7, 8, 9, 10};
+  localparam int ABORT_OVERRUN [5] = '{3, 4, 5, 6, 7};
+  localparam int ABORT_READY [5] = '{7, 8, 9, 10, 11};
+  localparam string TEST_NAMES [25] = '{
     "workload", "short", "nsss", "nsss_between", "drift", "core_reset", "sample_reset", "ctrl_reset",
     "fifo_full", "overrun", "axi_traffic", "limits", "reset_edges", "nsss_hold", "nsss_sample_reset",
     "nsss_late", "abort_held", "abort_config", "abort_status", "abort_nsss_start", "abort_nsss_search",
-    "abort_late_pass"
+    "abort_late_pass", "abort_lanes", "error_last_read", "abort_error"
   };
 
   // register map
@@ -2111,6 +2126,584 @@
     check(status[15:8] == 8'd1 && status[STATUS_LAST_DETECT], $sformatf("STATUS %08h after the new search", status));
   endtask
 
+  // NSSS_BASE that places candidate 0 4,096 samples behind write_index
+  // Both candidates then lie before sample 0, where capture began after the core reset, so the
+  // ring still holds them whole, and the next word written overruns candidate 0.
+  function automatic logic [15:0] job_base(input int write_index);
+    return 16'(write_index - RING_SAMPLES - JOB_DISTANCE);
+  endfunction
+
+  // offer samples at every smp_clk edge until write_index reaches count
+  task automatic fill_ring(input int count);
+    @(negedge smp_clk);
+    drive_next = 0;
+    drive_stop = count;
+    drive_prefill = count;
+    drive_pace = 1;
+    drive_gap = 0;
+    drive_enable = 1'b1;
+    wait_write_index(count);
+    note($sformatf("ring filled with %0d samples, no more arrive", count));
+  endtask
+
+  // present a command at the next control edge, and give the time of that edge
+  task automatic command_on_edge(input logic [31:0] command, output realtime edge_ns, output logic [1:0] response);
+    @(posedge ctrl_clk);
+    edge_ns = $realtime;
+    #(DRIVE_DELAY);
+    axi_write(REG_CTRL, command, 4'hF, response, 1'b1);
+  endtask
+
+  // present a command at the control edge a number of core cycles after an earlier one
+  // Control edges come every other core edge, so an odd count takes the next edge.
+  task automatic command_after(input realtime edge_ns, input int cycles, input logic [31:0] command,
+                               output logic [1:0] response);
+    realtime target_ns;
+    target_ns = edge_ns + real'(cycles) * core_period;
+    if ($realtime > target_ns - core_period) fail($sformatf("command %0d comes too late for %0d cycles after its edge", command, cycles));
+    while ($realtime < target_ns - 0.5 * core_period) @(posedge ctrl_clk);
+    #(DRIVE_DELAY);
+    axi_write(REG_CTRL, command, 4'hF, response, 1'b1);
+  endtask
+
+  // ABORT a search after its last ring read, while the results of its last offset are in the lanes
+  // The lanes stop 63 cycles after the ABORT, before those results leave them. Bank window reads
+  // or an NSSS job then run the lane clocks again, and the stopped search must still give no word.
+  task automatic abort_pass_end(input int offset, input bit job);
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [15:0] start;
+    realtime start_ns;
+    string what;
+    int first;
+    int jobs;
+    what = $sformatf("ABORT %0d cycles after START + 176 W, then bank window reads", offset);
+    if (job) what = $sformatf("ABORT %0d cycles after START + 176 W, then NSSS_START", offset);
+    first = received.size();
+    command_on_edge(CMD_START, start_ns, response);
+    check(response == OKAY, $sformatf("%s: START %s", what, response_name(response)));
+    command_after(start_ns, OFFSET_SAMPLES * window_length + offset, CMD_ABORT, response);
+    check(response == OKAY, $sformatf("%s: ABORT %s", what, response_name(response)));
+    repeat (1000) @(posedge core_clk);
+    check(received.size() == first, $sformatf("%s: no word while the lane clocks are stopped", what));
+
+    // run the lane clocks again
+    if (job) begin
+      issue_command(CMD_NSSS_START, "NSSS_START with both candidates in the ring");
+      wait_idle();
+    end else begin
+      for (int read = 0; read < LANE_READS; read++) begin
+        axi_read(bank_address(read % LANES, read / LANES), data, response);
+        if (response != OKAY) fail($sformatf("%s: bank window read %0d answered %s", what, read, response_name(response)));
+      end
+    end
+    repeat (500) @(posedge core_clk);
+
+    // expect no word but the NSSS words of the job
+    jobs = 0;
+    for (int index = first; index < received.size(); index++) begin
+      if (received[index][63:60] == WORD_NSSS && job && jobs < 2 && int'(received[index][59]) == jobs) begin
+        start = job_base(sample_count) + 16'(JOB_DISTANCE + jobs * FRAME_SAMPLES);
+        check(received[index][47:32] == start, $sformatf("%s: NSSS word of candidate %0d at %0d: %s", what, jobs,
+                                                         start, describe(received[index])));
+        jobs++;
+      end else if (received[index][63:60] == WORD_LANE || received[index][63:60] == WORD_DETECT) begin
+        fail($sformatf("%s: word %0d is of the stopped search: %s", what, index - first, describe(received[index])));
+      end else begin
+        fail($sformatf("%s: word %0d is unexpected: %s", what, index - first, describe(received[index])));
+      end
+    end
+    check(jobs == (job ? 2 : 0), $sformatf("%s: %0d NSSS words", what, jobs));
+    read_status(status);
+    check(!status[STATUS_LAST_DETECT], $sformatf("%s: STATUS %08h, LAST_DETECT clear", what, status));
+    check_interrupts(job ? IRQ_NSSS_DONE : 4'h0);
+  endtask
+
+  // ABORT a search once its peak search is under way
+  // The search is not stopped, so its words and its DETECTION event follow the ABORT.
+  task automatic abort_peak_under_way(input int offset);
+    logic [31:0] status;
+    logic [63:0] expected [$];
+    logic [1:0] response;
+    realtime start_ns;
+    string what;
+    int first;
+    what = $sformatf("ABORT %0d cycles after START + 176 W, with the peak search under way", offset);
+    first = received.size();
+    command_on_edge(CMD_START, start_ns, response);
+    check(response == OKAY, $sformatf("%s: START %s", what, response_name(response)));
+    command_after(start_ns, OFFSET_SAMPLES * window_length + offset, CMD_ABORT, response);
+    check(response == OKAY, $sformatf("%s: ABORT %s", what, response_name(response)));
+    wait_reports_within(first, report_count, 4000, what);
+    wait_idle();
+    repeat (500) @(posedge core_clk);
+    for (int index = 0; index < report_count; index++) expected.push_back(case_reports[index]);
+    compare_words(first, expected, what);
+    read_status(status);
+    check(status[STATUS_LAST_DETECT], $sformatf("%s: STATUS %08h, LAST_DETECT set", what, status));
+    check_interrupts(IRQ_DETECTION);
+  endtask
+
+  // ABORT an NSSS job about the last ring read of candidate 0
+  // Counted from the control edges that present them, candidate 0's last ring read falls 22,190
+  // cycles after the NSSS_START and the core takes the ABORT ten cycles after its edge, so the
+  // ABORT at JOB_LAST_READ_ABORT acts in the cycle of that read. Candidate 0's scoring is under
+  // way from the cycle after it: the ABORTs up to that one give no word, and the later ones give
+  // candidate 0's word alone. Candidate 1 never runs, so none raises NSSS_DONE.
+  task automatic abort_candidate_end(input int cycles);
+    logic [31:0] status;
+    logic [1:0] response;
+    logic [15:0] start;
+    realtime start_ns;
+    string what;
+    int first;
+    int words;
+    what = $sformatf("ABORT %0d cycles after NSSS_START", cycles);
+    first = received.size();
+    command_on_edge(CMD_NSSS_START, start_ns, response);
+    check(response == OKAY, $sformatf("%s: NSSS_START %s", what, response_name(response)));
+    command_after(start_ns, cycles, CMD_ABORT, response);
+    check(response == OKAY, $sformatf("%s: ABORT %s", what, response_name(response)));
+    wait_idle();
+    repeat (500) @(posedge core_clk);
+    start = job_base(sample_count) + 16'(JOB_DISTANCE);
+    words = 0;
+    for (int index = first; index < received.size(); index++) begin
+      if (words == 0 && cycles > JOB_LAST_READ_ABORT && received[index][63:59] == {WORD_NSSS, 1'b0} &&
+          received[index][47:32] == start) begin
+        words++;
+        note($sformatf("%s: NSSS word of candidate 0: %s", what, describe(received[index])));
+      end else begin
+        fail($sformatf("%s: word %0d is unexpected: %s", what, index - first, describe(received[index])));
+      end
+    end
+    check(words == ((cycles > JOB_LAST_READ_ABORT) ? 1 : 0), $sformatf("%s: %0d NSSS words", what, words));
+    read_status(status);
+    check(!status[STATUS_SEARCH_BUSY] && !status[STATUS_NSSS_BUSY], $sformatf("%s: STATUS %08h idle", what, status));
+    check_interrupts(4'h0);
+  endtask
+
+  task automatic test_abort_lanes();
+    load_case("short");
+    if (case_config[2] != 0 || find_report(WORD_DETECT) < 0) fatal("case short must be a search of one frame with a detection");
+    program_case();
+    program_register(REG_NSSS_DISTANCE, 32'(JOB_DISTANCE), 32'h0000_0FFF);
+    program_register(REG_NSSS_BASE, 32'(job_base(sample_count)), 32'h0000_FFFF);
+    fill_ring(sample_count);
+
+    // Counted from the control edges that present them, the core takes the ABORT ten cycles
+    // after its edge, and the last ring read falls 13 cycles after START + 176 W. The last
+    // results reach the peak unit 128 cycles after that read and the lane clocks stop 63 cycles
+    // after the ABORT, so ABORTs from 4 to 64 cycles after START + 176 W leave them in the lanes,
+    // and those from 66 to 130 stop the lanes after the results have left them. The peak search
+    // is under way from the cycle after the results, and the ABORTs at 132 and 140 act then.
+    // An ABORT acts only every other core cycle, so 130 and 132 are the nearest on each side.
+    foreach (LANE_ABORT[index]) abort_pass_end(LANE_ABORT[index], 1'b0);
+    foreach (LANE_JOB_ABORT[index]) abort_pass_end(LANE_JOB_ABORT[index], 1'b1);
+    foreach (LANE_LATE_ABORT[index]) abort_peak_under_way(LANE_LATE_ABORT[index]);
+    foreach (JOB_END_ABORT[index]) abort_candidate_end(JOB_END_ABORT[index]);
+  endtask
+
+  // find a control edge from from_ns on and a sample edge that the core first sees at the core
+  // edge a given number of cycles after it
+  // A flop of the sample domain changes just after its edge, so the first core edge after that
+  // edge takes the change. The control edge moves on until a sample edge falls in the core
+  // cycle before the wanted core edge.
+  task automatic place_sample_edge(input realtime from_ns, input int cycles, output realtime control_ns,
+                                   output realtime sample_ns);
+    realtime control_reference_ns;
+    realtime sample_reference_ns;
+    realtime target_ns;
+    @(posedge smp_clk);
+    sample_reference_ns = $realtime;
+    @(posedge ctrl_clk);
+    control_reference_ns = $realtime;
+    control_ns = control_reference_ns;
+    while (control_ns < from_ns) control_ns += 2.0 * core_period;
+    forever begin
+      target_ns = control_ns + real'(cycles) * core_period;
+      sample_ns = sample_reference_ns + real'(longint'($floor((target_ns - sample_reference_ns) / SAMPLE_PERIOD))) * SAMPLE_PERIOD;
+      if (sample_ns > target_ns - core_period + 0.05 && sample_ns < target_ns - 0.05) break;
+      control_ns += 2.0 * core_period;
+    end
+  endtask
+
+  // wait until a given time
+  task automatic wait_until(input realtime time_ns);
+    if ($realtime > time_ns) fail($sformatf("bench too late by %0.3f ns", $realtime - time_ns));
+    else #(time_ns - $realtime);
+  endtask
+
+  // pulse the sample reset so that the sample domain enters reset at the sample edge change_ns
+  // The port falls just after the edge two periods earlier and is seen low at three edges.
+  task automatic sample_reset_at(input realtime change_ns);
+    wait_until(change_ns - 2.5 * SAMPLE_PERIOD - DRIVE_DELAY);
+    pulse_sample_reset(3);
+  endtask
+
+  // offer one word of samples whose capture toggles at the sample edge change_ns
+  // Each sample is offered just after an edge, registered at the next one and packed at the
+  // one after that.
+  task automatic sample_word_at(input realtime change_ns);
+    wait_until(change_ns - 5.5 * SAMPLE_PERIOD);
+    drive_stop = drive_next + 4;
+    drive_prefill = 0;
+    drive_pace = 1;
+    drive_gap = 0;
+    drive_enable = 1'b1;
+  endtask
+
+  // present a command at a control edge, with a sample event first seen cycles core cycles after it
+  // The sample event is set up before the write begins when it comes first or soon after.
+  task automatic command_with_sample_event(input logic [31:0] command, input int cycles, input bit overrun,
+                                           output logic [1:0] response);
+    realtime control_ns;
+    realtime change_ns;
+    place_sample_edge($realtime + real'(200 + ((cycles < 0) ? -cycles : 0)) * core_period, cycles, control_ns, change_ns);
+    fork
+      begin
+        if (overrun) sample_word_at(change_ns);
+        else sample_reset_at(change_ns);
+      end
+      begin
+        wait_until(control_ns + DRIVE_DELAY);
+        axi_write(REG_CTRL, command, 4'hF, response, 1'b1);
+      end
+    join
+    note($sformatf("command %0d at the control edge of %0.3f ns, sample edge %0.3f ns", command, control_ns, change_ns));
+  endtask
+
+  // check the words of an NSSS job pair that an error may end
+  // The candidate whose last read meets the error gives either the ERROR word or its own word.
+  // A sample reset after that read is reported when candidate 1 begins, and an overrun after it
+  // is not seen, so candidate 1 then runs. No word follows an ERROR word.
+  task automatic check_job_words(input int first, input int candidate, input bit overrun, input logic [15:0] base,
+                                 input string what, output bit error_first);
+    logic [31:0] value;
+    logic [15:0] start;
+    logic [3:0] code;
+    int jobs;
+    int error;
+    code = overrun ? 4'd3 : 4'd2;
+    jobs = 0;
+    error = -1;
+    for (int index = first; index < received.size(); index++) begin
+      start = base + 16'(JOB_DISTANCE + jobs * FRAME_SAMPLES);
+      if (error >= 0) begin
+        fail($sformatf("%s: word %0d follows the ERROR word: %s", what, index - first, describe(received[index])));
+      end else if (received[index][63:60] == WORD_ERROR) begin
+        error = index;
+        read_register(REG_WRITE_INDEX, value);
+        check(received[index][59:56] == code && received[index][47:32] == value[15:0],
+              $sformatf("%s: ERROR code %0d at write_index %0d: %s", what, code, value[15:0], describe(received[index])));
+      end else if (received[index][63:59] == {WORD_NSSS, 1'(jobs)} && jobs < 2 && received[index][47:32] == start) begin
+        note($sformatf("%s: NSSS word of candidate %0d", what, jobs));
+        jobs++;
+      end else begin
+        fail($sformatf("%s: word %0d is unexpected: %s", what, index - first, describe(received[index])));
+      end
+    end
+    error_first = error >= 0 && jobs == candidate;
+    if (error >= 0) begin
+      check(jobs == candidate || (!overrun && candidate == 0 && jobs == 1),
+            $sformatf("%s: ERROR word after %0d NSSS words", what, jobs));
+      expect_read(REG_ERROR_CODE, 32'(code), 32'hF, OKAY, $sformatf("%s: ERROR_CODE", what));
+    end else begin
+      check(jobs > candidate && (overrun || candidate == 1),
+            $sformatf("%s: %0d NSSS words and no ERROR word", what, jobs));
+    end
+    check_interrupts(((error >= 0) ? IRQ_ERROR : 4'h0) | ((jobs == 2) ? IRQ_NSSS_DONE : 4'h0));
+  endtask
+
+  // error seen in the cycle of a candidate's last ring read
+  // A candidate 1 that runs after a missed overrun is stopped, to keep the run short.
+  task automatic error_at_last_read(input int candidate, input int cycles, input bit overrun, input logic [15:0] base,
+                                    inout int outcomes [2]);
+    logic [31:0] status;
+    logic [1:0] response;
+    string what;
+    bit error_first;
+    int first;
+    what = $sformatf("sample reset seen %0d cycles after NSSS_START, candidate %0d", cycles, candidate);
+    if (overrun) what = $sformatf("overrun seen %0d cycles after NSSS_START, candidate %0d", cycles, candidate);
+    first = received.size();
+    command_with_sample_event(CMD_NSSS_START, cycles, overrun, response);
+    check(response == OKAY, $sformatf("%s: NSSS_START %s", what, response_name(response)));
+    if (overrun) begin
+      wait_reports_within(first, 1, JOB_CYCLES + 4000, what);
+      repeat (1500) @(posedge core_clk);
+      read_status(status);
+      if (status[STATUS_NSSS_BUSY]) issue_command(CMD_ABORT, $sformatf("%s: ABORT of candidate 1", what));
+    end
+    wait_idle();
+    repeat (500) @(posedge core_clk);
+    check_job_words(first, candidate, overrun, base, what, error_first);
+    outcomes[error_first]++;
+  endtask
+
+  // sample reset seen in the cycle of a pass's last ring read
+  // The ERROR word comes alone, or the search's words come and the reset is not reported.
+  task automatic error_at_pass_end(input int cycles, inout int outcomes [2]);
+    logic [31:0] status;
+    logic [1:0] response;
+    string what;
+    int first;
+    int error;
+    int lanes;
+    int detect;
+    what = $sformatf("sample reset seen %0d cycles after START + 176 W", cycles);
+    first = received.size();
+    command_with_sample_event(CMD_START, OFFSET_SAMPLES * ERROR_WINDOW + cycles, 1'b0, response);
+    check(response == OKAY, $sformatf("%s: START %s", what, response_name(response)));
+    wait_idle();
+    repeat (500) @(posedge core_clk);
+    error = -1;
+    lanes = 0;
+    detect = 0;
+    for (int index = first; index < received.size(); index++) begin
+      if (error >= 0) begin
+        fail($sformatf("%s: word %0d follows the ERROR word: %s", what, index - first, describe(received[index])));
+      end else if (received[index][63:60] == WORD_ERROR) begin
+        error = index;
+        check(received[index][59:56] == 4'd2, $sformatf("%s: ERROR code 2: %s", what, describe(received[index])));
+      end else if (received[index][63:57] == {WORD_LANE, 3'(lanes)} && lanes < LANES) begin
+        lanes++;
+      end else if (received[index][63:60] == WORD_DETECT && lanes == LANES && detect == 0) begin
+        detect++;
+      end else begin
+        fail($sformatf("%s: word %0d is unexpected: %s", what, index - first, describe(received[index])));
+      end
+    end
+    check((error >= 0) ? lanes == 0 : lanes == LANES,
+          $sformatf("%s: %0d LANE words, %0d ERROR words", what, lanes, (error >= 0) ? 1 : 0));
+    read_status(status);
+    check(status[STATUS_LAST_DETECT] == (detect > 0), $sformatf("%s: STATUS %08h", what, status));
+    check_interrupts((error >= 0) ? (IRQ_ERROR | IRQ_SEARCH_DONE) : (IRQ_SEARCH_DONE | ((detect > 0) ? IRQ_DETECTION : 4'h0)));
+    outcomes[error >= 0]++;
+  endtask
+
+  // check that a sweep gave both outcomes, so that its critical cycle lies inside it
+  function automatic void check_sweep(input int outcomes [2], input string what);
+    check(outcomes[0] > 0 && outcomes[1] > 0,
+          $sformatf("%s: the placements give both outcomes (%0d and %0d)", what, outcomes[1], outcomes[0]));
+  endfunction
+
+  task automatic test_error_last_read();
+    logic [15:0] base;
+    int outcomes [2];
+    program_register(REG_NSSS_DISTANCE, 32'(JOB_DISTANCE), 32'h0000_0FFF);
+    program_register(REG_NSSS_SHIFT, 32'(JOB_SHIFT), 32'h0000_003F);
+    program_register(REG_NSSS_FWORD, 32'h0, 32'h0000_FFFF);
+    program_register(REG_WINDOW_LENGTH, 32'(ERROR_WINDOW), 32'h0000_0FFF);
+    program_register(REG_FRAMES, 32'h0, 32'h0000_00FF);
+    program_register(REG_IRQ_ENABLE, 32'hF, 32'h0000_000F);
+
+    // fill the pass window at sample 0, with candidate 0 4,096 samples behind write_index
+    base = job_base(ERROR_WINDOW + WINDOW_END + 1);
+    program_register(REG_NSSS_BASE, 32'(base), 32'h0000_FFFF);
+    program_register(REG_WINDOW_START, 32'h0, 32'h0000_FFFF);
+    fill_ring(ERROR_WINDOW + WINDOW_END + 1);
+
+    // With this bench's AXI timing the last ring read of a pass falls 13 core cycles after
+    // START + 176 W, counted from the control edge that presents START. That of candidate 0
+    // falls 22,190 cycles after the edge that presents NSSS_START, and that of candidate 1
+    // 44,545 cycles after it. A sample reset taken at core edge q shows in the cycle after q,
+    // and an overrun word taken at q is written four cycles after it, so each sweep puts the
+    // error before, in and after the last read.
+    outcomes = '{0, 0};
+    foreach (RESET_PASS_END[index]) error_at_pass_end(RESET_PASS_END[index], outcomes);
+    check_sweep(outcomes, "sample reset at the pass end");
+    for (int candidate = 1; candidate >= 0; candidate--) begin
+      outcomes = '{0, 0};
+      foreach (RESET_LAST_READ[candidate][index]) begin
+        error_at_last_read(candidate, RESET_LAST_READ[candidate][index], 1'b0, base, outcomes);
+      end
+      check_sweep(outcomes, $sformatf("sample reset at the last read of candidate %0d", candidate));
+    end
+
+    // move candidate 0 one word on for every overrun
+    outcomes = '{0, 0};
+    foreach (OVERRUN_LAST_READ[index]) begin
+      error_at_last_read(0, OVERRUN_LAST_READ[index], 1'b1, base, outcomes);
+      base += 16'd4;
+      program_register(REG_NSSS_BASE, 32'(base), 32'h0000_FFFF);
+    end
+    check_sweep(outcomes, "overrun at the last read of candidate 0");
+  endtask
+
+  // expect the ERROR word with its events, or neither
+  task automatic check_error_events(input int first, input int count, input logic [3:0] code, input bit search,
+                                    input string what, inout int outcomes [2]);
+    logic [31:0] events;
+    logic [3:0] expected;
+    int seen;
+    seen = received.size() - first;
+    for (int index = first; index < received.size(); index++) begin
+      check(received[index][63:56] == {WORD_ERROR, code}, $sformatf("%s: word %0d: %s", what, index - first,
+                                                                  describe(received[index])));
+    end
+    check(seen == count || seen == count + 1, $sformatf("%s: %0d words, expected %0d or %0d", what, seen, count,
+                                                        count + 1));
+    expected = (seen > count) ? (search ? (IRQ_ERROR | IRQ_SEARCH_DONE) : IRQ_ERROR) : 4'h0;
+    outcomes[seen > count]++;
+    read_register(REG_IRQ_STATUS, events);
+    if (seen > count) begin
+      check(events[3:0] == expected, $sformatf("%s: ERROR word delivered, IRQ_STATUS %h, expected %h", what,
+                                               events[3:0], expected));
+      expect_read(REG_ERROR_CODE, 32'(code), 32'hF, OKAY, $sformatf("%s: ERROR_CODE", what));
+    end else begin
+      check(events[3:0] == expected, $sformatf("%s: ERROR word dropped, IRQ_STATUS %h, expected %h", what,
+                                               events[3:0], expected));
+    end
+    check_interrupts(expected);
+  endtask
+
+  // ABORT in the cycle in which a job's overrun ERROR word enters the FIFO
+  task automatic abort_job_overrun(input int cycles, inout logic [15:0] base, inout int outcomes [2]);
+    logic [1:0] response;
+    string what;
+    int first;
+    what = $sformatf("overrun seen %0d cycles after the ABORT of a job", cycles);
+    program_register(REG_NSSS_BASE, 32'(base), 32'h0000_FFFF);
+    first = received.size();
+    issue_command(CMD_NSSS_START, "NSSS_START of a job to stop");
+    repeat (400) @(posedge core_clk);
+    command_with_sample_event(CMD_ABORT, cycles, 1'b1, response);
+    check(response == OKAY, $sformatf("%s: ABORT %s", what, response_name(response)));
+    repeat (1000) @(posedge core_clk);
+    wait_idle();
+    check_error_events(first, 0, 4'd3, 1'b0, what, outcomes);
+    base += 16'd4;
+  endtask
+
+  // ABORT or START in the cycle in which a pass's sample reset ERROR word enters the FIFO
+  // A START is refused while the search runs. One taken after the ERROR word starts a search
+  // that the sample reset ends at once.
+  task automatic command_pass_reset(input logic [31:0] command, input int cycles, inout int outcomes [2]);
+    logic [1:0] response;
+    string what;
+    int first;
+    what = $sformatf("sample reset seen %0d cycles after the ABORT of a pass", cycles);
+    if (command != CMD_ABORT) what = $sformatf("sample reset seen %0d cycles after a START during a pass", cycles);
+    first = received.size();
+    issue_command(CMD_START, "START of a pass to stop");
+    repeat (400) @(posedge core_clk);
+    command_with_sample_event(command, cycles, 1'b0, response);
+    repeat (1000) @(posedge core_clk);
+    wait_idle();
+    if (command == CMD_ABORT) begin
+      check(response == OKAY, $sformatf("%s: ABORT %s", what, response_name(response)));
+      check_error_events(first, 0, 4'd2, 1'b1, what, outcomes);
+    end else begin
+      check(received.size() - first == ((response == OKAY) ? 2 : 1),
+            $sformatf("%s: START %s, %0d words", what, response_name(response), received.size() - first));
+      check_error_words(first, what);
+    end
+    repeat (16) @(posedge smp_clk);
+  endtask
+
+  // expect only ERROR words of code 2 from first on, with their events
+  task automatic check_error_words(input int first, input string what);
+    for (int index = first; index < received.size(); index++) begin
+      check(received[index][63:56] == {WORD_ERROR, 4'd2}, $sformatf("%s: word %0d: %s", what, index - first,
+                                                                   describe(received[index])));
+    end
+    expect_read(REG_ERROR_CODE, 32'h2, 32'hF, OKAY, $sformatf("%s: ERROR_CODE", what));
+    check_interrupts(IRQ_ERROR | IRQ_SEARCH_DONE);
+  endtask
+
+  // fill the FIFO and the port with nine ERROR words and leave a tenth waiting
+  // The sample domain is held in reset, so every START ends at once with ERROR code 2.
+  task automatic hold_error_word();
+    logic [31:0] status;
+    ready_mode = 1;
+    for (int search = 0; search < 10; search++) issue_command(CMD_START, "START in the sample reset");
+    read_status(status);
+    check(status[STATUS_SEARCH_BUSY] && rpt_valid === 1'b1, "tenth ERROR word waits on the full FIFO");
+    write_register(REG_IRQ_STATUS, 32'hF);
+    expect_read(REG_IRQ_STATUS, 32'h0, 32'hF, OKAY, "IRQ_STATUS cleared with the tenth ERROR word waiting");
+  endtask
+
+  // ABORT or START at a control edge, and rpt_ready high from cycles core cycles after it
+  task automatic command_with_ready(input logic [31:0] command, input int cycles, output logic [1:0] response);
+    realtime control_ns;
+    @(posedge ctrl_clk);
+    control_ns = $realtime + 2.0 * core_period;
+    fork
+      begin
+        wait_until(control_ns + (real'(cycles) - 0.5) * core_period);
+        ready_mode = 0;
+      end
+      begin
+        wait_until(control_ns + DRIVE_DELAY);
+        axi_write(REG_CTRL, command, 4'hF, response, 1'b1);
+      end
+    join
+  endtask
+
+  task automatic test_abort_error();
+    logic [15:0] base;
+    logic [1:0] response;
+    string what;
+    int first;
+    int outcomes [2];
+    program_register(REG_NSSS_DISTANCE, 32'(JOB_DISTANCE), 32'h0000_0FFF);
+    program_register(REG_WINDOW_LENGTH, 32'(ERROR_WINDOW), 32'h0000_0FFF);
+    program_register(REG_FRAMES, 32'h0, 32'h0000_00FF);
+    program_register(REG_IRQ_ENABLE, 32'hF, 32'h0000_000F);
+
+    // fill the pass window at sample 0, with candidate 0 4,096 samples behind write_index
+    base = job_base(ERROR_WINDOW + WINDOW_END + 1);
+    program_register(REG_WINDOW_START, 32'h0, 32'h0000_FFFF);
+    fill_ring(ERROR_WINDOW + WINDOW_END + 1);
+
+    // The core takes a command ten cycles after the control edge that presents it. A sample reset
+    // taken at core edge 8, an overrun word taken at core edge 4 or 5, and rpt_ready high from
+    // core edge 9 each bring the ERROR word to the FIFO in the cycle of the ABORT, and the sweeps
+    // run two cycles either side.
+    outcomes = '{0, 0};
+    foreach (ABORT_RESET[index]) command_pass_reset(CMD_ABORT, ABORT_RESET[index], outcomes);
+    check_sweep(outcomes, "sample reset around the ABORT of a pass");
+    foreach (ABORT_RESET[index]) command_pass_reset(CMD_START, ABORT_RESET[index], outcomes);
+    outcomes = '{0, 0};
+    foreach (ABORT_OVERRUN[index]) abort_job_overrun(ABORT_OVERRUN[index], base, outcomes);
+    check_sweep(outcomes, "overrun around the ABORT of a job");
+
+    // release the port around the ABORT, then around a START
+    @(negedge smp_clk);
+    smp_reset_hold = 1'b1;
+    repeat (4) @(posedge smp_clk);
+    repeat (4) @(posedge core_clk);
+    expect_read(REG_STATUS, 32'h8, 32'h8, OKAY, "SAMPLE_IN_RESET set before the STARTs");
+    outcomes = '{0, 0};
+    foreach (ABORT_READY[index]) begin
+      what = $sformatf("rpt_ready raised %0d cycles after the ABORT", ABORT_READY[index]);
+      first = received.size();
+      hold_error_word();
+      command_with_ready(CMD_ABORT, ABORT_READY[index], response);
+      check(response == OKAY, $sformatf("%s: ABORT %s", what, response_name(response)));
+      repeat (400) @(posedge core_clk);
+      wait_idle();
+      check_error_events(first, 9, 4'd2, 1'b1, what, outcomes);
+    end
+    check_sweep(outcomes, "rpt_ready around the ABORT");
+    foreach (ABORT_READY[index]) begin
+      what = $sformatf("rpt_ready raised %0d cycles after a START", ABORT_READY[index]);
+      first = received.size();
+      hold_error_word();
+      command_with_ready(CMD_START, ABORT_READY[index], response);
+      repeat (400) @(posedge core_clk);
+      wait_idle();
+      check(received.size() - first == ((response == OKAY) ? 11 : 10),
+            $sformatf("%s: START %s, %0d words", what, response_name(response), received.size() - first));
+      check_error_words(first, what);
+    end
+    @(negedge smp_clk);
+    smp_reset_hold = 1'b0;
+    ready_mode = 0;
+  endtask
+
   task automatic test_overrun();
     logic [31:0] value;
     logic [15:0] index;
@@ -2704,6 +3297,8 @@
       "abort_held": limit = 5.0e6;
       "abort_status", "abort_nsss_search": limit = 3.5e6;
       "abort_nsss_start": limit = 4.5e6;
+      "abort_lanes": limit = 4.5e6;
+      "error_last_read": limit = 4.5e6;
       default: limit = 1.2e6;
     endcase
     deadline_ns = $realtime + limit;
@@ -2829,6 +3424,27 @@
       -> test_end;
     end
   end
+
+  always @(test_go) begin
+    if (test_name == "abort_lanes") begin
+      test_abort_lanes();
+      -> test_end;
+    end
+  end
+
+  always @(test_go) begin
+    if (test_name == "error_last_read") begin
+      test_error_last_read();
+      -> test_end;
+    end
+  end
+
+  always @(test_go) begin
+    if (test_name == "abort_error") begin
+      test_abort_error();
+      -> test_end;
+    end
+  end
 
   always @(test_go) begin
     if (test_name == "overrun") begin
