// Core side of the control path

module acq_core_control
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // requests from the control domain
  input  logic             core_request,
  input  logic             request_window,
  input  logic [2:0]       request_unit,
  input  logic [9:0]       request_word,
  input  logic             request_half,
  input  logic [2:0]       request_command,
  output logic             core_acknowledge,
  output logic             acknowledge_refused,
  output logic [31:0]      acknowledge_data,

  // events to the control domain
  input  logic             control_running,
  input  logic [3:0]       event_taken,
  output logic [3:0]       event_pending,

  // control registers
  input  logic             register_nsss_auto,
  input  logic [7:0]       register_frames_m1,
  input  logic [15:0]      register_window_start,
  input  logic [11:0]      register_window_length,
  input  logic [23:0]      register_frame_advance,
  input  logic [5:0]       register_power_shift,
  input  logic [7:0]       register_threshold,
  input  logic [11:0]      register_nsss_distance,
  input  logic [5:0]       register_nsss_shift,
  input  logic [15:0]      register_nsss_base,
  input  logic [15:0]      register_nsss_fword,
  input  logic [15:0]      register_nco_word [LANES],

  // status to the control domain
  output logic             status_search_busy,
  output logic             status_nsss_busy,
  output logic             status_sample_in_reset,
  output logic [7:0]       status_pass_count,
  output logic             status_last_detect,
  output logic [15:0]      status_write_index,
  output logic [31:0]      status_pass_cycles,
  output logic [3:0]       status_error_code,

  // commands and latched configuration
  output logic             start_command,
  output logic             abort_command,
  output logic             nsss_start_command,
  output logic             nsss_auto,
  output logic [7:0]       frames_m1,
  output logic [15:0]      window_start,
  output logic [11:0]      window_length,
  output logic [23:0]      frame_advance,
  output logic [5:0]       power_shift,
  output logic [7:0]       threshold,
  output logic [11:0]      nsss_distance,
  output logic [5:0]       nsss_shift,
  output logic [15:0]      nsss_base,
  output logic [15:0]      nco_word [LANES],
  output logic [15:0]      job_nco_word,

  // search state
  input  logic             search_busy,
  input  logic             nsss_busy,
  input  logic             smp_in_reset,
  input  logic [7:0]       pass_count,
  input  logic [31:0]      pass_cycles,
  input  logic [15:0]      write_index,
  input  logic [3:0]       error_code,
  input  logic             job_auto,
  input  logic             search_done,
  input  logic             error_event,
  input  logic             detect_valid,
  input  logic [2:0]       detect_lane,
  input  logic             nsss_done,
  input  logic             lanes_active,
  input  logic             nsss_active,
  input  logic             peak_start,
  input  logic             peak_done,
  input  logic             lane_result_valid [LANES],

  // clock enables
  output logic [LANES-1:0] lane_clock_enable,
  output logic             nsss_clock_enable,
  output logic             peak_clock_enable,

  // memory windows
  output logic [9:0]       window_address,
  output logic             ring_win_req,
  input  logic             ring_win_ack,
  input  logic [63:0]      ring_win_data,
  output logic [LANES-1:0] lane_win_req,
  input  logic [LANES-1:0] lane_win_ack,
  input  logic [63:0]      lane_win_data [LANES],
  output logic             score_win_req,
  input  logic             score_win_ack,
  input  logic [63:0]      score_win_data
);

  localparam logic [2:0] COMMAND_START = 3'b001;
  localparam logic [2:0] COMMAND_ABORT = 3'b010;
  localparam logic [2:0] COMMAND_NSSS_START = 3'b100;

  localparam logic [2:0] UNIT_RING = 3'd1;
  localparam logic [2:0] UNIT_LANE = 3'd2;
  localparam logic [2:0] UNIT_SCORE = 3'd7;

  typedef enum logic [1:0] {
    READY,
    WINDOW,
    ANSWER
  } state_t;

  state_t state;

  logic                 request_seen;
  logic                 armed;
  logic                 settled;
  logic                 stale;
  logic                 cancelled;
  logic                 serve;
  logic                 serve_command;
  logic                 serve_window;
  logic                 start_accept;
  logic                 abort_accept;
  logic                 nsss_accept;
  logic                 command_refused;

  logic                 target_ring;
  logic [LANES-1:0]     target_lane;
  logic                 target_score;
  logic                 target_found;
  logic                 window_half;
  logic                 ring_request;
  logic [LANES-1:0]     lane_request;
  logic                 score_request;
  logic                 ring_request_next;
  logic [LANES-1:0]     lane_request_next;
  logic                 score_request_next;
  logic                 unit_ack;
  logic [63:0]          unit_data;

  logic                 last_detect;
  logic [2:0]           detected_lane;
  logic [15:0]          nsss_fword;
  logic [15:0]          detected_nco_word;
  logic [11:0]          clamped_window_length;

  logic [3:0]           event_raise;
  logic [3:0]           event_clear;
  logic [3:0]           event_taken_previous;

  logic                 peak_trigger;
  logic                 peak_running;

  // take a request once, only after it was seen low
  // A request is served only after it has been seen low, and the capture resets high so
  // that a reset does not count as a low. A request left high across a core reset is
  // then ended with SLVERR by the control side and never executed here.
  assign serve = (state == READY) & request_seen & armed;
  assign serve_command = serve & ~request_window;

  // refuse a request held across a core reset
  // The control side sees a core reset only when it spans a control edge. A request still
  // high after a shorter one is answered with SLVERR here, so that the handshake ends.
  assign stale = (state == READY) & settled & request_seen & ~armed;
  assign serve_window = serve & request_window;

  // decide the command
  assign start_accept = serve_command & (request_command == COMMAND_START) & ~(search_busy | nsss_busy);
  assign abort_accept = serve_command & (request_command == COMMAND_ABORT);
  assign nsss_accept = serve_command & (request_command == COMMAND_NSSS_START) & ~nsss_busy;
  assign command_refused = serve_command & ~(start_accept | abort_accept | nsss_accept);

  // decode the window target
  assign target_ring = (request_unit == UNIT_RING);
  assign target_score = (request_unit == UNIT_SCORE);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      target_lane[lane] = (32'(request_unit) == 32'(UNIT_LANE) + lane);
    end
  end

  assign target_found = target_ring | target_score | (|target_lane);

  // select the answering unit
  assign unit_ack = (ring_request & ring_win_ack)
                  | (|(lane_request & lane_win_ack))
                  | (score_request & score_win_ack);

  always_comb begin
    unit_data = {64{ring_request}} & ring_win_data;
    unit_data = unit_data | ({64{score_request}} & score_win_data);
    for (int lane = 0; lane < LANES; lane++) begin
      unit_data = unit_data | ({64{lane_request[lane]}} & lane_win_data[lane]);
    end
  end

  // request the unit until it answers
  always_comb begin
    ring_request_next = ring_request & ~ring_win_ack;
    lane_request_next = lane_request & ~lane_win_ack;
    score_request_next = score_request & ~score_win_ack;
    if (serve_window) begin
      ring_request_next = ring_request_next | target_ring;
      lane_request_next = lane_request_next | target_lane;
      score_request_next = score_request_next | target_score;
    end
  end

  // Drop each unit request in its acknowledge cycle, to avoid a second read by a unit
  // that samples the request again on the edge that ends its acknowledge.
  assign ring_win_req = ring_request & ~ring_win_ack;
  assign lane_win_req = lane_request & ~lane_win_ack;
  assign score_win_req = score_request & ~score_win_ack;

  // run the request handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      request_seen <= 1'b1;
      armed <= 1'b0;
      settled <= 1'b0;
      cancelled <= 1'b0;
      core_acknowledge <= 1'b0;
      acknowledge_refused <= 1'b0;
      acknowledge_data <= '0;
      window_address <= '0;
      window_half <= 1'b0;
      ring_request <= 1'b0;
      lane_request <= '0;
      score_request <= 1'b0;
    end else begin
      request_seen <= core_request;
      settled <= 1'b1;
      ring_request <= ring_request_next;
      lane_request <= lane_request_next;
      score_request <= score_request_next;

      // arm on a low request
      if (serve) begin
        armed <= 1'b0;
      end else if (!request_seen) begin
        armed <= 1'b1;
      end

      // answer a command at once, and refuse a stale request
      if (serve_command | (serve_window & ~target_found) | stale) begin
        state <= ANSWER;
        core_acknowledge <= 1'b1;
        acknowledge_refused <= command_refused | serve_window | stale;
        acknowledge_data <= '0;
      end

      // start a window read
      if (serve_window & target_found) begin
        state <= WINDOW;
        cancelled <= 1'b0;
        window_address <= request_word;
        window_half <= request_half;
      end

      // note a request dropped by the control side
      if (state == WINDOW && !request_seen) begin
        cancelled <= 1'b1;
      end

      // pass the word on unless the request was dropped
      if (state == WINDOW && unit_ack) begin
        acknowledge_data <= window_half ? unit_data[63:32] : unit_data[31:0];
        acknowledge_refused <= 1'b0;
        if (cancelled || !request_seen) begin
          state <= READY;
        end else begin
          state <= ANSWER;
          core_acknowledge <= 1'b1;
        end
      end

      // release the acknowledge after the request falls
      if (state == ANSWER && !request_seen) begin
        state <= READY;
        core_acknowledge <= 1'b0;
      end
    end
  end

  // clamp the window length
  always_comb begin
    if (register_window_length < 12'(MIN_WINDOW)) begin
      clamped_window_length = 12'(MIN_WINDOW);
    end else if (register_window_length > 12'(MAX_WINDOW)) begin
      clamped_window_length = 12'(MAX_WINDOW);
    end else begin
      clamped_window_length = register_window_length;
    end
  end

  // issue commands and latch the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_command <= 1'b0;
      abort_command <= 1'b0;
      nsss_start_command <= 1'b0;
      nsss_auto <= 1'b0;
      frames_m1 <= '0;
      window_start <= '0;
      window_length <= 12'(MAX_WINDOW);
      frame_advance <= '0;
      power_shift <= '0;
      threshold <= 8'h80;
      nsss_distance <= 12'd960;
      nsss_shift <= '0;
      nsss_base <= '0;
      nsss_fword <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        nco_word[lane] <= '0;
      end
    end else begin
      start_command <= start_accept;
      abort_command <= abort_accept;
      nsss_start_command <= nsss_accept;

      // freeze the search settings at START
      if (start_accept) begin
        nsss_auto <= register_nsss_auto;
        frames_m1 <= register_frames_m1;
        window_start <= register_window_start;
        window_length <= clamped_window_length;
        frame_advance <= register_frame_advance;
        power_shift <= register_power_shift;
        threshold <= register_threshold;
        for (int lane = 0; lane < LANES; lane++) begin
          nco_word[lane] <= register_nco_word[lane];
        end
      end

      // take the NSSS distance and shift
      // An NSSS_START given between searches takes the current values. During a search
      // the jobs keep the values frozen at START.
      if (start_accept | (nsss_accept & ~search_busy)) begin
        nsss_distance <= register_nsss_distance;
        nsss_shift <= register_nsss_shift;
      end

      // freeze the NSSS job settings at NSSS_START
      if (nsss_accept) begin
        nsss_base <= register_nsss_base;
        nsss_fword <= register_nsss_fword;
      end
    end
  end

  // track detections
  always_comb begin
    detected_nco_word = nco_word[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (32'(detected_lane) == lane) begin
        detected_nco_word = nco_word[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_detect <= 1'b0;
      detected_lane <= '0;
      job_nco_word <= '0;
    end else begin
      if (start_accept) begin
        last_detect <= 1'b0;
      end else if (detect_valid) begin
        last_detect <= 1'b1;
      end

      if (detect_valid) begin
        detected_lane <= detect_lane;
      end

      // choose the NCO word of the jobs
      job_nco_word <= job_auto ? detected_nco_word : nsss_fword;
    end
  end

  // hold events until the control side takes them
  // Events raised while the control side is in reset are dropped.
  assign event_raise = {error_event, nsss_done, detect_valid, search_done};
  assign event_clear = event_taken & ~event_taken_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= '0;
      event_taken_previous <= '0;
    end else begin
      event_taken_previous <= event_taken;
      if (!control_running) begin
        event_pending <= '0;
      end else begin
        event_pending <= event_raise | (event_pending & ~event_clear);
      end
    end
  end

  // register the status for the control side
  assign status_last_detect = last_detect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_search_busy <= 1'b0;
      status_nsss_busy <= 1'b0;
      status_sample_in_reset <= 1'b0;
      status_pass_count <= '0;
      status_write_index <= '0;
      status_pass_cycles <= '0;
      status_error_code <= '0;
    end else begin
      status_search_busy <= search_busy;
      status_nsss_busy <= nsss_busy;
      status_sample_in_reset <= smp_in_reset;
      status_pass_count <= pass_count;
      status_write_index <= write_index;
      status_pass_cycles <= pass_cycles;
      status_error_code <= error_code;
    end
  end

  // gate the lane and NSSS clocks
  // A window read turns the clock of its unit on with the request and keeps it on
  // through the edge that ends the acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clock_enable <= '0;
      nsss_clock_enable <= 1'b0;
    end else begin
      lane_clock_enable <= {LANES{lanes_active}} | lane_request_next;
      nsss_clock_enable <= nsss_active | score_request_next;
    end
  end

  // gate the peak clock
  // The enable is not registered, because the lane results and the start arrive as
  // single-cycle pulses that the peak unit must see on the next edge.
  always_comb begin
    peak_trigger = peak_start;
    for (int lane = 0; lane < LANES; lane++) begin
      peak_trigger = peak_trigger | lane_result_valid[lane];
    end
  end
  assign peak_clock_enable = peak_trigger | peak_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_running <= 1'b0;
    end else if (peak_trigger) begin
      peak_running <= 1'b1;
    end else if (peak_done) begin
      peak_running <= 1'b0;
    end
  end

endmodule
