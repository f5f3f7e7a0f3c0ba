-- ============================================================================
-- ore_messages.m    Grant, completion and release messages of one slice
-- ============================================================================

const
  QUEUES        : 2;
  WINDOW        : 2;
  PORTS         : 2;
  POOL          : 3;
  MAX_BEATS     : 3;
  MAX_RESERVE   : 2;
  REQUEST_DEPTH : 1;

  -- Stands for the register's reset value of 7, the largest reservation.
  RESET_RESERVE : 2;

type
  queue_t    : scalarset(QUEUES);
  slot_t     : 0..WINDOW-1;
  pointer_t  : 0..2*WINDOW-1;
  port_t     : scalarset(PORTS);
  entry_t    : scalarset(POOL);
  beat_t     : 0..MAX_BEATS-1;
  parts_t    : 0..MAX_BEATS;
  reserve_t  : 0..MAX_RESERVE;
  credit_t   : 0..POOL;
  open_t     : 0..QUEUES*WINDOW;
  depth_t    : 0..REQUEST_DEPTH;
  request_t  : 0..REQUEST_DEPTH-1;
  refs_t     : 0..POOL+1;

  scenario_t : enum { CLEAN, FAULTS };
  state_t    : enum { EMPTY, OPEN, READY };
  return_t   : enum { UNUSED, WAITING, SENDING, SENT };

  -- The event payload stands for its origin, so a released event can be
  -- traced back to the beat that carried it.
  event_t : record
    good   : boolean;
    queue  : queue_t;
    number : pointer_t;
    beat   : beat_t;
    final  : boolean;
  end;

  beat_r : record
    port   : port_t;
    first  : boolean;
    last   : boolean;
    queue  : queue_t;
    number : slot_t;
    event  : event_t;
  end;

  slot_r : record
    state    : state_t;
    event    : event_t;
    chained  : boolean;
    fragment : entry_t;
  end;

  entry_r : record
    free  : boolean;
    lost  : boolean;
    event : event_t;
    last  : boolean;
    next  : entry_t;
  end;

  context_r : record
    open   : boolean;
    queue  : queue_t;
    number : slot_t;
    kept   : parts_t;
    spare  : boolean;
    next   : entry_t;
    skip   : boolean;
  end;

  wire_r : record
    busy   : boolean;
    queue  : queue_t;
    number : pointer_t;
    beats  : parts_t;
  end;

  walk_r : record
    active : boolean;
    queue  : queue_t;
    number : pointer_t;
    part   : parts_t;
    next   : entry_t;
  end;

var
  -- ==========================================================================
  -- Slice state
  -- ==========================================================================
  head       : array [queue_t] of pointer_t;
  tail       : array [queue_t] of pointer_t;
  slots      : array [queue_t] of array [slot_t] of slot_r;
  pool       : array [entry_t] of entry_r;
  credits    : credit_t;
  open_count : open_t;
  reserve    : reserve_t;
  adopted    : reserve_t;
  requests   : array [request_t] of queue_t;
  waiting    : depth_t;
  context    : array [port_t] of context_r;
  walk       : walk_r;

  -- ==========================================================================
  -- Environment and checker state
  -- ==========================================================================
  scenario    : scenario_t;
  wire        : array [port_t] of wire_r;
  returned    : array [queue_t] of array [slot_t] of return_t;
  writes_left : 0..1;

-- ============================================================================
-- Window arithmetic
-- ============================================================================

function in_flight(q : queue_t) : 0..2*WINDOW;
begin
  return (tail[q] + 2*WINDOW - head[q]) % (2*WINDOW);
end;

function outstanding(q : queue_t; n : slot_t) : boolean;
begin
  return (n + WINDOW - head[q] % WINDOW) % WINDOW < in_flight(q);
end;

function pointer_of(q : queue_t; n : slot_t) : pointer_t;
begin
  return (head[q] + (n + WINDOW - head[q] % WINDOW) % WINDOW) % (2*WINDOW);
end;

-- ============================================================================
-- Fragment pool
-- ============================================================================

