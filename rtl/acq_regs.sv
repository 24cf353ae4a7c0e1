// Control register file

module acq_regs
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // access from the slave
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  input  logic [3:0]  access_strobe,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_read_data,

  // core requests
  input  logic        core_rst_n,
  output logic        core_request,
  output logic        request_window,
  output logic [2:0]  request_unit,
  output logic [9:0]  request_word,
  output logic        request_half,
  output logic [2:0]  request_command,
  input  logic        core_acknowledge,
  input  logic        acknowledge_refused,
  input  logic [31:0] acknowledge_data,

  // core events
  input  logic [3:0]  event_pending,
  output logic [3:0]  event_taken,
  output logic        control_running,

  // core status
  input  logic        status_search_busy,
  input  logic        status_nsss_busy,
  input  logic        status_sample_in_reset,
  input  logic [7:0]  status_pass_count,
  input  logic        status_last_detect,
  input  logic [15:0] status_write_index,
  input  logic [31:0] status_pass_cycles,
  input  logic [3:0]  status_error_code,

  // configuration
  output logic        nsss_auto,
  output logic [7:0]  frames_m1,
  output logic [15:0] window_start,
  output logic [11:0] window_length,
  output logic [23:0] frame_advance,
  output logic [5:0]  power_shift,
  output logic [7:0]  threshold,
  output logic [11:0] nsss_distance,
  output logic [5:0]  nsss_shift,
  output logic [15:0] nsss_base,
  output logic [15:0] nsss_fword,
  output logic [15:0] nco_word [LANES],

  output logic        irq
);

  // register word indices (byte address / 4)
  localparam logic [5:0] INDEX_CTRL = 6'h00;
  localparam logic [5:0] INDEX_STATUS = 6'h01;
  localparam logic [5:0] INDEX_CONFIG = 6'h02;
  localparam logic [5:0] INDEX_FRAMES = 6'h03;
  localparam logic [5:0] INDEX_WINDOW_START = 6'h04;
  localparam logic [5:0] INDEX_WINDOW_LENGTH = 6'h05;
  localparam logic [5:0] INDEX_FRAME_ADVANCE = 6'h06;
  localparam logic [5:0] INDEX_POWER_SHIFT = 6'h07;
  localparam logic [5:0] INDEX_THRESHOLD = 6'h08;
  localparam logic [5:0] INDEX_NSSS_DISTANCE = 6'h09;
  localparam logic [5:0] INDEX_NSSS_SHIFT = 6'h0A;
  localparam logic [5:0] INDEX_NSSS_BASE = 6'h0B;
  localparam logic [5:0] INDEX_NSSS_FWORD = 6'h0C;
  localparam logic [5:0] INDEX_IRQ_ENABLE = 6'h0D;
  localparam logic [5:0] INDEX_IRQ_STATUS = 6'h0E;
  localparam logic [5:0] INDEX_WRITE_INDEX = 6'h0F;
  localparam logic [5:0] INDEX_PASS_CYCLES = 6'h10;
  localparam logic [5:0] INDEX_ERROR_CODE = 6'h11;
  localparam logic [5:0] INDEX_NCO = 6'h20;

  // window units (byte address bits 15:13)
  localparam logic [2:0] UNIT_RING = 3'd1;
  localparam logic [2:0] UNIT_LANE = 3'd2;
  localparam logic [2:0] UNIT_SCORE = 3'd7;

  logic        core_running;
  logic        core_in_reset;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_status;

  logic [5:0]  index;
  logic        register_space;
  logic        aligned;
  logic        nco_select;
  logic        register_known;
  logic        register_read_only;
  logic        ring_window;
  logic        lane_window;
  logic        score_window;
  logic        window_read;
  logic        command_present;
  logic        command_single;
  logic        command_write;
  logic        needs_core;
  logic        immediate;
  logic        immediate_error;
  logic        register_write;
  logic [31:0] register_value;
  logic [23:0] merged;
  logic [2:0]  nco_lane;

  logic        request_pending;
  logic        finish_acknowledged;
  logic        finish_lost;
  logic [3:0]  event_take;
  logic [3:0]  irq_clear;

  // synchronize the core reset state
  // The copy reads as in reset for two cycles after a control reset. The slave takes two
  // edges to present the first access, so that access still sees the true state.
  acq_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_rst_n),
    .q(core_running)
  );

  assign core_in_reset = ~core_running;

  // decode the register space
  assign index = access_address[7:2];
  assign register_space = (access_address[15:8] == 8'h00);
  assign aligned = (access_address[1:0] == 2'b00);
  assign nco_lane = index[2:0];
  assign nco_select = register_space & (index[5:3] == INDEX_NCO[5:3]) & (32'(nco_lane) < LANES);
  assign register_known = aligned & register_space & ((index <= INDEX_ERROR_CODE) | nco_select);
  assign register_read_only = (index == INDEX_STATUS)
                            | (index == INDEX_WRITE_INDEX)
                            | (index == INDEX_PASS_CYCLES)
                            | (index == INDEX_ERROR_CODE);

  // decode the memory windows
  assign ring_window = (access_address[15:13] == UNIT_RING);
  assign lane_window = (access_address[15:13] >= UNIT_LANE) & (32'(access_address[15:13]) < 32'(UNIT_LANE) + LANES);
  assign score_window = (access_address[15:12] == {UNIT_SCORE, 1'b0});
  assign window_read = ~access_write & aligned & (ring_window | lane_window | score_window);

  // decode a command
  assign command_present = access_strobe[0] & (access_write_data[2:0] != 3'b000);
  assign command_single = (access_write_data[2:0] == 3'b001)
                        | (access_write_data[2:0] == 3'b010)
                        | (access_write_data[2:0] == 3'b100);
  assign command_write = access_write & register_known & (index == INDEX_CTRL) & command_present;

  // sort the access
  assign needs_core = window_read | (command_write & command_single);
  assign immediate = access_valid & ~(needs_core & ~core_in_reset);
  assign immediate_error = needs_core
                         | (command_write & ~command_single)
                         | (~access_write & ~register_known)
                         | (access_write & ~(register_known & ~register_read_only));
  assign register_write = access_valid & access_write & register_known & ~register_read_only & ~command_write;

  // read the addressed register
  always_comb begin
    register_value = '0;
    if (nco_select) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (32'(nco_lane) == lane) begin
          register_value[15:0] = nco_word[lane];
        end
      end
    end else if (register_space) begin
      case (index)
        INDEX_STATUS: begin
          register_value[0] = status_search_busy;
          register_value[1] = status_nsss_busy;
          register_value[2] = core_in_reset;
          register_value[3] = status_sample_in_reset;
          register_value[15:8] = status_pass_count;
          register_value[16] = status_last_detect;
        end
        INDEX_CONFIG: register_value[0] = nsss_auto;
        INDEX_FRAMES: register_value[7:0] = frames_m1;
        INDEX_WINDOW_START: register_value[15:0] = window_start;
        INDEX_WINDOW_LENGTH: register_value[11:0] = window_length;
        INDEX_FRAME_ADVANCE: register_value[23:0] = frame_advance;
        INDEX_POWER_SHIFT: register_value[5:0] = power_shift;
        INDEX_THRESHOLD: register_value[7:0] = threshold;
        INDEX_NSSS_DISTANCE: register_value[11:0] = nsss_distance;
        INDEX_NSSS_SHIFT: register_value[5:0] = nsss_shift;
        INDEX_NSSS_BASE: register_value[15:0] = nsss_base;
        INDEX_NSSS_FWORD: register_value[15:0] = nsss_fword;
        INDEX_IRQ_ENABLE: register_value[3:0] = irq_enable;
        INDEX_IRQ_STATUS: register_value[3:0] = irq_status;
        INDEX_WRITE_INDEX: register_value[15:0] = status_write_index;
        INDEX_PASS_CYCLES: register_value = status_pass_cycles;
        INDEX_ERROR_CODE: register_value[3:0] = status_error_code;
        default: register_value = '0;
      endcase
    end
  end

  // merge the written bytes into the old value
  always_comb begin
    for (int part = 0; part < 3; part++) begin
      merged[8*part +: 8] = access_strobe[part] ? access_write_data[8*part +: 8] : register_value[8*part +: 8];
    end
  end

  // write the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nsss_auto <= 1'b0;
      frames_m1 <= '0;
      window_start <= '0;
      window_length <= 12'd2400;
      frame_advance <= '0;
      power_shift <= '0;
      threshold <= 8'h80;
      nsss_distance <= 12'd960;
      nsss_shift <= '0;
      nsss_base <= '0;
      nsss_fword <= '0;
      irq_enable <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        nco_word[lane] <= '0;
      end
    end else if (register_write) begin
      if (nco_select) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (32'(nco_lane) == lane) begin
            nco_word[lane] <= merged[15:0];
          end
        end
      end else begin
        case (index)
          INDEX_CONFIG: nsss_auto <= merged[0];
          INDEX_FRAMES: frames_m1 <= merged[7:0];
          INDEX_WINDOW_START: window_start <= merged[15:0];
          INDEX_WINDOW_LENGTH: window_length <= merged[11:0];
          INDEX_FRAME_ADVANCE: frame_advance <= merged[23:0];
          INDEX_POWER_SHIFT: power_shift <= merged[5:0];
          INDEX_THRESHOLD: threshold <= merged[7:0];
          INDEX_NSSS_DISTANCE: nsss_distance <= merged[11:0];
          INDEX_NSSS_SHIFT: nsss_shift <= merged[5:0];
          INDEX_NSSS_BASE: nsss_base <= merged[15:0];
          INDEX_NSSS_FWORD: nsss_fword <= merged[15:0];
          INDEX_IRQ_ENABLE: irq_enable <= merged[3:0];
          default: ;
        endcase
      end
    end
  end

  // forward window reads and commands to the core
  // A request is ended with SLVERR when the core is seen in reset, because its acknowledge
  // is then lost. A new request never meets the previous acknowledge, which falls within
  // one cycle of its request while the next request comes three cycles later at the earliest.
  assign finish_acknowledged = core_request & core_acknowledge;
  assign finish_lost = request_pending & core_in_reset & ~finish_acknowledged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      core_request <= 1'b0;
    end else begin
      if (access_valid & ~immediate) begin
        request_pending <= 1'b1;
      end else if (finish_acknowledged | finish_lost) begin
        request_pending <= 1'b0;
      end

      if (finish_acknowledged | finish_lost) begin
        core_request <= 1'b0;
      end else if (request_pending & ~core_in_reset) begin
        core_request <= 1'b1;
      end
    end
  end

  // take the request fields from the access registers
  assign request_window = ~access_write;
  assign request_unit = access_address[15:13];
  assign request_word = access_address[12:3];
  assign request_half = access_address[2];
  assign request_command = access_write_data[2:0];

  // answer the slave
  assign access_done = immediate | finish_acknowledged | finish_lost;
  assign access_error = immediate ? immediate_error : (finish_lost | acknowledge_refused);

  always_comb begin
    access_read_data = '0;
    if (immediate & ~immediate_error) begin
      access_read_data = register_value;
    end else if (finish_acknowledged & ~acknowledge_refused) begin
      access_read_data = acknowledge_data;
    end
  end

  // take core events, every other cycle
  // The core clears its flag on the rising edge of event_taken, so the take is a single
  // cycle and a flag seen again later is a new event.
  assign event_take = event_pending & ~event_taken;
  assign irq_clear = (register_write & (index == INDEX_IRQ_STATUS) & access_strobe[0]) ? access_write_data[3:0] : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_running <= 1'b0;
      event_taken <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      control_running <= 1'b1;
      event_taken <= event_take;
      irq_status <= event_take | (irq_status & ~irq_clear);
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
