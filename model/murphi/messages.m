-- Window protocol of Contagem-FMA at message level

-- Two windows share three buffer lines, two open-line entries, one parking
-- entry, two tags and two sync slots. Counters are two bits wide and the
-- outstanding limit is three, one below the counter modulus, as 32767 is
-- below 2^16 in the engine. A store writes lane 0 or the whole line, window 0
-- is always a put window, and the network returns responses in any order.
-- The host makes at most HOST_EVENTS stores, syncs and descriptor writes.
-- Line 1 is the signal line of a window whose descriptor enables signaling,
-- which only the final revision does.

const
  WINDOWS: 2;
  INDEXES: 2;
  SIGNAL_INDEX: 1;
  LANES: 2;
  BUFFERS: 3;
  OPEN_MAX: 2;
  TAGS: 2;
  SLOTS: 2;
  MODULUS: 4;
  OUTSTANDING_MAX: 3;
  QUEUE_MAX: 6;
  RESETS: 1;
  HOST_EVENTS: 5;
  NETWORK_MAX: 6;

type
  window_t: 0..WINDOWS-1;
  index_t: 0..INDEXES-1;
  lane_t: 0..LANES-1;
  buffer_t: 0..BUFFERS-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..MODULUS-1;
  bit_t: 0..1;
  reference_t: 0..1;
  ticket_t: 0..BUFFERS-1;
  mode_t: enum { RELAXED, ORDERED, FENCED };
  operation_t: enum { OP_PUT, OP_GET };
  kind_t: enum { K_PUT, K_GET, K_SYNC, K_DESC };
  buffer_state_t: enum { B_FREE, B_OPEN, B_CLOSED };
  sync_state_t: enum { S_FREE, S_QUEUED, S_WAITING, S_DONE };
  lanes_t: array [lane_t] of boolean;
  slots_t: array [slot_t] of boolean;

  -- the line a lane was written for
  stamp_t: record
    window: window_t;
    index: index_t;
  end;

  buffer_line_t: record
    state: buffer_state_t;
    data: array [lane_t] of stamp_t;
    valid: lanes_t;
  end;

  -- open line, queue entry or parked list entry
  item_t: record
    kind: kind_t;
    window: window_t;
    index: index_t;
    buffer: buffer_t;
    mode: mode_t;
    mask: lanes_t;
    slot: slot_t;
    newer: boolean;
    ticket: ticket_t;
    before: slots_t;
    signal: boolean;
  end;

  message_t: record
    data: boolean;
    reference: reference_t;
    epoch: bit_t;
    window: window_t;
    before: slots_t;
  end;

  sync_t: record
    state: sync_state_t;
    window: window_t;
    target: count_t;
  end;

var
  -- descriptors
  enabled: array [window_t] of boolean;
  mode: array [window_t] of mode_t;
  operation: array [window_t] of operation_t;
  signaling: array [window_t] of boolean;
  desc_busy: boolean;
  desc_window: window_t;

  -- line tracker and buffer
  buffers: array [buffer_t] of buffer_line_t;
  open: array [0..OPEN_MAX-1] of item_t;
  open_count: 0..OPEN_MAX;

  -- drain queue and parking
  queue: array [0..QUEUE_MAX-1] of item_t;
  queue_count: 0..QUEUE_MAX;
  park_valid: boolean;
  park_waiting: boolean;
  park_window: window_t;
  park_target: count_t;
  park_list: array [0..QUEUE_MAX-1] of item_t;
  park_count: 0..QUEUE_MAX;

  -- counters and tags
  issued: array [window_t] of count_t;
  completed: array [window_t] of count_t;
  outstanding: 0..OUTSTANDING_MAX;
  flag: array [window_t] of boolean;
  flag_target: array [window_t] of count_t;
  tag_valid: array [tag_t] of boolean;
  tag_window: array [tag_t] of window_t;

  -- syncs
  syncs: array [slot_t] of sync_t;
  sync_order: array [0..SLOTS-1] of slot_t;
  sync_count: 0..SLOTS;

  -- network, kept sorted
  network: array [0..NETWORK_MAX-1] of message_t;
  network_count: 0..NETWORK_MAX;

  epoch: bit_t;
  resets_left: 0..RESETS;
  host_events_left: 0..HOST_EVENTS;

