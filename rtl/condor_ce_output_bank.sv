// Output bank
module condor_ce_output_bank
  import condor_ce_pkg::*;
#(
  parameter int LEAK_TERMS = 8,
  localparam int SET_BITS = set_bits(LEAK_TERMS)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic out_clear,

  // subband leaving s8
  input  logic load,
  input  logic squash_s8,
  input  logic [INDEX_BITS-1:0] index_s8,
  input  logic [SET_BITS-1:0] set_s8,

  output logic out_valid,
  output logic [INDEX_BITS-1:0] out_index,
  output logic [SET_BITS-1:0] out_coef
);

  localparam int WORDS = (SET_BITS + RAM_WORD_BITS - 1) / RAM_WORD_BITS;

  logic bank_load;

  // Clear the valid at a clock edge only
  // These flops have no reset, so a core reset changes out_* only at core_clk edges.
  always_ff @(posedge clk) begin
    out_valid <= load & ~squash_s8 & ~out_clear;
  end

  // Hold the data bank while the output is cleared
  assign bank_load = load & ~out_clear;

  // Clear the index with the valid
  // The index is cleared at a clock edge too, so that it is never unknown after a reset.
  logic index_load;
  logic clock_index;

  assign index_load = bank_load | out_clear;

  condor_ce_clock_gate u_gate_index (
    .clk       (clk),
    .enable    (index_load),
    .scan_en   (scan_en),
    .gated_clk (clock_index)
  );

  always_ff @(posedge clock_index) begin
    out_index <= out_clear ? '0 : index_s8;
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_word

    localparam int LOW = word * RAM_WORD_BITS;
    localparam int WIDTH = (SET_BITS - LOW < RAM_WORD_BITS) ? SET_BITS - LOW : RAM_WORD_BITS;

    logic [WIDTH-1:0] coef_word;
    logic clock_word;

    condor_ce_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_load),
      .scan_en   (scan_en),
      .gated_clk (clock_word)
    );

    always_ff @(posedge clock_word) begin
      coef_word <= set_s8[LOW +: WIDTH];
    end

    assign out_coef[LOW +: WIDTH] = coef_word;

  end

endmodule
