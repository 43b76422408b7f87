-- Slice scan pipeline and one pending bank, cycle by cycle, with the top's pending vector

const
  WORDS: 2;
  BITS: 2;
  TENANTS: 2;
  ENGINES: 2;
  QUEUES: WORDS * BITS;
  NO_SNOOP: QUEUES;
  -- Longest time in cycles from a set reaching the set buffer to the grant
  -- of its queue at the top. The model reaches exactly this many.
  CYCLE_BOUND: 65;
  -- An empty scan waits for its turn in bank arbitration like a read, so that
  -- results leave one a cycle. Set to false to see two results collide.
  EMPTY_SCAN_TAKES_TURN: true;
  -- A write-back moves the cursor only while the cursor still holds the value
  -- that its scan read. Set to false to see a queue starve.
  CURSOR_COMPARE: true;

type
  word_t: 0..WORDS-1;
  bit_t: 0..BITS-1;
  tenant_t: 0..TENANTS-1;
  engine_t: 0..ENGINES-1;
  queue_t: 0..QUEUES-1;
  credit_t: 0..ENGINES;
  age_t: 0..CYCLE_BOUND;
  bits_t: array [bit_t] of boolean;

  -- S2 cursor read, S3 summary search, S4 word select and reserve,
  -- S5 bank read, S6 read data and bit pick, S7 write-back and result
  stage_t: enum { IDLE, S2, S3, S4, S5, S6, S7 };

  engine_r: record
    stage: stage_t;
    tenant: tenant_t;
    cursor_word: word_t;
    cursor_bit: bit_t;
    candidate: array [word_t] of boolean;
    found: boolean;
    word: word_t;
    data: bits_t;
    bit: bit_t;
  end;

  cursor_r: record
    word: word_t;
    bit: bit_t;
  end;

  set_read_r: record
    valid: boolean;
    row: word_t;
    bits: bits_t;
  end;

  set_write_r: record
    valid: boolean;
    row: word_t;
    data: bits_t;
  end;

  result_r: record
    valid: boolean;
    tenant: tenant_t;
    found: boolean;
    queue: queue_t;
    more: boolean;
  end;

  event_r: record
    pend: array [tenant_t] of boolean;
    result: result_r;
  end;

  request_r: record
    valid: boolean;
    tenant: tenant_t;
  end;

  reserved_r: record
    valid: boolean;
    word: word_t;
  end;

var
  -- tenant ranges, fixed per start state
  split: boolean;

  -- bank and summary
  bank: array [word_t] of bits_t;
  set_buffer: array [word_t] of bits_t;
  set_read: set_read_r;
  set_write: set_write_r;
  summary: array [word_t] of boolean;
  reserved: array [word_t] of boolean;
  last_reserved: reserved_r;

  -- engines and cursors
  engine: array [engine_t] of engine_r;
  cursor: array [tenant_t] of cursor_r;

  -- slice edge and top
  slice_out: event_r;
  top_in: event_r;
  request: request_r;
  pending_vector: array [tenant_t] of boolean;
  credits: credit_t;
  round_robin: tenant_t;

  -- checks only
  live: array [queue_t] of boolean;
  armed: array [queue_t] of boolean;
  watched: queue_t;
  age: age_t;

-- Ranges

function first_word(t: tenant_t): word_t;
begin
  return (split & t = 1) ? 1 : 0;
end;

function last_word(t: tenant_t): word_t;
begin
  return (split & t = 0) ? 0 : WORDS - 1;
end;

function in_range(t: tenant_t; w: word_t): boolean;
begin
  if split then
    return w = t;
  end;
  return t = 0;
end;

function owner(w: word_t): tenant_t;
begin
  return split ? w : 0;
end;

function next_word(t: tenant_t; w: word_t): word_t;
begin
  return (w = last_word(t)) ? first_word(t) : w + 1;
end;

function any_bit(d: bits_t): boolean;
begin
  return exists b: bit_t do d[b] end;
end;

