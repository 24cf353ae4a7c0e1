// Baseband capture

module acq_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  bb_i,
  input  logic [7:0]  bb_q,
  input  logic        bb_valid,
  output logic        capture_toggle,
  output logic [63:0] capture_word
);

  logic [7:0]  input_i;
  logic [7:0]  input_q;
  logic        input_valid;
  logic [1:0]  slot;
  logic [47:0] partial;

  // register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_i <= '0;
      input_q <= '0;
      input_valid <= 1'b0;
    end else begin
      input_i <= bb_i;
      input_q <= bb_q;
      input_valid <= bb_valid;
    end
  end

  // shift in from the top so that the oldest sample ends at bits 15:0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else if (input_valid) begin
      partial <= {input_q, input_i, partial[47:16]};
    end
  end

  // hand over the word with its fourth sample
  // The word then holds for at least four cycles, which covers the core's toggle synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      capture_word <= '0;
      capture_toggle <= 1'b0;
    end else if (input_valid) begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        capture_word <= {input_q, input_i, partial};
        capture_toggle <= ~capture_toggle;
      end
    end
  end

endmodule
