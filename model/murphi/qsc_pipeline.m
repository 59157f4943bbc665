-- Hardwood-QSC slice pipeline, one bank and one set, cycle by cycle

const
  QUEUES: 4;
  WAYS: 2;
  ENTRIES: 4;
  SLOTS: 4;
  WB_ENTRIES: 2;
  BANK_QUEUE: 2;
  RANK_MAX: 1;
  OPS: 2;
  REQUESTS: 4;

  -- 0 as specified
  -- 1 tag-word forward also matches on way
  -- 2 victim way keeps its tag, valid and dirty bits until the install
  -- 3 credit rule counts no pending request against the miss entries
  -- 4 no data forward into U
  -- 5 dirty victim data always from the macro read
  -- 6 no write-back slot kept for WAIT_WAY owners
  -- 7 WAIT_WAY owners never try again
  -- 8 a WAIT_WAY owner that finds no victim parks again at the tail
  -- 9 no retry on a close, only on an install
  FAULT: 0;

type
  Queue: scalarset(QUEUES);
  Way: 0..WAYS-1;
  EntryIndex: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  WbIndex: 0..WB_ENTRIES-1;
  Version: 0..OPS;
  Count: 0..OPS;
  Rank: 0..RANK_MAX;

  Line: record
    queue: Queue;
    valid: boolean;
    dirty: boolean;
    pending: boolean;
    rank: Rank;
  end;

  TagWord: array[Way] of Line;

  EntryState: enum { FREE, WAIT_WAY, REQUEST, SENT, FILLED, INSTALLED };

  Entry: record
    state: EntryState;
    queue: Queue;
    way: Way;
    data: Version;
    retry: boolean;
  end;

  Request: record
    queue: Queue;
    seq: 0..OPS-1;
    update: boolean;
  end;

  Parked: record
    queue: Queue;
    seq: 0..OPS-1;
    update: boolean;
    entry: EntryIndex;
    owner: boolean;
  end;

  WriteBack: record
    queue: Queue;
    data: Version;
  end;

  -- TRY is a WAIT_WAY owner looking for a victim again
  OpKind: enum { NONE, NEW, REPLAY, TRY, INSTALL };

  Op: record
    kind: OpKind;
    queue: Queue;
    seq: 0..OPS-1;
    update: boolean;
    entry: EntryIndex;
    tag: TagWord;
    has_way: boolean;
    way: Way;
    writes_data: boolean;
    data: Version;
  end;

  Held: record
    valid: boolean;
    way: Way;
    data: Version;
  end;

var
  slot: 0..1;
  tags: TagWord;
  data: array[Way] of Version;

  rc_op: Op;
  u_op: Op;
  w_op: Op;
  held: Held;

  entry: array[EntryIndex] of Entry;
  parked: array[Slot] of Parked;
  parked_count: 0..SLOTS;
  wb: array[WbIndex] of WriteBack;
  wb_count: 0..WB_ENTRIES;

  credits: 0..BANK_QUEUE;
  bank_queue: array[0..BANK_QUEUE-1] of Request;
  bank_count: 0..BANK_QUEUE;

  memory: array[Queue] of Version;
  latest: array[Queue] of Version;
  issued: array[Queue] of Count;
  applied: array[Queue] of Count;
  requests_left: 0..REQUESTS;


-- look-ups on the registered state

function open_entry(q: Queue): 0..ENTRIES;
begin
  for e: EntryIndex do
    if entry[e].state != FREE & entry[e].queue = q then return e; end;
  end;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: EntryIndex do
    if entry[e].state = FREE then return e; end;
  end;
  return ENTRIES;
end;

function count_entries(s: EntryState): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if entry[e].state = s then n := n + 1; end;
  end;
  return n;
end;

function held_way(w: Way): boolean;
begin
  return exists e: EntryIndex do entry[e].state = INSTALLED & entry[e].way = w end;
end;

function hit_way(word: TagWord; q: Queue): 0..WAYS;
begin
  for w: Way do
    if word[w].valid & word[w].queue = q then return w; end;
  end;
  return WAYS;
end;

