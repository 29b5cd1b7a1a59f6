// Murau-VQM package

package vqm_pkg;

  // sizing
  localparam int LANES = 2;

  // sample and term widths
  localparam int SAMPLE_BITS = 10;
  localparam int TERM_BITS = 17;
  localparam int TOTAL_BITS = 40;
  localparam int LOG_BITS = 17;

  // features
  localparam int FEATURES = 6;
  localparam int FEATURE_DLM = 4;
  localparam int FEATURE_MOTION = 5;

endpackage
