-- ============================================================================
-- axi_protocol.m
-- Write-back and fill messages through the AXI arbiter
-- ============================================================================

const
  REQUESTERS    : 2;
  ADDRESSES     : 2;
  VALUES        : 2;
  BEATS         : 2;
  EVICT_DEPTH   : 2;
  QUEUE_DEPTH   : 2;
  L2_DEPTH      : 2;

  -- Set to true by make model-faults only. A requester then reads a line
  -- while its write-back still waits for B.
  READ_BEFORE_B : false;

type
  Requester  : scalarset(REQUESTERS);
  Address    : scalarset(ADDRESSES);
  Value      : 0..VALUES-1;
  Beat       : 0..BEATS-1;
  BeatCount  : 0..BEATS;
  EvictIndex : 0..EVICT_DEPTH-1;
  EvictCount : 0..EVICT_DEPTH;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  L2Index    : 0..L2_DEPTH-1;
  L2Count    : 0..L2_DEPTH;

  -- --------------------------------------------------------------------------
  -- Requester tables
  -- --------------------------------------------------------------------------
  LineState : enum { LineInvalid, LineFilling, LineClean, LineDirty };

  CacheLine : record
    state   : LineState;
    address : Address;
    data    : Value;
  end;

  -- Entry 0 is the oldest eviction. Sent means every beat is in the request queue.
  EvictState : enum { EvictQueued, EvictSent };

  EvictEntry : record
    state   : EvictState;
    address : Address;
    data    : Value;
    pushed  : BeatCount;
  end;

  FillState : enum { FillIdle, FillWaiting };

  FillBuffer : record
    state    : FillState;
    address  : Address;
    received : BeatCount;
    data     : Value;
  end;

  MessageKind : enum { ReadRequest, WriteBeat };

  Message : record
    kind    : MessageKind;
    address : Address;
    beat    : Beat;
    data    : Value;
  end;

  RequesterState : record
    line        : CacheLine;
    evict       : array [EvictIndex] of EvictEntry;
    evict_count : EvictCount;
    fill        : FillBuffer;
    queue       : array [QueueIndex] of Message;
    queue_count : QueueCount;
  end;

  -- --------------------------------------------------------------------------
  -- L2 transactions and response flops
  -- --------------------------------------------------------------------------
  TransactionKind : enum { ReadTransaction, WriteTransaction };

  Transaction : record
    kind    : TransactionKind;
    id      : Requester;
    address : Address;
    beats   : BeatCount;
    data    : Value;
  end;

  ReadBeat : record
    valid   : boolean;
    id      : Requester;
    address : Address;
    last    : boolean;
    data    : Value;
  end;

  WriteResponse : record
    valid : boolean;
    id    : Requester;
  end;

var
  requester : array [Requester] of RequesterState;
  l2        : array [L2Index] of Transaction;
  l2_count  : L2Count;
  memory    : array [Requester] of array [Address] of Value;
  r_flop    : ReadBeat;
  b_flop    : WriteResponse;
  w_locked  : boolean;
  w_owner   : Requester;
  newest    : array [Requester] of array [Address] of Value;

-- ============================================================================
-- Queue helpers
-- ============================================================================

procedure push_message(r : Requester; kind : MessageKind; address : Address;
                       beat : Beat; data : Value);
begin
  alias q : requester[r] do
    assert q.queue_count < QUEUE_DEPTH "request queue overflow";
    q.queue[q.queue_count].kind    := kind;
    q.queue[q.queue_count].address := address;
    q.queue[q.queue_count].beat    := beat;
    if kind = WriteBeat then
      q.queue[q.queue_count].data := data;
    end;
    q.queue_count := q.queue_count + 1;
  end;
end;

procedure pop_message(r : Requester);
begin
  alias q : requester[r] do
    for i : QueueIndex do
      if i + 1 < q.queue_count then
        q.queue[i] := q.queue[i + 1];
      end;
    end;
    q.queue_count := q.queue_count - 1;
    undefine q.queue[q.queue_count];
  end;
