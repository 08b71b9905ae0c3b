-- I2 to P2 pipeline of the Contagem-FMA window engine, cycle by cycle

-- One firing of "clock" is one clk cycle of the line tracker (I2), the drain
-- queue, D1 to P1 of the packet builder and R1 and R2 of the response path.
-- I3 and P2 only add a register each, so a closed line enters the queue and an
-- issued request enters the network at the end of its I2 or P1 cycle. The
-- host, the credits and the network fill input registers between clocks, and
-- both windows share one word of each counter macro.

const
  WINDOWS: 2;
  INDEXES: 2;
  BUFFERS: 3;
  OPEN_MAX: 1;
  QUEUE_MAX: 5;
  MODULUS: 3;
  OUTSTANDING_MAX: 2;
  NETWORK_MAX: 2;
  HOST_EVENTS: 4;

type
  window_t: 0..WINDOWS-1;
  index_t: 0..INDEXES-1;
  buffer_t: 0..BUFFERS-1;
  count_t: 0..MODULUS-1;
  ticket_t: 0..BUFFERS-1;
  word_t: array [window_t] of count_t;
  mode_t: enum { RELAXED, ORDERED, FENCED };
  kind_t: enum { K_PUT, K_SYNC, K_DESC };
  input_kind_t: enum { IN_STORE, IN_SYNC, IN_DESC, IN_IDLE };
  buffer_state_t: enum { B_FREE, B_OPEN, B_CLOSED };
  entry_state_t: enum { E_FREE, E_RESERVED, E_PARKED, E_READY, E_REPLAYING };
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
  end;

  -- D2 and P1 registers
  stage_t: record
    valid: boolean;
    item: item_t;
    replayed: boolean;
    reserved: boolean;
    contents: contents_t;
    address_read: boolean;
    word: word_t;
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
  entry_state: entry_state_t;
  entry_window: window_t;
  entry_target: count_t;
  entry_list: array [0..QUEUE_MAX-1] of item_t;
  entry_count: 0..QUEUE_MAX;
  entry_read_wanted: boolean;
  d2: stage_t;
  p1: stage_t;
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
  return it.kind = K_PUT & (it.mode = FENCED | flagged(it.window));
end;

-- A sync between the queue head and its slot has not held its window yet, so
-- a request behind it must reserve a parking entry all the same.
function may_park(it: item_t): boolean;
begin
  return it.kind = K_PUT & (it.mode = FENCED | flagged(it.window) | sync_ahead(it.window));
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

function live_in_order(w: window_t): 0..BUFFERS;
var
  count: 0..BUFFERS;
begin
  count := 0;
  for p: 0..QUEUE_MAX-1 do
    if p < open_count then
      if is_put_of(open[p], w) & open[p].mode != RELAXED then
        count := count + 1;
      end;
    end;
    if p < queue_count then
      if is_put_of(queue[p], w) & queue[p].mode != RELAXED then
        count := count + 1;
      end;
    end;
    if p < entry_count then
      if is_put_of(entry_list[p], w) & entry_list[p].mode != RELAXED then
        count := count + 1;
      end;
    end;
  end;
  if d2.valid then
    if !d2.replayed & is_put_of(d2.item, w) & d2.item.mode != RELAXED then
      count := count + 1;
    end;
  end;
  if p1.valid then
    if !p1.replayed & is_put_of(p1.item, w) & p1.item.mode != RELAXED then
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

function sync_waits_on_request(): boolean;
begin
  for p: 0..QUEUE_MAX-1 do
    if p < open_count then
      if open[p].before then
        return true;
      end;
    end;
    if p < queue_count then
      if queue[p].kind = K_PUT then
        if queue[p].before then
          return true;
        end;
      end;
    end;
    if p < entry_count then
      if entry_list[p].kind = K_PUT then
        if entry_list[p].before then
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
    if !d2.replayed & d2.item.kind = K_PUT then
      if d2.item.before then
        return true;
      end;
    end;
  end;
  if p1.valid then
    if !p1.replayed & p1.item.kind = K_PUT then
      if p1.item.before then
        return true;
      end;
    end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  return !host_input.valid & open_count = 0 & queue_count = 0 & entry_state = E_FREE
       & !d2.valid & !p1.valid & network_count = 0 & !response_buffer.valid & !r1.valid & !r2.valid
       & slot_state = S_FREE & !desc_busy;
