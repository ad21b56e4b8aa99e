package bsx_pkg;

  // engine size
  localparam int COLUMNS = 16;
  localparam int PARTS = 4;
  localparam int ANTENNAS = 16;

  // carrier and symbol
  localparam int CARRIER_PRBS = 273;
  localparam int TONES_PER_PRB = 12;
  localparam int SYMBOL_TONES = 3276;
  localparam int CHUNK_TONES = 256;
  localparam int CHUNKS = 13;
  localparam int LAST_CHUNK_TONES = 204;
  localparam int BEAMS = 128;

  // arithmetic widths
  localparam int WEIGHT_BITS = 10;
  localparam int COEF_BITS = 9;
  localparam int PRODUCT_BITS = 20;
  localparam int ALIGNED_BITS = 35;
  localparam int ACC_BITS = 42;
  localparam int SAMPLE_BITS = 16;

  // memories
  localparam int MACROS_TOP = 4;
  localparam int MACROS_PART = 13;
  localparam int MACROS = 56;

endpackage
