-- Hardwood-QSC memory link between one slice and the controller

const
  QUEUES: 3;
  WAYS: 2;
  ENTRIES: 3;
  SLOTS: 3;
  WB_ENTRIES: 2;
  LINK_DEPTH: 2;
  MSG_CREDITS: 1;
  FILL_CREDITS: 1;
  OPS: 2;
  REQUESTS: 4;
  RELEASE_WAIT: 2;
  RELEASE_SKEW: 1;
  RESETS: 1;

  -- 0 as specified
  -- 1 first credit sent at reset release
  -- 2 no fill from an unsent write-back
  -- 3 controller takes messages in any order
  FAULT: 0;

type
  Queue: scalarset(QUEUES);
  Way: 0..WAYS-1;
  EntryIndex: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  WbIndex: 0..WB_ENTRIES-1;
  Version: 0..OPS;
  Count: 0..OPS;

  Line: record
    queue: Queue;
    valid: boolean;
    dirty: boolean;
    pending: boolean;
    data: Version;
  end;

  EntryState: enum { FREE, WAIT_WAY, REQUEST, SENT, FILLED, INSTALLED };

  Entry: record
    state: EntryState;
    queue: Queue;
    way: Way;
    data: Version;
    retry: boolean;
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

  MessageType: enum { FILL_REQUEST, WRITE_BACK, FILL };

  Message: record
    kind: MessageType;
    queue: Queue;
    data: Version;
  end;

var
  -- slice
  line: array[Way] of Line;
  entry: array[EntryIndex] of Entry;
  parked: array[Slot] of Parked;
  parked_count: 0..SLOTS;
  wb: array[WbIndex] of WriteBack;
  wb_count: 0..WB_ENTRIES;
  link: array[0..LINK_DEPTH-1] of Message;
  link_count: 0..LINK_DEPTH;

  -- link unit
  message_credits: 0..MSG_CREDITS;
  fill_buffer: array[0..FILL_CREDITS-1] of Message;
  fill_count: 0..FILL_CREDITS;
  fill_ungranted: 0..FILL_CREDITS;

  -- credit pulses on the wires
  message_pulses: 0..MSG_CREDITS;
  fill_pulses: 0..FILL_CREDITS;

  -- controller
  inbox: array[0..MSG_CREDITS-1] of Message;
  inbox_count: 0..MSG_CREDITS;
  message_ungranted: 0..MSG_CREDITS;
  fill_credits: 0..FILL_CREDITS;
  outbox: array[EntryIndex] of Message;
  outbox_count: 0..ENTRIES;
  memory: array[Queue] of Version;

  -- update engines and reference
  latest: array[Queue] of Version;
  issued: array[Queue] of Count;
  applied: array[Queue] of Count;
  requests_left: 0..REQUESTS;

  -- reset release, counted in cycles
  block_hold: 0..RELEASE_SKEW;
  controller_hold: 0..RELEASE_SKEW;
  block_age: 0..RELEASE_WAIT;
  controller_age: 0..RELEASE_WAIT;
  resets_left: 0..RESETS;


-- reset and release

function credit_wait(): 0..RELEASE_WAIT;
begin
  if FAULT = 1 then return 0; end;
  return RELEASE_WAIT;
end;

function block_running(): boolean;
begin
  return block_hold = 0 & block_age >= credit_wait();
end;

function controller_running(): boolean;
begin
  return controller_hold = 0 & controller_age >= credit_wait();
end;

function running(): boolean;
begin
  return block_running() & controller_running();
end;

procedure core_reset(block_delay: 0..RELEASE_SKEW; controller_delay: 0..RELEASE_SKEW);
begin
  for w: Way do
    undefine line[w];
    line[w].valid := false;
    line[w].dirty := false;
    line[w].pending := false;
  end;
  for e: EntryIndex do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  undefine parked;
  parked_count := 0;
  undefine wb;
  wb_count := 0;
  undefine link;
  link_count := 0;

  message_credits := 0;
  undefine fill_buffer;
  fill_count := 0;
  fill_ungranted := FILL_CREDITS;
  message_pulses := 0;
  fill_pulses := 0;

  undefine inbox;
  inbox_count := 0;
  message_ungranted := MSG_CREDITS;
  fill_credits := 0;
  undefine outbox;
  outbox_count := 0;

  -- words in the slice and on the link are lost, engines resend
  for q: Queue do
    latest[q] := memory[q];
    requests_left := requests_left + issued[q] - applied[q];
    issued[q] := applied[q];
  end;

  block_hold := block_delay;
  controller_hold := controller_delay;
  block_age := 0;
  controller_age := 0;
end;


-- table look-ups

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

function hit_way(q: Queue): 0..WAYS;
begin
  for w: Way do
    if line[w].valid & line[w].queue = q then return w; end;
  end;
  return WAYS;
