-- I2 to P2 pipeline of the Contagem-FMA window engine, cycle by cycle

-- One firing of "clock" is one clk cycle of the line tracker (I2), the drain
-- queue, D1 to P1 of the packet builder and R1 and R2 of the response path.
-- I3 and P2 only add a register each, so a closed line enters the queue and an
-- issued request enters the network at the end of its I2 or P1 cycle. The
-- host, the credits and the network fill input registers between clocks, and
-- all windows share one word of each counter macro.

-- The pick, attribute read and wake queue are one register here, which a pick
-- between clocks loads. TURN_ITEMS stands for the 16 items of a turn,
-- WAKE_LIMIT for the 64 cycles that a woken item may wait for D1, and
-- READ_LIMIT for the 129 to 192 cycles after which a marked entry forces its
-- completion read.

const
  FINAL: true;
  WINDOWS: 3;
  ENTRIES: 2;
  SLOTS: 1;
  TURN_ITEMS: 2;
  WAKE_LIMIT: 1;
  READ_LIMIT: 1;
  SIGNAL_INDEX: 1;
  INDEXES: 2;
  BUFFERS: 3;
  OPEN_MAX: 1;
  QUEUE_MAX: 5;
  MODULUS: 3;
  OUTSTANDING_MAX: 2;
  NETWORK_MAX: 2;
  RESPONSE_DEPTH: 2;
  HOST_EVENTS: 3;
  FOREIGN_RESPONSES: 0;

  -- Runs cut down to the completion reads reach neither the full queue nor
  -- the look-ahead join, and the turns run stores full lines only and keeps
  -- the ordering modes, to afford a fourth host event.
  READS_ONLY: false;
  FULL_LINES: false;

  -- Taking the highest free entry reaches, within four host events, a higher
  -- entry parked before a lower one, which the design reaches with more.
  RESERVE_HIGHEST: false;

  -- A forced read is allowed to wait for one sync read before each read of a
  -- lower entry and before its own.
  READ_BOUND: READ_LIMIT + 2 * ENTRIES;

type
  -- A run with symmetry reduction keeps one state of those that differ only
  -- in the names of windows. Only power_on tells windows apart, by the mode
  -- and signal mark that it gives the first.
  window_t: scalarset(WINDOWS);
  index_t: 0..INDEXES-1;
  buffer_t: 0..BUFFERS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..MODULUS-1;
  ticket_t: 0..BUFFERS-1;
  entry_t: 0..ENTRIES-1;
  turn_t: 0..TURN_ITEMS-1;
  word_t: array [window_t] of count_t;
  marks_t: array [slot_t] of boolean;
  mode_t: enum { RELAXED, ORDERED, FENCED };
  kind_t: enum { K_PUT, K_SYNC, K_DESC };
  input_kind_t: enum { IN_STORE, IN_SYNC, IN_DESC, IN_IDLE };
  buffer_state_t: enum { B_FREE, B_OPEN, B_CLOSED };
  entry_state_t: enum { E_FREE, E_RESERVED, E_PARKED };
  slot_state_t: enum { S_FREE, S_QUEUED, S_WAITING, S_DONE };
  read_kind_t: enum { RD_RESPONSE, RD_COUNT };

  -- what a buffer line holds: the line it was allocated for and whether it is full
  contents_t: record
    window: window_t;
    index: index_t;
    full: boolean;
  end;

  -- before marks the puts that a sync of each slot waits for
  item_t: record
    kind: kind_t;
    window: window_t;
    index: index_t;
    buffer: buffer_t;
    mode: mode_t;
    full: boolean;
    address_expected: boolean;
    ticket: ticket_t;
    before: marks_t;
    signal: boolean;
    slot: slot_t;
  end;

  -- D2 and P1 registers of the main lane and the probe lane
  stage_t: record
    valid: boolean;
    item: item_t;
    woken: boolean;
    direct: boolean;
    reserved: boolean;
    contents: contents_t;
    address_read: boolean;
    word: word_t;
    entry: entry_t;
    count: count_t;
  end;

  -- A parked entry with an empty list is a tracking entry. count is the issue
  -- count of the window, and ready says that completions have reached it.
  entry_rec_t: record
    state: entry_state_t;
    window: window_t;
    count: count_t;
    ready: boolean;
    parker: boolean;
    flag: boolean;
    flag_slot: slot_t;
    marked: boolean;
    read_wait: 0..READ_BOUND;
    list: array [0..QUEUE_MAX-1] of item_t;
    size: 0..QUEUE_MAX;
  end;

  slot_rec_t: record
    state: slot_state_t;
    window: window_t;
    target: count_t;
    read_wanted: boolean;
  end;

  input_t: record
    valid: boolean;
    kind: input_kind_t;
    window: window_t;
    index: index_t;
    full: boolean;
    position: 0..OPEN_MAX-1;
  end;

  -- A foreign acknowledgement belongs to a window outside the model and
  -- counts in another completion word.
  message_t: record
    foreign: boolean;
    window: window_t;
    before: marks_t;
  end;

  -- R1 and R2 registers, with a second acknowledgement when two pair
  read_t: record
    valid: boolean;
    kind: read_kind_t;
    foreign: boolean;
    window: window_t;
    before: marks_t;
    paired: boolean;
    second: message_t;
    word: word_t;
  end;

  -- a woken item between its pick and D1, and its place in the turn
  wake_t: record
    valid: boolean;
    entry: entry_t;
    item: item_t;
    count: count_t;
    first: boolean;
    turn: turn_t;
  end;

var
  -- descriptors and host
  mode: array [window_t] of mode_t;
  signaling: array [window_t] of boolean;
  address_version: array [window_t] of boolean;
  desc_busy: boolean;
  desc_window: window_t;
  host_input: input_t;
  host_events_left: 0..HOST_EVENTS;

  -- line tracker and buffer
  buffers: array [buffer_t] of record
    state: buffer_state_t;
    contents: contents_t;
  end;
  open: array [0..OPEN_MAX-1] of item_t;
  open_count: 0..OPEN_MAX;

  -- drain queue, parking and the packet builder
  queue: array [0..QUEUE_MAX-1] of item_t;
  queue_count: 0..QUEUE_MAX;
  next_loaded: boolean;
  entries: array [entry_t] of entry_rec_t;
  wake: wake_t;
  wake_wait: 0..WAKE_LIMIT;
  wake_forced: boolean;
  last_pick: entry_t;
  d2: stage_t;
  p1: stage_t;
  d2_probe: stage_t;
  p1_probe: stage_t;
  sync_hold: boolean;
  credit: boolean;
  outstanding: 0..OUTSTANDING_MAX;

  -- sync slots
  slots: array [slot_t] of slot_rec_t;
  read_was_sync: boolean;

  -- counter macros, one word each
  issue_macro: word_t;
  complete_macro: word_t;

  -- response path
  network: array [0..NETWORK_MAX-1] of message_t;
  network_count: 0..NETWORK_MAX;
  response_buffer: array [0..RESPONSE_DEPTH-1] of message_t;
  response_count: 0..RESPONSE_DEPTH;
  foreign_left: 0..FOREIGN_RESPONSES;
  r1: read_t;
  r2: read_t;

  -- ghost counts, the ready entries that each pick passed over, and the
  -- items of each other list that went through D1 ahead of a ready entry
  issued: word_t;
  completed: word_t;
  passed: array [entry_t] of array [entry_t] of boolean;
  ahead: array [entry_t] of array [entry_t] of 0..TURN_ITEMS;

