// Packet builder, stages D1 to P2. D1 takes a woken parked request ahead of the drain queue head
// and reads its buffer line, address word and issue count, D2 registers the read data, P1 builds
// the header and either issues or parks, and P2 is the flit register. A request that must wait
// for its window to drain parks in one of 16 entries, one per window, and every later item of
// that window joins the entry's list until it is woken by the window's completion updates.
module fma_packet_builder
  import fma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_busy,
  input  logic         core_both_clear,

  // drain queue head
  input  logic         q_head_valid,
  input  logic [2:0]   q_head_kind,
  input  logic [7:0]   q_head_window,
  input  logic [6:0]   q_head_line,
  input  logic [13:0]  q_head_index,
  input  logic [1:0]   q_head_order,
  input  logic [1:0]   q_head_atomic,
  input  logic         q_head_signal,
  input  logic [2:0]   q_head_slot,
  output logic         q_pop,
  input  logic         q_next_valid,
  input  logic [2:0]   q_next_kind,
  input  logic [7:0]   q_next_window,
  input  logic [6:0]   q_next_line,
  input  logic [13:0]  q_next_index,
  input  logic [1:0]   q_next_order,
  input  logic [1:0]   q_next_atomic,
  output logic         q_pop_next,

  // to the front end
  output logic         free_valid,
  output logic [6:0]   free_line,
  output logic         sync_done_valid,
  output logic [2:0]   sync_done_slot,
  output logic [15:0]  sync_done_count,

  // buffer read port
  output logic         wcb_read_enable,
  output logic [6:0]   wcb_read_line,
  input  logic [511:0] wcb_read_data,
  input  logic [63:0]  wcb_read_valid,

  // configuration
  input  logic [127:0] desc_addr,
  input  logic         desc_start_toggle,
  output logic         desc_done_toggle,
  output logic [15:0]  stat_outstanding,
  input  logic         stat_epoch,

  // request channel
  output logic         req_valid,
  output logic [639:0] req_flit,
  input  logic         req_credit,

  // tags
  input  logic         tag_free_valid,
  input  logic [7:0]   tag_free,
  output logic         tag_alloc_valid,
  output logic [7:0]   tag_alloc_tag,
  output logic [7:0]   tag_alloc_window,

  // line attributes in the tag tables
  output logic         attr_write_valid,
  output logic [6:0]   attr_write_line,
  output logic [20:0]  attr_write_data,
  output logic         attr_write_half,
  output logic         attr_read_valid,
  output logic [6:0]   attr_read_line,
  output logic         attr_read_half,
  input  logic [20:0]  attr_read_data,
  input  logic         attr_read_wait,

  // counters
  output logic         issue_read_enable,
  output logic [5:0]   issue_read_address,
  output logic         issue_capture,
  output logic [7:0]   issue_window,
  output logic         issue_increment,
  input  logic [15:0]  issue_count,
  output logic         complete_read_valid,
  output logic [7:0]   complete_read_window,
  input  logic         response_idle_next,
  input  logic         complete_update_valid,
  input  logic [7:0]   complete_update_window,
  input  logic [15:0]  complete_update_count,
  input  logic         complete_update_increment
);

  // List nodes are the buffer lines, then one node per sync slot and one for the descriptor write.
  localparam logic [7:0] NODE_SYNC = 8'(BUFFER_LINES);
  localparam logic [7:0] NODE_DESC = 8'(BUFFER_LINES + SYNC_SLOTS);
  localparam int ENTRY_BITS = $clog2(PARK_ENTRIES);

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_RESERVED = 2'd1;
  localparam logic [1:0] ENTRY_PARKED = 2'd2;
  localparam logic [1:0] ENTRY_TRACKING = 2'd3;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WAITING = 2'd1;
  localparam logic [1:0] SLOT_FINISHED = 2'd2;

  function automatic logic is_request(input logic [2:0] kind);
    return kind == QK_PUT || kind == QK_GET || kind == QK_ATOMIC;
  endfunction

  // parking entries
  logic [1:0]            entry_state [PARK_ENTRIES];
  logic [7:0]            entry_window [PARK_ENTRIES];
  logic [7:0]            entry_head [PARK_ENTRIES];
  logic [7:0]            entry_tail [PARK_ENTRIES];
  logic [15:0]           entry_target [PARK_ENTRIES];
  logic [2:0]            entry_flag_slot [PARK_ENTRIES];
  logic [PARK_ENTRIES-1:0] entry_empty;
  logic [PARK_ENTRIES-1:0] entry_head_wait;
  logic [PARK_ENTRIES-1:0] entry_flag;
  logic [PARK_ENTRIES-1:0] entry_ready;
  logic [PARK_ENTRIES-1:0] entry_in_flight;
  logic [2:0]              entry_flight_count [PARK_ENTRIES];
  logic [PARK_ENTRIES-1:0] entry_tracking;
  logic [PARK_ENTRIES-1:0] entry_unknown;
  logic [1:0]              entry_age [PARK_ENTRIES];
  logic [PARK_ENTRIES-1:0] entry_strict;
  logic [7:0]              entry_strict_node [PARK_ENTRIES];
  logic [PARK_ENTRIES-1:0] entry_open;

  // list links and attribute halves
  logic [7:0]              line_next [BUFFER_LINES];
  logic [BUFFER_LINES-1:0] line_next_wait;
  logic [7:0]              sync_next [SYNC_SLOTS];
  logic [SYNC_SLOTS-1:0]   sync_next_wait;
  logic [7:0]              desc_next;
  logic                    desc_next_wait;
  logic [BUFFER_LINES-1:0] line_half;
  logic                    link_valid;
  logic [7:0]              link_node;
  logic [7:0]              link_next;
  logic                    link_wait;

  // sync slots
  logic [1:0]  slot_state [SYNC_SLOTS];
  logic [7:0]  slot_window [SYNC_SLOTS];
  logic [15:0] slot_record [SYNC_SLOTS];
  logic [SYNC_SLOTS-1:0] slot_waiting;

  // stage registers
  logic                  wake_select_valid;
  logic [ENTRY_BITS-1:0] wake_select_entry;
  logic [7:0]            wake_select_node;
  logic                  wake_select_half;
  logic                  wake_read_valid;
  logic [ENTRY_BITS-1:0] wake_read_entry;
  logic [7:0]            wake_read_node;
  logic [7:0]            wake_read_window;

  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [6:0]            node;
    logic [7:0]            window;
    logic [2:0]            kind;
    logic [13:0]           index;
    logic [1:0]            order;
    logic [1:0]            atomic;
    logic                  signal;
  } woken_t;

  localparam int WAKE_DEPTH = 3;

  woken_t                wake_queue [WAKE_DEPTH];
  logic [1:0]            wake_fill;
  logic                  wake_valid;
  logic [ENTRY_BITS-1:0] wake_entry;
  logic [6:0]            wake_node;
  logic [7:0]            wake_window;
  logic [2:0]            wake_kind;
  logic [13:0]           wake_index;
  logic [1:0]            wake_order;
  logic [1:0]            wake_atomic;
  logic                  wake_signal;

  logic                  d2_valid;
  logic [2:0]            d2_kind;
  logic [7:0]            d2_window;
  logic [6:0]            d2_line;
  logic [13:0]           d2_index;
  logic [1:0]            d2_order;
  logic [1:0]            d2_atomic;
  logic                  d2_signal;
  logic [2:0]            d2_slot;
  logic [ENTRY_BITS-1:0] d2_entry;
  logic                  d2_replayed;
  logic                  d2_reserved;
  logic                  d2_direct;

  logic                  p1_valid;
  logic [2:0]            p1_kind;
  logic [7:0]            p1_window;
  logic [6:0]            p1_line;
  logic [13:0]           p1_index;
  logic [1:0]            p1_order;
  logic [1:0]            p1_atomic;
  logic                  p1_signal;
  logic [2:0]            p1_slot;
  logic [ENTRY_BITS-1:0] p1_entry;
  logic                  p1_replayed;
  logic                  p1_reserved;
  logic                  p1_direct;

  // waiting slots
  always_comb begin
    for (int slot = 0; slot < SYNC_SLOTS; slot++) begin
      slot_waiting[slot] = slot_state[slot] == SLOT_WAITING;
    end
  end

  // queue head
  // The head joins its window's list if the window has an entry. Otherwise it goes to D1, and
  // one that may have to wait reserves an entry first. A tracking entry (empty list, kept after
  // a fenced request issued) launches the window's next fenced request at once when it is ready
  // and idle, and takes it into its list otherwise.
  logic [PARK_ENTRIES-1:0] q_entry_match;
  logic [PARK_ENTRIES-1:0] entry_reusable;
  logic [PARK_ENTRIES-1:0] entry_direct_ready;
  logic [PARK_ENTRIES-1:0] entry_leave;
  logic                    q_hit;
  logic                    q_blocked;
  logic                    q_track;
  logic                    q_direct;
  logic                    q_track_leave;
  logic [ENTRY_BITS-1:0]   q_match_entry;
  logic                    q_flagged;
  logic                    q_sync_ahead;
  logic                    q_may_park;
  logic                    q_wait;
  logic [7:0]              q_node;
  logic                    free_entry_valid;
  logic [ENTRY_BITS-1:0]   free_entry;
  logic                    q_join;
  logic                    q_launch;
  logic                    q_reserve;
  logic                    p1_hold;
  logic                    wake_launch;

  always_comb begin
    q_match_entry = '0;
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      q_entry_match[entry] = entry_state[entry] != ENTRY_FREE && entry_window[entry] == q_head_window;
      entry_tracking[entry] = entry_state[entry] == ENTRY_TRACKING;
      entry_reusable[entry] = entry_tracking[entry] && !entry_in_flight[entry];
      entry_direct_ready[entry] = entry_reusable[entry] && entry_ready[entry];
      if (q_entry_match[entry]) begin
        q_match_entry = q_match_entry | ENTRY_BITS'(entry);
      end
    end
  end

  // A free entry goes first, and else the lowest tracking entry with nothing in flight.
  always_comb begin
    free_entry = '0;
    for (int entry = PARK_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_reusable[entry]) begin
        free_entry = ENTRY_BITS'(entry);
      end
    end
    for (int entry = PARK_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_state[entry] == ENTRY_FREE) begin
        free_entry = ENTRY_BITS'(entry);
      end
    end
  end

  always_comb begin
    free_entry_valid = 1'b0;
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      free_entry_valid = free_entry_valid || entry_state[entry] == ENTRY_FREE || entry_reusable[entry];
    end
  end

  always_comb begin
    q_flagged = 1'b0;
    for (int slot = 0; slot < SYNC_SLOTS; slot++) begin
      q_flagged = q_flagged || (slot_waiting[slot] && slot_window[slot] == q_head_window);
    end
  end

  // A sync still in D2 or P1 flags its window only once it reaches a slot, so a request
  // behind it must already count as one that may park.
  assign q_sync_ahead = (d2_valid && d2_kind == QK_SYNC && d2_window == q_head_window)
                     || (p1_valid && p1_kind == QK_SYNC && p1_window == q_head_window);

  assign q_hit = |q_entry_match;
  assign q_wait = is_request(q_head_kind) && (q_head_order[1] || q_head_signal);
  assign q_may_park = is_request(q_head_kind) && (q_head_order[1] || q_head_signal || q_flagged || q_sync_ahead);

  // Any other item of a tracking window ends the tracking and waits at the head for a cycle.
  // It also waits while the entry's request is in flight, because P1 still updates the entry.
  assign q_track = |(q_entry_match & entry_tracking);
  assign q_blocked = |(q_entry_match & ~(entry_direct_ready & {PARK_ENTRIES{q_wait}}));
  assign q_direct = q_hit && !q_blocked;
  assign q_track_leave = q_track && !q_wait;

  always_comb begin
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      entry_leave[entry] = q_head_valid && !core_busy && q_track_leave && q_entry_match[entry] && !entry_in_flight[entry];
    end
  end

  always_comb begin
    if (q_head_kind == QK_SYNC) begin
      q_node = NODE_SYNC + {5'd0, q_head_slot};
    end else if (q_head_kind == QK_DESC) begin
      q_node = NODE_DESC;
    end else begin
      q_node = {1'b0, q_head_line};
    end
  end

  // A window whose wait has ended drains its list before it takes new items. A request that
  // need not wait then holds at the queue head instead of joining, so the list empties and the
  // entry ends, and the window's requests stop paying a join and a wake each, which share the
  // tag table's read port with get and atomic responses. Items that must wait, and syncs and
  // descriptor writes, still join.
  logic q_hold;

  always_comb begin
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      entry_open[entry] = entry_state[entry] == ENTRY_PARKED
                       && !entry_empty[entry]
                       && !entry_strict[entry]
                       && (entry_ready[entry]
                           || !(entry_head_wait[entry] || (entry_flag[entry] && slot_waiting[entry_flag_slot[entry]])));
    end
  end

  assign q_hold = is_request(q_head_kind) && !q_may_park && |(q_entry_match & entry_open);
  assign wake_launch = wake_valid && !p1_hold;
  assign q_join = q_head_valid && !core_busy && q_hit && !q_direct && !q_track_leave && !q_hold;
  // A direct launch needs no check for room, because its own entry counts as reusable.
  assign q_launch = q_head_valid && !core_busy && !wake_launch && !p1_hold && !q_blocked && (!q_may_park || free_entry_valid);
  assign q_reserve = q_launch && !q_hit && q_may_park;
  assign q_pop = q_join || q_launch;

  // look-ahead join
  // A fenced request right behind a launching head joins its window's list in the same cycle.
  // Its wake takes a D1 slot later, so a join that took a queue cycle of its own would leave
  // the queue a cycle behind the host for every fenced request that must wait. It does not
  // leave beside a reservation, which needs the one attribute write of the cycle.
  logic [PARK_ENTRIES-1:0] next_entry_match;
  logic                    next_join;
  logic [7:0]              join_node;
  logic                    join_wait;

  always_comb begin
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      next_entry_match[entry] = entry_state[entry] != ENTRY_FREE && entry_window[entry] == q_next_window;
    end
  end

  assign next_join = is_request(q_next_kind) && q_next_order[1] && |(next_entry_match & ~entry_direct_ready);
  assign q_pop_next = q_launch && !q_reserve && q_next_valid && next_join;
  assign join_node = q_pop_next ? {1'b0, q_next_line} : q_node;
  assign join_wait = q_pop_next || q_wait;

  // line attributes
  // Only a line that joins a list or reserves an entry can be woken, so only those are kept.
  // They are written a cycle after the line leaves the queue, into the tag table half whose write
  // port the tag write of that cycle leaves free.
  logic attr_half_next;
  logic alloc_valid_q;
  logic [7:0] alloc_tag_q;

  assign attr_half_next = tag_alloc_valid && !tag_alloc_tag[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attr_write_valid <= 1'b0;
      alloc_valid_q <= 1'b0;
    end else begin
      attr_write_valid <= ((q_join || q_reserve) && is_request(q_head_kind)) || q_pop_next;
      alloc_valid_q <= tag_alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (q_pop_next) begin
      attr_write_line <= q_next_line;
      attr_write_data <= {1'b0, q_next_atomic, q_next_order, q_next_index, q_next_kind[1:0]};
    end else begin
      attr_write_line <= q_head_line;
      attr_write_data <= {q_head_signal, q_head_atomic, q_head_order, q_head_index, q_head_kind[1:0]};
    end
    attr_write_half <= attr_half_next;
    alloc_tag_q <= tag_alloc_tag;
    if ((q_join || q_reserve) && is_request(q_head_kind)) begin
      line_half[q_head_line] <= attr_half_next;
    end
    if (q_pop_next) begin
      line_half[q_next_line] <= attr_half_next;
    end
  end

  // wake
  // The head's attributes come from the tag table, so a woken head takes a cycle to be picked,
  // one to be read and one to be loaded into a queue of three woken items. A pick and a read
  // can start every cycle. The read waits until the queue is sure to have room, while the
  // table word it reads is being written, because that read returns unknown data, and for a
  // cycle after a get or atomic response that the last attribute read held back in the
  // response path.
  // An entry is picked only with nothing of it in flight. After that, while the item being
  // read is a request and the next one in its list need not wait, the next one follows it
  // into the select register, so a list drains at one item a cycle.
  // Entries are picked in turn from the one after the last pick. A fixed order lets low entries
  // whose lists keep growing hold off a ready higher entry without bound. A turn takes one item
  // while another entry can go on, as it did before items could follow, so that the bound on a
  // parked request's wait stays, and goes on while none can.
  logic [PARK_ENTRIES-1:0] entry_eligible;
  logic                    wake_pick_valid;
  logic [ENTRY_BITS-1:0]   wake_pick;
  logic [ENTRY_BITS-1:0]   wake_last;
  logic [7:0]              wake_pick_node;
  logic                    wake_clash;
  logic                    wake_read_start;

  always_comb begin
    wake_pick = '0;
    for (int entry = PARK_ENTRIES - 1; entry >= 0; entry--) begin
      entry_eligible[entry] = entry_state[entry] == ENTRY_PARKED
                           && !entry_empty[entry]
                           && !entry_in_flight[entry]
                           && (entry_ready[entry]
                               || !(entry_head_wait[entry] || (entry_flag[entry] && slot_waiting[entry_flag_slot[entry]])));
      if (entry_eligible[entry]) begin
        wake_pick = ENTRY_BITS'(entry);
      end
    end
    for (int entry = PARK_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_eligible[entry] && ENTRY_BITS'(entry) > wake_last) begin
        wake_pick = ENTRY_BITS'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_last <= '0;
    end else if (wake_pick_valid) begin
      wake_last <= wake_pick;
    end
  end

  // The next node after the one being read, with a link still waiting to be written.
  logic [7:0] follow_node;
  logic       follow_wait;
  logic       follow_start;

  always_comb begin
    if (link_valid && link_node == wake_select_node) begin
      follow_node = link_next;
      follow_wait = link_wait;
    end else begin
      follow_node = line_next[wake_select_node[6:0]];
      follow_wait = line_next_wait[wake_select_node[6:0]];
    end
  end

  assign follow_start = wake_read_start
                     && !wake_select_node[7]
                     && entry_tail[wake_select_entry] != wake_select_node
                     && !follow_wait
                     && !entry_flag[wake_select_entry]
                     && !(|entry_eligible);
  assign wake_pick_valid = (!wake_select_valid || wake_read_start) && |entry_eligible && !follow_start;
  assign wake_pick_node = entry_head[wake_pick];
  assign wake_select_half = line_half[wake_select_node[6:0]];
  assign wake_clash = !wake_select_node[7]
                   && ((attr_write_valid && attr_write_line == wake_select_node[6:0])
                       || (alloc_valid_q && alloc_tag_q == {wake_select_half, wake_select_node[6:0]}));
  assign wake_read_start = wake_select_valid && 3'(wake_fill) + 3'(wake_read_valid) <= 3'd2 && !wake_clash
                        && !(attr_read_wait && !wake_select_node[7]);
  assign attr_read_valid = wake_read_start && !wake_select_node[7];
  assign attr_read_line = wake_select_node[6:0];
  assign attr_read_half = wake_select_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_select_valid <= 1'b0;
      wake_read_valid <= 1'b0;
      wake_fill <= '0;
    end else begin
      if (wake_pick_valid || follow_start) begin
        wake_select_valid <= 1'b1;
      end else if (wake_read_start) begin
        wake_select_valid <= 1'b0;
      end
      wake_read_valid <= wake_read_start;
      wake_fill <= wake_fill + 2'(wake_read_valid) - 2'(wake_launch);
    end
  end

  always_ff @(posedge clk) begin
    if (follow_start) begin
      wake_select_node <= follow_node;
    end else if (wake_pick_valid) begin
      wake_select_entry <= wake_pick;
      wake_select_node <= wake_pick_node;
    end
  end

  always_ff @(posedge clk) begin
    if (wake_read_start) begin
      wake_read_entry <= wake_select_entry;
      wake_read_node <= wake_select_node;
      wake_read_window <= entry_window[wake_select_entry];
    end
  end

  woken_t     wake_loaded;
  logic [1:0] wake_slot;

  always_comb begin
    wake_loaded.entry = wake_read_entry;
    wake_loaded.node = wake_read_node[6:0];
    wake_loaded.window = wake_read_window;
    wake_loaded.index = attr_read_data[15:2];
    wake_loaded.order = attr_read_data[17:16];
    wake_loaded.atomic = attr_read_data[19:18];
    wake_loaded.signal = attr_read_data[20];
    if (wake_read_node == NODE_DESC) begin
      wake_loaded.kind = QK_DESC;
    end else if (wake_read_node[7]) begin
      wake_loaded.kind = QK_SYNC;
    end else begin
      wake_loaded.kind = {1'b0, attr_read_data[1:0]};
    end
  end

  assign wake_slot = wake_fill - 2'(wake_launch);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WAKE_DEPTH; slot++) begin
      if (wake_read_valid && wake_slot == 2'(slot)) begin
        wake_queue[slot] <= wake_loaded;
      end else if (wake_launch && slot < WAKE_DEPTH - 1) begin
        wake_queue[slot] <= wake_queue[slot + 1];
      end
    end
  end

  assign wake_valid = wake_fill != 2'd0;
  assign wake_entry = wake_queue[0].entry;
  assign wake_node = wake_queue[0].node;
  assign wake_window = wake_queue[0].window;
  assign wake_kind = wake_queue[0].kind;
  assign wake_index = wake_queue[0].index;
  assign wake_order = wake_queue[0].order;
  assign wake_atomic = wake_queue[0].atomic;
  assign wake_signal = wake_queue[0].signal;

  // D1
  logic                  d1_valid;
  logic [2:0]            d1_kind;
  logic [7:0]            d1_window;
  logic [6:0]            d1_line;
  logic [13:0]           d1_index;
  logic [1:0]            d1_order;
  logic [1:0]            d1_atomic;
  logic                  d1_signal;
  logic [2:0]            d1_slot;
  logic [ENTRY_BITS-1:0] d1_entry;
  logic                  d1_desc_write;

  assign d1_valid = wake_launch || q_launch;
  assign d1_kind = wake_launch ? wake_kind : q_head_kind;
  assign d1_window = wake_launch ? wake_window : q_head_window;
  assign d1_line = wake_launch ? wake_node : q_head_line;
  assign d1_index = wake_launch ? wake_index : q_head_index;
  assign d1_order = wake_launch ? wake_order : q_head_order;
  assign d1_atomic = wake_launch ? wake_atomic : q_head_atomic;
  assign d1_signal = wake_launch ? wake_signal : q_head_signal;
  assign d1_slot = wake_launch ? wake_node[2:0] : q_head_slot;
  assign d1_entry = wake_launch ? wake_entry : (q_hit ? q_match_entry : free_entry);
  assign d1_desc_write = d1_valid && d1_kind == QK_DESC;

  // While P1 holds, D2 reads its own line and words again, because the macros keep read data
  // for one cycle only.
  logic [7:0] read_window;

  assign read_window = p1_hold ? d2_window : d1_window;
  assign wcb_read_enable = p1_hold ? d2_valid && is_request(d2_kind) : d1_valid && is_request(d1_kind);
  assign wcb_read_line = p1_hold ? d2_line : d1_line;
  assign issue_read_enable = p1_hold ? d2_valid : d1_valid;
  assign issue_read_address = read_window[7:2];

  logic         desc_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] desc_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign desc_enable = p1_hold ? d2_valid && is_request(d2_kind) : d1_valid && (is_request(d1_kind) || d1_kind == QK_DESC);

  fma_sram_sp #(
    .DEPTH (WINDOWS),
    .WIDTH (128)
  ) u_desc_addr (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (desc_enable),
    .write       (d1_desc_write),
    .address     (read_window),
    .write_data  (desc_addr),
    .read_data   (desc_read_data)
  );

  // The done toggle has no core reset, so a write finished before rst_n is never reported
  // twice. Only a reset of both domains clears it, because a write taken before a reset of
  // one domain alone still finishes afterwards.
  always_ff @(posedge clk) begin
    if (core_both_clear) begin
      desc_done_toggle <= 1'b0;
    end else if (d1_desc_write) begin
      desc_done_toggle <= desc_start_toggle;
    end
  end

  // D1 to D2 to P1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      p1_valid <= 1'b0;
    end else if (!p1_hold) begin
      d2_valid <= d1_valid;
      p1_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!p1_hold) begin
      d2_kind <= d1_kind;
      d2_window <= d1_window;
      d2_line <= d1_line;
      d2_index <= d1_index;
      d2_order <= d1_order;
      d2_atomic <= d1_atomic;
      d2_signal <= d1_signal;
      d2_slot <= d1_slot;
      d2_entry <= d1_entry;
      d2_replayed <= wake_launch;
      d2_reserved <= q_reserve;
      d2_direct <= q_launch && q_hit;
      p1_kind <= d2_kind;
      p1_window <= d2_window;
      p1_line <= d2_line;
      p1_index <= d2_index;
      p1_order <= d2_order;
      p1_atomic <= d2_atomic;
      p1_signal <= d2_signal;
      p1_slot <= d2_slot;
      p1_entry <= d2_entry;
      p1_replayed <= d2_replayed;
      p1_reserved <= d2_reserved;
      p1_direct <= d2_direct;
    end
  end

  // D2 capture of the read data
  logic         capture_enable;
  logic         capture_clk;
  logic [511:0] p1_data;
  logic [63:0]  p1_byte_valid;
  logic [11:0]  p1_node;
  logic [7:0]   p1_handle;
  logic [17:0]  p1_base;

  assign capture_enable = !p1_hold && d2_valid && is_request(d2_kind);
  assign issue_capture = !p1_hold && d2_valid;

  fma_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    p1_data <= wcb_read_data;
    p1_byte_valid <= wcb_read_valid;
    p1_node <= desc_read_data[ADDR_NODE_LSB +: 12];
    p1_handle <= desc_read_data[ADDR_HANDLE_LSB +: 8];
    p1_base <= desc_read_data[ADDR_BASE_LSB +: 18];
  end

  // P1 resources
  logic [5:0]  credit_count;
  logic        credit_in;
  logic [15:0] outstanding;
  logic        p1_is_request;
  logic        p1_is_get_atomic;

  assign p1_is_request = is_request(p1_kind);
  assign p1_is_get_atomic = p1_kind == QK_GET || p1_kind == QK_ATOMIC;
  // A sync right behind a sync that read its count waits a cycle while a forced read is waiting,
  // so that a run of syncs cannot hold that read off. Its hold is a flop set a cycle ahead,
  // because p1_hold selects the D1 read addresses.
  logic sync_hold;

  assign p1_hold = (p1_valid && p1_is_request
                    && (credit_count == 6'd0 || outstanding >= 16'(OUTSTANDING_LIMIT) || (p1_is_get_atomic && !tag_free_valid)))
                || sync_hold;

  // P1 ordering check
  logic p1_flagged;
  logic p1_fire;
  logic p1_park;
  logic p1_issue;
  logic p1_sync;
  logic p1_pop;
  logic p1_release;
  logic p1_direct_issue;
  logic p1_entry_stays;

  always_comb begin
    p1_flagged = 1'b0;
    for (int slot = 0; slot < SYNC_SLOTS; slot++) begin
      p1_flagged = p1_flagged || (slot_waiting[slot] && slot_window[slot] == p1_window);
    end
  end

  assign p1_fire = p1_valid && !p1_hold;
  assign p1_park = p1_fire && p1_reserved && (p1_order[1] || p1_signal || p1_flagged);
  assign p1_issue = p1_fire && p1_is_request && !p1_park;
  assign p1_sync = p1_fire && p1_kind == QK_SYNC;
  assign p1_pop = p1_fire && p1_replayed;
  assign p1_release = p1_fire && p1_reserved && !p1_park;
  assign p1_direct_issue = p1_fire && p1_direct;

  // Only a request that reserved an entry may park, so any other must find its window free
  // to issue, unless its window's tracking entry launched it.
  always_ff @(posedge clk) begin
    if (rst_n && p1_fire && p1_is_request && !p1_reserved && !p1_replayed && !p1_direct) begin
      assert (!(p1_order[1] || p1_signal || p1_flagged));
    end
  end

  // tracking rules
  // Nothing of a window passes its tracking entry, so the entry's target stays the window's
  // issue count plus one. A reservation takes a free entry or an idle tracking one.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
        if (entry_tracking[entry]) begin
          assert (entry_empty[entry]);
        end
        if (p1_fire && entry_tracking[entry] && entry_window[entry] == p1_window) begin
          assert (p1_direct && p1_entry == ENTRY_BITS'(entry) && entry_ready[entry]);
        end
      end
      if (q_reserve) begin
        assert (entry_state[free_entry] == ENTRY_FREE || entry_reusable[free_entry]);
      end
      if (q_launch && q_hit) begin
        assert (q_wait && entry_ready[q_match_entry] && !entry_in_flight[q_match_entry]);
      end
    end
  end

  // list updates
  logic [PARK_ENTRIES-1:0] entry_insert;
  logic [PARK_ENTRIES-1:0] entry_pop;
  logic [PARK_ENTRIES-1:0] entry_append;
  logic [PARK_ENTRIES-1:0] entry_release;
  logic [PARK_ENTRIES-1:0] entry_single;
  logic [7:0]              pop_head;
  logic [7:0]              pop_next;
  logic                    pop_next_wait;
  logic [7:0]              insert_node;
  logic                    insert_on_append;

  always_comb begin
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      entry_insert[entry] = p1_park && p1_entry == ENTRY_BITS'(entry);
      entry_pop[entry] = p1_pop && p1_entry == ENTRY_BITS'(entry);
      entry_release[entry] = (p1_release || p1_direct_issue) && p1_entry == ENTRY_BITS'(entry);
      entry_append[entry] = (q_join && q_entry_match[entry]) || (q_pop_next && next_entry_match[entry]);
      entry_single[entry] = !entry_empty[entry] && entry_head[entry] == entry_tail[entry];
    end
  end

  assign pop_head = entry_head[p1_entry];
  always_comb begin
    if (link_valid && link_node == pop_head) begin
      pop_next = link_next;
      pop_next_wait = link_wait;
    end else if (pop_head == NODE_DESC) begin
      pop_next = desc_next;
      pop_next_wait = desc_next_wait;
    end else if (pop_head[7]) begin
      pop_next = sync_next[pop_head[2:0]];
      pop_next_wait = sync_next_wait[pop_head[2:0]];
    end else begin
      pop_next = line_next[pop_head[6:0]];
      pop_next_wait = line_next_wait[pop_head[6:0]];
    end
  end
  assign insert_node = {1'b0, p1_line};
  assign insert_on_append = entry_empty[p1_entry] && entry_append[p1_entry];
  assign p1_entry_stays = !entry_empty[p1_entry] || entry_append[p1_entry];

  // A parking request goes to the head of its list, ahead of anything that joined while it
  // was in flight. A join links behind the tail unless the list is empty or just emptied.
  // That link is written a cycle late to keep the queue head path short, and a pop of the old
  // tail in that cycle takes the pending link instead of the array.
  logic       append_links_tail;
  logic [7:0] append_tail;

  always_comb begin
    append_tail = '0;
    append_links_tail = 1'b0;
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      if (entry_append[entry]) begin
        append_tail = append_tail | entry_tail[entry];
        append_links_tail = !entry_empty[entry] && !(entry_pop[entry] && entry_single[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= append_links_tail;
    end
  end

  always_ff @(posedge clk) begin
    link_node <= append_tail;
    link_next <= join_node;
    link_wait <= join_wait;
  end

  always_ff @(posedge clk) begin
    if (p1_park) begin
      line_next[p1_line] <= insert_on_append ? join_node : entry_head[p1_entry];
      line_next_wait[p1_line] <= insert_on_append ? join_wait : entry_head_wait[p1_entry];
    end
    if (link_valid && link_node == NODE_DESC) begin
      desc_next <= link_next;
      desc_next_wait <= link_wait;
    end else if (link_valid && link_node[7]) begin
      sync_next[link_node[2:0]] <= link_next;
      sync_next_wait[link_node[2:0]] <= link_wait;
    end else if (link_valid) begin
      line_next[link_node[6:0]] <= link_next;
      line_next_wait[link_node[6:0]] <= link_wait;
    end
  end

  // last node of each list that waits again
  // A sync, or a request that waits for its own reason, can stop its list once more after it
  // leaves. The entry keeps the last such node that joined, and forgets it when that node
  // leaves P1, since the list behind it then holds nothing that waits.
  logic join_strict;

  assign join_strict = join_wait || (!q_pop_next && q_head_kind == QK_SYNC);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_strict <= '0;
    end else begin
      for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
        if (q_reserve && free_entry == ENTRY_BITS'(entry)) begin
          entry_strict[entry] <= 1'b0;
        end else if (entry_append[entry] && join_strict) begin
          entry_strict[entry] <= 1'b1;
        end else if (entry_pop[entry] && pop_head == entry_strict_node[entry]) begin
          entry_strict[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      if (entry_append[entry] && join_strict) begin
        entry_strict_node[entry] <= join_node;
      end
    end
  end

  // items in flight
  // An entry has at most seven items between the select register and P1. The in-flight bit
  // is a flop of its own because it feeds the wake pick.
  logic [2:0] flight_count_next [PARK_ENTRIES];

  always_comb begin
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      if (q_reserve && free_entry == ENTRY_BITS'(entry)) begin
        flight_count_next[entry] = 3'd1;
      end else if (entry_insert[entry] || entry_release[entry]) begin
        flight_count_next[entry] = '0;
      end else begin
        flight_count_next[entry] = entry_flight_count[entry]
                                 + 3'(wake_pick_valid && wake_pick == ENTRY_BITS'(entry))
                                 + 3'(follow_start && wake_select_entry == ENTRY_BITS'(entry))
                                 + 3'(q_launch && q_hit && q_entry_match[entry])
                                 - 3'(entry_pop[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      if (!rst_n) begin
        entry_flight_count[entry] <= '0;
        entry_in_flight[entry] <= 1'b0;
      end else begin
        entry_flight_count[entry] <= flight_count_next[entry];
        entry_in_flight[entry] <= flight_count_next[entry] != 3'd0;
      end
    end
  end

  // entry state
  logic [PARK_ENTRIES-1:0] entry_update;

  always_comb begin
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      entry_update[entry] = complete_update_valid && complete_update_window == entry_window[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
        entry_state[entry] <= ENTRY_FREE;
      end
      entry_flag <= '0;
    end else begin
      for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
        if ((entry_state[entry] == ENTRY_PARKED || entry_tracking[entry])
            && entry_update[entry]
            && complete_update_count == entry_target[entry]) begin
          entry_ready[entry] <= 1'b1;
        end
        if (entry_flag[entry] && !slot_waiting[entry_flag_slot[entry]]) begin
          entry_flag[entry] <= 1'b0;
        end
        if (entry_leave[entry]) begin
          entry_state[entry] <= ENTRY_FREE;
        end

        if (q_reserve && free_entry == ENTRY_BITS'(entry)) begin
          entry_state[entry] <= ENTRY_RESERVED;
          entry_window[entry] <= q_head_window;
          entry_empty[entry] <= 1'b1;
          entry_flag[entry] <= 1'b0;
          entry_head_wait[entry] <= 1'b0;
        end

        if (entry_insert[entry]) begin
          entry_state[entry] <= ENTRY_PARKED;
          entry_target[entry] <= issue_count;
          entry_ready[entry] <= 1'b0;
          entry_head[entry] <= insert_node;
          entry_head_wait[entry] <= 1'b1;
          entry_empty[entry] <= 1'b0;
          if (entry_append[entry]) begin
            entry_tail[entry] <= join_node;
          end else if (entry_empty[entry]) begin
            entry_tail[entry] <= insert_node;
          end
        end else if (entry_release[entry]) begin
          if (p1_entry_stays) begin
            entry_state[entry] <= ENTRY_PARKED;
          end else begin
            entry_state[entry] <= p1_direct ? ENTRY_TRACKING : ENTRY_FREE;
          end
          entry_target[entry] <= issue_count + 16'd1;
          entry_ready[entry] <= 1'b0;
          if (entry_append[entry]) begin
            entry_tail[entry] <= join_node;
            if (entry_empty[entry]) begin
              entry_head[entry] <= join_node;
              entry_head_wait[entry] <= join_wait;
              entry_empty[entry] <= 1'b0;
            end
          end
        end else if (entry_pop[entry]) begin
          if (p1_issue) begin
            entry_target[entry] <= issue_count + 16'd1;
            entry_ready[entry] <= 1'b0;
          end
          if (p1_sync) begin
            entry_flag[entry] <= 1'b1;
            entry_flag_slot[entry] <= p1_slot;
          end
          if (entry_single[entry]) begin
            if (entry_append[entry]) begin
              entry_head[entry] <= join_node;
              entry_tail[entry] <= join_node;
              entry_head_wait[entry] <= join_wait;
            end else begin
              entry_state[entry] <= p1_issue && p1_order[1] ? ENTRY_TRACKING : ENTRY_FREE;
              entry_empty[entry] <= 1'b1;
            end
          end else begin
            entry_head[entry] <= pop_next;
            entry_head_wait[entry] <= pop_next_wait;
            if (entry_append[entry]) begin
              entry_tail[entry] <= join_node;
            end
          end
        end else if (entry_append[entry]) begin
          entry_tail[entry] <= join_node;
          if (entry_tracking[entry]) begin
            entry_state[entry] <= ENTRY_PARKED;
          end
          if (entry_empty[entry]) begin
            entry_head[entry] <= join_node;
            entry_head_wait[entry] <= join_wait;
            entry_empty[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // sync slots
  logic [SYNC_SLOTS-1:0] slot_finished;
  logic [2:0]            report_slot;

  always_comb begin
    report_slot = '0;
    for (int slot = SYNC_SLOTS - 1; slot >= 0; slot--) begin
      slot_finished[slot] = slot_state[slot] == SLOT_FINISHED;
      if (slot_finished[slot]) begin
        report_slot = 3'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SYNC_SLOTS; slot++) begin
        slot_state[slot] <= SLOT_FREE;
      end
      sync_done_valid <= 1'b0;
    end else begin
      sync_done_valid <= |slot_finished;
      for (int slot = 0; slot < SYNC_SLOTS; slot++) begin
        if (slot_state[slot] == SLOT_WAITING
            && complete_update_valid
            && complete_update_window == slot_window[slot]
            && complete_update_count == slot_record[slot]) begin
          slot_state[slot] <= SLOT_FINISHED;
        end
        if (slot_finished[slot] && report_slot == 3'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end
        if (p1_sync && p1_slot == 3'(slot)) begin
          slot_state[slot] <= SLOT_WAITING;
          slot_window[slot] <= p1_window;
          slot_record[slot] <= issue_count;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sync_done_slot <= report_slot;
    sync_done_count <= slot_record[report_slot];
  end

  // completion reads
  // A new parker does not read its count. Its entry is marked until the next completion update
  // of its window, and only a window with nothing in flight gets none. A marked entry reads in
  // a cycle that the response path would leave idle, or is forced once its mark has seen three
  // wraps of the read timer (129 to 192 cycles). A sync at P1 reads at once and goes first.
  logic [5:0]              read_timer;
  logic [PARK_ENTRIES-1:0] entry_mark;
  logic [PARK_ENTRIES-1:0] entry_forced;
  logic [PARK_ENTRIES-1:0] entry_read_ready;
  logic [ENTRY_BITS-1:0]   read_entry;
  logic                    read_from_entry;

  always_comb begin
    read_entry = '0;
    for (int entry = PARK_ENTRIES - 1; entry >= 0; entry--) begin
      entry_mark[entry] = entry_insert[entry] || (p1_release && p1_entry_stays && p1_entry == ENTRY_BITS'(entry));
      entry_forced[entry] = entry_unknown[entry] && entry_age[entry] == 2'd3;
      entry_read_ready[entry] = entry_unknown[entry] && (response_idle_next || entry_age[entry] == 2'd3);
      if (entry_read_ready[entry]) begin
        read_entry = ENTRY_BITS'(entry);
      end
    end
  end

  assign read_from_entry = !p1_sync && |entry_read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_timer <= '0;
      entry_unknown <= '0;
      sync_hold <= 1'b0;
      complete_read_valid <= 1'b0;
    end else begin
      read_timer <= read_timer + 6'd1;
      for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
        if (entry_mark[entry]) begin
          entry_unknown[entry] <= 1'b1;
        end else if (entry_update[entry]
                     || (read_from_entry && read_entry == ENTRY_BITS'(entry))
                     || (q_reserve && free_entry == ENTRY_BITS'(entry))
                     || (entry_pop[entry] && entry_single[entry] && !entry_append[entry])) begin
          entry_unknown[entry] <= 1'b0;
        end
      end
      sync_hold <= p1_sync && |entry_forced && d2_valid && d2_kind == QK_SYNC;
      complete_read_valid <= p1_sync || read_from_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      if (entry_mark[entry]) begin
        entry_age[entry] <= '0;
      end else if (entry_unknown[entry] && &read_timer && entry_age[entry] != 2'd3) begin
        entry_age[entry] <= entry_age[entry] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    complete_read_window <= p1_sync ? p1_window : entry_window[read_entry];
  end

  // credits, outstanding, freed lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= '0;
      outstanding <= '0;
      free_valid <= 1'b0;
    end else begin
      credit_in <= req_credit;
      credit_count <= credit_count + {5'd0, credit_in} - {5'd0, p1_issue};
      outstanding <= outstanding + {15'd0, p1_issue} - {15'd0, complete_update_valid && complete_update_increment};
      free_valid <= p1_issue;
    end
  end

  always_ff @(posedge clk) begin
    free_line <= p1_line;
  end

  assign stat_outstanding = outstanding;
  assign issue_window = p1_window;
  assign issue_increment = p1_issue;
  assign tag_alloc_valid = p1_issue && p1_is_get_atomic;
  assign tag_alloc_tag = tag_free;
  assign tag_alloc_window = p1_window;

  // header and payload
  logic [3:0]   opcode;
  logic [511:0] payload;
  logic [127:0] header;

  always_comb begin
    case (p1_kind)
      QK_GET: opcode = HDR_GET;
      QK_ATOMIC: begin
        case (p1_atomic)
          2'd1: opcode = HDR_SWAP;
          2'd2: opcode = HDR_COMPARE_SWAP;
          default: opcode = HDR_FETCH_ADD;
        endcase
      end
      default: opcode = HDR_PUT;
    endcase
  end

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      payload[byte_index*8 +: 8] = p1_byte_valid[byte_index] ? p1_data[byte_index*8 +: 8] : 8'd0;
    end
  end

  always_comb begin
    header = '0;
    header[HDR_OPCODE_LSB +: 4] = opcode;
    header[HDR_ADAPTIVE] = p1_order == ORDER_RELAXED;
    header[HDR_EPOCH] = stat_epoch;
    header[HDR_REFERENCE_LSB +: 8] = p1_is_get_atomic ? tag_free : p1_window;
    header[HDR_NODE_LSB +: 12] = p1_node;
    header[HDR_HANDLE_LSB +: 8] = p1_handle;
    header[HDR_OFFSET_LSB +: 18] = p1_base + {4'd0, p1_index};
    header[HDR_OPERATION_LSB +: 64] = p1_kind == QK_PUT ? p1_byte_valid : payload[63:0];
  end

  // P2 flit register
  logic flit_clk;

  fma_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (p1_issue),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    req_flit <= {payload, header};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= p1_issue;
    end
  end

endmodule
