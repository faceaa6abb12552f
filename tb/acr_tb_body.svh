// Self-checking testbench body, shared by the tops of both products

module `ACR_TB_TOP;

  import acr_model_pkg::*;

  localparam int FLOW_BITS = 6;
  localparam real CSR_PERIOD_NS = 40.0;
  localparam real CORE_RESET_NS = 160.0;
  localparam int CSR_RESET_CYCLES = 4;
  localparam int RECENT_PLAY_WINDOW = 24;
  localparam int LATENCY_NO_CONFLICT = 5;
  localparam int WORD_LATENCY = 8;
  localparam int CONFLICT_WINDOW = 24;

  // Clocks
  real period_ns = 9.009;
  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.009;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_csr starts 7.3 ns late, so its edges drift across the core edges.
  initial begin
    #7.3;
    forever #(CSR_PERIOD_NS / 2.0) clk_csr = ~clk_csr;
  end

  // Ports
  logic                 rst_core_n = 1'b1;
  logic                 rst_csr_n = 1'b1;
  logic                 test_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [7:0]           scan_in = 8'h00;
  wire  [7:0]           scan_out;

  logic                 cls_valid = 1'b0;
  wire                  cls_ready;
  logic [FLOW_BITS-1:0] cls_flow = '0;
  logic [15:0]          cls_seq = '0;
  logic [31:0]          cls_time = '0;
  logic [63:0]          cls_data = '0;

  logic                 map_req_valid = 1'b0;
  wire                  map_req_ready;
  logic [FLOW_BITS-1:0] map_req_flow = '0;
  wire                  map_rsp_valid;
  wire [FLOW_BITS-1:0]  map_rsp_flow;
  wire [63:0]           map_rsp_data;
  wire                  map_freq_valid;
  wire [FLOW_BITS-1:0]  map_freq_flow;
  wire [31:0]           map_freq_word;

  logic                 csr_req = 1'b0;
  wire                  csr_ack;
  logic                 csr_we = 1'b0;
  logic [15:0]          csr_addr = '0;
  logic [31:0]          csr_wdata = '0;
  wire [31:0]           csr_rdata;

  `ACR_TB_DUT dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_csr        (clk_csr),
    .rst_csr_n      (rst_csr_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cls_valid      (cls_valid),
    .cls_ready      (cls_ready),
    .cls_flow       (cls_flow),
    .cls_seq        (cls_seq),
    .cls_time       (cls_time),
    .cls_data       (cls_data),
    .map_req_valid  (map_req_valid),
    .map_req_ready  (map_req_ready),
    .map_req_flow   (map_req_flow),
    .map_rsp_valid  (map_rsp_valid),
    .map_rsp_flow   (map_rsp_flow),
    .map_rsp_data   (map_rsp_data),
    .map_freq_valid (map_freq_valid),
    .map_freq_flow  (map_freq_flow),
    .map_freq_word  (map_freq_word),
    .csr_req        (csr_req),
    .csr_ack        (csr_ack),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata)
  );

  // Loop bounds are variables so that the simulator keeps the loops rolled.
  int     flow_count = FLOW_IDS;
  int     slot_count = SLOTS;

  // Run state
  string  test_name = "workload";
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int     error_count = 0;
  int     error_limit = 1;
  string  first_error = "";
  bit     finished = 0;
  bit     verbose = 0;

  function void finish_run();
    if (finished)
      return;
    finished = 1;
    if (error_count > 0)
      $display("BENCH FAIL: %s", first_error);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  function void fail(string reason);
    error_count++;
    if (error_count == 1)
      first_error = $sformatf("%s: %s", test_name, reason);
    if (error_count <= 20)
      $display("ERROR at %0t ps, core cycle %0d: %s", $time, cycle, reason);
    if (error_count >= error_limit)
      finish_run();
  endfunction

  function void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Random numbers
  // A bench-owned generator keeps runs identical in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function int random_below(int limit);
    if (limit <= 0)
      return 0;
    return int'(random_word() % limit);
  endfunction

  // Reference model and expectations
  acr_model model = new();

  typedef struct {
    int          flow;
    logic [15:0] seq;
    logic [31:0] stamp;
    logic [63:0] data;
    longint      at_edge;
  } packet_t;

  typedef struct {
    int     flow;
    longint at_edge;
  } request_t;

  typedef struct {
    int          flow;
    logic [63:0] data;
    longint      cycle;
  } response_t;

  typedef struct {
    int          flow;
    logic [15:0] seq;
    event_kind_e kind;
    longint      cycle;
  } event_record_t;

  typedef struct {
    longint cycle;
  } play_record_t;

  packet_t       packet_queue[$];
  request_t      request_queue[$];
  packet_t       packet_current;
  request_t      request_current;
  bit            packet_offered = 0;
  bit            request_offered = 0;

  response_t     response_queue[$];
  word_expect_t  word_queue[FLOW_IDS][$];
  play_record_t  recent_plays[FLOW_IDS][$];
  event_record_t event_log[$];
  response_t     response_log[$];
  logic [31:0]   word_log[FLOW_IDS][$];
  logic [31:0]   fallback_log[FLOW_IDS][$];
  int            fallback_count[FLOW_IDS];
  longint        payload_count = 0;

  // statistics
  longint packets_taken = 0;
  longint requests_taken = 0;
  longint responses_seen = 0;
  longint words_seen = 0;
  longint fallbacks_seen = 0;
  int     worst_latency = 0;
  int     latency_limit = 0;
  longint cls_stall_cycles = 0;
  longint req_stall_cycles = 0;

  // Rows 384 to 511 of every macro
  // Flows 48 to 63 own them: bank f mod 8 at row {f / 8, s mod 64}, ring and
  // history rows 8f + n. Each run counts how many of them its traffic used.
  localparam int UPPER_FLOW = 48;
  localparam int UPPER_ROW = 384;
  bit     upper_bank_written[8][128];
  bit     upper_bank_read[8][128];
  bit     upper_ring_written[128];
  bit     upper_history_written[128];
  bit     upper_filter_written[16];
  longint upper_packets = 0;
  longint upper_plays = 0;
  longint upper_words = 0;
  longint upper_fallbacks = 0;

  // Recent port activity, for the ready and latency rules
  longint last_hit_play_cycle = -1000;
  longint last_accept_cycle = -1000;
  longint last_req_ready_low_cycle = -1000;
  longint accept_cycles[$];
  int     transfer_run = 0;
  bit     transfer_this_edge = 0;

  // Register writes that meet traffic: events in the window may see either value.
  bit        gain_write_pending = 0;
  gain_set_t gain_pending_set;
  int        gain_generation = 0;
  int        new_gain_generation = 0;
  longint    new_gain_serial = 0;

  // Reset bookkeeping
  int  core_release_edges = 0;
  int  csr_release_edges = 0;
  bit  core_reset_in_transfer = 0;
  bit  csr_transfer_active = 0;

  function logic [15:0] flow_ctrl(int f);
    return 16'h1000 + 16'(16 * f);
  endfunction

  function logic [15:0] flow_status(int f);
    return 16'h1004 + 16'(16 * f);
  endfunction

  function logic [15:0] flow_play(int f);
    return 16'h1008 + 16'(16 * f);
  endfunction

  function logic [15:0] row_word(int f, int w);
    return 16'h2000 + 16'(16 * f + 4 * w);
  endfunction

  function logic [63:0] next_payload(int f, logic [15:0] seq);
    payload_count++;
    return {8'(f), 8'h5A, seq, payload_count[31:0]};
  endfunction

  function int recent_play_count(int f);
    int count;
    count = 0;
    foreach (recent_plays[f][i])
      if (cycle - recent_plays[f][i].cycle <= RECENT_PLAY_WINDOW)
        count++;
    return count;
  endfunction

  function void prune_recent_plays(int f);
    while (recent_plays[f].size() > 0 && cycle - recent_plays[f][0].cycle > RECENT_PLAY_WINDOW)
      void'(recent_plays[f].pop_front());
  endfunction

  function void clear_expectations();
    response_queue.delete();
    for (int f = 0; f < flow_count; f++) begin
      word_queue[f].delete();
      recent_plays[f].delete();
    end
    gain_write_pending = 0;
  endfunction

  function int words_outstanding();
    int total;
    total = 0;
    for (int f = 0; f < flow_count; f++)
      total += word_queue[f].size();
    return total;
  endfunction

  function event_kind_e kind_of(int f, logic [15:0] seq);
    for (int i = event_log.size() - 1; i >= 0; i--)
      if (event_log[i].flow == f && event_log[i].seq == seq)
        return event_log[i].kind;
    return EVENT_DISABLED;
  endfunction

  function longint handshake_of(int f, logic [15:0] seq);
    for (int i = event_log.size() - 1; i >= 0; i--)
      if (event_log[i].flow == f && event_log[i].seq == seq)
        return event_log[i].cycle;
    return -1;
  endfunction

  // Traffic generators
  typedef enum int {TRAFFIC_NONE, TRAFFIC_RANDOM, TRAFFIC_WORKLOAD} traffic_e;
  typedef enum int {FLOW_IDLE, FLOW_ACTIVE, FLOW_SILENT, FLOW_PARKED} flow_mode_e;

  traffic_e    traffic = TRAFFIC_NONE;
  flow_mode_e  flow_mode[FLOW_IDS];
  logic [15:0] sender_seq[FLOW_IDS];
  logic [31:0] sender_transit[FLOW_IDS];
  bit          event_flow_allowed[FLOW_IDS];
  bit          request_flow_allowed[FLOW_IDS];
  int          event_pct = 0;
  int          request_pct = 0;
  int          drop_pct = 0;
  int          idle_flow_pct = 0;
  int          outlier_pct = 0;
  int          starve_limit = 1000000;
  longint      workload_events = 0;
  longint      workload_requests = 0;
  int          workload_first = 0;
  int          workload_flows = 0;
  bit          workload_reads = 1;
  int          workload_gap = 0;

  function logic [31:0] jitter();
    return 32'(random_below(1024));
  endfunction

  function int pick_event_flow();
    int start;
    int f;
    start = random_below(FLOW_IDS);
    if (random_below(2) == 0) begin
      for (int i = 0; i < flow_count; i++) begin
        f = (start + i) % FLOW_IDS;
        if (flow_mode[f] == FLOW_ACTIVE && event_flow_allowed[f] && model.started[f]
            && cycle - model.last_accept_cycle[f] > starve_limit)
          return f;
      end
    end
    if (random_below(100) < idle_flow_pct) begin
      for (int i = 0; i < flow_count; i++) begin
        f = (start + i) % FLOW_IDS;
        if (flow_mode[f] == FLOW_IDLE)
          return f;
      end
    end
    for (int tries = 0; tries < 4; tries++) begin
      start = random_below(FLOW_IDS);
      for (int i = 0; i < flow_count; i++) begin
        f = (start + i) % FLOW_IDS;
        if (flow_mode[f] == FLOW_ACTIVE && event_flow_allowed[f])
          return f;
      end
    end
    return -1;
  endfunction

  // The sequence number keeps every outcome independent of when a held play
  // is decided: accepted packets land at or beyond the model's play point and
  // at least one lag short of the window's end, late packets one lag behind it.
  function bit random_packet(output packet_t p);
    int f;
    int lag;
    int roll;
    int d;
    logic [15:0] seq;
    logic [15:0] play;
    bit found;

    if (random_below(100) >= event_pct)
      return 0;
    f = pick_event_flow();
    if (f < 0)
      return 0;
    if (request_offered && request_current.flow == f)
      return 0;

    lag = recent_play_count(f);
    play = model.play[f];
    seq = sender_seq[f];
    roll = random_below(100);

    if (flow_mode[f] == FLOW_ACTIVE && model.enable[f] && model.started[f]) begin
      if (roll < drop_pct / 3) begin
        found = 0;
        for (int k = 0; k < slot_count - lag && !found; k++) begin
          if (model.slot_valid[f][(int'(play) + k) % SLOTS]) begin
            seq = play + 16'(k);
            found = 1;
          end
        end
        if (!found)
          return 0;
      end else if (roll < 2 * drop_pct / 3) begin
        seq = play - 16'(lag + 1 + random_below(40));
      end else if (roll < drop_pct) begin
        seq = play + 16'(SLOTS + random_below(200));
      end else begin
        d = int'($signed(seq - play));
        if (d < 0)
          seq = play;
        else if (d > SLOTS - 1 - lag && d < SLOTS)
          return 0;
        sender_seq[f] = seq + 1;
      end
    end else if (flow_mode[f] == FLOW_ACTIVE) begin
      sender_seq[f] = seq + 1;
    end else begin
      seq = 16'(random_word());
    end

    p.flow = f;
    p.seq = seq;
    p.stamp = {seq, 16'h0000} + sender_transit[f] + jitter();
    if (random_below(100) < outlier_pct)
      p.stamp = p.stamp + 32'h0010_0000;
    p.data = next_payload(f, seq);
    p.at_edge = 0;
    return 1;
  endfunction

  function bit random_request(output request_t r);
    int f;
    if (random_below(100) >= request_pct)
      return 0;
    f = random_below(FLOW_IDS);
    if (random_below(100) < 80) begin
      int start;
      start = f;
      for (int i = 0; i < flow_count; i++) begin
        f = (start + i) % FLOW_IDS;
        if ((flow_mode[f] == FLOW_ACTIVE || flow_mode[f] == FLOW_SILENT) && request_flow_allowed[f])
          break;
      end
    end
    if (!request_flow_allowed[f] || flow_mode[f] == FLOW_PARKED)
      return 0;
    if (packet_offered && packet_current.flow == f)
      return 0;
    r.flow = f;
    r.at_edge = 0;
    return 1;
  endfunction

  // Workload: flow k mod 64 at the k-th edge, and reads four banks away.
  // Other runs may rotate over a smaller group of flows, leave out the reads
  // or leave a free edge at a fixed period.
  function bit workload_packet(output packet_t p);
    int f;
    if (workload_gap > 0 && (cycle + 1) % workload_gap == 0)
      return 0;
    f = workload_first + int'(workload_events % (workload_flows > 0 ? workload_flows : flow_count));
    workload_events++;
    p.flow = f;
    p.seq = sender_seq[f];
    sender_seq[f] = sender_seq[f] + 1;
    p.stamp = {p.seq, 16'h0000} + sender_transit[f] + jitter();
    p.data = next_payload(f, p.seq);
    p.at_edge = 0;
    return 1;
  endfunction

  function bit workload_request(output request_t r);
    if (!workload_reads || (workload_gap > 0 && (cycle + 1) % workload_gap == 0))
      return 0;
    r.flow = workload_first + int'((workload_requests + 4) % (workload_flows > 0 ? workload_flows : flow_count));
    workload_requests++;
    r.at_edge = 0;
    return 1;
  endfunction

  function bit next_packet(output packet_t p);
    if (packet_queue.size() > 0) begin
      if (packet_queue[0].at_edge > cycle + 1)
        return 0;
      p = packet_queue.pop_front();
      return 1;
    end
    case (traffic)
      TRAFFIC_RANDOM: return random_packet(p);
      TRAFFIC_WORKLOAD: return workload_packet(p);
      default: return 0;
    endcase
  endfunction

  function bit next_request(output request_t r);
    if (request_queue.size() > 0) begin
      if (request_queue[0].at_edge > cycle + 1)
        return 0;
      r = request_queue.pop_front();
      return 1;
    end
    case (traffic)
      TRAFFIC_RANDOM: return random_request(r);
      TRAFFIC_WORKLOAD: return workload_request(r);
      default: return 0;
    endcase
  endfunction

  // Handshakes
  function void take_request();
    response_t r;
    play_record_t record;
    bit consumed;
    int f;
    int slot;
    f = request_current.flow;
    r.flow = f;
    r.cycle = cycle;
    slot = int'(model.play[f]) % SLOTS;
    r.data = model.play_request(f, consumed);
    if (consumed && f >= UPPER_FLOW) begin
      upper_bank_read[f % 8][(f / 8) * SLOTS + slot - UPPER_ROW] = 1;
      upper_plays++;
    end
    if (verbose)
      note($sformatf("play flow %0d %s, play %0d fill %0d", f, consumed ? "payload" : "empty", model.play[f], model.fill[f]));
    response_queue.push_back(r);
    response_log.push_back(r);
    record.cycle = cycle;
    if (consumed)
      last_hit_play_cycle = cycle;
    prune_recent_plays(f);
    recent_plays[f].push_back(record);
    requests_taken++;
    request_offered = 0;
  endfunction

  function void take_packet();
    word_expect_t w;
    event_record_t record;
    event_kind_e kind;
    packet_t p;
    p = packet_current;
    kind = model.arrive(p.flow, p.seq, p.stamp, p.data, cycle, w);
    if (verbose)
      note($sformatf("packet flow %0d seq %0d %s, play %0d fill %0d", p.flow, p.seq, kind.name(), model.play[p.flow],
                     model.fill[p.flow]));
    record.flow = p.flow;
    record.seq = p.seq;
    record.kind = kind;
    record.cycle = cycle;
    event_log.push_back(record);
    transfer_this_edge = 1;
    if (kind inside {EVENT_ACCEPT, EVENT_START, EVENT_RESYNC}) begin
      if (p.flow >= UPPER_FLOW) begin
        upper_bank_written[p.flow % 8][(p.flow / 8) * SLOTS + int'(p.seq) % SLOTS - UPPER_ROW] = 1;
        upper_ring_written[8 * p.flow + int'(w.arrival % 8) - UPPER_ROW] = 1;
        if (w.history_entry >= 0)
          upper_history_written[8 * p.flow + w.history_entry - UPPER_ROW] = 1;
        upper_filter_written[p.flow - UPPER_FLOW] = 1;
        upper_packets++;
      end
      last_accept_cycle = cycle;
      accept_cycles.push_back(cycle);
      while (accept_cycles.size() > 0 && cycle - accept_cycles[0] > 64)
        void'(accept_cycles.pop_front());
      prune_recent_plays(p.flow);
      w.fill_slack = (kind == EVENT_ACCEPT) ? recent_play_count(p.flow) : 0;
      if (gain_write_pending) begin
        w.gains_new = gain_pending_set;
        w.gain_count = 2;
        w.gain_generation = gain_generation;
      end
      word_queue[p.flow].push_back(w);
    end
    packets_taken++;
    packet_offered = 0;
  endfunction

  // Output checks

  // A read can only be held by a payload write to the banks, and the
  // requests behind a held read only while map_req_ready has been low.
  function bit conflict_near(longint request_cycle);
    if (request_cycle - last_req_ready_low_cycle <= CONFLICT_WINDOW)
      return 1;
    foreach (accept_cycles[i])
      if (accept_cycles[i] >= request_cycle - CONFLICT_WINDOW && accept_cycles[i] <= request_cycle + 4)
        return 1;
    return 0;
  endfunction

  // cls_ready falls for the write queue, which fills only when a payload
  // write meets a read, or for one cycle after 16 transfers in a row. So does
  // map_req_ready for a held read.
  function void check_ready();
    bit queue_possible;
    queue_possible = cycle - last_hit_play_cycle <= CONFLICT_WINDOW && cycle - last_accept_cycle <= CONFLICT_WINDOW;
    if (cls_ready === 1'b0 && !queue_possible && transfer_run < 16)
      fail($sformatf("cls_ready low with no bank conflict and %0d transfers in a row", transfer_run));
    if (map_req_ready === 1'b0) begin
      last_req_ready_low_cycle = cycle;
      if (!queue_possible)
        fail("map_req_ready low with no bank conflict");
    end
  endfunction

  function void check_response();
    response_t r;
    int latency;
    if (map_rsp_valid !== 1'b1) begin
      if (map_rsp_valid !== 1'b0)
        fail($sformatf("map_rsp_valid is %b", map_rsp_valid));
      return;
    end
    responses_seen++;
    if (response_queue.size() == 0) begin
      fail($sformatf("response for flow %0d without a request", map_rsp_flow));
      return;
    end
    r = response_queue.pop_front();
    latency = int'(cycle - 1 - r.cycle);
    if (latency > worst_latency)
      worst_latency = latency;
    if (map_rsp_flow !== FLOW_BITS'(r.flow) || map_rsp_data !== r.data)
      fail($sformatf("response flow %0d data %h, expected flow %0d data %h (request at cycle %0d)",
                     map_rsp_flow, map_rsp_data, r.flow, r.data, r.cycle));
    if (latency < LATENCY_NO_CONFLICT)
      fail($sformatf("response after %0d cycles, earlier than the pipeline allows", latency));
    if (latency != LATENCY_NO_CONFLICT && !conflict_near(r.cycle))
      fail($sformatf("response for flow %0d after %0d cycles with no payload write near its read, expected %0d",
                     r.flow, latency, LATENCY_NO_CONFLICT));
    if (latency_limit > 0 && latency > latency_limit)
      fail($sformatf("response for flow %0d after %0d cycles, limit %0d", r.flow, latency, latency_limit));
  endfunction

  function bit fallback_matches(int f, logic [31:0] word);
    bit known;
    logic [31:0] expected;
    expected = model.fallback_word(f, known);
    if (!known)
      fail($sformatf("flow %0d fallback formed before its history words were checked", f));
    if (word === expected)
      return 1;
    if (gain_write_pending && model.history_count[f] == 0 && word === gain_pending_set.nominal)
      return 1;
    return 0;
  endfunction

  function void check_word();
    int f;
    logic [31:0] word;
    logic [31:0] predicted;
    int gains_seen;
    word_expect_t w;
    bit known;
    bit ahead;

    if (map_freq_valid !== 1'b1) begin
      if (map_freq_valid !== 1'b0)
        fail($sformatf("map_freq_valid is %b", map_freq_valid));
      return;
    end
    f = int'(map_freq_flow);
    word = map_freq_word;
    if ($isunknown({map_freq_flow, map_freq_word})) begin
      fail($sformatf("frequency word or flow unknown: flow %b word %h", map_freq_flow, map_freq_word));
      return;
    end

    if (word_queue[f].size() > 0) begin
      w = word_queue[f][0];

      // A fallback ahead of the word can carry the same value once the loop
      // has settled, so a word before the packet's edge 8 is taken as the fallback.
      ahead = w.fallback_possible && word === w.fallback_value && cycle - 1 - w.handshake < WORD_LATENCY;
      if (!ahead && model.check_word(w, word, predicted, gains_seen)) begin
        if (verbose)
          note($sformatf("word flow %0d seq %0d n %0d: %h, fill error %0d (+0 to %0d), outlier %0d, %0d states", f,
                         w.seq, w.arrival, word, w.fill_error, w.fill_slack, w.outlier, model.law[f].size()));
        void'(word_queue[f].pop_front());
        word_log[f].push_back(word);
        words_seen++;
        if (f >= UPPER_FLOW)
          upper_words++;
        if (cycle - 1 - w.handshake != WORD_LATENCY)
          fail($sformatf("flow %0d seq %0d: frequency word %0d cycles after the handshake, expected %0d", f, w.seq,
                         cycle - 1 - w.handshake, WORD_LATENCY));

        // Within one write, no event may use the old value after an older one used the new.
        if (w.gain_count == 2) begin
          if (gains_seen == 2) begin
            if (w.gain_generation > new_gain_generation) begin
              new_gain_generation = w.gain_generation;
              new_gain_serial = w.serial;
            end else if (w.gain_generation == new_gain_generation && w.serial < new_gain_serial) begin
              new_gain_serial = w.serial;
            end
          end
          if (gains_seen == 1 && w.gain_generation == new_gain_generation && w.serial > new_gain_serial)
            fail($sformatf("flow %0d seq %0d used the old gains after an older event used the new ones", f, w.seq));
        end
        return;
      end

      // A fallback ahead of the word puts the flow in holdover, so the packet ends it.
      if (w.fallback_possible && word === w.fallback_value) begin
        fallbacks_seen++;
        fallback_count[f]++;
        fallback_log[f].push_back(word);
        if (f >= UPPER_FLOW)
          upper_fallbacks++;
        word_queue[f][0].restart = 1;
        return;
      end
      fail($sformatf("flow %0d seq %0d: frequency word %h, expected %h (%s)", f, w.seq, word, predicted,
                     model.explain_word(w, word)));
      void'(word_queue[f].pop_front());
      return;
    end

    if (model.fallback_allowed(f, cycle)) begin
      if (!fallback_matches(f, word))
        fail($sformatf("flow %0d fallback word %h, expected %h (history %0d)", f, word,
                       model.fallback_word(f, known), model.history_count[f]));
      model.holdover[f] = 1;
      fallbacks_seen++;
      fallback_count[f]++;
      fallback_log[f].push_back(word);
      if (f >= UPPER_FLOW)
        upper_fallbacks++;
      return;
    end
    fail($sformatf("unexpected frequency word %h for flow %0d", word, f));
  endfunction

  // Longest wait for a fallback word, from the specification's "Holdover and slot arbiter"
  function automatic longint fallback_wait_limit();
    return longint'(flow_count) * (flow_count + 56) + 7;
  endfunction

  // A silent flow must get its fallback word within the longest wait, counted
  // from the latest edge at which its timer can expire. The word of edge N is
  // seen here at cycle N + 1.
  function bit fallback_overdue(int f);
    return model.silence_age(f, cycle) - 1 > model.silence_latest() + fallback_wait_limit();
  endfunction

  function void check_silence();
    for (int f = 0; f < FLOW_IDS; f++) begin
      if (model.holdover_possible(f) && word_queue[f].size() == 0 && fallback_overdue(f)) begin
        fail($sformatf("flow %0d silent for %0d cycles without a fallback word, limit %0d", f,
                       model.silence_age(f, cycle), model.silence_latest() + fallback_wait_limit()));
        model.holdover[f] = 1;
      end
    end
  endfunction

  // Core edge: checks, handshakes, then the next inputs
  always @(posedge clk_core) begin : core_edge
    packet_t p;
    request_t r;

    cycle = cycle + 1;
    model.now = cycle;
    if (rst_core_n === 1'b1)
      core_release_edges = core_release_edges + 1;
    else
      core_release_edges = 0;

    if (rst_core_n !== 1'b1 || core_release_edges <= 3) begin
      transfer_run = 0;
      if (cls_ready !== 1'b0 || map_req_ready !== 1'b0)
        fail($sformatf("ready high while the core is in reset (cls_ready %b, map_req_ready %b)", cls_ready, map_req_ready));
      if (map_rsp_valid !== 1'b0 || map_freq_valid !== 1'b0)
        fail($sformatf("valid high while the core is in reset (map_rsp_valid %b, map_freq_valid %b)", map_rsp_valid, map_freq_valid));
    end else begin
      if ($isunknown({map_rsp_valid, map_freq_valid, cls_ready, map_req_ready}))
        fail($sformatf("control output unknown: map_rsp_valid %b map_freq_valid %b cls_ready %b map_req_ready %b",
                       map_rsp_valid, map_freq_valid, cls_ready, map_req_ready));
      if (core_release_edges == 5 && (cls_ready !== 1'b1 || map_req_ready !== 1'b1))
        fail("cls_ready and map_req_ready not high by the fifth edge after the core reset");
      check_response();
      check_word();
      if (core_release_edges > 5)
        check_ready();
      transfer_this_edge = 0;
      if (map_req_valid === 1'b1 && map_req_ready === 1'b1)
        take_request();
      if (cls_valid === 1'b1 && cls_ready === 1'b1)
        take_packet();
      transfer_run = transfer_this_edge ? transfer_run + 1 : 0;
      if (cls_valid === 1'b1 && cls_ready !== 1'b1)
        cls_stall_cycles++;
      if (map_req_valid === 1'b1 && map_req_ready !== 1'b1)
        req_stall_cycles++;
      if (cycle % 8 == 0)
        check_silence();
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", watchdog_cycles));
      finish_run();
    end

    if (!request_offered && next_request(r)) begin
      request_current = r;
      request_offered = 1;
    end
    map_req_valid <= request_offered;
    map_req_flow <= request_offered ? FLOW_BITS'(request_current.flow) : FLOW_BITS'(random_word());

    if (!packet_offered && next_packet(p)) begin
      packet_current = p;
      packet_offered = 1;
    end
    cls_valid <= packet_offered;
    if (packet_offered) begin
      cls_flow <= FLOW_BITS'(packet_current.flow);
      cls_seq <= packet_current.seq;
      cls_time <= packet_current.stamp;
      cls_data <= packet_current.data;
    end else begin
      cls_flow <= FLOW_BITS'(random_word());
      cls_seq <= 16'(random_word());
      cls_time <= random_word();
      cls_data <= {random_word(), random_word()};
    end
  end

  // A core reset loses everything in flight and returns the model to reset.
  time core_reset_time = 0;

  always @(negedge rst_core_n) begin
    core_reset_time = $time;
    model.reset_core();
    clear_expectations();
    if (csr_transfer_active)
      core_reset_in_transfer = 1;
    #1;
    if (rst_core_n === 1'b0 && (cls_ready !== 1'b0 || map_req_ready !== 1'b0 || map_rsp_valid !== 1'b0
                                || map_freq_valid !== 1'b0))
      fail("core outputs not low 1 ns after rst_core_n fell");
  end

  // Processes that wait on a clock edge may resume after the design's
  // nonblocking updates, so the host waits for csr_sampled and reads the
  // port values sampled here instead.
  logic        csr_ack_sampled = 1'b0;
  logic [31:0] csr_rdata_sampled = '0;
  longint      csr_edge_number = 0;
  longint      csr_reset_edge = 0;
  longint      csr_reset_start_edge = 0;
  event        csr_sampled;

  // csr_rdata changes only with a rising csr_ack, and csr_ack rises only for
  // a transfer of the host.
  always @(posedge clk_csr) begin : csr_edge
    logic ack_before;
    logic [31:0] rdata_before;
    ack_before = csr_ack_sampled;
    rdata_before = csr_rdata_sampled;
    csr_ack_sampled = csr_ack;
    csr_rdata_sampled = csr_rdata;
    csr_edge_number = csr_edge_number + 1;
    if (rst_csr_n === 1'b1) begin
      csr_release_edges = csr_release_edges + 1;
    end else begin
      if (csr_release_edges > 0)
        csr_reset_start_edge = csr_edge_number;
      csr_release_edges = 0;
      csr_reset_edge = csr_edge_number;
    end
    if (rst_csr_n !== 1'b1 || csr_release_edges <= 2) begin
      if (csr_ack !== 1'b0)
        fail($sformatf("csr_ack is %b while the register port is in reset", csr_ack));
      if (csr_rdata !== 32'h0)
        fail($sformatf("csr_rdata is %h while the register port is in reset", csr_rdata));
    end else if ($isunknown(csr_ack)) begin
      fail("csr_ack unknown");
    end else begin
      if (csr_ack === 1'b1 && ack_before !== 1'b1 && !csr_transfer_active)
        fail("csr_ack rose with no request from the host");
      if (csr_rdata !== rdata_before && !(csr_ack === 1'b1 && ack_before !== 1'b1))
        fail($sformatf("csr_rdata changed from %h to %h between acknowledges", rdata_before, csr_rdata));
    end
    -> csr_sampled;
  end

  always @(negedge rst_csr_n) begin
    #1;
    if (rst_csr_n === 1'b0 && csr_ack !== 1'b0)
      fail("csr_ack not low 1 ns after rst_csr_n fell");
  end

  // Register port host
  bit     csr_last_done = 0;
  time    csr_last_ack_time = 0;
  bit     csr_check_timing = 1;
  longint csr_packets_at_start = 0;
  time    csr_ack_time = 0;

  typedef struct {
    bit          we;
    logic [15:0] address;
    logic [31:0] data;
    int          ticket;
  } csr_job_t;

  typedef struct {
    logic [31:0] rdata;
    bit          done;
    bit          core_reset;
    time         ack_time;
  } csr_result_t;

  csr_job_t    csr_jobs[$];
  csr_result_t csr_results[int];
  int          csr_jobs_issued = 0;
  logic [31:0] csr_job_rdata;
  bit          csr_job_done;

  // One process drives the register port. Tests queue transfers and wait for
  // their turn, which keeps the handshake in one place.
  initial begin : csr_host
    csr_job_t job;
    int edges;
    longint drive_edge;
    longint first_early;
    longint first_late;
    longint ack_edge;
    bit abandoned;
    bit unbounded;
    abandoned = 0;
    forever begin
      while (csr_jobs.size() == 0)
        @(csr_sampled);
      job = csr_jobs.pop_front();
      csr_job_done = 0;
      csr_job_rdata = 'x;
      csr_ack_time = 0;

      @(csr_sampled);
      drive_edge = csr_edge_number;
      csr_req <= 1'b1;
      csr_we <= job.we;
      csr_addr <= job.address;
      csr_wdata <= job.data;
      csr_transfer_active = 1;
      core_reset_in_transfer = 0;
      csr_packets_at_start = packets_taken;

      // An access abandoned by a register-port reset may still be running in
      // the core, and the next request waits for it without a stated bound.
      unbounded = abandoned;
      abandoned = 0;

      // Request held until csr_ack, or abandoned by a register-port reset
      // that starts under it. A request raised during a reset is kept.
      edges = 0;
      forever begin
        @(csr_sampled);
        edges++;
        if (csr_reset_start_edge > drive_edge || csr_ack_sampled === 1'b1 || edges > 300)
          break;
      end
      if (csr_reset_start_edge > drive_edge) begin
        csr_req = 1'b0;
        abandoned = 1;
      end else if (edges > 300) begin
        fail($sformatf("register access to %h not acknowledged after %0d clk_csr cycles", job.address, edges));
        csr_req <= 1'b0;
      end else begin
        csr_job_rdata = csr_rdata_sampled;
        csr_ack_time = $time;
        if ($isunknown(csr_rdata_sampled))
          fail($sformatf("csr_rdata unknown at the acknowledge of %h", job.address));
        if (job.we && csr_rdata_sampled !== 32'h0)
          fail($sformatf("csr_rdata %h at the acknowledge of a write, expected 0", csr_rdata_sampled));

        // Ack rise: 4 to 9 edges after the edge that first samples the
        // request, at most 6 if no transfer competes for the slot. After a
        // register-port reset the first sampling edge is the third or fourth.
        ack_edge = csr_edge_number - 1;
        first_early = (drive_edge + 1 > csr_reset_edge + 3) ? drive_edge + 1 : csr_reset_edge + 3;
        first_late = (drive_edge + 1 > csr_reset_edge + 4) ? drive_edge + 1 : csr_reset_edge + 4;
        if (csr_check_timing) begin
          if (ack_edge < first_early + 4)
            fail($sformatf("csr_ack rose %0d clk_csr edges after the request was sampled, expected 4 to 9",
                           ack_edge - first_early));
          if (!core_reset_in_transfer && !unbounded && ack_edge > first_late + 9)
            fail($sformatf("csr_ack rose %0d clk_csr edges after the request was sampled, expected 4 to 9",
                           ack_edge - first_late));
          if (!core_reset_in_transfer && !unbounded && packets_taken == csr_packets_at_start && ack_edge > first_late + 6)
            fail($sformatf("csr_ack rose %0d clk_csr edges after the request with the pipeline idle, expected at most 6",
                           ack_edge - first_late));
        end

        // ack fall: 3 or 4 edges after the edge that first samples the request low
        csr_req <= 1'b0;
        edges = 0;
        forever begin
          @(csr_sampled);
          edges++;
          if (rst_csr_n !== 1'b1 || csr_ack_sampled === 1'b0 || edges > 100)
            break;
        end
        if (rst_csr_n !== 1'b1)
          csr_req = 1'b0;
        else if (edges > 100)
          fail($sformatf("csr_ack for %h stays high after the request fell", job.address));
        else if (csr_check_timing && !core_reset_in_transfer && (edges - 2 < 3 || edges - 2 > 4))
          fail($sformatf("csr_ack fell %0d clk_csr edges after the request fell was sampled, expected 3 or 4", edges - 2));
        csr_job_done = 1;
      end
      csr_results[job.ticket] = '{csr_job_rdata, csr_job_done, core_reset_in_transfer, csr_ack_time};
      csr_transfer_active = 0;
    end
  end

  // Returns done = 0 when a register-port reset abandons the transfer.
  task automatic csr_transfer(input bit we, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit done);
    csr_job_t job;
    int ticket;
    job.we = we;
    job.address = address;
    job.data = data;
    ticket = csr_jobs_issued;
    job.ticket = ticket;
    csr_jobs_issued++;
    csr_jobs.push_back(job);
    while (!csr_results.exists(ticket))
      @(posedge clk_csr);
    rdata = csr_results[ticket].rdata;
    done = csr_results[ticket].done;
    // A read is compared only if no core reset came into the transfer or
    // between its acknowledge and the compare with the model.
    csr_last_done = done && !csr_results[ticket].core_reset && csr_results[ticket].ack_time > core_reset_time;
    csr_last_ack_time = csr_results[ticket].ack_time;
    csr_results.delete(ticket);
  endtask

  function bit is_gain_register(logic [15:0] address);
    return {address[15:2], 2'b00} == REG_GAIN || {address[15:2], 2'b00} == REG_NOMINAL;
  endfunction

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    if (is_gain_register(address)) begin
      gain_pending_set = model.current_gains();
      if ({address[15:2], 2'b00} == REG_GAIN) begin
        gain_pending_set.kp = data[15:0];
        gain_pending_set.ki = data[31:16];
      end else begin
        gain_pending_set.nominal = data;
      end
      gain_generation++;
      gain_write_pending = 1;
    end
    csr_transfer(1'b1, address, data, rdata, done);

    // A core reset after the acknowledge has already undone the write.
    if (done && csr_last_ack_time > core_reset_time)
      model.write_register(address, data);
    gain_write_pending = 0;
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    csr_transfer(1'b0, address, 32'h0, value, done);
  endtask

  // Read and compare with the model as it stands at the acknowledge
  task automatic reg_check(input logic [15:0] address, input string what = "");
    logic [31:0] value;
    logic [31:0] expected;
    csr_read(address, value);
    if (!csr_last_done)
      return;
    expected = model.read_register(address);
    if (!model.register_matches(address, value))
      fail($sformatf("register %h %s reads %h, expected %h", address, what, value, expected));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] value;
    csr_read(address, value);
    if (!csr_last_done)
      return;
    if (value !== expected)
      fail($sformatf("register %h %s reads %h, expected %h", address, what, value, expected));
  endtask

  // Counters move with traffic: the value must lie between the model's counts
  // when the request was raised and when it was acknowledged.
  task automatic reg_check_window(input logic [15:0] address);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    time reset_before;
    reset_before = core_reset_time;
    low = model.read_register(address);
    csr_read(address, value);
    if (!csr_last_done || core_reset_time != reset_before)
      return;
    high = model.read_register(address);
    if (value < low || value > high)
      fail($sformatf("counter %h reads %0d, expected %0d to %0d", address, value, low, high));
  endtask

  // Directed-test tasks
  task automatic wait_core(input int edges);
    repeat (edges) @(posedge clk_core);
  endtask

  task automatic wait_csr(input int edges);
    repeat (edges) @(posedge clk_csr);
  endtask

  function void send(int f, logic [15:0] seq, logic [31:0] transit, longint at_edge = 0);
    packet_t p;
    p.flow = f;
    p.seq = seq;
    p.stamp = {seq, 16'h0000} + transit;
    p.data = next_payload(f, seq);
    p.at_edge = at_edge;
    packet_queue.push_back(p);
  endfunction

  function void request(int f, longint at_edge = 0);
    request_t r;
    r.flow = f;
    r.at_edge = at_edge;
    request_queue.push_back(r);
  endfunction

  task automatic wait_sent();
    longint start;
    start = cycle;
    while (packet_queue.size() > 0 || request_queue.size() > 0 || packet_offered || request_offered) begin
      @(posedge clk_core);
      if (cycle - start > 20000) begin
        fail("stimulus not taken: cls_ready or map_req_ready stuck low");
        return;
      end
    end
  endtask

  // Everything sent has come back, then a margin for anything unexpected
  task automatic wait_quiet();
    longint start;
    wait_sent();
    start = cycle;
    while (response_queue.size() > 0 || words_outstanding() > 0) begin
      @(posedge clk_core);
      if (cycle - start > 2000) begin
        fail($sformatf("%0d responses and %0d frequency words never came", response_queue.size(), words_outstanding()));
        clear_expectations();
        return;
      end
    end
    wait_core(24);
  endtask

  task automatic stop_traffic();
    traffic = TRAFFIC_NONE;
    wait_quiet();
  endtask

  // Every flow that can still go silent has gone into holdover
  task automatic wait_holdover_settled();
    longint start;
    bit pending;
    start = cycle;
    do begin
      pending = 0;
      for (int f = 0; f < flow_count; f++)
        if (model.holdover_possible(f))
          pending = 1;
      if (pending)
        wait_core(8);
    end while (pending && cycle - start < 200000 && !finished);
    wait_core(24);
  endtask

  // Fallback word of the holdover that flow f enters after its last packet
  task automatic wait_fallback(input int f);
    wait_word(f);
    while (model.holdover_possible(f) && !fallback_overdue(f) && !finished)
      @(posedge clk_core);
    if (model.holdover_possible(f))
      fail($sformatf("flow %0d got no fallback word within %0d cycles of its last packet", f,
                     model.silence_latest() + fallback_wait_limit()));
  endtask

  task automatic power_up();
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    wait_csr(6);
    #3.1;
    rst_csr_n = 1'b1;
    #2.3;
    rst_core_n = 1'b1;
    wait_csr(5);
    wait_core(4);
  endtask

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_csr_reset();
    rst_csr_n = 1'b0;
    #(CSR_RESET_CYCLES * CSR_PERIOD_NS);
    rst_csr_n = 1'b1;
  endtask

  task automatic enable_flow(input int f);
    csr_write(flow_ctrl(f), 32'h1);
  endtask

  task automatic disable_flow(input int f);
    csr_write(flow_ctrl(f), 32'h0);
  endtask

  task automatic set_fill(input int target, input int resync, input int silence);
    csr_write(REG_FILL, {8'h0, 8'(silence), 8'(resync), 2'b00, 6'(target)});
  endtask

  // The flow table sets HOLDOVER some cycles before its fallback word shows
  // the bench that it did, so around that time the bit may read either way.
  task automatic check_status(input int f);
    logic [31:0] value;
    logic [31:0] expected;
    bit entering;
    bit holdover_before;
    entering = model.fallback_allowed(f, cycle);
    holdover_before = model.holdover[f];
    csr_read(flow_status(f), value);
    if (!csr_last_done)
      return;
    expected = model.flow_status(f);
    entering = entering || model.fallback_allowed(f, cycle) || model.holdover[f] != holdover_before;
    if (value !== expected && !(entering && (value ^ expected) == 32'h4))
      fail($sformatf("register %h FLOW_STATUS(%0d) reads %h, expected %h", flow_status(f), f, value, expected));
  endtask

  task automatic check_flow(input int f);
    check_status(f);
    reg_check(flow_play(f), $sformatf("FLOW_PLAY(%0d)", f));
  endtask

  task automatic check_row(input int f);
    for (int w = 0; w < 4; w++)
      reg_check(row_word(f, w), $sformatf("ROW(%0d, %0d)", f, w));
  endtask

  task automatic check_counters();
    for (int a = 16'h0040; a <= 16'h0058; a += 4)
      reg_check(16'(a), "counter");
  endtask

  function void expect_kind(int f, logic [15:0] seq, event_kind_e kind);
    event_kind_e seen;
    seen = kind_of(f, seq);
    if (seen != kind)
      fail($sformatf("scenario: flow %0d seq %0d was %s, the test meant %s", f, seq, seen.name(), kind.name()));
  endfunction

  function void expect_handshake(int f, logic [15:0] seq, longint base);
    if (handshake_of(f, seq) != base)
      fail($sformatf("scenario: flow %0d seq %0d taken at edge %0d, planned for %0d", f, seq, handshake_of(f, seq), base));
  endfunction

  function void reset_senders();
    for (int f = 0; f < flow_count; f++) begin
      flow_mode[f] = FLOW_IDLE;
      event_flow_allowed[f] = 1;
      request_flow_allowed[f] = 1;
      sender_seq[f] = 16'(random_word());
      sender_transit[f] = 32'h0000_2000 + 32'(random_below(32'h6000));
    end
  endfunction

  // The number of flows is a parameter of the block, so it is read from
  // PARAMS and checked against its rule.
  task automatic read_parameters();
    logic [31:0] params;
    int flows;
    int slots;
    csr_read(REG_PARAMS, params);
    flows = int'(params[7:0]);
    slots = int'(params[15:8]);
    if (flows < 48 || flows > 64 || params[31:16] != 16'h0) begin
      fail($sformatf("PARAMS reads %h, FLOWS outside 48 to 64", params));
      flows = FLOW_IDS;
    end
    if (slots != SLOTS)
      fail($sformatf("PARAMS gives %0d slots for %0d flows, expected %0d", slots, flows, SLOTS));
    model.flow_limit = flows;
    flow_count = flows;
    note($sformatf("PARAMS %h: %0d flows of %0d slots", params, flows, slots));
  endtask

  function void note_upper_rows();
    int bank_writes;
    int bank_reads;
    int bank_seven;
    int rings;
    int history;
    int filter;
    bank_writes = 0;
    bank_reads = 0;
    bank_seven = 0;
    rings = 0;
    history = 0;
    filter = 0;
    for (int b = 0; b < 8; b++)
      for (int row = 0; row < 128; row++) begin
        bank_writes += upper_bank_written[b][row];
        bank_reads += upper_bank_read[b][row];
        if (b == 7)
          bank_seven += upper_bank_written[b][row] & upper_bank_read[b][row];
      end
    for (int row = 0; row < 128; row++) begin
      rings += upper_ring_written[row];
      history += upper_history_written[row];
    end
    foreach (upper_filter_written[i])
      filter += upper_filter_written[i];
    note($sformatf("flows 48 to 63: %0d packets, %0d payloads played, %0d words, %0d fallback words", upper_packets,
                   upper_plays, upper_words, upper_fallbacks));
    note($sformatf({"rows 384 to 511: bank rows written %0d and read %0d of 1024 (bank 7 both %0d of 128), ",
                    "ring rows %0d of 128, history rows %0d of 128, loop-filter rows %0d of 16"},
                   bank_writes, bank_reads, bank_seven, rings, history, filter));
  endfunction

  `include "acr_tb_tests.svh"

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    reset_senders();
    for (int f = 0; f < flow_count; f++) begin
      fallback_count[f] = 0;
    end
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));

    power_up();
    read_parameters();
    case (test_name)
      "workload": test_workload();
      "sequence": begin
        test_sequence();
        test_bank_fill();
      end
      "bank_fill": test_bank_fill();
      "distance": test_distance();
      "floor": begin
        test_floor();
        test_tracking();
      end
      "holdover": test_holdover();
      "conflict": test_conflict();
      "resync": test_resync();
      "core_reset": test_core_reset();
      "csr_reset": test_csr_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    final_readback();

    note($sformatf("%0d packets, %0d requests, %0d responses, %0d words, %0d fallbacks, worst latency %0d, stalls cls %0d map %0d",
                   packets_taken, requests_taken, responses_seen, words_seen, fallbacks_seen, worst_latency,
                   cls_stall_cycles, req_stall_cycles));
    note($sformatf("counters: accept %0d late %0d duplicate %0d overrun %0d outlier %0d disabled %0d resync %0d",
                   model.counters[COUNT_ACCEPT], model.counters[COUNT_LATE], model.counters[COUNT_DUPLICATE],
                   model.counters[COUNT_OVERRUN], model.counters[COUNT_OUTLIER], model.counters[COUNT_DISABLED],
                   model.counters[COUNT_RESYNC]));
    note_upper_rows();
    if (model.law_states_dropped > 0)
      note($sformatf("%0d loop states beyond the model's limit were dropped", model.law_states_dropped));
    finish_run();
  end

endmodule
