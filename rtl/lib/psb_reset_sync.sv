// ============================================================================
// psb_reset_sync.sv    Reset synchronizer, pin gate and register reset
// ============================================================================

module psb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic gate_n,
  output logic reset_n
);

  logic gate_stage1_qn;
  logic sync_stage1;
  logic sync_stage2;

  // ---------------------------------------------------------------------------
  // Pin gate term
  // ---------------------------------------------------------------------------

  // The pin clears stage 1 and sets stage 2, so gate_n falls with the pin and
  // rises on the second edge after it. Stage 2 leaves set with its D equal to
  // its set value, so only stage 1 can be metastable at the release. The kit
  // has no scan flop with a set or clear pin, so these two are not scanned.
  DFFASRHQNx1_ASAP7_75t_R u_gate_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (gate_stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_gate_stage2 (
    .CLK    (clk),
    .D      (gate_stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (gate_n)
  );

  // ---------------------------------------------------------------------------
  // Register reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  assign reset_n = sync_stage2;

endmodule
