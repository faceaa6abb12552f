-- Jitter buffer sequence rules, bank write queue and playout read, cycle by cycle

-- Size: two flows, in one bank or in two, 2 slots, sequence numbers modulo 8.
-- A payload is the sequence number it carries. Bank rows are undefined
-- whenever no play may read them, so a stale read is an error. The response
-- stages after the bank capture are left out.

const
  SLOTS: 2;
  SEQS: 8;
  TARGET: 1;
  RESYNC: 2;
  QUEUE_DEPTH: 3;
  STOP_LEVEL: 1;
  SKID_DEPTH: 1;
  OUTSTANDING: SKID_DEPTH + 3;
  WAIT_LIMIT: 2;

type
  flow_t: scalarset(2);
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  miss_t: 0..RESYNC;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  skid_index_t: 0..SKID_DEPTH-1;
  skid_count_t: 0..SKID_DEPTH;
  rank_t: 0..OUTSTANDING-1;
  wait_t: 0..WAIT_LIMIT;
  distance_t: -(SEQS/2)..(SEQS/2)-1;

  flow_state_t: record
    enabled: boolean;
    started: boolean;
    play: seq_t;
    valid: array[slot_t] of boolean;
    fill: fill_t;
    miss: miss_t;
  end;

  arrival_t: record
    full: boolean;
    flow: flow_t;
    seq: seq_t;
  end;

  write_t: record
    full: boolean;
    flow: flow_t;
    slot: slot_t;
    data: seq_t;
  end;

  -- rank counts the older requests not yet answered
  request_t: record
    full: boolean;
    flow: flow_t;
    rank: rank_t;
  end;

  -- older counts the queue entries, from the head, written before the play
  read_t: record
    full: boolean;
    flow: flow_t;
    hit: boolean;
    slot: slot_t;
    expect: seq_t;
    rank: rank_t;
    older: queue_count_t;
    waited: boolean;
  end;

  register_op_t: enum { op_enable, op_disable };

var
  -- both flows in one bank, or each in its own
  shared_bank: boolean;

  -- flow table
  flows: array[flow_t] of flow_state_t;

  -- payload each valid slot must play, checker only
  owner: array[flow_t] of array[slot_t] of seq_t;

  -- bank and write queue
  bank: array[flow_t] of array[slot_t] of seq_t;
  queue: array[queue_index_t] of write_t;
  queue_count: queue_count_t;
  wr_stop: boolean;
  write_wait: wait_t;

  -- ingress
  cls_ready: boolean;
  arrival_reg: arrival_t;
  wr_new: write_t;

  -- playout
  map_req_ready: boolean;
  request_reg: request_t;
  skid: array[skid_index_t] of request_t;
  skid_count: skid_count_t;

  -- read stage
  first: read_t;
  second: read_t;
  rd_full: boolean;

function signed_distance(a: seq_t; b: seq_t): distance_t;
var d: 0..SEQS-1;
begin
  d := (a + SEQS - b) % SEQS;
  if d >= SEQS / 2 then
    return d - SEQS;
  end;
  return d;
end;

function same_bank(f: flow_t; g: flow_t): boolean;
begin
  return shared_bank | f = g;
end;

function reads_row(var entry: read_t; f: flow_t; k: slot_t): boolean;
begin
  if !entry.full then
    return false;
  end;
  if !entry.hit then
    return false;
  end;
  return entry.flow = f & entry.slot = k;
end;

function reading(f: flow_t; k: slot_t): boolean;
begin
  return reads_row(first, f, k) | reads_row(second, f, k);
end;

procedure clear_flow(f: flow_t);
begin
  for k: slot_t do
    flows[f].valid[k] := false;
    undefine owner[f][k];

    -- keep the row only for a read already in the read stage
    if !reading(f, k) then
      undefine bank[f][k];
    end;
  end;
  flows[f].fill := 0;
  flows[f].miss := 0;
end;

procedure accept(f: flow_t; s: seq_t);
var k: slot_t;
begin
  k := s % SLOTS;
  assert !flows[f].valid[k] "slot written twice in one lap";
  assert isundefined(owner[f][k]) "slot still owned";
  assert signed_distance(s, flows[f].play) >= 0 & signed_distance(s, flows[f].play) < SLOTS "accept outside the window";

  flows[f].valid[k] := true;
  flows[f].fill := flows[f].fill + 1;
  flows[f].miss := 0;
  owner[f][k] := s;

  wr_new.full := true;
  wr_new.flow := f;
  wr_new.slot := k;
  wr_new.data := s;
end;