-- Bit pick: the lowest set bit at or above the cursor bit in the cursor's own
-- word, otherwise the lowest set bit.
function pick_bit(d: bits_t; own_word: boolean; from_bit: bit_t): bit_t;
begin
  if own_word then
    for b: bit_t do
      if b >= from_bit & d[b] then
        return b;
      end;
    end;
  end;
  for b: bit_t do
    if d[b] then
      return b;
    end;
  end;
  error "scan selected a word with no set bit";
end;

procedure clear_event(var e: event_r);
begin
  for t: tenant_t do
    e.pend[t] := false;
  end;
  e.result.valid := false;
  undefine e.result.tenant;
  undefine e.result.found;
  undefine e.result.queue;
  undefine e.result.more;
end;

procedure free_engine(var r: engine_r);
begin
  undefine r;
  r.stage := IDLE;
end;

-- Pending vector as it will be once the events in flight are applied
function future_pending(t: tenant_t): boolean;
var
  p: boolean;
begin
  p := pending_vector[t];
  if top_in.result.valid then
    if top_in.result.tenant = t & !top_in.result.more then
      p := false;
    end;
  end;
  if top_in.pend[t] then
    p := true;
  end;
  if slice_out.result.valid then
    if slice_out.result.tenant = t & !slice_out.result.more then
      p := false;
    end;
  end;
  if slice_out.pend[t] then
    p := true;
  end;
  return p;
end;

ruleset w0: queue_t do
ruleset s: boolean do
  startstate "reset released"
  begin
    split := s;
    watched := w0;
    undefine age;
    for w: word_t do
      for b: bit_t do
        bank[w][b] := false;
        set_buffer[w][b] := false;
      end;
      summary[w] := false;
      reserved[w] := false;
    end;
    set_read.valid := false;
    undefine set_read.row;
    undefine set_read.bits;
    set_write.valid := false;
    undefine set_write.row;
    undefine set_write.data;
    last_reserved.valid := false;
    undefine last_reserved.word;
    for e: engine_t do
      free_engine(engine[e]);
    end;
    for t: tenant_t do
      cursor[t].word := first_word(t);
      cursor[t].bit := 0;
      pending_vector[t] := false;
    end;
    clear_event(slice_out);
    clear_event(top_in);
    request.valid := false;
    undefine request.tenant;
    credits := ENGINES;
    round_robin := 0;
    for q: queue_t do
      live[q] := false;
      armed[q] := true;
    end;
  end;
end;
end;

-- One clock cycle. The snoop input is the only free choice: nothing, or a set
-- for a queue whose line is armed.

