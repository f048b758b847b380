// ============================================================================
// synth.v    Synthesized slice of two cells and eight macros
// ============================================================================

module psb_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  INVx1_ASAP7_75t_L \u_lane.add_0  (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \u_lane.sum_q[0]$_DFF_P_  (.CLK(clk), .D(n1), .QN(q));
  fakeregfile_128x64 \u_memory.u_bank0_macro0.u_macro  (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 \u_memory.u_bank0_macro1.u_macro  (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 \u_memory.u_bank0_macro2.u_macro  (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 \u_memory.u_bank0_macro3.u_macro  (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 \u_memory.u_bank1_macro0.u_macro  (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 \u_memory.u_bank1_macro1.u_macro  (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 \u_memory.u_bank1_macro2.u_macro  (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 \u_memory.u_bank1_macro3.u_macro  (.rclk(clk), .wclk(clk));
endmodule