-- queries

function is_request(it: item_t): boolean;
begin
  return it.kind = K_PUT | it.kind = K_GET;
end;

function may_park(it: item_t): boolean;
begin
  return is_request(it) & (it.mode = FENCED | flag[it.window] | it.signal);
end;

function must_wait(it: item_t): boolean;
begin
  return may_park(it) & completed[it.window] != issued[it.window];
end;

function free_buffer_exists(): boolean;
begin
  return exists b: buffer_t do buffers[b].state = B_FREE end;
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do !tag_valid[t] end;
end;

function can_pass(it: item_t): boolean;
begin
  if !is_request(it) | must_wait(it) then
    return true;
  end;
  return outstanding < OUTSTANDING_MAX & (it.kind = K_PUT | free_tag_exists());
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

function live_in_order(w: window_t): 0..BUFFERS;
var
  count: 0..BUFFERS;
begin
  count := 0;
  for p: 0..OPEN_MAX-1 do
    if p < open_count then
      if open[p].window = w & open[p].mode != RELAXED then
        count := count + 1;
      end;
    end;
  end;
  for p: 0..QUEUE_MAX-1 do
    if p < queue_count then
      if is_request(queue[p]) & queue[p].window = w & queue[p].mode != RELAXED then
        count := count + 1;
      end;
    end;
    if p < park_count then
      if is_request(park_list[p]) & park_list[p].window = w & park_list[p].mode != RELAXED then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function live_requests(w: window_t): 0..BUFFERS;
var
  count: 0..BUFFERS;
begin
  count := 0;
  for p: 0..QUEUE_MAX-1 do
    if p < open_count then
      if open[p].window = w then
        count := count + 1;
      end;
    end;
    if p < queue_count then
      if is_request(queue[p]) & queue[p].window = w then
        count := count + 1;
      end;
    end;
    if p < park_count then
      if is_request(park_list[p]) & park_list[p].window = w then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function stamp_matches(s: stamp_t; it: item_t): boolean;
begin
  return s.window = it.window & s.index = it.index;
end;

function waiting_on(s: slot_t): boolean;
begin
  for p: 0..QUEUE_MAX-1 do
    if p < open_count then
      if open[p].before[s] then
        return true;
      end;
    end;
    if p < queue_count then
      if is_request(queue[p]) then
        if queue[p].before[s] then
          return true;
        end;
      end;
    end;
    if p < park_count then
      if is_request(park_list[p]) then
        if park_list[p].before[s] then
          return true;
        end;
      end;
    end;
  end;
  for n: 0..NETWORK_MAX-1 do
    if n < network_count then
      if network[n].epoch = epoch & network[n].before[s] then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_flight(w: window_t): 0..NETWORK_MAX;
var
  count: 0..NETWORK_MAX;
begin
  count := 0;
  for n: 0..NETWORK_MAX-1 do
    if n < network_count then
      if network[n].epoch = epoch & network[n].window = w then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function all_in_flight(): 0..NETWORK_MAX;
var
  count: 0..NETWORK_MAX;
begin
  count := 0;
  for n: 0..NETWORK_MAX-1 do
    if n < network_count then
      if network[n].epoch = epoch then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function message_key(m: message_t): 0..1023;
var
  key: 0..1023;
begin
  key := m.epoch * 512 + m.window * 256 + m.reference * 128;
  if m.data then
    key := key + 64;
  end;
  for s: slot_t do
    if m.before[s] then
      key := key + (s + 1) * 4;
    end;
  end;
  return key;
end;

-- network

procedure send(m: message_t);
var
  p: 0..NETWORK_MAX;
  swap: message_t;
begin
  assert network_count < NETWORK_MAX "network overflow";
  network[network_count] := m;
  p := network_count;
  network_count := network_count + 1;
  while p > 0 & message_key(network[p - 1]) > message_key(network[p]) do
    swap := network[p - 1];
    network[p - 1] := network[p];
    network[p] := swap;
    p := p - 1;
  end;
end;

procedure take_message(n: 0..NETWORK_MAX-1);
var
  p: 0..NETWORK_MAX;
begin
  p := n;
  while p + 1 < network_count do
    network[p] := network[p + 1];
    p := p + 1;
  end;
  network_count := network_count - 1;
  undefine network[network_count];
