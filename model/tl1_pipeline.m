-- -----------------------------------------------------------------------------
-- tl1_pipeline.m    Cycle model of lookup, miss, fill, replay and retire
-- -----------------------------------------------------------------------------

-- ---------------------------------------------------------------- Sizes -----
const
  NADDR      : 4;     -- line addresses
  NTAG       : 3;     -- tag lines
  NROB       : 3;     -- reorder slots and wait-store entries
  MISSDEPTH  : 2;     -- lines owed
  ODEPTH     : 3;     -- output queue
  MAXPASS    : 2;     -- passes of one quad
  QUADS      : 4;     -- quads in one run

  -- 0 is the design. Each other value removes one rule, to show that a check fails:
  -- 1 A keeps a victim candidate equal to its own hit slot (DR-01)
  -- 2 A does not write its corrected lookup back (DR-02)
  -- 3 a wait-store push ignores the line completing in the same cycle
  -- 4 head merge decided per pass instead of at the first pass
  -- 5 head merge taken while a D read is in flight
  -- 6 the replay pick does not leave out the entry that P takes
  -- 7 a quad with two new lines reads the room-for-one flag
  -- 8 use counts one short of the reorder slots
  -- 9 a quad bound for the wait store ignores a full reorder buffer
  FAULT      : 0;

  MAXCOUNT   : (FAULT = 8) ? NROB - 1 : NROB;     -- use-count range

-- ---------------------------------------------------------------- Types -----
type
  Addr      : scalarset(NADDR);
  TagIdx    : 0..NTAG-1;
  RobIdx    : 0..NROB-1;
  PassIdx   : 0..MAXPASS-1;
  PassCount : 1..MAXPASS;
  LineIdx   : 0..1;

  Quad : record
    valid  : boolean;
    line   : array[LineIdx] of Addr;
    two    : boolean;
    passes : PassCount;
    hit    : array[LineIdx] of boolean;
    slot   : array[LineIdx] of TagIdx;
    first  : boolean;
    next   : PassIdx;
    rob    : RobIdx;
    gen    : boolean;
  end;

  -- The line addresses are kept for the checks only. The RTL keeps the line slots.
  WaitEntry : record
    valid  : boolean;
    wait   : array[LineIdx] of boolean;
    slot   : array[LineIdx] of TagIdx;
    two    : boolean;
    passes : PassCount;
    line   : array[LineIdx] of Addr;
  end;

  PassReg : record
    valid  : boolean;
    rob    : RobIdx;
    gen    : boolean;
    index  : PassIdx;
    passes : PassCount;
    line   : array[LineIdx] of Addr;
    two    : boolean;
    slot   : array[LineIdx] of TagIdx;
  end;

  TagLine : record
    valid   : boolean;
    addr    : Addr;
    present : boolean;
    filling : boolean;
    count   : 0..MAXCOUNT;
  end;

  RobSlot : record
    busy     : boolean;
    complete : boolean;
    merged   : boolean;
    passes   : PassCount;
    gen      : boolean;
    written  : array[PassIdx] of boolean;
  end;

  OutEntry : record
    rob    : RobIdx;
    gen    : boolean;
    passes : PassCount;
    got    : array[PassIdx] of boolean;
  end;

  FillReg : record
    valid : boolean;
    addr  : Addr;
    slot  : TagIdx;
  end;

  System : record
    -- front
    lq         : Quad;
    aq         : Quad;
    tag        : array[TagIdx] of TagLine;
    bank       : array[TagIdx] of Addr;
    last_alloc : array[TagIdx] of boolean;
    candidate  : array[TagIdx] of boolean;
    store      : array[RobIdx] of WaitEntry;
    pick       : RobIdx;
    pick_valid : boolean;
    reqq       : array[0..MISSDEPTH-1] of Addr;
    reqn       : 0..MISSDEPTH;
    foq        : array[0..MISSDEPTH-1] of TagIdx;
    fon        : 0..MISSDEPTH;
    room_one   : boolean;
    room_two   : boolean;

    -- L2 and fill path
    l2q        : array[0..MISSDEPTH-1] of Addr;
    l2n        : 0..MISSDEPTH;
    beat_held  : boolean;
    fill_next  : FillReg;
    fill_write : FillReg;

    -- back
    pq         : Quad;
    breg       : PassReg;
    xreg       : PassReg;
    rob        : array[RobIdx] of RobSlot;
    head       : RobIdx;
    tail       : RobIdx;
    tail_wrap  : boolean;
    dread      : OutEntry;
    dread_valid: boolean;
    oq         : array[0..ODEPTH-1] of OutEntry;
    on         : 0..ODEPTH;

    -- checker
    issued     : 0..QUADS;
    out_slot   : RobIdx;
    out_wrap   : boolean;
  end;