-- queries

function turn_limit(): 1..TURN_ITEMS;
begin
  if FINAL then
    return TURN_ITEMS;
  end;
  return 1;
end;

function flagged(w: window_t): boolean;
begin
  return exists s: slot_t do slots[s].state = S_WAITING & slots[s].window = w end;
end;

function sync_ahead(w: window_t): boolean;
begin
  return (d2.valid & d2.item.kind = K_SYNC & d2.item.window = w)
       | (p1.valid & p1.item.kind = K_SYNC & p1.item.window = w);
end;

-- a fenced request or a signal put, which always waits
function waits(it: item_t): boolean;
begin
  return it.kind = K_PUT & (it.mode = FENCED | it.signal);
end;

function fenced(it: item_t): boolean;
begin
  return it.kind = K_PUT & it.mode = FENCED;
end;

-- A sync between the queue head and its slot has not held its window yet, so
-- a request behind it must reserve a parking entry all the same.
function may_park(it: item_t): boolean;
begin
  return waits(it) | (it.kind = K_PUT & (flagged(it.window) | sync_ahead(it.window)));
end;

function entry_of(w: window_t): -1..ENTRIES-1;
begin
  for e: entry_t do
    if entries[e].state != E_FREE then
      if entries[e].window = w then
        return e;
      end;
    end;
  end;
  return -1;
end;

function find_open(w: window_t; i: index_t): -1..OPEN_MAX-1;
begin
  for p: 0..OPEN_MAX-1 do
    if p < open_count then
      if open[p].window = w & open[p].index = i then
        return p;
      end;
    end;
  end;
  return -1;
end;

function open_of(w: window_t): -1..OPEN_MAX-1;
begin
  for p: 0..OPEN_MAX-1 do
    if p < open_count then
      if open[p].window = w then
        return p;
      end;
    end;
  end;
  return -1;
end;

function free_buffer(): -1..BUFFERS-1;
begin
  for b: buffer_t do
    if buffers[b].state = B_FREE then
      return b;
    end;
  end;
  return -1;
end;

function is_put_of(it: item_t; w: window_t): boolean;
begin
  return it.kind = K_PUT & it.window = w;
end;

function counted(it: item_t; w: window_t; in_order_only: boolean): boolean;
begin
  return is_put_of(it, w) & (it.mode != RELAXED | !in_order_only);
end;

-- A woken item stays in its list until P1, while a direct launch has left
-- the queue for good.
function owned(s: stage_t): boolean;
begin
  return s.valid & !s.woken;
end;

-- puts of a window that hold a buffer line
function live_puts(w: window_t; in_order_only: boolean): 0..BUFFERS;
var
  count: 0..BUFFERS;
begin
  count := 0;
  for p: 0..QUEUE_MAX-1 do
    if p < open_count then
      if counted(open[p], w, in_order_only) then
        count := count + 1;
      end;
    end;
    if p < queue_count then
      if counted(queue[p], w, in_order_only) then
        count := count + 1;
      end;
    end;
    for e: entry_t do
      if p < entries[e].size then
        if counted(entries[e].list[p], w, in_order_only) then
          count := count + 1;
        end;
      end;
    end;
  end;
  if owned(d2) then
    if counted(d2.item, w, in_order_only) then
      count := count + 1;
    end;
  end;
  if owned(p1) then
    if counted(p1.item, w, in_order_only) then
      count := count + 1;
    end;
  end;
  if d2_probe.valid then
    if counted(d2_probe.item, w, in_order_only) then
      count := count + 1;
    end;
  end;
  if p1_probe.valid then
    if counted(p1_probe.item, w, in_order_only) then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_flight(w: window_t): 0..NETWORK_MAX;
var
  count: 0..NETWORK_MAX;
begin
  count := 0;
  for n: 0..NETWORK_MAX-1 do
    if n < network_count then
      if network[n].window = w then
        count := count + 1;
      end;
    end;
  end;
  for n: 0..RESPONSE_DEPTH-1 do
    if n < response_count then
      if !response_buffer[n].foreign & response_buffer[n].window = w then
        count := count + 1;
      end;
    end;
  end;
  if r1.valid then
    if r1.kind = RD_RESPONSE & !r1.foreign then
      if r1.window = w then
        count := count + 1;
      end;
      if r1.paired then
        if r1.second.window = w then
          count := count + 1;
        end;
      end;
    end;
  end;
  if r2.valid then
    if r2.kind = RD_RESPONSE & !r2.foreign then
      if r2.window = w then
        count := count + 1;
      end;
      if r2.paired then
        if r2.second.window = w then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function waits_on(it: item_t; s: slot_t): boolean;
begin
  return it.kind = K_PUT & it.before[s];
end;

function sync_waits_on_request(s: slot_t): boolean;
begin
  for p: 0..QUEUE_MAX-1 do
    if p < open_count then
      if open[p].before[s] then
        return true;
      end;
    end;
    if p < queue_count then
      if waits_on(queue[p], s) then
        return true;
      end;
    end;
    for e: entry_t do
      if p < entries[e].size then
        if waits_on(entries[e].list[p], s) then
          return true;
        end;
      end;
    end;
  end;
  for n: 0..NETWORK_MAX-1 do
    if n < network_count then
      if network[n].before[s] then
        return true;
      end;
    end;
  end;
  for n: 0..RESPONSE_DEPTH-1 do
    if n < response_count then
      if response_buffer[n].before[s] then
        return true;
      end;
    end;
  end;
  if r1.valid then
    if r1.kind = RD_RESPONSE then
      if r1.before[s] | (r1.paired & r1.second.before[s]) then
        return true;
      end;
    end;
  end;
  if owned(d2) then
    if waits_on(d2.item, s) then
      return true;
    end;
  end;
  if owned(p1) then
    if waits_on(p1.item, s) then
      return true;
    end;
  end;
  if d2_probe.valid then
    if waits_on(d2_probe.item, s) then
      return true;
    end;
  end;
  if p1_probe.valid then
    if waits_on(p1_probe.item, s) then
      return true;
    end;
  end;
  return false;
end;

-- items of an entry between the wake register and P1, direct launches included
function flight(e: entry_t): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if wake.valid then
    if wake.entry = e then
      count := count + 1;
    end;
  end;
  if d2.valid then
    if (d2.woken | d2.direct) & d2.entry = e then
      count := count + 1;
    end;
  end;
  if p1.valid then
    if (p1.woken | p1.direct) & p1.entry = e then
      count := count + 1;
    end;
  end;
  return count;
end;

