// NPSS replica correlator

module acq_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bin_valid,
  input  logic signed [9:0]  bin_re,
  input  logic signed [9:0]  bin_im,
  input  logic [3:0]         bin_index,
  input  logic [3:0]         bin_symbol,
  input  logic [11:0]        bin_offset,
  input  logic               bin_job,
  input  logic               bin_last,
  input  logic               bin_final,
  input  logic               bin_first_frame,
  input  logic               bin_last_frame,
  output logic               coherent_done,
  output logic signed [23:0] coherent_re,
  output logic signed [23:0] coherent_im,
  output logic [11:0]        result_offset,
  output logic               result_first_frame,
  output logic               result_last_frame,
  output logic               result_final
);

  logic [3:0]  subcarrier;
  logic        used;
  logic [6:0]  replica_index;
  logic signed [9:0] sample_re;
  logic signed [9:0] sample_im;
  logic signed [5:0] replica_re;
  logic signed [5:0] replica_im;
  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic signed [16:0] product_re;
  logic signed [16:0] product_im;
  logic        product_valid;
  logic        product_first;
  logic        product_last;

  // map bin to subcarrier
  assign subcarrier = bin_index + 4'd6;
  assign used = subcarrier <= 4'd10;
  assign replica_index = 7'(bin_symbol * 4'd11) + 7'(subcarrier);

  // look up the replica
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= bin_valid && used;
      sample_first <= bin_symbol == 4'd0 && bin_index == 4'd0;
      sample_last <= bin_last && !bin_job;
    end
  end

  always_ff @(posedge clk) begin
    sample_re <= bin_re;
    sample_im <= bin_im;
    replica_re <= acq_tables_pkg::REPLICA_RE[replica_index];
    replica_im <= acq_tables_pkg::REPLICA_IM[replica_index];
  end

  // keep the tags of the offset being finished
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_offset <= 12'd0;
      result_first_frame <= 1'b0;
      result_last_frame <= 1'b0;
      result_final <= 1'b0;
    end else if (bin_valid && bin_last) begin
      result_offset <= bin_offset;
      result_first_frame <= bin_first_frame;
      result_last_frame <= bin_last_frame;
      result_final <= bin_final;
    end
  end

  // register the product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      product_first <= sample_first;
      product_last <= sample_last;
    end
  end

  always_ff @(posedge clk) begin
    product_re <= 17'(sample_re * replica_re) - 17'(sample_im * replica_im);
    product_im <= 17'(sample_re * replica_im) + 17'(sample_im * replica_re);
  end

  // accumulate in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coherent_done <= 1'b0;
      coherent_re <= 24'sd0;
      coherent_im <= 24'sd0;
    end else begin
      coherent_done <= product_valid && product_last;
      if (product_valid && product_first) begin
        coherent_re <= 24'(product_re);
        coherent_im <= 24'(product_im);
      end else if (product_valid) begin
        coherent_re <= coherent_re + 24'(product_re);
        coherent_im <= coherent_im + 24'(product_im);
      end
    end
  end

endmodule
