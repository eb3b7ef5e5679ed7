package asrc_pkg;

  // sizing
  localparam int TAPS = 8;
  localparam int SAMPLE_BITS = 12;
  localparam int COEF_BITS = 12;
  localparam int PHASES = 256;
  localparam int DELAY_LINE = 10;

  // rates, 32 fraction bits
  localparam logic [31:0] RATE_NOMINAL = 32'd3904515724;
  localparam logic [31:0] RATE_MIN = 32'd3650722202;
  localparam logic [31:0] RATE_MAX = 32'd4080218931;
  localparam logic [31:0] STROBE_NOMINAL = 32'd3498446088;
  localparam logic [31:0] STROBE_SPAN = 32'd3498446;

  // 125/112, 16 fraction bits
  localparam logic [16:0] OFFSET_SCALE = 17'd73143;

  // fifo
  localparam int FIFO_START_LEVEL = 128;
  localparam int FIFO_DEPTH = 256;

  // recovery, levels in 1/16 word: a faulted stream is steered back to its home
  // level when more than STEER_START from it, until it is within STEER_STOP
  localparam int LEVEL_FRACTION = 4;
  localparam int LEVEL_AVERAGE_SHIFT = 4;
  // The averaged level keeps LEVEL_GUARD bits below 1/16 word. With none its floored step
  // stalls within a word, and it settles near the lowest recent level instead of the mean.
  localparam int LEVEL_GUARD = 4;
  localparam int HOME_AVERAGE_SHIFT = 13;
  localparam int HOME_ACQUIRE_SHIFT = 4;
  // While a stream acquires, its home moves by at most 1/128 of 1/16 word a cycle, about twice
  // the fill term's fastest motion of the levels. Every step fits into HOME_MOVE_BITS.
  localparam int HOME_ACQUIRE_LIMIT = 64;
  localparam int HOME_MOVE_BITS = 8;
  localparam int STEER_START = 18;
  localparam int STEER_STOP = 4;
  // Steering ends once the distance lies within -16..15, since the averaged level lags the
  // level by about 18 when steered up. Home follows while every bit of the distance from
  // bit 5 up is equal (-32..31), so that the loops' settling after an early lock cannot leave
  // it behind, and a level that drains or fills leaves the window within a few cycles.
  localparam int STEER_STOP_LOW = -16;
  localparam int STEER_STOP_HIGH = 15;
  localparam int HOME_WINDOW_LOW = 5;
  localparam int ACQUIRED_CYCLES = 4096;
  localparam int SETTLED_CYCLES = 512;
  localparam int LOCK_SETTLED_CYCLES = 4096;

  // scan chains
  localparam int STREAM_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 47;

  // loop gains at reset: {shift[4:0], mantissa[3:0]}
  localparam logic [8:0] KP_COMMON_RESET = 9'h18B;
  localparam logic [8:0] KI_COMMON_RESET = 9'h0E9;
  localparam logic [8:0] KP_DIFF_RESET = 9'h189;
  localparam logic [8:0] KI_DIFF_RESET = 9'h0DA;
  localparam logic [8:0] K_FILL_RESET = 9'h1FF;
  localparam logic [15:0] LOCK_THRESHOLD_RESET = 16'd48;

endpackage
