-- ============================================================================
-- ore_pipeline.m    Slice pipeline as built, one rule per clock cycle
-- ============================================================================

const
  QUEUES        : 2;
  NUMBERS       : 4;
  WINDOW        : 4;
  BANKS         : 2;
  STAGE_DEPTH   : 2;
  POOL          : 5;
  POOL_STAGE    : 2;
  RESERVE       : 2;
  MAX_BEATS     : 3;
  RELEASE_DEPTH : 3;

type
  queue_t    : scalarset(QUEUES);
  entry_t    : scalarset(POOL);
  number_t   : 0..NUMBERS-1;
  count_t    : 0..WINDOW;
  bank_t     : 0..BANKS-1;
  part_t     : 0..MAX_BEATS-1;
  beats_t    : 0..MAX_BEATS;
  kept_t     : 0..RESERVE;
  credit_t   : 0..POOL;
  stage_t    : 0..STAGE_DEPTH-1;
  staged_t   : 0..STAGE_DEPTH;
  pslot_t    : scalarset(POOL_STAGE);
  buffer_t   : 0..RELEASE_DEPTH-1;
  buffered_t : 0..RELEASE_DEPTH;

  -- Sizes of a run: two numbers a queue on four entries, one number a queue
  -- on five entries, or four single-beat numbers a queue
  layout_t   : enum { TWO_NUMBERS, FIVE_ENTRIES, FOUR_NUMBERS };

  -- Consumer and checker view of a number
  status_t   : enum { WAITING, SENT, CLOSED };

  -- The event stands for its origin, so a release can be traced to its beat
  event_t : record
    queue  : queue_t;
    number : number_t;
    part   : part_t;
    final  : boolean;
  end;

  -- Slot and pool words share one layout, the pointer undefined without flag
  word_t : record
    event   : event_t;
    chained : boolean;
    pointer : entry_t;
  end;

  bank_entry_t : record
    queue  : queue_t;
    number : number_t;
    word   : word_t;
    wait   : boolean;
    tag    : pslot_t;
  end;

  pool_entry_t : record
    entry : entry_t;
    word  : word_t;
  end;

  beat_t : record
    first  : boolean;
    last   : boolean;
    queue  : queue_t;
    number : number_t;
  end;

  release_t : record
    event : event_t;
    more  : boolean;
  end;

  owner_t : record
    held   : boolean;
    queue  : queue_t;
    number : number_t;
    part   : part_t;
  end;

  set_t : record
    valid  : boolean;
    queue  : queue_t;
    number : number_t;
  end;

var
  -- ==========================================================================
  -- Sizes of this run
  -- ==========================================================================
  layout        : layout_t;
  window        : count_t;
  entries       : credit_t;
  beats         : beats_t;
  depth         : 1..STAGE_DEPTH;
  absent        : array [entry_t] of boolean;

  -- ==========================================================================
  -- Sequence allocation
  -- ==========================================================================
  head          : array [queue_t] of number_t;
  count         : array [queue_t] of count_t;
  credits       : credit_t;
  grant_late    : boolean;
  close_late    : kept_t;

  -- ==========================================================================
  -- Stage B and the port context
  -- ==========================================================================
  beat_valid    : boolean;
  beat          : beat_t;
  open          : boolean;
  open_queue    : queue_t;
  open_number   : number_t;
  kept          : kept_t;
  first_entry   : entry_t;
  next_entry    : entry_t;

  -- ==========================================================================
  -- Ready table
  -- ==========================================================================
  ready         : array [queue_t] of array [number_t] of boolean;
  pending       : array [bank_t] of set_t;
  clearing      : set_t;
  head_ready    : array [queue_t] of boolean;
  next_ready    : array [queue_t] of boolean;

  -- ==========================================================================
  -- Slot banks
  -- ==========================================================================
  bank          : array [queue_t] of array [number_t] of word_t;
  staging       : array [bank_t] of array [stage_t] of bank_entry_t;
  staged        : array [bank_t] of staged_t;
  stage_room    : array [bank_t] of boolean;
  forced        : array [bank_t] of boolean;

  -- ==========================================================================
  -- Fragment pool
  -- ==========================================================================
  pool          : array [entry_t] of word_t;
  free          : array [entry_t] of boolean;
  candidate     : boolean;
  candidate_at  : entry_t;
  spare         : boolean;
  spare_at      : entry_t;
  freed         : boolean;
  freed_at      : entry_t;
  pool_stage    : array [pslot_t] of pool_entry_t;
  pool_valid    : array [pslot_t] of boolean;
  pool_out      : pslot_t;
  pool_in       : pslot_t;
  written_late  : array [pslot_t] of boolean;

  -- ==========================================================================
  -- Release walk
  -- ==========================================================================
  last_pick     : queue_t;
  returning     : boolean;
  from_pool     : boolean;
  read_word     : word_t;
  paused        : boolean;
  pause_at      : entry_t;
  pause_event   : event_t;
  buffer        : array [buffer_t] of release_t;
  buffered      : buffered_t;

  -- ==========================================================================
  -- Consumer and checker
  -- ==========================================================================
  status        : array [queue_t] of array [number_t] of status_t;
  owner         : array [entry_t] of owner_t;
  sending       : boolean;
  send_queue    : queue_t;
  send_number   : number_t;
  sent          : beats_t;
  expect        : array [queue_t] of event_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(n : number_t) : bank_t;