-- woken items of an entry in D2 and P1, which are the first of its list
function woken_in_stages(e: entry_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  if d2.valid then
    if d2.woken & d2.entry = e then
      count := count + 1;
    end;
  end;
  if p1.valid then
    if p1.woken & p1.entry = e then
      count := count + 1;
    end;
  end;
  return count;
end;

function tracking(e: entry_t): boolean;
begin
  return entries[e].state = E_PARKED & entries[e].size = 0;
end;

function reusable(e: entry_t): boolean;
begin
  return tracking(e) & flight(e) = 0;
end;

function direct_ready(e: entry_t): boolean;
begin
  return reusable(e) & entries[e].ready;
end;

function flag_active(e: entry_t): boolean;
begin
  return entries[e].flag & slots[entries[e].flag_slot].state = S_WAITING;
end;

-- A parked request always waits for its count. An item that joined waits only
-- if it is a fenced or signal request, or while a sync of its list is waiting.
function eligible(e: entry_t): boolean;
begin
  return entries[e].state = E_PARKED & entries[e].size > 0 & flight(e) = 0
       & (entries[e].ready
          | !(entries[e].parker | waits(entries[e].list[0]) | flag_active(e)));
end;

function quiet(): boolean;
begin
  return !host_input.valid & open_count = 0 & queue_count = 0
       & (forall e: entry_t do entries[e].state = E_FREE | (tracking(e) & entries[e].ready) end)
       & !wake.valid & !d2.valid & !p1.valid & !d2_probe.valid & !p1_probe.valid
       & network_count = 0 & response_count = 0 & !r1.valid & !r2.valid
       & (forall s: slot_t do slots[s].state = S_FREE end) & !desc_busy;
end;

-- small updates

-- A signal line counts every earlier put of its window, an ordered or fenced
-- line only the earlier ordered or fenced ones.
procedure retire(var it: item_t; in_order: boolean);
begin
  if it.signal then
    assert it.ticket > 0 "a put of its window issued ahead of an earlier signal put";
    it.ticket := it.ticket - 1;
  elsif in_order & it.mode != RELAXED then
    it.ticket := it.ticket - 1;
  end;
end;

procedure retire_ticket(w: window_t; in_order: boolean);
begin
  for p: 0..QUEUE_MAX-1 do
    if p < open_count then
      if is_put_of(open[p], w) then
        retire(open[p], in_order);
      end;
    end;
    if p < queue_count then
      if is_put_of(queue[p], w) then
        retire(queue[p], in_order);
      end;
    end;
    for e: entry_t do
      if p < entries[e].size then
        if is_put_of(entries[e].list[p], w) then
          retire(entries[e].list[p], in_order);
        end;
      end;
    end;
  end;
  if owned(d2) then
    if is_put_of(d2.item, w) then
      retire(d2.item, in_order);
    end;
  end;
  if d2_probe.valid then
    if is_put_of(d2_probe.item, w) then
      retire(d2_probe.item, in_order);
    end;
  end;
  if p1_probe.valid then
    if is_put_of(p1_probe.item, w) then
      retire(p1_probe.item, in_order);
    end;
  end;
end;

procedure push_queue(it: item_t);
begin
  assert queue_count < QUEUE_MAX "drain queue overflow";
  queue[queue_count] := it;
  queue_count := queue_count + 1;
end;

procedure drop_queue(position: 0..1);
var
  p: 0..QUEUE_MAX;
begin
  p := position;
  while p + 1 < queue_count do
    queue[p] := queue[p + 1];
    p := p + 1;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure append_list(e: entry_t; it: item_t);
begin
  assert entries[e].size < QUEUE_MAX "parked list overflow";
  entries[e].list[entries[e].size] := it;
  entries[e].size := entries[e].size + 1;
end;

procedure pop_entry_list(e: entry_t);
var
  p: 0..QUEUE_MAX;
begin
  p := 0;
  while p + 1 < entries[e].size do
    entries[e].list[p] := entries[e].list[p + 1];
    p := p + 1;
  end;
  entries[e].size := entries[e].size - 1;
  undefine entries[e].list[entries[e].size];
end;

procedure unmark(e: entry_t);
begin
  entries[e].marked := false;
  entries[e].read_wait := 0;
end;

procedure free_entry(e: entry_t);
begin
  entries[e].state := E_FREE;
  undefine entries[e].window;
  undefine entries[e].count;
  undefine entries[e].ready;
  entries[e].parker := false;
  entries[e].flag := false;
  undefine entries[e].flag_slot;
  unmark(e);
  assert entries[e].size = 0 "entry freed with items in its list";
end;

procedure reserve_entry(e: entry_t; w: window_t);
begin
  free_entry(e);
  entries[e].state := E_RESERVED;
  entries[e].window := w;
end;

-- The parker goes to the head of its list, ahead of the items that joined
-- while it was on its way.
procedure insert_parker(e: entry_t; it: item_t; count: count_t; marked: boolean);
begin
  assert entries[e].state = E_RESERVED & entries[e].window = it.window "parker without its reserved entry";
  entries[e].state := E_PARKED;
  entries[e].count := count;
  entries[e].ready := false;
  entries[e].parker := true;
  entries[e].marked := marked;
  entries[e].read_wait := 0;
  assert entries[e].size < QUEUE_MAX "parked list overflow";
  for p := QUEUE_MAX - 1 to 1 by -1 do
    entries[e].list[p] := entries[e].list[p - 1];
  end;
  entries[e].list[0] := it;
  entries[e].size := entries[e].size + 1;
end;

procedure close_open(position: 0..OPEN_MAX-1);
var
  it: item_t;
  p: 0..OPEN_MAX;
begin
  it := open[position];
  p := position;
  while p + 1 < open_count do
    open[p] := open[p + 1];
    p := p + 1;
  end;
  open_count := open_count - 1;
  undefine open[open_count];
  buffers[it.buffer].state := B_CLOSED;
  push_queue(it);
end;

procedure finish_sync(s: slot_t);
begin
  assert !sync_waits_on_request(s) "sync finished before an earlier request of its window completed";
  slots[s].state := S_DONE;
  undefine slots[s].target;
  slots[s].read_wanted := false;
end;

-- Every completion update of a window, read or increment, is compared with
-- the targets of its entry and slots, and tells a marked entry its count.
procedure completion_update(w: window_t; count: count_t);
var
  e: -1..ENTRIES-1;
begin
  for s: slot_t do
    if slots[s].state = S_WAITING & slots[s].window = w then
      if slots[s].target = count then
        finish_sync(s);
      end;
    end;
  end;
  e := entry_of(w);
  if e >= 0 then
    if entries[e].state = E_PARKED then
      if entries[e].count = count then
        entries[e].ready := true;
      end;
      unmark(e);
    end;
  end;
end;

-- line tracker at I2, one queue push a cycle

procedure mark_before(var it: item_t; w: window_t; s: slot_t);
begin
  if it.kind = K_PUT then
    it.before[s] := it.window = w;
  end;
end;

procedure mark_message(var m: message_t; w: window_t; s: slot_t);
begin
  if !m.foreign then
    m.before[s] := m.window = w;
  end;
end;

function free_slot(): -1..SLOTS-1;
begin
  for s: slot_t do
    if slots[s].state = S_FREE then
      return s;
    end;
  end;
  return -1;
end;

procedure line_tracker();
var
  w: window_t;
  position: -1..OPEN_MAX-1;
  b: -1..BUFFERS-1;
  s: -1..SLOTS-1;
  it: item_t;
  signal_store: boolean;
begin
  if host_input.kind != IN_IDLE then
    w := host_input.window;
  end;
  switch host_input.kind
  case IN_IDLE:
    if host_input.position < open_count then
      close_open(host_input.position);
    end;
    undefine host_input;
    host_input.valid := false;

  case IN_SYNC:
    position := open_of(w);
    if position >= 0 then
      close_open(position);
    else
      -- every request of the window taken so far must complete first
      s := free_slot();
      assert s >= 0 "sync without a free slot";
      for p: 0..QUEUE_MAX-1 do
        if p < queue_count then
          mark_before(queue[p], w, s);
        end;
        for e: entry_t do
          if p < entries[e].size then
            mark_before(entries[e].list[p], w, s);
          end;
        end;
      end;
      if d2.valid then
        mark_before(d2.item, w, s);
      end;
      if p1.valid then
        mark_before(p1.item, w, s);
      end;
      if d2_probe.valid then
        mark_before(d2_probe.item, w, s);
      end;
      if p1_probe.valid then
        mark_before(p1_probe.item, w, s);
      end;
      for n: 0..NETWORK_MAX-1 do
        if n < network_count then
          mark_message(network[n], w, s);
        end;
      end;
      for n: 0..RESPONSE_DEPTH-1 do
        if n < response_count then
          mark_message(response_buffer[n], w, s);
        end;
      end;
      if r1.valid then
        if r1.kind = RD_RESPONSE & !r1.foreign then
          r1.before[s] := r1.window = w;
          if r1.paired then
            mark_message(r1.second, w, s);
          end;
        end;
      end;
      if r2.valid then
        if r2.kind = RD_RESPONSE & !r2.foreign then
          r2.before[s] := r2.window = w;
          if r2.paired then
            mark_message(r2.second, w, s);
          end;
        end;
      end;

      slots[s].state := S_QUEUED;
      slots[s].window := w;
      undefine it;
      it.kind := K_SYNC;
      it.window := w;
      it.slot := s;
      push_queue(it);
      undefine host_input;
      host_input.valid := false;
    end;

  case IN_DESC:
    position := open_of(w);
    if position >= 0 then
      close_open(position);
    else
      undefine it;
      it.kind := K_DESC;
      it.window := w;
      push_queue(it);
      undefine host_input;
      host_input.valid := false;
    end;

  case IN_STORE:
    signal_store := signaling[w] & host_input.index = SIGNAL_INDEX;
    position := find_open(w, host_input.index);
    b := free_buffer();
    if position < 0 & mode[w] != RELAXED & open_of(w) >= 0 then
      -- R2-2: the window's open line closes first, and the store waits a cycle
      close_open(open_of(w));
    elsif position >= 0 then
      it := open[position];
      assert it.signal = signal_store "store merges into a line of another signal mark";
      while position + 1 < open_count do
        open[position] := open[position + 1];
        position := position + 1;
      end;
      open_count := open_count - 1;
      it.full := it.full | host_input.full;
      buffers[it.buffer].contents.full := it.full;
      if it.full then
        buffers[it.buffer].state := B_CLOSED;
        push_queue(it);
      else
        open[open_count] := it;
        open_count := open_count + 1;
      end;
      undefine host_input;
      host_input.valid := false;
    elsif open_count = OPEN_MAX then
      close_open(0);
    elsif b >= 0 then
      undefine it;
      it.kind := K_PUT;
      it.window := w;
      it.index := host_input.index;
      it.buffer := b;
      it.mode := mode[w];
      it.full := host_input.full;
      for x: slot_t do
        it.before[x] := false;
      end;
      it.signal := signal_store;
      it.address_expected := address_version[w] != (desc_busy & desc_window = w);
      if signal_store then
        it.ticket := live_puts(w, false);
      elsif mode[w] != RELAXED then
        it.ticket := live_puts(w, true);
      end;
      buffers[b].contents.window := w;
      buffers[b].contents.index := host_input.index;
      buffers[b].contents.full := host_input.full;
      if it.full then
        buffers[b].state := B_CLOSED;
        push_queue(it);
      else
        buffers[b].state := B_OPEN;
        open[open_count] := it;
        open_count := open_count + 1;
      end;
      undefine host_input;
      host_input.valid := false;
    end;
  end;
end;

-- start

procedure power_on();
var
  first: boolean;
begin
  first := true;
  for w: window_t do
    if first then
      mode[w] := RELAXED;
    else
      mode[w] := FENCED;
    end;
    signaling[w] := FINAL & first;
    first := false;
    address_version[w] := false;
    issue_macro[w] := 0;
    complete_macro[w] := 0;
    issued[w] := 0;
    completed[w] := 0;
  end;
  desc_busy := false;
  undefine desc_window;
  undefine host_input;
  host_input.valid := false;
  host_events_left := HOST_EVENTS;
  for b: buffer_t do
    buffers[b].state := B_FREE;
    undefine buffers[b].contents;
  end;
  undefine open;
  open_count := 0;
  undefine queue;
  queue_count := 0;
  next_loaded := false;
  undefine entries;
  for e: entry_t do
    entries[e].size := 0;
    free_entry(e);
  end;
  undefine wake;
  wake.valid := false;
  wake_wait := 0;
  wake_forced := false;
  last_pick := ENTRIES - 1;
  for e: entry_t do
    for f: entry_t do
      passed[e][f] := false;
      ahead[e][f] := 0;
    end;
  end;
  undefine d2;
  d2.valid := false;
  undefine p1;
  p1.valid := false;
  undefine d2_probe;
  d2_probe.valid := false;
  undefine p1_probe;
  p1_probe.valid := false;
  sync_hold := false;
  credit := false;
  outstanding := 0;
  for s: slot_t do
    slots[s].state := S_FREE;
    undefine slots[s].window;
    undefine slots[s].target;
    slots[s].read_wanted := false;
  end;
  read_was_sync := false;
  undefine network;
  network_count := 0;
  undefine response_buffer;
  response_count := 0;
  foreign_left := FOREIGN_RESPONSES;
  undefine r1;
  r1.valid := false;
  undefine r2;
  r2.valid := false;
end;

startstate "configured"
begin
  power_on();
end;

-- host, fabric and network between clocks

ruleset w: window_t; i: index_t; full: boolean do
  rule "host store"
    !host_input.valid & host_events_left > 0 & (full | !FULL_LINES)
  ==>
  begin
    host_events_left := host_events_left - 1;
    host_input.valid := true;
    host_input.kind := IN_STORE;
    host_input.window := w;
    host_input.index := i;
    host_input.full := full;
  end;
end;

ruleset w: window_t do
  rule "host sync"
    !host_input.valid & host_events_left > 0 & free_slot() >= 0
  ==>
  begin
    host_events_left := host_events_left - 1;
    host_input.valid := true;
    host_input.kind := IN_SYNC;
    host_input.window := w;
  end;
end;

-- The control word is written as the descriptor write enters, so stores
-- behind it read the new mode.
ruleset w: window_t; m: mode_t do
  rule "descriptor write"
    !host_input.valid & host_events_left > 0 & !desc_busy & (m = mode[w] | !FULL_LINES)
  ==>
  begin
    host_events_left := host_events_left - 1;
    mode[w] := m;
    desc_busy := true;
    desc_window := w;
    host_input.valid := true;
    host_input.kind := IN_DESC;
    host_input.window := w;
  end;
end;

ruleset p: 0..OPEN_MAX-1 do
  rule "idle timer"
    !host_input.valid & p < open_count
  ==>
  begin
    host_input.valid := true;
    host_input.kind := IN_IDLE;
    host_input.position := p;
  end;
end;

rule "request credit"
  !credit
==>
begin
  credit := true;
end;

ruleset n: 0..NETWORK_MAX-1 do
  rule "response arrives"
    n < network_count & response_count < RESPONSE_DEPTH
  ==>
  var
    p: 0..NETWORK_MAX;
  begin
    response_buffer[response_count] := network[n];
    response_count := response_count + 1;
    p := n;
    while p + 1 < network_count do
      network[p] := network[p + 1];
      p := p + 1;
    end;
    network_count := network_count - 1;
    undefine network[network_count];
  end;
end;

-- acknowledgements of other counter words, which keep the response path busy
rule "foreign acknowledgement"
  foreign_left > 0 & response_count < RESPONSE_DEPTH
==>
begin
  foreign_left := foreign_left - 1;
  undefine response_buffer[response_count];
  response_buffer[response_count].foreign := true;
  for s: slot_t do
    response_buffer[response_count].before[s] := false;
  end;
  response_count := response_count + 1;
end;

-- The next ready entry in turn is picked, starting after the last pick. The
-- pick may come any number of cycles after an entry is ready, which stands
-- for the attribute read and the wake queue that can hold it up.
rule "wake pick"
  !wake.valid & exists e: entry_t do eligible(e) end
==>
var
  pick: -1..ENTRIES-1;
  candidate: entry_t;
begin
  pick := -1;
  for k := 1 to ENTRIES do
    candidate := (last_pick + k) % ENTRIES;
    if pick < 0 & eligible(candidate) then
      pick := candidate;
    end;
  end;
  for e: entry_t do
    if e != pick & eligible(e) then
      assert !passed[e][pick] "ready entry passed over twice by another entry";
      passed[e][pick] := true;
    end;
  end;
  for f: entry_t do
    passed[pick][f] := false;
    ahead[pick][f] := 0;
  end;
  last_pick := pick;
  wake.valid := true;
  wake.entry := pick;
  wake.item := entries[pick].list[0];
  if FINAL then
    wake.count := entries[pick].count;
  end;
  wake.first := true;
  wake.turn := 0;
  wake_wait := 0;
end;

-- Starting again keeps the last state from looking like a deadlock.
rule "host finished"
  host_events_left = 0 & quiet()
==>
begin
  power_on();
end;

-- one clock cycle

rule "clock"
  !quiet()
==>
var
  hold: boolean;
  p1_fire: boolean;
  p1_park: boolean;
  p1_issue: boolean;
  p1_sync: boolean;
  p1_release: boolean;
  p1_stays: boolean;
  probe_park: boolean;
  head: item_t;
  second: item_t;
  hit: boolean;
  match: -1..ENTRIES-1;
  free: -1..ENTRIES-1;
  blocked: boolean;
  wants_main: boolean;
  priority: boolean;
  wake_launch: boolean;
  join: boolean;
  leave: boolean;
  launch: boolean;
  direct: boolean;
  reserve: boolean;
  probe: boolean;
  look_ahead: boolean;
  look_entry: -1..ENTRIES-1;
  append: array [entry_t] of boolean;
  was_eligible: array [entry_t] of boolean;
  slot_was_waiting: array [slot_t] of boolean;
  any_forced: boolean;
  reader: -1..ENTRIES-1;
  pending_slot: -1..SLOTS-1;
  read_from_sync: boolean;
  read_from_entry: boolean;
  read_new: boolean;
  respond: boolean;
  hold_next: boolean;
  next_r1: read_t;
  complete_write: boolean;
  complete_data: word_t;
  issue_write: boolean;
  issue_data: word_t;
  issued_window: window_t;
  w: window_t;
  e: -1..ENTRIES-1;
  count: count_t;
  new_count: count_t;
  message: message_t;
  launched: wake_t;
  position: 0..2;
  follower: item_t;
begin
  -- decisions, all from the state at the start of the cycle

  for x: entry_t do
    was_eligible[x] := eligible(x);
    append[x] := false;
  end;
  for s: slot_t do
    slot_was_waiting[s] := slots[s].state = S_WAITING;
  end;

  -- P1
  hold := (p1.valid & p1.item.kind = K_PUT & (!credit | outstanding = OUTSTANDING_MAX)) | sync_hold;
  p1_fire := p1.valid & !hold;
  p1_park := false;
  p1_issue := false;
  p1_sync := false;
  p1_release := false;
  if p1_fire then
    p1_park := p1.reserved & p1.item.kind = K_PUT & (waits(p1.item) | flagged(p1.item.window));
    p1_issue := p1.item.kind = K_PUT & !p1_park;
    p1_sync := p1.item.kind = K_SYNC;
    p1_release := p1.reserved & !p1_park;
  end;
  probe_park := p1_probe.valid & !hold;
  assert !(probe_park & p1_fire & p1.reserved) "a probe and a reserved request reach P1 together";

  -- a reservation takes a free entry, else an idle tracking entry
  free := -1;
  for x: entry_t do
    if (free < 0 | RESERVE_HIGHEST) & entries[x].state = E_FREE then
      free := x;
    end;
  end;
  for x: entry_t do
    if free < 0 & reusable(x) then
      free := x;
    end;
  end;

  -- queue head
  undefine head;
  hit := false;
  match := -1;
  if queue_count > 0 then
    head := queue[0];
    match := entry_of(head.window);
    hit := match >= 0;
  end;
  join := false;
  leave := false;
  launch := false;
  direct := false;
  reserve := false;
  probe := false;
  look_ahead := false;
  look_entry := -1;
  wants_main := false;
  priority := false;
  if FINAL then
    -- A woken item takes D1 when the queue head does not want it, or with
    -- priority once it has waited WAKE_LIMIT cycles or follows a forced item
    -- of its turn.
    if wake.valid then
      priority := wake_wait = WAKE_LIMIT | (wake_forced & !wake.first);
    end;
    if queue_count > 0 then
      if hit then
        wants_main := direct_ready(match) & fenced(head);
        join := !direct_ready(match) & !(reusable(match) & !fenced(head));
        leave := reusable(match) & !fenced(head);
      else
        wants_main := !waits(head) & (!may_park(head) | free >= 0);
        probe := waits(head) & !hold & free >= 0;
      end;
    end;
    wake_launch := wake.valid & !hold & (!wants_main | priority);
    launch := wants_main & !wake_launch & !hold;
    direct := launch & hit;
    reserve := probe | (launch & !hit & may_park(head));
  else
    -- The woken item goes first. Any other item of a tracking window frees
    -- the entry once nothing of it is in flight, and waits a cycle.
    wake_launch := wake.valid & !hold;
    if queue_count > 0 then
      blocked := hit & !(direct_ready(match) & waits(head));
      if hit then
        leave := tracking(match) & !waits(head) & flight(match) = 0;
        join := blocked & !(tracking(match) & !waits(head));
      end;
      launch := !wake_launch & !hold & !blocked & (!may_park(head) | free >= 0);
      direct := launch & hit;
      reserve := launch & !hit & may_park(head);

      -- look-ahead join of a fenced request right behind a launching head
      if launch & !reserve & next_loaded & queue_count >= 2 then
        second := queue[1];
        if fenced(second) then
          look_entry := entry_of(second.window);
          if look_entry >= 0 then
            look_ahead := !direct_ready(look_entry);
          end;
        end;
      end;
    end;
  end;
  assert !(wake.valid & !hold & !wake_launch & wake_wait = WAKE_LIMIT)
    "woken item waits past its bound for D1";
  if FINAL & wake.valid then
    assert !(!hold & !wake_launch & wake_forced & !wake.first)
      "the rest of a forced turn waits behind the queue head";
  end;
  for x: entry_t do
    append[x] := (join & match = x) | (look_ahead & look_entry = x);
  end;
  p1_stays := false;
  if p1_release then
    p1_stays := entries[p1.entry].size > 0 | append[p1.entry];
  end;

  -- R1: a sync read, a marked entry's read in a cycle with no response
  -- waiting or once forced, a new parker's read, or one or two responses
  any_forced := exists x: entry_t do entries[x].marked & entries[x].read_wait >= READ_LIMIT end;
  reader := -1;
  for x: entry_t do
    if reader < 0 & entries[x].marked then
      if response_count = 0 | entries[x].read_wait >= READ_LIMIT then
        reader := x;
      end;
    end;
  end;
  pending_slot := -1;
  for s: slot_t do
    if pending_slot < 0 & slots[s].read_wanted & slots[s].state = S_WAITING then
      pending_slot := s;
    end;
  end;
  if FINAL then
    -- A forced read goes right after a sync read.
    read_from_sync := (p1_sync | pending_slot >= 0) & !(read_was_sync & any_forced);
    read_new := (probe_park | p1_park | p1_stays) & response_count = 0 & !read_from_sync & reader < 0;
    hold_next := false;
  else
    -- A sync reads at P1, so a sync right behind a sync that read waits a
    -- cycle while a forced read is waiting.
    read_from_sync := p1_sync;
    read_new := false;
    hold_next := p1_sync & any_forced & d2.valid & d2.item.kind = K_SYNC;
  end;
  read_from_entry := reader >= 0 & !read_from_sync;
  respond := !read_from_sync & !read_from_entry & !read_new & response_count > 0;
  for x: entry_t do
    if entries[x].marked & entries[x].read_wait >= READ_LIMIT then
      assert read_from_sync | read_from_entry "forced completion read waits behind a response";
    end;
  end;

  -- A forced read that lost the last read cycle to a sync read must not lose
  -- this one to another. Its read_wait is past READ_LIMIT because it was
  -- already forced then. READ_BOUND alone cannot see this, since it allows a
  -- sync read before every entry's read.
  for x: entry_t do
    if read_was_sync & entries[x].marked & entries[x].read_wait > READ_LIMIT then
      assert !read_from_sync "a second sync read in a row passes a waiting forced read";
    end;
  end;

  -- updates

  -- an entry's sync flag ends with its sync
  for x: entry_t do
    if entries[x].flag then
      if !slot_was_waiting[entries[x].flag_slot] then
        entries[x].flag := false;
        undefine entries[x].flag_slot;
      end;
    end;
  end;

  -- R2 counts the responses or compares a read count
  complete_write := false;
  undefine complete_data;
  if r2.valid & !(r2.kind = RD_RESPONSE & r2.foreign) then
    w := r2.window;
    assert r2.word[w] = completed[w] "completion count read misses a write";
    if r2.kind = RD_RESPONSE then
      complete_data := r2.word;
      complete_data[w] := (complete_data[w] + 1) % MODULUS;
      outstanding := outstanding - 1;
      if r2.paired then
        assert r2.word[r2.second.window] = completed[r2.second.window] "paired count read misses a write";
        complete_data[r2.second.window] := (complete_data[r2.second.window] + 1) % MODULUS;
        outstanding := outstanding - 1;
      end;
      complete_write := true;
      for x: window_t do
        completed[x] := complete_data[x];
      end;
      completion_update(w, complete_data[w]);
      if r2.paired then
        completion_update(r2.second.window, complete_data[r2.second.window]);
      end;
    else
      completion_update(w, r2.word[w]);
    end;
  end;

  -- Every window here shares one completion word, so in the final revision
  -- any two of their acknowledgements pair and the buffer of two empties.
  undefine next_r1;
  next_r1.valid := false;
  if read_from_sync then
    next_r1.valid := true;
    next_r1.kind := RD_COUNT;
    next_r1.paired := false;
    if pending_slot >= 0 then
      next_r1.window := slots[pending_slot].window;
      slots[pending_slot].read_wanted := false;
    else
      next_r1.window := p1.item.window;
    end;
  elsif read_from_entry then
    next_r1.valid := true;
    next_r1.kind := RD_COUNT;
    next_r1.paired := false;
    next_r1.window := entries[reader].window;
    unmark(reader);
  elsif read_new then
    next_r1.valid := true;
    next_r1.kind := RD_COUNT;
    next_r1.paired := false;
    if probe_park then
      next_r1.window := p1_probe.item.window;
    else
      next_r1.window := p1.item.window;
    end;
  elsif respond then
    next_r1.valid := true;
    next_r1.kind := RD_RESPONSE;
    next_r1.foreign := response_buffer[0].foreign;
    if !next_r1.foreign then
      next_r1.window := response_buffer[0].window;
    end;
    next_r1.before := response_buffer[0].before;
    next_r1.paired := FINAL & response_count > 1;
    if next_r1.paired then
      next_r1.paired := response_buffer[1].foreign = next_r1.foreign;
    end;
    if next_r1.paired then
      next_r1.second := response_buffer[1];
      undefine response_buffer;
      response_count := 0;
    else
      for n: 0..RESPONSE_DEPTH-1 do
        if n + 1 < response_count then
          response_buffer[n] := response_buffer[n + 1];
        end;
      end;
      response_count := response_count - 1;
      undefine response_buffer[response_count];
    end;
  end;
  for x: entry_t do
    if entries[x].marked then
      assert entries[x].read_wait < READ_BOUND "marked entry has no completion count within the forced read bound";
      entries[x].read_wait := entries[x].read_wait + 1;
    end;
  end;

  -- R1 to R2: the macro read is skipped when R2 writes the word in this cycle,
  -- and that write is forwarded instead
  if r1.valid & !(r1.kind = RD_RESPONSE & r1.foreign) then
    if complete_write then
      r1.word := complete_data;
    else
      r1.word := complete_macro;
    end;
  end;
  r2 := r1;
  r1 := next_r1;
  if complete_write then
    complete_macro := complete_data;
  end;

  -- P1, main lane
  issue_write := false;
  undefine issue_data;
  undefine issued_window;
  if p1_fire then
    w := p1.item.window;
    if p1.woken then
      e := p1.entry;
      assert entries[e].state = E_PARKED & entries[e].window = w & entries[e].size > 0
        "woken item without its entry";
      assert entries[e].list[0].kind = p1.item.kind "woken item is not the head of its list";
      if p1.item.kind = K_PUT then
        assert entries[e].list[0].buffer = p1.item.buffer "woken item is not the head of its list";
      end;
      p1.item := entries[e].list[0];
    end;
    if FINAL & (p1.woken | p1.direct) then
      count := p1.count;
      assert count = issued[w] "woken request takes a wrong count from its entry";
    else
      assert !isundefined(p1.word[w]) "issue count read in the cycle of a count write to its word is unknown";
      count := p1.word[w];
      assert count = issued[w] "issue count read misses a write";
    end;

    if p1_park then
      insert_parker(p1.entry, p1.item, count, !read_new);
    elsif p1_issue then
      if p1.woken then
        pop_entry_list(p1.entry);
        entries[p1.entry].parker := false;
      end;

      -- ownership, data and descriptor
      if !p1.woken & !p1.direct & !p1.reserved then
        e := entry_of(w);
        if e >= 0 then
          assert entries[e].state != E_PARKED "request issues past a parked entry of its window";
        end;
      end;
      if p1.direct then
        assert entries[p1.entry].state = E_PARKED & entries[p1.entry].window = w
          "direct launch without its tracking entry";
      end;
      assert buffers[p1.item.buffer].state = B_CLOSED "request reads a buffer line it does not own";
      assert p1.contents.window = w & p1.contents.index = p1.item.index
        "request carries another line's bytes";
      assert p1.contents.full = p1.item.full "byte valids differ from the stores";
      assert p1.address_read = p1.item.address_expected
        "request carries another descriptor's address word";

      -- order and fence
      if p1.item.signal then
        assert p1.item.ticket = 0 "signal put issues ahead of an earlier put of its window";
      elsif p1.item.mode != RELAXED then
        assert p1.item.ticket = 0 "in-order window issues out of store order";
      end;
      retire_ticket(w, p1.item.mode != RELAXED);
      if p1.item.mode = FENCED | flagged(w) | p1.item.signal then
        assert in_flight(w) = 0 "request issues before earlier requests of its window completed";
      end;

      -- The final revision writes only the window's lane, the base the whole
      -- word it read.
      new_count := (count + 1) % MODULUS;
      issued[w] := new_count;
      issue_write := true;
      issued_window := w;
      if FINAL then
        issue_macro[w] := new_count;
      else
        for x: window_t do
          assert !isundefined(p1.word[x]) "count write of a whole word carries an unknown count";
        end;
        issue_data := p1.word;
        issue_data[w] := new_count;
        issue_macro := issue_data;
      end;
      for x: slot_t do
        message.before[x] := p1.item.before[x];
      end;
      message.foreign := false;
      message.window := w;
      assert network_count < NETWORK_MAX "network overflow";
      network[network_count] := message;
      network_count := network_count + 1;
      outstanding := outstanding + 1;
      credit := false;
      buffers[p1.item.buffer].state := B_FREE;
      undefine buffers[p1.item.buffer].contents;

      -- the entry behind the request follows its count
      if p1.woken | p1.direct | p1.reserved then
        e := p1.entry;
        if p1.woken & entries[e].size = 0 & !append[e] then
          unmark(e);
        end;
        if p1.reserved & !p1_stays then
          free_entry(e);
        else
          entries[e].state := E_PARKED;
          entries[e].count := new_count;
          entries[e].ready := false;
          if p1.reserved then
            entries[e].parker := false;
            entries[e].marked := !read_new;
            entries[e].read_wait := 0;
          end;
          -- Only a fenced request leaves its entry behind as a tracking entry.
          if p1.woken & entries[e].size = 0 & !append[e] & !fenced(p1.item) then
            free_entry(e);
          end;
        end;
      end;
    elsif p1_sync then
      assert slots[p1.item.slot].state = S_QUEUED "sync marker for a slot that is not queued";
      slots[p1.item.slot].state := S_WAITING;
      slots[p1.item.slot].target := count;
      slots[p1.item.slot].read_wanted := FINAL & !(read_from_sync & pending_slot < 0);
      if p1.woken then
        e := p1.entry;
        pop_entry_list(e);
        entries[e].parker := false;
        entries[e].flag := true;
        entries[e].flag_slot := p1.item.slot;
        if entries[e].size = 0 & !append[e] then
          free_entry(e);
        end;
      end;
    else
      if p1.woken then
        e := p1.entry;
        pop_entry_list(e);
        entries[e].parker := false;
        if entries[e].size = 0 & !append[e] then
          free_entry(e);
        end;
      end;
    end;
  end;

  -- P1, probe lane, which parks with the issue count of its window as target
  if probe_park then
    w := p1_probe.item.window;
    assert !isundefined(p1_probe.word[w]) "probe's issue count read in the cycle of a count write is unknown";
    assert p1_probe.word[w] = issued[w] "probe's target misses an issue of its window";
    insert_parker(p1_probe.entry, p1_probe.item, p1_probe.word[w], !read_new);
  end;
  sync_hold := hold_next;

  -- The queue items take the tickets that this cycle's issue retired.
  if queue_count > 0 then
    head := queue[0];
  end;
  if look_ahead then
    second := queue[1];
  end;

  -- D2 to P1, taking the issue count written in this cycle
  if !hold then
    if issue_write then
      if FINAL then
        if owned(d2) & !d2.direct then
          d2.word[issued_window] := issue_macro[issued_window];
        end;
        if d2_probe.valid then
          d2_probe.word[issued_window] := issue_macro[issued_window];
        end;
      elsif d2.valid then
        d2.word := issue_data;
      end;
    end;
    p1 := d2;
    undefine d2;
    d2.valid := false;
    p1_probe := d2_probe;
    undefine d2_probe;
    d2_probe.valid := false;
  end;

  -- D1: a woken item or the queue head, which reads the counts as written
  -- in this cycle
  if wake_launch then
    launched := wake;
    undefine wake;
    wake.valid := false;

    -- A ready entry waits for at most one turn of each other entry.
    for x: entry_t do
      if x != launched.entry & was_eligible[x] then
        assert ahead[x][launched.entry] < turn_limit()
          "ready entry waits for more than one turn of another entry";
        ahead[x][launched.entry] := ahead[x][launched.entry] + 1;
      end;
    end;
    d2.valid := true;
    d2.item := launched.item;
    d2.woken := true;
    d2.direct := false;
    d2.reserved := false;
    d2.entry := launched.entry;
    if FINAL then
      d2.count := launched.count;
    end;
  elsif launch then
    d2.valid := true;
    d2.item := head;
    d2.woken := false;
    d2.direct := direct;
    d2.reserved := reserve;
    if direct then
      d2.entry := match;
      if FINAL then
        d2.count := entries[match].count;
      end;
    elsif reserve then
      d2.entry := free;
    end;
  end;
  if wake_launch | launch then
    w := d2.item.window;
    if d2.item.kind = K_PUT then
      d2.contents := buffers[d2.item.buffer].contents;
      d2.address_read := address_version[w];
    end;
    if d2.item.kind = K_DESC then
      assert desc_busy & desc_window = w "descriptor marker without a descriptor write";
      address_version[w] := !address_version[w];
      desc_busy := false;
      undefine desc_window;
    end;
    if !FINAL | (!d2.woken & !d2.direct) then
      d2.word := issue_macro;
    end;
  end;

  -- the probe reads only the issue count
  if probe then
    d2_probe.valid := true;
    d2_probe.item := head;
    d2_probe.woken := false;
    d2_probe.direct := false;
    d2_probe.reserved := true;
    d2_probe.entry := free;
    d2_probe.word := issue_macro;
  end;
  if reserve then
    reserve_entry(free, head.window);
  end;
  if leave then
    free_entry(match);
  end;

  -- The next item of the list follows a woken request with the count one
  -- higher, unless it must wait or the turn has had TURN_ITEMS items. It is
  -- chosen as the request launches, so an item that joins in this cycle does
  -- not follow.
  if FINAL & wake_launch then
    wake_forced := priority;
    e := launched.entry;
    if launched.item.kind = K_PUT & launched.turn + 1 < TURN_ITEMS & !entries[e].flag then
      position := woken_in_stages(e);
      if position < entries[e].size then
        follower := entries[e].list[position];
        if !waits(follower) then
          wake.valid := true;
          wake.entry := e;
          wake.item := follower;
          wake.count := (launched.count + 1) % MODULUS;
          wake.first := false;
          wake.turn := launched.turn + 1;
        end;
      end;
    end;
  end;
  -- The forced mark matters only to a follower.
  if !wake.valid | wake.first then
    wake_forced := false;
  end;
  if !wake.valid | wake_launch then
    wake_wait := 0;
  elsif wake_wait < WAKE_LIMIT then
    wake_wait := wake_wait + 1;
  end;

  -- joins go behind whatever P1 left
  if look_ahead then
    append_list(look_entry, second);
    drop_queue(1);
  end;
  if join then
    append_list(match, head);
  end;
  if join | launch | probe then
    drop_queue(0);
  end;

  -- An entry that is not ready any more starts its counts again.
  for x: entry_t do
    if !eligible(x) then
      for f: entry_t do
        passed[x][f] := false;
        ahead[x][f] := 0;
      end;
    end;
  end;

  -- R beat
  for s: slot_t do
    if slots[s].state = S_DONE then
      slots[s].state := S_FREE;
      undefine slots[s].window;
    end;
  end;

  if host_input.valid then
    line_tracker();
  end;

  -- The last read matters only to a forced read.
  read_was_sync := read_from_sync
    & exists x: entry_t do entries[x].marked & entries[x].read_wait >= READ_LIMIT end;

  -- The second output register of the queue loads only in a cycle in which
  -- the head stays or the item in it moves up to the head.
  if !FINAL then
    if look_ahead then
      next_loaded := false;
    elsif join | launch then
      next_loaded := next_loaded & queue_count >= 2;
    else
      next_loaded := queue_count >= 2;
    end;
  end;
end;

-- properties

function owns(it: item_t; b: buffer_t): boolean;
begin
  return it.kind = K_PUT & it.buffer = b;
end;

invariant "a buffer line belongs to one line at a time"
  forall b: buffer_t do
    (buffers[b].state = B_FREE)
    = !(exists p: 0..QUEUE_MAX-1 do
          (p < open_count & open[p].buffer = b)
        | (p < queue_count & owns(queue[p], b))
        | (exists e: entry_t do p < entries[e].size & owns(entries[e].list[p], b) end)
        end
        | (owned(d2) & owns(d2.item, b))
        | (owned(p1) & owns(p1.item, b))
        | (d2_probe.valid & owns(d2_probe.item, b))
        | (p1_probe.valid & owns(p1_probe.item, b)))
  end;

invariant "counter macros hold the counts"
  forall w: window_t do
    issue_macro[w] = issued[w] & complete_macro[w] = completed[w]
  end;

invariant "issue and completion counts match the requests in flight"
  forall w: window_t do
    (issued[w] - completed[w] + MODULUS) % MODULUS = in_flight(w)
  end;

invariant "an ordered or fenced line is the only open line of its window"
  forall p: 0..OPEN_MAX-1 do
    forall q: 0..OPEN_MAX-1 do
      (p < q & q < open_count & open[p].window = open[q].window)
      -> (open[p].mode = RELAXED & open[q].mode = RELAXED)
    end
  end;

invariant "a parked list holds its own window only"
  forall e: entry_t do
    entries[e].state != E_FREE
    -> forall p: 0..QUEUE_MAX-1 do
         p < entries[e].size -> entries[e].list[p].window = entries[e].window
       end
  end;

invariant "a window has one entry at most"
  forall e: entry_t do
    forall f: entry_t do
      (e < f & entries[e].state != E_FREE & entries[f].state != E_FREE)
      -> entries[e].window != entries[f].window
    end
  end;

invariant "an entry's count is the issue count of its window"
  forall e: entry_t do
    entries[e].state = E_PARKED -> entries[e].count = issued[entries[e].window]
  end;

invariant "a ready entry's window has nothing in flight"
  forall e: entry_t do
    (entries[e].state = E_PARKED & entries[e].ready) -> in_flight(entries[e].window) = 0
  end;

-- reached states that the checks need

function p1_moves(): boolean;
begin
  return !sync_hold & (!p1.valid | p1.item.kind != K_PUT | (credit & outstanding < OUTSTANDING_MAX));
end;

-- A third window is needed beside the two entries' windows.
cover "every entry and buffer line taken while a request waits for an entry"
  READS_ONLY | WINDOWS <= ENTRIES
  | ((forall e: entry_t do entries[e].state != E_FREE & !reusable(e) end)
     & (forall b: buffer_t do buffers[b].state != B_FREE end)
     & queue_count > 0
     & may_park(queue[0])
     & entry_of(queue[0].window) < 0);

-- Its entry misses that update, so it needs a read although its window had a
-- request in flight when it left the queue.
cover "a request parks in the cycle that counts its window's last acknowledgement"
  p1_moves() & r2.valid & r2.kind = RD_RESPONSE & !r2.foreign
  & network_count = 0 & response_count = 0 & !r1.valid
  & ((p1_probe.valid
      & (r2.window = p1_probe.item.window | (r2.paired & r2.second.window = p1_probe.item.window)))
     | (p1.valid & p1.reserved & waits(p1.item)
        & (r2.window = p1.item.window | (r2.paired & r2.second.window = p1.item.window))));

-- In the final revision a new parker reads at once if the response path is
-- idle, so a forced read needs acknowledgements of other counter words.
cover "a marked entry forces its read past a waiting response"
  (FINAL & FOREIGN_RESPONSES = 0)
  | exists e: entry_t do
      entries[e].marked & entries[e].read_wait >= READ_LIMIT & response_count > 0
    end;

cover "a fenced request launches from its tracking entry"
  (d2.valid & d2.direct) | (p1.valid & p1.direct);

cover "a fenced request joins a tracking entry that is not ready"
  queue_count > 0 & fenced(queue[0]) & entry_of(queue[0].window) >= 0
  & tracking(entry_of(queue[0].window)) & !entries[entry_of(queue[0].window)].ready;

cover "another item of the window meets a tracking entry"
  queue_count > 0 & !fenced(queue[0]) & entry_of(queue[0].window) >= 0
  & tracking(entry_of(queue[0].window));

cover "a reservation finds only a tracking entry"
  WINDOWS <= ENTRIES
  | (queue_count > 0 & may_park(queue[0]) & entry_of(queue[0].window) < 0
     & (forall e: entry_t do entries[e].state != E_FREE end)
     & (exists e: entry_t do reusable(e) end));

-- With one entry no pick can pass another entry over.
cover "a pick passes over a ready entry"
  ENTRIES = 1 | exists e: entry_t do exists f: entry_t do passed[e][f] end end;

cover "a woken item has waited WAKE_LIMIT cycles for D1"
  !FINAL | (wake.valid & wake_wait = WAKE_LIMIT);

cover "a woken item follows another of its list"
  !FINAL | (wake.valid & !wake.first);

cover "the last item of a full turn waits for D1"
  !FINAL | (wake.valid & wake.turn = TURN_ITEMS - 1);

cover "two acknowledgements are counted together"
  !FINAL | (r2.valid & r2.kind = RD_RESPONSE & !r2.foreign & r2.paired);

-- The count then steps by two, which no target may fall between.
cover "two acknowledgements of one window are counted together"
  !FINAL | (r2.valid & r2.kind = RD_RESPONSE & !r2.foreign & r2.paired & r2.second.window = r2.window);

cover "a fenced request leaves the queue with the head"
  FINAL | READS_ONLY | (queue_count >= 2 & next_loaded & fenced(queue[1])
           & entry_of(queue[1].window) >= 0 & entry_of(queue[0].window) < 0
           & !may_park(queue[0]));

-- The entry was already forced when the sync read went, so the check on a
-- second sync read in a row is not idle.
cover "a forced read waits behind a sync read"
  SLOTS = 1 | (read_was_sync & exists e: entry_t do entries[e].marked & entries[e].read_wait > READ_LIMIT end);

liveness "every request completes and every sync returns"
  quiet();
