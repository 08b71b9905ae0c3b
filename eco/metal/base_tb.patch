diff -ruN a/tb/contagem_fma_tb.sv b/tb/contagem_fma_tb.sv
--- a/tb/contagem_fma_tb.sv
+++ b/tb/contagem_fma_tb.sv
@@ -16,7 +16,7 @@
   localparam int CREDIT_LIMIT = 63;
   localparam int OPEN_LINES_MIN = 16;
   localparam int OPEN_LINES_MAX = 40;
-  localparam bit [31:0] ID_REVISION = 32'h464D4101;
+  localparam bit [31:0] ID_REVISION = 32'h464D4111;
 
   // register map
   localparam bit [15:0] REG_ID = 16'h0000;
@@ -395,6 +395,8 @@
   bit epoch = 1'b0;
   int expected_dropped = 0;
   int expected_remote_errors = 0;
+  bit [1:0] expected_remote_status = 2'd0;
+  bit [1:0] remote_statuses[$];
   int stale_delivered = 0;
   int counted_responses = 0;
 
@@ -484,6 +486,9 @@
   bit [31:0] cfg_result_data[int];
   bit [1:0] cfg_result_resp[int];
   int cfg_result_edge[int];
+  int cfg_ar_edge[int];
+  int cfg_write_edge[int];
+  int cfg_ready_edge = 0;
   int cfg_bready_percent = 100;
   int cfg_rready_percent = 100;
   int cfg_commit_window = 0;
@@ -568,7 +573,7 @@
     rsp_credit_pulses = 0;
     responses_sent = 0;
     expected_dropped = 0;
-    expected_remote_errors = 0;
+    clear_remote_errors();
     counted_responses = 0;
     core_ready_seen = 1'b0;
     first_write_accept_edge = 0;
