-- Doorbell protocol of one window: user stores, line state at the agent, snoops, pending, grants and refetches

const
  QUEUES: 2;
  FIFO_DEPTH: 2;
  MAX_SNOOPS: 2;
  MAX_RESETS: 1;
  -- Longest wait in unit steps from a pending mark to its grant. The model
  -- reaches exactly this many, so a bound of one less fails.
  STEP_BOUND: 22;
  -- The grant of a queue is offered only after the agent accepted its refetch.
  -- Set to false for the experiment that shows the lost store.
  REFETCH_FIRST: true;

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
    age: age_t;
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

  -- unit
  phase: phase_t;
  pending: array [queue_t] of boolean;
  round_robin: queue_t;
  refetch_fifo: fifo_t;
  grant_fifo: fifo_t;
  resets: 0..MAX_RESETS;

  -- scheduler
  holding: boolean;
  held: queue_t;

  -- checks only
  owed: array [queue_t] of 0..2*FIFO_DEPTH+1;
  pending_age: array [queue_t] of age_t;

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

procedure push(var f: fifo_t; q: queue_t; a: boolean; g: age_t);
begin
  assert f.count < FIFO_DEPTH "FIFO overflow";
  f.slots[f.count].queue := q;
  f.slots[f.count].armed := a;
  f.slots[f.count].age := g;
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

-- Every step the unit takes ages each pending mark that has not been granted yet.
procedure unit_step();
begin
  for q: queue_t do
    if pending[q] then
      older(pending_age[q]);
    end;
  end;
  for i: slot_t do
    if i < refetch_fifo.count then
      older(refetch_fifo.slots[i].age);
    end;
    if i < grant_fifo.count then
      older(grant_fifo.slots[i].age);
    end;
  end;
end;

procedure mark(q: queue_t);
begin
  if !pending[q] then
    pending[q] := true;
    owed[q] := owed[q] + 1;
    pending_age[q] := 0;
  end;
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
    undefine pending_age[q];
    owed[q] := 0;
  end;
  phase := RUNNING;
  round_robin := 0;
  clear_fifo(refetch_fifo);
  clear_fifo(grant_fifo);
  resets := 0;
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

ruleset q: queue_t do
  rule "snoop accepted"
    phase = RUNNING & snoops[q] > 0
  ==>
  begin
    snoops[q] := snoops[q] - 1;
    mark(q);
    unit_step();
  end;
end;

-- Scan: take the next pending queue in round-robin order

rule "scan takes a queue"
  phase = RUNNING
  & (exists q: queue_t do pending[q] end)
  & refetch_fifo.count < FIFO_DEPTH
  & (REFETCH_FIRST | grant_fifo.count < FIFO_DEPTH)
==>
var
  q: queue_t;
begin
  if pending[round_robin] then
    q := round_robin;
  else
    q := 1 - round_robin;
  end;
  pending[q] := false;
  push(refetch_fifo, q, false, pending_age[q]);
  if !REFETCH_FIRST then
    push(grant_fifo, q, false, pending_age[q]);
  end;
  undefine pending_age[q];
  round_robin := 1 - q;
  unit_step();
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

  -- Until the first resync every refetch answers a snoop and finds its line
  -- invalid. After resync a refetch can find its line armed, and the agent
  -- must treat it as a hit.
  if resets = 0 then
    assert line[q] = INVALID "refetch finds its line armed";
  end;
  line[q] := SHARED;

  if REFETCH_FIRST then
    push(grant_fifo, q, true, refetch_fifo.slots[0].age);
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

-- Core reset and resync

rule "core reset"
  phase = RUNNING & resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  phase := IN_RESET;
  for q: queue_t do
    pending[q] := false;
    undefine pending_age[q];
    owed[q] := 0;
  end;
  clear_fifo(refetch_fifo);
  clear_fifo(grant_fifo);
  round_robin := 0;
end;

-- Software reprograms the tables and watch bitmap, enables the unit and starts resync.
-- Snoops wait at the port until the copy is done, so both steps are one rule here.
rule "enable and resync"
  phase = IN_RESET
==>
begin
  phase := RUNNING;
  for q: queue_t do
    mark(q);
  end;
end;

-- Checks

invariant "no lost doorbell"
  forall q: queue_t do
    (unseen[q] -> will_grant(q)) & (line[q] = INVALID -> will_refetch(q))
  end;

invariant "refetch FIFO within its depth"
  refetch_fifo.count <= FIFO_DEPTH;

liveness "every owed grant is eventually given"
  forall q: queue_t do
    owed[q] = 0
  end;
