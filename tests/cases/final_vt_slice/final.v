// ============================================================================
// final.v    Slice netlist with two thirds of its cells SLVT
// ============================================================================

module psb_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_inv0 (.A(d), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(q));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  TAPCELL_ASAP7_75t_R TAP_1 ();
  FILLER_ASAP7_75t_R FILLER_0_1 ();
  FILLER_ASAP7_75t_R FILLER_0_2 ();
  FILLER_ASAP7_75t_R FILLER_0_3 ();
endmodule