var
  s : System;

-- ------------------------------------------------------------- Functions ---
procedure clear_quad(var q: Quad);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_pass(var p: PassReg);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_entry(var w: WaitEntry);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_fill(var f: FillReg);
begin
  undefine f;
  f.valid := false;
end;

function named(q: Quad; i: LineIdx): boolean;
begin
  return i = 0 | q.two;
end;

function entry_names(w: WaitEntry; i: LineIdx): boolean;
begin
  return i = 0 | w.two;
end;

function lookup(a: Addr; var t: TagIdx): boolean;
begin
  for k: TagIdx do
    if s.tag[k].valid & s.tag[k].addr = a then
      t := k;
      return true;
    end;
  end;
  return false;
end;

function pass_of(q: Quad): PassReg;
var p: PassReg;
begin
  undefine p;
  p.valid := true;
  p.rob := q.rob;
  p.gen := q.gen;
  p.index := q.next;
  p.passes := q.passes;
  p.two := q.two;
  for i: LineIdx do
    if named(q, i) then
      p.line[i] := q.line[i];
      p.slot[i] := q.slot[i];
    end;
  end;
  return p;
end;

function rob_next(r: RobIdx): RobIdx;
begin
  if r = NROB - 1 then return 0; else return r + 1; end;
end;

-- distance of a slot from the head, in retire order
function age(r: RobIdx): RobIdx;
begin
  if r >= s.head then return r - s.head; else return r + NROB - s.head; end;
end;

-- ------------------------------------------------------------- Stage A -----
-- Correction in the first cycle at A, against the lines allocated one cycle earlier.
function corrected(q: Quad): Quad;
var c: Quad;
begin
  c := q;
  if q.valid & q.first then
    for i: LineIdx do
      if named(q, i) then
        if c.hit[i] then
          if s.last_alloc[c.slot[i]] then
            c.hit[i] := false;
            undefine c.slot[i];
          end;
        end;
        if !c.hit[i] then
          for t: TagIdx do
            if s.last_alloc[t] & s.tag[t].addr = q.line[i] then
              c.hit[i] := true;
              c.slot[i] := t;
            end;
          end;
        end;
      end;
    end;
  end;
  return c;
end;

function line_present(q: Quad; i: LineIdx): boolean;
begin
  return q.hit[i] & s.tag[q.slot[i]].present;
end;

function all_present(q: Quad): boolean;
begin
  return line_present(q, 0) & (!q.two | line_present(q, 1));
end;

function misses(q: Quad): 0..2;
var m: 0..2;
begin
  m := 0;
  for i: LineIdx do
    if named(q, i) & !q.hit[i] then m := m + 1; end;
  end;
  return m;
end;

function own_hit(q: Quad; t: TagIdx): boolean;
begin
  for i: LineIdx do
    if named(q, i) & q.hit[i] & q.slot[i] = t then return true; end;
  end;
  return false;
end;

function usable(q: Quad; t: TagIdx): boolean;
begin
  return s.candidate[t] & (FAULT = 1 | !own_hit(q, t));
