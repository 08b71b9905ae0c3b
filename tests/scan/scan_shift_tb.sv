// Scan shift through every chain of the stitched netlist, from an unknown start state

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam real PERIOD_NS = 10.0;

  // chain lengths, inversions and flop probes of this netlist
  `include "scan_chains.svh"

  // Every chain is filled with known bits and then emptied into scan_out. A one in every
  // SPACING bits, at a phase of its own chain, keeps the logic behind the flops quiet, which makes
  // the run about three times faster than with random bits, and every position still sees each
  // one pass.
  localparam int PATTERN = LONGEST + 16;
  localparam int SHIFTS = LONGEST + PATTERN;
  localparam int SPACING = 97;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  bit sent [CHAINS][SHIFTS];
  int errors = 0;
  int checked = 0;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  // The functional inputs are held low. Reset and test inputs keep the synchronizers in bypass.
  contagem_fma dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (1'b1),
    .cfg_rst_n       (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .host_awvalid    (1'b0),
    .host_awready    (),
    .host_awid       (8'd0),
    .host_awaddr     (28'd0),
    .host_awlen      (8'd0),
    .host_awsize     (3'd0),
    .host_awburst    (2'd0),
    .host_wvalid     (1'b0),
    .host_wready     (),
    .host_wdata      (512'd0),
    .host_wstrb      (64'd0),
    .host_wlast      (1'b0),
    .host_bvalid     (),
    .host_bready     (1'b0),
    .host_bid        (),
    .host_bresp      (),
    .host_arvalid    (1'b0),
    .host_arready    (),
    .host_arid       (8'd0),
    .host_araddr     (28'd0),
    .host_arlen      (8'd0),
    .host_arsize     (3'd0),
    .host_arburst    (2'd0),
    .host_rvalid     (),
    .host_rready     (1'b0),
    .host_rid        (),
    .host_rdata      (),
    .host_rresp      (),
    .host_rlast      (),
    .req_valid       (),
    .req_flit        (),
    .req_credit      (1'b0),
    .rsp_valid       (1'b0),
    .rsp_flit        (128'd0),
    .rsp_credit      (),
    .cfg_axi_awvalid (1'b0),
    .cfg_axi_awready (),
    .cfg_axi_awaddr  (16'd0),
    .cfg_axi_wvalid  (1'b0),
    .cfg_axi_wready  (),
    .cfg_axi_wdata   (32'd0),
    .cfg_axi_wstrb   (4'd0),
    .cfg_axi_bvalid  (),
    .cfg_axi_bready  (1'b0),
    .cfg_axi_bresp   (),
    .cfg_axi_arvalid (1'b0),
    .cfg_axi_arready (),
    .cfg_axi_araddr  (16'd0),
    .cfg_axi_rvalid  (),
    .cfg_axi_rready  (1'b0),
    .cfg_axi_rdata   (),
    .cfg_axi_rresp   ()
  );

  task automatic report(int chain, string where, logic seen, logic expected);
    if (errors < 20) begin
      $display("chain %0d %s: %b, expected %b", chain, where, seen, expected);
    end
    errors++;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        sent[chain][shift] = shift % SPACING == chain % SPACING;
      end
    end

    // Inputs change and outputs are sampled at the falling edge, half a period from either
    // rising edge. After k rising edges scan_out shows the bit shifted in at k - LENGTH, and the
    // flop at position p the bit shifted in at k - 1 - p, inverted once at each position up to
    // its own output.
    for (int edges = 0; edges <= SHIFTS; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][edges - LENGTH[chain]] ^ INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            report(chain, $sformatf("scan_out after %0d shifts", edges), scan_out[chain], expected);
          end
          checked++;
        end
        for (int position = 0; position < LENGTH[chain] && position < edges; position++) begin
          logic expected;
          expected = sent[chain][edges - 1 - position] ^ (position % 2 == 0);
          if (flop_qn[chain][position] !== expected) begin
            report(chain, $sformatf("position %0d after %0d shifts", position, edges), flop_qn[chain][position], expected);
          end
        end
      end
      if (edges < SHIFTS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = sent[chain][edges];
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts, %0d scan_out bits and every position at every shift",
               CHAINS, SHIFTS, checked);
    end else begin
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
