-- ============================================================================
-- oqm_messages.m  Core table, bank and move pool messages
-- ============================================================================

-- The model runs in three scopes. SCOPE_POOL has both cores and four
-- entries, the least that fills both banks and the pool at once, with ORDERED
-- entries of tags 0 and 2 only and responses that reach the core at once.
-- SCOPE_TYPES has every type and switch kind, and the response queue, with
-- two entries. SCOPE_EXCHANGE is run with two shared places and three cores,
-- the least that holds two entries of one flow in the pool while the target
-- bank is full and one of its entries waits for its own move. It has ORDERED
-- entries only, tag 0 in bank 0 and tags 1 and 2 in bank 1, so that bank 1
-- can release one flow's head while another flow's head waits for a grant.

const
  SCOPE_RUN:     0;    -- 0 SCOPE_POOL, 1 SCOPE_TYPES, 2 SCOPE_EXCHANGE
  BANKS:         2;
  SLOTS:         2;
  TAGS:          3;
  CORES:         2;
  ENTRIES:       4;
  SHARED:        1;    -- shared pool places
  STORES:        SHARED + BANKS;    -- one exchange place per bank
  MOVE_CREDITS:  2;    -- slots a bank keeps for moves in
  GRANT_CAP:     2;    -- grants held plus requests outstanding, per bank
  MARK_DEPTH:    1;
  EVENT_DEPTH:   3;
  ADD_DEPTH:     1;
  MOVE_DEPTH:    2;
  TYPES_LIMIT:   2;
  NO_SOURCE:     3;    -- join record source of a work-add

  -- Move-in credit rule. CREDITS_STANDING: the bank keeps MOVE_CREDITS slots
  -- granted whether or not the pool holds entries for it. CREDITS_ASKED: the
  -- bank grants only while it sees mi_req, and the pool returns credits that
  -- no waiting entry needs.
  CREDITS_STANDING: 0;
  CREDITS_ASKED:    1;
  CREDIT_RULE:      CREDITS_STANDING;
  MI_REQ_LAG:       true;    -- the bank sees mi_req late, else at once

  -- Rule broken on purpose to see a check fail. FAULT_EARLY_FREE: a bank
  -- sends a move out without a grant. FAULT_NO_EXCHANGE: the pool never
  -- grants an exchange. FAULT_RESERVE_BY_ENTRY: an exchange reserves the
  -- slot it frees for the oldest entry waiting at the grant, by name, and
  -- every other slot goes to the oldest entry not named.
  FAULT_NONE:             0;
  FAULT_EARLY_FREE:       1;
  FAULT_NO_EXCHANGE:      2;
  FAULT_RESERVE_BY_ENTRY: 3;
  FAULT:             FAULT_NONE;