end;

function held(w: Way): boolean;
begin
  return exists e: EntryIndex do entry[e].state = INSTALLED & entry[e].way = w end;
end;

function eligible(w: Way): boolean;
begin
  return !line[w].pending & !held(w);
end;

function has_victim(): boolean;
begin
  return exists w: Way do eligible(w) end;
end;

-- ranks are left out, so any eligible way may go once no invalid one is left
function victim_ok(v: Way): boolean;
begin
  if !eligible(v) then return false; end;
  if line[v].valid then
    return !exists w: Way do eligible(w) & !line[w].valid end;
  end;
  return true;
end;

function unsent_wb(q: Queue): 0..WB_ENTRIES;
begin
  for i: WbIndex do
    if i < wb_count & wb[i].queue = q then return i; end;
  end;
  return WB_ENTRIES;
end;

function waiting_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if entry[e].state = WAIT_WAY then n := n + 1; end;
  end;
  return n;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if entry[e].state = FREE then n := n + 1; end;
  end;
  return n;
end;

function request_wanted(): boolean;
begin
  return exists e: EntryIndex do entry[e].state = REQUEST end;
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

-- a request is taken only with a miss entry, a parking slot and a
-- write-back slot free beyond those held for WAIT_WAY owners
function accepts(): boolean;
begin
  return free_entries() > 0
       & parked_count < SLOTS
       & WB_ENTRIES - wb_count > waiting_entries();
end;


-- slice actions

procedure set_retry();
begin
  for e: EntryIndex do
    if entry[e].state = WAIT_WAY then entry[e].retry := true; end;
  end;
end;

procedure apply(q: Queue; seq: Count; update: boolean; w: Way);
begin
  assert line[w].valid & line[w].queue = q "hit on a way of another queue";
  assert !line[w].pending "hit on a fill-pending way";
  assert line[w].data = latest[q] "read returned a stale word";
  assert seq = applied[q] "request applied out of order";
  applied[q] := applied[q] + 1;
  if update then
    latest[q] := latest[q] + 1;
    line[w].data := latest[q];
    line[w].dirty := true;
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

procedure push_victim(w: Way);
var i: 0..WB_ENTRIES;
begin
  i := unsent_wb(line[w].queue);
  if i < WB_ENTRIES then
    wb[i].data := line[w].data;
  else
    assert wb_count < WB_ENTRIES "no write-back slot";
    wb[wb_count].queue := line[w].queue;
    wb[wb_count].data := line[w].data;
    wb_count := wb_count + 1;
  end;
end;

procedure take_way(e: EntryIndex; v: Way);
var q: Queue; i: 0..WB_ENTRIES;
begin
  q := entry[e].queue;
  if line[v].valid & line[v].dirty then push_victim(v); end;

  line[v].queue := q;
  line[v].valid := false;
  line[v].dirty := false;
  line[v].pending := true;
  undefine line[v].data;

  entry[e].way := v;
  undefine entry[e].retry;
  i := unsent_wb(q);
  if FAULT != 2 & i < WB_ENTRIES then
    entry[e].state := FILLED;
    entry[e].data := wb[i].data;
  else
    entry[e].state := REQUEST;
  end;
end;

procedure new_request(q: Queue; seq: Count; update: boolean; v: Way);
var e: 0..ENTRIES; w: 0..WAYS;
begin
  e := open_entry(q);
  w := hit_way(q);
  if e < ENTRIES then
    park(q, seq, update, e, false);
  elsif w < WAYS then
    apply(q, seq, update, w);
  else
    e := free_entry();
    assert e < ENTRIES "no miss entry";
    entry[e].state := WAIT_WAY;
    entry[e].queue := q;
    entry[e].retry := false;
    if has_victim() then take_way(e, v); end;
    park(q, seq, update, e, true);
  end;
end;

-- the victim index is only free when the request will pick a victim
function victim_choice(q: Queue; v: Way): boolean;
begin
  if open_entry(q) = ENTRIES & hit_way(q) = WAYS & has_victim() then
    return victim_ok(v);
  end;
  return v = 0;
end;

function retry_choice(v: Way): boolean;
var i: 0..SLOTS;
begin
  i := oldest_ready();
  if entry[parked[i].entry].state = WAIT_WAY & has_victim() then
    return victim_ok(v);
  end;
  return v = 0;
end;

procedure send_message(kind: MessageType; q: Queue; data: Version);
begin
  assert link_count < LINK_DEPTH "link FIFO overflow";
  link[link_count].kind := kind;
  link[link_count].queue := q;
  if kind = WRITE_BACK then
    link[link_count].data := data;
  else
    undefine link[link_count].data;
  end;
  link_count := link_count + 1;
end;


-- startup

