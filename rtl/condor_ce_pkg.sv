// Condor-CE shared sizes
package condor_ce_pkg;

  // speed grade
  // The 7.2 ns grade registers the beat at the west edge and shifts the update in stage 7.
`ifdef CONDOR_CE_GRADE_7P2
  localparam bit GRADE_7P2 = 1'b1;
`else
  localparam bit GRADE_7P2 = 1'b0;
`endif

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

  // radix-4 Booth multiplier by a decision
  // Rows are formed at the widest product width. A narrower product takes
  // the low bits of each row and of the offset, which are the same as when
  // formed at its own width, because no step carries from a higher bit into
  // a lower one.
  localparam int BOOTH_DIGITS = 3;
  localparam int BOOTH_BITS = PREDICTION_BITS > PRODUCT_BITS ? PREDICTION_BITS : PRODUCT_BITS;

  typedef logic [BOOTH_BITS-1:0] booth_row_t;

  typedef struct packed {
    logic [BOOTH_DIGITS-1:0] one;
    logic [BOOTH_DIGITS-1:0] two;
    logic [BOOTH_DIGITS-1:0] negative;
  } booth_t;

  // Booth digits of a decision
  function automatic booth_t booth_encode(input logic [DECISION_BITS-1:0] decision);
    logic [BOOTH_DIGITS-1:0] one;
    logic [BOOTH_DIGITS-1:0] two;
    logic [BOOTH_DIGITS-1:0] negative;
    logic [2*BOOTH_DIGITS:0] padded;
    logic [2:0] triplet;
    padded = {decision[DECISION_BITS-1], decision, 1'b0};
    for (int digit = 0; digit < BOOTH_DIGITS; digit++) begin
      triplet = padded[2*digit +: 3];
      one[digit] = triplet[1] ^ triplet[0];
      two[digit] = triplet == 3'b100 || triplet == 3'b011;
      negative[digit] = triplet[2] & ~(triplet[1] & triplet[0]);
    end
    return {one, two, negative};
  endfunction

  // Booth partial products of a multiplicand of width bits
  // Each row keeps width + 1 bits with the sign bit inverted instead of a
  // sign extension, which adds 2^width to the row and is taken back by a
  // constant. The +1 of each negated digit (weights 1, 4 and 16) goes into
  // the empty low columns of rows 1 and 2, with 16 spread as 2 + 2 + 4 + 8.
  // This holds because digits 1 and 2 are never negative together, and it
  // keeps every product at three rows.
  function automatic logic [BOOTH_DIGITS-1:0][BOOTH_BITS-1:0] booth_rows(input booth_row_t multiplicand,
                                                                         input int width,
                                                                         input booth_t code);
    logic [BOOTH_DIGITS-1:0][BOOTH_BITS-1:0] rows;
    booth_row_t times_one;
    booth_row_t times_two;
    booth_row_t selected;
    logic [BOOTH_DIGITS-1:0] one;
    logic [BOOTH_DIGITS-1:0] two;
    logic [BOOTH_DIGITS-1:0] negative;
    {one, two, negative} = code;
    for (int digit = 0; digit < BOOTH_DIGITS; digit++) begin
      times_one = {BOOTH_BITS{one[digit]}} & multiplicand;
      times_two = {BOOTH_BITS{two[digit]}} & (multiplicand << 1);
      selected = (times_one | times_two) ^ {BOOTH_BITS{negative[digit]}};
      selected[width] = ~selected[width];
      rows[digit] = (selected & ((booth_row_t'(1) << (width + 1)) - 1)) << (2 * digit);
    end
    rows[1][0] = code.negative[0];
    rows[1][1] = code.negative[2];
    rows[2][1] = code.negative[2];
    rows[2][2] = code.negative[1] | code.negative[2];
    rows[2][3] = code.negative[2];
    return rows;
  endfunction

  // constant of the inverted sign bits, 2^width for each of the three digits
  function automatic booth_row_t booth_offset(input int width);
    return booth_row_t'(-(longint'(1 + 4 + 16) << width));
  endfunction

endpackage
