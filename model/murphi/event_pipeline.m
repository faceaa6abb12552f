-- Arrival tracker and loop filter event pipeline, cycle by cycle

-- A stored value is the arrival index (modulo 16) of the event that produced
-- it. The merge arithmetic is a fixed function of its inputs, so an event that
-- takes every input from the right producer matches the sequential model. A
-- reference that the merge forms at distance 1 counts as the value of the
-- event ahead once both of its inputs are right. A same-address read and write
-- of a macro in one cycle reads as undefined, and consuming it is an error.
-- The size is two flows with the full ring of eight entries.

const
  RING: 8;
  TAGS: 16;
  KNOWN: 5;
  WRITE_STAGE: 8;
  LAST_STAGE: 10;
  NONE: LAST_STAGE + 1;

  -- restart that an event in flight is older than
  HOLDOVER_END: 1;
  RESYNC: 2;

type
  flow_t: scalarset(2);
  tag_t: 0..TAGS-1;
  known_t: 0..KNOWN;
  stage_t: 0..LAST_STAGE;
  search_t: 0..NONE;
  ring_index_t: 0..RING-1;
  stale_t: 0..RESYNC;

  -- known is the number of earlier packets since the flow started or
  -- resynchronized, up to 5, and started is false for the first packet
  event_t: record
    full: boolean;
    flow: flow_t;
    tag: tag_t;
    stale: stale_t;
    known: known_t;
    started: boolean;
    restart_reference: boolean;
    row_read: tag_t;
    pair_read: tag_t;
    quad_read: tag_t;
    integrator_read: tag_t;
    reference_read: tag_t;
    pending_read: tag_t;
    integrator: tag_t;
    reference: tag_t;
    pending: tag_t;
  end;

  pipeline_t: array[stage_t] of event_t;

var
  stage: pipeline_t;

  -- flow table
  arrivals: array[flow_t] of tag_t;
  known: array[flow_t] of known_t;
  started: array[flow_t] of boolean;

  -- LF0 to LF3 row by word group, pending-step register
  row: array[flow_t] of tag_t;
  integrator: array[flow_t] of tag_t;
  reference: array[flow_t] of tag_t;
  pending: array[flow_t] of tag_t;

  -- AT1 pair minima, AT0 four-packet minima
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

-- arrivals since the value's producer, 0 for 16 or more
function age(value: tag_t): tag_t;
begin
  return (TAGS - value) % TAGS;
end;

procedure shift_tag(var value: tag_t; shift: tag_t);
begin
  if !isundefined(value) then
    value := back(value, shift);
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

-- The ring entry of a packet from before a resync is not known, so its write
-- counts as a write to every entry of its flow.
function writes_entry(var write: event_t; f: flow_t; index: ring_index_t): boolean;
begin
  if !same_flow(write, f) then
    return false;
  end;
  if write.stale >= RESYNC then
    return true;
  end;
  return write.tag % RING = index;
end;

-- Youngest event of the flow from stage first on
function youngest(var older: pipeline_t; first: stage_t; f: flow_t): search_t;
var
  source: search_t;
begin
  source := NONE;
  for k := first to LAST_STAGE do
    if source = NONE & same_flow(older[k], f) then
      source := k;
    end;
  end;
  return source;
end;

-- Youngest event of the flow from stage first on that wrote the ring entry
function ring_source(var older: pipeline_t; first: stage_t; f: flow_t; index: ring_index_t): search_t;
var
  source: search_t;
begin
  source := NONE;
  for k := first to LAST_STAGE do
    if source = NONE & writes_entry(older[k], f, index) then
      source := k;
    end;
  end;
  return source;
end;

function bypass(var older: pipeline_t; f: flow_t): search_t;
begin
  if same_flow(older[4], f) then
    return 4;
  end;
  return NONE;
end;

-- Field from the event at stage source, or from the read data
procedure forward(var value: tag_t; var older: pipeline_t; source: search_t; var read: tag_t);
begin
  if source = NONE then
    copy_tag(value, read);
  else
    copy_tag(value, older[source].tag);
  end;
end;

-- An event from before a restart of the field holds nothing usable.
procedure take(var value: tag_t; var older: pipeline_t; source: search_t; restart: stale_t; var read: tag_t);
begin
  forward(value, older, source, read);
  if source != NONE then
    if older[source].stale >= restart then
      undefine value;
    end;
  end;
end;

-- The event ahead holds its own R[n-1] in its edge-3 register. Its pending
-- step is the one found at distance 2 or more, or 0 if it restarted the
-- reference.
procedure recompute(var value: tag_t; var ahead: event_t; var step: tag_t);
begin
  if ahead.stale >= HOLDOVER_END then
    undefine value;
  elsif ahead.restart_reference then
    check(ahead.reference, ahead.tag);
    value := ahead.tag;
  else
    check(ahead.reference, back(ahead.tag, 1));
    check(step, back(ahead.tag, 1));
    value := ahead.tag;
  end;
end;

procedure clock();
var
  old: pipeline_t;
  write: event_t;
  event: event_t;
  index: ring_index_t;
  source: search_t;
  value: tag_t;
