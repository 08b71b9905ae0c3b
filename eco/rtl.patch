diff --git a/rtl/contagem_fma.sv b/rtl/contagem_fma.sv
index af85232..7274f4d 100644
--- a/rtl/contagem_fma.sv
+++ b/rtl/contagem_fma.sv
@@ -148,6 +148,7 @@ module contagem_fma #(
   logic [1:0]   i2_order;
   logic [1:0]   i2_atomic;
   logic [2:0]   i2_slot;
+  logic         i2_signal;
   logic         i2_full;
   logic [511:0] i2_data;
   logic [63:0]  i2_strobe;
@@ -167,6 +168,7 @@ module contagem_fma #(
   logic [1:0]   queue_push_order;
   logic [1:0]   queue_push_atomic;
   logic [2:0]   queue_push_slot;
+  logic         queue_push_signal;
 
   // buffer read data
   logic [511:0] wcb_read_data;
@@ -353,6 +355,7 @@ module contagem_fma #(
     .i2_order        (i2_order),
     .i2_atomic       (i2_atomic),
     .i2_slot         (i2_slot),
+    .i2_signal       (i2_signal),
     .i2_full         (i2_full),
     .i2_data         (i2_data),
     .i2_strobe       (i2_strobe),
@@ -373,6 +376,7 @@ module contagem_fma #(
     .i2_order          (i2_order),
     .i2_atomic         (i2_atomic),
     .i2_slot           (i2_slot),
+    .i2_signal         (i2_signal),
     .i2_full           (i2_full),
     .i2_data           (i2_data),
     .i2_strobe         (i2_strobe),
@@ -391,7 +395,8 @@ module contagem_fma #(
     .queue_push_index  (queue_push_index),
     .queue_push_order  (queue_push_order),
     .queue_push_atomic (queue_push_atomic),
