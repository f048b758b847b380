// ============================================================================
// kiskadee_psb.sv    Partial-sum buffer top level
// ============================================================================

module kiskadee_psb #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          noc_clk,
  input  logic          noc_rst_n,

  // Update link
  input  logic          upd_valid,
  output logic          upd_ready,
  input  logic [1:0]    upd_op,
  input  logic [7:0]    upd_offset,
  input  logic [1023:0] upd_data,

  // Fill link
  input  logic          fill_valid,
  input  logic [511:0]  fill_data,
  output logic          fill_credit,

  // Drain link
  output logic          drain_valid,
  output logic [511:0]  drain_data,
  input  logic          drain_credit,

  // Test
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic          mbist_start,
  output logic          mbist_done,
  output logic          mbist_fail
);

  // ===========================================================================
  // Clock roots and resets
  // ===========================================================================

  logic core_clk;
  logic noc_clock;
  logic core_reset_n;
  logic core_gate_n;
  logic noc_reset_n;
  logic noc_gate_n;
  logic core_in_reset_noc;
  logic credit_enable_noc;
  logic functional_enable;

  psb_clock_mux u_clock_mux_core (
    .clk_a   (clk),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk)
  );

  psb_clock_mux u_clock_mux_noc (
    .clk_a   (noc_clk),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (noc_clock)
  );

  psb_reset_ctrl u_reset_ctrl (
    .clk               (core_clk),
    .noc_clk           (noc_clock),
    .rst_n             (rst_n),
    .noc_rst_n         (noc_rst_n),
    .functional_enable (functional_enable),
    .core_reset_n      (core_reset_n),
    .core_gate_n       (core_gate_n),
    .noc_reset_n       (noc_reset_n),
    .noc_gate_n        (noc_gate_n),
    .core_in_reset_noc (core_in_reset_noc),
    .credit_enable_noc (credit_enable_noc)
  );

  // ===========================================================================
  // Spine and slot manager
  // ===========================================================================

  logic          spine_ready;
  logic          in_valid;
  logic [1:0]    in_op;
  logic [7:0]    in_offset;
  logic          take;
  logic          issue_update;
  logic          issue_bank;
  logic [6:0]    issue_row;
  logic          drain_read;
  logic          drain_bank;
  logic [6:0]    drain_row;
  logic          drain_header;
  logic [63:0]   drain_header_word;
  logic          drain_header_sent;
  logic          spine_push;
  logic [511:0]  spine_push_data;
  logic          drain_push;
  logic [511:0]  drain_push_data;
  logic [6:0]    drain_free;
  logic          drain_link_up;
  logic          flit_valid;
  logic [511:0]  flit_data;
  logic          flit_pop;
  logic          fill_write;
  logic          fill_zero;
  logic          fill_flit;
  logic          fill_bank;
  logic [6:0]    fill_row;

  logic          slice_upd_valid;
  logic          slice_upd_bank;
  logic [6:0]    slice_upd_row;
  logic [1023:0] slice_upd_data;
  logic          slice_drain_read;
  logic          slice_drain_bank;
  logic [6:0]    slice_drain_row;
  logic [1023:0] slice_drain_data;
  logic [3:0]    slice_fill_valid;
  logic          slice_fill_bank;
  logic [6:0]    slice_fill_row;
  logic [511:0]  slice_fill_data;

  psb_spine #(
    .LANES (LANES)
  ) u_spine (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .functional_enable (functional_enable),
    .upd_valid         (upd_valid),
    .upd_ready         (spine_ready),
    .upd_op            (upd_op),
    .upd_offset        (upd_offset),
    .upd_data          (upd_data),
    .in_valid          (in_valid),
    .in_op             (in_op),
    .in_offset         (in_offset),
    .take              (take),
    .issue_update      (issue_update),
    .issue_bank        (issue_bank),
    .issue_row         (issue_row),
    .drain_read        (drain_read),
    .drain_bank        (drain_bank),
    .drain_row         (drain_row),
    .drain_header      (drain_header),
    .drain_header_word (drain_header_word),
    .drain_header_sent (drain_header_sent),
    .fill_write        (fill_write),
    .fill_zero         (fill_zero),
    .fill_flit         (fill_flit),
    .fill_bank         (fill_bank),
    .fill_row          (fill_row),
    .flit_data         (flit_data),
    .slice_upd_valid   (slice_upd_valid),
    .slice_upd_bank    (slice_upd_bank),
    .slice_upd_row     (slice_upd_row),
    .slice_upd_data    (slice_upd_data),
    .slice_drain_read  (slice_drain_read),
    .slice_drain_bank  (slice_drain_bank),
    .slice_drain_row   (slice_drain_row),
    .slice_drain_data  (slice_drain_data),
    .slice_fill_valid  (slice_fill_valid),
    .slice_fill_bank   (slice_fill_bank),
    .slice_fill_row    (slice_fill_row),
    .slice_fill_data   (slice_fill_data),
    .drain_push        (spine_push),
    .drain_push_data   (spine_push_data)
  );

  psb_slot_manager #(
    .LANES (LANES)
  ) u_slot_manager (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_op             (in_op),
    .in_offset         (in_offset),
    .take              (take),
    .issue_update      (issue_update),
    .issue_bank        (issue_bank),
    .issue_row         (issue_row),
    .drain_read        (drain_read),
    .drain_bank        (drain_bank),
    .drain_row         (drain_row),
    .drain_header      (drain_header),
    .drain_header_word (drain_header_word),
    .drain_header_sent (drain_header_sent),
    .drain_push        (drain_push),
    .drain_free        (drain_free),
    .drain_link_up     (drain_link_up),
    .flit_valid        (flit_valid),
    .flit_header       (flit_data[95:0]),
    .flit_pop          (flit_pop),
    .fill_write        (fill_write),
    .fill_zero         (fill_zero),
    .fill_flit         (fill_flit),
    .fill_bank         (fill_bank),
    .fill_row          (fill_row)
  );

  // ===========================================================================
  // Drain bus corner register
  // ===========================================================================

  // The drain bus turns north to the drain FIFO through one more register at
  // the inner corner. The slot manager counts a flit as in flight until it
  // leaves this register, which is when the FIFO's free count sees it.
  logic corner_clk;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      drain_push <= 1'b0;
    end else begin
      drain_push <= spine_push;
    end
  end

  psb_clock_gate u_drain_corner_gate (
    .clk       (core_clk),
    .enable    (spine_push),
    .scan_en   (scan_en),
    .gated_clk (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    drain_push_data <= spine_push_data;
  end

  // ===========================================================================
  // Slices
  // ===========================================================================

  // The slices are hardened with their own default lane count, which must
  // equal LANES, so they take no parameter here.
  logic       slice_mbist_start;
  logic [3:0] slice_mbist_done;
  logic [3:0] slice_mbist_fail;

  // Scan chains 0 to 13 enter the slices straight from scan_in, and the
  // layout stitches the top's core registers between the slices and
  // scan_out. Chains 14 and 15 hold the NoC registers alone, so u_slice3
  // runs its chains 0 and 1 on into its chains 2 and 3.
  logic [1:0] slice3_scan_link;

  // Chains are stitched after synthesis
  assign scan_out[15:14] = 2'b00;

  psb_slice u_slice0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .mbist_start (slice_mbist_start),
    .mbist_done  (slice_mbist_done[0]),
    .mbist_fail  (slice_mbist_fail[0]),
    .upd_valid   (slice_upd_valid),
    .upd_bank    (slice_upd_bank),
    .upd_row     (slice_upd_row),
    .upd_data    (slice_upd_data[255:0]),
    .drain_read  (slice_drain_read),
    .drain_bank  (slice_drain_bank),
    .drain_row   (slice_drain_row),
    .drain_data  (slice_drain_data[255:0]),
    .fill_valid  (slice_fill_valid[0]),
    .fill_bank   (slice_fill_bank),
    .fill_row    (slice_fill_row),
    .fill_data   (slice_fill_data[255:0])
  );

  psb_slice u_slice1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .mbist_start (slice_mbist_start),
    .mbist_done  (slice_mbist_done[1]),
    .mbist_fail  (slice_mbist_fail[1]),
    .upd_valid   (slice_upd_valid),
    .upd_bank    (slice_upd_bank),
    .upd_row     (slice_upd_row),
    .upd_data    (slice_upd_data[511:256]),
    .drain_read  (slice_drain_read),
    .drain_bank  (slice_drain_bank),
    .drain_row   (slice_drain_row),
    .drain_data  (slice_drain_data[511:256]),
    .fill_valid  (slice_fill_valid[1]),
    .fill_bank   (slice_fill_bank),
    .fill_row    (slice_fill_row),
    .fill_data   (slice_fill_data[511:256])
  );

  psb_slice u_slice2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .mbist_start (slice_mbist_start),
    .mbist_done  (slice_mbist_done[2]),
    .mbist_fail  (slice_mbist_fail[2]),
    .upd_valid   (slice_upd_valid),
    .upd_bank    (slice_upd_bank),
    .upd_row     (slice_upd_row),
    .upd_data    (slice_upd_data[767:512]),
    .drain_read  (slice_drain_read),
    .drain_bank  (slice_drain_bank),
    .drain_row   (slice_drain_row),
    .drain_data  (slice_drain_data[767:512]),
    .fill_valid  (slice_fill_valid[2]),
    .fill_bank   (slice_fill_bank),
    .fill_row    (slice_fill_row),
    .fill_data   (slice_fill_data[255:0])
  );

  psb_slice u_slice3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     ({slice3_scan_link, scan_in[13:12]}),
    .scan_out    ({scan_out[13:12], slice3_scan_link}),
    .mbist_start (slice_mbist_start),
    .mbist_done  (slice_mbist_done[3]),
    .mbist_fail  (slice_mbist_fail[3]),
    .upd_valid   (slice_upd_valid),
    .upd_bank    (slice_upd_bank),
    .upd_row     (slice_upd_row),
    .upd_data    (slice_upd_data[1023:768]),
    .drain_read  (slice_drain_read),
    .drain_bank  (slice_drain_bank),
    .drain_row   (slice_drain_row),
    .drain_data  (slice_drain_data[1023:768]),
    .fill_valid  (slice_fill_valid[3]),
    .fill_bank   (slice_fill_bank),
    .fill_row    (slice_fill_row),
    .fill_data   (slice_fill_data[511:256])
  );

  // Slice BIST results, registered under each slice
  //
  // A slice's result takes most of a cycle to leave the slice, and the merge
  // in the top BIST lies at the far end of the south leg. The results hold
  // until reset, so this stage only delays mbist_done by one cycle.
  logic [3:0] slice_result_done;
  logic [3:0] slice_result_fail;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slice_result_done <= 4'h0;
      slice_result_fail <= 4'h0;
    end else begin
      slice_result_done <= slice_mbist_done;
      slice_result_fail <= slice_mbist_fail;
    end
  end

  // ===========================================================================
  // FIFOs
  // ===========================================================================

  logic         fill_credit_noc;
  logic         drain_valid_noc;

  logic         fill_test_write_mode;
  logic         fill_test_write_enable;
  logic [5:0]   fill_test_write_row;
  logic         fill_test_write_value;
  logic         fill_test_read_mode;
  logic         fill_test_read_enable;
  logic [5:0]   fill_test_read_row;
  logic [511:0] fill_test_read_data;
  logic         drain_test_write_mode;
  logic         drain_test_write_enable;
  logic [5:0]   drain_test_write_row;
  logic         drain_test_write_value;
  logic         drain_test_read_mode;
  logic         drain_test_read_enable;
  logic [5:0]   drain_test_read_row;
  logic [511:0] drain_test_read_data;

  psb_fill_fifo u_fill_fifo (
    .clk               (core_clk),
    .core_reset_n      (core_reset_n),
    .core_flit_valid   (flit_valid),
    .core_flit_data    (flit_data),
    .core_flit_pop     (flit_pop),
    .core_link_up      (),
    .noc_clk           (noc_clock),
    .noc_reset_n       (noc_reset_n),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit_noc),
    .core_in_reset_noc (core_in_reset_noc),
    .credit_enable_noc (credit_enable_noc),
    .scan_en           (scan_en),
    .test_write_mode   (fill_test_write_mode),
    .test_write_enable (fill_test_write_enable),
    .test_write_row    (fill_test_write_row),
    .test_write_value  (fill_test_write_value),
    .test_read_mode    (fill_test_read_mode),
    .test_read_enable  (fill_test_read_enable),
    .test_read_row     (fill_test_read_row),
    .test_read_data    (fill_test_read_data)
  );

  psb_drain_fifo u_drain_fifo (
    .clk               (core_clk),
    .core_reset_n      (core_reset_n),
    .core_push         (drain_push),
    .core_push_data    (drain_push_data),
    .core_free         (drain_free),
    .core_link_up      (drain_link_up),
    .noc_clk           (noc_clock),
    .noc_reset_n       (noc_reset_n),
    .drain_valid       (drain_valid_noc),
    .drain_data        (drain_data),
    .drain_credit      (drain_credit),
    .core_in_reset_noc (core_in_reset_noc),
    .scan_en           (scan_en),
    .test_write_mode   (drain_test_write_mode),
    .test_write_enable (drain_test_write_enable),
    .test_write_row    (drain_test_write_row),
    .test_write_value  (drain_test_write_value),
    .test_read_mode    (drain_test_read_mode),
    .test_read_enable  (drain_test_read_enable),
    .test_read_row     (drain_test_read_row),
    .test_read_data    (drain_test_read_data)
  );

  // ===========================================================================
  // BIST
  // ===========================================================================

  psb_top_bist u_top_bist (
    .clk                     (core_clk),
    .core_reset_n            (core_reset_n),
    .noc_clk                 (noc_clock),
    .noc_reset_n             (noc_reset_n),
    .mbist_start             (mbist_start),
    .mbist_done              (mbist_done),
    .mbist_fail              (mbist_fail),
    .bist_active             (),
    .functional_enable       (functional_enable),
    .slice_mbist_start       (slice_mbist_start),
    .slice_mbist_done        (slice_result_done),
    .slice_mbist_fail        (slice_result_fail),
    .fill_test_read_mode     (fill_test_read_mode),
    .fill_test_read_enable   (fill_test_read_enable),
    .fill_test_read_row      (fill_test_read_row),
    .fill_test_read_data     (fill_test_read_data),
    .drain_test_write_mode   (drain_test_write_mode),
    .drain_test_write_enable (drain_test_write_enable),
    .drain_test_write_row    (drain_test_write_row),
    .drain_test_write_value  (drain_test_write_value),
    .fill_test_write_mode    (fill_test_write_mode),
    .fill_test_write_enable  (fill_test_write_enable),
    .fill_test_write_row     (fill_test_write_row),
    .fill_test_write_value   (fill_test_write_value),
    .drain_test_read_mode    (drain_test_read_mode),
    .drain_test_read_enable  (drain_test_read_enable),
    .drain_test_read_row     (drain_test_read_row),
    .drain_test_read_data    (drain_test_read_data)
  );

  // ===========================================================================
  // Pin gates
  // ===========================================================================

  // Each gate falls with its own pin, ahead of the registers' reset, and
  // rises on a clock edge. core_gate_n also covers a NoC reset, which reaches
  // the core on a clk edge.
  assign upd_ready   = spine_ready & core_gate_n;
  assign fill_credit = fill_credit_noc & noc_gate_n;
  assign drain_valid = drain_valid_noc & noc_gate_n;

endmodule
