// Single-port 512x64 memory

module acq_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic tie_low;

  assign tie_low = 1'b0;

  // BIST port unused, delay select high as the datasheet asks
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(enable & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(tie_low),
    .A_BIST_EN(tie_low),
    .A_BIST_MEN(tie_low),
    .A_BIST_WEN(tie_low),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR({9{tie_low}}),
    .A_BIST_DIN({64{tie_low}}),
    .A_BIST_BM({64{tie_low}})
  );

endmodule