type
  Bank:      0..BANKS-1;
  Tag:       0..TAGS-1;
  Slot:      scalarset(SLOTS);
  Core:      scalarset(CORES);
  Desc:      scalarset(ENTRIES);
  Kind:      enum {ORDERED, ATOMIC, UNTAGGED};
  Source:    0..NO_SOURCE;
  Pulses:    0..GRANT_CAP;
  Credits:   0..MOVE_CREDITS;
  Scope:     enum {SCOPE_POOL, SCOPE_TYPES, SCOPE_EXCHANGE};

  Await:     enum {AWAIT_NONE, AWAIT_HEAD, AWAIT_COMMIT};
  Outbox:    enum {OUT_NONE, OUT_SWITCH, OUT_RETYPE};
  DoneState: enum {DONE_NONE, DONE_UNPLACED, DONE_READY};
  MarkOp:    enum {MARK_DONE, MARK_SWITCH, MARK_RETYPE};
  EventKind: enum {EVENT_ADD, EVENT_MOVE, EVENT_HEAD};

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

  -- An applied DONE leaves the core at once. It waits here for its slot (an
  -- entry not yet placed, in the add tracker) or for the crossbar.
  DoneMark: record
    state: DoneState;
    core:  Core;
    bank:  Bank;
    slot:  Slot;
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
    desc: Desc;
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
  AddQueue:   record n: 0..ADD_DEPTH;   q: array[0..ADD_DEPTH-1]   of Entry; end;
  MoveQueue:  record n: 0..MOVE_DEPTH;  q: array[0..MOVE_DEPTH-1]  of Entry; end;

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
    slot:     array[Slot] of SlotEntry;
    flow:     array[Tag] of FlowEntry;
    target:   array[Core] of Target;
    asked:    Pulses;      -- move requests not yet granted
    grants:   Pulses;      -- grants not yet taken by a move
    reserved: Credits;     -- slots granted to moves in and not yet claimed
    mi_req:   boolean;     -- the pool's mi_req as the bank last saw it
  end;

  -- Move pool. Stores are counted as in the pool's books: every entry held or
  -- promised sits in a shared place or in the exchange place of one bank.
  PoolState: record
    n:        0..STORES;
    entry:    array[0..STORES-1] of Entry;    -- oldest first
    requests: array[Bank] of Pulses;
    promised: array[Bank] of Pulses;
    shared:   0..SHARED;
    exchange: array[Bank] of boolean;
    credit:   array[Bank] of Credits;
    named:    array[Bank] of boolean;    -- FAULT_RESERVE_BY_ENTRY only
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
  done_mark:   array[Desc] of DoneMark;
  free:        array[Desc] of boolean;
  bank:        array[Bank] of BankState;
  pool:        PoolState;

  -- Wires across the boundary
  adds:        array[Bank] of AddQueue;
  marks:       array[Bank] of MarkQueue;
  events:      array[Bank] of EventQueue;
  move_grant:  array[Bank] of Pulses;
  move_out:    array[Bank] of MoveQueue;
  slot_return: array[Bank] of Credits;
  move_in:     array[Bank] of MoveQueue;

  order:       array[Tag] of FlowList;
  joining:     array[Tag] of array[Source] of FlowList;
  done_order:  array[Desc] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function home(t: Tag): Bank;
begin
  if t = TAGS - 1 | (SCOPE_RUN = 2 & t = 1) then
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

function waiting(b: Bank): 0..STORES;
var n: 0..STORES;
begin
  n := 0;
  for i := 0 to STORES - 1 do
    if i < pool.n then
      if pool.entry[i].bank = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function promises(): 0..BANKS*GRANT_CAP;
var n: 0..BANKS*GRANT_CAP;
begin
  n := 0;
  for b: Bank do
    n := n + pool.promised[b];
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

-- Cross-bank candidates of the bank (head, switch pending, other bank)
function candidates(b: Bank): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    alias e: bank[b].slot[s] do
      if e.valid & e.head & e.switching & e.xbank then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- The pool asks a bank for slots while entries for it outnumber its credits
function pool_asks(b: Bank): boolean;
begin
  return waiting(b) > pool.credit[b];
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

procedure push_event(b: Bank; k: EventKind; c: Core; d: Desc; s: Slot);
begin
  assert events[b].n < EVENT_DEPTH "event queue overflow";
  events[b].q[events[b].n].kind := k;
  events[b].q[events[b].n].core := c;
  events[b].q[events[b].n].desc := d;
  if k = EVENT_HEAD then
    undefine events[b].q[events[b].n].slot;
  else
    events[b].q[events[b].n].slot := s;
  end;
  events[b].n := events[b].n + 1;
end;

procedure pop_event(var q: EventQueue);
begin
  for i := 1 to EVENT_DEPTH - 1 do
    if i < q.n then
      q.q[i - 1] := q.q[i];
    end;
  end;
  q.n := q.n - 1;
  undefine q.q[q.n];
end;

procedure pop_move(var q: MoveQueue);
begin
  for i := 1 to MOVE_DEPTH - 1 do
    if i < q.n then
      q.q[i - 1] := q.q[i];
    end;
  end;
  q.n := q.n - 1;
  undefine q.q[q.n];
end;

procedure push_move(var q: MoveQueue; e: Entry);
begin
  assert q.n < MOVE_DEPTH "move queue overflow";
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

