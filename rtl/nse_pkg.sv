// Tubesnout-NSE package

package nse_pkg;

  // sizing
  localparam int LAGS = 2;
  localparam int HISTORY = (LAGS > 2) ? LAGS : 2;

  // symbols and tap
  localparam int SYMBOL_BITS = 20;
  localparam int LANES = 4;
  localparam int PARTITIONS = 8;
  localparam int TAP_SYMBOLS = 16 + HISTORY;
  localparam int TAP_BITS = 2 * TAP_SYMBOLS * SYMBOL_BITS;
  localparam int PART_SYMBOLS = LANES + HISTORY;
  localparam int PART_BITS = PART_SYMBOLS * SYMBOL_BITS;

  // bins and lag sums
  localparam int BIN_ADDR_BITS = 6;
  localparam int COUNT_BITS = 16;
  localparam int SUM_BITS = 48;
  localparam int LAG_ACC_BITS = 38;
  localparam int SNAPSHOTS = 2 + 2 * LAGS;
  localparam int DRAIN_ADDR_BITS = 7;
  localparam int DRAIN_SUM_BITS = SUM_BITS + 2;
  localparam int DRAIN_COUNT_BITS = COUNT_BITS + 2;

  // window and fit timing
  localparam int WINDOW_MIN = 4096;
  localparam int WINDOW_MAX = 262144;
  localparam int WINDOW_BITS = 19;
  localparam int FIT_LATENCY = 1024;
  localparam int DRAIN_DELAY = 16;
  localparam int DRAIN_LATENCY = 4;
  localparam int CLEAR_CYCLES = 64;

  // soft-bit bus
  localparam int SOFTBIT_BITS = 512;

  // ring
  localparam logic [31:0] BLOCK_ID = 32'h4E53_4501;

endpackage
