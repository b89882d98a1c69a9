diff --git a/tb/condor_ce_directed_tb.sv b/tb/condor_ce_directed_tb.sv
index 0f56587..644f462 100644
--- a/tb/condor_ce_directed_tb.sv
+++ b/tb/condor_ce_directed_tb.sv
@@ -103,10 +103,15 @@ module condor_ce_directed_tb;
   endfunction
 
   int checked_beats = 0;
+  int held_checked = 0;
+  int frozen_checked = 0;
+  int adapting_checked = 0;
 
   task automatic finish_bench();
     $display("summary: %0d output beats checked, %0d beats accepted, %0d dropped, %0d aborts, %0d subbands squashed",
              checked_beats, model.accepted_beats, model.dropped_beats, model.aborts, model.squashed);
+    $display("summary: %0d subbands checked against their own last set: %0d held, %0d frozen, %0d adapting",
+             held_checked + frozen_checked + adapting_checked, held_checked, frozen_checked, adapting_checked);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
     $finish(0);
@@ -228,6 +233,81 @@ module condor_ce_directed_tb;
     return text;
   endfunction
 
+  // Gain hold checks on the set itself
+  // A test names the control set that it plans for a symbol, and each subband of that symbol is checked against
+  // the set that the block sent for the same subband last time, apart from the model. A telling subband got
+  // samples that move its gain in both parts, and its leakage terms with leakage on, had it adapted without the
+  // hold.
+  control_t planned_control[int];
+  bit telling[longint];
+  coef_set_t seen_set[SUBBANDS];
+
+  function automatic longint subband_key(int symbol, int index);
+    return longint'(symbol) * SUBBANDS + index;
+  endfunction
+
+  function automatic bit gain_kept(coef_set_t old_set, coef_set_t new_set);
+    return coef_get(old_set, 0, 0) == coef_get(new_set, 0, 0) && coef_get(old_set, 0, 1) == coef_get(new_set, 0, 1);
+  endfunction
+
+  function automatic bit gain_moved(coef_set_t old_set, coef_set_t new_set);
+    return coef_get(old_set, 0, 0) != coef_get(new_set, 0, 0) && coef_get(old_set, 0, 1) != coef_get(new_set, 0, 1);
+  endfunction
+
+  function automatic bit leak_moved(coef_set_t old_set, coef_set_t new_set);
+    for (int term = 1; term < TERMS; term++)
+      for (int part = 0; part < 2; part++)
+        if (coef_get(old_set, term, part[0]) != coef_get(new_set, term, part[0])) return 1;
+    return 0;
+  endfunction
+
+  function automatic void check_hold(expected_t expected);
+    control_t control;
+    coef_set_t old_set;
+    bit adapt;
+    bit hold;
+    bit tells;
+    string where;
+    old_set = seen_set[expected.index];
+    where = $sformatf("cycle %0d: subband %0d of symbol %0d", cycle, expected.index, expected.symbol);
+
+    // subbands of unplanned symbols, by the model's bits
+    if (!planned_control.exists(expected.symbol)) begin
+      if (expected.adapt && expected.hold && !gain_kept(old_set, out_coef))
+        fail($sformatf("%s under the gain hold moved its gain:%s", where, set_difference(old_set, out_coef)));
+      return;
+    end
+
+    // subbands of planned symbols, by the planned bits
+    control = planned_control[expected.symbol];
+    adapt = control.mode[0] && !control.notch[expected.index];
+    hold = control.mode[2];
+    tells = telling.exists(subband_key(expected.symbol, expected.index));
+    if (expected.adapt != adapt || expected.hold != hold)
+      fail($sformatf("%s ran in the model with adapt %0d and hold %0d, planned %0d and %0d", where, expected.adapt,
+                     expected.hold, adapt, hold));
+    if (!adapt) begin
+      frozen_checked++;
+      if (out_coef !== old_set)
+        fail($sformatf("%s is frozen (MODE %0d, notch %0d) but changed:%s", where, control.mode,
+                       control.notch[expected.index], set_difference(old_set, out_coef)));
+    end else if (hold) begin
+      held_checked++;
+      if (!gain_kept(old_set, out_coef))
+        fail($sformatf("%s under the gain hold (MODE %0d) moved its gain:%s", where, control.mode,
+                       set_difference(old_set, out_coef)));
+      else if (!control.mode[1] && out_coef !== old_set)
+        fail($sformatf("%s under the gain hold with leakage off changed:%s", where, set_difference(old_set, out_coef)));
+      else if (control.mode[1] && tells && !leak_moved(old_set, out_coef))
+        fail($sformatf("%s under the gain hold (MODE %0d) kept every leakage term", where, control.mode));
+    end else begin
+      adapting_checked++;
+      if (tells && !gain_moved(old_set, out_coef))
+        fail($sformatf("%s adapting without the hold (MODE %0d) kept its gain %s", where, control.mode,
+                       set_text(out_coef)));
+    end
+  endfunction
+
   function automatic void check_outputs();
     expected_t expected;
     expected = model.output_due(cycle);
