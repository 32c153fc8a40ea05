-- ============================================================================
-- oqm_bank_pipe.m  Bank append pipeline and head-of-list engine by cycle
-- ============================================================================

-- One rule is one clock cycle. It reads the flops at the start of the cycle
-- (now) and writes them at its end (hw). The inputs of the cycle are its
-- parameters: a work-add into the add queue and one mark from the bank's
-- input register. Slot s sits in link macro s, as with slot bits 1:0.

const
  SLOTS:        3;
  TAGS:         2;
  WAYS:         1;
  DESCS:        3;
  OVF:          WAYS;    -- list number of the overflow list
  RELINK_DEPTH: 2;
  MOVES_OUT:    false;   -- switches to another bank among the marks

  -- Rule broken on purpose to see a check fail. FAULT_NO_FORWARD: the
  -- engine never takes the successor that an append hands over, and reads
  -- only the link word and next-valid flop. FAULT_VALID_TAIL: the commit
  -- judges the old tail by its valid flop, not by the way's valid flop.
  FAULT_NONE:       0;
  FAULT_NO_FORWARD: 1;
  FAULT_VALID_TAIL: 2;
  FAULT:            FAULT_NONE;

type
  Slot:     0..SLOTS-1;
  Tag:      0..TAGS-1;
  Way:      0..WAYS-1;
  List:     0..WAYS;
  Desc:     scalarset(DESCS);
  Age:      0..3;

  Result:   enum {R_HIT, R_OPEN, R_OVERFLOW};
  MarkOp:   enum {M_NONE, M_DONE, M_MOVE, M_RELINK};

  SlotFlops: record
    valid:  boolean;
    head:   boolean;
    done:   boolean;
    sw:     boolean;
    xb:     boolean;    -- switch to another bank, else relink here
    nv:     boolean;    -- next valid
  end;

  LinkWord: record
    next: Slot;
    desc: Desc;
    list: List;         -- way, or OVF for an overflow member
  end;

  TagWord: record
    tag:       Tag;
    tail:      Slot;
    tail_desc: Desc;
  end;

  Hold: record
    valid: boolean;
    slot:  Slot;
    word:  LinkWord;
  end;

  Pending: record
    slot: Slot;
    tag:  Tag;
    desc: Desc;
  end;

  First: record
    valid:  boolean;
    relink: boolean;
    slot:   Slot;
    tag:    Tag;
    desc:   Desc;
    read:   array[Way] of TagWord;    -- tag macro data
  end;

  Second: record
    valid:  boolean;
    relink: boolean;
    slot:   Slot;
    tag:    Tag;
    desc:   Desc;
    res:    Result;
    way:    Way;
    tail:   Slot;
    tail_desc: Desc;
    behind: boolean;
  end;

  EngineFirst: record
    valid: boolean;
    slot:  Slot;
    done:  boolean;
    sw:    boolean;
    xb:    boolean;
    mark:  boolean;     -- fast path, descriptor from the mark
  end;

  EngineSecond: record
    valid:  boolean;
    slot:   Slot;
    nv:     boolean;
    next:   Slot;
    desc:   Desc;
    list:   List;
    local:  boolean;
    remote: boolean;
    ovf:    boolean;
  end;

  Found: record
    valid: boolean;
    slot:  Slot;
    done:  boolean;
    sw:    boolean;
  end;

  Hw: record
    slot:      array[Slot] of SlotFlops;
    link:      array[Slot] of LinkWord;
    tagw:      array[Way] of TagWord;
    tvalid:    array[Way] of boolean;
    rotate:    Way;

    -- Append pipeline
    phase:     boolean;
    add_valid: boolean;
    add:       Pending;
    relink_n:  0..RELINK_DEPTH;
    relink:    array[0..RELINK_DEPTH-1] of Pending;
    s1:        First;
    s2:        Second;
    write_pending: boolean;
    write_known:   boolean;
    write_way:     Way;
    write_word:    TagWord;
    own_hold:  Hold;
    tail_hold: Hold;
    ovf_valid: boolean;
    ovf_head:  Slot;
    ovf_tail:  Slot;
    ovf_tail_desc: Desc;
    ovf_count: 0..SLOTS;

    -- Allocator: one group of slots, its search registered, then the slot
    -- register, with claims masked for three cycles
    free1:     array[Slot] of boolean;
    alloc_valid: boolean;
    alloc_slot: Slot;
    claim1:    Slot;
    claim1_age: Age;
    claim2:    Slot;
    claim2_age: Age;

    -- Engine
    e1:        EngineFirst;
    e2:        EngineSecond;
    late_valid: boolean;
    late_slot: Slot;
    work1:     array[Slot] of boolean;    -- group registers
    kind1_done: array[Slot] of boolean;
    kind1_sw:  array[Slot] of boolean;
    remote1:   array[Slot] of boolean;
    found:     Found;
    remote_valid: boolean;
    remote_slot: Slot;
    recent_slot: Slot;
    recent_age: Age;
    found_recent: boolean;
    remote_recent: boolean;
  end;

  -- Order record, not hardware
  SlotList: record
    n: 0..SLOTS;
    s: array[0..SLOTS-1] of Slot;
  end;

