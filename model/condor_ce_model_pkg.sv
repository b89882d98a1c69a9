// Condor-CE reference model
package condor_ce_model_pkg;

  // sizes
  localparam int SUBBANDS = 512;
  localparam int LEAK_TERMS = 8;
  localparam int TERMS = 1 + LEAK_TERMS;
  localparam int SET_BITS = 32 + 24 * LEAK_TERMS;
  localparam int NOTCH_WORDS = SUBBANDS / 32;

  // timing
  // Each grade's fixed latency, from the specification's table
  localparam int LATENCY_125_MHZ = 10;
  localparam int LATENCY_7P2_NS = 11;
`ifdef CONDOR_CE_GRADE_7P2
  localparam int LATENCY = LATENCY_7P2_NS;
`else
  localparam int LATENCY = LATENCY_125_MHZ;
`endif
  // Subbands accepted this many cycles before an abort are squashed, in every grade
  localparam int SQUASH_CYCLES = 9;
  localparam int INIT_CYCLES = 512;

  // Allow this many cycles past the sweep for the release synchronizer and the
  // initializer's own start and stop. Beats in this window cannot be judged.
  localparam int INIT_SLACK = 24;

  // register map
  localparam int ADDR_MODE = 'h0000;
  localparam int ADDR_STEP = 'h0001;
  localparam int ADDR_COMMIT = 'h0002;
  localparam int ADDR_STATUS = 'h0003;
  localparam int ADDR_NOTCH = 'h0010;
  localparam logic [2:0] MODE_RESET = 3'h3;
  localparam logic [15:0] STEP_RESET = 16'h8764;

  // unity gain, zero leakage, zero decisions
  localparam logic [SET_BITS-1:0] INIT_SET = SET_BITS'(64);
  localparam logic [15:0] INIT_HISTORY = 16'h0000;

  typedef logic [SET_BITS-1:0] coef_set_t;

  // beat outcome
  typedef enum int {
    BEAT_IDLE,
    BEAT_ACCEPTED,
    BEAT_DROPPED,
    BEAT_ABORT_ORDER,
    BEAT_ABORT_TIMEOUT
  } beat_result_t;

  // arithmetic events
  typedef enum int {
    EV_ERROR_SAT_POS,
    EV_ERROR_SAT_NEG,
    EV_GAIN_SAT_POS,
    EV_GAIN_SAT_NEG,
    EV_LEAK_SAT_POS,
    EV_LEAK_SAT_NEG,
    EV_TIE_S1_POS,
    EV_TIE_S1_NEG,
    EV_TIE_S15_POS,
    EV_TIE_S15_NEG,
    EV_STEP0_UPDATE,
    EV_STEP15_UPDATE,
    EV_PRODUCT_MAX,
    EV_PRODUCT_MIN,
    EV_DECISION_ZERO,
    EV_DECISION_MIN,
    EV_NOTCHED,
    EV_ADAPT_OFF,
    EV_LEAK_OFF,
    EV_GAIN_HELD,
    EV_COUNT
  } event_t;

  function automatic string event_name(int event_id);
    case (event_id)
      EV_ERROR_SAT_POS: return "error saturated high";
      EV_ERROR_SAT_NEG: return "error saturated low";
      EV_GAIN_SAT_POS: return "gain saturated high";
      EV_GAIN_SAT_NEG: return "gain saturated low";
      EV_LEAK_SAT_POS: return "leakage saturated high";
      EV_LEAK_SAT_NEG: return "leakage saturated low";
      EV_TIE_S1_POS: return "tie at step 1, positive";
      EV_TIE_S1_NEG: return "tie at step 1, negative";
      EV_TIE_S15_POS: return "tie at step 15, positive";
      EV_TIE_S15_NEG: return "tie at step 15, negative";
      EV_STEP0_UPDATE: return "update at step 0";
      EV_STEP15_UPDATE: return "update at step 15";
      EV_PRODUCT_MAX: return "update product at its maximum";
      EV_PRODUCT_MIN: return "update product at its minimum";
      EV_DECISION_ZERO: return "decision 0 adapting";
      EV_DECISION_MIN: return "decision -16 adapting";
      EV_NOTCHED: return "notched subband";
      EV_ADAPT_OFF: return "adaptation off";
      EV_LEAK_OFF: return "leakage off";
      EV_GAIN_HELD: return "gain held, adapting";
      default: return "unknown";
    endcase
  endfunction

  // field access
  function automatic int coef_width(int term);
    return (term == 0) ? 16 : 12;
  endfunction

  function automatic int coef_lsb(int term, bit imag);
    if (term == 0) return imag ? 16 : 0;
    return 32 + 24 * (term - 1) + (imag ? 12 : 0);
  endfunction

  function automatic int coef_get(coef_set_t set, int term, bit imag);
    coef_set_t shifted;
    int width;
    int value;
    width = coef_width(term);
    shifted = set >> coef_lsb(term, imag);
    value = int'(shifted[15:0]) & ((1 << width) - 1);
    if (value >= (1 << (width - 1))) value -= (1 << width);
    return value;
  endfunction

  function automatic coef_set_t coef_put(coef_set_t set, int term, bit imag, int value);
    coef_set_t field_mask;
    coef_set_t field;
    int width;
    int lsb;
    width = coef_width(term);
    lsb = coef_lsb(term, imag);
    field_mask = ((SET_BITS'(1) << width) - SET_BITS'(1)) << lsb;
    field = (SET_BITS'(value) << lsb) & field_mask;
    return (set & ~field_mask) | field;
  endfunction

  function automatic string set_text(coef_set_t set);
    string text;
    text = $sformatf("gain (%0d,%0d)", coef_get(set, 0, 0), coef_get(set, 0, 1));
    for (int term = 1; term < TERMS; term++)
      text = {text, $sformatf(" c%0d (%0d,%0d)", term - 1, coef_get(set, term, 0), coef_get(set, term, 1))};
    return text;
  endfunction

  // step class of each term: gain 0, c0 to c1 class 1, c2 to c4 class 2, c5 to c7 class 3
  function automatic int term_class(int term);
    if (term == 0) return 0;
    if (term <= 2) return 1;
    if (term <= 5) return 2;
    return 3;
  endfunction

  function automatic int step_of(logic [15:0] step, int term);
    return int'((step >> (4 * term_class(term))) & 16'hF);
  endfunction

  function automatic int decision_value(logic [4:0] code);
    return int'($signed(code));
  endfunction

  // arithmetic
  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic int round_shift(int product, int shift);
    if (shift == 0) return product;
    if (product >= 0) return (product + (1 << (shift - 1))) >>> shift;
    return -((-product + (1 << (shift - 1))) >>> shift);
  endfunction

  // Refine one subband's set. decisions[term] is the decision that multiplies
  // the term, already zeroed at the band edges and with leakage off. Under the
  // gain hold the gain's update takes a zero decision, while its prediction
  // keeps the real one.
  function automatic coef_set_t refine(coef_set_t old_set, int sample_re, int sample_im,
                                       int decisions[TERMS], logic [15:0] step, bit adapt, bit hold,
                                       output longint events);
    coef_set_t new_set;
    events = 0;
    new_set = old_set;
    for (int part = 0; part < 2; part++) begin
      longint prediction;
      longint error_raw;
      int sample;
      int error;
      sample = (part == 0) ? sample_re : sample_im;

      // prediction and error
      prediction = 0;
      for (int term = 0; term < TERMS; term++)
        prediction += longint'(coef_get(old_set, term, part[0])) * decisions[term];
      error_raw = longint'(sample) * 64 - prediction;
      error = saturate(error_raw, 16);
      if (error_raw > 32767) events[EV_ERROR_SAT_POS] = 1;
      if (error_raw < -32768) events[EV_ERROR_SAT_NEG] = 1;
      if (!adapt) error = 0;

      // update of each coefficient
      for (int term = 0; term < TERMS; term++) begin
        int product;
        int shift;
        int delta;
        longint sum;
        int width;
        int old_value;
        int decision;
        width = coef_width(term);
        shift = step_of(step, term);
        old_value = coef_get(old_set, term, part[0]);
        decision = (term == 0 && hold) ? 0 : decisions[term];
        product = error * decision;
        delta = round_shift(product, shift);
        sum = longint'(old_value) + delta;
        new_set = coef_put(new_set, term, part[0], saturate(sum, width));

        // events
        if (product == 524288) events[EV_PRODUCT_MAX] = 1;
        if (product == -524272) events[EV_PRODUCT_MIN] = 1;
        if (product != 0 && shift == 0) events[EV_STEP0_UPDATE] = 1;
        if (product != 0 && shift == 15) events[EV_STEP15_UPDATE] = 1;
        if (shift > 0 && ((product < 0 ? -product : product) % (1 << shift)) == (1 << (shift - 1))) begin
          if (shift == 1) events[product > 0 ? EV_TIE_S1_POS : EV_TIE_S1_NEG] = 1;
          if (shift == 15) events[product > 0 ? EV_TIE_S15_POS : EV_TIE_S15_NEG] = 1;
        end
        if (sum > (longint'(1) <<< (width - 1)) - 1)
          events[term == 0 ? EV_GAIN_SAT_POS : EV_LEAK_SAT_POS] = 1;
        if (sum < -(longint'(1) <<< (width - 1)))
          events[term == 0 ? EV_GAIN_SAT_NEG : EV_LEAK_SAT_NEG] = 1;
      end
    end
    if (adapt && !hold && decisions[0] == 0) events[EV_DECISION_ZERO] = 1;
    if (adapt && !hold && decisions[0] == -16) events[EV_DECISION_MIN] = 1;
    if (adapt && hold) events[EV_GAIN_HELD] = 1;
    return new_set;
  endfunction

  // PN generator, x^9 + x^5 + 1
  localparam logic [8:0] PN_SEED = 9'h1FF;

  function automatic logic [8:0] pn_next(logic [8:0] state);
    return {state[7:0], state[8] ^ state[4]};
  endfunction

  function automatic int pn_decision(logic [8:0] state);
    return state[8] ? -1 : 1;
  endfunction

  // subband in flight
  typedef struct packed {
    longint accept_cycle;
    int index;
    int symbol;
    bit ready;
    bit adapt;
    bit hold;
    logic [SET_BITS-1:0] old_set;
    logic [SET_BITS-1:0] set;
    logic [15:0] history;
  } flight_t;

  // expected output beat
  typedef struct packed {
    bit valid;
    int index;
    int symbol;
    longint accept_cycle;
    bit adapt;
    bit hold;
    logic [SET_BITS-1:0] old_set;
    logic [SET_BITS-1:0] set;
  } expected_t;

  // control set
  typedef struct packed {
    logic [2:0] mode;
    logic [15:0] step;
    logic [SUBBANDS-1:0] notch;
  } control_t;

  typedef enum int {CORE_RESET, CORE_INIT, CORE_WAIT, CORE_RUN} core_state_t;

  class condor_ce_model;

    // stores
    coef_set_t coef_store[SUBBANDS];
    logic [15:0] decision_store[SUBBANDS];

    // register file
    control_t shadow;
    control_t active;
    bit commit_pending;
    bit sequence_error;

    // aligner
    core_state_t state;
    longint init_sure_until;
    longint init_done_after;
    int next_index;
    longint last_accept;
    logic [8:0] pn_state;
    int symbol;

    // current symbol
    int symbol_decision[SUBBANDS];
    int symbol_re[SUBBANDS];
    int symbol_im[SUBBANDS];
    control_t symbol_control;

    // pipeline
    flight_t flight[$];
    longint squashed_due[$];

    // statistics
    longint events_seen;
    int event_count[EV_COUNT];
    int accepted_beats;
    int dropped_beats;
    int aborts;
    int squashed;
    int completed;
    int symbols_started;
    int symbols_completed;
    string last_note;
    string fault;

    function new();
      events_seen = 0;
      foreach (event_count[i]) event_count[i] = 0;
      accepted_beats = 0;
      dropped_beats = 0;
      aborts = 0;
      squashed = 0;
      completed = 0;
      symbols_started = 0;
      symbols_completed = 0;
      symbol = 0;
      fault = "";
      reset_registers();
      initialize_stores();
      state = CORE_RESET;
      init_sure_until = 0;
      init_done_after = 0;
    endfunction

    // reset and initialization
    function void reset_registers();
      shadow.mode = MODE_RESET;
      shadow.step = STEP_RESET;
      shadow.notch = '0;
      active = shadow;
      commit_pending = 0;
      sequence_error = 0;
    endfunction

    function void initialize_stores();
      foreach (coef_store[i]) coef_store[i] = INIT_SET;
      foreach (decision_store[i]) decision_store[i] = INIT_HISTORY;
    endfunction

    // Subbands in flight still come out during the grace edges after the
    // assertion, so they are kept until the bench flushes them.
    function void core_reset_assert();
      state = CORE_RESET;
      reset_registers();
    endfunction

    function void flush_pipeline();
      flight.delete();
      squashed_due.delete();
      initialize_stores();
    endfunction

    // cycle is the first cycle whose beat the bench drives after the release
    function void core_reset_release(longint cycle);
      flush_pipeline();
      state = CORE_INIT;
      init_sure_until = cycle + INIT_CYCLES - 1;
      init_done_after = cycle + INIT_CYCLES + INIT_SLACK;
    endfunction

    function bit initializing(longint cycle);
      if (state == CORE_RESET) return 1;
      if (state == CORE_INIT && cycle <= init_done_after) return 1;
      return 0;
    endfunction

    function bit init_uncertain(longint cycle);
      return state == CORE_INIT && cycle > init_sure_until && cycle <= init_done_after;
    endfunction

    function void advance_init(longint cycle);
      if (state == CORE_INIT && cycle > init_done_after) state = CORE_WAIT;
    endfunction

    // registers
    function logic [31:0] read_register(int address);
      if (address == ADDR_MODE) return 32'(shadow.mode);
      if (address == ADDR_STEP) return 32'(shadow.step);
      if (address == ADDR_COMMIT) return 32'(commit_pending);
      if (address == ADDR_STATUS)
        return 32'({sequence_error, state == CORE_RESET || state == CORE_INIT, commit_pending});
      if (address >= ADDR_NOTCH && address < ADDR_NOTCH + NOTCH_WORDS)
        return shadow.notch[32 * (address - ADDR_NOTCH) +: 32];
      return 32'h0;
    endfunction

    function void write_register(int address, logic [31:0] data);
      if (address == ADDR_MODE) shadow.mode = data[2:0];
      else if (address == ADDR_STEP) shadow.step = data[15:0];
      else if (address == ADDR_COMMIT) begin
        if (data[0]) commit_pending = 1;
      end else if (address == ADDR_STATUS) begin
        if (data[2]) sequence_error = 0;
      end else if (address >= ADDR_NOTCH && address < ADDR_NOTCH + NOTCH_WORDS)
        shadow.notch[32 * (address - ADDR_NOTCH) +: 32] = data;
    endfunction

    // the set that the next accepted beat 0 selects
    function control_t next_control();
      return commit_pending ? shadow : active;
    endfunction

    // beats
    function beat_result_t beat(longint cycle, bit valid, int index, bit pilot, logic [4:0] decision,
                                int sample_re, int sample_im);
      last_note = "";
      advance_init(cycle);
      case (state)
        CORE_RESET, CORE_INIT: begin
          if (!valid) return BEAT_IDLE;
          if (init_uncertain(cycle)) fault = $sformatf("beat at cycle %0d while the end of initialization is unknown", cycle);
          dropped_beats++;
          last_note = "dropped in reset or initialization";
          return BEAT_DROPPED;
        end
        CORE_WAIT: begin
          if (!valid) return BEAT_IDLE;
          if (index != 0) begin
            dropped_beats++;
            last_note = "dropped while waiting for beat 0";
            return BEAT_DROPPED;
          end
          start_symbol();
          accept(cycle, index, pilot, decision, sample_re, sample_im);
          return BEAT_ACCEPTED;
        end
        default: begin
          if (valid && index == next_index) begin
            accept(cycle, index, pilot, decision, sample_re, sample_im);
            return BEAT_ACCEPTED;
          end

          // A beat 0 aborts the running symbol and starts the next one in the same cycle
          if (valid && index == 0) begin
            abort(cycle);
            last_note = $sformatf("beat 0 while %0d is due aborts symbol %0d and starts symbol %0d", next_index,
                                  symbol, symbol + 1);
            start_symbol();
            accept(cycle, index, pilot, decision, sample_re, sample_im);
            return BEAT_ACCEPTED;
          end
          if (valid) begin
            abort(cycle);
            dropped_beats++;
            last_note = $sformatf("beat %0d while %0d is due aborts symbol %0d", index, next_index, symbol);
            return BEAT_ABORT_ORDER;
          end
          if (cycle - last_accept >= 2) begin
            abort(cycle);
            last_note = $sformatf("beat %0d missing, symbol %0d aborted", next_index, symbol);
            return BEAT_ABORT_TIMEOUT;
          end
          return BEAT_IDLE;
        end
      endcase
    endfunction

    function void start_symbol();
      if (commit_pending) begin
        active = shadow;
        commit_pending = 0;
      end
      symbol_control = active;
      pn_state = PN_SEED;
      symbol++;
      symbols_started++;
    endfunction

    function void accept(longint cycle, int index, bit pilot, logic [4:0] decision, int sample_re, int sample_im);
      flight_t entry;
      int used;
      accepted_beats++;
      if (pilot) begin
        used = pn_decision(pn_state);
        pn_state = pn_next(pn_state);
      end else begin
        used = decision_value(decision);
      end
      symbol_decision[index] = used;
      symbol_re[index] = sample_re;
      symbol_im[index] = sample_im;
      entry = '0;
      entry.accept_cycle = cycle;
      entry.index = index;
      entry.symbol = symbol;
      flight.push_back(entry);
      if (index > 0) compute(index - 1);
      if (index == SUBBANDS - 1) begin
        compute(index);
        state = CORE_WAIT;
        symbols_completed++;
      end else begin
        state = CORE_RUN;
        next_index = index + 1;
        last_accept = cycle;
      end
    endfunction

    // Read the stores as the pipeline does: every word this subband uses is
    // read before this symbol rewrites it.
    function void compute(int index);
      int decisions[TERMS];
      logic [15:0] history_this;
      int decision_prev;
      int decision_this;
      int decision_next;
      bit adapt;
      longint events;
      int slot;

      slot = -1;
      foreach (flight[i])
        if (flight[i].symbol == symbol && flight[i].index == index) slot = i;
      if (slot < 0) begin
        fault = $sformatf("model lost subband %0d of symbol %0d", index, symbol);
        return;
      end
      foreach (flight[i])
        if (flight[i].symbol != symbol && flight[i].index >= index - 1 && flight[i].index <= index + 1)
          fault = $sformatf("subband %0d of symbol %0d read while subband %0d of symbol %0d is pending",
                            index, symbol, flight[i].index, flight[i].symbol);

      decision_this = symbol_decision[index];
      decision_prev = (index > 0) ? symbol_decision[index - 1] : 0;
      decision_next = (index < SUBBANDS - 1) ? symbol_decision[index + 1] : 0;
      gather(index, decision_prev, decision_this, decision_next, symbol_control.mode, decisions);
      history_this = decision_store[index];
      adapt = symbol_control.mode[0] && !symbol_control.notch[index];

      flight[slot].adapt = adapt;
      flight[slot].hold = symbol_control.mode[2];
      flight[slot].old_set = coef_store[index];
      flight[slot].set = refine(coef_store[index], symbol_re[index], symbol_im[index], decisions,
                                symbol_control.step, adapt, symbol_control.mode[2], events);
      flight[slot].history = {6'b0, history_this[4:0], 5'(decision_this)};
      flight[slot].ready = 1;

      if (!symbol_control.mode[0]) events[EV_ADAPT_OFF] = 1;
      if (!symbol_control.mode[1]) events[EV_LEAK_OFF] = 1;
      if (symbol_control.mode[0] && symbol_control.notch[index]) events[EV_NOTCHED] = 1;
      events_seen |= events;
      for (int i = 0; i < EV_COUNT; i++) if (events[i]) event_count[i]++;
    endfunction

    // Squash the running symbol's subbands of the last SQUASH_CYCLES cycles
    // Subbands of a complete symbol before it still leave and write the stores.
    function void abort(longint cycle);
      flight_t kept[$];
      aborts++;
      sequence_error = 1;
      state = CORE_WAIT;
      foreach (flight[i]) begin
        if (flight[i].symbol == symbol && flight[i].accept_cycle >= cycle - SQUASH_CYCLES) begin
          squashed++;
          squashed_due.push_back(flight[i].accept_cycle + LATENCY);
        end else begin
          if (!flight[i].ready) fault = $sformatf("completing subband %0d has no lookahead", flight[i].index);
          kept.push_back(flight[i]);
        end
      end
      flight = kept;
    endfunction

    // The output due in this cycle. Completing writes both stores.
    function expected_t output_due(longint cycle);
      expected_t result;
      result = '0;
      while (flight.size() > 0 && flight[0].accept_cycle + LATENCY < cycle) begin
        fault = $sformatf("model skipped subband %0d", flight[0].index);
        void'(flight.pop_front());
      end
      if (flight.size() == 0 || flight[0].accept_cycle + LATENCY != cycle) return result;
      if (!flight[0].ready) begin
        fault = $sformatf("subband %0d due without lookahead", flight[0].index);
        void'(flight.pop_front());
        return result;
      end
      result.valid = 1;
      result.index = flight[0].index;
      result.symbol = flight[0].symbol;
      result.accept_cycle = flight[0].accept_cycle;
      result.adapt = flight[0].adapt;
      result.hold = flight[0].hold;
      result.old_set = flight[0].old_set;
      result.set = flight[0].set;
      if (state != CORE_RESET) begin
        coef_store[flight[0].index] = flight[0].set;
        decision_store[flight[0].index] = flight[0].history;
      end
      completed++;
      void'(flight.pop_front());
      return result;
    endfunction

    // whether a squashed subband would have been due in this cycle
    function bit squashed_due_at(longint cycle);
      while (squashed_due.size() > 0 && squashed_due[0] < cycle) void'(squashed_due.pop_front());
      return squashed_due.size() > 0 && squashed_due[0] == cycle;
    endfunction

    function bit busy();
      return flight.size() > 0 || state == CORE_RUN;
    endfunction

    // Prediction for planning stimulus: the set that subband index would get
    // with these decisions and samples from the current stores and the given
    // control set, and the events it would raise.
    function coef_set_t preview(int index, int decision_prev, int decision_this, int decision_next,
                                int sample_re, int sample_im, control_t control, output longint events);
      int decisions[TERMS];
      gather(index, decision_prev, decision_this, decision_next, control.mode, decisions);
      return refine(coef_store[index], sample_re, sample_im, decisions, control.step,
                    control.mode[0] && !control.notch[index], control.mode[2], events);
    endfunction

    // prediction of one part, for choosing samples
    function longint prediction(int index, int decision_prev, int decision_this, int decision_next,
                                bit imag, control_t control);
      int decisions[TERMS];
      longint sum;
      gather(index, decision_prev, decision_this, decision_next, control.mode, decisions);
      sum = 0;
      for (int term = 0; term < TERMS; term++)
        sum += longint'(coef_get(coef_store[index], term, imag)) * decisions[term];
      return sum;
    endfunction

    // decision of each term from this symbol's decisions and the stored history
    function void gather(int index, int decision_prev, int decision_this, int decision_next,
                         logic [2:0] mode, output int decisions[TERMS]);
      logic [15:0] history_prev;
      logic [15:0] history_this;
      logic [15:0] history_next;
      history_prev = (index > 0) ? decision_store[index - 1] : 16'h0;
      history_this = decision_store[index];
      history_next = (index < SUBBANDS - 1) ? decision_store[index + 1] : 16'h0;
      decisions[0] = decision_this;
      decisions[1] = (index > 0) ? decision_prev : 0;
      decisions[2] = (index < SUBBANDS - 1) ? decision_next : 0;
      decisions[3] = decision_value(history_this[4:0]);
      decisions[4] = decision_value(history_prev[4:0]);
      decisions[5] = decision_value(history_next[4:0]);
      decisions[6] = decision_value(history_this[9:5]);
      decisions[7] = decision_value(history_prev[9:5]);
      decisions[8] = decision_value(history_next[9:5]);
      if (!mode[1])
        for (int term = 1; term < TERMS; term++) decisions[term] = 0;
    endfunction

  endclass

endpackage
