-- rop_slice tile-slot pipeline, cycle by cycle, one lane

-- Sizes are cut so that a run ends within five minutes on one thread: 2 tile
-- addresses, 2 quad positions per tile, one lane and 3 slots, of which slots
-- 0 and 1 share SRAM half 0 and slot 2 has half 1 to itself. With 4 slots the
-- run still had 4.1 million states queued after five minutes. Left out: the
-- intake FIFO behind its head and its credits, the blend arithmetic (each
-- quad adds one symbolic step), the pixel output and its backpressure, which
-- only holds resolve back as a read-port conflict on half 0 already does, and
-- the A1 zero-coverage gating. A resolve read that a blend held back claims
-- its half in the next cycle, and the head quad of that half then waits; the
-- claim's wait of 10 cycles and the beat's credit are left out. Deadlock is
-- the verifier's stuttering check, under which a state whose every move
-- leaves it unchanged is an error. The check that every state can drain (a
-- liveness property) takes 407 s at this size and is not part of the run.

-- Data is held symbolically. A word value is the number of blends of its own
-- word (pass and quad position) that it is missing, so the correct base for a
-- blend is 0 and a resolved word must read 0. Any value that can never become
-- correct again, such as SRAM contents from power-up, reset or an earlier
-- pass, is ARBITRARY.

const
  TILE_COUNT: 2;
  POSITION_COUNT: 2;
  SLOT_COUNT: 3;
  PASS_COUNT: SLOT_COUNT + 1;
  LAG_LIMIT: 3;
  ARBITRARY: LAG_LIMIT + 1;

type
  Tile: scalarset(TILE_COUNT);
  Pass: 0..PASS_COUNT - 1;
  Position: 0..POSITION_COUNT - 1;
  Slot: 0..SLOT_COUNT - 1;
  Half: 0..1;
  Value: 0..ARBITRARY;
  Rank: 0..SLOT_COUNT;
  Backlog: 0..4;

  SlotState: enum { FREE, OPEN, CLOSED };
  Forward: enum { FROM_MEMORY, FROM_RESULT, FROM_WRITE_1, FROM_WRITE_2 };
  PassState: enum { UNUSED, SENDING, SENT };

  Quad: record
    valid: boolean;
    tile: Tile;
    position: Position;
    last: boolean;
    pass: Pass;
  end;

  Stage: record
    valid: boolean;
    slot: Slot;
    position: Position;
    pass: Pass;
    first: boolean;
    forward: Forward;
    data: Value;
  end;

  SlotEntry: record
    state: SlotState;
    tile: Tile;
    owner: Pass;
    written: array [Position] of boolean;
  end;

  ResolveRead: record
    valid: boolean;
    slot: Slot;
    position: Position;
    pass: Pass;
  end;

  Shadow: record
    state: PassState;
    rank: Rank;
    unblended: Backlog;
    touched: array [Position] of boolean;
    blended: array [Position] of boolean;
  end;

var
  head: Quad;
  slots: array [Slot] of SlotEntry;
  closing: array [Slot] of Slot;
  closing_count: 0..SLOT_COUNT;

  issue: Stage;
  memory_read: Stage;
  read_data: Stage;
  result: Stage;
  write_1: Stage;
  write_2: Stage;

  resolving: boolean;
  resolve_slot: Slot;
  resolve_position: 0..POSITION_COUNT;
  resolve_read: ResolveRead;
  read_held: boolean;

  sram: array [Slot] of array [Position] of Value;

  sender: array [Tile] of record open: boolean; pass: Pass; end;
  shadow: array [Pass] of Shadow;

-- slot table

function HalfOf(s: Slot): Half;
begin
  return s / 2;
end;

function Lookup(t: Tile; var found: Slot): boolean;
var hit: boolean;
begin
  hit := false;
  for s: Slot do
    if slots[s].state = OPEN then
      if slots[s].tile = t then
        assert !hit "two open slots on one tile";
        hit := true;
        found := s;
      end;
    end;
  end;
  return hit;
end;

function ClosedIn(h: Half): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: Slot do
    if HalfOf(s) = h & slots[s].state = CLOSED then
      n := n + 1;
    end;
  end;
  return n;
end;

function FreeIn(h: Half; var found: Slot): boolean;
begin
  for s: Slot do
    if HalfOf(s) = h & slots[s].state = FREE then
      found := s;
      return true;
    end;
  end;
  return false;
end;

-- A miss prefers the half with fewer closed slots, on a tie the half that
-- resolve serves now, and with nothing closed the lowest free slot. When the
-- preferred half is full, the other half is taken.
function Allocate(var found: Slot): boolean;
var preferred: Half;
    closed_low: 0..2;
    closed_high: 0..2;
