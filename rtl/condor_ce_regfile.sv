// Control and status registers
module condor_ce_regfile
  import condor_ce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic access_valid,
  input  logic access_we,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  input  logic beat0_accept,
  input  logic init_busy,
  input  logic sequence_error_set,
  output logic [2:0] active_mode,
  output logic [15:0] active_step,
  output logic [SUBBANDS-1:0] active_notch,
  output logic commit_pending
);

  localparam int NOTCH_WORDS = SUBBANDS / 32;
  localparam logic [15:0] MODE_ADDRESS = 16'h0000;
  localparam logic [15:0] STEP_ADDRESS = 16'h0001;
  localparam logic [15:0] COMMIT_ADDRESS = 16'h0002;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0003;
  localparam logic [11:0] NOTCH_PAGE = 12'h001;
  localparam logic [2:0] MODE_RESET = 3'b011;
  localparam logic [15:0] STEP_RESET = 16'h8764;

  logic write;
  logic notch_select;
  logic mode_write;
  logic step_write;
  logic commit_write;
  logic error_clear;
  logic [NOTCH_WORDS-1:0] notch_write;
  logic commit_load;
  logic sequence_error;
  logic [2:0] shadow_mode;
  logic [15:0] shadow_step;
  logic [NOTCH_WORDS-1:0][31:0] shadow_notch;
  logic [31:0] read_data;
  logic mode_clk;
  logic step_clk;
  logic control_clk;
  logic read_clk;

  // decode writes
  assign write = access_valid && access_we;
  assign notch_select = access_addr[15:4] == NOTCH_PAGE;
  assign mode_write = write && access_addr == MODE_ADDRESS;
  assign step_write = write && access_addr == STEP_ADDRESS;
  assign commit_write = write && access_addr == COMMIT_ADDRESS && access_wdata[0];
  assign error_clear = write && access_addr == STATUS_ADDRESS && access_wdata[2];

  for (genvar word = 0; word < NOTCH_WORDS; word++) begin : g_notch_decode
    assign notch_write[word] = write && notch_select && access_addr[3:0] == word;
  end

  // hold the shadow mode
  condor_ce_clock_gate u_mode_gate (
    .clk       (clk),
    .enable    (mode_write),
    .scan_en   (scan_en),
    .gated_clk (mode_clk)
  );

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_mode <= MODE_RESET;
    end else begin
      shadow_mode <= access_wdata[2:0];
    end
  end

  // hold the shadow step exponents
  condor_ce_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_write),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_step <= STEP_RESET;
    end else begin
      shadow_step <= access_wdata[15:0];
    end
  end

  // hold the shadow notch mask
  for (genvar word = 0; word < NOTCH_WORDS; word++) begin : g_shadow_notch

    logic word_clk;
    logic [31:0] value;

    condor_ce_clock_gate u_gate (
      .clk       (clk),
      .enable    (notch_write[word]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_wdata;
      end
    end

    assign shadow_notch[word] = value;

  end

  // Copy the shadow set when a beat 0 is accepted with a commit pending. A
  // COMMIT write in the same cycle leaves the commit pending for the next
  // beat 0, and a shadow write in that cycle is not part of the copy.
  assign commit_load = beat0_accept && commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_write || (commit_pending && !beat0_accept);
    end
  end

  // Let an abort win over a clear in the same cycle, so that no error is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_error <= 1'b0;
    end else begin
      sequence_error <= sequence_error_set || (sequence_error && !error_clear);
    end
  end

  // load the active mode and step exponents
  condor_ce_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (commit_load),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_mode <= MODE_RESET;
      active_step <= STEP_RESET;
    end else begin
      active_mode <= shadow_mode;
      active_step <= shadow_step;
    end
  end

  // load the active notch mask
  for (genvar word = 0; word < NOTCH_WORDS; word++) begin : g_active_notch

    logic word_clk;
    logic [31:0] value;

    condor_ce_clock_gate u_gate (
      .clk       (clk),
      .enable    (commit_load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= shadow_notch[word];
      end
    end

    assign active_notch[32*word +: 32] = value;

  end

  // select the read data
  always_comb begin
    read_data = '0;
    if (notch_select) begin
      read_data = shadow_notch[access_addr[3:0]];
    end
    case (access_addr)
      MODE_ADDRESS: read_data = {29'b0, shadow_mode};
      STEP_ADDRESS: read_data = {16'b0, shadow_step};
      COMMIT_ADDRESS: read_data = {31'b0, commit_pending};
      STATUS_ADDRESS: read_data = {29'b0, sequence_error, init_busy, commit_pending};
      default: ;
    endcase
  end

  // Load the read data on every access. A write returns the contents from
  // before the write.
  condor_ce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= read_data;
  end

endmodule