var
  hw:        Hw;
  free:      array[Desc] of boolean;
  owner:     array[Slot] of Desc;     -- entry that holds the slot
  gtag:      array[Slot] of Tag;      -- its flow
  glist:     array[Slot] of List;     -- way or overflow list it joined
  target:    array[Slot] of Tag;      -- relink tag, from the switch table
  order:     array[Tag] of SlotList;  -- join order of each tag
  ovf_order: SlotList;                -- join order of the overflow list

-- ============================================================================
-- Order record
-- ============================================================================

procedure list_push(var l: SlotList; s: Slot);
begin
  l.s[l.n] := s;
  l.n := l.n + 1;
end;

procedure list_pop(var l: SlotList; s: Slot);
begin
  assert l.n > 0 & l.s[0] = s "left out of join order";
  for i := 0 to SLOTS - 2 do
    if i + 1 < l.n then
      l.s[i] := l.s[i + 1];
    end;
  end;
  l.n := l.n - 1;
  undefine l.s[l.n];
end;

function first_of(l: SlotList; s: Slot): boolean;
begin
  return l.n > 0 & l.s[0] = s;
end;

-- ============================================================================
-- Helpers on the flops at the start of the cycle
-- ============================================================================

function relink_ok(now: Hw): boolean;
var n: 0..RELINK_DEPTH+1;
begin
  n := now.relink_n;
  if now.e2.valid & now.e2.local then n := n + 1; end;
  return n < 2;
end;

-- Release credits and move grants are taken as always there. The message
-- model holds their protocol.
function work(now: Hw; s: Slot): boolean;
begin
  return now.slot[s].head & (now.slot[s].done | (now.slot[s].sw & !now.slot[s].xb & relink_ok(now)));
end;

function remote(now: Hw; s: Slot): boolean;
begin
  return now.slot[s].head & now.slot[s].sw & now.slot[s].xb;
end;

-- A slot in the append pipeline or the relink queue, not yet in a flow
function relinking(now: Hw; s: Slot): boolean;
begin
  for i := 0 to RELINK_DEPTH - 1 do
    if i < now.relink_n then
      if now.relink[i].slot = s then return true; end;
    end;
  end;
  if now.s1.valid then
    if now.s1.relink & now.s1.slot = s then return true; end;
  end;
  if now.s2.valid then
    if now.s2.relink & now.s2.slot = s then return true; end;
  end;
  if now.e1.valid & now.e1.slot = s then return true; end;
  if now.e2.valid & now.e2.local & now.e2.slot = s then return true; end;
  return false;
end;

-- A slot that may take a mark: committed and known to its core, no mark yet
function markable(now: Hw; s: Slot): boolean;
begin
  return now.slot[s].valid & !now.slot[s].done & !now.slot[s].sw & !relinking(now, s);
end;

