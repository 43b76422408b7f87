-- Doorbell protocol of one window: user stores, line state at the agent, snoops, pending, grants and refetches

const
  QUEUES: 2;
  FIFO_DEPTH: 2;
  MAX_SNOOPS: 2;
  -- One resync per run, after a core reset or alone
  MAX_RESYNCS: 1;
  -- Longest wait in unit steps from a pending mark of queue 1 to its grant.
  -- The model reaches exactly this many, so a bound of one less fails.
  STEP_BOUND: 24;
  -- The grant of a queue is offered only after the agent accepted its refetch.
  -- Set to false for the experiment that shows the lost store.
  REFETCH_FIRST: true;
  -- A watch write from 0 to 1 marks the queue and its tenant. Set to false to
  -- see a queue watched after its snoop was dropped keep an invalid line.
  WATCH_MARKS: true;
  -- A tenant table write that enables the tenant marks its pair. Set to false
  -- to see a queue that resync marked while the tenant was disabled never scanned.
  ENABLE_MARKS: true;

type
  queue_t: 0..QUEUES-1;
  slot_t: 0..FIFO_DEPTH-1;
  count_t: 0..FIFO_DEPTH;
  line_t: enum { SHARED, INVALID };
  phase_t: enum { RUNNING, IN_RESET };

  age_t: 0..STEP_BOUND;

  entry_t: record
    queue: queue_t;
    armed: boolean;
    timed: boolean;
  end;

  fifo_t: record
    count: count_t;
    slots: array [slot_t] of entry_t;
  end;

var
  -- agent and user
  line: array [queue_t] of line_t;
  unseen: array [queue_t] of boolean;
  snoops: array [queue_t] of 0..MAX_SNOOPS;

  -- software: queue 1 is always watched and its tenant always enabled
  watched: boolean;
  enabled: boolean;

  -- unit
  phase: phase_t;
  pending: array [queue_t] of boolean;
  pair: boolean;
  round_robin: queue_t;
  refetch_fifo: fifo_t;
  grant_fifo: fifo_t;
  resyncs: 0..MAX_RESYNCS;

  -- scheduler
  holding: boolean;
  held: queue_t;

  -- checks only
  owed: array [queue_t] of 0..2*FIFO_DEPTH+1;
  timer: age_t;
  timed_pending: boolean;
  snoop_marks_only: boolean;

-- Configuration

function is_watched(q: queue_t): boolean;
begin
  return q = 1 | watched;
end;

function is_enabled(q: queue_t): boolean;
begin
  return q = 1 | enabled;
end;

-- Tenant 1 has one queue and is never disabled, so its pair bit is its queue's pending bit.
function will_scan(q: queue_t): boolean;
begin
  if q = 0 then
    return enabled & pair;
  end;
  return pending[1];
end;

-- FIFO access

function contains(f: fifo_t; q: queue_t): boolean;
begin
  for i: slot_t do
    if i < f.count & f.slots[i].queue = q then
      return true;
    end;
  end;
  return false;
end;

procedure push(var f: fifo_t; q: queue_t; a: boolean; t: boolean);
begin
  assert f.count < FIFO_DEPTH "FIFO overflow";
  f.slots[f.count].queue := q;
  f.slots[f.count].armed := a;
  f.slots[f.count].timed := t;
  f.count := f.count + 1;
end;

