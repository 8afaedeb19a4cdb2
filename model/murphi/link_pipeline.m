-- Link memory, link write queue and free list of top_link, one rule per core clock cycle.
--
-- Every register is read from "now" and its next value is built in a copy that is committed at the end of the
-- rule, so all units see the same clock edge. The macros take each write from flops one edge after it is issued,
-- and they return an unknown value when a read meets a write at the same edge. Both loops forward the write issued
-- at their read edge and the one the macros take at it. Arbiters are free choices, which covers round robin and
-- every other order.

const
  PORTS: 2;
  CELLS: 5;
  CACHE_SLOTS: 2;
  STAGE_SLOTS: 2;
  SPLICE_SLOTS: 4;
  FRAME_CELLS: 3;

  -- hazard rules, cleared one at a time by the negative runs
  POP_WAITS_FOR_SPLICE: true;
  FIRST_WAITS_FOR_APPEND: true;
  FOLLOW_FORWARDS_TAKEN: true;

type
  port_t: 0..PORTS-1;
  pointer_t: 0..CELLS-1;
  count_t: 0..CELLS;
  index_t: 0..FRAME_CELLS-1;
  choice_t: 0..3;

  kind_t: enum { NO_CELL, FIRST_CELL, MIDDLE_CELL, LAST_CELL, ABORT_CELL, ONLY_CELL };
  action_t: enum { NO_ACTION, DROP, START, DELIVER, FOLLOW };
  source_t: enum { NO_SOURCE, FRESH_SOURCE, POP_SOURCE };
  holder_t: enum { FRESH, FREE, CACHE, STAGE, FRAME };

  link_t: record
    next: pointer_t;
    last: boolean;
  end;

  write_t: record
    valid: boolean;
    address: pointer_t;
    data: link_t;
  end;

  append_t: record
    valid: boolean;
    previous: pointer_t;
    cell: pointer_t;
    last: boolean;
  end;

  splice_t: record
    head: pointer_t;
    tail: pointer_t;
    cells: count_t;
  end;

  staged_t: record
    pointer: pointer_t;
    first: boolean;
    last: boolean;
    aborted: boolean;
  end;

  chain_t: record
    open: boolean;
    tail: pointer_t;
    cells: count_t;
  end;

  descriptor_t: record
    head: pointer_t;
    tail: pointer_t;
    cells: count_t;
    closed: boolean;
    aborted: boolean;
  end;

  reader_t: record
    busy: boolean;
    cell: pointer_t;
    index: index_t;
    last: boolean;
    sent: boolean;
  end;

  builder_t: record
    open: boolean;
    head: pointer_t;
    index: index_t;
  end;

  owner_t: record
    holder: holder_t;
    port: port_t;
  end;

  tag_t: record
    port: port_t;
    head: pointer_t;
    index: index_t;
    last: boolean;
  end;

  state_t: record
    -- link memory, both copies, the write issued last cycle and the write the macros took at this cycle's edge
    link_a: array[pointer_t] of link_t;
    link_b: array[pointer_t] of link_t;
    issued: write_t;
    taken: write_t;

    -- link write queue
    append_q: array[port_t] of append_t;
    splice_q: array[0..SPLICE_SLOTS-1] of splice_t;
    splice_count: 0..SPLICE_SLOTS;
    last_appended: array[port_t] of pointer_t;

    -- free list and fresh counter
    free_head: pointer_t;
    free_tail: pointer_t;
    free_count: count_t;
    fresh: count_t;

    -- partitions
    cache: array[port_t] of array[0..CACHE_SLOTS-1] of pointer_t;
    cache_count: array[port_t] of 0..CACHE_SLOTS;
    builder: array[port_t] of builder_t;

    -- staging, retirement and order queues
    stage: array[port_t] of array[0..STAGE_SLOTS-1] of staged_t;
    stage_count: array[port_t] of 0..STAGE_SLOTS;
    chain: array[port_t] of chain_t;
    order_q: array[port_t] of array[0..CELLS-1] of descriptor_t;
    order_count: array[port_t] of count_t;

    -- chain follow
    reader: array[port_t] of reader_t;

    -- ghost state for the checks
    owner: array[pointer_t] of owner_t;
    tag: array[pointer_t] of tag_t;
    started: array[port_t] of array[0..CELLS-1] of pointer_t;
    started_count: array[port_t] of count_t;
  end;

