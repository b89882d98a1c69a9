// Condor-CE directed testbench
`timescale 1ns/1ps

module condor_ce_directed_tb;

  import condor_ce_model_pkg::*;

  // run settings
  string test_name;
  int seed;
  real core_period;
  real cfg_period;
  real cfg_phase;
  real watchdog_us;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [8:0] in_index = '0;
  logic [11:0] in_sample_re = '0;
  logic [11:0] in_sample_im = '0;
  logic [4:0] in_decision = '0;
  logic in_pilot = 1'b0;
  logic out_valid;
  logic [8:0] out_index;
  logic [SET_BITS-1:0] out_coef;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  condor_ce_model model;
  longint cycle = 0;

  // The pipeline leaves a core reset at the third core_clk edge after
  // core_rst_n rises, and the sweep then takes one cycle per address.
  localparam int RELEASE_EDGES = 3;
  localparam int RESET_CFG_CYCLES = 9;
  localparam int ACK_TIMEOUT_CYCLES = 64;
  localparam int ERROR_LIMIT = 20;

  // Random numbers
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic int random_decision();
    return 2 * random_range(-8, 7) + 1;
  endfunction

  // Errors and finish
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1) first_error = text;
    if (error_count <= ERROR_LIMIT) $display("ERROR %0t ns: %s", $realtime, text);
  endfunction

  int checked_beats = 0;

  task automatic finish_bench();
    $display("summary: %0d output beats checked, %0d beats accepted, %0d dropped, %0d aborts, %0d subbands squashed",
             checked_beats, model.accepted_beats, model.dropped_beats, model.aborts, model.squashed);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish(0);
  endtask

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  endtask

  task automatic run_cfg_clock();
    #(cfg_phase);
    forever begin
      cfg_clk = !cfg_clk;
      #(cfg_period / 2.0);
    end
  endtask

  // Planned beats
  // Each beat names the cycle in which it is at the ports. A boundary beat 0
  // must find the commit pending and no register transfer in flight.
  typedef struct {
    longint at;
    int index;
    bit pilot;
    int decision;
    int sample_re;
    int sample_im;
    bit boundary;
  } beat_t;

  beat_t plan[$];
  longint last_planned = 0;

  int channel_re[SUBBANDS];
  int channel_im[SUBBANDS];

  function automatic void new_channel();
    for (int k = 0; k < SUBBANDS; k++) begin
      channel_re[k] = random_range(-60, 60);
      channel_im[k] = random_range(-60, 60);
    end
  endfunction

  function automatic int clamp_sample(longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return int'(value);
  endfunction

  function automatic void plan_beat(longint at, int index, bit pilot, int decision, int sample_re, int sample_im,
                                    bit boundary = 0);
    beat_t beat;
    if (at <= cycle + 1 || at <= last_planned)
      fail($sformatf("cycle %0d: beat %0d planned for cycle %0d, too late", cycle, index, at));
    beat.at = at;
    beat.index = index;
    beat.pilot = pilot;
    beat.decision = decision;
    beat.sample_re = sample_re;
    beat.sample_im = sample_im;
    beat.boundary = boundary;
    plan.push_back(beat);
    last_planned = at;
  endfunction

  function automatic void plan_data_beat(longint at, int index, bit pilot_allowed = 1);
    int decision;
    bit pilot;
    decision = random_decision();
    pilot = pilot_allowed && random_range(0, 9) == 0;
    plan_beat(at, index, pilot, decision,
              clamp_sample(channel_re[index] * decision + random_range(-30, 30)),
              clamp_sample(channel_im[index] * decision + random_range(-30, 30)));
  endfunction

  // Plan beats first to first + count - 1, cadence 0 meaning one or two cycles at random
  function automatic longint plan_burst(longint at, int first, int count, int cadence);
    for (int k = first; k < first + count; k++) begin
      if (k > first) at += (cadence == 0) ? random_range(1, 2) : cadence;
      plan_data_beat(at, k);
    end
    return at;
  endfunction

  // Drive the ports and check the outputs
  bit checks_on = 0;
  bit transfer_busy = 0;
  int transfer_address = 0;
  bit transfer_write = 0;
  longint beat0_accepted_at = -1;
  logic [15:0] beat0_step = '0;

  // one subband whose completion a test watches
  int watch_index = -1;
  int watch_symbol = -1;
  longint watch_at = -1;
  coef_set_t watch_set;

  function automatic void check_model_fault();
    if (model.fault != "") begin
      fail($sformatf("cycle %0d: stimulus or model: %s", cycle, model.fault));
      model.fault = "";
    end
  endfunction

  function automatic string set_difference(coef_set_t expected, coef_set_t got);
    string text;
    text = "";
    for (int term = 0; term < TERMS; term++)
      for (int part = 0; part < 2; part++)
        if (coef_get(expected, term, part[0]) != coef_get(got, term, part[0]))
          text = {text, $sformatf(" %s.%s expected %0d got %0d", term == 0 ? "gain" : $sformatf("c%0d", term - 1),
                                  part == 0 ? "re" : "im", coef_get(expected, term, part[0]),
                                  coef_get(got, term, part[0]))};
    return text;
  endfunction

  function automatic void check_outputs();
    expected_t expected;
    expected = model.output_due(cycle);
    check_model_fault();
    if (expected.valid && expected.index == watch_index && expected.symbol == watch_symbol) begin
      watch_at = cycle;
      watch_set = expected.set;
    end
    if (!checks_on) return;
    if (expected.valid) begin
      if (out_valid !== 1'b1)
        fail($sformatf("cycle %0d: subband %0d of symbol %0d (beat at cycle %0d) missing, out_valid %b",
                       cycle, expected.index, expected.symbol, expected.accept_cycle, out_valid));
      else if (out_index !== 9'(expected.index))
        fail($sformatf("cycle %0d: expected subband %0d of symbol %0d (beat at cycle %0d), got index %0d",
                       cycle, expected.index, expected.symbol, expected.accept_cycle, out_index));
      else if (out_coef !== expected.set)
        fail($sformatf("cycle %0d: subband %0d of symbol %0d (beat at cycle %0d) set differs:%s",
                       cycle, expected.index, expected.symbol, expected.accept_cycle,
                       set_difference(expected.set, out_coef)));
      else
        checked_beats++;
    end else if (out_valid !== 1'b0) begin
      fail($sformatf("cycle %0d: out_valid %b with index %0d when no subband is due", cycle, out_valid, out_index));
    end
  endfunction

  function automatic void drive_beat();
    beat_t beat;
    beat_result_t result;
    bit valid;

    // idle ports carry junk
    valid = 0;
    in_index = 9'(random32());
    in_pilot = random32() % 2 == 1;
    in_decision = 5'(random32());
    in_sample_re = 12'(random32());
    in_sample_im = 12'(random32());

    // take the beat planned for this cycle
    if (plan.size() > 0 && plan[0].at < cycle) begin
      fail($sformatf("cycle %0d: beat %0d planned for cycle %0d was not driven", cycle, plan[0].index, plan[0].at));
      void'(plan.pop_front());
    end
    if (plan.size() > 0 && plan[0].at == cycle) begin
      beat = plan.pop_front();
      valid = 1;
      in_index = 9'(beat.index);
      in_pilot = beat.pilot;
      in_decision = 5'(beat.decision);
      in_sample_re = 12'(beat.sample_re);
      in_sample_im = 12'(beat.sample_im);
      if (beat.boundary && !model.commit_pending)
        fail($sformatf("cycle %0d: no commit pending at the boundary beat 0", cycle));
    end

    // A write in flight while a beat 0 arrives leaves the copied set open, so the plan must avoid it.
    if (valid && beat.index == 0 && transfer_busy && transfer_write &&
        (transfer_address == ADDR_COMMIT || (model.commit_pending && transfer_address != ADDR_STATUS)))
      fail($sformatf("cycle %0d: beat 0 while a write of address %h is in flight", cycle, transfer_address));
    in_valid = valid;

    // judge the beat
    result = model.beat(cycle, valid, valid ? beat.index : 0, in_pilot, in_decision,
                        int'($signed(in_sample_re)), int'($signed(in_sample_im)));
    check_model_fault();
    if (result == BEAT_ACCEPTED && beat.index == 0) begin
      beat0_accepted_at = cycle;
      beat0_step = model.symbol_control.step;
    end
    if (result == BEAT_ABORT_ORDER || result == BEAT_ABORT_TIMEOUT)
      $display("cycle %0d: %s", cycle, model.last_note);
  endfunction

  always @(negedge core_clk) begin
    if (model != null) begin
      cycle++;
      check_outputs();
      drive_beat();
    end
  end

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_drain();
    int waited;
    waited = 0;
    while ((plan.size() > 0 || model.busy()) && waited < 100000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 100000) fail("traffic did not drain");
    wait_cycles(LATENCY + 4);
  endtask

  // Register transfers, one at a time
  // A read may return the value from before or after a change that the core
  // makes while the request crosses.
  task automatic reg_transfer(bit we, int address, logic [31:0] wdata, output logic [31:0] rdata);
    logic [31:0] earlier;
    int waited;
    while (transfer_busy) @(negedge cfg_clk);
    @(negedge cfg_clk);
    transfer_busy = 1;
    transfer_write = we;
    transfer_address = address;
    reg_we = we;
    reg_addr = 16'(address);
    reg_wdata = we ? wdata : random32();
    earlier = model.read_register(address);
    reg_req = 1;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT_CYCLES);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack within %0d cfg_clk cycles for %s of address %h", ACK_TIMEOUT_CYCLES,
                     we ? "write" : "read", address));
    else if (we)
      model.write_register(address, wdata);
    else if (rdata !== earlier && rdata !== model.read_register(address))
      fail($sformatf("read of address %h returned %h, expected %h", address, rdata, model.read_register(address)));

    // return to idle
    reg_req = 0;
    waited = 0;
    while (reg_ack === 1'b1 && waited < ACK_TIMEOUT_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stuck high after the request fell, address %h", address));
    transfer_busy = 0;
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1, address, data, unused);
  endtask

  task automatic reg_check(int address);
    logic [31:0] unused;
    reg_transfer(0, address, 32'h0, unused);
  endtask

  task automatic set_control(logic [15:0] step);
    reg_write(ADDR_MODE, 32'h3);
    reg_write(ADDR_STEP, 32'(step));
    for (int word = 0; word < NOTCH_WORDS; word++) reg_write(ADDR_NOTCH + word, 32'h0);
    reg_write(ADDR_COMMIT, 32'h1);
  endtask

  // Core reset
  // Apply it with nothing in flight and release it just after a falling
  // edge, so that the last cycle of the sweep is known exactly.
  task automatic core_reset(bit with_cfg, output longint last_busy);
    @(negedge core_clk);
    #1;
    model.core_reset_assert();
    model.flush_pipeline();
    core_rst_n = 0;
    if (with_cfg) cfg_rst_n = 0;
    #(RESET_CFG_CYCLES * cfg_period);
    @(negedge core_clk);
    #1;
    core_rst_n = 1;
    cfg_rst_n = 1;

    // close the model's open window at the end of the sweep
    last_busy = cycle + RELEASE_EDGES - 1 + INIT_CYCLES;
    model.core_reset_release(cycle + 1);
    model.init_sure_until = last_busy;
    model.init_done_after = last_busy;
  endtask

  // Test init_sweep: a beat 0 in the last cycle of the sweep and in each
  // of the INIT_SLACK cycles after it, each after its own reset
  localparam int BURST_BEATS = 24;

  task automatic test_init_sweep();
    longint last_busy;
    longint expected_start;
    new_channel();
    for (int offset = 0; offset <= INIT_SLACK; offset++) begin
      core_reset(offset % 5 == 0, last_busy);
      beat0_accepted_at = -1;
      void'(plan_burst(last_busy + offset, 0, BURST_BEATS, 1));
      expected_start = last_busy + offset;

      // A beat 0 in the sweep's last cycle is dropped, and the rest of its
      // burst with it. A second burst shows the aligner waiting.
      if (offset == 0) begin
        expected_start = last_busy + BURST_BEATS + 6;
        void'(plan_burst(expected_start, 0, BURST_BEATS, 1));
      end
      $display("cycle %0d: core reset released, sweep busy until cycle %0d, beat 0 at cycle %0d (offset %0d)",
               cycle, last_busy, last_busy + offset, offset);
      wait_drain();
      if (beat0_accepted_at != expected_start)
        fail($sformatf("offset %0d: model took beat 0 at cycle %0d, planned %0d", offset, beat0_accepted_at,
                       expected_start));
      reg_check(ADDR_STATUS);
    end
  endtask

  // Test abort_write: the subband that completes in the abort cycle, read
  // again by beat 0 of the next symbol in the cycle after the abort
  task automatic abort_case(int completing, int cadence, int ending);
    string endings[3] = '{"timeout", "beat 0", "wrong index"};
    longint abort_at;
    longint at;
    coef_set_t old_set;

    // plan the aborted symbol so that the completing subband is accepted ten cycles before the abort
    abort_at = cycle + 60;
    at = abort_at - 1 - SQUASH_CYCLES - completing * cadence;
    old_set = model.coef_store[completing];
    watch_index = completing;
    watch_symbol = model.symbol + 1;
    watch_at = -1;
    for (int k = 0; at < abort_at - (ending == 0 ? 1 : cadence - 1); k++) begin
      plan_data_beat(at, k);
      at += cadence;
    end
    if (ending == 1) plan_beat(abort_at, 0, 0, random_decision(), random_range(-2048, 2047), random_range(-2048, 2047));
    if (ending == 2) plan_beat(abort_at, random_range(40, 500), 0, random_decision(), 0, 0);

    // beat 0 of the next symbol one cycle after the abort
    beat0_accepted_at = -1;
    void'(plan_burst(abort_at + 1, 0, SUBBANDS, 1));
    $display("cycle %0d: abort by %s at cycle %0d, cadence %0d, subband %0d completing, next beat 0 at cycle %0d",
             cycle, endings[ending], abort_at, cadence, completing, abort_at + 1);
    wait_drain();

    // check the construction
    if (model.aborts == 0 || beat0_accepted_at != abort_at + 1)
      fail($sformatf("abort case: next beat 0 accepted at cycle %0d, planned %0d", beat0_accepted_at, abort_at + 1));
    if (watch_at != abort_at - 1 - SQUASH_CYCLES + LATENCY)
      fail($sformatf("abort case: subband %0d of the aborted symbol completed at cycle %0d, planned %0d", completing,
                     watch_at, abort_at - 1 - SQUASH_CYCLES + LATENCY));
    else if (watch_set == old_set)
      fail($sformatf("abort case: subband %0d kept its set, so the case shows nothing", completing));
    else
      $display("cycle %0d: subband %0d completed in cycle %0d, abort cycle %0d, its next beat at the ports in cycle %0d",
               cycle, completing, watch_at, abort_at, abort_at + 1 + completing);
  endtask

  task automatic test_abort_write();
    new_channel();
    set_control(other_steps(16'h0, 3, 8));
    void'(plan_burst(cycle + 20, 0, SUBBANDS, 0));
    wait_drain();
    for (int completing = 0; completing < 2; completing++)
      for (int cadence = 1; cadence <= 2; cadence++)
        for (int ending = 0; ending < 3; ending++)
          abort_case(completing, cadence, ending);
    reg_check(ADDR_STATUS);
  endtask

  // Test step_boundary: a commit that changes every step class, taken by a
  // beat 0 that follows beat 511 in the next cycle
  localparam int BOUNDARIES = 6;

  function automatic logic [15:0] other_steps(logic [15:0] step, int low, int high);
    logic [15:0] result;
    for (int step_class = 0; step_class < 4; step_class++) begin
      int old_value;
      int value;
      old_value = int'(step[4 * step_class +: 4]);
      do value = random_range(low, high); while (value == old_value);
      result[4 * step_class +: 4] = 4'(value);
    end
    return result;
  endfunction

  // Choose beat 511 so that its gain takes a large step and saturates at
  // neither exponent, so a shift by the wrong exponent shows in the set.
  function automatic bit plan_last_beat(longint at, int decision_prev, logic [15:0] next_step);
    control_t control;
    control_t next_control;
    for (int attempt = 0; attempt < 200; attempt++) begin
      int decision;
      int sample[2];
      longint events_now;
      longint events_next;
      coef_set_t set_now;
      coef_set_t set_next;
      decision = (random_range(0, 1) == 0) ? -1 : 1;
      if (attempt >= 100) decision = random_decision();
      control = model.next_control();
      next_control = control;
      next_control.step = next_step;
      for (int part = 0; part < 2; part++) begin
        longint prediction;
        longint target;
        int gain;
        prediction = model.prediction(SUBBANDS - 1, decision_prev, decision, 0, part[0], control);
        gain = coef_get(model.coef_store[SUBBANDS - 1], 0, part[0]);
        target = random_range(4096, 12288);
        if ((gain > 0) == (decision > 0)) target = -target;
        sample[part] = clamp_sample((prediction + target) / 64);
      end
      set_now = model.preview(SUBBANDS - 1, decision_prev, decision, 0, sample[0], sample[1], control, events_now);
      set_next = model.preview(SUBBANDS - 1, decision_prev, decision, 0, sample[0], sample[1], next_control,
                               events_next);
      if (coef_get(set_now, 0, 0) != coef_get(set_next, 0, 0) && coef_get(set_now, 0, 1) != coef_get(set_next, 0, 1) &&
          !events_now[EV_GAIN_SAT_POS] && !events_now[EV_GAIN_SAT_NEG] &&
          !events_next[EV_GAIN_SAT_POS] && !events_next[EV_GAIN_SAT_NEG]) begin
        plan_beat(at, SUBBANDS - 1, 0, decision, sample[0], sample[1]);
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic test_step_boundary();
    logic [15:0] step;
    new_channel();
    step = other_steps(16'h0, 2, 9);
    set_control(step);
    void'(plan_burst(cycle + 20, 0, SUBBANDS, 0));
    wait_drain();

    for (int boundary = 0; boundary < BOUNDARIES; boundary++) begin
      logic [15:0] next_step;
      logic [15:0] step_taken[2];
      longint at;
      int decision_prev;
      int offset;
      int symbol_first;

      // plan two symbols, beat 0 of the second right after beat 511 of the first
      next_step = other_steps(step, 2, 9);
      offset = 1 + (seed * 131 + boundary * 67) % 400;
      symbol_first = model.symbol + 1;
      at = plan_burst(cycle + 20, 0, SUBBANDS - 2, 0);
      at += random_range(1, 2);
      decision_prev = random_decision();
      plan_beat(at, SUBBANDS - 2, 0, decision_prev, random_range(-400, 400), random_range(-400, 400));
      at += random_range(1, 2);
      if (!plan_last_beat(at, decision_prev, next_step))
        fail($sformatf("boundary %0d: no beat 511 found whose gain shows the step change", boundary));
      plan_beat(at + 1, 0, 0, random_decision(), random_range(-400, 400), random_range(-400, 400), 1);
      void'(plan_burst(at + 1 + random_range(1, 2), 1, SUBBANDS - 1, 0));
      $display("cycle %0d: boundary %0d, STEP %h to %h, beat 0 at cycle %0d, commit after beat %0d",
               cycle, boundary, step, next_step, at + 1, offset);

      // write the step at the swept offset, with a write after the commit that the commit must copy
      while (!(model.symbol == symbol_first && model.state == CORE_RUN && model.next_index > offset))
        @(negedge core_clk);
      step_taken[0] = model.symbol_control.step;
      reg_write(ADDR_STEP, 32'(other_steps(next_step, 0, 15)) | (random32() & 32'hFFFF_0000));
      reg_write(ADDR_COMMIT, 32'h1);
      reg_write(ADDR_STEP, 32'(next_step) | (random32() & 32'hFFFF_0000));
      reg_check(ADDR_STATUS);
      wait_drain();

      // check that the boundary took the new set
      step_taken[1] = beat0_step;
      if (step_taken[0] != step || step_taken[1] != next_step || beat0_accepted_at != at + 1)
        fail($sformatf("boundary %0d: symbols ran with STEP %h and %h from cycle %0d, planned %h and %h from %0d",
                       boundary, step_taken[0], step_taken[1], beat0_accepted_at, step, next_step, at + 1));
      step = next_step;
    end
    reg_check(ADDR_COMMIT);
  endtask

  // Main
  initial begin
    longint last_busy;
    int grade_latency;
    if (!$value$plusargs("test=%s", test_name)) test_name = "init_sweep";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.0;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period)) cfg_period = 20.0;
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase)) cfg_phase = 1.1 + (seed * 7.3 - $floor(seed * 7.3 / 17.0) * 17.0);
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 1000.0;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    $timeformat(-9, 3, "", 0);
    $display("test %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns at %0.3f ns", test_name, seed,
             core_period, cfg_period, cfg_phase);
    model = new();

    // Check that the model was built for the grade of this period
    // The grade's bench define selects the model's latency, so a build without it fails here.
    grade_latency = (core_period < 7.6) ? LATENCY_7P2_NS : LATENCY_125_MHZ;
    $display("grade: core_clk %0.1f ns needs latency %0d, the model has %0d", core_period, grade_latency, LATENCY);
    if (LATENCY != grade_latency)
      fail($sformatf("the model's latency is %0d cycles, but the grade of core_clk %0.1f ns has %0d%s", LATENCY,
                     core_period, grade_latency, grade_latency == LATENCY_7P2_NS ? " (CONDOR_CE_GRADE_7P2 not defined)" : ""));

    fork
      run_core_clock();
      run_cfg_clock();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
        finish_bench();
      end
    join_none

    // Pulse both resets once unchecked, then reset again with the checks on
    #0.5;
    core_rst_n = 0;
    cfg_rst_n = 0;
    #(RESET_CFG_CYCLES * cfg_period);
    core_rst_n = 1;
    cfg_rst_n = 1;
    #(5 * cfg_period);
    checks_on = 1;
    core_reset(1, last_busy);
    while (cycle <= last_busy + 2) @(negedge core_clk);
    reg_check(ADDR_STATUS);
    $display("cycle %0d: initialization complete", cycle);

    case (test_name)
      "init_sweep": test_init_sweep();
      "abort_write": test_abort_write();
      "step_boundary": test_step_boundary();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drain();
    $display("cycle %0d: test %s done", cycle, test_name);
    finish_bench();
  end

endmodule