begin
  return n % BANKS;
end;

function plus(n : number_t; k : number_t) : number_t;
begin
  return (n + k) % NUMBERS;
end;

function outstanding(q : queue_t; n : number_t) : boolean;
begin
  return (n + NUMBERS - head[q]) % NUMBERS < count[q];
end;

function pending_at(q : queue_t; n : number_t) : boolean;
begin
  return pending[bank_of(n)].valid
         & pending[bank_of(n)].queue = q
         & pending[bank_of(n)].number = n;
end;

-- The two pool staging entries are alike but for their order
function other(s : pslot_t) : pslot_t;
var o : pslot_t;
begin
  for e : pslot_t do
    if e != s then
      o := e;
    end;
  end;
  return o;
end;

function pool_room() : boolean;
begin
  return exists s : pslot_t do !pool_valid[s] end;
end;

-- Stage B holds its beat when a write it needs finds no room or no entry
function stage_b_stall() : boolean;
var link : boolean;
begin
  if !beat_valid then
    return false;
  end;
  if beat.first then
    if beat.last then
      return !stage_room[bank_of(beat.number)];
    end;
    return !spare;
  end;
  link := !beat.last & kept + 1 != RESERVE;
  return (beat.last & !stage_room[bank_of(open_number)])
         | !pool_room()
         | (link & !spare);
end;

function staged_write(q : queue_t; n : number_t) : boolean;
begin
  for i : stage_t do
    if i < staged[bank_of(n)] then
      if staging[bank_of(n)][i].queue = q & staging[bank_of(n)][i].number = n then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure take_owner(e : entry_t; q : queue_t; n : number_t; p : part_t);
begin
  owner[e].held := true;
  owner[e].queue := q;
  owner[e].number := n;
  owner[e].part := p;
end;

function owned_by(e : entry_t; v : event_t) : boolean;
begin
  return owner[e].held
         & owner[e].queue = v.queue
         & owner[e].number = v.number
         & owner[e].part = v.part;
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

-- ============================================================================
-- Number rotation
-- ============================================================================

-- Numbers of a queue are moved back by one bank turn once its head has made
-- one, so heads stay below BANKS. Banks, windows and order are unchanged by
-- the move, and equal states are stored once.
function back(n : number_t) : number_t;
begin
  return (n + NUMBERS - BANKS) % NUMBERS;
end;

procedure back_event(q : queue_t; var v : event_t);
begin
  if !isundefined(v.queue) then
    if v.queue = q then
      v.number := back(v.number);
    end;
  end;
end;

