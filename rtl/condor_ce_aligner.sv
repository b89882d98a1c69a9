// Input aligner
module condor_ce_aligner
  import condor_ce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // beat at the ports
  input  logic in_valid,
  input  logic [INDEX_BITS-1:0] in_index,
  input  logic [SAMPLE_BITS-1:0] in_sample_re,
  input  logic [SAMPLE_BITS-1:0] in_sample_im,
  input  logic [DECISION_BITS-1:0] in_decision,
  input  logic in_pilot,

  // control set and initializer
  input  logic init_busy,
  input  logic [2:0] active_mode,
  input  logic [STEP_CLASSES*STEP_BITS-1:0] active_step,
  input  logic [SUBBANDS-1:0] active_notch,

  // pipeline control
  output logic beat0_accept,
  output logic squash,
  output logic squash_s8,
  output logic [8:0] stage_valid,

  // decision store read-ahead
  output logic history_read,
  output logic [INDEX_BITS-1:0] history_address,

  // subband fields by stage
  output logic [INDEX_BITS-1:0] index_s0,
  output logic [DECISION_BITS-1:0] decision_s2,
  output logic first_s2,
  output logic last_s2,
  output logic leak_s2,
  output logic signed [SAMPLE_BITS-1:0] sample_re_s3,
  output logic signed [SAMPLE_BITS-1:0] sample_im_s3,
  output logic signed [DECISION_BITS-1:0] decision_s3,
  output logic signed [DECISION_BITS-1:0] decision_prev_s3,
  output logic signed [DECISION_BITS-1:0] decision_next_s3,
  output logic hold_s4,
  output logic freeze_s6,
  output logic [STEP_CLASSES*STEP_BITS-1:0] step_s6,
  output logic [INDEX_BITS-1:0] index_s8
);

  logic running;
  logic gap;
  logic [INDEX_BITS-1:0] expected_index;
  logic expected_last;
  logic index_match;
  logic index_zero;
  logic restart;
  logic accept;

  // Judge the beat at the ports
  // While waiting the expected index is 0, so one comparator serves both states. A beat 0 that breaks the running
  // symbol aborts it and starts the next one in the same cycle.
  assign index_match = in_index == expected_index;
  assign index_zero = in_index == '0;
  assign restart = running & in_valid & index_zero;
  assign accept = in_valid & (index_match | index_zero) & ~init_busy;
  assign squash = running & (in_valid ? ~index_match : gap);
  assign beat0_accept = accept & index_zero;
  assign expected_last = &expected_index;

  // Track the running symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      gap <= 1'b0;
      expected_index <= '0;
    end else begin
      gap <= running & ~in_valid & ~gap;
      if (accept) begin
        running <= restart | ~expected_last;
        expected_index <= restart ? INDEX_BITS'(1) : expected_index + 1'b1;
      end else if (squash) begin
        running <= 1'b0;
        expected_index <= '0;
      end
    end
  end

  // Mark the subbands of the running symbol
  // The subband in s0 always belongs to it. An accepted beat 0 leaves every older subband to the symbol before.
  logic [8:1] running_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_stage <= '0;
    end else begin
      running_stage[1] <= ~beat0_accept;
      running_stage[8:2] <= running_stage[7:1] & {7{~beat0_accept}};
    end
  end

  // Advance the valid bits
  // An abort clears the running symbol's subbands in s0 to s8 and keeps those of the symbol before. The s9 valid is
  // kept beside each macro and in the output bank, loaded with squash_s8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= accept;
      stage_valid[1] <= stage_valid[0] & ~squash;
      stage_valid[8:2] <= stage_valid[7:1] & ~({7{squash}} & running_stage[7:1]);
    end
  end

  assign squash_s8 = squash & running_stage[8];

  // Read history one subband ahead
  assign history_read = ~init_busy & (stage_valid[0] | ~running);
  assign history_address = expected_index;

  // Capture the beat
  logic [SAMPLE_BITS-1:0] sample_re_s0;
  logic [SAMPLE_BITS-1:0] sample_im_s0;
  logic [DECISION_BITS-1:0] decision_s0;
  logic pilot_s0;
  logic first_s0;
  logic last_s0;
  logic clock_s0;

  condor_ce_clock_gate u_gate_s0 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clock_s0)
  );

  always_ff @(posedge clock_s0) begin
    index_s0 <= in_index;
    sample_re_s0 <= in_sample_re;
    sample_im_s0 <= in_sample_im;
    decision_s0 <= in_decision;
    pilot_s0 <= in_pilot;
    first_s0 <= index_zero;
    last_s0 <= expected_last & ~restart;
  end

  // Substitute the PN decision on pilots
  logic pn_negative;
  logic [DECISION_BITS-1:0] decision_launch;
  logic freeze_launch;

  condor_ce_pn_gen u_pn_gen (
    .clk      (clk),
    .rst_n    (rst_n),
    .advance  (stage_valid[0]),
    .restart  (first_s0),
    .pilot    (pilot_s0),
    .negative (pn_negative)
  );

  assign decision_launch = pilot_s0 ? {{(DECISION_BITS-1){pn_negative}}, 1'b1} : decision_s0;

  // Look up the subband's own control set
  // The active set can change only at the end of a beat 0 cycle, so in cycle 1 it is always the set of this subband's symbol.
  assign freeze_launch = ~active_mode[0] | active_notch[index_s0];

  // Launch the subband
  logic [INDEX_BITS-1:0] index_s1;
  logic [SAMPLE_BITS-1:0] sample_re_s1;
  logic [SAMPLE_BITS-1:0] sample_im_s1;
  logic [DECISION_BITS-1:0] decision_s1;
  logic first_s1;
  logic last_s1;
  logic leak_s1;
  logic hold_s1;
  logic freeze_s1;
  logic clock_s1;

  condor_ce_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (clock_s1)
  );

  always_ff @(posedge clock_s1) begin
    index_s1 <= index_s0;
    sample_re_s1 <= sample_re_s0;
    sample_im_s1 <= sample_im_s0;
    decision_s1 <= decision_launch;
    first_s1 <= first_s0;
    last_s1 <= last_s0;
    leak_s1 <= active_mode[1];
    hold_s1 <= active_mode[2];
    freeze_s1 <= freeze_launch;
  end

  // Hold the subband through the access
  logic [INDEX_BITS-1:0] index_s2;
  logic [SAMPLE_BITS-1:0] sample_re_s2;
  logic [SAMPLE_BITS-1:0] sample_im_s2;
  logic hold_s2;
  logic freeze_s2;
  logic clock_s2;

  condor_ce_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (clock_s2)
  );

  always_ff @(posedge clock_s2) begin
    index_s2 <= index_s1;
    sample_re_s2 <= sample_re_s1;
    sample_im_s2 <= sample_im_s1;
    decision_s2 <= decision_s1;
    first_s2 <= first_s1;
    last_s2 <= last_s1;
    leak_s2 <= leak_s1;
    hold_s2 <= hold_s1;
    freeze_s2 <= freeze_s1;
  end

  // Pick the lookahead decision
  // Beat k+1 is in s1 when it followed beat k back to back, and still at launch when it came one cycle later.
  logic [DECISION_BITS-1:0] decision_lookahead;

  assign decision_lookahead = stage_valid[1] ? decision_s1 : decision_launch;

  // Complete the decision window
  logic [INDEX_BITS-1:0] index_s3;
  logic first_s3;
  logic hold_s3;
  logic freeze_s3;
  logic clock_s3;

  condor_ce_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (clock_s3)
  );

  always_ff @(posedge clock_s3) begin
    index_s3 <= index_s2;
    sample_re_s3 <= sample_re_s2;
    sample_im_s3 <= sample_im_s2;
    decision_s3 <= decision_s2;
    decision_prev_s3 <= (first_s2 | ~leak_s2) ? '0 : decision_s3;
    decision_next_s3 <= (last_s2 | ~leak_s2) ? '0 : decision_lookahead;
    first_s3 <= first_s2;
    hold_s3 <= hold_s2;
    freeze_s3 <= freeze_s2;
  end

  // Carry index and control to s8
  logic [INDEX_BITS-1:0] index_s4;
  logic first_s4;
  logic freeze_s4;
  logic clock_s4;

  condor_ce_clock_gate u_gate_s4 (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (clock_s4)
  );

  always_ff @(posedge clock_s4) begin
    index_s4 <= index_s3;
    first_s4 <= first_s3;
    hold_s4 <= hold_s3;
    freeze_s4 <= freeze_s3;
  end

  logic [INDEX_BITS-1:0] index_s5;
  logic first_s5;
  logic freeze_s5;
  logic clock_s5;

  condor_ce_clock_gate u_gate_s5 (
    .clk       (clk),
    .enable    (stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (clock_s5)
  );

  always_ff @(posedge clock_s5) begin
    index_s5 <= index_s4;
    first_s5 <= first_s4;
    freeze_s5 <= freeze_s4;
  end

  logic [INDEX_BITS-1:0] index_s6;
  logic clock_s6;

  condor_ce_clock_gate u_gate_s6 (
    .clk       (clk),
    .enable    (stage_valid[5]),
    .scan_en   (scan_en),
    .gated_clk (clock_s6)
  );

  always_ff @(posedge clock_s6) begin
    index_s6 <= index_s5;
    freeze_s6 <= freeze_s5;
  end

  logic [INDEX_BITS-1:0] index_s7;
  logic clock_s7;

  condor_ce_clock_gate u_gate_s7 (
    .clk       (clk),
    .enable    (stage_valid[6]),
    .scan_en   (scan_en),
    .gated_clk (clock_s7)
  );

  always_ff @(posedge clock_s7) begin
    index_s7 <= index_s6;
  end

  logic clock_s8;

  condor_ce_clock_gate u_gate_s8 (
    .clk       (clk),
    .enable    (stage_valid[7]),
    .scan_en   (scan_en),
    .gated_clk (clock_s8)
  );

  always_ff @(posedge clock_s8) begin
    index_s8 <= index_s7;
  end

  // Take the step set as subband 0 enters s6
  // Later subbands of the symbol follow it in order. A new beat 0 before this load implies an abort that has already squashed subband 0.
  logic step_load;
  logic clock_step;

  assign step_load = stage_valid[5] & first_s5;

  condor_ce_clock_gate u_gate_step (
    .clk       (clk),
    .enable    (step_load),
    .scan_en   (scan_en),
    .gated_clk (clock_step)
  );

  always_ff @(posedge clock_step) begin
    step_s6 <= active_step;
  end

endmodule