end;

function usable_count(q: Quad): 0..NTAG;
var c: 0..NTAG;
begin
  c := 0;
  for t: TagIdx do
    if usable(q, t) then c := c + 1; end;
  end;
  return c;
end;

-- registered room flags of the fill-order queue
function room(lines: 0..2): boolean;
begin
  if lines = 0 then return true; end;
  if lines = 1 | FAULT = 7 then return s.room_one; end;
  return s.room_two;
end;

function a_misses(): 0..2;
var q: Quad;
begin
  q := corrected(s.aq);
  return misses(q);
end;

function a_usable(): 0..NTAG;
var q: Quad;
begin
  q := corrected(s.aq);
  return usable_count(q);
end;

function a_names(x: TagIdx): boolean;
var q: Quad;
begin
  q := corrected(s.aq);
  return q.valid & own_hit(q, x);
end;

-- P takes a new quad when empty or when it issues its current quad's last pass.
function p_takes(): boolean;
begin
  return !s.pq.valid | (!s.fill_next.valid & s.pq.next = s.pq.passes - 1);
end;

function a_completes(): boolean;
var q: Quad;
begin
  q := corrected(s.aq);
  if !q.valid then return false; end;
  if all_present(q) then
    return !s.rob[s.tail].busy & p_takes() & !s.pick_valid;
  end;
  if s.rob[s.tail].busy & FAULT != 9 then return false; end;
  return room(misses(q)) & usable_count(q) >= misses(q);
end;

function l_accepts(): boolean;
begin
  return s.issued < QUADS & (!s.lq.valid | !s.aq.valid | a_completes());
end;

-- ready as read from the registers at the start of the cycle
function entry_ready(r: RobIdx): boolean;
begin
  return s.store[r].valid & !s.store[r].wait[0] & !s.store[r].wait[1];
end;

-- ---------------------------------------------------------------- Cycle -----
procedure cycle(req: Quad; miss_ready: boolean; beat: boolean; tex_ready: boolean);
var
  n        : System;
  q        : Quad;
  w        : WaitEntry;
  p        : PassReg;
  e        : OutEntry;
  event    : boolean;
  evslot   : TagIdx;
  take     : boolean;
  taken    : boolean;
  r        : RobIdx;
  complete : boolean;
  alloc    : array[TagIdx] of boolean;
  t        : TagIdx;
  need     : 0..2;
  merge    : boolean;
  found    : boolean;
  pushes   : 0..2;