@@ -1224,8 +1229,36 @@
       outstanding_gets = outstanding_gets - 1;
     end
     if (response.flit[11:10] != 2'd0) begin
-      expected_remote_errors = expected_remote_errors + 1;
+      expected_remote_errors = expected_remote_errors < 'hFFFF ? expected_remote_errors + 1 : expected_remote_errors;
+      expected_remote_status = response.flit[11:10];
+      remote_statuses.push_back(response.flit[11:10]);
+    end
+  endfunction
+
+  function automatic void clear_remote_errors();
+    expected_remote_errors = 0;
+    expected_remote_status = 2'd0;
+    remote_statuses.delete();
+  endfunction
+
+  function automatic bit [31:0] remote_errors_word();
+    return {14'd0, expected_remote_status, 16'(expected_remote_errors)};
+  endfunction
+
+  // A read that meets counted errors shows one of them, or 0 before the first, and a count that
+  // may lag the status by the errors counted in the last cfg_clk cycle.
+  function automatic string remote_read_problem(bit [31:0] value);
+    int count;
+    count = int'(value[15:0]);
+    if (value[31:18] != 14'd0 || count > remote_statuses.size()) begin
+      return $sformatf("0x%08h with %0d errors delivered", value, remote_statuses.size());
+    end
+    for (int j = count; j <= remote_statuses.size(); j++) begin
+      if ((j == 0 ? 2'd0 : remote_statuses[j - 1]) == value[17:16]) begin
+        return "";
+      end
     end
+    return $sformatf("0x%08h, a status that none of errors %0d to %0d had", value, count, remote_statuses.size());
   endfunction
 
   function automatic void make_response(int request, int edge_now);
@@ -1633,7 +1666,7 @@
         control_value = value[15:0];
       end
       REG_DROPPED: expected_dropped = 0;
-      REG_REMOTE_ERRORS: expected_remote_errors = 0;
+      REG_REMOTE_ERRORS: clear_remote_errors();
       REG_DESC_WINDOW: begin
         bit [31:0] value;
         value = merge_strobes({24'd0, staging_window}, data, strobe);
@@ -1706,6 +1739,7 @@
           fail("configuration port ready before its reset synchronizer released");
         end
         cfg_in_reset = 1'b0;
+        cfg_ready_edge = edge_now;
       end else if (cfg_release_edges - 1 > CFG_READY_LIMIT) begin
         fail($sformatf("configuration port not ready %0d cfg_clk edges after cfg_rst_n rose", cfg_release_edges - 1));
       end
@@ -1762,6 +1796,9 @@
     if (cfg_axi_wvalid && cfg_axi_wready === 1'b1) begin
       cfg_w_done = 1'b1;
     end
+    if (cfg_write_active && cfg_aw_done && cfg_w_done && (cfg_axi_awvalid || cfg_axi_wvalid)) begin
+      cfg_write_edge[cfg_write_current.tag] = edge_now;
+    end
     if (cfg_write_active && cfg_aw_done && cfg_w_done && (cfg_axi_awvalid || cfg_axi_wvalid)
         && {cfg_write_current.address[15:2], 2'b00} == REG_DESC_COMMIT && cfg_write_current.expect_response < 0) begin
       commit_accepted();
@@ -1807,6 +1844,7 @@
     end
     if (cfg_axi_arvalid && cfg_axi_arready === 1'b1) begin
       cfg_ar_done = 1'b1;
+      cfg_ar_edge[cfg_read_current.tag] = edge_now;
     end
   endtask
 
@@ -2133,7 +2171,7 @@
       fail($sformatf("fabric holds %0d response credits at the end, expected all %0d back", rsp_credits, RSP_DEPTH));
     end
     cfg_expect(REG_DROPPED, 32'(expected_dropped), "DROPPED");
-    cfg_expect(REG_REMOTE_ERRORS, 32'(expected_remote_errors), "REMOTE_ERRORS");
+    cfg_expect(REG_REMOTE_ERRORS, remote_errors_word(), "REMOTE_ERRORS");
     cfg_expect(REG_OUTSTANDING, 32'd0, "OUTSTANDING");
     cfg_expect(REG_STATUS, {29'd0, epoch, 2'b00}, "STATUS at the end");
     if (tests_finished + 1 < chain.size()) begin
@@ -2456,6 +2494,9 @@
     if (value == 0) begin
       fail("bench: no remote error counted before the reset");
     end
+    if (remote_read_problem(value) != "") begin
+      fail($sformatf("REMOTE_ERRORS in mid-traffic reads %s", remote_read_problem(value)));
+    end
     status_error_percent = 0;
     assert_core_reset();
     wait_cycles(4);
@@ -4635,6 +4676,584 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Status of the last remote error
+  // ---------------------------------------------------------------------------
+
+  function automatic bit [31:0] remote_word(bit [1:0] status, int count);
+    return {14'd0, status, 16'(count)};
+  endfunction
+
+  function automatic int network_entry(int request);
+    foreach (network[i]) begin
+      if (network[i].request == request) begin
+        return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic void set_response_status(int request, bit [1:0] status);
+    int entry;
+    entry = network_entry(request);
+    if (entry < 0) begin
+      fail($sformatf("bench: the response to request %0d is not in the network", request));
+    end
+    network[entry].flit[11:10] = status;
+  endfunction
+
+  // one full line to a put window, or a get or atomic, whose response waits in the network
+  task automatic held_store(int window, int index, bit [1:0] status, output int request);
+    hold_window[window] = 1'b1;
+    if (window_op(window) == OP_PUT) begin
+      put_full(window, index);
+    end else begin
+      get_line(window, index, '1);
+    end
+    wait_store_sent(last_store);
+    request = stores[last_store].request;
+    while (network_entry(request) < 0) begin
+      tick();
+    end
+    hold_window[window] = 1'b0;
+    set_response_status(request, status);
+  endtask
+
+  // The specification gives no time from the port to the count, so a read waits COUNT_MARGIN
+  // cycles after the response has gone out.
+  task automatic deliver_at(int request, int due);
+    release_request_at(request, due);
+    while (network_entry(request) >= 0) begin
+      tick();
+    end
+    wait_cycles(COUNT_MARGIN);
+  endtask
+
+  task automatic acked_store(int window, int index, bit [1:0] status);
+    int request;
+    held_store(window, index, status, request);
+    deliver_at(request, cycle + 1);
+  endtask
+
+  task automatic drop_free_tag(bit [1:0] status);
+    int dropped;
+    dropped = expected_dropped;
+    inject_free_tag_response(cycle + 1);
+    network[network.size() - 1].flit[11:10] = status;
+    while (expected_dropped == dropped) begin
+      tick();
+    end
+    wait_cycles(COUNT_MARGIN);
+  endtask
+
+  // The test's own expectation must match the model, and the engine must match both.
+  task automatic expect_remote(bit [1:0] status, int count, string what);
+    if (expected_remote_status != status || expected_remote_errors != count) begin
+      fail($sformatf("bench: the model holds status %0d and count %0d where the test expects %0d and %0d (%s)",
+                     expected_remote_status, expected_remote_errors, status, count, what));
+    end
+    cfg_expect(REG_REMOTE_ERRORS, remote_word(status, count), what);
+  endtask
+
+  // From here on only one more response carries an error, the next one due of this session.
+  function automatic int last_error_request(bit [1:0] status);
+    int pick;
+    pick = -1;
+    status_error_percent = 0;
+    foreach (network[i]) begin
+      if (network[i].session == session && network[i].request >= 0) begin
+        network[i].flit[11:10] = 2'd0;
+        if (!network[i].held && (pick < 0 || network[i].due < network[pick].due)) begin
+          pick = i;
+        end
+      end
+    end
+    if (pick < 0) begin
+      fail("bench: no response of this session left in the network");
+    end
+    network[pick].flit[11:10] = status;
+    return network[pick].request;
+  endfunction
+
+  task automatic wait_acked(int request);
+    while (!requests[request].acked) begin
+      tick();
+    end
+    wait_cycles(COUNT_MARGIN);
+  endtask
+
+  task automatic remote_windows();
+    for (int w = 1; w <= 4; w++) begin
+      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h700 + w), 8'(8'h70 + w), 18'(w * 2048)));
+    end
+    write_descriptor(5, make_ctrl(OP_GET, RELAXED, 2'd0), make_address(12'h705, 8'h75, 18'h02800));
+    write_descriptor(8, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h708, 8'h78, 18'h04000));
+    write_descriptor(9, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h709, 8'h79, 18'h08000));
+    write_descriptor(12, make_ctrl(OP_GET, RELAXED, 2'd0), make_address(12'h70C, 8'h7C, 18'h0C000));
+    write_descriptor(13, make_ctrl(OP_ATOMIC, RELAXED, 2'd2), make_address(12'h70D, 8'h7D, 18'h10000));
+  endtask
+
+`ifdef RESPONSE_TIMING_COVER
+  // For an RTL build with +define+RESPONSE_TIMING_COVER. Nets inside the engine show in which
+  // clk cycle the clear and each counted error land, so that the sweeps can show they reach the
+  // cycle they aim at. Sign-off builds without it, because netlists have none of these nets.
+  int cover_clear_cycle = 0;
+  int cover_error_cycle = 0;
+  int cover_release_cycle = 0;
+  bit cover_cfg_in_reset = 1'b1;
+  int cover_same_cycle_steps = 0;
+  int cover_release_steps = 0;
+  int cover_pairs_both = 0;
+  int cover_pairs_one = 0;
+  int cover_pairs_before = 0;
+
+  always @(negedge clk) begin
+    if (dut.u_response.errors_clear_seen != dut.u_response.stat_errors_clear_toggle) begin
+      cover_clear_cycle = cycle;
+    end
+    if (dut.u_response.head_accept && dut.u_response.head_status != 2'd0) begin
+      cover_error_cycle = cycle;
+    end
+    if (cover_cfg_in_reset && !dut.u_response.cfg_in_reset) begin
+      cover_release_cycle = cycle;
+    end
+    cover_cfg_in_reset = dut.u_response.cfg_in_reset;
+  end
+`endif
+
+  // each status, then responses that must leave it as it is
+  task automatic test_remote_status();
+    int count;
+    int get_request;
+    int stale[3];
+    cycle_limit = 8000;
+    delay_min = 8;
+    delay_max = 20;
+    power_on();
+    remote_windows();
+    wait_cycles(40);
+    expect_remote(2'd0, 0, "REMOTE_ERRORS after power-up");
+
+    count = 0;
+    for (int status = 1; status <= 3; status++) begin
+      acked_store(8, status, 2'(status));
+      count = count + 1;
+      expect_remote(2'(status), count, $sformatf("REMOTE_ERRORS after an acknowledgement of status %0d", status));
+      acked_store(9, status, 2'd0);
+      expect_remote(2'(status), count, $sformatf("REMOTE_ERRORS after status %0d and then status 0", status));
+      drop_free_tag(2'(status % 3 + 1));
+      expect_remote(2'(status), count, $sformatf("REMOTE_ERRORS after status %0d and then a free-tag response of status %0d", status,
+                                                 status % 3 + 1));
+    end
+
+    // gets and atomics, with a free tag dropped while a get is out
+    held_store(12, 0, 2'd2, get_request);
+    drop_free_tag(2'd1);
+    expect_remote(2'd3, count, "REMOTE_ERRORS after a free-tag response of status 1 with a get outstanding");
+    deliver_at(get_request, cycle + 1);
+    count = count + 1;
+    expect_remote(2'd2, count, "REMOTE_ERRORS after a get response of status 2");
+    acked_store(13, 0, 2'd1);
+    count = count + 1;
+    expect_remote(2'd1, count, "REMOTE_ERRORS after an atomic response of status 1");
+    acked_store(12, 1, 2'd0);
+    expect_remote(2'd1, count, "REMOTE_ERRORS after a get response of status 0");
+
+    // responses of the epoch before rst_n
+    held_store(8, 10, 2'd3, stale[0]);
+    held_store(12, 2, 2'd3, stale[1]);
+    held_store(9, 10, 2'd2, stale[2]);
+    core_reset(6);
+    wait_core_ready();
+    expect_remote(2'd0, 0, "REMOTE_ERRORS after rst_n");
+    remote_windows();
+    deliver_at(stale[0], cycle + 1);
+    expect_remote(2'd0, 0, "REMOTE_ERRORS after a stale acknowledgement of status 3");
+    acked_store(8, 11, 2'd1);
+    expect_remote(2'd1, 1, "REMOTE_ERRORS after rst_n and an acknowledgement of status 1");
+    deliver_at(stale[1], cycle + 1);
+    expect_remote(2'd1, 1, "REMOTE_ERRORS after a stale get response of status 3");
+    deliver_at(stale[2], cycle + 1);
+    expect_remote(2'd1, 1, "REMOTE_ERRORS after a stale acknowledgement of status 2");
+    cfg_expect(REG_DROPPED, 32'(expected_dropped), "DROPPED after the stale responses");
+    finish_test();
+  endtask
+
+  // A write to REMOTE_ERRORS against an acknowledgement of status s, one clk cycle later at
+  // each step, from well before the clear to well after it. Each step must read 0, or 1 with
+  // status s, and the steps must switch from the first to the second once. The last step
+  // that reads 0 is the one whose acknowledgement met the clear in its cycle.
+  localparam int CLEAR_STEPS = 16;
+  localparam int CLEAR_LEAD = 6;
+
+  task automatic test_remote_clear();
+    bit counted[CLEAR_STEPS];
+    int offset[CLEAR_STEPS];
+    int first_counted;
+    cycle_limit = 10000;
+    delay_min = 8;
+    delay_max = 20;
+    power_on();
+    remote_windows();
+    wait_cycles(40);
+
+    for (int step = 0; step < CLEAR_STEPS; step++) begin
+      bit [1:0] previous;
+      bit [1:0] status;
+      int request;
+      int tag;
+      int due;
+      bit [31:0] value;
+      previous = 2'(1 + (step + 1) % 3);
+      status = 2'(1 + step % 3);
+      cfg_write(REG_REMOTE_ERRORS, 32'd0);
+      acked_store(8, 2 * step, previous);
+      expect_remote(previous, 1, $sformatf("REMOTE_ERRORS before clear %0d", step));
+      held_store(8, 2 * step + 1, status, request);
+
+      // The agent drives the port only before a rising edge of cfg_clk, so from here the
+      // write's handshake comes CLEAR_LEAD + 2 edges later at every step.
+      while (cfg_clk != 1'b1) begin
+        tick();
+      end
+      due = cycle + 2 + step;
+      release_request_at(request, due);
+      wait_cycles(CLEAR_LEAD);
+      tag = cfg_post(1'b1, REG_REMOTE_ERRORS, random32(), 4'(step));
+      cfg_wait(tag);
+      while (network_entry(request) >= 0) begin
+        tick();
+      end
+      wait_cycles(COUNT_MARGIN);
+      if (requests[request].ack_edge != due || cfg_write_edge[tag] != due - step + CLEAR_LEAD) begin
+        fail($sformatf("bench: clear %0d has its acknowledgement at edge %0d and its write at edge %0d, expected %0d and %0d", step,
+                       requests[request].ack_edge, cfg_write_edge[tag], due, due - step + CLEAR_LEAD));
+      end
+      offset[step] = due - cfg_write_edge[tag];
+      cfg_read(REG_REMOTE_ERRORS, value);
+      if (value == remote_word(status, 1)) begin
+        counted[step] = 1'b1;
+      end else if (value == 32'd0) begin
+        counted[step] = 1'b0;
+      end else begin
+        fail($sformatf("clear %0d with an acknowledgement of status %0d %0d edges from the write's handshake: REMOTE_ERRORS reads 0x%08h, expected 0x00000000 or 0x%08h",
+                       step, status, offset[step], value, remote_word(status, 1)));
+      end
+`ifdef RESPONSE_TIMING_COVER
+      if (counted[step] != (cover_error_cycle > cover_clear_cycle)) begin
+        fail($sformatf("clear %0d: the error was counted %0d cycles after the clear, and REMOTE_ERRORS reads 0x%08h", step,
+                       cover_error_cycle - cover_clear_cycle, value));
+      end
+      if (cover_error_cycle == cover_clear_cycle) begin
+        cover_same_cycle_steps = cover_same_cycle_steps + 1;
+        note($sformatf("cover: clear %0d met its error in one clk cycle (%0d edges from the write's handshake), REMOTE_ERRORS reads 0x%08h",
+                       step, offset[step], value));
+      end
+`endif
+    end
+
+    first_counted = CLEAR_STEPS;
+    for (int step = CLEAR_STEPS - 1; step >= 0; step--) begin
+      if (counted[step]) begin
+        first_counted = step;
+      end
+    end
+    if (first_counted == 0 || first_counted == CLEAR_STEPS) begin
+      fail($sformatf("bench: the clears did not reach both sides of the acknowledgement (first counted at step %0d)", first_counted));
+    end
+    for (int step = first_counted; step < CLEAR_STEPS; step++) begin
+      if (!counted[step]) begin
+        fail($sformatf("clear %0d (%0d edges) read 0 after clear %0d (%0d edges) counted its acknowledgement", step, offset[step],
+                       first_counted, offset[first_counted]));
+      end
+    end
+    note($sformatf("acknowledgements from %0d edges after the write's handshake on are counted after the clear", offset[first_counted]));
+`ifdef RESPONSE_TIMING_COVER
+    if (cover_same_cycle_steps != 1 || !counted[first_counted] || counted[first_counted - 1]) begin
+      fail($sformatf("cover: %0d clears met their error in one clk cycle, expected exactly one", cover_same_cycle_steps));
+    end
+`endif
+    cfg_write(REG_REMOTE_ERRORS, 32'd0);
+    expect_remote(2'd0, 0, "REMOTE_ERRORS after the last clear");
+    finish_test();
+  endtask
+
+  // Two acknowledgements of windows 8 and 9, which share a counter word, in consecutive cycles
+  // and swept against the count read of a sync of window 20, so that at one offset the first
+  // waits at the head of the buffer while the second comes in. The final revision counts such
+  // a pair in one cycle. Either way the status must be the second's if it is nonzero, else the
+  // first's.
+  localparam int PAIR_OFFSETS = 24;
+
+  task automatic acknowledge_pair(int offset, int index, bit [1:0] first_status, bit [1:0] second_status);
+    int first;
+    int second;
+    int ar_edge;
+    held_store(8, index, first_status, first);
+    held_store(9, index, second_status, second);
+    sync_window(20, 8'(offset));
+    while (syncs.size() == 0) begin
+      tick();
+    end
+    ar_edge = syncs[0].ar_edge;
+    release_request_at(first, ar_edge + offset);
+    release_request_at(second, ar_edge + offset + 1);
+    while (network_entry(first) >= 0 || network_entry(second) >= 0) begin
+      tick();
+    end
+    if (requests[first].ack_edge != ar_edge + offset || requests[second].ack_edge != ar_edge + offset + 1) begin
+      fail($sformatf("bench: acknowledgements at edges %0d and %0d, expected %0d and %0d", requests[first].ack_edge,
+                     requests[second].ack_edge, ar_edge + offset, ar_edge + offset + 1));
+    end
+    wait_syncs();
+    wait_cycles(COUNT_MARGIN);
+  endtask
+
+  task automatic test_remote_pairs();
+    bit [1:0] firsts[4];
+    bit [1:0] seconds[4];
+    int count;
+    cycle_limit = 40000;
+    delay_min = 8;
+    delay_max = 20;
+    firsts = '{2'd1, 2'd3, 2'd2, 2'd0};
+    seconds = '{2'd2, 2'd1, 2'd0, 2'd3};
+    power_on();
+    remote_windows();
+    wait_cycles(40);
+    acked_store(8, 0, 2'd3);
+    count = 1;
+
+    for (int offset = 1; offset <= PAIR_OFFSETS; offset++) begin
+      for (int pair = 0; pair < 4; pair++) begin
+        bit [1:0] status;
+        acknowledge_pair(offset, 4 * offset + pair, firsts[pair], seconds[pair]);
+        count = count + int'(firsts[pair] != 2'd0) + int'(seconds[pair] != 2'd0);
+        status = seconds[pair] != 2'd0 ? seconds[pair] : firsts[pair];
+        expect_remote(status, count, $sformatf("REMOTE_ERRORS after acknowledgements of status %0d and %0d, %0d and %0d edges after a sync",
+                                               firsts[pair], seconds[pair], offset, offset + 1));
+      end
+    end
+    finish_test();
+  endtask
+
+  // One error short of 0xFFFF with every acknowledgement an error, then the status must follow
+  // each error while the count stays at 0xFFFF.
+  task automatic test_remote_saturation();
+    int queued;
+    int handshakes;
+    bit [1:0] status;
+    cycle_limit = 150000;
+    fabric_set_depth(32);
+    delay_min = 8;
+    delay_max = 24;
+    power_on();
+    remote_windows();
+    write_descriptor(10, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h70A, 8'h7A, 18'h14000));
+    write_descriptor(11, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h70B, 8'h7B, 18'h18000));
+    wait_cycles(40);
+
+    status_error_percent = 100;
+    queued = 0;
+    handshakes = w_handshakes;
+    while (queued < 'hFFFE) begin
+      while (queued < 'hFFFE && queued - (w_handshakes - handshakes) < 16) begin
+        put_full(8 + queued % 4, (queued / 4) % 16384);
+        queued = queued + 1;
+      end
+      tick();
+    end
+    wait_engine_idle();
+    wait_cycles(COUNT_MARGIN);
+    status_error_percent = 0;
+    if (expected_remote_errors != 'hFFFE) begin
+      fail($sformatf("bench: %0d errors counted, expected 65534", expected_remote_errors));
+    end
+    cfg_expect(REG_REMOTE_ERRORS, remote_errors_word(), "REMOTE_ERRORS one error short of saturation");
+
+    status = expected_remote_status;
+    for (int i = 0; i < 4; i++) begin
+      status = 2'(status % 3 + 1);
+      acked_store(8 + i, 100 + i, status);
+      expect_remote(status, 'hFFFF, $sformatf("REMOTE_ERRORS after error %0d from saturation, of status %0d", i + 1, status));
+      acked_store(9, 200 + i, 2'd0);
+      expect_remote(status, 'hFFFF, "REMOTE_ERRORS at saturation after status 0");
+    end
+    drop_free_tag(2'(status % 3 + 1));
+    expect_remote(status, 'hFFFF, "REMOTE_ERRORS at saturation after a free-tag response");
+
+    // two errors at a time, which the final revision counts together at one offset
+    for (int offset = 1; offset <= PAIR_OFFSETS; offset++) begin
+      bit [1:0] first_status;
+      first_status = 2'(status % 3 + 1);
+      status = 2'(first_status % 3 + 1);
+      acknowledge_pair(offset, 400 + offset, first_status, status);
+      expect_remote(status, 'hFFFF, $sformatf("REMOTE_ERRORS at saturation after errors of status %0d and %0d, %0d and %0d edges after a sync",
+                                              first_status, status, offset, offset + 1));
+    end
+    cfg_write(REG_REMOTE_ERRORS, 32'd0);
+    expect_remote(2'd0, 0, "REMOTE_ERRORS cleared from saturation");
+    acked_store(10, 300, 2'd2);
+    expect_remote(2'd2, 1, "REMOTE_ERRORS after saturation, a clear and status 2");
+    finish_test();
+  endtask
+
+  // rst_n alone and cfg_rst_n alone in mid-traffic, each followed by a read of REMOTE_ERRORS
+  // in the first cycle that the configuration port takes after the reset ends
+  localparam int RELEASE_STEPS = 12;
+
+  task automatic test_remote_resets();
+    int tag;
+    int request;
+    int stale_errors;
+    bit [1:0] status;
+    cycle_limit = 20000;
+    delay_min = 20;
+    delay_max = 60;
+    power_on();
+
+    for (int round = 0; round < 2; round++) begin
+      remote_windows();
+      w_idle_percent = 20;
+      status_error_percent = 30;
+      start_mixed_traffic(300, 1, 5);
+      wait_cycles(150);
+      request = last_error_request(2'(2 + round));
+      wait_acked(request);
+      if (network.size() == 0 || stores_inside == 0) begin
+        fail("bench: the traffic ended before the core reset");
+      end
+      if (expected_remote_status != 2'(2 + round) || expected_remote_errors < 2) begin
+        fail($sformatf("bench: %0d errors counted before the core reset, the last of status %0d", expected_remote_errors,
+                       expected_remote_status));
+      end
+      cfg_expect(REG_REMOTE_ERRORS, remote_errors_word(), "REMOTE_ERRORS in mid-traffic before rst_n");
+
+      // Every response still out gets an error status, and all of them turn stale.
+      stale_errors = 0;
+      foreach (network[i]) begin
+        if (network[i].session == session) begin
+          network[i].flit[11:10] = 2'(1 + i % 3);
+          stale_errors = stale_errors + 1;
+        end
+      end
+      assert_core_reset();
+      wait_cycles(5);
+      cfg_expect(REG_REMOTE_ERRORS, 32'd0, "REMOTE_ERRORS while rst_n is low");
+
+      // rst_n rises before an edge of cfg_clk in round 0, and before an edge of clk alone in round 1
+      while (cfg_clk != 1'b1) begin
+        tick();
+      end
+      if (round == 0) begin
+        tag = cfg_post(1'b0, REG_REMOTE_ERRORS, 32'd0, 4'h0);
+        tick();
+        release_core_reset();
+      end else begin
+        release_core_reset();
+        tag = cfg_post(1'b0, REG_REMOTE_ERRORS, 32'd0, 4'h0);
+      end
+      cfg_wait(tag);
+      if (cfg_ar_edge[tag] != core_release_cycle + 1 + round) begin
+        fail($sformatf("bench: the read after rst_n was taken at edge %0d, expected %0d", cfg_ar_edge[tag] - core_release_cycle,
+                       1 + round));
+      end
+      if (cfg_result_data[tag] != 32'd0) begin
+        fail($sformatf("REMOTE_ERRORS read at edge %0d after rst_n rose is 0x%08h, expected 0", cfg_ar_edge[tag] - core_release_cycle,
+                       cfg_result_data[tag]));
+      end
+      wait_core_ready();
+      w_idle_percent = 0;
+      remote_windows();
+      foreach (network[i]) begin
+        if (network[i].session < session) begin
+          network[i].held = 1'b0;
+        end
+      end
+      while (stale_left() > 0) begin
+        tick();
+      end
+      wait_cycles(COUNT_MARGIN);
+      expect_remote(2'd0, 0, $sformatf("REMOTE_ERRORS after rst_n and %0d stale responses with errors", stale_errors));
+      acked_store(1, 500 + round, 2'd1);
+      expect_remote(2'd1, 1, "REMOTE_ERRORS after rst_n, stale responses and status 1");
+    end
+
+    // cfg_rst_n alone, with one more error counted while the port is in reset
+    w_idle_percent = 20;
+    status_error_percent = 30;
+    start_mixed_traffic(300, 1, 5);
+    wait_cycles(150);
+    request = last_error_request(2'd3);
+    wait_acked(request);
+    if (network.size() == 0 || stores_inside == 0) begin
+      fail("bench: the traffic ended before the configuration reset");
+    end
+    cfg_expect(REG_REMOTE_ERRORS, remote_errors_word(), "REMOTE_ERRORS in mid-traffic before cfg_rst_n");
+    assert_cfg_reset();
+    wait_cycles(2);
+    request = last_error_request(2'd1);
+    wait_acked(request);
+    release_cfg_reset();
+    tag = cfg_post(1'b0, REG_REMOTE_ERRORS, 32'd0, 4'h0);
+    cfg_wait(tag);
+    if (cfg_ar_edge[tag] != cfg_ready_edge) begin
+      fail($sformatf("bench: the read after cfg_rst_n was taken at edge %0d, the port took transfers from edge %0d", cfg_ar_edge[tag],
+                     cfg_ready_edge));
+    end
+    if (cfg_result_data[tag] != remote_errors_word()) begin
+      fail($sformatf("REMOTE_ERRORS read in the first cycle after cfg_rst_n is 0x%08h, expected 0x%08h", cfg_result_data[tag],
+                     remote_errors_word()));
+    end
+    wait_engine_idle();
+    w_idle_percent = 0;
+
+    // an error around the release of cfg_rst_n, one clk cycle later at each step
+    for (int step = 0; step < RELEASE_STEPS; step++) begin
+      status = 2'(expected_remote_status % 3 + 1);
+      held_store(1, 600 + step, status, request);
+      assert_cfg_reset();
+      wait_cycles(4);
+      release_request_at(request, cycle + 2 + step);
+      wait_cycles(4);
+      release_cfg_reset();
+      while (network_entry(request) >= 0) begin
+        tick();
+      end
+      wait_cycles(COUNT_MARGIN);
+      if (expected_remote_status != status) begin
+        fail("bench: the error around the release was not counted");
+      end
+      cfg_expect(REG_REMOTE_ERRORS, remote_errors_word(), $sformatf("REMOTE_ERRORS after an error %0d edges from the release of cfg_rst_n",
+                                                                    requests[request].ack_edge - cfg_release_cycle));
+`ifdef RESPONSE_TIMING_COVER
+      note($sformatf("cover: step %0d counted its error %0d cycles after the configuration domain left reset", step,
+                     cover_error_cycle - cover_release_cycle));
+      if (cover_error_cycle == cover_release_cycle) begin
+        cover_release_steps = cover_release_steps + 1;
+        note($sformatf("cover: step %0d counted its error in the first clk cycle after the configuration domain left reset", step));
+      end
+`endif
+    end
+`ifdef RESPONSE_TIMING_COVER
+    if (cover_release_steps == 0) begin
+      fail("cover: no error was counted in the first clk cycle after the configuration domain left reset");
+    end
+`endif
+    finish_test();
+  endtask
+
+  function automatic int stale_left();
+    int count;
+    count = 0;
+    foreach (network[i]) begin
+      if (network[i].session < session) begin
+        count = count + 1;
+      end
+    end
+    return count;
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Start
   // ---------------------------------------------------------------------------
 
@@ -4718,7 +5337,8 @@
       "workload", "latency", "reset_core", "reset_cfg", "sync", "fence", "ordered", "credits", "descriptor", "getatomic",
       "combining", "random",
       "fence_tracking", "idle_read", "credit_pairs", "tag_port", "busy_head", "count_lanes",
-      "single_tag", "join_in_flight", "forced_reads", "stalled_wake": return 1'b1;
+      "single_tag", "join_in_flight", "forced_reads", "stalled_wake",
+      "remote_status", "remote_clear", "remote_pairs", "remote_saturation", "remote_resets": return 1'b1;
       default: return 1'b0;
     endcase
   endfunction
@@ -4900,4 +5520,45 @@
     end
   end
 
+
+  initial begin
+    wait (setup_done);
+    if (runs_test("remote_status")) begin
+      wait_turn("remote_status");
+      test_remote_status();
+    end
+  end
+
+  initial begin
+    wait (setup_done);
+    if (runs_test("remote_clear")) begin
+      wait_turn("remote_clear");
+      test_remote_clear();
+    end
+  end
+
+  initial begin
+    wait (setup_done);
+    if (runs_test("remote_pairs")) begin
+      wait_turn("remote_pairs");
+      test_remote_pairs();
+    end
+  end
+
+  initial begin
+    wait (setup_done);
+    if (runs_test("remote_saturation")) begin
+      wait_turn("remote_saturation");
+      test_remote_saturation();
+    end
+  end
+
+  initial begin
+    wait (setup_done);
+    if (runs_test("remote_resets")) begin
+      wait_turn("remote_resets");
+      test_remote_resets();
+    end
+  end
+
 endmodule