-    .queue_push_slot   (queue_push_slot)
+    .queue_push_slot   (queue_push_slot),
+    .queue_push_signal (queue_push_signal)
   );
 
   fma_wcb u_wcb (
@@ -419,6 +424,7 @@ module contagem_fma #(
     .queue_push_order  (queue_push_order),
     .queue_push_atomic (queue_push_atomic),
     .queue_push_slot   (queue_push_slot),
+    .queue_push_signal (queue_push_signal),
     .q_head_valid      (q_head_valid),
     .q_head_kind       (q_head_kind),
     .q_head_window     (q_head_window),
diff --git a/rtl/fma_cfg.sv b/rtl/fma_cfg.sv
index c67cd58..8c86e2d 100644
--- a/rtl/fma_cfg.sv
+++ b/rtl/fma_cfg.sv
@@ -47,7 +47,7 @@ module fma_cfg (
   input  logic [15:0]  stat_outstanding
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h464D_4101;
+  localparam logic [31:0] ID_VALUE = 32'h464D_4102;
   localparam logic [15:0] IDLE_CYCLES_RESET = 16'd64;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
diff --git a/rtl/fma_drain_queue.sv b/rtl/fma_drain_queue.sv
index 8bf3a60..1eb0117 100644
--- a/rtl/fma_drain_queue.sv
+++ b/rtl/fma_drain_queue.sv
@@ -16,6 +16,7 @@ module fma_drain_queue
   input  logic [1:0]  queue_push_order,
   input  logic [1:0]  queue_push_atomic,
   input  logic [2:0]  queue_push_slot,
+  input  logic        queue_push_signal,
 
   // head, to D1
   output logic        q_head_valid,
@@ -34,7 +35,7 @@ module fma_drain_queue
   // (137 entries). The depth is rounded up to 144 behind the head register.
   localparam int DEPTH = 144;
   localparam int POINTER_BITS = $clog2(DEPTH);
-  localparam int WIDTH = 3 + 8 + 7 + 14 + 2;
+  localparam int WIDTH = 3 + 8 + 7 + 14 + 2 + 1;
 
   // Stored entry type, the kind and the atomic function in three bits
   localparam logic [2:0] TYPE_PUT = 3'd0;
@@ -50,9 +51,10 @@ module fma_drain_queue
     logic [13:0] index;
     logic [1:0]  order;
     logic [1:0]  atomic;
+    logic        signal;
   } head_t;
 
-  function automatic logic [WIDTH-1:0] pack_entry(input logic [2:0] kind, input logic [7:0] window, input logic [6:0] line, input logic [2:0] slot, input logic [13:0] index, input logic [1:0] order, input logic [1:0] atomic);
+  function automatic logic [WIDTH-1:0] pack_entry(input logic [2:0] kind, input logic [7:0] window, input logic [6:0] line, input logic [2:0] slot, input logic [13:0] index, input logic [1:0] order, input logic [1:0] atomic, input logic signal);
     logic [2:0] entry_type;
     logic [6:0] line_or_slot;
     case (kind)
@@ -64,13 +66,13 @@ module fma_drain_queue
     endcase
     // a sync has no buffer line, so its slot travels in the line field
     line_or_slot = (kind == QK_SYNC) ? {4'd0, slot} : line;
-    return {entry_type, window, line_or_slot, index, order};
+    return {entry_type, window, line_or_slot, index, order, signal};
   endfunction
 
   function automatic head_t unpack_entry(input logic [WIDTH-1:0] entry);
     head_t head;
     logic [2:0] entry_type;
-    {entry_type, head.window, head.line, head.index, head.order} = entry;
+    {entry_type, head.window, head.line, head.index, head.order, head.signal} = entry;
     head.atomic = '0;
     case (entry_type)
       TYPE_GET: head.kind = QK_GET;
@@ -87,7 +89,7 @@ module fma_drain_queue
 
   logic [WIDTH-1:0] push_entry;
 
-  assign push_entry = pack_entry(queue_push_kind, queue_push_window, queue_push_line, queue_push_slot, queue_push_index, queue_push_order, queue_push_atomic);
+  assign push_entry = pack_entry(queue_push_kind, queue_push_window, queue_push_line, queue_push_slot, queue_push_index, queue_push_order, queue_push_atomic, queue_push_signal);
 
   // storage
 
@@ -182,6 +184,6 @@ module fma_drain_queue
   assign q_head_order = head.order;
   assign q_head_atomic = head.atomic;
   assign q_head_slot = head.line[2:0];
-  assign q_head_signal = 1'b0;
+  assign q_head_signal = head.signal;
 
 endmodule
diff --git a/rtl/fma_line_tracker.sv b/rtl/fma_line_tracker.sv
index 6907280..6c27241 100644
--- a/rtl/fma_line_tracker.sv
+++ b/rtl/fma_line_tracker.sv
@@ -3,7 +3,9 @@
 // open line. A hit merges into its line, and a miss takes a free buffer line and an
 // entry, closing the least recently written line when all entries are in use. Lines
 // also close when full, when idle, and when a sync, descriptor write, get or atomic of
-// their window flushes them, one line a cycle while the item waits in I2.
+// their window flushes them, one line a cycle while the item waits in I2. A window's
+// signal line is always its only open line, so a signal store first closes the other
+// lines of its window and any other store of the window closes the signal line.
 
 module fma_line_tracker
   import fma_pkg::*;
@@ -23,6 +25,7 @@ module fma_line_tracker
   input  logic [1:0]   i2_order,
   input  logic [1:0]   i2_atomic,
   input  logic [2:0]   i2_slot,
+  input  logic         i2_signal,
   input  logic         i2_full,
   input  logic [511:0] i2_data,
   input  logic [63:0]  i2_strobe,
@@ -47,7 +50,8 @@ module fma_line_tracker
   output logic [13:0]  queue_push_index,
   output logic [1:0]   queue_push_order,
   output logic [1:0]   queue_push_atomic,
-  output logic [2:0]   queue_push_slot
+  output logic [2:0]   queue_push_slot,
+  output logic         queue_push_signal
 );
 
   localparam int LINES = OPEN_LINES;
@@ -83,6 +87,7 @@ module fma_line_tracker
   logic [13:0]      open_index [LINES];
   logic [6:0]       open_buffer [LINES];
   logic [1:0]       open_order [LINES];
+  logic [LINES-1:0] open_signal;
   logic [63:0]      open_mask [LINES];
   logic [LINES-1:0] idle_once;
   logic [LINES-1:0] idle_twice;
@@ -123,36 +128,52 @@ module fma_line_tracker
     end
   end
 
-  // victim, free entry and first window line
+  // victim, free entry and oldest window line
 
+  logic [LINES-1:0] older [LINES];
   logic [LINES-1:0] victim;
   logic [LINES-1:0] first_free;
-  logic [LINES-1:0] window_first;
+  logic [LINES-1:0] window_oldest;
   logic             any_free;
   logic             any_window;
   logic             any_hit;
   logic             hit_fills;
+  logic             signal_open;
 
   // The entry written last cycle is younger than all others whatever the matrix says.
   always_comb begin
     for (int e = 0; e < LINES; e++) begin
-      victim[e] = !last_write[e];
+      older[e] = '0;
       for (int other = 0; other < LINES; other++) begin
         if (other < e) begin
-          victim[e] = victim[e] && (!written_before[pair_index(other, e)] || last_write[other]);
+          older[e][other] = !last_write[e] && (!written_before[pair_index(other, e)] || last_write[other]);
         end else if (other > e) begin
-          victim[e] = victim[e] && (written_before[pair_index(e, other)] || last_write[other]);
+          older[e][other] = !last_write[e] && (written_before[pair_index(e, other)] || last_write[other]);
+        end
+      end
+    end
+  end
+
+  // A window's lines close oldest first, so the pick compares ages only among its lines.
+  always_comb begin
+    for (int e = 0; e < LINES; e++) begin
+      victim[e] = !last_write[e];
+      window_oldest[e] = window_match[e];
+      for (int other = 0; other < LINES; other++) begin
+        if (other != e) begin
+          victim[e] = victim[e] && older[e][other];
+          window_oldest[e] = window_oldest[e] && (!window_match[other] || older[e][other]);
         end
       end
     end
   end
 
   assign first_free = lowest_entry(~open_valid);
-  assign window_first = lowest_entry(window_match);
   assign any_free = !(&open_valid);
   assign any_window = |window_match;
   assign any_hit = |line_hit;
   assign hit_fills = |(line_hit & line_fills);
+  assign signal_open = |(window_match & open_signal);
 
   // decision
 
@@ -161,6 +182,7 @@ module fma_line_tracker
   logic keeps_order;
   logic put_miss;
   logic ordered_miss;
+  logic signal_miss;
   logic plain_miss;
   logic go;
   logic flush_first;
@@ -178,16 +200,18 @@ module fma_line_tracker
   assign is_operand = i2_kind == QK_GET || i2_kind == QK_ATOMIC;
   assign keeps_order = i2_order != ORDER_RELAXED;
   assign put_miss = is_put && !any_hit;
-  assign ordered_miss = put_miss && keeps_order && any_window;
-  assign plain_miss = put_miss && !ordered_miss;
+  assign ordered_miss = put_miss && (keeps_order || signal_open) && any_window;
+  assign signal_miss = put_miss && i2_signal && any_window;
+  assign plain_miss = put_miss && !ordered_miss && !signal_miss;
 
   // Every item waits while no buffer line is free, merges included, so that the
   // stall comes from a flop.
   assign go = i2_valid && !idle_stall && spare_valid;
 
-  // Markers, gets and atomics flush their window first. In an ordered window a full
-  // line that misses closes the window's line first, and goes itself next cycle.
-  assign flush_first = any_window && (!is_put || (ordered_miss && i2_full));
+  // Markers, gets and atomics flush their window first. In an ordered window, or one with
+  // its signal line open, a full line that misses closes the window's line first, and goes
+  // itself next cycle. A signal store that misses waits until its window has no open line.
+  assign flush_first = any_window && (!is_put || (ordered_miss && i2_full) || signal_miss);
 
   assign i2_accept = go && !flush_first;
   assign flushing = go && flush_first;
@@ -216,7 +240,7 @@ module fma_line_tracker
   // Idle closes and evictions pick from flops, the rest from the match. The push
   // fields go by the item's shape, which is known well before the accept.
   assign early_pick = idle_stall ? (idle_pick & expired) : victim;
-  assign late_pick = (is_put && any_hit) ? line_hit : window_first;
+  assign late_pick = (is_put && any_hit) ? line_hit : window_oldest;
   assign closes_early = idle_stall || evicting;
   assign closes_late = flushing || merge_closes || reusing;
   assign entry_push = closes_late || evicting || (idle_stall && |(idle_pick & expired));
@@ -234,7 +258,7 @@ module fma_line_tracker
   always_comb begin
     alloc_vector = '0;
     if (reusing) begin
-      alloc_vector = window_first;
+      alloc_vector = window_oldest;
     end else if (opening) begin
       alloc_vector = any_free ? first_free : victim;
     end
@@ -249,29 +273,38 @@ module fma_line_tracker
   logic [13:0] early_index;
   logic [7:0]  early_window;
   logic [1:0]  early_order;
+  logic        early_signal;
   logic [6:0]  hit_buffer;
+  logic        hit_signal;
   logic [6:0]  first_buffer;
   logic [13:0] first_index;
   logic [1:0]  first_order;
+  logic        first_signal;
 
   always_comb begin
     early_buffer = '0;
     early_index = '0;
     early_window = '0;
     early_order = '0;
+    early_signal = 1'b0;
     hit_buffer = '0;
+    hit_signal = 1'b0;
     first_buffer = '0;
     first_index = '0;
     first_order = '0;
+    first_signal = 1'b0;
     for (int e = 0; e < LINES; e++) begin
       early_buffer = early_buffer | (early_pick[e] ? open_buffer[e] : '0);
       early_index = early_index | (early_pick[e] ? open_index[e] : '0);
       early_window = early_window | (early_pick[e] ? open_window[e] : '0);
       early_order = early_order | (early_pick[e] ? open_order[e] : '0);
+      early_signal = early_signal | (early_pick[e] && open_signal[e]);
       hit_buffer = hit_buffer | (line_hit[e] ? open_buffer[e] : '0);
-      first_buffer = first_buffer | (window_first[e] ? open_buffer[e] : '0);
-      first_index = first_index | (window_first[e] ? open_index[e] : '0);
-      first_order = first_order | (window_first[e] ? open_order[e] : '0);
+      hit_signal = hit_signal | (line_hit[e] && open_signal[e]);
+      first_buffer = first_buffer | (window_oldest[e] ? open_buffer[e] : '0);
+      first_index = first_index | (window_oldest[e] ? open_index[e] : '0);
+      first_order = first_order | (window_oldest[e] ? open_order[e] : '0);
+      first_signal = first_signal | (window_oldest[e] && open_signal[e]);
     end
   end
 
@@ -293,6 +326,7 @@ module fma_line_tracker
     logic [13:0] index;
     logic [6:0]  buffer;
     logic [1:0]  order;
+    logic        signal;
     logic [63:0] mask;
 
     fma_clock_gate u_field_gate (
@@ -314,6 +348,7 @@ module fma_line_tracker
       index <= i2_index;
       buffer <= spare_line;
       order <= i2_order;
+      signal <= i2_signal;
     end
 
     // An enabled entry that hits merges, any other enabled entry is allocated.
@@ -325,6 +360,7 @@ module fma_line_tracker
     assign open_index[entry] = index;
     assign open_buffer[entry] = buffer;
     assign open_order[entry] = order;
+    assign open_signal[entry] = signal;
     assign open_mask[entry] = mask;
   end
 
@@ -489,18 +525,22 @@ module fma_line_tracker
       queue_push_line <= early_buffer;
       queue_push_index <= early_index;
       queue_push_order <= early_order;
+      queue_push_signal <= early_signal;
     end else if (merge_closes) begin
       queue_push_line <= hit_buffer;
       queue_push_index <= i2_index;
       queue_push_order <= i2_order;
+      queue_push_signal <= hit_signal;
     end else if (entry_push) begin
       queue_push_line <= first_buffer;
       queue_push_index <= first_index;
       queue_push_order <= first_order;
+      queue_push_signal <= first_signal;
     end else begin
       queue_push_line <= spare_line;
       queue_push_index <= i2_index;
       queue_push_order <= i2_order;
+      queue_push_signal <= i2_signal;
     end
     wcb_write_line <= merging ? hit_buffer : spare_line;
     wcb_write_alloc <= !merging;
diff --git a/rtl/fma_packet_builder.sv b/rtl/fma_packet_builder.sv
index 5af71f1..cdf7522 100644
--- a/rtl/fma_packet_builder.sv
+++ b/rtl/fma_packet_builder.sv
@@ -474,6 +474,8 @@ module fma_packet_builder
   logic [11:0]  p1_node;
   logic [7:0]   p1_handle;
   logic [17:0]  p1_base;
+  logic [7:0]   p1_counter;
+  logic [3:0]   p1_increment;
 
   assign capture_enable = !p1_hold && d2_valid && is_request(d2_kind);
   assign issue_capture = !p1_hold && d2_valid;
@@ -491,6 +493,8 @@ module fma_packet_builder
     p1_node <= desc_read_data[ADDR_NODE_LSB +: 12];
     p1_handle <= desc_read_data[ADDR_HANDLE_LSB +: 8];
     p1_base <= desc_read_data[ADDR_BASE_LSB +: 18];
+    p1_counter <= desc_read_data[ADDR_COUNTER_LSB +: 8];
+    p1_increment <= desc_read_data[ADDR_INCREMENT_LSB +: 4];
   end
 
   // P1 resources
@@ -829,7 +833,7 @@ module fma_packet_builder
           default: opcode = HDR_FETCH_ADD;
         endcase
       end
-      default: opcode = HDR_PUT;
+      default: opcode = p1_signal ? HDR_PUT_SIGNAL : HDR_PUT;
     endcase
   end
 
@@ -848,6 +852,10 @@ module fma_packet_builder
     header[HDR_NODE_LSB +: 12] = p1_node;
     header[HDR_HANDLE_LSB +: 8] = p1_handle;
     header[HDR_OFFSET_LSB +: 18] = p1_base + {4'd0, p1_index};
+    if (p1_kind == QK_PUT && p1_signal) begin
+      header[HDR_COUNTER_LSB +: 8] = p1_counter;
+      header[HDR_INCREMENT_LSB +: 4] = p1_increment;
+    end
     header[HDR_OPERATION_LSB +: 64] = p1_kind == QK_PUT ? p1_byte_valid : payload[63:0];
   end
 
diff --git a/rtl/fma_pkg.sv b/rtl/fma_pkg.sv
index f0f7199..57fad6e 100644
--- a/rtl/fma_pkg.sv
+++ b/rtl/fma_pkg.sv
@@ -55,6 +55,8 @@ package fma_pkg;
   localparam int HDR_HANDLE_LSB = 26;
   localparam int HDR_OFFSET_LSB = 34;
   localparam int HDR_RESERVED_LSB = 52;
+  localparam int HDR_COUNTER_LSB = 52;
+  localparam int HDR_INCREMENT_LSB = 60;
   localparam int HDR_OPERATION_LSB = 64;
 
   // response fields
diff --git a/rtl/fma_window_lookup.sv b/rtl/fma_window_lookup.sv
index e140825..ccace55 100644
--- a/rtl/fma_window_lookup.sv
+++ b/rtl/fma_window_lookup.sv
@@ -39,6 +39,7 @@ module fma_window_lookup
   output logic [1:0]   i2_order,
   output logic [1:0]   i2_atomic,
   output logic [2:0]   i2_slot,
+  output logic         i2_signal,
   output logic         i2_full,
   output logic [511:0] i2_data,
   output logic [63:0]  i2_strobe,
@@ -54,7 +55,6 @@ module fma_window_lookup
 
   logic        control_enable;
   logic        control_write;
-  // The base revision decodes operation, ordering and atomic function only.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [63:0] control_word;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -154,11 +154,14 @@ module fma_window_lookup
 
   // control word capture
 
-  logic [5:0] word_fields;
-  logic [5:0] control_hold;
-  logic [5:0] control_fields;
+  // The signal line compare is done here, so only its result is held.
+  logic [6:0] word_fields;
+  logic [6:0] control_hold;
+  logic [6:0] control_fields;
+  logic       word_signal;
 
-  assign word_fields = {control_word[CTRL_ATOMIC_LSB +: 2], control_word[CTRL_ORDER_LSB +: 2], control_word[CTRL_OP_LSB +: 2]};
+  assign word_signal = control_word[CTRL_SIGNAL] && control_word[CTRL_SIGNAL_INDEX_LSB +: INDEX_BITS] == i1_index;
+  assign word_fields = {word_signal, control_word[CTRL_ATOMIC_LSB +: 2], control_word[CTRL_ORDER_LSB +: 2], control_word[CTRL_OP_LSB +: 2]};
   assign control_fields = i1_fresh ? word_fields : control_hold;
 
   always_ff @(posedge clk) begin
@@ -225,6 +228,7 @@ module fma_window_lookup
       i2_order <= is_beat ? order : ORDER_RELAXED;
       i2_atomic <= is_beat ? atomic : ATOMIC_FETCH_ADD;
       i2_slot <= i1_slot;
+      i2_signal <= is_beat && operation == OP_PUT && control_fields[6];
       i2_full <= i1_strobe_all;
     end
   end