procedure allocate(var e : entry_t);
var found : boolean;
begin
  found := false;
  for i : entry_t do
    if !found & pool[i].free then
      e := i;
      found := true;
    end;
  end;
  assert found "fragment allocation found the pool empty";
  pool[e].free := false;
  pool[e].lost := false;
end;

procedure release_entry(e : entry_t);
begin
  undefine pool[e];
  pool[e].free := true;
  pool[e].lost := false;
  credits := credits + 1;
end;

-- Entries behind a bad pointer stay allocated until a core reset. Their
-- contents are never read again.
procedure strand(first : entry_t);
var e : entry_t;
var done : boolean;
var next : entry_t;
begin
  e := first;
  done := false;
  while !done do
    done := pool[e].last;
    if !done then
      next := pool[e].next;
    end;
    undefine pool[e];
    pool[e].free := false;
    pool[e].lost := true;
    if !done then
      e := next;
    end;
  end;
end;

-- ============================================================================
-- Completion acceptance
-- ============================================================================

procedure finish(p : port_t);
begin
  alias c : context[p] do
    assert !c.spare "entry allocated beyond the last beat";
    credits := credits + adopted - (c.kept - 1);
    open_count := open_count - 1;
    slots[c.queue][c.number].state := READY;
    undefine c;
    c.open := false;
  end;
end;

procedure open_completion(b : beat_r);
var e : entry_t;
begin
  alias s : slots[b.queue][b.number]; c : context[b.port] do
    s.state := OPEN;
    s.event := b.event;
    c.open := true;
    c.queue := b.queue;
    c.number := b.number;
    c.kept := 1;
    c.skip := false;
    if !b.last & adopted > 0 then
      allocate(e);
      s.chained := true;
      s.fragment := e;
      c.spare := true;
      c.next := e;
    else
      s.chained := false;
      c.spare := false;
    end;
    if b.last then
      finish(b.port);
    end;
  end;
end;

procedure add_fragment(b : beat_r);
var e : entry_t;
begin
  alias c : context[b.port] do
    alias entry : pool[c.next] do
      entry.event := b.event;
      c.kept := c.kept + 1;
      c.spare := false;
      if b.last | c.kept > adopted then
        entry.last := true;
      else
        allocate(e);
        entry.last := false;
        entry.next := e;
        c.next := e;
        c.spare := true;
      end;
    end;
    if b.last then
      finish(b.port);
    end;
  end;
end;

-- Classifies one beat by the protocol rules. A discarded beat is counted
-- once, which the model checks as kept = false. A first beat refused on an
-- open port also discards the further beats of its own completion, up to
-- the one carrying last, because they would otherwise join the open chain.
procedure accept(b : beat_r; var kept : boolean);
begin
  alias c : context[b.port] do
    if b.first then
      if c.open then
        kept := false;
        if !b.last then
          c.skip := true;
        end;
      elsif !outstanding(b.queue, b.number) then
        kept := false;
      elsif slots[b.queue][b.number].state != EMPTY then
        kept := false;
      else
        kept := true;
        open_completion(b);
      end;
    else
      if !c.open then
        kept := false;
      elsif c.skip then
        kept := false;
        if b.last then
          c.skip := false;
        end;
      elsif c.kept > adopted then
        kept := false;
        if b.last then
          finish(b.port);
        end;
      else
        assert b.queue = c.queue & b.number = c.number
          "further beat for another number on an open port";
        kept := true;
        add_fragment(b);
      end;
    end;
  end;
end;

procedure deliver(b : beat_r; expect : boolean);
var kept : boolean;
begin
  accept(b, kept);
  assert kept | !expect "beat of a returned completion discarded";
  assert !kept | expect "refused or surplus beat kept";
end;

-- ============================================================================
-- Consumer beats
-- ============================================================================

function can_continue(k : beat_t) : boolean;
begin
  return k + 1 < MAX_BEATS & (scenario = FAULTS | k + 1 <= adopted);
end;

procedure genuine_beat(p : port_t; q : queue_t; number : pointer_t;
                       k : beat_t; last : boolean);
var b : beat_r;
begin
  b.port := p;
  b.first := k = 0;
  b.last := last;
  b.queue := q;
  b.number := number % WINDOW;
  b.event.good := true;
  b.event.queue := q;
  b.event.number := number;
  b.event.beat := k;
  b.event.final := last | k = adopted;
  deliver(b, k <= adopted);
