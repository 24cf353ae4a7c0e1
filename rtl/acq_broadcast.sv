// Sample broadcast

module acq_broadcast
  import acq_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  sample_t sample_in,
  output sample_t lane_sample [LANES]
);

  sample_t head;

  // register the head of the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= sample_in;
    end
  end

  // Keep one copy per lane, because each copy is placed on the way to its own lane.
  // The attribute sits on the process as well, since only there does it stop the
  // merging of identical registers.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    (* keep *) sample_t copy;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= '0;
      end else begin
        copy <= head;
      end
    end

    assign lane_sample[lane] = copy;
  end

endmodule
