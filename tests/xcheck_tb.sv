// Four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF = 4.348;
  localparam real SAMPLE_HALF = 65.104;
  localparam real SAMPLE_PHASE = 23.417;
  localparam real DRIVE_DELAY = 1.0;
  localparam int RESET_CYCLES = 64;
  localparam int AXI_LIMIT = 200;
  localparam int REPORT_LIMIT = 10;
  localparam int SAMPLES = 8;

  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0034;
  localparam logic [15:0] REG_WRITE_INDEX = 16'h003C;
  localparam logic [1:0] OKAY = 2'd0;

  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic [7:0]  bb_i = '0;
  logic [7:0]  bb_q = '0;
  logic        bb_valid = 1'b0;
  wire  [63:0] rpt_data;
  wire         rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [15:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  logic        axi_rready = 1'b0;
  wire         irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  acq dut (.*);

  // clocks
  // The control clock toggles on every core rise, so that both rise together as at the pins.
  always #(CORE_HALF) core_clk = ~core_clk;

  always @(posedge core_clk) ctrl_clk <= ~ctrl_clk;

  initial begin
    #(SAMPLE_PHASE);
    forever #(SAMPLE_HALF) smp_clk = ~smp_clk;
  end

  // unknown-value monitor
  string phase = "";
  int checks = 0;
  int unknowns = 0;
  int functional_errors = 0;

  task automatic flag(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xcheck: %0.3f ns, %s: %s is %s", $realtime, phase, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (phase != "") begin
      checks++;
      if ($isunknown(rpt_valid)) flag("rpt_valid", $sformatf("%b", rpt_valid));
      if ($isunknown(axi_awready)) flag("axi_awready", $sformatf("%b", axi_awready));
      if ($isunknown(axi_wready)) flag("axi_wready", $sformatf("%b", axi_wready));
      if ($isunknown(axi_bvalid)) flag("axi_bvalid", $sformatf("%b", axi_bvalid));
      if ($isunknown(axi_arready)) flag("axi_arready", $sformatf("%b", axi_arready));
      if ($isunknown(axi_rvalid)) flag("axi_rvalid", $sformatf("%b", axi_rvalid));
      if ($isunknown(irq)) flag("irq", $sformatf("%b", irq));
      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out));
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) flag("rpt_data", $sformatf("%b", rpt_data));
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) flag("axi_bresp", $sformatf("%b", axi_bresp));
      if (axi_rvalid === 1'b1 && $isunknown(axi_rdata)) flag("axi_rdata", $sformatf("%b", axi_rdata));
      if (axi_rvalid === 1'b1 && $isunknown(axi_rresp)) flag("axi_rresp", $sformatf("%b", axi_rresp));
    end
  end

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      functional_errors++;
      $display("xcheck: %s read %h, expected %h", what, seen, expected);
    end
  endtask

  // AXI master
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int cycles = 0;
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    do begin
      @(posedge ctrl_clk);
      cycles++;
    end while (axi_awready !== 1'b1 && cycles < AXI_LIMIT);
    #(DRIVE_DELAY);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do begin
      @(posedge ctrl_clk);
      cycles++;
    end while (axi_bvalid !== 1'b1 && cycles < AXI_LIMIT);
    if (cycles >= AXI_LIMIT) begin
      functional_errors++;
      $display("xcheck: write of %h got no response", address);
    end
    expect_equal($sformatf("bresp of write %h", address), 32'(axi_bresp), 32'(OKAY));
    #(DRIVE_DELAY);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int cycles = 0;
    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      @(posedge ctrl_clk);
      cycles++;
    end while (axi_arready !== 1'b1 && cycles < AXI_LIMIT);
    #(DRIVE_DELAY);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      @(posedge ctrl_clk);
      cycles++;
    end while (axi_rvalid !== 1'b1 && cycles < AXI_LIMIT);
    if (cycles >= AXI_LIMIT) begin
      functional_errors++;
      $display("xcheck: read of %h got no response", address);
    end
    data = axi_rdata;
    expect_equal($sformatf("rresp of read %h", address), 32'(axi_rresp), 32'(OKAY));
    #(DRIVE_DELAY);
    axi_rready = 1'b0;
  endtask

  // sequence
  logic [31:0] data;

  task automatic report_phase;
    $display("xcheck: %s done at %0.1f ns, %0d unknown so far", phase, $realtime, unknowns);
  endtask

  initial begin
    $display("xcheck: control outputs rpt_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq, scan_out");
    $display("xcheck: rpt_data, axi_bresp, axi_rdata and axi_rresp checked while their valid is high");
    $display("xcheck: flops start unknown, resets asserted, clocks running");
    #(2 * CORE_HALF + DRIVE_DELAY);
    phase = "reset";
    repeat (RESET_CYCLES) @(posedge core_clk);
    report_phase();

    // release resets between edges
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    @(posedge smp_clk);
    #(DRIVE_DELAY);
    smp_rst_n = 1'b1;
    phase = "after reset";
    repeat (40) @(posedge core_clk);
    report_phase();

    // register write and read back
    phase = "traffic";
    rpt_ready = 1'b1;
    axi_write(REG_IRQ_ENABLE, 32'h0000_000F);
    axi_read(REG_IRQ_ENABLE, data);
    expect_equal("IRQ_ENABLE", data, 32'h0000_000F);
    axi_read(REG_STATUS, data);
    $display("xcheck: STATUS reads %h", data);

    // offer a few samples
    @(posedge smp_clk);
    for (int sample = 0; sample < SAMPLES; sample++) begin
      #(DRIVE_DELAY);
      bb_i = 8'(3 * sample + 1);
      bb_q = 8'(-5 * sample);
      bb_valid = 1'b1;
      @(posedge smp_clk);
    end
    #(DRIVE_DELAY);
    bb_valid = 1'b0;
    repeat (4) @(posedge smp_clk);
    axi_read(REG_WRITE_INDEX, data);
    expect_equal("WRITE_INDEX", data, SAMPLES);
    repeat (20) @(posedge core_clk);
    report_phase();

    phase = "";
    $display("xcheck: %0d cycles checked, %0d unknown control outputs, %0d functional errors",
             checks, unknowns, functional_errors);
    if (unknowns == 0 && functional_errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