end;

procedure pop_evict(r : Requester);
begin
  alias q : requester[r] do
    for i : EvictIndex do
      if i + 1 < q.evict_count then
        q.evict[i] := q.evict[i + 1];
      end;
    end;
    q.evict_count := q.evict_count - 1;
    undefine q.evict[q.evict_count];
  end;
end;

procedure remove_transaction(index : L2Index);
begin
  for i : L2Index do
    if i >= index & i + 1 < l2_count then
      l2[i] := l2[i + 1];
    end;
  end;
  l2_count := l2_count - 1;
  undefine l2[l2_count];
end;

function evict_holds(r : Requester; a : Address) : boolean;
begin
  for i : EvictIndex do
    if i < requester[r].evict_count & requester[r].evict[i].address = a then
      return true;
    end;
  end;
  return false;
end;

function evict_data(r : Requester; a : Address) : Value;
var
  found : Value;
begin
  for i : EvictIndex do
    if i < requester[r].evict_count & requester[r].evict[i].address = a then
      found := requester[r].evict[i].data;
    end;
  end;
  return found;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for r : Requester do
    undefine requester[r];
    requester[r].line.state  := LineInvalid;
    requester[r].evict_count := 0;
    requester[r].fill.state  := FillIdle;
    requester[r].queue_count := 0;
    for a : Address do
      memory[r][a] := 0;
      newest[r][a] := 0;
    end;
  end;
  undefine l2;
  l2_count := 0;
  undefine r_flop;
  r_flop.valid := false;
  undefine b_flop;
  b_flop.valid := false;
  w_locked := false;
  undefine w_owner;
end;

-- ============================================================================
-- Requester
-- ============================================================================

ruleset r : Requester; v : Value do
  rule "blend into a resident line"
    requester[r].line.state = LineClean | requester[r].line.state = LineDirty
  ==>
  begin
    alias line : requester[r].line do
      assert line.data = newest[r][line.address] "blend read a stale value";
      line.state := LineDirty;
      line.data  := v;
      newest[r][line.address] := v;
    end;
  end;
end;

ruleset r : Requester do
  rule "drop a clean line"
    requester[r].line.state = LineClean
  ==>
  begin
    undefine requester[r].line;
    requester[r].line.state := LineInvalid;
  end;
end;

-- A second write of one line waits for the first one's B.
ruleset r : Requester do
  rule "evict a dirty line"
    requester[r].line.state = LineDirty
    & requester[r].evict_count < EVICT_DEPTH
    & !evict_holds(r, requester[r].line.address)
  ==>
  begin
    alias q : requester[r] do
      q.evict[q.evict_count].state   := EvictQueued;
      q.evict[q.evict_count].address := q.line.address;
      q.evict[q.evict_count].data    := q.line.data;
      q.evict[q.evict_count].pushed  := 0;
      q.evict_count := q.evict_count + 1;
      undefine q.line;
      q.line.state := LineInvalid;
    end;
  end;
end;

-- Serving from the eviction buffer keeps the line clean, because its
-- write-back is already on the way.
ruleset r : Requester; a : Address do
  rule "serve a miss from the eviction buffer"
    requester[r].line.state = LineInvalid
    & requester[r].fill.state = FillIdle
    & evict_holds(r, a)
    & !READ_BEFORE_B
  ==>
  begin
    alias line : requester[r].line do
      line.state   := LineClean;
      line.address := a;
      line.data    := evict_data(r, a);
    end;
  end;
end;

-- The fill buffer is reserved at issue, so read data is never refused.
ruleset r : Requester; a : Address do
  rule "issue a fill"
    requester[r].line.state = LineInvalid
    & requester[r].fill.state = FillIdle
    & requester[r].queue_count < QUEUE_DEPTH
    & (READ_BEFORE_B | !evict_holds(r, a))
  ==>
  begin
    alias q : requester[r] do
      q.line.state   := LineFilling;
      q.line.address := a;
      q.fill.state    := FillWaiting;
      q.fill.address  := a;
      q.fill.received := 0;
      push_message(r, ReadRequest, a, 0, 0);
    end;
  end;
