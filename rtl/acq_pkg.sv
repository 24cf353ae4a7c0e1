// Correlator shared definitions

package acq_pkg;

  // lane count, 4 to 5
  localparam int LANES = 4;

  // NPSS window starts after the subframe start
  localparam int WINDOWS = 11;
  localparam int WINDOW_SAMPLES = 16;
  localparam int OFFSET_SAMPLES = WINDOWS * WINDOW_SAMPLES;
  localparam logic [7:0] WINDOW_START [WINDOWS] = '{
    8'd53, 8'd70, 8'd87, 8'd104, 8'd121, 8'd138, 8'd156, 8'd173, 8'd190, 8'd207, 8'd224
  };

  // search limits
  localparam int MAX_WINDOW = 2400;
  localparam int MIN_WINDOW = 64;
  localparam int FRAME_SAMPLES = 2400;
  localparam int NSSS_ROOTS = 126;
  localparam int RING_SAMPLES = 4096;

  // report word types
  localparam logic [3:0] WORD_LANE = 4'd1;
  localparam logic [3:0] WORD_DETECT = 4'd2;
  localparam logic [3:0] WORD_NSSS = 4'd3;
  localparam logic [3:0] WORD_ERROR = 4'd4;

  // error codes
  localparam logic [3:0] ERROR_PASS_OVERRUN = 4'd1;
  localparam logic [3:0] ERROR_SAMPLE_RESET = 4'd2;
  localparam logic [3:0] ERROR_NSSS_OVERRUN = 4'd3;

  // one broadcast sample and its tags
  typedef struct packed {
    logic valid;
    logic [7:0] i;
    logic [7:0] q;
    logic [15:0] index;
    logic [3:0] symbol;
    logic [3:0] position;
    logic [11:0] offset;
    logic first_frame;
    logic last_frame;
    logic job;
    logic candidate;
    logic final_sample;
  } sample_t;

endpackage