begin
  n := s;
  for x: TagIdx do alloc[x] := false; end;
  pushes := 0;

  -- line complete
  event := s.fill_write.valid;
  undefine evslot;
  if event then
    evslot := s.fill_write.slot;
    assert s.tag[evslot].filling & s.tag[evslot].addr = s.fill_write.addr
      "fill lands in a line that did not request it";
    n.tag[evslot].present := true;
    n.tag[evslot].filling := false;
    n.bank[evslot] := s.fill_write.addr;
  end;

  -- beat pairing, the line no longer owed at its last beat
  n.fill_write := s.fill_next;
  clear_fill(n.fill_next);
  if beat then
    if s.beat_held then
      assert s.fon > 0 "last beat with an empty fill-order queue";
      n.fill_next.valid := true;
      n.fill_next.addr := s.l2q[0];
      n.fill_next.slot := s.foq[0];
      n.beat_held := false;
      for i: 0..MISSDEPTH-2 do
        if i + 1 < s.l2n then n.l2q[i] := s.l2q[i + 1]; else undefine n.l2q[i]; end;
        if i + 1 < s.fon then n.foq[i] := s.foq[i + 1]; else undefine n.foq[i]; end;
      end;
      undefine n.l2q[MISSDEPTH - 1];
      undefine n.foq[MISSDEPTH - 1];
      n.l2n := s.l2n - 1;
      n.fon := s.fon - 1;
    else
      n.beat_held := true;
    end;
  end;

  -- miss port
  if miss_ready then
    assert n.l2n < MISSDEPTH "L2 owes more lines than the fill-order queue holds";
    n.l2q[n.l2n] := s.reqq[0];
    n.l2n := n.l2n + 1;
    for i: 0..MISSDEPTH-2 do
      if i + 1 < s.reqn then n.reqq[i] := s.reqq[i + 1]; else undefine n.reqq[i]; end;
    end;
    undefine n.reqq[MISSDEPTH - 1];
    n.reqn := s.reqn - 1;
  end;

  -- B: bank read and release
  clear_pass(n.xreg);
  if s.breg.valid then
    assert !s.fill_write.valid "pass and pair write in one bank cycle";
    for i: LineIdx do
      if i = 0 | s.breg.two then
        t := s.breg.slot[i];
        assert s.tag[t].valid & s.tag[t].addr = s.breg.line[i] "pass reads a line slot given to another address";
        assert s.tag[t].present "pass reads a line that is not present";
        assert s.bank[t] = s.breg.line[i] "pass reads another line's texels";
        if s.breg.index = s.breg.passes - 1 then
          assert n.tag[t].count > 0 "use count underflow";
          n.tag[t].count := n.tag[t].count - 1;
        end;
      end;
    end;
    n.xreg := s.breg;
    undefine n.xreg.line;
    undefine n.xreg.slot;
    undefine n.xreg.two;
  end;

  -- output handshake
  if tex_ready & s.on > 0 then
    if forall j: PassIdx do j < s.oq[0].passes -> s.oq[0].got[j] end then
      assert s.oq[0].rob = s.out_slot & s.oq[0].gen = s.out_wrap "quad leaves out of order";
      for i: 0..ODEPTH-2 do
        if i + 1 < s.on then n.oq[i] := s.oq[i + 1]; else undefine n.oq[i]; end;
      end;
      undefine n.oq[ODEPTH - 1];
      n.on := s.on - 1;
      if s.out_slot = NROB - 1 then n.out_wrap := !s.out_wrap; end;
      n.out_slot := rob_next(s.out_slot);
    end;
  end;

  -- D read data into O
  if s.dread_valid then
    n.oq[n.on] := s.dread;
    n.on := n.on + 1;
    pushes := pushes + 1;
  end;

  -- X: head merge and reorder write
  if s.xreg.valid then
    p := s.xreg;
    assert s.rob[p.rob].busy & s.rob[p.rob].gen = p.gen "pass written into a slot of another quad";

    if FAULT = 4 then
      merge := p.rob = s.head & !s.dread_valid & s.on < ODEPTH;
    elsif p.index = 0 then
      merge := p.rob = s.head & (FAULT = 5 | !s.dread_valid)
               & s.on + (s.dread_valid ? 1 : 0) < ODEPTH;
      n.rob[p.rob].merged := merge;
    else
      merge := s.rob[p.rob].merged;
    end;

    if merge then
      found := false;
      for i: 0..ODEPTH-1 do
        if i < n.on then
          if n.oq[i].rob = p.rob & n.oq[i].gen = p.gen then
            n.oq[i].got[p.index] := true;
            found := true;
          end;
        end;
      end;
      if !found then
        assert FAULT = 4 | p.index = 0 "merged pass without its output entry";
        assert n.on < ODEPTH "output queue overflow";
        undefine e;
        e.rob := p.rob;
        e.gen := p.gen;
        e.passes := p.passes;
        for j: PassIdx do e.got[j] := false; end;
        e.got[p.index] := true;
        n.oq[n.on] := e;
        n.on := n.on + 1;
        pushes := pushes + 1;
      end;
      if p.index = p.passes - 1 then
        assert p.rob = s.head "merged slot retires away from the head";
        for i: 0..ODEPTH-1 do
          if i < n.on then
            if n.oq[i].rob = p.rob & n.oq[i].gen = p.gen then
              assert forall j: PassIdx do j < p.passes -> n.oq[i].got[j] end
                "merged slot retires with a pass missing from its output entry";
            end;
          end;
        end;
        n.rob[p.rob].busy := false;
        n.head := rob_next(s.head);
      end;
    end;

    n.rob[p.rob].written[p.index] := true;
    if p.index = p.passes - 1 then
      n.rob[p.rob].complete := true;
    end;
  end;
  assert pushes <= 1 "two output-queue pushes on one edge";

  -- D: retire read at the head
  n.dread_valid := false;
  undefine n.dread;
  if s.rob[s.head].busy & s.rob[s.head].complete & !s.rob[s.head].merged
     & s.on + (s.dread_valid ? 1 : 0) < ODEPTH then
    assert n.head = s.head "D read and merge retire on one edge";
    for j: PassIdx do
      assert j < s.rob[s.head].passes -> s.rob[s.head].written[j] "D reads a slot with a pass missing";
    end;
    n.dread_valid := true;
    n.dread.rob := s.head;
    n.dread.gen := s.rob[s.head].gen;
    n.dread.passes := s.rob[s.head].passes;
    n.dread.got := s.rob[s.head].written;
    n.rob[s.head].busy := false;
    n.rob[s.head].complete := false;
    n.head := rob_next(s.head);
  end;

  -- P: pass issue
  clear_pass(n.breg);
  take := p_takes();
  if s.pq.valid & !s.fill_next.valid then
    n.breg := pass_of(s.pq);
    if s.pq.next < s.pq.passes - 1 then
      n.pq.next := s.pq.next + 1;
    end;
  end;
  if take then
    clear_quad(n.pq);
  end;

  -- wait store: line complete
  if event then
    for x: RobIdx do
      if s.store[x].valid then
        for j: LineIdx do
          if entry_names(s.store[x], j) & s.store[x].slot[j] = evslot then
            n.store[x].wait[j] := false;
          end;
        end;
      end;
    end;
  end;

  -- replay taken by P
  taken := take & s.pick_valid;
  if taken then
    r := s.pick;
    w := s.store[r];
    assert w.valid "replay of an entry that has left";
    for j: LineIdx do
      if entry_names(w, j) then
        assert s.tag[w.slot[j]].present "replay of a quad whose line is not present";
      end;
    end;
    undefine q;
    q.valid := true;
    q.line := w.line;
    q.two := w.two;
    q.passes := w.passes;
    q.slot := w.slot;
    q.next := 0;
    q.rob := r;
    q.gen := s.rob[r].gen;
    n.pq := q;
    clear_entry(n.store[r]);
  end;

  -- replay pick for the next cycle, from the head slot round
  if !s.pick_valid | taken then
    n.pick_valid := false;
    undefine n.pick;
    r := s.head;
    for i: RobIdx do
      if !n.pick_valid & entry_ready(r) & (FAULT = 6 | !taken | r != s.pick) then
        n.pick := r;
        n.pick_valid := true;
      end;
      r := rob_next(r);
    end;
  end;

  -- A: lookup correction, line state, victims, slot
  complete := false;
  for x: TagIdx do n.last_alloc[x] := false; end;
  if s.aq.valid then
    q := corrected(s.aq);

    for i: LineIdx do
      if named(q, i) then
        assert q.hit[i] = lookup(q.line[i], t) "lookup at A disagrees with the tag array";
        if q.hit[i] then
          assert q.slot[i] = t "lookup at A names the wrong line slot";
        end;
      end;
    end;

    complete := a_completes();
    if complete then
      if !all_present(q) then
        assert !s.store[s.tail].valid "entry pushed while valid";
      end;

      for t2: TagIdx do
        t := t2;
        if usable(q, t) then
          found := false;
          for i: LineIdx do
            if !found & named(q, i) & !q.hit[i] & isundefined(q.slot[i]) then
              assert s.tag[t].count = 0 & !s.tag[t].filling "victim has texels owed or a fill in flight";
              q.slot[i] := t;
              found := true;
              alloc[t] := true;
              n.last_alloc[t] := true;
              n.tag[t].valid := true;
              n.tag[t].present := false;
              n.tag[t].filling := true;
              undefine n.bank[t];
            end;
          end;
        end;
      end;
      need := 0;
      for i: LineIdx do
        if named(q, i) & !q.hit[i] & isundefined(q.slot[i]) then need := need + 1; end;
      end;
      assert need = 0 "A completes without enough victims";

      -- new lines in allocation order
      for i: LineIdx do
        if named(q, i) & !q.hit[i] then
          n.tag[q.slot[i]].addr := q.line[i];
          assert n.fon < MISSDEPTH "lines owed exceed the depth";
          assert n.reqn < MISSDEPTH "request queue overflow";
          n.reqq[n.reqn] := q.line[i];
          n.reqn := n.reqn + 1;
          n.foq[n.fon] := q.slot[i];
          n.fon := n.fon + 1;
        end;
      end;

      for i: LineIdx do
        if named(q, i) then
          assert n.tag[q.slot[i]].count < MAXCOUNT "use count overflow";
          n.tag[q.slot[i]].count := n.tag[q.slot[i]].count + 1;
        end;
      end;

      q.rob := s.tail;
      q.gen := s.tail_wrap;
      n.rob[s.tail].busy := true;
      n.rob[s.tail].complete := false;
      n.rob[s.tail].merged := false;
      n.rob[s.tail].passes := q.passes;
      n.rob[s.tail].gen := s.tail_wrap;
      for j: PassIdx do n.rob[s.tail].written[j] := false; end;
      n.tail := rob_next(s.tail);
      if s.tail = NROB - 1 then n.tail_wrap := !s.tail_wrap; end;

      if all_present(q) then
        assert take & !s.pick_valid "hit sent to a busy P";
        n.pq := q;
        n.pq.next := 0;
        undefine n.pq.hit;
        undefine n.pq.first;
      else
        -- The line completing in this cycle is already applied to the new entry.
        undefine w;
        w.valid := true;
        w.two := q.two;
        w.passes := q.passes;
        for i: LineIdx do
          if named(q, i) then
            w.slot[i] := q.slot[i];
            w.line[i] := q.line[i];
            w.wait[i] := !line_present(q, i) | !q.hit[i];
            if FAULT != 3 & event & q.hit[i] & q.slot[i] = evslot then
              w.wait[i] := false;
            end;
          else
            w.wait[i] := false;
          end;
        end;
        n.store[s.tail] := w;
      end;
    else
      if FAULT = 2 then
        n.aq := s.aq;
      else
        n.aq := q;
      end;
      n.aq.first := false;
    end;
  end;

  -- L: compare against this cycle's tags
  if !s.aq.valid | complete then
    clear_quad(n.aq);
    if s.lq.valid then
      n.aq := s.lq;
      n.aq.first := true;
      for i: LineIdx do
        if named(s.lq, i) then
          n.aq.hit[i] := lookup(s.lq.line[i], t);
          if n.aq.hit[i] then n.aq.slot[i] := t; end;
        end;
      end;
    end;
    n.lq := req;
  else
    if !s.lq.valid then n.lq := req; end;
  end;

  -- victim candidates for the next cycle
  for x: TagIdx do
    n.candidate[x] := s.tag[x].count = 0 & !s.tag[x].filling & !alloc[x];
    if a_names(x) then n.candidate[x] := false; end;
  end;

  -- room flags from the count after this edge
  n.room_one := n.fon <= MISSDEPTH - 1;
  n.room_two := n.fon <= MISSDEPTH - 2;

  -- idle fields
  for x: RobIdx do
    if !n.rob[x].busy then
      undefine n.rob[x];
      n.rob[x].busy := false;
    end;
  end;

  s := n;
