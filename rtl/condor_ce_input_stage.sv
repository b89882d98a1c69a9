// Input stage
module condor_ce_input_stage
  import condor_ce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_busy,

  // beat at the ports
  input  logic in_valid,
  input  logic [INDEX_BITS-1:0] in_index,
  input  logic [SAMPLE_BITS-1:0] in_sample_re,
  input  logic [SAMPLE_BITS-1:0] in_sample_im,
  input  logic [DECISION_BITS-1:0] in_decision,
  input  logic in_pilot,

  // beat to the aligner, one cycle later
  output logic beat_valid,
  output logic [INDEX_BITS-1:0] beat_index,
  output logic [SAMPLE_BITS-1:0] beat_sample_re,
  output logic [SAMPLE_BITS-1:0] beat_sample_im,
  output logic [DECISION_BITS-1:0] beat_decision,
  output logic beat_pilot
);

  // Register the valid on every cycle
  // A beat that arrives while the initializer runs is dropped here, in its own cycle, as the aligner of the
  // 125 MHz grade drops it. Judged a cycle later, a beat in the last cycle of the sweep would be accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid & ~init_busy;
    end
  end

  // Register the fields of a valid beat
  // The aligner reads them only while beat_valid is high, so they need no reset.
  logic beat_clk;

  condor_ce_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_index <= in_index;
    beat_sample_re <= in_sample_re;
    beat_sample_im <= in_sample_im;
    beat_decision <= in_decision;
    beat_pilot <= in_pilot;
  end

endmodule
