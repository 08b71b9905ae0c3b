// A chip-level parent that reads the block by its timing model alone
module view_wrapper (clk, cfg_clk, host_wvalid, host_wready, req_credit, req_valid, cfg_axi_rready, cfg_axi_rvalid, scan_in, scan_out);
  input clk;
  input cfg_clk;
  input host_wvalid;
  output host_wready;
  input req_credit;
  output req_valid;
  input cfg_axi_rready;
  output cfg_axi_rvalid;
  input [31:0] scan_in;
  output [31:0] scan_out;

  contagem_fma u_block (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .host_wvalid(host_wvalid),
    .host_wready(host_wready),
    .req_credit(req_credit),
    .req_valid(req_valid),
    .cfg_axi_rready(cfg_axi_rready),
    .cfg_axi_rvalid(cfg_axi_rvalid),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
