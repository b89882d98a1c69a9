// Condor-CE prediction
module condor_ce_prediction
  import condor_ce_pkg::*;
#(
  parameter int LEAK_TERMS = 8
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [8:3] stage_valid,
  input  logic [set_bits(LEAK_TERMS)-1:0] coef_s3,
  input  logic signed [SAMPLE_BITS-1:0] sample_re_s3,
  input  logic signed [SAMPLE_BITS-1:0] sample_im_s3,
  input  logic signed [DECISION_BITS-1:0] decision_s3 [0:LEAK_TERMS],
  output logic signed [ERROR_BITS-1:0] error_re_s6,
  output logic signed [ERROR_BITS-1:0] error_im_s6
);

  localparam int TERMS = LEAK_TERMS + 1;
  localparam int ROWS = BOOTH_DIGITS * TERMS + 1;
  localparam int WIDE_BITS = PREDICTION_BITS + 1;

  typedef logic [PREDICTION_BITS-1:0] row_t;

  // rows left after a number of 3:2 levels
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // 3:2 levels down to a number of rows
  function automatic int levels_to(input int rows, input int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS_S4 = levels_to(ROWS, 4);
  localparam int ROWS_S4 = rows_after(ROWS, LEVELS_S4);
  localparam int LEVELS = levels_to(ROWS, 2);

  // sum the constants of all products
  function automatic row_t total_offset();
    row_t total;
    total = row_t'(booth_offset(GAIN_BITS));
    for (int term = 1; term < TERMS; term++) begin
      total = total + row_t'(booth_offset(LEAK_BITS));
    end
    return total;
  endfunction

  localparam row_t OFFSET = total_offset();

  // encode decisions
  booth_t code [TERMS];

  for (genvar term = 0; term < TERMS; term++) begin : g_code
    assign code[term] = booth_encode(decision_s3[term]);
  end

  // delay samples to stage 5
  logic signed [SAMPLE_BITS-1:0] sample_s3 [2];
  logic signed [SAMPLE_BITS-1:0] sample_s4 [2];
  logic signed [SAMPLE_BITS-1:0] sample_s5 [2];
  logic sample_clk_s4;
  logic sample_clk_s5;

  assign sample_s3[0] = sample_re_s3;
  assign sample_s3[1] = sample_im_s3;

  condor_ce_clock_gate u_gate_sample_s4 (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (sample_clk_s4)
  );

  always_ff @(posedge sample_clk_s4) begin
    sample_s4 <= sample_s3;
  end

  condor_ce_clock_gate u_gate_sample_s5 (
    .clk       (clk),
    .enable    (stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (sample_clk_s5)
  );

  always_ff @(posedge sample_clk_s5) begin
    sample_s5 <= sample_s4;
  end

  // real and imaginary parts
  logic signed [ERROR_BITS-1:0] error_s6 [2];

  for (genvar part = 0; part < 2; part++) begin : g_part

    // form partial products
    row_t partial [ROWS];

    for (genvar term = 0; term < TERMS; term++) begin : g_term
      localparam int BITS = term == 0 ? GAIN_BITS : LEAK_BITS;
      localparam int WORD_LSB = term == 0 ? 0 : GAIN_WORD_BITS + LEAK_WORD_BITS * (term - 1);
      localparam int LSB = WORD_LSB + BITS * part;

      logic signed [BITS-1:0] coefficient;
      logic [BOOTH_DIGITS-1:0][BOOTH_BITS-1:0] rows;

      assign coefficient = coef_s3[LSB +: BITS];
      assign rows = booth_rows(booth_row_t'(coefficient), BITS, code[term]);

      for (genvar digit = 0; digit < BOOTH_DIGITS; digit++) begin : g_digit
        assign partial[BOOTH_DIGITS * term + digit] = rows[digit][PREDICTION_BITS-1:0];
      end
    end

    assign partial[ROWS - 1] = OFFSET;

    // compress rows in 3:2 levels
    row_t rows_s4 [ROWS_S4];

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(ROWS, level);
      localparam int GROUPS = COUNT / 3;

      row_t rows [COUNT];
      row_t reduced [COUNT - GROUPS];

      if (level == 0) begin : g_first
        assign rows = partial;
      end else if (level == LEVELS_S4) begin : g_registered
        assign rows = rows_s4;
      end else begin : g_chained
        assign rows = g_level[level - 1].reduced;
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        row_t first;
        row_t second;
        row_t third;
        assign first = rows[3 * group];
        assign second = rows[3 * group + 1];
        assign third = rows[3 * group + 2];
        assign reduced[2 * group] = first ^ second ^ third;
        assign reduced[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
        assign reduced[rest - GROUPS] = rows[rest];
      end
    end

    // register the rows of stage 4
    for (genvar row = 0; row < ROWS_S4; row++) begin : g_row_s4
      logic row_clk;
      row_t row_s4;

      condor_ce_clock_gate u_gate (
        .clk       (clk),
        .enable    (stage_valid[3]),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_s4 <= g_level[LEVELS_S4 - 1].reduced[row];
      end

      assign rows_s4[row] = row_s4;
    end

    // add the last two rows
    logic signed [PREDICTION_BITS-1:0] prediction;
    logic signed [PREDICTION_BITS-1:0] prediction_s5;
    logic prediction_clk;

    condor_ce_prefix_adder #(
      .WIDTH (PREDICTION_BITS)
    ) u_prediction_adder (
      .first    (g_level[LEVELS - 1].reduced[0]),
      .second   (g_level[LEVELS - 1].reduced[1]),
      .carry_in (1'b0),
      .sum      (prediction)
    );

    condor_ce_clock_gate u_gate_prediction (
      .clk       (clk),
      .enable    (stage_valid[4]),
      .scan_en   (scan_en),
      .gated_clk (prediction_clk)
    );

    always_ff @(posedge prediction_clk) begin
      prediction_s5 <= prediction;
    end

    // subtract and saturate the error
    logic [WIDE_BITS-1:0] sample_scaled;
    logic [WIDE_BITS-1:0] prediction_inverted;
    logic signed [WIDE_BITS-1:0] error_wide;
    logic error_sign;
    logic error_overflow;
    logic signed [ERROR_BITS-1:0] error;
    logic signed [ERROR_BITS-1:0] error_q;
    logic error_clk;

    assign sample_scaled = WIDE_BITS'(sample_s5[part]) << FRACTION_BITS;
    assign prediction_inverted = ~WIDE_BITS'(prediction_s5);

    condor_ce_prefix_adder #(
      .WIDTH (WIDE_BITS)
    ) u_error_adder (
      .first    (sample_scaled),
      .second   (prediction_inverted),
      .carry_in (1'b1),
      .sum      (error_wide)
    );

    assign error_sign = error_wide[WIDE_BITS-1];
    assign error_overflow = error_wide[WIDE_BITS-1:ERROR_BITS-1] != {(WIDE_BITS - ERROR_BITS + 1){error_sign}};
    assign error = error_overflow ? {error_sign, {(ERROR_BITS - 1){~error_sign}}} : error_wide[ERROR_BITS-1:0];

    condor_ce_clock_gate u_gate_error (
      .clk       (clk),
      .enable    (stage_valid[5]),
      .scan_en   (scan_en),
      .gated_clk (error_clk)
    );

    always_ff @(posedge error_clk) begin
      error_q <= error;
    end

    assign error_s6[part] = error_q;
  end

  assign error_re_s6 = error_s6[0];
  assign error_im_s6 = error_s6[1];

endmodule
