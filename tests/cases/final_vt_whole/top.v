// ============================================================================
// top.v    Top netlist within the SLVT share, with four slices
// ============================================================================

module kiskadee_psb (clk, d, q);
  input clk;
  input [3:0] d;
  output [3:0] q;
  wire [3:0] n;
  INVx1_ASAP7_75t_L u_inv0 (.A(d[0]), .Y(n[0]));
  INVx1_ASAP7_75t_L u_inv1 (.A(d[1]), .Y(n[1]));
  INVx1_ASAP7_75t_L u_inv2 (.A(d[2]), .Y(n[2]));
  INVx1_ASAP7_75t_L u_inv3 (.A(d[3]), .Y(n[3]));
  BUFx2_ASAP7_75t_R u_buf0 (.A(clk), .Y());
  BUFx2_ASAP7_75t_R u_buf1 (.A(clk), .Y());
  BUFx2_ASAP7_75t_R u_buf2 (.A(clk), .Y());
  BUFx2_ASAP7_75t_R u_buf3 (.A(clk), .Y());
  BUFx2_ASAP7_75t_R u_buf4 (.A(clk), .Y());
  BUFx2_ASAP7_75t_R u_buf5 (.A(clk), .Y());
  TAPCELL_ASAP7_75t_R TAP_0 ();
  psb_slice u_slice0 (.clk(clk), .d(n[0]), .q(q[0]));
  psb_slice u_slice1 (.clk(clk), .d(n[1]), .q(q[1]));
  psb_slice u_slice2 (.clk(clk), .d(n[2]), .q(q[2]));
  psb_slice u_slice3 (.clk(clk), .d(n[3]), .q(q[3]));
endmodule