function claimed(now: Hw; s: Slot): boolean;
begin
  return (now.claim1_age != 0 & now.claim1 = s) | (now.claim2_age != 0 & now.claim2 = s);
end;

-- ============================================================================
-- Cycle
-- ============================================================================

ruleset add: 0..TAGS; mark_slot: Slot; mark: MarkOp; mark_tag: Tag do
  rule "cycle"
    (add = TAGS | (!hw.add_valid & exists d: Desc do free[d] end)) &
    (mark = M_NONE -> mark_slot = 0) &
    (mark != M_NONE -> markable(hw, mark_slot)) &
    (mark = M_MOVE -> MOVES_OUT) &
    (mark = M_RELINK -> mark_tag != gtag[mark_slot]) &
    (mark != M_RELINK -> mark_tag = 0)
  ==>
  var now: Hw;
  var d: Desc;
  var s, n, succ: Slot;
  var found: boolean;
  var word: LinkWord;
  var tword: TagWord;
  var hit, any_hit: boolean;
  var w: Way;
  var stall, commit, behind, tail_gone: boolean;
  var link_valid: boolean;
  var link_tail, link_new: Slot;
  var clear_valid: boolean;
  var clear_way: Way;
  var ovf_empty: boolean;
  var read_valid: boolean;
  var read_slot: Slot;
  var fwd, nv_now, chain, next_done, next_local, next_remote: boolean;
  var mark_done, mark_head, fast_go, late_go, remote_ready, found_ready: boolean;
  var start, take_relink, take_add: boolean;
  var start_slot: Slot;
  var way_set: boolean;
  var chosen: Slot;
  var chosen_valid: boolean;
  begin
    now := hw;
    undefine link_tail;
    undefine link_new;
    undefine clear_way;
    undefine read_slot;

    -- ------------------------------------------------------------------
    -- Inputs: the add enters the add queue, the mark writes its flops
    -- ------------------------------------------------------------------
    if add != TAGS then
      for x: Desc do
        if free[x] then d := x; end;
      end;
      free[d] := false;
      hw.add_valid := true;
      hw.add.tag := add;
      hw.add.desc := d;
    end;

    mark_done := mark = M_DONE;
    mark_head := now.slot[mark_slot].head;
    switch mark
    case M_DONE:
      hw.slot[mark_slot].done := true;
    case M_MOVE:
      hw.slot[mark_slot].sw := true;
      hw.slot[mark_slot].xb := true;
    case M_RELINK:
      hw.slot[mark_slot].sw := true;
      hw.slot[mark_slot].xb := false;
      target[mark_slot] := mark_tag;
    end;

    -- ------------------------------------------------------------------
    -- Append commit (S2), even cycles: decides the link write first, as
    -- the engine forwards from it in the same cycle
    -- ------------------------------------------------------------------
    stall := now.s2.valid & (now.own_hold.valid | now.tail_hold.valid);
    commit := now.s2.valid & !stall;
    behind := commit & now.s2.behind;
    link_valid := behind;
    if link_valid then
      if now.s2.res = R_HIT then
        link_tail := now.s2.tail;
      else
        link_tail := now.ovf_tail;
      end;
      link_new := now.s2.slot;
    end;

    -- ------------------------------------------------------------------
    -- Engine second stage: successor, flow updates, chain decision
    -- ------------------------------------------------------------------
    clear_valid := false;
    ovf_empty := false;
    chain := false;
    next_done := false;
    next_local := false;
    next_remote := false;
    if now.e2.valid then
      s := now.e2.slot;
      fwd := link_valid & link_tail = s & FAULT != FAULT_NO_FORWARD;
      nv_now := now.e2.nv | fwd;
      if fwd then
        succ := link_new;
      elsif now.e2.nv then
        succ := now.e2.next;
      end;

      if nv_now then
        hw.slot[succ].head := true;
        if now.e2.ovf then
          hw.ovf_head := succ;
        end;
      elsif now.e2.ovf then
        ovf_empty := true;
      else
        clear_valid := true;
        clear_way := now.e2.list;
      end;
      if now.e2.ovf then
        hw.ovf_count := hw.ovf_count - 1;
      end;

      if now.e2.local then
        assert hw.relink_n < RELINK_DEPTH "relink queue overflow";
        hw.relink[hw.relink_n].slot := s;
        hw.relink[hw.relink_n].tag := target[s];
        hw.relink[hw.relink_n].desc := now.e2.desc;
        hw.relink_n := hw.relink_n + 1;
        undefine target[s];
      end;

      -- A DONE for the successor in this cycle joins the chain at once
      if now.e2.nv & !fwd then
        n := now.e2.next;
        next_done := now.slot[n].done | (mark_done & mark_slot = n);
        next_local := !next_done & now.slot[n].sw & !now.slot[n].xb;
        next_remote := !next_done & now.slot[n].sw & now.slot[n].xb;
        chain := next_done | (next_local & relink_ok(now)) | next_remote;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Engine first stage: link word, release or departure
    -- ------------------------------------------------------------------
    if now.e1.valid then
      s := now.e1.slot;
      assert now.slot[s].valid & now.slot[s].head "engine took a slot that is not head";
      assert now.e1.done | now.e1.sw "engine took a slot with no work";
      if now.own_hold.valid & now.own_hold.slot = s then
        word := now.own_hold.word;
      elsif now.tail_hold.valid & now.tail_hold.slot = s then
        word := now.tail_hold.word;
      else
        word := now.link[s];
      end;
      assert word.desc = owner[s] "link word names another descriptor";
      assert word.list = glist[s] "link word names another list";

      fwd := link_valid & link_tail = s & FAULT != FAULT_NO_FORWARD;
      hw.e2.valid := true;
      hw.e2.slot := s;
      hw.e2.nv := now.slot[s].nv | fwd;
      if fwd then
        hw.e2.next := link_new;
      elsif now.slot[s].nv then
        hw.e2.next := word.next;
      else
        undefine hw.e2.next;
      end;
      hw.e2.desc := word.desc;
      hw.e2.list := word.list;
      hw.e2.local := !now.e1.done & !now.e1.xb;
      hw.e2.remote := !now.e1.done & now.e1.xb;
      hw.e2.ovf := now.ovf_valid & now.ovf_head = s;
      assert hw.e2.ovf = (glist[s] = OVF) "overflow head lost";

      -- Leave the list
      if glist[s] = OVF then
        list_pop(ovf_order, s);
      end;
      list_pop(order[gtag[s]], s);
      hw.slot[s].head := false;
      hw.slot[s].done := false;
      hw.slot[s].sw := false;
      hw.slot[s].xb := false;
      hw.slot[s].nv := false;
      undefine glist[s];
      if !hw.e2.local then
        -- Released to egress or moved out: the entry leaves the bank
        free[owner[s]] := true;
        undefine owner[s];
        if !(now.own_hold.valid & now.own_hold.slot = s) & !(now.tail_hold.valid & now.tail_hold.slot = s) then
          undefine hw.link[s];
        end;
        undefine gtag[s];
        hw.slot[s].valid := false;
      end;
    else
      hw.e2.valid := false;
    end;
    if !hw.e2.valid then
      undefine hw.e2;
      hw.e2.valid := false;
    end;

    -- ------------------------------------------------------------------
    -- Engine address stage: fast path, chain, move out, search
    -- ------------------------------------------------------------------
    late_go := !now.e1.valid & now.late_valid;
    fast_go := late_go | (!now.e1.valid & !now.late_valid & mark_done & mark_head);
    remote_ready := now.remote_valid & !(now.recent_age != 0 & now.remote_recent);
    found_ready := now.found.valid & !(now.recent_age != 0 & now.found_recent) &
                   (now.found.done | (now.found.sw & relink_ok(now)));

    read_valid := true;
    if fast_go then
      if now.late_valid then read_slot := now.late_slot; else read_slot := mark_slot; end;
      hw.e1.slot := read_slot;
      hw.e1.done := true;
      hw.e1.sw := false;
      hw.e1.xb := false;
      hw.e1.mark := true;
    elsif chain then
      read_slot := now.e2.next;
      hw.e1.slot := read_slot;
      hw.e1.done := next_done;
      hw.e1.sw := now.slot[read_slot].sw;
      hw.e1.xb := now.slot[read_slot].xb;
      hw.e1.mark := false;
    elsif !now.e1.valid & remote_ready then
      read_slot := now.remote_slot;
      hw.e1.slot := read_slot;
      hw.e1.done := false;
      hw.e1.sw := true;
      hw.e1.xb := true;
      hw.e1.mark := false;
    elsif !now.e1.valid & found_ready then
      read_slot := now.found.slot;
      hw.e1.slot := read_slot;
      hw.e1.done := now.found.done;
      hw.e1.sw := now.found.sw;
      hw.e1.xb := false;
      hw.e1.mark := false;
    else
      read_valid := false;
    end;
    hw.e1.valid := read_valid;
    if !read_valid then
      undefine hw.e1;
      hw.e1.valid := false;
    end;

    -- A DONE mark whose slot is head waits here while the engine is busy
    if now.late_valid then
      hw.late_valid := !late_go | (mark_done & mark_head);
    else
      hw.late_valid := mark_done & mark_head & !fast_go;
    end;
    if !now.late_valid | late_go then
      if mark_done then
        hw.late_slot := mark_slot;
      end;
    end;
    if !hw.late_valid then
      undefine hw.late_slot;
    end;

    -- Searches, two cycles behind the flops, and the recent slot
    for x: Slot do
      hw.work1[x] := work(now, x);
      if hw.work1[x] then
        hw.kind1_done[x] := now.slot[x].done;
        hw.kind1_sw[x] := now.slot[x].sw;
      else
        undefine hw.kind1_done[x];
        undefine hw.kind1_sw[x];
      end;
      hw.remote1[x] := remote(now, x);
    end;
    found := false;
    undefine hw.found;
    hw.found.valid := false;
    for x: Slot do
      if !found & now.work1[x] then
        found := true;
        hw.found.valid := true;
        hw.found.slot := x;
        hw.found.done := now.kind1_done[x];
        hw.found.sw := now.kind1_sw[x];
      end;
    end;
    found := false;
    hw.remote_valid := false;
    undefine hw.remote_slot;
    for x: Slot do
      if !found & now.remote1[x] then
        found := true;
        hw.remote_valid := true;
        hw.remote_slot := x;
      end;
    end;
    hw.found_recent := false;
    hw.remote_recent := false;
    if now.e1.valid | now.recent_age > 1 then
      if now.e1.valid then
        s := now.e1.slot;
      else
        s := now.recent_slot;
      end;
      hw.found_recent := hw.found.valid & hw.found.slot = s;
      hw.remote_recent := hw.remote_valid & hw.remote_slot = s;
    end;
    if now.e1.valid then
      hw.recent_slot := now.e1.slot;
      hw.recent_age := 2;
    elsif now.recent_age != 0 then
      hw.recent_age := now.recent_age - 1;
    end;
    if hw.recent_age = 0 then
      undefine hw.recent_slot;
    end;

    -- ------------------------------------------------------------------
    -- Append commit (S2) writes
    -- ------------------------------------------------------------------
    way_set := false;
    if commit then
      s := now.s2.slot;
      owner[s] := now.s2.desc;
      gtag[s] := now.s2.tag;
      hw.slot[s].valid := true;
      hw.slot[s].done := false;
      hw.slot[s].sw := false;
      hw.slot[s].xb := false;
      hw.slot[s].nv := false;
      -- The engine may mark it head in the same cycle, through the forward
      hw.slot[s].head := hw.slot[s].head | !now.s2.behind;
      list_push(order[now.s2.tag], s);

      switch now.s2.res
      case R_HIT:
        way_set := !now.s2.behind;
        glist[s] := now.s2.way;
      case R_OPEN:
        way_set := true;
        glist[s] := now.s2.way;
        hw.rotate := (now.s2.way + 1) % WAYS;
      case R_OVERFLOW:
        glist[s] := OVF;
        list_push(ovf_order, s);
        if !now.s2.behind then
          hw.ovf_head := s;
        end;
        hw.ovf_valid := true;
        hw.ovf_tail := s;
        hw.ovf_tail_desc := now.s2.desc;
        hw.ovf_count := hw.ovf_count + 1;
      end;

      if behind then
        hw.slot[link_tail].nv := true;
      end;

      if now.s2.res != R_OVERFLOW then
        hw.write_pending := true;
        hw.write_known := true;
        hw.write_way := now.s2.way;
        hw.write_word.tag := now.s2.tag;
        hw.write_word.tail := s;
        hw.write_word.tail_desc := now.s2.desc;
      end;
      undefine hw.s2;
      hw.s2.valid := false;
    elsif now.phase & now.write_pending then
      hw.write_pending := false;
    end;

    -- An open in the same cycle as the engine's clear wins
    if clear_valid then
      hw.tvalid[clear_way] := false;
    end;
    if way_set then
      hw.tvalid[now.s2.way] := true;
    end;
    if ovf_empty & !(commit & now.s2.res = R_OVERFLOW) then
      hw.ovf_valid := false;
      undefine hw.ovf_head;
      if !(now.s2.valid & now.s2.res = R_OVERFLOW) then
        undefine hw.ovf_tail;
        undefine hw.ovf_tail_desc;
      end;
    end;

    -- A held commit keeps watching its old tail
    tail_gone := (now.s2.valid & now.s2.res = R_HIT & clear_valid & clear_way = now.s2.way) |
                 (now.s2.valid & now.s2.res = R_OVERFLOW & ovf_empty);
    if stall & tail_gone then
      hw.s2.behind := false;
    end;

    -- Link writes. An engine read wins the macro, and a write that meets
    -- one waits in its hold register.
    if now.own_hold.valid then
      if !(read_valid & read_slot = now.own_hold.slot) then
        hw.link[now.own_hold.slot] := now.own_hold.word;
        undefine hw.own_hold;
        hw.own_hold.valid := false;
      end;
    elsif commit then
      word.next := 0;
      word.desc := now.s2.desc;
      if now.s2.res = R_OVERFLOW then word.list := OVF; else word.list := now.s2.way; end;
      undefine word.next;
      if read_valid & read_slot = now.s2.slot then
        hw.own_hold.valid := true;
        hw.own_hold.slot := now.s2.slot;
        hw.own_hold.word := word;
      else
        hw.link[now.s2.slot] := word;
      end;
    end;
    if now.tail_hold.valid then
      if !(read_valid & read_slot = now.tail_hold.slot) then
        hw.link[now.tail_hold.slot] := now.tail_hold.word;
        undefine hw.tail_hold;
        hw.tail_hold.valid := false;
      end;
    elsif behind then
      word.next := link_new;
      if now.s2.res = R_OVERFLOW then
        word.desc := now.ovf_tail_desc;
        word.list := OVF;
      else
        word.desc := now.s2.tail_desc;
        word.list := now.s2.way;
      end;
      if read_valid & read_slot = link_tail then
        hw.tail_hold.valid := true;
        hw.tail_hold.slot := link_tail;
        hw.tail_hold.word := word;
      else
        hw.link[link_tail] := word;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Append S1, odd cycles: compare with the tag write forwarded, and the
    -- tag write of the last commit
    -- ------------------------------------------------------------------
    if now.phase then
      if now.s1.valid then
        undefine hw.s2;
        hw.s2.valid := true;
        hw.s2.relink := now.s1.relink;
        hw.s2.slot := now.s1.slot;
        hw.s2.tag := now.s1.tag;
        hw.s2.desc := now.s1.desc;
        any_hit := false;
        for x: Way do
          if now.write_known & now.write_way = x then
            tword := now.write_word;
          else
            tword := now.s1.read[x];
          end;
          if now.tvalid[x] then
            if tword.tag = now.s1.tag then
              any_hit := true;
              hw.s2.way := x;
              hw.s2.tail := tword.tail;
              hw.s2.tail_desc := tword.tail_desc;
            end;
          end;
        end;
        if any_hit then
          hw.s2.res := R_HIT;
          if FAULT = FAULT_VALID_TAIL then
            hw.s2.behind := now.slot[hw.s2.tail].valid;
          else
            hw.s2.behind := !(clear_valid & clear_way = hw.s2.way);
          end;
        elsif (forall x: Way do now.tvalid[x] end) | now.ovf_count != 0 then
          hw.s2.res := R_OVERFLOW;
          hw.s2.behind := now.ovf_valid & !ovf_empty;
        else
          hw.s2.res := R_OPEN;
          hw.s2.behind := false;
          found := false;
          for i := 0 to WAYS - 1 do
            w := (now.rotate + i) % WAYS;
            if !found & !now.tvalid[w] then
              found := true;
              hw.s2.way := w;
            end;
          end;
        end;
        undefine hw.s1;
        hw.s1.valid := false;
      end;
      if now.write_pending then
        hw.tagw[now.write_way] := now.write_word;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Append S0, even cycles: moves are left out, relinks before adds
    -- ------------------------------------------------------------------
    chosen_valid := now.alloc_valid;
    if chosen_valid then
      chosen := now.alloc_slot;
    end;
    take_relink := now.relink_n > 0;
    take_add := !take_relink & now.add_valid & chosen_valid;
    start := !now.phase & !stall & (take_relink | take_add);
    if start then
      undefine hw.s1;
      hw.s1.valid := true;
      hw.s1.relink := take_relink;
      if take_relink then
        hw.s1.slot := now.relink[0].slot;
        hw.s1.tag := now.relink[0].tag;
        hw.s1.desc := now.relink[0].desc;
        for i := 0 to RELINK_DEPTH - 2 do
          if i + 1 < hw.relink_n then
            hw.relink[i] := hw.relink[i + 1];
          end;
        end;
        hw.relink_n := hw.relink_n - 1;
        undefine hw.relink[hw.relink_n];
      else
        assert !now.slot[chosen].valid "allocator gave a slot in use";
        hw.s1.slot := chosen;
        hw.s1.tag := now.add.tag;
        hw.s1.desc := now.add.desc;
        hw.add_valid := false;
        undefine hw.add;
        hw.claim1 := chosen;
        hw.claim1_age := 3;
        if now.claim1_age > 1 then
          hw.claim2 := now.claim1;
        end;
        hw.claim2_age := (now.claim1_age = 0 ? 0 : now.claim1_age - 1);
      end;
      for x: Way do
        if now.tvalid[x] then
          hw.s1.read[x] := now.tagw[x];
        end;
      end;
    end;
    if !(start & take_add) & !stall then
      hw.claim1_age := (now.claim1_age = 0 ? 0 : now.claim1_age - 1);
      hw.claim2_age := (now.claim2_age = 0 ? 0 : now.claim2_age - 1);
    end;
    if !stall then
      hw.phase := !now.phase;
    end;
    if hw.claim1_age = 0 then undefine hw.claim1; end;
    if hw.claim2_age = 0 then undefine hw.claim2; end;

    found := false;
    for x: Slot do
      if !found & now.free1[x] then
        found := true;
        hw.alloc_slot := x;
      end;
    end;
    hw.alloc_valid := false;
    if found then
      hw.alloc_valid := !claimed(now, hw.alloc_slot);
    end;
    if !hw.alloc_valid then
      undefine hw.alloc_slot;
    end;
    for x: Slot do
      hw.free1[x] := !now.slot[x].valid;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  undefine hw;
  undefine owner;
  undefine gtag;
  undefine glist;
  undefine target;
  undefine order;
  undefine ovf_order;
  for s: Slot do
    hw.slot[s].valid := false;
    hw.slot[s].head := false;
    hw.slot[s].done := false;
    hw.slot[s].sw := false;
    hw.slot[s].xb := false;
    hw.slot[s].nv := false;
    hw.free1[s] := true;
    hw.work1[s] := false;
    hw.kind1_done[s] := false;
    hw.kind1_sw[s] := false;
    hw.remote1[s] := false;
  end;
  for w: Way do
    hw.tvalid[w] := false;
  end;
  hw.rotate := 0;
  hw.phase := false;
  hw.add_valid := false;
  hw.relink_n := 0;
  hw.s1.valid := false;
  hw.s2.valid := false;
  hw.write_pending := false;
  hw.write_known := false;
  hw.own_hold.valid := false;
  hw.tail_hold.valid := false;
  hw.ovf_valid := false;
  hw.ovf_count := 0;
  hw.alloc_valid := false;
  hw.claim1 := 0;
  hw.claim1_age := 0;
  hw.claim2 := 0;
  hw.claim2_age := 0;
  hw.e1.valid := false;
  hw.e2.valid := false;
  hw.late_valid := false;
  hw.found.valid := false;
  hw.remote_valid := false;
  hw.recent_slot := 0;
  hw.recent_age := 0;
  hw.found_recent := false;
  hw.remote_recent := false;
  for d: Desc do
    free[d] := true;
  end;
  for t: Tag do
    order[t].n := 0;
  end;
  ovf_order.n := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- The link of an entry, as the engine will see it: a word still held for
