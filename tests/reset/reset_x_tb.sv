// No control output of the top is unknown from the end of the power-up reset on

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_OUTSTANDING = 16'h0010;
  localparam bit [15:0] REG_REMOTE_ERRORS = 16'h0014;
  localparam bit [15:0] REG_DESC_WINDOW = 16'h0020;
  localparam bit [15:0] REG_DESC_CTRL_LO = 16'h0024;
  localparam bit [15:0] REG_DESC_ADDR_0 = 16'h0030;
  localparam bit [15:0] REG_DESC_COMMIT = 16'h0040;

  // control word: enable, operation [2:1], ordering [4:3]
  localparam bit [31:0] RELAXED_PUT = 32'h0000_0001;
  localparam bit [31:0] FENCED_PUT = 32'h0000_0011;
  localparam bit [31:0] RELAXED_GET = 32'h0000_0003;

  localparam int WAIT_LIMIT = 400;
  localparam int QUIET_CYCLES = 300;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic host_awvalid;
  logic host_awready;
  logic [7:0] host_awid;
  logic [27:0] host_awaddr;
  logic [7:0] host_awlen;
  logic [2:0] host_awsize;
  logic [1:0] host_awburst;
  logic host_wvalid;
  logic host_wready;
  logic [511:0] host_wdata;
  logic [63:0] host_wstrb;
  logic host_wlast;
  logic host_bvalid;
  logic host_bready;
  logic [7:0] host_bid;
  logic [1:0] host_bresp;
  logic host_arvalid;
  logic host_arready;
  logic [7:0] host_arid;
  logic [27:0] host_araddr;
  logic [7:0] host_arlen;
  logic [2:0] host_arsize;
  logic [1:0] host_arburst;
  logic host_rvalid;
  logic host_rready;
  logic [7:0] host_rid;
  logic [511:0] host_rdata;
  logic [1:0] host_rresp;
  logic host_rlast;
  logic req_valid;
  logic [639:0] req_flit;
  logic req_credit;
  logic rsp_valid;
  logic [127:0] rsp_flit;
  logic rsp_credit;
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

  string scenario = "both";
  int cycle = 0;
  bit armed = 1'b0;
  int checked_cycles = 0;
  int unknowns = 0;
  int flits = 0;
  int read_beats = 0;
  int write_responses = 0;
  int cfg_reads = 0;
  int timeouts = 0;
  bit reading_remote_errors = 1'b0;
  int remote_error_samples = 0;
  int remote_error_reads = 0;

  // Both clocks come from one process, so cfg_clk rises on every other rising edge of clk.
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      cycle++;
      #0.5;
      clk = 1'b0;
    end
  end

  // unknown outputs, first and last cycle of each
  int unknown_first [string];
  int unknown_last [string];

  function automatic void expect_known(string name, logic [639:0] value);
    if ($isunknown(value)) begin
      if (!unknown_first.exists(name)) begin
        unknown_first[name] = cycle;
      end
      unknown_last[name] = cycle;
      unknowns++;
    end
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      expect_known("host_awready", host_awready);
      expect_known("host_wready", host_wready);
      expect_known("host_bvalid", host_bvalid);
      expect_known("host_bid", host_bid);
      expect_known("host_bresp", host_bresp);
      expect_known("host_arready", host_arready);
      expect_known("host_rvalid", host_rvalid);
      expect_known("host_rid", host_rid);
      expect_known("host_rresp", host_rresp);
      expect_known("host_rlast", host_rlast);
      expect_known("req_valid", req_valid);
      expect_known("rsp_credit", rsp_credit);
      expect_known("cfg_axi_awready", cfg_axi_awready);
      expect_known("cfg_axi_wready", cfg_axi_wready);
      expect_known("cfg_axi_bvalid", cfg_axi_bvalid);
      expect_known("cfg_axi_bresp", cfg_axi_bresp);
      expect_known("cfg_axi_arready", cfg_axi_arready);
      expect_known("cfg_axi_rvalid", cfg_axi_rvalid);
      expect_known("cfg_axi_rresp", cfg_axi_rresp);
      expect_known("scan_out", scan_out);
      if (host_rvalid === 1'b1) begin
        expect_known("host_rdata", host_rdata);
      end
      if (req_valid === 1'b1) begin
        expect_known("req_flit", req_flit);
      end
      if (cfg_axi_rvalid === 1'b1) begin
        expect_known("cfg_axi_rdata", cfg_axi_rdata);
      end
      if (cfg_axi_rvalid === 1'b1 && reading_remote_errors) begin
        expect_known("REMOTE_ERRORS[17:0]", cfg_axi_rdata[17:0]);
        remote_error_samples++;
      end
      checked_cycles++;
    end
  end

  // traffic seen
  always @(posedge clk) begin
    flits += int'(req_valid === 1'b1);
    read_beats += int'(host_rvalid === 1'b1 && host_rready);
    write_responses += int'(host_bvalid === 1'b1 && host_bready);
  end

  always @(posedge cfg_clk) begin
    cfg_reads += int'(cfg_axi_rvalid === 1'b1 && cfg_axi_rready);
  end

  // fabric
  // The fabric shares rst_n with the engine. After the reset it hands out 8 request credits,
  // no earlier than the fourth clk edge, and one more for every flit it takes. Each flit is
  // answered a few cycles later, against the response credits the engine has given.
  logic [127:0] fabric_header [$];
  int fabric_due [$];
  int credits_to_give = 0;
  int response_credits = 0;
  int credit_start = 0;

  always @(posedge clk) begin
    req_credit <= 1'b0;
    rsp_valid <= 1'b0;
    if (!rst_n) begin
      fabric_header.delete();
      fabric_due.delete();
      credits_to_give = 0;
      response_credits = 0;
      credit_start = cycle + 6;
    end else begin
      if (cycle == credit_start) begin
        credits_to_give += 8;
      end
      if (rsp_credit === 1'b1) begin
        response_credits++;
      end
      if (req_valid === 1'b1) begin
        fabric_header.push_back(req_flit[127:0]);
        fabric_due.push_back(cycle + 5 + fabric_due.size() % 4);
        credits_to_give++;
      end
      if (credits_to_give > 0) begin
        req_credit <= 1'b1;
        credits_to_give--;
      end
      if (fabric_due.size() > 0 && fabric_due[0] <= cycle && response_credits > 0) begin
        logic [127:0] header;
        header = fabric_header.pop_front();
        void'(fabric_due.pop_front());
        rsp_flit <= {116'd0, 2'd0, header[13:6], header[5], header[3:0] != 4'd1};
        rsp_valid <= 1'b1;
        response_credits--;
      end
    end
  end

  // host port
  task automatic store(int window, int line, bit full);
    bit address_done = 1'b0;
    bit data_done = 1'b0;

    host_awvalid <= 1'b1;
    host_awid <= 8'(window);
    host_awaddr <= {8'(window), 14'(line), 6'd0};
    host_awlen <= 8'd0;
    host_awsize <= 3'd6;
    host_awburst <= 2'd1;
    host_wvalid <= 1'b1;
    host_wdata <= {16{32'(line * 4099 + window)}};
    host_wstrb <= full ? '1 : 64'h0000_0000_FF00_00F0;
    host_wlast <= 1'b1;
    for (int waited = 0; waited < WAIT_LIMIT && !(address_done && data_done); waited++) begin
      @(posedge clk);
      if (host_awvalid && host_awready === 1'b1) begin
        host_awvalid <= 1'b0;
        address_done = 1'b1;
      end
      if (host_wvalid && host_wready === 1'b1) begin
        host_wvalid <= 1'b0;
        data_done = 1'b1;
      end
    end
    if (!(address_done && data_done)) begin
      host_awvalid <= 1'b0;
      host_wvalid <= 1'b0;
      timeouts++;
    end
  endtask

  task automatic sync(int window);
    bit done = 1'b0;

    host_arvalid <= 1'b1;
    host_arid <= 8'(window + 64);
    host_araddr <= {8'(window), 20'd0};
    host_arlen <= 8'd0;
    host_arsize <= 3'd6;
    host_arburst <= 2'd1;
    for (int waited = 0; waited < WAIT_LIMIT && !done; waited++) begin
      @(posedge clk);
      done = host_arready === 1'b1;
    end
    host_arvalid <= 1'b0;
    timeouts += int'(!done);
  endtask

  // configuration port
  task automatic cfg_write(bit [15:0] address, bit [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit answered = 1'b0;

    cfg_axi_awvalid <= 1'b1;
    cfg_axi_awaddr <= address;
    cfg_axi_wvalid <= 1'b1;
    cfg_axi_wdata <= data;
    cfg_axi_wstrb <= 4'hF;
    for (int waited = 0; waited < WAIT_LIMIT && !answered; waited++) begin
      @(posedge cfg_clk);
      if (cfg_axi_awvalid && cfg_axi_awready === 1'b1) begin
        cfg_axi_awvalid <= 1'b0;
        address_done = 1'b1;
      end
      if (cfg_axi_wvalid && cfg_axi_wready === 1'b1) begin
        cfg_axi_wvalid <= 1'b0;
        data_done = 1'b1;
      end
      answered = address_done && data_done && cfg_axi_bvalid === 1'b1;
    end
    cfg_axi_awvalid <= 1'b0;
    cfg_axi_wvalid <= 1'b0;
    timeouts += int'(!answered);
  endtask

  task automatic cfg_read(bit [15:0] address);
    bit address_done = 1'b0;
    bit answered = 1'b0;

    cfg_axi_arvalid <= 1'b1;
    cfg_axi_araddr <= address;
    for (int waited = 0; waited < WAIT_LIMIT && !answered; waited++) begin
      @(posedge cfg_clk);
      if (cfg_axi_arvalid && cfg_axi_arready === 1'b1) begin
        cfg_axi_arvalid <= 1'b0;
        address_done = 1'b1;
      end
      answered = address_done && cfg_axi_rvalid === 1'b1;
    end
    cfg_axi_arvalid <= 1'b0;
    timeouts += int'(!answered);
  endtask

  // The flag stays up for two more clk cycles, so that the monitor has seen the R beat whichever
  // side of the edge this process wakes on.
  task automatic read_remote_errors();
    int samples;

    samples = remote_error_samples;
    reading_remote_errors = 1'b1;
    cfg_read(REG_REMOTE_ERRORS);
    repeat (2) @(negedge clk);
    reading_remote_errors = 1'b0;
    remote_error_reads += int'(remote_error_samples > samples);
  endtask

  task automatic describe(int window, bit [31:0] control);
    cfg_write(REG_DESC_WINDOW, 32'(window));
    cfg_write(REG_DESC_CTRL_LO, control);
    cfg_write(REG_DESC_ADDR_0, 32'(window * 16 + 3));
    cfg_write(REG_DESC_COMMIT, 32'd1);
  endtask

  task automatic set_up();
    read_remote_errors();
    cfg_read(REG_ID);
    cfg_write(REG_CONTROL, 32'd16);
    describe(5, RELAXED_PUT);
    describe(6, FENCED_PUT);
    describe(7, RELAXED_GET);
  endtask

  // A few stores of each kind and a sync on the host side, register reads on the other.
  task automatic traffic();
    fork
      begin
        for (int line = 0; line < 4; line++) begin
          store(5, line, 1'b1);
          store(6, line, line % 2 == 0);
        end
        store(5, 9, 1'b0);
        store(7, 2, 1'b1);
        sync(5);
        store(5, 10, 1'b1);
        sync(6);
      end
      begin
        cfg_read(REG_STATUS);
        cfg_read(REG_OUTSTANDING);
      end
    join
  endtask

  task automatic wait_host_ready();
    for (int waited = 0; waited < WAIT_LIMIT && host_awready !== 1'b1; waited++) begin
      @(posedge clk);
    end
  endtask

  // Resets are asserted and released between clock edges, as the synchronizers allow.
  task automatic pulse_resets(bit core, bit configuration, int cycles);
    @(posedge clk);
    #0.3;
    if (core) begin
      rst_n = 1'b0;
    end
    if (configuration) begin
      cfg_rst_n = 1'b0;
    end
    repeat (cycles) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  initial begin
    int flits_before;
    int read_beats_before;
    int cfg_reads_before;

    void'($value$plusargs("case=%s", scenario));
    if (scenario != "both" && scenario != "core" && scenario != "cfg") begin
      $fatal(1, "case must be both, core or cfg, not %s", scenario);
    end
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_awvalid = 1'b0;
    host_awid = '0;
    host_awaddr = '0;
    host_awlen = '0;
    host_awsize = '0;
    host_awburst = '0;
    host_wvalid = 1'b0;
    host_wdata = '0;
    host_wstrb = '0;
    host_wlast = 1'b0;
    host_bready = 1'b1;
    host_arvalid = 1'b0;
    host_arid = '0;
    host_araddr = '0;
    host_arlen = '0;
    host_arsize = '0;
    host_arburst = '0;
    host_rready = 1'b1;
    req_credit = 1'b0;
    rsp_valid = 1'b0;
    rsp_flit = '0;
    cfg_axi_awvalid = 1'b0;
    cfg_axi_awaddr = '0;
    cfg_axi_wvalid = 1'b0;
    cfg_axi_wdata = '0;
    cfg_axi_wstrb = '0;
    cfg_axi_bready = 1'b1;
    cfg_axi_arvalid = 1'b0;
    cfg_axi_araddr = '0;
    cfg_axi_rready = 1'b1;

    // power-up, both resets from an unknown state
    repeat (8) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    armed = 1'b1;
    wait_host_ready();
    set_up();
    traffic();

    // the chosen reset in mid-traffic, with a register read and stores waiting at its end
    fork
      traffic();
      begin
        repeat (6) @(posedge clk);
        pulse_resets(scenario != "cfg", scenario != "core", scenario == "cfg" ? 8 : 10);
      end
    join
    flits_before = flits;
    read_beats_before = read_beats;
    cfg_reads_before = cfg_reads;
    wait_host_ready();
    set_up();
    traffic();
    repeat (QUIET_CYCLES) @(posedge clk);
    cfg_read(REG_STATUS);

    if (unknowns > 0) begin
      foreach (unknown_first[name]) begin
        $display("%s unknown in cycles %0d to %0d", name, unknown_first[name], unknown_last[name]);
      end
      $display("RESET X FAIL case=%s: %0d unknown output samples in %0d outputs", scenario, unknowns, unknown_first.num());
      $error("unknown control output");
    end else if (remote_error_reads < 2) begin
      $display("RESET X FAIL case=%s: REMOTE_ERRORS was read %0d times, once after each of the two resets expected", scenario,
               remote_error_reads);
      $error("REMOTE_ERRORS not read");
    end else if (flits == flits_before || read_beats == read_beats_before || cfg_reads == cfg_reads_before) begin
      $display("RESET X FAIL case=%s: no traffic after the reset (%0d flits, %0d syncs, %0d register reads)",
               scenario, flits - flits_before, read_beats - read_beats_before, cfg_reads - cfg_reads_before);
      $error("no traffic");
    end else begin
      $display("RESET X PASS case=%s: %0d cycles checked, %0d flits, %0d syncs, %0d write responses, %0d register reads, %0d of REMOTE_ERRORS, %0d waits cut short",
               scenario, checked_cycles, flits, read_beats, write_responses, cfg_reads, remote_error_reads, timeouts);
    end
    $finish;
  end

endmodule