procedure rotate(q : queue_t);
var old_ready  : array [number_t] of boolean;
var old_status : array [number_t] of status_t;
var old_bank   : array [number_t] of word_t;
begin
  head[q] := back(head[q]);
  old_ready := ready[q];
  old_status := status[q];
  old_bank := bank[q];
  for n : number_t do
    ready[q][back(n)] := old_ready[n];
    status[q][back(n)] := old_status[n];
    bank[q][back(n)] := old_bank[n];
    back_event(q, bank[q][back(n)].event);
  end;
  for b : bank_t do
    if pending[b].valid then
      if pending[b].queue = q then
        pending[b].number := back(pending[b].number);
      end;
    end;
    for i : stage_t do
      if i < staged[b] then
        if staging[b][i].queue = q then
          staging[b][i].number := back(staging[b][i].number);
          back_event(q, staging[b][i].word.event);
        end;
      end;
    end;
  end;
  if clearing.valid then
    if clearing.queue = q then
      clearing.number := back(clearing.number);
    end;
  end;
  if beat_valid then
    if beat.first then
      if beat.queue = q then
        beat.number := back(beat.number);
      end;
    end;
  end;
  if open then
    if open_queue = q then
      open_number := back(open_number);
    end;
  end;
  if sending then
    if send_queue = q then
      send_number := back(send_number);
    end;
  end;
  expect[q].number := back(expect[q].number);
  for e : entry_t do
    if owner[e].held then
      if owner[e].queue = q then
        owner[e].number := back(owner[e].number);
      end;
    end;
    back_event(q, pool[e].event);
  end;
  for s : pslot_t do
    if pool_valid[s] then
      back_event(q, pool_stage[s].word.event);
    end;
  end;
  if returning then
    back_event(q, read_word.event);
  end;
  if paused then
    back_event(q, pause_event);
  end;
  for i : buffer_t do
    if i < buffered then
      back_event(q, buffer[i].event);
    end;
  end;
end;

procedure normalize();
begin
  for q : queue_t do
    if head[q] >= BANKS then
      rotate(q);
    end;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(take : boolean; input : beat_t; rel_ready : boolean);
var
  -- walk
  room         : boolean;
  slot_return  : boolean;
  chain_open   : boolean;
  slot_chained : boolean;
  continues    : boolean;
  follow       : boolean;
  chain_start  : boolean;
  possible     : boolean;
  released     : boolean;
  read_at      : entry_t;
  after        : event_t;
  picked       : boolean;
  pick         : queue_t;
  pick_number  : number_t;
  advanced     : boolean;
  fetched      : word_t;
  returned     : release_t;
  left_more    : boolean;
  left_final   : boolean;
  left_queue   : queue_t;
  transferred  : release_t;

  -- stage B
  stall        : boolean;
  proceed      : boolean;
  needs_slot   : boolean;
  needs_alloc  : boolean;
  link         : boolean;
  fragment_number : kept_t;
  slot         : bank_entry_t;
  piece        : pool_entry_t;
  slot_bank    : bank_t;
  close_return : kept_t;
  taken        : entry_t;

  -- pool
  chain_read   : boolean;
  write_go     : boolean;
  write_sure   : boolean;
  written      : array [pslot_t] of boolean;
  found        : boolean;
  search       : entry_t;
  refill       : boolean;

  -- banks and ready table
  bank_write   : array [bank_t] of set_t;
  head_entry   : bank_entry_t;
  set_now      : boolean;
  full         : boolean;
  writable     : boolean;
  h            : number_t;
  new_head     : array [queue_t] of boolean;
  new_next     : array [queue_t] of boolean;
  was_freed    : boolean;
