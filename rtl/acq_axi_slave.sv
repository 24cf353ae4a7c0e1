// AXI4-Lite slave

module acq_axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // bus
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // register file access
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    READ_RESPONSE,
    WRITE_RESPONSE
  } state_t;

  state_t state;

  logic        write_address_valid;
  logic [15:0] write_address;
  logic        write_data_valid;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_valid;
  logic [15:0] read_address;

  logic take_read;
  logic take_write;

  // capture the bus inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_valid <= 1'b0;
      write_address <= '0;
      write_data_valid <= 1'b0;
      write_data <= '0;
      write_strobe <= '0;
      read_address_valid <= 1'b0;
      read_address <= '0;
    end else begin
      write_address_valid <= axi_awvalid;
      write_address <= axi_awaddr;
      write_data_valid <= axi_wvalid;
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
      read_address_valid <= axi_arvalid;
      read_address <= axi_araddr;
    end
  end

  // pick one transaction, read first
  // The captured valids lag the bus by one cycle, so the copy taken in the handshake
  // cycle is stale. It is never used, because a transaction spends at least two cycles
  // outside IDLE.
  assign take_read = (state == IDLE) & read_address_valid;
  assign take_write = (state == IDLE) & ~read_address_valid & write_address_valid & write_data_valid;

  // step the transaction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
      axi_rdata <= '0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
      access_strobe <= '0;
    end else begin
      axi_awready <= take_write;
      axi_wready <= take_write;
      axi_arready <= take_read;
      access_valid <= take_read | take_write;

      // latch the access
      if (take_read) begin
        state <= ACCESS;
        access_write <= 1'b0;
        access_address <= read_address;
      end

      if (take_write) begin
        state <= ACCESS;
        access_write <= 1'b1;
        access_address <= write_address;
        access_write_data <= write_data;
        access_strobe <= write_strobe;
      end

      // register the response
      if (state == ACCESS && access_done) begin
        if (access_write) begin
          state <= WRITE_RESPONSE;
          axi_bvalid <= 1'b1;
          axi_bresp <= access_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        end else begin
          state <= READ_RESPONSE;
          axi_rvalid <= 1'b1;
          axi_rresp <= access_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
          axi_rdata <= access_read_data;
        end
      end

      // wait for the master
      if (state == READ_RESPONSE && axi_rready) begin
        state <= IDLE;
        axi_rvalid <= 1'b0;
      end

      if (state == WRITE_RESPONSE && axi_bready) begin
        state <= IDLE;
        axi_bvalid <= 1'b0;
      end
    end
  end

endmodule
