// Write-combining buffer: eight data lanes and the byte valids, 128 lines each

module fma_wcb (
  input  logic         clk,
  input  logic         scan_en,

  // I3 write
  input  logic         wcb_write_valid,
  input  logic [6:0]   wcb_write_line,
  input  logic         wcb_write_alloc,
  input  logic [511:0] wcb_write_data,
  input  logic [63:0]  wcb_write_strobe,

  // drain read, data the next cycle
  input  logic         wcb_read_enable,
  input  logic [6:0]   wcb_read_line,
  output logic [511:0] wcb_read_data,
  output logic [63:0]  wcb_read_valid
);

  // data lanes, one bit of mask per data bit

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0]  lane_strobe;
    logic [63:0] lane_mask;

    assign lane_strobe = wcb_write_strobe[lane * 8 +: 8];

    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
      assign lane_mask[byte_index * 8 +: 8] = {8{lane_strobe[byte_index]}};
    end

    fma_sram_tp #(
      .DEPTH (128),
      .WIDTH (64)
    ) u_wcb_data (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (wcb_read_enable),
      .read_address  (wcb_read_line),
      .read_data     (wcb_read_data[lane * 64 +: 64]),
      .write_enable  (wcb_write_valid && |lane_strobe),
      .write_address (wcb_write_line),
      .write_data    (wcb_write_data[lane * 64 +: 64]),
      .write_mask    (lane_mask)
    );
  end

  // Byte valids. A new line overwrites all 64 with its strobes, and a merge sets only
  // its own, so a line is never cleared on its way out.

  logic [63:0] valid_data;
  logic [63:0] valid_mask;

  assign valid_data = wcb_write_alloc ? wcb_write_strobe : '1;
  assign valid_mask = wcb_write_alloc ? '1 : wcb_write_strobe;

  fma_sram_tp #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_wcb_valid (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (wcb_read_enable),
    .read_address  (wcb_read_line),
    .read_data     (wcb_read_valid),
    .write_enable  (wcb_write_valid),
    .write_address (wcb_write_line),
    .write_data    (valid_data),
    .write_mask    (valid_mask)
  );

endmodule
