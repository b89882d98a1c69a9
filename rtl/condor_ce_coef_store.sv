// Coefficient store
module condor_ce_coef_store
  import condor_ce_pkg::*;
#(
  parameter int LEAK_TERMS = 8,
  localparam int SET_BITS = set_bits(LEAK_TERMS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // pipeline control
  input  logic [8:0] stage_valid,
  input  logic squash_s8,

  // read at launch, write after the update
  input  logic [INDEX_BITS-1:0] index_s0,
  input  logic [INDEX_BITS-1:0] index_s8,
  input  logic [SET_BITS-1:0] set_s8,

  // initializer
  input  logic init_busy,
  input  logic [INDEX_BITS-1:0] init_address,

  output logic [SET_BITS-1:0] coef_s3
);

  localparam int BANKS = coef_banks(LEAK_TERMS);
  localparam int WORD_BITS = RAM_WORD_BITS * BANKS;
  localparam logic [RAM_WORD_BITS-1:0] UNITY_GAIN = RAM_WORD_BITS'(1 << FRACTION_BITS);

  logic [WORD_BITS-1:0] set_words;
  logic [WORD_BITS-1:0] coef_words;
  logic write_load;

  // Pad the set to whole macro words
  always_comb begin
    set_words = '0;
    set_words[SET_BITS-1:0] = set_s8;
  end

  assign coef_s3 = coef_words[SET_BITS-1:0];
  assign write_load = stage_valid[8] | init_busy;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    localparam logic [RAM_WORD_BITS-1:0] INIT_WORD = (bank == 0) ? UNITY_GAIN : '0;

    logic [RAM_WORD_BITS-1:0] read_data;
    logic [RAM_WORD_BITS-1:0] read_s2;
    logic [RAM_WORD_BITS-1:0] coef_word_s3;
    logic write_enable_s9;
    logic [INDEX_BITS-1:0] write_address_s9;
    logic [RAM_WORD_BITS-1:0] write_data_s9;
    logic clock_s2;
    logic clock_s3;
    logic clock_s9;

    // Coefficient macro
    condor_ce_coef_ram u_ram (
      .clk           (clk),
      .read_enable   (stage_valid[0]),
      .read_address  (index_s0),
      .read_data     (read_data),
      .write_enable  (write_enable_s9),
      .write_address (write_address_s9),
      .write_data    (write_data_s9)
    );

    // Flag a read and a write of one word in one cycle
    // The macro has no conflict handling, and its model returns the old word without a warning. The check starts
    // after the first reset, because the pipeline reset comes from a flop and the ports hold no state before it.
`ifndef SYNTHESIS
    bit reset_seen = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) reset_seen <= 1'b1;
      if (rst_n && reset_seen)
        assert (!(stage_valid[0] && write_enable_s9 && index_s0 == write_address_s9))
          else $error("port A and port B address word %0d in one cycle", write_address_s9);
    end
`endif

    // Capture read data at the macro pins
    condor_ce_clock_gate u_gate_s2 (
      .clk       (clk),
      .enable    (stage_valid[1]),
      .scan_en   (scan_en),
      .gated_clk (clock_s2)
    );

    always_ff @(posedge clock_s2) begin
      read_s2 <= read_data;
    end

    // Transport to the datapath
    condor_ce_clock_gate u_gate_s3 (
      .clk       (clk),
      .enable    (stage_valid[2]),
      .scan_en   (scan_en),
      .gated_clk (clock_s3)
    );

    always_ff @(posedge clock_s3) begin
      coef_word_s3 <= read_s2;
    end

    assign coef_words[bank*RAM_WORD_BITS +: RAM_WORD_BITS] = coef_word_s3;

    // Load the write registers beside the macro
    condor_ce_clock_gate u_gate_s9 (
      .clk       (clk),
      .enable    (write_load),
      .scan_en   (scan_en),
      .gated_clk (clock_s9)
    );

    always_ff @(posedge clock_s9) begin
      write_address_s9 <= init_busy ? init_address : index_s8;
      write_data_s9 <= init_busy ? INIT_WORD : set_words[bank*RAM_WORD_BITS +: RAM_WORD_BITS];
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

  end

endmodule