begin
  -- --------------------------------------------------------------------------
  -- Returned read and chain requests, from registers
  -- --------------------------------------------------------------------------
  was_freed    := freed;
  room         := buffered + (returning ? 1 : 0) <= RELEASE_DEPTH - 1;
  slot_return  := returning & !from_pool;
  chain_open   := returning & from_pool;
  slot_chained := slot_return & read_word.chained;
  continues    := returning & read_word.chained;
  -- A returning fragment is followed by a read at its own next pointer. The
  -- read is dropped when the fragment turns out to be the last one.
  follow       := chain_open & room;
  chain_start  := (slot_chained | paused) & room;
  possible     := (slot_return | paused) & room;
  released     := (continues | paused) & room;
  if released then
    if paused then
      read_at := pause_at;
      after := pause_event;
    else
      read_at := read_word.pointer;
      after := read_word.event;
    end;
  end;
  cover "follow read dropped at the end of a chain" follow & !read_word.chained;

  -- --------------------------------------------------------------------------
  -- Queue pick, cancelled by a returning chained slot
  -- --------------------------------------------------------------------------
  -- No pick while a fragment that may link on is returning
  picked := false;
  if room & !paused & !chain_open then
    for q : queue_t do
      if head_ready[q] & !forced[bank_of(head[q])] & (!picked | q != last_pick) then
        picked := true;
        pick := q;
      end;
    end;
  end;
  advanced := picked & !slot_chained;
  if picked then
    pick_number := head[pick];
  end;
  cover "pick cancelled by a chained slot" picked & slot_chained;
  assert !(advanced & released) "bank and pool read issued in one cycle";

  -- --------------------------------------------------------------------------
  -- Stage B
  -- --------------------------------------------------------------------------
  stall := stage_b_stall();
  proceed := beat_valid & !stall;
  cover "beat held for a full pool staging buffer" beat_valid & !beat.first & !pool_room();
  needs_slot := false;
  needs_alloc := false;
  link := false;
  if beat_valid then
    if beat.first then
      assert !open "first beat on an open port";
      needs_slot := beat.last;
      needs_alloc := !beat.last;
      slot_bank := bank_of(beat.number);
    else
      assert open "further beat without an open completion";
      fragment_number := kept + 1;
      link := !beat.last & fragment_number != RESERVE;
      assert beat.last | link "completion longer than its reservation";
      needs_slot := beat.last;
      needs_alloc := link;
      slot_bank := bank_of(open_number);
    end;
  end;
  if proceed & needs_alloc then
    assert spare "allocation without a spare entry";
    taken := spare_at;
  end;

  -- --------------------------------------------------------------------------
  -- Pool port, chain reads first
  -- --------------------------------------------------------------------------
  chain_read := follow | chain_start;
  write_go := pool_valid[pool_out] & !chain_read;
  -- A write that only a returning slot's flag allows is announced a cycle late
  write_sure := pool_valid[pool_out] & !follow & !possible;
  for e : pslot_t do
    written[e] := (write_sure & pool_out = e) | written_late[e];
  end;
  cover "pool write announced a cycle late" write_go & !write_sure;

  -- --------------------------------------------------------------------------
  -- Bank ports, release reads first
  -- --------------------------------------------------------------------------
  for b : bank_t do
    bank_write[b].valid := false;
    if staged[b] > 0 then
      if !staging[b][0].wait & !(picked & bank_of(pick_number) = b) then
        bank_write[b].valid := true;
        bank_write[b].queue := staging[b][0].queue;
        bank_write[b].number := staging[b][0].number;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Release output
  -- --------------------------------------------------------------------------
  left_more := false;
  left_final := false;
  if buffered > 0 & rel_ready then
    transferred := buffer[0];
    pop_release();
    alias v : transferred.event; x : expect[transferred.event.queue] do
      assert v.number = x.number & v.part = x.part "release out of order";
      assert transferred.more = !v.final "more flag disagrees with the completion";
      if transferred.more then
        x.part := x.part + 1;
        left_more := true;
      else
        x.number := plus(x.number, 1);
        x.part := 0;
        left_final := true;
        left_queue := v.queue;
      end;
    end;
  end;

  -- Read data of last cycle into the release buffer
  if returning then
    returned.event := read_word.event;
    returned.more := continues;
    buffer[buffered] := returned;
    buffered := buffered + 1;
  end;

  -- The part after one with more to follow must be there for the next cycle
  if left_more then
    assert buffered > 0 "no part ready while the output is ready";
  end;
  if left_final & buffered > 0 then
    cover "queue released on consecutive cycles"
      buffer[0].event.queue = left_queue & buffer[0].event.part = 0;
  end;

  -- --------------------------------------------------------------------------
  -- Reads of this cycle
  -- --------------------------------------------------------------------------
  if advanced then
    assert !staged_write(pick, pick_number) "bank read of a slot with a staged write";
    assert !isundefined(bank[pick][pick_number].chained) "bank read of an unwritten slot";
    fetched := bank[pick][pick_number];
    assert fetched.event.queue = pick & fetched.event.number = pick_number
           & fetched.event.part = 0 "slot word of another number";
    undefine bank[pick][pick_number];
  elsif released then
    assert !isundefined(pool[read_at].chained) "chain read of an unwritten entry";
    fetched := pool[read_at];
    assert fetched.event.queue = after.queue & fetched.event.number = after.number
           & fetched.event.part = after.part + 1 "chain reached another completion";
    undefine pool[read_at];
  end;
  cover "chain resumed after a pause" released & paused;

  if paused | (continues & !room) then
    cover "chain paused for room" !paused;
    paused := !room;
  end;
  if paused then
    if continues then
      pause_at := read_word.pointer;
      pause_event := read_word.event;
    end;
  else
    undefine pause_at;
    undefine pause_event;
  end;

  returning := advanced | released;
  from_pool := released;
  if advanced | released then
    read_word := fetched;
  else
    undefine read_word;
  end;
  if advanced then
    last_pick := pick;
  end;

  -- --------------------------------------------------------------------------
  -- Free map and spare entry
  -- --------------------------------------------------------------------------
  found := false;
  for e : entry_t do
    if !found & free[e] & !(candidate & candidate_at = e) then
      found := true;
      search := e;
    end;
  end;
  refill := !spare | (proceed & needs_alloc);
  if was_freed then
    free[freed_at] := true;
    undefine owner[freed_at];
    owner[freed_at].held := false;
  end;
  if candidate then
    free[candidate_at] := false;
  end;
  if refill then
    spare := candidate;
    if candidate then
      spare_at := candidate_at;
    else
      undefine spare_at;
    end;
  end;
  if !candidate | refill then
    candidate := found;
    if found then
      candidate_at := search;
    else
      undefine candidate_at;
    end;
  end;
  freed := released;
  if released then
    freed_at := read_at;
  else
    undefine freed_at;
  end;

  -- --------------------------------------------------------------------------
  -- Pool staging
  -- --------------------------------------------------------------------------
  for e : pslot_t do
    written_late[e] := write_go & !write_sure & pool_out = e;
  end;
  if write_go then
    alias w : pool_stage[pool_out] do
      assert isundefined(pool[w.entry].chained) "fragment written over a held word";
      assert owned_by(w.entry, w.word.event) "fragment written to an entry held by another";
      pool[w.entry] := w.word;
    end;
    undefine pool_stage[pool_out];
    pool_valid[pool_out] := false;
    pool_out := other(pool_out);
  end;

  -- --------------------------------------------------------------------------
  -- Stage B writes and context
  -- --------------------------------------------------------------------------
  close_return := 0;
  if proceed then
    if beat.first then
      if beat.last then
        slot.queue := beat.queue;
        slot.number := beat.number;
        slot.word.event.queue := beat.queue;
        slot.word.event.number := beat.number;
        slot.word.event.part := 0;
        slot.word.event.final := true;
        slot.word.chained := false;
        undefine slot.word.pointer;
        slot.wait := false;
        undefine slot.tag;
        status[beat.queue][beat.number] := CLOSED;
        close_return := RESERVE;
      else
        take_owner(taken, beat.queue, beat.number, 1);
        open := true;
        open_queue := beat.queue;
        open_number := beat.number;
        kept := 0;
        first_entry := taken;
        next_entry := taken;
      end;
    else
      piece.entry := next_entry;
      piece.word.event.queue := open_queue;
      piece.word.event.number := open_number;
      piece.word.event.part := fragment_number;
      piece.word.event.final := beat.last;
      piece.word.chained := link;
      if link then
        take_owner(taken, open_queue, open_number, fragment_number + 1);
        piece.word.pointer := taken;
      else
        undefine piece.word.pointer;
      end;
      assert !pool_valid[pool_in] "pool staging overflow";
      pool_stage[pool_in] := piece;
      pool_valid[pool_in] := true;
      if beat.last then
        -- The slot waits in its bank for the last fragment's pool write
        slot.queue := open_queue;
        slot.number := open_number;
        slot.word.event.queue := open_queue;
        slot.word.event.number := open_number;
        slot.word.event.part := 0;
        slot.word.event.final := false;
        slot.word.chained := true;
        slot.word.pointer := first_entry;
        slot.wait := true;
        slot.tag := pool_in;
        status[open_queue][open_number] := CLOSED;
        close_return := RESERVE - fragment_number;
        open := false;
        undefine open_queue;
        undefine open_number;
        undefine kept;
        undefine first_entry;
        undefine next_entry;
      else
        kept := fragment_number;
        next_entry := taken;
      end;
      pool_in := other(pool_in);
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Banks
  -- --------------------------------------------------------------------------
  for b : bank_t do
    if bank_write[b].valid then
      head_entry := staging[b][0];
      bank[head_entry.queue][head_entry.number] := head_entry.word;
      pop_bank(b);
    end;
    for i : stage_t do
      if i < staged[b] then
        if staging[b][i].wait then
          if written[staging[b][i].tag] then
            staging[b][i].wait := false;
            undefine staging[b][i].tag;
          end;
        end;
      end;
    end;
    if proceed & needs_slot & slot_bank = b then
      assert staged[b] < depth "bank staging overflow";
      staging[b][staged[b]] := slot;
      staged[b] := staged[b] + 1;
    end;
    full := staged[b] = depth;
    writable := staged[b] > 0;
    if writable then
      writable := !staging[b][0].wait;
    end;
    cover "bank staging full" full;
    cover "bank write forced ahead of the walk" full & writable;
    cover "bank staging full behind a waiting slot" full & !writable;
    forced[b] := full & writable;
    stage_room[b] := !full | writable;
  end;

  -- --------------------------------------------------------------------------
  -- Ready table
  -- --------------------------------------------------------------------------
  for q : queue_t do
    h := head[q];
    if advanced & pick = q then
      set_now := false;
      for b : bank_t do
        if bank_write[b].valid & bank_write[b].queue = q & bank_write[b].number = plus(h, 1) then
          set_now := true;
        end;
      end;
      new_head[q] := next_ready[q] | set_now;
      set_now := ready[q][plus(h, 2)] | pending_at(q, plus(h, 2));
      for b : bank_t do
        if bank_write[b].valid & bank_write[b].queue = q & bank_write[b].number = plus(h, 2) then
          set_now := true;
        end;
      end;
      new_next[q] := set_now;
    else
      new_head[q] := head_ready[q];
      new_next[q] := next_ready[q];
      for b : bank_t do
        if bank_write[b].valid & bank_write[b].queue = q then
          if bank_write[b].number = h then
            new_head[q] := true;
          end;
          if bank_write[b].number = plus(h, 1) then
            new_next[q] := true;
          end;
        end;
      end;
    end;
  end;
  -- The bit of a released number is cleared a cycle late, and a set wins
  if clearing.valid then
    ready[clearing.queue][clearing.number] := false;
  end;
  for b : bank_t do
    if pending[b].valid then
      ready[pending[b].queue][pending[b].number] := true;
    end;
  end;
  for b : bank_t do
    pending[b] := bank_write[b];
    if !pending[b].valid then
      undefine pending[b].queue;
      undefine pending[b].number;
    end;
  end;
  clearing.valid := advanced;
  if advanced then
    clearing.queue := pick;
    clearing.number := pick_number;
  else
    undefine clearing.queue;
    undefine clearing.number;
  end;
  for q : queue_t do
    head_ready[q] := new_head[q];
    next_ready[q] := new_next[q];
  end;

  -- --------------------------------------------------------------------------
  -- Credits, heads and stage B register
  -- --------------------------------------------------------------------------
  credits := credits + close_late + (was_freed ? 1 : 0) - (grant_late ? RESERVE : 0);
  grant_late := false;
  close_late := close_return;
  if advanced then
    count[pick] := count[pick] - 1;
    head[pick] := plus(pick_number, 1);
    status[pick][pick_number] := WAITING;
  end;

  if take then
    assert !beat_valid | proceed "beat taken while stage B holds one";
    beat := input;
    beat_valid := true;
    if input.first then
      status[input.queue][input.number] := SENT;
    end;
  elsif proceed then
    beat_valid := false;
    undefine beat;
  end;

  normalize();