end;

-- drain queue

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

procedure pop_park_list();
var
  p: 0..QUEUE_MAX;
begin
  p := 0;
  while p + 1 < park_count do
    park_list[p] := park_list[p + 1];
    p := p + 1;
  end;
  park_count := park_count - 1;
  undefine park_list[park_count];
  if park_count = 0 then
    park_valid := false;
    park_waiting := false;
    undefine park_window;
    undefine park_target;
  end;
end;

-- line tracker

procedure remove_open(position: 0..OPEN_MAX-1);
var
  p: 0..OPEN_MAX;
begin
  p := position;
  while p + 1 < open_count do
    open[p] := open[p + 1];
    p := p + 1;
  end;
  open_count := open_count - 1;
  undefine open[open_count];
end;

procedure close_open(position: 0..OPEN_MAX-1);
var
  it: item_t;
begin
  it := open[position];
  remove_open(position);
  buffers[it.buffer].state := B_CLOSED;
  push_queue(it);
end;

-- Close the open lines of a window that are not at line index i, all of
-- them or only the signal line.
procedure close_others(w: window_t; i: index_t; signal_only: boolean);
var
  p: 0..OPEN_MAX;
begin
  p := 0;
  while p < open_count do
    if open[p].window = w & open[p].index != i & (open[p].signal | !signal_only) then
      close_open(p);
    else
      p := p + 1;
    end;
  end;
end;

procedure flush(w: window_t);
var
  p: 0..OPEN_MAX;
begin
  p := 0;
  while p < open_count do
    if open[p].window = w then
      close_open(p);
    else
      p := p + 1;
    end;
  end;
end;

procedure allocate(w: window_t; i: index_t; kind: kind_t; var it: item_t);
var
  chosen: buffer_t;
  found: boolean;
begin
  found := false;
  for b: buffer_t do
    if !found & buffers[b].state = B_FREE then
      chosen := b;
      found := true;
    end;
  end;
  assert found "allocation without a free buffer line";
  undefine it;
  it.kind := kind;
  it.window := w;
  it.index := i;
  it.buffer := chosen;
  it.mode := mode[w];
  it.newer := desc_busy & desc_window = w;
  it.signal := false;
  if mode[w] != RELAXED then
    it.ticket := live_in_order(w);
  end;
  for s: slot_t do
    it.before[s] := false;
  end;
  for l: lane_t do
    it.mask[l] := false;
    buffers[chosen].valid[l] := false;
  end;
  buffers[chosen].state := B_OPEN;
end;

procedure write_lanes(var it: item_t; lanes: lanes_t);
begin
  for l: lane_t do
    if lanes[l] then
      buffers[it.buffer].data[l].window := it.window;
      buffers[it.buffer].data[l].index := it.index;
      buffers[it.buffer].valid[l] := true;
      it.mask[l] := true;
    end;
  end;
end;

-- packet builder

-- A signal line counts every earlier request of its window, an ordered or
-- fenced line only the earlier ordered or fenced ones.
procedure retire(var it: item_t; in_order: boolean);
begin
  if it.signal then
    assert it.ticket > 0 "a request of its window issued ahead of an earlier signal put";
    it.ticket := it.ticket - 1;
  elsif in_order & it.mode != RELAXED then
    it.ticket := it.ticket - 1;
  end;
end;

procedure retire_ticket(w: window_t; in_order: boolean);
begin
  for p: 0..QUEUE_MAX-1 do
    if p < open_count then
      if open[p].window = w then
        retire(open[p], in_order);
      end;
    end;
    if p < queue_count then
      if is_request(queue[p]) & queue[p].window = w then
        retire(queue[p], in_order);
      end;
    end;
    if p < park_count then
      if is_request(park_list[p]) & park_list[p].window = w then
        retire(park_list[p], in_order);
      end;
    end;
  end;
end;

procedure finish_sync(s: slot_t);
begin
  assert !waiting_on(s) "sync finished before an earlier request of its window completed";
  syncs[s].state := S_DONE;
  undefine syncs[s].target;
end;

procedure record_sync(it: item_t);
var
  w: window_t;
