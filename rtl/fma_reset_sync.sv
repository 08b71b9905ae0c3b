// Reset synchronizer, asserted asynchronously and released on the second clock edge

module fma_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  // In test mode the raw pin drives the reset, so that scan controls it directly.
  assign reset_n_out = test_mode ? reset_n_in : second_n;

endmodule
