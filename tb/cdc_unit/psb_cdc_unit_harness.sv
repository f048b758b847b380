// ============================================================================
// psb_cdc_unit_harness.sv    Clock-crossing units wired as in the top
// ============================================================================

module psb_cdc_unit_harness (
  input  logic         clk,
  input  logic         noc_clk,
  input  logic         rst_n,
  input  logic         noc_rst_n,
  input  logic         scan_en,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic         slice_mbist_start,
  input  logic [3:0]   slice_mbist_done,
  input  logic [3:0]   slice_mbist_fail,

  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  output logic         fill_credit,
  output logic         drain_valid,
  output logic [511:0] drain_data,
  input  logic         drain_credit,

  output logic         core_reset_n,
  output logic         bist_active,
  output logic         functional_enable,
  output logic         core_flit_valid,
  output logic [511:0] core_flit_data,
  input  logic         core_flit_pop,
  output logic         fill_link_up,
  input  logic         core_push,
  input  logic [511:0] core_push_data,
  output logic [6:0]   core_free,
  output logic         drain_link_up
);

  logic         noc_reset_n;
  logic         core_gate_n;
  logic         noc_gate_n;
  logic         core_in_reset_noc;
  logic         credit_enable_noc;
  logic         fill_credit_reg;
  logic         drain_valid_reg;

  logic         fill_test_read_mode;
  logic         fill_test_read_enable;
  logic [5:0]   fill_test_read_row;
  logic [511:0] fill_test_read_data;
  logic         fill_test_write_mode;
  logic         fill_test_write_enable;
  logic [5:0]   fill_test_write_row;
  logic         fill_test_write_value;
  logic         drain_test_read_mode;
  logic         drain_test_read_enable;
  logic [5:0]   drain_test_read_row;
  logic [511:0] drain_test_read_data;
  logic         drain_test_write_mode;
  logic         drain_test_write_enable;
  logic [5:0]   drain_test_write_row;
  logic         drain_test_write_value;

  psb_reset_ctrl u_reset_ctrl (
    .clk               (clk),
    .noc_clk           (noc_clk),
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

  psb_top_bist u_top_bist (
    .clk                     (clk),
    .core_reset_n            (core_reset_n),
    .noc_clk                 (noc_clk),
    .noc_reset_n             (noc_reset_n),
    .mbist_start             (mbist_start),
    .mbist_done              (mbist_done),
    .mbist_fail              (mbist_fail),
    .bist_active             (bist_active),
    .functional_enable       (functional_enable),
    .slice_mbist_start       (slice_mbist_start),
    .slice_mbist_done        (slice_mbist_done),
    .slice_mbist_fail        (slice_mbist_fail),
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

  psb_fill_fifo u_fill_fifo (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .core_flit_valid   (core_flit_valid),
    .core_flit_data    (core_flit_data),
    .core_flit_pop     (core_flit_pop),
    .core_link_up      (fill_link_up),
    .noc_clk           (noc_clk),
    .noc_reset_n       (noc_reset_n),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit_reg),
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
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .core_push         (core_push),
    .core_push_data    (core_push_data),
    .core_free         (core_free),
    .core_link_up      (drain_link_up),
    .noc_clk           (noc_clk),
    .noc_reset_n       (noc_reset_n),
    .drain_valid       (drain_valid_reg),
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

  // Pin gates as the top applies them
  assign fill_credit = fill_credit_reg & noc_gate_n;
  assign drain_valid = drain_valid_reg & noc_gate_n;

endmodule