begin
  w := it.window;
  assert syncs[it.slot].state = S_QUEUED "sync marker for a slot that is not queued";
  syncs[it.slot].target := issued[w];
  if completed[w] = issued[w] then
    finish_sync(it.slot);
  else
    syncs[it.slot].state := S_WAITING;
    flag[w] := true;
    flag_target[w] := issued[w];
  end;
end;

procedure write_address(it: item_t);
var
  w: window_t;
begin
  w := it.window;
  assert desc_busy & desc_window = w "descriptor marker without a descriptor write";
  assert !exists p: 0..QUEUE_MAX-1 do
            (p < open_count & open[p].window = w & !open[p].newer)
          | (p < queue_count & is_request(queue[p]) & queue[p].window = w & !queue[p].newer)
          | (p < park_count & is_request(park_list[p]) & park_list[p].window = w & !park_list[p].newer)
          end
    "address word rewritten under a request that was stored before the descriptor write";
  for p: 0..QUEUE_MAX-1 do
    if p < open_count then
      open[p].newer := false;
    end;
    if p < queue_count then
      if is_request(queue[p]) then
        queue[p].newer := false;
      end;
    end;
    if p < park_count then
      if is_request(park_list[p]) then
        park_list[p].newer := false;
      end;
    end;
  end;
  desc_busy := false;
  undefine desc_window;
end;

procedure issue(it: item_t);
var
  w: window_t;
  m: message_t;
  chosen: tag_t;
  found: boolean;
begin
  w := it.window;

  -- ownership and data
  assert buffers[it.buffer].state = B_CLOSED "request reads a buffer line it does not own";
  for l: lane_t do
    assert buffers[it.buffer].valid[l] = it.mask[l] "byte valids differ from the stores";
    if it.mask[l] then
      assert stamp_matches(buffers[it.buffer].data[l], it) "request carries another line's bytes";
    end;
  end;
  assert !it.newer "request issues before the address word of its descriptor is written";

  -- order and fence
  if it.signal then
    assert it.ticket = 0 "signal put issues ahead of an earlier request of its window";
    assert in_flight(w) = 0 "signal put issues before earlier requests of its window completed";
  elsif it.mode != RELAXED then
    assert it.ticket = 0 "in-order window issues out of store order";
  end;
  retire_ticket(w, it.mode != RELAXED);
  if it.mode = FENCED then
    assert in_flight(w) = 0 "fenced request issues before earlier requests completed";
  end;

  undefine m;
  m.epoch := epoch;
  m.window := w;
  m.before := it.before;
  if it.kind = K_GET then
    found := false;
    for t: tag_t do
      if !found & !tag_valid[t] then
        chosen := t;
        found := true;
      end;
    end;
    assert found "get issues without a free tag";
    tag_valid[chosen] := true;
    tag_window[chosen] := w;
    m.data := true;
    m.reference := chosen;
  else
    m.data := false;
    m.reference := w;
  end;
  send(m);

  issued[w] := (issued[w] + 1) % MODULUS;
  outstanding := outstanding + 1;
  buffers[it.buffer].state := B_FREE;
  undefine buffers[it.buffer].data;
  undefine buffers[it.buffer].valid;
end;

procedure pass(it: item_t);
begin
  switch it.kind
  case K_SYNC:
    record_sync(it);
  case K_DESC:
    write_address(it);
  else
    issue(it);
  end;
end;

-- rule guards of the engine

function quiet(): boolean;
begin
  return queue_count = 0 & !park_valid & open_count = 0 & sync_count = 0 & !desc_busy
       & network_count = 0;
end;

function head_woken(): boolean;
begin
  return park_valid & !park_waiting;
end;

function woken_can_pass(): boolean;
begin
  return head_woken() & can_pass(park_list[0]);
end;

function queue_can_join(): boolean;
begin
  return !head_woken() & queue_count > 0 & park_valid & park_window = queue[0].window;
end;

function queue_can_pass(): boolean;
begin
  return !head_woken() & queue_count > 0
       & !(park_valid & park_window = queue[0].window)
       & (!may_park(queue[0]) | !park_valid)
       & can_pass(queue[0]);
end;

function sync_can_return(): boolean;
begin
  return sync_count > 0 & syncs[sync_order[0]].state = S_DONE;
end;