begin
  closed_low := ClosedIn(0);
  closed_high := ClosedIn(1);
  if closed_low < closed_high then
    preferred := 0;
  elsif closed_high < closed_low then
    preferred := 1;
  elsif closing_count > 0 then
    preferred := HalfOf(closing[0]);
  else
    preferred := 0;
  end;
  if FreeIn(preferred, found) then
    return true;
  end;
  return FreeIn(1 - preferred, found);
end;

-- hazard tracker

function Holds(stage: Stage; s: Slot): boolean;
begin
  return stage.valid & stage.slot = s;
end;

function Matches(stage: Stage; s: Slot; p: Position): boolean;
begin
  return stage.valid & stage.slot = s & stage.position = p;
end;

-- symbolic data

function SameWord(stage: Stage; pass: Pass; p: Position): boolean;
begin
  return stage.valid & stage.pass = pass & stage.position = p;
end;

function Forwarded(stage: Stage; pass: Pass; p: Position): Value;
begin
  if SameWord(stage, pass, p) then
    return stage.data;
  end;
  return ARBITRARY;
end;

function Older(v: Value): Value;
begin
  if v >= LAG_LIMIT then
    return ARBITRARY;
  end;
  return v + 1;
end;

procedure Age(var stage: Stage; pass: Pass; p: Position);
begin
  if SameWord(stage, pass, p) then
    if !isundefined(stage.data) then
      stage.data := Older(stage.data);
    end;
  end;
end;

-- Every stored copy of a word falls one blend behind when that word is
-- blended, except the new result itself.
procedure AgeWord(pass: Pass; p: Position);
begin
  for s: Slot do
    if slots[s].state != FREE then
      if slots[s].owner = pass then
        sram[s][p] := Older(sram[s][p]);
      end;
    end;
  end;
  Age(memory_read, pass, p);
  Age(read_data, pass, p);
  Age(write_1, pass, p);
  Age(write_2, pass, p);
end;

procedure ReleasePass(pass: Pass);
begin
  for other: Pass do
    if shadow[other].state = SENT then
      if shadow[other].rank > 0 then
        shadow[other].rank := shadow[other].rank - 1;
      end;
    end;
  end;
  undefine shadow[pass];
  shadow[pass].state := UNUSED;
end;

-- one clk edge

procedure Clock();
var memory_data: Value;
    base: Value;
    blended: boolean;
    blend_pass: Pass;
    blend_position: Position;
    target: Slot;
    blend_issued: boolean;
    allocated: boolean;
    first: boolean;
    forward: Forward;
    keep_write_1: boolean;
    keep_write_2: boolean;
    start_resolve: boolean;
    oldest_closed: Slot;
    owner: Pass;
    p: Position;