-- invalid way first, else lowest rank, ties to the lower way
function victim(word: TagWord): 0..WAYS;
var best: 0..WAYS;
begin
  best := WAYS;
  for w: Way do
    if !word[w].pending & !held_way(w) then
      if best = WAYS then
        best := w;
      elsif word[best].valid & (!word[w].valid | word[w].rank < word[best].rank) then
        best := w;
      end;
    end;
  end;
  return best;
end;

function named(e: EntryIndex): boolean;
begin
  return exists i: Slot do i < parked_count & parked[i].entry = e end;
end;

function ready(i: Slot): boolean;
var e: EntryIndex;
begin
  e := parked[i].entry;
  return entry[e].state = INSTALLED
       | (parked[i].owner & entry[e].state = WAIT_WAY & entry[e].retry);
end;

function oldest_ready(): 0..SLOTS;
begin
  for i: Slot do
    if i < parked_count then
      if ready(i) then return i; end;
    end;
  end;
  return SLOTS;
end;

function unsent_wb(q: Queue): 0..WB_ENTRIES;
begin
  for i: WbIndex do
    if i < wb_count & wb[i].queue = q then return i; end;
  end;
  return WB_ENTRIES;
end;

-- requests granted and not yet past RC
function pending(): 0..BANK_QUEUE * 2 + 1;
begin
  if rc_op.kind = NEW then return credits + bank_count + 1; end;
  return credits + bank_count;
end;

function grants(): boolean;
var p: 0..BANK_QUEUE * 2 + 1; p_entries: 0..BANK_QUEUE * 2 + 1; kept: 0..ENTRIES;
begin
  p := pending();
  p_entries := p;
  if FAULT = 3 then p_entries := 0; end;
  kept := count_entries(WAIT_WAY);
  if FAULT = 6 then kept := 0; end;
  return credits + bank_count < BANK_QUEUE
       & p_entries < count_entries(FREE)
       & p < SLOTS - parked_count
       & p + kept < WB_ENTRIES - wb_count;
end;


-- table updates

procedure set_retry();
begin
  for e: EntryIndex do
    if FAULT != 7 & entry[e].state = WAIT_WAY then entry[e].retry := true; end;
  end;
end;

procedure park(q: Queue; seq: Count; update: boolean; e: EntryIndex; owner: boolean);
begin
  assert parked_count < SLOTS "no parking slot";
  parked[parked_count].queue := q;
  parked[parked_count].seq := seq;
  parked[parked_count].update := update;
  parked[parked_count].entry := e;
  parked[parked_count].owner := owner;
  parked_count := parked_count + 1;
end;

procedure unpark(i: Slot);
begin
  for j: Slot do
    if j >= i & j + 1 < parked_count then parked[j] := parked[j + 1]; end;
  end;
  parked_count := parked_count - 1;
  undefine parked[parked_count];
end;

procedure park_again(e: EntryIndex);
var owner: Parked;
begin
  for i: Slot do
    if i < parked_count then
      if parked[i].entry = e & parked[i].owner then owner := parked[i]; unpark(i); end;
    end;
  end;
  park(owner.queue, owner.seq, owner.update, e, true);
end;

procedure push_victim(q: Queue; d: Version);
var i: 0..WB_ENTRIES;
begin
  i := unsent_wb(q);
  if i < WB_ENTRIES then
    wb[i].data := d;
  else
    assert wb_count < WB_ENTRIES "no write-back slot";
    wb[wb_count].queue := q;
    wb[wb_count].data := d;
    wb_count := wb_count + 1;
  end;
end;


-- pipeline stages

procedure clear_op(var op: Op);
begin
  undefine op;
  op.kind := NONE;
end;

procedure hit(var op: Op; w: Way);
begin
  assert !op.tag[w].pending "hit on a fill-pending way";
  if op.tag[w].rank < RANK_MAX then op.tag[w].rank := op.tag[w].rank + 1; end;
  if op.update then op.tag[w].dirty := true; end;
  op.has_way := true;
  op.way := w;
  op.writes_data := true;
  if isundefined(data[w]) then
    undefine op.data;
  else
    op.data := data[w];
  end;
end;