procedure pop(var f: fifo_t);
begin
  assert f.count > 0 "FIFO underflow";
  for i: slot_t do
    if i + 1 < f.count then
      f.slots[i] := f.slots[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.slots[f.count];
end;

procedure clear_fifo(var f: fifo_t);
begin
  f.count := 0;
  undefine f.slots;
end;

procedure older(var g: age_t);
begin
  assert g < STEP_BOUND "queue waited past the step bound";
  g := g + 1;
end;

-- Every step that moves a queue ages the timed mark until its grant. One mark of queue 1
-- is timed at a time, chosen freely when it is made, so each mark is timed on some path.
-- Queue 0 is not timed, because its tenant can be disabled and its wait has no bound.
procedure unit_step();
begin
  if !isundefined(timer) then
    older(timer);
  end;
end;

-- A fresh mark of queue 1 starts the timer if start is set and no other mark is timed
procedure mark(q: queue_t; start: boolean);
begin
  if !pending[q] then
    pending[q] := true;
    owed[q] := owed[q] + 1;
    if q = 1 then
      timed_pending := start & isundefined(timer);
      if timed_pending then
        timer := 0;
      end;
    end;
  end;
end;

-- A set from a snoop or a watch write raises the pair of the queue's tenant
procedure set_pending(q: queue_t; start: boolean);
begin
  mark(q, start);
  if q = 0 then
    pair := true;
  end;
end;

-- Resync copies the watch bits into pending and marks the pairs of enabled tenants only
procedure resync(start: boolean);
begin
  for q: queue_t do
    if is_watched(q) then
      mark(q, start);
    end;
  end;
  if enabled then
    pair := true;
  end;
  snoop_marks_only := false;
end;

-- Queues that the unit still owes a grant, so a store cannot be lost
function will_grant(q: queue_t): boolean;
begin
  return pending[q]
       | snoops[q] > 0
       | contains(grant_fifo, q)
       | (REFETCH_FIRST & contains(refetch_fifo, q))
       | (holding & held = q)
       | phase = IN_RESET;
end;

function will_refetch(q: queue_t): boolean;
begin
  return pending[q]
       | snoops[q] > 0
       | contains(refetch_fifo, q)
       | phase = IN_RESET;
end;

startstate "reset released, every line armed"
begin
  for q: queue_t do
    line[q] := SHARED;
    unseen[q] := false;
    snoops[q] := 0;
    pending[q] := false;
    owed[q] := 0;
  end;
  undefine timer;
  timed_pending := false;
  snoop_marks_only := true;
  watched := true;
  enabled := true;
  pair := false;
  phase := RUNNING;
  round_robin := 0;
  clear_fifo(refetch_fifo);
  clear_fifo(grant_fifo);
  resyncs := 0;
  holding := false;
  undefine held;
end;

-- User stores

ruleset q: queue_t do
  rule "store to an armed line"
    line[q] = SHARED & snoops[q] < MAX_SNOOPS
  ==>
  begin
    line[q] := INVALID;
    unseen[q] := true;
    snoops[q] := snoops[q] + 1;
  end;

  -- No snoop: the line is already invalid, so the store folds into the grant in flight.
  rule "store to an invalid line"
    line[q] = INVALID & !unseen[q]
  ==>
  begin
    unseen[q] := true;
  end;
end;

-- Snoop port

ruleset q: queue_t; start: boolean do
  rule "snoop accepted"
    phase = RUNNING & snoops[q] > 0
  ==>
  begin
    snoops[q] := snoops[q] - 1;
    if is_watched(q) then
      set_pending(q, start);
    end;
    unit_step();
  end;
end;

-- Scan: take the next tenant with its pair bit set in round-robin order

rule "scan takes a queue"
  phase = RUNNING
  & (exists q: queue_t do will_scan(q) end)
  & refetch_fifo.count < FIFO_DEPTH
  & (REFETCH_FIRST | grant_fifo.count < FIFO_DEPTH)
==>
var
  q: queue_t;
begin
  if will_scan(round_robin) then
    q := round_robin;
  else
    q := 1 - round_robin;
  end;

  -- Each tenant has one queue, so a scan leaves nothing pending in its range
  if q = 0 then
    pair := false;
  end;

  if pending[q] then
    pending[q] := false;
    push(refetch_fifo, q, false, q = 1 & timed_pending);
    if !REFETCH_FIRST then
      push(grant_fifo, q, false, q = 1 & timed_pending);
    end;
    if q = 1 then
      timed_pending := false;
    end;
    unit_step();
  end;
  round_robin := 1 - q;
end;

-- Refetch port

rule "agent accepts refetch"
  phase = RUNNING & refetch_fifo.count > 0
  & (!REFETCH_FIRST | grant_fifo.count < FIFO_DEPTH)
==>
var
  q: queue_t;
  done: boolean;
begin
  q := refetch_fifo.slots[0].queue;

  -- Until the first resync or watch write that marks a queue, every refetch
  -- answers a snoop and finds its line invalid. After that a refetch can find
  -- its line armed, and the agent must treat it as a hit.
  if snoop_marks_only then
    assert line[q] = INVALID "refetch finds its line armed";
  end;
  line[q] := SHARED;

  if REFETCH_FIRST then
    push(grant_fifo, q, true, refetch_fifo.slots[0].timed);
  else
    done := false;
    for i: slot_t do
      if !done & i < grant_fifo.count & grant_fifo.slots[i].queue = q & !grant_fifo.slots[i].armed then
        grant_fifo.slots[i].armed := true;
        done := true;
      end;
    end;
  end;
  pop(refetch_fifo);
  unit_step();
end;

-- Grant port

rule "scheduler takes grant"
  phase = RUNNING & grant_fifo.count > 0 & !holding
==>
var
  q: queue_t;
begin
  q := grant_fifo.slots[0].queue;
  if REFETCH_FIRST then
    assert grant_fifo.slots[0].armed "grant offered before its refetch was accepted";
  end;
  assert owed[q] > 0 "duplicate grant";
  owed[q] := owed[q] - 1;
  if grant_fifo.slots[0].timed then
    undefine timer;
  end;
  holding := true;
  held := q;
  pop(grant_fifo);
  unit_step();
end;

-- The scheduler reads the doorbell after every grant and sees every store performed so far.
rule "scheduler reads doorbell"
  holding
==>
begin
  unseen[held] := false;
  holding := false;
  undefine held;
end;

-- Watch bit and tenant enable of queue 0

rule "software sets the watch bit"
  phase = RUNNING & !watched
==>
begin
  watched := true;
  if WATCH_MARKS then
    set_pending(0, false);
    snoop_marks_only := false;
  end;
end;

-- Clearing the bit leaves the queue pending, so a mark already made is still granted.
rule "software clears the watch bit"
  phase = RUNNING & watched
==>
begin
  watched := false;
end;

rule "software enables the tenant"
  phase = RUNNING & !enabled
==>
begin
  enabled := true;
  if ENABLE_MARKS then
    pair := true;
  end;
end;

-- The pair bit stays as it is, and a queue that is pending stays pending.
rule "software disables the tenant"
  phase = RUNNING & enabled
==>
begin
  enabled := false;
end;

-- Resync without a reset. Snoops wait during the copy, so it is one step.
ruleset start: boolean do
  rule "software starts resync"
    phase = RUNNING & resyncs < MAX_RESYNCS
  ==>
  begin
    resyncs := resyncs + 1;
    resync(start);
  end;
end;

-- Core reset and resync

rule "core reset"
  phase = RUNNING & resyncs < MAX_RESYNCS
==>
begin
  resyncs := resyncs + 1;
  phase := IN_RESET;
  for q: queue_t do
    pending[q] := false;
    owed[q] := 0;
  end;
  undefine timer;
  timed_pending := false;
  pair := false;
  clear_fifo(refetch_fifo);
  clear_fifo(grant_fifo);
  round_robin := 0;
end;

-- Software rewrites the tables and watch bitmap as they were, enables the unit and starts
-- resync. Snoops wait at the port until the copy is done, so all of it is one rule here.
ruleset start: boolean do
  rule "enable and resync"
    phase = IN_RESET
  ==>
  begin
    phase := RUNNING;
    if WATCH_MARKS & watched then
      set_pending(0, false);
    end;
    resync(start);
  end;
end;

-- Checks

invariant "no lost doorbell"
  forall q: queue_t do
    (is_watched(q) -> ((unseen[q] -> will_grant(q)) & (line[q] = INVALID -> will_refetch(q))))
    & ((pending[q] & is_enabled(q)) -> will_scan(q))
  end;

invariant "refetch FIFO within its depth"
  refetch_fifo.count <= FIFO_DEPTH;

liveness "every owed grant is eventually given"
  forall q: queue_t do
    owed[q] = 0
  end;
