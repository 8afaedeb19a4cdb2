-- Messages between the caches, builders, staging, link write queue, free list and reader of the receive store.
--
-- Each unit is a set of rules that fire in any order, and a message waits in its channel until the receiver takes
-- it. A message that the receiving state does not expect is an error. top_link acts atomically on the link
-- memory, because its pop and chain-follow loops finish in one cycle.

const
  PORTS: 2;
  CELLS: 4;
  CACHE_SLOTS: 2;
  STAGE_SLOTS: 2;
  SPLICE_SLOTS: 4;
  FRAME_CELLS: 3;

  -- refills and cells cross the partition boundary through one register each way, taken before the next
  WIRE_SLOTS: 1;

  -- hazard rules, cleared one at a time by the negative runs
  POP_WAITS_FOR_SPLICE: true;
  FIRST_WAITS_FOR_APPEND: true;

type
  port_t: 0..PORTS-1;
  pointer_t: 0..CELLS-1;
  count_t: 0..CELLS;
  index_t: 0..FRAME_CELLS-1;

  kind_t: enum { FIRST_CELL, MIDDLE_CELL, LAST_CELL, ABORT_CELL, ONLY_CELL };
  holder_t: enum { FRESH, FREE, CACHE, STAGE, FRAME };

  link_t: record
    next: pointer_t;
    last: boolean;
  end;

  cell_t: record
    pointer: pointer_t;
    first: boolean;
    last: boolean;
    aborted: boolean;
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

var
  -- top_link
  link: array[pointer_t] of link_t;
  append_q: array[port_t] of append_t;
  splice_q: array[0..SPLICE_SLOTS-1] of splice_t;
  splice_count: 0..SPLICE_SLOTS;
  last_appended: array[port_t] of pointer_t;
  free_head: pointer_t;
  free_tail: pointer_t;
  free_count: count_t;
  fresh: count_t;
  cache_view: array[port_t] of 0..CACHE_SLOTS;

  -- channels
  fill_msg: array[port_t] of array[0..WIRE_SLOTS-1] of pointer_t;
  fill_msgs: array[port_t] of 0..WIRE_SLOTS;
  cell_msg: array[port_t] of array[0..WIRE_SLOTS-1] of cell_t;
  cell_msgs: array[port_t] of 0..WIRE_SLOTS;
  append_done_msg: array[port_t] of boolean;

  -- partitions
  cache: array[port_t] of array[0..CACHE_SLOTS-1] of pointer_t;
  cache_count: array[port_t] of 0..CACHE_SLOTS;
  builder: array[port_t] of builder_t;
  stage_credit: array[port_t] of 0..STAGE_SLOTS;

  -- top_cell_stage and top_order_q
  stage: array[port_t] of array[0..STAGE_SLOTS-1] of cell_t;
  stage_count: array[port_t] of 0..STAGE_SLOTS;
  append_pending: array[port_t] of boolean;
  chain: array[port_t] of chain_t;
  order_q: array[port_t] of array[0..CELLS-1] of descriptor_t;
  order_count: array[port_t] of count_t;

  -- top_host_read
  reader: array[port_t] of reader_t;

  -- ghost state for the checks
  owner: array[pointer_t] of owner_t;
  tag: array[pointer_t] of tag_t;
  started: array[port_t] of array[0..CELLS-1] of pointer_t;
  started_count: array[port_t] of count_t;

procedure TakeOwnership(cell: pointer_t; holder: holder_t; p: port_t);
begin
  undefine owner[cell];
  owner[cell].holder := holder;
  owner[cell].port := p;
end;

procedure CheckBeat(p: port_t; head: pointer_t; cell: pointer_t; index: index_t; last: boolean);
begin
  assert owner[cell].holder = FRAME & owner[cell].port = p "delivered cell not owned by its frame";
  assert tag[cell].port = p & tag[cell].head = head "delivered cell belongs to another frame";
  assert tag[cell].index = index "cells of a frame delivered out of order";
  assert tag[cell].last = last "frame ends at the wrong cell";
end;

procedure FinishFrame(p: port_t);
var
  d: descriptor_t;
