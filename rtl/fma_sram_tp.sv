// Two-port register file wrapper, one read and one masked write port

module fma_sram_tp #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             read_enable,
  input  logic [AW-1:0]    read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [AW-1:0]    write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] write_mask
);

  // Each port's clock runs only in the cycles it is enabled, because the macro's clock pins
  // take their Liberty energy on every edge whether or not the port is enabled.
  logic read_clock;
  logic write_clock;

  fma_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  fma_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  // Any other size instantiates a module that does not exist, so that elaboration fails.
  if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (read_clock),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (write_clock),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (read_clock),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (write_clock),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else begin : g_unsupported
    fma_sram_tp_size_not_in_kit u_macro ();
  end

endmodule
