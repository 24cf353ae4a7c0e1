// Reset synchronizer

module acq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;
  logic released;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // In test mode the port drives the domain directly, so that scan controls every reset.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
