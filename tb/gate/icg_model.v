// ============================================================================
// icg_model.v : simulation model of the ASAP7 clock gate
// ============================================================================

// The Liberty gives this cell as a statetable, which read_liberty does not
// turn into a model. The latch is transparent while CLK is low and holds
// while it is high.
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
