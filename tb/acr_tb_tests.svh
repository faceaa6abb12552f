// Bench runs of acr_tb and acr_f64_tb, one task per +test name

  // Common pieces

  // Every counter, the status of every flow, and the play point and row of
  // every started flow, once the traffic has drained
  task automatic final_readback();
    traffic = TRAFFIC_NONE;
    watchdog_cycles = cycle + 60000;
    wait_quiet();
    check_counters();
    for (int f = 0; f < flow_count; f++) begin
      check_flow(f);
      if (model.started[f])
        check_row(f);
    end
  endtask

  task automatic configure_gains(input logic [15:0] kp, input logic [15:0] ki, input logic [31:0] nominal);
    csr_write(REG_GAIN, {ki, kp});
    csr_write(REG_NOMINAL, nominal);
  endtask

  // Operating point of the loop
  localparam logic [15:0] OPERATING_GAIN = 16'h0010;
  localparam logic [31:0] OPERATING_NOMINAL = 32'h4000_0000;

  task automatic configure_operating();
    configure_gains(OPERATING_GAIN, OPERATING_GAIN, OPERATING_NOMINAL);
  endtask

  // Loop planning
  // A directed case plans the transits of a flow through the model's own law.
  // In a flow without plays, packet n has fill error n.

  function automatic logic [31:0] planned_floor(logic [31:0] transits[$], int n);
    logic [31:0] floor_value;
    floor_value = transits[n - 1];
    for (int k = (n > 8 ? n - 8 : 0); k < n; k++)
      floor_value = time_min(floor_value, transits[k]);
    return floor_value;
  endfunction

  function automatic bit planned_outlier(logic [31:0] transits[$], int n);
    logic signed [32:0] excess;
    if (n == 0)
      return 0;
    excess = 33'($signed(transits[n] - planned_floor(transits, n)));
    return excess > $signed({1'b0, model.outlier_threshold});
  endfunction

  // Transit that puts a packet phase_error ticks early against the reference,
  // taken within 2^23 ticks of the previous transit
  function automatic logic [31:0] steered_transit(logic [31:0] reference, logic [31:0] previous, int phase_error);
    logic [23:0] difference;
    difference = reference[31:8] - 24'(phase_error) - previous[23:0];
    return previous + {{8{difference[23]}}, difference};
  endfunction

  function automatic law_state_t planned_state(logic [31:0] transits[$], int count);
    law_state_t state;
    state = law_reset();
    for (int n = 0; n < count; n++)
      void'(control_law(state, transits[n], planned_outlier(transits, n), n, n == 0, n == 0, model.current_gains()));
    return state;
  endfunction

  // Each packet's phase error in 256-tick units, from packet 1 on
  function automatic void plan_errors(logic [31:0] first, int errors[$], ref logic [31:0] transits[$]);
    law_state_t state;
    transits.delete();
    transits.push_back(first);
    state = law_reset();
    void'(control_law(state, first, 0, 0, 1, 1, model.current_gains()));
    foreach (errors[i]) begin
      transits.push_back(steered_transit(state.reference, transits[i], errors[i] * 256 + 128));
      void'(control_law(state, transits[i + 1], planned_outlier(transits, i + 1), i + 1, 0, 0, model.current_gains()));
    end
  endfunction

  // Every phase error sits on the edge of a 256-tick step, the low edge for
  // even n and the high one for odd n, so a reference one tick off changes
  // the word. Packets 4 and 8 are outliers, which still move the reference.
  function automatic void plan_edges(logic [31:0] first, int count, ref logic [31:0] transits[$]);
    int steps[6];
    law_state_t state;
    steps = '{300, -200, 450, 120, -350, 260};
    transits.delete();
    state = law_reset();
    for (int n = 0; n < count; n++) begin
      if (n == 0)
        transits.push_back(first);
      else if (n == 4 || n == 8)
        transits.push_back(planned_floor(transits, n) + model.outlier_threshold + 32'h1000);
      else
        transits.push_back(steered_transit(state.reference, transits[n - 1], steps[n % 6] * 256 + (n % 2) * 255));
      void'(control_law(state, transits[n], planned_outlier(transits, n), n, n == 0, n == 0, model.current_gains()));
    end
  endfunction

  function automatic string signed_text(real value);
    return value < 0.0 ? $sformatf("%0.3f", value) : $sformatf("+%0.3f", value);
  endfunction

  function automatic string ppm_text(logic [31:0] word, logic [31:0] nominal);
    return signed_text((real'(word) - real'(nominal)) / real'(nominal) * 1.0e6);
  endfunction

  task automatic activate(input int first, input int last);
    for (int f = first; f <= last; f++) begin
      enable_flow(f);
      flow_mode[f] = FLOW_ACTIVE;
    end
  endtask

  function void set_random_traffic(int events, int requests, int drops);
    event_pct = events;
    request_pct = requests;
    drop_pct = drops;
    idle_flow_pct = 0;
    outlier_pct = 0;
    starve_limit = 1000000;
    traffic = TRAFFIC_RANDOM;
  endfunction

  // Play every stored payload of every flow back out
  task automatic drain_flows();
    int last;
    for (int f = 0; f < flow_count; f++) begin
      if (!model.enable[f] || !model.started[f])
        continue;
      last = -1;
      for (int k = 0; k < slot_count; k++)
        if (model.slot_valid[f][(int'(model.play[f]) + k) % SLOTS])
          last = k;
      for (int k = 0; k <= last; k++)
        request(f);
    end
    wait_quiet();
    for (int f = 0; f < flow_count; f++)
      if (model.enable[f] && model.fill[f] != 0)
        fail($sformatf("bench: flow %0d still holds %0d payloads after draining", f, model.fill[f]));
  endtask

  function logic [31:0] average_words(logic [31:0] words[$]);
    longint sum;
    int shift;
    sum = 0;
    foreach (words[i])
      sum += longint'($signed(words[i]));
    shift = $clog2(words.size());
    sum = sum >>> shift;
    return sum[31:0];
  endfunction

  // Background register traffic. Flow changes go through a parked state in
  // which the flow gets neither packets nor requests, so their slot is free.
  bit background_on = 0;
  bit background_running = 0;
  bit background_manages_flows = 0;

  task automatic csr_background();
    int roll;
    int f;
    int silent;
    int seen_fallbacks[FLOW_IDS];
    logic [15:0] config_registers[5];
    config_registers = '{REG_ID, REG_PARAMS, REG_OUTLIER, REG_FILL, REG_TICK};
    background_running = 1;
    for (int i = 0; i < flow_count; i++)
      seen_fallbacks[i] = fallback_count[i];
    while (background_on) begin
      for (int i = 0; i < flow_count; i++)
        if (flow_mode[i] == FLOW_SILENT && fallback_count[i] > seen_fallbacks[i])
          flow_mode[i] = FLOW_ACTIVE;
      roll = random_below(100);
      f = random_below(flow_count);
      if (roll < 25) begin
        reg_check_window(16'h0040 + 16'(4 * random_below(7)));
      end else if (roll < 35) begin
        csr_write(REG_GAIN, {16'(random_below(2048)) - 16'd1024, 16'(random_below(2048)) - 16'd1024});
      end else if (roll < 45) begin
        csr_write(REG_NOMINAL, random_word());
      end else if (roll < 55) begin
        reg_check(config_registers[random_below(5)], "configuration");
      end else if (roll < 65 && background_manages_flows) begin
        silent = 0;
        for (int i = 0; i < flow_count; i++)
          if (flow_mode[i] == FLOW_SILENT)
            silent++;
        if (silent < 4 && flow_mode[f] == FLOW_ACTIVE && model.started[f]) begin
          seen_fallbacks[f] = fallback_count[f];
          flow_mode[f] = FLOW_SILENT;
        end
      end else if (roll < 75 && background_manages_flows) begin
        if (flow_mode[f] == FLOW_ACTIVE) begin
          flow_mode[f] = FLOW_PARKED;
          while ((packet_offered && packet_current.flow == f) || (request_offered && request_current.flow == f)
                 || word_queue[f].size() > 0)
            @(posedge clk_core);
          wait_core(16);
          disable_flow(f);
          flow_mode[f] = FLOW_IDLE;
        end
      end else if (roll < 85 && background_manages_flows) begin
        if (flow_mode[f] == FLOW_IDLE) begin
          flow_mode[f] = FLOW_PARKED;
          while ((packet_offered && packet_current.flow == f) || (request_offered && request_current.flow == f))
            @(posedge clk_core);
          enable_flow(f);
          sender_seq[f] = 16'(random_word());
          flow_mode[f] = FLOW_ACTIVE;
        end
      end else begin
        if (flow_mode[f] == FLOW_IDLE)
          check_status(f);
        else
          reg_expect(REG_ID, BLOCK_ID, "ID");
      end
      wait_csr(random_below(12));
    end
    background_running = 0;
  endtask

  task automatic stop_background();
    background_on = 0;
    while (background_running)
      @(posedge clk_csr);
  endtask

  // Workload: one arrival and one read per cycle without a bank conflict
  task automatic test_workload();
    longint window_start;
    longint window_cycles;
    longint events_start;
    longint requests_start;
    longint event_rate;
    longint read_rate;

    watchdog_cycles = 60000;
    latency_limit = LATENCY_NO_CONFLICT;
    configure_operating();
    activate(0, flow_count - 1);

    @(posedge clk_core);
    traffic = TRAFFIC_WORKLOAD;
    // Each flow plays TARGET empty slots before its first payload.
    wait_core(flow_count * 36);
    events_start = packets_taken;
    requests_start = requests_taken;
    window_start = cycle;
    wait_core(2048);
    window_cycles = cycle - window_start;
    event_rate = (packets_taken - events_start) * 100 / window_cycles;
    read_rate = (requests_taken - requests_start) * 100 / window_cycles;
    stop_traffic();

    check_counters();
    check_flow(0);
    check_flow(flow_count / 2);
    check_flow(flow_count - 1);
    if (model.counters[COUNT_ACCEPT] != 32'(packets_taken))
      fail($sformatf("workload accepted %0d of %0d packets", model.counters[COUNT_ACCEPT], packets_taken));
    if (event_rate < 100)
      fail($sformatf("event rate %0d%% without conflicts, expected 100%%", event_rate));
    if (read_rate < 100)
      fail($sformatf("read rate %0d%% without conflicts, expected 100%%", read_rate));

    $display("FIGURE event_rate_pct %0d", event_rate);
    $display("FIGURE read_rate_pct %0d", read_rate);
    $display("FIGURE read_latency_cycles %0d", worst_latency);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Sequence rules
  task automatic test_sequence();
    longint base;
    int first;

    watchdog_cycles = 60000;
    latency_limit = LATENCY_NO_CONFLICT;
    configure_operating();

    // one flow filled to its 64 slots, then played back
    enable_flow(5);
    send(5, 1000, 32'h300);
    for (int s = 968; s < 1032; s++)
      if (s != 1000)
        send(5, 16'(s), 32'h300 + 32'(s % 7) * 32'h10);
    send(5, 1032, 32'h300);
    send(5, 970, 32'h300);
    send(5, 967, 32'h300);
    wait_quiet();
    expect_kind(5, 1000, EVENT_START);
    expect_kind(5, 1031, EVENT_ACCEPT);
    expect_kind(5, 1032, EVENT_OVERRUN);
    expect_kind(5, 970, EVENT_DUPLICATE);
    expect_kind(5, 967, EVENT_LATE);
    if (model.fill[5] != 64)
      fail($sformatf("scenario: flow 5 holds %0d payloads, meant 64", model.fill[5]));
    check_flow(5);

    first = response_log.size();
    for (int i = 0; i < 65; i++)
      request(5);
    wait_quiet();
    for (int i = 0; i < 64; i++)
      if (response_log[first + i].data == ALL_ONES)
        fail($sformatf("scenario: play %0d of flow 5 found its slot empty", i));
    if (response_log[first + 64].data != ALL_ONES)
      fail("scenario: the 65th play of flow 5 found a payload");
    check_flow(5);
    send(5, 1000, 32'h300);
    wait_quiet();
    expect_kind(5, 1000, EVENT_LATE);

    // arrival one cycle before, in and after the cycle of the play
    enable_flow(6);
    send(6, 500, 32'h100);
    wait_quiet();
    base = cycle + 20;
    send(6, 468, 32'h140, base);
    request(6, base + 1);
    send(6, 469, 32'h120, base + 10);
    request(6, base + 10);
    request(6, base + 20);
    send(6, 470, 32'h130, base + 21);
    send(6, 471, 32'h110, base + 30);
    send(6, 535, 32'h150, base + 40);
    request(6, base + 40);
    wait_quiet();
    expect_handshake(6, 468, base);
    expect_handshake(6, 469, base + 10);
    expect_handshake(6, 470, base + 21);
    expect_handshake(6, 535, base + 40);
    expect_kind(6, 468, EVENT_ACCEPT);
    expect_kind(6, 469, EVENT_LATE);
    expect_kind(6, 470, EVENT_LATE);
    expect_kind(6, 471, EVENT_ACCEPT);
    expect_kind(6, 535, EVENT_ACCEPT);
    foreach (response_log[i]) begin
      if (response_log[i].flow != 6)
        continue;
      if (response_log[i].cycle == base + 1 && response_log[i].data == ALL_ONES)
        fail("scenario: the play after the arrival found its slot empty");
      if (response_log[i].cycle == base + 10 && response_log[i].data != ALL_ONES)
        fail("scenario: the play at the arrival's edge found a payload");
      if (response_log[i].cycle == base + 40 && response_log[i].data == ALL_ONES)
        fail("scenario: the play of slot 471 found its slot empty");
    end
    check_flow(6);

    // the packet one lap ahead is played 64 slots later
    first = response_log.size();
    for (int i = 0; i < 64; i++)
      request(6);
    wait_quiet();
    if (response_log[first + 63].data == ALL_ONES)
      fail("scenario: the packet one lap ahead was not played");
    check_flow(6);

    // disabled, not started, disabled after use
    first = response_log.size();
    request(7);
    enable_flow(8);
    request(8);
    send(7, 5, 32'h0);
    wait_quiet();
    expect_kind(7, 5, EVENT_DISABLED);
    check_flow(8);
    disable_flow(6);
    check_flow(6);
    request(6);
    send(6, 600, 32'h100);
    wait_quiet();
    expect_kind(6, 600, EVENT_DISABLED);
    check_flow(6);
    enable_flow(6);
    check_flow(6);
    reg_expect(row_word(6, 0), 32'h0, "ROW(6, 0) after enable");

    // the 16-bit sequence wraps inside the window
    enable_flow(9);
    send(9, 16'hFFF0, 32'h200);
    for (int s = 16'hFFD0; s < 32'h10010; s++)
      if (s != 16'hFFF0)
        send(9, 16'(s), 32'h200 + 32'(s % 5));
    send(9, 16'h0010, 32'h200);
    wait_quiet();
    expect_kind(9, 16'h000F, EVENT_ACCEPT);
    expect_kind(9, 16'h0010, EVENT_OVERRUN);
    check_flow(9);
    for (int i = 0; i < 64; i++)
      request(9);
    wait_quiet();
    check_flow(9);
    check_row(9);
    check_counters();
  endtask

  // Bank 7 filled through every one of its flows
  // Flows 7, 15, ... up to the last flow each take 64 packets in turn, one
  // transfer every edge, so every row of the bank is written, and are then
  // played back in turn, one request every edge, each payload against the
  // model. At 64 flows this fills rows 384 to 511 as well.
  task automatic test_bank_fill();
    int bank_flows[$];
    logic [15:0] first_seq[$];
    int first;
    int f;

    watchdog_cycles = 40000;
    latency_limit = LATENCY_NO_CONFLICT;
    configure_operating();
    set_fill(0, 8, 0);
    for (f = 7; f < flow_count; f += 8) begin
      bank_flows.push_back(f);
      first_seq.push_back(16'(random_word()));
      enable_flow(f);
    end

    for (int k = 0; k < SLOTS; k++)
      foreach (bank_flows[i])
        send(bank_flows[i], first_seq[i] + 16'(k), 32'h0000_0800 + 32'(random_below(4096)));
    wait_quiet();
    foreach (bank_flows[i]) begin
      f = bank_flows[i];
      expect_kind(f, first_seq[i], EVENT_START);
      expect_kind(f, first_seq[i] + 16'd63, EVENT_ACCEPT);
      if (model.fill[f] != SLOTS)
        fail($sformatf("scenario: flow %0d holds %0d payloads, meant %0d", f, model.fill[f], SLOTS));
      check_flow(f);
      check_row(f);
    end
    send(bank_flows[0], first_seq[0] + 16'd64, 32'h0000_0800);
    wait_quiet();
    expect_kind(bank_flows[0], first_seq[0] + 16'd64, EVENT_OVERRUN);

    first = response_log.size();
    for (int k = 0; k < SLOTS; k++)
      foreach (bank_flows[i])
        request(bank_flows[i]);
    foreach (bank_flows[i])
      request(bank_flows[i]);
    wait_quiet();
    for (int k = 0; k < SLOTS * bank_flows.size(); k++)
      if (response_log[first + k].data == ALL_ONES)
        fail($sformatf("scenario: play %0d of flow %0d found its slot empty", k / bank_flows.size(),
                       response_log[first + k].flow));
    for (int k = SLOTS * bank_flows.size(); k < response_log.size() - first; k++)
      if (response_log[first + k].data != ALL_ONES)
        fail($sformatf("scenario: the 65th play of flow %0d found a payload", response_log[first + k].flow));
    foreach (bank_flows[i])
      check_flow(bank_flows[i]);
    check_counters();
  endtask

  // Same-flow events at every distance
  // Every flow's transits are planned on step edges, so the reference and
  // the pending step of each packet show in its word.
  task automatic test_distance();
    logic [31:0] transits[$];
    logic [31:0] old_transits[$];
    packet_t schedule[$];
    packet_t p;
    longint base;
    int f;
    int filler;
    logic [15:0] filler_seq;
    int edges[6];
    int offsets[6];
    int pair_edges[7];
    longint edge_at;
    logic [31:0] transit;
    logic [31:0] resync_transits[6];
    law_state_t state;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] other_value;
    logic [31:0] outliers;

    watchdog_cycles = 60000;
    configure_operating();
    set_fill(32, 8, 64);
    for (int k = 40; k < 48; k++)
      enable_flow(k);
    filler_seq = 16'h0100;

    for (int d = 1; d <= 10; d++) begin
      f = 10 + d;
      filler = 40 + d % 8;
      enable_flow(f);
      plan_edges(32'h0000_2000 + 32'(d * 16'h0111), 12, transits);
      base = cycle + 12;
      schedule.delete();
      for (int e = 0; e <= 11 * d; e++) begin
        p.at_edge = base + e;
        if (e % d == 0) begin
          p.flow = f;
          p.seq = 16'(100 + e / d);
          p.stamp = {p.seq, 16'h0000} + transits[e / d];
        end else if (e % 2 == 0) begin
          p.flow = filler;
          p.seq = filler_seq;
          filler_seq++;
          p.stamp = {p.seq, 16'h0000} + 32'h0000_3000;
        end else begin
          continue;
        end
        p.data = next_payload(p.flow, p.seq);
        schedule.push_back(p);
      end
      foreach (schedule[i])
        packet_queue.push_back(schedule[i]);
      wait_quiet();
      for (int k = 0; k < 12; k++)
        expect_handshake(f, 16'(100 + k), base + k * d);
      check_row(f);
      check_flow(f);
    end

    // one flow through the distances 1 to 10 in turn
    enable_flow(30);
    plan_edges(32'h0000_3456, 11, transits);
    base = cycle + 12;
    filler = 0;
    for (int k = 0; k <= 10; k++) begin
      send(30, 16'(200 + k), transits[k], base + filler);
      filler += k + 1;
    end
    wait_quiet();
    check_row(30);

    // the same packets at distance 1 and at distance 12
    // Packets 0 to 3 come 12 edges apart in both flows, so that the
    // reference and the pending step are set when packets 4 to 6 follow.
    enable_flow(22);
    enable_flow(23);
    plan_edges(32'h0000_0500, 7, transits);
    pair_edges = '{0, 12, 24, 36, 37, 38, 39};
    base = cycle + 12;
    for (int k = 0; k < 7; k++)
      send(22, 16'(300 + k), transits[k], base + pair_edges[k]);
    for (int k = 0; k < 7; k++)
      send(23, 16'(300 + k), transits[k], base + 60 + 12 * k);
    wait_quiet();
    if (word_log[22].size() != 7 || word_log[23].size() != 7) begin
      fail("scenario: the pair case did not give seven words per flow");
    end else begin
      for (int k = 0; k < 7; k++)
        if (word_log[22][k] !== word_log[23][k])
          fail($sformatf("packet %0d gave %h at distance 1 and %h at distance 12", k, word_log[22][k], word_log[23][k]));
    end
    for (int w = 0; w < 4; w++) begin
      csr_read(row_word(22, w), value);
      csr_read(row_word(23, w), other_value);
      if (value !== other_value)
        fail($sformatf("ROW(22, %0d) reads %h at distance 1, ROW(23, %0d) %h at distance 12", w, value, w, other_value));
    end
    check_row(22);
    check_row(23);

    // Ring entries read as their macro write lands
    // Packet 5 at edge 8 needs the four-packet minimum of packet 0 (AT0), and
    // packet 2 at edge 8 its pair minimum (AT1), both from the write history
    // at edge 10. Packet 5 sits one tick over or exactly at the threshold
    // above packet 0, so any other floor flips its outlier decision.
    edges = '{0, 1, 2, 3, 4, 8};
    for (int i = 0; i < 2; i++) begin
      f = 24 + i;
      enable_flow(f);
      base = cycle + 12;
      for (int n = 0; n < 6; n++) begin
        if (n == 0)
          transit = 32'h0000_2000;
        else if (n < 5)
          transit = 32'h0000_2000 + 2 * model.outlier_threshold + 32'(n * 16);
        else
          transit = 32'h0000_2000 + model.outlier_threshold + 32'(1 - i);
        send(f, 16'(400 + n), transit, base + edges[n]);
      end
    end
    wait_quiet();
    for (int i = 0; i < 2; i++) begin
      expect_handshake(24 + i, 16'd405, handshake_of(24 + i, 16'd400) + 8);
      check_row(24 + i);
    end

    enable_flow(26);
    base = cycle + 12;
    send(26, 500, 32'h0000_1000, base);
    send(26, 501, 32'h0000_5000, base + 7);
    send(26, 502, 32'h0000_6000, base + 8);
    wait_quiet();
    expect_handshake(26, 502, base + 8);
    check_row(26);

    // resync with the old run in flight, against a fresh start
    // Packet 4 of the new run is an outlier only if its floor comes from the
    // new run. The old run has bit 30 set in every transit, so any of its
    // values that stands in for a new one changes that decision. The old
    // run also arrives earlier and earlier, which charges the integrator,
    // and the resync one edge after its last packet must carry it on.
    set_fill(32, 1, 64);
    enable_flow(28);
    enable_flow(29);
    resync_transits = '{32'h0000_8000, 32'h0000_8040, 32'h0008_8000, 32'h0008_8040, 32'h0004_8001, 32'h0000_8100};
    offsets = '{0, 1, 2, 5, 8, 9};
    old_transits.delete();
    for (int k = 0; k < 10; k++)
      old_transits.push_back(32'h4080_0100 - 32'(k) * 32'h000C_0000);
    state = planned_state(old_transits, 10);
    if (($signed(state.integrator) >>> 16) == 0)
      fail($sformatf("scenario: the old run leaves the integrator at %h, too small to show in a word", state.integrator));
    expected = control_law(state, resync_transits[0], 0, 0, 0, 1, model.current_gains());
    base = cycle + 12;
    for (int k = 0; k < 10; k++)
      send(28, 16'(600 + k), old_transits[k], base + k);
    for (int run = 0; run < 2; run++) begin
      edge_at = base + 10 + 100 * run;
      for (int n = 0; n < 6; n++)
        send(28 + run, 16'(500 + n), resync_transits[n], edge_at + offsets[n]);
    end
    wait_quiet();
    expect_kind(28, 500, EVENT_RESYNC);
    expect_handshake(28, 500, base + 10);
    expect_kind(29, 500, EVENT_START);
    if (word_log[28].size() != 16 || word_log[29].size() != 6) begin
      fail($sformatf("scenario: resync case gave %0d and %0d words", word_log[28].size(), word_log[29].size()));
    end else begin
      if (word_log[28][10] !== expected)
        fail($sformatf("the resync one edge after the old run gave %h, expected %h from the old integrator %h",
                       word_log[28][10], expected, state.integrator));
      if (word_log[29][0] !== model.nominal)
        fail($sformatf("the fresh start gave %h, expected NOMINAL %h", word_log[29][0], model.nominal));
    end
    for (int w = 2; w < 4; w++) begin
      csr_read(row_word(28, w), value);
      csr_read(row_word(29, w), other_value);
      if (value !== other_value)
        fail($sformatf("ROW(28, %0d) after the resync reads %h, after a fresh start %h", w, value, other_value));
    end
    check_row(28);
    check_row(29);

    // Back to back across a resync
    // Packet 5 of the new run takes its older four-packet minimum from the
    // resync packet five edges back, while the old run's packet 8, with the
    // same ring index, sits one, two or three edges behind it. Packet 5 is an
    // outlier only against the resync packet's transit, the run's lowest.
    for (int behind = 1; behind <= 3; behind++) begin
      f = 30 + behind;
      enable_flow(f);
      outliers = model.counters[COUNT_OUTLIER];
      base = cycle + 12;
      for (int k = 0; k < 8 + behind; k++)
        send(f, 16'(600 + k), 32'h4080_0100 - 32'(k) * 32'h000C_0000, base + k);
      edge_at = base + 8 + behind;
      send(f, 16'd500, 32'h0000_8000, edge_at);
      for (int n = 1; n < 5; n++)
        send(f, 16'(500 + n), 32'h0000_8100 + 32'(n * 16), edge_at + n);
      send(f, 16'd505, 32'h0000_8000 + model.outlier_threshold + 32'd1, edge_at + 5);
      wait_quiet();
      expect_kind(f, 16'd500, EVENT_RESYNC);
      for (int n = 0; n < 6; n++)
        expect_handshake(f, 16'(500 + n), edge_at + n);
      if (model.counters[COUNT_OUTLIER] - outliers != 1)
        fail($sformatf("scenario: %0d outliers in the back-to-back resync case of flow %0d, meant packet 5 alone",
                       model.counters[COUNT_OUTLIER] - outliers, f));
      check_row(f);
    end
    check_counters();
  endtask

  // Floor cases from the table in tests/cases
  task automatic test_floor();
    logic [59:0] table_rows[0:255];
    int rows;
    int flagged;
    int f;
    word_expect_t w;
    logic [31:0] threshold;
    logic [31:0] start_transit;
    logic [31:0] transit;
    logic [31:0] floor_value;
    logic [31:0] transits[$];
    longint base;

    watchdog_cycles = 60000;
    for (int i = 0; i < 256; i++)
      table_rows[i] = '1;
    $readmemh("tests/cases/floor_transits.txt", table_rows);
    rows = 0;
    while (rows < 256 && table_rows[rows][59:52] != 8'hFF)
      rows++;
    if (rows == 0) begin
      fail("tests/cases/floor_transits.txt has no rows");
      return;
    end

    configure_operating();
    csr_write(REG_OUTLIER, 32'd30);
    for (int k = 1; k <= 5; k++)
      enable_flow(k);

    flagged = 0;
    for (int i = 0; i < rows; i++) begin
      send(int'(table_rows[i][59:52]), table_rows[i][51:36], table_rows[i][35:4]);
      flagged += table_rows[i][0];
    end
    wait_quiet();

    foreach (event_log[i]) begin
      int row;
      row = -1;
      for (int k = 0; k < rows; k++)
        if (int'(table_rows[k][59:52]) == event_log[i].flow && table_rows[k][51:36] == event_log[i].seq)
          row = k;
      if (row < 0)
        continue;
      if (event_log[i].kind == EVENT_LATE || event_log[i].kind == EVENT_OVERRUN || event_log[i].kind == EVENT_DUPLICATE)
        fail($sformatf("scenario: floor row %0d was dropped", row));
    end
    if (model.counters[COUNT_OUTLIER] != 32'(flagged))
      fail($sformatf("model marks %0d outliers, the table %0d", model.counters[COUNT_OUTLIER], flagged));
    reg_expect(REG_OUTLIER_COUNT, 32'(flagged), "OUTLIER_COUNT");
    for (int k = 1; k <= 5; k++) begin
      check_row(k);
      check_flow(k);
    end
    check_counters();

    // Transits exactly at the threshold over the floor or one above it, so
    // that any wrong bit on a floor path changes a decision. Flows 6 and 8
    // take random spacings 1 to 12, flows 7 and 9 only 9 to 12, where every
    // field comes from the macros. Flows 8 and 9 start from the complement of
    // the base of flows 6 and 7, so every bit is seen at both levels.
    threshold = 32'h0000_1234;
    csr_write(REG_OUTLIER, threshold);
    set_fill(0, 8, 64);
    start_transit = random_word();
    base = cycle + 12;
    for (int i = 0; i < 4; i++) begin
      f = 6 + i;
      enable_flow(f);
      transits.delete();
      for (int n = 0; n < 64; n++) begin
        if (n == 0) begin
          transit = (i < 2) ? start_transit : ~start_transit;
        end else begin
          floor_value = transits[transits.size() - 1];
          for (int k = (n > 8 ? n - 8 : 0); k < n; k++)
            floor_value = time_min(floor_value, transits[k]);
          case (random_below(4))
            0: transit = floor_value - 32'(1 + random_below(100));
            1: transit = floor_value + threshold + 32'd1;
            default: transit = floor_value + threshold;
          endcase
        end
        transits.push_back(transit);
        send(f, 16'(3000 + n), transit, base);
        base += (i % 2 == 0) ? 1 + random_below(12) : 9 + random_below(4);
      end
    end
    wait_quiet();
    for (int k = 6; k <= 9; k++) begin
      check_row(k);
      check_flow(k);
    end
    check_counters();
  endtask

  // First sequence number after the flow's stored payloads
  function automatic logic [15:0] seq_after_payloads(int f);
    logic [15:0] seq;
    seq = model.play[f];
    for (int k = 0; k < slot_count; k++)
      if (model.slot_valid[f][(int'(model.play[f]) + k) % SLOTS])
        seq = model.play[f] + 16'(k + 1);
    return seq;
  endfunction

  // Holdover and fallback words
  task automatic test_holdover();
    int sizes[4];
    int flows[4];
    logic [31:0] entries[$];
    logic [31:0] expected;
    longint start;
    longint base;
    logic [15:0] background_seq;
    bit known;
    longint stalls;
    longint fallbacks_before;
    int accesses;
    int flow_fallbacks;
    int flow_fallbacks_before[FLOW_IDS];
    law_state_t state;
    logic [31:0] value;
    int stale_flow;
    int mark;
    int last_flow;
    int spacing;
    int turn;
    int next_flow;
    longint stop;
    longint at_edge;
    logic [15:0] last_seq;
    bit last_taken;
    int high_flow;
    int low_flow;
    int zero_fallbacks;
    int first_flow;
    int play_turn;
    int served[$];
    longint served_cycle[FLOW_IDS];
    bit has_word[FLOW_IDS];
    logic [15:0] burst_seq[FLOW_IDS];
    bit played_waiting[FLOW_IDS];
    int played_count;
    bit order_broken;
    int responses_before;
    int flow;
    longint expiry;

    watchdog_cycles = 80000;
    csr_write(REG_TICK, 32'd7);
    set_fill(32, 8, 12);
    configure_operating();
    for (int f = 9; f <= 14; f++)
      enable_flow(f);

    flows = '{9, 10, 12, 13};
    sizes = '{16, 3, 40, 80};
    background_seq = 0;
    base = cycle + 12;
    foreach (flows[i]) begin
      for (int n = 0; n < sizes[i]; n++) begin
        send(flows[i], 16'(2000 + n), 32'h0000_0800 + 32'(random_below(8192)), base);
        request(flows[i], base + 1);
        if (n % 8 == 0) begin
          send(14, background_seq, 32'h0000_0400, base + 1);
          background_seq++;
        end
        base += 2;
      end
    end
    wait_sent();
    foreach (flows[i])
      for (int n = 0; n < sizes[i]; n++)
        expect_kind(flows[i], 16'(2000 + n), n == 0 ? EVENT_START : EVENT_ACCEPT);

    // flow 14 keeps sending and never goes silent
    flow_mode[14] = FLOW_ACTIVE;
    sender_seq[14] = background_seq;
    for (int f = 0; f < flow_count; f++) begin
      event_flow_allowed[f] = (f == 14);
      request_flow_allowed[f] = (f == 14);
    end
    set_random_traffic(5, 8, 0);
    starve_limit = 40;

    start = cycle;
    while ((fallback_count[9] == 0 || fallback_count[10] == 0 || fallback_count[12] == 0 || fallback_count[13] == 0)
           && cycle - start < 3000)
      @(posedge clk_core);
    foreach (flows[i])
      if (fallback_count[flows[i]] != 1)
        fail($sformatf("flow %0d gave %0d fallback words, expected 1", flows[i], fallback_count[flows[i]]));
    if (fallback_count[11] != 0)
      fail("flow 11, enabled without packets, gave a fallback word");
    if (fallback_count[14] != 0)
      fail("flow 14 gave a fallback word while it was sending");

    // fallbacks from the words seen on map_freq
    entries = '{word_log[9][7], word_log[9][15]};
    expected = average_words(entries);
    if (model.fallback_word(9, known) !== expected)
      fail($sformatf("model fallback of flow 9 %h, average of its history words %h", model.fallback_word(9, known), expected));
    entries = '{word_log[12][15], word_log[12][23], word_log[12][31], word_log[12][39]};
    expected = average_words(entries);
    if (model.fallback_word(12, known) !== expected)
      fail($sformatf("model fallback of flow 12 %h, average of its last four history words %h",
                     model.fallback_word(12, known), expected));
    entries.delete();
    for (int n = 23; n < 80; n += 8)
      entries.push_back(word_log[13][n]);
    expected = average_words(entries);
    if (model.fallback_word(13, known) !== expected)
      fail($sformatf("model fallback of flow 13 %h, average of its last eight history words %h",
                     model.fallback_word(13, known), expected));
    if (model.fallback_word(10, known) !== OPERATING_NOMINAL)
      fail("model fallback of flow 10 is not NOMINAL");
    for (int f = 9; f <= 13; f++)
      check_flow(f);

    // a packet ends holdover, and the flow falls back again later
    // The packet restarts the reference on itself with no pending step, and
    // the integrator goes on.
    csr_read(row_word(9, 0), value);
    state = law_reset();
    state.integrator = value;
    expected = control_law(state, 32'h0000_0900, 0, int'($signed(16'd2016 - model.play[9])) - int'(model.target), 0, 1,
                           model.current_gains());
    send(9, 2016, 32'h0000_0900);
    wait_quiet();
    check_flow(9);
    if (word_log[9][$] !== expected)
      fail($sformatf("the packet that ends the holdover of flow 9 gave %h, expected %h", word_log[9][$], expected));
    reg_expect(row_word(9, 0), state.integrator, "ROW(9, 0) after the packet that ends holdover");
    reg_expect(row_word(9, 1), 32'h0009_0000, "ROW(9, 1) after the packet that ends holdover");
    start = cycle;
    while (fallback_count[9] < 2 && cycle - start < 2000)
      @(posedge clk_core);
    if (fallback_count[9] != 2)
      fail("flow 9 did not fall back a second time");

    // NOMINAL is taken when the fallback is formed
    csr_write(REG_NOMINAL, 32'h1234_5678);
    send(10, 2003, 32'h0000_0900);
    start = cycle;
    while (fallback_count[10] < 2 && cycle - start < 2000)
      @(posedge clk_core);
    if (fallback_count[10] != 2)
      fail("flow 10 did not fall back a second time");

    // disabling a flow ends its holdover
    disable_flow(12);
    check_flow(12);
    check_flow(11);

    traffic = TRAFFIC_NONE;
    wait_holdover_settled();
    wait_quiet();
    for (int f = 9; f <= 14; f++)
      check_flow(f);
    check_counters();

    // A fallback and register reads wait under heavy traffic. With a free
    // edge after every 15 transfers cls_ready must never fall, wherever the
    // reads land in that period. Under a transfer every cycle no other edge
    // is free, so each of them must take exactly one forced idle.
    // The 32 busy flows are the last ones, so at 64 flows they own rows 384 to 511.
    set_fill(32, 8, 12);
    enable_flow(15);
    for (int f = flow_count - 32; f < flow_count; f++)
      enable_flow(f);
    send(15, 500, 32'h0000_0700);
    wait_quiet();
    stalls = cls_stall_cycles;
    workload_first = flow_count - 32;
    workload_flows = 32;
    workload_gap = 16;
    traffic = TRAFFIC_WORKLOAD;
    start = cycle;
    while (cycle - start < 4000) begin
      reg_expect(REG_ID, BLOCK_ID, "ID with a free edge every 16");
      wait_core(random_below(16));
    end
    if (cls_stall_cycles != stalls)
      fail($sformatf("cls_ready fell for %0d cycles with a free edge every 16", cls_stall_cycles - stalls));

    stalls = cls_stall_cycles;
    fallbacks_before = fallbacks_seen;
    accesses = 0;
    workload_gap = 0;
    start = cycle;
    while (cycle - start < 600) begin
      reg_expect(REG_ID, BLOCK_ID, "ID under full traffic");
      accesses++;
    end
    traffic = TRAFFIC_NONE;
    wait_quiet();
    if (fallback_count[15] != 1)
      fail($sformatf("flow 15 gave %0d fallback words under full traffic, expected 1", fallback_count[15]));
    if (cls_stall_cycles - stalls != accesses + fallbacks_seen - fallbacks_before)
      fail($sformatf("cls_ready fell for %0d cycles under full traffic, for %0d register accesses and %0d fallbacks",
                     cls_stall_cycles - stalls, accesses, fallbacks_seen - fallbacks_before));
    wait_holdover_settled();

    // holdover with one history entry
    for (int n = 1; n < 8; n++)
      send(15, 16'(500 + n), 32'h0000_0700 + 32'(n * 32));
    wait_quiet();
    check_flow(15);
    start = cycle;
    while (fallback_count[15] < 2 && cycle - start < 2000)
      @(posedge clk_core);
    if (fallback_count[15] != 2)
      fail($sformatf("flow 15 gave %0d fallback words after its first history entry, expected 2", fallback_count[15]));
    wait_core(24);
    if (!model.holdover[15] || model.history_count[15] != 1)
      fail("scenario: flow 15 is not in holdover with one history entry");
    check_flow(15);

    // disable, then enable again
    // The enable must clear HOLDOVER and the history count. A flow that is
    // not started sends no fallback, and its next fallback after a start is
    // NOMINAL because no history entry has been written since the enable.
    disable_flow(15);
    check_flow(15);
    enable_flow(15);
    check_flow(15);
    flow_fallbacks = fallback_count[15];
    wait_core(4 * int'(model.silence_latest()));
    if (fallback_count[15] != flow_fallbacks)
      fail("flow 15 sent a fallback word after its enable, before any packet");
    check_flow(15);
    csr_write(REG_NOMINAL, 32'h0BAD_F00D);
    send(15, 16'd9000, 32'h0000_0700);
    wait_quiet();
    check_flow(15);
    start = cycle;
    while (fallback_count[15] == flow_fallbacks && cycle - start < 2000)
      @(posedge clk_core);
    if (fallback_count[15] != flow_fallbacks + 1)
      fail($sformatf("flow 15 gave %0d fallback words after its restart, expected 1",
                     fallback_count[15] - flow_fallbacks));
    if (model.fallback_word(15, known) !== 32'h0BAD_F00D)
      fail("scenario: flow 15 fallback after the enable is not NOMINAL in the model");
    wait_core(24);
    check_flow(15);

    // Fallback formed for a holdover that has ended
    // One flow alone at SILENCE 1 and TICK 0, so that a new holdover begins
    // while the holdover unit still works on the old one. Every fallback word
    // must be the one of the holdover current when it leaves.
    for (int f = 0; f < flow_count; f++)
      disable_flow(f);
    csr_write(REG_GAIN, 32'h0010_0010);
    csr_write(REG_NOMINAL, 32'h4000_0000);
    csr_write(REG_TICK, 32'd0);
    csr_write(REG_FILL, 32'h0001_0810);
    stale_flow = flow_count - 1;
    enable_flow(stale_flow);
    mark = fallback_log[stale_flow].size();
    base = cycle + 12;
    for (int i = 0; i < 8; i++)
      send(stale_flow, 16'(1000 + i), 32'(100 + 5000 * i), base + i);
    wait_fallback(stale_flow);
    if (fallback_log[stale_flow].size() != mark + 1 || fallback_log[stale_flow][mark] !== 32'h3FFF_F980)
      fail("scenario: the first holdover of the stale-fallback case did not give one word 3ffff980");

    // Packet 1015 ends a holdover that the unit has taken with one history
    // entry, and writes entry 2. Only the average of both may leave.
    mark = fallback_log[stale_flow].size();
    base = cycle + 60;
    for (int i = 0; i < 7; i++)
      send(stale_flow, 16'(1008 + i), 32'd900000, base + i);
    send(stale_flow, 16'd1015, 32'd900000, base + 10);
    wait_fallback(stale_flow);
    expect_handshake(stale_flow, 16'd1015, base + 10);
    if (word_log[stale_flow][$] !== 32'h4000_3C00)
      fail($sformatf("scenario: packet 1015 gave %h, planned 40003c00", word_log[stale_flow][$]));
    if (fallback_log[stale_flow].size() != mark + 1 || fallback_log[stale_flow][mark] !== 32'h4000_1AC0)
      fail($sformatf("flow %0d gave %0d fallback words after packet 1015, expected one 40001ac0", stale_flow,
                     fallback_log[stale_flow].size() - mark));

    // Packets at every other edge, each ending a holdover that the unit has
    // taken without history. The eighth writes entry 1, which the word of
    // the last holdover must average.
    disable_flow(stale_flow);
    enable_flow(stale_flow);
    csr_write(REG_FILL, 32'h0001_0820);
    mark = fallback_log[stale_flow].size();
    base = cycle + 12;
    for (int i = 0; i < 8; i++)
      send(stale_flow, 16'(500 + i), 32'd1000, base + 2 * i);
    wait_fallback(stale_flow);
    expect_handshake(stale_flow, 16'd507, base + 14);
    if (fallback_log[stale_flow].size() != mark + 1 || fallback_log[stale_flow][mark] !== 32'h4000_1C00)
      fail($sformatf("flow %0d gave %0d fallback words after packets at every other edge, expected one 40001c00",
                     stale_flow, fallback_log[stale_flow].size() - mark));
    disable_flow(stale_flow);

    // Every flow, disabled, started and silent
    // Each flow must drop its packet and read disabled among packets of other
    // flows with odd stamps, take a late packet after the other flows'
    // traffic as late and resynchronize at its eighth miss in a row, give no
    // fallback while SILENCE is 0, and fall back at a limit of 200 ticks,
    // which needs bit 7 of its timer. The phase above leaves every flow disabled.
    csr_write(REG_TICK, 32'd0);
    set_fill(32, 8, 0);
    for (int f = 0; f < flow_count; f++)
      send(f, 16'(2900 + f), 32'h0000_0701);
    wait_quiet();
    for (int f = 0; f < flow_count; f++) begin
      expect_kind(f, 16'(2900 + f), EVENT_DISABLED);
      check_status(f);
    end
    for (int f = 0; f < flow_count; f++)
      enable_flow(f);
    for (int f = 0; f < flow_count; f++)
      send(f, 16'(3000 + 7 * f), 32'h0000_0700);
    for (int f = 0; f < flow_count; f++)
      send(f, 16'(3000 + 7 * f - 40), 32'h0000_0700);
    for (int f = 0; f < flow_count; f++)
      for (int k = 1; k < 8; k++)
        send(f, 16'(3000 + 7 * f - 40 - k), 32'h0000_0700);
    wait_quiet();
    for (int f = 0; f < flow_count; f++) begin
      expect_kind(f, 16'(3000 + 7 * f - 40), EVENT_LATE);
      expect_kind(f, 16'(3000 + 7 * f - 46), EVENT_LATE);
      expect_kind(f, 16'(3000 + 7 * f - 47), EVENT_RESYNC);
    end
    for (int f = 0; f < flow_count; f++)
      flow_fallbacks_before[f] = fallback_count[f];
    wait_core(600);

    // A packet restarts every timer before the limit rises, so that none has
    // expired before the write is acknowledged.
    for (int f = 0; f < flow_count; f++)
      send(f, 16'(3000 + 7 * f - 30), 32'h0000_0700);
    wait_sent();
    set_fill(32, 8, 200);
    wait_holdover_settled();
    wait_quiet();
    for (int f = 0; f < flow_count; f++) begin
      expect_kind(f, 16'(3000 + 7 * f - 30), EVENT_ACCEPT);
      if (fallback_count[f] != flow_fallbacks_before[f] + 1)
        fail($sformatf("flow %0d gave %0d fallback words at a silence limit of 200, expected 1", f,
                       fallback_count[f] - flow_fallbacks_before[f]));
    end

    // A flow that stops among busy flows
    // Each flow gets a packet every FLOWS x 3 cycles (x 2 at 64 flows) and
    // enters holdover one cycle after it, so lower flows wait for the holdover
    // unit all the time. The last flow stops after 3,000 cycles and must still
    // get its word within the longest wait. The mapper plays each flow once per
    // packet, which keeps every distance where the previous phase left it.
    set_fill(32, 8, 1);
    spacing = (flow_count > 48) ? 2 : 3;
    last_flow = flow_count - 1;
    for (int f = 0; f < flow_count; f++)
      sender_seq[f] = seq_after_payloads(f);
    base = cycle + 12;
    stop = base + 3000;
    turn = 0;
    last_seq = 0;
    last_taken = 0;
    while (!finished) begin
      while (packet_queue.size() < 4) begin
        next_flow = turn % flow_count;
        at_edge = base + longint'(turn) * spacing;
        if (next_flow != last_flow || at_edge < stop) begin
          send(next_flow, sender_seq[next_flow], 32'h0000_0800, at_edge);
          request(next_flow, at_edge + 1);
          if (next_flow == last_flow)
            last_seq = sender_seq[next_flow];
          sender_seq[next_flow]++;
        end
        turn++;
      end
      @(posedge clk_core);
      if (cycle > stop && !last_taken)
        last_taken = handshake_of(last_flow, last_seq) >= 0;
      if (last_taken && word_queue[last_flow].size() == 0
          && (!model.holdover_possible(last_flow) || fallback_overdue(last_flow)))
        break;
    end
    expect_kind(last_flow, last_seq, EVENT_ACCEPT);
    if (model.holdover_possible(last_flow))
      fail($sformatf("flow %0d got no fallback word within %0d cycles of its last packet among busy flows", last_flow,
                     model.silence_latest() + fallback_wait_limit()));
    else
      note($sformatf("flow %0d got its fallback word %0d cycles after its last packet, limit %0d", last_flow,
                     model.silence_age(last_flow, cycle) - 1, model.silence_latest() + fallback_wait_limit()));
    packet_queue.delete();
    request_queue.delete();
    wait_quiet();
    wait_holdover_settled();

    // The offer wraps to the lowest waiting flow
    // Flow 0 stays in holdover with its word. A higher flow falls back, so
    // the unit takes it last, and then a lower one, after which no flow
    // waits. The offer must wrap to the lower flow and give flow 0 no second
    // word. Every flow is in holdover here.
    set_fill(32, 8, 16);
    send(0, seq_after_payloads(0), 32'h0000_0800);
    wait_fallback(0);
    zero_fallbacks = fallback_count[0];
    for (int round = 0; round < 3; round++) begin
      high_flow = 2 + random_below(flow_count - 2);
      low_flow = 1 + random_below(high_flow - 1);
      send(high_flow, seq_after_payloads(high_flow), 32'h0000_0800);
      wait_fallback(high_flow);
      flow_fallbacks = fallback_count[low_flow];
      send(low_flow, seq_after_payloads(low_flow), 32'h0000_0800);
      wait_fallback(low_flow);
      if (fallback_count[low_flow] != flow_fallbacks + 1)
        fail($sformatf("flow %0d gave %0d fallback words after flow %0d was taken last, expected 1", low_flow,
                       fallback_count[low_flow] - flow_fallbacks, high_flow));
      if (fallback_count[0] != zero_fallbacks)
        fail($sformatf("flow 0 gave a second fallback word in one holdover when the offer wrapped from flow %0d to %0d",
                       high_flow, low_flow));
    end

    // Every flow waits while the mapper plays it
    // Each flow takes one packet, back to back from a drawn flow on, so the
    // flows enter holdover in flow order and the unit must serve them in
    // that order without passing over one. The mapper reads every flow in
    // turn meanwhile. The second round starts half the flows further on, so
    // that the flows served first in one round wait long in the other.
    first_flow = random_below(flow_count);
    play_turn = 0;
    for (int i = 0; i < flow_count; i++)
      played_waiting[i] = 0;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < flow_count; i++) begin
        flow = (first_flow + i) % flow_count;
        flow_fallbacks_before[flow] = fallback_count[flow];
        has_word[flow] = 0;
        burst_seq[flow] = seq_after_payloads(flow);
        send(flow, burst_seq[flow], 32'h0000_0800);
      end
      wait_sent();
      responses_before = response_log.size();
      served.delete();
      order_broken = 0;
      start = cycle;
      while (served.size() < flow_count && !finished
             && cycle - start < model.silence_latest() + fallback_wait_limit() + 64) begin
        if (request_queue.size() < 2) begin
          request(play_turn % flow_count);
          play_turn++;
        end
        @(posedge clk_core);
        for (int i = 0; i < flow_count; i++) begin
          if (fallback_count[i] > flow_fallbacks_before[i] && !has_word[i]) begin
            flow = (first_flow + served.size()) % flow_count;
            if (i != flow && !order_broken) begin
              fail($sformatf("flow %0d got its fallback word while flow %0d, next in flow order, still waited", i,
                             flow));
              order_broken = 1;
            end
            served.push_back(i);
            served_cycle[i] = cycle;
            has_word[i] = 1;
          end
        end
      end
      request_queue.delete();
      wait_quiet();
      for (int i = 0; i < flow_count; i++)
        expect_kind(i, burst_seq[i], EVENT_ACCEPT);

      // A play counts between the latest expiry and 24 cycles before the
      // word, which is still ahead of the take.
      played_count = 0;
      foreach (served[k]) begin
        flow = served[k];
        expiry = handshake_of(flow, burst_seq[flow]) + model.silence_latest();
        for (int r = responses_before; r < response_log.size(); r++)
          if (response_log[r].flow == flow && response_log[r].cycle >= expiry
              && response_log[r].cycle < served_cycle[flow] - 24) begin
            played_waiting[flow] = 1;
            played_count++;
            break;
          end
      end
      note($sformatf("round %0d from flow %0d: %0d flows served in %0d cycles, %0d of them played while waiting", round,
                     first_flow, served.size(), cycle - start, played_count));
      first_flow = (first_flow + flow_count / 2) % flow_count;
    end
    for (int i = 0; i < flow_count; i++)
      if (!played_waiting[i])
        fail($sformatf("scenario: flow %0d was never played while it waited for its fallback word", i));
    wait_quiet();
    wait_holdover_settled();
    holdover_order();
    holdover_restart_order();
  endtask

  // Fallback order at a wrap
  // Each round sends a packet to the last flow, then to f and f + 1, on
  // consecutive edges, and the holdover unit must give their words in that
  // order. The unit is still on the last flow when f and f + 1 go silent, so
  // both wait together and the order wraps to f. The words leave in the order
  // in which the packets reach the flow table, which fixes that order however
  // long each take lasts. The next round starts once the word of f has left,
  // while the unit may still work on f + 1.
  task automatic holdover_order();
    int round[3];
    int expected[$];
    int wrap_flow[$];
    longint due[$];
    int counts[FLOW_IDS];
    int next;
    int trigger;
    int f;
    bit queue_round;
    longint base;
    longint start;

    csr_write(REG_TICK, 32'd0);
    set_fill(32, 8, 1);
    for (int x = 0; x < flow_count; x++) begin
      sender_seq[x] = model.play[x];
      for (int k = 0; k < slot_count; k++)
        if (model.slot_valid[x][(int'(model.play[x]) + k) % SLOTS])
          sender_seq[x] = model.play[x] + 16'(k + 1);
      counts[x] = fallback_count[x];
    end

    start = cycle;
    next = 0;
    f = flow_count - 3;
    queue_round = 1;
    while (!finished) begin
      // one play per packet keeps every distance
      if (queue_round) begin
        round = '{flow_count - 1, f, f + 1};
        base = cycle + 2;
        foreach (round[i]) begin
          send(round[i], sender_seq[round[i]], 32'h0000_0800, base + i);
          request(round[i], base + 7 + i);
          sender_seq[round[i]]++;
          expected.push_back(round[i]);
          wrap_flow.push_back(f);
          due.push_back(base + 2 + model.silence_latest() + fallback_wait_limit());
        end
        trigger = expected.size() - 2;
        queue_round = 0;
      end
      if (next == expected.size())
        break;

      @(negedge clk_core);
      for (int x = 0; x < flow_count; x++)
        for (; counts[x] < fallback_count[x]; counts[x]++) begin
          if (next < expected.size() && x != expected[next])
            fail($sformatf("fallback word of flow %0d where flow %0d was due, in the round that wraps to flow %0d", x,
                           expected[next], wrap_flow[next]));
          next++;
        end
      if (next < expected.size() && cycle > due[next]) begin
        fail($sformatf("flow %0d got no fallback word within %0d cycles of its packet, in the round that wraps to flow %0d",
                       expected[next], model.silence_latest() + fallback_wait_limit(), wrap_flow[next]));
        break;
      end
      if (next > trigger && f > 0) begin
        f--;
        queue_round = 1;
      end
    end
    note($sformatf("fallback order at a wrap checked for flows 0 to %0d in %0d cycles", flow_count - 3, cycle - start));
    wait_quiet();
  endtask

  // Fallback order after a restart
  // A flow restarted by an enable is neither in holdover nor waiting, so the
  // holdover unit must not take it, and the order goes on after the flow
  // whose word left last. Each round gives flow 0 its word, restarts flow r
  // and lets flows 1 and FLOWS - 1 go silent at one tick. The word of flow 1
  // must leave first, although FLOWS - 1 comes first after r. A long TICK
  // keeps ticks away while both packets are taken, and TICK 0 then ends both
  // silences at the same edge.
  task automatic holdover_restart_order();
    int pair[2];
    int counts[FLOW_IDS];
    int next;
    bit released;
    longint base;
    longint start;
    longint due;

    csr_write(REG_TICK, 32'd0);
    set_fill(32, 8, 1);
    pair = '{1, flow_count - 1};
    start = cycle;
    for (int r = 2; r < flow_count - 1 && !finished; r++) begin
      // Flow 0 goes silent at the edge after its packet, well before the long
      // TICK is written, and its word leaves during the writes below.
      base = cycle + 2;
      send(0, sender_seq[0], 32'h0000_0800, base);
      request(0, base + 7);
      sender_seq[0]++;
      wait_sent();
      csr_write(REG_TICK, 32'h0000_0FFF);

      // both packets within one tick, and the restart after the word of flow 0
      base = cycle + 2;
      foreach (pair[i]) begin
        send(pair[i], sender_seq[pair[i]], 32'h0000_0800, base + i);
        request(pair[i], base + 7 + i);
        sender_seq[pair[i]]++;
      end
      disable_flow(r);
      wait_sent();
      wait_fallback(0);
      enable_flow(r);

      // The unit, idle here, takes a waiting flow within a few edges. The
      // write below lands some edges later still.
      wait_core(16);

      // The write is forked so that the words are watched while it completes.
      for (int x = 0; x < flow_count; x++)
        counts[x] = fallback_count[x];
      next = 0;
      due = 0;
      released = 0;
      fork
        begin
          csr_write(REG_TICK, 32'd0);
          released = 1;
        end
      join_none
      while (next < 2 || !released) begin
        @(negedge clk_core);
        for (int x = 0; x < flow_count; x++)
          for (; counts[x] < fallback_count[x]; counts[x]++) begin
            if (next >= 2 || x != pair[next])
              fail($sformatf("fallback word of flow %0d where flow %0d was due, after flow %0d was restarted", x,
                             next < 2 ? pair[next] : -1, r));
            next++;
          end
        if (released && due == 0)
          due = cycle + model.silence_latest() + fallback_wait_limit();
        if (released && next < 2 && cycle > due) begin
          fail($sformatf("flow %0d got no fallback word within %0d cycles of TICK 0, after flow %0d was restarted",
                         pair[next], model.silence_latest() + fallback_wait_limit(), r));
          break;
        end
      end
    end
    note($sformatf("fallback order after a restart checked for flows 2 to %0d in %0d cycles", flow_count - 2,
                   cycle - start));
    wait_quiet();
  endtask

  // Bank conflicts
  task automatic test_conflict();
    longint base;
    longint stalls;
    longint request_stalls;
    int bank_flows[8];
    int first;
    logic [15:0] play_three;
    logic [15:0] play_four;
    logic [15:0] other_seq;
    logic [15:0] target;
    int writes;
    int delay;
    int pair_flows[3];
    logic [15:0] start_seq[2];
    logic [31:0] accepted;

    watchdog_cycles = 80000;
    set_fill(0, 8, 0);
    configure_operating();
    enable_flow(0);
    enable_flow(8);

    // first lap: both flows of bank 0 filled, flow 0 played out
    for (int s = 0; s < 64; s++)
      send(0, 16'(s), 32'h0000_0600 + 32'(s));
    for (int s = 0; s < 64; s++)
      send(8, 16'(s), 32'h0000_0700 + 32'(s));
    wait_quiet();
    for (int i = 0; i < 64; i++)
      request(0);
    for (int i = 0; i < 32; i++)
      request(8);
    wait_quiet();

    // Four writes and five reads in bank 0 within six cycles. The reads of
    // flow 0 come one cycle after the writes of their slots.
    base = cycle + 12;
    for (int k = 0; k < 4; k++)
      send(0, 16'(64 + k), 32'h0000_0800 + 32'(k), base + k);
    request(8, base);
    request(0, base + 1);
    request(8, base + 2);
    request(0, base + 3);
    request(0, base + 4);
    request(0, base + 5);
    request(8, base + 6);
    wait_quiet();
    for (int k = 0; k < 4; k++)
      expect_kind(0, 16'(64 + k), EVENT_ACCEPT);
    foreach (response_log[i])
      if (response_log[i].cycle >= base && response_log[i].data == ALL_ONES)
        fail("scenario: a read of the conflict case found its slot empty");
    check_flow(0);
    check_flow(8);

    // every flow of bank 0, a packet and a request at every edge
    set_fill(4, 8, 0);
    bank_flows = '{0, 8, 16, 24, 32, 40, 48, 56};
    foreach (bank_flows[i]) begin
      if (bank_flows[i] >= flow_count)
        continue;
      if (!model.enable[bank_flows[i]])
        enable_flow(bank_flows[i]);
      flow_mode[bank_flows[i]] = FLOW_ACTIVE;
    end
    for (int f = 0; f < FLOW_IDS; f++) begin
      event_flow_allowed[f] = (f % 8 == 0);
      request_flow_allowed[f] = (f % 8 == 0);
    end
    stalls = cls_stall_cycles;
    request_stalls = req_stall_cycles;
    set_random_traffic(100, 100, 6);
    wait_core(1500);
    stop_traffic();
    if (cls_stall_cycles == stalls)
      fail("scenario: bank 0 saturated and cls_ready never fell");
    if (req_stall_cycles == request_stalls)
      fail("scenario: bank 0 saturated and map_req_ready never fell");
    drain_flows();

    // all banks, a request at every edge
    for (int f = 0; f < 16; f++) begin
      if (!model.enable[f])
        enable_flow(f);
      flow_mode[f] = FLOW_ACTIVE;
    end
    for (int f = 0; f < flow_count; f++) begin
      event_flow_allowed[f] = (f < 16);
      request_flow_allowed[f] = (f < 16);
    end
    set_random_traffic(90, 100, 6);
    wait_core(1200);
    stop_traffic();
    drain_flows();
    check_counters();
    traffic = TRAFFIC_NONE;
    for (int f = 0; f < flow_count; f++)
      flow_mode[f] = FLOW_IDLE;

    // next lap behind a held read, two banks
    // The read of flow 3 loses bank 3 to the write of flow 11 and waits, so
    // the read of flow 4 waits in the second entry while the packet one lap
    // ahead of it reaches bank 4. That write must wait for the read.
    set_fill(32, 8, 0);
    pair_flows = '{3, 4, 11};
    foreach (pair_flows[i]) begin
      if (!model.enable[pair_flows[i]])
        enable_flow(pair_flows[i]);
      if (!model.started[pair_flows[i]])
        send(pair_flows[i], 16'd1000, 32'h0000_0600);
    end
    wait_quiet();
    for (int offset = -1; offset <= 0; offset++) begin
      play_three = model.play[3];
      play_four = model.play[4];
      other_seq = model.play[11] + 16'(2 + offset);
      send(3, play_three, 32'h0000_0610);
      send(4, play_four, 32'h0000_0610);
      wait_quiet();
      base = cycle + 12;
      first = response_log.size();
      request(3, base);
      send(11, other_seq, 32'h0000_0620, base + offset);
      request(4, base + 1);
      send(4, play_four + 16'd64, 32'h0000_0630, base + 1);
      wait_quiet();
      expect_handshake(4, play_four + 16'd64, base + 1);
      expect_kind(4, play_four + 16'd64, EVENT_ACCEPT);
      expect_kind(11, other_seq, EVENT_ACCEPT);
      if (response_log.size() < first + 2 || response_log[first].flow != 3 || response_log[first + 1].flow != 4)
        fail("scenario: two-bank case did not give the plays of flows 3 and 4");
      else if (response_log[first].data[47:32] != play_three || response_log[first + 1].data[47:32] != play_four)
        fail($sformatf("scenario: two-bank case expected payloads of %0d and %0d", play_three, play_four));
    end
    check_flow(3);
    check_flow(4);

    // read served from the write queue
    // Writes of flow 8 queue up behind its own reads in bank 0, and the
    // packet of flow 0 for its play point is queued behind them, so its play
    // must take the payload from the queue.
    pair_flows = '{0, 8, 0};
    foreach (pair_flows[i])
      if (!model.started[pair_flows[i]])
        send(pair_flows[i], 16'd1000, 32'h0000_0600);
    wait_quiet();
    other_seq = model.play[8] + 16'd8;
    for (int variant = 0; variant < 6; variant++) begin
      writes = 2 + variant / 3;
      delay = 1 + variant % 3;
      send(8, model.play[8], 32'h0000_0640);
      send(8, model.play[8] + 16'd1, 32'h0000_0640);
      wait_quiet();
      target = model.play[0];
      base = cycle + 12;
      request(8, base - writes);
      request(8, base - writes + 1);
      for (int k = 0; k < writes; k++) begin
        send(8, other_seq, 32'h0000_0650, base - writes + k);
        other_seq++;
      end
      send(0, target, 32'h0000_0660, base);
      request(0, base + delay);
      wait_quiet();
      expect_handshake(0, target, base);
      expect_kind(0, target, EVENT_ACCEPT);
    end
    drain_flows();

    // flows 0 and 8 saturate bank 0
    // Packets run 28 slots ahead of the plays, so every one is accepted.
    stalls = cls_stall_cycles;
    accepted = model.counters[COUNT_ACCEPT];
    start_seq[0] = model.play[0] + 16'd28;
    start_seq[1] = model.play[8] + 16'd28;
    for (int k = 0; k < 96; k++) begin
      send(8 * (k % 2), start_seq[k % 2] + 16'(k / 2), 32'h0000_0700 + 32'(k));
      request(8 * ((k + 1) % 2));
    end
    wait_quiet();
    for (int k = 0; k < 96; k++)
      expect_kind(8 * (k % 2), start_seq[k % 2] + 16'(k / 2), EVENT_ACCEPT);
    if (cls_stall_cycles == stalls)
      fail("scenario: flows 0 and 8 saturated bank 0 and cls_ready never fell");
    drain_flows();
    if (model.counters[COUNT_ACCEPT] - accepted != 96)
      fail($sformatf("scenario: %0d of 96 packets accepted in bank 0", model.counters[COUNT_ACCEPT] - accepted));
    reg_check(REG_ACCEPT_COUNT, "after bank 0 alone");

    note($sformatf("conflict: cls_ready low %0d cycles, map_req_ready low %0d cycles, worst latency %0d",
                   cls_stall_cycles, req_stall_cycles, worst_latency));
  endtask

  // Resynchronization
  task automatic test_resync();
    logic [15:0] s;
    longint base;
    int first;
    int f;
    logic [31:0] resyncs;
    logic [31:0] transits[$];
    int errors[$];
    law_state_t state;
    law_state_t before_last;
    logic [31:0] resync_word;
    logic [31:0] after_word;

    watchdog_cycles = 80000;
    csr_write(REG_TICK, 32'd7);
    set_fill(32, 8, 12);
    configure_operating();
    enable_flow(7);

    // a steady stream, then silence while the mapper keeps playing
    base = cycle + 12;
    for (int k = 0; k < 40; k++) begin
      send(7, 16'(k), 32'h0000_0400 + 32'(random_below(256)), base + 2 * k);
      request(7, base + 2 * k + 1);
    end
    wait_quiet();
    expect_kind(7, 39, EVENT_ACCEPT);
    for (int k = 0; k < 38; k++)
      request(7);
    wait_quiet();
    if (model.play[7] != 46)
      fail($sformatf("scenario: play point %0d, meant 46", model.play[7]));
    while (fallback_count[7] == 0 && !finished)
      @(posedge clk_core);

    // packets return behind the play point, which keeps moving
    for (int k = 0; k < 8; k++) begin
      request(7);
      wait_sent();
      send(7, 16'(40 + k), 32'h0000_0400);
      wait_sent();
    end
    wait_quiet();
    for (int k = 0; k < 7; k++)
      expect_kind(7, 16'(40 + k), EVENT_LATE);
    expect_kind(7, 47, EVENT_RESYNC);
    check_flow(7);
    check_counters();

    // the flow recovers
    for (int k = 48; k <= 60; k++)
      send(7, 16'(k), 32'h0000_0420);
    for (int k = 0; k < 42; k++)
      request(7);
    wait_quiet();
    check_flow(7);

    // the sender restarts ahead, then behind
    for (int k = 0; k < 8; k++)
      send(7, 16'(30000 + k), 32'h0000_0400);
    wait_quiet();
    expect_kind(7, 30006, EVENT_OVERRUN);
    expect_kind(7, 30007, EVENT_RESYNC);
    for (int k = 0; k < 8; k++)
      send(7, 16'(100 + k), 32'h0000_0400);
    wait_quiet();
    expect_kind(7, 106, EVENT_LATE);
    expect_kind(7, 107, EVENT_RESYNC);
    check_flow(7);

    // a duplicate leaves the miss count alone
    for (int k = 0; k < 4; k++)
      send(7, 16'(50 + k), 32'h0000_0400);
    send(7, 107, 32'h0000_0400);
    for (int k = 4; k < 8; k++)
      send(7, 16'(50 + k), 32'h0000_0400);
    wait_quiet();
    expect_kind(7, 107, EVENT_DUPLICATE);
    expect_kind(7, 56, EVENT_LATE);
    expect_kind(7, 57, EVENT_RESYNC);

    // an accepted packet clears it
    for (int k = 0; k < 5; k++)
      send(7, 16'(10 + k), 32'h0000_0400);
    send(7, 60, 32'h0000_0400);
    for (int k = 5; k < 13; k++)
      send(7, 16'(10 + k), 32'h0000_0400);
    wait_quiet();
    expect_kind(7, 60, EVENT_ACCEPT);
    expect_kind(7, 21, EVENT_LATE);
    expect_kind(7, 22, EVENT_RESYNC);

    // late and overrun count together
    s = model.play[7];
    for (int k = 0; k < 4; k++)
      send(7, s - 16'(5 + k), 32'h0000_0400);
    for (int k = 0; k < 4; k++)
      send(7, s + 16'(100 + k), 32'h0000_0400);
    wait_quiet();
    expect_kind(7, s + 16'd103, EVENT_RESYNC);

    // RESYNC 0 disables, RESYNC 1 acts on the first miss
    set_fill(32, 0, 12);
    s = model.play[7];
    for (int k = 0; k < 20; k++)
      send(7, s - 16'(40 + k), 32'h0000_0400);
    wait_quiet();
    expect_kind(7, s - 16'd59, EVENT_LATE);
    set_fill(32, 1, 12);
    s = model.play[7];
    send(7, s + 16'd5, 32'h0000_0400);
    send(7, s - 16'd3, 32'h0000_0400);
    wait_quiet();
    expect_kind(7, s - 16'd3, EVENT_RESYNC);
    check_flow(7);
    check_counters();

    // resync into the slot being played
    set_fill(32, 8, 0);
    enable_flow(3);
    send(3, 100, 32'h0000_0400);
    wait_quiet();
    for (int k = 0; k < 32; k++)
      request(3);
    for (int k = 0; k < 7; k++)
      send(3, 16'(300 + k), 32'h0000_0400);
    wait_quiet();
    if (model.play[3] != 100)
      fail($sformatf("scenario: flow 3 play point %0d, meant 100", model.play[3]));
    resyncs = model.counters[COUNT_RESYNC];
    first = response_log.size();
    base = cycle + 12;
    request(3, base);
    send(3, 292, 32'h0000_0410, base);
    wait_quiet();
    expect_handshake(3, 292, base);
    expect_kind(3, 292, EVENT_RESYNC);
    if (response_log[first].data[47:32] != 16'd100)
      fail($sformatf("scenario: the play at the resync edge gave %h, meant packet 100", response_log[first].data));
    if (model.play[3] != 260)
      fail($sformatf("scenario: flow 3 play point %0d after the resync, meant 260", model.play[3]));
    reg_expect(REG_RESYNC_COUNT, resyncs + 32'd1, "RESYNC_COUNT after the resync into the played slot");
    check_flow(3);
    first = response_log.size();
    for (int k = 0; k < 33; k++)
      request(3);
    wait_quiet();
    if (response_log[first + 32].data[47:32] != 16'd292)
      fail($sformatf("scenario: packet 292 played as %h", response_log[first + 32].data));
    check_flow(3);

    // integrator across a resync
    // Each flow charges its integrator to just under 2^17, and its last
    // accepted packet takes it over. A late packet then resynchronizes the
    // flow at distances 1 to 9 from that packet, and one more packet follows
    // at the same distance. The step of the resync is the integrator's alone.
    set_fill(32, 1, 0);
    errors = '{20000, 20000, 20000, 20000, 20000, 20000, 20000};
    for (int d = 1; d <= 9; d++) begin
      f = 20 + d;
      enable_flow(f);
      plan_errors(32'h0001_0000 + 32'(d * 16'h0404), errors, transits);
      before_last = planned_state(transits, 7);
      state = planned_state(transits, 8);
      if (($signed(before_last.integrator) >>> 16) == ($signed(state.integrator) >>> 16))
        fail($sformatf("scenario: flow %0d integrator %h to %h crosses no step", f, before_last.integrator, state.integrator));
      resync_word = control_law(state, 32'h0002_0000, 0, 0, 0, 1, model.current_gains());
      after_word = control_law(state, 32'h0002_0100, 0, 1, 0, 0, model.current_gains());
      base = cycle + 12;
      for (int n = 0; n < 8; n++)
        send(f, 16'(1000 + n), transits[n], base + 12 * n);
      send(f, 16'd900, 32'h0002_0000, base + 84 + d);
      send(f, 16'd901, 32'h0002_0100, base + 84 + 2 * d);
      wait_quiet();
      expect_kind(f, 16'd900, EVENT_RESYNC);
      expect_handshake(f, 16'd900, base + 84 + d);
      expect_handshake(f, 16'd901, base + 84 + 2 * d);
      if (word_log[f].size() != 10) begin
        fail($sformatf("scenario: flow %0d gave %0d words, meant 10", f, word_log[f].size()));
      end else begin
        if (word_log[f][8] !== resync_word)
          fail($sformatf("flow %0d resync at distance %0d gave %h, expected %h from the integrator %h", f, d,
                         word_log[f][8], resync_word, planned_state(transits, 8).integrator));
        if (word_log[f][9] !== after_word)
          fail($sformatf("flow %0d packet after the resync gave %h, expected %h", f, word_log[f][9], after_word));
      end
      reg_expect(row_word(f, 0), state.integrator, $sformatf("ROW(%0d, 0) after the resync", f));
      reg_expect(row_word(f, 1), state.reference, $sformatf("ROW(%0d, 1) after the resync", f));
      check_row(f);
      disable_flow(f);
    end
  endtask

  // Register map
  task automatic test_registers();
    logic [31:0] patterns[4];
    logic [15:0] writable[5];
    logic [15:0] read_only[9];
    logic [15:0] unmapped[14];
    logic [15:0] first;
    int roll;

    watchdog_cycles = 250000;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    writable = '{REG_GAIN, REG_OUTLIER, REG_NOMINAL, REG_FILL, REG_TICK};
    read_only = '{REG_ID, REG_PARAMS, REG_ACCEPT_COUNT, REG_LATE_COUNT, REG_DUP_COUNT, REG_OVERRUN_COUNT,
                  REG_OUTLIER_COUNT, REG_DISABLED_COUNT, REG_RESYNC_COUNT};
    unmapped = '{16'h0008, 16'h000C, 16'h0024, 16'h003C, 16'h005C, 16'h0100, 16'h0FFC, 16'h100C, 16'h1FFC,
                 16'h3000, 16'h4000, 16'h8000, 16'hC010, 16'hFFFC};

    // reset values
    reg_expect(REG_ID, 32'h4143_5231, "ID");
    reg_check(REG_PARAMS, "PARAMS");
    reg_expect(REG_GAIN, 32'h0, "GAIN");
    reg_expect(REG_OUTLIER, 32'h0004_0000, "OUTLIER");
    reg_expect(REG_NOMINAL, 32'h0, "NOMINAL");
    reg_expect(REG_FILL, 32'h0040_0820, "FILL");
    reg_expect(REG_TICK, 32'h0000_0FFF, "TICK");
    foreach (read_only[i])
      reg_check(read_only[i]);
    reg_check(flow_ctrl(0));
    reg_check(flow_status(63));
    reg_check(flow_play(17));

    // writable fields and their unused bits
    foreach (patterns[p])
      foreach (writable[i]) begin
        csr_write(writable[i], patterns[p]);
        reg_check(writable[i]);
      end
    csr_write(REG_OUTLIER, 32'h0004_0000);
    csr_write(REG_FILL, 32'h0040_0820);
    csr_write(REG_TICK, 32'h0000_0FFF);

    // read-only and unmapped addresses ignore writes
    foreach (read_only[i])
      csr_write(read_only[i], 32'hFFFF_FFFF);
    foreach (read_only[i])
      reg_check(read_only[i]);
    foreach (unmapped[i])
      csr_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, "unmapped");
    foreach (writable[i])
      reg_check(writable[i]);

    // address bits 1:0 are ignored
    reg_expect(16'h0003, 32'h4143_5231, "ID at 0x0003");
    csr_write(16'h0011, 32'h0003_0005);
    reg_check(REG_GAIN);
    reg_expect(16'h0012, 32'h0003_0005, "GAIN at 0x0012");

    // per-flow registers of every flow, and of flows past the last
    for (int f = 0; f < flow_count; f++)
      csr_write(flow_ctrl(f), 32'hFFFF_FFFF);
    for (int f = 0; f < flow_count; f++)
      reg_check(flow_ctrl(f), $sformatf("FLOW_CTRL(%0d)", f));
    csr_write(flow_status(3), 32'hFFFF_FFFF);
    csr_write(flow_play(3), 32'hFFFF_FFFF);
    check_flow(3);
    reg_expect(flow_play(3), 32'h0, "FLOW_PLAY(3)");
    csr_write(flow_ctrl(flow_count), 32'h1);
    reg_expect(flow_ctrl(flow_count), 32'h0, "FLOW_CTRL past the last flow");
    reg_expect(flow_status(flow_count), 32'h0, "FLOW_STATUS past the last flow");
    reg_expect(flow_ctrl(64), 32'h0, "FLOW_CTRL(64)");
    reg_expect(flow_ctrl(255), 32'h0, "FLOW_CTRL(255)");
    reg_expect(row_word(flow_count, 0), 32'h0, "ROW past the last flow");
    reg_expect(row_word(64, 0), 32'h0, "ROW(64, 0)");
    reg_expect(row_word(255, 3), 32'h0, "ROW(255, 3)");
    reg_expect(row_word(5, 2), 32'h0, "ROW(5, 2) before any packet");

    // Every flow is used, disabled and enabled again. PLAY keeps its value
    // and the rest starts clean, the miss count included: seven misses with a
    // duplicate among them must not resynchronize.
    for (int pass = 0; pass < 2; pass++) begin
      for (int f = 0; f < flow_count; f++) begin
        disable_flow(f);
        enable_flow(f);
      end
      for (int f = 0; f < flow_count; f++) begin
        first = 16'h5A5A ^ 16'(f * 16'h0111) ^ {16{pass[0]}};
        for (int k = 0; k < 9; k++)
          send(f, first + 16'(k), 32'h0000_0900 + 32'(k * 16));
        send(f, first - 16'd40, 32'h0000_0900);
      end
      wait_quiet();
      for (int f = 0; f < flow_count; f++) begin
        disable_flow(f);
        enable_flow(f);
      end
      for (int f = 0; f < flow_count; f++)
        check_flow(f);
      for (int f = 0; f < flow_count; f++) begin
        first = 16'hA0F5 ^ 16'(f * 16'h0123) ^ {16{pass[0]}};
        send(f, first, 32'h0000_0A00);
        for (int k = 0; k < 4; k++)
          send(f, first - 16'(40 + k), 32'h0000_0A00);
        send(f, first, 32'h0000_0A00);
        for (int k = 0; k < 3; k++)
          send(f, first - 16'(50 + k), 32'h0000_0A00);
      end
      wait_quiet();
      for (int f = 0; f < flow_count; f++) begin
        first = 16'hA0F5 ^ 16'(f * 16'h0123) ^ {16{pass[0]}};
        expect_kind(f, first - 16'd52, EVENT_LATE);
        check_flow(f);
      end
    end
    check_counters();
    for (int f = 0; f <= 20; f++) begin
      disable_flow(f);
      enable_flow(f);
    end

    for (int f = 16; f < flow_count; f++)
      if (f != 20)
        disable_flow(f);
    reg_check(flow_ctrl(40));

    // a quiet flow with state, for reads during traffic
    for (int k = 0; k < 10; k++)
      send(20, 16'(700 + k), 32'h0000_1000 + 32'(k * 64));
    wait_quiet();
    check_row(20);
    check_flow(20);

    // register accesses among events
    for (int f = 0; f < 16; f++)
      flow_mode[f] = FLOW_ACTIVE;
    for (int f = 0; f < flow_count; f++) begin
      event_flow_allowed[f] = (f < 16);
      request_flow_allowed[f] = (f < 16);
    end
    set_random_traffic(80, 50, 6);
    for (int i = 0; i < 48; i++) begin
      roll = random_below(8);
      case (roll)
        0, 1: reg_check_window(16'h0040 + 16'(4 * random_below(7)));
        2: csr_write(REG_GAIN, {16'(random_below(1024)), 16'(random_below(1024))});
        3: csr_write(REG_NOMINAL, random_word());
        4: check_flow(20);
        5: reg_check(row_word(20, random_below(4)), "ROW(20)");
        6: reg_check(writable[random_below(5)]);
        default: reg_expect(REG_ID, 32'h4143_5231, "ID");
      endcase
    end
    stop_traffic();
    check_counters();
    for (int f = 0; f < 16; f++)
      check_flow(f);
  endtask

  // Core reset alone
  task automatic test_core_reset();
    longint transfer_cycles;
    longint start;
    logic [31:0] value;
    logic [31:0] rdata;
    bit done;
    bit reset_running;
    time assert_time;
    time release_time;
    time ack_time;

    watchdog_cycles = 150000;
    configure_operating();
    activate(0, 15);
    set_random_traffic(70, 60, 6);
    wait_core(400 + random_below(200));

    // Hold a packet and a request through the reset, so both enter at the
    // first edge after it.
    traffic = TRAFFIC_NONE;
    #(period_ns * 0.41);
    fork
      pulse_core_reset();
    join_none
    #1;
    send(3, 16'h0777, 32'h100);
    request(3);
    wait (rst_core_n === 1'b1);
    reset_senders();
    reg_expect(REG_ID, 32'h4143_5231, "ID right after the core reset");
    wait_quiet();
    expect_kind(3, 16'h0777, EVENT_DISABLED);
    for (int a = 16'h0000; a <= 16'h0058; a += 4)
      if (model.is_global_register(16'(a)))
        reg_check(16'(a), "after core reset");
    for (int f = 0; f < 16; f++)
      reg_check(flow_status(f), $sformatf("FLOW_STATUS(%0d) after core reset", f));

    // the block works again
    configure_operating();
    activate(0, 7);
    for (int f = 0; f < flow_count; f++)
      event_flow_allowed[f] = (f < 8);
    set_random_traffic(70, 60, 6);
    wait_core(400);
    stop_traffic();
    check_counters();
    for (int f = 0; f < 8; f++)
      disable_flow(f);

    // length of an idle transfer
    start = cycle;
    reg_check(REG_ID);
    transfer_cycles = cycle - start;
    note($sformatf("an idle register transfer takes %0d core cycles", transfer_cycles));

    // the reset in each core cycle of a transfer
    for (int k = 0; k <= transfer_cycles + 4; k++) begin
      logic [31:0] previous;
      if (verbose)
        note($sformatf("core reset %0d core cycles into a %s", k, k % 2 == 0 ? "write" : "read"));
      previous = 32'hCAFE_0000 + 32'(k);
      if (k % 2 == 1)
        csr_write(REG_NOMINAL, previous);
      reset_running = 1;
      fork
        begin
          while (csr_req !== 1'b1)
            @(posedge clk_core);
          repeat (k) @(posedge clk_core);
          #(period_ns * 0.37);
          assert_time = $time;
          pulse_core_reset();
          release_time = $time;
          reset_running = 0;
        end
      join_none
      if (k % 2 == 0) begin
        value = 32'h0001_0000 * 32'(k) + 32'(k + 1);
        csr_transfer(1'b1, REG_GAIN, value, rdata, done);
        ack_time = csr_last_ack_time;
        while (reset_running)
          @(posedge clk_core);
        if (ack_time > release_time)
          model.write_register(REG_GAIN, value);
        csr_read(REG_GAIN, rdata);
        if (ack_time < assert_time || ack_time > release_time) begin
          if (rdata !== model.read_register(REG_GAIN))
            fail($sformatf("GAIN written across a core reset at cycle %0d of the transfer reads %h, expected %h",
                           k, rdata, model.read_register(REG_GAIN)));
        end else if (rdata !== 32'h0 && rdata !== value) begin
          fail($sformatf("GAIN written across a core reset at cycle %0d reads %h, expected 0 or %h", k, rdata, value));
        end
        model.write_register(REG_GAIN, rdata);
      end else begin
        csr_transfer(1'b0, REG_NOMINAL, 32'h0, rdata, done);
        ack_time = csr_last_ack_time;
        while (reset_running)
          @(posedge clk_core);
        if (ack_time < assert_time && rdata !== previous)
          fail($sformatf("NOMINAL read before a core reset at cycle %0d gave %h, expected %h", k, rdata, previous));
        else if (ack_time > release_time && rdata !== 32'h0)
          fail($sformatf("NOMINAL read after a core reset at cycle %0d gave %h, expected 0", k, rdata));
        else if (rdata !== previous && rdata !== 32'h0)
          fail($sformatf("NOMINAL read across a core reset at cycle %0d gave %h, expected %h or 0", k, rdata, previous));
      end
      wait_core(8);
      reg_check(REG_GAIN, "after the transfer across the core reset");
      reg_check(REG_NOMINAL, "after the transfer across the core reset");

      // Fresh values, so that a write lost behind the reset shows in the data
      // and not only in the handshake timing.
      csr_write(REG_GAIN, 32'h0A00_0B00 + 32'(k));
      csr_write(REG_NOMINAL, 32'h0C00_0000 + 32'(k));
      reg_check(REG_GAIN, "written after the core reset");
      reg_check(REG_NOMINAL, "written after the core reset");
    end
    check_counters();
    reg_check(REG_NOMINAL);
  endtask

  // One register-port reset over the core's restart of a held access
  // rst_core_n rises 1.5 ns before a core edge, picked so that the next
  // clk_csr edge comes close to 27.8 ns after the rise and in the same core
  // cycle as that time. rst_csr_n falls fall_ns after the rise.
  task automatic csr_reset_over_restart(input real fall_ns, input logic [31:0] old_value,
                                        input logic [31:0] new_value, output bit performed);
    real reset_time;
    real csr_edge_time;
    real release_time;
    real release_try;
    real csr_offset;
    real best_offset;
    real window_low;
    real window_high;
    logic [31:0] gain;
    logic [31:0] nominal;

    // core reset, and the old request taken by the clk_csr side
    rst_core_n = 1'b0;
    reset_time = $realtime;
    wait_csr(2);
    csr_we = 1'b1;
    csr_addr = REG_GAIN;
    csr_wdata = old_value;
    csr_req = 1'b1;
    @(posedge clk_csr);
    csr_edge_time = $realtime;
    @(posedge clk_core);

    // release time
    window_low = 1.5 + $floor(26.3 / period_ns) * period_ns;
    window_high = window_low + period_ns;
    if (window_low < 25.2)
      window_low = 25.2;
    release_time = 0.0;
    best_offset = 0.0;
    for (int j = 1; j <= 24; j++) begin
      release_try = $realtime + j * period_ns - 1.5;
      csr_offset = csr_edge_time + CSR_PERIOD_NS * $ceil((release_try - csr_edge_time) / CSR_PERIOD_NS) - release_try;
      if (release_try >= reset_time + CORE_RESET_NS && csr_offset > window_low && csr_offset < window_high
          && (release_time == 0.0 || (csr_offset - 27.8) ** 2 < (best_offset - 27.8) ** 2)) begin
        release_time = release_try;
        best_offset = csr_offset;
      end
    end
    if (release_time == 0.0) begin
      fail("bench: no core edge gives the clk_csr phase of the register-port reset case");
      release_time = $realtime + period_ns - 1.5;
    end
    if (verbose)
      note($sformatf("rst_csr_n falls %0.1f ns after the core release, clk_csr edge at %0.2f ns", fall_ns, best_offset));

    // both resets, and the new request offered during the register-port reset
    #(release_time - $realtime);
    rst_core_n = 1'b1;
    #(fall_ns);
    rst_csr_n = 1'b0;
    csr_addr = REG_NOMINAL;
    csr_wdata = new_value;
    #(2.5 * CSR_PERIOD_NS);
    csr_req = 1'b0;
    #((CSR_RESET_CYCLES - 2.5) * CSR_PERIOD_NS);
    rst_csr_n = 1'b1;

    csr_read(REG_GAIN, gain);
    csr_read(REG_NOMINAL, nominal);
    if (nominal !== 32'h0)
      fail($sformatf("NOMINAL reads %h after a register-port reset %0.1f ns after the core release, expected 0: the new request was taken",
                     nominal, fall_ns));
    if (gain !== 32'h0 && gain !== old_value)
      fail($sformatf("GAIN reads %h after a register-port reset %0.1f ns after the core release, expected 0 or %h",
                     gain, fall_ns, old_value));
    model.write_register(REG_GAIN, gain);
    performed = gain === old_value;
  endtask

  // Register-port reset alone
  task automatic test_csr_reset();
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] value;
    bit done;
    bit reset_running;
    int target_flow;
    int other_flow;
    bit performed;
    int performed_count;

    watchdog_cycles = 150000;
    configure_operating();
    activate(0, 15);
    for (int f = 0; f < flow_count; f++)
      request_flow_allowed[f] = (f < 16);

    // mid-traffic, then an access in the first cycle after it
    set_random_traffic(70, 60, 6);
    wait_core(300 + random_below(100));
    #13.3;
    pulse_csr_reset();
    reg_expect(REG_ID, 32'h4143_5231, "ID right after the register-port reset");
    wait_core(200);
    stop_traffic();
    check_counters();

    // A request raised while the port is in reset is sampled from the third
    // or fourth edge after the release, and not before.
    for (int k = 0; k < 4; k++) begin
      #5.3;
      rst_csr_n = 1'b0;
      fork
        begin
          wait_csr(CSR_RESET_CYCLES + k % 2);
          #(3.1 + 9.0 * k);
          rst_csr_n = 1'b1;
        end
      join_none
      reg_expect(REG_ID, BLOCK_ID, "ID requested during the register-port reset");
      reg_check(REG_NOMINAL, "NOMINAL after a request held through the register-port reset");
    end

    // the reset in each clk_csr cycle of a transfer
    for (int k = 0; k <= 12; k++) begin
      if (verbose)
        note($sformatf("register-port reset %0d clk_csr cycles into a write", k));
      old_value = 32'h1000_0000 + 32'(k);
      value = 32'h2000_0000 + 32'(k);
      csr_write(REG_GAIN, old_value);
      reset_running = 1;
      fork
        begin
          while (csr_req !== 1'b1)
            @(posedge clk_csr);
          repeat (k) @(posedge clk_csr);
          #13.7;
          pulse_csr_reset();
          reset_running = 0;
        end
      join_none
      csr_transfer(1'b1, REG_GAIN, value, rdata, done);
      while (reset_running)
        @(posedge clk_core);
      csr_write(REG_NOMINAL, 32'h3000_0000 + 32'(k));
      csr_read(REG_GAIN, rdata);
      if (done || k >= 3) begin
        if (rdata !== value)
          fail($sformatf("GAIN write seen by the core before a register-port reset at cycle %0d reads %h, expected %h",
                         k, rdata, value));
      end else if (rdata !== old_value && rdata !== value) begin
        fail($sformatf("GAIN write across a register-port reset at cycle %0d reads %h, expected %h or %h",
                       k, rdata, old_value, value));
      end
      model.write_register(REG_GAIN, rdata);
      reg_check(REG_NOMINAL);
      reg_check(REG_OUTLIER);
      reg_check(REG_FILL);
      reg_check(REG_TICK);
    end

    // A flow write waits for its slot under full traffic while 16 flows fall
    // back together, and the register port is reset under it.
    csr_write(REG_TICK, 32'd7);
    set_fill(32, 8, 12);
    for (int f = 16; f < 32; f++)
      enable_flow(f);
    for (int f = 0; f < flow_count; f++) begin
      event_flow_allowed[f] = (f < 16);
      request_flow_allowed[f] = (f < 16);
    end
    set_random_traffic(100, 50, 0);
    starve_limit = 40;
    for (int k = 1; k <= 8; k++) begin
      target_flow = 30 + 2 * k;
      other_flow = target_flow + 1;
      for (int f = 16; f < 32; f++)
        send(f, 16'(k * 100), 32'h0000_0800);
      wait_sent();
      wait_core(70);
      reset_running = 1;
      fork
        begin
          while (csr_req !== 1'b1)
            @(posedge clk_csr);
          repeat (1 + k % 5) @(posedge clk_csr);
          #11.1;
          pulse_csr_reset();
          reset_running = 0;
        end
      join_none
      csr_transfer(1'b1, flow_ctrl(target_flow), 32'h1, rdata, done);
      while (reset_running)
        @(posedge clk_core);
      if (k % 2 == 0) begin
        csr_write(flow_ctrl(other_flow), 32'h1);
        reg_check(flow_ctrl(other_flow));
      end else begin
        reg_check(REG_OUTLIER, "OUTLIER read right after the reset");
      end
      csr_read(flow_ctrl(target_flow), rdata);
      if ((done || 1 + k % 5 >= 3) && rdata !== 32'h1)
        fail($sformatf("flow %0d enable seen by the core before the register-port reset was lost", target_flow));
      else if (rdata !== 32'h0 && rdata !== 32'h1)
        fail($sformatf("FLOW_CTRL(%0d) reads %h", target_flow, rdata));
      model.write_register(flow_ctrl(target_flow), rdata);
      reg_check(REG_GAIN);
      reg_check(REG_NOMINAL);
      reg_check(flow_ctrl(other_flow + 1));
    end
    traffic = TRAFFIC_NONE;
    wait_holdover_settled();
    wait_quiet();
    check_counters();

    // Register-port reset over the core's restart of a held access
    // A GAIN write held through a core reset may be performed once or not at
    // all, and the NOMINAL write offered during the register-port reset never.
    performed_count = 0;
    for (int step = 0; step <= 80; step++) begin
      csr_reset_over_restart(0.2 + step, 32'h99F9_C6C9, 32'hF55B_5C37, performed);
      performed_count += performed;
    end
    note($sformatf("held GAIN write performed in %0d of 81 register-port resets over the core restart", performed_count));
  endtask

  // Both resets together, from a random state
  task automatic test_both_resets();
    real core_hold;
    real csr_hold;
    int f;

    watchdog_cycles = 150000;
    for (int round = 0; round < 3; round++) begin
      configure_gains(16'(random_below(2048)) - 16'd1024, 16'(random_below(64)), random_word());
      csr_write(REG_TICK, 32'd15);
      set_fill(8 + random_below(32), 8, 16);
      for (int i = 0; i < 10; i++) begin
        f = random_below(flow_count);
        if (!model.enable[f]) begin
          enable_flow(f);
          flow_mode[f] = FLOW_ACTIVE;
        end
      end
      set_random_traffic(70, 60, 8);
      idle_flow_pct = 3;
      outlier_pct = 3;
      starve_limit = 100;
      background_on = 1;
      background_manages_flows = 1;
      fork
        csr_background();
      join_none
      wait_core(300 + random_below(600));

      // Both resets at one instant, each released after its own minimum,
      // in a different order each round.
      #(period_ns * 0.29);
      core_hold = CORE_RESET_NS + (round == 2 ? 40.0 : 0.0);
      csr_hold = CSR_RESET_CYCLES * CSR_PERIOD_NS + (round == 1 ? 40.0 : 0.0);
      background_on = 0;
      traffic = TRAFFIC_NONE;
      rst_core_n = 1'b0;
      rst_csr_n = 1'b0;
      fork
        begin
          #(core_hold);
          rst_core_n = 1'b1;
        end
        begin
          #(csr_hold);
          rst_csr_n = 1'b1;
        end
      join
      stop_background();
      reset_senders();
      wait_csr(2);
      wait_quiet();

      for (int a = 16'h0000; a <= 16'h0058; a += 4)
        if (model.is_global_register(16'(a)))
          reg_check(16'(a), "after both resets");
      for (int i = 0; i < 4; i++)
        check_flow(random_below(FLOW_IDS));

      // traffic again on four flows
      configure_operating();
      for (int i = 0; i < 4; i++) begin
        enable_flow(8 * i + round);
        flow_mode[8 * i + round] = FLOW_ACTIVE;
      end
      set_random_traffic(60, 50, 6);
      wait_core(300);
      stop_traffic();
      check_counters();
      for (int i = 0; i < 4; i++) begin
        disable_flow(8 * i + round);
        flow_mode[8 * i + round] = FLOW_IDLE;
      end
    end
  endtask

  // Tracking
  // Six flows run at once with the sender offsets of the tracking cases, and
  // the mapper plays each flow at F / NOMINAL words per nominal interval,
  // with F the flow's latest word. The network delays a packet by 10
  // intervals plus 0 to 2, one packet in a hundred by 8 intervals more, loses
  // one in a thousand and swaps one in ten thousand with the next. Stamps
  // keep the case's timing in ticks, but one interval takes only
  // TRACKING_CYCLES core cycles here, against about 3,500 in the chip.
  localparam int TRACKING_FLOWS = 6;
  localparam int TRACKING_PACKETS = 4000;
  localparam int TRACKING_CYCLES = 64;
  localparam real INTERVAL_TICKS = 65536.0;

  // The resync case holds a sender 336 steps (20 ppm) fast.
  localparam int SETTLED_STEP = 336;

  typedef struct {
    real         ticks;
    logic [15:0] seq;
  } arrival_t;

  bit tracking_mapper_on = 0;

  function automatic real random_unit();
    return real'(random_word()) / 4294967296.0;
  endfunction

  // Sender and network of one flow, in arrival order
  function automatic void tracking_arrivals(real offset_ppm, real step_ppm, int step_at, logic [15:0] first_seq,
                                            output arrival_t arrivals[$], inout int lost, inout int swapped);
    real sent;
    real ppm;
    real transit;
    real ticks;
    arrival_t arrival;
    int k;

    sent = 0.0;
    arrivals.delete();
    for (int i = 0; i < TRACKING_PACKETS; i++) begin
      ppm = (step_at > 0 && i >= step_at) ? step_ppm : offset_ppm;
      transit = 10.0 * INTERVAL_TICKS + random_unit() * 2.0 * INTERVAL_TICKS;
      if (random_unit() < 0.01)
        transit += 8.0 * INTERVAL_TICKS;
      if (random_unit() >= 0.001) begin
        arrival.ticks = sent + transit;
        arrival.seq = first_seq + 16'(i);
        arrivals.push_back(arrival);
      end else begin
        lost++;
      end
      sent += INTERVAL_TICKS / (1.0 + ppm * 1.0e-6);
    end

    for (int i = 0; i + 1 < arrivals.size(); i++) begin
      if (random_unit() < 1.0e-4) begin
        ticks = arrivals[i].ticks;
        arrivals[i].ticks = arrivals[i + 1].ticks;
        arrivals[i + 1].ticks = ticks;
        swapped++;
      end
    end

    // Late packets move at most ten places, so an insertion sort is quick.
    for (int i = 1; i < arrivals.size(); i++) begin
      arrival = arrivals[i];
      k = i;
      while (k > 0 && arrivals[k - 1].ticks > arrival.ticks) begin
        arrivals[k] = arrivals[k - 1];
        k--;
      end
      arrivals[k] = arrival;
    end
  endfunction

  // Waits until everything sent has been taken and the flow's last word seen
  task automatic wait_word(input int f);
    longint start;
    start = cycle;
    while (packet_queue.size() > 0 || packet_offered || request_queue.size() > 0 || request_offered
           || word_queue[f].size() > 0) begin
      @(posedge clk_core);
      if (cycle - start > 400) begin
        fail($sformatf("flow %0d: no frequency word within 400 cycles", f));
        return;
      end
    end
  endtask

  task automatic test_tracking();
    int flows[TRACKING_FLOWS];
    string names[TRACKING_FLOWS];
    real offsets[TRACKING_FLOWS];
    arrival_t arrivals[TRACKING_FLOWS][$];
    arrival_t flow_arrivals[$];
    int heads[TRACKING_FLOWS];
    logic [31:0] stamp_base[TRACKING_FLOWS];
    real next_play[TRACKING_FLOWS];
    int words_before[TRACKING_FLOWS];
    longint accepted;
    longint start_cycle;
    int lost;
    int swapped;
    int pick;
    int f;
    packet_t p;
    logic [31:0] outliers_before;
    logic [31:0] resyncs_before;
    int events_before;

    int hold;
    int fill_error;
    longint remaining;
    int error;
    logic [15:0] seq;
    logic [31:0] transit;
    logic [31:0] hold_transit;
    logic [31:0] target_integrator;
    logic [31:0] settled_word;
    logic [31:0] integrator;
    logic [31:0] limit;
    law_state_t state;
    int first_after;
    real change;
    real sum;

    // The last two flows move up with the flow count, in the same banks.
    flows = '{2, 9, 20, 27, 38 + flow_count - 48, 45 + flow_count - 48};
    names = '{"offset_0", "offset_plus5", "offset_minus5", "offset_plus50", "offset_minus50", "step"};
    offsets = '{0.0, 5.0, -5.0, 50.0, -50.0, -50.0};
    watchdog_cycles = cycle + longint'(TRACKING_PACKETS) * TRACKING_CYCLES + 120000;
    configure_operating();
    csr_write(REG_OUTLIER, 32'h0004_0000);
    set_fill(32, 8, 64);
    // a flow that an earlier test of the run left enabled starts clean
    for (int i = 0; i < TRACKING_FLOWS; i++) begin
      disable_flow(flows[i]);
      enable_flow(flows[i]);
    end
    outliers_before = model.counters[COUNT_OUTLIER];
    resyncs_before = model.counters[COUNT_RESYNC];

    // arrivals of every flow, merged in time order
    // The 50 ppm flow starts 2,048 packets short of a sequence wrap, and the
    // last flow steps from -50 to +50 ppm halfway.
    lost = 0;
    swapped = 0;
    for (int i = 0; i < TRACKING_FLOWS; i++) begin
      tracking_arrivals(offsets[i], 50.0, i == 5 ? TRACKING_PACKETS / 2 : 0, i == 3 ? 16'hF800 : 16'(random_word()),
                        flow_arrivals, lost, swapped);
      arrivals[i] = flow_arrivals;
      stamp_base[i] = random_word();
      heads[i] = 0;
      next_play[i] = arrivals[i][0].ticks + INTERVAL_TICKS / 2.0;
      words_before[i] = word_log[flows[i]].size();
    end
    events_before = event_log.size();
    start_cycle = cycle + 20;
    forever begin
      pick = -1;
      for (int i = 0; i < TRACKING_FLOWS; i++)
        if (heads[i] < arrivals[i].size()
            && (pick < 0 || arrivals[i][heads[i]].ticks < arrivals[pick][heads[pick]].ticks))
          pick = i;
      if (pick < 0)
        break;
      p.flow = flows[pick];
      p.seq = arrivals[pick][heads[pick]].seq;
      p.stamp = stamp_base[pick] + 32'(longint'(arrivals[pick][heads[pick]].ticks));
      p.data = next_payload(p.flow, p.seq);
      p.at_edge = start_cycle + longint'($floor(arrivals[pick][heads[pick]].ticks * TRACKING_CYCLES / INTERVAL_TICKS));
      packet_queue.push_back(p);
      heads[pick]++;
    end
    note($sformatf("tracking: %0d packets of %0d flows, %0d lost, %0d swapped", packet_queue.size(), TRACKING_FLOWS,
                   lost, swapped));

    // mapper
    tracking_mapper_on = 1;
    fork
      begin
        real latest;
        while (tracking_mapper_on) begin
          @(posedge clk_core);
          for (int i = 0; i < TRACKING_FLOWS; i++) begin
            while (start_cycle + longint'($floor(next_play[i] * TRACKING_CYCLES / INTERVAL_TICKS)) <= cycle + 1) begin
              request(flows[i]);
              latest = real'(model.nominal);
              if (word_log[flows[i]].size() > words_before[i])
                latest = real'(word_log[flows[i]][$]);
              if (latest < real'(model.nominal) / 2.0)
                latest = real'(model.nominal) / 2.0;
              next_play[i] += INTERVAL_TICKS * real'(model.nominal) / latest;
            end
          end
        end
      end
    join_none

    while ((packet_queue.size() > 0 || packet_offered) && !finished)
      @(posedge clk_core);
    tracking_mapper_on = 0;
    wait_quiet();

    for (int i = 0; i < TRACKING_FLOWS; i++) begin
      f = flows[i];
      accepted = 0;
      for (int e = events_before; e < event_log.size(); e++)
        if (event_log[e].flow == f && event_log[e].kind inside {EVENT_ACCEPT, EVENT_START, EVENT_RESYNC})
          accepted++;
      if (accepted != arrivals[i].size())
        fail($sformatf("scenario: flow %0d accepted %0d of its %0d packets", f, accepted, arrivals[i].size()));
      if (word_log[f].size() == words_before[i]) begin
        fail($sformatf("flow %0d gave no frequency word", f));
        continue;
      end
      sum = 0.0;
      for (int k = word_log[f].size() - 1000; k < word_log[f].size(); k++)
        sum += real'(word_log[f][k]);
      $display("FIGURE tracking_%s_words %0d", names[i], word_log[f].size() - words_before[i]);
      $display("FIGURE tracking_%s_last_ppm %s", names[i], ppm_text(word_log[f][$], model.nominal));
      $display("FIGURE tracking_%s_mean_ppm %s", names[i],
               signed_text((sum / 1000.0 - real'(model.nominal)) / real'(model.nominal) * 1.0e6));
      note($sformatf("tracking: flow %0d ends with %0d payloads buffered", f, model.fill[f]));
      check_flow(f);
      check_row(f);
    end
    if (model.counters[COUNT_RESYNC] != resyncs_before)
      fail($sformatf("scenario: %0d resyncs in the tracking traffic", model.counters[COUNT_RESYNC] - resyncs_before));
    note($sformatf("tracking: %0d outliers", model.counters[COUNT_OUTLIER] - outliers_before));

    // A settled flow resynchronizes
    // The loop takes about 130,000 packets to settle by itself, so we charge
    // the integrator with steered phase errors to the value of a sender
    // SETTLED_STEP steps fast. The sender then keeps that offset with a fixed
    // delay, a play ahead of every packet holds its distance at TARGET, and
    // then it jumps its sequence number by 1,000.
    f = 40;
    enable_flow(f);
    target_integrator = {16'(SETTLED_STEP), 16'h8000};
    seq = 16'h1234;
    transit = 32'h000A_0000;
    send(f, seq, transit);
    wait_word(f);
    hold = 0;
    while (hold < 64 && !finished) begin
      if (model.law[f].size() != 1) begin
        fail($sformatf("scenario: flow %0d has %0d loop states to steer from", f, model.law[f].size()));
        return;
      end
      state = model.law[f][0];
      seq++;
      fill_error = int'($signed(seq - model.play[f] - 16'd1)) - int'(model.target);
      remaining = longint'($signed(target_integrator)) - longint'($signed(state.integrator))
                  - longint'($signed(model.ki)) * fill_error;
      if (remaining == 0)
        hold++;
      error = int'(remaining > 30000 ? 30000 : remaining < -30000 ? -30000 : remaining);
      transit = steered_transit(state.reference, transit, error * 256 + 128);
      request(f);
      send(f, seq, transit);
      wait_word(f);
    end
    settled_word = word_log[f][$];
    if (settled_word !== model.nominal + 32'(SETTLED_STEP * 64))
      fail($sformatf("scenario: flow %0d settled at %h, meant %h", f, settled_word, model.nominal + 32'(SETTLED_STEP * 64)));
    csr_read(row_word(f, 0), integrator);

    // Seven overruns and the resync, 21/16 ticks a packet earlier each
    hold_transit = transit;
    seq += 16'd1000;
    first_after = word_log[f].size();
    for (int k = 0; k < 8; k++) begin
      transit = hold_transit - 32'd65536000 - 32'((k + 1) * 21 / 16);
      request(f);
      send(f, seq, transit);
      wait_word(f);
      seq++;
    end
    expect_kind(f, seq - 16'd2, EVENT_OVERRUN);
    expect_kind(f, seq - 16'd1, EVENT_RESYNC);
    reg_expect(row_word(f, 0), integrator, "the integrator across the resync of a settled flow");
    for (int k = 0; k < 16; k++) begin
      state = model.law[f][0];
      transit = steered_transit(state.reference, transit, 128);
      request(f);
      send(f, seq, transit);
      wait_word(f);
      seq++;
    end

    // Within 1 ppm of the settled word, the resync's and every later one
    limit = model.nominal / 1000000;
    if (word_log[f].size() != first_after + 17) begin
      fail($sformatf("scenario: flow %0d gave %0d words after the jump, meant 17", f, word_log[f].size() - first_after));
    end else begin
      change = (real'(word_log[f][first_after]) - real'(settled_word)) / real'(model.nominal) * 1.0e6;
      $display("FIGURE tracking_settled_ppm %s", ppm_text(settled_word, model.nominal));
      $display("FIGURE tracking_resync_change_ppm %s", signed_text(change));
      for (int k = first_after; k < word_log[f].size(); k++)
        if ($signed(word_log[f][k] - settled_word) > $signed(limit) || $signed(settled_word - word_log[f][k]) > $signed(limit))
          fail($sformatf("flow %0d word %0d after the resync is %h, more than 1 ppm from the settled %h", f,
                         k - first_after, word_log[f][k], settled_word));
    end
    check_flow(f);
    check_row(f);
  endtask

  // Random traffic on every port
  task automatic test_random();
    int f;

    watchdog_cycles = 150000;
    configure_gains(16'(random_below(2048)) - 16'd1024, 16'(random_below(512)) - 16'd256, random_word());
    csr_write(REG_OUTLIER, 32'h0000_4000 + 32'(random_below(32'h3C000)));
    csr_write(REG_TICK, 32'd15);
    set_fill(8 + random_below(33), 2 + random_below(9), 16);
    for (int i = 0; i < 24; i++) begin
      f = random_below(flow_count);
      if (!model.enable[f]) begin
        enable_flow(f);
        flow_mode[f] = FLOW_ACTIVE;
      end
    end
    set_random_traffic(70, 60, 8);
    idle_flow_pct = 3;
    outlier_pct = 3;
    starve_limit = 100;
    background_on = 1;
    background_manages_flows = 1;
    fork
      csr_background();
    join_none
    wait_core(6000);
    stop_background();
    traffic = TRAFFIC_NONE;
    wait_holdover_settled();
    wait_quiet();

    check_counters();
    for (int i = 0; i < flow_count; i++)
      if (model.enable[i] || model.started[i])
        check_flow(i);
    for (int i = 0; i < flow_count; i++)
      if (model.arrivals[i] > 0 && random_below(4) == 0)
        check_row(i);
  endtask
