// Condor-CE channel estimator
module condor_ce
  import condor_ce_pkg::*;
#(
  parameter int LEAK_TERMS = 8,
  parameter bit INPUT_STAGE = GRADE_7P2,
  parameter int SHIFT_STAGE = GRADE_7P2 ? 7 : 6,
  localparam int SET_BITS = set_bits(LEAK_TERMS)
) (
  // west edge
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic in_valid,
  input  logic [INDEX_BITS-1:0] in_index,
  input  logic [SAMPLE_BITS-1:0] in_sample_re,
  input  logic [SAMPLE_BITS-1:0] in_sample_im,
  input  logic [DECISION_BITS-1:0] in_decision,
  input  logic in_pilot,

  // east edge
  output logic out_valid,
  output logic [INDEX_BITS-1:0] out_index,
  output logic [SET_BITS-1:0] out_coef,

  // north edge
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // south edge
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int STEP_FIELD_BITS = STEP_CLASSES * STEP_BITS;

  // Stitch scan chains in the flow
  assign scan_out = '0;

  // Sequence the resets
  logic core_out_clear;
  logic core_pipe_rst_n;
  logic core_bridge_rst_n;
  logic cfg_bridge_rst_n;

  condor_ce_resets u_resets (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (test_mode),
    .core_out_clear    (core_out_clear),
    .core_pipe_rst_n   (core_pipe_rst_n),
    .core_bridge_rst_n (core_bridge_rst_n),
    .cfg_bridge_rst_n  (cfg_bridge_rst_n)
  );

  // Bridge the register port
  logic request_level;
  logic payload_we;
  logic [15:0] payload_addr;
  logic [31:0] payload_wdata;
  logic acknowledge_level;
  logic [31:0] core_rdata;
  logic access_valid;
  logic access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  condor_ce_bridge_cfg u_bridge_cfg (
    .cfg_clk           (cfg_clk),
    .rst_n             (cfg_bridge_rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .payload_we        (payload_we),
    .payload_addr      (payload_addr),
    .payload_wdata     (payload_wdata),
    .acknowledge_level (acknowledge_level),
    .core_rdata        (core_rdata)
  );

  condor_ce_bridge_core u_bridge_core (
    .core_clk          (core_clk),
    .rst_n             (core_bridge_rst_n),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .payload_we        (payload_we),
    .payload_addr      (payload_addr),
    .payload_wdata     (payload_wdata),
    .acknowledge_level (acknowledge_level),
    .core_rdata        (core_rdata),
    .access_valid      (access_valid),
    .access_we         (access_we),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata)
  );

  // Hold the control set and status
  logic beat0_accept;
  logic init_busy;
  logic squash;
  logic squash_s8;
  logic [2:0] active_mode;
  logic [STEP_FIELD_BITS-1:0] active_step;
  logic [SUBBANDS-1:0] active_notch;

  condor_ce_regfile u_regfile (
    .clk                (core_clk),
    .rst_n              (core_pipe_rst_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_we          (access_we),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .beat0_accept       (beat0_accept),
    .init_busy          (init_busy),
    .sequence_error_set (squash),
    .active_mode        (active_mode),
    .active_step        (active_step),
    .active_notch       (active_notch),
    .commit_pending     ()
  );

  // Sweep the stores after reset
  logic [INDEX_BITS-1:0] init_address;

  condor_ce_init u_init (
    .clk     (core_clk),
    .rst_n   (core_pipe_rst_n),
    .busy    (init_busy),
    .address (init_address)
  );

  // Register the beat at the west edge
  // The 7.2 ns grade gives the wires from the west pins a cycle of their own.
  logic beat_valid;
  logic [INDEX_BITS-1:0] beat_index;
  logic [SAMPLE_BITS-1:0] beat_sample_re;
  logic [SAMPLE_BITS-1:0] beat_sample_im;
  logic [DECISION_BITS-1:0] beat_decision;
  logic beat_pilot;

  if (INPUT_STAGE) begin : g_input_stage
    condor_ce_input_stage u_input_stage (
      .clk            (core_clk),
      .rst_n          (core_pipe_rst_n),
      .scan_en        (scan_en),
      .init_busy      (init_busy),
      .in_valid       (in_valid),
      .in_index       (in_index),
      .in_sample_re   (in_sample_re),
      .in_sample_im   (in_sample_im),
      .in_decision    (in_decision),
      .in_pilot       (in_pilot),
      .beat_valid     (beat_valid),
      .beat_index     (beat_index),
      .beat_sample_re (beat_sample_re),
      .beat_sample_im (beat_sample_im),
      .beat_decision  (beat_decision),
      .beat_pilot     (beat_pilot)
    );
  end else begin : g_input_ports
    assign beat_valid = in_valid;
    assign beat_index = in_index;
    assign beat_sample_re = in_sample_re;
    assign beat_sample_im = in_sample_im;
    assign beat_decision = in_decision;
    assign beat_pilot = in_pilot;
  end

  // Align the beats and run the pipeline
  logic [8:0] stage_valid;
  logic history_read;
  logic [INDEX_BITS-1:0] history_address;
  logic [INDEX_BITS-1:0] index_s0;
  logic [DECISION_BITS-1:0] decision_s2;
  logic first_s2;
  logic last_s2;
  logic leak_s2;
  logic signed [SAMPLE_BITS-1:0] sample_re_s3;
  logic signed [SAMPLE_BITS-1:0] sample_im_s3;
  logic signed [DECISION_BITS-1:0] decision_s3;
  logic signed [DECISION_BITS-1:0] decision_prev_s3;
  logic signed [DECISION_BITS-1:0] decision_next_s3;
  logic hold_s4;
  logic freeze_s6;
  logic [STEP_FIELD_BITS-1:0] step_s6;
  logic [INDEX_BITS-1:0] index_s8;

  condor_ce_aligner u_aligner (
    .clk              (core_clk),
    .rst_n            (core_pipe_rst_n),
    .scan_en          (scan_en),
    .in_valid         (beat_valid),
    .in_index         (beat_index),
    .in_sample_re     (beat_sample_re),
    .in_sample_im     (beat_sample_im),
    .in_decision      (beat_decision),
    .in_pilot         (beat_pilot),
    .init_busy        (init_busy),
    .active_mode      (active_mode),
    .active_step      (active_step),
    .active_notch     (active_notch),
    .beat0_accept     (beat0_accept),
    .squash           (squash),
    .squash_s8        (squash_s8),
    .stage_valid      (stage_valid),
    .history_read     (history_read),
    .history_address  (history_address),
    .index_s0         (index_s0),
    .decision_s2      (decision_s2),
    .first_s2         (first_s2),
    .last_s2          (last_s2),
    .leak_s2          (leak_s2),
    .sample_re_s3     (sample_re_s3),
    .sample_im_s3     (sample_im_s3),
    .decision_s3      (decision_s3),
    .decision_prev_s3 (decision_prev_s3),
    .decision_next_s3 (decision_next_s3),
    .hold_s4          (hold_s4),
    .freeze_s6        (freeze_s6),
    .step_s6          (step_s6),
    .index_s8         (index_s8)
  );

  // Read and rewrite the decision history
  logic [2*DECISION_BITS-1:0] history_s3;
  logic [2*DECISION_BITS-1:0] history_prev_s3;
  logic [2*DECISION_BITS-1:0] history_next_s3;
  logic [SET_BITS-1:0] set_s8;

  condor_ce_decision_store u_decision_store (
    .clk             (core_clk),
    .rst_n           (core_pipe_rst_n),
    .scan_en         (scan_en),
    .stage_valid     (stage_valid),
    .squash_s8       (squash_s8),
    .history_read    (history_read),
    .history_address (history_address),
    .first_s2        (first_s2),
    .last_s2         (last_s2),
    .leak_s2         (leak_s2),
    .decision_s2     (decision_s2),
    .index_s8        (index_s8),
    .init_busy       (init_busy),
    .init_address    (init_address),
    .history_s3      (history_s3),
    .history_prev_s3 (history_prev_s3),
    .history_next_s3 (history_next_s3)
  );

  // Read and write the coefficients
  logic [SET_BITS-1:0] coef_s3;

  condor_ce_coef_store #(
    .LEAK_TERMS (LEAK_TERMS)
  ) u_coef_store (
    .clk          (core_clk),
    .rst_n        (core_pipe_rst_n),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .squash_s8    (squash_s8),
    .index_s0     (index_s0),
    .index_s8     (index_s8),
    .set_s8       (set_s8),
    .init_busy    (init_busy),
    .init_address (init_address),
    .coef_s3      (coef_s3)
  );

  // Order the decisions as the terms of the set
  // Entry 0 multiplies the gain and entry 1+j multiplies leakage term c_j.
  logic signed [DECISION_BITS-1:0] window_s3 [0:8];
  logic signed [DECISION_BITS-1:0] decisions_s3 [0:LEAK_TERMS];

  assign window_s3[0] = decision_s3;
  assign window_s3[1] = decision_prev_s3;
  assign window_s3[2] = decision_next_s3;
  assign window_s3[3] = history_s3[DECISION_BITS-1:0];
  assign window_s3[4] = history_prev_s3[DECISION_BITS-1:0];
  assign window_s3[5] = history_next_s3[DECISION_BITS-1:0];
  assign window_s3[6] = history_s3[2*DECISION_BITS-1:DECISION_BITS];
  assign window_s3[7] = history_prev_s3[2*DECISION_BITS-1:DECISION_BITS];
  assign window_s3[8] = history_next_s3[2*DECISION_BITS-1:DECISION_BITS];

  for (genvar term = 0; term <= LEAK_TERMS; term++) begin : g_decision
    assign decisions_s3[term] = window_s3[term];
  end

  // Predict the sample and take the error
  logic signed [ERROR_BITS-1:0] error_re_s6;
  logic signed [ERROR_BITS-1:0] error_im_s6;

  condor_ce_prediction #(
    .LEAK_TERMS (LEAK_TERMS)
  ) u_prediction (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid[8:3]),
    .coef_s3      (coef_s3),
    .sample_re_s3 (sample_re_s3),
    .sample_im_s3 (sample_im_s3),
    .decision_s3  (decisions_s3),
    .error_re_s6  (error_re_s6),
    .error_im_s6  (error_im_s6)
  );

  // Refine the set
  condor_ce_update #(
    .LEAK_TERMS  (LEAK_TERMS),
    .SHIFT_STAGE (SHIFT_STAGE)
  ) u_update (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[8:3]),
    .coef_s3     (coef_s3),
    .decision_s3 (decisions_s3),
    .hold_s4     (hold_s4),
    .error_re_s6 (error_re_s6),
    .error_im_s6 (error_im_s6),
    .freeze_s6   (freeze_s6),
    .step_s6     (step_s6),
    .set_s8      (set_s8)
  );

  // Drive the east edge
  condor_ce_output_bank #(
    .LEAK_TERMS (LEAK_TERMS)
  ) u_output_bank (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .out_clear (core_out_clear),
    .load      (stage_valid[8]),
    .squash_s8 (squash_s8),
    .index_s8  (index_s8),
    .set_s8    (set_s8),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_coef  (out_coef)
  );

endmodule
