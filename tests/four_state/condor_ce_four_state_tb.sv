// Condor-CE four-state testbench
`timescale 1ns/1ps

module condor_ce_four_state_tb;

  import condor_ce_pkg::*;

  localparam int SET_BITS = set_bits(8);
  localparam realtime CORE_PERIOD = 8.0;
  localparam realtime CFG_PERIOD = 20.0;
  localparam realtime CFG_PHASE = 3.3;
  localparam int RESET_CFG_CYCLES = 10;
  localparam int INIT_WAIT_CYCLES = 600;
  localparam int SHORT_SYMBOL_BEATS = 40;
  localparam int RUN_CORE_CYCLES = 3000;
  localparam int ACK_TIMEOUT_CYCLES = 64;
  localparam int REPORT_LIMIT = 10;
  localparam logic [15:0] MODE_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0003;

  // Ports, all inputs at known values from the start
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [8:0] in_index = '0;
  logic [11:0] in_sample_re = '0;
  logic [11:0] in_sample_im = '0;
  logic [4:0] in_decision = 5'd1;
  logic in_pilot = 1'b0;
  wire out_valid;
  wire [8:0] out_index;
  wire [SET_BITS-1:0] out_coef;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  condor_ce dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in_valid     (in_valid),
    .in_index     (in_index),
    .in_sample_re (in_sample_re),
    .in_sample_im (in_sample_im),
    .in_decision  (in_decision),
    .in_pilot     (in_pilot),
    .out_valid    (out_valid),
    .out_index    (out_index),
    .out_coef     (out_coef),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  initial forever #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // Failures
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT) $display("four_state: FAIL %0.1f ns: %s", $realtime, text);
  endfunction

  // Outputs that must never be X or Z once the reset has acted
  typedef enum int {OUT_VALID, OUT_INDEX, OUT_COEF_VALID, REG_ACK, REG_RDATA_ACK, CHECKED} checked_t;
  string checked_name [CHECKED] = '{"out_valid", "out_index", "out_coef while out_valid is high", "reg_ack",
                                    "reg_rdata while reg_ack is high"};
  int unknown_edges [CHECKED] = '{0, 0, 0, 0, 0};
  realtime unknown_first [CHECKED];
  realtime unknown_last [CHECKED];

  function automatic void unknown(checked_t which, string value);
    if (unknown_edges[which] == 0) unknown_first[which] = $realtime;
    unknown_edges[which]++;
    unknown_last[which] = $realtime;
    fail($sformatf("%s is %s", checked_name[which], value));
  endfunction

  // Sampling windows, opened once the reset has acted in each domain
  bit check_core = 0;
  bit check_cfg = 0;
  int core_edges = 0;
  int cfg_edges = 0;
  int valid_beats = 0;
  realtime first_beat = -1.0;
  int coef_x_idle = 0;
  int coef_known_idle = 0;
  realtime coef_x_last = -1.0;
  int rdata_x_idle = 0;
  int rdata_known_idle = 0;

  // Sample the core_clk outputs at every rising edge
  always @(posedge core_clk) begin
    if (check_core) begin
      core_edges++;
      if ($isunknown(out_valid)) unknown(OUT_VALID, $sformatf("%b", out_valid));
      if ($isunknown(out_index)) unknown(OUT_INDEX, $sformatf("%b while out_valid is %b", out_index, out_valid));
      if (out_valid === 1'b1) begin
        valid_beats++;
        if (first_beat < 0) first_beat = $realtime;
        if ($isunknown(out_coef)) unknown(OUT_COEF_VALID, "partly X or Z");
      end else if ($isunknown(out_coef)) begin
        coef_x_idle++;
        coef_x_last = $realtime;
      end else begin
        coef_known_idle++;
      end
    end
  end

  // Sample the cfg_clk outputs at every rising edge
  always @(posedge cfg_clk) begin
    if (check_cfg) begin
      cfg_edges++;
      if ($isunknown(reg_ack)) unknown(REG_ACK, $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown(REG_RDATA_ACK, $sformatf("%h", reg_rdata));
      if (reg_ack !== 1'b1) begin
        if ($isunknown(reg_rdata)) rdata_x_idle++;
        else rdata_known_idle++;
      end
    end
  end

  // Resets
  // With +reset_x the resets are driven to X instead of low, which must fail.
  bit reset_x = 0;

  task automatic apply_resets();
    logic level = reset_x ? 1'bx : 1'b0;
    #(5 * CFG_PERIOD + 1.7);
    core_rst_n = level;
    cfg_rst_n = level;
    $display("four_state: both resets driven to %b at %0.1f ns", level, $realtime);

    // Open the windows once the reset has acted: cfg_clk at once, core_clk after two edges
    @(posedge cfg_clk);
    check_cfg = 1;
    repeat (2) @(posedge core_clk);
    #1;
    check_core = 1;

    #(RESET_CFG_CYCLES * CFG_PERIOD);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("four_state: both resets released at %0.1f ns", $realtime);
  endtask

  // Register access, four-phase on cfg_clk
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack within %0d cfg_clk cycles for address %h", waited, address));
    else if (write) $display("four_state: write of address %h acknowledged after %0d cfg_clk cycles", address, waited);
    else $display("four_state: read of address %h acknowledged after %0d cfg_clk cycles, reg_rdata %h", address,
                  waited, reg_rdata);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack still high %0d cfg_clk cycles after the request fell", waited));
  endtask

  // Beats of one symbol, back to back from index 0
  int unsigned random_state = 32'h5eed_1234;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic send_symbol(input int beats);
    for (int index = 0; index < beats; index++) begin
      @(negedge core_clk);
      in_valid = 1'b1;
      in_index = 9'(index);
      in_sample_re = 12'($signed(random32() % 301) - 150);
      in_sample_im = 12'($signed(random32() % 301) - 150);
      in_decision = 5'(2 * (random32() % 16) - 15);
      in_pilot = 1'b0;
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_index = '0;
  endtask

  // Watchdog
  initial begin
    #((RUN_CORE_CYCLES + 2000) * CORE_PERIOD);
    fail("watchdog expired");
    $display("FOUR STATE FAIL watchdog");
    $finish;
  end

  // Sequence
  initial begin
    reset_x = $test$plusargs("reset_x");
    apply_resets();

    // Wait for the initialization sweep
    repeat (INIT_WAIT_CYCLES) @(posedge core_clk);
    $display("four_state: initialization sweep over at %0.1f ns", $realtime);

    register_access(1'b1, MODE_ADDRESS, 32'h3);

    $display("four_state: short symbol of %0d beats at %0.1f ns", SHORT_SYMBOL_BEATS, $realtime);
    send_symbol(SHORT_SYMBOL_BEATS);
    repeat (20) @(posedge core_clk);

    $display("four_state: full symbol of %0d beats at %0.1f ns", SUBBANDS, $realtime);
    send_symbol(SUBBANDS);
    repeat (20) @(posedge core_clk);

    register_access(1'b0, STATUS_ADDRESS, 32'h0);

    while (core_edges < RUN_CORE_CYCLES) @(posedge core_clk);
    #1;

    // Summary
    $display("four_state: %0d core_clk and %0d cfg_clk edges sampled after the reset acted", core_edges, cfg_edges);
    $display("four_state: %0d out_valid beats, the first at %0.1f ns", valid_beats, first_beat);
    for (int which = 0; which < CHECKED; which++) begin
      if (unknown_edges[which] > 0)
        $display("four_state: FAIL %s X or Z at %0d edges, from %0.1f to %0.1f ns", checked_name[which],
                 unknown_edges[which], unknown_first[which], unknown_last[which]);
      else
        $display("four_state: %s never X or Z", checked_name[which]);
    end
    if (coef_x_idle > 0)
      $display("four_state: out_coef X while out_valid low at %0d edges, the last at %0.1f ns (allowed), known at %0d",
               coef_x_idle, coef_x_last, coef_known_idle);
    else
      $display("four_state: out_coef never X while out_valid low");
    $display("four_state: reg_rdata X while reg_ack low at %0d cfg_clk edges (allowed), known at %0d", rdata_x_idle,
             rdata_known_idle);
    if (valid_beats < SUBBANDS) fail($sformatf("only %0d out_valid beats, at least %0d expected", valid_beats, SUBBANDS));

    if (failures == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL %0d failures", failures);
    $finish;
  end

endmodule