end;

procedure bogus_beat(p : port_t; first : boolean; last : boolean;
                     q : queue_t; n : slot_t);
var b : beat_r;
begin
  b.port := p;
  b.first := first;
  b.last := last;
  b.queue := q;
  b.number := n;
  undefine b.event;
  b.event.good := false;
  deliver(b, false);
end;

-- The slice never reads the number of a beat that meets a closed context.
procedure loose_beat(p : port_t; last : boolean);
var b : beat_r;
begin
  undefine b;
  b.port := p;
  b.first := false;
  b.last := last;
  b.event.good := false;
  deliver(b, false);
end;

-- ============================================================================
-- Release checks
-- ============================================================================

procedure check_part(v : event_t; q : queue_t; number : pointer_t; part : parts_t);
begin
  assert v.good "released event was never returned for a granted number";
  assert v.queue = q "released event belongs to another queue";
  assert v.number = number "released event belongs to another number";
  assert v.beat = part "fragment released out of beat order";
end;

-- ============================================================================
-- Reset
-- ============================================================================

procedure core_reset();
begin
  for q : queue_t do
    head[q] := 0;
    tail[q] := 0;
    for n : slot_t do
      undefine slots[q][n];
      slots[q][n].state := EMPTY;
      returned[q][n] := UNUSED;
    end;
  end;
  for e : entry_t do
    undefine pool[e];
    pool[e].free := true;
    pool[e].lost := false;
  end;
  credits := POOL;
  open_count := 0;
  reserve := RESET_RESERVE;
  adopted := RESET_RESERVE;
  undefine requests;
  waiting := 0;
  for p : port_t do
    undefine context[p];
    context[p].open := false;
  end;
  undefine walk;
  walk.active := false;
end;

-- ============================================================================
-- Start states
-- ============================================================================

ruleset r : reserve_t; budget : 0..1 do
  startstate "clean consumers"
  begin
    core_reset();
    reserve := r;
    adopted := r;
    scenario := CLEAN;
    writes_left := budget;
    for p : port_t do
      undefine wire[p];
      wire[p].busy := false;
    end;
  end;
end;

startstate "faulty consumers and core resets"
begin
  core_reset();
  scenario := FAULTS;
  writes_left := 0;
  for p : port_t do
    undefine wire[p];
    wire[p].busy := false;
  end;
end;

-- ============================================================================
-- Requests and grants
-- ============================================================================

ruleset q : queue_t do
  rule "scheduler requests a number"
    waiting < REQUEST_DEPTH
  ==>
  begin
    requests[waiting] := q;
    waiting := waiting + 1;
  end;
end;

rule "slice grants the oldest request"
  waiting > 0
  & in_flight(requests[0]) < WINDOW
  & credits >= adopted
  & reserve = adopted
==>
var q : queue_t;
begin
  q := requests[0];
  assert returned[q][tail[q] % WINDOW] = UNUSED "granted a slot still in use";
  returned[q][tail[q] % WINDOW] := WAITING;
  tail[q] := (tail[q] + 1) % (2*WINDOW);
  credits := credits - adopted;
  open_count := open_count + 1;
  for i : request_t do
    if i + 1 < waiting then
      requests[i] := requests[i + 1];
    end;
  end;
  waiting := waiting - 1;
  undefine requests[waiting];
end;

-- ============================================================================
-- Completions from consumers
-- ============================================================================

ruleset p : port_t; q : queue_t; n : slot_t; last : boolean do
  rule "consumer returns a first beat"
    !wire[p].busy
    & returned[q][n] = WAITING
    & (last | can_continue(0))
  ==>
  var number : pointer_t;
  begin
    number := pointer_of(q, n);
    genuine_beat(p, q, number, 0, last);
    if last then
      returned[q][n] := SENT;
    else
      returned[q][n] := SENDING;
      wire[p].busy := true;
      wire[p].queue := q;
      wire[p].number := number;
      wire[p].beats := 1;
    end;
  end;
end;

