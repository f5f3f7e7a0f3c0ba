-- ============================================================================
-- ore_pipeline.m    Slice pipeline, one rule per clock cycle
-- ============================================================================

const
  QUEUES        : 2;
  WINDOW        : 2;
  BANKS         : 2;
  STAGE_DEPTH   : 2;
  POOL          : 4;
  POOL_DEPTH    : 2;
  RESERVE       : 2;
  MAX_BEATS     : 3;
  RELEASE_DEPTH : 3;

type
  queue_t    : scalarset(QUEUES);
  entry_t    : scalarset(POOL);
  slot_t     : 0..WINDOW-1;
  count_t    : 0..WINDOW;
  bank_t     : 0..BANKS-1;
  part_t     : 0..MAX_BEATS-1;
  parts_t    : 0..MAX_BEATS;
  credit_t   : 0..POOL;
  stage_t    : 0..STAGE_DEPTH-1;
  staged_t   : 0..STAGE_DEPTH;
  pstage_t   : 0..POOL_DEPTH-1;
  pstaged_t  : 0..POOL_DEPTH;
  buffer_t   : 0..RELEASE_DEPTH-1;
  buffered_t : 0..RELEASE_DEPTH;
  reads_t    : 0..2;

  state_t    : enum { EMPTY, OPEN, CLOSED, READY };

  event_t : record
    queue  : queue_t;
    number : slot_t;
    part   : part_t;
    final  : boolean;
  end;

  slot_word_t : record
    event    : event_t;
    chained  : boolean;
    fragment : entry_t;
  end;

  pool_word_t : record
    event : event_t;
    last  : boolean;
    next  : entry_t;
  end;

  bank_write_t : record
    queue : queue_t;
    slot  : slot_t;
    word  : slot_word_t;
  end;

  pool_write_t : record
    entry : entry_t;
    word  : pool_word_t;
    queue : queue_t;
    slot  : slot_t;
  end;

  beat_t : record
    first : boolean;
    last  : boolean;
    queue : queue_t;
    slot  : slot_t;
    part  : part_t;
  end;

  release_t : record
    event : event_t;
    more  : boolean;
  end;

var
  -- ==========================================================================
  -- Queue state and ready table
  -- ==========================================================================
  head       : array [queue_t] of slot_t;
  count      : array [queue_t] of count_t;
  state      : array [queue_t] of array [slot_t] of state_t;
  head_ready : array [queue_t] of boolean;
  next_ready : array [queue_t] of boolean;
  credits    : credit_t;

  -- ==========================================================================
  -- Banks and pool
  -- ==========================================================================
  bank       : array [queue_t] of array [slot_t] of slot_word_t;
  staging    : array [bank_t] of array [stage_t] of bank_write_t;
  staged     : array [bank_t] of staged_t;
  stage_depth : 1..STAGE_DEPTH;
  pool       : array [entry_t] of pool_word_t;
  free       : array [entry_t] of boolean;
  pool_stage : array [pstage_t] of pool_write_t;
  pool_count : pstaged_t;
  pool_depth  : 1..POOL_DEPTH;

  -- ==========================================================================
  -- Completion input
  -- ==========================================================================
  skid_valid : boolean;
  skid       : beat_t;
  open       : boolean;
  open_queue : queue_t;
  open_slot  : slot_t;
  kept       : parts_t;
  spare      : entry_t;

  -- ==========================================================================
  -- Release walk
  -- ==========================================================================
  last_pick    : queue_t;
  bank_read    : boolean;
  read_queue   : queue_t;
  read_slot    : slot_t;
  pool_read    : boolean;
  read_entry   : entry_t;
  paused       : boolean;
  paused_entry : entry_t;
  buffer       : array [buffer_t] of release_t;
  buffered     : buffered_t;

  -- ==========================================================================
  -- Consumer and checker state
  -- ==========================================================================
  sending     : boolean;
  send_queue  : queue_t;
  send_slot   : slot_t;
  sent        : parts_t;
  expect      : array [queue_t] of event_t;
  owed        : boolean;
  ended       : boolean;
  ended_queue : queue_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(s : slot_t) : bank_t;
begin
  return s % BANKS;
end;

function outstanding(q : queue_t; s : slot_t) : boolean;
begin
  return (s + WINDOW - head[q]) % WINDOW < count[q];
end;

