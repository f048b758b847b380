// ============================================================================
// psb_lanes_probe.sv    Lane count of every elaborated LANES module
// ============================================================================

// Each instance prints its elaborated LANES and fails the run when +lanes
// asks for another value. The runs count the printed lines, so a probe that
// was never bound cannot pass for one that agreed.
module psb_lanes_probe #(
  parameter int LANES = 0
) ();

  int expected;

  initial begin
    if ($value$plusargs("lanes=%d", expected)) begin
      $display("lanes: %m LANES = %0d", LANES);
      if (LANES != expected) begin
        $display("BENCH FAIL lanes: %m elaborated at LANES = %0d, the run asks for %0d", LANES, expected);
        $fatal(1, "lane count");
      end
    end
  end

endmodule

bind kiskadee_psb       psb_lanes_probe #(.LANES(LANES)) u_lanes_probe ();
bind psb_spine          psb_lanes_probe #(.LANES(LANES)) u_lanes_probe ();
bind psb_slot_manager   psb_lanes_probe #(.LANES(LANES)) u_lanes_probe ();
bind psb_drain_engine   psb_lanes_probe #(.LANES(LANES)) u_lanes_probe ();
bind psb_slice          psb_lanes_probe #(.LANES(LANES)) u_lanes_probe ();
bind psb_slice_datapath psb_lanes_probe #(.LANES(LANES)) u_lanes_probe ();
