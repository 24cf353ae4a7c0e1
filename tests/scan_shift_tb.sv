// Scan chain shift test

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int SHIFT_LIMIT = 16384;
  localparam real SHIFT_HALF = 25.0;
  localparam int REPORT_LIMIT = 5;

  logic        shift_clock = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [63:0] rpt_data;
  wire         rpt_valid;
  wire         axi_awready;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  wire         irq;

  // Every clock port takes the shift clock, resets stay released.
  acq dut (
    .core_clk(shift_clock),
    .ctrl_clk(shift_clock),
    .smp_clk(shift_clock),
    .core_rst_n(1'b1),
    .ctrl_rst_n(1'b1),
    .smp_rst_n(1'b1),
    .bb_i(8'h00),
    .bb_q(8'h00),
    .bb_valid(1'b0),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(1'b0),
    .axi_awaddr(16'h0000),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_wdata(32'h0000_0000),
    .axi_wstrb(4'h0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_araddr(16'h0000),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .irq(irq),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths from the command line
  int length [CHAINS];
  int shifts;
  logic pattern [CHAINS][SHIFT_LIMIT];

  // Build each chain's pattern: a single one, the chain number as a walking one, an
  // alternating run, then a pseudo-random tail seeded by the chain number.
  task automatic build_patterns;
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1111);
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        if (bit_index == 0) begin
          pattern[chain][bit_index] = 1'b1;
        end else if (bit_index < 8) begin
          pattern[chain][bit_index] = 1'b0;
        end else if (bit_index < 16) begin
          pattern[chain][bit_index] = (bit_index - 8 == chain);
        end else if (bit_index < 32) begin
          pattern[chain][bit_index] = (bit_index % 2 == 0);
        end else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // result per chain
  int first_out [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int position_errors [CHAINS];
  int errors = 0;

  task automatic expect_position(input int chain, input int position, input logic value);
    logic expected;
    expected = pattern[chain][shifts - 1 - position];
    if (value !== expected) begin
      position_errors[chain]++;
      errors++;
      if (position_errors[chain] <= REPORT_LIMIT) begin
        $display("scan: chain %0d position %0d holds %b, expected %b", chain, position, value, expected);
      end
    end
  endtask

  `include "scan_positions.svh"

  // Check one scan_out sample taken after EDGES shift edges.
  task automatic check_outputs(input int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_out[chain] < 0 && scan_out[chain] === 1'b1) begin
        first_out[chain] = edges;
      end
      if (length[chain] == 0) begin
        continue;
      end
      if (edges < length[chain]) begin
        if (!$isunknown(scan_out[chain])) begin
          early[chain]++;
          errors++;
        end
      end else begin
        compared[chain]++;
        if (scan_out[chain] !== pattern[chain][edges - length[chain]]) begin
          mismatches[chain]++;
          errors++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            $display("scan: chain %0d after %0d shifts shows %b, expected %b", chain, edges, scan_out[chain],
                     pattern[chain][edges - length[chain]]);
          end
        end
      end
    end
  endtask

  initial begin
    int longest;
    int listed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), listed)) begin
        listed = 0;
      end
      length[chain] = listed;
      longest = (length[chain] > longest) ? length[chain] : longest;
      first_out[chain] = -1;
    end
    if (!$value$plusargs("shifts=%d", shifts)) begin
      shifts = longest + 64;
    end
    if (shifts > SHIFT_LIMIT || shifts <= longest) begin
      $display("scan: %0d shifts do not fit a chain of %0d flops", shifts, longest);
      $display("SCAN FAIL");
      $finish;
    end
    build_patterns();
    $display("scan: test_mode and scan_en high, resets released, shifting %0d bits at %0.0f ns", shifts,
             2 * SHIFT_HALF);

    // shift, drive with the clock low and sample just before it falls
    for (int edge_count = 0; edge_count < shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_count];
      end
      #(SHIFT_HALF);
      shift_clock = 1'b1;
      #(SHIFT_HALF - 1.0);
      check_outputs(edge_count + 1);
      #1.0;
      shift_clock = 1'b0;
      if ((edge_count + 1) % 256 == 0) begin
        $display("scan: %0d shifts, %0d errors so far", edge_count + 1, errors);
      end
    end

    // compare every listed flop with the bit it should hold now
    check_positions();

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        continue;
      end
      $display("scan: chain %0d, %0d flops listed, first bit out after %0d shifts, %0d bits compared, %0d mismatches, %0d known too early, %0d flops out of place",
               chain, length[chain], first_out[chain], compared[chain], mismatches[chain], early[chain],
               position_errors[chain]);
      if (first_out[chain] != length[chain]) begin
        errors++;
      end
    end
    $display("SCAN %s", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