-- victim data comes from W when W writes that way
procedure take_way(var op: Op; e: EntryIndex; v: Way; drained: boolean; drained_wb: WriteBack);
var q: Queue; i: 0..WB_ENTRIES;
begin
  q := entry[e].queue;
  if op.tag[v].valid & op.tag[v].dirty then
    if FAULT != 5 & w_op.kind != NONE & w_op.writes_data & w_op.way = v then
      push_victim(op.tag[v].queue, w_op.data);
    else
      push_victim(op.tag[v].queue, data[v]);
    end;
  end;

  op.tag[v].pending := true;
  if FAULT != 2 | !op.tag[v].valid then
    op.tag[v].queue := q;
    op.tag[v].valid := false;
    op.tag[v].dirty := false;
    op.tag[v].rank := 0;
  end;
  op.has_way := true;
  op.way := v;

  entry[e].way := v;
  undefine entry[e].retry;
  i := unsent_wb(q);
  if i < WB_ENTRIES then
    entry[e].state := FILLED;
    entry[e].data := wb[i].data;
  elsif drained & drained_wb.queue = q then
    entry[e].state := FILLED;
    entry[e].data := drained_wb.data;
  else
    entry[e].state := REQUEST;
  end;
end;

-- Returns the entry that the update parks on, ENTRIES when none.
function stage_rc(drained: boolean; drained_wb: WriteBack): 0..ENTRIES;
var op: Op; raw_way: 0..WAYS; w: 0..WAYS; v: 0..WAYS; e: 0..ENTRIES; parks_on: 0..ENTRIES;
begin
  op := rc_op;
  parks_on := ENTRIES;

  -- tag-word forward from W
  op.tag := tags;
  if w_op.kind != NONE then
    op.tag := w_op.tag;
    if FAULT = 1 then
      if op.kind = INSTALL | op.kind = REPLAY then
        raw_way := entry[op.entry].way;
      elsif op.kind = NEW then
        raw_way := hit_way(tags, op.queue);
      else
        raw_way := WAYS;
      end;
      if w_op.has_way & raw_way < WAYS then
        if w_op.way != raw_way then op.tag := tags; end;
      end;
    end;
  end;

  op.has_way := false;
  op.writes_data := false;

  switch op.kind
  case INSTALL:
    v := entry[op.entry].way;
    op.tag[v].queue := op.queue;
    op.tag[v].valid := true;
    op.tag[v].dirty := false;
    op.tag[v].pending := false;
    op.tag[v].rank := 0;
    op.has_way := true;
    op.way := v;
    op.writes_data := true;
    op.data := entry[op.entry].data;
    entry[op.entry].state := INSTALLED;
    undefine entry[op.entry].data;
    set_retry();

  case REPLAY:
    w := hit_way(op.tag, op.queue);
    assert w < WAYS "replay missed its held way";
    hit(op, w);

  case TRY:
    v := victim(op.tag);
    if v < WAYS then
      take_way(op, op.entry, v, drained, drained_wb);
    elsif FAULT = 8 then
      park_again(op.entry);
    end;

  case NEW:
    e := open_entry(op.queue);
    w := hit_way(op.tag, op.queue);
    if e < ENTRIES then
      park(op.queue, op.seq, op.update, e, false);
      parks_on := e;
    elsif w < WAYS then
      hit(op, w);
    else
      e := free_entry();
      assert e < ENTRIES "miss found no miss entry";
      entry[e].state := WAIT_WAY;
      entry[e].queue := op.queue;
      entry[e].retry := false;
      v := victim(op.tag);
      if v < WAYS then
        take_way(op, e, v, drained, drained_wb);
      end;
      park(op.queue, op.seq, op.update, e, true);
      parks_on := e;
    end;
  else
  end;

  u_op := op;
  clear_op(rc_op);
  return parks_on;
end;

-- data forward from the word written last cycle, then the update
procedure stage_u();
var op: Op; word: Version;
begin
  op := u_op;
  if op.kind = INSTALL then
    assert op.data = latest[op.queue] "fill returned a stale word";
  elsif op.kind != NONE & op.writes_data then
    if FAULT != 4 & held.valid & held.way = op.way then
      word := held.data;
    else
      assert !isundefined(op.data) "read returned a stale word";
      word := op.data;
    end;
    assert word = latest[op.queue] "read returned a stale word";
    assert op.seq = applied[op.queue] "request applied out of order";
    applied[op.queue] := applied[op.queue] + 1;
    if op.update then
      latest[op.queue] := latest[op.queue] + 1;
    end;
    op.data := latest[op.queue];
  end;
  w_op := op;
  clear_op(u_op);
  undefine held;
  held.valid := false;
