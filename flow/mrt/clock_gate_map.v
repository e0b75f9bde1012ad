// ============================================================================
// clock_gate_map.v : clock-gate wrapper onto the kit's ICG
// ============================================================================

module mrt_clock_gate (
  input  clk,
  input  enable,
  input  reset,
  input  test_enable,
  output gated_clk
);

  wire open_gate = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