procedure restart(f: flow_t; s: seq_t);
begin
  clear_flow(f);
  flows[f].started := true;
  flows[f].play := (s + SEQS - TARGET) % SEQS;
  accept(f, s);
end;

procedure decide(f: flow_t; s: seq_t);
var d: distance_t;
begin
  if !flows[f].enabled then
    return;
  end;

  if !flows[f].started then
    restart(f, s);
    return;
  end;

  d := signed_distance(s, flows[f].play);
  if d >= 0 & d < SLOTS then
    if !flows[f].valid[s % SLOTS] then
      accept(f, s);
    end;
    return;
  end;

  -- late or overrun
  if flows[f].miss + 1 >= RESYNC then
    cover "resync" true;
    restart(f, s);
  elsif flows[f].miss < RESYNC then
    flows[f].miss := flows[f].miss + 1;
  end;
end;

procedure register_write(op: register_op_t; f: flow_t);
begin
  switch op
  case op_enable:
    clear_flow(f);
    flows[f].enabled := true;
    flows[f].started := false;
    undefine flows[f].play;
  case op_disable:
    -- nothing reads a disabled flow's slots, and enable clears them again
    clear_flow(f);
    flows[f].enabled := false;
    flows[f].started := false;
    undefine flows[f].play;
  end;
end;

procedure answered();
begin
  if second.full then
    second.rank := second.rank - 1;
  end;
  if request_reg.full then
    request_reg.rank := request_reg.rank - 1;
  end;
  for i: skid_index_t do
    if i < skid_count then
      skid[i].rank := skid[i].rank - 1;
    end;
  end;
end;

function owns(f: flow_t; k: slot_t; s: seq_t): boolean;
begin
  if isundefined(owner[f][k]) then
    return false;
  end;
  return owner[f][k] = s;
end;

function expected(f: flow_t; k: slot_t; s: seq_t): boolean;
begin
  if reads_row(first, f, k) then
    if first.expect = s then
      return true;
    end;
  end;
  if reads_row(second, f, k) then
    if second.expect = s then
      return true;
    end;
  end;
  return false;
end;

