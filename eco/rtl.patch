diff --git a/rtl/contagem_fma.sv b/rtl/contagem_fma.sv
index af85232..a0a5080 100644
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
@@ -205,10 +207,12 @@ module contagem_fma #(
   logic [6:0]   attr_read_line;
   logic         attr_read_half;
   logic         issue_read_enable;
-  logic [5:0]   issue_read_address;
+  logic [7:0]   issue_read_window;
   logic         issue_capture;
   logic [7:0]   issue_window;
   logic         issue_increment;
+  logic [7:0]   issue_write_window;
+  logic [15:0]  issue_write_count;
   logic         complete_read_valid;
   logic [7:0]   complete_read_window;
 
@@ -353,6 +357,7 @@ module contagem_fma #(
     .i2_order        (i2_order),
     .i2_atomic       (i2_atomic),
     .i2_slot         (i2_slot),
+    .i2_signal       (i2_signal),
     .i2_full         (i2_full),
     .i2_data         (i2_data),
     .i2_strobe       (i2_strobe),
@@ -373,6 +378,7 @@ module contagem_fma #(
     .i2_order          (i2_order),
     .i2_atomic         (i2_atomic),
     .i2_slot           (i2_slot),
+    .i2_signal         (i2_signal),
     .i2_full           (i2_full),
     .i2_data           (i2_data),
     .i2_strobe         (i2_strobe),
@@ -391,7 +397,8 @@ module contagem_fma #(
     .queue_push_index  (queue_push_index),
     .queue_push_order  (queue_push_order),
     .queue_push_atomic (queue_push_atomic),