-- The core is free from here on. Its DONE leaves through the DONE outbox, or
-- waits in the add tracker's row until the entry is placed.
procedure apply_done(c: Core);
var d: Desc;
begin
  assert core[c].outbox = OUT_NONE "DONE behind another mark";
  d := core[c].desc;
  assert done_mark[d].state = DONE_NONE "second DONE of one entry";
  done_mark[d].core := c;
  if core[c].slot_known then
    done_mark[d].state := DONE_READY;
    done_mark[d].bank := core[c].bank;
    done_mark[d].slot := core[c].slot;
  else
    done_mark[d].state := DONE_UNPLACED;
  end;
  done_order[d] := core[c].kind != UNTAGGED;
  clear_core(c);
end;

-- The crossbar delay is folded into the mark channel
function can_send(c: Core): boolean;
begin
  return core[c].outbox != OUT_NONE & core[c].slot_known & marks[core[c].bank].n < MARK_DEPTH;
end;

procedure push_mark(b: Bank; m: Mark);
begin
  marks[b].q[marks[b].n] := m;
  marks[b].n := marks[b].n + 1;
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
  if core[c].outbox = OUT_SWITCH then
    m.op := MARK_SWITCH;
    m.tag := core[c].next_tag;
    m.kind := core[c].next_kind;
    if core[c].next_kind = UNTAGGED then
      m.bank := b;
    else
      m.bank := home(core[c].next_tag);
    end;
    m.xbank := m.bank != b;
  else
    m.op := MARK_RETYPE;
    m.kind := ATOMIC;
  end;
  push_mark(b, m);
  core[c].outbox := OUT_NONE;
end;

procedure respond(c: Core);
begin
  assert !response[c] "second response while one is pending";
  cover "DONE held through a switch" scope = SCOPE_EXCHANGE | core[c].done_held & core[c].await = AWAIT_COMMIT;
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
    (scope != SCOPE_TYPES -> k = ORDERED) &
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
    adds[home(t)].q[adds[home(t)].n] := e;
    adds[home(t)].n := adds[home(t)].n + 1;
    note_joining(t, d, NO_SOURCE);
  end;
end;

-- In the exchange scope a core sends its DONE only once its entry is placed
-- and no switch is pending. DONEs held in the core table are left to the
-- other scopes, since with them the exchange scope runs far past its limit.
function done_allowed(c: Core): boolean;
begin
  return core[c].held & !core[c].done_held &
         (scope = SCOPE_EXCHANGE -> core[c].slot_known & core[c].await = AWAIT_NONE);
end;

ruleset c: Core do
  rule "core DONE"
    done_allowed(c)
  ==>
  begin
    if core[c].await != AWAIT_NONE then
      core[c].done_held := true;
    else
      apply_done(c);
    end;
  end;
end;

-- A switch to UNTAGGED is tried with the entry's own tag only
ruleset c: Core; t: Tag; k: Kind do
  rule "core SWITCH"
    core[c].held & !core[c].done_held & core[c].outbox = OUT_NONE &
    core[c].await = AWAIT_NONE & !response[c] &
    (k != UNTAGGED | t = core[c].tag) & (scope != SCOPE_TYPES -> k = ORDERED)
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
      cover "switch from UNTAGGED to its own tag" scope != SCOPE_TYPES | core[c].kind = UNTAGGED & t = core[c].tag & k != UNTAGGED;
      cover "switch to UNTAGGED" scope != SCOPE_TYPES | k = UNTAGGED;
      core[c].next_tag := t;
      core[c].next_kind := k;
      core[c].await := AWAIT_COMMIT;
      core[c].outbox := OUT_SWITCH;
    end;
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

