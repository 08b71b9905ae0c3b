-- I2 to P2 pipeline of the Contagem-FMA window engine, cycle by cycle

-- One firing of "clock" is one clk cycle of the line tracker (I2), the drain
-- queue, D1 to P1 of the packet builder and R1 and R2 of the response path.
-- I3 and P2 only add a register each, so a closed line enters the queue and an
-- issued request enters the network at the end of its I2 or P1 cycle. The
-- host, the credits and the network fill input registers between clocks, and
-- both windows share one word of each counter macro.

-- The final revision gives window 0 signal line 1 and adds the probe lane
-- and a second parking entry. With an entry for each window it never waits
-- for a free one, which the base run (FINAL false, one entry) covers.

const
  FINAL: true;
  ENTRIES: 2;
  WAIT_LIMIT: 2;
  SIGNAL_INDEX: 1;
  WINDOWS: 2;
  INDEXES: 2;
  BUFFERS: 3;
  OPEN_MAX: 1;
  QUEUE_MAX: 5;
  MODULUS: 3;
  OUTSTANDING_MAX: 2;
  NETWORK_MAX: 2;
  HOST_EVENTS: 3;

type
  window_t: 0..WINDOWS-1;
  index_t: 0..INDEXES-1;
  buffer_t: 0..BUFFERS-1;
  count_t: 0..MODULUS-1;
  ticket_t: 0..BUFFERS-1;
  entry_t: 0..ENTRIES-1;
  word_t: array [window_t] of count_t;
  mode_t: enum { RELAXED, ORDERED, FENCED };
  kind_t: enum { K_PUT, K_SYNC, K_DESC };
  input_kind_t: enum { IN_STORE, IN_SYNC, IN_DESC, IN_IDLE };
  buffer_state_t: enum { B_FREE, B_OPEN, B_CLOSED };
  entry_state_t: enum { E_FREE, E_RESERVED, E_PARKED, E_READY, E_REPLAYING, E_DRAINED };
  slot_state_t: enum { S_FREE, S_QUEUED, S_WAITING, S_DONE };
  read_kind_t: enum { RD_RESPONSE, RD_ENTRY, RD_SLOT };

  -- what a buffer line holds: the line it was allocated for and whether it is full
  contents_t: record
    window: window_t;
    index: index_t;
    full: boolean;
  end;

  item_t: record
    kind: kind_t;
    window: window_t;
    index: index_t;
    buffer: buffer_t;
    mode: mode_t;
    full: boolean;
    address_expected: boolean;
    ticket: ticket_t;
    before: boolean;
    signal: boolean;
  end;

  -- D2 and P1 registers of the main lane and the probe lane
  stage_t: record
    valid: boolean;
    item: item_t;
    replayed: boolean;
    reserved: boolean;
    contents: contents_t;
    address_read: boolean;
    word: word_t;
    entry: entry_t;
    count: count_t;
  end;

  -- count is the issue count of the window while it has an entry
  entry_rec_t: record
    state: entry_state_t;
    window: window_t;
    target: count_t;
    count: count_t;
    read_wanted: boolean;
    read_wait: 0..WAIT_LIMIT;
    list: array [0..QUEUE_MAX-1] of item_t;
    size: 0..QUEUE_MAX;
  end;

  input_t: record
    valid: boolean;
    kind: input_kind_t;
    window: window_t;
    index: index_t;
    full: boolean;
    position: 0..OPEN_MAX-1;
  end;

  -- R1 and R2 registers
  read_t: record
    valid: boolean;
    kind: read_kind_t;
    window: window_t;
    before: boolean;
    word: word_t;
  end;

  message_t: record
    window: window_t;
    before: boolean;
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
  entries: array [entry_t] of entry_rec_t;
  wake_wait: 0..WAIT_LIMIT;
  d2: stage_t;
  p1: stage_t;
  d2_probe: stage_t;
  p1_probe: stage_t;
  credit: boolean;
  outstanding: 0..OUTSTANDING_MAX;

  -- sync slot
  slot_state: slot_state_t;
  slot_window: window_t;
  slot_target: count_t;
  slot_read_wanted: boolean;

  -- counter macros, one word each
  issue_macro: word_t;
  complete_macro: word_t;

  -- response path
  network: array [0..NETWORK_MAX-1] of message_t;
  network_count: 0..NETWORK_MAX;
  response_buffer: read_t;
  r1: read_t;
  r2: read_t;

  -- ghost counts
  issued: word_t;
  completed: word_t;