begin
  d := order_q[p][0];
  assert d.closed "frame delivered before it was closed";
  assert started[p][0] = d.head "frames of a port delivered out of order";
  for i := 0 to CELLS - 2 do
    if isundefined(started[p][i + 1]) then
      undefine started[p][i];
    else
      started[p][i] := started[p][i + 1];
    end;
  end;
  undefine started[p][CELLS - 1];
  started_count[p] := started_count[p] - 1;

  if splice_count = SPLICE_SLOTS then
    error "splice request into a full splice queue";
  end;
  splice_q[splice_count].head := d.head;
  splice_q[splice_count].tail := d.tail;
  splice_q[splice_count].cells := d.cells;
  splice_count := splice_count + 1;

  for i := 0 to CELLS - 2 do
    order_q[p][i] := order_q[p][i + 1];
  end;
  undefine order_q[p][CELLS - 1];
  order_count[p] := order_count[p] - 1;

  undefine reader[p];
  reader[p].busy := false;
end;

procedure Follow(p: port_t);
var
  data: link_t;
begin
  data := link[reader[p].cell];
  assert !isundefined(data.next) "reader follows an unwritten link entry";
  assert reader[p].index < FRAME_CELLS - 1 "reader follows past the longest frame";
  reader[p].cell := data.next;
  reader[p].last := data.last;
  reader[p].index := reader[p].index + 1;
  reader[p].sent := false;
end;

-- top_link: refill a cache from the fresh counter or the free-list head
ruleset p: port_t do
rule "refill cache"
  cache_view[p] < CACHE_SLOTS & fill_msgs[p] < WIRE_SLOTS
  & (fresh < CELLS | free_count >= 2 | (free_count = 1 & (!POP_WAITS_FOR_SPLICE | splice_count = 0)))
==>
var
  cell: pointer_t;
begin
  if fresh < CELLS then
    cell := fresh;
    assert owner[cell].holder = FRESH "fresh pointer already handed out";
    fresh := fresh + 1;
  else
    cell := free_head;
    assert owner[cell].holder = FREE "popped pointer is not free";
    if free_count = 1 then
      undefine free_head;
      undefine free_tail;
    else
      assert !isundefined(link[cell].next) "pop follows an unwritten link entry";
      free_head := link[cell].next;
    end;
    free_count := free_count - 1;
  end;

  -- the entry holds no meaning until the cell is linked again
  undefine link[cell];
  TakeOwnership(cell, CACHE, p);
  fill_msg[p][fill_msgs[p]] := cell;
  fill_msgs[p] := fill_msgs[p] + 1;
  cache_view[p] := cache_view[p] + 1;
end;
end;

-- port_fp_cache: take a refill
ruleset p: port_t do
rule "cache takes refill"
  fill_msgs[p] > 0
==>
begin
  if cache_count[p] = CACHE_SLOTS then
    error "refill into a full cache";
  end;
  cache[p][cache_count[p]] := fill_msg[p][0];
  cache_count[p] := cache_count[p] + 1;
  undefine fill_msg[p][0];
  fill_msgs[p] := fill_msgs[p] - 1;
end;
end;

-- port_cell_builder: complete a cell, keeping one pointer in reserve while a frame is open
ruleset p: port_t; kind: kind_t do
rule "builder sends cell"
  stage_credit[p] > 0 & cache_count[p] > 0 & cell_msgs[p] < WIRE_SLOTS
  & (kind = FIRST_CELL -> !builder[p].open & cache_count[p] >= 2)
  & (kind = ONLY_CELL -> !builder[p].open)
  & (kind = MIDDLE_CELL -> builder[p].open & cache_count[p] >= 2)
  & (kind = MIDDLE_CELL -> builder[p].index < FRAME_CELLS - 1)
  & ((kind = LAST_CELL | kind = ABORT_CELL) -> builder[p].open)
==>
var
  cell: pointer_t;
  slot: 0..STAGE_SLOTS;