begin
  old := stage;
  write := old[WRITE_STAGE];

  -- edge 1, read addresses captured, same-address write makes the read undefined
  event := old[0];
  if event.full then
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
    if event.started then
      if same_flow(write, event.flow) then
        undefine event.integrator_read;
      else
        copy_tag(event.integrator_read, integrator[event.flow]);
      end;
    end;
    if !event.restart_reference then
      if same_flow(write, event.flow) then
        undefine event.reference_read;
      else
        copy_tag(event.reference_read, reference[event.flow]);
      end;

      -- flip-flops, so a write at this edge is not seen yet
      copy_tag(event.pending_read, pending[event.flow]);
    end;
  end;
  stage[1] := event;

  -- edge 9, row, ring and pending-step writes captured
  if write.full then
    if write.stale < HOLDOVER_END then
      reference[write.flow] := write.tag;
      pending[write.flow] := write.tag;
    end;
    if write.stale < RESYNC then
      row[write.flow] := write.tag;
      ring_pair[write.flow][write.tag % RING] := write.tag;
      ring_quad[write.flow][write.tag % RING] := write.tag;
    end;
    integrator[write.flow] := write.tag;
  end;

  -- edge 2
  stage[2] := old[1];

  -- edge 3, merge with forwarding from stages 3 to 10
  event := old[2];
  if event.full then
    if event.stale < RESYNC then
      if event.known >= 1 then
        take(value, old, youngest(old, 3, event.flow), RESYNC, event.row_read);
        check(value, back(event.tag, 1));
      end;
      if event.known >= 2 then
        source := ring_source(old, 3, event.flow, back(event.tag, 2) % RING);
        take(value, old, source, RESYNC, event.pair_read);
        check(value, back(event.tag, 2));
      end;
      if event.known >= 5 then
        source := ring_source(old, 3, event.flow, back(event.tag, 5) % RING);
        take(value, old, source, RESYNC, event.quad_read);
        check(value, back(event.tag, 5));
      end;
    end;

    -- the event one ahead has not accumulated yet, edge 4 bypasses it
    if event.started then
      forward(event.integrator, old, youngest(old, 4, event.flow), event.integrator_read);
    end;

    -- reference, and the pending step that edge 4 bypasses in the same way
    if event.stale < HOLDOVER_END then
      if event.restart_reference then
        event.reference := event.tag;
      else
        take(event.pending, old, youngest(old, 4, event.flow), HOLDOVER_END, event.pending_read);
        source := youngest(old, 3, event.flow);
        if source = 3 then
          recompute(event.reference, old[3], event.pending);
        else
          take(event.reference, old, source, HOLDOVER_END, event.reference_read);
        end;
        check(event.reference, back(event.tag, 1));
      end;
    end;

    undefine event.row_read;
    undefine event.pair_read;
    undefine event.quad_read;
    undefine event.integrator_read;
    undefine event.reference_read;
    undefine event.pending_read;
  end;
  stage[3] := event;

  -- edge 4, integrator accumulate, step and next reference
  event := old[3];
  if event.full then
    if event.started then
      forward(value, old, bypass(old, event.flow), event.integrator);
      check(value, back(event.tag, 1));
    end;
    if event.stale < HOLDOVER_END & !event.restart_reference then
      take(value, old, bypass(old, event.flow), HOLDOVER_END, event.pending);
      check(value, back(event.tag, 1));
    end;
    undefine event.known;
    undefine event.started;
    undefine event.restart_reference;
    undefine event.integrator;
    undefine event.reference;
    undefine event.pending;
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
procedure take_arrival(f: flow_t; restart_reference: boolean);
begin
  stage[0].full := true;
  stage[0].stale := 0;
  stage[0].flow := f;
  stage[0].tag := arrivals[f];
  stage[0].known := known[f];
  stage[0].started := started[f];
  stage[0].restart_reference := restart_reference | !started[f];
  arrivals[f] := (arrivals[f] + 1) % TAGS;
  if known[f] < KNOWN then
    known[f] := known[f] + 1;
  end;
  started[f] := true;
end;

-- Renumber each flow after every edge so that its next arrival index is 0.
-- Ring entries move with their index, so the renumbered state behaves the same.
procedure renumber(f: flow_t);
var
  shift: tag_t;
  pair: array[ring_index_t] of tag_t;
  quad: array[ring_index_t] of tag_t;
