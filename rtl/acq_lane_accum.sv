// Sum accumulation and peak tracking

module acq_lane_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        power_valid,
  input  logic [11:0] power,
  input  logic [11:0] offset,
  input  logic        first_frame,
  input  logic        last_frame,
  input  logic        final_offset,
  input  logic        win_req,
  input  logic [9:0]  win_addr,
  output logic        win_ack,
  output logic [63:0] win_data,
  output logic        win_busy,
  output logic [1:0]  bank_enable,
  output logic        bank_write,
  output logic [8:0]  bank_address,
  output logic [63:0] bank_write_data,
  output logic [63:0] bank_write_mask,
  input  logic [63:0] bank0_read_data,
  input  logic [63:0] bank1_read_data,
  output logic        result_valid,
  output logic [19:0] peak,
  output logic [11:0] peak_t,
  output logic [31:0] total
);

  logic [9:0]  next_word;
  logic [1:0]  next_field;
  logic [9:0]  word;
  logic [1:0]  field;
  logic        read_issued;
  logic        read_sampled;
  logic        read_captured;
  logic        write_issued;
  logic [9:0]  rmw_word;
  logic [2:0]  rmw_field;
  logic [63:0] bank0_capture;
  logic [63:0] bank1_capture;
  logic [59:0] rmw_capture;
  logic [19:0] stored_sum;
  logic [19:0] write_sum;
  logic [2:0]  write_field;
  logic        window_issue;
  logic        window_issued;
  logic        window_sampled;
  logic        window_bank;

  // locate the sum of this offset
  assign word = offset == 12'd0 ? 10'd0 : next_word;
  assign field = offset == 12'd0 ? 2'd0 : next_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= 10'd0;
      next_field <= 2'd0;
      rmw_word <= 10'd0;
      rmw_field <= 3'd0;
    end else if (power_valid) begin
      next_word <= field == 2'd2 ? word + 10'd1 : word;
      next_field <= field == 2'd2 ? 2'd0 : field + 2'd1;
      rmw_word <= word;
      rmw_field <= 3'(1) << field;
    end
  end

  // track the read-modify-write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_sampled <= 1'b0;
      read_captured <= 1'b0;
      write_issued <= 1'b0;
    end else begin
      read_issued <= power_valid;
      read_sampled <= read_issued;
      read_captured <= read_sampled;
      write_issued <= read_captured;
    end
  end

  // capture both banks every cycle
  always_ff @(posedge clk) begin
    bank0_capture <= bank0_read_data;
    bank1_capture <= bank1_read_data;
  end

  // add into the field
  assign rmw_capture = rmw_word[9] ? bank1_capture[59:0] : bank0_capture[59:0];

  always_comb begin
    case (rmw_field)
      3'b010: stored_sum = rmw_capture[39:20];
      3'b100: stored_sum = rmw_capture[59:40];
      default: stored_sum = rmw_capture[19:0];
    endcase
  end

  // Window reads take any cycle in which the sum path does not load the macro inputs, which
  // it does once for the read and once for the write of each offset.
  assign win_busy = window_issued || window_sampled || win_ack;
  assign window_issue = win_req && !win_busy && !power_valid && !read_captured;

  // drive the macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 2'b00;
      bank_write <= 1'b0;
      bank_address <= 9'd0;
      write_field <= 3'd0;
      write_sum <= 20'd0;
    end else if (power_valid) begin
      bank_enable <= first_frame ? 2'b00 : {word[9], !word[9]};
      bank_write <= 1'b0;
      bank_address <= word[8:0];
    end else if (read_captured) begin
      bank_enable <= {rmw_word[9], !rmw_word[9]};
      bank_write <= 1'b1;
      bank_address <= rmw_word[8:0];
      write_field <= rmw_field;
      write_sum <= first_frame ? 20'(power) : stored_sum + 20'(power);
    end else if (window_issue) begin
      bank_enable <= {win_addr[9], !win_addr[9]};
      bank_write <= 1'b0;
      bank_address <= win_addr[8:0];
    end else begin
      bank_enable <= 2'b00;
      bank_write <= 1'b0;
    end
  end

  assign bank_write_data = {4'd0, write_sum, write_sum, write_sum};
  assign bank_write_mask = {4'd0, {20{write_field[2]}}, {20{write_field[1]}}, {20{write_field[0]}}};

  // answer the window read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_issued <= 1'b0;
      window_sampled <= 1'b0;
      win_ack <= 1'b0;
      window_bank <= 1'b0;
    end else begin
      window_issued <= window_issue;
      window_sampled <= window_issued;
      win_ack <= window_sampled;
      if (window_issue) begin
        window_bank <= win_addr[9];
      end
    end
  end

  assign win_data = window_bank ? bank1_capture : bank0_capture;

  // Copy the new sum away from the macro inputs' fanout before tracking it
  logic [19:0] tracked_sum;
  logic [11:0] tracked_offset;
  logic        track_valid;
  logic        track_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_sum <= 20'd0;
      tracked_offset <= 12'd0;
      track_valid <= 1'b0;
      track_final <= 1'b0;
    end else begin
      tracked_sum <= write_sum;
      tracked_offset <= offset;
      track_valid <= write_issued && last_frame;
      track_final <= write_issued && last_frame && final_offset;
    end
  end

  // track peak and total in the last frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 20'd0;
      peak_t <= 12'd0;
      total <= 32'd0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= track_final;
      if (track_valid) begin
        if (tracked_offset == 12'd0) begin
          peak <= tracked_sum;
          peak_t <= 12'd0;
          total <= 32'(tracked_sum);
        end else begin
          if (tracked_sum > peak) begin
            peak <= tracked_sum;
            peak_t <= tracked_offset;
          end
          total <= total + 32'(tracked_sum);
        end
      end
    end
  end

endmodule
