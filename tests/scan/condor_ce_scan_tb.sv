// Condor-CE scan shift testbench
`timescale 1ns/1ps

module condor_ce_scan_tb;

  localparam int CHAINS = 8;
  localparam int CFG_CHAIN = 7;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 4096;
  localparam realtime PERIOD = 40.0;
  localparam int REPORT_LIMIT = 8;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Hold the block in shift with both resets released
  condor_ce dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .in_valid     (1'b0),
    .in_index     (9'd0),
    .in_sample_re (12'd0),
    .in_sample_im (12'd0),
    .in_decision  (5'd0),
    .in_pilot     (1'b0),
    .out_valid    (),
    .out_index    (),
    .out_coef     (),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b1),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int unsigned random_state = 32'h1f2e_3d4c;
  int failures = 0;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // Find the shift count at which the tail of a chain's output matches its input
  function automatic int emerging_length(int chain, int cycles);
    for (int shifts = 1; shifts < cycles - MARGIN / 2; shifts++) begin
      bit match = 1;
      for (int cycle = cycles - MARGIN / 2; cycle < cycles; cycle++)
        if (seen[chain][cycle] != sent[chain][cycle - shifts + 1]) match = 0;
      if (match) return shifts;
    end
    return -1;
  endfunction

  // Shift the chains of the running clocks and hold the others
  task automatic shift(string name, bit run_core, bit run_cfg);
    bit running [CHAINS];
    bit held_value [CHAINS];
    int cycles = 0;
    string clocks = "";

    for (int chain = 0; chain < CHAINS; chain++) begin
      running[chain] = (chain == CFG_CHAIN) ? run_cfg : run_core;
      held_value[chain] = scan_out[chain];
      if (running[chain] && length[chain] + MARGIN > cycles) cycles = length[chain] + MARGIN;
    end
    if (run_core) clocks = {clocks, " core_clk"};
    if (run_cfg) clocks = {clocks, " cfg_clk"};
    $display("scan: phase %s, %0d cycles of %0.1f ns on%s", name, cycles, PERIOD, clocks);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = random_bit();
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2);
      if (run_core) core_clk = 1'b1;
      if (run_cfg) cfg_clk = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (!running[chain] && scan_out[chain] != held_value[chain]) begin
          failures++;
          if (failures <= REPORT_LIMIT)
            $display("scan: FAIL phase %s chain %0d moved at cycle %0d although its clock is stopped",
                     name, chain, cycle);
        end
      end
      #(PERIOD / 4);
      core_clk = 1'b0;
      cfg_clk = 1'b0;
    end

    // Compare each running chain's output with its input, delayed by the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = 0;
      int first_error = -1;
      if (!running[chain]) continue;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle - length[chain] + 1]) begin
          errors++;
          if (first_error < 0) first_error = cycle;
        end
      end
      if (errors == 0) begin
        $display("scan: phase %s chain %0d length %0d, %0d bits out after exactly %0d shifts", name, chain,
                 length[chain], cycles - length[chain] + 1, length[chain]);
      end else begin
        int shifts = emerging_length(chain, cycles);
        failures++;
        $display("scan: FAIL phase %s chain %0d length %0d, %0d of %0d bits wrong, first at cycle %0d",
                 name, chain, length[chain], errors, cycles - length[chain] + 1, first_error);
        if (shifts < 0) $display("scan: FAIL phase %s chain %0d output follows its input at no shift count",
                                 name, chain);
        else $display("scan: FAIL phase %s chain %0d output follows its input after %0d shifts", name, chain,
                      shifts);
      end
    end
  endtask

  initial begin
    // Read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] + MARGIN > MAX_CYCLES) begin
        $display("scan: FAIL no usable +length%0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
    end

    // Shift each domain alone, then both together
    #(PERIOD);
    shift("cfg_alone", 1'b0, 1'b1);
    shift("core_alone", 1'b1, 1'b0);
    shift("both", 1'b1, 1'b1);

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d failures", failures);
    $finish;
  end

endmodule
