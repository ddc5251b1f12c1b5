// Karun-MP3C shared sizes and formats
package mp3c_pkg;

  // Edge slots per lane, 6 to 16. At 6 the four lanes and the top already
  // synthesize to about 188,000 cells, the nearest to the planned 90,000.
  localparam int EDGE_SLOTS = 6;

  // slots per phase, longer lists on a then b
  localparam int SLOTS_A = (EDGE_SLOTS + 2) / 3;
  localparam int SLOTS_B = (EDGE_SLOTS + 1) / 3;
  localparam int SLOTS_C = EDGE_SLOTS / 3;

  // table geometry
  localparam int ENTRIES = 16;
  localparam int TABLES = 12;
  localparam int ROW_BITS = 9;

  // fixed timing of the sample path
  localparam int ITERATIONS = 12;
  localparam int MIN_SPACING = 34;

  // widths
  localparam int INSTANT_BITS = 24;
  localparam int NOMINAL_BITS = INSTANT_BITS + 1;
  localparam int SPACING_BITS = 20;
  localparam int EDGE_COUNT_BITS = 3;
  localparam int FLUX_BITS = 18;
  localparam int SCALED_BITS = 26;
  localparam int AMPLITUDE_BITS = 17;
  localparam int SCALED_AMPLITUDE_BITS = 25;
  localparam int RECIPROCAL_BITS = 17;
  localparam int EDGE_WORD_BITS = 33;

  // scan chains at the top
  localparam int SCAN_CHAINS = 8;

  // control register reset values
  localparam logic [15:0] FREEZE_RESET = 16'd820;
  localparam logic [4:0] STEP_SHIFT_RESET = 5'd4;
  localparam logic [4:0] PENALTY_SHIFT_RESET = 5'd8;
  localparam logic [15:0] FLUX_SCALE_RESET = 16'd256;
  localparam logic [23:0] RESIDUAL_LIMIT_RESET = 24'd2048;

  // edge word level codes
  localparam logic [1:0] LEVEL_ZERO = 2'b00;
  localparam logic [1:0] LEVEL_PLUS = 2'b01;
  localparam logic [1:0] LEVEL_EMPTY = 2'b10;
  localparam logic [1:0] LEVEL_MINUS = 2'b11;

endpackage
