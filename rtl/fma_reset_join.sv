// Reset of both domains, decided once for the registers that survive a reset of one domain: the
// descriptor and clear toggles on cfg_clk, their copies in the core and the reset epoch. One
// cfg_clk flop records that the configuration logic was in reset while the core was, and every
// survivor acts on that flop alone. Both inputs are taken through two flops first, so the
// decision never depends on where an asynchronous assertion falls against a clock edge.

module fma_reset_join (
  input  logic clk,
  input  logic cfg_clk,
  input  logic core_reset_n,
  input  logic cfg_reset_n,
  output logic core_both_clear,
  output logic core_reset_end,
  output logic cfg_both_clear
);

  // core reset seen on clk
  // core_held[0] is the only flop that samples the assertion. The release is synchronous, so
  // core_held[1] falls two clk edges after the core logic leaves reset, and core_held[3] two
  // edges later still.
  logic [3:0] core_held;

  always_ff @(posedge clk) begin
    core_held <= {core_held[2:0], !core_reset_n};
  end

  // configuration reset seen on cfg_clk
  logic [1:0] cfg_held;

  always_ff @(posedge cfg_clk) begin
    cfg_held <= {cfg_held[0], !cfg_reset_n};
  end

  // decision
  // Set at a cfg_clk edge at which the configuration logic is still in reset, two edges after
  // its assertion, and the core is in reset or has just left it. It holds until the core has
  // read it and the configuration side has acted on it.
  logic both;
  logic both_seen;
  logic core_window;

  assign core_window = core_held[1] || core_held[2];

  always_ff @(posedge cfg_clk) begin
    if (cfg_held[1] && !cfg_reset_n && core_window) begin
      both <= 1'b1;
    end else if (!(core_window || core_held[3]) && both_seen) begin
      both <= 1'b0;
    end
    both_seen <= both;
  end

  // The configuration side clears its toggles while it is in reset, or at the first edge after
  // its release if the decision came at the last edge of the reset. No commit can be taken at
  // that edge, because the ready flops have only just risen.
  assign cfg_both_clear = both && (!cfg_reset_n || !both_seen);

  // The last edge that can set the decision is the third after the core's release, so the core
  // side reads it up to the fourth, where its copies and the epoch take their final values.
  assign core_both_clear = both && (core_window || core_held[3]);
  assign core_reset_end = core_held[3] && !core_held[2];

endmodule