begin
  cell := cache[p][0];
  if isundefined(cache[p][1]) then
    undefine cache[p][0];
  else
    cache[p][0] := cache[p][1];
  end;
  undefine cache[p][1];
  cache_count[p] := cache_count[p] - 1;

  slot := cell_msgs[p];
  cell_msg[p][slot].pointer := cell;
  cell_msg[p][slot].first := kind = FIRST_CELL | kind = ONLY_CELL;
  cell_msg[p][slot].last := kind = LAST_CELL | kind = ABORT_CELL | kind = ONLY_CELL;
  cell_msg[p][slot].aborted := kind = ABORT_CELL;
  cell_msgs[p] := slot + 1;
  stage_credit[p] := stage_credit[p] - 1;

  TakeOwnership(cell, STAGE, p);
  tag[cell].port := p;
  tag[cell].last := kind = LAST_CELL | kind = ABORT_CELL | kind = ONLY_CELL;
  if kind = FIRST_CELL | kind = ONLY_CELL then
    tag[cell].head := cell;
    tag[cell].index := 0;
    started[p][started_count[p]] := cell;
    started_count[p] := started_count[p] + 1;
  else
    tag[cell].head := builder[p].head;
    tag[cell].index := builder[p].index;
  end;

  if kind = FIRST_CELL then
    builder[p].open := true;
    builder[p].head := cell;
    builder[p].index := 1;
  elsif kind = MIDDLE_CELL then
    builder[p].index := builder[p].index + 1;
  else
    undefine builder[p];
    builder[p].open := false;
  end;
end;
end;

-- top_cell_stage: cell arrives, and the top counts it against the cache
ruleset p: port_t do
rule "stage takes cell"
  cell_msgs[p] > 0
==>
begin
  if stage_count[p] = STAGE_SLOTS then
    error "cell into a full staging pair";
  end;
  stage[p][stage_count[p]] := cell_msg[p][0];
  stage_count[p] := stage_count[p] + 1;
  undefine cell_msg[p][0];
  cell_msgs[p] := cell_msgs[p] - 1;
  cache_view[p] := cache_view[p] - 1;
end;
end;

-- top_cell_stage: retire the oldest staged cell
ruleset p: port_t do
rule "stage retires cell"
  stage_count[p] > 0
  & (stage[p][0].first -> (!FIRST_WAITS_FOR_APPEND | !append_pending[p]))
  & (!stage[p][0].first -> !append_pending[p])
==>
var
  c: cell_t;
  slot: count_t;
begin
  c := stage[p][0];
  if c.first then
    assert !chain[p].open "first cell inside an open frame";
    slot := order_count[p];
    order_q[p][slot].head := c.pointer;
    order_q[p][slot].closed := c.last;
    order_q[p][slot].aborted := c.aborted;
    if c.last then
      order_q[p][slot].tail := c.pointer;
      order_q[p][slot].cells := 1;
    else
      chain[p].open := true;
      chain[p].tail := c.pointer;
      chain[p].cells := 1;
    end;
    order_count[p] := slot + 1;
    last_appended[p] := c.pointer;
  else
    assert chain[p].open "later cell without an open frame";
    if append_q[p].valid then
      error "append into a full queue entry";
    end;
    append_q[p].valid := true;
    append_q[p].previous := chain[p].tail;
    append_q[p].cell := c.pointer;
    append_q[p].last := c.last;
    append_pending[p] := true;
    if c.last then
      slot := order_count[p] - 1;
      order_q[p][slot].tail := c.pointer;
      order_q[p][slot].cells := chain[p].cells + 1;
      order_q[p][slot].closed := true;
      order_q[p][slot].aborted := c.aborted;
      undefine chain[p];
      chain[p].open := false;
    else
      chain[p].tail := c.pointer;
      chain[p].cells := chain[p].cells + 1;
    end;
  end;
  owner[c.pointer].holder := FRAME;
  stage[p][0] := stage[p][1];
  undefine stage[p][1];
  stage_count[p] := stage_count[p] - 1;
  stage_credit[p] := stage_credit[p] + 1;
end;
end;

-- top_cell_stage: the port's append is in both link copies
ruleset p: port_t do
rule "stage takes append done"
  append_done_msg[p]
==>
begin
  if !append_pending[p] then
    error "append done without a pending append";
  end;
  append_pending[p] := false;
  append_done_msg[p] := false;
end;
end;

-- top_link: issue an append
ruleset p: port_t do
rule "link writes append"
  append_q[p].valid
