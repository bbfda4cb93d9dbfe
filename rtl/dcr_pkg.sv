package dcr_pkg;

  // sizing
  localparam int TAPS_PER_BRANCH = 3;
  localparam int NUM_TAPS = 64 * TAPS_PER_BRANCH;
  localparam int NUM_COEFS = NUM_TAPS / 2;
  localparam int NUM_SLOTS = TAPS_PER_BRANCH + 2;
  localparam int NUM_DELAY_BANKS = 2 * NUM_SLOTS;
  localparam int NUM_COEF_BANKS = (TAPS_PER_BRANCH + 1) / 2;
  localparam int FIRST_OUTPUT = TAPS_PER_BRANCH - 1;

  // latencies from the pin sampling edge
  localparam int FRONT_LATENCY = 12;
  localparam int OUTPUT_LATENCY = 40;

  // widths
  localparam int PHASE_BITS = 48;
  localparam int LANES = 4;
  localparam int SAMPLE_BITS = 12;
  localparam int MIX_BITS = 16;
  localparam int LO_BITS = 17;
  localparam int COEF_BITS = 16;
  localparam int ACC_BITS = 40;

endpackage
