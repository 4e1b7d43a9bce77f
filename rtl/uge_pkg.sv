// Sizes and types shared by the Barometer-UGE units.
package uge_pkg;

  // SIZING
  localparam int LANES = 4;              // correlation lanes, accepted 3 to 5
  localparam int NUM_STATIONS = 16;
  localparam int NUM_TONES = 256;
  localparam int NUM_BANKS = 8;
  localparam int NUM_PAIRS = NUM_STATIONS * (NUM_STATIONS + 1) / 2;
  localparam int NUM_PASSES = (NUM_PAIRS + LANES - 1) / LANES;
  localparam int PASS_CYCLES = 2 * NUM_TONES;
  localparam int NUM_CROSS_PAIRS = NUM_STATIONS * (NUM_STATIONS - 1) / 2;

  // NUMBER FORMATS
  localparam int ELEMENT_BITS = 8;
  localparam int VECTOR_BITS = 64;       // four complex elements of 8-bit I and Q
  localparam int WORD_BITS = 128;        // two stations per bank word
  localparam int ACC_BITS = 27;          // exact complex accumulator
  localparam int WINDOW_BITS = 16;
  localparam int SUM_BITS = 18;          // two-element complex product sum
  localparam int RESULT_BITS = 2 * WINDOW_BITS;
  localparam int MAX_WINDOW = 11;

  // INDEX WIDTHS
  localparam int STATION_BITS = $clog2(NUM_STATIONS);
  localparam int ADDRESS_BITS = $clog2(NUM_TONES);
  localparam int STEP_BITS = $clog2(PASS_CYCLES);
  localparam int PASS_BITS = $clog2(NUM_PASSES);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int OPERAND_BITS = NUM_BANKS * WORD_BITS;
  localparam int PRIORITY_BITS = NUM_STATIONS * STATION_BITS;

endpackage