-- queries

function flagged(w: window_t): boolean;
begin
  return slot_state = S_WAITING & slot_window = w;
end;

function sync_ahead(w: window_t): boolean;
begin
  return (d2.valid & d2.item.kind = K_SYNC & d2.item.window = w)
       | (p1.valid & p1.item.kind = K_SYNC & p1.item.window = w);
end;

function must_wait(it: item_t): boolean;
begin
  return it.kind = K_PUT & (it.mode = FENCED | flagged(it.window) | it.signal);
end;

-- A sync between the queue head and its slot has not held its window yet, so
-- a request behind it must reserve a parking entry all the same.
function may_park(it: item_t): boolean;
begin
  return it.kind = K_PUT & (it.mode = FENCED | flagged(it.window) | sync_ahead(it.window) | it.signal);
end;

function probes(it: item_t): boolean;
begin
  return FINAL & it.kind = K_PUT & (it.mode = FENCED | it.signal);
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
  if d2.valid then
    if !d2.replayed & counted(d2.item, w, in_order_only) then
      count := count + 1;
    end;
  end;
  if p1.valid then
    if !p1.replayed & counted(p1.item, w, in_order_only) then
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
  if response_buffer.valid then
    if response_buffer.window = w then
      count := count + 1;
    end;
  end;
  if r1.valid then
    if r1.kind = RD_RESPONSE & r1.window = w then
      count := count + 1;
    end;
  end;
  if r2.valid then
    if r2.kind = RD_RESPONSE & r2.window = w then
      count := count + 1;
    end;
  end;
  return count;
end;

function waits_on(it: item_t): boolean;
begin
  return it.kind = K_PUT & it.before;
end;

function sync_waits_on_request(): boolean;
begin
  for p: 0..QUEUE_MAX-1 do
    if p < open_count then
      if open[p].before then
        return true;
      end;
    end;
    if p < queue_count then
      if waits_on(queue[p]) then
        return true;
      end;
    end;
    for e: entry_t do
      if p < entries[e].size then
        if waits_on(entries[e].list[p]) then
          return true;
        end;
      end;
    end;
  end;
  for n: 0..NETWORK_MAX-1 do
    if n < network_count then
      if network[n].before then
        return true;
      end;
    end;
  end;
  if response_buffer.valid then
    if response_buffer.before then
      return true;
    end;
  end;
  if r1.valid then
    if r1.kind = RD_RESPONSE then
      if r1.before then
        return true;
      end;
    end;
  end;
  if d2.valid then
    if !d2.replayed & waits_on(d2.item) then
      return true;
    end;
  end;
  if p1.valid then
    if !p1.replayed & waits_on(p1.item) then
      return true;
    end;
  end;
  if d2_probe.valid then
    if waits_on(d2_probe.item) then
      return true;
    end;
  end;
  if p1_probe.valid then
    if waits_on(p1_probe.item) then
      return true;
    end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  return !host_input.valid & open_count = 0 & queue_count = 0
       & (forall e: entry_t do entries[e].state = E_FREE end)
       & !d2.valid & !p1.valid & !d2_probe.valid & !p1_probe.valid
       & network_count = 0 & !response_buffer.valid & !r1.valid & !r2.valid
       & slot_state = S_FREE & !desc_busy;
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
  if d2.valid then
    if !d2.replayed & is_put_of(d2.item, w) then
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

procedure pop_queue();
var
  p: 0..QUEUE_MAX;
begin
  p := 0;
  while p + 1 < queue_count do
    queue[p] := queue[p + 1];
    p := p + 1;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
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

procedure park(e: entry_t; it: item_t; count: count_t);
begin
  entries[e].state := E_PARKED;
  entries[e].target := count;
  if FINAL then
    entries[e].count := count;
  end;
  entries[e].read_wanted := true;
  entries[e].read_wait := 0;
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

procedure free_entry(e: entry_t);
begin
  entries[e].state := E_FREE;
  undefine entries[e].window;
  undefine entries[e].target;
  undefine entries[e].count;
  entries[e].read_wanted := false;
  entries[e].read_wait := 0;