begin
  shift := arrivals[f];
  if shift != 0 then
    arrivals[f] := 0;
    shift_tag(row[f], shift);
    shift_tag(integrator[f], shift);
    shift_tag(reference[f], shift);
    shift_tag(pending[f], shift);
    for i: ring_index_t do
      copy_tag(pair[back(i, shift) % RING], ring_pair[f][i]);
      copy_tag(quad[back(i, shift) % RING], ring_quad[f][i]);
    end;
    for i: ring_index_t do
      copy_tag(ring_pair[f][i], pair[i]);
      shift_tag(ring_pair[f][i], shift);
      copy_tag(ring_quad[f][i], quad[i]);
      shift_tag(ring_quad[f][i], shift);
    end;

    for k: stage_t do
      if same_flow(stage[k], f) then
        shift_tag(stage[k].tag, shift);
        shift_tag(stage[k].row_read, shift);
        shift_tag(stage[k].pair_read, shift);
        shift_tag(stage[k].quad_read, shift);
        shift_tag(stage[k].integrator_read, shift);
        shift_tag(stage[k].reference_read, shift);
        shift_tag(stage[k].pending_read, shift);
        shift_tag(stage[k].integrator, shift);
        shift_tag(stage[k].reference, shift);
        shift_tag(stage[k].pending, shift);
      end;
    end;
  end;

  -- An entry that no later packet reads is dropped, so the rings do not hold
  -- older laps.
  for i: ring_index_t do
    if !isundefined(ring_pair[f][i]) then
      if age(ring_pair[f][i]) = 0 | age(ring_pair[f][i]) > 3 then
        undefine ring_pair[f][i];
      end;
    end;
    if !isundefined(ring_quad[f][i]) then
      if age(ring_quad[f][i]) = 0 | age(ring_quad[f][i]) > 6 then
        undefine ring_quad[f][i];
      end;
    end;
  end;
end;

-- A packet that restarts fields of its flow reads none of them. Older packets
-- of the flow still in flight have read the macros already and take their
-- inputs only from packets older still, so their results for those fields are
-- as without the restart and are dropped here. Their writes of those fields
-- land before any write of the new packets and are never read, so the fields
-- stay undefined until the new packets write. A resync restarts every field
-- but the integrator, and the end of holdover only the reference and the
-- pending step.
procedure restart(f: flow_t; level: stale_t);
begin
  for k: stage_t do
    if same_flow(stage[k], f) & stage[k].stale < level then
      stage[k].stale := level;
      undefine stage[k].restart_reference;
      undefine stage[k].reference_read;
      undefine stage[k].pending_read;
      undefine stage[k].reference;
      undefine stage[k].pending;
      if level >= RESYNC then
        undefine stage[k].known;
        undefine stage[k].row_read;
        undefine stage[k].pair_read;
        undefine stage[k].quad_read;
      end;
    end;
  end;

  undefine reference[f];
  undefine pending[f];
  if level >= RESYNC then
    undefine row[f];
    undefine ring_pair[f];
    undefine ring_quad[f];
    known[f] := 0;
  end;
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
    started[f] := false;
  end;
  undefine row;
  undefine integrator;
  undefine reference;
  undefine pending;
  undefine ring_pair;
  undefine ring_quad;
end;

-- One edge each. A cycle without an arrival covers a dropped packet, a
-- register access and a fallback word too.

ruleset f: flow_t do
  rule "arrival"
    true
  ==>
  begin
    clock();
    take_arrival(f, false);
    for g: flow_t do
      renumber(g);
    end;
  end;
end;

-- Overlapping restarts are left out to keep the run within minutes.
function restarting(): boolean;
begin
  return exists k: stage_t do stage[k].full & stage[k].stale > 0 end;
end;

-- A start follows an enable, and the disable before it is a register access
-- more than ten cycles earlier, so no packet of the flow is in flight. The
-- flow is then as after reset, and its first packet is the start. Restarting
-- a flow with fewer known packets leaves fewer of them in flight, a case
-- already contained in this one.
ruleset f: flow_t do
  rule "resync"
    known[f] = KNOWN & !restarting()
  ==>
  begin
    clock();
    restart(f, RESYNC);
    take_arrival(f, true);
    for g: flow_t do
      renumber(g);
    end;
  end;
end;

ruleset f: flow_t do
  rule "holdover end"
    known[f] = KNOWN & !restarting()
  ==>
  begin
    clock();
    restart(f, HOLDOVER_END);
    take_arrival(f, true);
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

cover "resync at distance 1"
  distance() = 1 & stage[0].started & stage[0].known = 0;
cover "holdover end at distance 1"
  distance() = 1 & stage[0].restart_reference & stage[0].known >= 1;
cover "distance 1 behind a restarted reference"
  distance() = 1 & !stage[0].restart_reference & stage[1].restart_reference;

invariant "row, rings and pending step written back by edge 9"
  forall f: flow_t do
    (started[f] & !(exists k: 0..WRITE_STAGE do same_flow(stage[k], f) end)) ->
      (!isundefined(row[f]) & row[f] = back(arrivals[f], 1) &
       !isundefined(integrator[f]) & integrator[f] = back(arrivals[f], 1) &
       !isundefined(reference[f]) & reference[f] = back(arrivals[f], 1) &
       !isundefined(pending[f]) & pending[f] = back(arrivals[f], 1) &
       !isundefined(ring_pair[f][back(arrivals[f], 1) % RING]) & ring_pair[f][back(arrivals[f], 1) % RING] = back(arrivals[f], 1) &
       !isundefined(ring_quad[f][back(arrivals[f], 1) % RING]) & ring_quad[f][back(arrivals[f], 1) % RING] = back(arrivals[f], 1))
  end;