==>
begin
  if append_done_msg[p] then
    error "second append done before the first was taken";
  end;
  link[append_q[p].previous].next := append_q[p].cell;
  link[append_q[p].previous].last := append_q[p].last;
  last_appended[p] := append_q[p].cell;
  undefine append_q[p];
  append_q[p].valid := false;
  append_done_msg[p] := true;
end;
end;

-- top_link: issue a splice when no append waits
rule "link writes splice"
  splice_count > 0 & forall p: port_t do !append_q[p].valid endforall
==>
var
  s: splice_t;
  cell: pointer_t;
  found: count_t;
begin
  s := splice_q[0];

  -- chain handed to the free list must be complete in the link memory
  found := 0;
  for p: pointer_t do
    if owner[p].holder = FRAME then
      if tag[p].head = s.head then
        found := found + 1;
      end;
    end;
  end;
  assert found = s.cells "splice does not carry every cell of its frame";
  cell := s.head;
  for i := 1 to CELLS - 1 do
    if i < s.cells then
      assert !isundefined(link[cell].next) "spliced chain has an unwritten link entry";
      cell := link[cell].next;
      assert owner[cell].holder = FRAME & tag[cell].head = s.head "spliced chain runs into another frame";
    end;
  end;
  assert cell = s.tail "spliced chain does not end at its tail";

  if free_count = 0 then
    free_head := s.head;
  else
    link[free_tail].next := s.head;
    link[free_tail].last := false;
  end;
  free_tail := s.tail;
  free_count := free_count + s.cells;

  for p: pointer_t do
    if owner[p].holder = FRAME then
      if tag[p].head = s.head then
        undefine owner[p];
        owner[p].holder := FREE;
        undefine tag[p];
      end;
    end;
  end;
  for i := 0 to SPLICE_SLOTS - 2 do
    splice_q[i] := splice_q[i + 1];
  end;
  undefine splice_q[SPLICE_SLOTS - 1];
  splice_count := splice_count - 1;
end;

-- top_host_read: drop an aborted frame at the head of its queue
ruleset p: port_t do
rule "reader drops aborted frame"
  !reader[p].busy & order_count[p] > 0 & order_q[p][0].closed & order_q[p][0].aborted
  & splice_count < SPLICE_SLOTS
==>
begin
  FinishFrame(p);
end;
end;

-- top_host_read: send the first cell of a frame
ruleset p: port_t do
rule "reader starts frame"
  !reader[p].busy & order_count[p] > 0 & !(order_q[p][0].closed & order_q[p][0].aborted)
  & (order_q[p][0].closed & order_q[p][0].cells = 1 -> splice_count < SPLICE_SLOTS)
==>
var
  d: descriptor_t;
  only: boolean;
begin
  d := order_q[p][0];
  only := false;
  if d.closed then
    only := d.cells = 1;
  end;
  CheckBeat(p, d.head, d.head, 0, only);
  if only then
    FinishFrame(p);
  else
    reader[p].busy := true;
    reader[p].cell := d.head;
    reader[p].index := 0;
    reader[p].last := false;
    if d.head != last_appended[p] then
      Follow(p);
    else
      reader[p].sent := true;
    end;
  end;
end;
end;

-- top_host_read: send the next cell, and follow its link when written
ruleset p: port_t do
rule "reader sends cell"
  reader[p].busy & !reader[p].sent & (reader[p].last -> splice_count < SPLICE_SLOTS)
==>
begin
  CheckBeat(p, order_q[p][0].head, reader[p].cell, reader[p].index, reader[p].last);
  if reader[p].last then
    FinishFrame(p);
  elsif reader[p].cell != last_appended[p] then
    Follow(p);
  else
    reader[p].sent := true;
  end;
end;
end;

ruleset p: port_t do
rule "reader follows link"
  reader[p].busy & reader[p].sent & reader[p].cell != last_appended[p]
==>
begin
  Follow(p);
end;
end;