ruleset p : port_t; last : boolean do
  rule "consumer returns a further beat"
    wire[p].busy
    & (last | can_continue(wire[p].beats))
  ==>
  begin
    alias w : wire[p] do
      genuine_beat(p, w.queue, w.number, w.beats, last);
      if last then
        returned[w.queue][w.number % WINDOW] := SENT;
        undefine w;
        w.busy := false;
      else
        w.beats := w.beats + 1;
      end;
    end;
  end;
end;

-- ============================================================================
-- Faulty consumers
-- ============================================================================

-- A refused completion meets only its own port's context, which stays
-- closed or discarding until its last beat. Its beats are therefore sent in
-- one step, which changes no verdict and keeps the state space small.
procedure refused_completion(p : port_t; q : queue_t; n : slot_t; beats : parts_t);
var sent : parts_t;
begin
  bogus_beat(p, true, beats = 1, q, n);
  sent := 1;
  while sent < beats do
    sent := sent + 1;
    bogus_beat(p, false, sent = beats, q, n);
  end;
end;

-- Only first beats that the slice can tell from a genuine return are sent.
-- A first beat for an outstanding number that has not been received is
-- indistinguishable from its genuine return.
-- One beat and the longest completion between them carry every kind of
-- refused beat.
ruleset p : port_t; q : queue_t; n : slot_t; beats : 1..MAX_BEATS do
  rule "faulty consumer sends a duplicate or unknown number"
    scenario = FAULTS
    & (beats = 1 | beats = MAX_BEATS)
    & !wire[p].busy
    & (!outstanding(q, n) | slots[q][n].state != EMPTY)
  ==>
  begin
    cover "duplicate refused before ready"
      outstanding(q, n) & slots[q][n].state = OPEN;
    refused_completion(p, q, n, beats);
  end;
end;

ruleset p : port_t; last : boolean do
  rule "faulty consumer sends a further beat on an idle port"
    scenario = FAULTS
    & !wire[p].busy
  ==>
  begin
    loose_beat(p, last);
  end;
end;

-- The intruder carries the open number (other = the open queue) or a
-- number of the other queue.
ruleset p : port_t; other : queue_t; beats : 1..MAX_BEATS do
  rule "faulty consumer sends a completion inside an open one"
    scenario = FAULTS
    & (beats = 1 | beats = MAX_BEATS)
    & wire[p].busy
  ==>
  begin
    cover "intruder inside an open completion" beats > 1;
    refused_completion(p, other, wire[p].number % WINDOW, beats);
  end;
end;

-- ============================================================================
-- Storage and release
-- ============================================================================

ruleset q : queue_t; bad_pointer : boolean do
  rule "walk releases the slot at the head"
    !walk.active
    & slots[q][head[q] % WINDOW].state = READY
    & (!bad_pointer | scenario = FAULTS & slots[q][head[q] % WINDOW].chained)
  ==>
  begin
    alias s : slots[q][head[q] % WINDOW] do
      assert returned[q][head[q] % WINDOW] = SENT "released before its last beat was returned";
      check_part(s.event, q, head[q], 0);
      if s.chained & !bad_pointer then
        walk.active := true;
        walk.queue := q;
        walk.number := head[q];
        walk.part := 1;
        walk.next := s.fragment;
      elsif bad_pointer then
        strand(s.fragment);
      else
        assert s.event.final "chain ended before the last kept beat";
      end;
      undefine s;
      s.state := EMPTY;
    end;
    returned[q][head[q] % WINDOW] := UNUSED;
    head[q] := (head[q] + 1) % (2*WINDOW);
  end;
end;

ruleset bad_pointer : boolean do
  rule "walk releases the next fragment"
    walk.active
    & (!bad_pointer | scenario = FAULTS & !pool[walk.next].last)
  ==>
  var e : entry_t;
  begin
    e := walk.next;
    check_part(pool[e].event, walk.queue, walk.number, walk.part);
    if pool[e].last then
      assert pool[e].event.final "chain ended before the last kept beat";
      undefine walk;
      walk.active := false;
    elsif bad_pointer then
      strand(pool[e].next);
      undefine walk;
      walk.active := false;
    else
      walk.next := pool[e].next;
      walk.part := walk.part + 1;
    end;
    release_entry(e);
  end;
end;