function writes_pending(q : queue_t; s : slot_t) : boolean;
begin
  for i : stage_t do
    if i < staged[bank_of(s)] then
      if staging[bank_of(s)][i].queue = q & staging[bank_of(s)][i].slot = s then
        return true;
      end;
    end;
  end;
  for i : pstage_t do
    if i < pool_count then
      if pool_stage[i].queue = q & pool_stage[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure allocate(var e : entry_t);
var found : boolean;
begin
  found := false;
  for i : entry_t do
    if !found & free[i] then
      e := i;
      found := true;
    end;
  end;
  assert found "fragment allocation found the pool empty";
  free[e] := false;
end;

procedure pop_release();
begin
  for i : buffer_t do
    if i + 1 < buffered then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffered := buffered - 1;
  undefine buffer[buffered];
end;

procedure pop_bank(b : bank_t);
begin
  for i : stage_t do
    if i + 1 < staged[b] then
      staging[b][i] := staging[b][i + 1];
    end;
  end;
  staged[b] := staged[b] - 1;
  undefine staging[b][staged[b]];
end;

procedure pop_pool();
begin
  for i : pstage_t do
    if i + 1 < pool_count then
      pool_stage[i] := pool_stage[i + 1];
    end;
  end;
  pool_count := pool_count - 1;
  undefine pool_stage[pool_count];
end;

-- ============================================================================
-- Completion accept stage
-- ============================================================================

procedure accept(b : beat_t);
var e : entry_t;
var write : bank_write_t;
var fragment : pool_write_t;
begin
  if b.first then
    assert state[b.queue][b.slot] = EMPTY & outstanding(b.queue, b.slot)
      "first beat for a number that is not waiting";
    write.queue := b.queue;
    write.slot := b.slot;
    write.word.event.queue := b.queue;
    write.word.event.number := b.slot;
    write.word.event.part := 0;
    write.word.event.final := b.last;
    if b.last then
      write.word.chained := false;
      undefine write.word.fragment;
      state[b.queue][b.slot] := CLOSED;
      credits := credits + RESERVE;
    else
      allocate(e);
      write.word.chained := true;
      write.word.fragment := e;
      state[b.queue][b.slot] := OPEN;
      open := true;
      open_queue := b.queue;
      open_slot := b.slot;
      kept := 1;
      spare := e;
    end;
    assert staged[bank_of(b.slot)] < stage_depth "bank staging overflow";
    staging[bank_of(b.slot)][staged[bank_of(b.slot)]] := write;
    staged[bank_of(b.slot)] := staged[bank_of(b.slot)] + 1;
  else
    assert open & open_queue = b.queue & open_slot = b.slot
      "further beat without its open completion";
    fragment.entry := spare;
    fragment.queue := b.queue;
    fragment.slot := b.slot;
    fragment.word.event.queue := b.queue;
    fragment.word.event.number := b.slot;
    fragment.word.event.part := kept;
    fragment.word.event.final := b.last;
    kept := kept + 1;
    if b.last then
      fragment.word.last := true;
      undefine fragment.word.next;
      state[b.queue][b.slot] := CLOSED;
      credits := credits + RESERVE - (kept - 1);
      open := false;
      undefine open_queue;
      undefine open_slot;
      undefine kept;
      undefine spare;
    else
      allocate(e);
      fragment.word.last := false;
      fragment.word.next := e;
      spare := e;
    end;
    assert pool_count < pool_depth "pool staging overflow";
    pool_stage[pool_count] := fragment;
    pool_count := pool_count + 1;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(input_valid : boolean; input : beat_t; rel_ready : boolean);
var
  start_buffered : buffered_t;
  start_reads    : reads_t;
  start_pool     : pstaged_t;
  full           : array [bank_t] of boolean;
  issued         : reads_t;
  returned       : release_t;
  returning      : boolean;
  freed          : boolean;
  freed_entry    : entry_t;
  chain          : boolean;
  chain_entry    : entry_t;
  cancel         : boolean;
  chain_read     : boolean;
  picked         : boolean;
  pick           : queue_t;
  read_bank      : bank_t;
  front          : beat_t;
  have_front     : boolean;
  set_now        : array [queue_t] of array [slot_t] of boolean;
  transferred    : release_t;
  was_owed       : boolean;
  was_ended      : boolean;
  ended_before   : queue_t;
begin
  -- Registered values of this cycle
  read_bank := 0;
  start_buffered := buffered;
  start_reads := (bank_read ? 1 : 0) + (pool_read ? 1 : 0);
  start_pool := pool_count;
  for b : bank_t do
    full[b] := staged[b] = stage_depth;
  end;
  for q : queue_t do
    for s : slot_t do
      set_now[q][s] := false;
    end;
  end;

  -- Read data of last cycle
  assert !(bank_read & pool_read) "bank and pool data returned in one cycle";
  returning := false;
  freed := false;
  chain := false;
  cancel := false;
  if bank_read then
    alias word : bank[read_queue][read_slot] do
      returned.event := word.event;
      returned.more := word.chained;
      if word.chained then
        chain := true;
        chain_entry := word.fragment;
        cancel := true;
      end;
      undefine word;
    end;
    returning := true;
    bank_read := false;
    undefine read_queue;
    undefine read_slot;
  elsif pool_read then
    alias word : pool[read_entry] do
      returned.event := word.event;
      returned.more := !word.last;
      if !word.last then
        chain := true;
        chain_entry := word.next;
      end;
      undefine word;
    end;
    returning := true;
    freed := true;
    freed_entry := read_entry;
    pool_read := false;
    undefine read_entry;
  end;
  if paused then
    assert !chain "second chain started while one is paused";
    chain := true;
    chain_entry := paused_entry;
  end;

  -- Release output
  was_owed := owed;
  was_ended := ended;
  if ended then
    ended_before := ended_queue;
  end;
  owed := false;
  ended := false;
  undefine ended_queue;
  if was_owed & rel_ready then
    assert start_buffered > 0 "no fragment ready while the output is ready";
  end;
  if start_buffered > 0 & rel_ready then
    transferred := buffer[0];
    pop_release();
    alias v : transferred.event; x : expect[transferred.event.queue] do
      assert v.number = x.number & v.part = x.part "release out of order";
      assert transferred.more = !v.final "more flag disagrees with the completion";
      cover "queue released on consecutive cycles"
        v.part = 0 & was_ended & ended_before = v.queue;
      if transferred.more then
        x.part := x.part + 1;
        owed := true;
      else
        x.number := (x.number + 1) % WINDOW;
        x.part := 0;
        ended := true;
        ended_queue := v.queue;
      end;
    end;
  end;

  -- Chain read ahead of the pick
  issued := 0;
  chain_read := false;
  if chain then
    if start_buffered + start_reads + 1 <= RELEASE_DEPTH then
      chain_read := true;
      pool_read := true;
      read_entry := chain_entry;
      issued := 1;
      paused := false;
      undefine paused_entry;
    else
      paused := true;
      paused_entry := chain_entry;
    end;
  end;

  -- Queue pick and bank read
  picked := false;
  if !cancel & start_buffered + start_reads + issued + 1 <= RELEASE_DEPTH then
    for q : queue_t do
      if head_ready[q] & !full[bank_of(head[q])] & (!picked | q != last_pick) then
        picked := true;
        pick := q;
      end;
    end;
  end;
  if picked then
    alias h : head[pick] do
      assert state[pick][h] = READY "picked a queue whose head is not ready";
      assert !writes_pending(pick, h) "read of a slot with a staged write";
      bank_read := true;
      read_queue := pick;
      read_slot := h;
      read_bank := bank_of(h);
      state[pick][h] := EMPTY;
      last_pick := pick;
      h := (h + 1) % WINDOW;
      count[pick] := count[pick] - 1;
    end;
  end;

  -- Bank writes where no read goes
  for b : bank_t do
    if staged[b] > 0 & !(picked & read_bank = b) then
      alias w : staging[b][0] do
        bank[w.queue][w.slot] := w.word;
      end;
      pop_bank(b);
    else
      assert !full[b] "full staging buffer did not write";
    end;
  end;

  -- Pool write unless a chain read holds the port
  if !chain_read & pool_count > 0 then
    alias w : pool_stage[0] do
      pool[w.entry] := w.word;
    end;
    pop_pool();
  end;

  -- Read data into the release buffer
  if returning then
    assert buffered < RELEASE_DEPTH "read data arrived at a full release buffer";
    buffer[buffered] := returned;
    buffered := buffered + 1;
  end;

  -- Completion input; a fragment waits while pool staging is full
  have_front := false;
  if skid_valid then
    front := skid;
    have_front := true;
  elsif input_valid then
    front := input;
    have_front := true;
  end;
  if have_front then
    if !front.first & start_pool = pool_depth then
      skid_valid := true;
      skid := front;
    else
      skid_valid := false;
      undefine skid;
      accept(front);
    end;
  end;

  -- Ready bits of completions whose last write went this cycle
  for q : queue_t do
    for s : slot_t do
      if state[q][s] = CLOSED then
        if !writes_pending(q, s) then
          state[q][s] := READY;
          set_now[q][s] := true;
        end;
      end;
    end;
  end;

  -- Head-ready and next-head-ready against the head after this cycle
  for q : queue_t do
    if picked & pick = q then
      head_ready[q] := next_ready[q] | set_now[q][head[q]];
      next_ready[q] := state[q][(head[q] + 1) % WINDOW] = READY;
    else
      head_ready[q] := head_ready[q] | set_now[q][head[q]];
      next_ready[q] := next_ready[q] | set_now[q][(head[q] + 1) % WINDOW];
    end;
  end;

  -- Released entry back to the free map
  if freed then
    free[freed_entry] := true;
    credits := credits + 1;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

-- One entry is the depth at which the full-staging and pool hold-back rules
-- are reached at these sizes; two entries is the smallest depth the RTL takes.
ruleset depth : 1..2 do
startstate "after reset"
begin
  stage_depth := depth;
  pool_depth := depth;
  for q : queue_t do
    head[q] := 0;
    count[q] := 0;
    head_ready[q] := false;
    next_ready[q] := false;
    for s : slot_t do
      state[q][s] := EMPTY;
    end;
    expect[q].queue := q;
    expect[q].number := 0;
    expect[q].part := 0;
    undefine expect[q].final;
    last_pick := q;
  end;
  undefine bank;
  undefine staging;
  for b : bank_t do
    staged[b] := 0;
  end;
  undefine pool;
  for e : entry_t do
    free[e] := true;
  end;
  undefine pool_stage;
  pool_count := 0;
  credits := POOL;
  skid_valid := false;
  undefine skid;
  open := false;
  undefine open_queue;
  undefine open_slot;
  undefine kept;
  undefine spare;
  bank_read := false;
  undefine read_queue;
  undefine read_slot;
  pool_read := false;
  undefine read_entry;
  paused := false;
  undefine paused_entry;
  undefine buffer;
  buffered := 0;
  sending := false;
  undefine send_queue;
  undefine send_slot;
  undefine sent;
  owed := false;
  ended := false;
  undefine ended_queue;
end;
end;

-- ============================================================================
-- Grants
-- ============================================================================

-- The grant side only moves the tail and takes credits, so it acts between
-- cycles rather than inside them.
ruleset q : queue_t do
  rule "grant"
    count[q] < WINDOW
    & credits >= RESERVE
  ==>
  begin
    count[q] := count[q] + 1;
    credits := credits - RESERVE;
  end;
end;

-- ============================================================================
-- Cycles
-- ============================================================================

-- An idle output makes rel_ready irrelevant, so it is only explored where a
-- release is waiting or a fragment is owed.
ruleset rel_ready : boolean do
  rule "cycle without a beat"
    rel_ready -> (buffered > 0 | owed)
  ==>
  var b : beat_t;
  begin
    undefine b;
    cycle(false, b, rel_ready);
  end;
end;

ruleset q : queue_t; s : slot_t; last : boolean; rel_ready : boolean do
  rule "cycle with a first beat"
    !skid_valid
    & !sending
    & (rel_ready -> (buffered > 0 | owed))
    & outstanding(q, s)
    & state[q][s] = EMPTY
  ==>
  var b : beat_t;
  begin
    b.first := true;
    b.last := last;
    b.queue := q;
    b.slot := s;
    b.part := 0;
    if !last then
      sending := true;
      send_queue := q;
      send_slot := s;
      sent := 1;
    end;
    cycle(true, b, rel_ready);
  end;
end;

ruleset last : boolean; rel_ready : boolean do
  rule "cycle with a further beat"
    !skid_valid
    & sending
    & (rel_ready -> (buffered > 0 | owed))
    & (last | sent + 1 < MAX_BEATS)
  ==>
  var b : beat_t;
  begin
    b.first := false;
    b.last := last;
    b.queue := send_queue;
    b.slot := send_slot;
    b.part := sent;
    if last then
      sending := false;
      undefine send_queue;
      undefine send_slot;
      undefine sent;
    else
      sent := sent + 1;
    end;
    cycle(true, b, rel_ready);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "registered head-ready matches the ready table"
  forall q : queue_t do
    head_ready[q] = (state[q][head[q]] = READY)
    & next_ready[q] = (state[q][(head[q] + 1) % WINDOW] = READY)
  end;

invariant "reads fit the release buffer"
  buffered + (bank_read ? 1 : 0) + (pool_read ? 1 : 0) <= RELEASE_DEPTH;

function drained() : boolean;
begin
  return buffered = 0
         & !bank_read
         & !pool_read
         & !paused
         & !skid_valid
         & pool_count = 0
         & (forall b : bank_t do staged[b] = 0 end)
         & (forall q : queue_t do count[q] = 0 end);
end;

liveness "every granted number is released" drained();
