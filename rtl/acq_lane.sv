// Correlation lane

module acq_lane (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                clock_enable,
  input  acq_pkg::sample_t    sample,
  input  logic [15:0]         nco_word,
  input  logic [15:0]         job_nco_word,
  input  logic [5:0]          power_shift,
  output logic                result_valid,
  output logic [19:0]         peak,
  output logic [11:0]         peak_t,
  output logic [31:0]         total,
  output logic                bin_valid,
  output logic signed [9:0]   bin_re,
  output logic signed [9:0]   bin_im,
  output logic [3:0]          bin_index,
  output logic [3:0]          bin_symbol,
  output logic [11:0]         bin_offset,
  output logic                bin_job,
  output logic                bin_candidate,
  output logic                bin_final,
  output logic                bin_last,
  input  logic                win_req,
  input  logic [9:0]          win_addr,
  output logic                win_ack,
  output logic [63:0]         win_data
);

  // shift by half a subcarrier, 7.5 kHz at 240 ksps
  localparam logic [15:0] HALF_SUBCARRIER = 16'd2048;

  logic             gated_clk;
  logic             win_busy;
  acq_pkg::sample_t input_sample;
  logic [15:0]      step;
  logic [5:0]       shift;
  logic             window_start;
  logic             mixed_valid;
  logic             mixed_first;
  logic signed [9:0] mixed_re;
  logic signed [9:0] mixed_im;
  logic             transform_valid;
  logic             transform_first;
  logic [3:0]       transform_position;
  logic signed [9:0] transform_re;
  logic signed [9:0] transform_im;
  logic             write_slot;
  logic             read_slot;
  logic [3:0]       tag_symbol [2];
  logic [11:0]      tag_offset [2];
  logic [1:0]       tag_first_frame;
  logic [1:0]       tag_last_frame;
  logic [1:0]       tag_job;
  logic [1:0]       tag_candidate;
  logic [1:0]       tag_final;
  logic             bin_first_frame;
  logic             bin_last_frame;
  logic             window_final;
  logic             coherent_done;
  logic signed [23:0] coherent_re;
  logic signed [23:0] coherent_im;
  logic [11:0]      result_offset;
  logic             result_first_frame;
  logic             result_last_frame;
  logic             result_final;
  logic             power_valid;
  logic [11:0]      power;
  logic [1:0]       bank_enable;
  logic             bank_write;
  logic [8:0]       bank_address;
  logic [63:0]      bank_write_data;
  logic [63:0]      bank_write_mask;
  logic [63:0]      bank0_read_data;
  logic [63:0]      bank1_read_data;

  // Keep the clock running for a window read while the lane is idle, because the banks sit
  // on the gated clock.
  acq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable || win_req || win_busy),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // register the broadcast sample and its carrier step
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_sample <= '0;
      step <= 16'd0;
      shift <= 6'd0;
    end else begin
      input_sample <= sample;
      step <= (sample.job ? job_nco_word : nco_word) + HALF_SUBCARRIER;
      shift <= power_shift;
    end
  end

  assign window_start = input_sample.valid && input_sample.position == 4'd0;

  acq_nco_mixer u_nco_mixer (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(input_sample.valid),
    .in_first(window_start),
    .in_i(input_sample.i),
    .in_q(input_sample.q),
    .in_index(input_sample.index),
    .step(step),
    .out_valid(mixed_valid),
    .out_first(mixed_first),
    .out_re(mixed_re),
    .out_im(mixed_im)
  );

  acq_fft16 u_fft16 (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(mixed_valid),
    .in_first(mixed_first),
    .in_re(mixed_re),
    .in_im(mixed_im),
    .out_valid(transform_valid),
    .out_first(transform_first),
    .out_position(transform_position),
    .out_re(transform_re),
    .out_im(transform_im)
  );

  // Hold the window tags in two slots, because a window spends between one and two window
  // times in the transform. The final flag comes with the last sample and is merged later.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      tag_symbol <= '{default: '0};
      tag_offset <= '{default: '0};
      tag_first_frame <= 2'b00;
      tag_last_frame <= 2'b00;
      tag_job <= 2'b00;
      tag_candidate <= 2'b00;
      tag_final <= 2'b00;
    end else if (window_start) begin
      write_slot <= !write_slot;
      tag_symbol[write_slot] <= input_sample.symbol;
      tag_offset[write_slot] <= input_sample.offset;
      tag_first_frame[write_slot] <= input_sample.first_frame;
      tag_last_frame[write_slot] <= input_sample.last_frame;
      tag_job[write_slot] <= input_sample.job;
      tag_candidate[write_slot] <= input_sample.candidate;
      tag_final[write_slot] <= input_sample.final_sample;
    end else if (input_sample.valid && input_sample.final_sample) begin
      tag_final[!write_slot] <= 1'b1;
    end
  end

  // register the bin stream
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      bin_valid <= 1'b0;
      bin_re <= 10'sd0;
      bin_im <= 10'sd0;
      bin_index <= 4'd0;
      bin_symbol <= 4'd0;
      bin_offset <= 12'd0;
      bin_job <= 1'b0;
      bin_candidate <= 1'b0;
      bin_first_frame <= 1'b0;
      bin_last_frame <= 1'b0;
      window_final <= 1'b0;
      bin_final <= 1'b0;
      bin_last <= 1'b0;
    end else begin
      bin_valid <= transform_valid;
      bin_re <= transform_re;
      bin_im <= transform_im;
      bin_index <= {transform_position[0], transform_position[1], transform_position[2], transform_position[3]};
      bin_last <= transform_valid && transform_position == 4'd15 && bin_symbol == 4'd10;
      bin_final <= transform_valid && transform_position == 4'd15 && bin_symbol == 4'd10 && window_final;
      if (transform_valid && transform_first) begin
        read_slot <= !read_slot;
        bin_symbol <= tag_symbol[read_slot];
        bin_offset <= tag_offset[read_slot];
        bin_job <= tag_job[read_slot];
        bin_candidate <= tag_candidate[read_slot];
        bin_first_frame <= tag_first_frame[read_slot];
        bin_last_frame <= tag_last_frame[read_slot];
        window_final <= tag_final[read_slot];
      end
    end
  end

  acq_correlator u_correlator (
    .clk(gated_clk),
    .rst_n(rst_n),
    .bin_valid(bin_valid),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .bin_index(bin_index),
    .bin_symbol(bin_symbol),
    .bin_offset(bin_offset),
    .bin_job(bin_job),
    .bin_last(bin_last),
    .bin_final(bin_final),
    .bin_first_frame(bin_first_frame),
    .bin_last_frame(bin_last_frame),
    .coherent_done(coherent_done),
    .coherent_re(coherent_re),
    .coherent_im(coherent_im),
    .result_offset(result_offset),
    .result_first_frame(result_first_frame),
    .result_last_frame(result_last_frame),
    .result_final(result_final)
  );

  acq_power u_power (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(coherent_done),
    .coherent_re(coherent_re),
    .coherent_im(coherent_im),
    .shift(shift),
    .power_valid(power_valid),
    .power(power)
  );

  acq_lane_accum u_accum (
    .clk(gated_clk),
    .rst_n(rst_n),
    .power_valid(power_valid),
    .power(power),
    .offset(result_offset),
    .first_frame(result_first_frame),
    .last_frame(result_last_frame),
    .final_offset(result_final),
    .win_req(win_req),
    .win_addr(win_addr),
    .win_ack(win_ack),
    .win_data(win_data),
    .win_busy(win_busy),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_write_mask(bank_write_mask),
    .bank0_read_data(bank0_read_data),
    .bank1_read_data(bank1_read_data),
    .result_valid(result_valid),
    .peak(peak),
    .peak_t(peak_t),
    .total(total)
  );

  // store words 0 to 511
  acq_sram u_bank0 (
    .clk(gated_clk),
    .enable(bank_enable[0]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .write_mask(bank_write_mask),
    .read_data(bank0_read_data)
  );

  // store words 512 to 799
  acq_sram u_bank1 (
    .clk(gated_clk),
    .enable(bank_enable[1]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .write_mask(bank_write_mask),
    .read_data(bank1_read_data)
  );

endmodule