end;

-- ---------------------------------------------------------------- Start -----
procedure initialize();
begin
  undefine s;
  clear_quad(s.lq);
  clear_quad(s.aq);
  for t: TagIdx do
    s.tag[t].valid := false;
    s.tag[t].present := false;
    s.tag[t].filling := false;
    s.tag[t].count := 0;
    s.last_alloc[t] := false;
    s.candidate[t] := true;
  end;
  for r: RobIdx do clear_entry(s.store[r]); end;
  s.pick_valid := false;
  s.reqn := 0;
  s.fon := 0;
  s.room_one := true;
  s.room_two := true;
  s.l2n := 0;
  s.beat_held := false;
  clear_fill(s.fill_next);
  clear_fill(s.fill_write);
  clear_quad(s.pq);
  clear_pass(s.breg);
  clear_pass(s.xreg);
  for r: RobIdx do
    s.rob[r].busy := false;
  end;
  s.head := 0;
  s.tail := 0;
  s.tail_wrap := false;
  s.dread_valid := false;
  s.on := 0;
  s.issued := 0;
  s.out_slot := 0;
  s.out_wrap := false;
end;

startstate
begin
  initialize();
end;

-- ---------------------------------------------------------------- Rules -----
-- Inputs that change nothing are offered only at one value, to keep the branching down.
function inputs_ok(miss_ready: boolean; beat: boolean; tex_ready: boolean): boolean;
begin
  return (!miss_ready | s.reqn > 0)
       & (!beat | s.l2n > 0)
       & (!tex_ready | s.on > 0);