end;

-- The credit count takes a grant a cycle late
procedure grant_to(q : queue_t);
begin
  count[q] := count[q] + 1;
  grant_late := true;
end;

-- ============================================================================
-- Start state
-- ============================================================================

-- One cycle after reset, with the spare and candidate entries still empty.
-- Layouts with four entries leave one pool entry out of use.
ruleset size : layout_t; unused : entry_t; q : queue_t; s : pslot_t do
startstate "after reset"
begin
  layout := size;
  switch size
  case TWO_NUMBERS:
    window := 2;
    entries := POOL - 1;
    beats := MAX_BEATS;
    depth := STAGE_DEPTH;
  case FIVE_ENTRIES:
    window := 1;
    entries := POOL;
    beats := MAX_BEATS;
    depth := STAGE_DEPTH;
  case FOUR_NUMBERS:
    window := WINDOW;
    entries := POOL - 1;
    beats := 1;
    depth := 1;
  end;
  for r : queue_t do
    head[r] := 0;
    count[r] := 0;
    head_ready[r] := false;
    next_ready[r] := false;
    for n : number_t do
      ready[r][n] := false;
      status[r][n] := WAITING;
    end;
    expect[r].queue := r;
    expect[r].number := 0;
    expect[r].part := 0;
    undefine expect[r].final;
  end;
  last_pick := q;
  credits := entries;
  grant_late := false;
  close_late := 0;

  beat_valid := false;
  undefine beat;
  open := false;
  undefine open_queue;
  undefine open_number;
  undefine kept;
  undefine first_entry;
  undefine next_entry;

  for b : bank_t do
    pending[b].valid := false;
    undefine pending[b].queue;
    undefine pending[b].number;
    staged[b] := 0;
    stage_room[b] := true;
    forced[b] := false;
  end;
  clearing.valid := false;
  undefine clearing.queue;
  undefine clearing.number;
  undefine bank;
  undefine staging;

  undefine pool;
  for e : entry_t do
    absent[e] := entries < POOL & e = unused;
    free[e] := !absent[e];
    owner[e].held := false;
    undefine owner[e].queue;
    undefine owner[e].number;
    undefine owner[e].part;
  end;
  candidate := false;
  undefine candidate_at;
  spare := false;
  undefine spare_at;
  freed := false;
  undefine freed_at;
  undefine pool_stage;
  for e : pslot_t do
    pool_valid[e] := false;
    written_late[e] := false;
  end;
  pool_out := s;
  pool_in := s;

  returning := false;
  from_pool := false;
  undefine read_word;
  paused := false;
  undefine pause_at;
  undefine pause_event;
  undefine buffer;
  buffered := 0;

  sending := false;
  undefine send_queue;
  undefine send_number;
  undefine sent;
