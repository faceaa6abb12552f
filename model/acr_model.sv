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

  // One accepted event whose frequency word is still to be seen
  typedef struct {
    int          flow;
    longint      serial;
    longint      handshake;
    logic [15:0] seq;
    logic [31:0] phase_error;
    int          fill_error;
    logic [31:0] acc_nominal;
    int          fill_slack;
    gain_set_t   gains_old;
    gain_set_t   gains_new;
    int          gain_count;
    bit          outlier;
    int          history_entry;
    longint      arrival;
    int          run;
    int          gain_generation;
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

  function automatic logic [31:0] frequency_word(gain_set_t gains, logic [31:0] error, logic [31:0] acc);
    logic signed [15:0] error16;
    logic signed [15:0] acc16;
    logic signed [31:0] proportional;
    logic signed [31:0] integral;
    error16 = sat16($signed(error) >>> 8);
    acc16 = sat16($signed(acc) >>> 16);
    proportional = $signed(gains.kp) * error16;
    integral = $signed(gains.ki) * acc16;
    return gains.nominal + proportional + integral;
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
    logic [31:0] acc[FLOW_IDS];
    logic [31:0] phase_ref[FLOW_IDS];
    logic [31:0] last_transit[FLOW_IDS];
    logic [31:0] last_quad[FLOW_IDS];
    int          acc_correction[FLOW_IDS];
    int          run[FLOW_IDS];
    int          correction_run[FLOW_IDS];

    // holdover history per flow
    int          history_count[FLOW_IDS];
    longint      history_writes[FLOW_IDS];
    logic [31:0] history_word[FLOW_IDS][8];
    bit          history_known[FLOW_IDS][8];

    longint      serial;
    int          last_delta;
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
      phase_ref[f] = '0;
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

    // A start or resync makes the packet packet 0 of a new run. Words of the
    // old run may still be in flight, so the fill correction is kept per run.
    function void restart_loop(int f);
      arrivals[f] = 0;
      acc[f] = '0;
      run[f]++;
    endfunction

    function int correction(int f, int of_run);
      return (correction_run[f] == of_run) ? acc_correction[f] : 0;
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
      int fill_before;
      logic [31:0] transit;
      logic [31:0] floor_value;
      logic signed [32:0] excess;
      logic [31:0] error;

      serial++;
      expect_word.flow = f;
      expect_word.serial = serial;
      expect_word.handshake = cycle;
      expect_word.seq = seq;
      expect_word.phase_error = '0;
      expect_word.fill_error = 0;
      expect_word.acc_nominal = '0;
      expect_word.fill_slack = 0;
      expect_word.gains_old = current_gains();
      expect_word.gains_new = current_gains();
      expect_word.gain_count = 1;
      expect_word.outlier = 0;
      expect_word.history_entry = -1;
      expect_word.gain_generation = 0;
      expect_word.fallback_possible = 0;
      expect_word.fallback_value = '0;
      slot = int'(seq) % SLOTS;

      if (f >= flow_limit || !enable[f]) begin
        count(COUNT_DISABLED);
        return EVENT_DISABLED;
      end

      // A fallback whose slot came just before this packet may still leave ahead of its word.
      if (fallback_allowed(f, cycle)) begin
        bit known;
        expect_word.fallback_possible = 1;
        expect_word.fallback_value = fallback_word(f, known);
      end

      if (!started[f]) begin
        restart_window(f, seq);
        restart_loop(f);
        started[f] = 1;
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
      fill_before = fill[f];
      slot_valid[f][slot] = 1;
      slot_data[f][slot] = data;
      fill[f]++;
      misses[f] = 0;
      holdover[f] = 0;
      last_accept_cycle[f] = cycle;
      count(COUNT_ACCEPT);

      // control law
      expect_word.arrival = arrivals[f];
      expect_word.run = run[f];
      transit = stamp - {seq, 16'h0000};
      if (arrivals[f] == 0) begin
        phase_ref[f] = transit;
        expect_word.outlier = 0;
      end else begin
        floor_value = floor_of(f);
        excess = 33'($signed(transit - floor_value));
        expect_word.outlier = excess > $signed({1'b0, outlier_threshold});
      end
      if (expect_word.outlier)
        count(COUNT_OUTLIER);

      expect_word.phase_error = expect_word.outlier ? 32'h0 : transit - phase_ref[f];
      expect_word.fill_error = fill_before - int'(target);
      error = expect_word.phase_error + (32'(expect_word.fill_error) << 12);
      acc[f] = acc[f] + error;
      expect_word.acc_nominal = acc[f];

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

    // Word check: the fill may be higher by up to fill_slack plays, and the
    // gains may be the old or the new set around a register write.
    function bit check_word(word_expect_t w, logic [31:0] seen, output logic [31:0] predicted, output int gain_used);
      logic [31:0] error;
      logic [31:0] acc_value;
      predicted = 'x;
      gain_used = -1;
      if (correction_run[w.flow] != w.run) begin
        correction_run[w.flow] = w.run;
        acc_correction[w.flow] = 0;
      end
      for (int delta = 0; delta <= w.fill_slack; delta++) begin
        error = w.phase_error + (32'(w.fill_error + delta) << 12);
        acc_value = w.acc_nominal + 32'((acc_correction[w.flow] + delta) * 4096);
        for (int g = 0; g < w.gain_count; g++) begin
          logic [31:0] candidate;
          candidate = frequency_word(g == 0 ? w.gains_old : w.gains_new, error, acc_value);
          if (delta == 0 && g == 0)
            predicted = candidate;
          if (candidate === seen) begin
            acc_correction[w.flow] += delta;
            last_delta = delta;
            gain_used = g;
            record_history(w, seen);
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Diagnosis of a mismatch: which fill, accumulator or outlier choice
    // would have given the word that was seen
    function string explain_word(word_expect_t w, logic [31:0] seen);
      logic [31:0] error;
      logic [31:0] acc_value;
      string text;
      text = $sformatf("n %0d, outlier %0d, phase error %h, fill error %0d, accumulator %h",
                       w.arrival, w.outlier, w.phase_error, w.fill_error,
                       w.acc_nominal + 32'(correction(w.flow, w.run) * 4096));
      for (int delta = -70; delta <= 70; delta++) begin
        for (int acc_delta = -70; acc_delta <= 70; acc_delta++) begin
          error = w.phase_error + (32'(w.fill_error + delta) << 12);
          acc_value = w.acc_nominal + 32'((correction(w.flow, w.run) + acc_delta) * 4096);
          if (frequency_word(w.gains_old, error, acc_value) === seen)
            text = {text, $sformatf("; matches with fill offset %0d and accumulator fill offset %0d", delta, acc_delta)};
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
          0: return acc[f] + 32'(correction(f, run[f]) * 4096);
          1: return phase_ref[f];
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