function engine_can_move(): boolean;
begin
  return open_count > 0 | network_count > 0 | sync_can_return()
       | woken_can_pass() | queue_can_join() | queue_can_pass();
end;

-- Every engine step lowers this sum, so the engine alone runs out of steps,
-- and by the progress invariant it can only do so once it is quiet.
function progress(): 0..255;
var
  total: 0..255;
begin
  total := 5 * open_count + 4 * queue_count + 3 * park_count + 2 * network_count + sync_count;
  if head_woken() then
    total := total + 1;
  end;
  return total;
end;

-- start

procedure power_on();
begin
  for w: window_t do
    enabled[w] := false;
    mode[w] := RELAXED;
    operation[w] := OP_PUT;
    signaling[w] := false;
    issued[w] := 0;
    completed[w] := 0;
    flag[w] := false;
    undefine flag_target[w];
  end;
  desc_busy := false;
  undefine desc_window;
  for b: buffer_t do
    buffers[b].state := B_FREE;
    undefine buffers[b].data;
    undefine buffers[b].valid;
  end;
  undefine open;
  open_count := 0;
  undefine queue;
  queue_count := 0;
  park_valid := false;
  park_waiting := false;
  undefine park_window;
  undefine park_target;
  undefine park_list;
  park_count := 0;
  outstanding := 0;
  for t: tag_t do
    tag_valid[t] := false;
    undefine tag_window[t];
  end;
  for s: slot_t do
    syncs[s].state := S_FREE;
    undefine syncs[s].window;
    undefine syncs[s].target;
  end;
  undefine sync_order;
  sync_count := 0;
  undefine network;
  network_count := 0;
  epoch := 0;
  resets_left := RESETS;
  host_events_left := HOST_EVENTS;
end;

startstate "power on"
begin
  power_on();
end;

-- host stores

ruleset w: window_t; i: index_t; full: boolean do
  rule "put store"
    host_events_left > 0 & enabled[w] & operation[w] = OP_PUT
    & (find_open(w, i) >= 0 | free_buffer_exists())
  ==>
  var
    position: -1..OPEN_MAX-1;
    it: item_t;
    lanes: lanes_t;
    signal_store: boolean;
  begin
    host_events_left := host_events_left - 1;
    lanes[0] := true;
    lanes[1] := full;

    -- an open signal line is the only open line of its window
    signal_store := signaling[w] & i = SIGNAL_INDEX;
    close_others(w, i, !signal_store);

    position := find_open(w, i);
    if position < 0 then
      if mode[w] != RELAXED then
        flush(w);
      end;
      if open_count = OPEN_MAX then
        close_open(0);
      end;
      allocate(w, i, K_PUT, it);
      if signal_store then
        it.signal := true;
        it.ticket := live_requests(w);
      end;
    else
      it := open[position];
      remove_open(position);
      assert it.signal = signal_store "store merges into a line of another signal mark";
    end;
    write_lanes(it, lanes);

    -- a full line closes, any other goes to the most recently written end
    if it.mask[0] & it.mask[1] then
      buffers[it.buffer].state := B_CLOSED;
      push_queue(it);
    else
      open[open_count] := it;
      open_count := open_count + 1;
    end;
  end;
end;

ruleset w: window_t do
  rule "get store"
    host_events_left > 0 & enabled[w] & operation[w] = OP_GET & free_buffer_exists()
  ==>
  var
    it: item_t;
    lanes: lanes_t;
  begin
    host_events_left := host_events_left - 1;
    flush(w);
    allocate(w, 0, K_GET, it);
    lanes[0] := true;
    lanes[1] := true;
    write_lanes(it, lanes);
    buffers[it.buffer].state := B_CLOSED;
    push_queue(it);
  end;
end;

ruleset p: 0..OPEN_MAX-1 do
  rule "idle close"
    p < open_count
  ==>
  var
    before: 0..255;
  begin
    before := progress();
    close_open(p);
    assert progress() < before "engine step without progress";
  end;
end;

-- syncs