startstate "reset"
begin
  -- no link initialisation after reset
  undefine link;
  undefine splice_q;
  undefine free_head;
  undefine free_tail;
  undefine fill_msg;
  undefine cell_msg;
  undefine cache;
  undefine stage;
  undefine order_q;
  undefine reader;
  undefine builder;
  undefine chain;
  undefine append_q;
  undefine owner;
  undefine tag;
  undefine started;
  for p: port_t do
    append_q[p].valid := false;
    last_appended[p] := 0;
    cache_view[p] := 0;
    fill_msgs[p] := 0;
    cell_msgs[p] := 0;
    append_done_msg[p] := false;
    cache_count[p] := 0;
    builder[p].open := false;
    stage_credit[p] := STAGE_SLOTS;
    stage_count[p] := 0;
    append_pending[p] := false;
    chain[p].open := false;
    order_count[p] := 0;
    reader[p].busy := false;
    started_count[p] := 0;
  end;
  splice_count := 0;
  free_count := 0;
  fresh := 0;
  for p: pointer_t do
    owner[p].holder := FRESH;
  end;
end;

-- free list walks from head to tail through written entries of free cells only
function FreeListSound(): boolean;
var
  cell: pointer_t;
  free: count_t;
begin
  free := 0;
  for p: pointer_t do
    if owner[p].holder = FREE then
      free := free + 1;
    end;
  end;
  if free != free_count then
    return false;
  end;
  if free_count = 0 then
    return true;
  end;
  if isundefined(free_head) | isundefined(free_tail) then
    return false;
  end;
  cell := free_head;
  for i := 1 to CELLS - 1 do
    if i < free_count then
      if owner[cell].holder != FREE | isundefined(link[cell].next) then
        return false;
      end;
      cell := link[cell].next;
    end;
  end;
  return owner[cell].holder = FREE & cell = free_tail;
end;

-- explicit places of a pointer outside the free list and the frames
function Places(p: pointer_t): count_t;
var
  found: count_t;
begin
  found := 0;
  if p >= fresh then
    found := found + 1;
  end;
  for q: port_t do
    for i := 0 to CACHE_SLOTS - 1 do
      if i < cache_count[q] then
        if cache[q][i] = p then
          found := found + 1;
        end;
      end;
    end;
    for i := 0 to STAGE_SLOTS - 1 do
      if i < stage_count[q] then
        if stage[q][i].pointer = p then
          found := found + 1;
        end;
      end;
    end;
    for i := 0 to WIRE_SLOTS - 1 do
      if i < fill_msgs[q] then
        if fill_msg[q][i] = p then
          found := found + 1;
        end;
      end;
      if i < cell_msgs[q] then
        if cell_msg[q][i].pointer = p then
          found := found + 1;
        end;
      end;
    end;
  end;
  return found;
end;

function FrameLive(q: port_t; head: pointer_t): boolean;
begin
  if exists i: 0..CELLS-1 do i < order_count[q] & order_q[q][i].head = head endexists then
    return true;
  end;
  return exists i: 0..SPLICE_SLOTS-1 do i < splice_count & splice_q[i].head = head endexists;
end;

function Owned(p: pointer_t): boolean;
begin
  if owner[p].holder = FRESH then
    return p >= fresh & Places(p) = 1;
  elsif owner[p].holder = FREE then
    return Places(p) = 0;
  elsif owner[p].holder = FRAME then
    return Places(p) = 0 & FrameLive(owner[p].port, tag[p].head);
  end;
  return Places(p) = 1;
end;

invariant "free list is sound"
  FreeListSound();

invariant "every pointer has exactly one owner"
  forall p: pointer_t do Owned(p) endforall;

invariant "top counts every cache exactly"
  forall p: port_t do cache_view[p] = cache_count[p] + fill_msgs[p] + cell_msgs[p] endforall;

liveness "buffer drains"
  splice_count = 0 & forall p: port_t do
    !builder[p].open & stage_count[p] = 0 & cell_msgs[p] = 0 & order_count[p] = 0 & !append_q[p].valid
  endforall;

cover "both ports have an append queued"
  append_q[0].valid & append_q[1].valid;

cover "pop of the tail held back by a queued splice"
  fresh = CELLS & free_count = 1 & splice_count > 0 & exists p: port_t do cache_view[p] < CACHE_SLOTS endexists;

cover "first cell waits behind its port's append"
  exists p: port_t do stage_count[p] > 0 & append_pending[p] & stage[p][0].first endexists;

cover "every pointer in frames"
  forall p: pointer_t do owner[p].holder = FRAME endforall;
