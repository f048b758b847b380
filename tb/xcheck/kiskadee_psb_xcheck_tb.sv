// ============================================================================
// kiskadee_psb_xcheck_tb.sv    Top control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module kiskadee_psb_xcheck_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real NOC_PERIOD  = 1.25;

  // Each pin low for 16 noc_clk edges (20 clk edges), the minimum of the
  // specification. Every later pulse falls and rises 0.1 ns and 0.3 ns after
  // a whole nanosecond, which no edge of either clock meets.
  localparam real RESET_NS    = 20.2;
  localparam real WINDOW_NS   = 300.0;
  localparam int  BIST_CYCLES = 50000;

  // Bounds of the Kiskadee-PSB Interface, in clk edges after a pin falls
  localparam int NOC_READY_EDGES = 3;
  localparam int BIST_EDGES      = 4;

  logic clk         = 1'b0;
  logic noc_clk     = 1'b0;
  logic rst_n       = 1'b0;
  logic noc_rst_n   = 1'b0;
  logic mbist_start = 1'b0;
  logic upd_ready;
  logic fill_credit;
  logic drain_valid;
  logic mbist_done;
  logic mbist_fail;
  logic released    = 1'b0;
  int   core_reset_edges  = 0;
  int   noc_reset_edges   = 0;
  int   errors      = 0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(NOC_PERIOD / 2) noc_clk = ~noc_clk;

  // The register resets leave their plain two-flop synchronizers only at the
  // second edge of their clock, so until then the design's assertions, which
  // are disabled in reset, see an unknown reset. They start once both clocks
  // have made two edges.
  initial begin
    $assertoff;
    fork
      repeat (2) @(posedge clk);
      repeat (2) @(posedge noc_clk);
    join
    #0.1;
    $asserton;
  end

  // ==========================================================================
  // Top, idle links, unknown data and scan inputs
  // ==========================================================================

  kiskadee_psb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .noc_clk      (noc_clk),
    .noc_rst_n    (noc_rst_n),
    .upd_valid    (1'b0),
    .upd_ready    (upd_ready),
    .upd_op       ('x),
    .upd_offset   ('x),
    .upd_data     ('x),
    .fill_valid   (1'b0),
    .fill_data    ('x),
    .fill_credit  (fill_credit),
    .drain_valid  (drain_valid),
    .drain_data   (),
    .drain_credit (1'b0),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('x),
    .scan_out     (),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // ==========================================================================
  // clk edges since each pin fell
  // ==========================================================================

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    noc_reset_edges  <= noc_rst_n ? 0 : noc_reset_edges + 1;
  end

  // ==========================================================================
  // Samples on the falling edge of each clock
  // ==========================================================================

  task automatic report(string clock, string what);
    if (errors < 10) begin
      $error("%s at %0.3f ns: %s: upd_ready %b fill_credit %b drain_valid %b mbist_done %b mbist_fail %b",
             clock, $realtime, what, upd_ready, fill_credit, drain_valid, mbist_done, mbist_fail);
    end
    errors++;
  endtask

  task automatic sample(string clock);
    logic [4:0] outputs;
    outputs = {upd_ready, fill_credit, drain_valid, mbist_done, mbist_fail};

    // Known outputs from the first release on
    if (released) begin
      if ($isunknown(outputs)) begin
        report(clock, "unknown output");
      end
      $display("trace %s %0.3f %b", clock, $realtime, outputs);
    end

    // No drain packet is ever sent
    if (drain_valid !== 1'b0) begin
      report(clock, "drain_valid without a packet");
    end

    // Either pin low
    if (!noc_rst_n && fill_credit !== 1'b0) begin
      report(clock, "fill_credit in NoC reset");
    end
    if ((!rst_n || (!noc_rst_n && noc_reset_edges >= NOC_READY_EDGES)) && upd_ready !== 1'b0) begin
      report(clock, "upd_ready in reset");
    end
    if (((!rst_n && core_reset_edges >= BIST_EDGES) || (!noc_rst_n && noc_reset_edges >= BIST_EDGES))
        && {mbist_done, mbist_fail} !== 2'b00) begin
      report(clock, $sformatf("BIST result %0d clk edges into the reset", !rst_n ? core_reset_edges : noc_reset_edges));
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge noc_clk) sample("noc_clk");

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // With mbist_start high the run goes on to mbist_done, whose rise the
  // Kiskadee-PSB Interface bounds, so that the next reset has a result to
  // clear.
  task automatic settle(input bit start);
    if (start) begin
      for (int cycle = 0; cycle < BIST_CYCLES && mbist_done !== 1'b1; cycle++) begin
        @(negedge clk);
      end
      if (mbist_done !== 1'b1) begin
        report("clk", $sformatf("mbist_done still low %0d cycles after the release", BIST_CYCLES));
      end
    end
    #(WINDOW_NS);
  endtask

  task automatic pulse(input bit core, input bit noc);
    #($floor($realtime) + 1.1 - $realtime);
    if (core) rst_n = 1'b0;
    if (noc) noc_rst_n = 1'b0;
    #(RESET_NS);
    rst_n     = 1'b1;
    noc_rst_n = 1'b1;
  endtask

  initial begin
    int start;
    if (!$value$plusargs("mbist_start=%d", start)) begin
      start = 0;
    end
    mbist_start = start[0];

    // Power-up, both pins
    #(RESET_NS);
    rst_n     = 1'b1;
    noc_rst_n = 1'b1;
    released  = 1'b1;
    settle(start[0]);

    // noc_rst_n alone, then rst_n alone
    pulse(1'b0, 1'b1);
    settle(start[0]);
    pulse(1'b1, 1'b0);
    settle(start[0]);

    if (errors != 0) begin
      $error("XCHECK FAIL: %0d samples with an unknown, ungated or uncleared output (mbist_start %0d)",
             errors, start);
    end else begin
      $display("XCHECK PASS: upd_ready %b fill_credit %b drain_valid %b mbist_done %b mbist_fail %b at %0.0f ns after the last reset (mbist_start %0d)",
               upd_ready, fill_credit, drain_valid, mbist_done, mbist_fail, WINDOW_NS, start);
    end
    $finish;
  end

endmodule
