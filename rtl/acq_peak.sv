// Peak search

module acq_peak
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clock_enable,
  input  logic        start,
  input  logic [11:0] window_length,
  input  logic [7:0]  threshold,
  input  logic [7:0]  frames_m1,
  input  logic [15:0] last_start,
  input  logic        lane_result_valid [LANES],
  input  logic [19:0] lane_peak [LANES],
  input  logic [11:0] lane_peak_t [LANES],
  input  logic [31:0] lane_total [LANES],
  output logic        report_valid,
  output logic [63:0] report_word,
  input  logic        report_ready,
  output logic        done,
  output logic        idle,
  output logic        detect_valid,
  output logic [2:0]  detect_lane,
  output logic [15:0] detect_base
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LOAD,
    MEASURE,
    LANE_WORD,
    DETECT_WORD
  } state_t;

  state_t state;
  logic   gated_clk;
  logic   busy;

  // Open the gate on start as well, so that the pulse is not lost under a closed gate.
  acq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable | start | busy),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // Select the lane in hand

  logic [2:0]            lane;
  logic [LANE_BITS-1:0]  lane_select;
  logic [19:0]           peak;
  logic [11:0]           peak_t;
  logic [31:0]           total;

  assign lane_select = lane[LANE_BITS-1:0];
  assign peak = lane_peak[lane_select];
  assign peak_t = lane_peak_t[lane_select];
  assign total = lane_total[lane_select];

  // Mark the lanes that have finished

  logic [LANES-1:0] result;
  logic [LANES-1:0] seen;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      result[k] = lane_result_valid[k];
    end
  end

  // Compare 16 W peak with THRESHOLD total

  // The difference is built MSB first over the 12 bits of W, and the 8 threshold bits join
  // for the last eight steps. Its magnitude stays below 2^40.
  logic [3:0]         bit_step;
  logic [3:0]         bit_index;
  logic               length_bit;
  logic               threshold_bit;
  logic signed [40:0] difference;
  logic signed [40:0] next_difference;
  logic               above;

  assign bit_index = 4'd11 - bit_step;
  assign length_bit = window_length[bit_index];
  assign threshold_bit = (bit_index < 4'd8) && threshold[bit_index[2:0]];
  // Register the selected lane's operands, because the lanes lie across the whole die.
  logic [19:0] operand_peak;
  logic [31:0] operand_total;

  assign next_difference = (difference <<< 1)
                         + (length_bit ? {17'd0, operand_peak, 4'd0} : 41'sd0)
                         - (threshold_bit ? {9'd0, operand_total} : 41'sd0);
  assign above = !difference[40] && (difference != 41'sd0);

  // Search sequence

  logic        detected;
  logic [19:0] best_peak;
  logic [11:0] best_peak_t;
  logic [15:0] base;

  assign base = last_start + {4'd0, best_peak_t};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      seen <= '0;
      lane <= '0;
      bit_step <= '0;
      difference <= '0;
      operand_peak <= '0;
      operand_total <= '0;
      detected <= 1'b0;
      best_peak <= '0;
      best_peak_t <= '0;
      report_valid <= 1'b0;
      done <= 1'b0;
      detect_valid <= 1'b0;
      detect_lane <= '0;
      detect_base <= '0;
    end else begin
      done <= 1'b0;
      detect_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            seen <= result;
            detected <= 1'b0;
            state <= WAIT;
          end
        end

        WAIT: begin
          seen <= seen | result;
          if (&(seen | result)) begin
            lane <= '0;
            bit_step <= '0;
            difference <= '0;
            state <= LOAD;
          end
        end

        LOAD: begin
          operand_peak <= peak;
          operand_total <= total;
          state <= MEASURE;
        end

        MEASURE: begin
          difference <= next_difference;
          bit_step <= bit_step + 4'd1;
          if (bit_step == 4'd11) begin
            state <= LANE_WORD;
          end
        end

        LANE_WORD: begin
          if (!report_valid) begin
            report_valid <= 1'b1;
            if (above && (!detected || peak > best_peak)) begin
              detected <= 1'b1;
              detect_lane <= lane;
              best_peak <= peak;
              best_peak_t <= peak_t;
            end
          end else if (report_ready) begin
            report_valid <= 1'b0;
            if (lane == 3'(LANES - 1)) begin
              if (detected) begin
                state <= DETECT_WORD;
              end else begin
                done <= 1'b1;
                state <= IDLE;
              end
            end else begin
              lane <= lane + 3'd1;
              bit_step <= '0;
              difference <= '0;
              state <= LOAD;
            end
          end
        end

        DETECT_WORD: begin
          if (!report_valid) begin
            report_valid <= 1'b1;
            detect_base <= base;
          end else if (report_ready) begin
            report_valid <= 1'b0;
            done <= 1'b1;
            detect_valid <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Build the word from held values

  // The lanes hold their results until the next pass, and the difference and best lane
  // stay put while a word waits, so the word needs no register of its own.
  always_comb begin
    if (state == DETECT_WORD) begin
      report_word = {WORD_DETECT, detect_lane, 1'b0, best_peak_t, base, frames_m1, best_peak};
    end else begin
      report_word = {WORD_LANE, lane, above, peak_t, peak, total[31:8]};
    end
  end

  assign busy = (state != IDLE) | done;
  assign idle = state == IDLE;

endmodule
