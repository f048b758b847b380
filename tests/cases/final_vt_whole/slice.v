// ============================================================================
// slice.v    Slice netlist with 40% of its cells SLVT
// ============================================================================

module psb_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire [8:0] n;
  INVx1_ASAP7_75t_SL u_inv0 (.A(d), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_SL u_inv3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L u_inv4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_L u_inv5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_L u_inv6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_L u_inv7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_L u_inv8 (.A(n[7]), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n[8]), .QN(q));
  FILLER_ASAP7_75t_SL FILLER_0_1 ();
endmodule