var
  now: state_t;

-- input choice 0 to 3 read against the builder state, which keeps the rule count down
function KindOf(p: port_t; choice: choice_t): kind_t;
begin
  if choice = 0 then
    return NO_CELL;
  end;
  if now.builder[p].open then
    if choice = 1 then
      return MIDDLE_CELL;
    elsif choice = 2 then
      return LAST_CELL;
    end;
    return ABORT_CELL;
  end;
  if choice = 1 then
    return FIRST_CELL;
  end;
  return ONLY_CELL;
end;

-- cell the builder of a port may complete this cycle
function CellAllowed(p: port_t; choice: choice_t): boolean;
var
  kind: kind_t;
begin
  if choice = 0 then
    return true;
  end;
  if choice = 3 & !now.builder[p].open then
    return false;
  end;
  kind := KindOf(p, choice);
  if now.stage_count[p] = STAGE_SLOTS | now.cache_count[p] = 0 then
    return false;
  end;

  -- one pointer stays in reserve while a frame is open
  if kind = FIRST_CELL then
    return !now.builder[p].open & now.cache_count[p] >= 2;
  elsif kind = ONLY_CELL then
    return !now.builder[p].open;
  elsif kind = MIDDLE_CELL then
    return now.builder[p].open & now.builder[p].index < FRAME_CELLS - 1 & now.cache_count[p] >= 2;
  else
    return now.builder[p].open;
  end;
end;

function ReaderAction(p: port_t; accept: boolean): action_t;
var
  d: descriptor_t;
begin
  if !now.reader[p].busy then
    if now.order_count[p] = 0 then
      return NO_ACTION;
    end;
    d := now.order_q[p][0];
    if d.closed then
      if d.aborted then
        if now.splice_count < SPLICE_SLOTS then
          return DROP;
        end;
        return NO_ACTION;
      end;
      if d.cells = 1 & now.splice_count = SPLICE_SLOTS then
        return NO_ACTION;
      end;
    end;
    if accept then
      return START;
    end;
    return NO_ACTION;
  end;

  if !now.reader[p].sent then
    if !accept then
      return NO_ACTION;
    end;
    if now.reader[p].last & now.splice_count = SPLICE_SLOTS then
      return NO_ACTION;
    end;
    return DELIVER;
  end;

  if now.reader[p].cell != now.last_appended[p] then
    return FOLLOW;
  end;
  return NO_ACTION;
end;

-- arbiter choices, one representative when nothing is requested
function ReaderPick(r: port_t; accept: boolean): boolean;
begin
  if accept & !exists p: port_t do ReaderAction(p, true) = START | ReaderAction(p, true) = DELIVER endexists then
    return false;
  end;
  if forall p: port_t do ReaderAction(p, accept) = NO_ACTION endforall then
    return r = 0;
  end;
  return ReaderAction(r, accept) != NO_ACTION;
end;

function WriterPick(w: port_t): boolean;
begin
  if now.append_q[w].valid then
    return true;
  end;
  return w = 0 & forall p: port_t do !now.append_q[p].valid endforall;
end;

function FillSource(): source_t;
begin
  if now.fresh < CELLS then
    return FRESH_SOURCE;
  end;
  if now.free_count >= 2 then
    return POP_SOURCE;
  end;

  -- the tail cell stays while a splice is queued, because the splice will write its link entry
  if now.free_count = 1 & (!POP_WAITS_FOR_SPLICE | now.splice_count = 0) then
    return POP_SOURCE;
  end;
  return NO_SOURCE;
end;

function FillPick(f: port_t): boolean;
begin
  if FillSource() = NO_SOURCE | forall p: port_t do now.cache_count[p] = CACHE_SLOTS endforall then
    return f = 0;
  end;
  return now.cache_count[f] < CACHE_SLOTS;