ruleset block_delay: 0..RELEASE_SKEW; controller_delay: 0..RELEASE_SKEW do
  startstate "power on"
  begin
    for q: Queue do
      memory[q] := 0;
      applied[q] := 0;
      issued[q] := 0;
    end;
    resets_left := RESETS;
    requests_left := REQUESTS;
    core_reset(block_delay, controller_delay);
  end;
end;


-- update engines

ruleset q: Queue; update: boolean; v: Way do
  rule "request"
    running() & issued[q] < OPS & requests_left > 0 & accepts() & victim_choice(q, v)
  ==>
  begin
    new_request(q, issued[q], update, v);
    issued[q] := issued[q] + 1;
    requests_left := requests_left - 1;
  end;
end;


-- parked updates

ruleset v: Way do
  rule "replay"
    running() & oldest_ready() < SLOTS & retry_choice(v)
  ==>
  var i: Slot; e: EntryIndex;
  begin
    i := oldest_ready();
    e := parked[i].entry;
    if entry[e].state = INSTALLED then
      apply(parked[i].queue, parked[i].seq, parked[i].update, entry[e].way);
      unpark(i);
    else
      entry[e].retry := false;
      if has_victim() then take_way(e, v); end;
    end;
  end;
end;

ruleset e: EntryIndex do
  rule "install"
    running() & entry[e].state = FILLED
  ==>
  var w: Way;
  begin
    w := entry[e].way;
    line[w].valid := true;
    line[w].dirty := false;
    line[w].pending := false;
    line[w].data := entry[e].data;
    entry[e].state := INSTALLED;
    undefine entry[e].data;
    set_retry();
  end;

  rule "close"
    running() & entry[e].state = INSTALLED & !named(e)
  ==>
  begin
    undefine entry[e];
    entry[e].state := FREE;
    set_retry();
  end;

  rule "send fill request"
    running() & entry[e].state = REQUEST & link_count < LINK_DEPTH
  ==>
  begin
    send_message(FILL_REQUEST, entry[e].queue, 0);
    entry[e].state := SENT;
  end;
end;

-- fill requests go first when both wait
rule "drain write-back"
  running() & wb_count > 0 & link_count < LINK_DEPTH & !request_wanted()
==>
begin
  send_message(WRITE_BACK, wb[0].queue, wb[0].data);
  for i: WbIndex do
    if i + 1 < wb_count then wb[i] := wb[i + 1]; end;
  end;
  wb_count := wb_count - 1;
  undefine wb[wb_count];
end;


-- link unit

rule "send message"
  block_hold = 0 & link_count > 0 & message_credits > 0
==>
begin
  assert inbox_count < MSG_CREDITS "message sent without buffer space";
  inbox[inbox_count] := link[0];
  inbox_count := inbox_count + 1;
  for i: 0..LINK_DEPTH-1 do
    if i + 1 < link_count then link[i] := link[i + 1]; end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
  message_credits := message_credits - 1;
end;

rule "grant fill credit"
  block_running() & fill_ungranted > 0
==>
begin
  fill_ungranted := fill_ungranted - 1;
  fill_pulses := fill_pulses + 1;
end;

-- a pulse that reaches an end in reset is dropped
rule "message credit arrives"
  message_pulses > 0
==>
begin
  message_pulses := message_pulses - 1;
  if block_hold = 0 then
    message_credits := message_credits + 1;
  end;
end;

rule "take fill"
  block_hold = 0 & fill_count > 0
==>
var q: Queue; e: 0..ENTRIES;
begin
  q := fill_buffer[0].queue;
  assert fill_buffer[0].kind = FILL "link message of the wrong type";
  e := open_entry(q);
  assert e < ENTRIES "fill for a queue with no fill outstanding";
  assert entry[e].state = SENT "fill for a queue with no fill outstanding";
  entry[e].state := FILLED;
  entry[e].data := fill_buffer[0].data;

  for i: 0..FILL_CREDITS-1 do
    if i + 1 < fill_count then fill_buffer[i] := fill_buffer[i + 1]; end;
  end;
  fill_count := fill_count - 1;
  undefine fill_buffer[fill_count];
  fill_ungranted := fill_ungranted + 1;
end;


-- controller

function older_same_queue(i: 0..MSG_CREDITS-1): boolean;
begin
  return exists j: 0..MSG_CREDITS-1 do j < i & inbox[j].queue = inbox[i].queue end;
end;

function fill_owed(q: Queue): boolean;
begin
  return exists i: EntryIndex do i < outbox_count & outbox[i].queue = q end;
end;

