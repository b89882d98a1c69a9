// Condor-CE shared sizes
package condor_ce_pkg;

  // subbands and addresses
  localparam int SUBBANDS = 512;
  localparam int INDEX_BITS = 9;

  // input formats
  localparam int SAMPLE_BITS = 12;
  localparam int DECISION_BITS = 5;

  // coefficient formats
  localparam int GAIN_BITS = 16;
  localparam int LEAK_BITS = 12;
  localparam int FRACTION_BITS = 6;
  localparam int GAIN_WORD_BITS = 2 * GAIN_BITS;
  localparam int LEAK_WORD_BITS = 2 * LEAK_BITS;

  // datapath formats
  localparam int PREDICTION_BITS = 22;
  localparam int ERROR_BITS = 16;
  localparam int PRODUCT_BITS = ERROR_BITS + DECISION_BITS;
  localparam int STEP_BITS = 4;
  localparam int STEP_CLASSES = 4;

  // memory words
  localparam int RAM_WORD_BITS = 32;
  localparam int HISTORY_BITS = 16;

  // set width for a number of leakage terms
  function automatic int set_bits(input int leak_terms);
    return GAIN_WORD_BITS + LEAK_WORD_BITS * leak_terms;
  endfunction

  // coefficient macros for a number of leakage terms
  function automatic int coef_banks(input int leak_terms);
    return 1 + (LEAK_WORD_BITS * leak_terms + RAM_WORD_BITS - 1) / RAM_WORD_BITS;
  endfunction

  // step class of leakage term j
  function automatic int leak_class(input int term);
    if (term < 2) return 1;
    if (term < 5) return 2;
    return 3;
  endfunction

endpackage