function valid_count(f: flow_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for k: slot_t do
    if flows[f].valid[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure dequeued();
begin
  if first.full & first.older > 0 then
    first.older := first.older - 1;
  end;
  if second.full & second.older > 0 then
    second.older := second.older - 1;
  end;
end;

-- One bank access per edge. The write candidate goes first unless the read
-- waited at the previous edge, or the candidate is a younger write to the row
-- of a read in the read stage.
procedure bank_port(var first_leaves: boolean);
var
  write_pending: boolean;
  write: write_t;
  write_younger: boolean;
  conflict: boolean;
  same_row: boolean;
  read_go: boolean;
  read_stall: boolean;
  second_block: boolean;
  write_go: boolean;
  data: seq_t;
  forwarded: boolean;
begin
  write_pending := queue_count > 0 | wr_new.full;
  if queue_count > 0 then
    write := queue[0];
  elsif wr_new.full then
    write := wr_new;
  end;

  read_go := false;
  read_stall := false;
  conflict := false;
  if first.full & first.hit then
    write_younger := queue_count = 0 | first.older = 0;
    same_row := false;
    if write_pending then
      conflict := same_bank(write.flow, first.flow);
      same_row := write.flow = first.flow & write.slot = first.slot;
    end;
    read_go := !conflict | first.waited | (same_row & write_younger);
    read_stall := !read_go;
  end;

  second_block := false;
  if write_pending & second.full & second.hit then
    write_younger := queue_count = 0 | second.older = 0;
    second_block := write.flow = second.flow & write.slot = second.slot & write_younger;
  end;
  write_go := write_pending & !(read_go & conflict) & !second_block;
  cover "younger write held for the second read" second_block;

  if read_stall then
    assert !first.waited "read held twice";
  end;
  if write_pending & !write_go then
    assert write_wait < WAIT_LIMIT "write held too long";
    write_wait := write_wait + 1;
  else
    write_wait := 0;
  end;

  -- youngest older queued write to the row wins
  if read_go then
    forwarded := false;
    for i: queue_index_t do
      if i < first.older then
        if queue[i].flow = first.flow & queue[i].slot = first.slot then
          data := queue[i].data;
          forwarded := true;
        end;
      end;
    end;
    cover "read served from the write queue" forwarded;
    if !forwarded then
      assert !isundefined(bank[first.flow][first.slot]) "play read a row with no current payload";
      data := bank[first.flow][first.slot];
      undefine bank[first.flow][first.slot];
    end;
    assert data = first.expect "play returned the wrong payload";
  end;

  first_leaves := first.full & !read_stall;
  if first_leaves then
    assert first.rank = 0 "response out of request order";
    answered();
  end;

  -- write lands or joins the queue
  if write_go then
    if queue_count > 0 then
      for i: queue_index_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      dequeued();
    else
      undefine wr_new;
      wr_new.full := false;
    end;

    -- a write whose packet was played or cleared leaves nothing readable
    if owns(write.flow, write.slot, write.data) | expected(write.flow, write.slot, write.data) then
      bank[write.flow][write.slot] := write.data;
    else
      undefine bank[write.flow][write.slot];
    end;
  end;
  if wr_new.full then
    assert queue_count < QUEUE_DEPTH "write queue overflow";
    queue[queue_count] := wr_new;
    queue_count := queue_count + 1;
  end;
  undefine wr_new;
  wr_new.full := false;
end;

-- Everything of one edge that does not depend on new port inputs
procedure edge_start();
var
  was_full: boolean;
  first_leaves: boolean;
  advance: boolean;
  from_skid: boolean;
  source: request_t;
  play: read_t;
  f: flow_t;
  k: slot_t;
begin
  was_full := rd_full;
  bank_port(first_leaves);

  -- play decision unless the read stage is full
  from_skid := skid_count > 0;
  advance := (from_skid | request_reg.full) & !rd_full;
  undefine play;
  play.full := false;
  if advance then
    if from_skid then
      source := skid[0];
      for i: skid_index_t do
        if i + 1 < skid_count then
          skid[i] := skid[i + 1];
        end;
      end;
      skid_count := skid_count - 1;
      undefine skid[skid_count];
    else
      source := request_reg;
      undefine request_reg;
      request_reg.full := false;
    end;

    f := source.flow;
    play.full := true;
    play.flow := f;
    play.rank := source.rank;
    play.older := queue_count;
    play.waited := false;
    play.hit := false;
    if flows[f].enabled & flows[f].started then
      k := flows[f].play % SLOTS;
      if flows[f].valid[k] then
        assert owner[f][k] = flows[f].play "valid slot holds another sequence number";
        play.hit := true;
        play.slot := k;
        play.expect := owner[f][k];
        flows[f].valid[k] := false;
        flows[f].fill := flows[f].fill - 1;
        undefine owner[f][k];
      end;
      flows[f].play := (flows[f].play + 1) % SEQS;
    end;
  end;

  -- read stage
  if !first.full | first_leaves then
    if second.full then
      assert !play.full "play decided while the read stage was full";
      first := second;
      first.waited := false;
    else
      first := play;
    end;
    undefine second;
    second.full := false;
    rd_full := false;
  else
    first.waited := true;
    if play.full then
      assert !second.full "read stage overflow";
      second := play;
    end;
    rd_full := second.full;
  end;
  assert !(was_full & rd_full) "read stage full two cycles in a row";

  -- arrival decided at edge 1, after the play
  if arrival_reg.full then
    decide(arrival_reg.flow, arrival_reg.seq);
  end;
  undefine arrival_reg;
  arrival_reg.full := false;

  -- a request the play stage could not take moves to the skid
  if request_reg.full then
    assert skid_count < SKID_DEPTH "request skid overflow";
    skid[skid_count] := request_reg;
    skid_count := skid_count + 1;
  end;
  undefine request_reg;
  request_reg.full := false;
end;

procedure take_request(g: flow_t);
var outstanding: 0..OUTSTANDING;
begin
  outstanding := skid_count;
  if first.full then
    outstanding := outstanding + 1;
  end;
  if second.full then
    outstanding := outstanding + 1;
  end;
  request_reg.full := true;
  request_reg.flow := g;
  request_reg.rank := outstanding;
end;

procedure take_arrival(f: flow_t; s: seq_t);
begin
  arrival_reg.full := true;
  arrival_reg.flow := f;
  arrival_reg.seq := s;
end;

function rotated(s: seq_t; shift: seq_t): seq_t;
begin
  return (s + SEQS - shift) % SEQS;
end;

-- Renumber a flow's sequence space by whole laps so that its play point stays
-- below SLOTS. The rules only use differences and slot indices, so the
-- renumbered state behaves the same and the state count drops by SEQS/SLOTS
-- per flow.
procedure renumber(f: flow_t);
var shift: seq_t;
begin
  if !flows[f].started then
    return;
  end;
  shift := flows[f].play - flows[f].play % SLOTS;
  if shift = 0 then
    return;
  end;

  flows[f].play := rotated(flows[f].play, shift);
  for k: slot_t do
    if !isundefined(owner[f][k]) then
      owner[f][k] := rotated(owner[f][k], shift);
    end;
    if !isundefined(bank[f][k]) then
      bank[f][k] := rotated(bank[f][k], shift);
    end;
  end;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].flow = f then
        queue[i].data := rotated(queue[i].data, shift);
      end;
    end;
  end;
  if wr_new.full then
    if wr_new.flow = f then
      wr_new.data := rotated(wr_new.data, shift);
    end;
  end;
  if arrival_reg.full then
    if arrival_reg.flow = f then
      arrival_reg.seq := rotated(arrival_reg.seq, shift);
    end;
  end;
  if first.full then
    if first.flow = f & first.hit then
      first.expect := rotated(first.expect, shift);
    end;
  end;
  if second.full then
    if second.flow = f & second.hit then
      second.expect := rotated(second.expect, shift);
    end;
  end;
end;

-- registered handshakes
procedure edge_end();
begin
  for f: flow_t do
    renumber(f);
  end;

  cls_ready := !wr_stop;
  wr_stop := queue_count >= STOP_LEVEL;

  -- a request may still arrive while map_req_ready is high, so count it
  if map_req_ready then
    map_req_ready := skid_count + 1 <= 1;
  else
    map_req_ready := skid_count <= 1;
  end;
end;

ruleset shared: boolean do
startstate "reset"
begin
  shared_bank := shared;
  for f: flow_t do
    flows[f].enabled := false;
    flows[f].started := false;
    undefine flows[f].play;
    for k: slot_t do
      flows[f].valid[k] := false;
      undefine owner[f][k];
      undefine bank[f][k];
    end;
    flows[f].fill := 0;
    flows[f].miss := 0;
  end;
  undefine queue;
  queue_count := 0;
  wr_stop := false;
  write_wait := 0;
  cls_ready := true;
  undefine arrival_reg;
  arrival_reg.full := false;
  undefine wr_new;
  wr_new.full := false;
  map_req_ready := true;
  undefine request_reg;
  request_reg.full := false;
  undefine skid;
  skid_count := 0;
  undefine first;
  first.full := false;
  undefine second;
  second.full := false;
  rd_full := false;
end;
end;

-- One edge each. Register writes take a cycle without an arrival.

ruleset f: flow_t; s: seq_t; g: flow_t do
  rule "arrival and request"
    cls_ready & map_req_ready
  ==>
  begin
    edge_start();
    take_request(g);
    take_arrival(f, s);
    edge_end();
  end;
end;

ruleset f: flow_t; s: seq_t do
  rule "arrival"
    cls_ready
  ==>
  begin
    edge_start();
    take_arrival(f, s);
    edge_end();
  end;
end;

ruleset g: flow_t do
  rule "request"
    map_req_ready
  ==>
  begin
    edge_start();
    take_request(g);
    edge_end();
  end;
end;

rule "idle"
  true
==>
begin
  edge_start();
  edge_end();
end;

ruleset f: flow_t; g: flow_t do
  rule "enable and request"
    !flows[f].enabled & map_req_ready
  ==>
  begin
    edge_start();
    register_write(op_enable, f);
    take_request(g);
    edge_end();
  end;

  rule "disable and request"
    flows[f].enabled & map_req_ready
  ==>
  begin
    edge_start();
    register_write(op_disable, f);
    take_request(g);
    edge_end();
  end;
end;

ruleset f: flow_t do
  rule "enable"
    !flows[f].enabled
  ==>
  begin
    edge_start();
    register_write(op_enable, f);
    edge_end();
  end;

  rule "disable"
    flows[f].enabled
  ==>
  begin
    edge_start();
    register_write(op_disable, f);
    edge_end();
  end;
end;

-- Properties

invariant "fill counts the valid slots"
  forall f: flow_t do
    flows[f].fill = valid_count(f)
  end;

invariant "a slot is valid exactly while it owns a packet"
  forall f: flow_t do
    forall k: slot_t do
      flows[f].valid[k] = !isundefined(owner[f][k])
    end
  end;

invariant "valid slots hold the window"
  forall f: flow_t do
    forall k: slot_t do
      flows[f].valid[k] ->
        (!isundefined(owner[f][k]) &
         owner[f][k] % SLOTS = k &
         signed_distance(owner[f][k], flows[f].play) >= 0 &
         signed_distance(owner[f][k], flows[f].play) < SLOTS)
    end
  end;

cover "read stage full"
  second.full;

cover "queue full"
  queue_count = QUEUE_DEPTH;

cover "skid full"
  skid_count = SKID_DEPTH;
