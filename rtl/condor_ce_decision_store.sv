// Decision store
module condor_ce_decision_store
  import condor_ce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // pipeline control
  input  logic [8:0] stage_valid,
  input  logic squash_s8,

  // read-ahead from the aligner
  input  logic history_read,
  input  logic [INDEX_BITS-1:0] history_address,

  // subband fields
  input  logic first_s2,
  input  logic last_s2,
  input  logic leak_s2,
  input  logic [DECISION_BITS-1:0] decision_s2,
  input  logic [INDEX_BITS-1:0] index_s8,

  // initializer
  input  logic init_busy,
  input  logic [INDEX_BITS-1:0] init_address,

  // history window, {d(t-2), d(t-1)} for k, k-1 and k+1
  output logic [2*DECISION_BITS-1:0] history_s3,
  output logic [2*DECISION_BITS-1:0] history_prev_s3,
  output logic [2*DECISION_BITS-1:0] history_next_s3
);

  localparam int PAIR_BITS = 2 * DECISION_BITS;

  logic [HISTORY_BITS-1:0] read_data;
  logic write_enable_s9;
  logic [INDEX_BITS-1:0] write_address_s9;
  logic [PAIR_BITS-1:0] write_pair_s9;

  // Decision macro
  condor_ce_decision_ram u_ram (
    .clk           (clk),
    .read_enable   (history_read),
    .read_address  (history_address),
    .read_data     (read_data),
    .write_enable  (write_enable_s9),
    .write_address (write_address_s9),
    .write_data    ({{(HISTORY_BITS-PAIR_BITS){1'b0}}, write_pair_s9})
  );

  // Flag a read and a write of one word in one cycle
  // The macro has no conflict handling, and its model returns the old word without a warning. The check starts
  // after the first reset, because the pipeline reset comes from a flop and the ports hold no state before it.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (rst_n && reset_seen)
      assert (!(history_read && write_enable_s9 && history_address == write_address_s9))
        else $error("port A and port B address word %0d in one cycle", write_address_s9);
  end
`endif

  // Capture the history of subband k at launch
  // The pin still holds the word read with the previous beat, or address 0 read while waiting.
  logic [PAIR_BITS-1:0] history_s1;
  logic clock_s1;

  condor_ce_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (clock_s1)
  );

  always_ff @(posedge clock_s1) begin
    history_s1 <= read_data[PAIR_BITS-1:0];
  end

  // Capture the history of subband k+1
  logic [PAIR_BITS-1:0] history_s2;
  logic [PAIR_BITS-1:0] history_next_s2;
  logic clock_s2;

  condor_ce_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (clock_s2)
  );

  always_ff @(posedge clock_s2) begin
    history_s2 <= history_s1;
    history_next_s2 <= read_data[PAIR_BITS-1:0];
  end

  // Keep a copy of word 0
  // A beat 0 that breaks a running symbol reads the macro at the aborted symbol's next address, and the aborted
  // symbol's subband 0 can write word 0 in that same cycle. Every subband 0 therefore takes its history from this
  // copy, which holds the last write of word 0, the sweep's included.
  logic [PAIR_BITS-1:0] word0_pair;
  logic word0_load;
  logic clock_word0;

  assign word0_load = write_enable_s9 & (write_address_s9 == '0);

  condor_ce_clock_gate u_gate_word0 (
    .clk       (clk),
    .enable    (word0_load),
    .scan_en   (scan_en),
    .gated_clk (clock_word0)
  );

  always_ff @(posedge clock_word0) begin
    word0_pair <= write_pair_s9;
  end

  logic [PAIR_BITS-1:0] history_word_s2;

  assign history_word_s2 = first_s2 ? word0_pair : history_s2;

  // Complete the window and zero the unused terms
  // With leakage off the whole symbol is zeroed, so the zeroed center word can still feed the next k-1 term.
  logic [PAIR_BITS-1:0] write_pair_s3;
  logic clock_s3;

  condor_ce_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (clock_s3)
  );

  always_ff @(posedge clock_s3) begin
    history_s3 <= leak_s2 ? history_word_s2 : '0;
    history_prev_s3 <= (first_s2 | ~leak_s2) ? '0 : history_s3;
    history_next_s3 <= (last_s2 | ~leak_s2) ? '0 : history_next_s2;
    write_pair_s3 <= {history_word_s2[DECISION_BITS-1:0], decision_s2};
  end

  // Carry the shifted history to s8
  logic [PAIR_BITS-1:0] write_pair_s4;
  logic [PAIR_BITS-1:0] write_pair_s5;
  logic [PAIR_BITS-1:0] write_pair_s6;
  logic [PAIR_BITS-1:0] write_pair_s7;
  logic [PAIR_BITS-1:0] write_pair_s8;
  logic clock_s4;
  logic clock_s5;
  logic clock_s6;
  logic clock_s7;
  logic clock_s8;

  condor_ce_clock_gate u_gate_s4 (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (clock_s4)
  );

  condor_ce_clock_gate u_gate_s5 (
    .clk       (clk),
    .enable    (stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (clock_s5)
  );

  condor_ce_clock_gate u_gate_s6 (
    .clk       (clk),
    .enable    (stage_valid[5]),
    .scan_en   (scan_en),
    .gated_clk (clock_s6)
  );

  condor_ce_clock_gate u_gate_s7 (
    .clk       (clk),
    .enable    (stage_valid[6]),
    .scan_en   (scan_en),
    .gated_clk (clock_s7)
  );

  condor_ce_clock_gate u_gate_s8 (
    .clk       (clk),
    .enable    (stage_valid[7]),
    .scan_en   (scan_en),
    .gated_clk (clock_s8)
  );

  always_ff @(posedge clock_s4) begin
    write_pair_s4 <= write_pair_s3;
  end

  always_ff @(posedge clock_s5) begin
    write_pair_s5 <= write_pair_s4;
  end

  always_ff @(posedge clock_s6) begin
    write_pair_s6 <= write_pair_s5;
  end

  always_ff @(posedge clock_s7) begin
    write_pair_s7 <= write_pair_s6;
  end

  always_ff @(posedge clock_s8) begin
    write_pair_s8 <= write_pair_s7;
  end

  // Load the write registers beside the macro
  logic write_load;
  logic clock_s9;

  assign write_load = stage_valid[8] | init_busy;

  condor_ce_clock_gate u_gate_s9 (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (clock_s9)
  );

  always_ff @(posedge clock_s9) begin
    write_address_s9 <= init_busy ? init_address : index_s8;
    write_pair_s9 <= init_busy ? '0 : write_pair_s8;
  end

  // Keep this write enable beside its own macro
  // The copies have the same input, and synthesis would otherwise merge them into one flop that drives every macro.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_s9 <= 1'b0;
    end else begin
      write_enable_s9 <= init_busy | (stage_valid[8] & ~squash_s8);
    end
  end

endmodule
