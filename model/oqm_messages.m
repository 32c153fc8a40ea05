-- ============================================================================
-- oqm_messages.m  Core table, bank and move pool messages
-- ============================================================================

-- Two scopes share one run. SCOPE_POOL has all three cores and four entries,
-- the least that fills the pool and a bank at once, with ORDERED entries of
-- tags 0 and 2 only and responses that reach the core at once. SCOPE_TYPES has
-- every type and switch kind, and the response queue, with two entries.

const
  BANKS:         2;
  SLOTS:         2;
  TAGS:          3;
  CORES:         3;
  ENTRIES:       4;
  PLACES:        2;
  POOL_MAX:      4;    -- PLACES plus one exchange place per bank
  GRANT_MAX:     2;
  MARK_DEPTH:    1;
  EVENT_DEPTH:   3;
  ADD_DEPTH:     1;
  MOVE_DEPTH:    1;
  TYPES_LIMIT:   2;
  NO_SOURCE:     3;    -- join record source of a work-add

type
  Bank:      0..BANKS-1;
  Tag:       0..TAGS-1;
  Slot:      scalarset(SLOTS);
  Core:      scalarset(CORES);
  Desc:      scalarset(ENTRIES);
  Kind:      enum {ORDERED, ATOMIC, UNTAGGED};
  Source:    0..NO_SOURCE;
  Grants:    0..GRANT_MAX;
  Requests:  0..POOL_MAX;
  Scope:     enum {SCOPE_POOL, SCOPE_TYPES};

  Await:     enum {AWAIT_NONE, AWAIT_HEAD, AWAIT_COMMIT};
  Outbox:    enum {OUT_NONE, OUT_DONE, OUT_SWITCH, OUT_RETYPE};
  MarkOp:    enum {MARK_DONE, MARK_SWITCH, MARK_RETYPE};
  EventKind: enum {EVENT_ADD, EVENT_MOVE, EVENT_HEAD};
  PoolGrant: enum {GRANT_NONE, GRANT_PLACE, GRANT_EXCHANGE};

  -- Core table
  CoreEntry: record
    held:       boolean;
    done_held:  boolean;
    await:      Await;
    outbox:     Outbox;
    slot_known: boolean;
    bank:       Bank;
    slot:       Slot;
    tag:        Tag;
    kind:       Kind;
    desc:       Desc;
    next_tag:   Tag;
    next_kind:  Kind;
  end;

  -- Messages
  Mark: record
    op:    MarkOp;
    slot:  Slot;
    desc:  Desc;
    core:  Core;
    tag:   Tag;
    kind:  Kind;
    bank:  Bank;
    xbank: boolean;
  end;

  Event: record
    kind: EventKind;
    core: Core;
    slot: Slot;
  end;

  Entry: record
    core: Core;
    desc: Desc;
    tag:  Tag;
    kind: Kind;
    bank: Bank;
  end;

  MarkQueue:  record n: 0..MARK_DEPTH;  q: array[0..MARK_DEPTH-1]  of Mark;  end;
  EventQueue: record n: 0..EVENT_DEPTH; q: array[0..EVENT_DEPTH-1] of Event; end;
  EntryQueue: record n: 0..MOVE_DEPTH;  q: array[0..MOVE_DEPTH-1]  of Entry; end;

  -- Bank
  SlotEntry: record
    valid:      boolean;
    done:       boolean;
    switching:  boolean;
    xbank:      boolean;
    head_wait:  boolean;
    head:       boolean;
    next_valid: boolean;
    next:       Slot;
    flow:       Tag;
    kind:       Kind;
    core:       Core;
    desc:       Desc;
  end;

  FlowEntry: record
    valid: boolean;
    tail:  Slot;
  end;

  Target: record
    tag:  Tag;
    kind: Kind;
    bank: Bank;
  end;

  BankState: record
    slot:        array[Slot] of SlotEntry;
    flow:        array[Tag] of FlowEntry;
    target:      array[Core] of Target;
    asked:       boolean;
    slot_asks:   Requests;
    slot_grants: Grants;
  end;

  -- Move pool
  PoolState: record
    n:        0..POOL_MAX;
    entry:    array[0..POOL_MAX-1] of Entry;
    granted:  array[Bank] of PoolGrant;
    exchange: array[Bank] of boolean;
    credit:   array[Bank] of Grants;
  end;

  -- Order record, not hardware
  FlowList: record
    n:    0..ENTRIES;
    desc: array[0..ENTRIES-1] of Desc;
  end;

