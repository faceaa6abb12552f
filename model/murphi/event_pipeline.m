-- Arrival tracker and loop filter event pipeline, cycle by cycle

-- A stored value is the arrival index (modulo 16) of the event that produced
-- it. The merge arithmetic is a fixed function of its inputs, so an event that
-- takes every input from the right producer matches the sequential model. A
-- same-address read and write in one cycle reads as undefined, and consuming
-- it is an error. The size is two flows with the full ring of eight entries.

const
  RING: 8;
  TAGS: 16;
  KNOWN: 5;
  WRITE_STAGE: 8;
  LAST_STAGE: 10;
  NONE: TAGS;

type
  flow_t: scalarset(2);
  tag_t: 0..TAGS-1;
  known_t: 0..KNOWN;
  stage_t: 0..LAST_STAGE;
  ring_index_t: 0..RING-1;
  source_t: 0..TAGS;

  -- known is the number of earlier accepted packets of the flow, up to 5
  event_t: record
    full: boolean;
    flow: flow_t;
    tag: tag_t;
    known: known_t;
    row_read: tag_t;
    pair_read: tag_t;
    quad_read: tag_t;
    accumulator: tag_t;
    stale: boolean;
  end;

  pipeline_t: array[stage_t] of event_t;

var
  stage: pipeline_t;

  -- flow table
  arrivals: array[flow_t] of tag_t;
  known: array[flow_t] of known_t;

  -- LF0 to LF3 row, AT1 pair minima, AT0 four-packet minima
  row: array[flow_t] of tag_t;
  ring_pair: array[flow_t] of array[ring_index_t] of tag_t;
  ring_quad: array[flow_t] of array[ring_index_t] of tag_t;

function back(tag: tag_t; distance: tag_t): tag_t;
begin
  return (tag + TAGS - distance) % TAGS;
end;