begin
  -- SRAM reads see the contents before this edge's write
  if issue.valid & !issue.first & issue.forward = FROM_MEMORY then
    memory_data := sram[issue.slot][issue.position];
  end;

  if resolve_read.valid then
    alias r: resolve_read do
      assert shadow[r.pass].state = SENT "resolve read of a pass that is not closed";
      assert shadow[r.pass].unblended = 0 "resolve read before every quad of the pass has blended";
      assert shadow[r.pass].touched[r.position] "resolve read of a word that the pass never wrote";
      assert sram[r.slot][r.position] = 0 "resolved word misses a blend or holds stale data";
    end;
  end;

  -- blend against zero, a forwarded result or the read data
  blended := read_data.valid;
  if blended then
    blend_pass := read_data.pass;
    blend_position := read_data.position;
    if read_data.first then
      if shadow[blend_pass].blended[blend_position] then
        base := ARBITRARY;
      else
        base := 0;
      end;
    else
      switch read_data.forward
        case FROM_RESULT: base := Forwarded(result, blend_pass, blend_position);
        case FROM_WRITE_1: base := Forwarded(write_1, blend_pass, blend_position);
        case FROM_WRITE_2: base := Forwarded(write_2, blend_pass, blend_position);
        else base := read_data.data;
      endswitch;
    end;
    shadow[blend_pass].blended[blend_position] := true;
    shadow[blend_pass].unblended := shadow[blend_pass].unblended - 1;
  end;

  -- head lookup and allocation, forwarding select from the tracker
  blend_issued := false;
  allocated := false;
  if head.valid then
    if Lookup(head.tile, target) then
      blend_issued := true;
    elsif Allocate(target) then
      blend_issued := true;
      allocated := true;
    end;
  end;

  -- a read held back last cycle claims its half, and the head quad waits
  if blend_issued & read_held & resolving & resolve_position < POSITION_COUNT then
    if slots[resolve_slot].written[resolve_position]
       & HalfOf(target) = HalfOf(resolve_slot) then
      blend_issued := false;
      allocated := false;
    end;
  end;
  if blend_issued then
    p := head.position;
    first := allocated | !slots[target].written[p];
    forward := FROM_MEMORY;
    if !first then
      if Matches(read_data, target, p) then
        forward := FROM_WRITE_2;
      end;
      if Matches(memory_read, target, p) then
        forward := FROM_WRITE_1;
      end;
      if Matches(issue, target, p) then
        forward := FROM_RESULT;
      end;
    end;
  end;

  -- resolve starts once no blend of the slot is short of the result register
  start_resolve := false;
  if !resolving & closing_count > 0 then
    oldest_closed := closing[0];
    start_resolve := !Holds(issue, oldest_closed)
                   & !Holds(memory_read, oldest_closed)
                   & !Holds(read_data, oldest_closed);
  end;

  keep_write_2 := memory_read.valid & memory_read.forward = FROM_WRITE_2;
  keep_write_1 := (memory_read.valid & memory_read.forward = FROM_WRITE_1)
                | (issue.valid & issue.forward = FROM_WRITE_2);

  -- bank write
  if result.valid then
    alias w: result do
      assert slots[w.slot].state != FREE "write to a free slot";
      assert slots[w.slot].owner = w.pass "write by a pass that does not own the slot";
      sram[w.slot][w.position] := w.data;
    end;
  end;

  -- write history, kept only while a blend behind will select it
  if keep_write_2 then
    write_2 := write_1;
  else
    undefine write_2;
    write_2.valid := false;
  end;
  if keep_write_1 then
    write_1 := result;
  else
    undefine write_1;
    write_1.valid := false;
  end;

  -- lane pipeline shift
  result := read_data;
  if blended then
    result.data := base;
    undefine result.first;
    undefine result.forward;
  else
    undefine result;
    result.valid := false;
  end;

  read_data := memory_read;

  memory_read := issue;
  if issue.valid & !issue.first & issue.forward = FROM_MEMORY then
    memory_read.data := memory_data;
  else
    undefine memory_read.data;
  end;

  if blended then
    AgeWord(blend_pass, blend_position);
  end;

  -- issue
  undefine issue;
  issue.valid := false;
  if blend_issued then
    if allocated then
      alias e: slots[target] do
        e.state := OPEN;
        e.tile := head.tile;
        e.owner := head.pass;
        for q: Position do
          e.written[q] := false;
        end;
      end;
    end;
    assert slots[target].owner = head.pass "quad joins the slot of another pass";
    issue.valid := true;
    issue.slot := target;
    issue.position := p;
    issue.pass := head.pass;
    issue.first := first;
    issue.forward := forward;
    slots[target].written[p] := true;

    if head.last then
      slots[target].state := CLOSED;
      closing[closing_count] := target;
      closing_count := closing_count + 1;
    end;

    undefine head;
    head.valid := false;
  end;

  -- resolve: free after the last read, start in closing order, then one
  -- word a cycle on a read port that the blend leaves free
  undefine resolve_read;
  resolve_read.valid := false;

  if resolving & resolve_position = POSITION_COUNT then
    ReleasePass(slots[resolve_slot].owner);
    undefine slots[resolve_slot];
    slots[resolve_slot].state := FREE;
    for q: Position do
      sram[resolve_slot][q] := ARBITRARY;
    end;
    for i: Slot do
      if i + 1 < closing_count then
        closing[i] := closing[i + 1];
      end;
    end;
    closing_count := closing_count - 1;
    undefine closing[closing_count];
    resolving := false;
    undefine resolve_slot;
    undefine resolve_position;
  elsif start_resolve then
    resolving := true;
    resolve_slot := oldest_closed;
    resolve_position := 0;
    owner := slots[resolve_slot].owner;
    assert shadow[owner].state = SENT & shadow[owner].rank = 0 "tile resolved out of closing order";
  end;

  read_held := false;
  if resolving & resolve_position < POSITION_COUNT then
    p := resolve_position;
    owner := slots[resolve_slot].owner;
    if !slots[resolve_slot].written[p] then
      assert !shadow[owner].touched[p] "written word skipped by resolve";
      resolve_position := resolve_position + 1;
    elsif !blend_issued | HalfOf(target) != HalfOf(resolve_slot) then
      resolve_read.valid := true;
      resolve_read.slot := resolve_slot;
      resolve_read.position := p;
      resolve_read.pass := owner;
      resolve_position := resolve_position + 1;
    else
      read_held := true;
    end;
  end;
end;

-- rasterizer side of the intake FIFO head

procedure Send(t: Tile; p: Position; last: boolean);
var pass: Pass;
    closed: Rank;