end;

ruleset miss_ready: boolean; beat: boolean; tex_ready: boolean do

  rule "cycle without a request"
    inputs_ok(miss_ready, beat, tex_ready)
  ==>
  var req: Quad;
  begin
    clear_quad(req);
    cycle(req, miss_ready, beat, tex_ready);
  end;

  ruleset a: Addr; passes: PassCount do
    rule "cycle with a one-line quad"
      inputs_ok(miss_ready, beat, tex_ready) & l_accepts()
    ==>
    var req: Quad;
    begin
      clear_quad(req);
      req.valid := true;
      req.line[0] := a;
      req.two := false;
      req.passes := passes;
      s.issued := s.issued + 1;
      cycle(req, miss_ready, beat, tex_ready);
    end;
  end;

  -- Two-line quads take one pass. Second passes are covered by one-line quads,
  -- and a second pass here would more than triple the state count.
  ruleset a: Addr; b: Addr do
    rule "cycle with a two-line quad"
      a != b & inputs_ok(miss_ready, beat, tex_ready) & l_accepts()
    ==>
    var req: Quad;
    begin
      clear_quad(req);
      req.valid := true;
      req.line[0] := a;
      req.line[1] := b;
      req.two := true;
      req.passes := 1;
      s.issued := s.issued + 1;
      cycle(req, miss_ready, beat, tex_ready);
    end;
  end;

