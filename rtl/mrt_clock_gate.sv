// ============================================================================
// mrt_clock_gate.sv : latch-based integrated clock gate
// ============================================================================

module mrt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // The gate opens during reset so that gated registers take their reset
  // value, and in scan shift so that the chains shift.
  always_latch begin
    if (!clk)
      enable_latched = enable | reset | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
