// ============================================================================
// slvt_heavy.v : netlist with three SLVT cells in five
// ============================================================================

module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx4_ASAP7_75t_SL u_buffer (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(q));
  INVx1_ASAP7_75t_L u_output (.A(q), .Y(y));
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule
