// NSSS correlator

module acq_nsss
  import acq_pkg::*;
  import acq_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clock_enable,
  input  logic               bin_valid,
  input  logic signed [9:0]  bin_re,
  input  logic signed [9:0]  bin_im,
  input  logic [3:0]         bin_index,
  input  logic [3:0]         bin_symbol,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]        bin_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               bin_job,
  input  logic               bin_candidate,
  input  logic               bin_final,
  input  logic               bin_last,
  input  logic [5:0]         nsss_shift,
  input  logic [15:0]        job_base,
  output logic               report_valid,
  output logic [63:0]        report_word,
  input  logic               report_ready,
  output logic               nsss_done,
  output logic               nsss_idle,
  input  logic               win_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]         win_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               win_ack,
  output logic [63:0]        win_data
);

  // Tags that travel with a resource element
  typedef struct packed {
    logic       valid;
    logic       last;
    logic       load;
    logic [1:0] group;
    logic [2:0] flip;
  } tag_t;

  logic gated_clk;
  logic busy;
  logic clock_request;

  // Open the gate for job bins, window requests and work in flight as well, so that the
  // unit finishes a root, a report or a window read whatever the sequencer does with its enable.
  assign clock_request = clock_enable | (bin_valid & bin_job) | win_req | busy;

  acq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_request),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // Stage 1: input register

  logic              in_valid;
  logic              in_last;
  logic signed [9:0] in_re;
  logic signed [9:0] in_im;
  logic [3:0]        in_index;
  logic [3:0]        in_symbol;
  logic [6:0]        in_root;
  logic              used_bin;
  logic              root_end;

  // bins 10..15 and 0..5 carry subcarriers 0..11
  assign used_bin = (bin_index <= 4'd5) || (bin_index >= 4'd10);
  assign root_end = bin_valid & bin_job & bin_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= bin_valid & bin_job & used_bin;
      in_last <= root_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    in_re <= bin_re;
    in_im <= bin_im;
    in_index <= bin_index;
    in_symbol <= bin_symbol;
    in_root <= bin_offset[6:0];
  end

  // Keep the identity of the root that ends
  logic [6:0] ending_root;
  logic       ending_candidate;
  logic       ending_final;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ending_root <= '0;
      ending_candidate <= 1'b0;
      ending_final <= 1'b0;
    end else if (root_end) begin
      ending_root <= bin_offset[6:0];
      ending_candidate <= bin_candidate;
      ending_final <= bin_final;
    end
  end

  // Stage 2: element index and table reads

  logic [3:0] subcarrier;
  logic [7:0] element;
  tag_t       tag [2:7];

  assign subcarrier = (in_index >= 4'd10) ? in_index - 4'd10 : in_index + 4'd6;
  assign element = {1'b0, in_symbol, 3'b000} + {2'b00, in_symbol, 2'b00} + {4'b0000, subcarrier};

  logic signed [9:0] lookup_re;
  logic signed [9:0] lookup_im;
  logic signed [5:0] lookup_correction_re;
  logic signed [5:0] lookup_correction_im;
  logic [7:0]        lookup_base;
  logic [7:0]        lookup_root;

  always_ff @(posedge gated_clk) begin
    lookup_re <= in_re;
    lookup_im <= in_im;
    lookup_correction_re <= CORRECTION_RE[element];
    lookup_correction_im <= CORRECTION_IM[element];
    lookup_base <= CHIRP_BASE[element];
    lookup_root <= {1'b0, in_root} + 8'd3;
  end

  // The first element of each group in a root overwrites its sum instead of adding to it.
  // Bins leave the transform in bit-reversed order, so bins 0 to 3 of symbol 0 are exactly
  // the first element of each of the four groups. This needs no state, so a job cut short
  // by an abort leaves nothing behind.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag[2] <= '0;
    end else begin
      tag[2].valid <= in_valid;
      tag[2].last <= in_last;
      tag[2].load <= (in_symbol == 4'd0) && (in_index < 4'd4);
      tag[2].group <= subcarrier[1:0];
      tag[2].flip <= {^element[6:0], ^element[5:0], ^element[4:0]};
    end
  end

  // Stage 3: symbol correction and chirp phase product

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] correction_re;
  logic signed [16:0] correction_im;
  logic [15:0]        chirp_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [10:0] corrected_re [3:6];
  logic signed [10:0] corrected_im [3:6];
  logic [14:0]        phase_product;

  assign correction_re = lookup_re * lookup_correction_re - lookup_im * lookup_correction_im + 17'sd16;
  assign correction_im = lookup_re * lookup_correction_im + lookup_im * lookup_correction_re + 17'sd16;
  assign chirp_product = lookup_root * lookup_base;

  // Bits above 10 of the rounded product are sign copies, because table entries are at most 31.
  always_ff @(posedge gated_clk) begin
    corrected_re[3] <= correction_re[15:5];
    corrected_im[3] <= correction_im[15:5];
    phase_product <= chirp_product[14:0];
  end

  // Stage 4: first reduction modulo 131

  // 256 is -6 modulo 131, and 393 = 3 * 131 keeps the sum positive.
  logic [6:0] product_high;
  logic [9:0] folded;
  logic [8:0] phase_partial;

  assign product_high = phase_product[14:8];
  assign folded = {2'b00, phase_product[7:0]} + 10'd393 - {1'b0, product_high, 2'b00} - {2'b00, product_high, 1'b0};

  always_ff @(posedge gated_clk) begin
    if (folded >= 10'd393) begin
      phase_partial <= 9'(folded - 10'd393);
    end else begin
      phase_partial <= folded[8:0];
    end
  end

  // Stage 5: final reduction

  logic [8:0] phase_reduced;
  logic [7:0] phase;

  assign phase_reduced = (phase_partial >= 9'd262) ? phase_partial - 9'd262 : phase_partial;

  always_ff @(posedge gated_clk) begin
    if (phase_reduced >= 9'd131) begin
      phase <= 8'(phase_reduced - 9'd131);
    end else begin
      phase <= phase_reduced[7:0];
    end
  end

  // Stage 6: chirp table

  logic signed [5:0] chirp_re;
  logic signed [5:0] chirp_im;

  always_ff @(posedge gated_clk) begin
    chirp_re <= CHIRP_RE[phase];
    chirp_im <= CHIRP_IM[phase];
  end

  // Delay the corrected element to meet its chirp
  always_ff @(posedge gated_clk) begin
    for (int s = 4; s <= 6; s++) begin
      corrected_re[s] <= corrected_re[s - 1];
      corrected_im[s] <= corrected_im[s - 1];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 3; s <= 7; s++) begin
        tag[s] <= '0;
      end
    end else begin
      for (int s = 3; s <= 7; s++) begin
        tag[s] <= tag[s - 1];
      end
    end
  end

  // Stage 7: chirp multiply

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] dechirp_re;
  logic signed [17:0] dechirp_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [11:0] element_re;
  logic signed [11:0] element_im;

  assign dechirp_re = corrected_re[6] * chirp_re - corrected_im[6] * chirp_im + 18'sd16;
  assign dechirp_im = corrected_re[6] * chirp_im + corrected_im[6] * chirp_re + 18'sd16;

  always_ff @(posedge gated_clk) begin
    element_re <= dechirp_re[16:5];
    element_im <= dechirp_im[16:5];
  end

  // Stage 8: group sums

  // Group g holds the elements with n mod 4 = g, so the ramp j^(f n) is constant inside a
  // group and is applied once per root. A group sums 33 elements below 1922 in magnitude.
  logic signed [16:0] sum_re [4][4];
  logic signed [16:0] sum_im [4][4];
  logic signed [16:0] next_re [4];
  logic signed [16:0] next_im [4];
  logic [3:0]         sign;

  assign sign = {tag[7].flip, 1'b0};

  // Add or subtract with one adder, the sign entering as the carry below bit 0
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic signed [16:0] start_re;
      logic signed [16:0] start_im;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [17:0]        wide_re;
      logic [17:0]        wide_im;
      /* verilator lint_on UNUSEDSIGNAL */
      start_re = tag[7].load ? 17'sd0 : sum_re[q][tag[7].group];
      start_im = tag[7].load ? 17'sd0 : sum_im[q][tag[7].group];
      wide_re = {start_re, 1'b1} + {17'(element_re) ^ {17{sign[q]}}, sign[q]};
      wide_im = {start_im, 1'b1} + {17'(element_im) ^ {17{sign[q]}}, sign[q]};
      next_re[q] = wide_re[17:1];
      next_im[q] = wide_im[17:1];
    end
  end

  // Clock each group only when its element arrives
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic               group_clk;
    logic signed [16:0] group_re [4];
    logic signed [16:0] group_im [4];

    acq_clock_gate u_group_gate (
      .clk(gated_clk),
      .enable(tag[7].valid && (tag[7].group == 2'(g))),
      .test_mode(test_mode),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_re <= next_re;
      group_im <= next_im;
    end

    for (genvar q = 0; q < 4; q++) begin : g_row
      assign sum_re[q][g] = group_re[q];
      assign sum_im[q][g] = group_im[q];
    end
  end

  // Root snapshot

  logic               snapshot_take;
  logic               snapshot_clk;
  logic signed [16:0] held_re [4][4];
  logic signed [16:0] held_im [4][4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_take <= 1'b0;
    end else begin
      snapshot_take <= tag[7].last;
    end
  end

  // The next root's first element lands in its group at the same edge, after the old sum
  // has been copied.
  acq_clock_gate u_snapshot_gate (
    .clk(gated_clk),
    .enable(snapshot_take),
    .test_mode(test_mode),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    held_re <= sum_re;
    held_im <= sum_im;
  end

  // Score schedule, eight steps per hypothesis

  // Steps 0 to 3 gather the four groups of hypothesis h. Its magnitude is taken at step 4 and
  // squared in steps 5 to 7 and 0 to 2, while the next hypothesis gathers. The step counter
  // keeps running after the last hypothesis so that its squares finish.
  logic       scoring;
  logic [3:0] hypothesis;
  logic [2:0] step;
  logic [6:0] score_root;
  logic       score_candidate;
  logic       score_final;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scoring <= 1'b0;
      hypothesis <= '0;
      step <= '0;
      score_root <= '0;
      score_candidate <= 1'b0;
      score_final <= 1'b0;
    end else if (snapshot_take) begin
      scoring <= 1'b1;
      hypothesis <= '0;
      step <= '0;
      score_root <= ending_root;
      score_candidate <= ending_candidate;
      score_final <= ending_final;
    end else begin
      step <= step + 3'd1;
      if (scoring && step == 3'd7) begin
        hypothesis <= hypothesis + 4'd1;
        if (hypothesis == 4'd15) begin
          scoring <= 1'b0;
        end
      end
    end
  end

  // Gather A = sum over g of j^(f g) G_g

  logic [1:0]         row;
  logic [1:0]         ramp;
  logic [1:0]         group;
  logic [1:0]         turn;
  logic signed [16:0] held_group_re;
  logic signed [16:0] held_group_im;
  logic signed [16:0] turned_re;
  logic signed [16:0] turned_im;
  logic               negate_re;
  logic               negate_im;
  logic               gathering;
  logic signed [18:0] amplitude_re;
  logic signed [18:0] amplitude_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]        gathered_re;
  logic [19:0]        gathered_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign row = hypothesis[3:2];
  assign ramp = hypothesis[1:0];
  assign group = step[1:0];
  assign turn = 2'(ramp * group);
  assign held_group_re = held_re[row][group];
  assign held_group_im = held_im[row][group];
  assign gathering = scoring && !step[2];

  // j^t (a + jb) for t = 0..3: (a, b), (-b, a), (-a, -b), (b, -a)
  assign turned_re = turn[0] ? held_group_im : held_group_re;
  assign turned_im = turn[0] ? held_group_re : held_group_im;
  assign negate_re = (turn == 2'd1) || (turn == 2'd2);
  assign negate_im = turn[1];

  assign gathered_re = {(step[1:0] == 2'd0) ? 19'sd0 : amplitude_re, 1'b1}
                     + {19'(turned_re) ^ {19{negate_re}}, negate_re};
  assign gathered_im = {(step[1:0] == 2'd0) ? 19'sd0 : amplitude_im, 1'b1}
                     + {19'(turned_im) ^ {19{negate_im}}, negate_im};

  always_ff @(posedge gated_clk) begin
    if (gathering) begin
      amplitude_re <= gathered_re[19:1];
      amplitude_im <= gathered_im[19:1];
    end
  end

  // Take the magnitude at step 4

  // 132 elements below 1922 keep the magnitude below 2^18.
  logic [17:0] magnitude_re;
  logic [17:0] magnitude_im;
  logic        magnitude_valid;
  logic [3:0]  magnitude_hypothesis;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] absolute_re;
  logic [18:0] absolute_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign absolute_re = amplitude_re[18] ? 19'(-amplitude_re) : amplitude_re;
  assign absolute_im = amplitude_im[18] ? 19'(-amplitude_im) : amplitude_im;

  always_ff @(posedge gated_clk) begin
    if (scoring && step == 3'd4) begin
      magnitude_re <= absolute_re[17:0];
      magnitude_im <= absolute_im[17:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_hypothesis <= '0;
    end else if (scoring && step == 3'd4) begin
      magnitude_valid <= 1'b1;
      magnitude_hypothesis <= hypothesis;
    end else if (step == 3'd2) begin
      magnitude_valid <= 1'b0;
    end
  end

  // Square by 6-bit digits, real part in steps 5 to 7, imaginary in 0 to 2

  logic        term_imaginary;
  logic [1:0]  term_digit;
  logic [17:0] operand;
  logic [5:0]  digit;

  assign term_imaginary = !step[2];
  assign term_digit = (step == 3'd5 || step == 3'd0) ? 2'd0 : (step == 3'd6 || step == 3'd1) ? 2'd1 : 2'd2;
  assign operand = term_imaginary ? magnitude_im : magnitude_re;
  assign digit = operand[6 * term_digit +: 6];

  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;
  logic [1:0]  partial_digit;
  logic [3:0]  partial_hypothesis;
  logic [23:0] partial;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_digit <= '0;
      partial_hypothesis <= '0;
    end else begin
      partial_valid <= magnitude_valid;
      partial_first <= (step == 3'd5);
      partial_last <= (step == 3'd2);
      partial_digit <= term_digit;
      partial_hypothesis <= magnitude_hypothesis;
    end
  end

  always_ff @(posedge gated_clk) begin
    partial <= operand * digit;
  end

  // Accumulate the power

  logic [35:0] aligned;
  logic [36:0] power;
  logic        power_done;
  logic [3:0]  power_hypothesis;

  assign aligned = {12'd0, partial} << (6 * partial_digit);

  always_ff @(posedge gated_clk) begin
    power <= (partial_first ? 37'd0 : power) + {1'b0, aligned};
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_done <= 1'b0;
      power_hypothesis <= '0;
    end else begin
      power_done <= partial_valid & partial_last;
      power_hypothesis <= partial_hypothesis;
    end
  end

  // Scale and saturate

  // The score stays until the next hypothesis is done, eight cycles later, because the
  // store compare of candidate 1 needs it three cycles after it is ready.
  logic [36:0] scaled;
  logic [15:0] score;
  logic        score_ready;
  logic [3:0]  score_hypothesis;

  assign scaled = power >> nsss_shift;

  always_ff @(posedge gated_clk) begin
    if (power_done) begin
      score <= (|scaled[36:16]) ? 16'hFFFF : scaled[15:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_ready <= 1'b0;
      score_hypothesis <= '0;
    end else begin
      score_ready <= power_done;
      score_hypothesis <= power_hypothesis;
    end
  end

  // Track the best hypothesis of the candidate

  // Hypotheses arrive in increasing order and h = 0 opens every candidate, so a strict
  // compare keeps the lowest h on ties.
  logic [10:0] best_hypothesis;
  logic [15:0] best_score;
  logic [10:0] current_hypothesis;

  assign current_hypothesis = {score_root, score_hypothesis};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_hypothesis <= '0;
      best_score <= '0;
    end else if (score_ready && (current_hypothesis == 11'd0 || score > best_score)) begin
      best_hypothesis <= current_hypothesis;
      best_score <= score;
    end
  end

  // Score store access

  // Each score goes to its own 16-bit field under the write mask. Candidate 0 writes it in
  // the cycle after it is ready. Candidate 1 reads the word then, compares the captured field
  // with the score three cycles after it is ready and writes the larger one a cycle later.
  // The write data is registered because the macro clock runs early and leaves no time for
  // the compare in front of A_DIN. The word address is held for the write back because window
  // reads reload mem_address in between. Scores come at least eight cycles apart, so a read
  // and its write back never meet the next score's access. Window reads take any other cycle.
  logic [2:0]  score_delay;
  logic        store_read;
  logic        store_write;
  logic        window_issue;
  logic        window_active;
  logic [1:0]  window_delay;
  logic        mem_enable;
  logic        mem_write;
  logic [8:0]  mem_address;
  logic [1:0]  mem_field;
  logic [63:0] mem_mask;
  logic [63:0] mem_read_data;
  logic [63:0] read_word;
  logic [8:0]  write_address;
  logic [15:0] stored_score;
  logic [15:0] kept_score;
  logic [15:0] write_score;

  assign store_read = score_ready & score_candidate;
  assign store_write = score_candidate ? score_delay[2] : score_ready;
  assign window_issue = win_req & ~window_active & ~store_read & ~store_write;

  // Issue store and window accesses
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_delay <= '0;
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_address <= '0;
      mem_field <= '0;
    end else begin
      score_delay <= {score_delay[1:0], score_ready};
      mem_enable <= store_read | store_write | window_issue;
      mem_write <= store_write;
      if (score_ready) begin
        mem_address <= {score_root, score_hypothesis[3:2]};
        mem_field <= score_hypothesis[1:0];
      end else if (store_write) begin
        mem_address <= write_address;
      end else begin
        mem_address <= win_addr[8:0];
      end
    end
  end

  // Select the field
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      mem_mask[16 * f +: 16] = {16{mem_field == 2'(f)}};
    end
  end

  // Keep the larger score of the two candidates
  assign stored_score = read_word[16 * mem_field +: 16];
  assign kept_score = (score_candidate && stored_score > score) ? stored_score : score;

  // Register the write back
  always_ff @(posedge gated_clk) begin
    if (score_ready) begin
      write_address <= {score_root, score_hypothesis[3:2]};
    end
    if (store_write) begin
      write_score <= kept_score;
    end
  end

  acq_sram u_score_mem (
    .clk(gated_clk),
    .enable(mem_enable),
    .write(mem_write),
    .address(mem_address),
    .write_data({4{write_score}}),
    .write_mask(mem_mask),
    .read_data(mem_read_data)
  );

  // Capture the macro output with nothing in front
  always_ff @(posedge gated_clk) begin
    read_word <= mem_read_data;
  end

  // Window reads

  // The request is a level held until the acknowledge, so a new read is taken only after
  // the request has dropped.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_delay <= '0;
      win_ack <= 1'b0;
    end else begin
      if (window_issue) begin
        window_active <= 1'b1;
      end else if (!win_req) begin
        window_active <= 1'b0;
      end
      window_delay <= {window_delay[0], window_issue};
      win_ack <= window_delay[1];
    end
  end

  assign win_data = read_word;

  // Report word

  logic report_pending;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_pending <= 1'b0;
      report_valid <= 1'b0;
      report_word <= '0;
      nsss_done <= 1'b0;
    end else begin
      if (score_ready && score_final && (score_hypothesis == 4'd15)) begin
        report_pending <= 1'b1;
      end else if (report_pending && !report_valid) begin
        report_pending <= 1'b0;
      end

      if (report_pending && !report_valid) begin
        report_valid <= 1'b1;
        report_word <= {WORD_NSSS, score_candidate, best_hypothesis, job_base, 16'd0, best_score};
      end else if (report_ready) begin
        report_valid <= 1'b0;
      end

      nsss_done <= report_valid & report_ready & report_word[59];
    end
  end

  // Idle when no element, score, store write or report is in flight

  logic elements_in_flight;

  always_comb begin
    elements_in_flight = in_valid | in_last;
    for (int s = 2; s <= 7; s++) begin
      elements_in_flight = elements_in_flight | tag[s].valid | tag[s].last;
    end
  end

  assign nsss_idle = ~(elements_in_flight | snapshot_take | scoring | magnitude_valid | partial_valid
                       | power_done | score_ready | (|score_delay) | mem_write | report_pending
                       | report_valid | nsss_done);

  assign busy = ~nsss_idle | window_active | (|window_delay) | win_ack | mem_enable;

endmodule