end;
end;

-- ============================================================================
-- Cycles
-- ============================================================================

function can_grant(q : queue_t) : boolean;
begin
  return count[q] < window
         & (grant_late ? credits >= 2 * RESERVE : credits >= RESERVE);
end;

-- An idle output makes rel_ready irrelevant, so it is explored only where a
-- release is waiting.
function output_choice(rel_ready : boolean) : boolean;
begin
  return rel_ready -> buffered > 0;
end;

function can_send_first(q : queue_t; n : number_t; last : boolean) : boolean;
begin
  return (last | beats > 1)
         & !sending
         & (!beat_valid | !stage_b_stall())
         & outstanding(q, n)
         & status[q][n] = WAITING;
end;

function can_send_further(last : boolean) : boolean;
begin
  return sending
         & (!beat_valid | !stage_b_stall())
         & (last | sent + 1 < beats);
end;

procedure first_beat(q : queue_t; n : number_t; last : boolean; var b : beat_t);
begin
  b.first := true;
  b.last := last;
  b.queue := q;
  b.number := n;
  if !last then
    sending := true;
    send_queue := q;
    send_number := n;
    sent := 1;
  end;
end;

procedure further_beat(last : boolean; var b : beat_t);
begin
  b.first := false;
  b.last := last;
  undefine b.queue;
  undefine b.number;
  if last then
    sending := false;
    undefine send_queue;
    undefine send_number;
    undefine sent;
  else
    sent := sent + 1;
  end;
