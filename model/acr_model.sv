// Reference model and scoreboard of damodar_acr at transaction level

package acr_model_pkg;

  // Flow IDs are six bits wide. The block implements flow_limit of them (48 to 64).
  localparam int FLOW_IDS = 64;
  localparam int SLOTS = 64;
  localparam logic [63:0] ALL_ONES = '1;
  localparam logic [31:0] BLOCK_ID = 32'h41435231;

  // Register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_PARAMS = 16'h0004;
  localparam logic [15:0] REG_GAIN = 16'h0010;
  localparam logic [15:0] REG_OUTLIER = 16'h0014;
  localparam logic [15:0] REG_NOMINAL = 16'h0018;
  localparam logic [15:0] REG_FILL = 16'h001C;
  localparam logic [15:0] REG_TICK = 16'h0020;
  localparam logic [15:0] REG_ACCEPT_COUNT = 16'h0040;
  localparam logic [15:0] REG_LATE_COUNT = 16'h0044;
  localparam logic [15:0] REG_DUP_COUNT = 16'h0048;
  localparam logic [15:0] REG_OVERRUN_COUNT = 16'h004C;
  localparam logic [15:0] REG_OUTLIER_COUNT = 16'h0050;
  localparam logic [15:0] REG_DISABLED_COUNT = 16'h0054;
  localparam logic [15:0] REG_RESYNC_COUNT = 16'h0058;

  // Reset values
  localparam logic [31:0] RESET_OUTLIER = 32'h0004_0000;
  localparam logic [31:0] RESET_FILL = 32'h0040_0820;
  localparam logic [31:0] RESET_TICK = 32'h0000_0FFF;

  typedef enum int {
    COUNT_ACCEPT,
    COUNT_LATE,
    COUNT_DUPLICATE,
    COUNT_OVERRUN,
    COUNT_OUTLIER,
    COUNT_DISABLED,
    COUNT_RESYNC
  } counter_e;

  typedef enum int {
    EVENT_ACCEPT,
    EVENT_START,
    EVENT_RESYNC,
    EVENT_LATE,
    EVENT_DUPLICATE,
    EVENT_OVERRUN,
    EVENT_DISABLED
  } event_kind_e;

  typedef struct {
    logic [31:0] nominal;
    logic [15:0] kp;
    logic [15:0] ki;
  } gain_set_t;

  // Loop state of one flow after its last accepted packet
  typedef struct {
    logic [31:0] integrator;
    logic [31:0] reference;
    logic [16:0] pending;
    int          new_generation;
  } law_state_t;

  // One accepted event whose frequency word is still to be seen
  typedef struct {
    int          flow;
    longint      serial;
    longint      handshake;
    logic [15:0] seq;
    logic [31:0] transit;
    bit          outlier;
    int          fill_error;
    int          fill_slack;
    bit          fresh;
    bit          restart;
    bit          restart_possible;
    gain_set_t   gains_old;
    gain_set_t   gains_new;
    int          gain_count;
    int          gain_generation;
    int          history_entry;
    longint      arrival;
    bit          fallback_possible;
    logic [31:0] fallback_value;
  } word_expect_t;

  function automatic logic signed [15:0] sat16(logic signed [31:0] value);
    if (value > 32'sd32767)
      return 16'sh7FFF;
    if (value < -32'sd32768)
      return 16'sh8000;
    return value[15:0];
  endfunction

  // Signed time order: a before b when their difference is negative
  function automatic logic [31:0] time_min(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31] ? a : b;
  endfunction

  // One accepted packet through the control law. A fresh start clears the
  // integrator, and a restart puts the reference on the packet. The pending
  // step also carries the phase error's pull on the reference.
  function automatic logic [31:0] control_law(inout law_state_t state, input logic [31:0] transit, input bit outlier,
                                              input int fill_error, input bit fresh, input bit restart,
                                              input gain_set_t gains);
    logic [31:0]        reference;
    logic signed [16:0] previous_step;
    logic [23:0]        difference;
    logic signed [31:0] phase_error;
    logic signed [15:0] error;
    logic signed [31:0] error_wide;
    logic signed [7:0]  fill;
    logic signed [31:0] proportional;
    logic signed [31:0] integral;
    logic signed [31:0] step_sum;
    logic signed [15:0] step;
    logic signed [47:0] scaled;

    if (fresh)
      state.integrator = '0;
    if (fresh || restart) begin
      reference = {transit[23:0], 8'h00};
      previous_step = '0;
    end else begin
      reference = state.reference;
      previous_step = state.pending;
    end

    difference = reference[31:8] - transit[23:0];
    phase_error = outlier ? 32'sh0 : {{8{difference[23]}}, difference};
    error = 16'(phase_error >>> 8);
    error_wide = error;
    fill = 8'(fill_error);
    proportional = $signed(gains.kp) * fill;
    integral = $signed(gains.ki) * fill;

    step_sum = ($signed(state.integrator) >>> 16) + error_wide + proportional;
    step = sat16(step_sum);
    state.integrator = state.integrator + error_wide + integral;
    state.reference = reference - {{15{previous_step[16]}}, previous_step};
    state.pending = 17'(step) + 17'(phase_error >>> 10);

    // F / NOMINAL is 1 + c / 2^24 for every NOMINAL.
    scaled = $signed({{32{step[15]}}, step}) * $signed({16'h0000, gains.nominal});
    return gains.nominal + {{8{scaled[47]}}, scaled[47:24]};
  endfunction

  function automatic law_state_t law_reset();
    law_state_t state;
    state.integrator = '0;
    state.reference = '0;
    state.pending = '0;
    state.new_generation = 0;
    return state;
  endfunction

  class acr_model;

    int          flow_limit = FLOW_IDS;

    // configuration
    logic [15:0] kp;
    logic [15:0] ki;
    logic [31:0] outlier_threshold;
    logic [31:0] nominal;
    logic [5:0]  target;
    logic [7:0]  resync_limit;
    logic [7:0]  silence_limit;
    logic [15:0] tick_divider;

    logic [31:0] counters[7];

    // sequence state per flow
    bit          enable[FLOW_IDS];
    bit          started[FLOW_IDS];
    bit          holdover[FLOW_IDS];
    logic [15:0] play[FLOW_IDS];
    bit          slot_valid[FLOW_IDS][SLOTS];
    logic [63:0] slot_data[FLOW_IDS][SLOTS];
    int          fill[FLOW_IDS];
    int          misses[FLOW_IDS];
    longint      last_accept_cycle[FLOW_IDS];

    // control law state per flow
    longint      arrivals[FLOW_IDS];
    logic [31:0] transits[FLOW_IDS][8];
    logic [31:0] last_transit[FLOW_IDS];
    logic [31:0] last_quad[FLOW_IDS];

    // The loop state is settled only when a word is seen. Around a delayed
    // play, a gain write or a silence timer that may have expired, the block
    // may have taken one of several paths, and each state that still fits
    // every word seen so far is kept.
    law_state_t  law[FLOW_IDS][$];
    int          law_limit = 1024;
    longint      law_states_dropped = 0;

    // holdover history per flow
    int          history_count[FLOW_IDS];
    longint      history_writes[FLOW_IDS];
    logic [31:0] history_word[FLOW_IDS][8];
    bit          history_known[FLOW_IDS][8];

    longint      serial;
    longint      silence_change_cycle;
    longint      now;

    function new();
      reset_core();
    endfunction

    function void reset_core();
      kp = '0;
      ki = '0;
      outlier_threshold = RESET_OUTLIER;
      nominal = '0;
      target = RESET_FILL[5:0];
      resync_limit = RESET_FILL[15:8];
      silence_limit = RESET_FILL[23:16];
      tick_divider = RESET_TICK[15:0];
      foreach (counters[i])
        counters[i] = '0;
      for (int f = 0; f < FLOW_IDS; f++) begin
        enable[f] = 0;
        play[f] = '0;
        clear_flow(f);
      end
      serial = 0;
      silence_change_cycle = 0;
    endfunction

    function void clear_slots(int f);
      for (int s = 0; s < SLOTS; s++)
        slot_valid[f][s] = 0;
      fill[f] = 0;
    endfunction

    function void clear_flow(int f);
      clear_slots(f);
      started[f] = 0;
      holdover[f] = 0;
      misses[f] = 0;
      last_accept_cycle[f] = 0;
      restart_loop(f);
      law[f].delete();
      law[f].push_back(law_reset());
      last_transit[f] = '0;
      last_quad[f] = '0;
      history_count[f] = 0;
      history_writes[f] = 0;
      for (int i = 0; i < 8; i++) begin
        transits[f][i] = '0;
        history_word[f][i] = '0;
        history_known[f][i] = 0;
      end
    endfunction

    function gain_set_t current_gains();
      gain_set_t gains;
      gains.nominal = nominal;
      gains.kp = kp;
      gains.ki = ki;
      return gains;
    endfunction

    function void count(counter_e which);
      counters[which] = counters[which] + 1;
    endfunction

    // Signed 16-bit distance of a sequence number from the play point
    function int distance(int f, logic [15:0] seq);
      logic [15:0] difference;
      difference = seq - play[f];
      return int'($signed(difference));
    endfunction

    function void restart_window(int f, logic [15:0] seq);
      clear_slots(f);
      play[f] = seq - 16'(target);
    endfunction

    // A start or resync makes the packet packet 0 of a new run.
    function void restart_loop(int f);
      arrivals[f] = 0;
    endfunction

    // Exact floor: direct minimum of the previous eight transits
    function logic [31:0] floor_of(int f);
      logic [31:0] result;
      longint first;
      first = (arrivals[f] > 8) ? arrivals[f] - 8 : 0;
      result = transits[f][first % 8];
      for (longint k = first + 1; k < arrivals[f]; k++)
        result = time_min(result, transits[f][k % 8]);
      return result;
    endfunction

    // Minimum of the last four transits, the current one included
    function logic [31:0] quad_of(int f, logic [31:0] transit);
      logic [31:0] result;
      longint first;
      result = transit;
      first = (arrivals[f] > 3) ? arrivals[f] - 3 : 0;
      for (longint k = first; k < arrivals[f]; k++)
        result = time_min(result, transits[f][k % 8]);
      return result;
    endfunction

    // Sequence decision and control law of one classifier transfer
    function event_kind_e arrive(int f, logic [15:0] seq, logic [31:0] stamp, logic [63:0] data, longint cycle,
                                 output word_expect_t expect_word);
      event_kind_e kind;
      int d;
      int slot;
      logic [31:0] transit;
      logic [31:0] floor_value;
      logic signed [32:0] excess;

      serial++;
      expect_word.flow = f;
      expect_word.serial = serial;
      expect_word.handshake = cycle;
      expect_word.seq = seq;
      expect_word.transit = '0;
      expect_word.outlier = 0;
      expect_word.fill_error = 0;
      expect_word.fill_slack = 0;
      expect_word.fresh = 0;
      expect_word.restart = 0;
      expect_word.restart_possible = 0;
      expect_word.gains_old = current_gains();
      expect_word.gains_new = current_gains();
      expect_word.gain_count = 1;
      expect_word.gain_generation = 0;
      expect_word.history_entry = -1;
      expect_word.fallback_possible = 0;
      expect_word.fallback_value = '0;
      slot = int'(seq) % SLOTS;

      if (f >= flow_limit || !enable[f]) begin
        count(COUNT_DISABLED);
        return EVENT_DISABLED;
      end

      // A fallback whose slot came just before this packet may still leave
      // ahead of its word. Without one, the flow may still have entered
      // holdover and dropped the fallback, so the packet may end holdover.
      if (fallback_allowed(f, cycle)) begin
        bit known;
        expect_word.fallback_possible = 1;
        expect_word.fallback_value = fallback_word(f, known);
        expect_word.restart_possible = 1;
      end
      expect_word.restart = holdover[f];

      if (!started[f]) begin
        restart_window(f, seq);
        restart_loop(f);
        started[f] = 1;
        expect_word.fresh = 1;
        expect_word.restart = 1;
        kind = EVENT_START;
      end else begin
        d = distance(f, seq);
        if (d >= 0 && d < SLOTS && slot_valid[f][slot]) begin
          count(COUNT_DUPLICATE);
          return EVENT_DUPLICATE;
        end
        if (d >= 0 && d < SLOTS) begin
          kind = EVENT_ACCEPT;
        end else begin
          if (misses[f] < 255)
            misses[f]++;
          if (resync_limit != 0 && misses[f] >= int'(resync_limit)) begin
            restart_window(f, seq);
            restart_loop(f);
            expect_word.restart = 1;
            count(COUNT_RESYNC);
            kind = EVENT_RESYNC;
          end else if (d < 0) begin
            count(COUNT_LATE);
            return EVENT_LATE;
          end else begin
            count(COUNT_OVERRUN);
            return EVENT_OVERRUN;
          end
        end
      end

      // accept
      expect_word.fill_error = distance(f, seq) - int'(target);
      slot_valid[f][slot] = 1;
      slot_data[f][slot] = data;
      fill[f]++;
      misses[f] = 0;
      holdover[f] = 0;
      last_accept_cycle[f] = cycle;
      count(COUNT_ACCEPT);

      // control law
      expect_word.arrival = arrivals[f];
      transit = stamp - {seq, 16'h0000};
      expect_word.transit = transit;
      if (arrivals[f] == 0) begin
        expect_word.outlier = 0;
      end else begin
        floor_value = floor_of(f);
        excess = 33'($signed(transit - floor_value));
        expect_word.outlier = excess > $signed({1'b0, outlier_threshold});
      end
      if (expect_word.outlier)
        count(COUNT_OUTLIER);

      last_quad[f] = quad_of(f, transit);
      last_transit[f] = transit;
      transits[f][arrivals[f] % 8] = transit;
      if (arrivals[f] % 8 == 7) begin
        expect_word.history_entry = int'(history_writes[f] % 8);
        history_known[f][history_writes[f] % 8] = 0;
        history_writes[f]++;
        if (history_count[f] < 8)
          history_count[f]++;
      end
      arrivals[f]++;
      return kind;
    endfunction

    // Playout decision of one mapper request
    function logic [63:0] play_request(int f, output bit consumed);
      int slot;
      consumed = 0;
      if (f >= flow_limit || !enable[f] || !started[f])
        return ALL_ONES;
      slot = int'(play[f]) % SLOTS;
      play[f] = play[f] + 1;
      if (!slot_valid[f][slot])
        return ALL_ONES;
      slot_valid[f][slot] = 0;
      fill[f]--;
      consumed = 1;
      return slot_data[f][slot];
    endfunction

    function bit same_state(law_state_t a, law_state_t b);
      return a.integrator == b.integrator && a.reference == b.reference && a.pending == b.pending
             && a.new_generation == b.new_generation;
    endfunction

    // Word check. The packet's distance may be higher by up to fill_slack
    // plays that were still held, the gains may be the old or the new set
    // around a register write, and the packet may have ended a holdover that
    // the bench did not see. Every combination that gives the word seen
    // leaves a state for the next packet. gains_seen has bit 0 set when the
    // old gains fit and bit 1 when the new ones do.
    function bit check_word(word_expect_t w, logic [31:0] seen, output logic [31:0] predicted, output int gains_seen);
      law_state_t next[$];
      law_state_t state;
      logic [31:0] word;
      bit predicted_set;
      bit found;

      predicted = 'x;
      predicted_set = 0;
      gains_seen = 0;
      for (int h = 0; h < law[w.flow].size(); h++) begin
        for (int restart = 0; restart < 2; restart++) begin
          if ((restart == 0 && w.restart) || (restart == 1 && !w.restart && !w.restart_possible))
            continue;
          for (int delta = 0; delta <= w.fill_slack; delta++) begin
            for (int g = 0; g < w.gain_count; g++) begin
              // A flow that has used the new gains never goes back to the old ones.
              if (g == 0 && w.gain_count == 2 && law[w.flow][h].new_generation == w.gain_generation)
                continue;
              state = law[w.flow][h];
              word = control_law(state, w.transit, w.outlier, w.fill_error + delta, w.fresh, restart == 1,
                                 g == 0 ? w.gains_old : w.gains_new);
              if (g == 1)
                state.new_generation = w.gain_generation;
              if (!predicted_set) begin
                predicted = word;
                predicted_set = 1;
              end
              if (word !== seen)
                continue;
              gains_seen |= 1 << g;
              found = 0;
              foreach (next[i])
                if (same_state(next[i], state))
                  found = 1;
              if (found)
                continue;
              if (next.size() < law_limit)
                next.push_back(state);
              else
                law_states_dropped++;
            end
          end
        end
      end
      if (next.size() == 0)
        return 0;
      law[w.flow] = next;
      record_history(w, seen);
      return 1;
    endfunction

    // Diagnosis of a mismatch: which distance offset or restart choice on the
    // first kept state would have given the word that was seen
    function string explain_word(word_expect_t w, logic [31:0] seen);
      law_state_t state;
      string text;
      text = $sformatf({"n %0d, transit %h, outlier %0d, fill error %0d (+0 to %0d), start %0d, restart %0d (possible %0d), ",
                        "%0d states, first: integrator %h reference %h pending step %h"},
                       w.arrival, w.transit, w.outlier, w.fill_error, w.fill_slack, w.fresh, w.restart,
                       w.restart_possible, law[w.flow].size(), law[w.flow][0].integrator, law[w.flow][0].reference,
                       law[w.flow][0].pending);
      for (int restart = 0; restart < 2; restart++) begin
        for (int delta = -70; delta <= 70; delta++) begin
          for (int g = 0; g < w.gain_count; g++) begin
            state = law[w.flow][0];
            if (control_law(state, w.transit, w.outlier, w.fill_error + delta, w.fresh, restart == 1,
                            g == 0 ? w.gains_old : w.gains_new) === seen)
              text = {text, $sformatf("; matches with fill offset %0d, restart %0d, %s gains", delta, restart,
                                      g == 0 ? "old" : "new")};
          end
        end
      end
      return text;
    endfunction

    function void record_history(word_expect_t w, logic [31:0] word);
      if (w.history_entry >= 0) begin
        history_word[w.flow][w.history_entry] = word;
        history_known[w.flow][w.history_entry] = 1;
      end
    endfunction

    // Fallback word: average of the most recent 1, 2, 4 or 8 history entries
    function logic [31:0] fallback_word(int f, output bit known);
      int entries;
      int shift;
      longint sum;
      longint index;
      known = 1;
      if (history_count[f] == 0)
        return nominal;
      entries = 1;
      shift = 0;
      while (entries * 2 <= history_count[f]) begin
        entries *= 2;
        shift++;
      end
      sum = 0;
      for (int k = 1; k <= entries; k++) begin
        index = (history_writes[f] - k) % 8;
        if (!history_known[f][index])
          known = 0;
        sum += longint'($signed(history_word[f][index]));
      end
      sum = sum >>> shift;
      return sum[31:0];
    endfunction

    function bit holdover_possible(int f);
      return f < flow_limit && enable[f] && started[f] && !holdover[f] && silence_limit != 0;
    endfunction

    // A silence timer that ran across a change of TICK or SILENCE may expire
    // at any time after the change, and at the latest one limit after it.
    function bit fallback_allowed(int f, longint cycle);
      if (!holdover_possible(f))
        return 0;
      if (silence_change_cycle > last_accept_cycle[f])
        return 1;
      return cycle - last_accept_cycle[f] >= silence_earliest();
    endfunction

    function longint silence_age(int f, longint cycle);
      if (silence_change_cycle > last_accept_cycle[f])
        return cycle - silence_change_cycle;
      return cycle - last_accept_cycle[f];
    endfunction

    // Cycles from the last accept within which the silence timer may expire
    function longint silence_earliest();
      return (longint'(silence_limit) - 1) * (longint'(tick_divider) + 1);
    endfunction

    function longint silence_latest();
      return (longint'(silence_limit) + 1) * (longint'(tick_divider) + 1);
    endfunction

    function logic [31:0] flow_status(int f);
      logic [31:0] status;
      status = '0;
      status[0] = enable[f];
      status[1] = started[f];
      status[2] = holdover[f];
      status[14:8] = 7'(fill[f]);
      status[19:16] = 4'(history_count[f]);
      status[26:24] = 3'(arrivals[f] % 8);
      status[27] = arrivals[f] >= 8;
      return status;
    endfunction

    function logic [31:0] read_register(logic [15:0] address);
      logic [15:0] a;
      int f;
      int w;
      a = {address[15:2], 2'b00};
      if (a >= 16'h1000 && a < 16'h2000) begin
        f = int'(a - 16'h1000) / 16;
        if (f >= flow_limit)
          return '0;
        case (a[3:0])
          4'h0: return {31'h0, enable[f]};
          4'h4: return flow_status(f);
          4'h8: return {16'h0, play[f]};
          default: return '0;
        endcase
      end
      if (a >= 16'h2000 && a < 16'h3000) begin
        f = int'(a - 16'h2000) / 16;
        w = int'(a[3:2]);
        if (f >= flow_limit)
          return '0;
        case (w)
          0: return law[f][0].integrator;
          1: return law[f][0].reference;
          2: return last_transit[f];
          default: return last_quad[f];
        endcase
      end
      case (a)
        REG_ID: return BLOCK_ID;
        REG_PARAMS: return {16'h0, 8'(SLOTS), 8'(flow_limit)};
        REG_GAIN: return {ki, kp};
        REG_OUTLIER: return outlier_threshold;
        REG_NOMINAL: return nominal;
        REG_FILL: return {8'h0, silence_limit, resync_limit, 2'b00, target};
        REG_TICK: return {16'h0, tick_divider};
        REG_ACCEPT_COUNT: return counters[COUNT_ACCEPT];
        REG_LATE_COUNT: return counters[COUNT_LATE];
        REG_DUP_COUNT: return counters[COUNT_DUPLICATE];
        REG_OVERRUN_COUNT: return counters[COUNT_OVERRUN];
        REG_OUTLIER_COUNT: return counters[COUNT_OUTLIER];
        REG_DISABLED_COUNT: return counters[COUNT_DISABLED];
        REG_RESYNC_COUNT: return counters[COUNT_RESYNC];
        default: return '0;
      endcase
    endfunction

    // A row read matches any loop state that is still kept.
    function bit register_matches(logic [15:0] address, logic [31:0] value);
      logic [15:0] a;
      int f;
      a = {address[15:2], 2'b00};
      if (a >= 16'h2000 && a < 16'h3000 && a[3:2] <= 2'd1) begin
        f = int'(a - 16'h2000) / 16;
        if (f < flow_limit) begin
          for (int i = 0; i < law[f].size(); i++)
            if ((a[3:2] == 2'd0 ? law[f][i].integrator : law[f][i].reference) === value)
              return 1;
          return 0;
        end
      end
      return read_register(address) === value;
    endfunction

    function void write_register(logic [15:0] address, logic [31:0] data);
      logic [15:0] a;
      int f;
      a = {address[15:2], 2'b00};
      if (a >= 16'h1000 && a < 16'h2000) begin
        f = int'(a - 16'h1000) / 16;
        if (f < flow_limit && a[3:0] == 4'h0) begin
          if (data[0] && !enable[f])
            clear_flow(f);
          if (!data[0])
            holdover[f] = 0;
          enable[f] = data[0];
        end
        return;
      end
      case (a)
        REG_GAIN: begin
          kp = data[15:0];
          ki = data[31:16];
        end
        REG_OUTLIER: outlier_threshold = data;
        REG_NOMINAL: nominal = data;
        REG_FILL: begin
          target = data[5:0];
          resync_limit = data[15:8];
          if (silence_limit != data[23:16])
            silence_change_cycle = now;
          silence_limit = data[23:16];
        end
        REG_TICK: begin
          if (tick_divider != data[15:0])
            silence_change_cycle = now;
          tick_divider = data[15:0];
        end
        default: ;
      endcase
    endfunction

    // The register addresses the map defines, for reset and sweep checks
    function bit is_global_register(logic [15:0] a);
      return a inside {REG_ID, REG_PARAMS, REG_GAIN, REG_OUTLIER, REG_NOMINAL, REG_FILL, REG_TICK,
                       REG_ACCEPT_COUNT, REG_LATE_COUNT, REG_DUP_COUNT, REG_OVERRUN_COUNT,
                       REG_OUTLIER_COUNT, REG_DISABLED_COUNT, REG_RESYNC_COUNT};
    endfunction

  endclass

endpackage