end;

function IssuedAt(address: pointer_t): boolean;
begin
  return now.issued.valid & now.issued.address = address;
end;

function TakenAt(address: pointer_t): boolean;
begin
  return now.taken.valid & now.taken.address = address;
end;

-- copy A read, the newer of the two forwarded writes first
function ReadLinkA(address: pointer_t): link_t;
var
  raw: link_t;
  data: link_t;
begin
  if TakenAt(address) then
    undefine raw;
  else
    raw := now.link_a[address];
  end;
  if IssuedAt(address) then
    data := now.issued.data;
  elsif TakenAt(address) then
    data := now.taken.data;
  else
    data := raw;
  end;
  return data;
end;

-- copy B read, same shape
function ReadLinkB(address: pointer_t): link_t;
var
  raw: link_t;
  data: link_t;
begin
  if TakenAt(address) then
    undefine raw;
  else
    raw := now.link_b[address];
  end;
  if IssuedAt(address) then
    data := now.issued.data;
  elsif TakenAt(address) & FOLLOW_FORWARDS_TAKEN then
    data := now.taken.data;
  else
    data := raw;
  end;
  return data;
end;

-- link entry once every issued write has landed, for the checks
function Linked(address: pointer_t): link_t;
begin
  if IssuedAt(address) then
    return now.issued.data;
  end;
  return now.link_a[address];
end;

-- beat checks
procedure CheckBeat(p: port_t; head: pointer_t; cell: pointer_t; index: index_t; last: boolean);
begin
  assert now.owner[cell].holder = FRAME & now.owner[cell].port = p "delivered cell not owned by its frame";
  assert now.tag[cell].port = p & now.tag[cell].head = head "delivered cell belongs to another frame";
  assert now.tag[cell].index = index "cells of a frame delivered out of order";
  assert now.tag[cell].last = last "frame ends at the wrong cell";
end;

procedure FinishFrame(var next: state_t; p: port_t; d: descriptor_t);
begin
  assert d.closed "frame delivered before it was closed";
  assert now.started[p][0] = d.head "frames of a port delivered out of order";
  for i := 0 to CELLS - 2 do
    if isundefined(now.started[p][i + 1]) then
      undefine next.started[p][i];
    else
      next.started[p][i] := now.started[p][i + 1];
    end;
  end;
  undefine next.started[p][CELLS - 1];
  next.started_count[p] := now.started_count[p] - 1;

  next.splice_q[next.splice_count].head := d.head;
  next.splice_q[next.splice_count].tail := d.tail;
  next.splice_q[next.splice_count].cells := d.cells;
  next.splice_count := next.splice_count + 1;

  for i := 0 to CELLS - 2 do
    next.order_q[p][i] := now.order_q[p][i + 1];
  end;
  undefine next.order_q[p][CELLS - 1];
  next.order_count[p] := now.order_count[p] - 1;

  undefine next.reader[p];
  next.reader[p].busy := false;
end;

procedure Follow(var next: state_t; p: port_t; cell: pointer_t; index: index_t);
var
  data: link_t;
begin
  data := ReadLinkB(cell);
  cover "chain follow reads the entry issued at its edge" IssuedAt(cell);
  cover "chain follow reads the entry the macros take at its edge" TakenAt(cell);
  assert !isundefined(data.next) "reader follows an unwritten link entry";
  assert index < FRAME_CELLS - 1 "reader follows past the longest frame";
  next.reader[p].busy := true;
  next.reader[p].cell := data.next;
  next.reader[p].last := data.last;
  next.reader[p].index := index + 1;
  next.reader[p].sent := false;
end;

-- chain handed to the free list must be complete in the link memory
procedure CheckSplice(s: splice_t);
var
  cell: pointer_t;
  found: count_t;
  entry: link_t;
