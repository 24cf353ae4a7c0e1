// Search sequencer

module acq_sequencer
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic        nsss_start,
  input  logic [15:0] window_start,
  input  logic [11:0] window_length,
  input  logic [7:0]  frames_m1,
  input  logic [23:0] frame_advance,
  input  logic        nsss_auto,
  input  logic [11:0] nsss_distance,
  input  logic [15:0] nsss_base,
  input  logic [15:0] write_index,
  input  logic        ring_write,
  input  logic [15:0] ring_write_last,
  input  logic        smp_in_reset,
  input  logic        capture_resampled,
  input  logic [63:0] ring_read_data,
  input  logic        peak_done,
  input  logic        peak_idle,
  input  logic        detect_valid,
  input  logic [15:0] detect_base,
  input  logic        nsss_idle,
  input  logic        error_ready,
  output logic        seq_read,
  output logic [9:0]  seq_word_addr,
  output sample_t     sample,
  output logic        search_busy,
  output logic        nsss_busy,
  output logic        lanes_active,
  output logic        nsss_active,
  output logic [7:0]  pass_count,
  output logic [31:0] pass_cycles,
  output logic [15:0] last_start,
  output logic        peak_start,
  output logic [15:0] job_base,
  output logic        job_auto,
  output logic        error_valid,
  output logic [63:0] error_word,
  output logic        search_done,
  output logic        error_event,
  output logic [3:0]  error_code
);

  localparam logic [15:0] OFFSET_SPAN = 16'(WINDOW_START[WINDOWS - 1]) + 16'(WINDOW_SAMPLES);
  localparam logic [15:0] FIRST_WINDOW = 16'(WINDOW_START[0]);
  localparam logic [15:0] FRAME_STEP = 16'(FRAME_SAMPLES);
  localparam logic [11:0] LAST_ROOT = 12'(NSSS_ROOTS - 1);

  typedef enum logic [3:0] {
    IDLE,
    PASS_HOLD,
    PASS_START,
    PASS_LIMIT,
    PASS_WAIT,
    PASS_ADVANCE,
    STREAM,
    PEAK_WAIT,
    JOB_START,
    JOB_LIMIT,
    JOB_WAIT,
    JOB_DRAIN,
    ERROR_POST
  } state_t;

  state_t      state;
  logic        search_running;
  logic        nsss_running;
  logic        command_pending;
  logic        candidate;
  logic        streaming_job;
  logic        first_frame;
  logic        last_frame;
  logic [15:0] frame_base;
  logic [31:0] advance_sum;
  logic [15:0] offset_base;
  logic [15:0] ready_index;
  logic [11:0] offset_limit;
  logic        samples_lost;
  logic        nsss_seen_busy;
  logic [5:0]  flush_count;
  logic [19:0] cycle_count;
  logic [19:0] pass_cycles_value;
  logic [7:0]  error_pass;
  logic [15:0] error_index;

  logic        stream_valid;
  logic        read_flag;
  logic [15:0] index;
  logic [3:0]  symbol;
  logic [3:0]  position;
  logic [11:0] offset;

  logic        fetch_valid;
  logic        fetch_read;
  logic [15:0] fetch_index;
  logic [3:0]  fetch_symbol;
  logic [3:0]  fetch_position;
  logic [11:0] fetch_offset;
  logic        fetch_first;
  logic        fetch_last;
  logic        fetch_job;
  logic        fetch_candidate;
  logic        fetch_final;

  logic        align_valid;
  logic        align_read;
  logic [15:0] align_index;
  logic [3:0]  align_symbol;
  logic [3:0]  align_position;
  logic [11:0] align_offset;
  logic        align_first;
  logic        align_last;
  logic        align_job;
  logic        align_candidate;
  logic        align_final;
  logic [63:0] hold_word;
  logic [63:0] word;
  logic [15:0] selected;

  logic        ring_ready;
  logic [15:0] start_lag;
  logic        start_lost;
  logic [15:0] job_origin;
  logic [15:0] resume_index;
  logic        resume_recent;
  logic [15:0] resume_age;
  logic [15:0] resume_offset;
  logic [15:0] job_span;
  logic        job_split;
  logic [15:0] overrun_limit;
  logic        overrun_watch;
  logic        overrun;
  logic        samples_missing;
  logic        sample_watch;
  logic        fault;
  logic [3:0]  fault_code;
  logic        halt;
  logic        window_end;
  logic        offset_end;
  logic        stream_final;
  logic [1:0]  window_step;
  logic        step_carry;
  logic [15:0] first_index;
  logic        begin_stream;
  logic        drain_done;
  logic        take_command;
  logic        nsss_streaming;
  logic        lanes_needed;

  // compare against the ring
  // Both differences are taken as signed 16-bit numbers, so the checks follow the wrapping index.
  // A start more than 32,767 samples back reads as ahead and waits.
  assign start_lag = write_index - offset_base;
  assign ring_ready = !start_lag[15] && $signed(write_index - ready_index) >= 16'sd0;

  // refuse a start that the ring has already overwritten
  // The test runs every cycle of the wait, because no ring write may follow to trip the
  // overrun test when the sample stream has stopped.
  assign start_lost = (state == PASS_WAIT || state == JOB_WAIT) && !start_lag[15]
                   && start_lag > 16'(RING_SAMPLES);

  assign overrun_limit = {offset_base[15:12] + 4'd1, offset_base[11:0]};
  assign overrun_watch = state == PASS_WAIT || state == JOB_WAIT || state == STREAM;
  assign overrun = (ring_write && overrun_watch && $signed(ring_write_last - overrun_limit) >= 16'sd0)
                || start_lost;

  // detect lost samples
  assign samples_missing = samples_lost | smp_in_reset | ~capture_resampled;

  // refuse a job that spans the point where capture resumed
  // The ring index does not count the time that the sample domain spent in reset, so a
  // job whose base lies before that point and whose last sample does not would score
  // samples at the wrong distance from its base.
  assign resume_age = write_index - resume_index;
  assign resume_offset = resume_index - job_origin;
  assign job_span = ready_index - job_origin;
  assign job_split = state == JOB_WAIT && resume_recent && resume_offset != 16'd0
                  && resume_offset < job_span;
  assign sample_watch = state == PASS_START || state == PASS_LIMIT || state == PASS_WAIT
                     || state == STREAM || state == JOB_START || state == JOB_LIMIT
                     || state == JOB_WAIT;

  // name the error
  always_comb begin
    if ((sample_watch && samples_missing) || job_split) begin
      fault_code = ERROR_SAMPLE_RESET;
    end else if (state == JOB_WAIT || (state == STREAM && streaming_job)) begin
      fault_code = ERROR_NSSS_OVERRUN;
    end else begin
      fault_code = ERROR_PASS_OVERRUN;
    end
  end

  assign fault = (sample_watch & samples_missing) | job_split | overrun;
  assign halt = abort | fault;

  // find the stream boundaries
  assign window_end = position == 4'(WINDOW_SAMPLES - 1);
  assign offset_end = window_end && symbol == 4'(WINDOWS - 1);
  assign stream_final = stream_valid && offset_end && offset == offset_limit;

  // look up the step into the next window
  always_comb begin
    window_step = 2'd2;
    for (int window_number = 0; window_number < WINDOWS - 1; window_number++) begin
      if (symbol == 4'(window_number)) begin
        window_step = 2'(WINDOW_START[window_number + 1] - WINDOW_START[window_number]
                      - 8'(WINDOW_SAMPLES - 1));
      end
    end
  end

  assign step_carry = {1'b0, index[1:0]} + {1'b0, window_step} >= 3'd4;

  // start each offset at its first window, one sample later in a pass
  assign first_index = offset_base + FIRST_WINDOW + {15'd0, stream_valid & ~streaming_job};

  // decide the transitions that several states share
  assign begin_stream = !halt && ring_ready
                     && ((state == PASS_WAIT && !command_pending) || state == JOB_WAIT);
  assign drain_done = state == JOB_DRAIN && nsss_seen_busy && nsss_idle;
  assign take_command = !halt && command_pending
                     && ((state == IDLE && !start)
                      || state == PASS_WAIT
                      || (state == PEAK_WAIT && peak_done && !(detect_valid && nsss_auto))
                      || (drain_done && candidate && !search_running));

  // run the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      search_running <= 1'b0;
      nsss_running <= 1'b0;
      command_pending <= 1'b0;
      job_auto <= 1'b0;
      candidate <= 1'b0;
      streaming_job <= 1'b0;
      first_frame <= 1'b0;
      last_frame <= 1'b0;
      frame_base <= '0;
      advance_sum <= '0;
      last_start <= '0;
      offset_base <= '0;
      job_origin <= '0;
      ready_index <= '0;
      offset_limit <= '0;
      pass_count <= '0;
      nsss_seen_busy <= 1'b0;
      peak_start <= 1'b0;
      search_done <= 1'b0;
      error_event <= 1'b0;
      error_valid <= 1'b0;
      error_code <= '0;
      error_pass <= '0;
      error_index <= '0;
    end else begin
      peak_start <= 1'b0;
      search_done <= 1'b0;
      error_event <= 1'b0;

      if (abort) begin
        state <= IDLE;
        search_running <= 1'b0;
        nsss_running <= 1'b0;
        command_pending <= 1'b0;
        error_valid <= 1'b0;
      end else if (fault) begin
        state <= ERROR_POST;
        error_valid <= 1'b1;
        error_code <= fault_code;
        error_pass <= pass_count;
        error_index <= write_index;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              search_running <= 1'b1;
              frame_base <= window_start;
              advance_sum <= 32'h0000_8000;
              pass_count <= '0;
              state <= peak_idle ? PASS_START : PASS_HOLD;
            end
          end

          // An ABORT can leave the stopped search's peak search waiting on the FIFO. Hold the
          // new search until it ends, because its done would otherwise be taken as the end of
          // the new search, or the new peak start would reach a busy peak unit and be lost.
          PASS_HOLD: begin
            if (peak_idle) begin
              state <= PASS_START;
            end
          end

          PASS_START: begin
            offset_base <= frame_base + advance_sum[31:16];
            last_start <= frame_base + advance_sum[31:16];
            first_frame <= pass_count == 8'd0;
            last_frame <= pass_count == frames_m1;
            state <= PASS_LIMIT;
          end

          PASS_LIMIT: begin
            ready_index <= offset_base + {4'd0, window_length} + OFFSET_SPAN - 16'd1;
            offset_limit <= window_length - 12'd1;
            state <= PASS_WAIT;
          end

          PASS_WAIT: begin
            if (begin_stream) begin
              streaming_job <= 1'b0;
              state <= STREAM;
            end
          end

          STREAM: begin
            if (stream_final) begin
              if (streaming_job) begin
                nsss_seen_busy <= 1'b0;
                state <= JOB_DRAIN;
              end else begin
                pass_count <= pass_count + 8'd1;
                if (last_frame) begin
                  peak_start <= 1'b1;
                  state <= PEAK_WAIT;
                end else begin
                  state <= PASS_ADVANCE;
                end
              end
            end else if (offset_end && !streaming_job) begin
              offset_base <= offset_base + 16'd1;
            end
          end

          // Only the low 32 bits of n * (2400 * 65536 + d) are kept, because the start
          // is taken modulo 2^16 after the shift by 16.
          PASS_ADVANCE: begin
            frame_base <= frame_base + FRAME_STEP;
            advance_sum <= advance_sum + {{8{frame_advance[23]}}, frame_advance};
            state <= PASS_START;
          end

          PEAK_WAIT: begin
            if (peak_done) begin
              search_done <= 1'b1;
              search_running <= 1'b0;
              if (detect_valid && nsss_auto) begin
                offset_base <= detect_base + {4'd0, nsss_distance};
                job_origin <= detect_base;
                job_auto <= 1'b1;
                candidate <= 1'b0;
                nsss_running <= 1'b1;
                state <= JOB_START;
              end else begin
                state <= IDLE;
              end
            end
          end

          JOB_START: begin
            if (candidate) begin
              offset_base <= offset_base + FRAME_STEP;
            end else if (!job_auto) begin
              offset_base <= nsss_base + {4'd0, nsss_distance};
              job_origin <= nsss_base;
            end
            state <= JOB_LIMIT;
          end

          JOB_LIMIT: begin
            ready_index <= offset_base + OFFSET_SPAN;
            offset_limit <= LAST_ROOT;
            state <= JOB_WAIT;
          end

          JOB_WAIT: begin
            if (begin_stream) begin
              streaming_job <= 1'b1;
              state <= STREAM;
            end
          end

          // The NSSS can still be idle when the last root leaves, so the drain ends only
          // after it has been seen busy and then idle again.
          JOB_DRAIN: begin
            if (!nsss_idle) begin
              nsss_seen_busy <= 1'b1;
            end
            if (drain_done) begin
              if (!candidate) begin
                candidate <= 1'b1;
                state <= JOB_START;
              end else begin
                nsss_running <= 1'b0;
                if (search_running) begin
                  state <= PASS_START;
                end else begin
                  state <= IDLE;
                end
              end
            end
          end

          ERROR_POST: begin
            if (error_ready) begin
              error_valid <= 1'b0;
              error_event <= 1'b1;
              search_done <= search_running;
              search_running <= 1'b0;
              nsss_running <= 1'b0;
              command_pending <= 1'b0;
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end

      // run commanded jobs at the next pass boundary, or at once when idle
      if (take_command) begin
        job_auto <= 1'b0;
        candidate <= 1'b0;
        command_pending <= 1'b0;
        nsss_running <= 1'b1;
        state <= JOB_START;
      end

      if (nsss_start) begin
        command_pending <= 1'b1;
      end
    end
  end

  // hold a sample reset until a state that uses the ring can report it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_lost <= 1'b0;
    end else begin
      samples_lost <= state != IDLE && samples_missing;
    end
  end

  // note where capture resumed after a sample reset
  // The mark is dropped 32,768 samples later, before the wrapping compare could place it
  // after a base again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_index <= '0;
      resume_recent <= 1'b0;
    end else if (smp_in_reset || !capture_resampled) begin
      resume_index <= write_index;
      resume_recent <= 1'b1;
    end else if (resume_age >= 16'h8000) begin
      resume_recent <= 1'b0;
    end
  end

  // step through offsets, windows and samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      read_flag <= 1'b0;
      index <= '0;
      symbol <= '0;
      position <= '0;
      offset <= '0;
    end else if (begin_stream) begin
      stream_valid <= 1'b1;
      read_flag <= 1'b1;
      index <= first_index;
      symbol <= '0;
      position <= '0;
      offset <= '0;
    end else if (halt || stream_final) begin
      stream_valid <= 1'b0;
      read_flag <= 1'b0;
    end else if (stream_valid) begin
      position <= position + 4'd1;
      if (offset_end) begin
        symbol <= '0;
        offset <= offset + 12'd1;
        index <= first_index;
        read_flag <= 1'b1;
      end else if (window_end) begin
        symbol <= symbol + 4'd1;
        index <= index + {14'd0, window_step};
        read_flag <= step_carry;
      end else begin
        index <= index + 16'd1;
        read_flag <= index[1:0] == 2'd3;
      end
    end
  end

  assign seq_read = read_flag;
  assign seq_word_addr = index[11:2];

  // count the cycles of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      pass_cycles_value <= '0;
    end else begin
      if (begin_stream) begin
        cycle_count <= 20'd1;
      end else if (stream_valid && !streaming_job) begin
        cycle_count <= cycle_count + 20'd1;
      end
      if (stream_final && !streaming_job && !halt) begin
        pass_cycles_value <= cycle_count;
      end
    end
  end

  assign pass_cycles = {12'd0, pass_cycles_value};

  // carry the tags past the macro access and the capture flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_read <= 1'b0;
      fetch_index <= '0;
      fetch_symbol <= '0;
      fetch_position <= '0;
      fetch_offset <= '0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      fetch_job <= 1'b0;
      fetch_candidate <= 1'b0;
      fetch_final <= 1'b0;
    end else begin
      fetch_valid <= stream_valid;
      fetch_read <= read_flag;
      fetch_index <= index;
      fetch_symbol <= symbol;
      fetch_position <= position;
      fetch_offset <= offset;
      fetch_first <= first_frame & ~streaming_job;
      fetch_last <= last_frame & ~streaming_job;
      fetch_job <= streaming_job;
      fetch_candidate <= candidate & streaming_job;
      fetch_final <= stream_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_read <= 1'b0;
      align_index <= '0;
      align_symbol <= '0;
      align_position <= '0;
      align_offset <= '0;
      align_first <= 1'b0;
      align_last <= 1'b0;
      align_job <= 1'b0;
      align_candidate <= 1'b0;
      align_final <= 1'b0;
    end else begin
      align_valid <= fetch_valid;
      align_read <= fetch_read;
      align_index <= fetch_index;
      align_symbol <= fetch_symbol;
      align_position <= fetch_position;
      align_offset <= fetch_offset;
      align_first <= fetch_first;
      align_last <= fetch_last;
      align_job <= fetch_job;
      align_candidate <= fetch_candidate;
      align_final <= fetch_final;
    end
  end

  // keep the last word read for the samples that follow in it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_word <= '0;
    end else if (align_read) begin
      hold_word <= ring_read_data;
    end
  end

  assign word = align_read ? ring_read_data : hold_word;
  assign selected = word[{align_index[1:0], 4'd0} +: 16];

  // register the aligned sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample.valid <= align_valid;
      sample.i <= selected[7:0];
      sample.q <= selected[15:8];
      sample.index <= align_index;
      sample.symbol <= align_symbol;
      sample.position <= align_position;
      sample.offset <= align_offset;
      sample.first_frame <= align_first;
      sample.last_frame <= align_last;
      sample.job <= align_job;
      sample.candidate <= align_candidate;
      sample.final_sample <= align_final;
    end
  end

  // enable the lane and NSSS clocks
  // The enables stay on for 63 cycles after the work stops, so that samples already
  // in flight leave the lanes before their clocks stop.
  assign nsss_streaming = (stream_valid && streaming_job) || state == JOB_DRAIN;
  assign lanes_needed = search_running || nsss_streaming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      lanes_active <= 1'b0;
      nsss_active <= 1'b0;
    end else begin
      if (lanes_needed) begin
        flush_count <= '1;
      end else if (flush_count != 6'd0) begin
        flush_count <= flush_count - 6'd1;
      end
      lanes_active <= lanes_needed || flush_count != 6'd0;
      nsss_active <= nsss_streaming || flush_count != 6'd0;
    end
  end

  assign search_busy = search_running;
  assign nsss_busy = command_pending | nsss_running;
  assign job_base = offset_base;
  assign error_word = {WORD_ERROR, error_code, error_pass, error_index, 32'd0};

endmodule