end;

-- A list whose head just left (or whose reserving request issued) either
-- empties, or parks its new head behind the count just issued, or wakes it.
-- In the final revision an empty entry whose count is not yet in the counter
-- macro stays until it has written it back.
procedure settle_entry(e: entry_t; count: count_t; held: boolean);
begin
  if entries[e].size = 0 & !(FINAL & held) then
    free_entry(e);
  elsif entries[e].size = 0 then
    entries[e].state := E_DRAINED;
    undefine entries[e].target;
    entries[e].read_wanted := false;
    entries[e].read_wait := 0;
  elsif must_wait(entries[e].list[0]) then
    entries[e].state := E_PARKED;
    entries[e].target := count;
    entries[e].read_wanted := true;
    entries[e].read_wait := 0;
  else
    entries[e].state := E_READY;
    undefine entries[e].target;
  end;
  if FINAL & entries[e].state != E_FREE then
    entries[e].count := count;
  end;
end;

function holds_count(e: entry_t): boolean;
begin
  return FINAL & entries[e].state != E_FREE & entries[e].state != E_RESERVED;
end;

procedure finish_sync();
begin
  assert !sync_waits_on_request() "sync finished before an earlier request of its window completed";
  slot_state := S_DONE;
  undefine slot_target;
  slot_read_wanted := false;
end;

-- line tracker at I2, one queue push a cycle

procedure mark_before(var it: item_t; w: window_t);
begin
  if it.kind = K_PUT then
    it.before := it.window = w;
  end;
end;

procedure line_tracker();
var
  w: window_t;
  position: -1..OPEN_MAX-1;
  b: -1..BUFFERS-1;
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
      for p: 0..QUEUE_MAX-1 do
        if p < queue_count then
          mark_before(queue[p], w);
        end;
        for e: entry_t do
          if p < entries[e].size then
            mark_before(entries[e].list[p], w);
          end;
        end;
      end;
      if d2.valid then
        mark_before(d2.item, w);
      end;
      if p1.valid then
        mark_before(p1.item, w);
      end;
      if d2_probe.valid then
        mark_before(d2_probe.item, w);
      end;
      if p1_probe.valid then
        mark_before(p1_probe.item, w);
      end;
      for n: 0..NETWORK_MAX-1 do
        if n < network_count then
          network[n].before := network[n].window = w;
        end;
      end;
      if response_buffer.valid then
        response_buffer.before := response_buffer.window = w;
      end;
      if r1.valid then
        if r1.kind = RD_RESPONSE then
          r1.before := r1.window = w;
        end;
      end;
      if r2.valid then
        if r2.kind = RD_RESPONSE then
          r2.before := r2.window = w;
        end;
      end;

      slot_state := S_QUEUED;
      slot_window := w;
      undefine it;
      it.kind := K_SYNC;
      it.window := w;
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
      it.before := false;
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
begin
  mode[0] := RELAXED;
  mode[1] := FENCED;
  signaling[0] := FINAL;
  signaling[1] := false;
  for w: window_t do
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
  undefine entries;
  for e: entry_t do
    entries[e].size := 0;
    free_entry(e);
  end;
  wake_wait := 0;
  undefine d2;
  d2.valid := false;
  undefine p1;
  p1.valid := false;
  undefine d2_probe;
  d2_probe.valid := false;
  undefine p1_probe;
  p1_probe.valid := false;
  credit := false;
  outstanding := 0;
  slot_state := S_FREE;
  undefine slot_window;
  undefine slot_target;
  slot_read_wanted := false;
  undefine network;
  network_count := 0;
  undefine response_buffer;
  response_buffer.valid := false;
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
    !host_input.valid & host_events_left > 0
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
    !host_input.valid & host_events_left > 0 & slot_state = S_FREE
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
    !host_input.valid & host_events_left > 0 & !desc_busy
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
    n < network_count & !response_buffer.valid
  ==>
  var
    p: 0..NETWORK_MAX;
  begin
    response_buffer.valid := true;
    response_buffer.kind := RD_RESPONSE;
    response_buffer.window := network[n].window;
    response_buffer.before := network[n].before;
    undefine response_buffer.word;
    p := n;
    while p + 1 < network_count do
      network[p] := network[p + 1];
      p := p + 1;
    end;
    network_count := network_count - 1;
    undefine network[network_count];
  end;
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
  issue_write: boolean;
  issue_data: word_t;
  complete_write: boolean;
  complete_data: word_t;
  hold: boolean;
  next_r1: read_t;
  replay: boolean;
  launch: boolean;
  probe: boolean;
  reserve: boolean;
  head: item_t;
  joined: boolean;
  joined_entry: entry_t;
  joined_item: item_t;
  w: window_t;
  e: -1..ENTRIES-1;
  woken: -1..ENTRIES-1;
  free: -1..ENTRIES-1;
  done_entry: -1..ENTRIES-1;
  settle_count: count_t;
  count: count_t;
  message: message_t;
  at_start: array [entry_t] of entry_state_t;
  done_held: boolean;
  written_back: boolean;
