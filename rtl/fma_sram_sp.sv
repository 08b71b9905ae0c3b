// Single-port SRAM wrapper

module fma_sram_sp #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             enable,
  input  logic             write,
  input  logic [AW-1:0]    address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // The clock runs only in enabled cycles, because the macro's clock pin takes its Liberty
  // energy on every edge.
  logic macro_clock;

  fma_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clock)
  );

  // Any other size instantiates a module that does not exist, so that elaboration fails.
  if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (macro_clock),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk     (macro_clock),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_unsupported
    fma_sram_sp_size_not_in_kit u_macro ();
  end

endmodule
