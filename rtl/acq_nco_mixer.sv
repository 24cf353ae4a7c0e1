// Carrier NCO and mixer

module acq_nco_mixer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic signed [7:0] in_i,
  input  logic signed [7:0] in_q,
  input  logic [15:0]       in_index,
  input  logic [15:0]       step,
  output logic              out_valid,
  output logic              out_first,
  output logic signed [9:0] out_re,
  output logic signed [9:0] out_im
);

  logic [7:0]  low_product;
  logic [7:0]  high_product;
  logic [7:0]  phase_low;
  logic [7:0]  phase_high;
  logic signed [7:0] delayed_i;
  logic signed [7:0] delayed_q;
  logic        delayed_valid;
  logic        delayed_first;
  logic [2:0]  octant;
  logic        double_cosine;
  logic        negative_cosine;
  logic        negative_sine;
  logic signed [9:0] wide_i;
  logic signed [9:0] wide_q;
  logic signed [9:0] cosine_i;
  logic signed [9:0] cosine_q;
  logic signed [9:0] sine_i;
  logic signed [9:0] sine_q;
  logic signed [9:0] mixed_re;
  logic signed [9:0] mixed_im;

  // Form the upper byte of index * step as two partial products, because only the octant
  // is kept and the 16x16 product does not fit one cycle.
  assign low_product = 8'(({8'd0, in_index[7:0]} * step) >> 8);
  assign high_product = in_index[15:8] * step[7:0];

  // register partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
      delayed_first <= 1'b0;
    end else begin
      delayed_valid <= in_valid;
      delayed_first <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    phase_low <= low_product;
    phase_high <= high_product;
    delayed_i <= in_i;
    delayed_q <= in_q;
  end

  // pick levels from the octant
  assign octant = 3'((phase_low + phase_high) >> 5);
  assign double_cosine = octant[1] == octant[0];
  assign negative_cosine = octant[2] ^ octant[1];
  assign negative_sine = octant[2];

  // scale by one or two
  assign wide_i = 10'(delayed_i);
  assign wide_q = 10'(delayed_q);
  assign cosine_i = double_cosine ? wide_i <<< 1 : wide_i;
  assign cosine_q = double_cosine ? wide_q <<< 1 : wide_q;
  assign sine_i = double_cosine ? wide_i : wide_i <<< 1;
  assign sine_q = double_cosine ? wide_q : wide_q <<< 1;

  // mix with c - js
  assign mixed_re = (negative_cosine ? -cosine_i : cosine_i) + (negative_sine ? -sine_q : sine_q);
  assign mixed_im = (negative_cosine ? -cosine_q : cosine_q) - (negative_sine ? -sine_i : sine_i);

  // register mixer output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= delayed_valid;
      out_first <= delayed_first;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= mixed_re;
    out_im <= mixed_im;
  end

endmodule
