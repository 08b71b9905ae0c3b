--- a/tb/contagem_fma_tb.sv
+++ b/tb/contagem_fma_tb.sv
@@ -16,7 +16,7 @@
   localparam int CREDIT_LIMIT = 63;
   localparam int OPEN_LINES_MIN = 16;
   localparam int OPEN_LINES_MAX = 40;
-  localparam bit [31:0] ID_REVISION = 32'h464D4101;
+  localparam bit [31:0] ID_REVISION = 32'h464D4102;
 
   // register map
   localparam bit [15:0] REG_ID = 16'h0000;
@@ -132,6 +132,9 @@
   // run settings
   real period_ns = 0.952;
   string test_name = "";
+  string next_test = "";
+  bit first_test_done = 1'b0;
+  int test_start_cycle = 0;
   int seed = 1;
   int cycle = 0;
   int cycle_limit = 20000;
@@ -240,6 +243,23 @@
     return {90'd0, base, handle, node};
   endfunction
 
+  function automatic bit [63:0] make_signal_ctrl(bit [1:0] order, bit [13:0] index);
+    return make_ctrl(OP_PUT, order, 2'd0) | {42'd0, index, 1'b1, 7'd0};
+  endfunction
+
+  function automatic bit [127:0] make_signal_address(bit [11:0] node, bit [7:0] handle, bit [17:0] base, bit [7:0] counter,
+                                                     bit [3:0] increment);
+    return make_address(node, handle, base) | {78'd0, increment, counter, 38'd0};
+  endfunction
+
+  // a put store to the signal line index, with signal enable set
+  function automatic bit version_signal_store(int version, int index);
+    if (version < 0) begin
+      return 1'b0;
+    end
+    return descriptors[version].ctrl[2:1] == OP_PUT && descriptors[version].ctrl[7] && descriptors[version].ctrl[21:8] == 14'(index);
+  endfunction
+
   function automatic bit version_enabled(int version);
     if (version < 0) begin
       return 1'b0;
@@ -289,6 +309,7 @@
     int w_edge;
     int request;
     int session;
+    bit signal;
   } store_t;
 
   typedef struct {
@@ -315,6 +336,8 @@
     int version;
     bit acked;
     int first_store;
+    bit signal;
+    int ack_edge;
   } request_t;
 
   typedef struct {
@@ -638,6 +661,7 @@
     store.session = session;
     store.version = -1;
     store.alt_version = -1;
+    store.signal = 1'b0;
     enabled = window_open(store.window);
     store.enabled_at_issue = enabled;
     store.op_at_issue = window_op(store.window);
@@ -805,9 +829,9 @@
   // ---------------------------------------------------------------------------
 
   function automatic string header_text(bit [127:0] header);
-    return $sformatf("opcode %0d adaptive %0d epoch %0d reference %0d node 0x%03h handle 0x%02h offset 0x%05h reserved 0x%03h operation 0x%016h",
+    return $sformatf("opcode %0d adaptive %0d epoch %0d reference %0d node 0x%03h handle 0x%02h offset 0x%05h counter 0x%02h increment %0d operation 0x%016h",
                      header[3:0], header[4], header[5], header[13:6], header[25:14], header[33:26], header[51:34],
-                     header[63:52], header[127:64]);
+                     header[59:52], header[63:60], header[127:64]);
   endfunction
 
   function automatic bit [3:0] expected_opcode(int version);
@@ -829,13 +853,17 @@
   endfunction
 
   // the header fields that follow from the descriptor, the epoch and the line
-  function automatic string header_mismatch(bit [127:0] header, int version, int index, bit check_reference, int reference);
+  function automatic string header_mismatch(bit [127:0] header, int version, int index, bit check_reference, int reference, bit signal);
     bit [127:0] address;
     bit [17:0] offset;
+    bit [3:0] opcode;
+    bit [11:0] counter_fields;
     address = descriptors[version].address;
     offset = address[37:20] + 18'(index);
-    if (header[3:0] != expected_opcode(version)) begin
-      return $sformatf("opcode %0d, expected %0d", header[3:0], expected_opcode(version));
+    opcode = signal ? 4'h9 : expected_opcode(version);
+    counter_fields = signal ? {address[49:46], address[45:38]} : 12'd0;
+    if (header[3:0] != opcode) begin
+      return $sformatf("opcode %0d, expected %0d", header[3:0], opcode);
     end
     if (header[4] != (version_order(version) == RELAXED)) begin
       return $sformatf("adaptive bit %0d, expected %0d (ordering %0d)", header[4], version_order(version) == RELAXED, version_order(version));
@@ -855,8 +883,11 @@
     if (header[51:34] != offset) begin
       return $sformatf("remote line offset 0x%05h, expected 0x%05h (base 0x%05h + line %0d)", header[51:34], offset, address[37:20], index);
     end
-    if (header[63:52] != 12'd0) begin
-      return $sformatf("reserved bits 0x%03h, expected 0", header[63:52]);
+    if (header[59:52] != counter_fields[7:0]) begin
+      return $sformatf("counter index 0x%02h, expected 0x%02h", header[59:52], counter_fields[7:0]);
+    end
+    if (header[63:60] != counter_fields[11:8]) begin
+      return $sformatf("counter increment %0d, expected %0d", header[63:60], counter_fields[11:8]);
     end
     return "";
   endfunction
@@ -890,8 +921,9 @@
     record.edge_seen = edge_seen;
     record.acked = 1'b0;
     record.tag = 8'd0;
+    record.signal = 1'b0;
 
-    if (header[3:0] == 4'h1) begin
+    if (header[3:0] == 4'h1 || header[3:0] == 4'h9) begin
       // put: find the line whose pending stores it carries
       int key;
       int index;
@@ -915,7 +947,7 @@
           candidate_key = line_key(window, int'(candidate));
           if (candidate < 18'd16384 && line_queue.exists(candidate_key) && line_queue[candidate_key].size() > 0
               && version_allowed(line_queue[candidate_key][0], v)) begin
-            mismatch = header_mismatch(header, v, int'(candidate), 1'b1, window);
+            mismatch = header_mismatch(header, v, int'(candidate), 1'b1, window, header[3:0] == 4'h9);
             if (mismatch == "") begin
               found = 1'b1;
               version = v;
@@ -981,10 +1013,13 @@
         end
       end
 
+      check_signal_order(window, key, count, header[3:0] == 4'h9);
+
       record.window = window;
       record.is_get = 1'b0;
       record.version = version;
       record.first_store = line_queue[key][0];
+      record.signal = header[3:0] == 4'h9;
       for (int i = 0; i < count; i++) begin
         int s;
         s = line_queue[key].pop_front();
@@ -1011,10 +1046,10 @@
         fail($sformatf("get or atomic of window %0d uses tag %0d, which is still outstanding", stores[s].window, header[13:6]));
       end
       window = stores[s].window;
-      problem = header_mismatch(header, version, stores[s].index, 1'b0, 0);
+      problem = header_mismatch(header, version, stores[s].index, 1'b0, 0, 1'b0);
       if (problem != "" && stores[s].alt_version >= 0) begin
         version = stores[s].alt_version;
-        problem = header_mismatch(header, version, stores[s].index, 1'b0, 0);
+        problem = header_mismatch(header, version, stores[s].index, 1'b0, 0, 1'b0);
       end
       if (problem != "") begin
         fail($sformatf("get or atomic for window %0d line %0d: %s; %s", window, stores[s].index, problem, header_text(header)));
@@ -1063,6 +1098,10 @@
       fail($sformatf("fenced window %0d: request %0d left with only %0d of the %0d earlier requests acknowledged", window, number,
                      window_ack_edges[window].size(), number - 1));
     end
+    if (record.signal && window_ack_edges[window].size() != number - 1) begin
+      fail($sformatf("signal put of window %0d (request %0d) left with only %0d of the %0d earlier requests acknowledged", window,
+                     number, window_ack_edges[window].size(), number - 1));
+    end
     for (int i = 0; i < window_hold_checks[window].size(); i++) begin
       if (window_hold_checks[window][i] == number - 1 && window_ack_edges[window].size() < number - 1) begin
         fail($sformatf("window %0d: request %0d left after a sync returned %0d, with only %0d responses counted", window, number,
@@ -1080,6 +1119,44 @@
     end
   endfunction
 
+  // A signal line is the only open line of its window. So a signal put carries the oldest stores
+  // of its window still inside, and no put carries a store made after a signal store that is
+  // still inside.
+  function automatic void check_signal_order(int window, int key, int count, bit signal);
+    int first;
+    int last;
+    first = line_queue[key][0];
+    last = line_queue[key][count - 1];
+    if (signal && !stores[first].signal) begin
+      fail($sformatf("window %0d line %0d: opcode 9 on a line that is not the signal line", window, stores[first].index));
+    end
+    if (!signal && stores[first].signal) begin
+      fail($sformatf("window %0d line %0d: the signal line was sent with opcode 1", window, stores[first].index));
+    end
+    for (int i = 0; i < window_order[window].size(); i++) begin
+      int t;
+      bit carried;
+      t = window_order[window][i];
+      if (t >= last) begin
+        break;
+      end
+      carried = 1'b0;
+      for (int j = 0; j < count; j++) begin
+        carried = carried || line_queue[key][j] == t;
+      end
+      if (stores[t].request < 0 && !carried) begin
+        if (signal && t < first) begin
+          fail($sformatf("signal put of window %0d left ahead of store %0d (line %0d), which was made before it", window, t,
+                         stores[t].index));
+        end
+        if (!signal && stores[t].signal) begin
+          fail($sformatf("put of window %0d line %0d carries a store made after signal store %0d (line %0d), which has not left",
+                         window, stores[first].index, t, stores[t].index));
+        end
+      end
+    end
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Checking one sync return
   // ---------------------------------------------------------------------------
@@ -1169,6 +1246,7 @@
       fail("bench: response delivered twice");
     end
     requests[request].acked = 1'b1;
+    requests[request].ack_edge = edge_now;
     window_ack_edges[requests[request].window].push_back(edge_now);
     counted_responses = counted_responses + 1;
     if (requests[request].is_get) begin
@@ -1402,6 +1480,7 @@
     end
     stores[s].version = window_version[window];
     stores[s].alt_version = window_committing[window] ? window_commit_version[window] : -1;
+    mark_signal_store(s);
     if (window_open(window) != stores[s].enabled_at_issue || window_op(window) != stores[s].op_at_issue) begin
       fail($sformatf("bench: window %0d was enabled or changed its operation under a queued store", window));
     end
@@ -1409,6 +1488,18 @@
     bursts[burst].last_w_edge = edge_now;
   endfunction
 
+  // A store whose control word may be either of two must be a signal store under both or neither,
+  // because the bench could not tell its line apart otherwise.
+  function automatic void mark_signal_store(int s);
+    bit signal;
+    signal = stores[s].expect_request && stores[s].is_put && version_signal_store(stores[s].version, stores[s].index);
+    if (stores[s].expect_request && stores[s].is_put && stores[s].alt_version >= 0
+        && version_signal_store(stores[s].alt_version, stores[s].index) != signal) begin
+      fail($sformatf("bench: store %0d to window %0d is a signal store under one descriptor and not the other", s, stores[s].window));
+    end
+    stores[s].signal = signal;
+  endfunction
+
   task automatic host_read_step(int edge_now);
     // sync address
     if (!ar_presenting && ar_pending.size() > 0 && !chance(ar_idle_percent)) begin
@@ -1618,6 +1709,7 @@
         end
         if (stores[s].w_edge != 0) begin
           stores[s].alt_version = version;
+          mark_signal_store(s);
         end
       end
     end
@@ -1776,7 +1868,7 @@
     if (cycle_limit_override > 0) begin
       cycle_limit = cycle_limit_override;
     end
-    if (cycle > cycle_limit) begin
+    if (cycle - test_start_cycle > cycle_limit) begin
       fail($sformatf("watchdog: still running at cycle %0d (%0d stores waiting for W, %0d syncs outstanding, %0d responses in the network, %0d in the fabric buffer, %0d credits held by the engine)",
                      cycle, w_pending.size(), syncs.size(), network.size(), fabric_buffer.size(), engine_credits));
     end
@@ -2029,7 +2121,12 @@
     rst_n = 1'b0;
     cfg_rst_n = 1'b0;
     core_in_reset = 1'b1;
+    core_reset_edge = cycle;
     cfg_in_reset = 1'b1;
+    staging_window = 8'd0;
+    staging_ctrl = 64'd0;
+    staging_address = 128'd0;
+    control_value = 16'd64;
     cfg_reset_edges = 0;
     cfg_release_edges = 0;
     epoch = 1'b0;
@@ -2080,6 +2177,15 @@
     cfg_expect(REG_REMOTE_ERRORS, 32'(expected_remote_errors), "REMOTE_ERRORS");
     cfg_expect(REG_OUTSTANDING, 32'd0, "OUTSTANDING");
     cfg_expect(REG_STATUS, {29'd0, epoch, 2'b00}, "STATUS at the end");
+    if (next_test != "") begin
+      note($sformatf("test %s passed, and test %s follows after a power-up reset", test_name, next_test));
+      test_name = next_test;
+      next_test = "";
+      test_start_cycle = cycle;
+      restore_agents();
+      first_test_done = 1'b1;
+      return;
+    end
     $display("FIGURE cycles %0d", cycle);
     $display("test %s: %0d stores, %0d requests, %0d responses counted, %0d dropped, %0d syncs", test_name, stores.size(),
              requests.size(), counted_responses, expected_dropped, syncs_returned);
@@ -2087,78 +2193,164 @@
     $finish;
   endtask
 
+  // the agents' settings as at the start of a run
+  function automatic void restore_agents();
+    fabric_depth = 16;
+    fabric_drain_percent = 100;
+    delay_min = 8;
+    delay_max = 60;
+    status_error_percent = 0;
+    aw_idle_percent = 0;
+    w_idle_percent = 0;
+    bready_percent = 100;
+    rready_percent = 100;
+    ar_idle_percent = 0;
+    cfg_bready_percent = 100;
+    cfg_rready_percent = 100;
+    loose_lengths = 1'b0;
+  endfunction
+
+  function automatic bit runs_test(string name);
+    return test_name == name || next_test == name;
+  endfunction
+
+  task automatic wait_turn(string name);
+    if (test_name != name) begin
+      wait (first_test_done);
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // Tests
   // ---------------------------------------------------------------------------
 
-  // Sustained full-line puts over many windows, mostly relaxed. Also the activity for power.
+  // Full lines every cycle to sixteen relaxed put windows in turn. Window k of the sixteen has its
+  // signal line at index 4k, once in every 64 of its lines. Also the activity for power.
   task automatic test_workload();
-    int next_index[256];
-    int beats;
-    int lead_in;
+    int block[256];
+    int line[256];
+    int signal_store[256];
+    int window;
+    int queued;
+    int total;
+    int first_handshakes;
     int first_measured;
     int window_start;
     int window_cycles;
+    int measured;
     int lines_at_start;
     int waiting_at_start;
+    int backlog_at_start;
     int peak_lines;
     int peak_waiting;
     cycle_limit = 30000;
     fabric_set_depth(32);
-    delay_min = 16;
-    delay_max = 64;
+    delay_min = 40;
+    delay_max = 120;
     power_on();
     for (int w = 1; w <= 16; w++) begin
-      bit [1:0] order;
-      order = w <= 12 ? RELAXED : (w <= 15 ? ORDERED : FENCED);
-      write_descriptor(w, make_ctrl(OP_PUT, order, 2'd0), make_address(12'(16'h100 + w), 8'(w), w == 5 ? 18'h3FFF0 : 18'(w * 4096)));
-      next_index[w] = 0;
+      write_descriptor(w, make_signal_ctrl(RELAXED, 14'(4 * (w - 1))),
+                       make_signal_address(12'(16'h100 + w), 8'(w), w == 5 ? 18'h3FFF0 : 18'(w * 4096), 8'(8'h40 + w), 4'(w % 15 + 1)));
+      block[w] = 0;
+      line[w] = 0;
+      signal_store[w] = -1;
     end
 
-    // The lead-in fills the pipeline and the network before the steady window opens.
-    lead_in = 500;
+    // Only the signal line comes back to the same index, every 1,024 beats. The bench keeps 128
+    // beats queued ahead of the port.
     window_cycles = 20000;
-    beats = 0;
-    while (beats < lead_in + window_cycles + 1000) begin
-      int window;
-      int length;
-      int pick;
-      pick = random_range(0, 999);
-      window = pick < 8 ? 16 : (pick < 200 ? random_range(13, 15) : random_range(1, 12));
-      length = window == 16 ? 1 : random_range(1, 4);
-      host_burst(8'(random32()), {8'(window), 14'(next_index[window]), 6'd0}, length, 3'd6, BURST_INCR);
-      for (int i = 0; i < length; i++) begin
-        host_beat('1);
+    total = window_cycles + 2000;
+    first_handshakes = w_handshakes;
+    first_measured = next_store_id + 1000;
+    window = 1;
+    queued = 0;
+    window_start = 0;
+    measured = 0;
+    while (measured < window_cycles) begin
+      while (queued < total && queued - (w_handshakes - first_handshakes) < 128) begin
+        if (line[window] == 4 * (window - 1)) begin
+          if (signal_store[window] >= 0 && stores[signal_store[window]].request < 0) begin
+            fail($sformatf("signal put of window %0d has waited for about 900 cycles", window));
+          end
+          put_full(window, line[window]);
+          signal_store[window] = last_store;
+        end else begin
+          put_full(window, 64 * block[window] + line[window]);
+        end
+        line[window] = line[window] + 1;
+        if (line[window] == 64) begin
+          line[window] = 0;
+          block[window] = block[window] + 1;
+        end
+        window = window % 16 + 1;
+        queued = queued + 1;
       end
-      next_index[window] = next_index[window] + length;
-      beats = beats + length;
-    end
-    first_measured = next_store_id - beats + lead_in;
-    wait_store_looked_up(first_measured);
-    window_start = stores[first_measured].w_edge;
-    lines_at_start = stores_unsent;
-    waiting_at_start = windows_waiting();
-    peak_lines = lines_at_start;
-    peak_waiting = waiting_at_start;
-    for (int i = 1; i <= window_cycles; i++) begin
       tick();
-      if (stores_unsent > peak_lines) begin
-        peak_lines = stores_unsent;
-      end
-      if (i % 16 == 0) begin
-        int waiting;
-        waiting = windows_waiting();
-        if (waiting > peak_waiting) begin
-          peak_waiting = waiting;
+      if (window_start != 0) begin
+        measured = measured + 1;
+        if (stores_unsent > peak_lines) begin
+          peak_lines = stores_unsent;
         end
+        if (measured % 16 == 0) begin
+          int waiting;
+          waiting = windows_waiting();
+          if (waiting > peak_waiting) begin
+            peak_waiting = waiting;
+          end
+        end
+      end else if (first_measured < stores.size() && stores[first_measured].w_edge != 0) begin
+        window_start = stores[first_measured].w_edge;
+        lines_at_start = stores_unsent;
+        waiting_at_start = windows_waiting();
+        backlog_at_start = responses_due();
+        peak_lines = lines_at_start;
+        peak_waiting = waiting_at_start;
       end
     end
     report_steady_window(window_start, window_cycles, lines_at_start, waiting_at_start);
     note($sformatf("at most %0d buffer lines accepted and not yet sent, and %0d windows waiting (sampled every 16 cycles)", peak_lines,
                    peak_waiting));
+    report_round_trip(window_start, window_cycles, backlog_at_start);
     finish_test();
   endtask
 
+  // responses that the fabric could send but has not, for want of a response credit
+  function automatic int responses_due();
+    int count;
+    count = 0;
+    foreach (network[i]) begin
+      if (!network[i].held && network[i].due <= cycle) begin
+        count = count + 1;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic void report_round_trip(int window_start, int window_cycles, int backlog_at_start);
+    int shortest;
+    int longest;
+    int signal_puts;
+    shortest = 1 << 30;
+    longest = 0;
+    signal_puts = 0;
+    foreach (requests[r]) begin
+      if (requests[r].edge_seen >= window_start && requests[r].edge_seen < window_start + window_cycles) begin
+        if (requests[r].acked) begin
+          int trip;
+          trip = requests[r].ack_edge - requests[r].edge_seen;
+          shortest = trip < shortest ? trip : shortest;
+          longest = trip > longest ? trip : longest;
+        end
+        if (requests[r].signal) begin
+          signal_puts = signal_puts + 1;
+        end
+      end
+    end
+    note($sformatf("%0d signal puts in the steady window; acknowledgements came %0d to %0d cycles after their requests", signal_puts,
+                   shortest, longest));
+    note($sformatf("responses due and not yet delivered: %0d at the start, %0d at the end", backlog_at_start, responses_due()));
+  endfunction
+
   // Every figure comes from the ports: W handshakes, flits on the request port and responses
   // delivered. Each workload store is one full line, so stores accepted and not yet sent are
   // the buffer lines in use.
@@ -2215,7 +2407,7 @@
   endfunction
 
   function automatic bit store_must_wait(int store);
-    return version_fenced(stores[store].version);
+    return version_fenced(stores[store].version) || stores[store].signal;
   endfunction
 
   task automatic wait_store_looked_up(int store);
@@ -2319,8 +2511,10 @@
     int commit_tag;
     int status_tag;
     int stale_before;
+    int signal_first;
+    int signal_store;
     bit [31:0] value;
-    cycle_limit = 5000;
+    cycle_limit = 6000;
     delay_min = 60;
     delay_max = 160;
     power_on();
@@ -2414,14 +2608,62 @@
     release_window(1);
     release_window(5);
     release_window(7);
+
+    // a second core reset in mid-traffic, with a signal put waiting
+    wait_engine_idle();
+    write_descriptor(50, make_signal_ctrl(RELAXED, 14'd9), make_signal_address(12'h550, 8'h50, 18'h05000, 8'h50, 4'd6));
+    hold_window[50] = 1'b1;
+    put_full(50, 1);
+    signal_first = last_store;
+    wait_store_sent(signal_first);
+    put_line(50, 9, byte_range(0, 32));
+    signal_store = last_store;
+    put_full(50, 10);
+    delay_min = 20;
+    delay_max = 80;
+    start_mixed_traffic(300, 1, 1);
+    wait_cycles(120);
+    if (stores[signal_store].w_edge == 0 || stores[signal_store].request >= 0) begin
+      fail("bench: the signal put was not waiting at the reset");
+    end
+    note($sformatf("rst_n asserted with a signal put waiting and %0d responses in the network", network.size()));
+    assert_core_reset();
+    wait_cycles(6);
+    release_core_reset();
+
+    // The first accesses after the reset go to the window of the lost signal put, which the reset disabled.
+    put_full(50, 9);
+    sync_window(50, 8'h50);
+    wait_core_ready();
+    wait_host_idle();
+    wait_syncs();
+    note($sformatf("host port ready %0d cycles after rst_n rose; first write taken at edge +%0d", core_ready_cycle - core_release_cycle,
+                   first_write_accept_edge - core_release_cycle));
+    if (last_sync_count != 0) begin
+      fail($sformatf("sync of a window disabled by the reset returned %0d", last_sync_count));
+    end
+    foreach (network[i]) begin
+      network[i].held = 1'b0;
+    end
+    wait_cycles(150);
+
+    // window 50 works again once its descriptor is written
+    write_descriptor(50, make_signal_ctrl(RELAXED, 14'd9), make_signal_address(12'h551, 8'h51, 18'h05100, 8'h51, 4'd7));
+    put_full(50, 1);
+    put_line(50, 9, byte_range(0, 32));
+    signal_store = last_store;
+    put_full(50, 10);
+    wait_store_sent(signal_store);
     finish_test();
   endtask
 
   // cfg_rst_n alone in mid-traffic
   task automatic test_reset_cfg();
     int commit_tag;
+    int signal_first;
+    int signal_store;
     bit [31:0] value;
-    cycle_limit = 4000;
+    cycle_limit = 5000;
     power_on();
 
     // a core reset alone first, so the epoch is 1 when the configuration resets
@@ -2503,6 +2745,34 @@
     end
     write_descriptor(2, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h3A2, 8'h42, 18'h00322));
     start_mixed_traffic(60, 0, 3);
+
+    // a configuration reset in mid-traffic, with a signal put waiting
+    write_descriptor(60, make_signal_ctrl(RELAXED, 14'd9), make_signal_address(12'h660, 8'h60, 18'h06000, 8'h60, 4'd7));
+    hold_window[60] = 1'b1;
+    put_full(60, 1);
+    signal_first = last_store;
+    wait_store_sent(signal_first);
+    put_full(60, 9);
+    signal_store = last_store;
+    put_full(60, 10);
+    start_mixed_traffic(150, 0, 3);
+    wait_cycles(60);
+    if (stores[signal_store].w_edge == 0 || stores[signal_store].request >= 0) begin
+      fail("bench: the signal put was not waiting at the configuration reset");
+    end
+    assert_cfg_reset();
+    wait_cycles(10);
+    release_cfg_reset();
+    commit_tag = cfg_post(1'b0, REG_ID, 32'd0, 4'h0);
+    cfg_wait(commit_tag);
+    note($sformatf("configuration read taken %0d cycles after cfg_rst_n rose, with a signal put waiting", cfg_result_edge[commit_tag]
+                   - cfg_release_cycle));
+    if (stores[signal_store].request >= 0) begin
+      fail("signal put left while the put ahead of it was unacknowledged");
+    end
+    release_request_at(stores[signal_first].request, cycle + 2);
+    wait_store_sent(signal_store);
+    release_window(60);
     finish_test();
   endtask
 
@@ -3368,8 +3638,9 @@
     for (int w = 1; w <= windows; w++) begin
       int op;
       op = random_range(0, 9);
-      write_descriptor(w, make_ctrl(op < 7 ? OP_PUT : (op < 8 ? OP_GET : OP_ATOMIC), 2'(random_range(0, 3)), 2'(random_range(0, 3))),
-                       make_address(12'(random32()), 8'(random32()), 18'(random32())));
+      write_descriptor(w, make_ctrl(op < 7 ? OP_PUT : (op < 8 ? OP_GET : OP_ATOMIC), 2'(random_range(0, 3)), 2'(random_range(0, 3)))
+                          | (chance(50) ? {42'd0, 14'(random_range(0, 7)), 1'b1, 7'd0} : 64'd0),
+                       make_signal_address(12'(random32()), 8'(random32()), 18'(random32()), 8'(random32()), 4'(random32())));
     end
     write_control(16'(random_range(8, 40)));
     for (int round = 0; round < 240; round++) begin
@@ -3442,6 +3713,454 @@
     finish_test();
   endtask
 
+  task automatic expect_sent(int store, int cycles, string what);
+    for (int i = 0; i < cycles && (store >= stores.size() || stores[store].request < 0); i++) begin
+      tick();
+    end
+    if (store >= stores.size() || stores[store].request < 0) begin
+      fail($sformatf("%s has not left %0d cycles later", what, cycles));
+    end
+  endtask
+
+  function automatic void expect_unsent(int store, string what);
+    if (store < stores.size() && stores[store].request >= 0) begin
+      fail($sformatf("%s left too early", what));
+    end
+  endfunction
+
+  // Signal lines after partial lines, behind syncs, descriptor writes and parked requests, with
+  // acknowledgements held and released in an order of our own.
+  task automatic test_signal();
+    int a;
+    int b;
+    int c;
+    int d;
+    int e;
+    int f;
+    int first;
+    int second;
+    int later;
+    int signal_store;
+    int second_signal;
+    int old_version;
+    int commit_tag;
+    int count;
+    bit [63:0] ctrl;
+    bit [127:0] old_word;
+    bit [127:0] new_word;
+    cycle_limit = 6000;
+    delay_min = 8;
+    delay_max = 40;
+    power_on();
+    write_control(16'd0);
+    write_descriptor(40, make_signal_ctrl(RELAXED, 14'h3F), make_signal_address(12'h440, 8'h40, 18'h04000, 8'h21, 4'd5));
+    write_descriptor(43, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h443, 8'h43, 18'h04300));
+
+    // partial lines of a relaxed window stay open with idle closing off
+    hold_window[40] = 1'b1;
+    put_line(40, 1, byte_range(0, 16));
+    a = last_store;
+    put_line(40, 2, byte_range(16, 16));
+    b = last_store;
+    put_full(40, 3);
+    c = last_store;
+    put_line(40, 4, byte_range(40, 8));
+    d = last_store;
+    expect_sent(c, 40, "full line 3 of window 40");
+    wait_cycles(20);
+    expect_unsent(a, "partial line 1 of window 40 with idle closing off");
+
+    // the signal store closes lines 1, 2 and 4 first, and the next signal store merges
+    put_line(40, 63, byte_range(0, 8));
+    signal_store = last_store;
+    put_line(40, 63, byte_range(8, 8));
+    expect_sent(a, 40, "line 1 of window 40 after a signal store");
+    expect_sent(b, 40, "line 2 of window 40 after a signal store");
+    expect_sent(d, 40, "line 4 of window 40 after a signal store");
+
+    // a store to another line closes the signal line, whose put waits for four acknowledgements
+    put_line(40, 5, byte_range(0, 4));
+    e = last_store;
+    for (int i = 0; i < 8; i++) begin
+      put_full(43, i);
+      expect_sent(last_store, 40, "put of window 43 beside a waiting signal put");
+    end
+    expect_unsent(signal_store, "signal put of window 40 with four requests unacknowledged");
+    release_request_at(stores[d].request, cycle + 2);
+    release_request_at(stores[c].request, cycle + 3);
+    release_request_at(stores[b].request, cycle + 9);
+    wait_cycles(40);
+    expect_unsent(signal_store, "signal put of window 40 with line 1 unacknowledged");
+    release_request_at(stores[a].request, cycle + 2);
+    expect_sent(signal_store, 100, "signal put of window 40 after its earlier requests were acknowledged");
+    if (stores[signal_store + 1].request != stores[signal_store].request) begin
+      fail("the second store to the open signal line did not merge into it");
+    end
+
+    // a later put does not wait for the signal put's own acknowledgement
+    put_full(40, 6);
+    f = last_store;
+    expect_sent(f, 40, "put of a relaxed window behind an unacknowledged signal put");
+    release_window(40);
+
+    // two signal lines of one window in flight
+    write_descriptor(47, make_signal_ctrl(RELAXED, 14'h10), make_signal_address(12'h447, 8'h47, 18'h04700, 8'h47, 4'd15));
+    hold_window[47] = 1'b1;
+    put_full(47, 1);
+    first = last_store;
+    expect_sent(first, 40, "first put of window 47");
+    put_line(47, 16, byte_range(0, 16));
+    signal_store = last_store;
+    put_full(47, 2);
+    later = last_store;
+    put_line(47, 16, byte_range(16, 16));
+    second_signal = last_store;
+    put_full(47, 3);
+    second = last_store;
+    wait_cycles(40);
+    expect_unsent(signal_store, "first signal put of window 47");
+    expect_unsent(later, "put of window 47 queued behind a waiting signal put");
+    release_request_at(stores[first].request, cycle + 2);
+    expect_sent(signal_store, 100, "first signal put of window 47");
+    expect_sent(later, 40, "put of window 47 behind the first signal put");
+    wait_cycles(40);
+    expect_unsent(second_signal, "second signal put of window 47 with the first unacknowledged");
+    expect_unsent(second, "put of window 47 queued behind the second signal put");
+    release_request_at(stores[later].request, cycle + 2);
+    wait_cycles(30);
+    expect_unsent(second_signal, "second signal put of window 47 with the first unacknowledged");
+    release_request_at(stores[signal_store].request, cycle + 2);
+    expect_sent(second_signal, 100, "second signal put of window 47");
+    expect_sent(second, 40, "put of window 47 behind the second signal put");
+    release_window(47);
+
+    // signal lines in an ordered and in a fenced window
+    write_descriptor(41, make_signal_ctrl(ORDERED, 14'd7), make_signal_address(12'h441, 8'h41, 18'h3FFF8, 8'h41, 4'd1));
+    write_descriptor(42, make_signal_ctrl(FENCED, 14'd9), make_signal_address(12'h442, 8'h42, 18'h04200, 8'hFF, 4'd8));
+    status_error_percent = 25;
+    for (int round = 0; round < 3; round++) begin
+      for (int w = 41; w <= 42; w++) begin
+        int index;
+        index = w == 41 ? 7 : 9;
+        put_line(w, 1, byte_range(8 * round, 8));
+        put_line(w, index, byte_range(8 * round, 8));
+        put_line(w, index, byte_range(32 + 8 * round, 8));
+        put_line(w, 2, byte_range(8 * round, 8));
+        put_full(w, index);
+        put_line(w, 3, byte_range(8 * round, 16));
+      end
+      wait_host_idle();
+      sync_window(41, 8'(8'h41 + round));
+      sync_window(42, 8'(8'h42 + round));
+      wait_syncs();
+    end
+    status_error_percent = 0;
+
+    // a signal put behind a sync of its window
+    write_descriptor(44, make_signal_ctrl(RELAXED, 14'd3), make_signal_address(12'h444, 8'h44, 18'h04400, 8'h44, 4'd4));
+    hold_window[44] = 1'b1;
+    put_full(44, 1);
+    first = last_store;
+    expect_sent(first, 40, "first put of window 44");
+    sync_window(44, 8'h44);
+    while (syncs.size() == 0) begin
+      tick();
+    end
+    wait_cycles(20);
+    put_line(44, 3, byte_range(0, 16));
+    signal_store = last_store;
+    put_full(44, 4);
+    later = last_store;
+    wait_cycles(40);
+    expect_unsent(signal_store, "signal put of window 44 behind a waiting sync");
+    release_window(44);
+    wait_syncs();
+    if (last_sync_count != 1) begin
+      fail($sformatf("sync ahead of a signal store returned %0d, expected 1", last_sync_count));
+    end
+    expect_sent(signal_store, 150, "signal put of window 44 behind a sync");
+    expect_sent(later, 150, "put of window 44 behind its signal put");
+
+    // an open signal line with a sync behind it: the sync flushes it and counts it
+    hold_window[44] = 1'b1;
+    put_full(44, 5);
+    first = last_store;
+    expect_sent(first, 40, "put of window 44");
+    put_line(44, 3, byte_range(16, 16));
+    signal_store = last_store;
+    wait_host_idle();
+    wait_cycles(10);
+    count = window_request_count(44);
+    sync_window(44, 8'h45);
+    wait_cycles(60);
+    expect_unsent(signal_store, "signal put of window 44 flushed by a sync");
+    release_request_at(stores[first].request, cycle + 2);
+    expect_sent(signal_store, 100, "signal put of window 44 flushed by a sync");
+    wait_cycles(30);
+    if (syncs.size() != 1) begin
+      fail("sync returned before the signal put it flushed was acknowledged");
+    end
+    release_window(44);
+    wait_syncs();
+    if (last_sync_count != count + 1) begin
+      fail($sformatf("sync behind an open signal line returned %0d, expected %0d", last_sync_count, count + 1));
+    end
+
+    // A descriptor write flushes an open signal line and waits behind its put, and a second signal
+    // line waits behind the descriptor write.
+    ctrl = make_signal_ctrl(RELAXED, 14'h20);
+    old_word = make_signal_address(12'h445, 8'h45, 18'h04500, 8'h45, 4'd2);
+    new_word = make_signal_address(12'h545, 8'h55, 18'h05500, 8'h99, 4'd11);
+    write_descriptor(45, ctrl, old_word);
+    old_version = window_version[45];
+    hold_window[45] = 1'b1;
+    put_full(45, 1);
+    first = last_store;
+    expect_sent(first, 40, "first put of window 45");
+    put_line(45, 32, byte_range(0, 32));
+    signal_store = last_store;
+    wait_host_idle();
+    wait_cycles(10);
+    start_descriptor(45, ctrl, new_word);
+    commit_tag = last_tag;
+    while (!cfg_commit_open) begin
+      tick();
+    end
+    wait_cycles(20);
+    put_line(45, 32, byte_range(32, 32));
+    second_signal = last_store;
+    put_full(45, 2);
+    later = last_store;
+    wait_cycles(40);
+    expect_unsent(signal_store, "signal put of window 45 with the put ahead unacknowledged");
+    if (cfg_result_resp.exists(commit_tag)) begin
+      fail("descriptor write finished while a signal put of its window waited ahead of it");
+    end
+    release_request_at(stores[first].request, cycle + 2);
+    expect_sent(signal_store, 100, "signal put of window 45 ahead of a descriptor write");
+    if (requests[stores[signal_store].request].version != old_version) begin
+      fail("signal put ahead of a descriptor write was sent with the new address word");
+    end
+    cfg_wait(commit_tag);
+    wait_cycles(40);
+    expect_unsent(second_signal, "second signal put of window 45 with the first unacknowledged");
+    release_window(45);
+    expect_sent(second_signal, 150, "second signal put of window 45");
+    expect_sent(later, 150, "put of window 45 behind its second signal put");
+    put_full(45, 32);
+    signal_store = last_store;
+    expect_sent(signal_store, 150, "signal put of window 45 after the descriptor write");
+    if (requests[stores[signal_store].request].version != window_version[45] || window_version[45] == old_version) begin
+      fail("signal put stored after the descriptor write did not use the new address word");
+    end
+
+    // signal enable cleared, then the signal line moved to another index
+    write_descriptor(45, make_ctrl(OP_PUT, RELAXED, 2'd0), new_word);
+    put_full(45, 32);
+    expect_sent(last_store, 150, "put of window 45 to its former signal line");
+    write_descriptor(45, make_signal_ctrl(RELAXED, 14'h21), new_word);
+    put_line(45, 33, byte_range(0, 24));
+    signal_store = last_store;
+    put_full(45, 32);
+    expect_sent(signal_store, 150, "signal put of window 45 on its new signal line");
+    expect_sent(last_store, 150, "put of window 45 behind the signal put");
+
+    // a descriptor write that moves the signal line flushes the open one under its old mark
+    put_line(45, 33, byte_range(8, 24));
+    signal_store = last_store;
+    wait_host_idle();
+    wait_cycles(10);
+    old_version = window_version[45];
+    write_descriptor(45, make_signal_ctrl(RELAXED, 14'h22), old_word);
+    expect_sent(signal_store, 150, "open signal line of window 45 flushed by a descriptor write");
+    if (!requests[stores[signal_store].request].signal || requests[stores[signal_store].request].version != old_version) begin
+      fail("open signal line flushed by a descriptor write did not leave as a signal put on the old descriptor");
+    end
+    put_full(45, 33);
+    put_line(45, 34, byte_range(0, 8));
+    signal_store = last_store;
+    put_full(45, 35);
+    expect_sent(signal_store, 150, "signal put of window 45 on its moved signal line");
+
+    // a signal put behind a parked fenced request
+    write_descriptor(46, make_signal_ctrl(FENCED, 14'd5), make_signal_address(12'h446, 8'h46, 18'h04600, 8'h46, 4'd3));
+    hold_window[46] = 1'b1;
+    put_full(46, 1);
+    first = last_store;
+    expect_sent(first, 40, "first put of window 46");
+    put_full(46, 2);
+    second = last_store;
+    put_full(46, 5);
+    signal_store = last_store;
+    wait_cycles(40);
+    expect_unsent(second, "fenced put of window 46");
+    release_request_at(stores[first].request, cycle + 2);
+    expect_sent(second, 100, "fenced put of window 46");
+    wait_cycles(40);
+    expect_unsent(signal_store, "signal put of window 46 behind an unacknowledged fenced put");
+    release_request_at(stores[second].request, cycle + 2);
+    expect_sent(signal_store, 100, "signal put of window 46");
+    release_window(46);
+
+    // Two puts of the window wait for credit ahead of its signal put, so the first holds at the
+    // packet builder while the second and the signal put follow close behind.
+    write_descriptor(41, make_signal_ctrl(RELAXED, 14'd7), make_signal_address(12'h541, 8'h51, 18'h05100, 8'h51, 4'd12));
+    wait_host_idle();
+    wait_network_empty();
+    fabric_drain_percent = 0;
+    wait_cycles(20);
+    for (int i = 100; engine_credits > 0; i++) begin
+      put_full(43, i);
+      wait_store_sent(last_store);
+    end
+    hold_window[41] = 1'b1;
+    put_full(41, 0);
+    first = last_store;
+    put_full(41, 1);
+    second = last_store;
+    put_full(41, 7);
+    signal_store = last_store;
+    wait_host_idle();
+    wait_cycles(10);
+    fabric_drain_percent = 100;
+    expect_sent(second, 40, "second put of window 41 once credits came");
+    while (fabric_buffer.size() > 0) begin
+      tick();
+    end
+    release_request_at(stores[first].request, cycle + 2);
+    release_request_at(stores[second].request, cycle + 22);
+    expect_sent(signal_store, 150, "signal put of window 41 behind two puts held for credit");
+    release_window(41);
+
+    // Windows 6 and 7 share a counter word. A signal put of window 6 is woken and issues while a
+    // fenced put of window 7 reads the issue counts right behind it.
+    write_descriptor(6, make_signal_ctrl(RELAXED, 14'd2), make_signal_address(12'h406, 8'h06, 18'h00600, 8'h06, 4'd6));
+    write_descriptor(7, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h407, 8'h07, 18'h00700));
+    for (int round = 0; round < 2; round++) begin
+      hold_window[7] = 1'b1;
+      put_full(7, 10 * round);
+      first = last_store;
+      expect_sent(first, 40, "first put of window 7");
+      put_full(6, 2);
+      signal_store = last_store;
+      if (round == 1) begin
+        for (int i = 0; i < 3; i++) begin
+          put_full(6, 10 + i);
+        end
+      end
+      put_full(7, 10 * round + 1);
+      second = last_store;
+      expect_sent(signal_store, 150, "signal put of window 6");
+      wait_cycles(30);
+      expect_unsent(second, "fenced put of window 7 with the put ahead unacknowledged");
+      release_window(7);
+      expect_sent(second, 150, "fenced put of window 7");
+      for (int w = 7; w >= 6; w--) begin
+        sync_window(w, 8'(w));
+        wait_syncs();
+        if (last_sync_count != window_request_count(w)) begin
+          fail($sformatf("sync of window %0d returned %0d, expected %0d", w, last_sync_count, window_request_count(w)));
+        end
+      end
+    end
+
+    // get and atomic windows ignore the signal fields
+    write_descriptor(48, make_ctrl(OP_GET, RELAXED, 2'd0) | {42'd0, 14'd2, 1'b1, 7'd0},
+                     make_signal_address(12'h448, 8'h48, 18'h04800, 8'h48, 4'd7));
+    write_descriptor(49, make_ctrl(OP_ATOMIC, RELAXED, 2'd1) | {42'd0, 14'd2, 1'b1, 7'd0},
+                     make_signal_address(12'h449, 8'h49, 18'h04900, 8'h49, 4'd7));
+    get_line(48, 2, '1);
+    get_line(49, 2, byte_range(0, 8));
+    wait_host_idle();
+    write_control(16'd64);
+    finish_test();
+  endtask
+
+  // A signal put waits for slow acknowledgements while other windows keep one write a cycle.
+  task automatic test_signal_traffic();
+    int earlier;
+    int signal_store;
+    int later[4];
+    int first;
+    cycle_limit = 8000;
+    fabric_set_depth(32);
+    delay_min = 20;
+    delay_max = 60;
+    power_on();
+    for (int w = 1; w <= 8; w++) begin
+      write_descriptor(w, make_signal_ctrl(RELAXED, 14'h3FFF), make_signal_address(12'(12'h600 + w), 8'(w), 18'(w * 2048), 8'(w), 4'd1));
+    end
+    write_descriptor(20, make_signal_ctrl(RELAXED, 14'd0), make_signal_address(12'h520, 8'h20, 18'h08000, 8'h20, 4'd9));
+
+    // the signal put of window 20 waits for the put ahead of it, and four puts wait behind it
+    hold_window[20] = 1'b1;
+    put_full(20, 1);
+    earlier = last_store;
+    expect_sent(earlier, 40, "first put of window 20");
+    put_full(20, 0);
+    signal_store = last_store;
+    for (int i = 0; i < 4; i++) begin
+      put_full(20, 2 + i);
+      later[i] = last_store;
+    end
+    wait_host_idle();
+    wait_cycles(10);
+
+    first = next_store_id;
+    for (int i = 0; i < 1600; i++) begin
+      put_full(1 + i % 8, i / 8);
+    end
+    measure_other_windows(first + 200, 1000, 20);
+    expect_unsent(signal_store, "signal put of window 20 with the put ahead unacknowledged");
+    wait_host_idle();
+
+    // The acknowledgement comes; the signal put's own one is slow too, and window 20 joins the traffic.
+    release_request_at(stores[earlier].request, cycle + 2);
+    expect_sent(signal_store, 100, "signal put of window 20");
+    for (int i = 0; i < 4; i++) begin
+      expect_sent(later[i], 40, "put of window 20 behind its signal put");
+    end
+    first = next_store_id;
+    for (int i = 0; i < 1350; i++) begin
+      put_full(i % 9 == 8 ? 20 : 1 + i % 9, 200 + i / 9);
+    end
+    measure_other_windows(first + 200, 900, -1);
+    if (requests[stores[signal_store].request].acked) begin
+      fail("bench: the signal put's acknowledgement was not held");
+    end
+    release_window(20);
+    finish_test();
+  endtask
+
+  // Writes accepted and requests of windows other than the one named, over a steady window.
+  task automatic measure_other_windows(int first_measured, int window_cycles, int waiting_window);
+    int window_start;
+    int accepted;
+    int sent;
+    wait_store_looked_up(first_measured);
+    window_start = stores[first_measured].w_edge;
+    wait_cycles(window_cycles);
+    accepted = 0;
+    sent = 0;
+    foreach (stores[s]) begin
+      if (stores[s].w_edge >= window_start && stores[s].w_edge < window_start + window_cycles) begin
+        accepted = accepted + 1;
+      end
+    end
+    foreach (requests[r]) begin
+      if (requests[r].edge_seen >= window_start && requests[r].edge_seen < window_start + window_cycles
+          && requests[r].window != waiting_window) begin
+        sent = sent + 1;
+      end
+    end
+    note($sformatf("%0d writes accepted and %0d requests of other windows sent in %0d cycles beside a waiting signal put", accepted,
+                   sent, window_cycles));
+    if (accepted < window_cycles || sent < window_cycles - 16) begin
+      fail($sformatf("traffic beside a waiting signal put slowed down: %0d writes and %0d requests in %0d cycles", accepted, sent,
+                     window_cycles));
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // Start
   // ---------------------------------------------------------------------------
@@ -3489,105 +4208,140 @@
     end
 
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", next_test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cycle_limit=%d", cycle_limit_override));
     random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
     void'(random32());
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
 
-    case (test_name)
+    if (known_test(test_name) && (next_test == "" || known_test(next_test))) begin
+      setup_done = 1'b1;
+    end else begin
+      @(negedge clk);
+      fail($sformatf("unknown test '%s' or '%s'", test_name, next_test));
+    end
+  end
+
+  function automatic bit known_test(string name);
+    case (name)
       "workload", "latency", "reset_core", "reset_cfg", "sync", "fence", "ordered", "credits", "descriptor", "getatomic",
-      "combining", "random": setup_done = 1'b1;
-      default: begin
-        @(negedge clk);
-        fail($sformatf("unknown test '%s'", test_name));
-      end
+      "combining", "random", "signal", "signal_traffic": return 1'b1;
+      default: return 1'b0;
     endcase
-  end
+  endfunction
 
   // One process a test keeps each test's code apart in the compiled bench.
   initial begin
     wait (setup_done);
-    if (test_name == "workload") begin
+    if (runs_test("workload")) begin
+      wait_turn("workload");
       test_workload();
     end
   end
 
   initial begin
     wait (setup_done);
-    if (test_name == "latency") begin
+    if (runs_test("latency")) begin
+      wait_turn("latency");
       test_latency();
     end
   end
 
   initial begin
     wait (setup_done);
-    if (test_name == "reset_core") begin
+    if (runs_test("reset_core")) begin
+      wait_turn("reset_core");
       test_reset_core();
     end
   end
 
   initial begin
     wait (setup_done);
-    if (test_name == "reset_cfg") begin
+    if (runs_test("reset_cfg")) begin
+      wait_turn("reset_cfg");
       test_reset_cfg();
     end
   end
 
   initial begin
     wait (setup_done);
-    if (test_name == "sync") begin
+    if (runs_test("sync")) begin
+      wait_turn("sync");
       test_sync();
     end
   end
 
   initial begin
     wait (setup_done);
-    if (test_name == "fence") begin
+    if (runs_test("fence")) begin
+      wait_turn("fence");
       test_fence();
     end
   end
 
   initial begin
     wait (setup_done);
-    if (test_name == "ordered") begin
+    if (runs_test("ordered")) begin
+      wait_turn("ordered");
       test_ordered();
     end
   end
 
   initial begin
     wait (setup_done);
-    if (test_name == "credits") begin
+    if (runs_test("credits")) begin
+      wait_turn("credits");
       test_credits();
     end
   end
 
   initial begin
     wait (setup_done);
-    if (test_name == "descriptor") begin
+    if (runs_test("descriptor")) begin
+      wait_turn("descriptor");
       test_descriptor();
     end
   end
 
   initial begin
     wait (setup_done);
-    if (test_name == "getatomic") begin
+    if (runs_test("getatomic")) begin
+      wait_turn("getatomic");
       test_getatomic();
     end
   end
 
   initial begin
     wait (setup_done);
-    if (test_name == "combining") begin
+    if (runs_test("combining")) begin
+      wait_turn("combining");
       test_combining();
     end
   end
 
   initial begin
     wait (setup_done);
-    if (test_name == "random") begin
+    if (runs_test("random")) begin
+      wait_turn("random");
       test_random();
     end
   end
 
+  initial begin
+    wait (setup_done);
+    if (runs_test("signal")) begin
+      wait_turn("signal");
+      test_signal();
+    end
+  end
+
+  initial begin
+    wait (setup_done);
+    if (runs_test("signal_traffic")) begin
+      wait_turn("signal_traffic");
+      test_signal_traffic();
+    end
+  end
+
 endmodule