end;

ruleset r : Requester do
  rule "install a fill"
    requester[r].fill.state = FillWaiting
    & requester[r].fill.received = BEATS
  ==>
  begin
    alias q : requester[r] do
      assert q.line.state = LineFilling & q.line.address = q.fill.address
        "fill finished without its line";
      assert q.fill.data = newest[r][q.fill.address] "fill returned a stale value";
      q.line.state := LineClean;
      q.line.data  := q.fill.data;
      undefine q.fill;
      q.fill.state := FillIdle;
    end;
  end;
end;

-- Only the oldest eviction that is not yet fully queued may push a beat.
ruleset r : Requester; i : EvictIndex do
  rule "queue a write-back beat"
    i < requester[r].evict_count
    & requester[r].evict[i].state = EvictQueued
    & (i = 0 | requester[r].evict[i - 1].state = EvictSent)
    & requester[r].queue_count < QUEUE_DEPTH
  ==>
  begin
    alias e : requester[r].evict[i] do
      push_message(r, WriteBeat, e.address, e.pushed, e.data);
      e.pushed := e.pushed + 1;
      if e.pushed = BEATS then
        e.state := EvictSent;
      end;
    end;
  end;
end;

-- ============================================================================
-- Arbiter, request side
-- ============================================================================

-- Every requester may win, which covers every round-robin order.
ruleset r : Requester do
  rule "arbiter forwards a read request"
    requester[r].queue_count > 0
    & requester[r].queue[0].kind = ReadRequest
    & l2_count < L2_DEPTH
  ==>
  begin
    l2[l2_count].kind    := ReadTransaction;
    l2[l2_count].id      := r;
    l2[l2_count].address := requester[r].queue[0].address;
    l2[l2_count].beats   := 0;
    l2_count := l2_count + 1;
    pop_message(r);
  end;
end;

-- AXI4 has no write interleaving, so the data multiplexer stays with one
-- requester from its first beat to its last.
ruleset r : Requester do
  rule "arbiter forwards a write beat"
    requester[r].queue_count > 0
    & requester[r].queue[0].kind = WriteBeat
    & (w_locked -> w_owner = r)
    & (requester[r].queue[0].beat = 0 -> l2_count < L2_DEPTH)
  ==>
  var
    found : boolean;
  begin
    alias m : requester[r].queue[0] do
      if m.beat = 0 then
        assert !w_locked "write beat 0 while a burst is open";
        l2[l2_count].kind    := WriteTransaction;
        l2[l2_count].id      := r;
        l2[l2_count].address := m.address;
        l2[l2_count].beats   := 1;
        l2[l2_count].data    := m.data;
        l2_count := l2_count + 1;
        w_locked := true;
        w_owner  := r;
      else
        found := false;
        for i : L2Index do
          if i < l2_count & !found then
            if l2[i].kind = WriteTransaction & l2[i].id = r & l2[i].beats = m.beat then
              assert l2[i].address = m.address "write beat of another burst";
              assert l2[i].data = m.data "write beats disagree";
              l2[i].beats := l2[i].beats + 1;
              found := true;
            end;
          end;
        end;
        if !found then
          error "write beat without an open burst";
        end;
      end;
      if m.beat = BEATS - 1 then
        w_locked := false;
        undefine w_owner;
      end;
    end;
    pop_message(r);
  end;
end;

-- ============================================================================
-- L2
-- ============================================================================