-- messages of one queue in link order, queues in any order
ruleset i: 0..MSG_CREDITS-1 do
  rule "controller takes message"
    controller_hold = 0 & i < inbox_count & (FAULT = 3 | !older_same_queue(i))
  ==>
  var q: Queue;
  begin
    q := inbox[i].queue;
    assert !fill_owed(q) "message for a queue whose fill is not yet sent";
    switch inbox[i].kind
    case FILL_REQUEST:
      assert outbox_count < ENTRIES "more fill requests than miss entries";
      outbox[outbox_count].kind := FILL;
      outbox[outbox_count].queue := q;
      outbox[outbox_count].data := memory[q];
      outbox_count := outbox_count + 1;
    case WRITE_BACK:
      memory[q] := inbox[i].data;
    else
      error "link message of the wrong type";
    end;

    for j: 0..MSG_CREDITS-1 do
      if j >= i & j + 1 < inbox_count then inbox[j] := inbox[j + 1]; end;
    end;
    inbox_count := inbox_count - 1;
    undefine inbox[inbox_count];
    message_ungranted := message_ungranted + 1;
  end;
end;

rule "grant message credit"
  controller_running() & message_ungranted > 0
==>
begin
  message_ungranted := message_ungranted - 1;
  message_pulses := message_pulses + 1;
end;

rule "fill credit arrives"
  fill_pulses > 0
==>
begin
  fill_pulses := fill_pulses - 1;
  if controller_hold = 0 then
    fill_credits := fill_credits + 1;
  end;
end;

rule "send fill"
  controller_hold = 0 & outbox_count > 0 & fill_credits > 0
==>
begin
  assert fill_count < FILL_CREDITS "fill sent without buffer space";
  fill_buffer[fill_count] := outbox[0];
  fill_count := fill_count + 1;
  for i: EntryIndex do
    if i + 1 < outbox_count then outbox[i] := outbox[i + 1]; end;
  end;
  outbox_count := outbox_count - 1;
  undefine outbox[outbox_count];
  fill_credits := fill_credits - 1;
end;


-- core reset

-- The reset is taken with both ends in reset together and the wires empty.
-- Only the release is skewed.
ruleset block_delay: 0..RELEASE_SKEW; controller_delay: 0..RELEASE_SKEW do
  rule "core reset"
    running() & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    core_reset(block_delay, controller_delay);
  end;
end;

rule "cycle"
  !running()
==>
begin
  if block_hold > 0 then
    block_hold := block_hold - 1;
  elsif block_age < RELEASE_WAIT then
    block_age := block_age + 1;
  end;
  if controller_hold > 0 then
    controller_hold := controller_hold - 1;
  elsif controller_age < RELEASE_WAIT then
    controller_age := controller_age + 1;
  end;
end;


-- properties

invariant "one copy of a queue"
  forall v: Way do forall w: Way do
    v = w
    | !(line[v].valid | line[v].pending) | !(line[w].valid | line[w].pending)
    | line[v].queue != line[w].queue
  end end;

invariant "one miss entry a queue"
  forall a: EntryIndex do forall b: EntryIndex do
    a = b | entry[a].state = FREE | entry[b].state = FREE
    | entry[a].queue != entry[b].queue
  end end;

invariant "miss entry matches its way"
  forall e: EntryIndex do
    entry[e].state = FREE
    | (entry[e].state = WAIT_WAY
       & forall w: Way do
           !(line[w].valid | line[w].pending) | line[w].queue != entry[e].queue
         end)
    | ((entry[e].state = REQUEST | entry[e].state = SENT | entry[e].state = FILLED)
       & line[entry[e].way].pending & !line[entry[e].way].valid
       & line[entry[e].way].queue = entry[e].queue)
    | (entry[e].state = INSTALLED
       & line[entry[e].way].valid & !line[entry[e].way].pending
       & line[entry[e].way].queue = entry[e].queue)
  end;

invariant "cached word is the latest"
  forall w: Way do
    !line[w].valid | line[w].data = latest[line[w].queue]
  end;

invariant "memory is current once drained"
  wb_count > 0 | link_count > 0 | inbox_count > 0
  | forall q: Queue do
      memory[q] = latest[q]
      | exists w: Way do line[w].valid & line[w].dirty & line[w].queue = q end
    end;

invariant "one unsent write-back a queue"
  forall a: WbIndex do forall b: WbIndex do
    a = b | a >= wb_count | b >= wb_count | wb[a].queue != wb[b].queue
  end end;

invariant "message credits kept"
  message_ungranted + message_pulses + message_credits + inbox_count = MSG_CREDITS;

invariant "fill credits kept"
  fill_ungranted + fill_pulses + fill_credits + fill_count = FILL_CREDITS;

liveness "every request answered and drained"
  requests_left = 0
  & (forall q: Queue do applied[q] = issued[q] end)
  & (forall e: EntryIndex do entry[e].state = FREE end)
  & wb_count = 0 & link_count = 0 & inbox_count = 0
  & outbox_count = 0 & fill_count = 0;