end;

function drained(): boolean;
begin
  return !s.lq.valid & !s.aq.valid & !s.pick_valid & !s.pq.valid & !s.breg.valid
       & !s.xreg.valid & !s.dread_valid & s.on = 0
       & forall r: RobIdx do !s.store[r].valid end;
end;

-- A drained run returns to the start, so that deadlock detection flags only the
-- states in which no step changes anything. A waiting quad that is never
-- replayed is such a state.
rule "next run"
  s.issued = QUADS & drained()
==>
begin
  initialize();
end;

-- ----------------------------------------------------------- Properties -----
invariant "no two valid tags equal"
  forall x: TagIdx do forall y: TagIdx do
    (x != y & s.tag[x].valid & s.tag[y].valid) -> s.tag[x].addr != s.tag[y].addr
  end end;

invariant "present and filling exclusive"
  forall x: TagIdx do !(s.tag[x].present & s.tag[x].filling) end;

function holders(x: TagIdx): 0..2*NROB;
var c: 0..2*NROB;
begin
  c := 0;
  for r: RobIdx do
    if s.store[r].valid then
      for j: LineIdx do
        if entry_names(s.store[r], j) & s.store[r].slot[j] = x then c := c + 1; end;
      end;
    end;
  end;
  if s.pq.valid then
    for j: LineIdx do
      if named(s.pq, j) & s.pq.slot[j] = x then c := c + 1; end;
    end;
  end;
  if s.breg.valid & s.breg.index = s.breg.passes - 1 then
    for j: LineIdx do
      if (j = 0 | s.breg.two) & s.breg.slot[j] = x then c := c + 1; end;
    end;
  end;
  return c;
