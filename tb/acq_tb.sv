// Correlator top-level testbench

`timescale 1ns / 1ps

module acq_tb;

  localparam int LANES = 4;
  localparam int OFFSET_SAMPLES = 176;
  localparam int FRAME_SAMPLES = 2400;
  localparam int WINDOW_END = 239;
  localparam int RING_SAMPLES = 4096;
  localparam int SCORE_WORDS = 504;
  localparam int AXI_LIMIT = 4000;
  localparam int ERROR_INDEX_SLACK = 8;
  localparam int PULSE_LIMIT = 64;
  localparam real SAMPLE_PERIOD = 130.208;
  localparam real SAMPLE_PHASE = 23.417;
  localparam real DRIVE_DELAY = 1.0;
  localparam real EDGE_LEAD = 0.3;
  localparam int EDGE_REPORT_LIMIT = 4;
  localparam int NSSS_DISTANCE = 960;
  localparam int JOB_CYCLES = 126 * OFFSET_SAMPLES;
  localparam int ABORT_RELEASE [6] = '{11260, 11261, 11262, 11328, 11500, 16000};
  localparam string TEST_NAMES [17] = '{
    "workload", "short", "nsss", "nsss_between", "drift", "core_reset", "sample_reset", "ctrl_reset",
    "fifo_full", "overrun", "axi_traffic", "limits", "reset_edges", "nsss_hold", "nsss_sample_reset",
    "nsss_late", "abort_held"
  };

  // register map
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_CONFIG = 16'h0008;
  localparam logic [15:0] REG_FRAMES = 16'h000C;
  localparam logic [15:0] REG_WINDOW_START = 16'h0010;
  localparam logic [15:0] REG_WINDOW_LENGTH = 16'h0014;
  localparam logic [15:0] REG_FRAME_ADVANCE = 16'h0018;
  localparam logic [15:0] REG_POWER_SHIFT = 16'h001C;
  localparam logic [15:0] REG_THRESHOLD = 16'h0020;
  localparam logic [15:0] REG_NSSS_DISTANCE = 16'h0024;
  localparam logic [15:0] REG_NSSS_SHIFT = 16'h0028;
  localparam logic [15:0] REG_NSSS_BASE = 16'h002C;
  localparam logic [15:0] REG_NSSS_FWORD = 16'h0030;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0034;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0038;
  localparam logic [15:0] REG_WRITE_INDEX = 16'h003C;
  localparam logic [15:0] REG_PASS_CYCLES = 16'h0040;
  localparam logic [15:0] REG_ERROR_CODE = 16'h0044;
  localparam logic [15:0] REG_NCO = 16'h0080;
  localparam logic [15:0] RING_BASE = 16'h2000;
  localparam logic [15:0] BANK_BASE = 16'h4000;
  localparam logic [15:0] SCORE_BASE = 16'hE000;

  // command and status bits
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_ABORT = 32'h2;
  localparam logic [31:0] CMD_NSSS_START = 32'h4;
  localparam int STATUS_SEARCH_BUSY = 0;
  localparam int STATUS_NSSS_BUSY = 1;
  localparam int STATUS_CORE_IN_RESET = 2;
  localparam int STATUS_SAMPLE_IN_RESET = 3;
  localparam int STATUS_LAST_DETECT = 16;
  localparam logic [3:0] IRQ_SEARCH_DONE = 4'h1;
  localparam logic [3:0] IRQ_DETECTION = 4'h2;
  localparam logic [3:0] IRQ_NSSS_DONE = 4'h4;
  localparam logic [3:0] IRQ_ERROR = 4'h8;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // report word types
  localparam logic [3:0] WORD_LANE = 4'd1;
  localparam logic [3:0] WORD_DETECT = 4'd2;
  localparam logic [3:0] WORD_NSSS = 4'd3;
  localparam logic [3:0] WORD_ERROR = 4'd4;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  // ports
  logic core_clk;
  logic ctrl_clk;
  logic smp_clk;
  logic core_rst_n;
  logic ctrl_rst_n;
  logic smp_rst_n;
  logic [7:0] bb_i;
  logic [7:0] bb_q;
  logic bb_valid;
  logic [63:0] rpt_data;
  logic rpt_valid;
  logic rpt_ready;
  logic [15:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [15:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  acq dut (
    .core_clk,
    .ctrl_clk,
    .smp_clk,
    .core_rst_n,
    .ctrl_rst_n,
    .smp_rst_n,
    .bb_i,
    .bb_q,
    .bb_valid,
    .rpt_data,
    .rpt_valid,
    .rpt_ready,
    .axi_awaddr,
    .axi_awvalid,
    .axi_awready,
    .axi_wdata,
    .axi_wstrb,
    .axi_wvalid,
    .axi_wready,
    .axi_bresp,
    .axi_bvalid,
    .axi_bready,
    .axi_araddr,
    .axi_arvalid,
    .axi_arready,
    .axi_rdata,
    .axi_rresp,
    .axi_rvalid,
    .axi_rready,
    .irq,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // bench state
  real core_period;
  int failures;
  bit armed;
  string test_name;
  string run_name;
  real deadline_ns;

  // reset monitors
  realtime core_edge_ns;
  int edge_faults;
  int core_reset_edges;
  int core_reset_recent;
  int ctrl_reset_edges;

  // case data
  string case_name;
  logic [31:0] case_config [32];
  logic [15:0] case_samples [65536];
  logic [63:0] case_reports [64];
  logic [63:0] case_sums [8192];
  logic [63:0] case_scores [512];
  int sample_count;
  int report_count;
  int sum_count;
  int score_count;
  int window_length;

  // sample driver
  bit drive_enable;
  bit smp_reset_hold;
  bit reset_marker;
  int drive_next;
  int drive_stop;
  int drive_prefill;
  int drive_pace;
  int drive_gap;

  // report stream
  int ready_mode;
  logic [15:0] ready_lfsr;
  logic [63:0] received [$];
  int received_offered [$];
  bit stream_waiting;
  logic [63:0] stream_held;

  // AXI monitor
  int reads_open;
  int writes_open;
  bit read_waiting;
  bit write_waiting;
  logic [31:0] read_held;
  logic [1:0] read_response_held;
  logic [1:0] write_response_held;
  int last_latency;

  // messages
  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void note(input string message);
    $display("[%10.3f us] %s", now_us(), message);
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("[%10.3f us] BENCH FAIL %s", now_us(), message);
  endfunction

  function automatic void finish_run();
    if (failures == 0) begin
      $display("[%10.3f us] test %s finished", now_us(), test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    end
    $finish;
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    finish_run();
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) note({"ok: ", message});
    else fail(message);
  endfunction

  function automatic string describe(input logic [63:0] word);
    case (word[63:60])
      WORD_LANE:
        return $sformatf("%016h LANE lane %0d above %0d peak_t %0d peak %0d total[31:8] %0d",
                         word, word[59:57], word[56], word[55:44], word[43:24], word[23:0]);
      WORD_DETECT:
        return $sformatf("%016h DETECT lane %0d peak_t %0d base %0d frames-1 %0d peak %0d",
                         word, word[59:57], word[55:44], word[43:28], word[27:20], word[19:0]);
      WORD_NSSS:
        return $sformatf("%016h NSSS candidate %0d hypothesis %0d start %0d score %0d",
                         word, word[59], word[58:48], word[47:32], word[15:0]);
      WORD_ERROR:
        return $sformatf("%016h ERROR code %0d pass %0d write_index %0d",
                         word, word[59:56], word[55:48], word[47:32]);
      default:
        return $sformatf("%016h unknown type %0d", word, word[63:60]);
    endcase
  endfunction

  // core and control clocks
  // Toggle ctrl_clk in the same step as each core_clk rise, so both rising edges stay aligned
  // and every flop of either domain samples before any bench or design update of that step.
  initial begin
    core_period = 8.696;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // sample clock, asynchronous
  initial begin
    smp_clk = 1'b0;
    #(SAMPLE_PHASE);
    forever begin
      smp_clk = 1'b1;
      #(SAMPLE_PERIOD / 2.0);
      smp_clk = 1'b0;
      #(SAMPLE_PERIOD / 2.0);
    end
  end

  // sample stream
  function automatic logic [15:0] stream_sample(input int index);
    logic [31:0] mixed;
    if (index < sample_count) return case_samples[index];
    mixed = index * 32'd2654435761;
    return mixed[23:8];
  endfunction

  function automatic logic [63:0] stream_word(input int first);
    return {stream_sample(first + 3), stream_sample(first + 2), stream_sample(first + 1), stream_sample(first)};
  endfunction

  // drive samples and the sample reset
  always @(posedge smp_clk) begin
    #(DRIVE_DELAY);
    smp_rst_n = !smp_reset_hold;
    if (smp_reset_hold) begin
      bb_valid = reset_marker;
      bb_i = 8'h80;
      bb_q = 8'h7F;
    end else if (drive_enable && (drive_stop < 0 || drive_next < drive_stop) && drive_gap == 0) begin
      {bb_q, bb_i} = stream_sample(drive_next);
      bb_valid = 1'b1;
      drive_next++;
      drive_gap = (drive_next < drive_prefill) ? 0 : drive_pace - 1;
    end else begin
      bb_valid = 1'b0;
      if (drive_gap > 0) drive_gap--;
    end
  end

  // drive rpt_ready
  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      0: rpt_ready = 1'b1;
      1: rpt_ready = 1'b0;
      default: rpt_ready = ready_lfsr[0] | ready_lfsr[5];
    endcase
  end

  // report stream monitor
  // The core enters reset two core edges after core_rst_n falls, and a word still held
  // across those edges may be lost with the FIFO.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      core_reset_recent = 3;
    end else begin
      core_reset_edges = 0;
      if (core_reset_recent > 0) core_reset_recent--;
    end
    if (armed) begin
      if (core_reset_edges > 2) begin
        if (rpt_valid !== 1'b0) fail("rpt_valid is high two core edges after core_rst_n fell");
        stream_waiting = 1'b0;
      end else begin
        if (stream_waiting && core_reset_recent == 0 && (rpt_valid !== 1'b1 || rpt_data !== stream_held)) begin
          fail($sformatf("report word changed before it was accepted: held %016h, now valid %b data %016h",
                         stream_held, rpt_valid, rpt_data));
        end
        if (rpt_valid === 1'b1 && rpt_ready) begin
          received.push_back(rpt_data);
          received_offered.push_back(drive_next);
          note($sformatf("report word %0d taken: %s", received.size() - 1, describe(rpt_data)));
        end
        stream_waiting = (rpt_valid === 1'b1) && !rpt_ready;
        stream_held = rpt_data;
      end
    end
  end

  // AXI protocol monitor
  // The control domain enters reset two core edges after ctrl_rst_n falls, so its outputs
  // are low from the second control edge on.
  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) ctrl_reset_edges++;
    else ctrl_reset_edges = 0;
    if (armed) begin
      if (ctrl_reset_edges > 0) begin
        if (ctrl_reset_edges > 1) begin
          if (axi_awready || axi_wready || axi_arready) fail("an AXI ready is high during the control reset");
          if (axi_bvalid || axi_rvalid) fail("an AXI response valid is high during the control reset");
          if (irq) fail("irq is high during the control reset");
        end
        reads_open = 0;
        writes_open = 0;
        read_waiting = 1'b0;
        write_waiting = 1'b0;
      end else begin
        if (read_waiting && (axi_rvalid !== 1'b1 || axi_rdata !== read_held || axi_rresp !== read_response_held)) begin
          fail($sformatf("read response changed before it was accepted: held %08h/%0d, now valid %b %08h/%0d",
                         read_held, read_response_held, axi_rvalid, axi_rdata, axi_rresp));
        end
        if (write_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== write_response_held)) begin
          fail("write response changed before it was accepted");
        end
        if ((axi_awvalid && axi_awready) != (axi_wvalid && axi_wready)) begin
          fail("write address and write data were not accepted in the same cycle");
        end
        if (axi_rvalid && reads_open == 0) fail("rvalid without an open read");
        if (axi_bvalid && writes_open == 0) fail("bvalid without an open write");
        if (axi_rvalid && axi_rresp != OKAY && axi_rresp != SLVERR) fail($sformatf("rresp %0d", axi_rresp));
        if (axi_bvalid && axi_bresp != OKAY && axi_bresp != SLVERR) fail($sformatf("bresp %0d", axi_bresp));
        if (axi_rvalid && axi_rresp == SLVERR && axi_rdata != 32'h0) fail("SLVERR read returns data other than 0");
        if (axi_arvalid && axi_arready) reads_open++;
        if (axi_awvalid && axi_awready) writes_open++;
        if (axi_rvalid && axi_rready) reads_open--;
        if (axi_bvalid && axi_bready) writes_open--;
        if (reads_open + writes_open > 1) fail("more than one AXI transaction open");
        read_waiting = axi_rvalid && !axi_rready;
        read_held = axi_rdata;
        read_response_held = axi_rresp;
        write_waiting = axi_bvalid && !axi_bready;
        write_response_held = axi_bresp;
      end
    end
  end

  // check that every output changes only at a core_clk edge
  // Control edges are core edges too. An output that moves between edges shows a reset
  // that reached the flops without passing its synchronizer.
  always @(posedge core_clk) core_edge_ns = $realtime;

  always @(rpt_valid or rpt_data or axi_awready or axi_wready or axi_bvalid or axi_bresp or axi_arready
           or axi_rvalid or axi_rdata or axi_rresp or irq) begin
    if (armed && $realtime != core_edge_ns) begin
      edge_faults++;
      if (edge_faults <= EDGE_REPORT_LIMIT) begin
        fail($sformatf("outputs changed %0.3f ns after the last core_clk edge (rpt_valid %b, arready %b, rvalid %b, irq %b)",
                       $realtime - core_edge_ns, rpt_valid, axi_arready, axi_rvalid, irq));
      end
    end
  end

  // AXI master
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit aligned = 1'b0);
    int cycles;
    if (!aligned) begin
      @(posedge ctrl_clk);
      #(DRIVE_DELAY);
    end
    axi_araddr = address;
    axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
      if (cycles > AXI_LIMIT) fatal($sformatf("read of %04h not accepted", address));
    end while (!axi_arready);
    #(DRIVE_DELAY);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      @(posedge ctrl_clk);
      cycles++;
      if (cycles > AXI_LIMIT) fatal($sformatf("read of %04h got no response", address));
    end while (!axi_rvalid);
    data = axi_rdata;
    response = axi_rresp;
    last_latency = cycles;
    #(DRIVE_DELAY);
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input bit aligned = 1'b0);
    int cycles;
    if (!aligned) begin
      @(posedge ctrl_clk);
      #(DRIVE_DELAY);
    end
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
      if (cycles > AXI_LIMIT) fatal($sformatf("write of %04h not accepted", address));
    end while (!(axi_awready || axi_wready));
    #(DRIVE_DELAY);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do begin
      @(posedge ctrl_clk);
      cycles++;
      if (cycles > AXI_LIMIT) fatal($sformatf("write of %04h got no response", address));
    end while (!axi_bvalid);
    response = axi_bresp;
    last_latency = cycles;
    #(DRIVE_DELAY);
    axi_bready = 1'b0;
  endtask

  function automatic string response_name(input logic [1:0] response);
    return (response == OKAY) ? "OKAY" : (response == SLVERR) ? "SLVERR" : $sformatf("resp %0d", response);
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY) fail($sformatf("read of %04h answered %s", address, response_name(response)));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response != OKAY) fail($sformatf("write of %04h answered %s", address, response_name(response)));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != expected_response) begin
      fail($sformatf("%s: read of %04h answered %s, expected %s", what, address,
                     response_name(response), response_name(expected_response)));
    end else if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: read of %04h gave %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
    end else begin
      note($sformatf("ok: %s (%04h reads %08h, %s)", what, address, data, response_name(response)));
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected_response, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != expected_response) begin
      fail($sformatf("%s: write of %08h to %04h answered %s, expected %s", what, data, address,
                     response_name(response), response_name(expected_response)));
    end else begin
      note($sformatf("ok: %s (%04h <= %08h strobe %h, %s)", what, address, data, strobe, response_name(response)));
    end
  endtask

  task automatic read_word(input logic [15:0] address, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    read_register(address, low);
    read_register(address + 16'd4, high);
    word = {high, low};
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  function automatic logic [15:0] bank_address(input int lane, input int word);
    logic [9:0] index;
    index = word[9:0];
    return BANK_BASE + 16'(lane * 16'h2000) + (index[9] ? 16'h1000 : 16'h0) + 16'({index[8:0], 3'b000});
  endfunction

  function automatic logic [15:0] ring_address(input int word);
    logic [9:0] index;
    index = word[9:0];
    return RING_BASE + 16'({index, 3'b000});
  endfunction

  // resets
  task automatic reset_all();
    drive_enable = 1'b0;
    reset_marker = 1'b0;
    ready_mode = 0;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    @(negedge smp_clk);
    smp_reset_hold = 1'b1;
    repeat (64) @(posedge core_clk);

    // release core and control together, then the sample domain
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    @(negedge smp_clk);
    smp_reset_hold = 1'b0;
    repeat (4) @(posedge smp_clk);
    received.delete();
    received_offered.delete();
    armed = 1'b1;
    note("all three domains reset and released");
  endtask

  // case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    if (!file_exists({folder, "config.hex"})) fatal({"case file missing: ", folder, "config.hex"});
    $readmemh({folder, "config.hex"}, case_config);
    sample_count = int'(case_config[16]);
    report_count = int'(case_config[17]);
    sum_count = int'(case_config[20]);
    score_count = int'(case_config[21]);
    window_length = int'(case_config[1][11:0]);
    if (window_length < 64) window_length = 64;
    if (window_length > FRAME_SAMPLES) window_length = FRAME_SAMPLES;
    if (sample_count > 65536 || report_count > 64 || sum_count > 8192 || score_count > 512) begin
      fatal($sformatf("case %s: counts out of range", name));
    end
    if (!file_exists({folder, "samples.hex"})) fatal({"case file missing: ", folder, "samples.hex"});
    $readmemh({folder, "samples.hex"}, case_samples);
    if (report_count > 0) begin
      if (!file_exists({folder, "reports.hex"})) fatal({"case file missing: ", folder, "reports.hex"});
      $readmemh({folder, "reports.hex"}, case_reports);
    end
    if (sum_count > 0) begin
      if (!file_exists({folder, "sums.hex"})) fatal({"case file missing: ", folder, "sums.hex"});
      $readmemh({folder, "sums.hex"}, case_sums);
    end
    if (score_count > 0) begin
      if (!file_exists({folder, "scores.hex"})) fatal({"case file missing: ", folder, "scores.hex"});
      $readmemh({folder, "scores.hex"}, case_scores);
    end
    note($sformatf("case %s loaded: t0 %0d, W %0d, frames %0d, d %0d, %0d samples (prefill %0d, pace %0d), %0d reports, %0d sums, %0d scores, command %0d",
                   name, case_config[0], window_length, case_config[2] + 1, $signed(case_config[3][23:0]),
                   sample_count, case_config[18], case_config[19], report_count, sum_count, score_count,
                   case_config[22]));
  endtask

  task automatic program_register(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    write_register(address, value & mask);
    read_register(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register %04h reads %08h after writing %08h", address, data, value & mask));
    end
  endtask

  task automatic program_case();
    program_register(REG_WINDOW_START, case_config[0], 32'h0000_FFFF);
    program_register(REG_WINDOW_LENGTH, case_config[1], 32'h0000_0FFF);
    program_register(REG_FRAMES, case_config[2], 32'h0000_00FF);
    program_register(REG_FRAME_ADVANCE, case_config[3], 32'h00FF_FFFF);
    program_register(REG_POWER_SHIFT, case_config[4], 32'h0000_003F);
    program_register(REG_THRESHOLD, case_config[5], 32'h0000_00FF);
    program_register(REG_NSSS_DISTANCE, case_config[6], 32'h0000_0FFF);
    program_register(REG_NSSS_SHIFT, case_config[7], 32'h0000_003F);
    program_register(REG_CONFIG, case_config[8], 32'h0000_0001);
    program_register(REG_NSSS_BASE, case_config[9], 32'h0000_FFFF);
    program_register(REG_NSSS_FWORD, case_config[10], 32'h0000_FFFF);
    for (int lane = 0; lane < LANES; lane++) begin
      program_register(REG_NCO + 16'(4 * lane), case_config[11 + lane], 32'h0000_FFFF);
    end
    program_register(REG_IRQ_ENABLE, 32'hF, 32'h0000_000F);
    note($sformatf("case %s programmed and read back (%0d registers)", case_name, 12 + LANES));
  endtask

  // start the sample stream at case sample 0
  task automatic drive_start(input int stop);
    @(negedge smp_clk);
    drive_next = 0;
    drive_stop = stop;
    drive_prefill = int'(case_config[18]);
    drive_pace = (case_config[19] == 0) ? 1 : int'(case_config[19]);
    drive_gap = 0;
    drive_enable = 1'b1;
    note($sformatf("sample stream started (prefill %0d, then one sample every %0d smp_clk cycles)",
                   drive_prefill, drive_pace));
  endtask

  task automatic issue_command(input logic [31:0] command, input string what);
    expect_write(REG_CTRL, command, 4'hF, OKAY, what);
  endtask

  function automatic bit index_reached(input logic [15:0] value, input logic [15:0] target);
    logic [15:0] difference;
    difference = value - target;
    return !difference[15];
  endfunction

  task automatic wait_write_index(input int target);
    logic [31:0] value;
    logic [15:0] difference;
    forever begin
      read_register(REG_WRITE_INDEX, value);
      difference = value[15:0] - 16'(target);
      if (!difference[15]) break;
      repeat (32) @(posedge ctrl_clk);
    end
    note($sformatf("write_index %0d reached %0d", value[15:0], target));
  endtask

  task automatic wait_mid_pass(input int cycles);
    logic [31:0] status;
    wait_write_index(int'(case_config[0]) + window_length + WINDOW_END);
    repeat (cycles) @(posedge core_clk);
    read_status(status);
    check(status[STATUS_SEARCH_BUSY], $sformatf("search busy %0d core cycles after its samples are in", cycles));
  endtask

  task automatic wait_passes(input int passes);
    logic [31:0] status;
    forever begin
      read_status(status);
      if (int'(status[15:8]) >= passes) break;
      repeat (32) @(posedge ctrl_clk);
    end
    note($sformatf("STATUS shows %0d passes done", status[15:8]));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    forever begin
      read_status(status);
      if (!status[STATUS_SEARCH_BUSY] && !status[STATUS_NSSS_BUSY]) break;
      repeat (64) @(posedge ctrl_clk);
    end
    note("STATUS shows the block idle");
  endtask

  task automatic wait_reports(input int first, input int count);
    while (received.size() < first + count) @(posedge core_clk);
  endtask

  // Compare ERROR words only under the case's mask, because the write_index of an overrun
  // depends on how the sample and core clocks line up.
  function automatic bit same_report(input logic [63:0] seen, input logic [63:0] expected);
    logic [63:0] mask;
    mask = (expected[63:60] == WORD_ERROR) ? {case_config[23], case_config[24]} : 64'hFFFF_FFFF_FFFF_FFFF;
    return (seen & mask) == (expected & mask);
  endfunction

  task automatic compare_reports(input int first);
    for (int index = 0; index < report_count; index++) begin
      if (same_report(received[first + index], case_reports[index])) begin
        note($sformatf("ok: report %0d of %s matches: %s", index, case_name, describe(case_reports[index])));
      end else begin
        fail($sformatf("report %0d of %s: seen %s, expected %s", index, case_name,
                       describe(received[first + index]), describe(case_reports[index])));
      end
    end
  endtask

  task automatic check_no_more_reports(input int expected_total);
    repeat (2000) @(posedge core_clk);
    if (received.size() != expected_total) begin
      fail($sformatf("%0d report words seen, expected %0d", received.size(), expected_total));
    end else begin
      note($sformatf("ok: no report word beyond the expected %0d", expected_total));
    end
  endtask

  task automatic wait_reports_within(input int first, input int count, input int cycles, input string what);
    int waited;
    waited = 0;
    while (received.size() < first + count && waited < cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (received.size() < first + count) begin
      fatal($sformatf("%s: %0d of %0d report words after %0d core cycles", what, received.size() - first, count, cycles));
    end
  endtask

  // check an ERROR word's write_index against the samples offered when it was taken
  // The capture can still hold up to two words of offered samples when the fault is seen,
  // so the field may trail the offered count by a few samples but never lead it.
  task automatic check_error_index(input int word, input int origin);
    int offered;
    int index;
    offered = origin + received_offered[word];
    index = int'(received[word][47:32]);
    check(index % 4 == 0 && index <= offered && index >= offered - ERROR_INDEX_SLACK,
          $sformatf("ERROR write_index %0d is a word boundary at most %0d samples below the %0d offered",
                    index, ERROR_INDEX_SLACK, offered));
  endtask

  // expected interrupt bits from the expected words
  function automatic logic [3:0] expected_irq(input bit search);
    logic [3:0] bits;
    bits = 4'h0;
    for (int index = 0; index < report_count; index++) begin
      case (case_reports[index][63:60])
        WORD_LANE: bits |= IRQ_SEARCH_DONE;
        WORD_DETECT: bits |= IRQ_DETECTION;
        WORD_NSSS: if (case_reports[index][59]) bits |= IRQ_NSSS_DONE;
        WORD_ERROR: bits |= search ? (IRQ_ERROR | IRQ_SEARCH_DONE) : IRQ_ERROR;
        default: ;
      endcase
    end
    return bits;
  endfunction

  function automatic int find_report(input logic [3:0] kind);
    for (int index = 0; index < report_count; index++) begin
      if (case_reports[index][63:60] == kind) return index;
    end
    return -1;
  endfunction

  // check IRQ_STATUS and irq, then clear every bit
  task automatic check_interrupts(input logic [3:0] expected);
    logic [31:0] status;
    logic [31:0] enable;
    read_register(REG_IRQ_ENABLE, enable);
    read_register(REG_IRQ_STATUS, status);
    repeat (2) @(posedge ctrl_clk);
    if (status[3:0] != expected) fail($sformatf("IRQ_STATUS %h, expected %h", status[3:0], expected));
    else note($sformatf("ok: IRQ_STATUS %h", status[3:0]));
    if (irq !== ((status[3:0] & enable[3:0]) != 0)) begin
      fail($sformatf("irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status[3:0], enable[3:0]));
    end else begin
      note($sformatf("ok: irq %b follows IRQ_STATUS and IRQ_ENABLE", irq));
    end
    write_register(REG_IRQ_STATUS, 32'hF);
    repeat (3) @(posedge ctrl_clk);
    expect_read(REG_IRQ_STATUS, 32'h0, 32'hF, OKAY, "IRQ_STATUS cleared by writing ones");
    repeat (2) @(posedge ctrl_clk);
    if (irq !== 1'b0) fail("irq stays high after IRQ_STATUS is cleared");
    else note("ok: irq low after the clear");
  endtask

  // status, pass length and error code after the case's last word
  task automatic check_status_after(input bit search);
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] code;
    int detect;
    int error;
    int passes;
    detect = find_report(WORD_DETECT);
    error = find_report(WORD_ERROR);
    wait_idle();
    read_status(status);
    if (search) begin
      passes = (error >= 0) ? int'(case_reports[error][55:48]) : int'(case_config[2][7:0]) + 1;
      check(int'(status[15:8]) == passes % 256,
            $sformatf("STATUS passes done %0d, expected %0d", status[15:8], passes % 256));
      check(status[STATUS_LAST_DETECT] == (detect >= 0),
            $sformatf("STATUS LAST_DETECT %b", status[STATUS_LAST_DETECT]));
      read_register(REG_PASS_CYCLES, cycles);
      if (passes > 0) begin
        check(cycles == 32'(OFFSET_SAMPLES * window_length),
              $sformatf("PASS_CYCLES %0d, expected %0d", cycles, OFFSET_SAMPLES * window_length));
      end
    end
    if (error >= 0) begin
      read_register(REG_ERROR_CODE, code);
      check(code[3:0] == case_reports[error][59:56],
            $sformatf("ERROR_CODE %0d, expected %0d", code[3:0], case_reports[error][59:56]));
    end
  endtask

  // sums through the bank windows
  function automatic logic [63:0] sum_mask(input int word);
    logic [63:0] mask;
    mask = 64'h0;
    for (int field = 0; field < 3; field++) begin
      if (3 * word + field < window_length) mask[20 * field +: 20] = 20'hFFFFF;
    end
    return mask;
  endfunction

  task automatic compare_sum_range(input int from, input int to);
    int words;
    int mismatches;
    logic [63:0] seen;
    logic [63:0] mask;
    words = (window_length + 2) / 3;
    if (sum_count != LANES * words) begin
      fail($sformatf("case %s holds %0d sum words, expected %0d", case_name, sum_count, LANES * words));
      return;
    end
    if (to > words) to = words;
    mismatches = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = from; word < to; word++) begin
        read_word(bank_address(lane, word), seen);
        mask = sum_mask(word);
        if ((seen & mask) != (case_sums[lane * words + word] & mask)) begin
          mismatches++;
          if (mismatches <= 8) begin
            fail($sformatf("lane %0d sum word %0d: seen %016h, expected %016h (mask %016h)",
                           lane, word, seen, case_sums[lane * words + word], mask));
          end
        end
      end
      note($sformatf("lane %0d: sum words %0d to %0d read through the bank windows", lane, from, to - 1));
    end
    check(mismatches == 0, $sformatf("sums of %s: %0d lanes x words %0d to %0d, %0d mismatches",
                                     case_name, LANES, from, to - 1, mismatches));
  endtask

  task automatic compare_sums();
    compare_sum_range(0, (window_length + 2) / 3);
  endtask

  task automatic compare_scores();
    int mismatches;
    logic [63:0] seen;
    if (score_count != SCORE_WORDS) begin
      fail($sformatf("case %s holds %0d score words, expected %0d", case_name, score_count, SCORE_WORDS));
      return;
    end
    mismatches = 0;
    for (int word = 0; word < SCORE_WORDS; word++) begin
      read_word(SCORE_BASE + 16'({word[8:0], 3'b000}), seen);
      if (seen != case_scores[word]) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("score word %0d: seen %016h, expected %016h", word, seen, case_scores[word]));
        end
      end
    end
    check(mismatches == 0, $sformatf("score store of %s: %0d words, %0d mismatches",
                                     case_name, SCORE_WORDS, mismatches));
  endtask

  // run a case as its config commands it and check its words
  task automatic run_case(input string name, output int first);
    logic [31:0] command;
    load_case(name);
    program_case();
    first = received.size();
    command = case_config[22];
    if (command == 2) issue_command(CMD_NSSS_START, "NSSS_START accepted");
    else issue_command(CMD_START, "START accepted");
    drive_start(sample_count);
    if (command == 3) begin
      wait_passes(1);
      issue_command(CMD_NSSS_START, "NSSS_START accepted between two passes");
    end
    wait_reports(first, report_count);
    compare_reports(first);
    check_no_more_reports(first + report_count);
  endtask

  // largest peak in the received words of one search
  function automatic int best_peak(input int first, input int count);
    int best;
    best = 0;
    for (int index = first; index < first + count; index++) begin
      if (received[index][63:60] == WORD_LANE && int'(received[index][43:24]) > best) best = int'(received[index][43:24]);
    end
    return best;
  endfunction

  // detection base against the subframe start the case placed
  task automatic check_detection(input int first);
    int seen;
    seen = -1;
    for (int index = first; index < first + report_count; index++) begin
      if (received[index][63:60] == WORD_DETECT) seen = index;
    end
    if (case_config[28] == NONE) begin
      check(seen < 0, "no detection where the case holds no NPSS");
    end else if (seen < 0) begin
      fail($sformatf("no detection of the NPSS at %0d", case_config[28]));
    end else begin
      note($sformatf("detection on lane %0d at offset %0d, NCO word %04h, base %0d",
                     received[seen][59:57], received[seen][55:44],
                     case_config[11 + int'(received[seen][59:57])][15:0], received[seen][43:28]));
      if (case_config[2][7:0] == 8'd0) begin
        check(received[seen][43:28] == case_config[28][15:0],
              $sformatf("detection base %0d equals the subframe start %0d", received[seen][43:28], case_config[28]));
      end
    end
  endtask

  // cell identity N_ID = 126 q + r of a candidate's best hypothesis h = 16 r + 4 q + f
  task automatic check_cell(input int first, input int candidate);
    int seen;
    int root;
    int scrambling;
    seen = -1;
    for (int index = first; index < first + report_count; index++) begin
      if (received[index][63:60] == WORD_NSSS && int'(received[index][59]) == candidate) seen = index;
    end
    if (seen < 0) begin
      fail($sformatf("no NSSS word of candidate %0d", candidate));
      return;
    end
    root = int'(received[seen][58:48]) / 16;
    scrambling = (int'(received[seen][58:48]) / 4) % 4;
    check(126 * scrambling + root == int'(case_config[27]),
          $sformatf("candidate %0d reports cell %0d (root %0d, scrambling %0d), the signal carries cell %0d",
                    candidate, 126 * scrambling + root, root, scrambling, case_config[27]));
  endtask

  // tests

  task automatic test_workload();
    logic [31:0] status;
    logic [31:0] cycles;
    int first;
    int detect;
    real pass_end_ns;
    bit pass_seen;
    load_case("workload");
    program_case();
    first = received.size();
    issue_command(CMD_START, "START accepted");
    drive_start(sample_count);
    read_status(status);
    check(status[STATUS_SEARCH_BUSY], "SEARCH_BUSY set after START");

    // poll STATUS the way the DSP would until the last word is in
    pass_seen = 1'b0;
    pass_end_ns = 0.0;
    while (received.size() < first + report_count) begin
      repeat (1024) @(posedge ctrl_clk);
      read_status(status);
      if (!pass_seen && status[15:8] != 0) begin
        pass_seen = 1'b1;
        pass_end_ns = $realtime;
        note("STATUS shows the pass done");
      end
    end
    compare_reports(first);
    check_no_more_reports(first + report_count);

    // pass length
    read_register(REG_PASS_CYCLES, cycles);
    $display("FIGURE pass_cycles %0d", cycles);
    check(cycles == 32'(OFFSET_SAMPLES * window_length) && cycles <= 32'd422400,
          $sformatf("PASS_CYCLES %0d, expected %0d and at most 422400", cycles, OFFSET_SAMPLES * window_length));
    if (pass_seen) begin
      $display("FIGURE pass_end_ns %0d", longint'(pass_end_ns));
      $display("FIGURE pass_start_ns %0d", longint'(pass_end_ns - real'(cycles) * core_period));
    end

    // detection near the window end and NSSS in candidate 0
    detect = find_report(WORD_DETECT);
    if (detect < 0) begin
      fail("workload case carries no detection");
    end else begin
      check(int'(case_reports[detect][55:44]) >= window_length - 78,
            $sformatf("detection at offset %0d lies in the last 78 offsets", case_reports[detect][55:44]));
    end
    check_detection(first);
    check_cell(first, 0);
    check_status_after(1'b1);
    check_interrupts(expected_irq(1'b1));
    compare_scores();

    // read sums at both ends of bank 0 and at the end of bank 1
    compare_sum_range(0, 4);
    compare_sum_range(508, 516);
    compare_sum_range(796, 800);
  endtask

  task automatic test_short();
    int first;
    run_case("short", first);
    if (find_report(WORD_DETECT) < 0) fail("short case carries no detection");
    check_detection(first);
    check_status_after(1'b1);
    check_interrupts(expected_irq(1'b1));
    compare_sums();

    // run a 400-offset pass, whose PASS_CYCLES has bit 16 set
    reset_all();
    run_case("medium", first);
    check(window_length == 400, $sformatf("medium case has W %0d", window_length));
    check_detection(first);
    check_status_after(1'b1);
    check_interrupts(expected_irq(1'b1));
    compare_sums();
  endtask

  task automatic test_nsss();
    int first;
    int scores [2];
    logic [31:0] status;
    string name;
    for (int index = 0; index < 2; index++) begin
      name = (index == 0) ? "nsss_first" : "nsss_second";
      if (index > 0) reset_all();
      load_case(name);
      program_case();
      first = received.size();
      issue_command(CMD_NSSS_START, "NSSS_START accepted while idle");
      read_status(status);
      check(status[STATUS_NSSS_BUSY], "NSSS_BUSY set after NSSS_START");
      expect_write(REG_CTRL, CMD_NSSS_START, 4'hF, SLVERR, "NSSS_START while NSSS jobs run is refused");
      expect_write(REG_CTRL, CMD_START, 4'hF, SLVERR, "START while NSSS_BUSY is refused");
      drive_start(sample_count);
      wait_reports(first, report_count);
      compare_reports(first);
      check_no_more_reports(first + report_count);

      // check that the candidate carrying the NSSS scores best
      scores[0] = -1;
      scores[1] = -1;
      for (int word = first; word < first + report_count; word++) begin
        if (received[word][63:60] == WORD_NSSS) scores[received[word][59]] = int'(received[word][15:0]);
      end
      check_cell(first, index);
      check(scores[index] > scores[1 - index],
            $sformatf("%s: candidate %0d scores %0d against %0d for candidate %0d",
                      name, index, scores[index], scores[1 - index], 1 - index));
      check_status_after(1'b0);
      check_interrupts(expected_irq(1'b0));
      compare_scores();
    end
  endtask

  task automatic test_nsss_between();
    int first;
    run_case("nsss_between", first);
    check_status_after(1'b1);
    check_interrupts(expected_irq(1'b1));
    compare_sums();
    if (score_count > 0) compare_scores();
  endtask

  task automatic test_drift();
    int first;
    int peaks [2];
    string name;
    for (int index = 0; index < 2; index++) begin
      name = (index == 0) ? "drift_on" : "drift_off";
      if (index > 0) reset_all();
      run_case(name, first);
      peaks[index] = best_peak(first, report_count);
      note($sformatf("%s: largest lane peak %0d", name, peaks[index]));
      check_status_after(1'b1);
      check_interrupts(expected_irq(1'b1));
      compare_sums();
    end
    check(peaks[0] > peaks[1], $sformatf("frame advance keeps the peak whole: %0d with it, %0d without", peaks[0], peaks[1]));
  endtask

  task automatic test_limits();
    int first;
    run_case("saturate", first);
    for (int lane = 0; lane < LANES; lane++) begin
      check(received[first + lane][43:24] == 20'd8190,
            $sformatf("lane %0d peak saturates at 2 x 4095", lane));
    end
    check_status_after(1'b1);
    check_interrupts(expected_irq(1'b1));
    compare_sums();
    reset_all();
    run_case("noise", first);
    check_detection(first);
    check_status_after(1'b1);
    check_interrupts(expected_irq(1'b1));
    compare_sums();

    // score NSSS with a few percent of the scores saturated
    reset_all();
    run_case("nsss_saturate", first);
    check(received[first][15:0] == 16'hFFFF, "best score of candidate 0 saturates at 65535");
    check_status_after(1'b0);
    check_interrupts(expected_irq(1'b0));
    compare_scores();
  endtask

  // pull core_rst_n low for one core cycle, starting between two edges
  task automatic pulse_core_reset();
    #(2.9);
    core_rst_n = 1'b0;
    #(core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_status(status);
      tries++;
    end while (status[STATUS_CORE_IN_RESET] && tries < 16);
    if (status[STATUS_CORE_IN_RESET]) fatal("CORE_IN_RESET stays set after a core reset pulse");
  endtask

  // a ring window read meets a core reset pulse shorter than a control cycle
  task automatic read_across_pulse(input int word, input int delay, inout int okay_count);
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0] response;
    int cycles;
    expected = 32'(stream_word(4 * word));
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    axi_araddr = ring_address(word);
    axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
      if (cycles > PULSE_LIMIT) fatal("ring window read not accepted before the reset pulse");
    end while (!axi_arready);
    #(DRIVE_DELAY);
    axi_arvalid = 1'b0;

    // pulse the core reset, then take the response
    repeat (delay) @(posedge core_clk);
    pulse_core_reset();
    axi_rready = 1'b1;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
    end while (!axi_rvalid && cycles < PULSE_LIMIT);
    if (!axi_rvalid) begin
      fatal($sformatf("ring window read hangs: core_rst_n low for one core cycle from %0d core cycles after the address was taken, no rvalid in %0d control cycles",
                      delay, PULSE_LIMIT));
    end
    data = axi_rdata;
    response = axi_rresp;
    #(DRIVE_DELAY);
    axi_rready = 1'b0;
    if (response == OKAY) okay_count++;
    check((response == OKAY && data == expected) || (response == SLVERR && data == 32'h0),
          $sformatf("window read with a reset pulse %0d core cycles after its address: %s, %08h (stored %08h)",
                    delay, response_name(response), data, expected));
    wait_core_running();
  endtask

  // a START meets a core reset pulse shorter than a control cycle
  task automatic command_across_pulse(input int delay, inout int okay_count);
    logic [31:0] status;
    logic [1:0] response;
    int cycles;
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    axi_awaddr = REG_CTRL;
    axi_awvalid = 1'b1;
    axi_wdata = CMD_START;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
      if (cycles > PULSE_LIMIT) fatal("START not accepted before the reset pulse");
    end while (!axi_awready);
    #(DRIVE_DELAY);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;

    // pulse the core reset, then take the response
    repeat (delay) @(posedge core_clk);
    pulse_core_reset();
    axi_bready = 1'b1;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
    end while (!axi_bvalid && cycles < PULSE_LIMIT);
    if (!axi_bvalid) begin
      fatal($sformatf("START hangs: core_rst_n low for one core cycle from %0d core cycles after the write was taken, no bvalid in %0d control cycles",
                      delay, PULSE_LIMIT));
    end
    response = axi_bresp;
    #(DRIVE_DELAY);
    axi_bready = 1'b0;
    if (response == OKAY) okay_count++;
    wait_core_running();

    // A refused START must leave no search behind. One answered OKAY may be lost with the
    // core state, so abort whatever is left.
    read_status(status);
    check(response == OKAY || (response == SLVERR && !status[STATUS_SEARCH_BUSY]),
          $sformatf("START with a reset pulse %0d core cycles after its write: %s, SEARCH_BUSY %b",
                    delay, response_name(response), status[STATUS_SEARCH_BUSY]));
    issue_command(CMD_ABORT, "ABORT after the pulse");
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    logic [63:0] words [4];
    int first;
    int tries;
    int found;
    load_case("short");
    program_case();
    first = received.size();
    issue_command(CMD_START, "START accepted");
    drive_start(-1);
    wait_mid_pass(3000);

    // assert the core reset between clock edges while samples arrive
    @(posedge core_clk);
    #(2.9);
    core_rst_n = 1'b0;
    note("core_rst_n asserted in mid-pass with the capture running");
    repeat (4) @(posedge ctrl_clk);
    expect_read(REG_STATUS, 32'h4, 32'h4, OKAY, "STATUS shows CORE_IN_RESET");

    // answer core accesses at once with SLVERR
    axi_read(bank_address(1, 0), data, response);
    check(response == SLVERR && last_latency <= 6,
          $sformatf("bank window read in core reset: %s after %0d cycles", response_name(response), last_latency));
    axi_read(ring_address(3), data, response);
    check(response == SLVERR && last_latency <= 6,
          $sformatf("ring window read in core reset: %s after %0d cycles", response_name(response), last_latency));
    expect_write(REG_CTRL, CMD_START, 4'hF, SLVERR, "START in core reset is refused");
    expect_write(REG_CTRL, CMD_NSSS_START, 4'hF, SLVERR, "NSSS_START in core reset is refused");
    expect_read(REG_WINDOW_LENGTH, case_config[1], 32'hFFF, OKAY, "WINDOW_LENGTH kept through the core reset");
    repeat (20) @(posedge core_clk);

    // release and present a window read in the first control cycle
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    axi_read(bank_address(1, 0), data, response, 1'b1);
    check(response == SLVERR, $sformatf("window read in the first cycle after the core reset: %s", response_name(response)));

    // poll until window reads are taken again
    tries = 0;
    do begin
      tries++;
      read_status(status);
      axi_read(bank_address(1, 0), data, response);
      if (!status[STATUS_CORE_IN_RESET] && response != OKAY) fail("window read refused after CORE_IN_RESET cleared");
    end while (response != OKAY && tries < 8);
    check(response == OKAY, $sformatf("window reads OKAY again after %0d tries", tries));
    read_status(status);
    check(!status[STATUS_SEARCH_BUSY] && !status[STATUS_CORE_IN_RESET], "core idle and out of reset");

    // lose the interrupted search without a word
    repeat (3000) @(posedge core_clk);
    check(received.size() == first, "no report word from the search lost to the core reset");
    expect_read(REG_IRQ_STATUS, 32'h0, 32'hF, OKAY, "no interrupt event from the lost search");

    // check that the first ring words are whole words of the stream
    wait_write_index(16);
    for (int word = 0; word < 4; word++) read_word(ring_address(word), words[word]);
    found = -1;
    for (int group = 0; group * 4 < drive_next; group++) begin
      if (stream_word(4 * group) == words[0]) begin
        found = group;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("ring word 0 after the core reset %016h is no whole word of the stream", words[0]));
    end else begin
      for (int word = 1; word < 4; word++) begin
        if (words[word] != stream_word(4 * (found + word))) fail($sformatf("ring word %0d after the core reset is torn", word));
      end
      note($sformatf("ok: first ring words after the core reset hold stream samples %0d onwards", 4 * found));
    end

    // stop the stream on a word boundary and reset the core again while it is idle
    @(negedge smp_clk);
    drive_stop = ((drive_next + 3) / 4) * 4 + 4;
    wait (drive_next == drive_stop);
    repeat (20) @(posedge smp_clk);
    @(posedge core_clk);
    #(2.9);
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    note("core reset again with the capture idle on a word boundary");
    repeat (8) @(posedge ctrl_clk);
    expect_read(REG_WRITE_INDEX, 32'h0, 32'hFFFF, OKAY, "write_index 0 after the core reset");

    // run a new search after the reset
    first = received.size();
    issue_command(CMD_START, "START accepted after the core reset");
    drive_start(sample_count);
    wait_reports(first, report_count);
    compare_reports(first);
    check_no_more_reports(first + report_count);
    check_status_after(1'b1);
    check_interrupts(expected_irq(1'b1));

    // pulse the core reset for one core cycle while an access waits for the core
    tries = 0;
    for (int delay = 0; delay < 12; delay++) read_across_pulse(5 + delay, delay, tries);
    note($sformatf("12 window reads met a one-cycle core reset, %0d answered OKAY", tries));
    tries = 0;
    for (int delay = 0; delay < 12; delay++) command_across_pulse(delay, tries);
    note($sformatf("12 START commands met a one-cycle core reset, %0d answered OKAY", tries));
    first = received.size();
    repeat (2000) @(posedge core_clk);
    check(received.size() == first, "no report word after the reset pulses");
  endtask

  task automatic test_sample_reset();
    logic [31:0] status;
    logic [31:0] value;
    logic [15:0] earlier;
    logic [15:0] frozen;
    logic [15:0] difference;
    logic [63:0] error_word;
    logic [63:0] words [4];
    int first;
    int skipped;
    int detect;
    int seen_detect;
    load_case("short");
    program_case();
    first = received.size();
    issue_command(CMD_START, "START accepted");
    drive_start(-1);
    wait_mid_pass(3000);

    // wait for write_index bits 7 to 5 to read 001
    // The overrun run meets an index with bit 7 high, so this run takes one with it low.
    do begin
      read_register(REG_WRITE_INDEX, value);
    end while (value[7:5] != 3'b001);
    earlier = value[15:0];

    // assert the sample reset and keep offering samples that must be ignored
    @(negedge smp_clk);
    reset_marker = 1'b1;
    smp_reset_hold = 1'b1;
    note("smp_rst_n asserted in mid-accumulation, samples still offered");
    wait_reports(first, 1);
    error_word = received[first];
    check(error_word[63:60] == WORD_ERROR && error_word[59:56] == 4'd2 && error_word[55:48] == 8'd0 && error_word[31:0] == 32'h0,
          $sformatf("ERROR word code 2 in pass 0: %s", describe(error_word)));
    read_register(REG_WRITE_INDEX, value);
    difference = error_word[47:32] - earlier;
    check(!difference[15] && index_reached(value[15:0], error_word[47:32]),
          $sformatf("ERROR write_index %0d lies between %0d and %0d", error_word[47:32], earlier, value[15:0]));
    check_error_index(first, 0);
    repeat (8) @(posedge ctrl_clk);
    read_status(status);
    check(status[STATUS_SAMPLE_IN_RESET] && !status[STATUS_SEARCH_BUSY], "STATUS shows SAMPLE_IN_RESET and no search");
    expect_read(REG_ERROR_CODE, 32'h2, 32'hF, OKAY, "ERROR_CODE 2");
    check_interrupts(IRQ_SEARCH_DONE | IRQ_ERROR);
    check_no_more_reports(first + 1);

    // check that capture stays stopped during the reset
    read_register(REG_WRITE_INDEX, value);
    frozen = value[15:0];
    repeat (12) @(posedge smp_clk);
    expect_read(REG_WRITE_INDEX, 32'(frozen), 32'hFFFF, OKAY, "write_index still while the sample reset is held");
    check(frozen[1:0] == 2'b00, $sformatf("write_index %0d on a word boundary", frozen));

    // release and offer case sample 0 in the first smp_clk cycle
    // The domain leaves reset through two synchronizer flops, so the samples offered at the
    // first two edges after the release must be ignored and the third one taken.
    @(negedge smp_clk);
    drive_next = 0;
    drive_stop = -1;
    drive_gap = 0;
    reset_marker = 1'b0;
    smp_reset_hold = 1'b0;
    note("smp_rst_n released with case sample 0 offered in the first cycle");
    wait_write_index(int'(frozen) + 16);
    expect_read(REG_STATUS, 32'h0, 32'h8, OKAY, "SAMPLE_IN_RESET cleared");

    // find which offered sample became the first one written
    for (int word = 0; word < 4; word++) read_word(ring_address(int'(frozen[11:2]) + word), words[word]);
    skipped = -1;
    for (int offset = 0; offset < 8; offset++) begin
      if (words[0] == stream_word(offset)) begin
        skipped = offset;
        break;
      end
    end
    if (skipped < 0) begin
      fail($sformatf("first ring word after the sample reset %016h is no run of offered samples", words[0]));
      return;
    end
    for (int word = 1; word < 4; word++) begin
      if (words[word] != stream_word(skipped + 4 * word)) fail($sformatf("ring word %0d after the sample reset is torn", word));
    end
    check(skipped == 2, $sformatf("write_index %0d holds offered sample %0d, whole words follow", frozen, skipped));

    // search the same samples again at their new indices
    first = received.size();
    program_register(REG_WINDOW_START, case_config[0] + 32'(frozen) - 32'(skipped), 32'hFFFF);
    issue_command(CMD_START, "START accepted after the sample reset");
    wait_reports(first, report_count);
    for (int lane = 0; lane < LANES; lane++) begin
      check(received[first + lane][63:60] == WORD_LANE && int'(received[first + lane][59:57]) == lane,
            $sformatf("LANE word of lane %0d: %s", lane, describe(received[first + lane])));
    end
    detect = find_report(WORD_DETECT);
    seen_detect = -1;
    for (int index = first; index < first + report_count; index++) begin
      if (received[index][63:60] == WORD_DETECT) seen_detect = index;
      if (received[index][63:60] == WORD_ERROR) fail("ERROR word from the search after the sample reset");
    end
    if (detect >= 0) begin
      if (seen_detect < 0) begin
        fail("no detection in the search after the sample reset");
      end else begin
        check(received[seen_detect][59:44] == case_reports[detect][59:44] &&
              received[seen_detect][43:28] == 16'(case_reports[detect][43:28] + frozen - 16'(skipped)),
              $sformatf("detection after the sample reset on the expected lane and offset: %s", describe(received[seen_detect])));
      end
    end
    check_no_more_reports(first + report_count);
    wait_idle();
  endtask

  task automatic test_ctrl_reset();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    int first;
    int cycles;
    load_case("short");
    program_case();
    first = received.size();
    issue_command(CMD_START, "START accepted");
    drive_start(sample_count);
    wait_mid_pass(3000);

    // open a window read and leave its response waiting
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    axi_araddr = bank_address(2, 1);
    axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
      if (cycles > AXI_LIMIT) fatal("window read not accepted before the control reset");
    end while (!axi_arready);
    #(DRIVE_DELAY);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    @(posedge ctrl_clk);

    // assert the control reset between edges with the read open
    #(2.3);
    ctrl_rst_n = 1'b0;
    note("ctrl_rst_n asserted with a window read open and the search streaming");
    repeat (12) @(posedge ctrl_clk);

    // release and present a read in the first control cycle
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    ctrl_rst_n = 1'b1;
    axi_read(REG_WINDOW_LENGTH, data, response, 1'b1);
    check(response == OKAY && data[11:0] == 12'd2400,
          $sformatf("read in the first cycle after the control reset: %s, WINDOW_LENGTH %0d after %0d cycles",
                    response_name(response), data[11:0], last_latency));

    // check every reset value
    expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY, "CTRL reads 0");
    expect_read(REG_CONFIG, 32'h0, 32'h1, OKAY, "CONFIG reset value");
    expect_read(REG_FRAMES, 32'h0, 32'hFF, OKAY, "FRAMES reset value");
    expect_read(REG_WINDOW_START, 32'h0, 32'hFFFF, OKAY, "WINDOW_START reset value");
    expect_read(REG_FRAME_ADVANCE, 32'h0, 32'hFF_FFFF, OKAY, "FRAME_ADVANCE reset value");
    expect_read(REG_POWER_SHIFT, 32'h0, 32'h3F, OKAY, "POWER_SHIFT reset value");
    expect_read(REG_THRESHOLD, 32'h80, 32'hFF, OKAY, "THRESHOLD reset value");
    expect_read(REG_NSSS_DISTANCE, 32'd960, 32'hFFF, OKAY, "NSSS_DISTANCE reset value");
    expect_read(REG_NSSS_SHIFT, 32'h0, 32'h3F, OKAY, "NSSS_SHIFT reset value");
    expect_read(REG_NSSS_BASE, 32'h0, 32'hFFFF, OKAY, "NSSS_BASE reset value");
    expect_read(REG_NSSS_FWORD, 32'h0, 32'hFFFF, OKAY, "NSSS_FWORD reset value");
    expect_read(REG_IRQ_ENABLE, 32'h0, 32'hF, OKAY, "IRQ_ENABLE reset value");
    expect_read(REG_IRQ_STATUS, 32'h0, 32'hF, OKAY, "IRQ_STATUS reset value");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(REG_NCO + 16'(4 * lane), 32'h0, 32'hFFFF, OKAY, $sformatf("NCO_%0d reset value", lane));
    end

    // follow the search to its end with its latched configuration
    read_status(status);
    check(status[STATUS_SEARCH_BUSY], "search still busy after the control reset");
    axi_read(bank_address(0, 0), data, response);
    check(response == OKAY, $sformatf("window read after the control reset: %s", response_name(response)));
    write_register(REG_IRQ_ENABLE, 32'hF);
    wait_reports(first, report_count);
    compare_reports(first);
    check_no_more_reports(first + report_count);
    check_status_after(1'b1);
    check_interrupts(expected_irq(1'b1));
    compare_sums();
  endtask

  // let exactly one word through the report port
  task automatic take_one_word();
    int words_before;
    words_before = received.size();
    @(posedge core_clk);
    ready_mode = 0;
    @(posedge core_clk);
    ready_mode = 1;
    repeat (4) @(posedge core_clk);
    check(received.size() == words_before + 1, $sformatf("one word taken with a single rpt_ready cycle (%0d)", received.size() - words_before));
  endtask

  // hold back the detected lane's LANE word
  // Seven words are left waiting, so the third search fits two LANE words and the word of
  // lane 2 waits on the full FIFO. Its words must not depend on how long that wait lasts.
  task automatic stall_lane_word(input int release_delay);
    logic [31:0] status;
    int first;
    ready_mode = 1;
    first = received.size();
    issue_command(CMD_START, "START of the first search with rpt_ready low");
    wait_idle();
    issue_command(CMD_START, "START of the second search with rpt_ready low");
    repeat (OFFSET_SAMPLES * window_length + 4000) @(posedge core_clk);
    repeat (3) take_one_word();
    wait_idle();

    // start the third search and release rpt_ready a fixed time later
    issue_command(CMD_START, "START of the third search with seven words waiting");
    repeat (OFFSET_SAMPLES * window_length + 1000 + release_delay) @(posedge core_clk);
    check(received.size() == first + 3, "third search held back by the full FIFO");
    ready_mode = 0;
    note($sformatf("rpt_ready raised %0d core cycles after the third START", OFFSET_SAMPLES * window_length + 1000 + release_delay));
    wait_reports_within(first, 3 * report_count, 4000, "words of three searches");
    for (int search = 0; search < 3; search++) compare_reports(first + search * report_count);
    check_no_more_reports(first + 3 * report_count);
    read_status(status);
    check(!status[STATUS_SEARCH_BUSY], "idle after the stalled searches");
    write_register(REG_IRQ_STATUS, 32'hF);
  endtask

  task automatic test_fifo_full();
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] error_word;
    int first;
    int detect;
    load_case("short");
    if (2 * report_count <= 9) fatal($sformatf("case short gives %0d words a search, too few to fill the FIFO", report_count));
    if (sample_count > int'(case_config[0]) + RING_SAMPLES) fatal("case short overwrites its own window in the ring");
    ready_mode = 1;
    program_case();
    first = received.size();
    issue_command(CMD_START, "first START accepted with rpt_ready low");
    drive_start(sample_count);
    wait_idle();
    check(received.size() == first && rpt_valid === 1'b1, "words of the first search wait at the port");

    // fill the FIFO with a second search, which must stall
    issue_command(CMD_START, "second START accepted with rpt_ready low");
    repeat (OFFSET_SAMPLES * window_length + 4000) @(posedge core_clk);
    read_status(status);
    check(status[STATUS_SEARCH_BUSY], $sformatf("second search busy while %0d words wait", 2 * report_count));
    check(received.size() == first && rpt_valid === 1'b1, "no word taken while rpt_ready is low");

    // release rpt_ready with random stalls and take both searches in order
    ready_mode = 2;
    note("rpt_ready released with random stalls");
    wait_reports(first, 2 * report_count);
    compare_reports(first);
    compare_reports(first + report_count);
    check_no_more_reports(first + 2 * report_count);
    check_status_after(1'b1);
    check_interrupts(expected_irq(1'b1));

    // stall the detected lane's word for two lengths one cycle apart
    detect = find_report(WORD_DETECT);
    if (detect != LANES) fatal("case short must end its LANE words with one DETECT word");
    stall_lane_word(0);
    stall_lane_word(1);

    // hold the peak search on a full FIFO with NSSS jobs queued behind it
    ready_mode = 1;
    first = received.size();
    issue_command(CMD_START, "START of a search to fill the FIFO");
    wait_idle();
    issue_command(CMD_START, "START of a search that will wait on the FIFO");
    issue_command(CMD_NSSS_START, "NSSS_START queued during the search");
    repeat (OFFSET_SAMPLES * window_length + 4000) @(posedge core_clk);
    read_status(status);
    check(status[STATUS_SEARCH_BUSY] && status[STATUS_NSSS_BUSY], "search waits on the FIFO with NSSS jobs queued");

    // reset the sample domain during the wait and let capture resume
    read_register(REG_WRITE_INDEX, value);
    @(negedge smp_clk);
    smp_reset_hold = 1'b1;
    repeat (3) @(negedge smp_clk);
    drive_stop = drive_next + 16;
    smp_reset_hold = 1'b0;
    note("smp_rst_n pulsed while the peak search waits on the FIFO");
    wait_write_index(int'(value[15:0]) + 12);
    repeat (8) @(posedge ctrl_clk);
    read_status(status);
    check(!status[STATUS_SAMPLE_IN_RESET] && status[STATUS_SEARCH_BUSY] && received.size() == first,
          "sample domain back, search still waiting, no word added");

    // release and expect the queued jobs to stop with ERROR code 2
    read_register(REG_WRITE_INDEX, value);
    ready_mode = 0;
    wait_reports_within(first, 2 * report_count + 1, 4000, "words after the sample reset");
    compare_reports(first);
    compare_reports(first + report_count);
    error_word = received[first + 2 * report_count];
    check(error_word[63:60] == WORD_ERROR && error_word[59:56] == 4'd2 && error_word[55:48] == 8'd1 &&
          error_word[47:32] == value[15:0] && error_word[31:0] == 32'h0,
          $sformatf("queued NSSS jobs stop with ERROR code 2 after pass 1 at write_index %0d: %s",
                    value[15:0], describe(error_word)));
    check_no_more_reports(first + 2 * report_count + 1);
    read_status(status);
    check(!status[STATUS_SEARCH_BUSY] && !status[STATUS_NSSS_BUSY], "idle after the ERROR word");
    expect_read(REG_ERROR_CODE, 32'h2, 32'hF, OKAY, "ERROR_CODE 2");
    check_interrupts(IRQ_SEARCH_DONE | IRQ_DETECTION | IRQ_ERROR);
  endtask

  // expected word of the short case with the carrier words of lanes 0 and 2 swapped
  function automatic logic [63:0] swapped_report(input int index);
    logic [63:0] word;
    logic [2:0] lane;
    word = case_reports[index];
    if (word[63:60] == WORD_LANE) begin
      lane = word[59:57];
      word = case_reports[(lane == 3'd0) ? 2 : (lane == 3'd2) ? 0 : index];
      word[59:57] = lane;
    end else if (word[63:60] == WORD_DETECT) begin
      lane = word[59:57];
      word[59:57] = (lane == 3'd0) ? 3'd2 : (lane == 3'd2) ? 3'd0 : lane;
    end
    return word;
  endfunction

  // START a search after an ABORT that leaves a DETECT word on the full FIFO
  // The ABORT lets the stopped search's words follow it, so the new search must report its
  // own five words after them, whenever the FIFO frees a place.
  task automatic abort_held_search(input int release_delay);
    logic [31:0] status;
    logic [63:0] expected;
    int first;
    int waited;
    reset_all();
    ready_mode = 1;
    program_case();
    first = received.size();
    issue_command(CMD_START, "START of a search to fill the FIFO");
    drive_start(sample_count);
    wait_idle();
    issue_command(CMD_START, "START of a search whose DETECT word will wait");
    repeat (OFFSET_SAMPLES * window_length + 4000) @(posedge core_clk);
    read_status(status);
    check(status[STATUS_SEARCH_BUSY] && rpt_valid === 1'b1 && received.size() == first,
          $sformatf("second search waits with %0d words at the port", report_count + LANES));

    // swap the carrier words of lanes 0 and 2, so the new detection moves to lane 0
    write_register(REG_NCO, case_config[13]);
    write_register(REG_NCO + 16'd8, case_config[11]);
    issue_command(CMD_ABORT, "ABORT with the DETECT word waiting");
    expect_read(REG_STATUS, 32'h0, 32'h3, OKAY, "idle after the ABORT");
    issue_command(CMD_START, "START of a new search after the ABORT");

    // free one FIFO place, then open the port once the new search could have ended
    repeat (release_delay) @(posedge core_clk);
    take_one_word();
    note($sformatf("one FIFO place freed %0d core cycles after the new START", release_delay));
    repeat (OFFSET_SAMPLES * window_length + 4000) @(posedge core_clk);
    ready_mode = 0;
    waited = 0;
    while (received.size() < first + 3 * report_count && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    check(received.size() == first + 3 * report_count,
          $sformatf("release at %0d: %0d words of three searches, expected %0d", release_delay,
                    received.size() - first, 3 * report_count));

    // compare the words of the two searches before the ABORT and of the new one
    for (int index = 0; index < 3 * report_count && first + index < received.size(); index++) begin
      expected = (index < 2 * report_count) ? case_reports[index % report_count]
                                            : swapped_report(index - 2 * report_count);
      if (received[first + index] != expected) begin
        fail($sformatf("release at %0d: word %0d is %s, expected %s", release_delay, index,
                       describe(received[first + index]), describe(expected)));
      end
    end
    note($sformatf("release at %0d: %0d words compared", release_delay, received.size() - first));
    check_no_more_reports(first + 3 * report_count);
    read_status(status);
    check(!status[STATUS_SEARCH_BUSY] && status[STATUS_LAST_DETECT],
          $sformatf("release at %0d: idle, and the new search detected a lane", release_delay));
  endtask

  task automatic test_abort_held();
    load_case("short");
    if (report_count != LANES + 1 || case_reports[LANES][59:57] != 3'd2) begin
      fatal("case short must give four LANE words and a DETECT word on lane 2");
    end
    if (sample_count > int'(case_config[0]) + RING_SAMPLES) fatal("case short overwrites its own window in the ring");

    // A first pass that starts at once ends about 64 x 176 cycles after its START. The release
    // times run from just before that point, where the stopped search ends close to the new
    // search's peak start, to long after it.
    foreach (ABORT_RELEASE[index]) abort_held_search(ABORT_RELEASE[index]);
  endtask

  task automatic test_overrun();
    logic [31:0] value;
    logic [15:0] index;
    int first;
    int error;
    run_case("overrun", first);
    error = find_report(WORD_ERROR);
    if (error < 0) begin
      fail("overrun case expects no ERROR word");
    end else begin
      check(case_reports[error][59:56] == 4'd1, "expected ERROR code 1");
      index = received[first + error][47:32];
      read_register(REG_WRITE_INDEX, value);
      check(index_reached(index, 16'(case_config[25])) && index_reached(16'(case_config[26]), index) &&
            index_reached(value[15:0], index),
            $sformatf("ERROR write_index %0d within %0d to %0d and not past the present %0d",
                      index, case_config[25], case_config[26], value[15:0]));
      check_error_index(first + error, 0);
    end
    check_status_after(1'b1);
    check_interrupts(expected_irq(1'b1));
  endtask

  task automatic test_axi_traffic();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    logic [63:0] word;
    int first;
    int cycles;
    int read_cycle;
    int write_cycle;
    bit read_done;
    bit write_done;
    int ring_first;

    // reset values
    expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY, "CTRL reads 0");
    expect_read(REG_WINDOW_LENGTH, 32'd2400, 32'hFFF, OKAY, "WINDOW_LENGTH reset value");
    expect_read(REG_THRESHOLD, 32'h80, 32'hFF, OKAY, "THRESHOLD reset value");
    expect_read(REG_NSSS_DISTANCE, 32'd960, 32'hFFF, OKAY, "NSSS_DISTANCE reset value");
    expect_read(REG_PASS_CYCLES, 32'h0, 32'hFFFF_FFFF, OKAY, "PASS_CYCLES reset value");
    expect_read(REG_ERROR_CODE, 32'h0, 32'hF, OKAY, "ERROR_CODE reset value");
    expect_read(REG_STATUS, 32'h0, 32'h1_FF0F, OKAY, "STATUS idle after reset");

    // unmapped space
    expect_read(16'h0048, 32'h0, 32'hFFFF_FFFF, SLVERR, "read past the last register");
    expect_read(16'h007C, 32'h0, 32'hFFFF_FFFF, SLVERR, "read of the gap below NCO_0");
    expect_read(REG_NCO + 16'(4 * LANES), 32'h0, 32'hFFFF_FFFF, SLVERR, "read of the NCO word of a lane that does not exist");
    expect_read(16'h1000, 32'h0, 32'hFFFF_FFFF, SLVERR, "read below the ring window");
    expect_read(BANK_BASE + 16'(LANES * 16'h2000), 32'h0, 32'hFFFF_FFFF, SLVERR, "bank window of a lane that does not exist");
    expect_read(16'hF000, 32'h0, 32'hFFFF_FFFF, SLVERR, "read above the score window");
    expect_write(16'h0048, 32'h1234, 4'hF, SLVERR, "write past the last register");
    expect_write(16'h1000, 32'h1234, 4'hF, SLVERR, "write below the ring window");

    // read-only space
    expect_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to STATUS");
    expect_write(REG_WRITE_INDEX, 32'h1234, 4'hF, SLVERR, "write to WRITE_INDEX");
    expect_write(REG_PASS_CYCLES, 32'h1234, 4'hF, SLVERR, "write to PASS_CYCLES");
    expect_write(REG_ERROR_CODE, 32'h7, 4'hF, SLVERR, "write to ERROR_CODE");
    expect_write(ring_address(5), 32'h1234, 4'hF, SLVERR, "write to the ring window");
    expect_write(bank_address(1, 7), 32'h1234, 4'hF, SLVERR, "write to a bank window");
    expect_write(SCORE_BASE + 16'h10, 32'h1234, 4'hF, SLVERR, "write to the score window");
    expect_read(REG_PASS_CYCLES, 32'h0, 32'hFFFF_FFFF, OKAY, "PASS_CYCLES unchanged by the refused write");
    expect_read(REG_ERROR_CODE, 32'h0, 32'hF, OKAY, "ERROR_CODE unchanged by the refused write");

    // byte strobes
    write_register(REG_WINDOW_START, 32'h1234);
    expect_write(REG_WINDOW_START, 32'hABCD, 4'h1, OKAY, "WINDOW_START low byte alone");
    expect_read(REG_WINDOW_START, 32'h12CD, 32'hFFFF, OKAY, "only the strobed byte changed");
    expect_write(REG_WINDOW_START, 32'h5600, 4'h2, OKAY, "WINDOW_START high byte alone");
    expect_read(REG_WINDOW_START, 32'h56CD, 32'hFFFF, OKAY, "only the strobed byte changed");
    expect_write(REG_WINDOW_START, 32'hFFFF, 4'h0, OKAY, "WINDOW_START without strobes");
    expect_read(REG_WINDOW_START, 32'h56CD, 32'hFFFF, OKAY, "nothing changed without strobes");
    expect_write(REG_FRAME_ADVANCE, 32'h00AB_0000, 4'h4, OKAY, "FRAME_ADVANCE third byte alone");
    expect_read(REG_FRAME_ADVANCE, 32'h00AB_0000, 32'hFF_FFFF, OKAY, "FRAME_ADVANCE third byte written");
    write_register(REG_FRAME_ADVANCE, 32'h0);
    expect_write(REG_CTRL, CMD_START, 4'h2, OKAY, "START bit without strobe 0");
    repeat (8) @(posedge ctrl_clk);
    expect_read(REG_STATUS, 32'h0, 32'h3, OKAY, "no search started without strobe 0");
    expect_write(REG_CTRL, CMD_ABORT, 4'hF, OKAY, "ABORT while idle");

    // refuse unaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      expect_read(REG_WINDOW_START + 16'(offset), 32'h0, 32'hFFFF_FFFF, SLVERR, "unaligned register read");
      expect_write(REG_WINDOW_START + 16'(offset), 32'h0000_0011, 4'hF, SLVERR, "unaligned register write");
      expect_read(ring_address(2) + 16'(offset), 32'h0, 32'hFFFF_FFFF, SLVERR, "unaligned ring window read");
      expect_read(bank_address(0, 2) + 16'(offset), 32'h0, 32'hFFFF_FFFF, SLVERR, "unaligned bank window read");
      expect_read(SCORE_BASE + 16'h10 + 16'(offset), 32'h0, 32'hFFFF_FFFF, SLVERR, "unaligned score window read");
      expect_write(REG_CTRL + 16'(offset), CMD_START, 4'hF, SLVERR, "unaligned CTRL write");
    end
    expect_read(REG_WINDOW_START, 32'h56CD, 32'hFFFF, OKAY, "WINDOW_START unchanged by unaligned writes");

    // refuse CTRL writes with more than one command bit
    for (int command = 3; command < 8; command++) begin
      if (command == 4) continue;
      expect_write(REG_CTRL, 32'(command), 4'hF, SLVERR, $sformatf("CTRL write of %0d with several command bits", command));
    end
    repeat (8) @(posedge ctrl_clk);
    expect_read(REG_STATUS, 32'h0, 32'h3, OKAY, "no search or job after refused commands and unaligned writes");

    // offer a write address without data
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    axi_awaddr = REG_NSSS_BASE;
    axi_awvalid = 1'b1;
    repeat (6) begin
      @(posedge ctrl_clk);
      if (axi_awready) fail("write address accepted without write data");
    end
    #(DRIVE_DELAY);
    axi_awvalid = 1'b0;
    note("ok: write address alone waited six cycles without acceptance");
    expect_write(REG_NSSS_BASE, 32'h0BEE, 4'hF, OKAY, "write after the lone address");
    expect_read(REG_NSSS_BASE, 32'h0BEE, 32'hFFFF, OKAY, "NSSS_BASE written");

    // present a read and a write of one register together
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    axi_araddr = REG_NSSS_BASE;
    axi_arvalid = 1'b1;
    axi_awaddr = REG_NSSS_BASE;
    axi_awvalid = 1'b1;
    axi_wdata = 32'h0F00;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_rready = 1'b1;
    axi_bready = 1'b1;
    read_cycle = -1;
    write_cycle = -1;
    read_done = 1'b0;
    write_done = 1'b0;
    data = 32'h0;
    cycles = 0;
    while (cycles < 200 && !(read_done && write_done)) begin
      @(posedge ctrl_clk);
      cycles++;
      if (axi_arvalid && axi_arready) read_cycle = cycles;
      if (axi_awvalid && axi_awready) write_cycle = cycles;
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        read_done = 1'b1;
      end
      if (axi_bvalid && axi_bready) write_done = 1'b1;
      #(DRIVE_DELAY);
      if (read_cycle >= 0) axi_arvalid = 1'b0;
      if (write_cycle >= 0) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (read_done) axi_rready = 1'b0;
      if (write_done) axi_bready = 1'b0;
    end
    if (!(read_done && write_done)) fatal("read and write presented together did not both complete");
    check(read_cycle >= 0 && write_cycle > read_cycle,
          $sformatf("read accepted in cycle %0d before the write in cycle %0d", read_cycle, write_cycle));
    check(data[15:0] == 16'h0BEE, $sformatf("read presented with a write returns the old value %04h", data[15:0]));
    expect_read(REG_NSSS_BASE, 32'h0F00, 32'hFFFF, OKAY, "write presented with the read took effect");

    // run a search with AXI traffic during its pass
    load_case("short");
    program_case();
    first = received.size();
    issue_command(CMD_START, "START accepted");
    drive_start(sample_count);
    wait_mid_pass(200);
    expect_write(REG_CTRL, CMD_START, 4'hF, SLVERR, "START while SEARCH_BUSY is refused");
    expect_write(REG_CTRL, CMD_ABORT | CMD_NSSS_START, 4'hF, SLVERR, "ABORT with NSSS_START refused during the search");
    expect_read(REG_STATUS, 32'h1, 32'h3, OKAY, "search goes on with no job queued");

    // rewrite the configuration during the pass
    write_register(REG_WINDOW_LENGTH, 32'd100);
    write_register(REG_WINDOW_START, case_config[0] + 32'd7);
    write_register(REG_POWER_SHIFT, case_config[4] + 32'd3);
    write_register(REG_THRESHOLD, 32'hFF);
    write_register(REG_FRAMES, 32'h3);
    for (int lane = 0; lane < LANES; lane++) write_register(REG_NCO + 16'(4 * lane), 32'h1111 * (lane + 1));
    expect_read(REG_WINDOW_LENGTH, 32'd100, 32'hFFF, OKAY, "WINDOW_LENGTH takes a new value during the search");
    note("configuration rewritten during the pass");

    // read every window during the pass
    ring_first = int'(case_config[0]) / 4;
    for (int round = 0; round < 8; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        axi_read(bank_address(lane, round), data, response);
        if (response != OKAY) fail($sformatf("bank window read of lane %0d during the pass: %s", lane, response_name(response)));
      end
      axi_read(SCORE_BASE + 16'(8 * round), data, response);
      if (response != OKAY) fail($sformatf("score window read during the pass: %s", response_name(response)));
      read_word(ring_address(ring_first + round), word);
      if (word != stream_word(4 * (ring_first + round))) begin
        fail($sformatf("ring word %0d during the pass: %016h, expected %016h", ring_first + round, word,
                       stream_word(4 * (ring_first + round))));
      end
    end
    read_status(status);
    check(status[STATUS_SEARCH_BUSY], "window reads done while the search ran");
    note("48 bank, score and ring window reads met the pass");
    wait_reports(first, report_count);
    compare_reports(first);
    check_no_more_reports(first + report_count);
    check_status_after(1'b1);

    // clear interrupt bits one at a time
    read_register(REG_IRQ_STATUS, status);
    check(status[3:0] == expected_irq(1'b1), $sformatf("IRQ_STATUS %h after the search", status[3:0]));
    write_register(REG_IRQ_ENABLE, 32'h1);
    repeat (3) @(posedge ctrl_clk);
    check(irq === 1'b1, "irq high with SEARCH_DONE enabled");
    write_register(REG_IRQ_STATUS, 32'h1);
    expect_read(REG_IRQ_STATUS, {28'h0, status[3:0] & 4'hE}, 32'hF, OKAY, "W1C clears SEARCH_DONE alone");
    repeat (3) @(posedge ctrl_clk);
    check(irq === 1'b0, "irq low once the enabled bit is cleared");
    write_register(REG_IRQ_ENABLE, 32'hF);
    repeat (3) @(posedge ctrl_clk);
    check(irq === ((status[3:0] & 4'hE) != 0), "irq follows the remaining bits");
    write_register(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_IRQ_STATUS, {28'h0, status[3:0] & 4'hE}, 32'hF, OKAY, "writing zeros clears nothing");
    write_register(REG_IRQ_STATUS, 32'hE);
    expect_read(REG_IRQ_STATUS, 32'h0, 32'hF, OKAY, "W1C clears the rest");

    // abort a running search
    program_case();
    first = received.size();
    issue_command(CMD_START, "START of a search to abort");
    repeat (200) @(posedge ctrl_clk);
    expect_write(REG_CTRL, CMD_ABORT, 4'hF, OKAY, "ABORT during the search");
    repeat (8) @(posedge ctrl_clk);
    expect_read(REG_STATUS, 32'h0, 32'h3, OKAY, "idle after ABORT");
    check_no_more_reports(first);
    expect_read(REG_IRQ_STATUS, 32'h0, 32'hF, OKAY, "no interrupt event after ABORT");
    compare_sums();
  endtask

  // present a read and leave its response waiting
  task automatic open_read(input logic [15:0] address);
    int cycles;
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
      if (cycles > PULSE_LIMIT) fatal($sformatf("read of %04h not accepted", address));
    end while (!axi_arready);
    #(DRIVE_DELAY);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // take the response of an open read
  task automatic close_read(output logic [31:0] data, output logic [1:0] response);
    int cycles;
    axi_rready = 1'b1;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
    end while (!axi_rvalid && cycles < PULSE_LIMIT);
    if (!axi_rvalid) fatal($sformatf("open read got no response in %0d control cycles", PULSE_LIMIT));
    data = axi_rdata;
    response = axi_rresp;
    #(DRIVE_DELAY);
    axi_rready = 1'b0;
  endtask

  task automatic pulse_sample_reset(input int cycles);
    @(negedge smp_clk);
    smp_reset_hold = 1'b1;
    repeat (cycles) @(negedge smp_clk);
    smp_reset_hold = 1'b0;
  endtask

  task automatic test_reset_edges();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    int first;
    int okay_count;
    load_case("short");
    program_case();
    first = received.size();
    issue_command(CMD_START, "START accepted");
    drive_start(sample_count);
    wait_mid_pass(1000);

    // drop the control reset just ahead of a core edge while a bank read waits for the core
    for (int delay = 0; delay < 6; delay++) begin
      open_read(bank_address(delay % LANES, delay));
      repeat (delay) @(posedge core_clk);
      @(posedge core_clk);
      #(core_period - EDGE_LEAD);
      ctrl_rst_n = 1'b0;
      repeat (6) @(posedge ctrl_clk);

      // release and read in the first control cycle
      @(posedge ctrl_clk);
      #(DRIVE_DELAY);
      ctrl_rst_n = 1'b1;
      axi_read(REG_WINDOW_LENGTH, data, response, 1'b1);
      check(response == OKAY && data[11:0] == 12'd2400,
            $sformatf("control reset %0.1f ns before a core edge, %0d core cycles into a bank read: next read %s, WINDOW_LENGTH %0d",
                      EDGE_LEAD, delay, response_name(response), data[11:0]));
    end
    read_status(status);
    check(status[STATUS_SEARCH_BUSY], "search still busy after six control resets");

    // follow the search to its end
    write_register(REG_IRQ_ENABLE, 32'hF);
    wait_reports(first, report_count);
    compare_reports(first);
    check_no_more_reports(first + report_count);
    check_status_after(1'b1);
    check_interrupts(expected_irq(1'b1));

    // drop the core reset just ahead of a control edge while a ring read waits for the core
    okay_count = 0;
    for (int delay = 0; delay < 6; delay++) begin
      expected = 32'(stream_word(4 * (8 + delay)));
      open_read(ring_address(8 + delay));
      repeat (delay) @(posedge core_clk);
      @(posedge ctrl_clk);
      #(2.0 * core_period - EDGE_LEAD);
      core_rst_n = 1'b0;
      repeat (3) @(posedge core_clk);
      #(DRIVE_DELAY);
      core_rst_n = 1'b1;
      close_read(data, response);
      if (response == OKAY) okay_count++;
      check((response == OKAY && data == expected) || (response == SLVERR && data == 32'h0),
            $sformatf("core reset %0.1f ns before a control edge, %0d core cycles into a ring read: %s, %08h (stored %08h)",
                      EDGE_LEAD, delay, response_name(response), data, expected));
      wait_core_running();
    end
    note($sformatf("6 ring reads met a core reset, %0d answered OKAY", okay_count));

    // check that the block serves again and reports nothing
    axi_read(ring_address(8), data, response);
    check(response == OKAY && data == 32'(stream_word(32)), $sformatf("ring read after the core resets: %s", response_name(response)));
    expect_read(REG_STATUS, 32'h0, 32'h7, OKAY, "idle and out of reset");
    check_no_more_reports(first + report_count);
    check(edge_faults == 0, $sformatf("%0d output changes away from a core_clk edge", edge_faults));
  endtask

  task automatic test_nsss_hold();
    logic [31:0] status;
    int first;
    load_case("nsss_auto");
    program_case();
    first = received.size();
    issue_command(CMD_START, "START accepted");
    drive_start(sample_count);
    wait_reports(first, LANES + 1);
    note("DETECT word taken, candidate 0 waits for its samples");

    // offer other carrier words and a new search while candidate 0 is pending
    for (int lane = 0; lane < LANES; lane++) write_register(REG_NCO + 16'(4 * lane), 32'h1000 * (lane + 1));
    write_register(REG_NSSS_FWORD, 32'h4321);
    read_status(status);
    check(status[STATUS_NSSS_BUSY] && !status[STATUS_SEARCH_BUSY], "NSSS busy and the search done after DETECT");
    expect_write(REG_CTRL, CMD_START, 4'hF, SLVERR, "START before candidate 0 is refused");
    expect_write(REG_CTRL, CMD_NSSS_START, 4'hF, SLVERR, "NSSS_START before candidate 0 is refused");

    // try again between the two candidates
    wait_reports(first, LANES + 2);
    read_status(status);
    check(status[STATUS_NSSS_BUSY], "NSSS busy between the candidates");
    expect_write(REG_CTRL, CMD_START, 4'hF, SLVERR, "START between the candidates is refused");

    // check that candidate 1 used the detected lane's word and position
    wait_reports(first, report_count);
    compare_reports(first);
    check_no_more_reports(first + report_count);
    check_cell(first, 1);
    check_status_after(1'b1);
    check_interrupts(expected_irq(1'b1));
    compare_scores();

    // take a new search once both candidates are done
    issue_command(CMD_START, "START accepted after both candidates");
    repeat (20) @(posedge ctrl_clk);
    issue_command(CMD_ABORT, "ABORT of that search");
  endtask

  task automatic test_nsss_sample_reset();
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] word;
    logic [15:0] base;
    logic [15:0] resumed;
    logic [15:0] fresh;
    int first;
    int lane;

    // reset the sample domain while candidate 0 waits for its samples
    load_case("nsss_auto");
    program_case();
    first = received.size();
    issue_command(CMD_START, "START accepted");
    drive_start(-1);
    wait_reports(first, LANES + 1);
    for (int index = 0; index <= LANES; index++) begin
      check(received[first + index] == case_reports[index], $sformatf("search word %0d: %s", index, describe(received[first + index])));
    end
    read_status(status);
    check(status[STATUS_NSSS_BUSY], "candidate 0 pending after DETECT");
    pulse_sample_reset(4);
    note("smp_rst_n pulsed while candidate 0 waits");
    wait_reports_within(first, LANES + 2, 4000, "ERROR word after the sample reset");
    word = received[first + LANES + 1];
    check(word[63:56] == {WORD_ERROR, 4'd2} && word[55:48] == 8'd1 && word[31:0] == 32'h0,
          $sformatf("pending jobs end with ERROR code 2 after pass 1: %s", describe(word)));
    check_no_more_reports(first + LANES + 2);
    read_status(status);
    check(!status[STATUS_NSSS_BUSY] && !status[STATUS_SEARCH_BUSY], "idle after the ERROR word");
    expect_read(REG_ERROR_CODE, 32'h2, 32'hF, OKAY, "ERROR_CODE 2");
    check_interrupts(IRQ_SEARCH_DONE | IRQ_DETECTION | IRQ_ERROR);

    // search without NSSS_AUTO, then reset the sample domain while idle
    reset_all();
    load_case("nsss_auto");
    program_case();
    program_register(REG_CONFIG, 32'h0, 32'h1);
    first = received.size();
    issue_command(CMD_START, "START accepted without NSSS_AUTO");
    drive_start(-1);
    wait_reports(first, LANES + 1);
    for (int index = 0; index <= LANES; index++) begin
      check(received[first + index] == case_reports[index], $sformatf("search word %0d: %s", index, describe(received[first + index])));
    end
    word = received[first + LANES];
    base = word[43:28];
    lane = int'(word[59:57]);
    wait_idle();
    check_interrupts(IRQ_SEARCH_DONE | IRQ_DETECTION);
    read_register(REG_WRITE_INDEX, value);
    check(index_reached(16'(base + NSSS_DISTANCE), value[15:0]),
          $sformatf("write_index %0d still below candidate 0 at %0d", value[15:0], base + NSSS_DISTANCE));
    pulse_sample_reset(4);
    read_register(REG_WRITE_INDEX, value);
    resumed = value[15:0];
    wait_write_index(int'(resumed) + 16);
    note($sformatf("sample domain reset while idle, capture resumed at write_index %0d", resumed));

    // command NSSS from the detection made before the reset
    first = received.size();
    write_register(REG_NSSS_BASE, 32'(base));
    write_register(REG_NSSS_FWORD, case_config[11 + lane]);
    issue_command(CMD_NSSS_START, "NSSS_START from the base found before the sample reset");
    wait_reports_within(first, 1, 2 * JOB_CYCLES, "word after NSSS_START across a sample reset");
    word = received[first];
    check(word[63:56] == {WORD_ERROR, 4'd2} && word[31:0] == 32'h0,
          $sformatf("jobs across the sample reset end with ERROR code 2: %s", describe(word)));
    check_no_more_reports(first + 1);
    wait_idle();
    expect_read(REG_ERROR_CODE, 32'h2, 32'hF, OKAY, "ERROR_CODE 2");
    check_interrupts(IRQ_ERROR);

    // command NSSS from a base after the resume point, which must run
    @(negedge smp_clk);
    drive_pace = 1;
    read_register(REG_WRITE_INDEX, value);
    fresh = value[15:0] + 16'd16;
    first = received.size();
    write_register(REG_NSSS_BASE, 32'(fresh));
    write_register(REG_NSSS_DISTANCE, 32'd64);
    issue_command(CMD_NSSS_START, "NSSS_START from a base after the sample reset");
    wait_reports_within(first, 2, 4 * JOB_CYCLES, "NSSS words after the sample reset");
    for (int candidate = 0; candidate < 2; candidate++) begin
      word = received[first + candidate];
      check(word[63:59] == {WORD_NSSS, 1'(candidate)} && word[47:32] == fresh + 16'd64 + 16'(candidate * FRAME_SAMPLES),
            $sformatf("candidate %0d runs from a base after the resume point: %s", candidate, describe(word)));
    end
    check_no_more_reports(first + 2);
    wait_idle();
    check_interrupts(IRQ_NSSS_DONE);

    // hold the peak search on a full FIFO, then reset the sample domain after both candidates
    // are in the ring
    reset_all();
    load_case("nsss_auto");
    program_case();
    program_register(REG_CONFIG, 32'h0, 32'h1);
    ready_mode = 1;
    first = received.size();
    issue_command(CMD_START, "START of a search that fills the FIFO");
    drive_start(-1);
    wait_idle();
    program_register(REG_CONFIG, 32'h1, 32'h1);
    issue_command(CMD_START, "START of a search whose peak search waits on the FIFO");
    wait_write_index(int'(case_config[28]) + NSSS_DISTANCE + FRAME_SAMPLES + OFFSET_SAMPLES + 64);
    read_status(status);
    check(status[STATUS_SEARCH_BUSY] && received.size() == first, "peak search waits on the full FIFO");
    pulse_sample_reset(4);
    read_register(REG_WRITE_INDEX, value);
    note($sformatf("sample domain reset during the peak search at write_index %0d", value[15:0]));
    wait_write_index(int'(value[15:0]) + 16);
    read_status(status);
    check(!status[STATUS_SAMPLE_IN_RESET] && status[STATUS_SEARCH_BUSY], "capture resumed, peak search still waiting");

    // expect both searches and then ERROR code 2 in place of the jobs
    ready_mode = 0;
    wait_reports_within(first, 2 * (LANES + 1) + 1, 4000, "words after the sample reset in the peak search");
    for (int index = 0; index < 2 * (LANES + 1); index++) begin
      if (received[first + index] != case_reports[index % (LANES + 1)]) begin
        fail($sformatf("search word %0d: %s", index, describe(received[first + index])));
      end
    end
    word = received[first + 2 * (LANES + 1)];
    check(word[63:56] == {WORD_ERROR, 4'd2} && word[55:48] == 8'd1,
          $sformatf("jobs after a sample reset in the peak search end with ERROR code 2: %s", describe(word)));
    check_no_more_reports(first + 2 * (LANES + 1) + 1);
    wait_idle();
  endtask

  task automatic test_nsss_late();
    logic [31:0] value;
    logic [63:0] word;
    logic [15:0] base;
    logic [15:0] frozen;
    int first;
    int detect;
    load_case("short");
    program_case();
    first = received.size();
    issue_command(CMD_START, "START accepted");
    drive_start(-1);
    wait_reports(first, report_count);
    compare_reports(first);
    detect = find_report(WORD_DETECT);
    base = received[first + detect][43:28];
    wait_idle();
    write_register(REG_IRQ_STATUS, 32'hF);

    // let the ring overwrite candidate 0, then stop the stream on a word boundary
    wait_write_index(int'(base) + NSSS_DISTANCE + RING_SAMPLES + 64);
    @(negedge smp_clk);
    drive_stop = ((drive_next + 3) / 4) * 4 + 4;
    wait (drive_next == drive_stop);
    repeat (20) @(posedge smp_clk);
    read_register(REG_WRITE_INDEX, value);
    frozen = value[15:0];
    note($sformatf("stream stopped at write_index %0d, candidate 0 at %0d is overwritten", frozen, base + NSSS_DISTANCE));

    // command NSSS from the old detection
    first = received.size();
    write_register(REG_NSSS_BASE, 32'(base));
    issue_command(CMD_NSSS_START, "NSSS_START on overwritten samples");
    wait_reports_within(first, 1, 2 * JOB_CYCLES, "word after a late NSSS_START");
    word = received[first];
    check(word[63:56] == {WORD_ERROR, 4'd3} && word[55:48] == 8'd1 && word[47:32] == frozen && word[31:0] == 32'h0,
          $sformatf("late NSSS_START ends with ERROR code 3 at write_index %0d: %s", frozen, describe(word)));
    check(received_offered[first] == drive_next, "ERROR word with no sample offered since the stop");
    check_no_more_reports(first + 1);
    wait_idle();
    expect_read(REG_ERROR_CODE, 32'h3, 32'hF, OKAY, "ERROR_CODE 3");
    check_interrupts(IRQ_ERROR);

    // start a search whose first offset the ring has overwritten
    first = received.size();
    write_register(REG_WINDOW_START, 32'(frozen - 16'(RING_SAMPLES) - 16'd1));
    issue_command(CMD_START, "START on an overwritten window");
    wait_reports_within(first, 1, 4000, "word after START on an overwritten window");
    word = received[first];
    check(word[63:56] == {WORD_ERROR, 4'd1} && word[55:48] == 8'd0 && word[47:32] == frozen,
          $sformatf("search on an overwritten window ends with ERROR code 1: %s", describe(word)));
    check_no_more_reports(first + 1);
    check_interrupts(IRQ_SEARCH_DONE | IRQ_ERROR);

    // start one whose first offset is the oldest sample still held
    first = received.size();
    write_register(REG_WINDOW_START, 32'(frozen - 16'(RING_SAMPLES)));
    issue_command(CMD_START, "START on the oldest samples in the ring");
    wait_reports_within(first, LANES, OFFSET_SAMPLES * window_length + 4000, "LANE words of a search on the oldest samples");
    for (int lane = 0; lane < LANES; lane++) begin
      check(received[first + lane][63:57] == {WORD_LANE, 3'(lane)}, $sformatf("word %0d: %s", lane, describe(received[first + lane])));
    end
    wait_idle();
  endtask

  // watchdog about 1.5 times the simulated length of each test
  task automatic start_watchdog();
    real limit;
    case (test_name)
      "workload": limit = 9.0e6;
      "nsss", "nsss_between", "drift", "nsss_sample_reset": limit = 3.5e6;
      "short", "limits", "fifo_full", "nsss_hold", "nsss_late": limit = 2.5e6;
      "abort_held": limit = 5.0e6;
      default: limit = 1.2e6;
    endcase
    deadline_ns = $realtime + limit;
  endtask

  initial begin
    forever begin
      #(10000.0);
      if (deadline_ns > 0.0 && $realtime > deadline_ns) begin
        fatal($sformatf("watchdog: test %s still running %0.0f us after its limit", test_name,
                        ($realtime - deadline_ns) / 1000.0));
      end
    end
  end

  // run one test, each in a process of its own
  // Separate processes keep every test a function of its own in the compiled bench, which
  // the C++ compiler builds far faster than one function holding every test.
  event test_go;
  event test_end;

  always @(test_go) begin
    if (test_name == "workload") begin
      test_workload();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "short") begin
      test_short();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "nsss") begin
      test_nsss();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "nsss_between") begin
      test_nsss_between();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "drift") begin
      test_drift();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "core_reset") begin
      test_core_reset();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "sample_reset") begin
      test_sample_reset();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "ctrl_reset") begin
      test_ctrl_reset();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "fifo_full") begin
      test_fifo_full();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "abort_held") begin
      test_abort_held();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "overrun") begin
      test_overrun();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "axi_traffic") begin
      test_axi_traffic();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "limits") begin
      test_limits();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "reset_edges") begin
      test_reset_edges();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "nsss_hold") begin
      test_nsss_hold();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "nsss_sample_reset") begin
      test_nsss_sample_reset();
      -> test_end;
    end
  end

  always @(test_go) begin
    if (test_name == "nsss_late") begin
      test_nsss_late();
      -> test_end;
    end
  end

  task automatic run_test();
    bit known;
    known = 1'b0;
    foreach (TEST_NAMES[index]) if (TEST_NAMES[index] == test_name) known = 1'b1;
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      return;
    end
    -> test_go;
    @(test_end);
  endtask

  // main sequence
  initial begin
    failures = 0;
    armed = 1'b0;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    smp_reset_hold = 1'b0;
    reset_marker = 1'b0;
    drive_enable = 1'b0;
    drive_next = 0;
    drive_stop = 0;
    drive_prefill = 0;
    drive_pace = 1;
    drive_gap = 0;
    sample_count = 0;
    report_count = 0;
    sum_count = 0;
    score_count = 0;
    window_length = 64;
    bb_i = 8'h0;
    bb_q = 8'h0;
    bb_valid = 1'b0;
    ready_mode = 0;
    ready_lfsr = 16'hACE1;
    rpt_ready = 1'b1;
    stream_waiting = 1'b0;
    stream_held = 64'h0;
    axi_awaddr = 16'h0;
    axi_awvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = 16'h0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    reads_open = 0;
    writes_open = 0;
    read_waiting = 1'b0;
    write_waiting = 1'b0;
    read_held = 32'h0;
    read_response_held = 2'd0;
    write_response_held = 2'd0;
    last_latency = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    deadline_ns = 0.0;
    edge_faults = 0;
    core_reset_edges = 0;
    core_reset_recent = 0;
    ctrl_reset_edges = 0;
    core_edge_ns = 0.0;
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";

    // run each test of the list, joined by +, from its own reset
    begin
      int from;
      from = 0;
      for (int position = 0; position <= run_name.len(); position++) begin
        if (position == run_name.len() || run_name[position] == "+") begin
          test_name = run_name.substr(from, position - 1);
          from = position + 1;
          start_watchdog();
          note($sformatf("test %s", test_name));
          reset_all();
          run_test();
          note($sformatf("test %s done", test_name));
        end
      end
    end
    test_name = run_name;
    finish_run();
  end

endmodule