end;

procedure stage_w();
begin
  undefine held;
  held.valid := false;
  if w_op.kind != NONE then
    tags := w_op.tag;
    if w_op.writes_data then
      data[w_op.way] := w_op.data;
      held.valid := true;
      held.way := w_op.way;
      held.data := w_op.data;
    end;
  end;
  clear_op(w_op);
end;

-- install, oldest ready parked update, head of the bank queue
procedure stage_i();
var e: 0..ENTRIES; i: 0..SLOTS;
begin
  e := ENTRIES;
  for f: EntryIndex do
    if e = ENTRIES & entry[f].state = FILLED then e := f; end;
  end;
  i := oldest_ready();

  if e < ENTRIES then
    rc_op.kind := INSTALL;
    rc_op.queue := entry[e].queue;
    rc_op.entry := e;
  elsif i < SLOTS then
    rc_op.queue := parked[i].queue;
    rc_op.seq := parked[i].seq;
    rc_op.update := parked[i].update;
    rc_op.entry := parked[i].entry;
    if entry[parked[i].entry].state = INSTALLED then
      rc_op.kind := REPLAY;
      unpark(i);
    else
      rc_op.kind := TRY;
      entry[parked[i].entry].retry := false;
    end;
  elsif bank_count > 0 then
    rc_op.kind := NEW;
    rc_op.queue := bank_queue[0].queue;
    rc_op.seq := bank_queue[0].seq;
    rc_op.update := bank_queue[0].update;
    for j: 0..BANK_QUEUE-1 do
      if j + 1 < bank_count then bank_queue[j] := bank_queue[j + 1]; end;
    end;
    bank_count := bank_count - 1;
    undefine bank_queue[bank_count];
  end;
end;


-- one clock cycle

function request_wanted(): boolean;
begin
  return exists e: EntryIndex do entry[e].state = REQUEST end;
end;

procedure cycle(arrive: boolean; q: Queue; update: boolean; link_go: boolean; fill: 0..ENTRIES);
var
  grant: boolean;
  closing: array[EntryIndex] of boolean;
  send: 0..ENTRIES;
  drained: boolean;
  drained_wb: WriteBack;
  parks_on: 0..ENTRIES;
begin
  -- decisions on the registered state
  grant := grants();
  for e: EntryIndex do
    closing[e] := entry[e].state = INSTALLED & !named(e);
  end;
  send := ENTRIES;
  drained := false;
  undefine drained_wb;
  if link_go then
    for e: EntryIndex do
      if send = ENTRIES & entry[e].state = REQUEST then send := e; end;
    end;
    drained := send = ENTRIES;
  end;

  -- The draining entry leaves before RC pushes, so a push of the same
  -- queue takes a free entry. The controller keeps link order, so memory
  -- is written at once.
  if drained then
    drained_wb := wb[0];
    memory[wb[0].queue] := wb[0].data;
    for i: WbIndex do
      if i + 1 < wb_count then wb[i] := wb[i + 1]; end;
    end;
    wb_count := wb_count - 1;
    undefine wb[wb_count];
  end;

  -- stages of the bank: read slot I and U, write slot RC and W
  parks_on := ENTRIES;
  if slot = 0 then
    stage_u();
    stage_i();
  else
    if rc_op.kind != NONE then
      parks_on := stage_rc(drained, drained_wb);
    end;
    stage_w();
  end;

  -- link and entries
  if send < ENTRIES then
    entry[send].state := SENT;
  end;
  if fill < ENTRIES then
    entry[fill].state := FILLED;
    entry[fill].data := memory[entry[fill].queue];
  end;
  for e: EntryIndex do
    if closing[e] & parks_on != e then
      undefine entry[e];
      entry[e].state := FREE;
      if FAULT != 9 then set_retry(); end;
    end;
  end;

  -- crossbar
  if arrive then
    bank_queue[bank_count].queue := q;
    bank_queue[bank_count].seq := issued[q];
    bank_queue[bank_count].update := update;
    bank_count := bank_count + 1;
    credits := credits - 1;
    issued[q] := issued[q] + 1;
    requests_left := requests_left - 1;
  end;
  if grant then credits := credits + 1; end;

  slot := 1 - slot;