ruleset w: window_t do
  rule "sync accepted"
    host_events_left > 0 & sync_count < SLOTS
  ==>
  var
    chosen: slot_t;
    found: boolean;
    it: item_t;
  begin
    host_events_left := host_events_left - 1;
    found := false;
    for s: slot_t do
      if !found & syncs[s].state = S_FREE then
        chosen := s;
        found := true;
      end;
    end;
    syncs[chosen].state := S_QUEUED;
    syncs[chosen].window := w;
    sync_order[sync_count] := chosen;
    sync_count := sync_count + 1;

    -- every request of the window accepted so far must complete first
    for p: 0..QUEUE_MAX-1 do
      if p < open_count then
        open[p].before[chosen] := open[p].window = w;
      end;
      if p < queue_count then
        if is_request(queue[p]) then
          queue[p].before[chosen] := queue[p].window = w;
        end;
      end;
      if p < park_count then
        if is_request(park_list[p]) then
          park_list[p].before[chosen] := park_list[p].window = w;
        end;
      end;
    end;
    for n: 0..NETWORK_MAX-1 do
      if n < network_count then
        network[n].before[chosen] := network[n].epoch = epoch & network[n].window = w;
      end;
    end;

    flush(w);
    undefine it;
    it.kind := K_SYNC;
    it.window := w;
    it.slot := chosen;
    push_queue(it);
  end;
end;

rule "sync returned"
  sync_can_return()
==>
var
  p: 0..SLOTS;
  before: 0..255;
begin
  before := progress();
  syncs[sync_order[0]].state := S_FREE;
  undefine syncs[sync_order[0]].window;
  undefine syncs[sync_order[0]].target;
  p := 0;
  while p + 1 < sync_count do
    sync_order[p] := sync_order[p + 1];
    p := p + 1;
  end;
  sync_count := sync_count - 1;
  undefine sync_order[sync_count];
  assert progress() < before "engine step without progress";
end;

-- descriptor writes

ruleset w: window_t; m: mode_t; o: operation_t; s: boolean do
  rule "descriptor write"
    host_events_left > 0 & !desc_busy & (w = 1 | o = OP_PUT) & (o = OP_PUT | !s)
  ==>
  var
    it: item_t;
  begin
    host_events_left := host_events_left - 1;
    mode[w] := m;
    operation[w] := o;
    signaling[w] := s;
    enabled[w] := true;
    flush(w);
    desc_busy := true;
    desc_window := w;
    undefine it;
    it.kind := K_DESC;
    it.window := w;
    push_queue(it);
  end;
end;

-- packet builder

rule "woken head passes"
  woken_can_pass()
==>
var
  it: item_t;
  before: 0..255;
begin
  before := progress();
  it := park_list[0];
  if must_wait(it) then
    park_waiting := true;
    park_target := issued[it.window];
  else
    pop_park_list();
    pass(it);
  end;
  assert progress() < before "engine step without progress";
end;

rule "queue head joins parked list"
  queue_can_join()
==>
var
  before: 0..255;
begin
  before := progress();
  assert park_count < QUEUE_MAX "parked list overflow";
  park_list[park_count] := queue[0];
  park_count := park_count + 1;
  pop_queue();
  assert progress() < before "engine step without progress";
end;

rule "queue head passes"
  queue_can_pass()
==>
var
  it: item_t;
  before: 0..255;
begin
  before := progress();
  it := queue[0];
  pop_queue();
  if must_wait(it) then
    park_valid := true;
    park_waiting := true;
    park_window := it.window;
    park_target := issued[it.window];
    park_list[0] := it;
    park_count := 1;
  else
    pass(it);
  end;
  assert progress() < before "engine step without progress";
end;

-- response path

ruleset n: 0..NETWORK_MAX-1 do
  rule "response arrives"
    n < network_count
  ==>
  var
    m: message_t;
    w: window_t;
    before: 0..255;
  begin
    before := progress();
    m := network[n];
    take_message(n);
    if m.epoch = epoch then
      if m.data then
        assert tag_valid[m.reference] "get response for a free tag";
        w := tag_window[m.reference];
        assert w = m.window "tag table gives another window";
        tag_valid[m.reference] := false;
        undefine tag_window[m.reference];
      else
        w := m.reference;
      end;
      assert completed[w] != issued[w] "acknowledgement with nothing outstanding";
      completed[w] := (completed[w] + 1) % MODULUS;
      outstanding := outstanding - 1;

      for s: slot_t do
        if syncs[s].state = S_WAITING then
          if syncs[s].window = w & syncs[s].target = completed[w] then
            finish_sync(s);
          end;
        end;
      end;
      if flag[w] then
        if flag_target[w] = completed[w] then
          flag[w] := false;
          undefine flag_target[w];
        end;
      end;
      if park_valid & park_waiting then
        if park_window = w & park_target = completed[w] then
          park_waiting := false;
          undefine park_target;
        end;
      end;

      -- Both counts of an idle window restart from zero. Only their difference
      -- matters, so this drops copies of states that differ in the base alone.
      if completed[w] = issued[w] then
        completed[w] := 0;
        issued[w] := 0;
      end;
    end;
    assert progress() < before "engine step without progress";
  end;
