// Reset synchronizer

module acq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;
  logic released;

  // sample the port on two edges
  // Assertion passes the flops as well as release, so the domain's flops clear just after a
  // clock edge and every signal they send to a related domain changes on a timed edge.
  always_ff @(posedge clk) begin
    stage <= rst_n_in;
    released <= stage;
  end

  // In test mode the port drives the domain directly, so that scan controls every reset.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
