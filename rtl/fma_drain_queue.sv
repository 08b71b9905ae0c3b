// Drain queue of closed lines, gets, atomics and sync and descriptor markers

module fma_drain_queue
  import fma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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
  input  logic        q_pop
);

  // Every buffer line, every sync slot and one descriptor write can be queued at once
  // (137 entries). The depth is rounded up to 144 behind the head register.
  localparam int DEPTH = 144;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int WIDTH = 3 + 8 + 7 + 14 + 2 + 2;

  // A sync has no buffer line, so its slot travels in the line field.
  logic [6:0]       push_line_or_slot;
  logic [WIDTH-1:0] push_entry;

  assign push_line_or_slot = (queue_push_kind == QK_SYNC) ? {4'd0, queue_push_slot} : queue_push_line;
  assign push_entry = {queue_push_kind, queue_push_window, push_line_or_slot, queue_push_index, queue_push_order, queue_push_atomic};

  // storage

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    head_free;
  logic                    bypass;
  logic                    store_push;
  logic                    load_head;

  assign head_free = !q_head_valid || q_pop;
  assign bypass = head_free && stored == '0 && queue_push_valid;
  assign store_push = queue_push_valid && !bypass;
  assign load_head = head_free && stored != '0;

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

  always_ff @(posedge clk) begin
    if (store_push) begin
      storage[write_pointer] <= push_entry;
    end
  end

  // head register

  logic [WIDTH-1:0] head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_head_valid <= 1'b0;
    end else if (head_free) begin
      q_head_valid <= load_head || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_entry <= storage[read_pointer];
    end else if (bypass) begin
      head_entry <= push_entry;
    end
  end

  assign {q_head_kind, q_head_window, q_head_line, q_head_index, q_head_order, q_head_atomic} = head_entry;
  assign q_head_slot = q_head_line[2:0];
  assign q_head_signal = 1'b0;

endmodule
