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

  // test mode bypass
  // In test mode the raw pin drives the reset, so that scan controls it directly. The mux is
  // built from kit cells because synthesis otherwise adds a consensus term, whose raw-reset
  // arc stays timed with test_mode held at 0 and lets the raw reset past the synchronizer.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_bypass_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_n_in),
    .B1 (test_mode_n),
    .B2 (second_n),
    .Y  (reset_n_out)
  );

endmodule
