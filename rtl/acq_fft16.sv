// Streaming 16-point FFT

module acq_fft16 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic signed [9:0] in_re,
  input  logic signed [9:0] in_im,
  output logic              out_valid,
  output logic              out_first,
  output logic [3:0]        out_position,
  output logic signed [9:0] out_re,
  output logic signed [9:0] out_im
);

  // Round half up and clamp to 10 bits. Only a difference of two full-scale values reaches
  // +512, which happens after the twiddle saturates.
  function automatic logic signed [9:0] halve(input logic signed [11:0] value);
    logic signed [10:0] rounded;
    rounded = 11'((value + 12'sd1) >>> 1);
    if (rounded > 11'sd511) begin
      return 10'sd511;
    end
    return rounded[9:0];
  endfunction

  logic              stage_in_valid [4];
  logic              stage_in_first [4];
  logic signed [9:0] stage_in_re [4];
  logic signed [9:0] stage_in_im [4];
  logic              stage_out_valid [4];
  logic              stage_out_first [4];
  logic signed [9:0] stage_out_re [4];
  logic signed [9:0] stage_out_im [4];

  logic [3:0]         twiddle_phase;
  logic [3:0]         twiddle_position;
  logic [3:0]         exponent;
  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic signed [19:0] product_ac;
  logic signed [19:0] product_bd;
  logic signed [19:0] product_ad;
  logic signed [19:0] product_bc;
  logic               product_valid;
  logic               product_first;
  logic signed [20:0] rotated_re;
  logic signed [20:0] rotated_im;
  logic signed [12:0] scaled_re;
  logic signed [12:0] scaled_im;
  logic               twiddle_valid;
  logic               twiddle_first;
  logic signed [9:0]  twiddle_re;
  logic signed [9:0]  twiddle_im;

  // chain the stages
  assign stage_in_valid[0] = in_valid;
  assign stage_in_first[0] = in_first;
  assign stage_in_re[0] = in_re;
  assign stage_in_im[0] = in_im;

  assign stage_in_valid[1] = stage_out_valid[0];
  assign stage_in_first[1] = stage_out_first[0];
  assign stage_in_re[1] = stage_out_re[0];
  assign stage_in_im[1] = stage_out_im[0];

  assign stage_in_valid[2] = twiddle_valid;
  assign stage_in_first[2] = twiddle_first;
  assign stage_in_re[2] = twiddle_re;
  assign stage_in_im[2] = twiddle_im;

  assign stage_in_valid[3] = stage_out_valid[2];
  assign stage_in_first[3] = stage_out_first[2];
  assign stage_in_re[3] = stage_out_re[2];
  assign stage_in_im[3] = stage_out_im[2];

  // Each stage keeps its own position count, restarted by the first sample of a window and
  // running on through gaps so that the delay line drains with the right butterfly phase.
  for (genvar s = 0; s < 4; s++) begin : g_stage
    localparam int DEPTH = 8 >> s;
    localparam int SPAN_BIT = 3 - s;
    localparam bit ROTATE = (s % 2) == 1;

    logic [3:0]         phase;
    logic [3:0]         position;
    logic               rotate;
    logic               combine;
    logic signed [9:0]  delay_re [DEPTH];
    logic signed [9:0]  delay_im [DEPTH];
    logic [DEPTH-1:0]   delay_valid;
    logic [DEPTH-1:0]   delay_first;
    logic signed [9:0]  head_re;
    logic signed [9:0]  head_im;
    logic signed [10:0] operand_re;
    logic signed [10:0] operand_im;
    logic signed [9:0]  sum_re;
    logic signed [9:0]  sum_im;
    logic signed [9:0]  difference_re;
    logic signed [9:0]  difference_im;
    logic               out_valid_q;
    logic               out_first_q;
    logic signed [9:0]  out_re_q;
    logic signed [9:0]  out_im_q;

    // track position in the window
    assign position = stage_in_first[s] ? 4'd0 : phase + 4'd1;
    assign combine = position[SPAN_BIT];
    assign rotate = ROTATE && position[SPAN_BIT + 1];

    // apply -j to the later operand
    assign head_re = delay_re[DEPTH-1];
    assign head_im = delay_im[DEPTH-1];
    assign operand_re = rotate ? 11'(stage_in_im[s]) : 11'(stage_in_re[s]);
    assign operand_im = rotate ? -11'(stage_in_re[s]) : 11'(stage_in_im[s]);

    // add and subtract
    assign sum_re = halve(12'(head_re) + 12'(operand_re));
    assign sum_im = halve(12'(head_im) + 12'(operand_im));
    assign difference_re = halve(12'(head_re) - 12'(operand_re));
    assign difference_im = halve(12'(head_im) - 12'(operand_im));

    // count positions
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 4'd0;
        delay_valid <= '0;
        delay_first <= '0;
        out_valid_q <= 1'b0;
        out_first_q <= 1'b0;
      end else begin
        phase <= position;
        delay_valid <= DEPTH'({delay_valid, stage_in_valid[s]});
        delay_first <= DEPTH'({delay_first, stage_in_first[s]});
        out_valid_q <= delay_valid[DEPTH-1];
        out_first_q <= delay_first[DEPTH-1];
      end
    end

    // store the first half, emit sums, then drain differences
    always_ff @(posedge clk) begin
      for (int k = DEPTH - 1; k > 0; k--) begin
        delay_re[k] <= delay_re[k-1];
        delay_im[k] <= delay_im[k-1];
      end
      if (combine) begin
        delay_re[0] <= difference_re;
        delay_im[0] <= difference_im;
        out_re_q <= sum_re;
        out_im_q <= sum_im;
      end else begin
        delay_re[0] <= stage_in_re[s];
        delay_im[0] <= stage_in_im[s];
        out_re_q <= head_re;
        out_im_q <= head_im;
      end
    end

    assign stage_out_valid[s] = out_valid_q;
    assign stage_out_first[s] = out_first_q;
    assign stage_out_re[s] = out_re_q;
    assign stage_out_im[s] = out_im_q;
  end

  // Look up the twiddle of the next stage-2 output a cycle early, so that the multiply
  // starts from registers.
  assign twiddle_position = g_stage[1].delay_first[3] ? 4'd0 : twiddle_phase + 4'd1;

  always_comb begin
    case (twiddle_position[3:2])
      2'd1: exponent = {1'b0, twiddle_position[1:0], 1'b0};
      2'd2: exponent = {2'b00, twiddle_position[1:0]};
      2'd3: exponent = {2'b00, twiddle_position[1:0]} + {1'b0, twiddle_position[1:0], 1'b0};
      default: exponent = 4'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    cosine <= acq_tables_pkg::TWIDDLE_RE[exponent];
    sine <= acq_tables_pkg::TWIDDLE_IM[exponent];
  end

  // Register the four partial products, then add, round and saturate, because the 10x10
  // multiply and the sum do not fit one cycle together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_phase <= 4'd0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      twiddle_valid <= 1'b0;
      twiddle_first <= 1'b0;
    end else begin
      twiddle_phase <= twiddle_position;
      product_valid <= stage_out_valid[1];
      product_first <= stage_out_first[1];
      twiddle_valid <= product_valid;
      twiddle_first <= product_first;
    end
  end

  always_ff @(posedge clk) begin
    product_ac <= stage_out_re[1] * cosine;
    product_bd <= stage_out_im[1] * sine;
    product_ad <= stage_out_re[1] * sine;
    product_bc <= stage_out_im[1] * cosine;
  end

  // round and saturate
  assign rotated_re = 21'(product_ac) - 21'(product_bd) + 21'sd128;
  assign rotated_im = 21'(product_ad) + 21'(product_bc) + 21'sd128;
  assign scaled_re = 13'(rotated_re >>> 8);
  assign scaled_im = 13'(rotated_im >>> 8);

  always_ff @(posedge clk) begin
    if (scaled_re > 13'sd511) begin
      twiddle_re <= 10'sd511;
    end else if (scaled_re < -13'sd512) begin
      twiddle_re <= -10'sd512;
    end else begin
      twiddle_re <= scaled_re[9:0];
    end
    if (scaled_im > 13'sd511) begin
      twiddle_im <= 10'sd511;
    end else if (scaled_im < -13'sd512) begin
      twiddle_im <= -10'sd512;
    end else begin
      twiddle_im <= scaled_im[9:0];
    end
  end

  // count output positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_position <= 4'd0;
    end else if (g_stage[3].delay_first[0]) begin
      out_position <= 4'd0;
    end else begin
      out_position <= out_position + 4'd1;
    end
  end

  assign out_valid = stage_out_valid[3];
  assign out_first = stage_out_first[3];
  assign out_re = stage_out_re[3];
  assign out_im = stage_out_im[3];

endmodule
