// Report FIFO

module acq_report_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        error_valid,
  input  logic [63:0] error_word,
  output logic        error_ready,
  input  logic        peak_valid,
  input  logic [63:0] peak_word,
  output logic        peak_ready,
  input  logic        nsss_valid,
  input  logic [63:0] nsss_word,
  output logic        nsss_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready
);

  localparam int DEPTH = 8;

  logic [63:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        full;
  logic        push;
  logic        pop;
  logic [63:0] push_word;

  // Take one producer at a time, errors first

  // The readys come from the fill count alone, so a producer that has to wait keeps its
  // word and nothing is dropped.
  assign full = (count == 4'(DEPTH));
  assign error_ready = ~full;
  assign peak_ready = ~full & ~error_valid;
  assign nsss_ready = ~full & ~error_valid & ~peak_valid;
  assign push = ~full & (error_valid | peak_valid | nsss_valid);

  always_comb begin
    if (error_valid) begin
      push_word = error_word;
    end else if (peak_valid) begin
      push_word = peak_word;
    end else begin
      push_word = nsss_word;
    end
  end

  // Refill the output register when it is empty or being taken
  assign pop = (count != 4'd0) & (~rpt_valid | rpt_ready);

  // Store

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // Output stage

  // rpt_valid falls only after a transfer, because a pop happens only when the register is
  // empty or taken in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
    end else if (pop) begin
      rpt_valid <= 1'b1;
      rpt_data <= entry[read_pointer];
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

endmodule
