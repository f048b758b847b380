// ============================================================================
// dffasr_asap7.v    Simulation model of DFFASRHQNx1_ASAP7_75t_R
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  output wire QN
);

  reg state;

  // State held inverted, as the cell's only output shows it
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b0;
    end else if (!RESETN) begin
      state <= 1'b1;
    end else begin
      state <= ~D;
    end
  end

  // A low set or clear pin acts on its level, also from time zero before any
  // edge. SETN wins when both are low, as in the kit's view.
  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : state;

endmodule