begin
  found := 0;
  for p: pointer_t do
    if now.owner[p].holder = FRAME then
      if now.tag[p].head = s.head then
        found := found + 1;
      end;
    end;
  end;
  assert found = s.cells "splice does not carry every cell of its frame";

  cell := s.head;
  for i := 1 to CELLS - 1 do
    if i < s.cells then
      entry := Linked(cell);
      assert !isundefined(entry.next) "spliced chain has an unwritten link entry";
      cell := entry.next;
      assert now.owner[cell].holder = FRAME & now.tag[cell].head = s.head "spliced chain runs into another frame";
    end;
  end;
  assert cell = s.tail "spliced chain does not end at its tail";
end;

ruleset choice0: choice_t; choice1: choice_t; accept: boolean; read_port: port_t; write_port: port_t; fill_port: port_t do
rule "cycle"
  WriterPick(write_port) & FillPick(fill_port) & CellAllowed(0, choice0) & CellAllowed(1, choice1)
  & ReaderPick(read_port, accept)
==>
var
  next: state_t;
  write: write_t;
  spliced: count_t;
  popped: count_t;
  s: splice_t;
  a: append_t;
  d: descriptor_t;
  c: staged_t;
  data: link_t;
  action: action_t;
  only: boolean;
  source: source_t;
  kind: kind_t;
  cell: pointer_t;
  slot: count_t;
  allocated: boolean;
