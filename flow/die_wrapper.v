// ============================================================================
// die_wrapper.v    Minimal die around the block for view read-back
// ============================================================================

module kiskadee_die (clk, noc_clk, scan_clk, rst_n, noc_rst_n, scan_mode, scan_en,
    upd_valid, upd_op, upd_offset, upd_data, upd_ready,
    fill_valid, fill_data, fill_credit, drain_valid, drain_data, drain_credit,
    mbist_start, mbist_done, mbist_fail, scan_in, scan_out);

  // Clocks, resets and test controls
  input          clk;
  input          noc_clk;
  input          scan_clk;
  input          rst_n;
  input          noc_rst_n;
  input          scan_mode;
  input          scan_en;

  // Update link
  input          upd_valid;
  input  [1:0]   upd_op;
  input  [7:0]   upd_offset;
  input  [1023:0] upd_data;
  output         upd_ready;

  // Fill and drain links
  input          fill_valid;
  input  [511:0] fill_data;
  output         fill_credit;
  output         drain_valid;
  output [511:0] drain_data;
  input          drain_credit;

  // BIST and scan
  input          mbist_start;
  output         mbist_done;
  output         mbist_fail;
  input  [15:0]  scan_in;
  output [15:0]  scan_out;

  kiskadee_psb u_block (
    .clk          (clk),
    .noc_clk      (noc_clk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .noc_rst_n    (noc_rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .upd_valid    (upd_valid),
    .upd_op       (upd_op),
    .upd_offset   (upd_offset),
    .upd_data     (upd_data),
    .upd_ready    (upd_ready),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_credit (drain_credit),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .scan_in      (scan_in),
    .scan_out     (scan_out));

endmodule