ruleset d: Desc do
  rule "send DONE mark"
    done_mark[d].state = DONE_READY & marks[done_mark[d].bank].n < MARK_DEPTH
  ==>
  var m: Mark;
  begin
    undefine m;
    m.op := MARK_DONE;
    m.slot := done_mark[d].slot;
    m.desc := d;
    m.core := done_mark[d].core;
    push_mark(done_mark[d].bank, m);
    undefine done_mark[d];
    done_mark[d].state := DONE_NONE;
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
        cover "DONE before the entry was placed"
          scope = SCOPE_EXCHANGE | done_mark[ev.desc].state = DONE_UNPLACED;
        cover "core named again before its entry was placed"
          scope = SCOPE_EXCHANGE | done_mark[ev.desc].state = DONE_UNPLACED & ce.held;
        if done_mark[ev.desc].state = DONE_UNPLACED then
          assert done_mark[ev.desc].core = ev.core "add commit for another core";
          done_mark[ev.desc].state := DONE_READY;
          done_mark[ev.desc].bank := b;
          done_mark[ev.desc].slot := ev.slot;
        else
          assert ce.held & !ce.slot_known & ce.bank = b & ce.desc = ev.desc "unexpected add commit";
          ce.slot_known := true;
          ce.slot := ev.slot;
        end;
      case EVENT_MOVE:
        assert ce.held & ce.desc = ev.desc & ce.await = AWAIT_COMMIT & ce.outbox = OUT_NONE "unexpected move commit";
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
        assert ce.held & ce.desc = ev.desc & ce.await = AWAIT_HEAD & ce.kind = ATOMIC "unexpected head event";
        assert order[ce.tag].n > 0 & order[ce.tag].desc[0] = ce.desc "head event for an entry that is not head";
        respond(ev.core);
      end;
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
        cover "move appended behind a tail" ek = EVENT_MOVE;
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
    push_event(b, ek, c, d, s);
    if k = ATOMIC & e.head then
      push_event(b, EVENT_HEAD, c, d, s);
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
          push_event(b, EVENT_HEAD, bs.slot[n].core, bs.slot[n].desc, n);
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
      -- A done slot keeps only what the egress word and the flow need
      case MARK_DONE:
        e.done := true;
        undefine e.core;
        if e.kind = ATOMIC then
          e.kind := ORDERED;
        end;
      case MARK_SWITCH:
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
          push_event(b, EVENT_HEAD, m.core, m.desc, m.slot);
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
    bank[b].slot[s].valid & bank[b].slot[s].head & bank[b].slot[s].done & events[b].n < EVENT_DEPTH
  ==>
  begin
    cover "release while an exchange move is on its way and two entries wait"
      scope != SCOPE_EXCHANGE | pool.exchange[b] & pool.promised[b] > 0 & waiting(b) = 2;
    alias e: bank[b].slot[s] do
      assert !isundefined(done_order[e.desc]) "release without a DONE";
      assert (e.kind != UNTAGGED) = done_order[e.desc] "egress word differs from the DONE";
      free[e.desc] := true;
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

-- Move request pulses. The request wire is folded into the pool's count,
-- since the pool acts on the count alone.
ruleset b: Bank do
  rule "bank requests move"
    FAULT != FAULT_EARLY_FREE &
    candidates(b) > bank[b].grants + bank[b].asked & bank[b].grants + bank[b].asked < GRANT_CAP
  ==>
  begin
    cover "second request while a grant is held" scope != SCOPE_POOL | bank[b].grants > 0;
    cover "second request outstanding" scope != SCOPE_POOL | bank[b].asked > 0;
    bank[b].asked := bank[b].asked + 1;
    pool.requests[b] := pool.requests[b] + 1;
  end;
end;

ruleset b: Bank do
  rule "bank takes move grant"
    move_grant[b] > 0
  ==>
  begin
    assert bank[b].asked > 0 "grant without a request";
    move_grant[b] := move_grant[b] - 1;
    bank[b].asked := bank[b].asked - 1;
    bank[b].grants := bank[b].grants + 1;
  end;
end;

-- Head-of-list engine: move to another bank, one grant each. The slot is
-- free from here on.
ruleset b: Bank; s: Slot do
  rule "move head out"
    bank[b].slot[s].valid & bank[b].slot[s].head & bank[b].slot[s].switching &
    bank[b].slot[s].xbank & events[b].n < EVENT_DEPTH &
    (bank[b].grants > 0 | FAULT = FAULT_EARLY_FREE) & move_out[b].n < MOVE_DEPTH
  ==>
  var m: Entry;
  var t: Target;
  begin
    if bank[b].grants > 0 then
      bank[b].grants := bank[b].grants - 1;
    end;
    alias e: bank[b].slot[s] do
      t := bank[b].target[e.core];
      m.core := e.core;
      m.desc := e.desc;
      m.tag := t.tag;
      m.kind := t.kind;
      m.bank := t.bank;
      push_move(move_out[b], m);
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