begin
  next := now;
  undefine write;
  write.valid := false;
  allocated := false;
  spliced := 0;
  popped := 0;

  -- link write issue, appends first
  if now.append_q[write_port].valid then
    a := now.append_q[write_port];
    write.valid := true;
    write.address := a.previous;
    write.data.next := a.cell;
    write.data.last := a.last;
    undefine next.append_q[write_port];
    next.append_q[write_port].valid := false;
    next.last_appended[write_port] := a.cell;
  elsif now.splice_count > 0 then
    s := now.splice_q[0];
    CheckSplice(s);
    if now.free_count = 0 then
      next.free_head := s.head;
    else
      write.valid := true;
      write.address := now.free_tail;
      write.data.next := s.head;
      write.data.last := false;
    end;
    next.free_tail := s.tail;
    spliced := s.cells;
    for p: pointer_t do
      if now.owner[p].holder = FRAME then
        if now.tag[p].head = s.head then
          undefine next.owner[p];
          next.owner[p].holder := FREE;
          undefine next.tag[p];
        end;
      end;
    end;
    for i := 0 to SPLICE_SLOTS - 2 do
      next.splice_q[i] := now.splice_q[i + 1];
    end;
    undefine next.splice_q[SPLICE_SLOTS - 1];
    next.splice_count := now.splice_count - 1;
  end;

  -- reader
  action := ReaderAction(read_port, accept);
  cover "aborted frame dropped at the head" action = DROP;
  cover "reader waits at the last appended cell" action = DELIVER & !now.reader[read_port].last
    & now.reader[read_port].cell = now.last_appended[read_port];
  if action = DROP then
    d := now.order_q[read_port][0];
    FinishFrame(next, read_port, d);
  elsif action = START then
    d := now.order_q[read_port][0];
    only := false;
    if d.closed then
      only := d.cells = 1;
    end;
    CheckBeat(read_port, d.head, d.head, 0, only);
    if only then
      FinishFrame(next, read_port, d);
    else
      next.reader[read_port].busy := true;
      next.reader[read_port].cell := d.head;
      next.reader[read_port].index := 0;
      next.reader[read_port].last := false;
      if d.head != now.last_appended[read_port] then
        Follow(next, read_port, d.head, 0);
      else
        next.reader[read_port].sent := true;
      end;
    end;
  elsif action = DELIVER then
    d := now.order_q[read_port][0];
    CheckBeat(read_port, d.head, now.reader[read_port].cell, now.reader[read_port].index, now.reader[read_port].last);
    if now.reader[read_port].last then
      FinishFrame(next, read_port, d);
    elsif now.reader[read_port].cell != now.last_appended[read_port] then
      Follow(next, read_port, now.reader[read_port].cell, now.reader[read_port].index);
    else
      next.reader[read_port].sent := true;
    end;
  elsif action = FOLLOW then
    Follow(next, read_port, now.reader[read_port].cell, now.reader[read_port].index);
  end;

  -- in-order retirement of the oldest staged cell
  for p: port_t do
    if now.stage_count[p] > 0 then
      c := now.stage[p][0];
      if c.first & (!FIRST_WAITS_FOR_APPEND | !now.append_q[p].valid) then
        assert !now.chain[p].open "first cell inside an open frame";
        slot := next.order_count[p];
        next.order_q[p][slot].head := c.pointer;
        next.order_q[p][slot].closed := c.last;
        next.order_q[p][slot].aborted := c.aborted;
        if c.last then
          next.order_q[p][slot].tail := c.pointer;
          next.order_q[p][slot].cells := 1;
        else
          next.chain[p].open := true;
          next.chain[p].tail := c.pointer;
          next.chain[p].cells := 1;
        end;
        next.order_count[p] := slot + 1;
        next.last_appended[p] := c.pointer;
        next.owner[c.pointer].holder := FRAME;
        next.stage[p][0] := now.stage[p][1];
        undefine next.stage[p][1];
        next.stage_count[p] := now.stage_count[p] - 1;
      elsif !c.first & !now.append_q[p].valid then
        assert now.chain[p].open "later cell without an open frame";
        next.append_q[p].valid := true;
        next.append_q[p].previous := now.chain[p].tail;
        next.append_q[p].cell := c.pointer;
        next.append_q[p].last := c.last;
        if c.last then
          slot := next.order_count[p] - 1;
          next.order_q[p][slot].tail := c.pointer;
          next.order_q[p][slot].cells := now.chain[p].cells + 1;
          next.order_q[p][slot].closed := true;
          next.order_q[p][slot].aborted := c.aborted;
          undefine next.chain[p];
          next.chain[p].open := false;
        else
          next.chain[p].tail := c.pointer;
          next.chain[p].cells := now.chain[p].cells + 1;
        end;
        next.owner[c.pointer].holder := FRAME;
        next.stage[p][0] := now.stage[p][1];
        undefine next.stage[p][1];
        next.stage_count[p] := now.stage_count[p] - 1;
      end;
    end;
  end;

  -- builders complete cells into staging
  for p: port_t do
    if p = 0 then
      kind := KindOf(p, choice0);
    else
      kind := KindOf(p, choice1);
    end;
    if kind != NO_CELL then
      cell := now.cache[p][0];
      if isundefined(now.cache[p][1]) then
        undefine next.cache[p][0];
      else
        next.cache[p][0] := now.cache[p][1];
      end;
      undefine next.cache[p][1];
      next.cache_count[p] := now.cache_count[p] - 1;

      slot := next.stage_count[p];
      next.stage[p][slot].pointer := cell;
      next.stage[p][slot].first := kind = FIRST_CELL | kind = ONLY_CELL;
      next.stage[p][slot].last := kind = LAST_CELL | kind = ABORT_CELL | kind = ONLY_CELL;
      next.stage[p][slot].aborted := kind = ABORT_CELL;
      next.stage_count[p] := slot + 1;

      next.owner[cell].holder := STAGE;
      next.tag[cell].port := p;
      next.tag[cell].last := kind = LAST_CELL | kind = ABORT_CELL | kind = ONLY_CELL;
      if kind = FIRST_CELL | kind = ONLY_CELL then
        next.tag[cell].head := cell;
        next.tag[cell].index := 0;
        next.started[p][next.started_count[p]] := cell;
        next.started_count[p] := next.started_count[p] + 1;
      else
        next.tag[cell].head := now.builder[p].head;
        next.tag[cell].index := now.builder[p].index;
      end;

      if kind = FIRST_CELL then
        next.builder[p].open := true;
        next.builder[p].head := cell;
        next.builder[p].index := 1;
      elsif kind = MIDDLE_CELL then
        next.builder[p].index := now.builder[p].index + 1;
      else
        undefine next.builder[p];
        next.builder[p].open := false;
      end;
    end;
  end;

  -- cache refill from the fresh counter or a pop of the free-list head
  source := FillSource();
  if source != NO_SOURCE & now.cache_count[fill_port] < CACHE_SLOTS then
    if source = FRESH_SOURCE then
      cell := now.fresh;
      assert now.owner[cell].holder = FRESH "fresh pointer already handed out";
      next.fresh := now.fresh + 1;
    else
      cell := now.free_head;
      assert now.owner[cell].holder = FREE "popped pointer is not free";
      data := ReadLinkA(cell);
      cover "pop reads the entry issued at its edge" IssuedAt(cell);
      cover "pop reads the entry the macros take at its edge" TakenAt(cell);
      if now.free_count >= 2 then
        assert !isundefined(data.next) "pop follows an unwritten link entry";
      end;
      if now.free_count = 1 & spliced = 0 then
        undefine next.free_head;
        undefine next.free_tail;
      elsif isundefined(data.next) then
        undefine next.free_head;
      else
        next.free_head := data.next;
      end;
      popped := 1;
    end;
    slot := next.cache_count[fill_port];
    next.cache[fill_port][slot] := cell;
    next.cache_count[fill_port] := slot + 1;
    undefine next.owner[cell];
    next.owner[cell].holder := CACHE;
    next.owner[cell].port := fill_port;
    allocated := true;
  end;
  next.free_count := now.free_count + spliced - popped;

  -- owners that carry a port
  for p: pointer_t do
    if next.owner[p].holder = STAGE | next.owner[p].holder = FRAME then
      next.owner[p].port := next.tag[p].port;
    end;
  end;

  -- both copies take last cycle's write from the flops, and this cycle's write moves into them
  if now.issued.valid then
    assert now.owner[now.issued.address].holder = FREE | now.owner[now.issued.address].holder = FRAME
      "link write lands in a cell that is not linked";
    next.link_a[now.issued.address] := now.issued.data;
    next.link_b[now.issued.address] := now.issued.data;
  end;
  next.taken := now.issued;
  next.issued := write;

  -- the entry of a handed-out cell holds no meaning until the cell is linked again
  if allocated then
    undefine next.link_a[cell];
    undefine next.link_b[cell];
  end;

  now := next;
