// Open-line tracker, stage I2 of the write pipeline.
// Every put beat is compared in one cycle against the window and line index of every
// open line. A hit merges into its line, and a miss takes a free buffer line and an
// entry, closing the least recently written line when all entries are in use. Lines
// also close when full, when idle, and when a sync, descriptor write, get or atomic of
// their window flushes them, one line a cycle while the item waits in I2.

module fma_line_tracker
  import fma_pkg::*;
#(
  parameter int OPEN_LINES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  cfg_idle_cycles,

  // I2 register
  input  logic         i2_valid,
  input  logic [2:0]   i2_kind,
  input  logic [7:0]   i2_window,
  input  logic [13:0]  i2_index,
  input  logic [1:0]   i2_order,
  input  logic [1:0]   i2_atomic,
  input  logic [2:0]   i2_slot,
  input  logic         i2_full,
  input  logic [511:0] i2_data,
  input  logic [63:0]  i2_strobe,
  output logic         i2_accept,

  // lines given back by the drain
  input  logic         free_valid,
  input  logic [6:0]   free_line,

  // I3 buffer write
  output logic         wcb_write_valid,
  output logic [6:0]   wcb_write_line,
  output logic         wcb_write_alloc,
  output logic [511:0] wcb_write_data,
  output logic [63:0]  wcb_write_strobe,

  // I3 queue push
  output logic         queue_push_valid,
  output logic [2:0]   queue_push_kind,
  output logic [7:0]   queue_push_window,
  output logic [6:0]   queue_push_line,
  output logic [13:0]  queue_push_index,
  output logic [1:0]   queue_push_order,
  output logic [1:0]   queue_push_atomic,
  output logic [2:0]   queue_push_slot
);

  localparam int LINES = OPEN_LINES;
  localparam int PAIRS = LINES * (LINES - 1) / 2;

  // lowest set bit, log-depth prefix
  function automatic logic [LINES-1:0] lowest_entry(input logic [LINES-1:0] vector);
    logic [LINES-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < LINES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  function automatic logic [BUFFER_LINES-1:0] lowest_line(input logic [BUFFER_LINES-1:0] vector);
    logic [BUFFER_LINES-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < BUFFER_LINES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  // position of the pair (first, second), first < second, in the age matrix
  function automatic int pair_index(input int first, input int second);
    return first * (2 * LINES - first - 1) / 2 + second - first - 1;
  endfunction

  // open-line entries
  logic [LINES-1:0] open_valid;
  logic [7:0]       open_window [LINES];
  logic [13:0]      open_index [LINES];
  logic [6:0]       open_buffer [LINES];
  logic [1:0]       open_order [LINES];
  logic [63:0]      open_mask [LINES];
  logic [LINES-1:0] idle_once;
  logic [LINES-1:0] idle_twice;

  // Bit pair_index(i, j) is set when entry i was written before entry j. Every write
  // makes its entry the youngest, so the open entries stay in a total order. The
  // matrix takes each write a cycle late, from last_write, to keep the match off its
  // 500 flops.
  logic [PAIRS-1:0] written_before;
  logic [LINES-1:0] last_write;

  // free buffer lines
  logic [BUFFER_LINES-1:0] free_map;
  logic                    spare_valid;
  logic [6:0]              spare_line;
  logic                    returned_valid;
  logic [6:0]              returned_line;

  // idle close
  logic [15:0]      idle_count;
  logic             idle_tick;
  logic [LINES-1:0] idle_pick;
  logic             idle_stall;

  // match against every entry

  logic [LINES-1:0] window_match;
  logic [LINES-1:0] line_hit;
  logic [LINES-1:0] line_fills;
  logic [LINES-1:0] expired;

  always_comb begin
    for (int e = 0; e < LINES; e++) begin
      window_match[e] = open_valid[e] && open_window[e] == i2_window;
      line_hit[e] = open_valid[e] && open_window[e] == i2_window && open_index[e] == i2_index;
      line_fills[e] = &(open_mask[e] | i2_strobe);
      expired[e] = open_valid[e] && idle_twice[e];
    end
  end

  // victim, free entry and first window line

  logic [LINES-1:0] victim;
  logic [LINES-1:0] first_free;
  logic [LINES-1:0] window_first;
  logic             any_free;
  logic             any_window;
  logic             any_hit;
  logic             hit_fills;

  // The entry written last cycle is younger than all others whatever the matrix says.
  always_comb begin
    for (int e = 0; e < LINES; e++) begin
      victim[e] = !last_write[e];
      for (int other = 0; other < LINES; other++) begin
        if (other < e) begin
          victim[e] = victim[e] && (!written_before[pair_index(other, e)] || last_write[other]);
        end else if (other > e) begin
          victim[e] = victim[e] && (written_before[pair_index(e, other)] || last_write[other]);
        end
      end
    end
  end

  assign first_free = lowest_entry(~open_valid);
  assign window_first = lowest_entry(window_match);
  assign any_free = !(&open_valid);
  assign any_window = |window_match;
  assign any_hit = |line_hit;
  assign hit_fills = |(line_hit & line_fills);

  // decision

  logic is_put;
  logic is_operand;
  logic keeps_order;
  logic put_miss;
  logic ordered_miss;
  logic plain_miss;
  logic go;
  logic flush_first;
  logic flushing;
  logic merging;
  logic merge_closes;
  logic reusing;
  logic opening;
  logic evicting;
  logic new_push;
  logic takes_spare;
  logic writes_buffer;

  assign is_put = i2_kind == QK_PUT;
  assign is_operand = i2_kind == QK_GET || i2_kind == QK_ATOMIC;
  assign keeps_order = i2_order != ORDER_RELAXED;
  assign put_miss = is_put && !any_hit;
  assign ordered_miss = put_miss && keeps_order && any_window;
  assign plain_miss = put_miss && !ordered_miss;

  // Every item waits while no buffer line is free, merges included, so that the
  // stall comes from a flop.
  assign go = i2_valid && !idle_stall && spare_valid;

  // Markers, gets and atomics flush their window first. In an ordered window a full
  // line that misses closes the window's line first, and goes itself next cycle.
  assign flush_first = any_window && (!is_put || (ordered_miss && i2_full));

  assign i2_accept = go && !flush_first;
  assign flushing = go && flush_first;
  assign merging = i2_accept && is_put && any_hit;
  assign merge_closes = merging && hit_fills;
  assign reusing = i2_accept && ordered_miss;
  assign opening = i2_accept && plain_miss && !i2_full;
  assign evicting = opening && !any_free;
  assign new_push = i2_accept && (!is_put || (plain_miss && i2_full));
  assign takes_spare = i2_accept && (is_operand || put_miss);
  assign writes_buffer = i2_accept && (is_put || is_operand);

  // entry vectors

  logic [LINES-1:0] early_pick;
  logic [LINES-1:0] late_pick;
  logic [LINES-1:0] close_vector;
  logic [LINES-1:0] alloc_vector;
  logic [LINES-1:0] merge_vector;
  logic [LINES-1:0] write_vector;
  logic             closes_early;
  logic             closes_late;
  logic             entry_push;
  logic             early_fields;

  // Idle closes and evictions pick from flops, the rest from the match. The push
  // fields go by the item's shape, which is known well before the accept.
  assign early_pick = idle_stall ? (idle_pick & expired) : victim;
  assign late_pick = (is_put && any_hit) ? line_hit : window_first;
  assign closes_early = idle_stall || evicting;
  assign closes_late = flushing || merge_closes || reusing;
  assign entry_push = closes_late || evicting || (idle_stall && |(idle_pick & expired));
  assign early_fields = idle_stall || (plain_miss && !i2_full && !any_free);

  always_comb begin
    close_vector = '0;
    if (closes_early) begin
      close_vector = early_pick;
    end else if (closes_late) begin
      close_vector = late_pick;
    end
  end

  always_comb begin
    alloc_vector = '0;
    if (reusing) begin
      alloc_vector = window_first;
    end else if (opening) begin
      alloc_vector = any_free ? first_free : victim;
    end
  end

  assign merge_vector = (merging && !hit_fills) ? line_hit : '0;
  assign write_vector = alloc_vector | merge_vector;

  // fields of the closing entry

  logic [6:0]  early_buffer;
  logic [13:0] early_index;
  logic [7:0]  early_window;
  logic [1:0]  early_order;
  logic [6:0]  hit_buffer;
  logic [6:0]  first_buffer;
  logic [13:0] first_index;
  logic [1:0]  first_order;

  always_comb begin
    early_buffer = '0;
    early_index = '0;
    early_window = '0;
    early_order = '0;
    hit_buffer = '0;
    first_buffer = '0;
    first_index = '0;
    first_order = '0;
    for (int e = 0; e < LINES; e++) begin
      early_buffer = early_buffer | (early_pick[e] ? open_buffer[e] : '0);
      early_index = early_index | (early_pick[e] ? open_index[e] : '0);
      early_window = early_window | (early_pick[e] ? open_window[e] : '0);
      early_order = early_order | (early_pick[e] ? open_order[e] : '0);
      hit_buffer = hit_buffer | (line_hit[e] ? open_buffer[e] : '0);
      first_buffer = first_buffer | (window_first[e] ? open_buffer[e] : '0);
      first_index = first_index | (window_first[e] ? open_index[e] : '0);
      first_order = first_order | (window_first[e] ? open_order[e] : '0);
    end
  end

  // entry state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= '0;
    end else begin
      open_valid <= (open_valid & ~close_vector) | alloc_vector;
    end
  end

  // entry fields and masks, gated per entry
  for (genvar entry = 0; entry < LINES; entry++) begin : g_entry
    logic        field_clock;
    logic        mask_clock;
    logic [7:0]  window;
    logic [13:0] index;
    logic [6:0]  buffer;
    logic [1:0]  order;
    logic [63:0] mask;

    fma_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (alloc_vector[entry]),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    fma_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (write_vector[entry]),
      .test_enable (scan_en),
      .gated_clk   (mask_clock)
    );

    always_ff @(posedge field_clock) begin
      window <= i2_window;
      index <= i2_index;
      buffer <= spare_line;
      order <= i2_order;
    end

    // An enabled entry that hits merges, any other enabled entry is allocated.
    always_ff @(posedge mask_clock) begin
      mask <= i2_strobe | (line_hit[entry] ? mask : '0);
    end

    assign open_window[entry] = window;
    assign open_index[entry] = index;
    assign open_buffer[entry] = buffer;
    assign open_order[entry] = order;
    assign open_mask[entry] = mask;
  end

  // idle ticks since the last write
  always_ff @(posedge clk) begin
    for (int e = 0; e < LINES; e++) begin
      if (write_vector[e]) begin
        idle_once[e] <= 1'b0;
        idle_twice[e] <= 1'b0;
      end else if (idle_tick) begin
        idle_once[e] <= 1'b1;
        idle_twice[e] <= idle_once[e];
      end
    end
  end

  // age matrix

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= '0;
    end else begin
      last_write <= write_vector;
    end
  end

  // The matrix has no reset. The victim is used only while every entry is open, and
  // by then every entry has been written since the reset, which sets all its pairs.
  always_ff @(posedge clk) begin
    for (int first = 0; first < LINES; first++) begin
      for (int second = first + 1; second < LINES; second++) begin
        if (last_write[first]) begin
          written_before[pair_index(first, second)] <= 1'b0;
        end else if (last_write[second]) begin
          written_before[pair_index(first, second)] <= 1'b1;
        end
      end
    end
  end

  // free list

  // The spare is picked from the map alone, so a returned line joins the map, or
  // becomes the spare when the map is empty, and stays off the 128-bit pick.
  logic [BUFFER_LINES-1:0] map_first;
  logic [6:0]              map_first_line;
  logic                    map_empty;
  logic                    refill_spare;
  logic [BUFFER_LINES-1:0] returned_bit;

  assign map_first = lowest_line(free_map);
  assign map_empty = !(|free_map);
  assign refill_spare = !spare_valid || takes_spare;

  always_comb begin
    map_first_line = '0;
    for (int line = 0; line < BUFFER_LINES; line++) begin
      map_first_line = map_first_line | (map_first[line] ? 7'(line) : 7'd0);
    end
  end

  always_comb begin
    returned_bit = '0;
    if (returned_valid) begin
      returned_bit[returned_line] = 1'b1;
    end
  end

  // returned lines, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= free_valid;
    end
    returned_line <= free_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      spare_valid <= 1'b0;
    end else if (refill_spare && !map_empty) begin
      free_map <= (free_map & ~map_first) | returned_bit;
      spare_valid <= 1'b1;
    end else if (refill_spare) begin
      spare_valid <= returned_valid;
    end else begin
      free_map <= free_map | returned_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_spare) begin
      spare_line <= map_empty ? returned_line : map_first_line;
    end
  end

  // Idle tick. An entry expires on the second tick without a write, so it closes
  // between one and two idle periods after its last store.

  // The period comes from a cfg_clk register, so it is taken into a flop first and
  // the compare starts on clk.
  logic [15:0] idle_period;
  logic [16:0] idle_count_next;

  always_ff @(posedge clk) begin
    idle_period <= cfg_idle_cycles;
  end

  assign idle_count_next = {1'b0, idle_count} + 17'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || idle_period == '0) begin
      idle_count <= '0;
      idle_tick <= 1'b0;
    end else if (idle_count_next >= {1'b0, idle_period}) begin
      idle_count <= '0;
      idle_tick <= 1'b1;
    end else begin
      idle_count <= idle_count_next[15:0];
      idle_tick <= 1'b0;
    end
  end

  // The idle close is picked a cycle ahead and holds I2 for one cycle. The entry
  // being closed now is left out so that it is not picked twice.
  logic [LINES-1:0] idle_pick_next;

  assign idle_pick_next = lowest_entry(expired & ~(idle_stall ? idle_pick : '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_pick <= '0;
      idle_stall <= 1'b0;
    end else begin
      idle_pick <= idle_pick_next;
      idle_stall <= |idle_pick_next;
    end
  end

  // I3 register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_push_valid <= 1'b0;
      wcb_write_valid <= 1'b0;
    end else begin
      queue_push_valid <= entry_push || new_push;
      wcb_write_valid <= writes_buffer;
    end
  end

  always_ff @(posedge clk) begin
    queue_push_kind <= entry_push ? QK_PUT : i2_kind;
    // A closed line leaves with the ordering mode of its first store. Markers that
    // flush it carry no mode of their own.
    queue_push_window <= early_fields ? early_window : i2_window;
    queue_push_atomic <= i2_atomic;
    queue_push_slot <= i2_slot;
    if (early_fields) begin
      queue_push_line <= early_buffer;
      queue_push_index <= early_index;
      queue_push_order <= early_order;
    end else if (merge_closes) begin
      queue_push_line <= hit_buffer;
      queue_push_index <= i2_index;
      queue_push_order <= i2_order;
    end else if (entry_push) begin
      queue_push_line <= first_buffer;
      queue_push_index <= first_index;
      queue_push_order <= first_order;
    end else begin
      queue_push_line <= spare_line;
      queue_push_index <= i2_index;
      queue_push_order <= i2_order;
    end
    wcb_write_line <= merging ? hit_buffer : spare_line;
    wcb_write_alloc <= !merging;
  end

  logic write_clock;

  fma_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (writes_buffer),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    wcb_write_data <= i2_data;
    wcb_write_strobe <= i2_strobe;
  end

endmodule