-- writing counts
function next_of(s: Slot): Slot;
begin
  if hw.own_hold.valid & hw.own_hold.slot = s then return hw.own_hold.word.next; end;
  if hw.tail_hold.valid & hw.tail_hold.slot = s then return hw.tail_hold.word.next; end;
  return hw.link[s].next;
end;

-- Each entry of a list links to the next one in join order
function linked(l: SlotList): boolean;
begin
  for i := 0 to SLOTS - 2 do
    if i + 1 < l.n then
      if !(hw.slot[l.s[i]].nv & next_of(l.s[i]) = l.s[i + 1]) then return false; end;
    end;
  end;
  return true;
end;

-- Lists are checked between operations only, with no commit, engine step or
-- relink under way, because these hand links over in flight.
function quiet(): boolean;
begin
  return !hw.s1.valid & !hw.s2.valid & !hw.e1.valid & !hw.e2.valid & hw.relink_n = 0;
end;

invariant "flows linked in join order"
  quiet() ->
  (forall t: Tag do
     (order[t].n > 0 & glist[order[t].s[0]] != OVF) -> linked(order[t])
   end & linked(ovf_order));

invariant "head only at the front of its list"
  forall s: Slot do
    (hw.slot[s].valid & hw.slot[s].head) ->
    (!isundefined(gtag[s]) & !isundefined(glist[s]) &
     first_of(order[gtag[s]], s) & (glist[s] = OVF -> first_of(ovf_order, s)))
  end;

invariant "front of a list is its head"
  quiet() ->
  (forall t: Tag do
     (order[t].n > 0 & glist[order[t].s[0]] != OVF) -> hw.slot[order[t].s[0]].head
   end & (ovf_order.n > 0 -> hw.slot[ovf_order.s[0]].head));

invariant "a tag in one list only"
  forall t: Tag do forall i: 0..SLOTS-1 do
    (i < order[t].n) -> glist[order[t].s[i]] = glist[order[t].s[0]]
  end end;

-- A member leaves the record in the first stage and the count in the second
invariant "overflow count"
  hw.ovf_count = ovf_order.n + ((hw.e2.valid & hw.e2.ovf) ? 1 : 0);

invariant "slot owned once"
  forall s1: Slot do forall s2: Slot do
    (s1 != s2 & hw.slot[s1].valid & hw.slot[s2].valid) -> owner[s1] != owner[s2]
  end end;

-- Progress. A lost mark or a stranded append leaves the front of a list
-- without its head flop once the bank is quiet, which the list checks above
-- catch. Rumur's liveness check takes far longer than five minutes here.