end;

rule "host finished"
  host_events_left = 0 & quiet()
==>
begin
end;

-- core reset alone

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  epoch := 1 - epoch;
  for w: window_t do
    enabled[w] := false;
    issued[w] := 0;
    completed[w] := 0;
    flag[w] := false;
    undefine flag_target[w];
  end;
  for b: buffer_t do
    buffers[b].state := B_FREE;
    undefine buffers[b].data;
    undefine buffers[b].valid;
  end;
  undefine open;
  open_count := 0;
  undefine queue;
  queue_count := 0;
  park_valid := false;
  park_waiting := false;
  undefine park_window;
  undefine park_target;
  undefine park_list;
  park_count := 0;
  outstanding := 0;
  for t: tag_t do
    tag_valid[t] := false;
    undefine tag_window[t];
  end;
  for s: slot_t do
    syncs[s].state := S_FREE;
    undefine syncs[s].window;
    undefine syncs[s].target;
  end;
  undefine sync_order;
  sync_count := 0;
  for n: 0..NETWORK_MAX-1 do
    if n < network_count then
      for s: slot_t do
        network[n].before[s] := false;
      end;
    end;
  end;

  -- a descriptor write cut by the reset starts again
  if desc_busy then
    enabled[desc_window] := true;
    undefine queue[0];
    queue[0].kind := K_DESC;
    queue[0].window := desc_window;
    queue_count := 1;
  end;
end;

-- properties

invariant "a buffer line belongs to one line at a time"
  forall b: buffer_t do
    (buffers[b].state = B_FREE)
    = !(exists p: 0..QUEUE_MAX-1 do
          (p < open_count & open[p].buffer = b)
        | (p < queue_count & is_request(queue[p]) & queue[p].buffer = b)
        | (p < park_count & is_request(park_list[p]) & park_list[p].buffer = b)
        end)
  end;

invariant "an open line owns an open buffer line"
  forall p: 0..OPEN_MAX-1 do
    p < open_count -> buffers[open[p].buffer].state = B_OPEN
  end;

invariant "an ordered or fenced window has at most one open line"
  forall w: window_t do
    (mode[w] != RELAXED & enabled[w])
    -> !(exists p: 0..OPEN_MAX-1 do
           exists q: 0..OPEN_MAX-1 do
             p < q & q < open_count & open[p].window = w & open[q].window = w
           end
         end)
  end;

invariant "an open signal line is the only open line of its window"
  forall p: 0..OPEN_MAX-1 do
    forall q: 0..OPEN_MAX-1 do
      (p != q & p < open_count & q < open_count & open[p].window = open[q].window)
      -> !open[p].signal
    end
  end;

invariant "issue and completion counts match the requests in flight"
  forall w: window_t do
    (issued[w] - completed[w] + MODULUS) % MODULUS = in_flight(w)
  end;

invariant "the outstanding count matches the requests in flight"
  outstanding = all_in_flight();

invariant "a tag is held exactly while its get is in flight"
  forall t: tag_t do
    tag_valid[t]
    = (exists n: 0..NETWORK_MAX-1 do
         n < network_count & network[n].epoch = epoch & network[n].data & network[n].reference = t
       end)
  end;

invariant "a waiting parked head is a request that must wait"
  (park_valid & park_waiting) -> (park_count > 0 & must_wait(park_list[0]))
  ;

invariant "the parked list holds only its own window"
  park_valid
  -> forall p: 0..QUEUE_MAX-1 do
       p < park_count -> park_list[p].window = park_window
     end;

invariant "the engine can move until it is quiet"
  !quiet() -> engine_can_move();