ruleset snoop: 0..QUEUES do
  rule "cycle"
    snoop = NO_SNOOP | armed[snoop]
  ==>
  var
    old_bank: array [word_t] of bits_t;
    old_buffer: array [word_t] of bits_t;
    old_summary: array [word_t] of boolean;
    old_reserved: array [word_t] of boolean;
    old_last: reserved_r;
    old_engine: array [engine_t] of engine_r;
    old_cursor: array [tenant_t] of cursor_r;
    old_pending: array [tenant_t] of boolean;
    old_request: request_r;
    old_credits: credit_t;
    set_writing: boolean;
    writing: boolean;
    turn_taken: boolean;
    write_row: word_t;
    write_data: bits_t;
    reading: boolean;
    merged: bits_t;
    out: event_r;
    more: boolean;
    t: tenant_t;
    q: queue_t;
    w: word_t;
    chosen: boolean;
    row_busy: boolean;
    allocated: boolean;
  begin
    old_bank := bank;
    old_buffer := set_buffer;
    old_summary := summary;
    old_reserved := reserved;
    old_last := last_reserved;
    old_engine := engine;
    old_cursor := cursor;
    old_pending := pending_vector;
    old_request := request;
    old_credits := credits;
    clear_event(out);
    writing := false;
    reading := false;
    turn_taken := false;
    undefine write_row;
    undefine write_data;

    -- Age of the watched queue
    if live[watched] then
      assert age < CYCLE_BOUND "queue waited past the cycle bound";
      age := age + 1;
    end;

    -- Bank write port: a set write-back or an engine write-back, never both
    set_writing := set_write.valid;
    if set_write.valid then
      writing := true;
      write_row := set_write.row;
      write_data := set_write.data;
    end;
    for e: engine_t do
      if old_engine[e].stage = S7 & old_engine[e].found then
        assert !writing "two bank writes in one cycle";
        writing := true;
        write_row := old_engine[e].word;
        for b: bit_t do
          write_data[b] := (old_engine[e].data[b] & b != old_engine[e].bit) | old_buffer[write_row][b];
        end;
      end;
    end;

    -- Set read data, taking the write in flight to the same row
    if set_read.valid then
      set_write.valid := true;
      set_write.row := set_read.row;
      for b: bit_t do
        if writing & write_row = set_read.row then
          set_write.data[b] := write_data[b] | set_read.bits[b];
        else
          set_write.data[b] := old_bank[set_read.row][b] | set_read.bits[b];
        end;
      end;
    else
      set_write.valid := false;
      undefine set_write.row;
      undefine set_write.data;
    end;

    -- Write: the summary bit is set with the data, and a set write-back sends a pend event
    if writing then
      bank[write_row] := write_data;
      if any_bit(write_data) then
        summary[write_row] := true;
      end;
      if set_writing then
        out.pend[owner(write_row)] := true;
      end;
    end;

    -- Engine stages, oldest first
    for e: engine_t do
      switch old_engine[e].stage
      case S7:
        t := old_engine[e].tenant;
        if old_engine[e].found then
          w := old_engine[e].word;
          merged := write_data;

          -- The summary bit is cleared only when the merged word is zero.
          if !any_bit(merged) then
            summary[w] := false;
          end;
          reserved[w] := false;
          if any_bit(old_buffer[w]) then
            out.pend[owner(w)] := true;
            for b: bit_t do
              set_buffer[w][b] := false;
            end;
          end;

          -- Cursor: the next bit of this word if a set bit remains above, else the next word.
          -- Another scan of the tenant may have moved it since this scan read it, and then
          -- its move stands, because overwriting it lets a low bit that rings again starve
          -- the bits above it.
          if !CURSOR_COMPARE
             | (old_cursor[t].word = old_engine[e].cursor_word & old_cursor[t].bit = old_engine[e].cursor_bit) then
            if exists b: bit_t do b > old_engine[e].bit & old_engine[e].data[b] end then
              cursor[t].word := w;
              cursor[t].bit := old_engine[e].bit + 1;
            else
              cursor[t].word := next_word(t, w);
              cursor[t].bit := 0;
            end;
          end;
        end;

        -- More: any other word of the range nonempty or reserved, or this word after write-back
        more := false;
        for x: word_t do
          if in_range(t, x) then
            if old_engine[e].found & x = old_engine[e].word then
              more := more | any_bit(write_data);
            else
              more := more | old_summary[x] | old_reserved[x];
            end;
          end;
        end;
        assert !out.result.valid "two results in one cycle";
        out.result.valid := true;
        out.result.tenant := t;
        out.result.found := old_engine[e].found;
        if old_engine[e].found then
          out.result.queue := old_engine[e].word * BITS + old_engine[e].bit;
        end;
        out.result.more := more;
        free_engine(engine[e]);

      case S6:
        if old_engine[e].found then
          w := old_engine[e].word;
          for b: bit_t do
            if writing & write_row = w then
              engine[e].data[b] := write_data[b];
            else
              engine[e].data[b] := old_bank[w][b];
            end;
          end;
          engine[e].bit := pick_bit(engine[e].data, w = old_engine[e].cursor_word, old_engine[e].cursor_bit);
        end;
        engine[e].stage := S7;

      case S5:
        -- Bank arbitration: write-backs first, then engine reads by engine number
        if !old_engine[e].found & !EMPTY_SCAN_TAKES_TURN then
          engine[e].stage := S6;
        elsif !writing & !turn_taken then
          turn_taken := true;
          reading := old_engine[e].found;
          engine[e].stage := S6;
        end;

      case S4:
        t := old_engine[e].tenant;
        chosen := false;
        w := old_engine[e].cursor_word;
        if !in_range(t, w) then
          w := first_word(t);
        end;
        for k: word_t do
          if !chosen & k <= last_word(t) - first_word(t) then
            if old_engine[e].candidate[w] & !(old_last.valid & old_last.word = w) then
              chosen := true;
              engine[e].word := w;
            else
              w := next_word(t, w);
            end;
          end;
        end;
        engine[e].found := chosen;
        undefine engine[e].candidate;
        if chosen then
          assert !old_reserved[engine[e].word] "two scans hold one word";
          reserved[engine[e].word] := true;
          last_reserved.valid := true;
          last_reserved.word := engine[e].word;
        end;
        engine[e].stage := S5;

      case S3:
        t := old_engine[e].tenant;
        for x: word_t do
          engine[e].candidate[x] := old_summary[x] & !old_reserved[x] & in_range(t, x);
        end;
        engine[e].stage := S4;

      case S2:
        engine[e].cursor_word := old_cursor[old_engine[e].tenant].word;
        engine[e].cursor_bit := old_cursor[old_engine[e].tenant].bit;
        engine[e].stage := S3;

      case IDLE:
      end;
    end;
    if !(exists e: engine_t do old_engine[e].stage = S4 & engine[e].found end) then
      last_reserved.valid := false;
      undefine last_reserved.word;
    end;

    -- Set read: lowest priority, and never to a row that an engine has read and not yet written back
    if set_read.valid then
      set_read.valid := false;
      undefine set_read.row;
      undefine set_read.bits;
    end;
    if !writing & !reading then
      chosen := false;
      for x: word_t do
        row_busy := exists e: engine_t do
          (old_engine[e].stage = S6 | old_engine[e].stage = S7) & old_engine[e].found & old_engine[e].word = x
        end;
        if !chosen & !row_busy & any_bit(old_buffer[x]) then
          chosen := true;
          set_read.valid := true;
          set_read.row := x;
          set_read.bits := old_buffer[x];
          for b: bit_t do
            set_buffer[x][b] := false;
          end;
        end;
      end;
    end;

    -- Snoop into the set buffer
    if snoop != NO_SNOOP then
      set_buffer[snoop / BITS][snoop % BITS] := true;
      armed[snoop] := false;
      live[snoop] := true;
      if snoop = watched then
        age := 0;
      end;
    end;

    -- Engine allocation from the request register
    if old_request.valid then
      allocated := false;
      for e: engine_t do
        if !allocated & old_engine[e].stage = IDLE then
          allocated := true;
          engine[e].stage := S2;
          engine[e].tenant := old_request.tenant;
        end;
      end;
      assert allocated "request with no free engine";
    end;

    -- Top: apply the events that reach it, the clear before the set
    if top_in.result.valid then
      t := top_in.result.tenant;
      if !top_in.result.more then
        pending_vector[t] := false;
      end;
      credits := credits + 1;
      if top_in.result.found then
        q := top_in.result.queue;
        assert live[q] "queue granted twice";
        live[q] := false;
        armed[q] := true;
        if q = watched then
          undefine age;
        end;
      end;
    end;
    for x: tenant_t do
      if top_in.pend[x] then
        pending_vector[x] := true;
      end;
    end;

    -- Top: one scan request a cycle, round robin over pending tenants, while a credit is free
    request.valid := false;
    undefine request.tenant;
    if old_credits > 0 & (exists x: tenant_t do old_pending[x] end) then
      t := old_pending[round_robin] ? round_robin : 1 - round_robin;
      request.valid := true;
      request.tenant := t;
      credits := credits - 1;
      round_robin := 1 - t;
    end;

    top_in := slice_out;
    slice_out := out;
  end;
end;

-- Checks

invariant "summary matches the bank"
  forall w: word_t do
    summary[w] = any_bit(bank[w])
  end;

invariant "pending vector covers every nonempty word"
  forall t: tenant_t do
    forall w: word_t do
      (in_range(t, w) & summary[w]) -> future_pending(t)
    end
  end;

invariant "reserved words belong to scans in flight"
  forall w: word_t do
    reserved[w] = exists e: engine_t do
      (engine[e].stage = S5 | engine[e].stage = S6 | engine[e].stage = S7) & engine[e].found & engine[e].word = w
    end
  end;

liveness "every set is eventually granted"
  forall q: queue_t do
    !live[q]
  end;