-- Writes of one ID complete in order. Reads may pass older writes of
-- other IDs, which AXI allows.
ruleset i : L2Index do
  rule "L2 completes a write"
    i < l2_count
    & l2[i].kind = WriteTransaction
    & l2[i].beats = BEATS
    & !b_flop.valid
    & !(exists j : L2Index do
          j < i & l2[j].kind = WriteTransaction & l2[j].id = l2[i].id
        end)
  ==>
  begin
    memory[l2[i].id][l2[i].address] := l2[i].data;
    b_flop.valid := true;
    b_flop.id    := l2[i].id;
    remove_transaction(i);
  end;
end;

-- Read data of different IDs may interleave beat by beat.
ruleset i : L2Index do
  rule "L2 sends a read beat"
    i < l2_count
    & l2[i].kind = ReadTransaction
    & !r_flop.valid
  ==>
  begin
    if l2[i].beats = 0 then
      l2[i].data := memory[l2[i].id][l2[i].address];
    end;
    r_flop.valid   := true;
    r_flop.id      := l2[i].id;
    r_flop.address := l2[i].address;
    r_flop.data    := l2[i].data;
    l2[i].beats := l2[i].beats + 1;
    r_flop.last := l2[i].beats = BEATS;
    if r_flop.last then
      remove_transaction(i);
    end;
  end;
end;

-- ============================================================================
-- Arbiter, response side
-- ============================================================================

rule "arbiter steers a read beat"
  r_flop.valid
==>
begin
  alias f : requester[r_flop.id].fill do
    if f.state != FillWaiting | f.address != r_flop.address | f.received = BEATS then
      error "read beat that no fill buffer expects";
    end;
    if f.received = 0 then
      f.data := r_flop.data;
    else
      assert f.data = r_flop.data "read beats of one burst disagree";
    end;
    f.received := f.received + 1;
    assert (f.received = BEATS) = r_flop.last "RLAST on the wrong beat";
  end;
  undefine r_flop;
  r_flop.valid := false;
end;

rule "arbiter steers a write response"
  b_flop.valid
==>
begin
  alias q : requester[b_flop.id] do
    if q.evict_count = 0 then
      error "B with no write-back outstanding";
    end;
    if q.evict[0].state != EvictSent then
      error "B before the oldest write-back was sent";
    end;
    pop_evict(b_flop.id);
  end;
  undefine b_flop;
  b_flop.valid := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Ownership: the newest value of a line is held, in this order of
-- precedence, by a dirty line, the youngest eviction of it, or the L2.
invariant "dirty line holds the newest value"
  forall r : Requester do
    requester[r].line.state = LineDirty
      -> requester[r].line.data = newest[r][requester[r].line.address]
  end;

invariant "clean line holds the newest value"
  forall r : Requester do
    requester[r].line.state = LineClean
      -> requester[r].line.data = newest[r][requester[r].line.address]
  end;

invariant "one write-back in flight per line"
  forall r : Requester do
    forall i : EvictIndex do
      forall j : EvictIndex do
        (i < j & j < requester[r].evict_count)
          -> requester[r].evict[i].address != requester[r].evict[j].address
      end
    end
  end;

invariant "eviction without a dirty line holds the newest value"
  forall r : Requester do
    forall i : EvictIndex do
    (i < requester[r].evict_count
     & !(requester[r].line.state = LineDirty
         & requester[r].line.address = requester[r].evict[i].address))
      -> requester[r].evict[i].data = newest[r][requester[r].evict[i].address]
    end
  end;

invariant "L2 holds the newest value of every unowned line"
  forall r : Requester do
    forall a : Address do
      (!(requester[r].line.state = LineDirty & requester[r].line.address = a)
       & !evict_holds(r, a))
        -> memory[r][a] = newest[r][a]
    end
  end;

-- Deadlock: from every reachable state the system can drain.
liveness "every transaction can finish"
  l2_count = 0 & !r_flop.valid & !b_flop.valid
  & forall r : Requester do
      requester[r].evict_count = 0 & requester[r].fill.state = FillIdle
      & requester[r].queue_count = 0
    end;
