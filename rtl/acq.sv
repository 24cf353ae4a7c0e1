// Cell-search correlator top

module acq
  import acq_pkg::*;
(
  // clocks
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic        smp_clk,

  // resets
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,
  input  logic        smp_rst_n,

  // baseband
  input  logic [7:0]  bb_i,
  input  logic [7:0]  bb_q,
  input  logic        bb_valid,

  // report stream
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  // AXI4-Lite
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // interrupt
  output logic        irq,

  // scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // domain resets
  // The core and sample resets also feed the reset-state synchronizers as data.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_sync;
  logic smp_rst_sync;
  /* verilator lint_on SYNCASYNCNET */
  logic ctrl_rst_sync;
  logic smp_running;
  logic smp_in_reset;

  // capture
  logic        capture_toggle;
  logic [63:0] capture_word;

  // ring
  logic        seq_read;
  logic [9:0]  seq_word_addr;
  logic [63:0] ring_read_data;
  logic [15:0] write_index;
  logic        ring_write;
  logic [15:0] ring_write_last;
  logic        capture_resampled;

  // sequencer
  sample_t     sample;
  sample_t     lane_sample [LANES];
  logic        search_busy;
  logic        nsss_busy;
  logic        lanes_active;
  logic        nsss_active;
  logic [7:0]  pass_count;
  logic [31:0] pass_cycles;
  logic [15:0] last_start;
  logic        peak_start;
  logic [15:0] job_base;
  logic        job_auto;
  logic        error_valid;
  logic [63:0] error_word;
  logic        error_ready;
  logic        search_done;
  logic        error_event;
  logic [3:0]  error_code;

  // lanes
  logic        lane_result_valid [LANES];
  logic [19:0] lane_peak [LANES];
  logic [11:0] lane_peak_t [LANES];
  logic [31:0] lane_total [LANES];
  logic [LANES-1:0] lane_clock_enable;

  /* verilator lint_off UNUSEDSIGNAL */
  logic              bin_valid [LANES];
  logic signed [9:0] bin_re [LANES];
  logic signed [9:0] bin_im [LANES];
  logic [3:0]        bin_index [LANES];
  logic [3:0]        bin_symbol [LANES];
  logic [11:0]       bin_offset [LANES];
  logic              bin_job [LANES];
  logic              bin_candidate [LANES];
  logic              bin_final [LANES];
  logic              bin_last [LANES];
  /* verilator lint_on UNUSEDSIGNAL */

  // NSSS
  logic        nsss_clock_enable;
  logic        nsss_valid;
  logic [63:0] nsss_word;
  logic        nsss_ready;
  logic        nsss_done;
  logic        nsss_idle;

  // peak search
  logic        peak_clock_enable;
  logic        peak_valid;
  logic [63:0] peak_word;
  logic        peak_ready;
  logic        peak_done;
  logic        peak_idle;
  logic        detect_valid;
  logic [2:0]  detect_lane;
  logic [15:0] detect_base;

  // latched configuration
  logic        start_command;
  logic        abort_command;
  logic        nsss_start_command;
  logic        nsss_auto;
  logic [7:0]  frames_m1;
  logic [15:0] window_start;
  logic [11:0] window_length;
  logic [23:0] frame_advance;
  logic [5:0]  power_shift;
  logic [7:0]  threshold;
  logic [11:0] nsss_distance;
  logic [5:0]  nsss_shift;
  logic [15:0] nsss_base;
  logic [15:0] nco_word [LANES];
  logic [15:0] job_nco_word;

  // control registers
  logic        register_nsss_auto;
  logic [7:0]  register_frames_m1;
  logic [15:0] register_window_start;
  logic [11:0] register_window_length;
  logic [23:0] register_frame_advance;
  logic [5:0]  register_power_shift;
  logic [7:0]  register_threshold;
  logic [11:0] register_nsss_distance;
  logic [5:0]  register_nsss_shift;
  logic [15:0] register_nsss_base;
  logic [15:0] register_nsss_fword;
  logic [15:0] register_nco_word [LANES];

  // control to core
  logic        core_request;
  logic        request_window;
  logic [2:0]  request_unit;
  logic [9:0]  request_word;
  logic        request_half;
  logic [2:0]  request_command;
  logic        core_acknowledge;
  logic        acknowledge_refused;
  logic [31:0] acknowledge_data;
  logic [3:0]  event_pending;
  logic [3:0]  event_taken;
  logic        control_running;

  // core status
  logic        status_search_busy;
  logic        status_nsss_busy;
  logic        status_sample_in_reset;
  logic [7:0]  status_pass_count;
  logic        status_last_detect;
  logic [15:0] status_write_index;
  logic [31:0] status_pass_cycles;
  logic [3:0]  status_error_code;

  // memory windows
  logic [9:0]       window_address;
  logic             ring_win_req;
  logic             ring_win_ack;
  logic [63:0]      ring_win_data;
  logic [LANES-1:0] lane_win_req;
  logic [LANES-1:0] lane_win_ack;
  logic [63:0]      lane_win_data [LANES];
  logic             score_win_req;
  logic             score_win_ack;
  logic [63:0]      score_win_data;

  // AXI slave to register file
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_strobe;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;

  // synchronize the resets
  acq_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync)
  );

  // Clock the control reset synchronizer with core_clk. Every control edge is also a core
  // edge, so the control flops still change only on timed edges, and the control outputs are
  // low within two core cycles of the port falling.
  acq_reset_sync u_ctrl_reset_sync (
    .clk(core_clk),
    .rst_n_in(ctrl_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ctrl_rst_sync)
  );

  acq_reset_sync u_smp_reset_sync (
    .clk(smp_clk),
    .rst_n_in(smp_rst_n),
    .test_mode(test_mode),
    .rst_n_out(smp_rst_sync)
  );

  // pass the sample reset state to the core
  acq_sync u_smp_state_sync (
    .clk(core_clk),
    .rst_n(core_rst_sync),
    .d(smp_rst_sync),
    .q(smp_running)
  );

  assign smp_in_reset = ~smp_running;

  // capture samples into the ring
  acq_capture u_capture (
    .clk(smp_clk),
    .rst_n(smp_rst_sync),
    .bb_i(bb_i),
    .bb_q(bb_q),
    .bb_valid(bb_valid),
    .capture_toggle(capture_toggle),
    .capture_word(capture_word)
  );

  acq_ring u_ring (
    .clk(core_clk),
    .rst_n(core_rst_sync),
    .capture_toggle(capture_toggle),
    .capture_word(capture_word),
    .smp_in_reset(smp_in_reset),
    .seq_read(seq_read),
    .seq_word_addr(seq_word_addr),
    .ring_read_data(ring_read_data),
    .write_index(write_index),
    .ring_write(ring_write),
    .ring_write_last(ring_write_last),
    .capture_resampled(capture_resampled),
    .win_req(ring_win_req),
    .win_addr(window_address),
    .win_ack(ring_win_ack),
    .win_data(ring_win_data)
  );

  // stream the windows to the lanes
  acq_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_sync),
    .start(start_command),
    .abort(abort_command),
    .nsss_start(nsss_start_command),
    .window_start(window_start),
    .window_length(window_length),
    .frames_m1(frames_m1),
    .frame_advance(frame_advance),
    .nsss_auto(nsss_auto),
    .nsss_distance(nsss_distance),
    .nsss_base(nsss_base),
    .write_index(write_index),
    .ring_write(ring_write),
    .ring_write_last(ring_write_last),
    .smp_in_reset(smp_in_reset),
    .capture_resampled(capture_resampled),
    .ring_read_data(ring_read_data),
    .peak_done(peak_done),
    .peak_idle(peak_idle),
    .detect_valid(detect_valid),
    .detect_base(detect_base),
    .nsss_idle(nsss_idle),
    .error_ready(error_ready),
    .seq_read(seq_read),
    .seq_word_addr(seq_word_addr),
    .sample(sample),
    .search_busy(search_busy),
    .nsss_busy(nsss_busy),
    .lanes_active(lanes_active),
    .nsss_active(nsss_active),
    .pass_count(pass_count),
    .pass_cycles(pass_cycles),
    .last_start(last_start),
    .peak_start(peak_start),
    .job_base(job_base),
    .job_auto(job_auto),
    .error_valid(error_valid),
    .error_word(error_word),
    .search_done(search_done),
    .error_event(error_event),
    .error_code(error_code)
  );

  acq_broadcast u_broadcast (
    .clk(core_clk),
    .rst_n(core_rst_sync),
    .sample_in(sample),
    .lane_sample(lane_sample)
  );

  // correlate in every lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    acq_lane u_lane (
      .clk(core_clk),
      .rst_n(core_rst_sync),
      .test_mode(test_mode),
      .clock_enable(lane_clock_enable[lane]),
      .sample(lane_sample[lane]),
      .nco_word(nco_word[lane]),
      .job_nco_word(job_nco_word),
      .power_shift(power_shift),
      .result_valid(lane_result_valid[lane]),
      .peak(lane_peak[lane]),
      .peak_t(lane_peak_t[lane]),
      .total(lane_total[lane]),
      .bin_valid(bin_valid[lane]),
      .bin_re(bin_re[lane]),
      .bin_im(bin_im[lane]),
      .bin_index(bin_index[lane]),
      .bin_symbol(bin_symbol[lane]),
      .bin_offset(bin_offset[lane]),
      .bin_job(bin_job[lane]),
      .bin_candidate(bin_candidate[lane]),
      .bin_final(bin_final[lane]),
      .bin_last(bin_last[lane]),
      .win_req(lane_win_req[lane]),
      .win_addr(window_address),
      .win_ack(lane_win_ack[lane]),
      .win_data(lane_win_data[lane])
    );
  end

  // score NSSS hypotheses from lane 0
  acq_nsss u_nsss (
    .clk(core_clk),
    .rst_n(core_rst_sync),
    .test_mode(test_mode),
    .clock_enable(nsss_clock_enable),
    .bin_valid(bin_valid[0]),
    .bin_re(bin_re[0]),
    .bin_im(bin_im[0]),
    .bin_index(bin_index[0]),
    .bin_symbol(bin_symbol[0]),
    .bin_offset(bin_offset[0]),
    .bin_job(bin_job[0]),
    .bin_candidate(bin_candidate[0]),
    .bin_final(bin_final[0]),
    .bin_last(bin_last[0]),
    .nsss_shift(nsss_shift),
    .job_base(job_base),
    .report_valid(nsss_valid),
    .report_word(nsss_word),
    .report_ready(nsss_ready),
    .nsss_done(nsss_done),
    .nsss_idle(nsss_idle),
    .win_req(score_win_req),
    .win_addr(window_address),
    .win_ack(score_win_ack),
    .win_data(score_win_data)
  );

  // search the peaks and send reports
  acq_peak u_peak (
    .clk(core_clk),
    .rst_n(core_rst_sync),
    .test_mode(test_mode),
    .clock_enable(peak_clock_enable),
    .start(peak_start),
    .window_length(window_length),
    .threshold(threshold),
    .frames_m1(frames_m1),
    .last_start(last_start),
    .lane_result_valid(lane_result_valid),
    .lane_peak(lane_peak),
    .lane_peak_t(lane_peak_t),
    .lane_total(lane_total),
    .report_valid(peak_valid),
    .report_word(peak_word),
    .report_ready(peak_ready),
    .done(peak_done),
    .idle(peak_idle),
    .detect_valid(detect_valid),
    .detect_lane(detect_lane),
    .detect_base(detect_base)
  );

  acq_report_fifo u_report (
    .clk(core_clk),
    .rst_n(core_rst_sync),
    .error_valid(error_valid),
    .error_word(error_word),
    .error_ready(error_ready),
    .peak_valid(peak_valid),
    .peak_word(peak_word),
    .peak_ready(peak_ready),
    .nsss_valid(nsss_valid),
    .nsss_word(nsss_word),
    .nsss_ready(nsss_ready),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready)
  );

  // serve control requests in the core
  acq_core_control u_core_control (
    .clk(core_clk),
    .rst_n(core_rst_sync),
    .core_request(core_request),
    .request_window(request_window),
    .request_unit(request_unit),
    .request_word(request_word),
    .request_half(request_half),
    .request_command(request_command),
    .core_acknowledge(core_acknowledge),
    .acknowledge_refused(acknowledge_refused),
    .acknowledge_data(acknowledge_data),
    .control_running(control_running),
    .event_taken(event_taken),
    .event_pending(event_pending),
    .register_nsss_auto(register_nsss_auto),
    .register_frames_m1(register_frames_m1),
    .register_window_start(register_window_start),
    .register_window_length(register_window_length),
    .register_frame_advance(register_frame_advance),
    .register_power_shift(register_power_shift),
    .register_threshold(register_threshold),
    .register_nsss_distance(register_nsss_distance),
    .register_nsss_shift(register_nsss_shift),
    .register_nsss_base(register_nsss_base),
    .register_nsss_fword(register_nsss_fword),
    .register_nco_word(register_nco_word),
    .status_search_busy(status_search_busy),
    .status_nsss_busy(status_nsss_busy),
    .status_sample_in_reset(status_sample_in_reset),
    .status_pass_count(status_pass_count),
    .status_last_detect(status_last_detect),
    .status_write_index(status_write_index),
    .status_pass_cycles(status_pass_cycles),
    .status_error_code(status_error_code),
    .start_command(start_command),
    .abort_command(abort_command),
    .nsss_start_command(nsss_start_command),
    .nsss_auto(nsss_auto),
    .frames_m1(frames_m1),
    .window_start(window_start),
    .window_length(window_length),
    .frame_advance(frame_advance),
    .power_shift(power_shift),
    .threshold(threshold),
    .nsss_distance(nsss_distance),
    .nsss_shift(nsss_shift),
    .nsss_base(nsss_base),
    .nco_word(nco_word),
    .job_nco_word(job_nco_word),
    .search_busy(search_busy),
    .nsss_busy(nsss_busy),
    .smp_in_reset(smp_in_reset),
    .pass_count(pass_count),
    .pass_cycles(pass_cycles),
    .write_index(write_index),
    .error_code(error_code),
    .job_auto(job_auto),
    .search_done(search_done),
    .error_event(error_event),
    .detect_valid(detect_valid),
    .detect_lane(detect_lane),
    .nsss_done(nsss_done),
    .lanes_active(lanes_active),
    .nsss_active(nsss_active),
    .peak_start(peak_start),
    .peak_done(peak_done),
    .lane_result_valid(lane_result_valid),
    .lane_clock_enable(lane_clock_enable),
    .nsss_clock_enable(nsss_clock_enable),
    .peak_clock_enable(peak_clock_enable),
    .window_address(window_address),
    .ring_win_req(ring_win_req),
    .ring_win_ack(ring_win_ack),
    .ring_win_data(ring_win_data),
    .lane_win_req(lane_win_req),
    .lane_win_ack(lane_win_ack),
    .lane_win_data(lane_win_data),
    .score_win_req(score_win_req),
    .score_win_ack(score_win_ack),
    .score_win_data(score_win_data)
  );

  // decode the registers and the bus
  acq_regs u_regs (
    .clk(ctrl_clk),
    .rst_n(ctrl_rst_sync),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_strobe(access_strobe),
    .access_done(access_done),
    .access_error(access_error),
    .access_read_data(access_read_data),
    .core_rst_n(core_rst_sync),
    .core_request(core_request),
    .request_window(request_window),
    .request_unit(request_unit),
    .request_word(request_word),
    .request_half(request_half),
    .request_command(request_command),
    .core_acknowledge(core_acknowledge),
    .acknowledge_refused(acknowledge_refused),
    .acknowledge_data(acknowledge_data),
    .event_pending(event_pending),
    .event_taken(event_taken),
    .control_running(control_running),
    .status_search_busy(status_search_busy),
    .status_nsss_busy(status_nsss_busy),
    .status_sample_in_reset(status_sample_in_reset),
    .status_pass_count(status_pass_count),
    .status_last_detect(status_last_detect),
    .status_write_index(status_write_index),
    .status_pass_cycles(status_pass_cycles),
    .status_error_code(status_error_code),
    .nsss_auto(register_nsss_auto),
    .frames_m1(register_frames_m1),
    .window_start(register_window_start),
    .window_length(register_window_length),
    .frame_advance(register_frame_advance),
    .power_shift(register_power_shift),
    .threshold(register_threshold),
    .nsss_distance(register_nsss_distance),
    .nsss_shift(register_nsss_shift),
    .nsss_base(register_nsss_base),
    .nsss_fword(register_nsss_fword),
    .nco_word(register_nco_word),
    .irq(irq)
  );

  acq_axi_slave u_axi_slave (
    .clk(ctrl_clk),
    .rst_n(ctrl_rst_sync),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_strobe(access_strobe),
    .access_done(access_done),
    .access_error(access_error),
    .access_read_data(access_read_data)
  );

  // leave the chains to scan insertion
  assign scan_out = '0;

endmodule