-- ============================================================================
-- Registers and reset
-- ============================================================================

ruleset v : reserve_t do
  rule "FRAG_RESERVE written"
    (scenario = FAULTS | writes_left > 0)
    & v != reserve
  ==>
  begin
    reserve := v;
    writes_left := 0;
  end;
end;

rule "slice adopts FRAG_RESERVE"
  reserve != adopted
  & open_count = 0
==>
begin
  cover "reserve adopted after a wait" credits < POOL;
  adopted := reserve;
end;

-- A completion cut by the reset goes on with its remaining beats, which
-- reach the port before anything else does.
ruleset stale : 0..MAX_BEATS-1 do
  rule "core reset"
    scenario = FAULTS
  ==>
  var sent : parts_t;
  begin
    core_reset();
    for p : port_t do
      alias w : wire[p] do
        if w.busy & w.beats + stale <= MAX_BEATS then
          sent := 0;
          while sent < stale do
            sent := sent + 1;
            loose_beat(p, sent = stale);
          end;
        end;
        undefine w;
        w.busy := false;
      end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function follow(var refs : array [entry_t] of refs_t; first : entry_t) : boolean;
var e : entry_t;
var done : boolean;
var steps : refs_t;
begin
  e := first;
  done := false;
  steps := 0;
  while !done do
    if pool[e].free | pool[e].lost | steps = POOL then
      return false;
    end;
    refs[e] := refs[e] + 1;
    steps := steps + 1;
    if isundefined(pool[e].last) then
      done := true;
    elsif pool[e].last then
      done := true;
    else
      e := pool[e].next;
    end;
  end;
  return true;
end;

-- Every entry is free or in exactly one chain, an unwritten entry is the
-- spare of an open completion, and only a pointer parity error strands an
-- entry outside every chain.
function pool_owned() : boolean;
var refs : array [entry_t] of refs_t;
begin
  for e : entry_t do
    refs[e] := 0;
  end;
  for q : queue_t do
    for n : slot_t do
      if slots[q][n].state != EMPTY & slots[q][n].chained then
        if !follow(refs, slots[q][n].fragment) then
          return false;
        end;
      end;
    end;
  end;
  if walk.active then
    if !follow(refs, walk.next) then
      return false;
    end;
  end;
  for e : entry_t do
    if pool[e].free | pool[e].lost then
      if refs[e] != 0 then
        return false;
      end;
    elsif refs[e] != 1 then
      return false;
    elsif isundefined(pool[e].last) then
      if !exists p : port_t do
           context[p].open & context[p].spare & context[p].next = e
         end then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Credits, free entries, open numbers and contexts agree.
function accounts_agree() : boolean;
var held : 0..QUEUES*WINDOW*MAX_RESERVE + POOL;
var free : credit_t;
var open : open_t;
var owners : 0..PORTS;
begin
  free := 0;
  for e : entry_t do
    if pool[e].free then
      free := free + 1;
    end;
  end;
  if credits > free then
    return false;
  end;

  open := 0;
  for q : queue_t do
    for n : slot_t do
      if slots[q][n].state != EMPTY & !outstanding(q, n) then
        return false;
      end;
      if outstanding(q, n) & slots[q][n].state != READY then
        open := open + 1;
      end;
      owners := 0;
      for p : port_t do
        if context[p].open then
          if context[p].queue = q & context[p].number = n then
            owners := owners + 1;
          end;
        end;
      end;
      if owners != (slots[q][n].state = OPEN ? 1 : 0) then
        return false;
      end;
    end;
  end;
  if open != open_count then
    return false;
  end;

  held := open_count * adopted + POOL - free;
  for p : port_t do
    if context[p].open then
      held := held - (context[p].kept - 1);
      if context[p].spare then
        held := held - 1;
      end;
    end;
  end;
  return credits + held = POOL;
end;

function drained() : boolean;
begin
  return waiting = 0
         & !walk.active
         & reserve = adopted
         & forall q : queue_t do head[q] = tail[q] end;
end;

invariant "pool ownership" pool_owned();
invariant "credits, entries and open numbers agree" accounts_agree();

liveness "clean consumers drain every grant" scenario = FAULTS | drained();