-- Slot credits for moves in
function slot_grant_due(b: Bank): boolean;
begin
  return bank[b].reserved < MOVE_CREDITS & free_slots(b) > bank[b].reserved &
         (CREDIT_RULE = CREDITS_ASKED -> (MI_REQ_LAG ? bank[b].mi_req : pool_asks(b)));
end;

ruleset b: Bank do
  rule "bank grants slot"
    slot_grant_due(b)
  ==>
  begin
    assert pool.credit[b] < MOVE_CREDITS "slot credit overflow";
    bank[b].reserved := bank[b].reserved + 1;
    pool.credit[b] := pool.credit[b] + 1;
  end;
end;

-- The bank sees mi_req some cycles late. Any lag is allowed here.
ruleset b: Bank do
  rule "bank sees mi_req"
    CREDIT_RULE = CREDITS_ASKED & MI_REQ_LAG & bank[b].mi_req != pool_asks(b)
  ==>
  begin
    bank[b].mi_req := pool_asks(b);
  end;
end;

ruleset b: Bank do
  rule "bank takes slot return"
    slot_return[b] > 0
  ==>
  begin
    assert bank[b].reserved > 0 "slot returned that was never granted";
    slot_return[b] := slot_return[b] - 1;
    bank[b].reserved := bank[b].reserved - 1;
  end;
end;

-- Append pipeline. A move in claims one reserved slot, and takes the
-- pipeline before relinks and work-adds. A work-add needs a free slot beyond
-- the reserved ones and beyond a slot grant due in the same cycle.
ruleset b: Bank do
  rule "append move-in"
    move_in[b].n > 0 & events[b].n < EVENT_DEPTH - 1
  ==>
  var m: Entry;
  begin
    assert free_slots(b) > 0 & bank[b].reserved > 0 "move-in without a slot grant";
    bank[b].reserved := bank[b].reserved - 1;
    m := move_in[b].q[0];
    pop_move(move_in[b]);
    append(b, first_free(b), m.core, m.desc, m.tag, m.kind, EVENT_MOVE);
  end;
end;

ruleset b: Bank do
  rule "append work-add"
    move_in[b].n = 0 & adds[b].n > 0 & events[b].n < EVENT_DEPTH - 1 &
    free_slots(b) > bank[b].reserved + (slot_grant_due(b) ? 1 : 0)
  ==>
  var m: Entry;
  begin
    cover "work-add beside a reserved slot" bank[b].reserved > 0;
    m := adds[b].q[0];
    undefine adds[b].q[0];
    adds[b].n := 0;
    append(b, first_free(b), m.core, m.desc, m.tag, m.kind, EVENT_ADD);
  end;
end;

-- ============================================================================
-- Move pool
-- ============================================================================

-- A request takes a free shared place, or else an exchange: the entry lands
-- in the bank's exchange place while the pool holds an entry for that bank
-- and no exchange of it is open. At most two grants of a bank are promised.
ruleset b: Bank do
  rule "pool grants move"
    pool.requests[b] > 0 & pool.promised[b] < GRANT_CAP &
    (pool.shared < SHARED |
     (!pool.exchange[b] & waiting(b) > 0 & FAULT != FAULT_NO_EXCHANGE))
  ==>
  begin
    if pool.shared < SHARED then
      pool.shared := pool.shared + 1;
    else
      cover "exchange with the bank full" scope = SCOPE_TYPES | free_slots(b) = 0 & bank[b].reserved = 0;
      pool.exchange[b] := true;
      if FAULT = FAULT_RESERVE_BY_ENTRY then
        pool.named[b] := true;
      end;
    end;
    pool.requests[b] := pool.requests[b] - 1;
    pool.promised[b] := pool.promised[b] + 1;
    move_grant[b] := move_grant[b] + 1;
  end;
end;

ruleset b: Bank do
  rule "pool takes move"
    move_out[b].n > 0
  ==>
  begin
    assert pool.promised[b] > 0 "move without a grant";
    assert pool.n < STORES "move pool overflow";
    pool.entry[pool.n] := move_out[b].q[0];
    pool.n := pool.n + 1;
    pop_move(move_out[b]);
    pool.promised[b] := pool.promised[b] - 1;
  end;
end;

