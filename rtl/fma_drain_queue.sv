// Drain queue of closed lines, gets, atomics and sync and descriptor markers

module fma_drain_queue
  import fma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // I3 push
  input  logic        queue_push_valid,
  input  logic [2:0]  queue_push_kind,
  input  logic [7:0]  queue_push_window,
  input  logic [6:0]  queue_push_line,
  input  logic [13:0] queue_push_index,
  input  logic [1:0]  queue_push_order,
  input  logic [1:0]  queue_push_atomic,
  input  logic [2:0]  queue_push_slot,

  // head, to D1
  output logic        q_head_valid,
  output logic [2:0]  q_head_kind,
  output logic [7:0]  q_head_window,
  output logic [6:0]  q_head_line,
  output logic [13:0] q_head_index,
  output logic [1:0]  q_head_order,
  output logic [1:0]  q_head_atomic,
  output logic        q_head_signal,
  output logic [2:0]  q_head_slot,
  input  logic        q_pop,

  // the item behind the head, which may leave with it
  output logic        q_next_valid,
  output logic [2:0]  q_next_kind,
  output logic [7:0]  q_next_window,
  output logic [6:0]  q_next_line,
  output logic [13:0] q_next_index,
  output logic [1:0]  q_next_order,
  output logic [1:0]  q_next_atomic,
  input  logic        q_pop_next
);

  // Every buffer line, every sync slot and one descriptor write can be queued at once
  // (137 entries). The depth is rounded up to 144 behind the head register.
  localparam int DEPTH = 144;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int WIDTH = 3 + 8 + 7 + 14 + 2;

  // Stored entry type, the kind and the atomic function in three bits
  localparam logic [2:0] TYPE_PUT = 3'd0;
  localparam logic [2:0] TYPE_GET = 3'd1;
  localparam logic [2:0] TYPE_ATOMIC = 3'd2;
  localparam logic [2:0] TYPE_SYNC = 3'd5;
  localparam logic [2:0] TYPE_DESC = 3'd6;

  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  window;
    logic [6:0]  line;
    logic [13:0] index;
    logic [1:0]  order;
    logic [1:0]  atomic;
  } head_t;

  function automatic logic [WIDTH-1:0] pack_entry(input logic [2:0] kind, input logic [7:0] window, input logic [6:0] line, input logic [2:0] slot, input logic [13:0] index, input logic [1:0] order, input logic [1:0] atomic);
    logic [2:0] entry_type;
    logic [6:0] line_or_slot;
    case (kind)
      QK_GET: entry_type = TYPE_GET;
      QK_ATOMIC: entry_type = TYPE_ATOMIC + {1'b0, atomic};
      QK_SYNC: entry_type = TYPE_SYNC;
      QK_DESC: entry_type = TYPE_DESC;
      default: entry_type = TYPE_PUT;
    endcase
    // a sync has no buffer line, so its slot travels in the line field
    line_or_slot = (kind == QK_SYNC) ? {4'd0, slot} : line;
    return {entry_type, window, line_or_slot, index, order};
  endfunction

  function automatic head_t unpack_entry(input logic [WIDTH-1:0] entry);
    head_t head;
    logic [2:0] entry_type;
    {entry_type, head.window, head.line, head.index, head.order} = entry;
    head.atomic = '0;
    case (entry_type)
      TYPE_GET: head.kind = QK_GET;
      TYPE_SYNC: head.kind = QK_SYNC;
      TYPE_DESC: head.kind = QK_DESC;
      TYPE_PUT: head.kind = QK_PUT;
      default: begin
        head.kind = QK_ATOMIC;
        head.atomic = 2'(entry_type - TYPE_ATOMIC);
      end
    endcase
    return head;
  endfunction

  logic [WIDTH-1:0] push_entry;

  assign push_entry = pack_entry(queue_push_kind, queue_push_window, queue_push_line, queue_push_slot, queue_push_index, queue_push_order, queue_push_atomic);

  // storage

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    head_keep;
  logic                    next_keep;
  logic                    take;
  logic                    bypass;
  logic                    store_push;
  logic                    load_head;

  // The head and the next register hold the two oldest items. Whatever is left of them after
  // this cycle's pops moves to the front, and one more item comes from storage, or straight
  // from I3 while storage is empty.
  assign head_keep = q_head_valid && !q_pop;
  assign next_keep = q_next_valid && !q_pop_next;
  assign take = !(head_keep && next_keep);
  assign bypass = take && stored == '0 && queue_push_valid;
  assign store_push = queue_push_valid && !bypass;
  assign load_head = take && stored != '0;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= advance(write_pointer);
      end
      if (load_head) begin
        read_pointer <= advance(read_pointer);
      end
      stored <= stored + {{POINTER_BITS{1'b0}}, store_push} - {{POINTER_BITS{1'b0}}, load_head};
    end
  end

  // entries, each behind its own clock gate
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_clock;
    logic [WIDTH-1:0] entry;

    fma_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_push && write_pointer == POINTER_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      entry <= push_entry;
    end

    assign storage[slot] = entry;
  end

  // The read is an AND-OR over the slots, so a pointer past the last slot reads zero
  // in simulation and in the netlist alike.
  logic [WIDTH-1:0] read_entry;

  always_comb begin
    read_entry = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      read_entry = read_entry | ((read_pointer == POINTER_BITS'(slot)) ? storage[slot] : '0);
    end
  end

  // head and next registers
  head_t head;
  head_t follow;
  head_t incoming;

  assign incoming = load_head ? unpack_entry(read_entry) : unpack_entry(push_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_head_valid <= 1'b0;
      q_next_valid <= 1'b0;
    end else begin
      q_head_valid <= head_keep || next_keep || load_head || bypass;
      q_next_valid <= (head_keep && next_keep) || ((head_keep || next_keep) && (load_head || bypass));
    end
  end

  always_ff @(posedge clk) begin
    if (!head_keep && (next_keep || load_head || bypass)) begin
      head <= next_keep ? follow : incoming;
    end
    if (head_keep != next_keep) begin
      follow <= incoming;
    end
  end

  assign q_head_kind = head.kind;
  assign q_head_window = head.window;
  assign q_head_line = head.line;
  assign q_head_index = head.index;
  assign q_head_order = head.order;
  assign q_head_atomic = head.atomic;
  assign q_head_slot = head.line[2:0];
  assign q_head_signal = 1'b0;

  assign q_next_kind = follow.kind;
  assign q_next_window = follow.window;
  assign q_next_line = follow.line;
  assign q_next_index = follow.index;
  assign q_next_order = follow.order;
  assign q_next_atomic = follow.atomic;

endmodule