begin
  for x: entry_t do
    at_start[x] := entries[x].state;
  end;
  issue_write := false;
  complete_write := false;
  done_entry := -1;
  done_held := false;
  undefine issue_data;
  undefine complete_data;
  undefine settle_count;

  -- R2: count the response, or finish a stolen read
  if r2.valid then
    w := r2.window;
    assert r2.word[w] = completed[w] "completion count read misses a write";
    e := entry_of(w);
    if r2.kind = RD_RESPONSE then
      complete_data := r2.word;
      complete_data[w] := (r2.word[w] + 1) % MODULUS;
      complete_write := true;
      completed[w] := complete_data[w];
      outstanding := outstanding - 1;
      if slot_state = S_WAITING & slot_window = w & slot_target = complete_data[w] then
        finish_sync();
      end;
      if e >= 0 then
        if entries[e].state = E_PARKED & entries[e].target = complete_data[w] then
          entries[e].state := E_READY;
          undefine entries[e].target;
          entries[e].read_wanted := false;
        elsif FINAL & entries[e].state = E_PARKED then
          -- the update stands in for the completion read
          entries[e].read_wanted := false;
        end;
      end;
    elsif r2.kind = RD_ENTRY then
      if e >= 0 then
        if entries[e].state = E_PARKED & entries[e].target = r2.word[w] then
          entries[e].state := E_READY;
          undefine entries[e].target;
        end;
      end;
    else
      if slot_state = S_WAITING & slot_window = w then
        if slot_target = r2.word[w] then
          finish_sync();
        end;
      end;
    end;
  end;

  -- R1: one stolen read or one response
  undefine next_r1;
  next_r1.valid := false;
  e := -1;
  for x: entry_t do
    if e < 0 & entries[x].read_wanted & entries[x].state = E_PARKED then
      if !FINAL | !response_buffer.valid | entries[x].read_wait = WAIT_LIMIT then
        e := x;
      end;
    end;
  end;
  for x: entry_t do
    if FINAL & x != e & entries[x].read_wanted & entries[x].state = E_PARKED then
      if entries[x].read_wait < WAIT_LIMIT then
        entries[x].read_wait := entries[x].read_wait + 1;
      end;
    end;
  end;
  if e >= 0 then
    next_r1.valid := true;
    next_r1.kind := RD_ENTRY;
    next_r1.window := entries[e].window;
    entries[e].read_wanted := false;
  elsif slot_read_wanted & slot_state = S_WAITING then
    next_r1.valid := true;
    next_r1.kind := RD_SLOT;
    next_r1.window := slot_window;
    slot_read_wanted := false;
  elsif response_buffer.valid then
    next_r1 := response_buffer;
    undefine response_buffer;
    response_buffer.valid := false;
  end;

  -- R1 to R2: the macro read is skipped when R2 writes the word in this cycle,
  -- and that write is forwarded instead
  if r1.valid then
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
  hold := false;
  if p1.valid then
    w := p1.item.window;
    if p1.replayed & FINAL then
      count := p1.count;
      assert count = issued[w] "woken request takes a wrong count from its entry";
    else
      assert !isundefined(p1.word[w]) "issue count read in the cycle of a count write to its word is unknown";
      count := p1.word[w];
      assert count = issued[w] "issue count read misses a write";
    end;
    if p1.item.kind = K_PUT & (!credit | outstanding = OUTSTANDING_MAX) then
      hold := true;
    elsif p1.item.kind = K_PUT then
      if !p1.replayed & must_wait(p1.item) then
        assert p1.reserved "request must wait without a parking entry";
        park(p1.entry, p1.item, count);
      else
        if p1.replayed then
          pop_entry_list(p1.entry);
        end;

        -- ownership, data and descriptor
        e := entry_of(w);
        if !p1.replayed & !p1.reserved & e >= 0 then
          assert entries[e].state = E_RESERVED "request issues past a parked entry of its window";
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

        -- A woken request leaves its count in the entry, since it read no word.
        settle_count := (count + 1) % MODULUS;
        issued[w] := settle_count;
        if !(p1.replayed & FINAL) then
          for x: window_t do
            assert !isundefined(p1.word[x]) "count write of a whole word carries an unknown count";
          end;
          issue_data := p1.word;
          issue_data[w] := settle_count;
          issue_write := true;
        end;
        message.window := w;
        message.before := p1.item.before;
        assert network_count < NETWORK_MAX "network overflow";
        network[network_count] := message;
        network_count := network_count + 1;
        outstanding := outstanding + 1;
        credit := false;
        buffers[p1.item.buffer].state := B_FREE;
        undefine buffers[p1.item.buffer].contents;
        if p1.replayed | p1.reserved then
          done_entry := p1.entry;
          done_held := p1.replayed;
        end;
      end;
    elsif p1.item.kind = K_SYNC then
      assert slot_state = S_QUEUED "sync marker for a slot that is not queued";
      slot_state := S_WAITING;
      slot_target := count;
      slot_read_wanted := true;
      if p1.replayed then
        pop_entry_list(p1.entry);
        done_entry := p1.entry;
        done_held := true;
        settle_count := count;
      end;
    else
      if p1.replayed then
        pop_entry_list(p1.entry);
        done_entry := p1.entry;
        done_held := true;
        settle_count := count;
      end;
    end;
  end;

  -- P1, probe lane: it parks with the issue count of its window as target
  if !hold & p1_probe.valid then
    w := p1_probe.item.window;
    e := p1_probe.entry;
    assert entries[e].state = E_RESERVED & entries[e].window = w "probe without its reserved entry";
    assert !isundefined(p1_probe.word[w]) "probe's issue count read in the cycle of a count write is unknown";
    assert p1_probe.word[w] = issued[w] "probe's target misses an issue of its window";
    park(e, p1_probe.item, p1_probe.word[w]);
  end;

  -- D2 to P1, taking the issue count written in this cycle
  if !hold then
    if d2.valid & !(d2.replayed & FINAL) & issue_write then
      d2.word := issue_data;
    end;
    if d2_probe.valid & issue_write then
      d2_probe.word := issue_data;
    end;
    p1 := d2;
    undefine d2;
    d2.valid := false;
    p1_probe := d2_probe;
    undefine d2_probe;
    d2_probe.valid := false;
  end;

  -- queue head joins a window that has an entry
  joined := false;
  if queue_count > 0 then
    for x: entry_t do
      if at_start[x] != E_FREE then
        if entries[x].window = queue[0].window then
          joined := true;
          joined_entry := x;
        end;
      end;
    end;
    if joined then
      joined_item := queue[0];
      pop_queue();
    end;
  end;

  -- D1: a woken request and the queue head
  woken := -1;
  for x: entry_t do
    if woken < 0 & at_start[x] = E_READY & entries[x].state = E_READY then
      woken := x;
    end;
  end;
  free := -1;
  for x: entry_t do
    if free < 0 & at_start[x] = E_FREE & entries[x].state = E_FREE then
      free := x;
    end;
  end;
  launch := false;
  probe := false;
  reserve := false;
  if queue_count > 0 & !joined then
    head := queue[0];
    if may_park(head) then
      if free >= 0 then
        if probes(head) then
          -- A probe that passed an earlier request held in D2 would reach P1
          -- with it and miss its issue, so both lanes must be free.
          probe := !d2_probe.valid & !d2.valid;
        else
          launch := !d2.valid;
          reserve := launch;
        end;
      end;
    else
      launch := !d2.valid;
    end;
  end;

  -- The base revision replays a woken head ahead of the queue head. The final
  -- one launches it beside a probe or in a cycle that the queue head leaves
  -- free, unless it has waited WAIT_LIMIT cycles.
  replay := false;
  if woken >= 0 & !d2.valid then
    if !FINAL | !launch | wake_wait = WAIT_LIMIT then
      replay := true;
      launch := false;
      reserve := false;
    end;
  end;
  if FINAL & woken >= 0 & !replay then
    if wake_wait < WAIT_LIMIT then
      wake_wait := wake_wait + 1;
    end;
  else
    wake_wait := 0;
  end;

  if replay then
    entries[woken].state := E_REPLAYING;
    d2.valid := true;
    d2.item := entries[woken].list[0];
    d2.replayed := true;
    d2.reserved := false;
    d2.entry := woken;
    if FINAL then
      d2.count := entries[woken].count;
    end;
  elsif launch then
    pop_queue();
    d2.valid := true;
    d2.item := head;
    d2.replayed := false;
    d2.reserved := reserve;
    if reserve then
      entries[free].state := E_RESERVED;
      entries[free].window := head.window;
      entries[free].read_wanted := false;
      d2.entry := free;
    end;
  end;
  if replay | launch then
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

    -- the macro read is skipped when P1 writes the word in this cycle, and
    -- the counts held in entries go over the word read
    if !(replay & FINAL) then
      if issue_write then
        d2.word := issue_data;
      else
        d2.word := issue_macro;
      end;
      for x: entry_t do
        if holds_count(x) then
          d2.word[entries[x].window] := entries[x].count;
        end;
      end;
    end;
  end;

  -- the probe reads only the issue count
  if probe then
    pop_queue();
    entries[free].state := E_RESERVED;
    entries[free].window := head.window;
    entries[free].read_wanted := false;
    d2_probe.valid := true;
    d2_probe.item := head;
    d2_probe.entry := free;
    if issue_write then
      d2_probe.word := issue_data;
    else
      d2_probe.word := issue_macro;
    end;
    for x: entry_t do
      if holds_count(x) then
        d2_probe.word[entries[x].window] := entries[x].count;
      end;
    end;
  end;

  if issue_write then
    issue_macro := issue_data;
  end;

  -- list updates: the join goes behind whatever P1 left
  if joined then
    assert entries[joined_entry].size < QUEUE_MAX "parked list overflow";
    entries[joined_entry].list[entries[joined_entry].size] := joined_item;
    entries[joined_entry].size := entries[joined_entry].size + 1;
  end;
  if done_entry >= 0 then
    settle_entry(done_entry, settle_count, done_held);
  end;
  if joined then
    if entries[joined_entry].state = E_FREE then
      error "join to a free entry";
    elsif entries[joined_entry].state = E_DRAINED then
      settle_entry(joined_entry, entries[joined_entry].count, true);
    end;
  end;

  -- A drained entry writes its count back with the bit mask in a cycle with
  -- the write port free and no read of the word in D1 to P1.
  written_back := false;
  if !issue_write & !launch & !probe
     & !(d2.valid & !d2.replayed) & !(p1.valid & !p1.replayed) & !d2_probe.valid & !p1_probe.valid then
    for x: entry_t do
      if !written_back & entries[x].state = E_DRAINED then
        issue_macro[entries[x].window] := entries[x].count;
        free_entry(x);
        written_back := true;
      end;
    end;
  end;

  -- R beat
  if slot_state = S_DONE then
    slot_state := S_FREE;
    undefine slot_window;
  end;

  if host_input.valid then
    line_tracker();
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
        | (d2.valid & !d2.replayed & owns(d2.item, b))
        | (p1.valid & !p1.replayed & owns(p1.item, b))
        | (d2_probe.valid & owns(d2_probe.item, b))
        | (p1_probe.valid & owns(p1_probe.item, b)))
  end;

invariant "counter macros hold the counts once no write is pending"
  forall w: window_t do
    (issue_macro[w] = issued[w] | exists e: entry_t do holds_count(e) & entries[e].window = w end)
    & complete_macro[w] = completed[w]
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
  FINAL
  -> forall e: entry_t do
       holds_count(e) -> entries[e].count = issued[entries[e].window]
     end;

liveness "every request completes and every sync returns"
  quiet();
