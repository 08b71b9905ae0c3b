// Self-checking top-level testbench of contagem_fma

module contagem_fma_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // limits and sizes
  localparam int RSP_DEPTH = 8;
  localparam int SYNC_SLOTS = 8;
  localparam int TAGS = 256;
  localparam int SWEEP_CYCLES = 64;
  localparam int READY_LIMIT = 80;
  localparam int CFG_READY_LIMIT = 4;
  localparam int LATENCY_LIMIT = 12;
  localparam int CREDIT_LIMIT = 63;
  localparam int OPEN_LINES_MIN = 16;
  localparam int OPEN_LINES_MAX = 40;
  localparam bit [31:0] ID_REVISION = 32'h464D4111;

  // register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_DROPPED = 16'h000C;
  localparam bit [15:0] REG_OUTSTANDING = 16'h0010;
  localparam bit [15:0] REG_REMOTE_ERRORS = 16'h0014;
  localparam bit [15:0] REG_DESC_WINDOW = 16'h0020;
  localparam bit [15:0] REG_DESC_CTRL_LO = 16'h0024;
  localparam bit [15:0] REG_DESC_CTRL_HI = 16'h0028;
  localparam bit [15:0] REG_DESC_ADDR_0 = 16'h0030;
  localparam bit [15:0] REG_DESC_ADDR_1 = 16'h0034;
  localparam bit [15:0] REG_DESC_ADDR_2 = 16'h0038;
  localparam bit [15:0] REG_DESC_ADDR_3 = 16'h003C;
  localparam bit [15:0] REG_DESC_COMMIT = 16'h0040;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  // descriptor and burst codes
  localparam bit [1:0] OP_PUT = 2'd0;
  localparam bit [1:0] OP_GET = 2'd1;
  localparam bit [1:0] OP_ATOMIC = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;
  localparam bit [1:0] RELAXED = 2'd0;
  localparam bit [1:0] ORDERED = 2'd1;
  localparam bit [1:0] FENCED = 2'd2;
  localparam bit [1:0] ORDER_RESERVED = 2'd3;
  localparam bit [1:0] BURST_FIXED = 2'd0;
  localparam bit [1:0] BURST_INCR = 2'd1;
  localparam bit [1:0] BURST_WRAP = 2'd2;
  localparam bit [1:0] BURST_RESERVED = 2'd3;

  // clocks, resets and test pins
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // host write address
  logic host_awvalid;
  logic host_awready;
  logic [7:0] host_awid;
  logic [27:0] host_awaddr;
  logic [7:0] host_awlen;
  logic [2:0] host_awsize;
  logic [1:0] host_awburst;

  // host write data
  logic host_wvalid;
  logic host_wready;
  logic [511:0] host_wdata;
  logic [63:0] host_wstrb;
  logic host_wlast;

  // host write response
  logic host_bvalid;
  logic host_bready;
  logic [7:0] host_bid;
  logic [1:0] host_bresp;

  // host read address
  logic host_arvalid;
  logic host_arready;
  logic [7:0] host_arid;
  logic [27:0] host_araddr;
  logic [7:0] host_arlen;
  logic [2:0] host_arsize;
  logic [1:0] host_arburst;

  // host read data
  logic host_rvalid;
  logic host_rready;
  logic [7:0] host_rid;
  logic [511:0] host_rdata;
  logic [1:0] host_rresp;
  logic host_rlast;

  // request and response channels
  logic req_valid;
  logic [639:0] req_flit;
  logic req_credit;
  logic rsp_valid;
  logic [127:0] rsp_flit;
  logic rsp_credit;

  // configuration
  logic cfg_axi_awvalid;
  logic cfg_axi_awready;
  logic [15:0] cfg_axi_awaddr;
  logic cfg_axi_wvalid;
  logic cfg_axi_wready;
  logic [31:0] cfg_axi_wdata;
  logic [3:0] cfg_axi_wstrb;
  logic cfg_axi_bvalid;
  logic cfg_axi_bready;
  logic [1:0] cfg_axi_bresp;
  logic cfg_axi_arvalid;
  logic cfg_axi_arready;
  logic [15:0] cfg_axi_araddr;
  logic cfg_axi_rvalid;
  logic cfg_axi_rready;
  logic [31:0] cfg_axi_rdata;
  logic [1:0] cfg_axi_rresp;

  contagem_fma dut (.*);

  // run settings
  real period_ns = 0.952;
  string test_name = "";
  string next_test = "";
  string chain[$];
  int tests_finished = 0;
  int test_start_cycle = 0;
  int seed = 1;
  int cycle = 0;
  int cycle_limit = 20000;
  bit checks_armed = 1'b0;
  bit setup_done = 1'b0;

  // Both clocks come from this one process, so cfg_clk rises on every other rising edge of clk.
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      cycle = cycle + 1;
      #(period_ns * 0.5);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Our own generator, so that every simulator draws the same stimulus from a seed.
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [511:0] random_line();
    bit [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32 * i +: 32] = random32();
    end
    return line;
  endfunction

  // Simulators may evaluate the arguments of a call in either order, so a statement draws at most
  // once unless ?:, && or || orders its draws. Where a call used to draw twice, the helpers below
  // keep the order that the Verilator build took, so that its runs keep their traffic.
  function automatic bit [127:0] random_flit();
    bit [127:0] flit;
    for (int i = 3; i >= 0; i--) begin
      flit[32 * i +: 32] = random32();
    end
    return flit;
  endfunction

  function automatic bit [63:0] random64();
    bit [63:0] value;
    value[63:32] = random32();
    value[31:0] = random32();
    return value;
  endfunction

  // a run of whole units of a line, its length drawn before its start
  function automatic bit [63:0] random_run(int unit);
    int count;
    count = random_range(1, 32 / unit) * unit;
    return byte_range(random_range(0, 64 / unit - 1) * unit, count);
  endfunction

  function automatic bit [63:0] byte_range(int first, int count);
    bit [63:0] mask;
    mask = '0;
    for (int b = first; b < first + count && b < 64; b++) begin
      mask[b] = 1'b1;
    end
    return mask;
  endfunction

  function automatic bit [511:0] expand_strobe(bit [63:0] strobe);
    bit [511:0] mask;
    for (int b = 0; b < 64; b++) begin
      mask[8 * b +: 8] = {8{strobe[b]}};
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Failure and progress
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptors, as the bench has written them
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [7:0] window;
    bit [63:0] ctrl;
    bit [127:0] address;
  } descriptor_t;

  descriptor_t descriptors[$];
  int window_version[256];
  bit window_enabled[256];
  bit window_committing[256];
  int window_commit_version[256];
  int window_last_version_used[256];
  bit window_unknown[256];
  bit window_used[256];

  function automatic bit [63:0] make_ctrl(bit [1:0] op, bit [1:0] order, bit [1:0] atomic);
    return {57'd0, atomic, order, op, 1'b1};
  endfunction

  function automatic bit [127:0] make_address(bit [11:0] node, bit [7:0] handle, bit [17:0] base);
    return {90'd0, base, handle, node};
  endfunction

  // fields drawn last to first
  function automatic bit [127:0] random_address();
    bit [17:0] base;
    bit [7:0] handle;
    base = 18'(random32());
    handle = 8'(random32());
    return make_address(12'(random32()), handle, base);
  endfunction

  function automatic bit version_enabled(int version);
    if (version < 0) begin
      return 1'b0;
    end
    return descriptors[version].ctrl[0] && descriptors[version].ctrl[2:1] != OP_RESERVED;
  endfunction

  function automatic bit window_open(int window);
    return window_enabled[window] && version_enabled(window_version[window]);
  endfunction

  function automatic bit [1:0] window_op(int window);
    if (window_version[window] < 0) begin
      return OP_RESERVED;
    end
    return descriptors[window_version[window]].ctrl[2:1];
  endfunction

  function automatic bit [1:0] version_order(int version);
    return descriptors[version].ctrl[4:3];
  endfunction

  function automatic bit version_in_order(int version);
    return descriptors[version].ctrl[4:3] != RELAXED;
  endfunction

  function automatic bit version_fenced(int version);
    return descriptors[version].ctrl[4:3] == FENCED || descriptors[version].ctrl[4:3] == ORDER_RESERVED;
  endfunction

  // ---------------------------------------------------------------------------
  // Host stores, bursts, requests and responses
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [7:0] window;
    bit [13:0] index;
    bit [63:0] strobe;
    bit [511:0] data;
    bit expect_request;
    bit is_put;
    bit enabled_at_issue;
    bit [1:0] op_at_issue;
    int version;
    int alt_version;
    int burst;
    int w_edge;
    int request;
    int session;
  } store_t;

  typedef struct {
    bit [7:0] id;
    bit [27:0] address;
    bit [7:0] length;
    bit [2:0] size;
    bit [1:0] kind;
    bit [1:0] response;
    int first_store;
    int beats_made;
    int beats_sent;
    int last_w_edge;
    int b_edge;
  } burst_t;

  typedef struct {
    bit [7:0] window;
    bit is_get;
    bit [7:0] tag;
    int session;
    int edge_seen;
    int number;
    int version;
    bit acked;
    int first_store;
    int ack_edge;
  } request_t;

  typedef struct {
    int request;
    bit [127:0] flit;
    int due;
    bit held;
    int session;
  } response_t;

  typedef struct {
    bit [7:0] id;
    bit [7:0] window;
    int ar_edge;
    int covered_store;
    int issued_before;
    int session;
  } sync_t;

  store_t stores[$];
  burst_t bursts[$];
  request_t requests[$];
  response_t network[$];

  int line_queue[int][$];
  int window_order[256][$];
  int window_cover[256][$];
  int window_requests[256][$];
  int window_ack_edges[256][$];
  int window_hold_checks[256][$];
  int request_stores[int][$];
  int get_by_address[bit [63:0]];
  bit tag_busy[256];
  int outstanding_gets = 0;
  int stores_inside = 0;
  int stores_unsent = 0;

  int session = 0;
  bit epoch = 1'b0;
  int expected_dropped = 0;
  int expected_remote_errors = 0;
  bit [1:0] expected_remote_status = 2'd0;
  bit [1:0] remote_statuses[$];
  int stale_delivered = 0;
  int counted_responses = 0;

  // ---------------------------------------------------------------------------
  // Host agent
  // ---------------------------------------------------------------------------

  int aw_pending[$];
  int w_pending[$];
  int b_pending[$];
  bit aw_presenting = 1'b0;
  int aw_burst = 0;
  bit w_presenting = 1'b0;
  int w_store = 0;
  int aw_idle_percent = 0;
  int w_idle_percent = 0;
  int bready_percent = 100;
  int rready_percent = 100;
  int ar_idle_percent = 0;
  bit loose_lengths = 1'b0;
  int b_done_store = -1;
  int building_burst = -1;
  int w_handshakes = 0;

  sync_t ar_pending[$];
  sync_t syncs[$];
  bit ar_presenting = 1'b0;
  sync_t ar_current;
  int syncs_returned = 0;
  int r_rise_edge = 0;
  bit r_was_valid = 1'b0;
  bit r_was_taken = 1'b0;
  int last_sync_count = 0;

  // previous outputs for the AXI hold checks
  bit b_waiting = 1'b0;
  bit [7:0] b_seen_id;
  bit [1:0] b_seen_resp;
  bit r_waiting = 1'b0;
  bit [7:0] r_seen_id;
  bit [511:0] r_seen_data;

  // ---------------------------------------------------------------------------
  // Fabric model
  // ---------------------------------------------------------------------------

  int fabric_buffer[$];
  int fabric_depth = 16;
  int credits_to_return = 0;
  int credits_withheld = 0;
  int credit_delay_max = 0;
  int credits_delayed[$];
  int engine_credits = 0;
  int fabric_drain_percent = 100;
  int fabric_start_edge = 0;
  int delay_min = 8;
  int delay_max = 60;
  int status_error_percent = 0;
  bit hold_all = 1'b0;
  bit hold_window[256];
  int rsp_credits = 0;
  int rsp_credit_pulses = 0;
  int rsp_credit_last_edge = 0;
  int responses_sent = 0;

  // ---------------------------------------------------------------------------
  // Configuration agent
  // ---------------------------------------------------------------------------

  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int tag;
    int expect_response;
  } cfg_op_t;

  cfg_op_t cfg_write_queue[$];
  cfg_op_t cfg_read_queue[$];
  cfg_op_t cfg_write_current;
  cfg_op_t cfg_read_current;
  bit cfg_write_active = 1'b0;
  bit cfg_read_active = 1'b0;
  bit cfg_aw_done = 1'b0;
  bit cfg_w_done = 1'b0;
  bit cfg_ar_done = 1'b0;
  int cfg_next_tag = 1;
  bit [31:0] cfg_result_data[int];
  bit [1:0] cfg_result_resp[int];
  int cfg_result_edge[int];
  int cfg_ar_edge[int];
  int cfg_write_edge[int];
  int cfg_ready_edge = 0;
  int cfg_bready_percent = 100;
  int cfg_rready_percent = 100;
  int cfg_commit_window = 0;
  bit cfg_commit_open = 1'b0;
  bit cfg_b_waiting = 1'b0;
  bit [1:0] cfg_b_seen_resp;
  bit cfg_r_waiting = 1'b0;
  bit [31:0] cfg_r_seen_data;

  // staging registers and CONTROL as written
  bit [7:0] staging_window = 8'd0;
  bit [63:0] staging_ctrl = 64'd0;
  bit [127:0] staging_address = 128'd0;
  bit [15:0] control_value = 16'd64;

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------

  int core_reset_edge = 0;
  int core_release_cycle = 0;
  bit core_in_reset = 1'b0;
  bit core_ready_seen = 1'b0;
  int core_ready_cycle = 0;
  int first_write_accept_edge = 0;
  int first_read_accept_edge = 0;
  int cfg_release_cycle = 0;
  bit cfg_in_reset = 1'b0;
  int cfg_reset_edges = 0;
  int cfg_release_edges = 0;

  // ---------------------------------------------------------------------------
  // Session state
  // ---------------------------------------------------------------------------

  // Everything behind rst_n is lost at a core reset. Responses in the network survive.
  task automatic clear_session();
    foreach (stores[s]) begin
      if (stores[s].session == session && stores[s].request < 0) begin
        stores[s].expect_request = 1'b0;
      end
    end
    session = session + 1;
    line_queue.delete();
    get_by_address.delete();
    request_stores.delete();
    for (int w = 0; w < 256; w++) begin
      window_order[w].delete();
      window_cover[w].delete();
      window_requests[w].delete();
      window_ack_edges[w].delete();
      window_hold_checks[w].delete();
      window_enabled[w] = 1'b0;
      window_committing[w] = 1'b0;
      window_last_version_used[w] = -1;
      window_used[w] = 1'b0;
      hold_window[w] = 1'b0;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = 1'b0;
    end
    outstanding_gets = 0;
    stores_inside = 0;
    stores_unsent = 0;
    aw_pending.delete();
    w_pending.delete();
    b_pending.delete();
    aw_presenting = 1'b0;
    w_presenting = 1'b0;
    building_burst = -1;
    ar_pending.delete();
    syncs.delete();
    ar_presenting = 1'b0;
    r_was_valid = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    fabric_buffer.delete();
    engine_credits = 0;
    credits_to_return = fabric_depth;
    credits_withheld = 0;
    credits_delayed.delete();
    rsp_credits = 0;
    rsp_credit_pulses = 0;
    responses_sent = 0;
    expected_dropped = 0;
    clear_remote_errors();
    counted_responses = 0;
    core_ready_seen = 1'b0;
    first_write_accept_edge = 0;
    first_read_accept_edge = 0;
    hold_all = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Building host traffic
  // ---------------------------------------------------------------------------

  function automatic int line_key(int window, int index);
    return window * 16384 + index;
  endfunction

  // Bytes of a line that stores still inside the engine have strobed
  function automatic bit [63:0] built_union(int window, int index);
    bit [63:0] merged;
    int key;
    merged = '0;
    key = line_key(window, index);
    if (line_queue.exists(key)) begin
      for (int i = 0; i < line_queue[key].size(); i++) begin
        merged = merged | stores[line_queue[key][i]].strobe;
      end
    end
    return merged;
  endfunction

  function automatic bit [63:0] line_union(int window, int index);
    bit [63:0] merged;
    merged = built_union(window, index);
    foreach (builds[i]) begin
      if (builds[i].request == BUILD_BEAT && builds[i].window == window && builds[i].index == index) begin
        merged = merged | builds[i].strobe;
      end
    end
    return merged;
  endfunction

  // Every put to a line must strobe a byte that no store still pending on that line has,
  // so that the stores carried by each request are found without guessing.
  function automatic bit [63:0] fresh_strobe(int window, int index, bit [63:0] wanted);
    bit [63:0] taken;
    bit [63:0] free;
    int pick;
    taken = line_union(window, index);
    if ((wanted & ~taken) != '0) begin
      return wanted;
    end
    free = ~taken;
    if (free == '0) begin
      return '0;
    end
    pick = random_range(0, 63);
    while (!free[pick]) begin
      pick = (pick + 1) % 64;
    end
    return wanted | (64'd1 << pick);
  endfunction

  function automatic int make_burst(bit [7:0] id, bit [27:0] address, int beats, bit [2:0] size, bit [1:0] kind);
    burst_t burst;
    burst.id = id;
    burst.address = address;
    burst.length = 8'(beats - 1);
    burst.size = size;
    burst.kind = kind;
    burst.response = (kind == BURST_WRAP || kind == BURST_RESERVED) ? SLVERR : OKAY;
    burst.first_store = stores.size();
    burst.beats_made = 0;
    burst.beats_sent = 0;
    burst.last_w_edge = 0;
    burst.b_edge = 0;
    bursts.push_back(burst);
    building_burst = bursts.size() - 1;
    aw_pending.push_back(building_burst);
    return building_burst;
  endfunction

  function automatic bit [27:0] burst_beat_address(bit [27:0] base, bit [2:0] size, bit [1:0] kind, int beat);
    int bytes;
    bytes = 1 << size;
    if (kind != BURST_INCR || beat == 0) begin
      return base;
    end
    return (base & ~28'(bytes - 1)) + 28'(beat * bytes);
  endfunction

  function automatic int make_beat(bit [63:0] strobe, bit [511:0] data);
    store_t store;
    bit [27:0] address;
    int burst;
    int id;
    bit enabled;
    burst = building_burst;
    if (burst < 0 || bursts[burst].beats_made > int'(bursts[burst].length)) begin
      fail("bench: beat outside a burst");
    end
    address = burst_beat_address(bursts[burst].address, bursts[burst].size, bursts[burst].kind, bursts[burst].beats_made);
    id = stores.size();
    store.window = address[27:20];
    store.index = address[19:6];
    store.strobe = strobe;
    store.burst = burst;
    store.w_edge = 0;
    store.request = -1;
    store.session = session;
    store.version = -1;
    store.alt_version = -1;
    enabled = window_open(store.window);
    store.enabled_at_issue = enabled;
    store.op_at_issue = window_op(store.window);
    store.is_put = store.op_at_issue == OP_PUT;
    store.expect_request = enabled && bursts[burst].response == OKAY && strobe != '0;
    if (window_unknown[store.window]) begin
      fail($sformatf("bench: store to window %0d, whose descriptor write a configuration reset cut short", store.window));
    end
    if (!store.is_put && store.expect_request) begin
      if (strobe[7:0] != 8'hFF) begin
        fail("bench: a get or atomic store must strobe bytes 7:0, its return address");
      end
      data[31:0] = id;
    end
    store.data = data;
    if (!enabled) begin
      bursts[burst].response = SLVERR;
    end
    if (store.expect_request && store.is_put) begin
      if ((strobe & ~built_union(store.window, store.index)) == '0) begin
        fail($sformatf("bench: store to window %0d line %0d adds no byte to its pending stores", store.window, store.index));
      end
      line_queue[line_key(store.window, store.index)].push_back(id);
    end
    if (store.expect_request && !store.is_put) begin
      get_by_address[data[63:0] & strobe_bits(strobe[7:0])] = id;
    end
    if (store.expect_request) begin
      stores_inside = stores_inside + 1;
      window_order[store.window].push_back(id);
      window_cover[store.window].push_back(id);
      window_used[store.window] = 1'b1;
    end
    stores.push_back(store);
    w_pending.push_back(id);
    bursts[burst].beats_made = bursts[burst].beats_made + 1;
    return id;
  endfunction

  function automatic bit [63:0] strobe_bits(bit [7:0] strobe);
    bit [63:0] mask;
    for (int b = 0; b < 8; b++) begin
      mask[8 * b +: 8] = {8{strobe[b]}};
    end
    return mask;
  endfunction

  // Test code only queues what it wants built. The agents' process builds it at the start of
  // its next cycle, because Verilator inlines every function at each of its calls and the
  // builders would otherwise be copied into every test.
  typedef struct {
    int request;
    bit [7:0] id;
    bit [27:0] address;
    int beats;
    bit [2:0] size;
    bit [1:0] kind;
    bit [63:0] strobe;
    int window;
    int index;
    bit [63:0] ctrl;
    bit [127:0] word;
    int tag;
  } build_t;

  localparam int BUILD_BURST = 0;
  localparam int BUILD_BEAT = 1;
  localparam int BUILD_DESCRIPTOR = 2;

  build_t builds[$];
  int next_store_id = 0;
  int last_store = -1;
  int last_tag = 0;
  bit [27:0] asked_address;
  bit [2:0] asked_size;
  bit [1:0] asked_kind;
  int asked_beat = 0;

  function automatic void host_burst(bit [7:0] id, bit [27:0] address, int beats, bit [2:0] size, bit [1:0] kind);
    build_t item;
    item.request = BUILD_BURST;
    item.id = id;
    item.address = address;
    item.beats = beats;
    item.size = size;
    item.kind = kind;
    builds.push_back(item);
    asked_address = address;
    asked_size = size;
    asked_kind = kind;
    asked_beat = 0;
  endfunction

  // the store is last_store
  function automatic void host_beat(bit [63:0] strobe);
    build_t item;
    bit [27:0] address;
    address = burst_beat_address(asked_address, asked_size, asked_kind, asked_beat);
    item.request = BUILD_BEAT;
    item.strobe = strobe;
    item.window = int'(address[27:20]);
    item.index = int'(address[19:6]);
    builds.push_back(item);
    asked_beat = asked_beat + 1;
    last_store = next_store_id;
    next_store_id = next_store_id + 1;
  endfunction

  // one line-aligned beat of 64 bytes, with random data
  function automatic void put_line(int window, int index, bit [63:0] strobe);
    host_burst(8'(random32()), {window[7:0], index[13:0], 6'd0}, 1, 3'd6, BURST_INCR);
    host_beat(strobe);
  endfunction

  function automatic void put_full(int window, int index);
    put_line(window, index, '1);
  endfunction

  // a get or atomic store; bytes 7:0 carry the return address, so they are always strobed
  function automatic void get_line(int window, int index, bit [63:0] strobe);
    put_line(window, index, strobe | 64'hFF);
  endfunction

  // the DESC_COMMIT write is last_tag
  function automatic void start_descriptor(int window, bit [63:0] ctrl, bit [127:0] address);
    build_t item;
    item.request = BUILD_DESCRIPTOR;
    item.window = window;
    item.ctrl = ctrl;
    item.word = address;
    item.tag = cfg_next_tag;
    cfg_next_tag = cfg_next_tag + 1;
    builds.push_back(item);
    last_tag = item.tag;
  endfunction

  function automatic void process_builds();
    while (builds.size() > 0) begin
      build_t item;
      item = builds.pop_front();
      case (item.request)
        BUILD_BURST: void'(make_burst(item.id, item.address, item.beats, item.size, item.kind));
        BUILD_BEAT: void'(make_beat(item.strobe, random_line()));
        default: begin
          post_descriptor(item.window, item.ctrl, item.word);
          cfg_queue(1'b1, REG_DESC_COMMIT, 32'd1, 4'hF, item.tag);
        end
      endcase
    end
  endfunction

  function automatic void sync_any_window(int first_window, int last_window);
    bit [7:0] id;
    id = 8'(random32());
    sync_window(random_range(first_window, last_window), id);
  endfunction

  function automatic void sync_window(int window, bit [7:0] id);
    sync_t sync;
    sync.id = id;
    sync.window = 8'(window);
    sync.ar_edge = 0;
    sync.covered_store = -1;
    sync.issued_before = 0;
    sync.session = session;
    ar_pending.push_back(sync);
  endfunction

  // ---------------------------------------------------------------------------
  // Checking one request
  // ---------------------------------------------------------------------------

  function automatic string header_text(bit [127:0] header);
    return $sformatf("opcode %0d adaptive %0d epoch %0d reference %0d node 0x%03h handle 0x%02h offset 0x%05h reserved 0x%03h operation 0x%016h",
                     header[3:0], header[4], header[5], header[13:6], header[25:14], header[33:26], header[51:34],
                     header[63:52], header[127:64]);
  endfunction

  function automatic bit [3:0] expected_opcode(int version);
    bit [1:0] op;
    bit [1:0] atomic;
    op = descriptors[version].ctrl[2:1];
    atomic = descriptors[version].ctrl[6:5];
    if (op == OP_PUT) begin
      return 4'h1;
    end
    if (op == OP_GET) begin
      return 4'h2;
    end
    case (atomic)
      2'd1: return 4'h5;
      2'd2: return 4'h6;
      default: return 4'h4;
    endcase
  endfunction

  // the header fields that follow from the descriptor, the epoch and the line
  function automatic string header_mismatch(bit [127:0] header, int version, int index, bit check_reference, int reference);
    bit [127:0] address;
    bit [17:0] offset;
    address = descriptors[version].address;
    offset = address[37:20] + 18'(index);
    if (header[3:0] != expected_opcode(version)) begin
      return $sformatf("opcode %0d, expected %0d", header[3:0], expected_opcode(version));
    end
    if (header[4] != (version_order(version) == RELAXED)) begin
      return $sformatf("adaptive bit %0d, expected %0d (ordering %0d)", header[4], version_order(version) == RELAXED, version_order(version));
    end
    if (header[5] != epoch) begin
      return $sformatf("epoch %0d, expected %0d", header[5], epoch);
    end
    if (check_reference && header[13:6] != 8'(reference)) begin
      return $sformatf("reference %0d, expected %0d", header[13:6], reference);
    end
    if (header[25:14] != address[11:0]) begin
      return $sformatf("node 0x%03h, expected 0x%03h", header[25:14], address[11:0]);
    end
    if (header[33:26] != address[19:12]) begin
      return $sformatf("handle 0x%02h, expected 0x%02h", header[33:26], address[19:12]);
    end
    if (header[51:34] != offset) begin
      return $sformatf("remote line offset 0x%05h, expected 0x%05h (base 0x%05h + line %0d)", header[51:34], offset, address[37:20], index);
    end
    if (header[63:52] != 12'd0) begin
      return $sformatf("reserved bits 0x%03h, expected 0", header[63:52]);
    end
    return "";
  endfunction

  function automatic bit version_allowed(int store, int version);
    return stores[store].version == version || stores[store].alt_version == version;
  endfunction

  function automatic void check_request(bit [639:0] flit, int edge_seen);
    bit [127:0] header;
    bit [511:0] payload;
    bit [7:0] window;
    int request;
    int version;
    int number;
    string problem;
    request_t record;

    header = flit[127:0];
    payload = flit[639:128];
    window = header[13:6];
    if ($isunknown(flit)) begin
      fail($sformatf("request flit has unknown bits: header %h", header));
    end
    if (engine_credits <= 0) begin
      fail($sformatf("request sent without a credit: %s", header_text(header)));
    end
    engine_credits = engine_credits - 1;
    request = requests.size();
    record.session = session;
    record.edge_seen = edge_seen;
    record.acked = 1'b0;
    record.tag = 8'd0;

    if (header[3:0] == 4'h1) begin
      // put: find the line whose pending stores it carries
      int key;
      int index;
      int count;
      bit [63:0] mask;
      bit [63:0] merged_strobe;
      bit [511:0] merged;
      bit found;
      mask = header[127:64];
      found = 1'b0;
      key = 0;
      index = 0;
      version = -1;
      problem = "matches no line with pending stores";
      for (int v = descriptors.size() - 1; v >= 0 && !found; v--) begin
        if (descriptors[v].window == window) begin
          bit [17:0] candidate;
          int candidate_key;
          string mismatch;
          candidate = header[51:34] - descriptors[v].address[37:20];
          candidate_key = line_key(window, int'(candidate));
          if (candidate < 18'd16384 && line_queue.exists(candidate_key) && line_queue[candidate_key].size() > 0
              && version_allowed(line_queue[candidate_key][0], v)) begin
            mismatch = header_mismatch(header, v, int'(candidate), 1'b1, window);
            if (mismatch == "") begin
              found = 1'b1;
              version = v;
              index = int'(candidate);
              key = candidate_key;
            end else begin
              problem = $sformatf("line %0d: %s", candidate, mismatch);
            end
          end
        end
      end
      if (!found) begin
        fail($sformatf("put for window %0d %s; %s", window, problem, header_text(header)));
      end
      merged_strobe = '0;
      merged = '0;
      count = 0;
      while (count < line_queue[key].size() && merged_strobe != mask) begin
        int s;
        s = line_queue[key][count];
        if ((stores[s].strobe & ~mask) != '0) begin
          break;
        end
        if (!version_allowed(s, version)) begin
          fail($sformatf("put for window %0d line %0d merges stores of two descriptors (store %0d)", window, index, s));
        end
        if (stores[s].w_edge == 0 || stores[s].w_edge >= edge_seen) begin
          fail($sformatf("put for window %0d line %0d carries store %0d before its W handshake", window, index, s));
        end
        merged_strobe = merged_strobe | stores[s].strobe;
        merged = (merged & ~expand_strobe(stores[s].strobe)) | (stores[s].data & expand_strobe(stores[s].strobe));
        count = count + 1;
      end
      if (merged_strobe != mask) begin
        fail($sformatf("put for window %0d line %0d has byte mask %016h, but its oldest pending stores give %016h (next store strobes %016h)",
                       window, index, mask, merged_strobe,
                       count < line_queue[key].size() ? stores[line_queue[key][count]].strobe : 64'd0));
      end
      if (payload != merged) begin
        for (int b = 0; b < 64; b++) begin
          if (payload[8 * b +: 8] != merged[8 * b +: 8]) begin
            fail($sformatf("put for window %0d line %0d byte %0d is 0x%02h, expected 0x%02h (mask %016h)",
                           window, index, b, payload[8 * b +: 8], merged[8 * b +: 8], mask));
          end
        end
      end

      // ordered and fenced windows leave in store order
      if (version_in_order(version)) begin
        int position;
        position = 0;
        for (int i = 0; i < count; i++) begin
          while (position < window_order[window].size() && stores[window_order[window][position]].request >= 0) begin
            position = position + 1;
          end
          if (position >= window_order[window].size() || window_order[window][position] != line_queue[key][i]) begin
            fail($sformatf("ordered window %0d: put of line %0d carries store %0d, but the oldest store still in the engine is %0d (line %0d)",
                           window, index, line_queue[key][i],
                           position < window_order[window].size() ? window_order[window][position] : -1,
                           position < window_order[window].size() ? int'(stores[window_order[window][position]].index) : -1));
          end
          position = position + 1;
        end
      end

      record.window = window;
      record.is_get = 1'b0;
      record.version = version;
      record.first_store = line_queue[key][0];
      for (int i = 0; i < count; i++) begin
        int s;
        s = line_queue[key].pop_front();
        stores[s].request = request;
        stores_inside = stores_inside - 1;
        stores_unsent = stores_unsent - 1;
        request_stores[request].push_back(s);
      end
    end else if (header[3:0] == 4'h2 || header[3:0] == 4'h4 || header[3:0] == 4'h5 || header[3:0] == 4'h6) begin
      // get or atomic: the return address names the store
      int s;
      bit [63:0] return_address;
      return_address = header[127:64];
      if (!get_by_address.exists(return_address)) begin
        fail($sformatf("get or atomic with return address %016h matches no store: %s", return_address, header_text(header)));
      end
      s = get_by_address[return_address];
      get_by_address.delete(return_address);
      version = stores[s].version;
      if (stores[s].w_edge == 0 || stores[s].w_edge >= edge_seen) begin
        fail($sformatf("get or atomic of store %0d sent before its W handshake", s));
      end
      if (tag_busy[header[13:6]]) begin
        fail($sformatf("get or atomic of window %0d uses tag %0d, which is still outstanding", stores[s].window, header[13:6]));
      end
      window = stores[s].window;
      problem = header_mismatch(header, version, stores[s].index, 1'b0, 0);
      if (problem != "" && stores[s].alt_version >= 0) begin
        version = stores[s].alt_version;
        problem = header_mismatch(header, version, stores[s].index, 1'b0, 0);
      end
      if (problem != "") begin
        fail($sformatf("get or atomic for window %0d line %0d: %s; %s", window, stores[s].index, problem, header_text(header)));
      end
      if (payload != (stores[s].data & expand_strobe(stores[s].strobe))) begin
        fail($sformatf("get or atomic for window %0d line %0d: payload %h, expected %h", window, stores[s].index,
                       payload, stores[s].data & expand_strobe(stores[s].strobe)));
      end
      begin
        int position;
        position = 0;
        while (position < window_order[window].size() && stores[window_order[window][position]].request >= 0) begin
          position = position + 1;
        end
        if (position >= window_order[window].size() || window_order[window][position] != s) begin
          fail($sformatf("window %0d: get or atomic of store %0d left before older store %0d", window, s,
                         position < window_order[window].size() ? window_order[window][position] : -1));
        end
      end
      tag_busy[header[13:6]] = 1'b1;
      outstanding_gets = outstanding_gets + 1;
      record.window = window;
      record.is_get = 1'b1;
      record.tag = header[13:6];
      record.version = version;
      record.first_store = s;
      stores[s].request = request;
      stores_inside = stores_inside - 1;
      stores_unsent = stores_unsent - 1;
      request_stores[request].push_back(s);
    end else begin
      fail($sformatf("request with unknown opcode: %s", header_text(header)));
    end

    // one descriptor at a time, and never back to an older one
    if (record.version < window_last_version_used[window]) begin
      fail($sformatf("window %0d: a request used descriptor %0d after a request that used the newer %0d", window, record.version,
                     window_last_version_used[window]));
    end
    window_last_version_used[window] = record.version;

    // fence and sync hold
    number = window_requests[window].size() + 1;
    record.number = number;
    if (version_fenced(record.version) && window_ack_edges[window].size() != number - 1) begin
      fail($sformatf("fenced window %0d: request %0d left with only %0d of the %0d earlier requests acknowledged", window, number,
                     window_ack_edges[window].size(), number - 1));
    end
    for (int i = 0; i < window_hold_checks[window].size(); i++) begin
      if (window_hold_checks[window][i] == number - 1 && window_ack_edges[window].size() < number - 1) begin
        fail($sformatf("window %0d: request %0d left after a sync returned %0d, with only %0d responses counted", window, number,
                       number - 1, window_ack_edges[window].size()));
      end
    end
    while (window_hold_checks[window].size() > 0 && window_hold_checks[window][0] < number) begin
      void'(window_hold_checks[window].pop_front());
    end

    requests.push_back(record);
    window_requests[window].push_back(request);
    while (window_order[window].size() > 0 && stores[window_order[window][0]].request >= 0) begin
      void'(window_order[window].pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Checking one sync return
  // ---------------------------------------------------------------------------

  function automatic void check_sync_return();
    sync_t sync;
    int window;
    int count;
    int issued;
    if (syncs.size() == 0) begin
      fail($sformatf("R beat with id 0x%02h and no sync outstanding", host_rid));
    end
    sync = syncs.pop_front();
    window = sync.window;
    if ($isunknown({host_rid, host_rresp, host_rlast, host_rdata})) begin
      fail("R beat has unknown bits");
    end
    if (host_rid != sync.id) begin
      fail($sformatf("R beat id 0x%02h, expected 0x%02h (syncs return in acceptance order; oldest is window %0d)", host_rid, sync.id, window));
    end
    if (host_rresp != OKAY || host_rlast != 1'b1 || host_rdata[511:16] != '0) begin
      fail($sformatf("sync of window %0d: rresp %0d rlast %0d upper data %h", window, host_rresp, host_rlast, host_rdata[511:16]));
    end
    count = int'(host_rdata[15:0]);
    issued = window_requests[window].size();
    if (count > issued) begin
      fail($sformatf("sync of window %0d returned %0d with only %0d requests sent", window, count, issued));
    end
    if (count < sync.issued_before) begin
      fail($sformatf("sync of window %0d returned %0d, but %0d requests had left before its AR", window, count, sync.issued_before));
    end
    if (window_ack_edges[window].size() < count || (count > 0 && window_ack_edges[window][count - 1] >= r_rise_edge)) begin
      fail($sformatf("sync of window %0d returned %0d before %0d responses were counted (%0d counted when R rose)", window, count, count,
                     window_ack_edges[window].size()));
    end
    for (int i = 0; i < window_cover[window].size(); i++) begin
      int s;
      s = window_cover[window][i];
      if (s > sync.covered_store) begin
        break;
      end
      if (stores[s].request < 0) begin
        fail($sformatf("sync of window %0d returned %0d while covered store %0d (line %0d, B before the AR) has not left", window, count, s,
                       stores[s].index));
      end
      if (requests[stores[s].request].number > count) begin
        fail($sformatf("sync of window %0d returned %0d, but covered store %0d left in request %0d", window, count, s,
                       requests[stores[s].request].number));
      end
    end
    while (window_cover[window].size() > 0) begin
      int s;
      s = window_cover[window][0];
      if (stores[s].request < 0 || requests[stores[s].request].number > count) begin
        break;
      end
      void'(window_cover[window].pop_front());
    end
    if (count > 0 && issued > count) begin
      int next_edge;
      next_edge = requests[window_requests[window][count]].edge_seen;
      if (next_edge <= window_ack_edges[window][count - 1]) begin
        fail($sformatf("window %0d: request %0d left before the sync's %0d responses were counted", window, count + 1, count));
      end
    end else if (count > 0) begin
      window_hold_checks[window].push_back(count);
    end
    last_sync_count = count;
    syncs_returned = syncs_returned + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Response delivery
  // ---------------------------------------------------------------------------

  function automatic void deliver_response(response_t response, int edge_now);
    int request;
    request = response.request;
    if (request < 0 || response.flit[1] != epoch || response.session != session) begin
      expected_dropped = expected_dropped + 1;
      if (request >= 0) begin
        stale_delivered = stale_delivered + 1;
      end
      return;
    end
    if (requests[request].acked) begin
      fail("bench: response delivered twice");
    end
    requests[request].acked = 1'b1;
    requests[request].ack_edge = edge_now;
    window_ack_edges[requests[request].window].push_back(edge_now);
    counted_responses = counted_responses + 1;
    if (requests[request].is_get) begin
      tag_busy[requests[request].tag] = 1'b0;
      outstanding_gets = outstanding_gets - 1;
    end
    if (response.flit[11:10] != 2'd0) begin
      expected_remote_errors = expected_remote_errors < 'hFFFF ? expected_remote_errors + 1 : expected_remote_errors;
      expected_remote_status = response.flit[11:10];
      remote_statuses.push_back(response.flit[11:10]);
    end
  endfunction

  function automatic void clear_remote_errors();
    expected_remote_errors = 0;
    expected_remote_status = 2'd0;
    remote_statuses.delete();
  endfunction

  function automatic bit [31:0] remote_errors_word();
    return {14'd0, expected_remote_status, 16'(expected_remote_errors)};
  endfunction

  // A read that meets counted errors shows one of them, or 0 before the first, and a count that
  // may lag the status by the errors counted in the last cfg_clk cycle.
  function automatic string remote_read_problem(bit [31:0] value);
    int count;
    count = int'(value[15:0]);
    if (value[31:18] != 14'd0 || count > remote_statuses.size()) begin
      return $sformatf("0x%08h with %0d errors delivered", value, remote_statuses.size());
    end
    for (int j = count; j <= remote_statuses.size(); j++) begin
      if ((j == 0 ? 2'd0 : remote_statuses[j - 1]) == value[17:16]) begin
        return "";
      end
    end
    return $sformatf("0x%08h, a status that none of errors %0d to %0d had", value, count, remote_statuses.size());
  endfunction

  function automatic void make_response(int request, int edge_now);
    response_t response;
    bit [127:0] flit;
    flit = random_flit();
    flit[0] = requests[request].is_get;
    flit[1] = epoch;
    flit[9:2] = requests[request].is_get ? requests[request].tag : requests[request].window;
    flit[11:10] = chance(status_error_percent) ? 2'(random_range(1, 3)) : 2'd0;
    response.request = request;
    response.flit = flit;
    response.due = edge_now + 1 + random_range(delay_min, delay_max);
    response.held = hold_all || hold_window[requests[request].window];
    response.session = session;
    network.push_back(response);
  endfunction

  // a get or atomic response to a tag that is free, which the engine must drop
  function automatic void inject_free_tag_response(int edge_now);
    response_t response;
    int tag;
    tag = random_range(0, TAGS - 1);
    while (tag_busy[tag]) begin
      tag = (tag + 1) % TAGS;
    end
    response.request = -1;
    response.flit = random_flit();
    response.flit[0] = 1'b1;
    response.flit[1] = epoch;
    response.flit[9:2] = 8'(tag);
    response.flit[11:10] = 2'd0;
    response.due = edge_now;
    response.held = 1'b0;
    response.session = session;
    network.push_back(response);
  endfunction

  function automatic void release_window(int window);
    hold_window[window] = 1'b0;
    foreach (network[i]) begin
      if (network[i].request >= 0 && requests[network[i].request].window == window && network[i].session == session) begin
        network[i].held = 1'b0;
      end
    end
  endfunction

  function automatic void release_request(int request);
    foreach (network[i]) begin
      if (network[i].request == request) begin
        network[i].held = 1'b0;
      end
    end
  endfunction

  function automatic void release_request_at(int request, int due);
    foreach (network[i]) begin
      if (network[i].request == request) begin
        network[i].held = 1'b0;
        network[i].due = due;
      end
    end
  endfunction

  function automatic void release_all();
    hold_all = 1'b0;
    for (int w = 0; w < 256; w++) begin
      hold_window[w] = 1'b0;
    end
    foreach (network[i]) begin
      network[i].held = 1'b0;
    end
  endfunction

  function automatic void fabric_set_depth(int depth);
    if (depth > fabric_depth) begin
      credits_to_return = credits_to_return + depth - fabric_depth;
    end else begin
      credits_withheld = credits_withheld + fabric_depth - depth;
    end
    fabric_depth = depth;
  endfunction

  // ---------------------------------------------------------------------------
  // One cycle of every agent
  // ---------------------------------------------------------------------------

  // Runs at each falling edge of clk. Drives set here hold through the next rising edge,
  // and a handshake is the value driven here with the engine's output as it stands now.
  task automatic step();
    int edge_now;
    edge_now = cycle + 1;

    // Outputs mean nothing until the power-up reset has acted.
    if (!checks_armed) begin
      return;
    end
    process_builds();
    check_known();
    check_reset_quiet();
    host_read_step(edge_now);
    host_write_step(edge_now);
    fabric_request_step(edge_now);
    fabric_response_step(edge_now);
    if (!cfg_clk) begin
      cfg_step(edge_now);
    end
  endtask

  function automatic void check_known();
    if ($isunknown({host_awready, host_wready, host_bvalid, host_arready, host_rvalid, req_valid, rsp_credit})) begin
      fail($sformatf("core control output unknown: awready %b wready %b bvalid %b arready %b rvalid %b req_valid %b rsp_credit %b",
                     host_awready, host_wready, host_bvalid, host_arready, host_rvalid, req_valid, rsp_credit));
    end
    if (!cfg_in_reset && $isunknown({cfg_axi_awready, cfg_axi_wready, cfg_axi_bvalid, cfg_axi_arready, cfg_axi_rvalid})) begin
      fail("configuration control output unknown");
    end
  endfunction

  function automatic void check_reset_quiet();
    if (core_in_reset && cycle > core_reset_edge) begin
      if (host_awready || host_wready || host_arready || host_bvalid || host_rvalid || req_valid || rsp_credit) begin
        fail($sformatf("core port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b req_valid %b rsp_credit %b",
                       host_awready, host_wready, host_arready, host_bvalid, host_rvalid, req_valid, rsp_credit));
      end
    end
    if (!core_in_reset && !core_ready_seen && core_release_cycle > 0) begin
      if (host_awready || host_wready || host_arready) begin
        int waited;
        waited = cycle - core_release_cycle;
        if (waited < SWEEP_CYCLES) begin
          fail($sformatf("host port ready %0d cycles after rst_n rose, inside the %0d-cycle sweep", waited, SWEEP_CYCLES));
        end
        core_ready_seen = 1'b1;
        core_ready_cycle = cycle;
      end else if (cycle - core_release_cycle > READY_LIMIT) begin
        fail($sformatf("host port not ready %0d cycles after rst_n rose", cycle - core_release_cycle));
      end
      if (host_bvalid || host_rvalid || req_valid) begin
        fail("core output valid during the counter sweep");
      end
    end
  endfunction

  task automatic host_write_step(int edge_now);
    // write address
    if (!aw_presenting && aw_pending.size() > 0 && !chance(aw_idle_percent)) begin
      aw_burst = aw_pending.pop_front();
      aw_presenting = 1'b1;
      host_awid = bursts[aw_burst].id;
      host_awaddr = bursts[aw_burst].address;
      host_awlen = bursts[aw_burst].length;
      host_awsize = bursts[aw_burst].size;
      host_awburst = bursts[aw_burst].kind;
    end
    host_awvalid = aw_presenting;
    if (aw_presenting && host_awready === 1'b1) begin
      b_pending.push_back(aw_burst);
      aw_presenting = 1'b0;
      if (first_write_accept_edge == 0) begin
        first_write_accept_edge = edge_now;
      end
    end

    // write data
    if (!w_presenting && w_pending.size() > 0 && !chance(w_idle_percent)) begin
      int burst;
      w_store = w_pending.pop_front();
      w_presenting = 1'b1;
      burst = stores[w_store].burst;
      host_wdata = stores[w_store].data;
      host_wstrb = stores[w_store].strobe;
      host_wlast = loose_lengths ? chance(50) : bursts[burst].beats_sent == int'(bursts[burst].length);
    end
    host_wvalid = w_presenting;
    if (w_presenting && host_wready === 1'b1) begin
      store_looked_up(w_store, edge_now);
      w_presenting = 1'b0;
      w_handshakes = w_handshakes + 1;
    end

    // write response
    host_bready = chance(bready_percent);
    if (b_waiting && (host_bvalid !== 1'b1 || host_bid !== b_seen_id || host_bresp !== b_seen_resp)) begin
      fail("host_bvalid or its fields changed before the handshake");
    end
    b_waiting = 1'b0;
    if (host_bvalid === 1'b1) begin
      if (host_bready) begin
        int burst;
        if (b_pending.size() == 0) begin
          fail($sformatf("B with id 0x%02h and no burst waiting for one", host_bid));
        end
        burst = b_pending.pop_front();
        if (host_bid !== bursts[burst].id || host_bresp !== bursts[burst].response) begin
          fail($sformatf("B id 0x%02h resp %0d, expected id 0x%02h resp %0d for the burst at 0x%07h", host_bid, host_bresp,
                         bursts[burst].id, bursts[burst].response, bursts[burst].address));
        end
        if (bursts[burst].beats_sent != int'(bursts[burst].length) + 1 || bursts[burst].last_w_edge >= edge_now) begin
          fail($sformatf("B for the burst at 0x%07h came before its last beat (%0d of %0d beats)", bursts[burst].address,
                         bursts[burst].beats_sent, int'(bursts[burst].length) + 1));
        end
        bursts[burst].b_edge = edge_now;
        b_done_store = bursts[burst].first_store + int'(bursts[burst].length);
      end else begin
        b_waiting = 1'b1;
        b_seen_id = host_bid;
        b_seen_resp = host_bresp;
      end
    end
  endtask

  // The lookup decides the descriptor. Near a descriptor write of the window both are allowed.
  function automatic void store_looked_up(int s, int edge_now);
    int window;
    int burst;
    window = stores[s].window;
    burst = stores[s].burst;
    stores[s].w_edge = edge_now;
    if (stores[s].expect_request) begin
      stores_unsent = stores_unsent + 1;
    end
    stores[s].version = window_version[window];
    stores[s].alt_version = window_committing[window] ? window_commit_version[window] : -1;
    if (window_open(window) != stores[s].enabled_at_issue || window_op(window) != stores[s].op_at_issue) begin
      fail($sformatf("bench: window %0d was enabled or changed its operation under a queued store", window));
    end
    bursts[burst].beats_sent = bursts[burst].beats_sent + 1;
    bursts[burst].last_w_edge = edge_now;
  endfunction

  task automatic host_read_step(int edge_now);
    // sync address
    if (!ar_presenting && ar_pending.size() > 0 && !chance(ar_idle_percent)) begin
      ar_current = ar_pending.pop_front();
      ar_presenting = 1'b1;
      host_arid = ar_current.id;
      host_araddr = {ar_current.window, 20'(random32())};
      host_arlen = loose_lengths ? 8'(random32()) : 8'd0;
      host_arsize = 3'd6;
      host_arburst = BURST_INCR;
    end
    host_arvalid = ar_presenting;
    if (ar_presenting && host_arready === 1'b1) begin
      if (syncs.size() >= SYNC_SLOTS) begin
        fail($sformatf("sync accepted with %0d already outstanding", syncs.size()));
      end
      ar_current.ar_edge = edge_now;
      ar_current.covered_store = b_done_store;
      ar_current.issued_before = window_requests[ar_current.window].size();
      syncs.push_back(ar_current);
      ar_presenting = 1'b0;
      if (first_read_accept_edge == 0) begin
        first_read_accept_edge = edge_now;
      end
    end

    // sync return
    host_rready = chance(rready_percent);
    if (r_waiting && (host_rvalid !== 1'b1 || host_rid !== r_seen_id || host_rdata !== r_seen_data)) begin
      fail("host_rvalid or its fields changed before the handshake");
    end
    r_waiting = 1'b0;
    if (host_rvalid === 1'b1 && (!r_was_valid || r_was_taken)) begin
      r_rise_edge = cycle;
    end
    r_was_valid = host_rvalid === 1'b1;
    r_was_taken = 1'b0;
    if (host_rvalid === 1'b1) begin
      if (host_rready) begin
        check_sync_return();
        r_was_taken = 1'b1;
      end else begin
        r_waiting = 1'b1;
        r_seen_id = host_rid;
        r_seen_data = host_rdata;
      end
    end
  endtask

  task automatic fabric_request_step(int edge_now);
    // a flit on the port now is taken at the next edge
    if (req_valid === 1'b1) begin
      check_request(req_flit, edge_now);
      fabric_buffer.push_back(requests.size() - 1);
    end

    // drain the input buffer into the network
    if (fabric_buffer.size() > 0 && chance(fabric_drain_percent)) begin
      int request;
      request = fabric_buffer.pop_front();
      make_response(request, edge_now);
      if (credits_withheld > 0) begin
        credits_withheld = credits_withheld - 1;
      end else if (credit_delay_max > 0) begin
        credits_delayed.push_back(edge_now + random_range(1, credit_delay_max));
      end else begin
        credits_to_return = credits_to_return + 1;
      end
    end
    for (int i = credits_delayed.size() - 1; i >= 0; i--) begin
      if (credits_delayed[i] <= edge_now) begin
        credits_delayed.delete(i);
        credits_to_return = credits_to_return + 1;
      end
    end

    // credits go back one a cycle, from the fourth edge after rst_n rises
    req_credit = 1'b0;
    if (!core_in_reset && fabric_start_edge > 0 && edge_now >= fabric_start_edge && credits_to_return > 0) begin
      req_credit = 1'b1;
      credits_to_return = credits_to_return - 1;
      engine_credits = engine_credits + 1;
      if (engine_credits > CREDIT_LIMIT) begin
        fail("bench: more than 63 request credits handed out");
      end
    end
  endtask

  task automatic fabric_response_step(int edge_now);
    int pick;
    pick = -1;
    if (rsp_credits > 0) begin
      foreach (network[i]) begin
        if (!network[i].held && network[i].due <= edge_now && (pick < 0 || network[i].due < network[pick].due)) begin
          pick = i;
        end
      end
    end
    if (pick >= 0) begin
      response_t response;
      response = network[pick];
      network.delete(pick);
      rsp_valid = 1'b1;
      rsp_flit = response.flit;
      rsp_credits = rsp_credits - 1;
      responses_sent = responses_sent + 1;
      deliver_response(response, edge_now);
    end else begin
      rsp_valid = 1'b0;
      rsp_flit = random_flit();
    end

    // response credits from the engine
    if (rsp_credit === 1'b1) begin
      rsp_credits = rsp_credits + 1;
      rsp_credit_pulses = rsp_credit_pulses + 1;
      if (rsp_credits > RSP_DEPTH) begin
        fail($sformatf("engine has handed out %0d response credits, more than its %0d entries", rsp_credits, RSP_DEPTH));
      end
      if (rsp_credit_pulses == 1) begin
        if (cycle - core_release_cycle < SWEEP_CYCLES) begin
          fail($sformatf("response credit %0d cycles after rst_n rose, inside the sweep", cycle - core_release_cycle));
        end
      end else if (rsp_credit_pulses <= RSP_DEPTH && edge_now != rsp_credit_last_edge + 1) begin
        fail("the first 8 response credits after reset are not in consecutive cycles");
      end
      rsp_credit_last_edge = edge_now;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Configuration agent, run before each rising edge of cfg_clk
  // ---------------------------------------------------------------------------

  function automatic bit register_exists(bit [15:0] address);
    case ({address[15:2], 2'b00})
      REG_ID, REG_CONTROL, REG_STATUS, REG_DROPPED, REG_OUTSTANDING, REG_REMOTE_ERRORS, REG_DESC_WINDOW, REG_DESC_CTRL_LO,
      REG_DESC_CTRL_HI, REG_DESC_ADDR_0, REG_DESC_ADDR_1, REG_DESC_ADDR_2, REG_DESC_ADDR_3, REG_DESC_COMMIT: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit [1:0] expected_write_response(bit [15:0] address);
    bit [15:0] word;
    word = {address[15:2], 2'b00};
    if (!register_exists(word) || word == REG_ID || word == REG_STATUS || word == REG_OUTSTANDING) begin
      return SLVERR;
    end
    return OKAY;
  endfunction

  function automatic bit [31:0] merge_strobes(bit [31:0] old_value, bit [31:0] new_value, bit [3:0] strobe);
    bit [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8 * b +: 8] = strobe[b] ? new_value[8 * b +: 8] : old_value[8 * b +: 8];
    end
    return result;
  endfunction

  // read values the bench can predict; bit 32 marks counts and status, which it cannot
  function automatic bit [32:0] predicted_read(bit [15:0] address);
    case ({address[15:2], 2'b00})
      REG_ID: return {1'b0, ID_REVISION};
      REG_CONTROL: return {17'd0, control_value};
      REG_DESC_WINDOW: return {25'd0, staging_window};
      REG_DESC_CTRL_LO: return {1'b0, staging_ctrl[31:0]};
      REG_DESC_CTRL_HI: return {1'b0, staging_ctrl[63:32]};
      REG_DESC_ADDR_0: return {1'b0, staging_address[31:0]};
      REG_DESC_ADDR_1: return {1'b0, staging_address[63:32]};
      REG_DESC_ADDR_2: return {1'b0, staging_address[95:64]};
      REG_DESC_ADDR_3: return {1'b0, staging_address[127:96]};
      REG_DESC_COMMIT: return 33'd0;
      default: return register_exists(address) ? {1'b1, 32'd0} : 33'd0;
    endcase
  endfunction

  function automatic void apply_register_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    case ({address[15:2], 2'b00})
      REG_CONTROL: begin
        bit [31:0] value;
        value = merge_strobes({16'd0, control_value}, data, strobe);
        control_value = value[15:0];
      end
      REG_DROPPED: expected_dropped = 0;
      REG_REMOTE_ERRORS: clear_remote_errors();
      REG_DESC_WINDOW: begin
        bit [31:0] value;
        value = merge_strobes({24'd0, staging_window}, data, strobe);
        staging_window = value[7:0];
      end
      REG_DESC_CTRL_LO: staging_ctrl[31:0] = merge_strobes(staging_ctrl[31:0], data, strobe);
      REG_DESC_CTRL_HI: staging_ctrl[63:32] = merge_strobes(staging_ctrl[63:32], data, strobe);
      REG_DESC_ADDR_0: staging_address[31:0] = merge_strobes(staging_address[31:0], data, strobe);
      REG_DESC_ADDR_1: staging_address[63:32] = merge_strobes(staging_address[63:32], data, strobe);
      REG_DESC_ADDR_2: staging_address[95:64] = merge_strobes(staging_address[95:64], data, strobe);
      REG_DESC_ADDR_3: staging_address[127:96] = merge_strobes(staging_address[127:96], data, strobe);
      default: ;
    endcase
  endfunction

  // DESC_COMMIT accepted: stores whose B has not come yet may use either descriptor
  function automatic void commit_accepted();
    descriptor_t descriptor;
    int window;
    int version;
    window = staging_window;
    descriptor.window = staging_window;
    descriptor.ctrl = staging_ctrl;
    descriptor.address = staging_address;
    descriptors.push_back(descriptor);
    version = descriptors.size() - 1;
    foreach (stores[s]) begin
      if (stores[s].session == session && stores[s].window == window && bursts[stores[s].burst].b_edge == 0) begin
        if (stores[s].enabled_at_issue != version_enabled(version) || stores[s].op_at_issue != descriptor.ctrl[2:1]) begin
          fail($sformatf("bench: descriptor write changes window %0d's enable or operation with its stores in flight", window));
        end
        if (stores[s].w_edge != 0) begin
          stores[s].alt_version = version;
        end
      end
    end
    window_committing[window] = 1'b1;
    window_commit_version[window] = version;
    cfg_commit_window = window;
    cfg_commit_open = 1'b1;
  endfunction

  function automatic void commit_done();
    int window;
    window = cfg_commit_window;
    window_version[window] = window_commit_version[window];
    window_enabled[window] = descriptors[window_version[window]].ctrl[0];
    window_committing[window] = 1'b0;
    window_unknown[window] = 1'b0;
    cfg_commit_open = 1'b0;
  endfunction

  task automatic cfg_step(int edge_now);
    if (!cfg_rst_n) begin
      cfg_reset_edges = cfg_reset_edges + 1;
      if (cfg_reset_edges > 1 && (cfg_axi_awready || cfg_axi_wready || cfg_axi_arready || cfg_axi_bvalid || cfg_axi_rvalid)) begin
        fail("configuration port active in reset");
      end
      cfg_axi_awvalid = 1'b0;
      cfg_axi_wvalid = 1'b0;
      cfg_axi_arvalid = 1'b0;
      cfg_axi_bready = 1'b0;
      cfg_axi_rready = 1'b0;
      return;
    end
    if (cfg_in_reset) begin
      cfg_release_edges = cfg_release_edges + 1;
      if (cfg_axi_awready === 1'b1 || cfg_axi_wready === 1'b1 || cfg_axi_arready === 1'b1) begin
        if (cfg_release_edges - 1 < 2) begin
          fail("configuration port ready before its reset synchronizer released");
        end
        cfg_in_reset = 1'b0;
        cfg_ready_edge = edge_now;
      end else if (cfg_release_edges - 1 > CFG_READY_LIMIT) begin
        fail($sformatf("configuration port not ready %0d cfg_clk edges after cfg_rst_n rose", cfg_release_edges - 1));
      end
    end

    // write lane
    if (!cfg_write_active && cfg_write_queue.size() > 0) begin
      cfg_write_current = cfg_write_queue.pop_front();
      cfg_write_active = 1'b1;
      cfg_aw_done = 1'b0;
      cfg_w_done = 1'b0;
    end
    cfg_axi_awvalid = cfg_write_active && !cfg_aw_done;
    cfg_axi_wvalid = cfg_write_active && !cfg_w_done;
    if (cfg_write_active) begin
      cfg_axi_awaddr = cfg_write_current.address;
      cfg_axi_wdata = cfg_write_current.data;
      cfg_axi_wstrb = cfg_write_current.strobe;
    end
    cfg_axi_bready = chance(cfg_bready_percent);
    if (cfg_b_waiting && (cfg_axi_bvalid !== 1'b1 || cfg_axi_bresp !== cfg_b_seen_resp)) begin
      fail("cfg_axi_bvalid or bresp changed before the handshake");
    end
    cfg_b_waiting = 1'b0;
    if (cfg_axi_bvalid === 1'b1) begin
      if (!cfg_write_active || !cfg_aw_done || !cfg_w_done) begin
        fail("configuration B without a write in progress");
      end
      if (cfg_axi_bready) begin
        bit [1:0] expected;
        expected = cfg_write_current.expect_response >= 0 ? 2'(cfg_write_current.expect_response)
                                                         : expected_write_response(cfg_write_current.address);
        if (cfg_axi_bresp !== expected) begin
          fail($sformatf("configuration write to 0x%04h: bresp %0d, expected %0d", cfg_write_current.address, cfg_axi_bresp, expected));
        end
        if (expected == OKAY) begin
          apply_register_write(cfg_write_current.address, cfg_write_current.data, cfg_write_current.strobe);
        end
        if ({cfg_write_current.address[15:2], 2'b00} == REG_DESC_COMMIT && expected == OKAY) begin
          commit_done();
        end
        cfg_result_resp[cfg_write_current.tag] = cfg_axi_bresp;
        cfg_result_data[cfg_write_current.tag] = 32'd0;
        cfg_result_edge[cfg_write_current.tag] = edge_now;
        cfg_write_active = 1'b0;
      end else begin
        cfg_b_waiting = 1'b1;
        cfg_b_seen_resp = cfg_axi_bresp;
      end
    end
    if (cfg_axi_awvalid && cfg_axi_awready === 1'b1) begin
      cfg_aw_done = 1'b1;
    end
    if (cfg_axi_wvalid && cfg_axi_wready === 1'b1) begin
      cfg_w_done = 1'b1;
    end
    if (cfg_write_active && cfg_aw_done && cfg_w_done && (cfg_axi_awvalid || cfg_axi_wvalid)) begin
      cfg_write_edge[cfg_write_current.tag] = edge_now;
    end
    if (cfg_write_active && cfg_aw_done && cfg_w_done && (cfg_axi_awvalid || cfg_axi_wvalid)
        && {cfg_write_current.address[15:2], 2'b00} == REG_DESC_COMMIT && cfg_write_current.expect_response < 0) begin
      commit_accepted();
    end

    // read lane
    if (!cfg_read_active && cfg_read_queue.size() > 0) begin
      cfg_read_current = cfg_read_queue.pop_front();
      cfg_read_active = 1'b1;
      cfg_ar_done = 1'b0;
    end
    cfg_axi_arvalid = cfg_read_active && !cfg_ar_done;
    if (cfg_read_active) begin
      cfg_axi_araddr = cfg_read_current.address;
    end
    cfg_axi_rready = chance(cfg_rready_percent);
    if (cfg_r_waiting && (cfg_axi_rvalid !== 1'b1 || cfg_axi_rdata !== cfg_r_seen_data)) begin
      fail("cfg_axi_rvalid or rdata changed before the handshake");
    end
    cfg_r_waiting = 1'b0;
    if (cfg_axi_rvalid === 1'b1 && !cfg_axi_rready) begin
      cfg_r_waiting = 1'b1;
      cfg_r_seen_data = cfg_axi_rdata;
    end else if (cfg_axi_rvalid === 1'b1) begin
      bit [32:0] predicted;
      bit [1:0] expected;
      if (!cfg_read_active || !cfg_ar_done) begin
        fail("configuration R without a read in progress");
      end
      predicted = predicted_read(cfg_read_current.address);
      expected = register_exists(cfg_read_current.address) ? OKAY : SLVERR;
      if ($isunknown({cfg_axi_rdata, cfg_axi_rresp})) begin
        fail($sformatf("configuration read of 0x%04h has unknown bits", cfg_read_current.address));
      end
      if (cfg_axi_rresp != expected || (!predicted[32] && cfg_axi_rdata != predicted[31:0])) begin
        fail($sformatf("configuration read of 0x%04h: data 0x%08h resp %0d, expected 0x%08h resp %0d", cfg_read_current.address,
                       cfg_axi_rdata, cfg_axi_rresp, predicted[31:0], expected));
      end
      cfg_result_resp[cfg_read_current.tag] = cfg_axi_rresp;
      cfg_result_data[cfg_read_current.tag] = cfg_axi_rdata;
      cfg_result_edge[cfg_read_current.tag] = edge_now;
      cfg_read_active = 1'b0;
    end
    if (cfg_axi_arvalid && cfg_axi_arready === 1'b1) begin
      cfg_ar_done = 1'b1;
      cfg_ar_edge[cfg_read_current.tag] = edge_now;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test helpers that take time
  // ---------------------------------------------------------------------------

  // The agents run once per cycle in one process. Test code waits for it, so it always sees
  // the cycle's outcome and its own changes take effect from the next cycle.
  event stepped;

  int cycle_limit_override = 0;

  // A four-state simulator starts clk unknown and sees it fall at time zero, which Verilator does
  // not. The agents skip that edge, so that one seed draws the same traffic in both.
  always @(negedge clk iff cycle > 0) begin
    step();
    if (cycle_limit_override > 0) begin
      cycle_limit = cycle_limit_override;
    end
    if (cycle - test_start_cycle > cycle_limit) begin
      fail($sformatf("watchdog: still running at cycle %0d (%0d stores waiting for W, %0d syncs outstanding, %0d responses in the network, %0d in the fabric buffer, %0d credits held by the engine)",
                     cycle, w_pending.size(), syncs.size(), network.size(), fabric_buffer.size(), engine_credits));
    end
    ->stepped;
  end

  task automatic tick();
    @(stepped);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      tick();
    end
  endtask

  function automatic void cfg_queue(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe, int tag);
    cfg_op_t operation;
    operation.write = write;
    operation.address = address;
    operation.data = data;
    operation.strobe = strobe;
    operation.tag = tag;
    operation.expect_response = -1;
    if (write) begin
      cfg_write_queue.push_back(operation);
    end else begin
      cfg_read_queue.push_back(operation);
    end
  endfunction

  function automatic int cfg_post(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    cfg_queue(write, address, data, strobe, cfg_next_tag);
    cfg_next_tag = cfg_next_tag + 1;
    return cfg_next_tag - 1;
  endfunction

  task automatic cfg_wait(int tag);
    while (!cfg_result_resp.exists(tag)) begin
      tick();
    end
  endtask

  task automatic cfg_write(bit [15:0] address, bit [31:0] data);
    int tag;
    tag = cfg_post(1'b1, address, data, 4'hF);
    cfg_wait(tag);
  endtask

  task automatic cfg_write_refused(bit [15:0] address, bit [31:0] data);
    cfg_op_t operation;
    operation.write = 1'b1;
    operation.address = address;
    operation.data = data;
    operation.strobe = 4'hF;
    operation.tag = cfg_next_tag;
    operation.expect_response = SLVERR;
    cfg_next_tag = cfg_next_tag + 1;
    cfg_write_queue.push_back(operation);
    cfg_wait(operation.tag);
  endtask

  task automatic cfg_write_strobed(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    int tag;
    tag = cfg_post(1'b1, address, data, strobe);
    cfg_wait(tag);
  endtask

  task automatic cfg_read(bit [15:0] address, output bit [31:0] data);
    int tag;
    tag = cfg_post(1'b0, address, 32'd0, 4'h0);
    cfg_wait(tag);
    data = cfg_result_data[tag];
  endtask

  task automatic cfg_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    cfg_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, expected));
    end
  endtask

  // staging registers that already hold the value are not written again
  function automatic void post_descriptor(int window, bit [63:0] ctrl, bit [127:0] address);
    if (staging_window != 8'(window)) begin
      void'(cfg_post(1'b1, REG_DESC_WINDOW, window, 4'hF));
    end
    if (staging_ctrl[31:0] != ctrl[31:0]) begin
      void'(cfg_post(1'b1, REG_DESC_CTRL_LO, ctrl[31:0], 4'hF));
    end
    if (staging_ctrl[63:32] != ctrl[63:32]) begin
      void'(cfg_post(1'b1, REG_DESC_CTRL_HI, ctrl[63:32], 4'hF));
    end
    for (int i = 0; i < 4; i++) begin
      if (staging_address[32 * i +: 32] != address[32 * i +: 32]) begin
        void'(cfg_post(1'b1, REG_DESC_ADDR_0 + 16'(4 * i), address[32 * i +: 32], 4'hF));
      end
    end
  endfunction

  task automatic write_descriptor(int window, bit [63:0] ctrl, bit [127:0] address);
    start_descriptor(window, ctrl, address);
    cfg_wait(last_tag);
  endtask

  task automatic write_control(bit [15:0] idle_cycles);
    cfg_write(REG_CONTROL, {16'd0, idle_cycles});
  endtask

  task automatic wait_host_idle();
    while (builds.size() > 0 || aw_pending.size() > 0 || w_pending.size() > 0 || aw_presenting || w_presenting || b_pending.size() > 0) begin
      tick();
    end
  endtask

  task automatic wait_requests(int count);
    while (requests.size() < count) begin
      tick();
    end
  endtask

  task automatic wait_store_sent(int store);
    while (store >= stores.size() || stores[store].request < 0) begin
      tick();
    end
  endtask

  task automatic wait_syncs();
    while (ar_pending.size() > 0 || ar_presenting || syncs.size() > 0) begin
      tick();
    end
  endtask

  task automatic wait_network_empty();
    while (network.size() > 0 || fabric_buffer.size() > 0) begin
      tick();
    end
  endtask

  // A parked backlog has nothing in the network between one acknowledgement and its next
  // request, so an empty network alone does not mean an idle engine.
  task automatic wait_engine_idle();
    wait_host_idle();
    while (stores_inside > 0 || network.size() > 0 || fabric_buffer.size() > 0) begin
      tick();
    end
  endtask

  // every store has left and sits in the network, held or not
  task automatic wait_engine_idle_but_held();
    wait_host_idle();
    while (stores_inside > 0 || fabric_buffer.size() > 0) begin
      tick();
    end
  endtask

  function automatic int unacknowledged();
    int count;
    count = 0;
    foreach (requests[r]) begin
      if (requests[r].session == session && !requests[r].acked) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int window_request_count(int window);
    return window_requests[window].size();
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = cycle;
    epoch = ~epoch;
    // Responses from two resets back would look current, so they are lost.
    for (int i = network.size() - 1; i >= 0; i--) begin
      if (network[i].session < session) begin
        network.delete(i);
      end else begin
        network[i].held = 1'b1;
      end
    end
    clear_session();
    host_awvalid = 1'b0;
    host_wvalid = 1'b0;
    host_arvalid = 1'b0;
    req_credit = 1'b0;
    rsp_valid = 1'b0;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
    fabric_start_edge = cycle + 4;
  endtask

  task automatic assert_cfg_reset();
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    cfg_reset_edges = 0;
    cfg_release_edges = 0;
    cfg_write_queue.delete();
    cfg_read_queue.delete();
    cfg_write_active = 1'b0;
    cfg_read_active = 1'b0;
    cfg_b_waiting = 1'b0;
    cfg_r_waiting = 1'b0;
    cfg_axi_awvalid = 1'b0;
    cfg_axi_wvalid = 1'b0;
    cfg_axi_arvalid = 1'b0;
    staging_window = 8'd0;
    staging_ctrl = 64'd0;
    staging_address = 128'd0;
    control_value = 16'd64;
    // The core still carries out a descriptor write it has taken, maybe from the cleared
    // staging registers, and its B is lost.
    if (cfg_commit_open) begin
      window_unknown[cfg_commit_window] = 1'b1;
      cfg_commit_open = 1'b0;
    end
  endtask

  task automatic release_cfg_reset();
    cfg_rst_n = 1'b1;
    cfg_release_cycle = cycle;
  endtask

  task automatic core_reset(int cycles);
    assert_core_reset();
    wait_cycles(cycles);
    release_core_reset();
  endtask

  task automatic wait_core_ready();
    while (!core_ready_seen || rsp_credit_pulses < RSP_DEPTH) begin
      tick();
    end
  endtask

  // both domains, as at power-up
  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = cycle;
    cfg_in_reset = 1'b1;
    staging_window = 8'd0;
    staging_ctrl = 64'd0;
    staging_address = 128'd0;
    control_value = 16'd64;
    cfg_reset_edges = 0;
    cfg_release_edges = 0;
    epoch = 1'b0;
    wait_cycles(3);
    checks_armed = 1'b1;
    core_reset_edge = cycle;
    wait_cycles(6);
    clear_session();
    release_core_reset();
    release_cfg_reset();
    wait_core_ready();
    note($sformatf("host port ready %0d cycles after rst_n rose", core_ready_cycle - core_release_cycle));
    cfg_expect(REG_ID, ID_REVISION, "ID");
    cfg_expect(REG_CONTROL, 32'd64, "CONTROL after reset");
    cfg_expect(REG_STATUS, 32'd0, "STATUS after power-up");
  endtask

  // ---------------------------------------------------------------------------
  // End of a test
  // ---------------------------------------------------------------------------

  task automatic finish_test();
    wait_host_idle();
    release_all();
    fabric_drain_percent = 100;
    for (int w = 0; w < 256; w++) begin
      if (window_used[w]) begin
        sync_window(w, 8'(w));
      end
    end
    wait_syncs();
    wait_network_empty();
    wait_cycles(40);
    foreach (stores[s]) begin
      if (stores[s].session == session && stores[s].expect_request && stores[s].request < 0) begin
        fail($sformatf("store %0d to window %0d line %0d never left", s, stores[s].window, stores[s].index));
      end
    end
    foreach (requests[r]) begin
      if (requests[r].session == session && !requests[r].acked) begin
        fail($sformatf("request %0d of window %0d never acknowledged", r, requests[r].window));
      end
    end
    if (rsp_credits != RSP_DEPTH) begin
      fail($sformatf("fabric holds %0d response credits at the end, expected all %0d back", rsp_credits, RSP_DEPTH));
    end
    cfg_expect(REG_DROPPED, 32'(expected_dropped), "DROPPED");
    cfg_expect(REG_REMOTE_ERRORS, remote_errors_word(), "REMOTE_ERRORS");
    cfg_expect(REG_OUTSTANDING, 32'd0, "OUTSTANDING");
    cfg_expect(REG_STATUS, {29'd0, epoch, 2'b00}, "STATUS at the end");
    if (tests_finished + 1 < chain.size()) begin
      note($sformatf("test %s passed, and test %s follows after a power-up reset", test_name, chain[tests_finished + 1]));
      test_name = chain[tests_finished + 1];
      test_start_cycle = cycle;
      restore_agents();
      tests_finished = tests_finished + 1;
      return;
    end
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d stores, %0d requests, %0d responses counted, %0d dropped, %0d syncs", test_name, stores.size(),
             requests.size(), counted_responses, expected_dropped, syncs_returned);
    $display("BENCH PASS");
    $finish;
  endtask

  // the agents' settings as at the start of a run
  function automatic void restore_agents();
    fabric_depth = 16;
    fabric_drain_percent = 100;
    credit_delay_max = 0;
    delay_min = 8;
    delay_max = 60;
    status_error_percent = 0;
    aw_idle_percent = 0;
    w_idle_percent = 0;
    bready_percent = 100;
    rready_percent = 100;
    ar_idle_percent = 0;
    cfg_bready_percent = 100;
    cfg_rready_percent = 100;
    loose_lengths = 1'b0;
  endfunction

  function automatic bit runs_test(string name);
    foreach (chain[i]) begin
      if (chain[i] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_turn(string name);
    int position;
    position = 0;
    foreach (chain[i]) begin
      if (chain[i] == name) begin
        position = i;
      end
    end
    wait (tests_finished == position);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Sustained full-line puts over many windows, mostly relaxed. Also the activity for power.
  task automatic test_workload();
    int next_index[256];
    int beats;
    int lead_in;
    int first_measured;
    int window_start;
    int window_cycles;
    int lines_at_start;
    int waiting_at_start;
    int peak_lines;
    int peak_waiting;
    window_cycles = 20000;
    void'($value$plusargs("workload_cycles=%d", window_cycles));
    cycle_limit = window_cycles + window_cycles / 2;
    fabric_set_depth(32);
    delay_min = 16;
    delay_max = 64;
    power_on();
    for (int w = 1; w <= 16; w++) begin
      bit [1:0] order;
      order = w <= 12 ? RELAXED : (w <= 15 ? ORDERED : FENCED);
      write_descriptor(w, make_ctrl(OP_PUT, order, 2'd0), make_address(12'(16'h100 + w), 8'(w), w == 5 ? 18'h3FFF0 : 18'(w * 4096)));
      next_index[w] = 0;
    end

    // The lead-in fills the pipeline and the network before the steady window opens.
    lead_in = 500;
    beats = 0;
    while (beats < lead_in + window_cycles + 1000) begin
      int window;
      int length;
      int pick;
      pick = random_range(0, 999);
      window = pick < 8 ? 16 : (pick < 200 ? random_range(13, 15) : random_range(1, 12));
      length = window == 16 ? 1 : random_range(1, 4);
      host_burst(8'(random32()), {8'(window), 14'(next_index[window]), 6'd0}, length, 3'd6, BURST_INCR);
      for (int i = 0; i < length; i++) begin
        host_beat('1);
      end
      next_index[window] = next_index[window] + length;
      beats = beats + length;
    end
    first_measured = next_store_id - beats + lead_in;
    wait_store_looked_up(first_measured);
    window_start = stores[first_measured].w_edge;
    lines_at_start = stores_unsent;
    waiting_at_start = windows_waiting();
    peak_lines = lines_at_start;
    peak_waiting = waiting_at_start;
    for (int i = 1; i <= window_cycles; i++) begin
      tick();
      if (stores_unsent > peak_lines) begin
        peak_lines = stores_unsent;
      end
      if (i % 16 == 0) begin
        int waiting;
        waiting = windows_waiting();
        if (waiting > peak_waiting) begin
          peak_waiting = waiting;
        end
      end
    end
    report_steady_window(window_start, window_cycles, lines_at_start, waiting_at_start);
    note($sformatf("at most %0d buffer lines accepted and not yet sent, and %0d windows waiting (sampled every 16 cycles)", peak_lines,
                   peak_waiting));
    finish_test();
  endtask

  // responses that the fabric could send but has not, for want of a response credit
  function automatic int responses_due();
    int count;
    count = 0;
    foreach (network[i]) begin
      if (!network[i].held && network[i].due <= cycle) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Every figure comes from the ports: W handshakes, flits on the request port and responses
  // delivered. Each workload store is one full line, so stores accepted and not yet sent are
  // the buffer lines in use.
  function automatic void report_steady_window(int window_start, int window_cycles, int lines_at_start, int waiting_at_start);
    int accepted;
    int sent;
    accepted = 0;
    sent = 0;
    foreach (stores[s]) begin
      if (stores[s].w_edge >= window_start && stores[s].w_edge < window_start + window_cycles) begin
        accepted = accepted + 1;
      end
    end
    foreach (requests[r]) begin
      if (requests[r].edge_seen >= window_start && requests[r].edge_seen < window_start + window_cycles) begin
        sent = sent + 1;
      end
    end
    if (w_pending.size() == 0 && stores[stores.size() - 1].w_edge < window_start + window_cycles) begin
      fail("bench: the workload ran out of stores inside the measured window");
    end
    note($sformatf("steady window of %0d cycles from edge %0d: %0d writes accepted, %0d requests sent", window_cycles, window_start,
                   accepted, sent));
    note($sformatf("buffer lines accepted and not yet sent: %0d at the start, %0d at the end", lines_at_start, stores_unsent));
    note($sformatf("windows with a request waiting for acknowledgements: %0d at the start, %0d at the end", waiting_at_start,
                   windows_waiting()));
    $display("FIGURE writes_per_cycle %0.3f", real'(accepted) / real'(window_cycles));
    $display("FIGURE requests_per_cycle %0.3f", real'(sent) / real'(window_cycles));
    if (accepted < window_cycles) begin
      fail($sformatf("%0d write beats accepted in %0d cycles of sustained full-line puts, below one a cycle", accepted, window_cycles));
    end
  endfunction

  // A window counts when its oldest accepted store not yet sent must wait for acknowledgements
  // and the window has a request unacknowledged.
  function automatic int windows_waiting();
    int count;
    count = 0;
    for (int w = 0; w < 256; w++) begin
      int oldest;
      oldest = -1;
      for (int i = 0; i < window_order[w].size(); i++) begin
        if (stores[window_order[w][i]].request < 0) begin
          oldest = window_order[w][i];
          break;
        end
      end
      if (oldest >= 0 && stores[oldest].w_edge != 0 && store_must_wait(oldest)
          && window_ack_edges[w].size() < window_requests[w].size()) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic bit store_must_wait(int store);
    return version_fenced(stores[store].version);
  endfunction

  task automatic wait_store_looked_up(int store);
    while (store >= stores.size() || stores[store].w_edge == 0) begin
      tick();
    end
  endtask

  function automatic int latency_of(int store);
    return requests[stores[store].request].edge_seen - stores[store].w_edge;
  endfunction

  // one full-line put into an idle engine, then the idle close
  task automatic test_latency();
    int store;
    int latency;
    cycle_limit = 3000;
    power_on();
    write_descriptor(1, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h011, 8'h01, 18'h00100));
    write_descriptor(2, make_ctrl(OP_PUT, ORDERED, 2'd0), make_address(12'h022, 8'h02, 18'h00200));
    write_descriptor(3, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h033, 8'h03, 18'h00300));
    write_control(16'd16);
    wait_cycles(40);

    put_full(1, 7);
    store = last_store;
    wait_store_sent(store);
    latency = latency_of(store);
    $display("FIGURE full_line_latency_cycles %0d", latency);
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("full-line put reached req_valid %0d cycles after its W handshake, limit %0d", latency, LATENCY_LIMIT));
    end
    wait_cycles(40);

    put_full(2, 7);
    store = last_store;
    wait_store_sent(store);
    note($sformatf("ordered window full-line latency %0d cycles", latency_of(store)));
    wait_cycles(40);
    put_full(3, 7);
    store = last_store;
    wait_store_sent(store);
    note($sformatf("fenced window full-line latency %0d cycles", latency_of(store)));
    wait_cycles(40);

    // back-to-back full lines, one request a cycle
    begin
      int first;
      first = next_store_id;
      host_burst(8'h44, {8'd1, 14'd100, 6'd0}, 8, 3'd6, BURST_INCR);
      for (int i = 0; i < 8; i++) begin
        host_beat('1);
      end
      wait_store_sent(first + 7);
      for (int i = 0; i < 8; i++) begin
        if (latency_of(first + i) > LATENCY_LIMIT) begin
          fail($sformatf("beat %0d of a full-line burst took %0d cycles", i, latency_of(first + i)));
        end
      end
    end
    wait_cycles(40);

    // a partial line closes after between T and 2T idle cycles
    put_line(1, 9, byte_range(0, 8));
    store = last_store;
    wait_store_sent(store);
    latency = latency_of(store);
    note($sformatf("partial line left %0d cycles after its store with T = 16", latency));
    if (latency < 16 || latency > 2 * 16 + LATENCY_LIMIT) begin
      fail($sformatf("partial line closed %0d cycles after its store, expected between %0d and %0d", latency, 16, 2 * 16 + LATENCY_LIMIT));
    end
    write_control(16'd64);
    finish_test();
  endtask

  // mixed traffic with responses in flight
  task automatic start_mixed_traffic(int beats, int first_window, int last_window);
    for (int i = 0; i < beats; i++) begin
      int window;
      int index;
      window = random_range(first_window, last_window);
      if (window_version[window] >= 0 && version_fenced(window_version[window]) && chance(80)) begin
        window = random_range(first_window, last_window);
      end
      index = random_range(0, 63);
      if (window_op(window) == OP_PUT) begin
        bit [63:0] strobe;
        strobe = chance(50) ? '1 : random_run(8);
        strobe = fresh_strobe(window, index, strobe);
        if (strobe != '0) begin
          put_line(window, index, strobe);
        end
      end else begin
        get_line(window, index, byte_range(0, random_range(8, 64)));
      end
    end
  endtask

  // rst_n alone in mid-traffic, with responses in the network
  task automatic test_reset_core();
    int commit_tag;
    int status_tag;
    int stale_before;
    bit [31:0] value;
    cycle_limit = 5000;
    delay_min = 60;
    delay_max = 160;
    power_on();
    for (int w = 1; w <= 4; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(w), 8'(w), 18'(w * 256)));
    end
    write_descriptor(5, make_ctrl(OP_GET, RELAXED, 2'd0), make_address(12'h005, 8'h05, 18'h00500));
    write_descriptor(6, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h006, 8'h06, 18'h00600));
    w_idle_percent = 20;
    status_error_percent = 20;
    start_mixed_traffic(400, 1, 6);
    wait_cycles(260);
    if (network.size() == 0) begin
      fail("bench: no responses in flight at the reset");
    end
    note($sformatf("rst_n asserted with %0d responses in the network and %0d requests sent", network.size(), requests.size()));

    cfg_read(REG_REMOTE_ERRORS, value);
    if (value == 0) begin
      fail("bench: no remote error counted before the reset");
    end
    if (remote_read_problem(value) != "") begin
      fail($sformatf("REMOTE_ERRORS in mid-traffic reads %s", remote_read_problem(value)));
    end
    status_error_percent = 0;
    assert_core_reset();
    wait_cycles(4);
    // The epoch changes as the reset ends, so STATUS still shows the old one here.
    cfg_expect(REG_STATUS, {29'd0, ~epoch, 2'b10}, "STATUS during the core reset");

    // a descriptor write made during the reset is carried out after the sweep
    start_descriptor(7, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h707, 8'h07, 18'h00700));
    commit_tag = last_tag;
    wait_cycles(8);
    release_core_reset();
    w_idle_percent = 0;
    status_tag = cfg_post(1'b0, REG_STATUS, 32'd0, 4'h0);

    // the first accesses after the sweep go to a window the reset disabled
    put_full(1, 3);
    sync_window(1, 8'h11);
    wait_core_ready();
    wait_host_idle();
    note($sformatf("host port ready %0d cycles after rst_n rose; first write taken at edge +%0d, first sync at +%0d",
                   core_ready_cycle - core_release_cycle, first_write_accept_edge - core_release_cycle,
                   first_read_accept_edge - core_release_cycle));
    if (cfg_result_edge[status_tag] - core_release_cycle >= SWEEP_CYCLES || cfg_result_data[status_tag][1] != 1'b1) begin
      fail($sformatf("STATUS read %0d cycles into the sweep is 0x%08h, expected bit 1 set", cfg_result_edge[status_tag] - core_release_cycle,
                     cfg_result_data[status_tag]));
    end
    cfg_expect(REG_DROPPED, 32'd0, "DROPPED after the core reset");
    cfg_expect(REG_REMOTE_ERRORS, 32'd0, "REMOTE_ERRORS after the core reset");
    cfg_expect(REG_OUTSTANDING, 32'd0, "OUTSTANDING after the core reset");
    cfg_wait(commit_tag);
    if (cfg_result_edge[commit_tag] - core_release_cycle < SWEEP_CYCLES) begin
      fail("descriptor write made during the reset finished before the sweep ended");
    end
    cfg_expect(REG_STATUS, {29'd0, epoch, 2'b00}, "STATUS after the core reset");

    // new traffic while the stale responses still wait in the network
    write_descriptor(1, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h101, 8'h11, 18'h01000));
    write_descriptor(5, make_ctrl(OP_GET, RELAXED, 2'd0), make_address(12'h105, 8'h15, 18'h01500));
    hold_window[1] = 1'b1;
    hold_window[5] = 1'b1;
    hold_window[7] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      put_full(1, 20 + i);
    end
    for (int i = 0; i < 4; i++) begin
      put_line(7, i, byte_range(0, 16 * (i + 1)));
    end
    for (int i = 0; i < 20; i++) begin
      get_line(5, i, '1);
    end
    wait_host_idle();
    wait_cycles(30);
    sync_window(1, 8'h21);
    sync_window(5, 8'h22);
    wait_cycles(30);
    stale_before = stale_delivered;
    foreach (network[i]) begin
      if (network[i].session < session) begin
        network[i].held = 1'b0;
      end
    end
    wait_cycles(150);
    if (stale_delivered == stale_before) begin
      fail("bench: no stale response was delivered");
    end
    note($sformatf("%0d stale responses delivered after the reset", stale_delivered - stale_before));
    for (int i = 0; i < 10; i++) begin
      get_line(5, 40 + i, '1);
    end
    wait_cycles(60);
    release_window(1);
    release_window(5);
    release_window(7);
    finish_test();
  endtask

  // cfg_rst_n alone in mid-traffic
  task automatic test_reset_cfg();
    int commit_tag;
    bit [31:0] value;
    cycle_limit = 4000;
    power_on();

    // a core reset alone first, so the epoch is 1 when the configuration resets
    core_reset(6);
    wait_core_ready();
    cfg_expect(REG_STATUS, 32'd4, "STATUS after a core reset");

    // five commits leave the commit toggle at 1
    write_descriptor(0, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h010, 8'h10, 18'h00010));
    write_descriptor(1, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h011, 8'h11, 18'h00011));
    write_descriptor(2, make_ctrl(OP_PUT, ORDERED, 2'd0), make_address(12'h012, 8'h12, 18'h00012));
    write_descriptor(3, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h013, 8'h13, 18'h00013));
    write_descriptor(2, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h022, 8'h22, 18'h00022));
    w_idle_percent = 30;
    delay_min = 8;
    delay_max = 40;
    status_error_percent = 10;
    start_mixed_traffic(500, 0, 3);
    for (int i = 0; i < 20; i++) begin
      void'(cfg_post(1'b0, REG_STATUS, 32'd0, 4'h0));
      void'(cfg_post(1'b0, REG_ID, 32'd0, 4'h0));
    end
    void'(cfg_post(1'b1, REG_DESC_ADDR_2, 32'h12345678, 4'hF));
    wait_cycles(120);
    sync_window(0, 8'h30);
    sync_window(3, 8'h33);
    wait_cycles(40);

    assert_cfg_reset();
    wait_cycles(16);
    release_cfg_reset();

    // a read in the first cycle after the reset
    commit_tag = cfg_post(1'b0, REG_ID, 32'd0, 4'h0);
    cfg_wait(commit_tag);
    note($sformatf("configuration read taken %0d cycles after cfg_rst_n rose", cfg_result_edge[commit_tag] - cfg_release_cycle));
    cfg_expect(REG_CONTROL, 32'd64, "CONTROL after the configuration reset");
    cfg_expect(REG_DESC_WINDOW, 32'd0, "DESC_WINDOW after the configuration reset");
    cfg_expect(REG_DESC_ADDR_2, 32'd0, "DESC_ADDR_2 after the configuration reset");
    cfg_read(REG_STATUS, value);
    if (value[2] != epoch || value[1]) begin
      fail($sformatf("STATUS after the configuration reset is 0x%08h, epoch must stay %0d", value, epoch));
    end

    // traffic went on, and a new descriptor write works
    start_mixed_traffic(100, 0, 3);
    sync_window(1, 8'h31);
    write_descriptor(1, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h111, 8'h21, 18'h00111));
    start_mixed_traffic(100, 0, 3);

    // a configuration reset while a descriptor write waits behind a credit stall
    wait_engine_idle();
    fabric_drain_percent = 0;
    for (int i = 0; i < 18; i++) begin
      put_full(1, 200 + i);
    end
    for (int i = 0; i < 4; i++) begin
      put_full(2, 300 + i);
    end
    wait_host_idle();
    wait_cycles(20);
    start_descriptor(2, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h2A2, 8'h32, 18'h00222));
    while (!cfg_commit_open) begin
      tick();
    end
    wait_cycles(10);
    assert_cfg_reset();
    wait_cycles(12);
    release_cfg_reset();
    cfg_write_refused(REG_DESC_WINDOW, 32'd5);
    cfg_expect(REG_DESC_WINDOW, 32'd0, "DESC_WINDOW after a write refused while busy");
    cfg_read(REG_STATUS, value);
    if (!value[0]) begin
      fail("STATUS busy bit clear while the descriptor write cut by the configuration reset is still in the core");
    end
    fabric_drain_percent = 100;
    while (value[0]) begin
      cfg_read(REG_STATUS, value);
    end
    write_descriptor(2, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h3A2, 8'h42, 18'h00322));
    start_mixed_traffic(60, 0, 3);
    finish_test();
  endtask

  task automatic test_sync();
    int first;
    int second;
    cycle_limit = 5000;
    delay_min = 10;
    delay_max = 40;
    power_on();
    for (int w = 1; w <= 6; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, w == 3 ? FENCED : RELAXED, 2'd0), make_address(12'(w * 3), 8'(w), 18'(w * 100)));
    end

    // two syncs with one ID, the older one on a busy window
    hold_window[1] = 1'b1;
    put_full(1, 0);
    first = last_store;
    wait_host_idle();
    wait_store_sent(first);
    sync_window(1, 8'h5A);
    sync_window(2, 8'h5A);
    wait_cycles(80);
    if (syncs_returned != 0) begin
      fail("a sync returned while the older sync's window still had a put unacknowledged");
    end
    release_window(1);
    wait_syncs();

    // a sync behind a parked put of a fenced window
    hold_window[3] = 1'b1;
    put_full(3, 0);
    first = last_store;
    put_full(3, 1);
    second = last_store;
    wait_host_idle();
    wait_store_sent(first);
    wait_cycles(30);
    if (stores[second].request >= 0) begin
      fail("fenced put left before the earlier put was acknowledged");
    end
    sync_window(3, 8'h33);
    wait_cycles(30);
    release_request(stores[first].request);
    wait_store_sent(second);
    wait_cycles(60);
    if (syncs.size() != 1) begin
      fail("sync of the fenced window returned before its parked put was acknowledged");
    end
    release_window(3);
    wait_syncs();
    if (last_sync_count != 2) begin
      fail($sformatf("sync behind a parked put returned %0d, expected 2", last_sync_count));
    end

    // a later put must not be acknowledged in place of an earlier one, once in each sync slot
    for (int round = 0; round < SYNC_SLOTS; round++) begin
      hold_window[4] = 1'b1;
      put_full(4, 200 + 2 * round);
      first = last_store;
      wait_host_idle();
      wait_store_sent(first);
      sync_window(4, 8'(8'h40 + round));
      while (syncs.size() == 0) begin
        tick();
      end
      wait_cycles(30);
      put_full(4, 201 + 2 * round);
      second = last_store;
      wait_cycles(80);
      if (stores[second].request >= 0) begin
        fail($sformatf("put left while a sync held its window with the put ahead of it unacknowledged (round %0d)", round));
      end
      release_window(4);
      wait_syncs();
    end

    // a put right behind the sync, which may reach the packet builder just after the sync holds the window
    for (int gap = 0; gap < 8; gap++) begin
      hold_window[4] = 1'b1;
      put_full(4, 10 + 2 * gap);
      first = last_store;
      wait_store_sent(first);
      sync_window(4, 8'(8'h80 + gap));
      wait_cycles(gap);
      put_full(4, 11 + 2 * gap);
      wait_cycles(50);
      release_window(4);
      wait_syncs();
    end

    // a sync and a put of an idle window in back-to-back cycles
    for (int gap = 0; gap < 3; gap++) begin
      sync_window(2, 8'(8'h90 + gap));
      wait_cycles(gap);
      put_full(2, 40 + gap);
      wait_syncs();
      wait_engine_idle();
    end

    // acknowledgements of the windows that share one counter word, in an order of our own, back to back
    for (int round = 0; round < 2; round++) begin
      int base;
      int count;
      int order[8];
      int made[8];
      base = round == 0 ? 12 : 16;
      count = round == 0 ? 2 : 4;
      for (int w = base; w < base + count; w++) begin
        write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(w), 8'(w), 18'(w * 16)));
        hold_window[w] = 1'b1;
      end
      for (int i = 0; i < 8; i++) begin
        put_full(base + i % count, 60 + i);
        made[i] = last_store;
      end
      wait_engine_idle_but_held();
      if (count == 2) begin
        order = '{1, 0, 2, 3, 5, 4, 6, 7};
      end else begin
        order = '{3, 0, 6, 1, 5, 2, 7, 4};
      end
      for (int i = 0; i < 8; i++) begin
        release_request_at(stores[made[order[i]]].request, cycle + 2 + i);
      end
      wait_cycles(20);
      for (int w = base; w < base + count; w++) begin
        hold_window[w] = 1'b0;
        sync_window(w, 8'(w));
      end
      wait_syncs();
    end

    // with idle closing off, only the sync closes a partial line
    write_control(16'd0);
    put_line(5, 3, byte_range(8, 8));
    first = last_store;
    wait_cycles(200);
    if (stores[first].request >= 0) begin
      fail("partial line closed with CONTROL = 0");
    end
    sync_window(5, 8'h55);
    wait_syncs();
    if (last_sync_count != 1) begin
      fail($sformatf("sync that flushed a partial line returned %0d, expected 1", last_sync_count));
    end
    write_control(16'd64);

    // at most eight syncs outstanding
    hold_window[6] = 1'b1;
    put_full(6, 0);
    first = last_store;
    wait_host_idle();
    wait_store_sent(first);
    for (int i = 0; i < 10; i++) begin
      sync_window(6, 8'(8'h60 + i));
    end
    wait_cycles(80);
    if (syncs.size() != SYNC_SLOTS) begin
      fail($sformatf("%0d syncs accepted while all waited, expected %0d", syncs.size(), SYNC_SLOTS));
    end
    release_window(6);
    wait_syncs();

    // a sync of a window that was never enabled
    sync_window(9, 8'h99);
    wait_syncs();
    if (last_sync_count != 0) begin
      fail($sformatf("sync of a disabled window returned %0d", last_sync_count));
    end

    // syncs mixed with random traffic
    delay_min = 4;
    delay_max = 80;
    rready_percent = 70;
    for (int round = 0; round < 6; round++) begin
      start_mixed_traffic(40, 1, 6);
      sync_any_window(1, 6);
      sync_any_window(1, 6);
      wait_cycles(random_range(10, 60));
    end
    finish_test();
  endtask

  task automatic test_fence();
    int first;
    int rate_start;
    int rate_end;
    int relaxed_sent;
    cycle_limit = 25000;
    delay_min = 10;
    delay_max = 40;
    power_on();
    write_descriptor(1, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h001, 8'h01, 18'h00100));
    write_descriptor(2, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h002, 8'h02, 18'h00200));
    for (int w = 10; w <= 13; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(w), 8'(w), 18'(w * 64)));
    end

    // a fenced burst, one request per round trip
    host_burst(8'h01, {8'd1, 14'd0, 6'd0}, 8, 3'd6, BURST_INCR);
    for (int i = 0; i < 8; i++) begin
      host_beat(chance(50) ? '1 : byte_range(0, 32));
    end
    wait_host_idle();

    // a fenced backlog beside full-rate relaxed traffic
    delay_min = 30;
    delay_max = 60;
    first = next_store_id;
    host_burst(8'h02, {8'd2, 14'd0, 6'd0}, 20, 3'd6, BURST_INCR);
    for (int i = 0; i < 20; i++) begin
      host_beat('1);
    end
    for (int i = 0; i < 150; i++) begin
      int window;
      window = 10 + (i % 4);
      host_burst(8'h10, {8'(window), 14'(i * 4), 6'd0}, 4, 3'd6, BURST_INCR);
      for (int j = 0; j < 4; j++) begin
        host_beat('1);
      end
    end
    wait_store_sent(first + 1);
    rate_start = requests[stores[first + 1].request].edge_seen;
    wait_store_sent(first + 6);
    rate_end = requests[stores[first + 6].request].edge_seen;
    relaxed_sent = 0;
    foreach (requests[r]) begin
      if (requests[r].edge_seen > rate_start && requests[r].edge_seen <= rate_end && requests[r].window >= 10) begin
        relaxed_sent = relaxed_sent + 1;
      end
    end
    note($sformatf("%0d relaxed requests in the %0d cycles that the fenced backlog waited", relaxed_sent, rate_end - rate_start));
    if (relaxed_sent * 2 < rate_end - rate_start) begin
      fail($sformatf("fenced backlog held up other windows: %0d relaxed requests in %0d cycles", relaxed_sent, rate_end - rate_start));
    end
    wait_host_idle();

    // seventeen windows that must park at once
    delay_min = 10;
    delay_max = 40;
    for (int w = 20; w <= 36; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'(w), 8'(w), 18'(w * 32)));
    end
    wait_engine_idle();
    hold_all = 1'b1;
    first = requests.size();
    for (int w = 20; w <= 36; w++) begin
      put_full(w, 0);
    end
    wait_requests(first + 17);
    for (int w = 20; w <= 36; w++) begin
      put_full(w, 1);
    end
    for (int i = 0; i < 8; i++) begin
      put_full(10, 1000 + i);
    end
    wait_cycles(100);
    if (requests.size() != first + 17) begin
      fail($sformatf("%0d requests left while seventeen fenced windows waited, expected none", requests.size() - first - 17));
    end
    hold_all = 1'b0;
    for (int w = 20; w <= 36; w++) begin
      release_window(w);
      wait_cycles(6);
    end
    for (int w = 10; w <= 13; w++) begin
      release_window(w);
    end
    wait_engine_idle();

    // a window held by a sync needs an entry too, while all sixteen are taken
    hold_all = 1'b1;
    first = requests.size();
    for (int w = 20; w <= 35; w++) begin
      put_full(w, 10);
    end
    put_full(10, 2000);
    wait_requests(first + 17);
    for (int w = 20; w <= 35; w++) begin
      put_full(w, 11);
    end
    wait_host_idle();
    wait_cycles(20);
    sync_window(10, 8'hA0);
    wait_cycles(1);
    put_full(10, 2001);
    wait_cycles(80);
    hold_all = 1'b0;
    release_window(10);
    wait_cycles(60);
    for (int w = 20; w <= 35; w++) begin
      release_window(w);
    end
    wait_engine_idle();

    // a fenced put that reserves an entry, and a put and a sync of its window right behind it
    for (int gap = 0; gap < 3; gap++) begin
      put_full(1, 200 + 3 * gap);
      wait_cycles(gap);
      put_full(1, 201 + 3 * gap);
      sync_window(1, 8'(8'hC0 + gap));
      wait_syncs();
      wait_engine_idle();
    end

    // the same with a descriptor write instead of the sync, its staging registers written beforehand
    for (int gap = 0; gap < 4; gap++) begin
      int commit_tag;
      int second;
      bit [127:0] address;
      address = make_address(12'(12'h301 + gap), 8'h51, 18'(18'h00500 + 64 * gap));
      void'(cfg_post(1'b1, REG_DESC_WINDOW, 32'd1, 4'hF));
      void'(cfg_post(1'b1, REG_DESC_CTRL_LO, make_ctrl(OP_PUT, FENCED, 2'd0), 4'hF));
      for (int i = 0; i < 4; i++) begin
        void'(cfg_post(1'b1, REG_DESC_ADDR_0 + 16'(4 * i), address[32 * i +: 32], 4'hF));
      end
      wait_cycles(40);
      put_full(1, 220 + 3 * gap);
      wait_cycles(gap);
      put_full(1, 221 + 3 * gap);
      second = last_store;
      start_descriptor(1, make_ctrl(OP_PUT, FENCED, 2'd0), address);
      commit_tag = last_tag;
      cfg_wait(commit_tag);
      wait_store_sent(second);
      if (requests[stores[second].request].edge_seen > cfg_result_edge[commit_tag] + 2) begin
        fail("descriptor write finished before the put ahead of it in its window had issued");
      end
      wait_engine_idle();
    end

    park_each_entry();

    // fast acknowledgements meet the next fenced request between the queue and the packet builder
    delay_min = 0;
    delay_max = 6;
    for (int i = 0; i < 40; i++) begin
      put_full(1, 100 + i);
      wait_cycles(random_range(2, 14));
    end
    finish_test();
  endtask

  function automatic int window_unacknowledged(int window);
    int count;
    count = 0;
    for (int i = 0; i < window_requests[window].size(); i++) begin
      if (!requests[window_requests[window][i]].acked) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int oldest_unacknowledged(int window);
    for (int i = 0; i < window_requests[window].size(); i++) begin
      if (!requests[window_requests[window][i]].acked) begin
        return window_requests[window][i];
      end
    end
    return -1;
  endfunction

  task automatic wait_window_acknowledged(int window);
    while (window_unacknowledged(window) > 0) begin
      tick();
    end
  endtask

  task automatic wait_sent_within(int store, int cycles, string what);
    for (int i = 0; i < cycles && (store >= stores.size() || stores[store].request < 0); i++) begin
      tick();
    end
    if (store >= stores.size() || stores[store].request < 0) begin
      fail($sformatf("%s has not left %0d cycles after it was stored", what, cycles));
    end
  endtask

  // A request that may wait takes the lowest free parking entry. We fill the entries one held
  // fenced window at a time (windows 40 to 55), and before each is filled it goes through a
  // release, a join to its empty list, a park and a wake. Window 60 leaves its descriptor
  // write as the entry's last item, so a stray link from that entry would cut the list of the
  // carrier (window 61 or 40), which has a descriptor write of its own parked mid-list.
  task automatic park_each_entry();
    int carrier;
    int carrier_store;
    int first;
    int second;
    int tag;
    for (int w = 40; w <= 64; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, w == 62 ? RELAXED : FENCED, 2'd0), make_address(12'(w), 8'(w), 18'(w * 16)));
    end
    wait_engine_idle();
    delay_min = 10;
    delay_max = 30;

    for (int entry = 0; entry < 16; entry++) begin
      // Window 63 holds entry 14 with a sync parked behind a put, and an idle fenced put of
      // window 64 takes entry 15 as that sync is woken, at sixteen offsets.
      if (entry == 14) begin
        hold_window[63] = 1'b1;
        put_full(63, 0);
        first = last_store;
        wait_store_sent(first);
        for (int offset = 0; offset < 16; offset++) begin
          put_full(63, 1 + offset);
          second = last_store;
          wait_cycles(20);
          sync_window(63, 8'(8'hE0 + offset));
          wait_cycles(60);
          release_request_at(stores[first].request, cycle + 2);
          wait_cycles(offset);
          put_full(64, offset);
          wait_sent_within(last_store, 200, "fenced put of an idle window beside a woken sync");
          wait_store_sent(second);
          first = second;
        end
        release_window(63);
        wait_syncs();
        wait_window_acknowledged(63);
        wait_window_acknowledged(64);
      end

      // syncs of an idle relaxed window with one or two puts right behind
      for (int gap = 0; gap < 12; gap++) begin
        sync_window(62, 8'(gap));
        wait_cycles(4 + gap / 2);
        put_full(62, 2 * gap);
        if (gap % 2 == 1) begin
          put_full(62, 2 * gap + 1);
        end
        wait_host_idle();
        wait_syncs();
        wait_store_sent(last_store);
        wait_window_acknowledged(62);
      end

      // window 60: a put, a parked put and its descriptor write behind them
      hold_window[60] = 1'b1;
      put_full(60, 2 * entry);
      first = last_store;
      wait_store_sent(first);
      put_full(60, 2 * entry + 1);
      second = last_store;
      wait_cycles(20);
      start_descriptor(60, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'd60, 8'd60, 18'(60 * 16)));
      tag = last_tag;
      wait_cycles(60);
      carrier = 40;
      if (entry == 0) begin
        carrier = 61;
        hold_window[61] = 1'b1;
        put_full(61, 0);
        wait_store_sent(last_store);
        put_full(61, 1);
        wait_cycles(20);
      end
      release_window(60);
      cfg_wait(tag);
      wait_store_sent(second);
      wait_window_acknowledged(60);

      // the carrier's list becomes a parked put, a descriptor write and a put
      start_descriptor(carrier, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'(carrier), 8'(carrier), 18'(carrier * 16)));
      tag = last_tag;
      wait_cycles(60);
      put_full(carrier, 100 + entry);
      carrier_store = last_store;
      wait_cycles(20);

      // the occupant's first put reserves the entry and its second joins the empty list
      hold_window[40 + entry] = 1'b1;
      put_full(40 + entry, 0);
      put_full(40 + entry, 1);
      wait_cycles(30);
      release_request(oldest_unacknowledged(carrier));
      cfg_wait(tag);
      if (entry == 0) begin
        release_window(61);
        wait_store_sent(carrier_store);
        wait_window_acknowledged(61);
      end
      wait_cycles(20);
    end

    for (int w = 40; w < 56; w++) begin
      release_window(w);
    end
    wait_engine_idle();
  endtask

  task automatic test_ordered();
    int header;
    int flag;
    cycle_limit = 5000;
    delay_min = 4;
    delay_max = 50;
    power_on();
    write_descriptor(1, make_ctrl(OP_PUT, ORDERED, 2'd0), make_address(12'h101, 8'h01, 18'h01000));
    write_descriptor(2, make_ctrl(OP_PUT, ORDERED, 2'd0), make_address(12'h102, 8'h02, 18'h02000));
    write_descriptor(3, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h103, 8'h03, 18'h03000));
    write_descriptor(4, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h104, 8'h04, 18'h04000));
    write_descriptor(5, make_ctrl(OP_PUT, ORDER_RESERVED, 2'd0), make_address(12'h105, 8'h05, 18'h05000));

    // a partial line, then a full line that closes at once
    put_line(1, 5, byte_range(0, 8));
    put_full(1, 6);
    wait_host_idle();
    wait_cycles(40);

    // header, data on another line, then a flag back on the header's line
    put_line(2, 0, byte_range(0, 16));
    header = last_store;
    put_full(2, 10);
    put_line(2, 0, byte_range(16, 8));
    flag = last_store;
    wait_host_idle();
    wait_store_sent(flag);
    if (stores[header].request == stores[flag].request) begin
      fail("ordered window merged the flag into the header's line across the data line");
    end
    put_line(2, 20, byte_range(0, 16));
    header = last_store;
    put_line(2, 30, byte_range(0, 32));
    put_line(2, 20, byte_range(16, 8));
    flag = last_store;
    wait_host_idle();

    // random partial stores in order-keeping windows, relaxed beside them
    for (int i = 0; i < 400; i++) begin
      int window;
      int index;
      bit [63:0] strobe;
      window = random_range(1, 5);
      index = random_range(0, 3);
      strobe = fresh_strobe(window, index, random_run(4));
      if (strobe != '0) begin
        put_line(window, index, strobe);
      end
      if (i % 100 == 99) begin
        sync_window(window, 8'(i));
      end
    end
    finish_test();
  endtask

  task automatic test_credits();
    int first;
    bit [31:0] value;
    cycle_limit = 6000;
    delay_min = 4;
    delay_max = 30;
    power_on();
    for (int w = 1; w <= 4; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, w == 4 ? ORDERED : RELAXED, 2'd0), make_address(12'(w), 8'(w), 18'(w * 512)));
    end

    // no credits come back: exactly the 16 handed out are used
    fabric_drain_percent = 0;
    first = requests.size();
    for (int i = 0; i < 200; i++) begin
      put_full(1 + i % 4, i);
    end
    wait_cycles(400);
    if (requests.size() - first != 16) begin
      fail($sformatf("%0d requests left on 16 credits", requests.size() - first));
    end
    note($sformatf("%0d write beats taken while the request channel was stalled", w_handshakes));
    fabric_drain_percent = 100;
    wait_engine_idle();

    // credits trickle back
    fabric_set_depth(2);
    fabric_drain_percent = 30;
    for (int i = 0; i < 150; i++) begin
      put_line(1 + i % 4, 300 + i, chance(70) ? '1 : byte_range(0, 40));
    end
    wait_host_idle();
    fabric_set_depth(1);
    fabric_drain_percent = 100;
    for (int i = 0; i < 60; i++) begin
      put_full(1 + i % 4, 600 + i);
    end
    wait_engine_idle();

    // the full 6-bit credit count
    fabric_drain_percent = 0;
    fabric_set_depth(63);
    wait_cycles(80);
    first = requests.size();
    for (int i = 0; i < 90; i++) begin
      put_full(1 + i % 3, 800 + i);
    end
    wait_cycles(250);
    if (requests.size() - first != 63) begin
      fail($sformatf("%0d requests left on 63 credits", requests.size() - first));
    end
    fabric_drain_percent = 100;
    wait_engine_idle();
    fabric_set_depth(16);

    // responses held back and then released together
    hold_all = 1'b1;
    first = requests.size();
    for (int i = 0; i < 120; i++) begin
      put_full(1 + i % 4, 1000 + i);
    end
    wait_requests(first + 120);
    wait_cycles(40);
    cfg_read(REG_OUTSTANDING, value);
    if (value != 32'(unacknowledged())) begin
      fail($sformatf("OUTSTANDING reads %0d with %0d requests unacknowledged", value, unacknowledged()));
    end
    release_all();
    bready_percent = 60;
    rready_percent = 60;
    for (int i = 0; i < 100; i++) begin
      put_full(1 + i % 4, 1200 + i);
    end
    finish_test();
  endtask

  task automatic test_descriptor();
    int first;
    int partial;
    int commit_tag;
    int status_tag;
    cycle_limit = 8000;
    power_on();

    // register map
    cfg_expect(REG_ID | 16'h0003, ID_REVISION, "ID read with address bits 1:0 set");
    cfg_write_strobed(REG_CONTROL, 32'hDEAD_BE20, 4'b0001);
    cfg_expect(REG_CONTROL, 32'h0000_0020, "CONTROL after a one-byte write");
    cfg_write_strobed(REG_CONTROL | 16'h0001, 32'hFFFF_FFFF, 4'b0010);
    cfg_expect(REG_CONTROL, 32'h0000_FF20, "CONTROL after a write to byte 1");
    cfg_write(REG_ID, 32'h0);
    cfg_write(REG_STATUS, 32'h0);
    cfg_write(REG_OUTSTANDING, 32'h0);
    cfg_write(16'h0018, 32'h1);
    cfg_write(16'h0100, 32'h1);
    cfg_expect(16'h0018, 32'h0, "unmapped register");
    cfg_expect(16'h0FFC, 32'h0, "unmapped register");
    cfg_expect(REG_DESC_COMMIT, 32'h0, "DESC_COMMIT");
    cfg_write(REG_DESC_ADDR_2, 32'hA5A5_5A5A);
    cfg_write_strobed(REG_DESC_CTRL_LO, 32'h0000_3300, 4'b0010);
    cfg_expect(REG_DESC_ADDR_2, 32'hA5A5_5A5A, "DESC_ADDR_2");
    cfg_expect(REG_DESC_CTRL_LO, 32'h0000_3300, "DESC_CTRL_LO");
    cfg_write(REG_DESC_CTRL_HI, 32'h1234_5678);
    cfg_write(REG_DESC_ADDR_3, 32'hCAFE_F00D);
    cfg_write(REG_DESC_ADDR_0, 32'h0BAD_BEEF);
    cfg_expect(REG_DESC_CTRL_HI, 32'h1234_5678, "DESC_CTRL_HI");
    cfg_expect(REG_DESC_ADDR_3, 32'hCAFE_F00D, "DESC_ADDR_3");
    cfg_expect(REG_DESC_ADDR_0, 32'h0BAD_BEEF, "DESC_ADDR_0");
    cfg_write(REG_DESC_CTRL_HI, 32'h0);
    cfg_write(REG_DESC_ADDR_3, 32'h0);
    cfg_write(REG_DROPPED, 32'h0);
    cfg_write(REG_REMOTE_ERRORS, 32'hFFFF_FFFF);
    cfg_expect(REG_DROPPED, 32'h0, "DROPPED");
    cfg_expect(REG_REMOTE_ERRORS, 32'h0, "REMOTE_ERRORS");
    write_control(16'd0);

    // windows that drop their stores
    write_descriptor(20, {make_ctrl(OP_PUT, RELAXED, 2'd0)} & ~64'd1, make_address(12'h020, 8'h20, 18'h0));
    write_descriptor(21, make_ctrl(OP_RESERVED, RELAXED, 2'd0), make_address(12'h021, 8'h21, 18'h0));
    put_full(20, 0);
    put_full(21, 0);
    put_full(22, 0);
    wait_host_idle();

    // reserved ordering acts as fenced
    write_descriptor(23, make_ctrl(OP_PUT, ORDER_RESERVED, 2'd0), make_address(12'h023, 8'h23, 18'h0));
    hold_window[23] = 1'b1;
    put_full(23, 0);
    first = last_store;
    put_full(23, 1);
    partial = last_store;
    wait_host_idle();
    wait_cycles(60);
    if (stores[partial].request >= 0) begin
      fail("reserved ordering did not act as fenced");
    end
    release_window(23);

    // a rewrite of window 9 while its lines wait behind a credit stall
    write_descriptor(5, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h005, 8'h05, 18'h00500));
    write_descriptor(9, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h0A9, 8'h09, 18'h00900));
    wait_network_empty();
    wait_cycles(20);
    fabric_drain_percent = 0;
    for (int i = 0; i < 20; i++) begin
      put_full(5, i);
    end
    for (int i = 0; i < 6; i++) begin
      put_full(9, i);
    end
    put_line(9, 6, byte_range(0, 24));
    partial = last_store;
    wait_host_idle();
    wait_cycles(40);
    start_descriptor(9, make_ctrl(OP_PUT, ORDERED, 2'd0), make_address(12'h0B9, 8'h19, 18'h00990));
    commit_tag = last_tag;
    while (!cfg_commit_open) begin
      tick();
    end
    status_tag = cfg_post(1'b0, REG_STATUS, 32'd0, 4'h0);
    cfg_wait(status_tag);
    if (cfg_result_data[status_tag][0] != 1'b1 && !cfg_result_resp.exists(commit_tag)) begin
      fail("STATUS busy bit clear while a descriptor write waits");
    end

    // stores between the commit and its B may use either descriptor
    put_full(9, 7);
    put_line(9, 8, byte_range(0, 8));
    wait_cycles(60);
    fabric_drain_percent = 100;
    cfg_wait(commit_tag);
    wait_cycles(40);
    if (stores[partial].request < 0) begin
      fail("the descriptor write did not close the window's open partial line");
    end

    // after the B only the new descriptor
    for (int i = 10; i < 14; i++) begin
      put_full(9, i);
    end
    put_line(9, 20, byte_range(32, 32));
    sync_window(9, 8'h09);
    wait_syncs();

    // a rewrite of a fenced window waits behind its parked put
    write_descriptor(24, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h024, 8'h24, 18'h00240));
    hold_window[24] = 1'b1;
    put_full(24, 0);
    first = last_store;
    put_full(24, 1);
    partial = last_store;
    wait_host_idle();
    wait_store_sent(first);
    wait_cycles(20);
    start_descriptor(24, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h124, 8'h34, 18'h00340));
    commit_tag = last_tag;
    wait_cycles(80);
    if (cfg_result_resp.exists(commit_tag) || stores[partial].request >= 0) begin
      fail("descriptor write of a window finished, or its parked put left, while the put ahead was unacknowledged");
    end
    release_window(24);
    cfg_wait(commit_tag);
    wait_store_sent(partial);
    if (requests[stores[partial].request].edge_seen > cfg_result_edge[commit_tag] + 2) begin
      fail("descriptor write finished before the parked put of its window had issued");
    end
    put_full(24, 2);

    // A fenced put that read the old address word parks, and a descriptor write of its window
    // follows it closely. The write joins the put's entry, so the put leaves on the old word.
    for (int round = 0; round < 8; round++) begin
      bit [63:0] ctrl;
      bit [127:0] old_word;
      bit [127:0] new_word;
      int old_version;
      int parked;
      int later;
      ctrl = make_ctrl(OP_PUT, FENCED, 2'd0);
      old_word = make_address(12'(12'h250 + round), 8'(8'h60 + round), 18'(18'h02500 + 32 * round)) | (128'(8'h70 + round) << 38)
                 | (128'(4'h3) << 46);
      new_word = make_address(12'(12'h2A0 + round), 8'(8'hA0 + round), 18'(18'h02A00 + 32 * round)) | (128'(8'hC0 + round) << 38)
                 | (128'(4'hC) << 46);
      write_descriptor(25, ctrl, old_word);
      old_version = window_version[25];
      post_descriptor(25, ctrl, new_word);
      while (cfg_write_queue.size() > 0 || cfg_write_active) begin
        tick();
      end
      if (round >= 4) begin
        hold_window[25] = 1'b1;
        put_full(25, 10 * round);
        wait_store_sent(last_store);
      end
      put_full(25, 10 * round + 1);
      parked = last_store;
      wait_host_idle();
      wait_cycles(round % 4);
      start_descriptor(25, ctrl, new_word);
      commit_tag = last_tag;
      if (round >= 4) begin
        wait_cycles(40);
        if (stores[parked].request >= 0 || cfg_result_resp.exists(commit_tag)) begin
          fail("a fenced put left, or the descriptor write behind it finished, with the earlier put unacknowledged");
        end
        release_window(25);
      end
      cfg_wait(commit_tag);
      wait_store_sent(parked);
      if (requests[stores[parked].request].version != old_version) begin
        fail($sformatf("parked fenced put of window 25 (round %0d) was sent with the address word written behind it", round));
      end
      if (requests[stores[parked].request].edge_seen > cfg_result_edge[commit_tag] + 2) begin
        fail("descriptor write finished before the parked put of its window had issued");
      end
      put_full(25, 10 * round + 2);
      later = last_store;
      wait_store_sent(later);
      if (requests[stores[later].request].version != window_version[25] || window_version[25] == old_version) begin
        fail($sformatf("put of window 25 stored after the descriptor write (round %0d) did not use the new address word", round));
      end
      while (window_ack_edges[25].size() < window_requests[25].size()) begin
        tick();
      end
    end
    write_control(16'd64);
    finish_test();
  endtask

  task automatic test_getatomic();
    int first;
    cycle_limit = 6000;
    delay_min = 5;
    delay_max = 80;
    status_error_percent = 10;
    power_on();
    write_descriptor(1, make_ctrl(OP_GET, RELAXED, 2'd0), make_address(12'h201, 8'h31, 18'h10000));
    write_descriptor(2, make_ctrl(OP_ATOMIC, FENCED, 2'd0), make_address(12'h202, 8'h32, 18'h20000));
    write_descriptor(3, make_ctrl(OP_ATOMIC, ORDERED, 2'd1), make_address(12'h203, 8'h33, 18'h30000));
    write_descriptor(4, make_ctrl(OP_ATOMIC, RELAXED, 2'd2), make_address(12'h204, 8'h34, 18'h3FFF8));
    write_descriptor(5, make_ctrl(OP_ATOMIC, RELAXED, 2'd3), make_address(12'h205, 8'h35, 18'h00005));
    write_descriptor(6, make_ctrl(OP_GET, ORDERED, 2'd0), make_address(12'h206, 8'h36, 18'h00006));
    write_descriptor(7, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h207, 8'h37, 18'h00007));

    // a mix with responses out of order
    for (int i = 0; i < 240; i++) begin
      int window;
      bit [63:0] strobe;
      window = random_range(1, 6);
      if (window == 2 && chance(75)) begin
        window = 1;
      end
      strobe = byte_range(0, random_range(8, 64));
      get_line(window, random_range(0, 16383), strobe);
      if (i % 60 == 59) begin
        sync_window(window, 8'(i));
      end
    end
    wait_engine_idle();
    wait_cycles(30);

    // a response to a free tag is dropped
    inject_free_tag_response(cycle + 1);
    wait_cycles(20);
    inject_free_tag_response(cycle + 1);
    wait_cycles(20);

    // every tag in use
    status_error_percent = 0;
    wait_engine_idle();
    hold_window[1] = 1'b1;
    first = requests.size();
    for (int i = 0; i < 35; i++) begin
      host_burst(8'(i), {8'd1, 14'(i * 8), 6'd0}, 8, 3'd6, BURST_INCR);
      for (int j = 0; j < 8; j++) begin
        host_beat(byte_range(0, 8 * random_range(1, 8)));
      end
    end
    for (int i = 0; i < 4; i++) begin
      put_full(7, i);
    end
    wait_cycles(450);
    if (requests.size() - first != TAGS) begin
      fail($sformatf("%0d requests left with the gets' responses held, expected exactly %0d tags' worth and nothing behind them",
                     requests.size() - first, TAGS));
    end
    release_window(1);
    sync_window(1, 8'h01);
    wait_engine_idle();

    // responses right behind their requests
    delay_min = 0;
    delay_max = 2;
    for (int i = 0; i < 40; i++) begin
      get_line(i % 2 == 0 ? 1 : 4, 500 + i, byte_range(0, 16));
      if (i % 4 == 3) begin
        wait_cycles(random_range(0, 3));
      end
    end
    finish_test();
  endtask

  task automatic test_combining();
    int open_lines;
    int closed;
    int window_first;
    cycle_limit = 5000;
    power_on();
    write_descriptor(1, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h301, 8'h41, 18'h00040));
    write_descriptor(2, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h302, 8'h42, 18'h3FFC0));
    write_descriptor(3, make_ctrl(OP_PUT, RELAXED, 2'd0) & ~64'd1, make_address(12'h303, 8'h43, 18'h0));
    write_descriptor(4, make_ctrl(OP_PUT, ORDERED, 2'd0), make_address(12'h304, 8'h44, 18'h00444));

    // overlapping stores merge, the later bytes win
    put_line(1, 0, byte_range(0, 16));
    put_line(1, 0, byte_range(8, 16));
    put_line(1, 0, byte_range(24, 40));

    // narrow INCR bursts, one lane each
    host_burst(8'h21, {8'd1, 14'd1, 6'd0}, 16, 3'd2, BURST_INCR);
    for (int i = 0; i < 16; i++) begin
      host_beat(byte_range(4 * i, 4));
    end
    host_burst(8'h22, {8'd1, 14'd2, 6'h04}, 4, 3'd3, BURST_INCR);
    host_beat(byte_range(4, 4));
    for (int i = 1; i < 4; i++) begin
      host_beat(byte_range(8 * i, 8));
    end
    host_burst(8'h23, {8'd1, 14'd20, 6'h20}, 4, 3'd5, BURST_INCR);
    for (int i = 0; i < 4; i++) begin
      host_beat(byte_range(i % 2 == 0 ? 32 : 0, 32));
    end
    host_burst(8'h24, {8'd2, 14'd10, 6'd0}, 4, 3'd6, BURST_INCR);
    for (int i = 0; i < 4; i++) begin
      host_beat(byte_range(random_range(0, 31), 16));
    end

    // FIXED beats all land on one line
    host_burst(8'h25, {8'd1, 14'd30, 6'd0}, 4, 3'd6, BURST_FIXED);
    for (int i = 0; i < 4; i++) begin
      host_beat(byte_range(16 * i, 16));
    end

    // WRAP, reserved bursts and a disabled window are dropped with SLVERR
    host_burst(8'h26, {8'd1, 14'd40, 6'd0}, 4, 3'd6, BURST_WRAP);
    for (int i = 0; i < 4; i++) begin
      host_beat('1);
    end
    host_burst(8'h27, {8'd1, 14'd41, 6'd0}, 2, 3'd6, BURST_RESERVED);
    for (int i = 0; i < 2; i++) begin
      host_beat('1);
    end
    host_burst(8'h28, {8'd3, 14'd0, 6'd0}, 2, 3'd6, BURST_INCR);
    for (int i = 0; i < 2; i++) begin
      host_beat('1);
    end

    // empty beats neither open nor close a line
    put_line(4, 0, byte_range(0, 8));
    put_line(4, 5, 64'd0);
    put_line(4, 0, byte_range(8, 8));
    put_line(1, 50, 64'd0);
    wait_host_idle();
    sync_window(1, 8'h01);
    sync_window(2, 8'h02);
    sync_window(4, 8'h04);
    wait_syncs();
    if (window_request_count(4) != 1) begin
      fail($sformatf("an empty beat split the ordered window's line: %0d requests", window_request_count(4)));
    end

    // least recently written line closes first
    write_control(16'd0);
    window_first = window_request_count(2);
    for (int i = 0; i < 48; i++) begin
      put_line(2, 100 + i, byte_range(0, 4));
    end
    wait_host_idle();
    wait_cycles(60);
    closed = window_request_count(2) - window_first;
    open_lines = 48 - closed;
    note($sformatf("OPEN_LINES inferred as %0d from the least recently written closes", open_lines));
    if (open_lines < OPEN_LINES_MIN || open_lines > OPEN_LINES_MAX) begin
      fail($sformatf("%0d of 48 partial lines closed with idle closing off, so OPEN_LINES would be %0d", closed, open_lines));
    end
    for (int i = 0; i < closed; i++) begin
      int s;
      s = request_stores[window_requests[2][window_first + i]][0];
      if (stores[s].index != 14'(100 + i)) begin
        fail($sformatf("close %0d for room took line %0d, expected the least recently written line %0d", i, stores[s].index, 100 + i));
      end
    end
    put_line(2, 100 + closed, byte_range(4, 4));
    put_line(2, 200, byte_range(0, 4));
    wait_host_idle();
    wait_cycles(30);
    if (window_request_count(2) - window_first != closed + 1) begin
      fail("a store to a new line did not close exactly one line for room");
    end
    begin
      int s;
      s = request_stores[window_requests[2][window_first + closed]][0];
      if (stores[s].index != 14'(100 + closed + 1)) begin
        fail($sformatf("close for room took line %0d, expected %0d (line %0d was written again)", stores[s].index, 100 + closed + 1,
                       100 + closed));
      end
    end
    write_control(16'd64);
    finish_test();
  endtask

  task automatic test_random();
    int windows;
    cycle_limit = 8000;
    delay_min = random_range(2, 20);
    delay_max = delay_min + random_range(10, 100);
    status_error_percent = random_range(0, 10);
    power_on();
    fabric_set_depth(random_range(4, 32));
    fabric_drain_percent = random_range(60, 100);
    aw_idle_percent = random_range(0, 30);
    w_idle_percent = random_range(0, 30);
    bready_percent = random_range(60, 100);
    rready_percent = random_range(60, 100);
    cfg_bready_percent = random_range(50, 100);
    cfg_rready_percent = random_range(50, 100);
    loose_lengths = 1'b1;
    windows = 12;
    for (int w = 1; w <= windows; w++) begin
      int op;
      bit [1:0] atomic;
      bit [127:0] address;
      op = random_range(0, 9);
      address = random_address();
      atomic = 2'(random_range(0, 3));
      write_descriptor(w, make_ctrl(op < 7 ? OP_PUT : (op < 8 ? OP_GET : OP_ATOMIC), 2'(random_range(0, 3)), atomic), address);
    end
    write_control(16'(random_range(8, 40)));
    for (int round = 0; round < 240; round++) begin
      int action;
      action = random_range(0, 99);
      if (action < 75) begin
        int window;
        int index;
        int beats;
        bit [2:0] size;
        bit [1:0] kind;
        window = random_range(1, windows);
        index = random_range(0, 7);
        beats = random_range(1, 4);
        size = chance(60) ? 3'd6 : 3'(random_range(0, 5));
        kind = chance(85) ? BURST_INCR : (chance(70) ? BURST_FIXED : BURST_WRAP);
        host_burst(8'(random32()), {8'(window), 14'(index), 6'd0}, beats, size, kind);
        for (int i = 0; i < beats; i++) begin
          bit [27:0] address;
          bit [63:0] strobe;
          int lane;
          address = burst_beat_address({8'(window), 14'(index), 6'd0}, size, kind, i);
          lane = int'(address[5:0]) & ~((1 << size) - 1);
          strobe = byte_range(lane, 1 << size);
          if (chance(40)) begin
            strobe = strobe & random64();
          end
          if (window_op(window) == OP_PUT && kind != BURST_WRAP && window_open(window)) begin
            if ((strobe & ~line_union(window, int'(address[19:6]))) == '0) begin
              strobe = '0;
            end
          end
          if (window_op(window) != OP_PUT) begin
            strobe = strobe | 64'hFF;
          end
          host_beat(strobe);
        end
      end else if (action < 82) begin
        sync_any_window(1, windows + 2);
      end else if (action < 84) begin
        int window;
        bit [127:0] address;
        window = random_range(1, windows);
        // The B waits for the window's queued lines, which need credits and responses.
        release_all();
        fabric_drain_percent = 100;
        address = random_address();
        write_descriptor(window, descriptors[window_version[window]].ctrl & ~64'h18 | (64'(random_range(0, 3)) << 3), address);
      end else if (action < 90) begin
        fabric_drain_percent = chance(30) ? 0 : random_range(50, 100);
      end else if (action < 95) begin
        int window;
        window = random_range(1, windows);
        if (chance(50)) begin
          hold_window[window] = 1'b1;
        end else begin
          release_window(window);
        end
      end else begin
        void'(cfg_post(1'b0, REG_STATUS, 32'd0, 4'h0));
        void'(cfg_post(1'b0, 16'(random_range(0, 20) * 4), 32'd0, 4'h0));
      end
      if (round % 4 == 3) begin
        wait_cycles(random_range(2, 30));
      end
      if (round % 40 == 39) begin
        fabric_drain_percent = 100;
      end
    end
    fabric_drain_percent = 100;
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Waiting requests under load
  // ---------------------------------------------------------------------------

  // Bounds of the specification's Parking section. It does not say how soon an acknowledgement
  // on the port is counted, so we allow COUNT_MARGIN cycles for that, one per entry of the
  // response buffer and eight for the counter's read-modify-write.
  localparam int READ_LIMIT = 224;
  localparam int FIRST_LIMIT = 264;
  localparam int ITEM_CYCLES = 6;
  localparam int IDLE_PARK_CYCLES = 12;
  localparam int COUNT_MARGIN = 16;

  // From the moment a window's list may go on until its last item has left. The first item
  // leaves within FIRST_LIMIT of its park, of which READ_LIMIT may go to reading the count, so
  // once the count is known the list starts within the difference, whatever the other entries
  // do. Each later item then takes ITEM_CYCLES.
  function automatic int list_bound(int items, int other_windows);
    return FIRST_LIMIT - READ_LIMIT + (items - 1) * ITEM_CYCLES;
  endfunction

  // from a park whose count must be read until the first request has left
  function automatic int park_bound(int other_windows);
    int bound;
    bound = READ_LIMIT + list_bound(1, other_windows);
    return bound < FIRST_LIMIT ? bound : FIRST_LIMIT;
  endfunction

  // Full-line puts to a set of windows in turn, kept 16 beats ahead of the W channel, so the
  // host writes every cycle while a test waits.
  int stream_windows[$];
  int stream_line[256];
  int stream_position = 0;
  int stream_queued = 0;
  int stream_handshakes = 0;

  function automatic void stream_start(int first_window, int last_window, int first_line);
    stream_windows.delete();
    for (int w = first_window; w <= last_window; w++) begin
      stream_windows.push_back(w);
      stream_line[w] = first_line;
    end
    stream_position = 0;
    stream_queued = 0;
    stream_handshakes = w_handshakes;
  endfunction

  function automatic void stream_stop();
    stream_windows.delete();
  endfunction

  task automatic stream_cycles(int cycles);
    repeat (cycles) begin
      while (stream_windows.size() > 0 && stream_queued - (w_handshakes - stream_handshakes) < 16) begin
        int window;
        window = stream_windows[stream_position];
        put_full(window, stream_line[window]);
        stream_line[window] = (stream_line[window] + 1) % 16384;
        stream_position = (stream_position + 1) % stream_windows.size();
        stream_queued = stream_queued + 1;
      end
      tick();
    end
  endtask

  // the stream goes on until the store has left, at most limit cycles after start_edge
  task automatic stream_until_sent(int store, int start_edge, int limit, string what);
    while (store >= stores.size() || stores[store].request < 0) begin
      if (cycle + 1 - start_edge > limit) begin
        fail($sformatf("%s has not left %0d cycles after it could go on (limit %0d)", what, cycle + 1 - start_edge, limit));
      end
      stream_cycles(1);
    end
    note($sformatf("%s left %0d cycles after it could go on (limit %0d)", what, requests[stores[store].request].edge_seen - start_edge,
                   limit));
  endtask

  // the store must leave within limit cycles of its W handshake, and we return its latency
  task automatic wait_left_within(int store, int limit, string what, output int latency);
    while (store >= stores.size() || stores[store].w_edge == 0) begin
      stream_cycles(1);
    end
    while (stores[store].request < 0) begin
      if (cycle + 1 - stores[store].w_edge > limit) begin
        fail($sformatf("%s has not left %0d cycles after its W handshake (limit %0d)", what, cycle + 1 - stores[store].w_edge, limit));
      end
      stream_cycles(1);
    end
    latency = latency_of(store);
  endtask

  // A put of the window whose acknowledgement we hold, a sync of the window behind it, and then
  // items puts, which the sync holds in the window's list until the first put is acknowledged.
  task automatic hold_list(int window, int first_line, int items, output int held, output int first_item);
    int syncs_before;
    hold_window[window] = 1'b1;
    put_full(window, first_line);
    held = last_store;
    wait_store_sent(held);
    wait_cycles(2);
    hold_window[window] = 1'b0;
    syncs_before = syncs.size();
    sync_window(window, 8'(window));
    while (syncs.size() == syncs_before) begin
      tick();
    end
    wait_cycles(20);
    first_item = next_store_id;
    for (int i = 1; i <= items; i++) begin
      put_full(window, first_line + i);
    end
    wait_host_idle();
    wait_cycles(20);
    for (int s = first_item; s < first_item + items; s++) begin
      if (stores[s].request >= 0) begin
        fail($sformatf("put %0d of window %0d left while a sync held the window with its first put unacknowledged", s - first_item,
                       window));
      end
    end
  endtask

  // the held put is acknowledged now, and we return the edge of its response
  task automatic release_held(int held, output int ack_edge);
    release_request_at(stores[held].request, cycle + 2);
    while (!requests[stores[held].request].acked) begin
      stream_cycles(1);
    end
    ack_edge = requests[stores[held].request].ack_edge;
  endtask

  function automatic int relaxed_latency(int store);
    if (latency_of(store) > LATENCY_LIMIT) begin
      fail($sformatf("full-line put of a relaxed window took %0d cycles, limit %0d", latency_of(store), LATENCY_LIMIT));
    end
    return latency_of(store);
  endfunction

  // A fenced window that stores less often than its round trip keeps a tracking entry, so its
  // next fenced request leaves as fast as a relaxed one once the last was acknowledged.
  task automatic test_fence_tracking();
    int relaxed_put;
    int relaxed_get;
    int latency;
    int first;
    int window_start;
    int accepted;
    int sent;
    cycle_limit = 8000;
    delay_min = 10;
    delay_max = 30;
    power_on();
    write_descriptor(1, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h101, 8'h11, 18'h01000));
    write_descriptor(2, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h102, 8'h12, 18'h02000));
    write_descriptor(3, make_ctrl(OP_GET, FENCED, 2'd0), make_address(12'h103, 8'h13, 18'h03000));
    write_descriptor(4, make_ctrl(OP_GET, RELAXED, 2'd0), make_address(12'h104, 8'h14, 18'h04000));
    for (int w = 5; w <= 8; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h100 + w), 8'(8'h10 + w), 18'(w * 4096)));
    end
    wait_cycles(40);

    // a relaxed put and get, as the reference
    put_full(1, 0);
    wait_store_sent(last_store);
    relaxed_put = relaxed_latency(last_store);
    wait_engine_idle();
    get_line(4, 0, '1);
    wait_store_sent(last_store);
    relaxed_get = latency_of(last_store);
    wait_engine_idle();
    note($sformatf("relaxed put and get take %0d and %0d cycles", relaxed_put, relaxed_get));

    // Each window's first fenced request parks, and every later one finds its tracking entry.
    // The first is held only to the general bound here, as test_idle_read checks it closely.
    for (int w = 2; w <= 3; w++) begin
      int reference;
      reference = w == 2 ? relaxed_put : relaxed_get;
      for (int i = 0; i < 8; i++) begin
        int last_ack;
        wait_window_acknowledged(w);
        last_ack = window_ack_edges[w].size() > 0 ? window_ack_edges[w][window_ack_edges[w].size() - 1] : 0;
        wait_cycles(COUNT_MARGIN + 7 * i);
        if (w == 2) begin
          put_full(2, 1 + i);
        end else begin
          get_line(3, 1 + i, '1);
        end
        wait_left_within(last_store, i == 0 ? reference + park_bound(0) : reference,
                         $sformatf("fenced %s %0d of window %0d, with every earlier request acknowledged,", w == 2 ? "put" : "get", i, w), latency);
        note($sformatf("fenced %s %0d of window %0d, stored %0d cycles after the last acknowledgement, took %0d cycles (a relaxed one %0d)",
                       w == 2 ? "put" : "get", i, w, stores[last_store].w_edge - last_ack, latency, reference));
      end
    end

    // A relaxed request of the window ends its tracking and may take one cycle more. A fenced one
    // after it parks again, within the general bound, and the one after that tracks.
    wait_engine_idle();
    write_descriptor(2, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h102, 8'h12, 18'h02000));
    wait_cycles(COUNT_MARGIN);
    for (int i = 0; i < 2; i++) begin
      put_full(2, 20 + i);
      wait_left_within(last_store, relaxed_put + 1, $sformatf("relaxed put %0d of a window whose fenced requests had all issued", i), latency);
      note($sformatf("relaxed put %0d of the window that was fenced took %0d cycles", i, latency));
      wait_engine_idle();
    end
    write_descriptor(2, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h102, 8'h12, 18'h02000));
    wait_cycles(COUNT_MARGIN);
    for (int i = 0; i < 2; i++) begin
      put_full(2, 30 + i);
      wait_left_within(last_store, relaxed_put + (i == 0 ? park_bound(0) : 0), $sformatf("fenced put %0d after relaxed ones", i), latency);
      note($sformatf("fenced put %0d after the relaxed ones took %0d cycles", i, latency));
      wait_engine_idle();
      wait_cycles(COUNT_MARGIN);
    end

    // Four relaxed windows take a full line every cycle, and window 2 a fenced one every 120
    // cycles, against round trips of 30 to 60. The request port must keep up with the writes,
    // because each cycle that it loses would hold one more buffer line for good.
    delay_min = 20;
    delay_max = 50;
    stream_start(5, 8, 0);
    stream_cycles(200);
    first = next_store_id;
    stream_cycles(1);
    wait_store_looked_up(first);
    window_start = stores[first].w_edge;
    for (int i = 0; i < 14; i++) begin
      put_full(2, 40 + i);
      stream_cycles(120);
    end
    accepted = 0;
    sent = 0;
    foreach (stores[s]) begin
      if (stores[s].w_edge >= window_start && stores[s].w_edge < window_start + 1600) begin
        accepted = accepted + 1;
      end
    end
    foreach (requests[r]) begin
      if (requests[r].edge_seen >= window_start && requests[r].edge_seen < window_start + 1600) begin
        sent = sent + 1;
      end
    end
    note($sformatf("%0d writes accepted and %0d requests sent in 1600 cycles with a fenced put every 120", accepted, sent));
    if (accepted < 1600 || sent + 4 < accepted) begin
      fail($sformatf("%0d writes accepted and %0d requests sent in 1600 cycles with a fenced put every 120, so the buffer fills",
                     accepted, sent));
    end
    stream_stop();
    finish_test();
  endtask

  // A fenced request of a window whose requests were all acknowledged gets no completion update,
  // so the engine reads the window's count, when no response is waiting or at the latest 224
  // cycles after the park.
  task automatic test_idle_read();
    int relaxed_put;
    int latency;
    int fenced_store;
    int ahead;
    int limit;
    int next_sync;
    cycle_limit = 6000;
    delay_min = 10;
    delay_max = 30;
    power_on();
    write_descriptor(1, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h201, 8'h21, 18'h01000));
    for (int w = 10; w <= 14; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, w == 14 ? RELAXED : FENCED, 2'd0), make_address(12'(12'h200 + w), 8'(8'h20 + w), 18'(w * 1024)));
    end
    for (int w = 20; w <= 27; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h200 + w), 8'(8'h20 + w), 18'(w * 1024)));
    end
    write_descriptor(30, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h230, 8'h50, 18'h30000));
    for (int w = 40; w <= 47; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h200 + w), 8'(8'h20 + w), 18'(w * 1024)));
    end
    wait_cycles(40);
    put_full(1, 0);
    wait_store_sent(last_store);
    relaxed_put = relaxed_latency(last_store);
    wait_engine_idle();

    // no response arriving: fresh fenced windows, a window made fenced after its puts were
    // acknowledged, and a fenced window whose tracking a sync ended
    for (int w = 10; w <= 13; w++) begin
      put_full(w, 0);
      wait_left_within(last_store, relaxed_put + IDLE_PARK_CYCLES, $sformatf("fenced put of idle window %0d", w), latency);
      note($sformatf("first fenced put of window %0d took %0d cycles", w, latency));
      wait_engine_idle();
    end
    put_full(14, 0);
    put_full(14, 1);
    wait_engine_idle();
    write_descriptor(14, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'h214, 8'h34, 18'h0E000));
    sync_window(10, 8'h10);
    wait_syncs();
    wait_cycles(COUNT_MARGIN);
    for (int w = 10; w <= 14; w += 4) begin
      string cause;
      if (w == 10) begin
        cause = "sync";
      end else begin
        cause = "descriptor write";
      end
      put_full(w, 1);
      wait_left_within(last_store, relaxed_put + IDLE_PARK_CYCLES, $sformatf("fenced put of drained window %0d after its %s", w, cause),
                       latency);
      note($sformatf("fenced put of window %0d after its %s took %0d cycles", w, cause, latency));
      wait_engine_idle();
    end

    // A steady stream of other windows' acknowledgements, which we held and now release together,
    // while syncs of idle windows keep all eight sync slots busy. Window 30 was never written,
    // so its fenced put must read its count.
    hold_all = 1'b1;
    for (int i = 0; i < 700; i++) begin
      put_full(20 + i % 8, 10 + i / 8);
    end
    wait_engine_idle_but_held();
    release_all();
    next_sync = 0;
    for (int i = 0; i < 30; i++) begin
      while (ar_pending.size() < 2) begin
        sync_window(40 + next_sync % 8, 8'(next_sync));
        next_sync = next_sync + 1;
      end
      tick();
    end
    if (syncs.size() < SYNC_SLOTS - 1) begin
      fail($sformatf("bench: only %0d syncs outstanding", syncs.size()));
    end
    put_full(30, 0);
    fenced_store = last_store;
    while (stores.size() <= fenced_store || stores[fenced_store].w_edge == 0) begin
      while (ar_pending.size() < 2) begin
        sync_window(40 + next_sync % 8, 8'(next_sync));
        next_sync = next_sync + 1;
      end
      tick();
    end
    ahead = stores_unsent - 1 + syncs.size();
    limit = relaxed_put + ahead + park_bound(0);
    while (stores[fenced_store].request < 0) begin
      if (cycle + 1 - stores[fenced_store].w_edge > limit) begin
        fail($sformatf("fenced put of drained window 30 has not left %0d cycles after its W handshake, under a stream of responses (limit %0d)",
                       cycle + 1 - stores[fenced_store].w_edge, limit));
      end
      while (ar_pending.size() < 2) begin
        sync_window(40 + next_sync % 8, 8'(next_sync));
        next_sync = next_sync + 1;
      end
      tick();
    end
    latency = latency_of(fenced_store);
    note($sformatf("fenced put of drained window 30 took %0d cycles under a stream of responses, %0d held acknowledgements still due, %0d syncs returned (limit %0d)",
                   latency, network.size(), syncs_returned, limit));
    if (network.size() < 100) begin
      fail($sformatf("bench: the stream of responses had all but ended (%0d left) when the fenced put left", network.size()));
    end
    finish_test();
  endtask

  // Acknowledgements of the four windows of one counter word, and then of one window, come back
  // to back at full rate. Syncs of an idle window take response cycles now and then, so two
  // acknowledgements often wait together, which the final revision counts as a pair and the
  // base one a cycle. Every response must give back its credit.
  task automatic test_credit_pairs();
    int sent_before;
    int credits_before;
    int next_sync;
    cycle_limit = 6000;
    power_on();
    for (int w = 4; w <= 7; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h300 + w), 8'(8'h30 + w), 18'(w * 2048)));
    end
    write_descriptor(9, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h309, 8'h39, 18'h09000));
    wait_cycles(40);
    sent_before = responses_sent;
    credits_before = rsp_credit_pulses;
    if (credits_before != RSP_DEPTH) begin
      fail($sformatf("%0d response credits after reset, expected %0d", credits_before, RSP_DEPTH));
    end

    next_sync = 0;
    for (int phase = 0; phase < 2; phase++) begin
      int peak_due;
      delay_min = phase == 0 ? 12 : 6;
      delay_max = delay_min;
      if (phase == 0) begin
        stream_start(4, 7, 0);
      end else begin
        stream_start(5, 5, 1000);
      end
      peak_due = 0;
      for (int i = 0; i < 1200; i++) begin
        if (i % 37 == 36) begin
          sync_window(9, 8'(next_sync));
          next_sync = next_sync + 1;
        end
        stream_cycles(1);
        if (responses_due() > peak_due) begin
          peak_due = responses_due();
        end
        if (i > 100 && responses_due() > 2 * RSP_DEPTH) begin
          fail($sformatf("%0d acknowledgements due and not taken, after %0d responses and %0d response credits", responses_due(),
                         responses_sent - sent_before, rsp_credit_pulses - credits_before));
        end
      end
      stream_stop();
      wait_host_idle();
      wait_syncs();
      wait_network_empty();
      wait_cycles(20);
      note($sformatf("phase %0d: %0d responses, %0d response credits after the first %0d, at most %0d acknowledgements due", phase,
                     responses_sent - sent_before, rsp_credit_pulses - credits_before, RSP_DEPTH, peak_due));
      if (rsp_credit_pulses - credits_before != responses_sent - sent_before) begin
        fail($sformatf("%0d response credits returned for %0d responses", rsp_credit_pulses - credits_before, responses_sent - sent_before));
      end
    end
    finish_test();
  endtask

  // Gets of one window every cycle, with a response every cycle, while the woken list of
  // another window drains. Both share the tag table's read port.
  task automatic test_tag_port();
    int held;
    int first_item;
    int ack_edge;
    int limit;
    int gets_before;
    int start_edge;
    int stall;
    int longest_stall;
    int responses_before;
    cycle_limit = 6000;
    delay_min = 10;
    delay_max = 10;
    power_on();
    write_descriptor(1, make_ctrl(OP_GET, RELAXED, 2'd0), make_address(12'h401, 8'h41, 18'h01000));
    write_descriptor(8, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h408, 8'h48, 18'h08000));
    wait_cycles(40);
    hold_list(8, 0, 20, held, first_item);

    // A get store on a get window is a full line with its return address in bytes 7:0, so the
    // stream sends gets every cycle here.
    stream_start(1, 1, 0);
    stream_cycles(300);
    start_edge = cycle + 1;
    gets_before = window_request_count(1);
    responses_before = responses_sent;
    release_held(held, ack_edge);
    limit = list_bound(20, 0) + COUNT_MARGIN;
    stall = 0;
    longest_stall = 0;
    for (int i = 0; stores[first_item + 19].request < 0 || i < 400; i++) begin
      if (stores[first_item + 19].request < 0 && cycle + 1 - ack_edge > limit) begin
        fail($sformatf("woken list of window 8 beside gets at full rate: %0d of 20 items left %0d cycles after it could go on (limit %0d)",
                       window_request_count(8) - 1, cycle + 1 - ack_edge, limit));
      end
      stream_cycles(1);
      if (responses_due() > 0 && !rsp_valid) begin
        stall = stall + 1;
      end else begin
        stall = 0;
      end
      longest_stall = stall > longest_stall ? stall : longest_stall;
      if (stall > 3 * RSP_DEPTH) begin
        fail($sformatf("get responses due and none taken for %0d cycles while a woken list drained", stall));
      end
    end
    stream_stop();
    note($sformatf("20 woken items of window 8 left within %0d cycles of its count (limit %0d), beside %0d gets and %0d responses in %0d cycles; longest wait for a response credit %0d cycles",
                   requests[stores[first_item + 19].request].edge_seen - ack_edge, limit, window_request_count(1) - gets_before,
                   responses_sent - responses_before, cycle + 1 - start_edge, longest_stall));
    if (window_request_count(1) - gets_before + 20 + 2 * COUNT_MARGIN < cycle + 1 - start_edge) begin
      fail($sformatf("only %0d gets left in %0d cycles beside a woken list of 20 items", window_request_count(1) - gets_before,
                     cycle + 1 - start_edge));
    end
    finish_test();
  endtask

  // Other windows take a line every cycle while a woken list of 60 items drains. Its turns must
  // launch ahead of the busy queue head.
  task automatic test_busy_head();
    int held;
    int first_item;
    int ack_edge;
    int limit;
    cycle_limit = 6000;
    delay_min = 10;
    delay_max = 40;
    power_on();
    for (int w = 1; w <= 4; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h500 + w), 8'(8'h50 + w), 18'(w * 4096)));
    end
    write_descriptor(8, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h508, 8'h58, 18'h08000));
    wait_cycles(40);
    hold_list(8, 0, 60, held, first_item);

    stream_start(1, 4, 0);
    stream_cycles(200);
    release_held(held, ack_edge);
    limit = list_bound(60, 0) + COUNT_MARGIN;
    stream_until_sent(first_item + 59, ack_edge, limit, "last of 60 woken items of window 8 beside full traffic");
    stream_cycles(100);
    stream_stop();
    finish_test();
  endtask

  // Windows 0 and 1 share a word of each counter. One streams full lines while the woken list of
  // the other drains, and then syncs of both show that every issue was counted.
  task automatic test_count_lanes();
    int held;
    int first_item;
    int ack_edge;
    int limit;
    cycle_limit = 6000;
    delay_min = 10;
    delay_max = 40;
    power_on();
    write_descriptor(0, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h600, 8'h60, 18'h00000));
    write_descriptor(1, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h601, 8'h61, 18'h01000));
    wait_cycles(40);
    for (int round = 0; round < 2; round++) begin
      int listed;
      int streamed;
      listed = round == 0 ? 1 : 0;
      streamed = 1 - listed;
      hold_list(listed, 100 * round, 40, held, first_item);
      stream_start(streamed, streamed, 1000 * (round + 1));
      stream_cycles(150);
      release_held(held, ack_edge);
      limit = list_bound(40, 0) + COUNT_MARGIN;
      stream_until_sent(first_item + 39, ack_edge, limit, $sformatf("last of 40 woken items of window %0d beside window %0d", listed,
                                                                     streamed));
      stream_cycles(50);
      sync_window(listed, 8'hA0);
      stream_cycles(50);
      sync_window(streamed, 8'hB0);
      stream_cycles(50);
      stream_stop();
      wait_host_idle();
      wait_window_acknowledged(0);
      wait_window_acknowledged(1);
      wait_cycles(2 * COUNT_MARGIN);
      if (syncs.size() > 0) begin
        fail($sformatf("sync of window %0d has not returned %0d cycles after every request of windows 0 and 1 was acknowledged",
                       syncs[0].window, 2 * COUNT_MARGIN));
      end
      note($sformatf("round %0d: windows 0 and 1 have sent %0d and %0d requests", round, window_request_count(0), window_request_count(1)));
      wait_engine_idle();
    end
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Tags and lists at their edges
  // ---------------------------------------------------------------------------

  // A get waits only while every tag is in use. With all 256 taken and the responses held, we
  // let one response through at a time, and the next get must take the freed tag as fast as a
  // get into an idle engine. The get comes long after the release, so the engine must see the
  // free tag in its map and not only in the cycle of the release.
  task automatic test_single_tag();
    int relaxed_get;
    int first;
    int freed;
    int latency;
    int slowest;
    cycle_limit = 20000;
    delay_min = 10;
    delay_max = 30;
    power_on();
    write_descriptor(1, make_ctrl(OP_GET, RELAXED, 2'd0), make_address(12'h501, 8'h51, 18'h01000));
    wait_cycles(40);
    get_line(1, 0, '1);
    wait_store_sent(last_store);
    relaxed_get = latency_of(last_store);
    wait_engine_idle();

    hold_window[1] = 1'b1;
    first = requests.size();
    for (int i = 0; i < TAGS; i++) begin
      get_line(1, 1 + i, '1);
    end
    wait_engine_idle_but_held();
    if (requests.size() - first != TAGS) begin
      fail($sformatf("%0d gets left with their responses held, expected %0d", requests.size() - first, TAGS));
    end

    // free each tag in turn
    slowest = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      freed = -1;
      foreach (requests[r]) begin
        if (requests[r].session == session && requests[r].is_get && !requests[r].acked && requests[r].tag == 8'(tag)) begin
          freed = r;
        end
      end
      if (freed < 0) begin
        fail($sformatf("bench: no outstanding get holds tag %0d", tag));
      end
      release_request_at(freed, cycle + 2);
      while (!requests[freed].acked) begin
        tick();
      end
      wait_cycles(COUNT_MARGIN + 8);
      get_line(1, 300 + tag, '1);
      wait_left_within(last_store, relaxed_get, $sformatf("get with only tag %0d free", tag), latency);
      if (requests[stores[last_store].request].tag != 8'(tag)) begin
        fail($sformatf("get took tag %0d with only tag %0d free", requests[stores[last_store].request].tag, tag));
      end
      slowest = latency > slowest ? latency : slowest;
    end
    note($sformatf("with one tag free, each of %0d gets left within %0d cycles (an idle get %0d)", TAGS, slowest, relaxed_get));
    release_all();
    finish_test();
  endtask

  // A request that may park reserves its entry at the head of the drain queue, and later items
  // of its window join the entry while it is in flight. Here a sync holds the window behind an
  // unacknowledged put, and three puts follow the acknowledgement's release after 0 to 19
  // cycles. In some of these runs the sync ends while the first put is in flight, so that it
  // issues at P1 instead of parking and hands its entry to the two behind it.
  task automatic test_join_in_flight();
    int held;
    int first;
    int ack_edge;
    int limit;
    int syncs_before;
    cycle_limit = 8000;
    delay_min = 10;
    delay_max = 30;
    power_on();
    for (int w = 10; w < 30; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h500 + w), 8'(8'h50 + w), 18'(w * 2048)));
    end
    wait_cycles(40);

    // staging registers read back
    cfg_expect(REG_DESC_WINDOW, {24'd0, staging_window}, "DESC_WINDOW read back");
    cfg_expect(REG_DESC_CTRL_LO, staging_ctrl[31:0], "DESC_CTRL_LO read back");
    cfg_expect(REG_DESC_CTRL_HI, staging_ctrl[63:32], "DESC_CTRL_HI read back");
    cfg_expect(REG_DESC_ADDR_0, staging_address[31:0], "DESC_ADDR_0 read back");
    cfg_expect(REG_DESC_ADDR_1, staging_address[63:32], "DESC_ADDR_1 read back");
    cfg_expect(REG_DESC_ADDR_2, staging_address[95:64], "DESC_ADDR_2 read back");
    cfg_expect(REG_DESC_ADDR_3, staging_address[127:96], "DESC_ADDR_3 read back");

    for (int delay = 0; delay < 20; delay++) begin
      int window;
      window = 10 + delay;
      hold_window[window] = 1'b1;
      put_full(window, 0);
      held = last_store;
      wait_store_sent(held);
      wait_cycles(2);
      hold_window[window] = 1'b0;
      syncs_before = syncs.size();
      sync_window(window, 8'(window));
      while (syncs.size() == syncs_before) begin
        tick();
      end
      wait_cycles(20);

      release_request_at(stores[held].request, cycle + 2);
      wait_cycles(delay);
      first = next_store_id;
      for (int i = 1; i <= 3; i++) begin
        put_full(window, i);
      end
      while (!requests[stores[held].request].acked) begin
        tick();
      end
      ack_edge = requests[stores[held].request].ack_edge;
      limit = list_bound(3, 0) + COUNT_MARGIN;
      wait_store_looked_up(first + 2);
      while (stores[first].request < 0 || stores[first + 1].request < 0 || stores[first + 2].request < 0) begin
        if (cycle + 1 - (stores[first + 2].w_edge > ack_edge ? stores[first + 2].w_edge : ack_edge) > limit + LATENCY_LIMIT) begin
          fail($sformatf("three puts of window %0d behind a sync, stored %0d cycles after its put's acknowledgement was released, have not all left %0d cycles later (limit %0d)",
                         window, delay, cycle + 1 - (stores[first + 2].w_edge > ack_edge ? stores[first + 2].w_edge : ack_edge),
                         limit + LATENCY_LIMIT));
        end
        tick();
      end
      wait_syncs();
      wait_engine_idle();
    end
    note("three puts behind a sync left in order after each of 20 release times");
    finish_test();
  endtask

  // one cycle, with two syncs of the idle windows 40 to 47 always waiting for the AR channel
  task automatic tick_with_syncs(inout int next_sync);
    while (ar_pending.size() < 2) begin
      sync_window(40 + next_sync % 8, 8'(next_sync));
      next_sync = next_sync + 1;
    end
    tick();
  endtask

  // Sixteen fenced windows whose requests were all acknowledged park together while a stream of
  // acknowledgements keeps the response path busy and syncs of idle windows keep the sync slots
  // full. No completion update comes for them, so every entry must read its count by force,
  // between the sync reads. Window 60 + k has sent k + 1 requests, so no two entries wait for
  // the same count.
  task automatic test_forced_reads();
    int relaxed_put;
    int first;
    int next_sync;
    int last_w_edge;
    int ahead;
    int park_edge;
    int left;
    int syncs_before;
    int sync_cycles;
    int fastest;
    int slowest;
    cycle_limit = 12000;
    delay_min = 10;
    delay_max = 30;
    power_on();
    write_descriptor(1, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h601, 8'h61, 18'h01000));
    for (int w = 20; w <= 27; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h600 + w), 8'(8'h60 + w), 18'(w * 1024)));
    end
    for (int w = 40; w <= 47; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h600 + w), 8'(8'h60 + w), 18'(w * 1024)));
    end
    for (int w = 60; w <= 75; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h600 + w), 8'(8'h60 + w), 18'(w * 1024)));
    end
    wait_cycles(40);
    put_full(1, 0);
    wait_store_sent(last_store);
    relaxed_put = relaxed_latency(last_store);
    wait_engine_idle();

    // distinct counts, all acknowledged, then fenced
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i <= k; i++) begin
        put_full(60 + k, i);
      end
    end
    wait_engine_idle();
    for (int w = 60; w <= 75; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, FENCED, 2'd0), make_address(12'(12'h600 + w), 8'(8'h60 + w), 18'(w * 1024)));
    end
    wait_cycles(COUNT_MARGIN);

    // Every acknowledgement of the stream carries an error status, so that in the final
    // revision pairs of them count two errors in one cycle.
    status_error_percent = 100;
    hold_all = 1'b1;
    for (int i = 0; i < 700; i++) begin
      put_full(20 + i % 8, 10 + i / 8);
    end
    wait_engine_idle_but_held();
    status_error_percent = 0;
    release_all();
    next_sync = 0;
    for (int i = 0; i < 30; i++) begin
      tick_with_syncs(next_sync);
    end
    if (syncs.size() < SYNC_SLOTS - 1) begin
      fail($sformatf("bench: only %0d syncs outstanding", syncs.size()));
    end

    first = next_store_id;
    for (int k = 0; k < 16; k++) begin
      put_full(60 + k, 100);
    end
    while (stores.size() < first + 16 || stores[first + 15].w_edge == 0) begin
      tick_with_syncs(next_sync);
    end
    last_w_edge = stores[first + 15].w_edge;
    ahead = stores_unsent - 1 + syncs.size();
    park_edge = last_w_edge + relaxed_put + ahead;
    syncs_before = syncs_returned;
    sync_cycles = cycle;

    // Every count is read by park_edge + READ_LIMIT, and the i-th window to go on has then left
    // within the bound of a list of one item with i other windows ready. Each put also has
    // FIRST_LIMIT of its own.
    left = 0;
    while (left < 16) begin
      if (cycle + 1 > park_edge + READ_LIMIT + list_bound(1, left)) begin
        fail($sformatf("only %0d of 16 fenced puts of drained windows have left %0d cycles after the last one parked (limit %0d for %0d)",
                       left, cycle + 1 - park_edge, READ_LIMIT + list_bound(1, left), left + 1));
      end
      for (int k = 0; k < 16; k++) begin
        if (stores[first + k].request < 0 && cycle + 1 - stores[first + k].w_edge > relaxed_put + ahead + FIRST_LIMIT) begin
          fail($sformatf("fenced put of drained window %0d has not left %0d cycles after its W handshake (limit %0d)", 60 + k,
                         cycle + 1 - stores[first + k].w_edge, relaxed_put + ahead + FIRST_LIMIT));
        end
      end
      tick_with_syncs(next_sync);
      left = 0;
      for (int k = 0; k < 16; k++) begin
        if (stores[first + k].request >= 0) begin
          left = left + 1;
        end
      end
    end
    sync_cycles = cycle - sync_cycles;
    fastest = latency_of(first);
    slowest = fastest;
    for (int k = 1; k < 16; k++) begin
      fastest = latency_of(first + k) < fastest ? latency_of(first + k) : fastest;
      slowest = latency_of(first + k) > slowest ? latency_of(first + k) : slowest;
    end
    note($sformatf("16 fenced puts of drained windows took %0d to %0d cycles, the last %0d cycles after the last park (limit %0d), with %0d syncs returned in %0d cycles and %0d acknowledgements still due",
                   fastest, slowest, requests[stores[first + 15].request].edge_seen - park_edge, READ_LIMIT + list_bound(1, 15),
                   syncs_returned - syncs_before, sync_cycles, network.size()));
    if (network.size() < 100) begin
      fail($sformatf("bench: the stream of responses had all but ended (%0d left) when the last fenced put left", network.size()));
    end
    wait_engine_idle();
    wait_syncs();

    // The same 16 entries now wake on acknowledgements that come two of one counter word at a
    // time. Windows 60 + 2j and 61 + 2j share a word, and the second round swaps their order,
    // so that in the final revision each window's acknowledgement is the second of a pair once.
    // The syncs keep the response buffer from running empty, which is what lets pairs form.
    for (int round = 0; round < 2; round++) begin
      int second;
      int release_edge;
      int limit;
      hold_all = 1'b1;
      first = next_store_id;
      for (int k = 0; k < 16; k++) begin
        put_full(60 + k, 200 + 2 * round);
      end
      wait_engine_idle_but_held();
      second = next_store_id;
      for (int k = 0; k < 16; k++) begin
        put_full(60 + k, 201 + 2 * round);
      end
      wait_host_idle();
      for (int i = 0; i < 30; i++) begin
        tick_with_syncs(next_sync);
      end
      release_edge = cycle + 2;
      for (int j = 0; j < 8; j++) begin
        int early;
        int late;
        early = round == 0 ? 2 * j : 2 * j + 1;
        late = round == 0 ? 2 * j + 1 : 2 * j;
        release_request_at(stores[first + early].request, release_edge + 2 * j);
        release_request_at(stores[first + late].request, release_edge + 2 * j + 1);
      end
      limit = 16 + COUNT_MARGIN + list_bound(1, 15);
      left = 0;
      while (left < 16) begin
        if (cycle + 1 - release_edge > limit) begin
          fail($sformatf("round %0d: only %0d of 16 fenced puts woken by acknowledgements in pairs have left %0d cycles after the first was released (limit %0d)",
                         round, left, cycle + 1 - release_edge, limit));
        end
        tick_with_syncs(next_sync);
        left = 0;
        for (int k = 0; k < 16; k++) begin
          if (stores[second + k].request >= 0) begin
            left = left + 1;
          end
        end
      end
      note($sformatf("round %0d: 16 fenced puts woken by acknowledgements in pairs left within %0d cycles of the first release (limit %0d)",
                     round, cycle + 1 - release_edge, limit));
      release_all();
      wait_engine_idle();
      wait_syncs();
    end
    finish_test();
  endtask

  // A woken list is ready while P1 holds a request of another window for want of credits, for
  // longer than a woken item may wait for the queue head. Once credits come again the list
  // must go on at its usual bound.
  task automatic test_stalled_wake();
    int held;
    int first_item;
    int ack_edge;
    int restore_edge;
    int limit;
    cycle_limit = 6000;
    delay_min = 10;
    delay_max = 30;
    power_on();
    write_descriptor(8, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h708, 8'h78, 18'h08000));
    write_descriptor(9, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h709, 8'h79, 18'h09000));
    wait_cycles(40);
    hold_list(8, 0, 2, held, first_item);

    // the fabric keeps every credit, so a put of window 9 waits at P1
    fabric_drain_percent = 0;
    for (int i = 0; i < 20; i++) begin
      put_full(9, i);
    end
    wait_host_idle();
    while (engine_credits > 0) begin
      tick();
    end
    wait_cycles(10);
    release_held(held, ack_edge);
    wait_cycles(100);
    if (stores[first_item].request >= 0) begin
      fail("a woken put of window 8 left with no request credit in the engine");
    end

    fabric_drain_percent = 100;
    restore_edge = cycle + 1;
    limit = 20 + list_bound(2, 1) + COUNT_MARGIN;
    while (stores[first_item].request < 0 || stores[first_item + 1].request < 0) begin
      if (cycle + 1 - restore_edge > limit) begin
        fail($sformatf("woken list of window 8, ready through a credit stall, has not left %0d cycles after credits came again (limit %0d)",
                       cycle + 1 - restore_edge, limit));
      end
      tick();
    end
    note($sformatf("woken list of window 8, whose count came %0d cycles before the credits, left %0d cycles after them (limit %0d)",
                   restore_edge - ack_edge, requests[stores[first_item + 1].request].edge_seen - restore_edge, limit));
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Status of the last remote error
  // ---------------------------------------------------------------------------

  function automatic bit [31:0] remote_word(bit [1:0] status, int count);
    return {14'd0, status, 16'(count)};
  endfunction

  function automatic int network_entry(int request);
    foreach (network[i]) begin
      if (network[i].request == request) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void set_response_status(int request, bit [1:0] status);
    int entry;
    entry = network_entry(request);
    if (entry < 0) begin
      fail($sformatf("bench: the response to request %0d is not in the network", request));
    end
    network[entry].flit[11:10] = status;
  endfunction

  // one full line to a put window, or a get or atomic, whose response waits in the network
  task automatic held_store(int window, int index, bit [1:0] status, output int request);
    hold_window[window] = 1'b1;
    if (window_op(window) == OP_PUT) begin
      put_full(window, index);
    end else begin
      get_line(window, index, '1);
    end
    wait_store_sent(last_store);
    request = stores[last_store].request;
    while (network_entry(request) < 0) begin
      tick();
    end
    hold_window[window] = 1'b0;
    set_response_status(request, status);
  endtask

  // The specification gives no time from the port to the count, so a read waits COUNT_MARGIN
  // cycles after the response has gone out.
  task automatic deliver_at(int request, int due);
    release_request_at(request, due);
    while (network_entry(request) >= 0) begin
      tick();
    end
    wait_cycles(COUNT_MARGIN);
  endtask

  task automatic acked_store(int window, int index, bit [1:0] status);
    int request;
    held_store(window, index, status, request);
    deliver_at(request, cycle + 1);
  endtask

  task automatic drop_free_tag(bit [1:0] status);
    int dropped;
    dropped = expected_dropped;
    inject_free_tag_response(cycle + 1);
    network[network.size() - 1].flit[11:10] = status;
    while (expected_dropped == dropped) begin
      tick();
    end
    wait_cycles(COUNT_MARGIN);
  endtask

  // The test's own expectation must match the model, and the engine must match both.
  task automatic expect_remote(bit [1:0] status, int count, string what);
    if (expected_remote_status != status || expected_remote_errors != count) begin
      fail($sformatf("bench: the model holds status %0d and count %0d where the test expects %0d and %0d (%s)",
                     expected_remote_status, expected_remote_errors, status, count, what));
    end
    cfg_expect(REG_REMOTE_ERRORS, remote_word(status, count), what);
  endtask

  // From here on only one more response carries an error, the next one due of this session.
  function automatic int last_error_request(bit [1:0] status);
    int pick;
    pick = -1;
    status_error_percent = 0;
    foreach (network[i]) begin
      if (network[i].session == session && network[i].request >= 0) begin
        network[i].flit[11:10] = 2'd0;
        if (!network[i].held && (pick < 0 || network[i].due < network[pick].due)) begin
          pick = i;
        end
      end
    end
    if (pick < 0) begin
      fail("bench: no response of this session left in the network");
    end
    network[pick].flit[11:10] = status;
    return network[pick].request;
  endfunction

  task automatic wait_acked(int request);
    while (!requests[request].acked) begin
      tick();
    end
    wait_cycles(COUNT_MARGIN);
  endtask

  task automatic remote_windows();
    for (int w = 1; w <= 4; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h700 + w), 8'(8'h70 + w), 18'(w * 2048)));
    end
    write_descriptor(5, make_ctrl(OP_GET, RELAXED, 2'd0), make_address(12'h705, 8'h75, 18'h02800));
    write_descriptor(8, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h708, 8'h78, 18'h04000));
    write_descriptor(9, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h709, 8'h79, 18'h08000));
    write_descriptor(12, make_ctrl(OP_GET, RELAXED, 2'd0), make_address(12'h70C, 8'h7C, 18'h0C000));
    write_descriptor(13, make_ctrl(OP_ATOMIC, RELAXED, 2'd2), make_address(12'h70D, 8'h7D, 18'h10000));
  endtask

`ifdef RESPONSE_TIMING_COVER
  // For an RTL build with +define+RESPONSE_TIMING_COVER. Nets inside the engine show in which
  // clk cycle the clear and each counted error land, so that the sweeps can show they reach the
  // cycle they aim at. Sign-off builds without it, because netlists have none of these nets.
  int cover_clear_cycle = 0;
  int cover_error_cycle = 0;
  int cover_release_cycle = 0;
  bit cover_cfg_in_reset = 1'b1;
  int cover_same_cycle_steps = 0;
  int cover_release_steps = 0;
  int cover_pairs_both = 0;
  int cover_pairs_one = 0;
  int cover_pairs_before = 0;

  always @(negedge clk) begin
    if (dut.u_response.errors_clear_seen != dut.u_response.stat_errors_clear_toggle) begin
      cover_clear_cycle = cycle;
    end
    if (dut.u_response.head_accept && dut.u_response.head_status != 2'd0) begin
      cover_error_cycle = cycle;
    end
    if (cover_cfg_in_reset && !dut.u_response.cfg_in_reset) begin
      cover_release_cycle = cycle;
    end
    cover_cfg_in_reset = dut.u_response.cfg_in_reset;
  end
`endif

  // each status, then responses that must leave it as it is
  task automatic test_remote_status();
    int count;
    int get_request;
    int stale[3];
    cycle_limit = 8000;
    delay_min = 8;
    delay_max = 20;
    power_on();
    remote_windows();
    wait_cycles(40);
    expect_remote(2'd0, 0, "REMOTE_ERRORS after power-up");

    count = 0;
    for (int status = 1; status <= 3; status++) begin
      acked_store(8, status, 2'(status));
      count = count + 1;
      expect_remote(2'(status), count, $sformatf("REMOTE_ERRORS after an acknowledgement of status %0d", status));
      acked_store(9, status, 2'd0);
      expect_remote(2'(status), count, $sformatf("REMOTE_ERRORS after status %0d and then status 0", status));
      drop_free_tag(2'(status % 3 + 1));
      expect_remote(2'(status), count, $sformatf("REMOTE_ERRORS after status %0d and then a free-tag response of status %0d", status,
                                                 status % 3 + 1));
    end

    // gets and atomics, with a free tag dropped while a get is out
    held_store(12, 0, 2'd2, get_request);
    drop_free_tag(2'd1);
    expect_remote(2'd3, count, "REMOTE_ERRORS after a free-tag response of status 1 with a get outstanding");
    deliver_at(get_request, cycle + 1);
    count = count + 1;
    expect_remote(2'd2, count, "REMOTE_ERRORS after a get response of status 2");
    acked_store(13, 0, 2'd1);
    count = count + 1;
    expect_remote(2'd1, count, "REMOTE_ERRORS after an atomic response of status 1");
    acked_store(12, 1, 2'd0);
    expect_remote(2'd1, count, "REMOTE_ERRORS after a get response of status 0");

    // responses of the epoch before rst_n
    held_store(8, 10, 2'd3, stale[0]);
    held_store(12, 2, 2'd3, stale[1]);
    held_store(9, 10, 2'd2, stale[2]);
    core_reset(6);
    wait_core_ready();
    expect_remote(2'd0, 0, "REMOTE_ERRORS after rst_n");
    remote_windows();
    deliver_at(stale[0], cycle + 1);
    expect_remote(2'd0, 0, "REMOTE_ERRORS after a stale acknowledgement of status 3");
    acked_store(8, 11, 2'd1);
    expect_remote(2'd1, 1, "REMOTE_ERRORS after rst_n and an acknowledgement of status 1");
    deliver_at(stale[1], cycle + 1);
    expect_remote(2'd1, 1, "REMOTE_ERRORS after a stale get response of status 3");
    deliver_at(stale[2], cycle + 1);
    expect_remote(2'd1, 1, "REMOTE_ERRORS after a stale acknowledgement of status 2");
    cfg_expect(REG_DROPPED, 32'(expected_dropped), "DROPPED after the stale responses");
    finish_test();
  endtask

  // A write to REMOTE_ERRORS against an acknowledgement of status s, one clk cycle later at
  // each step, from well before the clear to well after it. Each step must read 0, or 1 with
  // status s, and the steps must switch from the first to the second once. The last step
  // that reads 0 is the one whose acknowledgement met the clear in its cycle.
  localparam int CLEAR_STEPS = 16;
  localparam int CLEAR_LEAD = 6;

  task automatic test_remote_clear();
    bit counted[CLEAR_STEPS];
    int offset[CLEAR_STEPS];
    int first_counted;
    cycle_limit = 10000;
    delay_min = 8;
    delay_max = 20;
    power_on();
    remote_windows();
    wait_cycles(40);

    for (int step = 0; step < CLEAR_STEPS; step++) begin
      bit [1:0] previous;
      bit [1:0] status;
      int request;
      int tag;
      int due;
      bit [31:0] value;
      previous = 2'(1 + (step + 1) % 3);
      status = 2'(1 + step % 3);
      cfg_write(REG_REMOTE_ERRORS, 32'd0);
      acked_store(8, 2 * step, previous);
      expect_remote(previous, 1, $sformatf("REMOTE_ERRORS before clear %0d", step));
      held_store(8, 2 * step + 1, status, request);

      // The agent drives the port only before a rising edge of cfg_clk, so from here the
      // write's handshake comes CLEAR_LEAD + 2 edges later at every step.
      while (cfg_clk != 1'b1) begin
        tick();
      end
      due = cycle + 2 + step;
      release_request_at(request, due);
      wait_cycles(CLEAR_LEAD);
      tag = cfg_post(1'b1, REG_REMOTE_ERRORS, random32(), 4'(step));
      cfg_wait(tag);
      while (network_entry(request) >= 0) begin
        tick();
      end
      wait_cycles(COUNT_MARGIN);
      if (requests[request].ack_edge != due || cfg_write_edge[tag] != due - step + CLEAR_LEAD) begin
        fail($sformatf("bench: clear %0d has its acknowledgement at edge %0d and its write at edge %0d, expected %0d and %0d", step,
                       requests[request].ack_edge, cfg_write_edge[tag], due, due - step + CLEAR_LEAD));
      end
      offset[step] = due - cfg_write_edge[tag];
      cfg_read(REG_REMOTE_ERRORS, value);
      if (value == remote_word(status, 1)) begin
        counted[step] = 1'b1;
      end else if (value == 32'd0) begin
        counted[step] = 1'b0;
      end else begin
        fail($sformatf("clear %0d with an acknowledgement of status %0d %0d edges from the write's handshake: REMOTE_ERRORS reads 0x%08h, expected 0x00000000 or 0x%08h",
                       step, status, offset[step], value, remote_word(status, 1)));
      end
`ifdef RESPONSE_TIMING_COVER
      if (counted[step] != (cover_error_cycle > cover_clear_cycle)) begin
        fail($sformatf("clear %0d: the error was counted %0d cycles after the clear, and REMOTE_ERRORS reads 0x%08h", step,
                       cover_error_cycle - cover_clear_cycle, value));
      end
      if (cover_error_cycle == cover_clear_cycle) begin
        cover_same_cycle_steps = cover_same_cycle_steps + 1;
        note($sformatf("cover: clear %0d met its error in one clk cycle (%0d edges from the write's handshake), REMOTE_ERRORS reads 0x%08h",
                       step, offset[step], value));
      end
`endif
    end

    first_counted = CLEAR_STEPS;
    for (int step = CLEAR_STEPS - 1; step >= 0; step--) begin
      if (counted[step]) begin
        first_counted = step;
      end
    end
    if (first_counted == 0 || first_counted == CLEAR_STEPS) begin
      fail($sformatf("bench: the clears did not reach both sides of the acknowledgement (first counted at step %0d)", first_counted));
    end
    for (int step = first_counted; step < CLEAR_STEPS; step++) begin
      if (!counted[step]) begin
        fail($sformatf("clear %0d (%0d edges) read 0 after clear %0d (%0d edges) counted its acknowledgement", step, offset[step],
                       first_counted, offset[first_counted]));
      end
    end
    note($sformatf("acknowledgements from %0d edges after the write's handshake on are counted after the clear", offset[first_counted]));
`ifdef RESPONSE_TIMING_COVER
    if (cover_same_cycle_steps != 1 || !counted[first_counted] || counted[first_counted - 1]) begin
      fail($sformatf("cover: %0d clears met their error in one clk cycle, expected exactly one", cover_same_cycle_steps));
    end
`endif
    cfg_write(REG_REMOTE_ERRORS, 32'd0);
    expect_remote(2'd0, 0, "REMOTE_ERRORS after the last clear");
    finish_test();
  endtask

  // Two acknowledgements of windows 8 and 9, which share a counter word, in consecutive cycles
  // and swept against the count read of a sync of window 20, so that at one offset the first
  // waits at the head of the buffer while the second comes in. The final revision counts such
  // a pair in one cycle. Either way the status must be the second's if it is nonzero, else the
  // first's.
  localparam int PAIR_OFFSETS = 24;

  task automatic acknowledge_pair(int offset, int index, bit [1:0] first_status, bit [1:0] second_status);
    int first;
    int second;
    int ar_edge;
    held_store(8, index, first_status, first);
    held_store(9, index, second_status, second);
    sync_window(20, 8'(offset));
    while (syncs.size() == 0) begin
      tick();
    end
    ar_edge = syncs[0].ar_edge;
    release_request_at(first, ar_edge + offset);
    release_request_at(second, ar_edge + offset + 1);
    while (network_entry(first) >= 0 || network_entry(second) >= 0) begin
      tick();
    end
    if (requests[first].ack_edge != ar_edge + offset || requests[second].ack_edge != ar_edge + offset + 1) begin
      fail($sformatf("bench: acknowledgements at edges %0d and %0d, expected %0d and %0d", requests[first].ack_edge,
                     requests[second].ack_edge, ar_edge + offset, ar_edge + offset + 1));
    end
    wait_syncs();
    wait_cycles(COUNT_MARGIN);
  endtask

  task automatic test_remote_pairs();
    bit [1:0] firsts[4];
    bit [1:0] seconds[4];
    int count;
    cycle_limit = 40000;
    delay_min = 8;
    delay_max = 20;
    firsts = '{2'd1, 2'd3, 2'd2, 2'd0};
    seconds = '{2'd2, 2'd1, 2'd0, 2'd3};
    power_on();
    remote_windows();
    wait_cycles(40);
    acked_store(8, 0, 2'd3);
    count = 1;

    for (int offset = 1; offset <= PAIR_OFFSETS; offset++) begin
      for (int pair = 0; pair < 4; pair++) begin
        bit [1:0] status;
        acknowledge_pair(offset, 4 * offset + pair, firsts[pair], seconds[pair]);
        count = count + int'(firsts[pair] != 2'd0) + int'(seconds[pair] != 2'd0);
        status = seconds[pair] != 2'd0 ? seconds[pair] : firsts[pair];
        expect_remote(status, count, $sformatf("REMOTE_ERRORS after acknowledgements of status %0d and %0d, %0d and %0d edges after a sync",
                                               firsts[pair], seconds[pair], offset, offset + 1));
      end
    end
    finish_test();
  endtask

  // One error short of 0xFFFF with every acknowledgement an error, then the status must follow
  // each error while the count stays at 0xFFFF.
  task automatic test_remote_saturation();
    int queued;
    int handshakes;
    bit [1:0] status;
    cycle_limit = 150000;
    fabric_set_depth(32);
    delay_min = 8;
    delay_max = 24;
    power_on();
    remote_windows();
    write_descriptor(10, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h70A, 8'h7A, 18'h14000));
    write_descriptor(11, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h70B, 8'h7B, 18'h18000));
    wait_cycles(40);

    status_error_percent = 100;
    queued = 0;
    handshakes = w_handshakes;
    while (queued < 'hFFFE) begin
      while (queued < 'hFFFE && queued - (w_handshakes - handshakes) < 16) begin
        put_full(8 + queued % 4, (queued / 4) % 16384);
        queued = queued + 1;
      end
      tick();
    end
    wait_engine_idle();
    wait_cycles(COUNT_MARGIN);
    status_error_percent = 0;
    if (expected_remote_errors != 'hFFFE) begin
      fail($sformatf("bench: %0d errors counted, expected 65534", expected_remote_errors));
    end
    cfg_expect(REG_REMOTE_ERRORS, remote_errors_word(), "REMOTE_ERRORS one error short of saturation");

    status = expected_remote_status;
    for (int i = 0; i < 4; i++) begin
      status = 2'(status % 3 + 1);
      acked_store(8 + i, 100 + i, status);
      expect_remote(status, 'hFFFF, $sformatf("REMOTE_ERRORS after error %0d from saturation, of status %0d", i + 1, status));
      acked_store(9, 200 + i, 2'd0);
      expect_remote(status, 'hFFFF, "REMOTE_ERRORS at saturation after status 0");
    end
    drop_free_tag(2'(status % 3 + 1));
    expect_remote(status, 'hFFFF, "REMOTE_ERRORS at saturation after a free-tag response");

    // two errors at a time, which the final revision counts together at one offset
    for (int offset = 1; offset <= PAIR_OFFSETS; offset++) begin
      bit [1:0] first_status;
      first_status = 2'(status % 3 + 1);
      status = 2'(first_status % 3 + 1);
      acknowledge_pair(offset, 400 + offset, first_status, status);
      expect_remote(status, 'hFFFF, $sformatf("REMOTE_ERRORS at saturation after errors of status %0d and %0d, %0d and %0d edges after a sync",
                                              first_status, status, offset, offset + 1));
    end
    cfg_write(REG_REMOTE_ERRORS, 32'd0);
    expect_remote(2'd0, 0, "REMOTE_ERRORS cleared from saturation");
    acked_store(10, 300, 2'd2);
    expect_remote(2'd2, 1, "REMOTE_ERRORS after saturation, a clear and status 2");
    finish_test();
  endtask

  // rst_n alone and cfg_rst_n alone in mid-traffic, each followed by a read of REMOTE_ERRORS
  // in the first cycle that the configuration port takes after the reset ends
  localparam int RELEASE_STEPS = 12;

  task automatic test_remote_resets();
    int tag;
    int request;
    int stale_errors;
    bit [1:0] status;
    cycle_limit = 20000;
    delay_min = 20;
    delay_max = 60;
    power_on();

    for (int round = 0; round < 2; round++) begin
      remote_windows();
      w_idle_percent = 20;
      status_error_percent = 30;
      start_mixed_traffic(300, 1, 5);
      wait_cycles(150);
      request = last_error_request(2'(2 + round));
      wait_acked(request);
      if (network.size() == 0 || stores_inside == 0) begin
        fail("bench: the traffic ended before the core reset");
      end
      if (expected_remote_status != 2'(2 + round) || expected_remote_errors < 2) begin
        fail($sformatf("bench: %0d errors counted before the core reset, the last of status %0d", expected_remote_errors,
                       expected_remote_status));
      end
      cfg_expect(REG_REMOTE_ERRORS, remote_errors_word(), "REMOTE_ERRORS in mid-traffic before rst_n");

      // Every response still out gets an error status, and all of them turn stale.
      stale_errors = 0;
      foreach (network[i]) begin
        if (network[i].session == session) begin
          network[i].flit[11:10] = 2'(1 + i % 3);
          stale_errors = stale_errors + 1;
        end
      end
      assert_core_reset();
      wait_cycles(5);
      cfg_expect(REG_REMOTE_ERRORS, 32'd0, "REMOTE_ERRORS while rst_n is low");

      // rst_n rises before an edge of cfg_clk in round 0, and before an edge of clk alone in round 1
      while (cfg_clk != 1'b1) begin
        tick();
      end
      if (round == 0) begin
        tag = cfg_post(1'b0, REG_REMOTE_ERRORS, 32'd0, 4'h0);
        tick();
        release_core_reset();
      end else begin
        release_core_reset();
        tag = cfg_post(1'b0, REG_REMOTE_ERRORS, 32'd0, 4'h0);
      end
      cfg_wait(tag);
      if (cfg_ar_edge[tag] != core_release_cycle + 1 + round) begin
        fail($sformatf("bench: the read after rst_n was taken at edge %0d, expected %0d", cfg_ar_edge[tag] - core_release_cycle,
                       1 + round));
      end
      if (cfg_result_data[tag] != 32'd0) begin
        fail($sformatf("REMOTE_ERRORS read at edge %0d after rst_n rose is 0x%08h, expected 0", cfg_ar_edge[tag] - core_release_cycle,
                       cfg_result_data[tag]));
      end
      wait_core_ready();
      w_idle_percent = 0;
      remote_windows();
      foreach (network[i]) begin
        if (network[i].session < session) begin
          network[i].held = 1'b0;
        end
      end
      while (stale_left() > 0) begin
        tick();
      end
      wait_cycles(COUNT_MARGIN);
      expect_remote(2'd0, 0, $sformatf("REMOTE_ERRORS after rst_n and %0d stale responses with errors", stale_errors));
      acked_store(1, 500 + round, 2'd1);
      expect_remote(2'd1, 1, "REMOTE_ERRORS after rst_n, stale responses and status 1");
    end

    // cfg_rst_n alone, with one more error counted while the port is in reset
    w_idle_percent = 20;
    status_error_percent = 30;
    start_mixed_traffic(300, 1, 5);
    wait_cycles(150);
    request = last_error_request(2'd3);
    wait_acked(request);
    if (network.size() == 0 || stores_inside == 0) begin
      fail("bench: the traffic ended before the configuration reset");
    end
    cfg_expect(REG_REMOTE_ERRORS, remote_errors_word(), "REMOTE_ERRORS in mid-traffic before cfg_rst_n");
    assert_cfg_reset();
    wait_cycles(2);
    request = last_error_request(2'd1);
    wait_acked(request);
    release_cfg_reset();
    tag = cfg_post(1'b0, REG_REMOTE_ERRORS, 32'd0, 4'h0);
    cfg_wait(tag);
    if (cfg_ar_edge[tag] != cfg_ready_edge) begin
      fail($sformatf("bench: the read after cfg_rst_n was taken at edge %0d, the port took transfers from edge %0d", cfg_ar_edge[tag],
                     cfg_ready_edge));
    end
    if (cfg_result_data[tag] != remote_errors_word()) begin
      fail($sformatf("REMOTE_ERRORS read in the first cycle after cfg_rst_n is 0x%08h, expected 0x%08h", cfg_result_data[tag],
                     remote_errors_word()));
    end
    wait_engine_idle();
    w_idle_percent = 0;

    // an error around the release of cfg_rst_n, one clk cycle later at each step
    for (int step = 0; step < RELEASE_STEPS; step++) begin
      status = 2'(expected_remote_status % 3 + 1);
      held_store(1, 600 + step, status, request);
      assert_cfg_reset();
      wait_cycles(4);
      release_request_at(request, cycle + 2 + step);
      wait_cycles(4);
      release_cfg_reset();
      while (network_entry(request) >= 0) begin
        tick();
      end
      wait_cycles(COUNT_MARGIN);
      if (expected_remote_status != status) begin
        fail("bench: the error around the release was not counted");
      end
      cfg_expect(REG_REMOTE_ERRORS, remote_errors_word(), $sformatf("REMOTE_ERRORS after an error %0d edges from the release of cfg_rst_n",
                                                                    requests[request].ack_edge - cfg_release_cycle));
`ifdef RESPONSE_TIMING_COVER
      note($sformatf("cover: step %0d counted its error %0d cycles after the configuration domain left reset", step,
                     cover_error_cycle - cover_release_cycle));
      if (cover_error_cycle == cover_release_cycle) begin
        cover_release_steps = cover_release_steps + 1;
        note($sformatf("cover: step %0d counted its error in the first clk cycle after the configuration domain left reset", step));
      end
`endif
    end
`ifdef RESPONSE_TIMING_COVER
    if (cover_release_steps == 0) begin
      fail("cover: no error was counted in the first clk cycle after the configuration domain left reset");
    end
`endif
    finish_test();
  endtask

  function automatic int stale_left();
    int count;
    count = 0;
    foreach (network[i]) begin
      if (network[i].session < session) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // A sync in a stream, resets close together and the epoch's race
  // ---------------------------------------------------------------------------

  // The host stores a full line a cycle, and after STREAM_LEAD cycles syncs window 16 while the
  // stores go on. Credits and acknowledgements are ample, so once the sync has returned the
  // engine must take one write a cycle again.
  localparam int STREAM_LEAD = 2000;
  localparam int STREAM_SETTLE = 500;
  localparam int STREAM_MEASURE = 2000;
  localparam int STREAM_SYNC_LIMIT = 2000;

  task automatic stream_sync_round(string what, bit [1:0] order, int last_window);
    int lead_handshakes;
    int returned_before;
    int ar_cycle;
    int r_edge;
    int accepted;
    for (int w = 16; w <= last_window; w++) begin
      write_descriptor(w, make_ctrl(OP_PUT, order, 2'd0), make_address(12'(12'h600 + w), 8'(w), 18'(w * 4096)));
    end
    wait_cycles(10);

    stream_start(16, last_window, 0);
    lead_handshakes = w_handshakes;
    stream_cycles(STREAM_LEAD);
    note($sformatf("%s: %0d writes taken in the %0d cycles before the sync", what, w_handshakes - lead_handshakes, STREAM_LEAD));

    // the sync, with the stores going on
    returned_before = syncs_returned;
    sync_window(16, 8'h16);
    ar_cycle = cycle;
    while (syncs_returned == returned_before) begin
      if (cycle - ar_cycle > STREAM_SYNC_LIMIT) begin
        fail($sformatf("%s: the sync of window 16 has not returned %0d cycles after it was offered", what, cycle - ar_cycle));
      end
      stream_cycles(1);
    end
    r_edge = cycle + 1;
    note($sformatf("%s: the sync returned %0d, R handshake %0d cycles after the AR was offered", what, last_sync_count, r_edge - ar_cycle));

    // the rate, from STREAM_SETTLE cycles after the R handshake
    stream_cycles(STREAM_SETTLE - 1);
    accepted = w_handshakes;
    stream_cycles(STREAM_MEASURE);
    accepted = w_handshakes - accepted;
    $display("sync_stream %s: writes_per_cycle %0.3f over %0d cycles from %0d cycles after the sync returned", what,
             real'(accepted) / real'(STREAM_MEASURE), STREAM_MEASURE, STREAM_SETTLE);
    if (accepted < STREAM_MEASURE) begin
      fail($sformatf("%s: %0d writes taken in %0d cycles from %0d cycles after the sync returned, below one a cycle", what, accepted,
                     STREAM_MEASURE, STREAM_SETTLE));
    end
    stream_stop();
    wait_engine_idle();
  endtask

  task automatic test_sync_stream();
    cycle_limit = 20000;
    fabric_set_depth(63);
    credit_delay_max = 2;
    delay_min = 19;
    delay_max = 39;
    power_on();
    stream_sync_round("relaxed window 16", RELAXED, 16);
    stream_sync_round("ordered window 16", ORDERED, 16);
    stream_sync_round("relaxed windows 16 and 17", RELAXED, 17);
    finish_test();
  endtask

  // Gets of window 0x41 share the stream with puts of window 0x40, the first gets_in_eight of
  // every eight writes. After one of the windows has waited once, get responses take the tag
  // table's read port in most cycles, and the engine must still take one write a cycle.
  localparam int GETS_PUT_WINDOW = 8'h40;
  localparam int GETS_GET_WINDOW = 8'h41;
  localparam int GETS_MEASURE = 4000;

  function automatic void stream_gets_start(int gets_in_eight);
    stream_windows.delete();
    for (int i = 0; i < 8; i++) begin
      stream_windows.push_back(i < gets_in_eight ? GETS_GET_WINDOW : GETS_PUT_WINDOW);
    end
    stream_line[GETS_PUT_WINDOW] = 0;
    stream_line[GETS_GET_WINDOW] = 0;
    stream_position = 0;
    stream_queued = 0;
    stream_handshakes = w_handshakes;
  endfunction

  task automatic stream_gets_descriptors(bit [63:0] put_ctrl, bit [127:0] put_address);
    write_descriptor(GETS_PUT_WINDOW, put_ctrl, put_address);
    write_descriptor(GETS_GET_WINDOW, make_ctrl(OP_GET, RELAXED, 2'd0), make_address(12'h641, 8'h41, 18'h01000));
    wait_cycles(10);
  endtask

  // the rate from STREAM_SETTLE cycles after the wait ended, then the stream stops
  task automatic stream_gets_measure(string what, string wait_end);
    int accepted;
    stream_cycles(STREAM_SETTLE - 1);
    accepted = w_handshakes;
    stream_cycles(GETS_MEASURE);
    accepted = w_handshakes - accepted;
    $display("stream_gets %s: writes_per_cycle %0.3f over %0d cycles from %0d cycles after %s", what,
             real'(accepted) / real'(GETS_MEASURE), GETS_MEASURE, STREAM_SETTLE, wait_end);
    if (accepted < GETS_MEASURE) begin
      fail($sformatf("%s: %0d writes taken in %0d cycles from %0d cycles after %s, below one a cycle", what, accepted,
                     GETS_MEASURE, STREAM_SETTLE, wait_end));
    end
    stream_stop();
    wait_engine_idle();
  endtask

  task automatic stream_gets_sync_round(int gets_in_eight, int sync_window_number);
    string what;
    int lead_handshakes;
    int returned_before;
    int ar_cycle;
    what = $sformatf("sync of window 0x%02h, %0d gets in 8 writes", sync_window_number, gets_in_eight);
    stream_gets_descriptors(make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'h640, 8'h40, 18'h00000));
    stream_gets_start(gets_in_eight);
    lead_handshakes = w_handshakes;
    stream_cycles(STREAM_LEAD);
    note($sformatf("%s: %0d writes taken in the %0d cycles before the sync", what, w_handshakes - lead_handshakes, STREAM_LEAD));
    returned_before = syncs_returned;
    sync_window(sync_window_number, 8'(sync_window_number));
    ar_cycle = cycle;
    while (syncs_returned == returned_before) begin
      if (cycle - ar_cycle > STREAM_SYNC_LIMIT) begin
        fail($sformatf("%s: the sync has not returned %0d cycles after it was offered", what, cycle - ar_cycle));
      end
      stream_cycles(1);
    end
    note($sformatf("%s: the sync returned %0d, %0d cycles after the AR was offered", what, last_sync_count, cycle - ar_cycle));
    stream_gets_measure(what, "the sync returned");
  endtask

  task automatic test_stream_gets();
    cycle_limit = 100000;
    fabric_set_depth(63);
    credit_delay_max = 2;
    delay_min = 19;
    delay_max = 39;
    power_on();
    for (int gets_in_eight = 2; gets_in_eight <= 6; gets_in_eight += 2) begin
      stream_gets_sync_round(gets_in_eight, GETS_PUT_WINDOW);
      stream_gets_sync_round(gets_in_eight, GETS_GET_WINDOW);
    end
    finish_test();
  endtask

  // Reset pins change a quarter period after a rising edge of clk, away from both clocks' edges.
  task automatic quarter_past_edge();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  // both resets for five cycles of cfg_clk, released together, as at power-up
  localparam int BOTH_RESET_CYCLES = 10;

  task automatic reset_both();
    wait_network_empty();
    quarter_past_edge();
    assert_core_reset();
    assert_cfg_reset();
    epoch = 1'b0;
    repeat (BOTH_RESET_CYCLES) begin
      @(posedge clk);
    end
    #(period_ns * 0.25);
    release_core_reset();
    release_cfg_reset();
    wait_core_ready();
  endtask

  // every staging register of a descriptor, without DESC_COMMIT
  task automatic stage_descriptor(int window, bit [63:0] ctrl, bit [127:0] address);
    cfg_write(REG_DESC_WINDOW, window);
    cfg_write(REG_DESC_CTRL_LO, ctrl[31:0]);
    cfg_write(REG_DESC_CTRL_HI, ctrl[63:32]);
    for (int i = 0; i < 4; i++) begin
      cfg_write(REG_DESC_ADDR_0 + 16'(4 * i), address[32 * i +: 32]);
    end
  endtask

  // Both reset pins change at the given clk cycles, counted from the first change. rst_n falls
  // after a clk edge at which cfg_clk rises when phase is 1, and after one at which it falls when
  // phase is 0.
  task automatic reset_pins(int core_fall, int core_rise, int cfg_fall, int cfg_rise, bit phase);
    int first;
    int last;
    first = cfg_fall < core_fall ? cfg_fall : core_fall;
    last = cfg_rise > core_rise ? cfg_rise : core_rise;

    // cfg_clk toggles at every edge of clk, so the phase at the first change sets it at rst_n
    quarter_past_edge();
    if (cfg_clk != (phase ^ 1'((core_fall - first) % 2))) begin
      quarter_past_edge();
    end
    for (int at = first; at <= last; at++) begin
      if (at > first) begin
        quarter_past_edge();
      end
      if (at == core_fall) begin
        assert_core_reset();
      end
      if (at == cfg_fall) begin
        assert_cfg_reset();
      end
      if (at == core_rise) begin
        release_core_reset();
      end
      if (at == cfg_rise) begin
        release_cfg_reset();
      end
    end
  endtask

  // clk cycles from the earlier rise of the two pins to the later fall, negative while both are low
  function automatic int pin_gap(int core_fall, int core_rise, int cfg_fall, int cfg_rise);
    return (core_fall > cfg_fall ? core_fall : cfg_fall) - (core_rise < cfg_rise ? core_rise : cfg_rise);
  endfunction

  // Pins that are low together for PAIR_BOTH_OVERLAP clk cycles or more are a reset of both, and
  // pins of which the later falls PAIR_SEPARATE_GAP cycles or more after the earlier rose are two
  // resets. Between the two either outcome is allowed.
  localparam int PAIR_BOTH_OVERLAP = 2;
  localparam int PAIR_SEPARATE_GAP = 3;

  function automatic string pair_bound(int gap);
    if (gap <= -PAIR_BOTH_OVERLAP) begin
      return "both";
    end
    if (gap >= PAIR_SEPARATE_GAP) begin
      return "separate";
    end
    return "either";
  endfunction

  // The pair follows a power-up, so STATUS[2] reads 0 after a reset of both and 1 after two
  // resets. dropped is 1 for a stale acknowledgement dropped, 0 for one counted and -1 for none.
  function automatic void check_pair_bound(string what, int gap, bit epoch_after, int dropped);
    string pins;
    string outcome;
    pins = gap < 0 ? $sformatf("the pins are low together for %0d cycles", -gap)
                   : $sformatf("the later pin falls %0d cycles after the earlier one rose", gap);
    outcome = $sformatf("STATUS[2] reads %0d", epoch_after);
    if (dropped >= 0) begin
      outcome = {outcome, dropped == 1 ? " and the stale acknowledgement was dropped" : " and the stale acknowledgement was counted"};
    end
    if (pair_bound(gap) == "both" && epoch_after) begin
      fail($sformatf("%s: %s, a reset of both, but %s", what, pins, outcome));
    end
    if (pair_bound(gap) == "separate" && !epoch_after) begin
      fail($sformatf("%s: %s, two resets, but %s", what, pins, outcome));
    end
  endfunction

  // rst_n low for RESET_PAIR_CYCLES clk cycles and cfg_rst_n low for as many, with cfg_rst_n
  // falling offset cycles after rst_n rises
  localparam int RESET_PAIR_CYCLES = 8;

  task automatic reset_pair(int offset, bit phase);
    reset_pins(0, RESET_PAIR_CYCLES, RESET_PAIR_CYCLES + offset, 2 * RESET_PAIR_CYCLES + offset, phase);
  endtask

  function automatic int overlap_gap(int offset);
    return pin_gap(0, RESET_PAIR_CYCLES, RESET_PAIR_CYCLES + offset, 2 * RESET_PAIR_CYCLES + offset);
  endfunction

  // The acknowledgement held in the fabric since before the pair is dropped only if the epoch
  // changed. dropped returns what DROPPED reads, 1 or 0.
  task automatic release_stale(string what, bit epoch_after, output int dropped);
    bit [31:0] value;
    foreach (network[i]) begin
      if (network[i].session < session) begin
        network[i].held = 1'b0;
      end
    end
    while (stale_left() > 0) begin
      tick();
    end
    wait_cycles(COUNT_MARGIN);
    cfg_read(REG_DROPPED, value);
    dropped = int'(value);
    if (value != {31'd0, epoch_after}) begin
      fail($sformatf("%s: DROPPED reads %0d after the stale acknowledgement, with STATUS[2] %0d", what, value, epoch_after));
    end

    // A counted stale acknowledgement leaves the counts off, which the next power-up clears.
    expected_dropped = int'(value);
  endtask

  // One pair of resets after a power-up and one descriptor write, with or without a put's
  // acknowledgement waiting in the fabric. Every check is made at the ports, and the epoch that
  // STATUS[2] shows is returned.
  localparam int OVERLAP_FIRST = -12;
  localparam int OVERLAP_LAST = 12;
  localparam int OVERLAP_OFFSETS = OVERLAP_LAST - OVERLAP_FIRST + 1;
  localparam int COMMIT_LIMIT = 1000;

  task automatic overlap_round(int offset, bit phase, bit stale, output bit epoch_after, output int dropped);
    int store;
    int offered;
    int tag;
    int request;
    bit [31:0] value;
    bit [63:0] ctrl;
    bit [127:0] address;
    string what;
    what = $sformatf("cfg_rst_n falling %0d cycles after rst_n rises, rst_n falling as cfg_clk %s", offset, phase ? "rises" : "falls");
    if (stale) begin
      what = {what, ", an acknowledgement in the fabric"};
    end

    // setup, as at power-up
    reset_both();
    ctrl = make_ctrl(OP_PUT, RELAXED, 2'd0);
    stage_descriptor(2, ctrl, make_address(12'h222, 8'h22, 18'h02200));
    write_descriptor(2, ctrl, make_address(12'h222, 8'h22, 18'h02200));
    if (stale) begin
      hold_window[2] = 1'b1;
      put_full(2, 0);
      wait_store_sent(last_store);
    end

    note($sformatf("reset pair: %s", what));
    reset_pair(offset, phase);

    // DESC_WINDOW four cfg_clk cycles after cfg_rst_n rises, which is inside the sweep
    while (cycle + 1 < cfg_release_cycle + 8) begin
      tick();
    end
    cfg_write(REG_DESC_WINDOW, 32'd1);
    cfg_read(REG_STATUS, value);
    if (value[1:0] != 2'b10) begin
      fail($sformatf("%s: STATUS reads 0x%08h in the sweep, expected bit 1 set and bit 0, busy, clear with no descriptor write made",
                     what, value));
    end

    // after the sweep
    wait_core_ready();
    cfg_read(REG_STATUS, value);
    if (value[1:0] != 2'b00) begin
      fail($sformatf("%s: STATUS reads 0x%08h after the sweep, expected bits 1:0 clear", what, value));
    end
    epoch_after = value[2];
    epoch = value[2];

    // A staged descriptor of window 1 must not act before its commit, so the put before the
    // commit is dropped with SLVERR. The commit must be answered and act.
    ctrl = make_ctrl(OP_PUT, RELAXED, 2'd0);
    address = make_address(12'(12'h300 + offset - OVERLAP_FIRST + (stale ? 32 : 0)), 8'h31, 18'h03100);
    stage_descriptor(1, ctrl, address);
    put_full(1, 0);
    wait_host_idle();
    start_descriptor(1, ctrl, address);
    tag = last_tag;
    offered = cycle;
    while (!cfg_result_resp.exists(tag)) begin
      if (cycle - offered > COMMIT_LIMIT) begin
        fail($sformatf("%s: DESC_COMMIT of window 1 has no B response %0d cycles after it was offered", what, cycle - offered));
      end
      tick();
    end
    put_full(1, 1);
    store = last_store;
    wait_store_sent(store);
    request = stores[store].request;
    if (requests[request].version != window_version[1]) begin
      fail($sformatf("%s: the put of window 1 left with an older descriptor", what));
    end
    wait_acked(request);

    dropped = -1;
    if (stale) begin
      release_stale(what, epoch_after, dropped);
    end
    check_pair_bound(what, overlap_gap(offset), epoch_after, dropped);
  endtask

  task automatic test_reset_overlap();
    bit epoch_plain[2][OVERLAP_OFFSETS];
    bit epoch_stale[2][OVERLAP_OFFSETS];
    int dropped[2][OVERLAP_OFFSETS];
    int unused;
    cycle_limit = 80000;
    delay_min = 20;
    delay_max = 40;
    power_on();
    for (int stale = 0; stale < 2; stale++) begin
      for (int phase = 1; phase >= 0; phase--) begin
        for (int offset = OVERLAP_FIRST; offset <= OVERLAP_LAST; offset++) begin
          if (stale) begin
            overlap_round(offset, 1'(phase), 1'b1, epoch_stale[phase][offset - OVERLAP_FIRST], dropped[phase][offset - OVERLAP_FIRST]);
          end else begin
            overlap_round(offset, 1'(phase), 1'b0, epoch_plain[phase][offset - OVERLAP_FIRST], unused);
          end
        end
      end
    end

    // table of outcomes
    $display("reset_overlap: STATUS[2] after a pair of resets that follows a power-up (0 cleared, 1 changed)");
    $display("                              rst_n falling as cfg_clk rises          rst_n falling as cfg_clk falls");
    $display("  offset  overlap     bound   epoch  epoch, stale ack  stale ack      epoch  epoch, stale ack  stale ack");
    for (int offset = OVERLAP_FIRST; offset <= OVERLAP_LAST; offset++) begin
      int index;
      int gap;
      index = offset - OVERLAP_FIRST;
      gap = overlap_gap(offset);
      $display("  %6d  %7d  %8s   %5d  %16d  %s        %5d  %16d  %s", offset, gap < 0 ? -gap : 0, pair_bound(gap),
               int'(epoch_plain[1][index]), int'(epoch_stale[1][index]), dropped[1][index] == 1 ? "dropped" : "counted",
               int'(epoch_plain[0][index]), int'(epoch_stale[0][index]), dropped[0][index] == 1 ? "dropped" : "counted");
    end
    note("offset: cycles from the rise of rst_n to the fall of cfg_rst_n; overlap: cycles with both pins low; bound: the outcome required");
    reset_both();
    finish_test();
  endtask

  // cfg_rst_n low for four cfg_clk cycles, then rst_n low for ORDER_SHORT_CYCLES or
  // ORDER_LONG_CYCLES clk cycles, falling offset cycles after cfg_rst_n rises. Each pair follows a
  // power-up, one commit and a put whose acknowledgement waits in the fabric.
  localparam int ORDER_CFG_CYCLES = 8;
  localparam int ORDER_SHORT_CYCLES = 2;
  localparam int ORDER_LONG_CYCLES = 8;
  localparam int ORDER_FIRST = -6;
  localparam int ORDER_LAST = 6;
  localparam int ORDER_OFFSETS = ORDER_LAST - ORDER_FIRST + 1;

  function automatic int order_gap(int offset, int core_cycles);
    return pin_gap(ORDER_CFG_CYCLES + offset, ORDER_CFG_CYCLES + offset + core_cycles, 0, ORDER_CFG_CYCLES);
  endfunction

  task automatic order_round(int offset, int core_cycles, bit phase, output bit epoch_after, output int dropped);
    int first_tag;
    int staged_tag;
    int tag;
    int offered;
    int store;
    int request;
    bit [31:0] value;
    bit [63:0] ctrl;
    bit [127:0] address;
    string what;
    what = $sformatf("rst_n low for %0d cycles and falling %0d cycles after cfg_rst_n rises, as cfg_clk %s", core_cycles, offset,
                     phase ? "rises" : "falls");

    // setup, with one commit since the reset of both, so the start toggle is 1
    reset_both();
    ctrl = make_ctrl(OP_PUT, RELAXED, 2'd0);
    stage_descriptor(2, ctrl, make_address(12'h222, 8'h22, 18'h02200));
    write_descriptor(2, ctrl, make_address(12'h222, 8'h22, 18'h02200));
    hold_window[2] = 1'b1;
    put_full(2, 0);
    wait_store_sent(last_store);

    // The staging writes of window 1 are queued once cfg_rst_n has fallen, so the first of them
    // is offered in the first cycle in which the port is ready.
    note($sformatf("reset pair: %s", what));
    address = make_address(12'(12'h500 + offset - ORDER_FIRST + (core_cycles == ORDER_SHORT_CYCLES ? 0 : 16) + (phase ? 32 : 0)),
                           8'h51, 18'h05100);
    fork
      reset_pins(ORDER_CFG_CYCLES + offset, ORDER_CFG_CYCLES + offset + core_cycles, 0, ORDER_CFG_CYCLES, phase);
      begin
        wait (cfg_in_reset);
        first_tag = cfg_post(1'b1, REG_DESC_WINDOW, 32'd1, 4'hF);
        void'(cfg_post(1'b1, REG_DESC_CTRL_LO, ctrl[31:0], 4'hF));
        void'(cfg_post(1'b1, REG_DESC_CTRL_HI, ctrl[63:32], 4'hF));
        for (int i = 0; i < 4; i++) begin
          staged_tag = cfg_post(1'b1, REG_DESC_ADDR_0 + 16'(4 * i), address[32 * i +: 32], 4'hF);
        end
      end
    join
    cfg_wait(staged_tag);
    if (cfg_write_edge[first_tag] != cfg_ready_edge) begin
      fail($sformatf("bench: the first write after cfg_rst_n was taken at edge %0d, the port took transfers from edge %0d",
                     cfg_write_edge[first_tag], cfg_ready_edge));
    end

    // no descriptor write that software did not make
    cfg_read(REG_STATUS, value);
    if (value[0]) begin
      fail($sformatf("%s: STATUS reads 0x%08h before the commit of window 1, busy with no descriptor write made", what, value));
    end

    // the commit, which the core carries out after its sweep
    start_descriptor(1, ctrl, address);
    tag = last_tag;
    offered = cycle;
    while (!cfg_result_resp.exists(tag)) begin
      if (cycle - offered > COMMIT_LIMIT) begin
        fail($sformatf("%s: DESC_COMMIT of window 1 has no B response %0d cycles after it was offered", what, cycle - offered));
      end
      tick();
    end
    cfg_read(REG_STATUS, value);
    if (value[0]) begin
      fail($sformatf("%s: STATUS reads 0x%08h after the B response of the commit, still busy", what, value));
    end

    // after the sweep
    wait_core_ready();
    cfg_read(REG_STATUS, value);
    if (value[1:0] != 2'b00) begin
      fail($sformatf("%s: STATUS reads 0x%08h after the sweep, expected bits 1:0 clear", what, value));
    end
    epoch_after = value[2];
    epoch = value[2];
    put_full(1, 1);
    store = last_store;
    wait_store_sent(store);
    request = stores[store].request;
    if (requests[request].version != window_version[1]) begin
      fail($sformatf("%s: the put of window 1 left with an older descriptor", what));
    end
    wait_acked(request);

    release_stale(what, epoch_after, dropped);
    check_pair_bound(what, order_gap(offset, core_cycles), epoch_after, dropped);
  endtask

  task automatic test_reset_order();
    bit epoch_after[2][2][ORDER_OFFSETS];
    int dropped[2][2][ORDER_OFFSETS];
    cycle_limit = 40000;
    delay_min = 20;
    delay_max = 40;
    power_on();
    for (int length = 0; length < 2; length++) begin
      for (int phase = 1; phase >= 0; phase--) begin
        for (int offset = ORDER_FIRST; offset <= ORDER_LAST; offset++) begin
          order_round(offset, length ? ORDER_LONG_CYCLES : ORDER_SHORT_CYCLES, 1'(phase), epoch_after[length][phase][offset - ORDER_FIRST],
                      dropped[length][phase][offset - ORDER_FIRST]);
        end
      end
    end

    // table of outcomes
    $display("reset_order: STATUS[2] and the stale acknowledgement after cfg_rst_n and then rst_n, following a power-up");
    $display("                                         rst_n falling as cfg_clk rises    rst_n falling as cfg_clk falls");
    $display("  offset  rst_n low  overlap     bound   epoch  stale ack                  epoch  stale ack");
    for (int length = 0; length < 2; length++) begin
      for (int offset = ORDER_FIRST; offset <= ORDER_LAST; offset++) begin
        int index;
        int core_cycles;
        int gap;
        index = offset - ORDER_FIRST;
        core_cycles = length ? ORDER_LONG_CYCLES : ORDER_SHORT_CYCLES;
        gap = order_gap(offset, core_cycles);
        $display("  %6d  %9d  %7d  %8s   %5d  %s                    %5d  %s", offset, core_cycles, gap < 0 ? -gap : 0, pair_bound(gap),
                 int'(epoch_after[length][1][index]), dropped[length][1][index] == 1 ? "dropped" : "counted",
                 int'(epoch_after[length][0][index]), dropped[length][0][index] == 1 ? "dropped" : "counted");
      end
    end
    note("offset: cycles from the rise of cfg_rst_n to the fall of rst_n; epoch: STATUS[2], 0 cleared and 1 changed; bound: the outcome required");
    reset_both();
    finish_test();
  endtask

  // rst_n alone while puts of window 3 wait for their acknowledgements in the fabric. The
  // epoch must change, so the stale acknowledgements are dropped and a sync of window 3 waits
  // for the acknowledgements of its own puts.
  localparam int RACE_PUTS = 8;
  localparam int RACE_ROUNDS = 2;

`ifdef EPOCH_RACE
  // For an RTL build with +define+EPOCH_RACE. The reset pin falls asynchronously, so a flop
  // that samples it may take it an edge late or early. We set such an outcome by force around
  // the first edge after rst_n falls. By default that is the reset join's first core_held flop,
  // and with EPOCH_RACE_RESPONSE the two epoch flops of the response unit. Sign-off builds
  // without it, because netlists have no such flops.
`ifdef EPOCH_RACE_RESPONSE
  // Round 0 leaves the race's outcome core_reset_seen set and the epoch unchanged, and round 1
  // leaves core_reset_seen clear, so that the epoch flips back at the next edge.
  task automatic race_at_fall(int round);
    bit held_epoch;
    held_epoch = dut.u_response.stat_epoch;
    if (round == 0) begin
      force dut.u_response.core_reset_seen = 1'b1;
      force dut.u_response.stat_epoch = held_epoch;
    end else begin
      force dut.u_response.core_reset_seen = 1'b0;
    end
    quarter_past_edge();
    release dut.u_response.core_reset_seen;
    release dut.u_response.stat_epoch;
    note($sformatf("race: round %0d set the epoch flops through the first edge, epoch %0d", round, dut.u_response.stat_epoch));
  endtask
`else
  // A bit of a variable cannot be forced, so the whole chain is. It has been idle since the
  // last reset, so the force changes core_held[0] alone. Round 0 holds it at 0 through the
  // first edge, and round 1 sets it as though it had taken the reset at the edge before.
  task automatic race_at_fall(int round);
    bit [3:0] held;
    held = dut.u_reset_join.core_held;
    if (held != 4'd0) begin
      fail($sformatf("bench: core_held is %b before rst_n falls", held));
    end
    if (round == 0) begin
      force dut.u_reset_join.core_held = 4'b0000;
      quarter_past_edge();
    end else begin
      force dut.u_reset_join.core_held = 4'b0001;
    end
    release dut.u_reset_join.core_held;
    note($sformatf("race: round %0d set core_held[0] around the first edge, core_held %b", round, dut.u_reset_join.core_held));
  endtask
`endif
`else
  task automatic race_at_fall(int round);
  endtask
`endif

  task automatic test_epoch_race();
    int returned_before;
    cycle_limit = 8000;
    delay_min = 20;
    delay_max = 60;
    power_on();
    for (int round = 0; round < RACE_ROUNDS; round++) begin
      write_descriptor(3, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h330 + round), 8'h33, 18'h03300));
      hold_window[3] = 1'b1;
      for (int i = 0; i < RACE_PUTS; i++) begin
        put_full(3, 100 * round + i);
      end
      wait_engine_idle_but_held();

      // rst_n alone
      quarter_past_edge();
      assert_core_reset();
      race_at_fall(round);
      wait_cycles(8);
      release_core_reset();
      wait_core_ready();
      cfg_expect(REG_STATUS, {29'd0, epoch, 2'b00}, $sformatf("STATUS after rst_n alone (round %0d)", round));

      // new puts of window 3 and a sync behind them, then the stale acknowledgements
      write_descriptor(3, make_ctrl(OP_PUT, RELAXED, 2'd0), make_address(12'(12'h340 + round), 8'h34, 18'h03400));
      hold_window[3] = 1'b1;
      for (int i = 0; i < RACE_PUTS; i++) begin
        put_full(3, 100 * round + 50 + i);
      end
      wait_engine_idle_but_held();
      returned_before = syncs_returned;
      sync_window(3, 8'(8'h30 + round));
      while (syncs.size() == 0) begin
        tick();
      end
      foreach (network[i]) begin
        if (network[i].session < session) begin
          network[i].held = 1'b0;
        end
      end
      while (stale_left() > 0) begin
        tick();
      end
      wait_cycles(COUNT_MARGIN);
      if (syncs_returned != returned_before) begin
        fail($sformatf("round %0d: the sync of window 3 returned before its own puts were acknowledged", round));
      end
      cfg_expect(REG_DROPPED, 32'(expected_dropped), $sformatf("DROPPED after %0d stale acknowledgements (round %0d)", RACE_PUTS, round));

      // the window's own acknowledgements
      release_window(3);
      wait_syncs();
      if (last_sync_count != RACE_PUTS) begin
        fail($sformatf("round %0d: the sync of window 3 returned %0d, expected %0d", round, last_sync_count, RACE_PUTS));
      end
      wait_engine_idle();
    end
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'd0;
    host_awvalid = 1'b0;
    host_awid = 8'd0;
    host_awaddr = 28'd0;
    host_awlen = 8'd0;
    host_awsize = 3'd0;
    host_awburst = 2'd0;
    host_wvalid = 1'b0;
    host_wdata = '0;
    host_wstrb = '0;
    host_wlast = 1'b0;
    host_bready = 1'b0;
    host_arvalid = 1'b0;
    host_arid = 8'd0;
    host_araddr = 28'd0;
    host_arlen = 8'd0;
    host_arsize = 3'd0;
    host_arburst = 2'd0;
    host_rready = 1'b0;
    req_credit = 1'b0;
    rsp_valid = 1'b0;
    rsp_flit = '0;
    cfg_axi_awvalid = 1'b0;
    cfg_axi_awaddr = 16'd0;
    cfg_axi_wvalid = 1'b0;
    cfg_axi_wdata = 32'd0;
    cfg_axi_wstrb = 4'd0;
    cfg_axi_bready = 1'b0;
    cfg_axi_arvalid = 1'b0;
    cfg_axi_araddr = 16'd0;
    cfg_axi_rready = 1'b0;
    for (int w = 0; w < 256; w++) begin
      window_version[w] = -1;
      window_commit_version[w] = -1;
      window_unknown[w] = 1'b0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", next_test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycle_limit=%d", cycle_limit_override));
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    void'(random32());
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    build_chain();
    foreach (chain[i]) begin
      if (!known_test(chain[i])) begin
        @(negedge clk);
        fail($sformatf("unknown test '%s'", chain[i]));
      end
    end
    setup_done = 1'b1;
  end

  // +then= may name several tests, separated by commas, which run in that order
  function automatic void build_chain();
    int start;
    chain.push_back(test_name);
    start = 0;
    for (int i = 0; i <= next_test.len(); i++) begin
      if (i == next_test.len() || next_test[i] == ",") begin
        if (i > start) begin
          chain.push_back(next_test.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  function automatic bit known_test(string name);
    case (name)
      "workload", "latency", "reset_core", "reset_cfg", "sync", "fence", "ordered", "credits", "descriptor", "getatomic",
      "combining", "random",
      "fence_tracking", "idle_read", "credit_pairs", "tag_port", "busy_head", "count_lanes",
      "single_tag", "join_in_flight", "forced_reads", "stalled_wake",
      "remote_status", "remote_clear", "remote_pairs", "remote_saturation", "remote_resets",
      "sync_stream", "stream_gets", "reset_overlap", "reset_order", "epoch_race": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // One process a test keeps each test's code apart in the compiled bench.
  initial begin
    wait (setup_done);
    if (runs_test("workload")) begin
      wait_turn("workload");
      test_workload();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("latency")) begin
      wait_turn("latency");
      test_latency();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("reset_core")) begin
      wait_turn("reset_core");
      test_reset_core();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("reset_cfg")) begin
      wait_turn("reset_cfg");
      test_reset_cfg();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("sync")) begin
      wait_turn("sync");
      test_sync();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("fence")) begin
      wait_turn("fence");
      test_fence();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("ordered")) begin
      wait_turn("ordered");
      test_ordered();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("credits")) begin
      wait_turn("credits");
      test_credits();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("descriptor")) begin
      wait_turn("descriptor");
      test_descriptor();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("getatomic")) begin
      wait_turn("getatomic");
      test_getatomic();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("combining")) begin
      wait_turn("combining");
      test_combining();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("random")) begin
      wait_turn("random");
      test_random();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("fence_tracking")) begin
      wait_turn("fence_tracking");
      test_fence_tracking();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("idle_read")) begin
      wait_turn("idle_read");
      test_idle_read();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("credit_pairs")) begin
      wait_turn("credit_pairs");
      test_credit_pairs();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("tag_port")) begin
      wait_turn("tag_port");
      test_tag_port();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("busy_head")) begin
      wait_turn("busy_head");
      test_busy_head();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("count_lanes")) begin
      wait_turn("count_lanes");
      test_count_lanes();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("single_tag")) begin
      wait_turn("single_tag");
      test_single_tag();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("join_in_flight")) begin
      wait_turn("join_in_flight");
      test_join_in_flight();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("forced_reads")) begin
      wait_turn("forced_reads");
      test_forced_reads();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("stalled_wake")) begin
      wait_turn("stalled_wake");
      test_stalled_wake();
    end
  end


  initial begin
    wait (setup_done);
    if (runs_test("remote_status")) begin
      wait_turn("remote_status");
      test_remote_status();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("remote_clear")) begin
      wait_turn("remote_clear");
      test_remote_clear();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("remote_pairs")) begin
      wait_turn("remote_pairs");
      test_remote_pairs();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("remote_saturation")) begin
      wait_turn("remote_saturation");
      test_remote_saturation();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("remote_resets")) begin
      wait_turn("remote_resets");
      test_remote_resets();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("sync_stream")) begin
      wait_turn("sync_stream");
      test_sync_stream();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("stream_gets")) begin
      wait_turn("stream_gets");
      test_stream_gets();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("reset_overlap")) begin
      wait_turn("reset_overlap");
      test_reset_overlap();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("reset_order")) begin
      wait_turn("reset_order");
      test_reset_order();
    end
  end

  initial begin
    wait (setup_done);
    if (runs_test("epoch_race")) begin
      wait_turn("epoch_race");
      test_epoch_race();
    end
  end

endmodule
