// ============================================================================
// icg_model.v : simulation models of the ASAP7 clock gates
// ============================================================================

// The Liberty gives these cells as a statetable, which read_liberty does not
// turn into a model. The latch is transparent while CLK is low and holds
// while it is high. The tree uses ICGx1 in LVT, and the ECO stage resizes late
// gates to ICGx2 in SLVT, which has the same function.
module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (CLK == 1'b0)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

module ICGx2_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (CLK == 1'b0)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