end;

-- small updates

procedure retire_ticket(w: window_t);
begin
  for p: 0..QUEUE_MAX-1 do
    if p < open_count then
      if is_put_of(open[p], w) & open[p].mode != RELAXED then
        open[p].ticket := open[p].ticket - 1;
      end;
    end;
    if p < queue_count then
      if is_put_of(queue[p], w) & queue[p].mode != RELAXED then
        queue[p].ticket := queue[p].ticket - 1;
      end;
    end;
    if p < entry_count then
      if is_put_of(entry_list[p], w) & entry_list[p].mode != RELAXED then
        entry_list[p].ticket := entry_list[p].ticket - 1;
      end;
    end;
  end;
  if d2.valid then
    if !d2.replayed & is_put_of(d2.item, w) & d2.item.mode != RELAXED then
      d2.item.ticket := d2.item.ticket - 1;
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

procedure pop_entry_list();
var
  p: 0..QUEUE_MAX;
begin
  p := 0;
  while p + 1 < entry_count do
    entry_list[p] := entry_list[p + 1];
    p := p + 1;
  end;
  entry_count := entry_count - 1;
  undefine entry_list[entry_count];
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

procedure free_entry();
begin
  entry_state := E_FREE;
  undefine entry_window;
  undefine entry_target;
  entry_read_wanted := false;
end;

-- A list whose head just left (or whose reserving request issued) either
-- empties, or parks its new head behind the count just issued, or wakes it.
procedure settle_entry(count: count_t);
begin
  if entry_count = 0 then
    free_entry();
  elsif must_wait(entry_list[0]) then
    entry_state := E_PARKED;
    entry_target := count;
    entry_read_wanted := true;
  else
    entry_state := E_READY;
    undefine entry_target;
  end;
end;

procedure finish_sync();
begin
  assert !sync_waits_on_request() "sync finished before an earlier request of its window completed";
  slot_state := S_DONE;
  undefine slot_target;
  slot_read_wanted := false;
end;

-- line tracker at I2, one queue push a cycle

procedure line_tracker();
var
  w: window_t;
  position: -1..OPEN_MAX-1;
  b: -1..BUFFERS-1;
  it: item_t;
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
          if queue[p].kind = K_PUT then
            queue[p].before := queue[p].window = w;
          end;
        end;
        if p < entry_count then
          if entry_list[p].kind = K_PUT then
            entry_list[p].before := entry_list[p].window = w;
          end;
        end;
      end;
      if d2.valid then
        if d2.item.kind = K_PUT then
          d2.item.before := d2.item.window = w;
        end;
      end;
      if p1.valid then
        if p1.item.kind = K_PUT then
          p1.item.before := p1.item.window = w;
        end;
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
    position := find_open(w, host_input.index);
    b := free_buffer();
    if position < 0 & mode[w] != RELAXED & open_of(w) >= 0 then
      -- R2-2: the window's open line closes first, and the store waits a cycle
      close_open(open_of(w));
    elsif position >= 0 then
      it := open[position];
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
      it.address_expected := address_version[w] != (desc_busy & desc_window = w);
      if mode[w] != RELAXED then
        it.ticket := live_in_order(w);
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
  entry_state := E_FREE;
  undefine entry_window;
  undefine entry_target;
  undefine entry_list;
  entry_count := 0;
  entry_read_wanted := false;
  undefine d2;
  d2.valid := false;
  undefine p1;
  p1.valid := false;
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
  p1_free: boolean;
  next_r1: read_t;
  replay: boolean;
  launch: boolean;
  head: item_t;
  joined: boolean;
  joined_item: item_t;
  w: window_t;
  message: message_t;
  entry_done: boolean;
  settle_count: count_t;
  reserve: boolean;
  entry_at_start: entry_state_t;
