// Condor-CE coefficient update
module condor_ce_update
  import condor_ce_pkg::*;
#(
  parameter int LEAK_TERMS = 8,
  parameter int SHIFT_STAGE = 6
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [8:3] stage_valid,
  input  logic [set_bits(LEAK_TERMS)-1:0] coef_s3,
  input  logic signed [DECISION_BITS-1:0] decision_s3 [0:LEAK_TERMS],
  input  logic hold_s4,
  input  logic signed [ERROR_BITS-1:0] error_re_s6,
  input  logic signed [ERROR_BITS-1:0] error_im_s6,
  input  logic freeze_s6,
  input  logic [STEP_CLASSES*STEP_BITS-1:0] step_s6,
  output logic [set_bits(LEAK_TERMS)-1:0] set_s8
);

  localparam int TERMS = LEAK_TERMS + 1;
  localparam int ROUND_BITS = (1 << STEP_BITS) - 1;

  typedef logic [PRODUCT_BITS-1:0] row_t;

  // Booth rows of an error, cut to the product width
  // The cut is made inside a function rather than through a named wire,
  // because an extra wire name changes the order in which synthesis maps the
  // logic, and with it the netlist.
  function automatic logic [BOOTH_DIGITS-1:0][PRODUCT_BITS-1:0] product_rows(input logic signed [ERROR_BITS-1:0] error,
                                                                            input booth_t code);
    logic [BOOTH_DIGITS-1:0][BOOTH_BITS-1:0] rows;
    rows = booth_rows(booth_row_t'(error), ERROR_BITS, code);
    for (int digit = 0; digit < BOOTH_DIGITS; digit++) begin
      product_rows[digit] = rows[digit][PRODUCT_BITS-1:0];
    end
  endfunction

  // decode rounding offsets per step class
  // Adding 2^(s-1) for a positive product and 2^(s-1) - 1 for a negative one
  // before the arithmetic shift rounds half away from zero. The row carries
  // 2^(s-1) - 1 and the carry into the adder the missing 1, which keeps the
  // late sign of the error out of the row. A zero product gives zero with
  // either offset, and s = 0 takes neither.
  logic [STEP_BITS-1:0] step [STEP_CLASSES];
  logic [ROUND_BITS-1:0] round_below [STEP_CLASSES];
  logic round_enable [STEP_CLASSES];

  for (genvar step_class = 0; step_class < STEP_CLASSES; step_class++) begin : g_class
    assign step[step_class] = step_s6[STEP_BITS * step_class +: STEP_BITS];
    assign round_enable[step_class] = step[step_class] != 0;

    for (genvar position = 0; position < ROUND_BITS; position++) begin : g_position
      assign round_below[step_class][position] = step[step_class] > position + 1;
    end
  end

  // Carry the step set and the freeze into stage 7
  // The shift by the class exponent runs in stage 7 when SHIFT_STAGE is 7, so it needs the subband's own copy.
  // step_s6 changes when subband 0 of the next symbol enters stage 6, while the last subband of this one is
  // still in stage 7.
  if (SHIFT_STAGE == 7) begin : g_late_step
    logic [STEP_CLASSES*STEP_BITS-1:0] step_s7;
    logic freeze_s7;
    logic step_clk;

    condor_ce_clock_gate u_gate_step (
      .clk       (clk),
      .enable    (stage_valid[6]),
      .scan_en   (scan_en),
      .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step_s7 <= step_s6;
      freeze_s7 <= freeze_s6;
    end

    logic [STEP_BITS-1:0] shift_s7 [STEP_CLASSES];

    for (genvar step_class = 0; step_class < STEP_CLASSES; step_class++) begin : g_shift_class
      assign shift_s7[step_class] = step_s7[STEP_BITS * step_class +: STEP_BITS];
    end
  end

  // The Booth constant lies above bit ERROR_BITS - 1 and the rounding
  // offset below, so both share one row of the multiplier.
  localparam row_t OFFSET = row_t'(booth_offset(ERROR_BITS));

  logic signed [ERROR_BITS-1:0] error_s6 [2];

  assign error_s6[0] = error_re_s6;
  assign error_s6[1] = error_im_s6;

  // one lane per coefficient
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    localparam int BITS = term == 0 ? GAIN_BITS : LEAK_BITS;
    localparam int WORD_BITS = 2 * BITS;
    localparam int LSB = term == 0 ? 0 : GAIN_WORD_BITS + LEAK_WORD_BITS * (term - 1);
    localparam int STEP_CLASS = term == 0 ? 0 : leak_class(term - 1);

    // delay the word and its decision to stage 5
    logic [WORD_BITS-1:0] word [3:5];
    logic signed [DECISION_BITS-1:0] decision [3:5];
    logic signed [DECISION_BITS-1:0] decision_load [4:5];

    assign word[3] = coef_s3[LSB +: WORD_BITS];
    assign decision[3] = decision_s3[term];
    assign decision_load[4] = decision[3];

    // Clear the gain lane's decision under the gain hold
    // A zero decision gives a delta of exactly 0 after rounding, so the gain keeps its value. The clear sits on the
    // five bits that enter stage 5, which takes fewer cells than the delta's clear.
    if (term == 0) begin : g_hold
      assign decision_load[5] = hold_s4 ? '0 : decision[4];
    end else begin : g_adapt
      assign decision_load[5] = decision[4];
    end

    for (genvar stage = 4; stage <= 5; stage++) begin : g_delay
      logic delay_clk;
      logic [WORD_BITS-1:0] word_q;
      logic signed [DECISION_BITS-1:0] decision_q;

      condor_ce_clock_gate u_gate (
        .clk       (clk),
        .enable    (stage_valid[stage - 1]),
        .scan_en   (scan_en),
        .gated_clk (delay_clk)
      );

      always_ff @(posedge delay_clk) begin
        word_q <= word[stage - 1];
        decision_q <= decision_load[stage];
      end

      assign word[stage] = word_q;
      assign decision[stage] = decision_q;
    end

    logic [WORD_BITS-1:0] word_s8;
    logic signed [BITS-1:0] updated [2];

    for (genvar part = 0; part < 2; part++) begin : g_part

      // encode the decision into stage 6
      // Each part takes its own copy of the digits, which halves the fanout
      // of the select lines.
      logic signed [BITS-1:0] old_s6;
      booth_t code_s6;
      logic decision_negative_s6;
      logic code_clk;

      condor_ce_clock_gate u_gate_code (
        .clk       (clk),
        .enable    (stage_valid[5]),
        .scan_en   (scan_en),
        .gated_clk (code_clk)
      );

      always_ff @(posedge code_clk) begin
        old_s6 <= word[5][BITS * part +: BITS];
        code_s6 <= booth_encode(decision[5]);
        decision_negative_s6 <= decision[5][DECISION_BITS-1];
      end

      // multiply and add the rounding offset
      logic [BOOTH_DIGITS-1:0][PRODUCT_BITS-1:0] rows;
      logic negative_product;
      logic round_carry;
      row_t round_offset;
      row_t first_sum;
      row_t first_carry;
      row_t second_sum;
      row_t second_carry;
      logic signed [PRODUCT_BITS-1:0] rounded;

      assign rows = product_rows(error_s6[part], code_s6);
      assign negative_product = error_s6[part][ERROR_BITS-1] ^ decision_negative_s6;
      assign round_carry = round_enable[STEP_CLASS] & ~negative_product;
      assign round_offset = OFFSET | row_t'(round_below[STEP_CLASS]);
      assign first_sum = rows[0] ^ rows[1] ^ rows[2];
      assign first_carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
      assign second_sum = first_sum ^ first_carry ^ round_offset;
      assign second_carry = ((first_sum & first_carry) | (first_sum & round_offset) | (first_carry & round_offset)) << 1;

      condor_ce_prefix_adder #(
        .WIDTH (PRODUCT_BITS)
      ) u_product_adder (
        .first    (second_sum),
        .second   (second_carry),
        .carry_in (round_carry),
        .sum      (rounded)
      );

      // shift by the class exponent
      logic signed [PRODUCT_BITS-1:0] delta_s7;
      logic signed [BITS-1:0] old_s7;

      if (SHIFT_STAGE == 7) begin : g_late_shift
        // register the rounded product
        logic signed [PRODUCT_BITS-1:0] rounded_s7;
        logic rounded_clk;

        condor_ce_clock_gate u_gate_rounded (
          .clk       (clk),
          .enable    (stage_valid[6]),
          .scan_en   (scan_en),
          .gated_clk (rounded_clk)
        );

        always_ff @(posedge rounded_clk) begin
          rounded_s7 <= rounded;
          old_s7 <= old_s6;
        end

        // The shift and the freeze run in stage 7, after the register, so that the multiplier and its adder
        // have stage 6 to themselves.
        logic signed [PRODUCT_BITS-1:0] shifted;

        assign shifted = rounded_s7 >>> g_late_step.shift_s7[STEP_CLASS];
        assign delta_s7 = g_late_step.freeze_s7 ? '0 : shifted;
      end else begin : g_early_shift
        // The freeze clears the delta after the shift rather than the digits,
        // which keeps it off the path through the multiplier.
        logic signed [PRODUCT_BITS-1:0] shifted;
        logic signed [PRODUCT_BITS-1:0] delta;
        logic delta_clk;

        assign shifted = rounded >>> step[STEP_CLASS];
        assign delta = freeze_s6 ? '0 : shifted;

        condor_ce_clock_gate u_gate_delta (
          .clk       (clk),
          .enable    (stage_valid[6]),
          .scan_en   (scan_en),
          .gated_clk (delta_clk)
        );

        always_ff @(posedge delta_clk) begin
          delta_s7 <= delta;
          old_s7 <= old_s6;
        end
      end

      // add and saturate
      // A delta wider than BITS + 1 bits saturates whatever the old value, so
      // only its low BITS + 1 bits go through the adder.
      logic delta_fits;
      logic [BITS+1:0] old_wide;
      logic [BITS+1:0] delta_narrow;
      logic signed [BITS+1:0] sum;
      logic overflow;
      logic overflow_sign;

      assign delta_fits = delta_s7[PRODUCT_BITS-1:BITS] == {(PRODUCT_BITS - BITS){delta_s7[PRODUCT_BITS-1]}};
      assign old_wide = (BITS + 2)'(old_s7);
      assign delta_narrow = (BITS + 2)'($signed(delta_s7[BITS:0]));

      condor_ce_prefix_adder #(
        .WIDTH (BITS + 2)
      ) u_sum_adder (
        .first    (old_wide),
        .second   (delta_narrow),
        .carry_in (1'b0),
        .sum      (sum)
      );

      assign overflow = !delta_fits || sum[BITS+1:BITS-1] != {3{sum[BITS+1]}};
      assign overflow_sign = delta_fits ? sum[BITS+1] : delta_s7[PRODUCT_BITS-1];
      assign updated[part] = overflow ? {overflow_sign, {(BITS - 1){~overflow_sign}}} : sum[BITS-1:0];
    end

    // register the refined word
    logic word_clk;

    condor_ce_clock_gate u_gate_word (
      .clk       (clk),
      .enable    (stage_valid[7]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_s8 <= {updated[1], updated[0]};
    end

    assign set_s8[LSB +: WORD_BITS] = word_s8;
  end

endmodule
