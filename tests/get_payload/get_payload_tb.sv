// A get sends its own beat, not the buffer line read before it

module get_payload_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [15:0] REG_DESC_WINDOW = 16'h0020;
  localparam bit [15:0] REG_DESC_CTRL_LO = 16'h0024;
  localparam bit [15:0] REG_DESC_ADDR_0 = 16'h0030;
  localparam bit [15:0] REG_DESC_ADDR_1 = 16'h0034;
  localparam bit [15:0] REG_DESC_COMMIT = 16'h0040;

  // control word: enable, operation [2:1], ordering [4:3]
  localparam bit [31:0] RELAXED_PUT = 32'h0000_0001;
  localparam bit [31:0] RELAXED_GET = 32'h0000_0003;

  localparam bit [3:0] OPCODE_PUT = 4'd1;
  localparam bit [3:0] OPCODE_GET = 4'd2;

  localparam int PUT_WINDOW = 3;
  localparam int GET_WINDOW = 9;
  localparam bit [11:0] GET_NODE = 12'h109;
  localparam bit [7:0] GET_HANDLE = 8'h29;
  localparam bit [17:0] GET_BASE = 18'h00900;

  localparam int WAIT_LIMIT = 400;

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

  int cycle = 0;
  int errors = 0;
  int timeouts = 0;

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

  // flits as the fabric takes them
  logic [639:0] flits [$];

  always @(posedge clk) begin
    if (req_valid === 1'b1) begin
      flits.push_back(req_flit);
    end
  end

  task automatic give_credits(int count);
    repeat (count) begin
      @(posedge clk);
      req_credit <= 1'b1;
    end
    @(posedge clk);
    req_credit <= 1'b0;
  endtask

  task automatic wait_flits(int count);
    for (int waited = 0; waited < WAIT_LIMIT && flits.size() < count; waited++) begin
      @(posedge clk);
    end
    timeouts += int'(flits.size() < count);
  endtask

  // host port
  function automatic logic [511:0] fill(logic [31:0] seed);
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = seed + 32'(word) * 32'h0101_0101;
    end
    return line;
  endfunction

  function automatic logic [511:0] strobed(logic [511:0] data, logic [63:0] strobe);
    logic [511:0] kept;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      kept[8*byte_index +: 8] = strobe[byte_index] ? data[8*byte_index +: 8] : 8'd0;
    end
    return kept;
  endfunction

  task automatic store(int window, int line, logic [511:0] data, logic [63:0] strobe);
    bit address_done = 1'b0;
    bit data_done = 1'b0;

    host_awvalid <= 1'b1;
    host_awid <= 8'(window);
    host_awaddr <= {8'(window), 14'(line), 6'd0};
    host_awlen <= 8'd0;
    host_awsize <= 3'd6;
    host_awburst <= 2'd1;
    host_wvalid <= 1'b1;
    host_wdata <= data;
    host_wstrb <= strobe;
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

  task automatic describe(int window, bit [31:0] control, bit [11:0] node, bit [7:0] handle, bit [17:0] base);
    bit [63:0] address_word;

    address_word = {26'd0, base, handle, node};
    cfg_write(REG_DESC_WINDOW, 32'(window));
    cfg_write(REG_DESC_CTRL_LO, control);
    cfg_write(REG_DESC_ADDR_0, address_word[31:0]);
    cfg_write(REG_DESC_ADDR_1, address_word[63:32]);
    cfg_write(REG_DESC_COMMIT, 32'd1);
  endtask

  // checks
  function automatic void complain(string step, string message);
    $display("GET PAYLOAD FAIL %s: %s", step, message);
    errors++;
  endfunction

  // Windows differ, so the put and the get may leave in either order.
  function automatic void check_pair(string step, logic [511:0] line, int get_line, logic [511:0] beat, logic [63:0] strobe);
    int puts = 0;
    int gets = 0;
    logic [511:0] expected;

    expected = strobed(beat, strobe);
    if (flits.size() != 2) begin
      complain(step, $sformatf("%0d flits, expected a put and a get", flits.size()));
    end
    foreach (flits[index]) begin
      logic [127:0] header;
      logic [511:0] payload;

      header = flits[index][127:0];
      payload = flits[index][639:128];
      if (header[3:0] === OPCODE_PUT) begin
        puts++;
        if (payload !== line) begin
          complain(step, $sformatf("put payload %h, expected %h", payload, line));
        end
      end else if (header[3:0] === OPCODE_GET) begin
        gets++;
        if (payload !== expected) begin
          complain(step, $sformatf("get payload %h, expected %h", payload, expected));
        end
        if (header[127:64] !== expected[63:0]) begin
          complain(step, $sformatf("get return address %h, expected %h", header[127:64], expected[63:0]));
        end
        if (header[25:14] !== GET_NODE || header[33:26] !== GET_HANDLE || header[51:34] !== GET_BASE + 18'(get_line)) begin
          complain(step, $sformatf("get node %h handle %h offset %h, expected %h %h %h", header[25:14], header[33:26],
                                   header[51:34], GET_NODE, GET_HANDLE, GET_BASE + 18'(get_line)));
        end
      end else begin
        complain(step, $sformatf("flit with opcode %h", header[3:0]));
      end
    end
    if (puts != 1 || gets != 1) begin
      complain(step, $sformatf("%0d puts and %0d gets, expected one of each", puts, gets));
    end
    flits.delete();
  endfunction

  initial begin
    logic [511:0] line;
    logic [511:0] beat;
    logic [63:0] strobe;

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

    repeat (8) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int waited = 0; waited < WAIT_LIMIT && host_awready !== 1'b1; waited++) begin
      @(posedge clk);
    end

    describe(PUT_WINDOW, RELAXED_PUT, 12'h103, 8'h23, 18'h00100);
    describe(GET_WINDOW, RELAXED_GET, GET_NODE, GET_HANDLE, GET_BASE);

    // with credits in hand
    // Both requests issue at once, so the get is read from the buffer in D1 only.
    give_credits(2);
    line = fill(32'h5A00_0000);
    beat = fill(32'h9100_0000);
    strobe = 64'h0000_00FF_FFFF_FFFF;
    store(PUT_WINDOW, 5, line, '1);
    store(GET_WINDOW, 12, beat, strobe);
    wait_flits(2);
    check_pair("with credits", line, 12, beat, strobe);

    // without credits
    // The put waits at P1 with the get right behind it, and both leave once credits come.
    line = fill(32'h3C00_0000);
    beat = fill(32'hE700_0000);
    strobe = 64'h0F0F_0000_0000_00FF;
    store(PUT_WINDOW, 6, line, '1);
    store(GET_WINDOW, 13, beat, strobe);
    repeat (20) @(posedge clk);
    if (flits.size() != 0) begin
      complain("without credits", $sformatf("%0d flits left with no credit", flits.size()));
    end
    give_credits(2);
    wait_flits(2);
    check_pair("without credits", line, 13, beat, strobe);

    if (timeouts > 0) begin
      complain("end", $sformatf("%0d waits ran out", timeouts));
    end
    if (errors > 0) begin
      $display("GET PAYLOAD FAIL: %0d errors", errors);
      $error("get payload");
    end else begin
      $display("GET PAYLOAD PASS: two puts and two gets, each get with its own beat and return address");
    end
    $finish;
  end

endmodule
