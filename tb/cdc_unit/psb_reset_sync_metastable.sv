// ============================================================================
// psb_reset_sync_metastable.sv    Reset synchronizer model, random resolution
// ============================================================================

// Stands in for the RTL reset synchronizer in the metastable build. The gate
// chain is cleared at once by the pin, and its first stage resolves a release
// near an edge at random. The register chain resolves either pin change near
// an edge at random, as the plain synchronizer model does.
module psb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic gate_n,
  output logic reset_n
);

  logic    gate_stage1;
  logic    gate_stage2;
  logic    sync_stage1;
  logic    sync_stage2;
  realtime changed;
  bit      gate_pending;
  bit      sync_pending;
  int      window_ps;

  initial begin
    if (!$value$plusargs("sync_window_ps=%d", window_ps)) window_ps = 300;
    changed      = -1000.0;
    gate_pending = 1'b0;
    sync_pending = 1'b0;
  end

  function automatic bit late();
    return ($realtime - changed) * 1000.0 < window_ps && $urandom_range(1) == 1;
  endfunction

  always @(posedge rst_n or negedge rst_n) begin
    changed      = $realtime;
    gate_pending = rst_n;
    sync_pending = 1'b1;
  end

  // Gate chain
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_stage1 <= 1'b0;
      gate_stage2 <= 1'b0;
    end else begin
      if (gate_pending && late()) begin
        gate_stage1 <= gate_stage1;
      end else begin
        gate_stage1 <= 1'b1;
      end
      gate_stage2 <= gate_stage1;
      gate_pending = 1'b0;
    end
  end

  // A low pin holds the gate low from time zero, before any edge
  assign gate_n = rst_n & gate_stage2;

  // Register chain
  always @(posedge clk) begin
    if (sync_pending && late()) begin
      sync_stage1 <= sync_stage1;
    end else begin
      sync_stage1 <= rst_n;
    end
    sync_stage2 <= sync_stage1;
    sync_pending = 1'b0;
  end

  assign reset_n = sync_stage2;

endmodule