procedure copy_tag(var target: tag_t; var source: tag_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure check(var value: tag_t; expect: tag_t);
begin
  assert !isundefined(value) "undefined read value consumed";
  assert value = expect "value from the wrong event";
end;

function same_flow(var e: event_t; f: flow_t): boolean;
begin
  if !e.full then
    return false;
  end;
  return e.flow = f;
end;

-- A write from before a restart counts as a write to every entry of its flow.
function writes_entry(var write: event_t; f: flow_t; index: ring_index_t): boolean;
begin
  if !same_flow(write, f) then
    return false;
  end;
  if write.stale then
    return true;
  end;
  return write.tag % RING = index;
end;

-- Youngest event of the flow from stage first on that wrote the ring entry.
-- The search ends at a packet from before a restart.
function ring_source(var older: pipeline_t; first: stage_t; f: flow_t; index: ring_index_t): source_t;
var
  source: source_t;
  stop: boolean;
begin
  source := NONE;
  stop := false;
  for k := first to LAST_STAGE do
    if !stop & same_flow(older[k], f) then
      if older[k].stale then
        stop := true;
      elsif older[k].tag % RING = index then
        source := older[k].tag;
        stop := true;
      end;
    end;
  end;
  return source;
end;

function row_source(var older: pipeline_t; first: stage_t; f: flow_t): source_t;
var
  source: source_t;
  stop: boolean;
begin
  source := NONE;
  stop := false;
  for k := first to LAST_STAGE do
    if !stop & same_flow(older[k], f) then
      if !older[k].stale then
        source := older[k].tag;
      end;
      stop := true;
    end;
  end;
  return source;
end;

procedure clock();
var
  old: pipeline_t;
  write: event_t;
  event: event_t;
  index: ring_index_t;
  source: source_t;
  forwarded: tag_t;
  operand: tag_t;
begin
  old := stage;
  write := old[WRITE_STAGE];

  -- edge 1, read addresses captured, same-address write makes the read undefined
  event := old[0];
  if event.full & !event.stale then
    if event.known >= 1 then
      if same_flow(write, event.flow) then
        undefine event.row_read;
      else
        copy_tag(event.row_read, row[event.flow]);
      end;
    end;
    if event.known >= 2 then
      index := back(event.tag, 2) % RING;
      if writes_entry(write, event.flow, index) then
        undefine event.pair_read;
      else
        copy_tag(event.pair_read, ring_pair[event.flow][index]);
      end;
    end;
    if event.known >= 5 then
      index := back(event.tag, 5) % RING;
      if writes_entry(write, event.flow, index) then
        undefine event.quad_read;
      else
        copy_tag(event.quad_read, ring_quad[event.flow][index]);
      end;
    end;
  end;
  stage[1] := event;

  -- edge 9, row and ring writes captured
  if write.full & !write.stale then
    row[write.flow] := write.tag;
    ring_pair[write.flow][write.tag % RING] := write.tag;
    ring_quad[write.flow][write.tag % RING] := write.tag;
  end;

  -- edge 2
  stage[2] := old[1];

  -- edge 3, merge with forwarding from stages 3 to 10
  event := old[2];
  if event.full & !event.stale then
    if event.known >= 1 then
      source := row_source(old, 3, event.flow);
      if source = NONE then
        check(event.row_read, back(event.tag, 1));
      else
        forwarded := source;
        check(forwarded, back(event.tag, 1));
      end;

      -- the event one ahead has not added its phase yet, edge 4 bypasses it
      source := row_source(old, 4, event.flow);
      if source = NONE then
        copy_tag(event.accumulator, event.row_read);
      else
        event.accumulator := source;
      end;
    end;
    if event.known >= 2 then
      source := ring_source(old, 3, event.flow, back(event.tag, 2) % RING);
      if source = NONE then
        check(event.pair_read, back(event.tag, 2));
      else
        forwarded := source;
        check(forwarded, back(event.tag, 2));
      end;
    end;
    if event.known >= 5 then
      source := ring_source(old, 3, event.flow, back(event.tag, 5) % RING);
      if source = NONE then
        check(event.quad_read, back(event.tag, 5));
      else
        forwarded := source;
        check(forwarded, back(event.tag, 5));
      end;
    end;
    undefine event.row_read;
    undefine event.pair_read;
    undefine event.quad_read;
  end;
  stage[3] := event;

  -- edge 4, phase accumulate
  event := old[3];
  if event.full & !event.stale then
    if event.known >= 1 then
      if same_flow(old[4], event.flow) then
        operand := old[4].tag;
      else
        copy_tag(operand, event.accumulator);
      end;
      check(operand, back(event.tag, 1));
    end;
    undefine event.accumulator;
    undefine event.known;
  end;
  stage[4] := event;

  -- edges 5 to 10
  for k := LAST_STAGE to 5 by -1 do
    stage[k] := old[k - 1];
  end;

  undefine stage[0];
  stage[0].full := false;
end;

-- edge 0, input register
procedure take_arrival(f: flow_t);
begin
  stage[0].full := true;
  stage[0].stale := false;
  stage[0].flow := f;
  stage[0].tag := arrivals[f];
  stage[0].known := known[f];
  arrivals[f] := (arrivals[f] + 1) % TAGS;
  if known[f] < KNOWN then
    known[f] := known[f] + 1;
  end;
end;

-- Renumber each flow after every edge so that its next arrival index is 0.
-- Ring entries move with their index, so the renumbered state behaves the same.
procedure renumber(f: flow_t);
var
  shift: tag_t;
  pair: array[ring_index_t] of tag_t;
  quad: array[ring_index_t] of tag_t;
begin
  if arrivals[f] = 0 then
    return;
  end;
  shift := arrivals[f];

  arrivals[f] := 0;
  if !isundefined(row[f]) then
    row[f] := back(row[f], shift);
  end;
  for i: ring_index_t do
    copy_tag(pair[back(i, shift) % RING], ring_pair[f][i]);
    copy_tag(quad[back(i, shift) % RING], ring_quad[f][i]);
  end;
  for i: ring_index_t do
    if !isundefined(pair[i]) then
      ring_pair[f][i] := back(pair[i], shift);
    else
      undefine ring_pair[f][i];
    end;
    if !isundefined(quad[i]) then
      ring_quad[f][i] := back(quad[i], shift);
    else
      undefine ring_quad[f][i];
    end;
  end;

  for k: stage_t do
    if same_flow(stage[k], f) & !stage[k].stale then
      stage[k].tag := back(stage[k].tag, shift);
      if !isundefined(stage[k].row_read) then
        stage[k].row_read := back(stage[k].row_read, shift);
      end;
      if !isundefined(stage[k].pair_read) then
        stage[k].pair_read := back(stage[k].pair_read, shift);
      end;
      if !isundefined(stage[k].quad_read) then
        stage[k].quad_read := back(stage[k].quad_read, shift);
      end;
      if !isundefined(stage[k].accumulator) then
        stage[k].accumulator := back(stage[k].accumulator, shift);
      end;
    end;
  end;
end;

-- A packet that starts or resynchronizes its flow is packet 0 and reads
-- nothing. Older packets of the flow still in flight have read the macros
-- already and take their inputs only from packets older still, so their own
-- results are as without the restart and only their place in the pipeline is
-- kept. Their writes land before any write of the new packets and are never
-- read, so the macros of the flow stay undefined until the new packets write.
procedure restart(f: flow_t);
begin
  for k: stage_t do
    if same_flow(stage[k], f) then
      undefine stage[k];
      stage[k].full := true;
      stage[k].flow := f;
      stage[k].stale := true;
    end;
  end;
  undefine row[f];
  undefine ring_pair[f];
  undefine ring_quad[f];
  known[f] := 0;
end;

startstate "reset"
begin
  undefine stage;
  for k: stage_t do
    stage[k].full := false;
  end;
  for f: flow_t do
    arrivals[f] := 0;
    known[f] := 0;
  end;
  undefine row;
  undefine ring_pair;
  undefine ring_quad;
end;

-- One edge each. A cycle without an arrival covers a dropped packet too.

ruleset f: flow_t do
  rule "arrival"
    true
  ==>
  begin
    clock();
    take_arrival(f);
    for g: flow_t do
      renumber(g);
    end;
  end;
end;

-- Restarting a flow with fewer known packets leaves fewer of them in flight, a
-- case already contained in this one.
ruleset f: flow_t do
  rule "restart"
    known[f] = KNOWN
  ==>
  begin
    clock();
    restart(f);
    take_arrival(f);
    for g: flow_t do
      renumber(g);
    end;
  end;
end;

rule "bubble"
  true
==>
begin
  clock();
  for g: flow_t do
    renumber(g);
  end;
end;

-- Properties

function distance(): stage_t;
var nearest: stage_t;
begin
  nearest := 0;
  if stage[0].full then
    for k := 1 to LAST_STAGE do
      if nearest = 0 & same_flow(stage[k], stage[0].flow) then
        nearest := k;
      end;
    end;
  end;
  return nearest;
end;

cover "same-flow distance 1" distance() = 1;
cover "same-flow distance 2" distance() = 2;
cover "same-flow distance 3" distance() = 3;
cover "same-flow distance 4" distance() = 4;
cover "same-flow distance 5" distance() = 5;
cover "same-flow distance 6" distance() = 6;
cover "same-flow distance 7" distance() = 7;
cover "same-flow distance 8" distance() = 8;
cover "same-flow distance 9" distance() = 9;
cover "same-flow distance 10" distance() = 10;

invariant "row and rings written back by edge 9"
  forall f: flow_t do
    (known[f] >= 1 & !(exists k: 0..WRITE_STAGE do same_flow(stage[k], f) end)) ->
      (!isundefined(row[f]) & row[f] = back(arrivals[f], 1) &
       !isundefined(ring_pair[f][back(arrivals[f], 1) % RING]) & ring_pair[f][back(arrivals[f], 1) % RING] = back(arrivals[f], 1) &
       !isundefined(ring_quad[f][back(arrivals[f], 1) % RING]) & ring_quad[f][back(arrivals[f], 1) % RING] = back(arrivals[f], 1))
  end;