@@ -250,6 +330,10 @@ module condor_ce_directed_tb;
                        set_difference(expected.set, out_coef)));
       else
         checked_beats++;
+      if (out_valid === 1'b1 && out_index === 9'(expected.index)) begin
+        check_hold(expected);
+        seen_set[expected.index] = out_coef;
+      end
     end else if (out_valid !== 1'b0) begin
       fail($sformatf("cycle %0d: out_valid %b with index %0d when no subband is due", cycle, out_valid, out_index));
     end
@@ -395,6 +479,7 @@ module condor_ce_directed_tb;
     #1;
     model.core_reset_assert();
     model.flush_pipeline();
+    foreach (seen_set[k]) seen_set[k] = INIT_SET;
     core_rst_n = 0;
     if (with_cfg) cfg_rst_n = 0;
     #(RESET_CFG_CYCLES * cfg_period);
@@ -602,6 +687,283 @@ module condor_ce_directed_tb;
     reg_check(ADDR_COMMIT);
   endtask
 
+  // Gain hold tests
+  // Choose samples for a subband that show its hold, freeze and leakage
+  function automatic void plan_telling_beat(longint at, int symbol, int index, int decision_prev, int decision,
+                                            int decision_next, control_t control, bit boundary = 0);
+    control_t probe;
+    int sample[2];
+    probe = control;
+    probe.mode[0] = 1'b1;
+    probe.mode[2] = 1'b0;
+    probe.notch = '0;
+    for (int attempt = 0; attempt < 100; attempt++) begin
+      longint events;
+      coef_set_t old_set;
+      coef_set_t new_set;
+      for (int part = 0; part < 2; part++) begin
+        longint target;
+        target = random_range(512, 6144);
+        if (random_range(0, 1) == 0) target = -target;
+        sample[part] = clamp_sample((model.prediction(index, decision_prev, decision, decision_next, part[0], probe) +
+                                     target) / 64);
+      end
+      old_set = model.coef_store[index];
+      new_set = model.preview(index, decision_prev, decision, decision_next, sample[0], sample[1], probe, events);
+      if (gain_moved(old_set, new_set) && (!probe.mode[1] || leak_moved(old_set, new_set))) begin
+        plan_beat(at, index, 0, decision, sample[0], sample[1], boundary);
+        telling[subband_key(symbol, index)] = 1;
+        return;
+      end
+    end
+    fail($sformatf("cycle %0d: no samples found that show the hold of subband %0d", cycle, index));
+    plan_beat(at, index, 0, decision, sample[0], sample[1], boundary);
+  endfunction
+
+  // Plan the next symbol with telling samples throughout, the last tail beats back to back
+  // Every store that it reads must be final, so nothing may be in flight.
+  function automatic longint plan_telling_symbol(longint at, control_t control, int cadence, int tail = 0);
+    int decisions[SUBBANDS];
+    int symbol;
+    if (model.busy()) fail($sformatf("cycle %0d: telling symbol planned while subbands are in flight", cycle));
+    symbol = model.symbol + 1;
+    planned_control[symbol] = control;
+    foreach (decisions[k]) decisions[k] = random_decision();
+    for (int k = 0; k < SUBBANDS; k++) begin
+      if (k > 0) at += (k >= SUBBANDS - tail || cadence == 1) ? 1 : ((cadence == 0) ? random_range(1, 2) : 2);
+      plan_telling_beat(at, symbol, k, (k > 0) ? decisions[k - 1] : 0, decisions[k],
+                        (k < SUBBANDS - 1) ? decisions[k + 1] : 0, control);
+    end
+    return at;
+  endfunction
+
+  function automatic control_t make_control(logic [2:0] mode, logic [15:0] step, int notch_percent);
+    control_t control;
+    control.mode = mode;
+    control.step = step;
+    control.notch = '0;
+    for (int k = 0; k < SUBBANDS; k++) control.notch[k] = random_range(0, 99) < notch_percent;
+    return control;
+  endfunction
+
+  // Write a control set with junk in MODE's unused bits and commit it
+  task automatic commit_control(control_t control);
+    reg_write(ADDR_MODE, 32'(control.mode) | (random32() & 32'hFFFF_FFF8));
+    reg_write(ADDR_STEP, 32'(control.step) | (random32() & 32'hFFFF_0000));
+    for (int word = 0; word < NOTCH_WORDS; word++) reg_write(ADDR_NOTCH + word, control.notch[32 * word +: 32]);
+    reg_write(ADDR_COMMIT, 32'h1);
+  endtask
+
+  task automatic run_telling_symbol(string label, control_t control);
+    $display("cycle %0d: %s, MODE %0d STEP %h, %0d subbands notched", cycle, label, control.mode, control.step,
+             $countones(control.notch));
+    void'(plan_telling_symbol(cycle + 20, control, 0));
+    wait_drain();
+  endtask
+
+  task automatic read_mode(logic [31:0] expected);
+    logic [31:0] value;
+    reg_transfer(0, ADDR_MODE, 32'h0, value);
+    if (value !== expected) fail($sformatf("cycle %0d: MODE reads %h, expected %h", cycle, value, expected));
+  endtask
+
+  function automatic void require_checked(int held, int frozen, int adapting);
+    if (held_checked < held || frozen_checked < frozen || adapting_checked < adapting)
+      fail($sformatf("%0d held, %0d frozen and %0d adapting subbands checked, expected at least %0d, %0d and %0d",
+                     held_checked, frozen_checked, adapting_checked, held, frozen, adapting));
+  endfunction
+
+  // Test hold_boundary: a commit that flips the hold, taken by a beat 0 that follows beat 511 in the next cycle.
+  // The last beats of the symbol before it run back to back, so they are still in the pipeline.
+  localparam int HOLD_BOUNDARIES = 4;
+  localparam int HOLD_TAIL = 10;
+
+  task automatic test_hold_boundary();
+    control_t control;
+    new_channel();
+    control = make_control(3'h3, 16'h6654, 0);
+    commit_control(control);
+    void'(plan_burst(cycle + 20, 0, SUBBANDS, 0));
+    wait_drain();
+
+    for (int boundary = 0; boundary < HOLD_BOUNDARIES; boundary++) begin
+      control_t next_control;
+      longint at;
+      longint boundary_at;
+      int offset;
+      int symbol_first;
+      int decision_first;
+      int decision_second;
+      logic [31:0] junk;
+
+      // plan the symbol before the boundary, all telling
+      next_control = control;
+      next_control.mode[2] = !control.mode[2];
+      symbol_first = model.symbol + 1;
+      at = plan_telling_symbol(cycle + 20, control, 0, HOLD_TAIL);
+      boundary_at = at + 1;
+      offset = 20 + (seed * 131 + boundary * 67) % 200;
+      $display("cycle %0d: boundary %0d, hold %0d to %0d, beat 0 at cycle %0d, commit after beat %0d", cycle,
+               boundary, control.mode[2], next_control.mode[2], boundary_at, offset);
+
+      // Plan beat 0 of the next symbol once subbands 0 and 1 have written the stores that it reads
+      while (!(model.symbol == symbol_first && model.state == CORE_RUN && model.next_index > offset))
+        @(negedge core_clk);
+      decision_first = random_decision();
+      decision_second = random_decision();
+      planned_control[symbol_first + 1] = next_control;
+      plan_telling_beat(boundary_at, symbol_first + 1, 0, 0, decision_first, decision_second, next_control, 1);
+      at = boundary_at + random_range(1, 2);
+      plan_beat(at, 1, 0, decision_second, clamp_sample(channel_re[1] * decision_second),
+                clamp_sample(channel_im[1] * decision_second));
+      void'(plan_burst(at + random_range(1, 2), 2, SUBBANDS - 2, 0));
+
+      // the opposite hold first, then the commit, then the planned hold that the commit must copy
+      junk = random32() & 32'hFFFF_FFF8;
+      reg_write(ADDR_MODE, 32'(control.mode) | junk);
+      reg_write(ADDR_COMMIT, 32'h1);
+      reg_write(ADDR_MODE, 32'(next_control.mode) | (random32() & 32'hFFFF_FFF8));
+      read_mode(32'(next_control.mode));
+      reg_check(ADDR_STATUS);
+      wait_drain();
+      if (model.symbol != symbol_first + 1 || model.symbol_control.mode != next_control.mode ||
+          beat0_accepted_at != boundary_at)
+        fail($sformatf("boundary %0d: symbol %0d ran with MODE %0d, planned symbol %0d with %0d", boundary,
+                       model.symbol, model.symbol_control.mode, symbol_first + 1, next_control.mode));
+      control = next_control;
+    end
+    require_checked(HOLD_BOUNDARIES * SUBBANDS, 0, HOLD_BOUNDARIES * SUBBANDS);
+    reg_check(ADDR_COMMIT);
+  endtask
+
+  // Test hold_notch: notched subbands stay frozen under the hold, the others keep only their gain
+  task automatic test_hold_notch();
+    control_t control;
+    new_channel();
+    control = make_control(3'h7, 16'h5543, 25);
+    control.notch[0] = 1'b1;
+    control.notch[SUBBANDS - 1] = 1'b1;
+    control.notch[64 +: 32] = '1;
+    commit_control(control);
+    run_telling_symbol("hold with notches", control);
+    run_telling_symbol("hold with notches again", control);
+    control.mode = 3'h3;
+    commit_control(control);
+    run_telling_symbol("same notches without the hold", control);
+    control = make_control(3'h7, 16'h6654, 40);
+    control.notch[1] = 1'b1;
+    control.notch[SUBBANDS - 2] = 1'b1;
+    commit_control(control);
+    run_telling_symbol("hold with other notches", control);
+    require_checked(3 * SUBBANDS / 2, SUBBANDS, SUBBANDS / 2);
+  endtask
+
+  // Test hold_enables: the hold with adaptation off, with leakage off and with both off
+  task automatic test_hold_enables();
+    logic [2:0] modes[6] = '{3'h5, 3'h6, 3'h4, 3'h1, 3'h7, 3'h2};
+    new_channel();
+    foreach (modes[i]) begin
+      control_t control;
+      control = make_control(modes[i], 16'h6543, 10);
+      commit_control(control);
+      run_telling_symbol("enables under test", control);
+    end
+    require_checked(SUBBANDS, 3 * SUBBANDS, SUBBANDS / 2);
+  endtask
+
+  // Test hold_reset: a core reset clears an active hold and a pending one, and a hold committed during the sweep
+  // applies from the first symbol after it
+  task automatic test_hold_reset();
+    control_t control;
+    longint last_busy;
+    new_channel();
+    control = make_control(3'h7, 16'h7654, 0);
+    commit_control(control);
+    run_telling_symbol("hold before a core reset", control);
+
+    // reset with the hold active and committed again
+    reg_write(ADDR_MODE, 32'h7);
+    reg_write(ADDR_COMMIT, 32'h1);
+    core_reset(0, last_busy);
+    $display("cycle %0d: core reset with the hold active and a commit pending, sweep busy until cycle %0d", cycle,
+             last_busy);
+    read_mode(32'h3);
+    reg_check(ADDR_STATUS);
+    while (cycle <= last_busy + 2) @(negedge core_clk);
+    control = make_control(3'h3, STEP_RESET, 0);
+    $display("cycle %0d: first symbol after the sweep, reset MODE", cycle);
+    void'(plan_telling_symbol(cycle + 2, control, 1));
+    wait_drain();
+
+    // commit the hold during the sweep, first beat 0 in the first cycle after it
+    core_reset(1, last_busy);
+    control = make_control(3'h7, STEP_RESET, 0);
+    reg_write(ADDR_MODE, 32'hFFFF_FFFF);
+    reg_write(ADDR_COMMIT, 32'h1);
+    read_mode(32'h7);
+    reg_check(ADDR_STATUS);
+    if (cycle >= last_busy - 20) fail($sformatf("cycle %0d: hold committed too late in the sweep", cycle));
+    while (cycle < last_busy - 8) @(negedge core_clk);
+    $display("cycle %0d: hold committed during the sweep, beat 0 at cycle %0d", cycle, last_busy + 1);
+    void'(plan_telling_symbol(last_busy + 1, control, 0));
+    wait_drain();
+    if (beat0_accepted_at != last_busy + 1)
+      fail($sformatf("first symbol after the sweep started at cycle %0d, planned %0d", beat0_accepted_at, last_busy + 1));
+    require_checked(2 * SUBBANDS, 0, SUBBANDS);
+  endtask
+
+  // Test hold_registers: reset value and read-back of MODE bit 2, shadow writes without a commit, and a cfg_clk
+  // reset that keeps the control set
+  task automatic test_hold_registers();
+    logic [31:0] values[8] = '{32'h4, 32'h7, 32'hFFFF_FFFB, 32'hFFFF_FFFC, 32'h5, 32'h0, 32'hFFFF_FFFF, 32'h3};
+    control_t active;
+    control_t shadow;
+    longint last_busy;
+    new_channel();
+    $display("cycle %0d: MODE reset value and read-back", cycle);
+    read_mode(32'h3);
+    foreach (values[i]) begin
+      reg_write(ADDR_MODE, values[i]);
+      read_mode({29'b0, values[i][2:0]});
+    end
+    for (int i = 0; i < 4; i++) begin
+      logic [31:0] value;
+      value = random32();
+      reg_write(ADDR_MODE, value);
+      read_mode({29'b0, value[2:0]});
+    end
+
+    // shadow writes apply only after a commit
+    active = make_control(3'h3, STEP_RESET, 0);
+    shadow = active;
+    shadow.mode = 3'h7;
+    reg_write(ADDR_MODE, 32'h7);
+    run_telling_symbol("hold written without a commit", active);
+    reg_write(ADDR_COMMIT, 32'h1);
+    run_telling_symbol("hold committed", shadow);
+    reg_write(ADDR_MODE, 32'hFFFF_FFFB);
+    read_mode(32'h3);
+    run_telling_symbol("hold cleared without a commit", shadow);
+    reg_write(ADDR_COMMIT, 32'h1);
+    run_telling_symbol("hold clear committed", active);
+
+    // a cfg_clk reset keeps the control set, a core reset restores MODE
+    reg_write(ADDR_MODE, 32'h7);
+    @(negedge cfg_clk);
+    cfg_rst_n = 0;
+    #(RESET_CFG_CYCLES * cfg_period);
+    cfg_rst_n = 1;
+    #(5 * cfg_period);
+    $display("cycle %0d: cfg_clk reset alone", cycle);
+    read_mode(32'h7);
+    core_reset(0, last_busy);
+    $display("cycle %0d: core reset", cycle);
+    read_mode(32'h3);
+    while (cycle <= last_busy + 2) @(negedge core_clk);
+    run_telling_symbol("after the core reset", active);
+    require_checked(SUBBANDS, 0, 3 * SUBBANDS);
+  endtask
+
   // Main
   initial begin
     longint last_busy;
@@ -655,6 +1017,11 @@ module condor_ce_directed_tb;
       "init_sweep": test_init_sweep();
       "abort_write": test_abort_write();
       "step_boundary": test_step_boundary();
+      "hold_boundary": test_hold_boundary();
+      "hold_notch": test_hold_notch();
+      "hold_enables": test_hold_enables();
+      "hold_reset": test_hold_reset();
+      "hold_registers": test_hold_registers();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_drain();
diff --git a/tb/condor_ce_tb.sv b/tb/condor_ce_tb.sv
index e38bd83..ead4de8 100644
--- a/tb/condor_ce_tb.sv
+++ b/tb/condor_ce_tb.sv
@@ -105,6 +105,8 @@ module condor_ce_tb;
   endfunction
 
   int checked_beats;
+  int held_subbands;
+  int held_leak_changed;
   int dropped_idle_beats;
   int held_beats;
   int register_reads;
@@ -120,6 +122,8 @@ module condor_ce_tb;
              model.accepted_beats, model.dropped_beats, model.aborts, model.squashed, model.completed);
     $display("summary: %0d symbols started, %0d complete, %0d register reads, %0d writes",
              model.symbols_started, model.symbols_completed, register_reads, register_writes);
+    $display("summary: %0d subbands adapted under the gain hold, %0d of them with leakage terms changed",
+             held_subbands, held_leak_changed);
     if (cfg_releases_timed > 0)
       $display("summary: %0d cfg_clk reset releases judged, first reg_ack at edge %0d after the release at the earliest",
                cfg_releases_timed, earliest_ack_edge);
@@ -366,6 +370,30 @@ module condor_ce_tb;
     end
   endfunction
 
+  // Check the gain hold on the set itself
+  // The set that the subband read is the model's stored copy, which every earlier output beat matched.
+  function automatic void check_hold(expected_t expected);
+    bit leak_changed;
+    if (!expected.hold) return;
+    if (!expected.adapt) begin
+      if (out_coef !== expected.old_set)
+        fail($sformatf("cycle %0d: frozen subband %0d of symbol %0d under the gain hold changed:%s", cycle,
+                       expected.index, expected.symbol, set_difference(expected.old_set, out_coef)));
+      return;
+    end
+    held_subbands++;
+    for (int part = 0; part < 2; part++)
+      if (coef_get(out_coef, 0, part[0]) != coef_get(expected.old_set, 0, part[0]))
+        fail($sformatf("cycle %0d: subband %0d of symbol %0d under the gain hold moved its gain %s from %0d to %0d",
+                       cycle, expected.index, expected.symbol, part == 0 ? "re" : "im",
+                       coef_get(expected.old_set, 0, part[0]), coef_get(out_coef, 0, part[0])));
+    leak_changed = 0;
+    for (int term = 1; term < TERMS; term++)
+      for (int part = 0; part < 2; part++)
+        if (coef_get(out_coef, term, part[0]) != coef_get(expected.old_set, term, part[0])) leak_changed = 1;
+    if (leak_changed) held_leak_changed++;
+  endfunction
+
   function automatic void check_outputs();
     expected_t expected;
     bit grace;
@@ -393,6 +421,7 @@ module condor_ce_tb;
           fail($sformatf("cycle %0d: subband %0d of symbol %0d (beat at cycle %0d) set differs:%s",
                          cycle, expected.index, expected.symbol, expected.accept_cycle,
                          set_difference(expected.set, out_coef)));
+        if (out_index == 9'(expected.index)) check_hold(expected);
       end else if (!grace) begin
         fail($sformatf("cycle %0d: subband %0d of symbol %0d (beat at cycle %0d) missing, out_valid %b",
                        cycle, expected.index, expected.symbol, expected.accept_cycle, out_valid));
@@ -653,8 +682,13 @@ module condor_ce_tb;
   endtask
 
   // Control set helpers
-  task automatic write_control(logic [1:0] mode, logic [15:0] step, bit random_notch, int notch_density);
-    reg_write(ADDR_MODE, 32'(mode) | (random32() & 32'hFFFF_FFFC));
+  // MODE bit 2, the gain hold, comes from the random fill unless hold is 0 or 1.
+  task automatic write_control(logic [1:0] mode, logic [15:0] step, bit random_notch, int notch_density,
+                               int hold = -1);
+    logic [31:0] mode_word;
+    mode_word = 32'(mode) | (random32() & 32'hFFFF_FFFC);
+    if (hold >= 0) mode_word[2] = hold[0];
+    reg_write(ADDR_MODE, mode_word);
     reg_write(ADDR_STEP, 32'(step) | (random32() & 32'hFFFF_0000));
     for (int word = 0; word < NOTCH_WORDS; word++) begin
       logic [31:0] notch;
@@ -785,7 +819,7 @@ module condor_ce_tb;
   task automatic test_workload();
     longint first_zero;
     longint last_511;
-    write_control(2'h3, 16'h8764, 1, 3);
+    write_control(2'h3, 16'h8764, 1, 3, 0);
     commit();
     new_channel();
     push_symbol(1, 1, 0);
@@ -1213,10 +1247,10 @@ module condor_ce_tb;
     end
   endfunction
 
-  task automatic arith_symbol(string label, logic [1:0] mode, logic [15:0] step, int notch_density,
+  task automatic arith_symbol(string label, logic [2:0] mode, logic [15:0] step, int notch_density,
                               int even_percent, int decision_limit);
     $display("cycle %0d: %s, MODE %0d STEP %h", cycle, label, mode, step);
-    write_control(mode, step, notch_density > 0, notch_density);
+    write_control(mode[1:0], step, notch_density > 0, notch_density, mode[2]);
     commit();
     planned_events = 0;
     push_guided_symbol(even_percent, decision_limit);
@@ -1236,8 +1270,11 @@ module condor_ce_tb;
     arith_symbol("mixed steps", 2'h3, 16'h0F1E, 5, 25, 0);
     for (int i = 0; i < 2; i++)
       arith_symbol("random steps", 2'h3, 16'(random32()), 10, 25, 0);
+    arith_symbol("gain hold with notches", 3'h7, 16'h0F1E, 20, 25, 0);
+    arith_symbol("gain hold, leakage off", 3'h5, 16'h2345, 0, 10, 0);
     for (int i = 0; i < EV_COUNT; i++)
       if (!model.events_seen[i]) fail($sformatf("arithmetic case not reached: %s", event_name(i)));
+    if (held_leak_changed == 0) fail("no subband under the gain hold changed a leakage term");
     clear_sequence_error(0);
   endtask
 
@@ -1574,6 +1611,8 @@ module condor_ce_tb;
     core_reset_seen = 0;
     core_reset_flushed = 1;
     checked_beats = 0;
+    held_subbands = 0;
+    held_leak_changed = 0;
     earliest_ack_edge = 0;
     cfg_releases_timed = 0;
     bank_loaded = 0;