end;
end;

startstate "reset"
begin
  undefine now;

  -- no link initialisation after reset
  now.issued.valid := false;
  now.taken.valid := false;
  for p: port_t do
    now.append_q[p].valid := false;
    now.last_appended[p] := 0;
    now.cache_count[p] := 0;
    now.builder[p].open := false;
    now.stage_count[p] := 0;
    now.chain[p].open := false;
    now.order_count[p] := 0;
    now.reader[p].busy := false;
    now.started_count[p] := 0;
  end;
  now.splice_count := 0;
  now.free_count := 0;
  now.fresh := 0;
  for p: pointer_t do
    now.owner[p].holder := FRESH;
  end;
end;

-- free list walks from head to tail through written entries of free cells only
function FreeListSound(): boolean;
var
  cell: pointer_t;
  free: count_t;
  entry: link_t;
begin
  free := 0;
  for p: pointer_t do
    if now.owner[p].holder = FREE then
      free := free + 1;
    end;
  end;
  if free != now.free_count then
    return false;
  end;
  if now.free_count = 0 then
    return true;
  end;
  if isundefined(now.free_head) | isundefined(now.free_tail) then
    return false;
  end;
  cell := now.free_head;
  for i := 1 to CELLS - 1 do
    if i < now.free_count then
      entry := Linked(cell);
      if now.owner[cell].holder != FREE | isundefined(entry.next) then
        return false;
      end;
      cell := entry.next;
    end;
  end;
  return now.owner[cell].holder = FREE & cell = now.free_tail;
end;

-- every pointer in exactly the place its owner names
function Places(p: pointer_t): count_t;
var
  found: count_t;