end;

ruleset rel_ready : boolean do
  rule "cycle"
    output_choice(rel_ready)
  ==>
  var b : beat_t;
  begin
    undefine b;
    cycle(false, b, rel_ready);
  end;
end;

ruleset g : queue_t; rel_ready : boolean do
  rule "cycle with a grant"
    output_choice(rel_ready) & can_grant(g)
  ==>
  var b : beat_t;
  begin
    undefine b;
    cycle(false, b, rel_ready);
    grant_to(g);
  end;
end;

ruleset q : queue_t; n : number_t; last : boolean; rel_ready : boolean do
  rule "cycle with a first beat"
    output_choice(rel_ready) & can_send_first(q, n, last)
  ==>
  var b : beat_t;
  begin
    first_beat(q, n, last, b);
    cycle(true, b, rel_ready);
  end;
end;

ruleset q : queue_t; n : number_t; last : boolean; g : queue_t; rel_ready : boolean do
  rule "cycle with a first beat and a grant"
    output_choice(rel_ready) & can_send_first(q, n, last) & can_grant(g)
  ==>
  var b : beat_t;
  begin
    first_beat(q, n, last, b);
    cycle(true, b, rel_ready);
    grant_to(g);
  end;
end;

ruleset last : boolean; rel_ready : boolean do
  rule "cycle with a further beat"
    output_choice(rel_ready) & can_send_further(last)
  ==>
  var b : beat_t;
  begin
    further_beat(last, b);
    cycle(true, b, rel_ready);
  end;
