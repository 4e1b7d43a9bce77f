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

  // NUMBER FORMATS
  localparam int ELEMENT_BITS = 8;
  localparam int VECTOR_BITS = 64;       // four complex elements of 8-bit I and Q
  localparam int WORD_BITS = 128;        // two stations per bank word
  localparam int ACC_BITS = 27;          // exact complex accumulator
  localparam int WINDOW_BITS = 16;

endpackage