-    .queue_push_slot   (queue_push_slot)
+    .queue_push_slot   (queue_push_slot),
+    .queue_push_signal (queue_push_signal)
   );
 
   fma_wcb u_wcb (
@@ -419,6 +426,7 @@ module contagem_fma #(
     .queue_push_order  (queue_push_order),
     .queue_push_atomic (queue_push_atomic),
     .queue_push_slot   (queue_push_slot),
+    .queue_push_signal (queue_push_signal),
     .q_head_valid      (q_head_valid),
     .q_head_kind       (q_head_kind),
     .q_head_window     (q_head_window),
@@ -480,11 +488,13 @@ module contagem_fma #(
     .attr_read_half            (attr_read_half),
     .attr_read_data            (attr_read_data),
     .issue_read_enable         (issue_read_enable),
-    .issue_read_address        (issue_read_address),
+    .issue_read_window         (issue_read_window),
     .issue_capture             (issue_capture),
     .issue_window              (issue_window),
-    .issue_increment           (issue_increment),
     .issue_count               (issue_count),
+    .issue_increment           (issue_increment),
+    .issue_write_window        (issue_write_window),
+    .issue_write_count         (issue_write_count),
     .complete_read_valid       (complete_read_valid),
     .complete_read_window      (complete_read_window),
     .complete_update_valid     (complete_update_valid),
@@ -531,11 +541,13 @@ module contagem_fma #(
     .rst_n                     (core_reset_n),
     .core_busy                 (core_busy),
     .issue_read_enable         (issue_read_enable),
-    .issue_read_address        (issue_read_address),
+    .issue_read_window         (issue_read_window),
     .issue_capture             (issue_capture),
     .issue_window              (issue_window),
-    .issue_increment           (issue_increment),
     .issue_count               (issue_count),
+    .issue_increment           (issue_increment),
+    .issue_write_window        (issue_write_window),
+    .issue_write_count         (issue_write_count),
     .complete_op_valid         (complete_op_valid),
     .complete_op_window        (complete_op_window),
     .complete_op_increment     (complete_op_increment),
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
diff --git a/rtl/fma_counters.sv b/rtl/fma_counters.sv
index e2cb6c6..ba3ef5e 100644
--- a/rtl/fma_counters.sv
+++ b/rtl/fma_counters.sv
@@ -1,8 +1,9 @@
 // Per-window issue and completion counters, four 16-bit counters to a word of each 64x64 macro.
-// The packet builder reads an issue counter at D1 and increments it at P1, and the response
-// path increments or just reads a completion counter. Each side forwards its own recent writes,
-// because a word read in the cycle it is written comes back unknown. After the core reset we
-// sweep zero into all 64 words, and core_busy stays high until the sweep is done.
+// The packet builder reads an issue counter at D1 and writes the new count of the issuing window
+// at P1, and the response path increments or just reads a completion counter. Issue counts are
+// written one lane at a time through a two-entry write buffer that never writes the word being
+// read, and readers take newer lanes from the buffer and the last two issues. After the core
+// reset we sweep zero into all 64 words, and core_busy stays high until the sweep is done.
 module fma_counters
   import fma_pkg::*;
 (
@@ -12,11 +13,13 @@ module fma_counters
 
   // issue side
   input  logic        issue_read_enable,
-  input  logic [5:0]  issue_read_address,
+  input  logic [7:0]  issue_read_window,
   input  logic        issue_capture,
   input  logic [7:0]  issue_window,
-  input  logic        issue_increment,
   output logic [15:0] issue_count,
+  input  logic        issue_increment,
+  input  logic [7:0]  issue_write_window,
+  input  logic [15:0] issue_write_count,
 
   // completion side
   input  logic        complete_op_valid,
@@ -51,72 +54,159 @@ module fma_counters
   assign sweep_write = sweep_active && rst_n;
   assign core_busy = sweep_active;
 
-  // issue side
-  logic [63:0]          issue_read_data;
-  logic [63:0]          issue_word_raw;
-  logic [63:0]          issue_word;
-  logic [63:0]          issue_word_next;
-  logic [15:0]          issue_count_next;
-  logic [2:0]           issue_history_valid;
-  logic [WORD_BITS-1:0] issue_history_address [3];
-  logic [63:0]          issue_history_word [3];
-
-  // A P1 item read its word two cycles before it reached P1, so the writes of that cycle and
-  // the two after it are the ones it may have missed.
+  // issue write buffer
+  // A word read in the cycle it is written comes back unknown in every lane, and a lane write
+  // carries no other lane, so the buffer writes the entry whose word is not being read. Two
+  // entries always leave one to write, and an issue to a word already waiting merges into it.
+  logic [1:0]           pending_valid;
+  logic [WORD_BITS-1:0] pending_address [2];
+  logic [3:0]           pending_lanes [2];
+  logic [15:0]          pending_count [2][4];
+  logic [1:0]           pending_free;
+  logic                 write_pick;
+  logic                 write_any;
+  logic [1:0]           pending_keep;
+  logic [1:0]           merge_hit;
+  logic                 insert_slot;
+  logic [WORD_BITS-1:0] issue_write_address;
+  logic [1:0]           issue_write_lane;
+
+  assign issue_write_address = issue_write_window[7:2];
+  assign issue_write_lane = issue_write_window[1:0];
+
   always_comb begin
-    issue_word = issue_word_raw;
-    for (int age = 2; age >= 0; age--) begin
-      if (issue_history_valid[age] && issue_history_address[age] == issue_window[7:2]) begin
-        issue_word = issue_history_word[age];
-      end
+    for (int entry = 0; entry < 2; entry++) begin
+      pending_free[entry] = pending_valid[entry]
+                         && !(issue_read_enable && pending_address[entry] == issue_read_window[7:2]);
     end
   end
 
-  // Lanes are picked and written with constant selects, because a variable part-select is
-  // lowered by some tools into a shift that reads past the vector.
+  assign write_any = |pending_free && !sweep_active;
+  assign write_pick = !pending_free[0];
+
   always_comb begin
-    issue_count = issue_word[15:0];
-    for (int lane = 1; lane < 4; lane++) begin
-      if (issue_window[1:0] == 2'(lane)) begin
-        issue_count = issue_word[lane*16 +: 16];
+    for (int entry = 0; entry < 2; entry++) begin
+      pending_keep[entry] = pending_valid[entry] && !(write_any && write_pick == 1'(entry));
+      merge_hit[entry] = pending_keep[entry] && pending_address[entry] == issue_write_address;
+    end
+  end
+
+  assign insert_slot = |merge_hit ? merge_hit[1] : pending_keep[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pending_valid <= '0;
+    end else begin
+      pending_valid <= pending_keep;
+      if (issue_increment) begin
+        pending_valid[insert_slot] <= 1'b1;
       end
     end
   end
 
-  assign issue_count_next = issue_count + 16'd1;
+  always_ff @(posedge clk) begin
+    if (issue_increment) begin
+      if (!merge_hit[insert_slot]) begin
+        pending_address[insert_slot] <= issue_write_address;
+        pending_lanes[insert_slot] <= 4'd0;
+      end
+      for (int lane = 0; lane < 4; lane++) begin
+        if (issue_write_lane == 2'(lane)) begin
+          pending_lanes[insert_slot][lane] <= 1'b1;
+          pending_count[insert_slot][lane] <= issue_write_count;
+        end
+      end
+    end
+  end
+
+  logic [63:0] macro_write_data;
+  logic [63:0] macro_write_mask;
 
   always_comb begin
-    issue_word_next = issue_word;
     for (int lane = 0; lane < 4; lane++) begin
-      if (issue_window[1:0] == 2'(lane)) begin
-        issue_word_next[lane*16 +: 16] = issue_count_next;
+      macro_write_data[lane*16 +: 16] = pending_count[write_pick][lane];
+      macro_write_mask[lane*16 +: 16] = {16{pending_lanes[write_pick][lane]}};
+    end
+  end
+
+  // issue read
+  // A reader's lane is taken from the macro, then from a buffer entry that was waiting when it
+  // read, then from the issues of the two cycles after its read, newest last.
+  logic [63:0] issue_read_data;
+  logic        snapshot_valid;
+  logic [15:0] snapshot_count;
+  logic [1:0]  snapshot_lane;
+  logic        read_snapshot_valid;
+  logic [15:0] read_snapshot_count;
+  logic [15:0] read_lane_count;
+  logic [15:0] issue_count_raw;
+  logic [1:0]  history_valid;
+  logic [7:0]  history_window [2];
+  logic [15:0] history_count [2];
+
+  always_comb begin
+    read_snapshot_valid = 1'b0;
+    read_snapshot_count = '0;
+    for (int entry = 0; entry < 2; entry++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (pending_valid[entry] && pending_lanes[entry][lane]
+            && pending_address[entry] == issue_read_window[7:2] && issue_read_window[1:0] == 2'(lane)) begin
+          read_snapshot_valid = 1'b1;
+          read_snapshot_count = pending_count[entry][lane];
+        end
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    snapshot_valid <= read_snapshot_valid;
+    snapshot_count <= read_snapshot_count;
+    snapshot_lane <= issue_read_window[1:0];
+  end
+
+  always_comb begin
+    read_lane_count = issue_read_data[15:0];
+    for (int lane = 1; lane < 4; lane++) begin
+      if (snapshot_lane == 2'(lane)) begin
+        read_lane_count = issue_read_data[lane*16 +: 16];
+      end
+    end
+    if (snapshot_valid) begin
+      read_lane_count = snapshot_count;
+    end
+  end
+
+  always_comb begin
+    issue_count = issue_count_raw;
+    for (int age = 1; age >= 0; age--) begin
+      if (history_valid[age] && history_window[age] == issue_window) begin
+        issue_count = history_count[age];
+      end
+    end
+  end
+
+  // While P1 holds, the count already taken is kept with the newer issues applied.
   always_ff @(posedge clk) begin
     if (issue_capture) begin
-      issue_word_raw <= issue_read_data;
+      issue_count_raw <= read_lane_count;
     end else begin
-      issue_word_raw <= issue_word;
+      issue_count_raw <= issue_count;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      issue_history_valid <= '0;
+      history_valid <= '0;
     end else begin
-      issue_history_valid <= {issue_history_valid[1:0], issue_increment};
+      history_valid <= {history_valid[0], issue_increment};
     end
   end
 
   always_ff @(posedge clk) begin
-    issue_history_address[2] <= issue_history_address[1];
-    issue_history_address[1] <= issue_history_address[0];
-    issue_history_address[0] <= issue_window[7:2];
-    issue_history_word[2] <= issue_history_word[1];
-    issue_history_word[1] <= issue_history_word[0];
-    issue_history_word[0] <= issue_word_next;
+    history_window[1] <= history_window[0];
+    history_window[0] <= issue_write_window;
+    history_count[1] <= history_count[0];
+    history_count[0] <= issue_write_count;
   end
 
   fma_sram_tp #(
@@ -125,12 +215,12 @@ module fma_counters
   ) u_issue_count (
     .clk           (clk),
     .read_enable   (issue_read_enable),
-    .read_address  (issue_read_address),
+    .read_address  (issue_read_window[7:2]),
     .read_data     (issue_read_data),
-    .write_enable  (sweep_write || issue_history_valid[0]),
-    .write_address (sweep_active ? sweep_address : issue_history_address[0]),
-    .write_data    (sweep_active ? 64'd0 : issue_history_word[0]),
-    .write_mask    ({64{1'b1}})
+    .write_enable  (sweep_write || write_any),
+    .write_address (sweep_active ? sweep_address : pending_address[write_pick]),
+    .write_data    (sweep_active ? 64'd0 : macro_write_data),
+    .write_mask    (sweep_active ? {64{1'b1}} : macro_write_mask)
   );
 
   // completion side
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
index 5af71f1..4a6b9d2 100644
--- a/rtl/fma_packet_builder.sv
+++ b/rtl/fma_packet_builder.sv
@@ -3,6 +3,8 @@
 // the header and either issues or parks, and P2 is the flit register. A request that must wait
 // for its window to drain parks in one of 16 entries, one per window, and every later item of
 // that window joins the entry's list until it is woken by the window's completion updates.
+// A request that always waits goes down D1 to P1 first as a probe, beside the main item, that
+// reads only the issue count and parks. A woken request takes its count from its entry.
 module fma_packet_builder
   import fma_pkg::*;
 (
@@ -68,11 +70,13 @@ module fma_packet_builder
 
   // counters
   output logic         issue_read_enable,
-  output logic [5:0]   issue_read_address,
+  output logic [7:0]   issue_read_window,
   output logic         issue_capture,
   output logic [7:0]   issue_window,
-  output logic         issue_increment,
   input  logic [15:0]  issue_count,
+  output logic         issue_increment,
+  output logic [7:0]   issue_write_window,
+  output logic [15:0]  issue_write_count,
   output logic         complete_read_valid,
   output logic [7:0]   complete_read_window,
   input  logic         complete_update_valid,
@@ -110,6 +114,7 @@ module fma_packet_builder
   logic [PARK_ENTRIES-1:0] entry_flag;
   logic [PARK_ENTRIES-1:0] entry_ready;
   logic [PARK_ENTRIES-1:0] entry_in_flight;
+  logic [PARK_ENTRIES-1:0] entry_read_wanted;
 
   // list links and attribute halves
   logic [7:0]              line_next [BUFFER_LINES];
@@ -135,6 +140,7 @@ module fma_packet_builder
   logic [ENTRY_BITS-1:0] wake_read_entry;
   logic [7:0]            wake_read_node;
   logic [7:0]            wake_read_window;
+  logic [15:0]           wake_read_count;
   logic                  wake_valid;
   logic [ENTRY_BITS-1:0] wake_entry;
   logic [6:0]            wake_node;
@@ -144,6 +150,7 @@ module fma_packet_builder
   logic [1:0]            wake_order;
   logic [1:0]            wake_atomic;
   logic                  wake_signal;
+  logic [15:0]           wake_count;
 
   logic                  d2_valid;
   logic [2:0]            d2_kind;
@@ -157,6 +164,11 @@ module fma_packet_builder
   logic [ENTRY_BITS-1:0] d2_entry;
   logic                  d2_replayed;
   logic                  d2_reserved;
+  logic [15:0]           d2_count;
+  logic                  d2_probe_valid;
+  logic [7:0]            d2_probe_window;
+  logic [6:0]            d2_probe_line;
+  logic [ENTRY_BITS-1:0] d2_probe_entry;
 
   logic                  p1_valid;
   logic [2:0]            p1_kind;
@@ -170,6 +182,11 @@ module fma_packet_builder
   logic [ENTRY_BITS-1:0] p1_entry;
   logic                  p1_replayed;
   logic                  p1_reserved;
+  logic [15:0]           p1_count;
+  logic                  p1_probe_valid;
+  logic [7:0]            p1_probe_window;
+  logic [6:0]            p1_probe_line;
+  logic [ENTRY_BITS-1:0] p1_probe_entry;
 
   // waiting slots
   always_comb begin
@@ -192,6 +209,7 @@ module fma_packet_builder
   logic [ENTRY_BITS-1:0]   free_entry;
   logic                    q_join;
   logic                    q_launch;
+  logic                    q_probe;
   logic                    q_reserve;
   logic                    p1_hold;
   logic                    wake_launch;
@@ -241,9 +259,10 @@ module fma_packet_builder
 
   assign wake_launch = wake_valid && !p1_hold;
   assign q_join = q_head_valid && !core_busy && q_hit;
-  assign q_launch = q_head_valid && !core_busy && !q_hit && !wake_launch && !p1_hold && (!q_may_park || free_entry_valid);
-  assign q_reserve = q_launch && q_may_park;
-  assign q_pop = q_join || q_launch;
+  assign q_probe = q_head_valid && !core_busy && !q_hit && q_wait && !wake_launch && !p1_hold && free_entry_valid;
+  assign q_launch = q_head_valid && !core_busy && !q_hit && !q_wait && !wake_launch && !p1_hold && (!q_may_park || free_entry_valid);
+  assign q_reserve = q_probe || (q_launch && q_may_park);
+  assign q_pop = q_join || q_probe || q_launch;
 
   // line attributes
   // They are written a cycle after the line leaves the queue, into the tag table half whose write
@@ -343,6 +362,7 @@ module fma_packet_builder
       wake_read_entry <= wake_select_entry;
       wake_read_node <= wake_select_node;
       wake_read_window <= entry_window[wake_select_entry];
+      wake_read_count <= entry_target[wake_select_entry];
     end
   end
 
@@ -355,6 +375,7 @@ module fma_packet_builder
       wake_order <= attr_read_data[17:16];
       wake_atomic <= attr_read_data[19:18];
       wake_signal <= attr_read_data[20];
+      wake_count <= wake_read_count;
       if (wake_read_node == NODE_DESC) begin
         wake_kind <= QK_DESC;
       end else if (wake_read_node[7]) begin
@@ -394,11 +415,13 @@ module fma_packet_builder
   // for one cycle only.
   logic [7:0] read_window;
 
+  // The issue count is read for the probe or for an item from the queue, never for a woken
+  // one, and those two never meet in one cycle.
   assign read_window = p1_hold ? d2_window : d1_window;
   assign wcb_read_enable = p1_hold ? d2_valid && is_request(d2_kind) : d1_valid && is_request(d1_kind);
   assign wcb_read_line = p1_hold ? d2_line : d1_line;
-  assign issue_read_enable = p1_hold ? d2_valid : d1_valid;
-  assign issue_read_address = read_window[7:2];
+  assign issue_read_enable = p1_hold ? d2_probe_valid || (d2_valid && !d2_replayed) : q_probe || q_launch;
+  assign issue_read_window = p1_hold ? (d2_probe_valid ? d2_probe_window : d2_window) : q_head_window;
 
   logic         desc_enable;
   /* verilator lint_off UNUSEDSIGNAL */
@@ -433,9 +456,13 @@ module fma_packet_builder
     if (!rst_n) begin
       d2_valid <= 1'b0;
       p1_valid <= 1'b0;
+      d2_probe_valid <= 1'b0;
+      p1_probe_valid <= 1'b0;
     end else if (!p1_hold) begin
       d2_valid <= d1_valid;
       p1_valid <= d2_valid;
+      d2_probe_valid <= q_probe;
+      p1_probe_valid <= d2_probe_valid;
     end
   end
 
@@ -451,7 +478,11 @@ module fma_packet_builder
       d2_slot <= d1_slot;
       d2_entry <= d1_entry;
       d2_replayed <= wake_launch;
-      d2_reserved <= q_reserve;
+      d2_reserved <= q_launch && q_may_park;
+      d2_count <= wake_count;
+      d2_probe_window <= q_head_window;
+      d2_probe_line <= q_head_line;
+      d2_probe_entry <= free_entry;
       p1_kind <= d2_kind;
       p1_window <= d2_window;
       p1_line <= d2_line;
@@ -463,6 +494,10 @@ module fma_packet_builder
       p1_entry <= d2_entry;
       p1_replayed <= d2_replayed;
       p1_reserved <= d2_reserved;
+      p1_count <= d2_count;
+      p1_probe_window <= d2_probe_window;
+      p1_probe_line <= d2_probe_line;
+      p1_probe_entry <= d2_probe_entry;
     end
   end
 
@@ -474,9 +509,11 @@ module fma_packet_builder
   logic [11:0]  p1_node;
   logic [7:0]   p1_handle;
   logic [17:0]  p1_base;
+  logic [7:0]   p1_counter;
+  logic [3:0]   p1_increment;
 
   assign capture_enable = !p1_hold && d2_valid && is_request(d2_kind);
-  assign issue_capture = !p1_hold && d2_valid;
+  assign issue_capture = !p1_hold && (d2_probe_valid || (d2_valid && !d2_replayed));
 
   fma_clock_gate u_capture_gate (
     .clk         (clk),
@@ -491,6 +528,8 @@ module fma_packet_builder
     p1_node <= desc_read_data[ADDR_NODE_LSB +: 12];
     p1_handle <= desc_read_data[ADDR_HANDLE_LSB +: 8];
     p1_base <= desc_read_data[ADDR_BASE_LSB +: 18];
+    p1_counter <= desc_read_data[ADDR_COUNTER_LSB +: 8];
+    p1_increment <= desc_read_data[ADDR_INCREMENT_LSB +: 4];
   end
 
   // P1 resources
@@ -514,6 +553,10 @@ module fma_packet_builder
   logic p1_pop;
   logic p1_release;
   logic p1_entry_stays;
+  logic probe_park;
+  logic park_any;
+  logic [ENTRY_BITS-1:0] park_entry;
+  logic [15:0] main_count;
 
   always_comb begin
     p1_flagged = 1'b0;
@@ -529,6 +572,12 @@ module fma_packet_builder
   assign p1_pop = p1_fire && p1_replayed;
   assign p1_release = p1_fire && p1_reserved && !p1_park;
 
+  // A probe and a reserved item from the queue never meet at P1, so one insert serves both.
+  assign probe_park = p1_probe_valid && !p1_hold;
+  assign park_any = p1_park || probe_park;
+  assign park_entry = probe_park ? p1_probe_entry : p1_entry;
+  assign main_count = p1_replayed ? p1_count : issue_count;
+
   // Only a request that reserved an entry may park, so any other must find its window free
   // to issue.
   always_ff @(posedge clk) begin
@@ -555,7 +604,7 @@ module fma_packet_builder
 
   always_comb begin
     for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
-      entry_insert[entry] = p1_park && p1_entry == ENTRY_BITS'(entry);
+      entry_insert[entry] = park_any && park_entry == ENTRY_BITS'(entry);
       entry_pop[entry] = p1_pop && p1_entry == ENTRY_BITS'(entry);
       entry_release[entry] = p1_release && p1_entry == ENTRY_BITS'(entry);
       entry_append[entry] = q_join && q_entry_match[entry];
@@ -579,8 +628,8 @@ module fma_packet_builder
       pop_next_wait = line_next_wait[pop_head[6:0]];
     end
   end
-  assign insert_node = {1'b0, p1_line};
-  assign insert_on_append = entry_empty[p1_entry] && entry_append[p1_entry];
+  assign insert_node = {1'b0, probe_park ? p1_probe_line : p1_line};
+  assign insert_on_append = entry_empty[park_entry] && entry_append[park_entry];
   assign p1_entry_stays = !entry_empty[p1_entry] || entry_append[p1_entry];
 
   // A parking request goes to the head of its list, ahead of anything that joined while it
@@ -616,9 +665,9 @@ module fma_packet_builder
   end
 
   always_ff @(posedge clk) begin
-    if (p1_park) begin
-      line_next[p1_line] <= insert_on_append ? q_node : entry_head[p1_entry];
-      line_next_wait[p1_line] <= insert_on_append ? q_wait : entry_head_wait[p1_entry];
+    if (park_any) begin
+      line_next[insert_node[6:0]] <= insert_on_append ? q_node : entry_head[park_entry];
+      line_next_wait[insert_node[6:0]] <= insert_on_append ? q_wait : entry_head_wait[park_entry];
     end
     if (link_valid && link_node == NODE_DESC) begin
       desc_next <= link_next;
@@ -640,6 +689,7 @@ module fma_packet_builder
       end
       entry_in_flight <= '0;
       entry_flag <= '0;
+      entry_read_wanted <= '0;
     end else begin
       for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
         if (entry_state[entry] == ENTRY_PARKED
@@ -659,6 +709,14 @@ module fma_packet_builder
           entry_in_flight[entry] <= 1'b1;
           entry_flag[entry] <= 1'b0;
           entry_head_wait[entry] <= 1'b0;
+          entry_read_wanted[entry] <= 1'b0;
+        end
+
+        if (read_from_entry && read_entry == ENTRY_BITS'(entry)) begin
+          entry_read_wanted[entry] <= 1'b0;
+        end
+        if (read_deferred && park_entry == ENTRY_BITS'(entry)) begin
+          entry_read_wanted[entry] <= 1'b1;
         end
 
         if (wake_pick_valid && wake_pick == ENTRY_BITS'(entry)) begin
@@ -680,7 +738,7 @@ module fma_packet_builder
           end
         end else if (entry_release[entry]) begin
           entry_state[entry] <= p1_entry_stays ? ENTRY_PARKED : ENTRY_FREE;
-          entry_target[entry] <= issue_count + 16'd1;
+          entry_target[entry] <= main_count + 16'd1;
           entry_ready[entry] <= 1'b0;
           entry_in_flight[entry] <= 1'b0;
           if (entry_append[entry]) begin
@@ -694,7 +752,7 @@ module fma_packet_builder
         end else if (entry_pop[entry]) begin
           entry_in_flight[entry] <= 1'b0;
           if (p1_issue) begin
-            entry_target[entry] <= issue_count + 16'd1;
+            entry_target[entry] <= main_count + 16'd1;
             entry_ready[entry] <= 1'b0;
           end
           if (p1_sync) begin
@@ -764,7 +822,7 @@ module fma_packet_builder
         if (p1_sync && p1_slot == 3'(slot)) begin
           slot_state[slot] <= SLOT_WAITING;
           slot_window[slot] <= p1_window;
-          slot_record[slot] <= issue_count;
+          slot_record[slot] <= main_count;
         end
       end
     end
@@ -776,16 +834,44 @@ module fma_packet_builder
   end
 
   // completion read for a new waiter
+  // A sync and a probe can both want the read in one cycle. The sync goes first and the
+  // entry keeps a flag, served in a later cycle that no new waiter asks for.
+  logic                  entry_wants_read;
+  logic                  read_now;
+  logic                  read_deferred;
+  logic                  read_from_entry;
+  logic [ENTRY_BITS-1:0] read_entry;
+
+  always_comb begin
+    read_entry = '0;
+    for (int entry = PARK_ENTRIES - 1; entry >= 0; entry--) begin
+      if (entry_read_wanted[entry]) begin
+        read_entry = ENTRY_BITS'(entry);
+      end
+    end
+  end
+
+  assign entry_wants_read = |entry_read_wanted;
+  assign read_now = park_any || (p1_release && p1_entry_stays);
+  assign read_deferred = probe_park && p1_sync;
+  assign read_from_entry = entry_wants_read && !read_now && !p1_sync;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       complete_read_valid <= 1'b0;
     end else begin
-      complete_read_valid <= p1_park || (p1_release && p1_entry_stays) || p1_sync;
+      complete_read_valid <= read_now || p1_sync || entry_wants_read;
     end
   end
 
   always_ff @(posedge clk) begin
-    complete_read_window <= p1_window;
+    if (p1_sync || (p1_release && p1_entry_stays) || p1_park) begin
+      complete_read_window <= p1_window;
+    end else if (probe_park) begin
+      complete_read_window <= p1_probe_window;
+    end else begin
+      complete_read_window <= entry_window[read_entry];
+    end
   end
 
   // credits, outstanding, freed lines
@@ -808,8 +894,10 @@ module fma_packet_builder
   end
 
   assign stat_outstanding = outstanding;
-  assign issue_window = p1_window;
+  assign issue_window = p1_probe_valid ? p1_probe_window : p1_window;
   assign issue_increment = p1_issue;
+  assign issue_write_window = p1_window;
+  assign issue_write_count = main_count + 16'd1;
   assign tag_alloc_valid = p1_issue && p1_is_get_atomic;
   assign tag_alloc_tag = tag_free;
   assign tag_alloc_window = p1_window;
@@ -829,7 +917,7 @@ module fma_packet_builder
           default: opcode = HDR_FETCH_ADD;
         endcase
       end
-      default: opcode = HDR_PUT;
+      default: opcode = p1_signal ? HDR_PUT_SIGNAL : HDR_PUT;
     endcase
   end
 
@@ -848,6 +936,10 @@ module fma_packet_builder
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