begin
  found := 0;
  if p >= now.fresh then
    found := found + 1;
  end;
  for q: port_t do
    for i := 0 to CACHE_SLOTS - 1 do
      if i < now.cache_count[q] then
        if now.cache[q][i] = p then
          found := found + 1;
        end;
      end;
    end;
    for i := 0 to STAGE_SLOTS - 1 do
      if i < now.stage_count[q] then
        if now.stage[q][i].pointer = p then
          found := found + 1;
        end;
      end;
    end;
  end;
  return found;
end;

function InCache(q: port_t; p: pointer_t): boolean;
begin
  return exists i: 0..CACHE_SLOTS-1 do i < now.cache_count[q] & now.cache[q][i] = p endexists;
end;

function InStage(q: port_t; p: pointer_t): boolean;
begin
  return exists i: 0..STAGE_SLOTS-1 do i < now.stage_count[q] & now.stage[q][i].pointer = p endexists;
end;

function FrameLive(q: port_t; head: pointer_t): boolean;
begin
  if exists i: 0..CELLS-1 do i < now.order_count[q] & now.order_q[q][i].head = head endexists then
    return true;
  end;
  return exists i: 0..SPLICE_SLOTS-1 do i < now.splice_count & now.splice_q[i].head = head endexists;
end;

function Owned(p: pointer_t): boolean;
var
  o: owner_t;
begin
  o := now.owner[p];
  if o.holder = FRESH then
    return p >= now.fresh & Places(p) = 1;
  elsif o.holder = FREE then
    return Places(p) = 0;
  elsif o.holder = CACHE then
    return InCache(o.port, p) & Places(p) = 1;
  elsif o.holder = STAGE then
    return InStage(o.port, p) & Places(p) = 1;
  else
    return Places(p) = 0 & FrameLive(o.port, now.tag[p].head);
  end;
end;

invariant "free list is sound"
  FreeListSound();

invariant "every pointer has exactly one owner"
  forall p: pointer_t do Owned(p) endforall;

-- with this holding, the order of the two forwards never matters
invariant "the two writes in flight name different entries"
  !(now.issued.valid & now.taken.valid) | now.issued.address != now.taken.address;

invariant "link copies agree"
  forall p: pointer_t do
    (isundefined(now.link_a[p].next) & isundefined(now.link_b[p].next))
    | (!isundefined(now.link_a[p].next) & !isundefined(now.link_b[p].next)
       & now.link_a[p].next = now.link_b[p].next & now.link_a[p].last = now.link_b[p].last)
  endforall;

-- no reachable state holds work without a step that moves it
function WorkRemains(): boolean;
begin
  return now.splice_count > 0 | exists p: port_t do
    now.builder[p].open | now.stage_count[p] > 0 | now.order_count[p] > 0 | now.append_q[p].valid
  endexists;
end;

function RetireReady(p: port_t): boolean;
begin
  if now.stage_count[p] = 0 | now.append_q[p].valid then
    return false;
  end;
  return true;
end;

function CanProgress(): boolean;
begin
  if now.splice_count > 0 | exists p: port_t do now.append_q[p].valid endexists then
    return true;
  end;
  if exists p: port_t do ReaderAction(p, true) != NO_ACTION | RetireReady(p) endexists then
    return true;
  end;
  return exists p: port_t do
    now.builder[p].open & now.cache_count[p] >= 1 & now.stage_count[p] < STAGE_SLOTS
  endexists;
end;

invariant "work always has a next step"
  !WorkRemains() | CanProgress();

cover "both ports have an append queued"
  now.append_q[0].valid & now.append_q[1].valid;

cover "pop of the tail held back by a queued splice"
  now.fresh = CELLS & now.free_count = 1 & now.splice_count > 0
  & exists p: port_t do now.cache_count[p] < CACHE_SLOTS endexists;

cover "first cell waits behind its port's append"
  exists p: port_t do
    now.stage_count[p] > 0 & now.append_q[p].valid & now.stage[p][0].first
  endexists;

cover "every pointer in frames"
  forall p: pointer_t do now.owner[p].holder = FRAME endforall;
