// Capture ring

module acq_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture_toggle,
  input  logic [63:0] capture_word,
  input  logic        smp_in_reset,
  input  logic        seq_read,
  input  logic [9:0]  seq_word_addr,
  output logic [63:0] ring_read_data,
  output logic [15:0] write_index,
  output logic        ring_write,
  output logic [15:0] ring_write_last,
  output logic        capture_resampled,
  input  logic        win_req,
  input  logic [9:0]  win_addr,
  output logic        win_ack,
  output logic [63:0] win_data
);

  logic        toggle_synced;
  logic        toggle_delayed;
  logic        toggle_previous;
  logic [2:0]  refill;
  logic        word_arrived;
  logic [63:0] write_word;
  logic        write_pending;
  logic        write_now;
  logic [13:0] write_count;
  logic [13:0] last_word;
  logic        window_taken;
  logic        window_now;
  logic        access;
  logic        bank;
  logic [8:0]  address;
  logic        fetch_bank;
  logic        read_bank;
  logic        window_fetch;
  logic [63:0] memory0_data;
  logic [63:0] memory1_data;
  logic [63:0] captured0;
  logic [63:0] captured1;

  // synchronize the capture toggle
  acq_sync u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(capture_toggle),
    .q(toggle_synced)
  );

  // Delay the toggle one more cycle, because smp_in_reset crosses on its own synchronizer
  // and can resolve one cycle after the toggle clear that the same reset causes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_delayed <= 1'b0;
      toggle_previous <= 1'b0;
    end else begin
      toggle_delayed <= toggle_synced;
      toggle_previous <= toggle_delayed;
    end
  end

  // arm the edge detector once the toggle pipeline holds sampled values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill <= '0;
      capture_resampled <= 1'b0;
    end else begin
      refill <= {refill[1:0], 1'b1};
      capture_resampled <= refill[2] & ~smp_in_reset;
    end
  end

  assign word_arrived = capture_resampled & ~smp_in_reset & (toggle_delayed ^ toggle_previous);

  // take the held word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else if (word_arrived) begin
      write_word <= capture_word;
    end
  end

  // write in a cycle without a sequencer read
  assign write_now = write_pending & ~seq_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_count <= '0;
      last_word <= '0;
      ring_write <= 1'b0;
    end else begin
      ring_write <= write_now;
      if (word_arrived) begin
        write_pending <= 1'b1;
      end else if (write_now) begin
        write_pending <= 1'b0;
      end
      if (write_now) begin
        write_count <= write_count + 14'd1;
        last_word <= write_count;
      end
    end
  end

  assign write_index = {write_count, 2'b00};
  assign ring_write_last = {last_word, 2'b11};

  // serve a window read in a cycle left free by the sequencer and the writes
  // A request is taken once, and win_req must fall before the next one is taken.
  assign window_now = win_req & ~window_taken & ~seq_read & ~write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_taken <= 1'b0;
      window_fetch <= 1'b0;
      win_ack <= 1'b0;
    end else begin
      window_fetch <= window_now;
      win_ack <= window_fetch;
      if (window_now) begin
        window_taken <= 1'b1;
      end else if (!win_req) begin
        window_taken <= 1'b0;
      end
    end
  end

  // select the access, sequencer first
  assign bank = seq_read ? seq_word_addr[9] : write_pending ? write_count[9] : win_addr[9];
  assign address = seq_read ? seq_word_addr[8:0] : write_pending ? write_count[8:0] : win_addr[8:0];
  assign access = seq_read | write_pending | window_now;

  acq_sram u_ring_mem0 (
    .clk(clk),
    .enable(access & ~bank),
    .write(write_now),
    .address(address),
    .write_data(write_word),
    .write_mask({64{1'b1}}),
    .read_data(memory0_data)
  );

  acq_sram u_ring_mem1 (
    .clk(clk),
    .enable(access & bank),
    .write(write_now),
    .address(address),
    .write_data(write_word),
    .write_mask({64{1'b1}}),
    .read_data(memory1_data)
  );

  // capture both macro outputs at their pins
  // The read path leaves about 1.3 ns after the macro access, so nothing may sit in front of these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured0 <= '0;
      captured1 <= '0;
    end else begin
      captured0 <= memory0_data;
      captured1 <= memory1_data;
    end
  end

  // follow the bank of each read to its captured word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      fetch_bank <= bank;
      read_bank <= fetch_bank;
    end
  end

  // return the captured word of the macro that was read
  assign ring_read_data = read_bank ? captured1 : captured0;
  assign win_data = ring_read_data;

endmodule
