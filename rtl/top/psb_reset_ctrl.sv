// ============================================================================
// psb_reset_ctrl.sv    Core and NoC domain resets, link request
// ============================================================================

module psb_reset_ctrl (
  input  logic clk,
  input  logic noc_clk,
  input  logic rst_n,
  input  logic noc_rst_n,
  input  logic functional_enable,
  output logic core_reset_n,
  output logic core_gate_n,
  output logic noc_reset_n,
  output logic noc_gate_n,
  output logic core_in_reset_noc,
  output logic credit_enable_noc
);

  logic       core_pin_reset_n;
  logic       core_pin_gate_n;
  logic       noc_released_core;
  logic       link_request;
  logic       link_request_noc;
  logic       core_gate_noc;
  logic [4:0] release_count;

  // ---------------------------------------------------------------------------
  // NoC domain reset
  // ---------------------------------------------------------------------------

  psb_reset_sync u_noc_reset_sync (
    .clk     (noc_clk),
    .rst_n   (noc_rst_n),
    .gate_n  (noc_gate_n),
    .reset_n (noc_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Core domain reset
  // ---------------------------------------------------------------------------

  psb_reset_sync u_core_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .gate_n  (core_pin_gate_n),
    .reset_n (core_pin_reset_n)
  );

  // The NoC reset enters the core domain only through this synchronizer, so
  // that it asserts on a clk edge and never drops a core output in mid-cycle.
  psb_sync_bit u_noc_reset_core_sync (
    .clk (clk),
    .d   (noc_rst_n),
    .q   (noc_released_core)
  );

  assign core_reset_n = core_pin_reset_n & noc_released_core;
  assign core_gate_n  = core_pin_gate_n & noc_released_core;

  // ---------------------------------------------------------------------------
  // Link request toward the NoC side
  // ---------------------------------------------------------------------------

  // The request rises only after the BIST has finished or was not requested,
  // so the FIFOs stay flushed while the BIST owns their macros.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      link_request <= 1'b0;
    end else begin
      link_request <= functional_enable;
    end
  end

  psb_sync_bit u_link_request_sync (
    .clk (noc_clk),
    .d   (link_request),
    .q   (link_request_noc)
  );

  // The gate term reaches the NoC side 2 or 3 clk edges ahead of the request,
  // which falls only once the core registers are in reset.
  psb_sync_bit u_core_gate_sync (
    .clk (noc_clk),
    .d   (core_pin_gate_n),
    .q   (core_gate_noc)
  );

  assign core_in_reset_noc = ~(link_request_noc & core_gate_noc);

  // ---------------------------------------------------------------------------
  // Fill credit hold-off after NoC reset release
  // ---------------------------------------------------------------------------

  always_ff @(posedge noc_clk) begin
    if (!noc_reset_n) begin
      release_count <= 5'd0;
    end else if (!release_count[4]) begin
      release_count <= release_count + 5'd1;
    end
  end

  assign credit_enable_noc = release_count[4];

endmodule