begin
  if sender[t].open then
    pass := sender[t].pass;
  else
    pass := SLOT_COUNT;
    assert shadow[pass].state = UNUSED "no pass identifier left";
    alias s: shadow[pass] do
      s.state := SENDING;
      s.unblended := 0;
      for q: Position do
        s.touched[q] := false;
        s.blended[q] := false;
      end;
    end;
    sender[t].open := true;
    sender[t].pass := pass;
  end;

  alias s: shadow[pass] do
    s.touched[p] := true;
    s.unblended := s.unblended + 1;
    if last then
      closed := 0;
      for other: Pass do
        if shadow[other].state = SENT then
          closed := closed + 1;
        end;
      end;
      s.state := SENT;
      s.rank := closed;
      sender[t].open := false;
      undefine sender[t].pass;
    end;
  end;

  head.valid := true;
  head.tile := t;
  head.position := p;
  head.last := last;
  head.pass := pass;
end;

function OpenAtSender(): 0..TILE_COUNT;
var n: 0..TILE_COUNT;
begin
  n := 0;
  for t: Tile do
    if sender[t].open then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Pass identifiers are renamed after every edge so that a pass is named by
-- the slot it owns, and a new pass waiting at the head for a slot by
-- SLOT_COUNT. This is an exact symmetry reduction, because identifiers are
-- only ever compared. Only an allocation changes the names.

procedure Rename(var stage: Stage; name: array [Pass] of Pass);
begin
  if stage.valid then
    stage.pass := name[stage.pass];
  end;
end;

procedure Relabel();
var name: array [Pass] of Pass;
    previous: array [Pass] of Shadow;
    waiting: boolean;
    renamed: boolean;
begin
  renamed := false;
  for s: Slot do
    if slots[s].state != FREE then
      if slots[s].owner != s then
        renamed := true;
      end;
    end;
  end;
  if !renamed then
    return;
  end;

  undefine name;
  for s: Slot do
    if slots[s].state != FREE then
      name[slots[s].owner] := s;
      slots[s].owner := s;
    end;
  end;
  waiting := false;
  for q: Pass do
    if shadow[q].state != UNUSED & isundefined(name[q]) then
      assert !waiting "two passes without a slot";
      waiting := true;
      name[q] := SLOT_COUNT;
    end;
  end;

  if head.valid then
    head.pass := name[head.pass];
  end;
  Rename(issue, name);
  Rename(memory_read, name);
  Rename(read_data, name);
  Rename(result, name);
  Rename(write_1, name);
  Rename(write_2, name);
  if resolve_read.valid then
    resolve_read.pass := name[resolve_read.pass];
  end;
  for t: Tile do
    if sender[t].open then
      sender[t].pass := name[sender[t].pass];
    end;
  end;

  previous := shadow;
  for q: Pass do
    undefine shadow[q];
    shadow[q].state := UNUSED;
  end;
  for q: Pass do
    if previous[q].state != UNUSED then
      shadow[name[q]] := previous[q];
    end;
  end;
end;

-- A core reset clears every control register and leaves the SRAM and the
-- data registers arbitrary. That is the start state below, so no separate
-- reset rule is needed.
startstate "reset"
begin
  undefine head;
  head.valid := false;
  for s: Slot do
    undefine slots[s];
    slots[s].state := FREE;
    for p: Position do
      sram[s][p] := ARBITRARY;
    end;
  end;
  undefine closing;
  closing_count := 0;

  undefine issue;
  issue.valid := false;
  undefine memory_read;
  memory_read.valid := false;
  undefine read_data;
  read_data.valid := false;
  undefine result;
  result.valid := false;
  undefine write_1;
  write_1.valid := false;
  undefine write_2;
  write_2.valid := false;

  resolving := false;
  undefine resolve_slot;
  undefine resolve_position;
  undefine resolve_read;
  resolve_read.valid := false;
  read_held := false;

  for t: Tile do
    sender[t].open := false;
    undefine sender[t].pass;
  end;
  for p: Pass do
    undefine shadow[p];
    shadow[p].state := UNUSED;
  end;
end;

rule "no new quad"
begin
  Clock();
  Relabel();
end;

-- A quad is chosen in the cycle in which it sits at the FIFO head and stays
-- there while the head stalls. The sender keeps at most one pass open per
-- slot, as four streams with one open pass each do. More open passes than
-- slots would stall the head for good.
ruleset t: Tile; p: Position; last: boolean do
  rule "quad at head"
    !head.valid & (sender[t].open | OpenAtSender() < SLOT_COUNT)
  ==>
  begin
    Send(t, p, last);
    Clock();
    Relabel();
  end;
end;

invariant "one read per SRAM half"
  !(issue.valid & resolve_read.valid & HalfOf(issue.slot) = HalfOf(resolve_read.slot));