end;

ruleset last : boolean; g : queue_t; rel_ready : boolean do
  rule "cycle with a further beat and a grant"
    output_choice(rel_ready) & can_send_further(last) & can_grant(g)
  ==>
  var b : beat_t;
  begin
    further_beat(last, b);
    cycle(true, b, rel_ready);
    grant_to(g);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function written_slot(q : queue_t; n : number_t) : boolean;
begin
  return !isundefined(bank[q][n].chained);
end;

function ready_at(q : queue_t; n : number_t) : boolean;
begin
  return ready[q][n] | pending_at(q, n);
end;

invariant "registered head-ready matches the ready table"
  forall q : queue_t do
    head_ready[q] = ready_at(q, head[q])
    & next_ready[q] = ready_at(q, plus(head[q], 1))
  end;

invariant "ready bits match the written slots"
  forall q : queue_t do
    forall n : number_t do
      (written_slot(q, n) -> ready_at(q, n))
      & (ready_at(q, n) -> (written_slot(q, n)
                            | (clearing.valid & clearing.queue = q & clearing.number = n)))
    end
  end;

invariant "reads fit the release buffer"
  buffered + (returning ? 1 : 0) <= RELEASE_DEPTH;

-- Every entry is free, the candidate, the spare or held by one part
function entries_accounted() : boolean;
var uses : 0..4;
begin
  for e : entry_t do
    uses := 0;
    if free[e] & !(candidate & candidate_at = e) then
      uses := uses + 1;
    end;
    if candidate & candidate_at = e then
      uses := uses + 1;
    end;
    if spare & spare_at = e then
      uses := uses + 1;
    end;
    if owner[e].held then
      uses := uses + 1;
    end;
    if uses != (absent[e] ? 0 : 1) then
      return false;
    end;
  end;
  return true;
end;

invariant "pool ownership" entries_accounted();

-- Credits with the counter's lags, reservations of unclosed numbers and
-- fragments held by closed ones add up to the pool
function credits_agree() : boolean;
var reserved : 0..QUEUES*WINDOW*RESERVE;
var held : 0..POOL;
begin
  reserved := 0;
  for q : queue_t do
    for n : number_t do
      if outstanding(q, n) & status[q][n] != CLOSED then
        reserved := reserved + RESERVE;
      end;
    end;
  end;
  held := 0;
  for e : entry_t do
    if owner[e].held then
      held := held + 1;
    end;
  end;
  if open then
    held := held - (kept + 1);
  end;
  return credits + close_late + reserved + held
         = entries + (grant_late ? RESERVE : 0);
end;

invariant "credits, reservations and held entries agree" credits_agree();

-- From every state, each queue can reach one in which it has released all it
-- was granted or its oldest unreleased part is in the release buffer. A
-- wedged walk, stage or staging entry holds back the queue whose number it
-- holds, so this covers deadlock of the pipeline. An empty pipeline as the
-- goal made the proof too slow for the time limit.
function queue_idle(q : queue_t) : boolean;
begin
  return count[q] = 0 & expect[q].number = head[q] & expect[q].part = 0;
end;

function oldest_waiting(q : queue_t) : boolean;
begin
  return exists i : buffer_t do
    i < buffered
    & buffer[i].event.queue = q
    & buffer[i].event.number = expect[q].number
    & buffer[i].event.part = expect[q].part
  end;
end;

liveness "every queue can release its oldest part"
  forall q : queue_t do queue_idle(q) | oldest_waiting(q) end;