end;

invariant "use count equals the quads that hold the line"
  forall x: TagIdx do s.tag[x].count = holders(x) end;

invariant "wait entry only in a slot that owes all its passes"
  forall r: RobIdx do
    s.store[r].valid -> (s.rob[r].busy & !s.rob[r].complete
                         & forall j: PassIdx do !s.rob[r].written[j] end)
  end;

invariant "no entry replayed twice"
  s.pick_valid -> entry_ready(s.pick);

invariant "lines owed match the request queue and L2"
  s.fon = s.reqn + s.l2n;

invariant "room flags follow the lines owed"
  s.room_one = (s.fon <= MISSDEPTH - 1) & s.room_two = (s.fon <= MISSDEPTH - 2);


cover "victim candidate is the quad's own hit line"
  s.aq.valid & s.aq.first & a_misses() > 0
  & exists x: TagIdx do s.candidate[x] & a_names(x) end;

cover "L hit on a line allocated one cycle earlier"
  s.aq.valid & s.aq.first & exists x: TagIdx do s.last_alloc[x] & own_hit(s.aq, x) end;

cover "L miss on a line allocated one cycle earlier"
  s.aq.valid & s.aq.first & misses(s.aq) > 0 & a_misses() < misses(s.aq);

cover "quad held at A for room for its second line"
  s.aq.valid & !s.rob[s.tail].busy & a_misses() = 2 & s.room_one & !s.room_two;

cover "quad held at A for a victim"
  s.aq.valid & !s.rob[s.tail].busy & a_misses() > 0 & room(a_misses())
  & a_usable() < a_misses();

cover "quad on a filling line held at A only by a full reorder buffer"
  s.aq.valid & !s.aq.first & s.rob[s.tail].busy & a_misses() = 0 & !all_present(s.aq);

cover "line completes as its waiting quad is pushed"
  s.aq.valid & s.fill_write.valid & a_names(s.fill_write.slot) & a_completes();

cover "every reorder slot waiting"
  forall r: RobIdx do s.store[r].valid end;

cover "line named by every reorder slot"
  exists x: TagIdx do s.tag[x].count = NROB end;

cover "lines owed at the depth"
  s.fon = MISSDEPTH;

cover "held pick younger than a ready entry"
  s.pick_valid & exists r: RobIdx do entry_ready(r) & age(r) < age(s.pick) end;

cover "replay taken with another entry ready"
  s.pick_valid & p_takes() & exists r: RobIdx do r != s.pick & entry_ready(r) end;

cover "two-pass head slot whose first pass went only to W"
  s.rob[s.head].busy & s.rob[s.head].passes = 2 & !s.rob[s.head].merged
  & s.rob[s.head].written[0] & !s.rob[s.head].written[1];

cover "first pass of the head slot in X while a D read is in flight"
  s.xreg.valid & s.xreg.index = 0 & s.xreg.rob = s.head & s.dread_valid;

cover "head slot merged"
  s.rob[s.head].busy & s.rob[s.head].merged;

cover "both lines of a quad queued for L2"
  s.reqn = 2;
