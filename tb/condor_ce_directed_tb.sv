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

  // Print the checks of a test's own case past the error limit too, beside the model's errors
  int case_errors = 0;

  function automatic void fail_case(string text);
    case_errors++;
    if (error_count >= ERROR_LIMIT) $display("ERROR %0t ns: %s", $realtime, text);
    fail(text);
  endfunction

  int checked_beats = 0;
  int held_checked = 0;
  int frozen_checked = 0;
  int adapting_checked = 0;

  task automatic finish_bench();
    $display("summary: %0d output beats checked, %0d beats accepted, %0d dropped, %0d aborts, %0d subbands squashed",
             checked_beats, model.accepted_beats, model.dropped_beats, model.aborts, model.squashed);
    $display("summary: %0d subbands checked against their own last set: %0d held, %0d frozen, %0d adapting",
             held_checked + frozen_checked + adapting_checked, held_checked, frozen_checked, adapting_checked);
    $display("summary: %0d checks of the test's own case failed", case_errors);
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

  // outputs at the ports by cycle, apart from the model, and whether the model's set moved
  int left_at[longint];
  bit moved_at[longint];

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

  // Gain hold checks on the set itself
  // A test names the control set that it plans for a symbol, and each subband of that symbol is checked against
  // the set that the block sent for the same subband last time, apart from the model. A telling subband got
  // samples that move its gain in both parts, and its leakage terms with leakage on, had it adapted without the
  // hold.
  control_t planned_control[int];
  bit telling[longint];
  coef_set_t seen_set[SUBBANDS];

  function automatic longint subband_key(int symbol, int index);
    return longint'(symbol) * SUBBANDS + index;
  endfunction

  function automatic bit gain_kept(coef_set_t old_set, coef_set_t new_set);
    return coef_get(old_set, 0, 0) == coef_get(new_set, 0, 0) && coef_get(old_set, 0, 1) == coef_get(new_set, 0, 1);
  endfunction

  function automatic bit gain_moved(coef_set_t old_set, coef_set_t new_set);
    return coef_get(old_set, 0, 0) != coef_get(new_set, 0, 0) && coef_get(old_set, 0, 1) != coef_get(new_set, 0, 1);
  endfunction

  function automatic bit leak_moved(coef_set_t old_set, coef_set_t new_set);
    for (int term = 1; term < TERMS; term++)
      for (int part = 0; part < 2; part++)
        if (coef_get(old_set, term, part[0]) != coef_get(new_set, term, part[0])) return 1;
    return 0;
  endfunction

  function automatic void check_hold(expected_t expected);
    control_t control;
    coef_set_t old_set;
    bit adapt;
    bit hold;
    bit tells;
    string where;
    old_set = seen_set[expected.index];
    where = $sformatf("cycle %0d: subband %0d of symbol %0d", cycle, expected.index, expected.symbol);

    // subbands of unplanned symbols, by the model's bits
    if (!planned_control.exists(expected.symbol)) begin
      if (expected.adapt && expected.hold && !gain_kept(old_set, out_coef))
        fail($sformatf("%s under the gain hold moved its gain:%s", where, set_difference(old_set, out_coef)));
      return;
    end

    // subbands of planned symbols, by the planned bits
    control = planned_control[expected.symbol];
    adapt = control.mode[0] && !control.notch[expected.index];
    hold = control.mode[2];
    tells = telling.exists(subband_key(expected.symbol, expected.index));
    if (expected.adapt != adapt || expected.hold != hold)
      fail($sformatf("%s ran in the model with adapt %0d and hold %0d, planned %0d and %0d", where, expected.adapt,
                     expected.hold, adapt, hold));
    if (!adapt) begin
      frozen_checked++;
      if (out_coef !== old_set)
        fail($sformatf("%s is frozen (MODE %0d, notch %0d) but changed:%s", where, control.mode,
                       control.notch[expected.index], set_difference(old_set, out_coef)));
    end else if (hold) begin
      held_checked++;
      if (!gain_kept(old_set, out_coef))
        fail($sformatf("%s under the gain hold (MODE %0d) moved its gain:%s", where, control.mode,
                       set_difference(old_set, out_coef)));
      else if (!control.mode[1] && out_coef !== old_set)
        fail($sformatf("%s under the gain hold with leakage off changed:%s", where, set_difference(old_set, out_coef)));
      else if (control.mode[1] && tells && !leak_moved(old_set, out_coef))
        fail($sformatf("%s under the gain hold (MODE %0d) kept every leakage term", where, control.mode));
    end else begin
      adapting_checked++;
      if (tells && !gain_moved(old_set, out_coef))
        fail($sformatf("%s adapting without the hold (MODE %0d) kept its gain %s", where, control.mode,
                       set_text(out_coef)));
    end
  endfunction

  function automatic void check_outputs();
    expected_t expected;
    expected = model.output_due(cycle);
    check_model_fault();
    if (expected.valid && expected.index == watch_index && expected.symbol == watch_symbol) begin
      watch_at = cycle;
      watch_set = expected.set;
    end
    if (expected.valid) moved_at[cycle] = expected.set != expected.old_set;
    if (!checks_on) return;
    if (out_valid === 1'b1) left_at[cycle] = int'(out_index);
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
      if (out_valid === 1'b1 && out_index === 9'(expected.index)) begin
        check_hold(expected);
        seen_set[expected.index] = out_coef;
      end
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
    if (result == BEAT_ABORT_ORDER || result == BEAT_ABORT_TIMEOUT ||
        (result == BEAT_ACCEPTED && model.last_note != ""))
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
    foreach (seen_set[k]) seen_set[k] = INIT_SET;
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

  // Gain hold tests
  // Choose samples for a subband that show its hold, freeze and leakage
  function automatic void plan_telling_beat(longint at, int symbol, int index, int decision_prev, int decision,
                                            int decision_next, control_t control, bit boundary = 0);
    control_t probe;
    int sample[2];
    probe = control;
    probe.mode[0] = 1'b1;
    probe.mode[2] = 1'b0;
    probe.notch = '0;
    for (int attempt = 0; attempt < 100; attempt++) begin
      longint events;
      coef_set_t old_set;
      coef_set_t new_set;
      for (int part = 0; part < 2; part++) begin
        longint target;
        target = random_range(512, 6144);
        if (random_range(0, 1) == 0) target = -target;
        sample[part] = clamp_sample((model.prediction(index, decision_prev, decision, decision_next, part[0], probe) +
                                     target) / 64);
      end
      old_set = model.coef_store[index];
      new_set = model.preview(index, decision_prev, decision, decision_next, sample[0], sample[1], probe, events);
      if (gain_moved(old_set, new_set) && (!probe.mode[1] || leak_moved(old_set, new_set))) begin
        plan_beat(at, index, 0, decision, sample[0], sample[1], boundary);
        telling[subband_key(symbol, index)] = 1;
        return;
      end
    end
    fail($sformatf("cycle %0d: no samples found that show the hold of subband %0d", cycle, index));
    plan_beat(at, index, 0, decision, sample[0], sample[1], boundary);
  endfunction

  // Plan the next symbol with telling samples throughout, the last tail beats back to back
  // Every store that it reads must be final, so nothing may be in flight.
  function automatic longint plan_telling_symbol(longint at, control_t control, int cadence, int tail = 0);
    int decisions[SUBBANDS];
    int symbol;
    if (model.busy()) fail($sformatf("cycle %0d: telling symbol planned while subbands are in flight", cycle));
    symbol = model.symbol + 1;
    planned_control[symbol] = control;
    foreach (decisions[k]) decisions[k] = random_decision();
    for (int k = 0; k < SUBBANDS; k++) begin
      if (k > 0) at += (k >= SUBBANDS - tail || cadence == 1) ? 1 : ((cadence == 0) ? random_range(1, 2) : 2);
      plan_telling_beat(at, symbol, k, (k > 0) ? decisions[k - 1] : 0, decisions[k],
                        (k < SUBBANDS - 1) ? decisions[k + 1] : 0, control);
    end
    return at;
  endfunction

  function automatic control_t make_control(logic [2:0] mode, logic [15:0] step, int notch_percent);
    control_t control;
    control.mode = mode;
    control.step = step;
    control.notch = '0;
    for (int k = 0; k < SUBBANDS; k++) control.notch[k] = random_range(0, 99) < notch_percent;
    return control;
  endfunction

  // Write a control set with junk in MODE's unused bits and commit it
  task automatic commit_control(control_t control);
    reg_write(ADDR_MODE, 32'(control.mode) | (random32() & 32'hFFFF_FFF8));
    reg_write(ADDR_STEP, 32'(control.step) | (random32() & 32'hFFFF_0000));
    for (int word = 0; word < NOTCH_WORDS; word++) reg_write(ADDR_NOTCH + word, control.notch[32 * word +: 32]);
    reg_write(ADDR_COMMIT, 32'h1);
  endtask

  task automatic run_telling_symbol(string label, control_t control);
    $display("cycle %0d: %s, MODE %0d STEP %h, %0d subbands notched", cycle, label, control.mode, control.step,
             $countones(control.notch));
    void'(plan_telling_symbol(cycle + 20, control, 0));
    wait_drain();
  endtask

  task automatic read_mode(logic [31:0] expected);
    logic [31:0] value;
    reg_transfer(0, ADDR_MODE, 32'h0, value);
    if (value !== expected) fail($sformatf("cycle %0d: MODE reads %h, expected %h", cycle, value, expected));
  endtask

  function automatic void require_checked(int held, int frozen, int adapting);
    if (held_checked < held || frozen_checked < frozen || adapting_checked < adapting)
      fail($sformatf("%0d held, %0d frozen and %0d adapting subbands checked, expected at least %0d, %0d and %0d",
                     held_checked, frozen_checked, adapting_checked, held, frozen, adapting));
  endfunction

  // Test hold_boundary: a commit that flips the hold, taken by a beat 0 that follows beat 511 in the next cycle.
  // The last beats of the symbol before it run back to back, so they are still in the pipeline.
  localparam int HOLD_BOUNDARIES = 4;
  localparam int HOLD_TAIL = 10;

  task automatic test_hold_boundary();
    control_t control;
    new_channel();
    control = make_control(3'h3, 16'h6654, 0);
    commit_control(control);
    void'(plan_burst(cycle + 20, 0, SUBBANDS, 0));
    wait_drain();

    for (int boundary = 0; boundary < HOLD_BOUNDARIES; boundary++) begin
      control_t next_control;
      longint at;
      longint boundary_at;
      int offset;
      int symbol_first;
      int decision_first;
      int decision_second;
      logic [31:0] junk;

      // plan the symbol before the boundary, all telling
      next_control = control;
      next_control.mode[2] = !control.mode[2];
      symbol_first = model.symbol + 1;
      at = plan_telling_symbol(cycle + 20, control, 0, HOLD_TAIL);
      boundary_at = at + 1;
      offset = 20 + (seed * 131 + boundary * 67) % 200;
      $display("cycle %0d: boundary %0d, hold %0d to %0d, beat 0 at cycle %0d, commit after beat %0d", cycle,
               boundary, control.mode[2], next_control.mode[2], boundary_at, offset);

      // Plan beat 0 of the next symbol once subbands 0 and 1 have written the stores that it reads
      while (!(model.symbol == symbol_first && model.state == CORE_RUN && model.next_index > offset))
        @(negedge core_clk);
      decision_first = random_decision();
      decision_second = random_decision();
      planned_control[symbol_first + 1] = next_control;
      plan_telling_beat(boundary_at, symbol_first + 1, 0, 0, decision_first, decision_second, next_control, 1);
      at = boundary_at + random_range(1, 2);
      plan_beat(at, 1, 0, decision_second, clamp_sample(channel_re[1] * decision_second),
                clamp_sample(channel_im[1] * decision_second));
      void'(plan_burst(at + random_range(1, 2), 2, SUBBANDS - 2, 0));

      // the opposite hold first, then the commit, then the planned hold that the commit must copy
      junk = random32() & 32'hFFFF_FFF8;
      reg_write(ADDR_MODE, 32'(control.mode) | junk);
      reg_write(ADDR_COMMIT, 32'h1);
      reg_write(ADDR_MODE, 32'(next_control.mode) | (random32() & 32'hFFFF_FFF8));
      read_mode(32'(next_control.mode));
      reg_check(ADDR_STATUS);
      wait_drain();
      if (model.symbol != symbol_first + 1 || model.symbol_control.mode != next_control.mode ||
          beat0_accepted_at != boundary_at)
        fail($sformatf("boundary %0d: symbol %0d ran with MODE %0d, planned symbol %0d with %0d", boundary,
                       model.symbol, model.symbol_control.mode, symbol_first + 1, next_control.mode));
      control = next_control;
    end
    require_checked(HOLD_BOUNDARIES * SUBBANDS, 0, HOLD_BOUNDARIES * SUBBANDS);
    reg_check(ADDR_COMMIT);
  endtask

  // Test hold_notch: notched subbands stay frozen under the hold, the others keep only their gain
  task automatic test_hold_notch();
    control_t control;
    new_channel();
    control = make_control(3'h7, 16'h5543, 25);
    control.notch[0] = 1'b1;
    control.notch[SUBBANDS - 1] = 1'b1;
    control.notch[64 +: 32] = '1;
    commit_control(control);
    run_telling_symbol("hold with notches", control);
    run_telling_symbol("hold with notches again", control);
    control.mode = 3'h3;
    commit_control(control);
    run_telling_symbol("same notches without the hold", control);
    control = make_control(3'h7, 16'h6654, 40);
    control.notch[1] = 1'b1;
    control.notch[SUBBANDS - 2] = 1'b1;
    commit_control(control);
    run_telling_symbol("hold with other notches", control);
    require_checked(3 * SUBBANDS / 2, SUBBANDS, SUBBANDS / 2);
  endtask

  // Test hold_enables: the hold with adaptation off, with leakage off and with both off
  task automatic test_hold_enables();
    logic [2:0] modes[6] = '{3'h5, 3'h6, 3'h4, 3'h1, 3'h7, 3'h2};
    new_channel();
    foreach (modes[i]) begin
      control_t control;
      control = make_control(modes[i], 16'h6543, 10);
      commit_control(control);
      run_telling_symbol("enables under test", control);
    end
    require_checked(SUBBANDS, 3 * SUBBANDS, SUBBANDS / 2);
  endtask

  // Test hold_reset: a core reset clears an active hold and a pending one, and a hold committed during the sweep
  // applies from the first symbol after it
  task automatic test_hold_reset();
    control_t control;
    longint last_busy;
    new_channel();
    control = make_control(3'h7, 16'h7654, 0);
    commit_control(control);
    run_telling_symbol("hold before a core reset", control);

    // reset with the hold active and committed again
    reg_write(ADDR_MODE, 32'h7);
    reg_write(ADDR_COMMIT, 32'h1);
    core_reset(0, last_busy);
    $display("cycle %0d: core reset with the hold active and a commit pending, sweep busy until cycle %0d", cycle,
             last_busy);
    read_mode(32'h3);
    reg_check(ADDR_STATUS);
    while (cycle <= last_busy + 2) @(negedge core_clk);
    control = make_control(3'h3, STEP_RESET, 0);
    $display("cycle %0d: first symbol after the sweep, reset MODE", cycle);
    void'(plan_telling_symbol(cycle + 2, control, 1));
    wait_drain();

    // commit the hold during the sweep, first beat 0 in the first cycle after it
    core_reset(1, last_busy);
    control = make_control(3'h7, STEP_RESET, 0);
    reg_write(ADDR_MODE, 32'hFFFF_FFFF);
    reg_write(ADDR_COMMIT, 32'h1);
    read_mode(32'h7);
    reg_check(ADDR_STATUS);
    if (cycle >= last_busy - 20) fail($sformatf("cycle %0d: hold committed too late in the sweep", cycle));
    while (cycle < last_busy - 8) @(negedge core_clk);
    $display("cycle %0d: hold committed during the sweep, beat 0 at cycle %0d", cycle, last_busy + 1);
    void'(plan_telling_symbol(last_busy + 1, control, 0));
    wait_drain();
    if (beat0_accepted_at != last_busy + 1)
      fail($sformatf("first symbol after the sweep started at cycle %0d, planned %0d", beat0_accepted_at, last_busy + 1));
    require_checked(2 * SUBBANDS, 0, SUBBANDS);
  endtask

  // Test hold_registers: reset value and read-back of MODE bit 2, shadow writes without a commit, and a cfg_clk
  // reset that keeps the control set
  task automatic test_hold_registers();
    logic [31:0] values[8] = '{32'h4, 32'h7, 32'hFFFF_FFFB, 32'hFFFF_FFFC, 32'h5, 32'h0, 32'hFFFF_FFFF, 32'h3};
    control_t active;
    control_t shadow;
    longint last_busy;
    new_channel();
    $display("cycle %0d: MODE reset value and read-back", cycle);
    read_mode(32'h3);
    foreach (values[i]) begin
      reg_write(ADDR_MODE, values[i]);
      read_mode({29'b0, values[i][2:0]});
    end
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value;
      value = random32();
      reg_write(ADDR_MODE, value);
      read_mode({29'b0, value[2:0]});
    end

    // shadow writes apply only after a commit
    active = make_control(3'h3, STEP_RESET, 0);
    shadow = active;
    shadow.mode = 3'h7;
    reg_write(ADDR_MODE, 32'h7);
    run_telling_symbol("hold written without a commit", active);
    reg_write(ADDR_COMMIT, 32'h1);
    run_telling_symbol("hold committed", shadow);
    reg_write(ADDR_MODE, 32'hFFFF_FFFB);
    read_mode(32'h3);
    run_telling_symbol("hold cleared without a commit", shadow);
    reg_write(ADDR_COMMIT, 32'h1);
    run_telling_symbol("hold clear committed", active);

    // a cfg_clk reset keeps the control set, a core reset restores MODE
    reg_write(ADDR_MODE, 32'h7);
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    #(RESET_CFG_CYCLES * cfg_period);
    cfg_rst_n = 1;
    #(5 * cfg_period);
    $display("cycle %0d: cfg_clk reset alone", cycle);
    read_mode(32'h7);
    core_reset(0, last_busy);
    $display("cycle %0d: core reset", cycle);
    read_mode(32'h3);
    while (cycle <= last_busy + 2) @(negedge core_clk);
    run_telling_symbol("after the core reset", active);
    require_checked(SUBBANDS, 0, 3 * SUBBANDS);
  endtask

  // Abort tests
  // Check that the beats first to first + count - 1, planned at the cadence from cycle at, all left at the grade's
  // latency, or that none of them left
  function automatic void check_left(string label, longint at, int first, int count, int cadence, bit leaves);
    int wrong;
    int example;
    string outcome;
    wrong = 0;
    example = -1;
    outcome = leaves ? "left at the latency" : "squashed";
    for (int k = 0; k < count; k++) begin
      longint due;
      bit seen;
      due = at + longint'(k) * cadence + LATENCY;
      seen = leaves ? (left_at.exists(due) && left_at[due] == first + k) : left_at.exists(due);
      if (seen != leaves) begin
        if (example < 0) example = first + k;
        wrong++;
      end
    end
    if (wrong > 0)
      fail_case($sformatf("%s: %0d of subbands %0d to %0d not %s, the first subband %0d", label, wrong, first,
                          first + count - 1, outcome, example));
    else
      $display("cycle %0d: %s, subbands %0d to %0d %s", cycle, label, first, first + count - 1, outcome);
  endfunction

  // Read the sequence error from STATUS, expect it set and clear it
  task automatic expect_sequence_error(string label);
    logic [31:0] status;
    reg_transfer(0, ADDR_STATUS, 32'h0, status);
    if (status[2] !== 1'b1) fail_case($sformatf("%s: STATUS %h without the sequence error", label, status));
    reg_write(ADDR_STATUS, 32'h4);
    reg_check(ADDR_STATUS);
  endtask

  // Plan pilot beats first to first + count - 1 at the cadence, boundary marking the first
  function automatic longint plan_pilots(longint at, int first, int count, int cadence, bit boundary = 0);
    for (int k = first; k < first + count; k++) begin
      int sign;
      if (k > first) at += cadence;
      sign = (random_range(0, 1) == 0) ? -1 : 1;
      plan_beat(at, k, 1, random_decision(), clamp_sample(channel_re[k] * sign + random_range(-30, 30)),
                clamp_sample(channel_im[k] * sign + random_range(-30, 30)), boundary && k == first);
    end
    return at;
  endfunction

  // Test squash_tail: a symbol broken within nine cycles of beat 511 of the complete symbol before it. The
  // complete symbol's subbands of those cycles still leave and write both stores, which a third symbol reads.
  task automatic squash_tail_case(int cadence);
    longint start;
    longint next_at;
    longint abort_at;
    longint third_at;
    int started;
    int tail;
    int moved;

    // plan the complete symbol, then two beats back to back or one after an idle cycle, then index 7
    left_at.delete();
    moved_at.delete();
    start = cycle + 20;
    next_at = plan_burst(start, 0, SUBBANDS, cadence) + cadence;
    started = (cadence == 1) ? 2 : 1;
    void'(plan_burst(next_at, 0, started, 1));
    abort_at = next_at + started;
    plan_beat(abort_at, 7, 0, random_decision(), random_range(-2048, 2047), random_range(-2048, 2047));
    third_at = abort_at + 3;
    void'(plan_burst(third_at, 0, SUBBANDS, 1));
    tail = 0;
    for (int k = 0; k < SUBBANDS; k++)
      if (start + k * cadence >= abort_at - SQUASH_CYCLES) tail++;
    $display("cycle %0d: cadence %0d, beat 511 at cycle %0d, next beat 0 at %0d, index 7 at %0d", cycle, cadence,
             start + (SUBBANDS - 1) * cadence, next_at, abort_at);
    $display("cycle %0d: subbands %0d to %0d of the complete symbol in the squash window", cycle, SUBBANDS - tail,
             SUBBANDS - 1);
    wait_drain();

    // check the case
    check_left("complete symbol", start, 0, SUBBANDS, cadence, 1);
    check_left("broken symbol", next_at, 0, started, 1, 0);
    check_left("symbol after the abort", third_at, 0, SUBBANDS, 1, 1);
    moved = 0;
    for (int k = SUBBANDS - tail; k < SUBBANDS; k++)
      if (moved_at.exists(start + k * cadence + LATENCY) && moved_at[start + k * cadence + LATENCY]) moved++;
    if (tail != ((cadence == 1) ? 7 : 4) || moved != tail)
      fail_case($sformatf("cadence %0d: %0d subbands of the complete symbol in the squash window, %0d with a new set",
                          cadence, tail, moved));
    expect_sequence_error("squash tail");
  endtask

  task automatic test_squash_tail();
    new_channel();
    set_control(other_steps(16'h0, 3, 8));
    void'(plan_burst(cycle + 20, 0, SUBBANDS, 0));
    wait_drain();
    for (int cadence = 1; cadence <= 2; cadence++) squash_tail_case(cadence);
  endtask

  // Test restart_symbol: beat 0 in the slot of a lost beat 511 aborts the running symbol and starts its own.
  // It takes a commit made during the broken symbol, and pilots at both starts show the PN sequence restart.
  localparam int PILOT_BEATS = 6;

  task automatic restart_symbol_case(int cadence);
    logic [15:0] next_step;
    longint start;
    longint restart_at;
    int kept;
    int symbol_first;
    logic [31:0] value;

    // plan beats 0 to 510, then the next symbol from the slot of beat 511
    left_at.delete();
    start = cycle + 20;
    next_step = other_steps(model.active.step, 2, 9);
    symbol_first = model.symbol + 1;
    void'(plan_pilots(start, 0, PILOT_BEATS, cadence));
    restart_at = plan_burst(start + PILOT_BEATS * cadence, PILOT_BEATS, SUBBANDS - 1 - PILOT_BEATS, cadence) + cadence;
    void'(plan_pilots(restart_at, 0, PILOT_BEATS, cadence, 1));
    void'(plan_burst(restart_at + PILOT_BEATS * cadence, PILOT_BEATS, SUBBANDS - PILOT_BEATS, cadence));
    kept = 0;
    for (int k = 0; k < SUBBANDS - 1; k++)
      if (start + k * cadence < restart_at - SQUASH_CYCLES) kept++;
    $display("cycle %0d: cadence %0d, beats 0 to 510 from cycle %0d, next beat 0 at %0d, STEP %h to %h", cycle,
             cadence, start, restart_at, model.active.step, next_step);

    // commit a new step while the broken symbol runs
    while (!(model.symbol == symbol_first && model.state == CORE_RUN && model.next_index > 40))
      @(negedge core_clk);
    reg_write(ADDR_STEP, 32'(next_step) | (random32() & 32'hFFFF_0000));
    reg_write(ADDR_COMMIT, 32'h1);
    reg_check(ADDR_COMMIT);
    wait_drain();

    // check the case
    check_left("broken symbol", start, 0, kept, cadence, 1);
    check_left("broken symbol", start + kept * cadence, kept, SUBBANDS - 1 - kept, cadence, 0);
    check_left("restarted symbol", restart_at, 0, SUBBANDS, cadence, 1);
    if (kept != ((cadence == 1) ? 502 : 507))
      fail_case($sformatf("cadence %0d: %0d subbands of the broken symbol kept, planned %0d", cadence, kept,
                          (cadence == 1) ? 502 : 507));
    if (model.symbol != symbol_first + 1 || beat0_accepted_at != restart_at || beat0_step != next_step)
      fail_case($sformatf("cadence %0d: symbol %0d started at cycle %0d with STEP %h, planned %0d at %0d with %h",
                          cadence, model.symbol, beat0_accepted_at, beat0_step, symbol_first + 1, restart_at,
                          next_step));
    reg_transfer(0, ADDR_COMMIT, 32'h0, value);
    if (value[0] !== 1'b0) fail_case($sformatf("cadence %0d: COMMIT reads %h after the restart", cadence, value));
    expect_sequence_error("restart");
  endtask

  task automatic test_restart_symbol();
    new_channel();
    set_control(other_steps(16'h0, 3, 8));
    void'(plan_burst(cycle + 20, 0, SUBBANDS, 0));
    wait_drain();
    for (int cadence = 1; cadence <= 2; cadence++) restart_symbol_case(cadence);
  endtask

  // Test restart_write: beat 0 after 10 to 14 beats of a symbol. The last subband that is kept writes both stores
  // in the abort cycle, so with 10 beats the broken symbol's subband 0 writes the decision word that the new beat 0
  // reads in the same cycle.
  localparam int RESTART_BEATS_MIN = SQUASH_CYCLES + 1;
  localparam int RESTART_BEATS_MAX = SQUASH_CYCLES + 5;

  task automatic restart_write_case(int beats);
    longint start;
    longint restart_at;
    int decision;
    int kept;
    logic [4:0] old_decision;
    coef_set_t old_set;

    // subband 0 of the broken symbol changes its decision word and its set
    left_at.delete();
    start = cycle + 20;
    restart_at = start + beats;
    kept = beats - SQUASH_CYCLES;
    old_decision = model.decision_store[0][4:0];
    old_set = model.coef_store[0];
    do decision = random_decision(); while (5'(decision) == old_decision);
    plan_beat(start, 0, 0, decision, clamp_sample(channel_re[0] * decision + random_range(-30, 30)),
              clamp_sample(channel_im[0] * decision + random_range(-30, 30)));
    void'(plan_burst(start + 1, 1, beats - 1, 1));
    void'(plan_burst(restart_at, 0, SUBBANDS, 1));
    watch_index = 0;
    watch_symbol = model.symbol + 1;
    watch_at = -1;
    $display("cycle %0d: %0d beats from cycle %0d, next beat 0 at %0d, subbands 0 to %0d kept", cycle, beats, start,
             restart_at, kept - 1);
    wait_drain();

    // check the case
    check_left("broken symbol", start, 0, kept, 1, 1);
    check_left("broken symbol", start + kept, kept, SQUASH_CYCLES, 1, 0);
    check_left("restarted symbol", restart_at, 0, SUBBANDS, 1, 1);
    if (beat0_accepted_at != restart_at)
      fail_case($sformatf("%0d beats: next beat 0 accepted at cycle %0d, planned %0d", beats, beat0_accepted_at,
                          restart_at));
    if (watch_at != start + LATENCY || watch_set == old_set)
      fail_case($sformatf("%0d beats: subband 0 of the broken symbol completed at cycle %0d, planned %0d, %s", beats,
                          watch_at, start + LATENCY, string'((watch_set == old_set) ? "set kept" : "set changed")));
    expect_sequence_error("restart write");
  endtask

  task automatic test_restart_write();
    new_channel();
    set_control(other_steps(16'h0, 3, 8));
    void'(plan_burst(cycle + 20, 0, SUBBANDS, 0));
    wait_drain();
    for (int beats = RESTART_BEATS_MIN; beats <= RESTART_BEATS_MAX; beats++) restart_write_case(beats);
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
      "hold_boundary": test_hold_boundary();
      "hold_notch": test_hold_notch();
      "hold_enables": test_hold_enables();
      "hold_reset": test_hold_reset();
      "hold_registers": test_hold_registers();
      "squash_tail": test_squash_tail();
      "restart_symbol": test_restart_symbol();
      "restart_write": test_restart_write();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drain();
    $display("cycle %0d: test %s done", cycle, test_name);
    finish_bench();
  end

endmodule