ruleset b: Bank do
  rule "pool returns slot"
    CREDIT_RULE = CREDITS_ASKED & pool.credit[b] > waiting(b)
  ==>
  begin
    pool.credit[b] := pool.credit[b] - 1;
    slot_return[b] := slot_return[b] + 1;
  end;
end;

-- The oldest entry for the bank takes the credit. A departure to a bank with
-- an open exchange closes it, and the entry in the exchange place takes over
-- the place just left, so the shared count stays.
ruleset b: Bank do
  rule "pool sends move-in"
    pool.credit[b] > 0 & waiting(b) > 0
  ==>
  var skip: 0..1;
  var found: boolean;
  var at: 0..STORES-1;
  begin
    -- The named entry waits for its exchange while another entry can go
    skip := 0;
    if pool.named[b] then
      if waiting(b) > 1 then
        skip := 1;
      else
        pool.named[b] := false;
      end;
    end;
    found := false;
    at := 0;
    for i := 0 to STORES - 1 do
      if !found & i < pool.n then
        if pool.entry[i].bank = b then
          if skip = 0 then
            found := true;
            at := i;
          else
            skip := 0;
          end;
        end;
      end;
    end;
    push_move(move_in[b], pool.entry[at]);
    for i := 0 to STORES - 2 do
      if i >= at & i + 1 < pool.n then
        pool.entry[i] := pool.entry[i + 1];
      end;
    end;
    pool.n := pool.n - 1;
    undefine pool.entry[pool.n];
    pool.credit[b] := pool.credit[b] - 1;
    if pool.exchange[b] then
      pool.exchange[b] := false;
    else
      assert pool.shared > 0 "shared place count below zero";
      pool.shared := pool.shared - 1;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  undefine core;
  undefine done_mark;
  undefine bank;
  undefine pool;
  undefine adds;
  undefine marks;
  undefine events;
  undefine move_out;
  undefine move_in;
  undefine order;
  undefine joining;
  undefine done_order;

  scope := (SCOPE_RUN = 0 ? SCOPE_POOL : (SCOPE_RUN = 1 ? SCOPE_TYPES : SCOPE_EXCHANGE));
  for c: Core do
    clear_core(c);
    response[c] := false;
  end;
  for d: Desc do
    free[d] := true;
    done_mark[d].state := DONE_NONE;
  end;
  for b: Bank do
    for s: Slot do
      bank[b].slot[s].valid := false;
    end;
    for t: Tag do
      bank[b].flow[t].valid := false;
    end;
    bank[b].asked := 0;
    bank[b].grants := 0;
    bank[b].reserved := 0;
    bank[b].mi_req := false;
    adds[b].n := 0;
    marks[b].n := 0;
    events[b].n := 0;
    move_grant[b] := 0;
    move_out[b].n := 0;
    slot_return[b] := 0;
    move_in[b].n := 0;
    pool.requests[b] := 0;
    pool.promised[b] := 0;
    pool.exchange[b] := false;
    pool.credit[b] := 0;
    pool.named[b] := false;
  end;
  pool.n := 0;
  pool.shared := 0;
  for t: Tag do
    order[t].n := 0;
    for from: Source do
      joining[t][from].n := 0;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Every index that is not free is held in exactly one place
function placed_once(): boolean;
var seen: array[Desc] of 0..ENTRIES+STORES;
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
    for i := 0 to MOVE_DEPTH - 1 do
      if i < move_out[b].n then
        seen[move_out[b].q[i].desc] := seen[move_out[b].q[i].desc] + 1;
      end;
      if i < move_in[b].n then
        seen[move_in[b].q[i].desc] := seen[move_in[b].q[i].desc] + 1;
      end;
    end;
  end;
  for i := 0 to STORES - 1 do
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

invariant "DONE names the slot that holds its entry"
  forall d: Desc do
    done_mark[d].state = DONE_READY ->
    (bank[done_mark[d].bank].slot[done_mark[d].slot].valid &
     bank[done_mark[d].bank].slot[done_mark[d].slot].desc = d)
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

invariant "pool stores"
  pool.n + promises() = pool.shared + exchanges();

invariant "exchange backed by a waiting entry"
  forall b: Bank do
    (pool.exchange[b] | pool.named[b]) -> waiting(b) > 0
  end;