end;


startstate "tags initialised"
begin
  slot := 0;
  for w: Way do
    undefine tags[w];
    tags[w].valid := false;
    tags[w].dirty := false;
    tags[w].pending := false;
    tags[w].rank := 0;
  end;
  undefine data;
  clear_op(rc_op);
  clear_op(u_op);
  clear_op(w_op);
  undefine held;
  held.valid := false;
  for e: EntryIndex do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  undefine parked;
  parked_count := 0;
  undefine wb;
  wb_count := 0;
  credits := 0;
  undefine bank_queue;
  bank_count := 0;
  for q: Queue do
    memory[q] := 0;
    latest[q] := 0;
    issued[q] := 0;
    applied[q] := 0;
  end;
  requests_left := REQUESTS;
end;

-- the request and link inputs are free each cycle
ruleset link_go: boolean; fill: 0..ENTRIES do
  rule "cycle"
    (!link_go | request_wanted() | wb_count > 0)
    & (fill = ENTRIES | entry[fill].state = SENT)
  ==>
  var q: Queue;
  begin
    undefine q;
    cycle(false, q, false, link_go, fill);
  end;

  ruleset q: Queue; update: boolean do
    rule "cycle with request"
      credits > 0 & issued[q] < OPS & requests_left > 0
      & (!link_go | request_wanted() | wb_count > 0)
      & (fill = ENTRIES | entry[fill].state = SENT)
    ==>
    begin
      cycle(true, q, update, link_go, fill);
    end;
  end;
end;


-- properties, on the tag word and data as they will be written

function current_tags(): TagWord;
begin
  if u_op.kind != NONE then return u_op.tag; end;
  if w_op.kind != NONE then return w_op.tag; end;
  return tags;
end;

function current_data(w: Way): Version;
begin
  if u_op.kind = INSTALL & u_op.way = w then return u_op.data; end;
  if w_op.kind != NONE & w_op.writes_data & w_op.way = w then return w_op.data; end;
  return data[w];
end;

function current_line(w: Way): Line;
var word: TagWord;
begin
  word := current_tags();
  return word[w];
end;

function occupied(w: Way): boolean;
var line: Line;
begin
  line := current_line(w);
  return line.valid | line.pending;
end;

function cached(w: Way; q: Queue): boolean;
var line: Line;
begin
  line := current_line(w);
  return line.valid & line.queue = q;
end;

function cached_dirty(w: Way; q: Queue): boolean;
var line: Line;
begin
  line := current_line(w);
  return line.valid & line.dirty & line.queue = q;
end;

function same_queue(v: Way; w: Way): boolean;
var a: Line; b: Line;
begin
  a := current_line(v);
  b := current_line(w);
  return a.queue = b.queue;
end;

invariant "one copy of a queue"
  forall v: Way do forall w: Way do
    v = w | !occupied(v) | !occupied(w) | !same_queue(v, w)
  end end;

invariant "no cached copy beside an open miss"
  forall e: EntryIndex do
    entry[e].state = FREE | entry[e].state = INSTALLED
    | forall w: Way do !cached(w, entry[e].queue) end
  end;

invariant "installed entry holds its way"
  forall e: EntryIndex do
    entry[e].state != INSTALLED | cached(entry[e].way, entry[e].queue)
  end;

invariant "one miss entry a queue"
  forall a: EntryIndex do forall b: EntryIndex do
    a = b | entry[a].state = FREE | entry[b].state = FREE
    | entry[a].queue != entry[b].queue
  end end;

invariant "cached word is the latest"
  forall q: Queue do forall w: Way do
    !cached(w, q) | current_data(w) = latest[q]
  end end;

invariant "clean queue matches memory"
  forall q: Queue do
    memory[q] = latest[q]
    | unsent_wb(q) < WB_ENTRIES
    | exists w: Way do cached_dirty(w, q) end
  end;

liveness "every request answered"
  requests_left = 0 & bank_count = 0 & parked_count = 0
  & rc_op.kind = NONE & u_op.kind = NONE & w_op.kind = NONE
  & (forall q: Queue do applied[q] = issued[q] end)
  & (forall e: EntryIndex do entry[e].state = FREE end)
  & wb_count = 0;
