// Condor-CE testbench
`timescale 1ns/1ps

module condor_ce_tb;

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
  logic [8:0] in_index;
  logic [11:0] in_sample_re;
  logic [11:0] in_sample_im;
  logic [4:0] in_decision;
  logic in_pilot;
  logic out_valid;
  logic [8:0] out_index;
  logic [SET_BITS-1:0] out_coef;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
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

  // The core reset clears out_valid at a core_clk edge after passing its
  // two-flop synchronizer, so out_valid may still show good beats for this
  // many edges after the assertion. The same allowance holds for reg_ack
  // after a core reset, which reaches the cfg_clk half through a synchronizer.
  localparam int RESET_GRACE_EDGES = 3;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int ACK_TIMEOUT_CYCLES = 64;
  localparam int ERROR_LIMIT = 40;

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

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Errors and finish
  int error_count;
  string first_error;

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1) first_error = text;
    if (error_count <= ERROR_LIMIT) $display("ERROR %0t ns: %s", $realtime, text);
  endfunction

  int checked_beats;
  int dropped_idle_beats;
  int held_beats;
  int register_reads;
  int register_writes;
  int latency_min;
  int latency_max;
  int earliest_ack_edge;
  int cfg_releases_timed;

  function automatic void summary();
    $display("summary: %0d output beats checked, latency %0d to %0d cycles", checked_beats, latency_min, latency_max);
    $display("summary: %0d beats accepted, %0d dropped, %0d aborts, %0d subbands squashed, %0d completed",
             model.accepted_beats, model.dropped_beats, model.aborts, model.squashed, model.completed);
    $display("summary: %0d symbols started, %0d complete, %0d register reads, %0d writes",
             model.symbols_started, model.symbols_completed, register_reads, register_writes);
    if (cfg_releases_timed > 0)
      $display("summary: %0d cfg_clk reset releases judged, first reg_ack at edge %0d after the release at the earliest",
               cfg_releases_timed, earliest_ack_edge);
    for (int i = 0; i < EV_COUNT; i++)
      $display("summary: arithmetic case %-32s %0d", event_name(i), model.event_count[i]);
  endfunction

  task automatic finish_bench();
    summary();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish(0);
  endtask

  // Clocks
  realtime last_core_rise = -1.0;
  realtime last_cfg_rise = -1.0;
  realtime last_cfg_reset_fall = -1.0;
  realtime last_cfg_fall = -1.0;

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      if (!core_clk) last_core_rise = $realtime;
      core_clk = !core_clk;
    end
  endtask

  task automatic run_cfg_clock();
    #(cfg_phase);
    forever begin
      if (!cfg_clk) last_cfg_rise = $realtime;
      else last_cfg_fall = $realtime;
      cfg_clk = !cfg_clk;
      #(cfg_period / 2.0);
    end
  endtask

  // Beat stimulus
  typedef struct packed {
    bit valid;
    bit [8:0] index;
    bit pilot;
    bit [4:0] decision;
    bit [11:0] sample_re;
    bit [11:0] sample_im;
  } beat_t;

  beat_t stimulus[$];

  // Per-subband channel for realistic samples
  int channel_re[SUBBANDS];
  int channel_im[SUBBANDS];

  function automatic void new_channel();
    for (int k = 0; k < SUBBANDS; k++) begin
      channel_re[k] = random_range(-40, 40);
      channel_im[k] = random_range(-40, 40);
    end
  endfunction

  function automatic int clamp_sample(int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  // odd PAM levels, and now and then an even value as the block takes it
  function automatic int random_decision(int even_percent);
    if (chance(even_percent)) begin
      case (random_range(0, 3))
        0: return 0;
        1: return -16;
        default: return 2 * random_range(-7, 7);
      endcase
    end
    return 2 * random_range(-8, 7) + 1;
  endfunction

  // sample_mode 0 channel, 1 uniform, 2 extremes mixed in
  function automatic beat_t make_beat(int index, bit pilot, int decision, int sample_mode);
    beat_t beat;
    int re;
    int im;
    case (sample_mode)
      0: begin
        re = clamp_sample(channel_re[index] * decision + random_range(-24, 24));
        im = clamp_sample(channel_im[index] * decision + random_range(-24, 24));
      end
      1: begin
        re = random_range(-2048, 2047);
        im = random_range(-2048, 2047);
      end
      default: begin
        re = chance(30) ? (chance(50) ? 2047 : -2048) : random_range(-2048, 2047);
        im = chance(30) ? (chance(50) ? 2047 : -2048) : random_range(-2048, 2047);
      end
    endcase
    beat.valid = 1;
    beat.index = 9'(index);
    beat.pilot = pilot;
    beat.decision = 5'(decision);
    beat.sample_re = 12'(re);
    beat.sample_im = 12'(im);
    return beat;
  endfunction

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.valid = 0;
    beat.index = 9'(random32());
    beat.pilot = random32() % 2 == 1;
    beat.decision = 5'(random32());
    beat.sample_re = 12'(random32());
    beat.sample_im = 12'(random32());
    return beat;
  endfunction

  // cadence 1 back to back, 2 every two cycles, 0 random one or two
  function automatic void push_gap(int cadence);
    int gap;
    gap = (cadence == 0) ? random_range(1, 2) : cadence;
    for (int i = 1; i < gap; i++) stimulus.push_back(idle_beat());
  endfunction

  // pilot_mode 0 data, 1 pilot, 2 random flags
  function automatic void push_beats(int first, int count, int cadence, int pilot_mode, int sample_mode);
    for (int k = first; k < first + count; k++) begin
      bit pilot;
      pilot = (pilot_mode == 1) || (pilot_mode == 2 && chance(40));
      if (k > first) push_gap(cadence);
      stimulus.push_back(make_beat(k, pilot, random_decision(6), sample_mode));
    end
  endfunction

  function automatic void push_symbol(int cadence, int pilot_mode, int sample_mode);
    push_beats(0, SUBBANDS, cadence, pilot_mode, sample_mode);
  endfunction

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++) stimulus.push_back(idle_beat());
  endfunction

  function automatic void push_single(int index, bit pilot);
    stimulus.push_back(make_beat(index, pilot, random_decision(6), 1));
  endfunction

  // Register transfer state
  bit reg_busy;
  bit write_in_flight = 0;
  int write_address;
  bit read_in_flight = 0;
  int read_address;
  logic [31:0] read_allowed[$];
  bit request_seen = 0;

  function automatic void allow_read_value(logic [31:0] value);
    foreach (read_allowed[i]) if (read_allowed[i] == value) return;
    read_allowed.push_back(value);
  endfunction

  function automatic void sample_read_value();
    logic [31:0] value;
    if (!read_in_flight) return;
    value = model.read_register(read_address);
    allow_read_value(value);
    if (read_address == ADDR_STATUS && model.init_uncertain(cycle)) begin
      allow_read_value(value | 32'h2);
      allow_read_value(value & ~32'h2);
    end
  endfunction

  // A beat 0 waits while a write that a commit would copy is in flight.
  function automatic bit commit_hazard();
    return write_in_flight && (write_address == ADDR_COMMIT || model.commit_pending);
  endfunction

  // Core cycle: check outputs, drive the next beat, judge it
  int core_edges_in_reset = 0;
  bit core_reset_seen = 0;
  bit core_reset_flushed = 1;
  bit checks_on = 0;
  longint accept_cycle_of[SUBBANDS];

  bit test_mode_at_edge = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) core_edges_in_reset++;
    else core_edges_in_reset = 0;
    test_mode_at_edge = test_mode;
  end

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
                                  part == 0 ? "re" : "im", coef_get(expected, term, part[0]), coef_get(got, term, part[0]))};
    return text;
  endfunction

  // The output bank is gated by the valid of the data entering it, so with
  // out_valid low out_index and out_coef hold. A squashed subband may still
  // pass through the bank in the cycle it would have been due, and so may
  // the subbands of the reset grace edges.
  bit bank_loaded = 0;
  logic [8:0] bank_index;
  logic [SET_BITS-1:0] bank_coef;

  function automatic void check_bank_hold();
    bit may_change;
    if (test_mode_at_edge) begin
      bank_loaded = 0;
      return;
    end
    may_change = model.squashed_due_at(cycle) || (core_reset_seen && core_edges_in_reset < RESET_GRACE_EDGES);
    if (checks_on && core_rst_n === 1'b0 && core_edges_in_reset >= RESET_GRACE_EDGES) begin
      // A core reset clears out_index to 0 and holds out_coef
      if (out_index !== 9'd0)
        fail($sformatf("cycle %0d: out_index is %0d during a core reset, not 0", cycle, out_index));
      if (bank_loaded && out_coef !== bank_coef)
        fail($sformatf("cycle %0d: out_coef changed during a core reset", cycle));
      bank_index = out_index;
      bank_coef = out_coef;
      bank_loaded = 1;
    end else if (out_valid === 1'b1 || may_change) begin
      bank_loaded = 1;
      bank_index = out_index;
      bank_coef = out_coef;
    end else if (checks_on && bank_loaded && (out_index !== bank_index || out_coef !== bank_coef)) begin
      fail($sformatf("cycle %0d: out_index or out_coef changed with out_valid low (index %0d, was %0d)",
                     cycle, out_index, bank_index));
      bank_index = out_index;
      bank_coef = out_coef;
    end
  endfunction

  function automatic void check_outputs();
    expected_t expected;
    bit grace;
    grace = core_reset_seen && core_edges_in_reset < RESET_GRACE_EDGES;
    if (core_reset_seen && !grace && !core_reset_flushed) begin
      model.flush_pipeline();
      core_reset_flushed = 1;
    end
    expected = model.output_due(cycle);
    check_model_fault();
    if (!checks_on) return;
    if (test_mode_at_edge && core_edges_in_reset > 0 && out_valid !== 1'b0)
      fail($sformatf("cycle %0d: out_valid %b at a core_clk edge with core_rst_n low in test_mode", cycle, out_valid));
    if (expected.valid) begin
      if (out_valid === 1'b1) begin
        int latency;
        latency = int'(cycle - accept_cycle_of[out_index]);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        checked_beats++;
        if (out_index != 9'(expected.index))
          fail($sformatf("cycle %0d: expected subband %0d of symbol %0d (beat at cycle %0d), got index %0d",
                         cycle, expected.index, expected.symbol, expected.accept_cycle, out_index));
        else if (out_coef !== expected.set)
          fail($sformatf("cycle %0d: subband %0d of symbol %0d (beat at cycle %0d) set differs:%s",
                         cycle, expected.index, expected.symbol, expected.accept_cycle,
                         set_difference(expected.set, out_coef)));
      end else if (!grace) begin
        fail($sformatf("cycle %0d: subband %0d of symbol %0d (beat at cycle %0d) missing, out_valid %b",
                       cycle, expected.index, expected.symbol, expected.accept_cycle, out_valid));
      end
    end else if (out_valid !== 1'b0) begin
      fail($sformatf("cycle %0d: out_valid %b with index %0d when no subband is due", cycle, out_valid, out_index));
    end
  endfunction

  function automatic void drive_beat();
    beat_t beat;
    beat_result_t result;
    beat = idle_beat();
    if (stimulus.size() > 0) begin
      if (stimulus[0].valid && stimulus[0].index == 0 && commit_hazard()) begin
        held_beats++;
      end else begin
        beat = stimulus.pop_front();
      end
    end

    // Beats in the window where the end of initialization is unknown cannot
    // be judged, so they are left out.
    if (beat.valid && core_rst_n && model.init_uncertain(cycle)) begin
      beat.valid = 0;
      dropped_idle_beats++;
    end

    in_valid = beat.valid;
    in_index = beat.index;
    in_pilot = beat.pilot;
    in_decision = beat.decision;
    in_sample_re = beat.sample_re;
    in_sample_im = beat.sample_im;
    result = model.beat(cycle, beat.valid, int'(beat.index), beat.pilot, beat.decision,
                        int'($signed(beat.sample_re)), int'($signed(beat.sample_im)));
    check_model_fault();
    if (result == BEAT_ACCEPTED) accept_cycle_of[beat.index] = cycle;
    if (result == BEAT_ABORT_ORDER || result == BEAT_ABORT_TIMEOUT)
      $display("cycle %0d: %s", cycle, model.last_note);
  endfunction

  function automatic void core_cycle();
    cycle++;
    if (!core_rst_n && !core_reset_seen) begin
      core_reset_seen = 1;
      core_reset_flushed = 0;
      model.core_reset_assert();
    end
    if (core_rst_n && core_reset_seen) begin
      if (!core_reset_flushed) begin
        model.flush_pipeline();
        core_reset_flushed = 1;
      end
      core_reset_seen = 0;
      model.core_reset_release(cycle);
    end
    check_outputs();
    check_bank_hold();
    drive_beat();
    sample_read_value();
  endfunction

  always @(negedge core_clk) begin
    if (model != null) core_cycle();
  end

  // Outputs change only at core_clk edges
  always @(out_valid or out_index or out_coef) begin
    if (checks_on && $realtime != last_core_rise)
      fail($sformatf("out_* changed at %0t ns, between core_clk edges (last edge %0t ns)", $realtime, last_core_rise));
  end

  // Register port monitors
  int cfg_edges_in_reset = 0;
  bit ack_sampled = 0;
  logic [31:0] rdata_sampled;

  always @(posedge cfg_clk) begin
    if (!core_rst_n || !cfg_rst_n) cfg_edges_in_reset++;
    else cfg_edges_in_reset = 0;
  end

  always @(reg_ack or reg_rdata) begin
    if (checks_on && $realtime != last_cfg_rise && $realtime != last_cfg_reset_fall)
      fail($sformatf("reg_ack or reg_rdata changed at %0t ns, between cfg_clk edges", $realtime));
  end

  // cfg_clk edges since cfg_rst_n rose. A release that falls on a cfg_clk
  // edge is left unjudged, because the order of the two events is arbitrary.
  realtime cfg_release_time = -1.0;
  int edges_since_cfg_release = 0;
  bit cfg_release_timed = 0;

  always @(posedge cfg_rst_n) begin
    cfg_release_time = $realtime;
    edges_since_cfg_release = 0;
    cfg_release_timed = checks_on && !test_mode && $realtime != last_cfg_rise;
  end

  always @(posedge cfg_clk) begin
    if ($realtime == cfg_release_time) cfg_release_timed = 0;
    if (cfg_rst_n) edges_since_cfg_release++;
  end

  // The cfg_clk half leaves a cfg_clk reset at the third edge after the
  // release, takes the request at the fourth and needs six more to
  // acknowledge, so no reg_ack before edge 10.
  localparam int CFG_RELEASE_ACK_EDGE = 10;

  function automatic void check_ack_after_cfg_release();
    if (!cfg_release_timed) return;
    cfg_release_timed = 0;
    if (test_mode) return;
    cfg_releases_timed++;
    if (earliest_ack_edge == 0 || edges_since_cfg_release < earliest_ack_edge)
      earliest_ack_edge = edges_since_cfg_release;
    if (edges_since_cfg_release < CFG_RELEASE_ACK_EDGE)
      fail($sformatf("reg_ack rose at cfg_clk edge %0d after cfg_rst_n rose at %0t ns, expected edge %0d or later",
                     edges_since_cfg_release, cfg_release_time, CFG_RELEASE_ACK_EDGE));
  endfunction

  always @(negedge cfg_clk) begin
    if (checks_on) begin
      if (cfg_edges_in_reset >= RESET_GRACE_EDGES && reg_ack)
        fail("reg_ack high while a reset holds the bridge");
      if (!cfg_rst_n && reg_ack)
        fail("reg_ack high while cfg_rst_n is low, which acts on the cfg_clk half at once");
      if (reg_ack === 1'b1 && !ack_sampled) check_ack_after_cfg_release();
      if (core_rst_n && cfg_rst_n && cfg_edges_in_reset == 0) begin
        if (reg_ack && !ack_sampled && !request_seen)
          fail("reg_ack rose without a request");
        if (reg_ack && ack_sampled && reg_rdata != rdata_sampled)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack is high", rdata_sampled, reg_rdata));
      end
    end
    if (ack_sampled && !reg_ack && !reg_req) request_seen = 0;
    ack_sampled = reg_ack;
    rdata_sampled = reg_rdata;
    sample_read_value();
  end

  // Register transfers
  task automatic align_cfg();
    if ($realtime != last_cfg_fall) @(negedge cfg_clk);
  endtask

  function automatic void scramble_request();
    reg_we = random32() % 2 == 1;
    reg_addr = 16'(random32());
    reg_wdata = random32();
  endfunction

  // Four-phase transfer, done by one agent process so that the transfer
  // code is not repeated at every call site. With now set the request rises
  // at once, otherwise at the next cfg_clk falling edge.
  typedef struct packed {
    bit we;
    int address;
    logic [31:0] wdata;
    bit now;
  } reg_request_t;

  reg_request_t reg_requests[$];
  int reg_tickets_issued = 0;
  int reg_tickets_done = 0;
  logic [31:0] reg_result;

  task automatic reg_transfer(input bit we, input int address, input logic [31:0] wdata,
                              output logic [31:0] rdata, input bit now = 0);
    int ticket;
    reg_request_t request;
    request.we = we;
    request.address = address;
    request.wdata = wdata;
    request.now = now;
    reg_requests.push_back(request);
    reg_tickets_issued++;
    ticket = reg_tickets_issued;
    wait (reg_tickets_done >= ticket);
    rdata = reg_result;
  endtask

  task automatic reg_agent();
    forever begin
      reg_request_t request;
      int waited;
      logic [31:0] rdata;
      wait (reg_tickets_issued > reg_tickets_done);
      request = reg_requests.pop_front();
      reg_busy = 1;
      if (!request.now) align_cfg();

      // request
      reg_we = request.we;
      reg_addr = 16'(request.address);
      reg_wdata = request.we ? request.wdata : random32();
      reg_req = 1;
      request_seen = 1;
      write_in_flight = request.we;
      write_address = request.address;
      read_address = request.address;
      read_allowed.delete();
      read_in_flight = !request.we;
      sample_read_value();

      // acknowledge
      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
      end while (!(reg_ack === 1'b1) && waited < ACK_TIMEOUT_CYCLES);
      rdata = reg_rdata;
      if (reg_ack !== 1'b1) begin
        fail($sformatf("no reg_ack within %0d cfg_clk cycles for %s of address %h", ACK_TIMEOUT_CYCLES,
                       request.we ? "write" : "read", request.address));
      end else if (request.we) begin
        register_writes++;
        if (core_rst_n) model.write_register(request.address, request.wdata);
      end else begin
        bit allowed;
        register_reads++;
        allowed = 0;
        foreach (read_allowed[i]) if (read_allowed[i] == rdata) allowed = 1;
        if (!allowed)
          fail($sformatf("read of address %h returned %h, expected %h", request.address, rdata, read_allowed[0]));
      end
      read_in_flight = 0;
      write_in_flight = 0;

      // return to idle
      reg_req = 0;
      scramble_request();
      waited = 0;
      while (reg_ack === 1'b1 && waited < ACK_TIMEOUT_CYCLES) begin
        @(negedge cfg_clk);
        waited++;
      end
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack stuck high after the request fell, address %h", request.address));
      reg_result = rdata;
      reg_busy = 0;
      reg_tickets_done++;
    end
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1, address, data, unused);
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    reg_transfer(0, address, 32'h0, data);
  endtask

  task automatic reg_check(int address);
    logic [31:0] unused;
    reg_transfer(0, address, 32'h0, unused);
  endtask

  // Control set helpers
  task automatic write_control(logic [1:0] mode, logic [15:0] step, bit random_notch, int notch_density);
    reg_write(ADDR_MODE, 32'(mode) | (random32() & 32'hFFFF_FFFC));
    reg_write(ADDR_STEP, 32'(step) | (random32() & 32'hFFFF_0000));
    for (int word = 0; word < NOTCH_WORDS; word++) begin
      logic [31:0] notch;
      notch = 0;
      if (random_notch)
        for (int bit_index = 0; bit_index < 32; bit_index++)
          notch[bit_index] = chance(notch_density);
      reg_write(ADDR_NOTCH + word, notch);
    end
  endtask

  task automatic commit();
    reg_write(ADDR_COMMIT, 32'h1);
  endtask

  task automatic check_all_registers();
    reg_check(ADDR_MODE);
    reg_check(ADDR_STEP);
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_STATUS);
    for (int word = 0; word < NOTCH_WORDS; word++) reg_check(ADDR_NOTCH + word);
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_drain();
    int waited;
    waited = 0;
    while ((stimulus.size() > 0 || model.busy()) && waited < 200000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 200000) fail("traffic did not drain");
    wait_cycles(LATENCY + 4);
  endtask

  task automatic wait_init();
    while (model.initializing(cycle)) @(negedge core_clk);
    wait_cycles(2);
  endtask

  task automatic wait_accepted(int index);
    int waited;
    waited = 0;
    while (!(model.state == CORE_RUN && model.next_index > index) && waited < 100000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 100000) fail($sformatf("beat %0d never accepted", index));
  endtask

  // Resets
  // In test_mode the core reset also reaches the cfg_clk half at once.
  task automatic assert_resets(bit core, bit cfg);
    if (cfg || (core && test_mode)) last_cfg_reset_fall = $realtime;
    if (cfg) cfg_rst_n = 0;
    if (core) core_rst_n = 0;
  endtask

  task automatic release_resets();
    core_rst_n = 1;
    cfg_rst_n = 1;
  endtask

  // Time of the core_clk falling edge that drives the beat of the first
  // cycle after a release at time release_at.
  function automatic realtime first_beat_drive_time(realtime release_at);
    realtime rise;
    rise = ($floor((release_at - core_period / 2.0) / core_period) + 1.0) * core_period + core_period / 2.0;
    return rise - core_period / 2.0;
  endfunction

  // Assert the chosen resets now for the minimum time. With first_access a
  // beat 0 is driven in the first core_clk cycle after the release and a
  // register request rises at the release itself.
  task automatic reset_pulse(bit core, bit cfg, bit first_access, int symbol_cadence = 1);
    realtime release_at;
    realtime drive_at;
    logic [31:0] unused;
    release_at = $realtime + RESET_CFG_CYCLES * cfg_period;
    assert_resets(core, cfg);
    if (first_access) begin
      drive_at = first_beat_drive_time(release_at);
      #(drive_at - core_period / 2.0 - $realtime);
      stimulus.delete();
      push_symbol(symbol_cadence, 0, 0);
    end
    #(release_at - $realtime);
    release_resets();
    if (first_access && !reg_busy) reg_transfer(0, ADDR_STATUS, 32'h0, unused, 1);
  endtask

  // Pulse both resets once unchecked and let the synchronizers release, then
  // apply the checked reset. The second falling edge reaches every flop with
  // an asynchronous reset, gated ones included, whatever the start state.
  task automatic power_up();
    #0.5;
    assert_resets(1, 1);
    #(RESET_CFG_CYCLES * cfg_period);
    release_resets();
    #(5 * cfg_period + 1.3);
    checks_on = 1;
    reset_pulse(1, 1, 1);
    $display("cycle %0d: out of reset, initialization sweep running", cycle);
    wait_init();
    reg_check(ADDR_STATUS);
    $display("cycle %0d: initialization complete", cycle);
  endtask

  // STATUS sequence error: expect it set, clear it, expect it clear
  task automatic clear_sequence_error(bit expect_set);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[2] != expect_set)
      fail($sformatf("STATUS %h, sequence error expected %0d", status, expect_set));
    reg_write(ADDR_STATUS, 32'h3);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h4);
    reg_check(ADDR_STATUS);
  endtask

  // Tests

  // Back-to-back symbols with realistic data, for the figures and power
  task automatic test_workload();
    longint first_zero;
    longint last_511;
    write_control(2'h3, 16'h8764, 1, 3);
    commit();
    new_channel();
    push_symbol(1, 1, 0);
    for (int s = 0; s < 4; s++) push_symbol(1, 0, 0);
    $display("cycle %0d: five back-to-back symbols queued, the first a pilot", cycle);

    // measure one symbol of back-to-back beats
    first_zero = -1;
    last_511 = -1;
    while (last_511 < 0) begin
      @(negedge core_clk);
      if (out_valid && out_index == 0 && first_zero < 0 && model.symbol >= 2) first_zero = cycle;
      if (out_valid && out_index == 511 && first_zero >= 0) last_511 = cycle;
    end
    wait_drain();
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE symbol_cycles %0d", last_511 - first_zero + 1);
    if (last_511 - first_zero + 1 != SUBBANDS)
      fail($sformatf("a back-to-back symbol took %0d output cycles", last_511 - first_zero + 1));
    clear_sequence_error(0);
  endtask

  // Both legal cadences with idle gaps between symbols
  task automatic test_cadence();
    int gaps[6] = '{1, 2, 3, 7, 40, 0};
    write_control(2'h3, 16'h5432, 1, 5);
    commit();
    new_channel();
    for (int cadence = 1; cadence <= 2; cadence++) begin
      latency_min = 1000;
      latency_max = 0;
      $display("cycle %0d: cadence of one beat every %0d cycles", cycle, cadence);
      push_symbol(cadence, 0, 0);
      push_symbol(cadence, 2, 0);
      wait_drain();
      $display("cycle %0d: latency at cadence %0d is %0d to %0d cycles", cycle, cadence, latency_min, latency_max);
    end
    latency_min = 1000;
    latency_max = 0;
    foreach (gaps[i]) begin
      $display("cycle %0d: random cadence, then %0d idle cycles with stray beats", cycle, gaps[i]);
      push_symbol(0, 0, 1);
      for (int g = 0; g < gaps[i]; g++)
        if (g % 3 == 1) push_single(random_range(1, 511), 0);
        else stimulus.push_back(idle_beat());
    end
    push_symbol(2, 0, 1);
    push_symbol(1, 0, 1);
    wait_drain();
    $display("cycle %0d: latency with mixed cadence is %0d to %0d cycles", cycle, latency_min, latency_max);
    clear_sequence_error(0);
  endtask

  // Restarts, late and missing beats, lost beat 511
  task automatic test_restart();
    write_control(2'h3, 16'h4321, 1, 5);
    commit();
    new_channel();
    push_symbol(1, 0, 0);
    wait_drain();

    // restart at every spacing after a partial symbol
    for (int cadence = 1; cadence <= 2; cadence++) begin
      for (int spacing = 1; spacing <= 12; spacing++) begin
        int beats;
        $display("cycle %0d: restart %0d cycles after beat 0, cadence %0d", cycle, spacing, cadence);
        beats = (spacing + cadence - 1) / cadence;
        push_beats(0, beats, cadence, 0, 1);
        push_idle(spacing - ((beats - 1) * cadence + 1));
        push_single(0, 0);
        push_symbol(cadence, 0, 1);
        wait_drain();
      end
    end
    clear_sequence_error(1);

    // missing beat: two cycles without beat k+1
    $display("cycle %0d: beat 300 missing", cycle);
    push_beats(0, 300, 1, 0, 1);
    push_idle(2);
    push_beats(300, 20, 1, 0, 1);
    push_symbol(1, 0, 1);
    wait_drain();

    // late beat: three cycles after its predecessor
    $display("cycle %0d: beat 40 late", cycle);
    push_beats(0, 40, 2, 0, 1);
    push_idle(2);
    push_beats(40, 30, 2, 0, 1);
    push_single(0, 0);
    push_beats(1, 511, 2, 0, 1);
    wait_drain();

    // timeout abort with a beat 0 in the abort cycle and in the next
    $display("cycle %0d: beat 0 in the abort cycle of a missing beat", cycle);
    push_beats(0, 77, 1, 0, 1);
    push_idle(1);
    push_single(0, 0);
    push_symbol(1, 0, 1);
    wait_drain();

    // wrong index, repeated index, skipped index
    $display("cycle %0d: repeated, skipped and stray indices", cycle);
    push_beats(0, 15, 1, 0, 1);
    push_single(14, 0);
    push_idle(3);
    push_beats(0, 25, 2, 0, 1);
    push_single(26, 0);
    push_idle(1);
    push_single(0, 0);
    push_beats(1, 200, 1, 0, 1);
    push_single(0, 0);
    push_idle(5);
    push_symbol(0, 0, 1);
    wait_drain();
    clear_sequence_error(1);

    // lost beat 511, then a good symbol
    $display("cycle %0d: beat 511 lost", cycle);
    push_beats(0, 511, 1, 0, 1);
    push_idle(3);
    push_symbol(1, 0, 1);
    wait_drain();
    clear_sequence_error(1);

    // beat 511 completes whatever follows it
    $display("cycle %0d: stray beats after beat 511", cycle);
    push_symbol(2, 0, 1);
    push_single(5, 0);
    push_single(511, 0);
    push_idle(1);
    push_single(3, 0);
    push_symbol(1, 0, 1);
    push_single(1, 0);
    wait_drain();
    clear_sequence_error(0);

    // A symbol aborted within nine cycles of the previous symbol's beat 511
    $display("cycle %0d: abort right after a complete symbol", cycle);
    push_symbol(1, 0, 1);
    push_beats(0, 2, 1, 0, 1);
    push_single(7, 0);
    push_idle(12);
    push_symbol(1, 0, 1);
    wait_drain();
    clear_sequence_error(1);

    // history of every subband after the aborts
    push_symbol(1, 0, 1);
    push_symbol(2, 0, 1);
    wait_drain();
  endtask

  // Pilot symbols between data symbols
  task automatic test_pilots();
    write_control(2'h3, 16'h6543, 1, 4);
    commit();
    new_channel();
    $display("cycle %0d: data, pilot, data back to back", cycle);
    push_symbol(1, 0, 0);
    push_symbol(1, 1, 0);
    push_symbol(1, 0, 0);
    wait_drain();
    $display("cycle %0d: pilot symbols at every two cycles and mixed cadence", cycle);
    push_symbol(2, 1, 0);
    push_idle(5);
    push_symbol(0, 0, 0);
    push_symbol(0, 1, 0);
    wait_drain();
    $display("cycle %0d: mixed pilot flags, an aborted pilot symbol, a restarted one", cycle);
    push_symbol(1, 2, 0);
    push_beats(0, 100, 1, 1, 0);
    push_idle(4);
    push_symbol(1, 1, 0);
    push_symbol(2, 0, 0);
    wait_drain();
    clear_sequence_error(1);
  endtask

  // Back-to-back reads, the whole map, unmapped addresses, STATUS bits
  task automatic test_registers();
    logic [31:0] values[NOTCH_WORDS];
    int unmapped[12] = '{'h0004, 'h0005, 'h000F, 'h0020, 'h0021, 'h0100, 'h1000, 'h8000, 'h8010, 'h8001, 'h4013, 'hFFFF};

    $display("cycle %0d: reset values", cycle);
    check_all_registers();

    $display("cycle %0d: back-to-back reads of registers with different values", cycle);
    for (int word = 0; word < NOTCH_WORDS; word++) begin
      values[word] = random32() ^ (32'h1 << word);
      reg_write(ADDR_NOTCH + word, values[word]);
    end
    reg_write(ADDR_MODE, 32'hFFFF_FFFE);
    reg_write(ADDR_STEP, 32'hFFFF_1E2D);
    for (int round = 0; round < 3; round++) begin
      reg_check(ADDR_MODE);
      reg_check(ADDR_STEP);
      for (int word = 0; word < NOTCH_WORDS; word++) begin
        reg_check(ADDR_NOTCH + word);
        reg_check(ADDR_NOTCH + NOTCH_WORDS - 1 - word);
      end
    end
    reg_write(ADDR_MODE, 32'h0000_0001);
    reg_write(ADDR_STEP, 32'h0000_FFFF);
    for (int round = 0; round < 8; round++) begin
      reg_check(ADDR_MODE);
      reg_check(ADDR_STEP);
      reg_check(ADDR_NOTCH + round);
      reg_check(ADDR_STATUS);
    end

    $display("cycle %0d: unmapped addresses read zero and ignore writes", cycle);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    check_all_registers();

    $display("cycle %0d: COMMIT and STATUS bits", cycle);
    reg_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    reg_check(ADDR_COMMIT);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
    reg_check(ADDR_STATUS);
    commit();
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h7);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_COMMIT);

    // the commit applies with the next symbol
    new_channel();
    push_symbol(1, 0, 0);
    wait_drain();
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h4);
    reg_check(ADDR_STATUS);

    // sequence error set by an abort, kept by other writes, cleared by bit 2
    push_beats(0, 50, 1, 0, 0);
    wait_drain();
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h3);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_COMMIT, 32'h1);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h4);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_COMMIT);

    // reads while traffic runs
    $display("cycle %0d: reads and shadow writes while symbols run", cycle);
    push_symbol(0, 2, 0);
    push_symbol(1, 0, 0);
    for (int i = 0; i < 30; i++) begin
      int address;
      address = random_range(0, 3);
      if (i % 4 == 3) address = ADDR_NOTCH + random_range(0, NOTCH_WORDS - 1);
      if (i % 5 == 4) reg_write(ADDR_NOTCH + random_range(0, NOTCH_WORDS - 1), random32());
      else reg_check(address);
    end
    wait_drain();
    check_all_registers();
    clear_sequence_error(0);
  endtask

  // Commit during running symbols
  task automatic test_commit();
    new_channel();
    write_control(2'h3, 16'h8764, 0, 0);

    $display("cycle %0d: shadow writes without commit leave the next symbol alone", cycle);
    push_symbol(1, 0, 0);
    push_symbol(1, 0, 0);
    wait_accepted(100);
    write_control(2'h1, 16'h0000, 1, 30);
    wait_drain();

    $display("cycle %0d: commit during a symbol, next symbol back to back", cycle);
    push_symbol(1, 0, 0);
    push_symbol(1, 0, 0);
    push_symbol(1, 0, 0);
    wait_accepted(200);
    reg_write(ADDR_MODE, 32'h3);
    reg_write(ADDR_STEP, 32'hF0F0);
    commit();
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_NOTCH + 15, 32'hFFFF_0000);
    reg_write(ADDR_NOTCH + 0, 32'h0000_000F);
    wait_drain();
    reg_check(ADDR_COMMIT);

    $display("cycle %0d: commit during a symbol at every two cycles", cycle);
    push_symbol(2, 0, 0);
    push_symbol(2, 1, 0);
    wait_accepted(300);
    write_control(2'h3, 16'h1234, 1, 10);
    commit();
    wait_drain();

    $display("cycle %0d: beat 0 in the cycle after the commit acknowledge", cycle);
    for (int i = 0; i < 4; i++) begin
      write_control(2'(random_range(0, 3)), 16'(random32()), 1, 20);
      fork
        commit();
        begin
          wait (write_in_flight && write_address == ADDR_COMMIT);
          wait (!write_in_flight);
          @(posedge core_clk);
          push_symbol(1, 0, 0);
        end
      join
      wait_drain();
    end

    $display("cycle %0d: a commit pending across a timeout and across a breaking beat 0", cycle);
    write_control(2'h3, 16'h8764, 1, 5);
    push_beats(0, 60, 1, 0, 0);
    wait_accepted(20);
    commit();
    wait_drain();
    reg_check(ADDR_COMMIT);
    push_symbol(1, 0, 0);
    wait_drain();
    reg_check(ADDR_COMMIT);
    push_beats(0, 300, 1, 0, 0);
    wait_accepted(20);
    reg_write(ADDR_STEP, 32'h0F0F);
    commit();
    reg_check(ADDR_COMMIT);
    push_single(0, 0);
    push_symbol(1, 0, 0);
    wait_drain();
    reg_check(ADDR_COMMIT);

    $display("cycle %0d: commit consumed by an aborted symbol", cycle);
    write_control(2'h2, 16'h3333, 1, 50);
    commit();
    push_beats(0, 200, 1, 0, 0);
    wait_drain();
    reg_check(ADDR_COMMIT);
    push_symbol(1, 0, 0);
    wait_drain();
    clear_sequence_error(1);
  endtask

  // Arithmetic corners: saturation, rounding ties, step 0 and 15, even
  // decisions, notch, adapt and leakage enables. Samples are chosen from the
  // model's prediction to reach the cases that random data seldom reaches.
  longint planned_events;

  function automatic int sample_for_error(longint prediction, longint target, int offset);
    longint value;
    value = (prediction + target) / 64 + offset;
    if (prediction + target < 0 && (prediction + target) % 64 != 0) value -= 1;
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return int'(value);
  endfunction

  function automatic int score(longint events);
    longint fresh;
    int count;
    fresh = events & ~planned_events & ~model.events_seen;
    count = 0;
    for (int i = 0; i < EV_COUNT; i++) if (fresh[i]) count++;
    return count;
  endfunction

  function automatic void push_guided_symbol(int even_percent, int decision_limit);
    int decisions[SUBBANDS];
    control_t control;
    longint targets[14] = '{0, 1, -1, 16384, -16384, 8192, -8192, 32767, 32768, -32768, -32769, 63, -65, 2048};
    control = model.next_control();
    for (int k = 0; k < SUBBANDS; k++) begin
      decisions[k] = random_decision(even_percent);
      if (decision_limit == 1) decisions[k] = chance(50) ? 1 : -1;
    end
    for (int k = 0; k < SUBBANDS; k++) begin
      int best_re;
      int best_im;
      int best_score;
      longint events;
      longint prediction_re;
      longint prediction_im;
      int decision_prev;
      int decision_next;
      beat_t beat;
      decision_prev = (k > 0) ? decisions[k - 1] : 0;
      decision_next = (k < SUBBANDS - 1) ? decisions[k + 1] : 0;
      prediction_re = model.prediction(k, decision_prev, decisions[k], decision_next, 0, control);
      prediction_im = model.prediction(k, decision_prev, decisions[k], decision_next, 1, control);
      best_re = random_range(-2048, 2047);
      best_im = random_range(-2048, 2047);
      best_score = -1;
      for (int part = 0; part < 2; part++) begin
        for (int candidate = 0; candidate < 2 * $size(targets) + 3; candidate++) begin
          int value;
          int fresh;
          if (candidate < 2 * $size(targets))
            value = sample_for_error(part == 0 ? prediction_re : prediction_im, targets[candidate / 2], candidate % 2);
          else if (candidate == 2 * $size(targets)) value = 2047;
          else if (candidate == 2 * $size(targets) + 1) value = -2048;
          else value = random_range(-2048, 2047);
          void'(model.preview(k, decision_prev, decisions[k], decision_next,
                              part == 0 ? value : best_re, part == 0 ? best_im : value, control, events));
          fresh = score(events);
          if (fresh > best_score) begin
            best_score = fresh;
            if (part == 0) best_re = value;
            else best_im = value;
          end
        end
      end
      void'(model.preview(k, decision_prev, decisions[k], decision_next, best_re, best_im, control, events));
      planned_events |= events;
      if (k > 0) stimulus.push_back(idle_beat());
      beat = make_beat(k, 0, decisions[k], 1);
      beat.sample_re = 12'(best_re);
      beat.sample_im = 12'(best_im);
      stimulus.push_back(beat);
    end
  endfunction

  task automatic arith_symbol(string label, logic [1:0] mode, logic [15:0] step, int notch_density,
                              int even_percent, int decision_limit);
    $display("cycle %0d: %s, MODE %0d STEP %h", cycle, label, mode, step);
    write_control(mode, step, notch_density > 0, notch_density);
    commit();
    planned_events = 0;
    push_guided_symbol(even_percent, decision_limit);
    wait_drain();
  endtask

  task automatic test_arith();
    arith_symbol("ties at step 15 from unity gain", 2'h3, 16'hFFFF, 0, 0, 1);
    arith_symbol("saturation at step 0", 2'h3, 16'h0000, 0, 20, 0);
    arith_symbol("saturation at step 0 again", 2'h3, 16'h0000, 10, 20, 0);
    arith_symbol("ties at step 1", 2'h3, 16'h1111, 0, 10, 0);
    arith_symbol("ties at step 15", 2'h3, 16'hFFFF, 0, 10, 0);
    arith_symbol("leakage off", 2'h1, 16'h2345, 20, 10, 0);
    arith_symbol("adaptation off", 2'h0, 16'h0000, 0, 10, 0);
    arith_symbol("leakage only, adaptation off", 2'h2, 16'h0000, 0, 10, 0);
    arith_symbol("mixed steps with notches", 2'h3, 16'hF0F0, 40, 25, 0);
    arith_symbol("mixed steps", 2'h3, 16'h0F1E, 5, 25, 0);
    for (int i = 0; i < 2; i++)
      arith_symbol("random steps", 2'h3, 16'(random32()), 10, 25, 0);
    for (int i = 0; i < EV_COUNT; i++)
      if (!model.events_seen[i]) fail($sformatf("arithmetic case not reached: %s", event_name(i)));
    clear_sequence_error(0);
  endtask

  // Resets: phases, each cycle of a transfer, first access, held request
  task automatic random_start_state();
    write_control(2'(random_range(0, 3)), 16'(random32()), 1, 20);
    commit();
    new_channel();
    push_symbol(0, 2, 0);
    push_symbol(1, 0, 0);
    wait_accepted(random_range(20, 400));
    write_control(2'(random_range(0, 3)), 16'(random32()), 1, 20);
  endtask

  task automatic measure_transfer(bit we, output int cycles);
    realtime start;
    logic [31:0] unused;
    align_cfg();
    start = $realtime;
    reg_transfer(we, ADDR_STEP, 32'(random32()), unused);
    cycles = int'((last_cfg_fall - start) / cfg_period + 0.5);
  endtask

  task automatic reset_during_transfer(bit core, bit cfg, bit we, int offset, real fraction);
    logic [31:0] data;
    int address;
    logic [31:0] unused;
    address = (offset % 3 == 0) ? ADDR_STEP : ADDR_NOTCH + random_range(0, NOTCH_WORDS - 1);
    data = random32();
    align_cfg();
    fork
      reg_transfer(we, address, data, unused, 1);
      begin
        #(offset * cfg_period + fraction * cfg_period);
        reset_pulse(core, cfg, 0);
      end
    join
    if (!reg_busy) reg_check(address);
  endtask

  task automatic test_resets();
    string kinds[3] = '{"core reset", "cfg reset", "both resets"};
    int lengths[2];

    // core reset at phases within a core_clk cycle while outputs stream
    for (int phase = 0; phase < 8; phase++) begin
      bit both;
      both = phase % 2 == 1;
      random_start_state();
      while (!out_valid) @(negedge core_clk);
      @(posedge core_clk);
      #((phase + 0.5) * core_period / 8.0);
      $display("cycle %0d: %s at %0.2f ns after a core_clk edge, outputs streaming", cycle,
               both ? "both resets" : "core reset", (phase + 0.5) * core_period / 8.0);
      reset_pulse(1, both, 1, phase % 3);
      check_all_registers();
      wait_init();
      push_symbol(1, 0, 0);
      wait_drain();
    end

    // first access after a cfg reset alone, with the core idle and running
    for (int i = 0; i < 3; i++) begin
      random_start_state();
      wait_drain();
      #(random_range(0, 999) * cfg_period / 1000.0);
      $display("cycle %0d: cfg reset alone, beat 0 and a request in the first cycles after it", cycle);
      reset_pulse(0, 1, 1, i);
      check_all_registers();
      wait_drain();
    end
    random_start_state();
    $display("cycle %0d: cfg reset alone while a symbol runs", cycle);
    reset_pulse(0, 1, 0);
    check_all_registers();
    wait_drain();

    // each reset in each cycle of a read and of a write
    measure_transfer(0, lengths[0]);
    measure_transfer(1, lengths[1]);
    $display("cycle %0d: a read takes %0d and a write %0d cfg_clk cycles, request to acknowledge low",
             cycle, lengths[0], lengths[1]);
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit cfg;
      core = kind != 1;
      cfg = kind != 0;
      random_start_state();
      for (int we = 0; we < 2; we++) begin
        $display("cycle %0d: %s in each cycle of a %s", cycle, kinds[kind], we ? "write" : "read");
        for (int offset = 0; offset <= lengths[we]; offset++) begin
          reset_during_transfer(core, cfg, we[0], offset, (offset % 4 + 0.3) / 4.0);
          if (!core && stimulus.size() < 600) begin
            push_symbol(0, 2, 0);
          end
        end
      end
      wait_init();
      wait_drain();
      check_all_registers();
      push_symbol(1, 0, 0);
      wait_drain();
    end
    test_mode_resets();
    clear_sequence_error(model.sequence_error);
  endtask

  // Resets in test_mode, where the synchronizers are bypassed
  localparam int TEST_MODE_ACK_EDGE_MIN = 7;
  localparam int TEST_MODE_ACK_EDGE_MAX = 9;

  function automatic bit near_clock_edge(realtime now);
    real core_half;
    real cfg_half;
    real core_offset;
    real cfg_offset;
    core_half = core_period / 2.0;
    cfg_half = cfg_period / 2.0;
    core_offset = now - $floor(now / core_half) * core_half;
    cfg_offset = (now - cfg_phase) - $floor((now - cfg_phase) / cfg_half) * cfg_half;
    return core_offset < 0.5 || core_offset > core_half - 0.5 || cfg_offset < 0.5 || cfg_offset > cfg_half - 0.5;
  endfunction

  task automatic wait_clear_of_edges();
    while (near_clock_edge($realtime)) #0.25;
  endtask

  task automatic count_edges_to_ack(output int edges);
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
      @(negedge cfg_clk);
    end while (reg_ack !== 1'b1 && edges < ACK_TIMEOUT_CYCLES);
  endtask

  // Assert the resets in test_mode while reg_ack is high, raise a read while
  // they hold, then release. The release acts at once, so the first cfg_clk
  // edge takes the read and reg_ack follows 6 to 8 cycles later.
  task automatic test_mode_pulse(bit core, bit cfg, int address);
    string name;
    realtime release_at;
    logic [31:0] status;
    int edges;
    name = core ? (cfg ? "both resets" : "core reset") : "cfg reset";

    // assert while a read is being acknowledged
    fork
      reg_check(address);
      begin
        do @(negedge cfg_clk); while (reg_ack !== 1'b1);
        wait_clear_of_edges();
        if (reg_ack !== 1'b1) fail($sformatf("test_mode %s: reg_ack fell before the assertion", name));
        if (core && out_valid !== 1'b1) fail($sformatf("test_mode %s: outputs not streaming at the assertion", name));
        test_mode = 1;
        assert_resets(core, cfg);
        #0.01;
        if (reg_ack !== 1'b0) fail($sformatf("test_mode %s: reg_ack %b just after the assertion, expected 0 at once", name, reg_ack));
      end
    join
    release_at = $realtime + RESET_CFG_CYCLES * cfg_period;

    // hold a request across the release
    #(2 * cfg_period);
    fork
      reg_transfer(0, ADDR_STATUS, 32'h0, status, 1);
      begin
        #(release_at - $realtime);
        wait_clear_of_edges();
        release_resets();
        count_edges_to_ack(edges);
        $display("cycle %0d: test_mode %s, held read acknowledged at cfg_clk edge %0d after the release", cycle, name, edges);
        if (edges < TEST_MODE_ACK_EDGE_MIN || edges > TEST_MODE_ACK_EDGE_MAX)
          fail($sformatf("test_mode %s: held read acknowledged at cfg_clk edge %0d after the release, expected %0d to %0d",
                         name, edges, TEST_MODE_ACK_EDGE_MIN, TEST_MODE_ACK_EDGE_MAX));
      end
    join
    if (core && !status[1])
      fail($sformatf("test_mode %s: STATUS %h during the sweep, initialization did not restart", name, status));
  endtask

  // Only reset behaviour is judged in test_mode. The bench leaves it under a
  // full functional reset, so that the synchronizers start from reset.
  task automatic test_mode_resets();
    $display("cycle %0d: test_mode resets, no commit pending and no sequence error first", cycle);
    push_symbol(1, 0, 0);
    wait_drain();
    clear_sequence_error(model.sequence_error);

    $display("cycle %0d: test_mode core reset while outputs stream and reg_ack is high", cycle);
    push_symbol(1, 0, 0);
    wait_accepted(100);
    while (out_valid !== 1'b1) @(negedge core_clk);
    test_mode_pulse(1, 0, ADDR_MODE);

    $display("cycle %0d: test_mode cfg reset during the initialization sweep", cycle);
    test_mode_pulse(0, 1, ADDR_STEP);

    $display("cycle %0d: both resets in test_mode, then functional mode under a full reset", cycle);
    wait_clear_of_edges();
    assert_resets(1, 1);
    #(2 * cfg_period);
    test_mode = 0;
    reset_pulse(1, 1, 1);
    wait_init();
    check_all_registers();
    push_symbol(1, 0, 0);
    wait_drain();
  endtask

  // Random traffic with register activity
  bit traffic_done;

  task automatic random_traffic(int symbols);
    for (int s = 0; s < symbols; s++) begin
      int kind;
      int cadence;
      int pilot_mode;
      cadence = random_range(0, 2);
      pilot_mode = chance(25) ? 1 : (chance(30) ? 2 : 0);
      kind = random_range(0, 9);
      case (kind)
        0: begin
          push_beats(0, random_range(1, 511), cadence, pilot_mode, 0);
          push_idle(random_range(2, 4));
        end
        1: begin
          push_beats(0, random_range(1, 511), cadence, pilot_mode, 0);
          push_single(random_range(0, 511), 0);
        end
        2: begin
          push_beats(0, random_range(12, 511), cadence, pilot_mode, 0);
          push_single(0, 0);
        end
        default: push_symbol(cadence, pilot_mode, random_range(0, 2));
      endcase
      if (chance(50)) begin
        int gap;
        gap = random_range(0, 30);
        for (int g = 0; g < gap; g++)
          if (chance(10)) push_single(random_range(1, 511), 0);
          else stimulus.push_back(idle_beat());
      end
      while (stimulus.size() > 1200) @(negedge core_clk);
    end
    wait_drain();
    traffic_done = 1;
  endtask

  task automatic random_registers();
    while (!traffic_done) begin
      int choice;
      choice = random_range(0, 9);
      case (choice)
        0: reg_write(ADDR_MODE, random32());
        1: reg_write(ADDR_STEP, random32());
        2: reg_write(ADDR_NOTCH + random_range(0, NOTCH_WORDS - 1), random32() & random32());
        3: commit();
        4: reg_check(random_range(0, 3));
        5: reg_check(ADDR_NOTCH + random_range(0, NOTCH_WORDS - 1));
        6: reg_check(random_range(0, 65535));
        default: begin
          int pause;
          pause = random_range(1, 200);
          repeat (pause) @(negedge cfg_clk);
        end
      endcase
    end
  endtask

  task automatic test_random();
    new_channel();
    write_control(2'h3, 16'(random32()), 1, 10);
    commit();
    traffic_done = 0;
    fork
      random_traffic(24);
      random_registers();
    join
    check_all_registers();
    clear_sequence_error(model.sequence_error);
  endtask

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.0;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period)) cfg_period = 20.0;
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase)) cfg_phase = 3.7;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 2000.0;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    $timeformat(-9, 3, "", 0);
    $display("test %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns at %0.3f ns", test_name, seed,
             core_period, cfg_period, cfg_phase);

    // defaults
    model = new();
    cycle = 0;
    error_count = 0;
    first_error = "";
    checks_on = 0;
    latency_min = 1000;
    latency_max = 0;
    core_clk = 0;
    cfg_clk = 0;
    core_rst_n = 1;
    cfg_rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    in_valid = 0;
    in_index = 0;
    in_pilot = 0;
    in_decision = 0;
    in_sample_re = 0;
    in_sample_im = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    reg_busy = 0;
    write_in_flight = 0;
    write_address = 0;
    read_in_flight = 0;
    read_address = 0;
    request_seen = 0;
    ack_sampled = 0;
    rdata_sampled = 0;
    reg_result = 0;
    core_edges_in_reset = 0;
    cfg_edges_in_reset = 0;
    core_reset_seen = 0;
    core_reset_flushed = 1;
    checked_beats = 0;
    earliest_ack_edge = 0;
    cfg_releases_timed = 0;
    bank_loaded = 0;
    bank_index = 0;
    bank_coef = 0;
    dropped_idle_beats = 0;
    held_beats = 0;
    register_reads = 0;
    register_writes = 0;
    traffic_done = 0;
    planned_events = 0;
    last_core_rise = -1.0;
    last_cfg_rise = -1.0;
    last_cfg_fall = -1.0;
    last_cfg_reset_fall = -1.0;
    foreach (accept_cycle_of[i]) accept_cycle_of[i] = 0;
    new_channel();

    reg_tickets_issued = 0;
    reg_tickets_done = 0;
    fork
      run_core_clock();
      run_cfg_clock();
      reg_agent();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
        finish_bench();
      end
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "cadence": test_cadence();
      "restart": test_restart();
      "pilots": test_pilots();
      "registers": test_registers();
      "commit": test_commit();
      "arith": test_arith();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drain();
    if (stimulus.size() != 0) fail("stimulus left over at the end");
    if (held_beats > 0) $display("note: beat 0 held %0d cycles behind a commit transfer", held_beats);
    if (dropped_idle_beats > 0) $display("note: %0d beats left out at the end of initialization", dropped_idle_beats);
    $display("cycle %0d: test %s done", cycle, test_name);
    finish_bench();
  end

endmodule