invariant "move grants counted on both sides"
  forall b: Bank do
    bank[b].asked = pool.requests[b] + move_grant[b] &
    pool.promised[b] = move_grant[b] + bank[b].grants + move_out[b].n
  end;

invariant "slot credits counted on both sides"
  forall b: Bank do
    bank[b].reserved = pool.credit[b] + slot_return[b] + move_in[b].n &
    free_slots(b) >= bank[b].reserved
  end;

-- Covers of the types scope, held in the others
cover "response pending as the core is freed"
  scope != SCOPE_TYPES | exists c: Core do response[c] & !core[c].held end;

cover "retype of a slot behind the head"
  scope != SCOPE_TYPES |
  exists b: Bank do
    marks[b].n > 0 & marks[b].q[0].op = MARK_RETYPE & !bank[b].slot[marks[b].q[0].slot].head
  end;

cover "retype of a slot left ATOMIC"
  scope != SCOPE_TYPES |
  exists b: Bank do
    marks[b].n > 0 & marks[b].q[0].op = MARK_RETYPE & bank[b].slot[marks[b].q[0].slot].kind = ATOMIC
  end;

cover "slot returned"
  CREDIT_RULE = CREDITS_STANDING | !MI_REQ_LAG | exists b: Bank do slot_return[b] > 0 end;

function idle(): boolean;
begin
  return forall d: Desc do free[d] end &
         forall c: Core do !busy(c) end;
end;

-- Steps that bring work in flight nearer its end, with the guards of their
-- rules. Work-adds and SWITCH requests are left out.
function step_enabled(): boolean;
begin
  return
    exists c: Core do
      done_allowed(c) | can_send(c) | response[c]
    end |
    exists d: Desc do
      done_mark[d].state = DONE_READY & marks[done_mark[d].bank].n < MARK_DEPTH
    end |
    exists b: Bank do
      events[b].n > 0 |
      (marks[b].n > 0 & events[b].n < EVENT_DEPTH) |
      exists s: Slot do
        (bank[b].slot[s].valid & bank[b].slot[s].head & bank[b].slot[s].done &
         events[b].n < EVENT_DEPTH) |
        (bank[b].slot[s].valid & bank[b].slot[s].head & bank[b].slot[s].switching &
         !bank[b].slot[s].xbank & move_in[b].n = 0 & events[b].n < EVENT_DEPTH - 2) |
        (bank[b].slot[s].valid & bank[b].slot[s].head & bank[b].slot[s].switching &
         bank[b].slot[s].xbank & events[b].n < EVENT_DEPTH &
         (bank[b].grants > 0 | FAULT = FAULT_EARLY_FREE) & move_out[b].n < MOVE_DEPTH)
      end |
      (FAULT != FAULT_EARLY_FREE &
       candidates(b) > bank[b].grants + bank[b].asked & bank[b].grants + bank[b].asked < GRANT_CAP) |
      move_grant[b] > 0 |
      slot_grant_due(b) |
      (CREDIT_RULE = CREDITS_ASKED & MI_REQ_LAG & bank[b].mi_req != pool_asks(b)) |
      slot_return[b] > 0 |
      (move_in[b].n > 0 & events[b].n < EVENT_DEPTH - 1) |
      (move_in[b].n = 0 & adds[b].n > 0 & events[b].n < EVENT_DEPTH - 1 &
       free_slots(b) > bank[b].reserved + (slot_grant_due(b) ? 1 : 0)) |
      (pool.requests[b] > 0 & pool.promised[b] < GRANT_CAP &
       (pool.shared < SHARED | (!pool.exchange[b] & waiting(b) > 0 & FAULT != FAULT_NO_EXCHANGE))) |
      move_out[b].n > 0 |
      (CREDIT_RULE = CREDITS_ASKED & pool.credit[b] > waiting(b)) |
      (pool.credit[b] > 0 & waiting(b) > 0)
    end;
end;

-- Every state with work in flight has a step that takes it on. Rumur's
-- liveness check, which also rules out cycles without progress, takes far
-- longer than five minutes at this size.
invariant "work in flight and no step to take it on"
  idle() | step_enabled();