begin
  entry_at_start := entry_state;
  issue_write := false;
  complete_write := false;
  entry_done := false;
  undefine issue_data;
  undefine complete_data;
  undefine settle_count;

  -- R2: count the response, or finish a stolen read
  if r2.valid then
    w := r2.window;
    if r2.kind = RD_RESPONSE then
      assert r2.word[w] = completed[w] "completion count read misses a write";
      complete_data := r2.word;
      complete_data[w] := (r2.word[w] + 1) % MODULUS;
      complete_write := true;
      completed[w] := complete_data[w];
      outstanding := outstanding - 1;
      if slot_state = S_WAITING & slot_window = w & slot_target = complete_data[w] then
        finish_sync();
      end;
      if entry_state = E_PARKED & entry_window = w & entry_target = complete_data[w] then
        entry_state := E_READY;
        undefine entry_target;
      end;
    elsif r2.kind = RD_ENTRY then
      assert r2.word[w] = completed[w] "completion count read misses a write";
      if entry_state = E_PARKED & entry_window = w then
        if entry_target = r2.word[w] then
          entry_state := E_READY;
          undefine entry_target;
        end;
      end;
    else
      assert r2.word[w] = completed[w] "completion count read misses a write";
      if slot_state = S_WAITING & slot_window = w then
        if slot_target = r2.word[w] then
          finish_sync();
        end;
      end;
    end;
  end;

  -- R1: a stolen read goes ahead of the response buffer
  undefine next_r1;
  next_r1.valid := false;
  if entry_read_wanted & entry_state = E_PARKED then
    next_r1.valid := true;
    next_r1.kind := RD_ENTRY;
    next_r1.window := entry_window;
    entry_read_wanted := false;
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

  -- P1
  p1_free := true;
  if p1.valid then
    w := p1.item.window;
    if p1.item.kind = K_PUT & (!credit | outstanding = OUTSTANDING_MAX) then
      p1_free := false;
    elsif p1.item.kind = K_PUT then
      assert p1.word[w] = issued[w] "issue count read misses a write";
      if !p1.replayed & must_wait(p1.item) then
        assert p1.reserved "request must wait without a parking entry";
        entry_state := E_PARKED;
        entry_target := p1.word[w];
        entry_read_wanted := true;
        for p := QUEUE_MAX - 1 to 1 by -1 do
          entry_list[p] := entry_list[p - 1];
        end;
        entry_list[0] := p1.item;
        entry_count := entry_count + 1;
      else
        if p1.replayed then
          pop_entry_list();
        end;

        -- ownership, data and descriptor
        assert buffers[p1.item.buffer].state = B_CLOSED "request reads a buffer line it does not own";
        assert p1.contents.window = w & p1.contents.index = p1.item.index
          "request carries another line's bytes";
        assert p1.contents.full = p1.item.full "byte valids differ from the stores";
        assert p1.address_read = p1.item.address_expected
          "request carries another descriptor's address word";

        -- order and fence
        if p1.item.mode != RELAXED then
          assert p1.item.ticket = 0 "in-order window issues out of store order";
          retire_ticket(w);
        end;
        if p1.item.mode = FENCED | flagged(w) then
          assert in_flight(w) = 0 "request issues before earlier requests of its window completed";
        end;

        issue_data := p1.word;
        issue_data[w] := (p1.word[w] + 1) % MODULUS;
        issue_write := true;
        issued[w] := issue_data[w];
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
          entry_done := true;
          settle_count := issue_data[w];
        end;
      end;
    elsif p1.item.kind = K_SYNC then
      assert p1.word[w] = issued[w] "issue count read misses a write";
      assert slot_state = S_QUEUED "sync marker for a slot that is not queued";
      slot_state := S_WAITING;
      slot_target := p1.word[w];
      slot_read_wanted := true;
      if p1.replayed then
        pop_entry_list();
        entry_done := true;
        settle_count := p1.word[w];
      end;
    else
      if p1.replayed then
        pop_entry_list();
        entry_done := true;
        settle_count := p1.word[w];
      end;
    end;
  end;

  -- D2 to P1, taking the issue count written in this cycle
  if p1_free then
    if d2.valid & issue_write then
      d2.word := issue_data;
    end;
    p1 := d2;
    undefine d2;
    d2.valid := false;
  end;

  -- queue head joins a window that has an entry
  joined := false;
  if queue_count > 0 & entry_at_start != E_FREE then
    if entry_window = queue[0].window then
      joined := true;
      joined_item := queue[0];
      pop_queue();
    end;
  end;

  -- D1: a woken head goes ahead of the queue head
  replay := false;
  launch := false;
  reserve := false;
  if !d2.valid then
    if entry_at_start = E_READY & entry_state = E_READY then
      replay := true;
      head := entry_list[0];
      entry_state := E_REPLAYING;
    elsif queue_count > 0 & !joined then
      head := queue[0];
      if !(entry_at_start != E_FREE & entry_window = head.window) then
        if may_park(head) then
          if entry_at_start = E_FREE then
            launch := true;
            reserve := true;
          end;
        else
          launch := true;
        end;
      end;
    end;
  end;

  if replay | launch then
    if launch then
      pop_queue();
    end;
    if reserve then
      entry_state := E_RESERVED;
      entry_window := head.window;
      entry_read_wanted := false;
    end;
    d2.valid := true;
    d2.item := head;
    d2.replayed := replay;
    d2.reserved := reserve;
    w := head.window;
    if head.kind = K_PUT then
      d2.contents := buffers[head.buffer].contents;
      d2.address_read := address_version[w];
    else
      undefine d2.contents;
      undefine d2.address_read;
    end;
    if head.kind = K_DESC then
      assert desc_busy & desc_window = w "descriptor marker without a descriptor write";
      address_version[w] := !address_version[w];
      desc_busy := false;
      undefine desc_window;
    end;

    -- the macro read is skipped when P1 writes the word in this cycle
    if issue_write then
      d2.word := issue_data;
    else
      d2.word := issue_macro;
    end;
  end;
  if issue_write then
    issue_macro := issue_data;
  end;

  -- list updates: the join goes behind whatever P1 left
  if joined then
    assert entry_count < QUEUE_MAX "parked list overflow";
    entry_list[entry_count] := joined_item;
    entry_count := entry_count + 1;
  end;
  if entry_done then
    settle_entry(settle_count);
  elsif joined & entry_state = E_FREE then
    error "join to a free entry";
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

invariant "a buffer line belongs to one line at a time"
  forall b: buffer_t do
    (buffers[b].state = B_FREE)
    = !(exists p: 0..QUEUE_MAX-1 do
          (p < open_count & open[p].buffer = b)
        | (p < queue_count & queue[p].kind = K_PUT & queue[p].buffer = b)
        | (p < entry_count & entry_list[p].kind = K_PUT & entry_list[p].buffer = b)
        end
        | (d2.valid & !d2.replayed & d2.item.kind = K_PUT & d2.item.buffer = b)
        | (p1.valid & !p1.replayed & p1.item.kind = K_PUT & p1.item.buffer = b))
  end;

invariant "counter macros hold the counts once no write is pending"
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
  entry_state != E_FREE
  -> forall p: 0..QUEUE_MAX-1 do
       p < entry_count -> entry_list[p].window = entry_window
     end;

liveness "every request completes and every sync returns"
  quiet();
