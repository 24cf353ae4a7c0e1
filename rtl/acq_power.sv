// Coherent power and scaling

module acq_power (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [23:0] coherent_re,
  input  logic signed [23:0] coherent_im,
  input  logic [5:0]         shift,
  output logic               power_valid,
  output logic [11:0]        power
);

  // allow 24 multiply and 63 shift steps
  localparam logic [6:0] LAST_STEP = 7'd86;

  logic [6:0]  step;
  logic        busy;
  logic        finished;
  logic        advance;
  logic        multiplying;
  logic [23:0] magnitude_re;
  logic [23:0] magnitude_im;
  logic [23:0] multiplier_im;
  logic [24:0] upper;
  logic [23:0] lower;
  logic [25:0] sum;
  logic [48:0] energy;

  // Form the square sum by shift and add, one bit of each component a cycle, because a result
  // is needed only once per offset. Steps after the 24th only shift right, and the schedule
  // always runs to the last step so that the latency does not depend on the shift.
  assign advance = busy && step < 7'd24 + 7'(shift);
  assign multiplying = step < 7'd24;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 7'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 7'd0;
    end else if (busy) begin
      busy <= step != LAST_STEP;
      step <= step + 7'd1;
    end
  end

  // add the selected multiplicands
  assign sum = 26'(upper) + (multiplying && lower[0] ? 26'(magnitude_re) : 26'd0) + (multiplying && multiplier_im[0] ? 26'(magnitude_im) : 26'd0);

  // load magnitudes, then shift
  always_ff @(posedge clk) begin
    if (start) begin
      magnitude_re <= coherent_re[23] ? 24'(-coherent_re) : 24'(coherent_re);
      magnitude_im <= coherent_im[23] ? 24'(-coherent_im) : 24'(coherent_im);
      multiplier_im <= coherent_im[23] ? 24'(-coherent_im) : 24'(coherent_im);
      lower <= coherent_re[23] ? 24'(-coherent_re) : 24'(coherent_re);
      upper <= 25'd0;
    end else if (advance) begin
      upper <= sum[25:1];
      lower <= {sum[0], lower[23:1]};
      multiplier_im <= {1'b0, multiplier_im[23:1]};
    end
  end

  // saturate to 12 bits
  assign energy = {upper, lower};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
      power_valid <= 1'b0;
      power <= 12'd0;
    end else begin
      finished <= busy && step == LAST_STEP;
      power_valid <= finished;
      if (finished) begin
        power <= |energy[48:12] ? 12'd4095 : energy[11:0];
      end
    end
  end

endmodule