var
  scope:       Scope;
  core:        array[Core] of CoreEntry;
  response:    array[Core] of boolean;
  free:        array[Desc] of boolean;
  bank:        array[Bank] of BankState;
  pool:        PoolState;

  adds:        array[Bank] of EntryQueue;
  marks:       array[Bank] of MarkQueue;
  events:      array[Bank] of EventQueue;
  move_ask:    array[Bank] of boolean;
  move_grant:  array[Bank] of boolean;
  move_out:    array[Bank] of EntryQueue;
  slot_ask:    array[Bank] of Requests;
  slot_grant:  array[Bank] of Grants;
  move_in:     array[Bank] of EntryQueue;

  order:       array[Tag] of FlowList;
  joining:     array[Tag] of array[Source] of FlowList;
  done_core:   array[Desc] of Core;
  done_order:  array[Desc] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function home(t: Tag): Bank;
begin
  if t = TAGS - 1 then
    return 1;
  end;
  return 0;
end;

function free_slots(b: Bank): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if !bank[b].slot[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function waiting(b: Bank): 0..POOL_MAX;
var n: 0..POOL_MAX;
begin
  n := 0;
  for i := 0 to POOL_MAX - 1 do
    if i < pool.n then
      if pool.entry[i].bank = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function outstanding(): 0..BANKS;
var n: 0..BANKS;
begin
  n := 0;
  for b: Bank do
    if pool.granted[b] != GRANT_NONE then
      n := n + 1;
    end;
  end;
  return n;
end;

function exchanges(): 0..BANKS;
var n: 0..BANKS;
begin
  n := 0;
  for b: Bank do
    if pool.exchange[b] then
      n := n + 1;
    end;
  end;
  return n;
end;

function busy(c: Core): boolean;
begin
  return core[c].held | core[c].await != AWAIT_NONE | response[c];
end;

function in_flight(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for d: Desc do
    if !free[d] then
      n := n + 1;
    end;
  end;
  return n;
end;

function busy_cores(): 0..CORES;
var n: 0..CORES;
begin
  n := 0;
  for c: Core do
    if busy(c) then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure push_event(b: Bank; k: EventKind; c: Core; s: Slot);
begin
  assert events[b].n < EVENT_DEPTH "event queue overflow";
  events[b].q[events[b].n].kind := k;
  events[b].q[events[b].n].core := c;
  if k = EVENT_HEAD then
    undefine events[b].q[events[b].n].slot;
  else
    events[b].q[events[b].n].slot := s;
  end;
  events[b].n := events[b].n + 1;
end;

procedure pop_event(var q: EventQueue);
var i: 0..EVENT_DEPTH;
begin
  i := 1;
  while i < q.n do
    q.q[i - 1] := q.q[i];
    i := i + 1;
  end;
  q.n := q.n - 1;
  undefine q.q[q.n];
end;

procedure pop_entry(var q: EntryQueue);
var i: 0..MOVE_DEPTH;
begin
  i := 1;
  while i < q.n do
    q.q[i - 1] := q.q[i];
    i := i + 1;
  end;
  q.n := q.n - 1;
  undefine q.q[q.n];
end;

procedure push_entry(var q: EntryQueue; e: Entry);
begin
  assert q.n < MOVE_DEPTH "entry queue overflow";
  q.q[q.n] := e;
  q.n := q.n + 1;
end;

-- ============================================================================
-- Order record
-- ============================================================================

procedure note_joining(t: Tag; d: Desc; from: Source);
begin
  joining[t][from].desc[joining[t][from].n] := d;
  joining[t][from].n := joining[t][from].n + 1;
end;

-- An entry joins its flow at the append commit. Work-adds of a tag join in
-- acceptance order, and entries that left one flow for this tag join in the
-- order in which they left.
procedure note_join(t: Tag; d: Desc);
begin
  for from: Source do
    for i := 0 to ENTRIES - 1 do
      if i < joining[t][from].n then
        if joining[t][from].desc[i] = d then
          assert i = 0 "joined out of order";
        end;
      end;
    end;
    if joining[t][from].n > 0 then
      if joining[t][from].desc[0] = d then
        for i := 0 to ENTRIES - 2 do
          if i + 1 < joining[t][from].n then
            joining[t][from].desc[i] := joining[t][from].desc[i + 1];
          end;
        end;
        joining[t][from].n := joining[t][from].n - 1;
        undefine joining[t][from].desc[joining[t][from].n];
      end;
    end;
  end;
  order[t].desc[order[t].n] := d;
  order[t].n := order[t].n + 1;
end;

procedure note_leave(t: Tag; d: Desc);
begin
  assert order[t].n > 0 & order[t].desc[0] = d "left the flow out of order";
  for i := 0 to ENTRIES - 2 do
    if i + 1 < order[t].n then
      order[t].desc[i] := order[t].desc[i + 1];
    end;
  end;
  order[t].n := order[t].n - 1;
  undefine order[t].desc[order[t].n];
end;

-- ============================================================================
-- Core table
-- ============================================================================

procedure clear_core(c: Core);
begin
  undefine core[c];
  core[c].held := false;
  core[c].done_held := false;
  core[c].await := AWAIT_NONE;
  core[c].outbox := OUT_NONE;
  core[c].slot_known := false;
end;

procedure apply_done(c: Core);
begin
  core[c].outbox := OUT_DONE;
  done_core[core[c].desc] := c;
  done_order[core[c].desc] := core[c].kind != UNTAGGED;
end;

-- The crossbar delay is folded into the mark channel, so a mark leaves the
-- outbox as soon as its slot is known and the channel has room.
function can_send(c: Core): boolean;
begin
  return core[c].outbox != OUT_NONE & core[c].slot_known & marks[core[c].bank].n < MARK_DEPTH;
end;

procedure send_mark(c: Core);
var m: Mark;
var b: Bank;
begin
  b := core[c].bank;
  undefine m;
  m.slot := core[c].slot;
  m.desc := core[c].desc;
  m.core := c;
  switch core[c].outbox
  case OUT_DONE:
    m.op := MARK_DONE;
  case OUT_SWITCH:
    m.op := MARK_SWITCH;
    m.tag := core[c].next_tag;
    m.kind := core[c].next_kind;
    if core[c].next_kind = UNTAGGED then
      m.bank := b;
    else
      m.bank := home(core[c].next_tag);
    end;
    m.xbank := m.bank != b;
  case OUT_RETYPE:
    m.op := MARK_RETYPE;
    m.kind := ATOMIC;
  end;
  marks[b].q[marks[b].n] := m;
  marks[b].n := marks[b].n + 1;

  if core[c].outbox = OUT_DONE then
    clear_core(c);
  else
    core[c].outbox := OUT_NONE;
  end;
end;

procedure try_send(c: Core);
begin
  if can_send(c) then
    send_mark(c);
  end;
end;

procedure respond(c: Core);
begin
  assert !response[c] "second response while one is pending";
  response[c] := scope = SCOPE_TYPES;
  core[c].await := AWAIT_NONE;
  if core[c].done_held then
    core[c].done_held := false;
    apply_done(c);
  end;
end;

-- Work-add to the first idle core and free index, which are interchangeable.
-- A core stays busy until its last response has left the cluster queue,
-- because that queue keeps one pending bit per core.
ruleset t: Tag; k: Kind do
  rule "work-add"
    k != UNTAGGED & adds[home(t)].n < ADD_DEPTH &
    (scope = SCOPE_POOL -> k = ORDERED & t != 1) &
    (scope = SCOPE_TYPES -> in_flight() < TYPES_LIMIT & busy_cores() < TYPES_LIMIT) &
    exists c: Core do !busy(c) end & exists d: Desc do free[d] end
  ==>
  var e: Entry;
  var c: Core;
  var d: Desc;
  begin
    for x: Core do
      if !busy(x) then c := x; end;
    end;
    for x: Desc do
      if free[x] then d := x; end;
    end;

    free[d] := false;
    core[c].held := true;
    core[c].bank := home(t);
    core[c].tag := t;
    core[c].kind := k;
    core[c].desc := d;
    if k = ATOMIC then
      core[c].await := AWAIT_HEAD;
    end;

    e.core := c;
    e.desc := d;
    e.tag := t;
    e.kind := k;
    e.bank := home(t);
    push_entry(adds[home(t)], e);
    note_joining(t, d, NO_SOURCE);
  end;
end;

-- DONE
ruleset c: Core do
  rule "core DONE"
    core[c].held & !core[c].done_held & core[c].outbox != OUT_DONE
  ==>
  begin
    if core[c].await != AWAIT_NONE then
      core[c].done_held := true;
    else
      assert core[c].outbox = OUT_NONE "DONE behind another mark";
      apply_done(c);
    end;
    try_send(c);
  end;
end;

-- SWITCH. A switch to UNTAGGED is tried with the entry's own tag only.
ruleset c: Core; t: Tag; k: Kind do
  rule "core SWITCH"
    core[c].held & !core[c].done_held & core[c].outbox = OUT_NONE &
    core[c].await = AWAIT_NONE & !response[c] &
    (k != UNTAGGED | t = core[c].tag) & (scope = SCOPE_POOL -> k = ORDERED & t != 1)
  ==>
  begin
    if t = core[c].tag & k != UNTAGGED & core[c].kind != UNTAGGED then
      if core[c].kind = ORDERED & k = ATOMIC then
        core[c].kind := ATOMIC;
        core[c].await := AWAIT_HEAD;
        core[c].outbox := OUT_RETYPE;
      else
        core[c].kind := k;
        respond(c);
      end;
    else
      core[c].next_tag := t;
      core[c].next_kind := k;
      core[c].await := AWAIT_COMMIT;
      core[c].outbox := OUT_SWITCH;
    end;
    try_send(c);
  end;
end;

ruleset c: Core do
  rule "send mark"
    can_send(c)
  ==>
  begin
    send_mark(c);
  end;
end;

-- Bank events
ruleset b: Bank do
  rule "core table event"
    events[b].n > 0
  ==>
  var ev: Event;
  begin
    ev := events[b].q[0];
    pop_event(events[b]);

    alias ce: core[ev.core] do
      switch ev.kind
      case EVENT_ADD:
        assert ce.held & !ce.slot_known & ce.bank = b "unexpected add commit";
        ce.slot_known := true;
        ce.slot := ev.slot;
      case EVENT_MOVE:
        assert ce.held & ce.await = AWAIT_COMMIT & ce.outbox = OUT_NONE "unexpected move commit";
        ce.bank := b;
        ce.slot := ev.slot;
        ce.tag := ce.next_tag;
        ce.kind := ce.next_kind;
        undefine ce.next_tag;
        undefine ce.next_kind;
        if ce.kind = ATOMIC then
          ce.await := AWAIT_HEAD;
        else
          respond(ev.core);
        end;
      case EVENT_HEAD:
        assert ce.held & ce.await = AWAIT_HEAD & ce.kind = ATOMIC "unexpected head event";
        assert order[ce.tag].n > 0 & order[ce.tag].desc[0] = ce.desc "head event for an entry that is not head";
        respond(ev.core);
      end;
      try_send(ev.core);
    end;
  end;
end;

-- Response delivery
ruleset c: Core do
  rule "core takes response"
    response[c]
  ==>
  begin
    response[c] := false;
  end;
end;

-- ============================================================================
-- Bank
-- ============================================================================

function first_free(b: Bank): Slot;
var f: Slot;
begin
  for s: Slot do
    if !bank[b].slot[s].valid then f := s; end;
  end;
  return f;
end;

-- Append of a slot to the tail of its flow
procedure append(b: Bank; s: Slot; c: Core; d: Desc; t: Tag; k: Kind; ek: EventKind);
begin
  alias bs: bank[b] do
  alias e: bank[b].slot[s] do
    e.valid := true;
    e.done := false;
    e.switching := false;
    undefine e.xbank;
    e.next_valid := false;
    undefine e.next;
    e.core := c;
    e.desc := d;
    e.kind := k;
    if k = UNTAGGED then
      undefine e.flow;
      e.head := true;
    else
      e.flow := t;
      if bs.flow[t].valid then
        bs.slot[bs.flow[t].tail].next_valid := true;
        bs.slot[bs.flow[t].tail].next := s;
        e.head := false;
      else
        bs.flow[t].valid := true;
        e.head := true;
      end;
      bs.flow[t].tail := s;
      note_join(t, d);
    end;
    e.head_wait := k = ATOMIC & !e.head;
    push_event(b, ek, c, s);
    if k = ATOMIC & e.head then
      push_event(b, EVENT_HEAD, c, s);
    end;
  end;
  end;
end;

-- Slot s leaves its flow at the head
procedure leave(b: Bank; s: Slot);
var n: Slot;
begin
  alias bs: bank[b] do
  alias e: bank[b].slot[s] do
    if e.kind != UNTAGGED then
      note_leave(e.flow, e.desc);
      if e.next_valid then
        n := e.next;
        bs.slot[n].head := true;
        if bs.slot[n].head_wait then
          bs.slot[n].head_wait := false;
          push_event(b, EVENT_HEAD, bs.slot[n].core, n);
        end;
      else
        assert bs.flow[e.flow].valid & bs.flow[e.flow].tail = s "flow tail lost";
        bs.flow[e.flow].valid := false;
        undefine bs.flow[e.flow].tail;
      end;
    end;
  end;
  end;
end;

-- Marks from the crossbar
ruleset b: Bank do
  rule "bank mark"
    marks[b].n > 0 & events[b].n < EVENT_DEPTH
  ==>
  var m: Mark;
  begin
    m := marks[b].q[0];
    undefine marks[b].q[0];
    marks[b].n := 0;

    alias e: bank[b].slot[m.slot] do
      assert e.valid "mark for a free slot";
      assert e.desc = m.desc & e.core = m.core "mark for another entry";
      assert !e.done & !e.switching "mark for a finished entry";
      switch m.op
      case MARK_DONE:
        e.done := true;
      case MARK_SWITCH:
        for s: Slot do
          if s != m.slot & bank[b].slot[s].valid then
            assert !(bank[b].slot[s].switching & bank[b].slot[s].core = m.core) "two switches of one core";
          end;
        end;
        e.switching := true;
        e.xbank := m.xbank;
        bank[b].target[m.core].tag := m.tag;
        bank[b].target[m.core].kind := m.kind;
        bank[b].target[m.core].bank := m.bank;
      -- An ATOMIC to ORDERED switch sends no mark, so the slot may still be
      -- ATOMIC here. The head event is owed either way.
      case MARK_RETYPE:
        assert e.kind != UNTAGGED "retype of an UNTAGGED entry";
        e.kind := ATOMIC;
        if e.head then
          push_event(b, EVENT_HEAD, m.core, m.slot);
        else
          e.head_wait := true;
        end;
      end;
    end;
  end;
end;

-- Head-of-list engine: release to egress
ruleset b: Bank; s: Slot do
  rule "release head"
    bank[b].slot[s].valid & bank[b].slot[s].head & bank[b].slot[s].done &
    events[b].n < EVENT_DEPTH
  ==>
  begin
    alias e: bank[b].slot[s] do
      assert e.core = done_core[e.desc] & (e.kind != UNTAGGED) = done_order[e.desc] "egress word differs from the DONE";
      free[e.desc] := true;
      undefine done_core[e.desc];
      undefine done_order[e.desc];
      leave(b, s);
      undefine e;
      e.valid := false;
    end;
  end;
end;

-- Head-of-list engine: switch within the bank. The append pipeline's queue
-- is left to the pipeline model, so leaving and joining are one step here.
ruleset b: Bank; s: Slot do
  rule "relink head"
    bank[b].slot[s].valid & bank[b].slot[s].head & bank[b].slot[s].switching &
    !bank[b].slot[s].xbank & move_in[b].n = 0 & events[b].n < EVENT_DEPTH - 2
  ==>
  var t: Target;
  begin
    alias e: bank[b].slot[s] do
      t := bank[b].target[e.core];
      if e.kind != UNTAGGED & t.kind != UNTAGGED then
        note_joining(t.tag, e.desc, e.flow);
      end;
      leave(b, s);
      undefine bank[b].target[e.core];
      append(b, s, e.core, e.desc, t.tag, t.kind, EVENT_MOVE);
    end;
  end;
end;

-- Move request, raised when the switching entry is head
ruleset b: Bank do
  rule "ask pool"
    !bank[b].asked &
    exists s: Slot do
      bank[b].slot[s].valid & bank[b].slot[s].head & bank[b].slot[s].switching & bank[b].slot[s].xbank
    end
  ==>
  begin
    bank[b].asked := true;
    move_ask[b] := true;
  end;
end;

-- Head-of-list engine: move to another bank as the grant arrives
ruleset b: Bank; s: Slot do
  rule "move head out"
    move_grant[b] & bank[b].slot[s].valid & bank[b].slot[s].head & bank[b].slot[s].switching &
    bank[b].slot[s].xbank & events[b].n < EVENT_DEPTH
  ==>
  var m: Entry;
  var t: Target;
  begin
    assert bank[b].asked "grant without a request";
    move_grant[b] := false;
    bank[b].asked := false;
    alias e: bank[b].slot[s] do
      t := bank[b].target[e.core];
      m.core := e.core;
      m.desc := e.desc;
      m.tag := t.tag;
      m.kind := t.kind;
      m.bank := t.bank;
      push_entry(move_out[b], m);
      if e.kind != UNTAGGED & t.kind != UNTAGGED then
        note_joining(t.tag, e.desc, e.flow);
      end;
      leave(b, s);
      undefine bank[b].target[e.core];
      undefine e;
      e.valid := false;
    end;
  end;
end;

-- Slot requests and grants, one of each for every entry that enters the pool
ruleset b: Bank do
  rule "bank takes slot request"
    slot_ask[b] > 0
  ==>
  begin
    slot_ask[b] := slot_ask[b] - 1;
    bank[b].slot_asks := bank[b].slot_asks + 1;
  end;
end;

ruleset b: Bank do
  rule "grant slot"
    bank[b].slot_asks > 0 & free_slots(b) > bank[b].slot_grants
  ==>
  begin
    assert bank[b].slot_grants < GRANT_MAX "slot grants beyond the bank's slots";
    bank[b].slot_asks := bank[b].slot_asks - 1;
    bank[b].slot_grants := bank[b].slot_grants + 1;
    slot_grant[b] := slot_grant[b] + 1;
  end;
end;

-- Append pipeline, moves in before relinks and work-adds
ruleset b: Bank do
  rule "append move-in"
    move_in[b].n > 0 & events[b].n < EVENT_DEPTH - 1
  ==>
  var m: Entry;
  begin
    assert free_slots(b) > 0 & bank[b].slot_grants > 0 "move-in without a slot grant";
    bank[b].slot_grants := bank[b].slot_grants - 1;
    m := move_in[b].q[0];
    pop_entry(move_in[b]);
    append(b, first_free(b), m.core, m.desc, m.tag, m.kind, EVENT_MOVE);
  end;
end;

ruleset b: Bank do
  rule "append work-add"
    move_in[b].n = 0 & adds[b].n > 0 & free_slots(b) > bank[b].slot_grants &
    bank[b].slot_asks = 0 & events[b].n < EVENT_DEPTH - 1
  ==>
  var m: Entry;
  begin
    m := adds[b].q[0];
    pop_entry(adds[b]);
    append(b, first_free(b), m.core, m.desc, m.tag, m.kind, EVENT_ADD);
  end;
end;

-- ============================================================================
-- Move pool
-- ============================================================================

-- A place if one is free, else an exchange against an entry that waits for
-- this bank. The exchange place of a bank is given back when any entry for that
-- bank leaves the pool, so it is counted per bank and names no entry. A second
-- request of a bank waits until the move of its first grant has arrived.
ruleset b: Bank do
  rule "pool grants move"
    move_ask[b] & pool.granted[b] = GRANT_NONE &
    (pool.n + outstanding() < PLACES + exchanges() | (waiting(b) > 0 & !pool.exchange[b]))
  ==>
  begin
    if pool.n + outstanding() < PLACES + exchanges() then
      pool.granted[b] := GRANT_PLACE;
    else
      pool.granted[b] := GRANT_EXCHANGE;
      pool.exchange[b] := true;
    end;
    move_ask[b] := false;
    move_grant[b] := true;
  end;
end;

ruleset b: Bank do
  rule "pool takes move"
    move_out[b].n > 0
  ==>
  var m: Entry;
  begin
    assert pool.granted[b] != GRANT_NONE "move without a grant";
    assert pool.n < POOL_MAX "move pool overflow";
    m := move_out[b].q[0];
    pop_entry(move_out[b]);
    pool.entry[pool.n] := m;
    pool.n := pool.n + 1;
    pool.granted[b] := GRANT_NONE;
    slot_ask[m.bank] := slot_ask[m.bank] + 1;
  end;
end;

ruleset b: Bank do
  rule "pool takes slot grant"
    slot_grant[b] > 0
  ==>
  begin
    assert pool.credit[b] < GRANT_MAX "slot credit overflow";
    slot_grant[b] := slot_grant[b] - 1;
    pool.credit[b] := pool.credit[b] + 1;
  end;
end;

-- Oldest entry for the bank takes the slot
ruleset b: Bank do
  rule "pool sends move-in"
    pool.credit[b] > 0 & waiting(b) > 0 & move_in[b].n < MOVE_DEPTH
  ==>
  var found: boolean;
  var at: 0..POOL_MAX-1;
  begin
    found := false;
    at := 0;
    for i := 0 to POOL_MAX - 1 do
      if !found & i < pool.n then
        if pool.entry[i].bank = b then
          found := true;
          at := i;
        end;
      end;
    end;
    push_entry(move_in[b], pool.entry[at]);
    for i := 0 to POOL_MAX - 2 do
      if i >= at & i + 1 < pool.n then
        pool.entry[i] := pool.entry[i + 1];
      end;
    end;
    pool.n := pool.n - 1;
    undefine pool.entry[pool.n];
    pool.credit[b] := pool.credit[b] - 1;
    pool.exchange[b] := false;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset sc: Scope do
  startstate
  begin
    undefine core;
    undefine bank;
    undefine pool;
    undefine adds;
    undefine marks;
    undefine events;
    undefine move_out;
    undefine move_in;
    undefine order;
    undefine joining;
    undefine done_core;
    undefine done_order;

    scope := sc;
    for c: Core do
      clear_core(c);
      response[c] := false;
    end;
    for d: Desc do
      free[d] := true;
    end;
    for b: Bank do
      for s: Slot do
        bank[b].slot[s].valid := false;
      end;
      for t: Tag do
        bank[b].flow[t].valid := false;
      end;
      bank[b].asked := false;
      bank[b].slot_asks := 0;
      bank[b].slot_grants := 0;
      adds[b].n := 0;
      marks[b].n := 0;
      events[b].n := 0;
      move_ask[b] := false;
      move_grant[b] := false;
      move_out[b].n := 0;
      slot_ask[b] := 0;
      slot_grant[b] := 0;
      move_in[b].n := 0;
      pool.granted[b] := GRANT_NONE;
      pool.exchange[b] := false;
      pool.credit[b] := 0;
    end;
    pool.n := 0;
    for t: Tag do
      order[t].n := 0;
      for from: Source do
        joining[t][from].n := 0;
      end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Every index that is not free is held in exactly one place
function placed_once(): boolean;
var seen: array[Desc] of 0..ENTRIES+POOL_MAX;
begin
  for d: Desc do
    seen[d] := 0;
  end;
  for b: Bank do
    for s: Slot do
      if bank[b].slot[s].valid then
        seen[bank[b].slot[s].desc] := seen[bank[b].slot[s].desc] + 1;
      end;
    end;
    if adds[b].n > 0 then
      seen[adds[b].q[0].desc] := seen[adds[b].q[0].desc] + 1;
    end;
    if move_out[b].n > 0 then
      seen[move_out[b].q[0].desc] := seen[move_out[b].q[0].desc] + 1;
    end;
    if move_in[b].n > 0 then
      seen[move_in[b].q[0].desc] := seen[move_in[b].q[0].desc] + 1;
    end;
  end;
  for i := 0 to POOL_MAX - 1 do
    if i < pool.n then
      seen[pool.entry[i].desc] := seen[pool.entry[i].desc] + 1;
    end;
  end;
  return forall d: Desc do seen[d] = (free[d] ? 0 : 1) end;
end;

invariant "every entry in exactly one place"
  placed_once();

invariant "core table names the slot that holds its entry"
  forall c: Core do
    (core[c].held & core[c].slot_known & !(core[c].await = AWAIT_COMMIT & core[c].outbox = OUT_NONE))
    ->
    (bank[core[c].bank].slot[core[c].slot].valid &
     bank[core[c].bank].slot[core[c].slot].desc = core[c].desc &
     bank[core[c].bank].slot[core[c].slot].core = c)
  end;

invariant "one entry per core"
  forall c1: Core do forall c2: Core do
    (c1 != c2 & core[c1].held & core[c2].held) -> core[c1].desc != core[c2].desc
  end end;

invariant "one head per flow"
  forall b: Bank do forall s1: Slot do forall s2: Slot do
    (s1 != s2 & bank[b].slot[s1].valid & bank[b].slot[s2].valid &
     bank[b].slot[s1].kind != UNTAGGED & bank[b].slot[s2].kind != UNTAGGED &
     bank[b].slot[s1].head & bank[b].slot[s2].head)
    -> bank[b].slot[s1].flow != bank[b].slot[s2].flow
  end end end;

invariant "pool places"
  pool.n + outstanding() <= PLACES + exchanges();

invariant "exchange backed by a waiting entry"
  forall b: Bank do
    pool.exchange[b] -> waiting(b) > 0
  end;

invariant "one slot request for every entry in the pool"
  forall b: Bank do
    slot_ask[b] + bank[b].slot_asks + slot_grant[b] + pool.credit[b] = waiting(b) &
    bank[b].slot_grants = slot_grant[b] + pool.credit[b] + move_in[b].n
  end;

invariant "slot grants covered by free slots"
  forall b: Bank do
    free_slots(b) >= bank[b].slot_grants
  end;

function idle(): boolean;
begin
  return forall d: Desc do free[d] end &
         forall c: Core do !busy(c) end;
end;

liveness "all work drains" idle();
