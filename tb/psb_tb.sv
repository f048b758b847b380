// ============================================================================
// psb_tb.sv    Self-checking top-level testbench of kiskadee_psb
// ============================================================================

module psb_tb;

  import psb_ref_model_pkg::*;
  import psb_stimulus_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real RESET_LENGTH_NS = 20.0;
  localparam real NOC_PERIOD_NS   = 1.25;
  localparam int  FILL_DEPTH      = 64;
  localparam int  SLOTS           = 256;

  // Bounds at the ports around a reset: upd_ready falls within three clk
  // edges of noc_rst_n, fill credits stop within eight noc_clk edges of
  // rst_n, upd_ready rises within 16 clk cycles of the release, and BIST
  // ends within 50,000 clk cycles.
  localparam int  NOC_RESET_READY_EDGES   = 3;
  // mbist_done and mbist_fail come from registers of the core domain, which
  // a reset of either pin reaches through a two-stage synchronizer
  localparam int  BIST_RESET_EDGES        = 4;
  localparam int  CORE_RESET_CREDIT_EDGES = 8;
  localparam int  READY_AFTER_RELEASE     = 16;
  localparam int  BIST_CYCLES             = 50000;

  // The core domain leaves reset through two-stage synchronizers, so its
  // synchronous-reset registers still load their reset values at the first
  // two clk edges after the last pin rises. upd_ready, a register, can then
  // rise no earlier than just after the third edge. The release handshake
  // needs both synchronizers and a crossing back into noc_clk, so no fill
  // credit returns, and no fill header is kept, at the first two noc_clk
  // edges after rst_n rises.
  localparam int  CORE_RELEASE_EDGES = 3;
  localparam int  NOC_RELEASE_EDGES  = 2;

  // Earliest edge after the rise of noc_rst_n at which the block's NoC end
  // leaves reset (R of rule C3). A stray fill flit or drain credit sampled
  // up to this edge meets logic in reset and must be ignored.
  localparam int  NOC_RELEASE_FIRST = 2;

  // Reset kinds, each pin low for exactly RESET_LENGTH_NS
  localparam int  RESET_CORE       = 0;
  localparam int  RESET_NOC        = 1;
  localparam int  RESET_BOTH       = 2;
  localparam int  RESET_CORE_FIRST = 3;
  localparam int  RESET_NOC_FIRST  = 4;
  localparam int  RESET_KINDS      = 5;

  // mbist_start around a reset: low; high from before the reset until the
  // caller lowers it; high except at the two clk edges that can sample it
  // after rst_n rises; high only at those two edges
  localparam int  MBIST_LOW  = 0;
  localparam int  MBIST_HELD = 1;
  localparam int  MBIST_MISS = 2;
  localparam int  MBIST_HIT  = 3;

  // Transfers between the clocks that the crossing sweeps reset into
  localparam int  CROSS_FILL         = 0;
  localparam int  CROSS_DRAIN        = 1;
  localparam int  CROSS_CORE_RELEASE = 2;
  localparam int  CROSS_NOC_RELEASE  = 3;
  localparam real CROSS_STEP_NS      = 0.4;

  localparam int  STYLE_MODERATE = psb_stimulus::STYLE_MODERATE;
  localparam int  STYLE_SPECIAL  = psb_stimulus::STYLE_SPECIAL;

  string  test_name;
  int     seed;
  real    period_ns;
  real    noc_phase_ns;
  int     lanes;
  int     timeout_us;
  int     iterations;
  int     stray_credit_last;
  string  phase;
  string  slice_fault_path;
  string  fifo_fault_path;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================

  logic          clk;
  logic          noc_clk;
  logic          scan_clk;
  logic          rst_n;
  logic          noc_rst_n;

  logic          upd_valid;
  logic          upd_ready;
  logic [1:0]    upd_op;
  logic [7:0]    upd_offset;
  logic [1023:0] upd_data;

  logic          fill_valid;
  logic [511:0]  fill_data;
  logic          fill_credit;

  logic          drain_valid;
  logic [511:0]  drain_data;
  logic          drain_credit;

  logic          scan_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic          mbist_start;
  logic          mbist_done;
  logic          mbist_fail;

  // The register resets leave their synchronizers only at the second clk
  // edge after power-up, so until then the design's assertions, which are
  // disabled in reset, see an unknown reset in four-state simulation.
  initial begin
    $assertoff;
    #3.2;
    $asserton;
  end

  initial begin
    clk         = 1'b0;
    noc_clk     = 1'b0;
    scan_clk    = 1'b0;
    rst_n       = 1'b0;
    noc_rst_n   = 1'b0;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    mbist_start = 1'b0;
  end

  // ==========================================================================
  // Design and link agents
  // ==========================================================================

  kiskadee_psb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .noc_clk     (noc_clk),
    .noc_rst_n   (noc_rst_n),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_op      (upd_op),
    .upd_offset  (upd_offset),
    .upd_data    (upd_data),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_credit (fill_credit),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_credit(drain_credit),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  psb_array_model array (
    .clk       (clk),
    .upd_ready (upd_ready),
    .upd_valid (upd_valid),
    .upd_op    (upd_op),
    .upd_offset(upd_offset),
    .upd_data  (upd_data)
  );

  psb_fill_router fill_router (
    .noc_clk    (noc_clk),
    .noc_rst_n  (noc_rst_n),
    .core_rst_n (rst_n),
    .fill_credit(fill_credit),
    .fill_valid (fill_valid),
    .fill_data  (fill_data)
  );

  psb_drain_router drain_router (
    .noc_clk     (noc_clk),
    .noc_rst_n   (noc_rst_n),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_credit(drain_credit)
  );

  // A fill header that crosses just after a core reset ends may be kept or
  // discarded, depending on when the release handshake completes. The bench
  // then follows both outcomes and drops the one that the drained data
  // contradicts.
  psb_ref_model model = new();
  psb_ref_model alternative;
  bit           alternative_open;

  initial alternative_open = 1'b0;

  // ==========================================================================
  // Failure and random numbers
  // ==========================================================================

  task automatic set_phase(input string name);
    phase = name;
    $display("%0.1f ns: %s", $realtime, name);
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0.3f ns, phase %s: %s", test_name, $realtime, phase, message);
    $fatal(1, "testbench");
  endtask

  psb_stimulus stimulus;

  function automatic logic [31:0] random32();
    return stimulus.random32();
  endfunction

  function automatic int random_range(input int low, input int high);
    return stimulus.range(low, high);
  endfunction

  function automatic bit random_percent(input int percent);
    return stimulus.percent(percent);
  endfunction

  function automatic logic [1023:0] random_row(input int style);
    return stimulus.row(style);
  endfunction

  function automatic logic [511:0] header_flit(input int kind, input int rows, input logic [7:0] address,
                                               input logic [31:0] data);
    return stimulus.header(kind, rows, address, data);
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================

  longint clk_cycles;
  bit     checks_armed;
  int     transfers_accepted;
  int     rows_accepted;
  int     windows_sent;
  int     windows_kept;
  int     noc_low_clk_edges;
  int     core_low_noc_edges;
  int     core_low_clk_edges;
  int     core_release_clk_edges;
  int     core_release_noc_edges;
  bit     outputs_checked;
  bit     bist_expected;
  realtime last_clk_rise;
  bit     bist_running;

  initial begin
    clk_cycles             = 0;
    checks_armed           = 1'b0;
    transfers_accepted     = 0;
    windows_sent           = 0;
    windows_kept           = 0;
    rows_accepted          = 0;
    noc_low_clk_edges      = 0;
    core_low_noc_edges     = 0;
    core_low_clk_edges     = 0;
    core_release_clk_edges = 0;
    core_release_noc_edges = 1000;
    outputs_checked        = 1'b0;
    bist_expected          = 1'b0;
    last_clk_rise          = 0.0;
    bist_running           = 1'b0;
  end

  // ==========================================================================
  // Pin checks
  // ==========================================================================

  // Armed just after time zero, once the pins have settled from a random or
  // all-ones start.
  initial #0.1 checks_armed = 1'b1;

  // Pin gates act at once, without a clock edge
  always @(negedge rst_n) begin
    #0.001;
    if (checks_armed && upd_ready !== 1'b0)
      fail("upd_ready still high 1 ps after rst_n fell");
  end

  always @(negedge noc_rst_n) begin
    #0.001;
    if (checks_armed && (fill_credit !== 1'b0 || drain_valid !== 1'b0))
      fail("fill_credit or drain_valid still high 1 ps after noc_rst_n fell");
  end

  always @(posedge clk or negedge clk) begin
    if (checks_armed && rst_n === 1'b0 && upd_ready !== 1'b0)
      fail("upd_ready high while rst_n is low");
    if (outputs_checked && $isunknown({upd_ready, mbist_done, mbist_fail}))
      fail("unknown value on upd_ready, mbist_done or mbist_fail");
    if (outputs_checked && mbist_fail === 1'b1 && mbist_done !== 1'b1)
      fail("mbist_fail without mbist_done");
    if (outputs_checked && !bist_expected && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
      fail("mbist_done or mbist_fail high without a BIST request");
    // In a gate-level run from a random start, the cell model of the gate
    // chain's set-and-clear flop acts on an event, so its output is
    // random until the first clk edge although its pin is low
    if (bist_running && clk_cycles > 1 && upd_ready !== 1'b0)
      fail("upd_ready high while BIST runs");
  end

  // BIST result hold
  // The result seen at the rise of mbist_done must stay on both pins until
  // either reset pin falls, through all traffic after BIST.
  bit   bist_result_seen;
  logic bist_result_fail;

  initial bist_result_seen = 1'b0;

  always @(negedge rst_n or negedge noc_rst_n)
    bist_result_seen = 1'b0;

  always @(negedge clk) begin
    if (outputs_checked && rst_n === 1'b1 && noc_rst_n === 1'b1) begin
      if (bist_result_seen && (mbist_done !== 1'b1 || mbist_fail !== bist_result_fail))
        fail($sformatf("BIST result changed from done 1, fail %0b to done %b, fail %b before a reset",
                       bist_result_fail, mbist_done, mbist_fail));
      if (!bist_result_seen && mbist_done === 1'b1) begin
        bist_result_seen = 1'b1;
        bist_result_fail = mbist_fail;
      end
    end
  end

  // upd_ready comes from a register, so it changes only at a clk edge or
  // when rst_n falls
  always @(posedge clk)
    last_clk_rise = $realtime;

  always @(upd_ready)
    if (outputs_checked && rst_n === 1'b1 && $realtime != last_clk_rise)
      fail("upd_ready changed between clk edges");

  always @(negedge clk) begin
    if (noc_low_clk_edges >= NOC_RESET_READY_EDGES && upd_ready !== 1'b0)
      fail($sformatf("upd_ready high %0d clk edges into noc_rst_n", noc_low_clk_edges));
    if ((noc_low_clk_edges >= BIST_RESET_EDGES || core_low_clk_edges >= BIST_RESET_EDGES)
        && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
      fail("mbist_done or mbist_fail high during a reset");
  end

  always @(posedge noc_clk) begin
    if (rst_n === 1'b0 && noc_rst_n === 1'b1)
      core_low_noc_edges++;
    else
      core_low_noc_edges = 0;
    if (core_low_noc_edges > CORE_RESET_CREDIT_EDGES && fill_credit === 1'b1)
      fail($sformatf("fill credit %0d noc_clk edges into a core reset", core_low_noc_edges));
  end

  always @(posedge noc_clk or negedge noc_clk) begin
    if (checks_armed && noc_rst_n === 1'b0 && (fill_credit !== 1'b0 || drain_valid !== 1'b0))
      fail("fill_credit or drain_valid high while noc_rst_n is low");
    if (outputs_checked && $isunknown({fill_credit, drain_valid}))
      fail("unknown value on fill_credit or drain_valid");
    if (outputs_checked && drain_valid === 1'b1 && $isunknown(drain_data))
      fail("unknown value on drain_data with drain_valid");
    if (bist_running && (fill_credit !== 1'b0 || drain_valid !== 1'b0))
      fail("fill_credit or drain_valid high while BIST runs");
  end

  // ==========================================================================
  // Update link monitor
  // ==========================================================================

  always @(posedge clk) begin
    clk_cycles++;
    if (noc_rst_n)
      noc_low_clk_edges = 0;
    else
      noc_low_clk_edges++;
    if (rst_n)
      core_low_clk_edges = 0;
    else
      core_low_clk_edges++;
    if (rst_n !== 1'b1 || noc_rst_n !== 1'b1)
      core_release_clk_edges = 0;
    else if (core_release_clk_edges < 1000)
      core_release_clk_edges++;

    if (upd_valid === 1'b1 && upd_ready === 1'b1) begin
      if (!rst_n)
        fail("update link transfer while rst_n is low");
      if (core_release_clk_edges >= 1 && core_release_clk_edges <= CORE_RELEASE_EDGES)
        fail($sformatf("update link transfer at clk edge %0d after the reset release", core_release_clk_edges));
      // the core domain is about to be reset and drops the transfer
      if (noc_rst_n) begin
        model.accept(upd_op, upd_offset, upd_data, clk_cycles);
        if (alternative_open)
          alternative.accept(upd_op, upd_offset, upd_data, clk_cycles);
        transfers_accepted++;
        if (upd_op == 2'd0 || upd_op == 2'd2)
          rows_accepted++;
      end
    end
  end

  // ==========================================================================
  // Fill link monitor
  // ==========================================================================

  int           fill_data_left;
  bit           fill_kept;
  bit           fill_kept_alternative;
  logic [511:0] window_header;
  bit           window_armed;
  bit           window_packet_kept;
  bit           fill_half_seen;
  logic [511:0] fill_low_half;
  bit           fill_discard;
  int           fill_rows_seen;
  int           fill_headers_seen;
  int           fill_flits_seen;
  realtime      fill_flit_time;
  int           early_headers;
  int           stray_flits;

  initial begin
    fill_data_left        = 0;
    fill_kept             = 1'b0;
    fill_kept_alternative = 1'b0;
    window_header         = '0;
    window_armed          = 1'b0;
    window_packet_kept    = 1'b0;
    fill_half_seen        = 1'b0;
    fill_low_half         = '0;
    fill_discard          = 1'b0;
    fill_rows_seen        = 0;
    fill_headers_seen     = 0;
    fill_flits_seen       = 0;
    fill_flit_time        = 0.0;
    early_headers         = 0;
    stray_flits           = 0;
  end

  // Between a core reset release and the first credit after it, a header
  // starts a packet with two outcomes; the router starts at most one there.
  // A header in the first two noc_clk edges after the release has only one,
  // because the release handshake cannot have completed.
  task automatic fill_flit(input logic [511:0] flit);
    int kind;
    int rows;
    fill_flits_seen++;
    fill_flit_time = $realtime;
    if (fill_data_left == 0) begin
      kind = int'(flit[3:0]);
      rows = int'(flit[23:16]) + 1;
      fill_data_left = (kind == 2) ? 2 * rows : 0;
      fill_half_seen = 1'b0;
      fill_kept             = !fill_discard;
      fill_kept_alternative = fill_kept;
      if (fill_discard && rst_n && core_release_noc_edges <= NOC_RELEASE_EDGES)
        early_headers++;
      if (fill_discard && rst_n && core_release_noc_edges > NOC_RELEASE_EDGES) begin
        if (alternative_open)
          fail("bench: two fill packets started between rst_n release and the first credit");
        alternative           = new model;
        alternative_open      = 1'b1;
        fill_kept             = 1'b1;
        fill_kept_alternative = 1'b0;
      end
      if (window_armed && flit === window_header) begin
        window_armed       = 1'b0;
        window_packet_kept = fill_kept;
      end
      if (fill_kept) begin
        fill_headers_seen++;
        model.fill_header(kind, rows, flit[39:32], flit[95:64]);
      end
      if (fill_kept_alternative && alternative_open)
        alternative.fill_header(kind, rows, flit[39:32], flit[95:64]);
    end else begin
      fill_data_left--;
      if (fill_kept || fill_kept_alternative) begin
        if (fill_half_seen) begin
          if (fill_kept)
            model.fill_row({flit, fill_low_half});
          if (fill_kept_alternative && alternative_open)
            alternative.fill_row({flit, fill_low_half});
          fill_rows_seen++;
        end
        fill_low_half  = flit;
        fill_half_seen = !fill_half_seen;
      end
    end
  endtask

  always @(posedge noc_clk) begin
    if (rst_n !== 1'b1)
      core_release_noc_edges = 0;
    else if (core_release_noc_edges < 1000)
      core_release_noc_edges++;
    if (noc_rst_n === 1'b1 && core_release_noc_edges >= 1 && core_release_noc_edges <= NOC_RELEASE_EDGES
        && fill_credit === 1'b1)
      fail($sformatf("fill credit at noc_clk edge %0d after rst_n rose, before the release handshake",
                     core_release_noc_edges));

    if (!noc_rst_n) begin
      fill_data_left = 0;
      fill_half_seen = 1'b0;
      fill_discard   = 1'b0;
    end else begin
      if (fill_valid === 1'b1 && fill_router.stray_valid)
        stray_flits++;
      else if (fill_valid === 1'b1)
        fill_flit(fill_data);
      if (fill_credit === 1'b1 && rst_n)
        fill_discard = 1'b0;
    end
  end

  // ==========================================================================
  // Drain link monitor
  // ==========================================================================

  bit           drain_in_packet;
  int           drain_index;
  int           drain_length;
  int unsigned  drain_first;
  int unsigned  drain_first_alternative;
  int           drain_rows;
  int unsigned  drain_sequence;
  bit           drain_cut;
  bit           drain_cut_known;
  bit           drain_zeroing;
  int           drain_packets_seen;
  int           drain_flits_seen;
  int           drain_cut_packets;
  int           drain_zero_flits;
  logic [511:0] cut_remaining [$];
  logic [511:0] cut_header    [$];
  int           cut_rows      [$];
  bit           cut_known     [$];
  logic [511:0] cut_flits     [$];
  realtime      cut_deadline;

  initial begin
    drain_in_packet         = 1'b0;
    drain_index             = 0;
    drain_length            = 0;
    drain_first             = 0;
    drain_first_alternative = 0;
    drain_rows              = 0;
    drain_sequence          = 0;
    drain_cut               = 1'b0;
    drain_cut_known         = 1'b0;
    drain_zeroing           = 1'b0;
    drain_packets_seen      = 0;
    drain_flits_seen        = 0;
    drain_cut_packets       = 0;
    drain_zero_flits        = 0;
    cut_deadline            = 0.0;
  end

  // header bits outside the fields are 0
  function automatic bit header_match(input logic [511:0] seen, input logic [511:0] expected);
    return seen === expected;
  endfunction

  function automatic string column_report(input logic [511:0] seen, input logic [511:0] expected,
                                          input int first_column);
    string text;
    int    shown;
    text  = "";
    shown = 0;
    for (int column = 0; column < 16; column++)
      if (seen[32*column +: 32] !== expected[32*column +: 32] && shown < 4) begin
        text = {text, $sformatf(" column %0d expected %h seen %h;", first_column + column,
                                expected[32*column +: 32], seen[32*column +: 32])};
        shown++;
      end
    return text;
  endfunction

  task automatic drain_header(input logic [511:0] flit);
    logic [511:0] expected;
    if ($realtime < cut_deadline && cut_header.size() > 0) begin
      if (!header_match(flit, cut_header[0]))
        fail($sformatf("drain header %h after core reset, expected %h", flit[95:0], cut_header[0][95:0]));
      drain_rows      = cut_rows[0];
      drain_cut_known = cut_known[0];
      drain_cut       = 1'b1;
      drain_zeroing   = 1'b0;
      cut_remaining.delete();
      for (int index = 0; index < 2 * drain_rows; index++)
        cut_remaining.push_back(cut_flits.pop_front());
      void'(cut_header.pop_front());
      void'(cut_rows.pop_front());
      void'(cut_known.pop_front());
      drain_cut_packets++;
    end else begin
      choose_hypothesis(model.packets() > 0 && header_match(flit, model.packet_header(0)),
                        alternative_open && alternative.packets() > 0
                        && header_match(flit, alternative.packet_header(0)));
      if (model.packets() == 0)
        fail($sformatf("drain header %h with no shrink outstanding", flit[95:0]));
      expected = model.packet_header(0);
      if (!header_match(flit, expected))
        fail($sformatf("drain header %h, expected %h", flit[95:0], expected[95:0]));
      model.packet_pop(drain_first, drain_rows, drain_sequence);
      if (alternative_open) begin
        int          rows;
        int unsigned tile;
        alternative.packet_pop(drain_first_alternative, rows, tile);
      end
      drain_cut = 1'b0;
    end
    drain_in_packet = 1'b1;
    drain_index     = 0;
    drain_length    = 2 * drain_rows;
  endtask

  // Keeps the hypotheses that agree with a drained flit; the primary model
  // is replaced when only the alternative agrees.
  task automatic choose_hypothesis(input bit primary_agrees, input bit alternative_agrees);
    if (!alternative_open)
      return;
    if (!primary_agrees && alternative_agrees) begin
      model       = alternative;
      drain_first = drain_first_alternative;
      alternative = null;
      alternative_open = 1'b0;
      window_packet_kept = 1'b0;
    end else if (primary_agrees && !alternative_agrees) begin
      alternative = null;
      alternative_open = 1'b0;
      window_packet_kept = 1'b1;
    end
  endtask

  function automatic bit row_matches(input psb_ref_model hypothesis, input int unsigned row,
                                     input logic [511:0] flit);
    logic [1023:0] value;
    if (!hypothesis.row_known(row))
      return 1'b0;
    value = hypothesis.row_get(row);
    return flit === ((drain_index % 2 == 1) ? value[1023:512] : value[511:0]);
  endfunction

  task automatic drain_row_flit(input logic [511:0] flit);
    int unsigned   row;
    logic [1023:0] value;
    logic [511:0]  expected;
    if (alternative_open)
      choose_hypothesis(row_matches(model, drain_first + drain_index / 2, flit),
                        row_matches(alternative, drain_first_alternative + drain_index / 2, flit));
    row = drain_first + drain_index / 2;
    if (!model.row_known(row))
      fail($sformatf("drained %s was never filled", model.describe(row)));
    value    = model.row_get(row);
    expected = (drain_index % 2 == 1) ? value[1023:512] : value[511:0];
    if (flit !== expected)
      fail($sformatf("tile %0d flit %0d, %s:%s", drain_sequence, drain_index + 1, model.describe(row),
                     column_report(flit, expected, 16 * (drain_index % 2))));
    if (drain_index % 2 == 1) begin
      model.row_release(row);
      if (alternative_open)
        alternative.row_release(drain_first_alternative + drain_index / 2);
    end
  endtask

  task automatic drain_cut_flit(input logic [511:0] flit);
    logic [511:0] expected;
    expected = cut_remaining.pop_front();
    if (!drain_zeroing && drain_cut_known && flit === expected) begin
    end else if (flit === '0) begin
      drain_zeroing = 1'b1;
      drain_zero_flits++;
    end else begin
      fail($sformatf("flit %0d of a drain packet cut by a core reset is neither its data nor zero:%s",
                     drain_index + 1, column_report(flit, expected, 16 * (drain_index % 2))));
    end
  endtask

  task automatic drain_flit(input logic [511:0] flit);
    drain_flits_seen++;
    if (!drain_in_packet) begin
      drain_header(flit);
    end else begin
      if (drain_cut)
        drain_cut_flit(flit);
      else
        drain_row_flit(flit);
      drain_index++;
    end
    if (drain_in_packet && drain_index == drain_length) begin
      drain_in_packet = 1'b0;
      drain_packets_seen++;
      drain_end_time = $realtime;
    end
  endtask

  always @(posedge noc_clk) begin
    if (!noc_rst_n)
      drain_in_packet = 1'b0;
    else if (drain_valid === 1'b1)
      drain_flit(drain_data);
  end

  // ==========================================================================
  // Reset observers
  // ==========================================================================

  function automatic logic [511:0] row_half(input int unsigned row, input int half, inout bit known);
    logic [1023:0] value;
    if (!model.row_known(row)) begin
      known = 1'b0;
      return '0;
    end
    value = model.row_get(row);
    return (half == 1) ? value[1023:512] : value[511:0];
  endfunction

  // The NoC side completes a drain packet cut by a core reset with zero
  // flits, so every packet that may still start is captured before the
  // model forgets it.
  task automatic capture_cut_packets();
    bit           known;
    int unsigned  first;
    int           rows;
    int unsigned  tile;
    logic [511:0] flit;
    if (drain_in_packet && !drain_cut) begin
      known = 1'b1;
      cut_remaining.delete();
      for (int index = drain_index; index < drain_length; index++) begin
        flit = row_half(drain_first + index / 2, index % 2, known);
        cut_remaining.push_back(flit);
      end
      drain_cut       = 1'b1;
      drain_cut_known = known;
      drain_zeroing   = 1'b0;
      drain_cut_packets++;
    end
    cut_header.delete();
    cut_rows.delete();
    cut_known.delete();
    cut_flits.delete();
    while (model.packets() > 0) begin
      cut_header.push_back(model.packet_header(0));
      model.packet_pop(first, rows, tile);
      known = 1'b1;
      for (int index = 0; index < 2 * rows; index++) begin
        flit = row_half(first + index / 2, index % 2, known);
        cut_flits.push_back(flit);
      end
      cut_rows.push_back(rows);
      cut_known.push_back(known);
    end
    cut_deadline = $realtime + RESET_LENGTH_NS;
  endtask

  always @(negedge rst_n) begin
    if (noc_rst_n === 1'b1) begin
      capture_cut_packets();
      model.reset();
      alternative = null;
      alternative_open = 1'b0;
      fill_discard = 1'b1;
      fill_kept    = 1'b0;
    end
  end

  always @(negedge noc_rst_n) begin
    model.reset();
    alternative = null;
    alternative_open = 1'b0;
    drain_in_packet = 1'b0;
    fill_data_left  = 0;
    fill_half_seen  = 1'b0;
    fill_discard    = 1'b0;
    cut_header.delete();
    cut_rows.delete();
    cut_known.delete();
    cut_flits.delete();
    cut_deadline = 0.0;
  end

  // ==========================================================================
  // Stimulus functions
  // ==========================================================================

  // rows pushed in fill packets and rows released by pushed shrinks, since
  // the last reset, and the tile size that the pushed stream assumes
  int unsigned gen_alloc;
  int unsigned gen_head;
  int          gen_shift;

  initial begin
    gen_alloc = 0;
    gen_head  = 0;
    gen_shift = 7;
  end

  function automatic int tile_rows();
    return 1 << gen_shift;
  endfunction

  function automatic int rows_ahead();
    return int'(gen_alloc) - int'(gen_head);
  endfunction

  task automatic gen_reset();
    gen_alloc = 0;
    gen_head  = 0;
    gen_shift = 7;
  endtask

  task automatic send_config(input logic [7:0] address, input logic [31:0] data);
    if (address == 8'h00 && int'(data[2:0]) != gen_shift) begin
      if (gen_alloc != gen_head)
        fail("bench: TILE_SHIFT change with tiles still resident");
      gen_shift = int'(data[2:0]);
    end
    fill_router.push(header_flit(1, random_range(1, 256), address, data), 1'b1);
  endtask

  task automatic send_shift(input int shift);
    send_config(8'h00, {random32()} & 32'hffff_fff8 | 32'(shift));
  endtask

  task automatic send_fill(input int rows, input int style);
    logic [1023:0] row;
    fill_router.push(header_flit(2, rows, 8'(random32()), random32()), 1'b1);
    for (int index = 0; index < rows; index++) begin
      row = random_row(style);
      fill_router.push(row[511:0], 1'b0);
      fill_router.push(row[1023:512], 1'b0);
    end
    gen_alloc += rows;
  endtask

  task automatic send_zero_fill(input int rows);
    fill_router.push(header_flit(3, rows, 8'(random32()), random32()), 1'b1);
    gen_alloc += rows;
  endtask

  task automatic send_ignored();
    int kind;
    kind = random_range(3, 15);
    if (kind == 3)
      kind = 0;
    fill_router.push(header_flit(kind, random_range(1, 256), 8'(random32()), random32()), 1'b1);
  endtask

  task automatic push_update(input int offset, input int style);
    array.push(2'd0, 8'(offset), random_row(style));
  endtask

  task automatic push_shrink();
    array.push(2'd1, 8'(random32()), random_row(STYLE_MODERATE));
    gen_head += tile_rows();
  endtask

  task automatic push_update_shrink(input int offset, input int style);
    array.push(2'd2, 8'(offset), random_row(style));
    gen_head += tile_rows();
  endtask

  task automatic push_row(input int offset, input logic [1023:0] data, input bit shrink);
    array.push(shrink ? 2'd2 : 2'd0, 8'(offset), data);
    if (shrink)
      gen_head += tile_rows();
  endtask

  task automatic push_reserved();
    array.push(2'd3, 8'(random32()), random_row(STYLE_SPECIAL));
  endtask

  // random updates into the head tile, then an update-then-shrink
  task automatic push_tile_updates(input int count, input int style);
    for (int index = 0; index < count - 1; index++)
      push_update(random_range(0, tile_rows() - 1), style);
    push_update_shrink(random_range(0, tile_rows() - 1), style);
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_noc(input int cycles);
    repeat (cycles) @(negedge noc_clk);
  endtask

  function automatic string status();
    string text;
    text = $sformatf("update queue %0d, valid %0b ready %0b, fill queue %0d, fill credits %0d, ",
                     array.pending, upd_valid, upd_ready, fill_router.pending, fill_router.credits);
    text = {text, $sformatf("model ops waiting %0d, drain packets due %0d, in drain packet %0b (%0d of %0d), ",
                            model.waiting_ops(), model.packets(), drain_in_packet, drain_index, drain_length)};
    text = {text, $sformatf("drain credits outstanding %0d; model: %s", drain_router.outstanding(), model.state())};
    return text;
  endfunction

  function automatic bit quiet();
    return array.pending == 0 && !upd_valid && fill_router.pending == 0 && model.waiting_ops() == 0
           && model.packets() == 0 && !drain_in_packet;
  endfunction

  // Every flit sent has its credit back once the block is idle.
  task automatic wait_quiet(input int limit);
    longint deadline;
    deadline = clk_cycles + longint'(limit);
    while (!(quiet() && fill_router.credits == FILL_DEPTH)) begin
      if (clk_cycles > deadline)
        fail($sformatf("no progress for %0d cycles: %s", limit, status()));
      @(negedge clk);
    end
  endtask

  task automatic wait_fill_rows(input int rows, input int limit);
    longint deadline;
    deadline = clk_cycles + longint'(limit);
    while (fill_rows_seen < rows) begin
      if (clk_cycles > deadline)
        fail($sformatf("fill rows stuck at %0d of %0d: %s", fill_rows_seen, rows, status()));
      @(negedge clk);
    end
  endtask

  task automatic wait_fill_sent(input int limit);
    longint deadline;
    deadline = clk_cycles + longint'(limit);
    while (fill_router.pending > 0) begin
      if (clk_cycles > deadline)
        fail($sformatf("fill link stuck: %s", status()));
      @(negedge clk);
    end
  endtask

  task automatic wait_drained(input int packets, input int limit);
    longint deadline;
    deadline = clk_cycles + longint'(limit);
    while (drain_packets_seen < packets) begin
      if (clk_cycles > deadline)
        fail($sformatf("drain packets stuck at %0d of %0d: %s", drain_packets_seen, packets, status()));
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Moves a time off the clock edges so that a reset pin never changes in
  // the same time step as a clock.
  function automatic realtime clear_of_edges(input realtime when);
    realtime result;
    realtime phase_clk;
    realtime phase_noc;
    result = when;
    for (int attempt = 0; attempt < 8; attempt++) begin
      phase_clk = result - $floor(result / (period_ns / 2.0)) * (period_ns / 2.0);
      phase_noc = (result - noc_phase_ns) - $floor((result - noc_phase_ns) / (NOC_PERIOD_NS / 2.0)) * (NOC_PERIOD_NS / 2.0);
      if (phase_clk < 0.02 || phase_clk > period_ns / 2.0 - 0.02
          || phase_noc < 0.02 || phase_noc > NOC_PERIOD_NS / 2.0 - 0.02)
        result = result + 0.037;
    end
    return result;
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Releases both pins, the second one gap_ns after the first
  // (order 0: together, 1: rst_n first, 2: noc_rst_n first).
  task automatic release_resets(input bit core, input bit noc, input int order, input real gap_ns);
    if (!noc || !core || order == 0) begin
      rst_n     = 1'b1;
      noc_rst_n = 1'b1;
    end else if (order == 1) begin
      rst_n = 1'b1;
      wait_until(clear_of_edges($realtime + gap_ns));
      noc_rst_n = 1'b1;
    end else begin
      noc_rst_n = 1'b1;
      wait_until(clear_of_edges($realtime + gap_ns));
      rst_n = 1'b1;
    end
    if (!mbist_start)
      fork
        expect_ready();
      join_none
  endtask

  task automatic expect_ready();
    bit seen;
    seen = 1'b0;
    repeat (READY_AFTER_RELEASE + 1) begin
      @(posedge clk);
      seen = seen | (upd_ready === 1'b1);
    end
    if (!seen && rst_n && noc_rst_n)
      fail($sformatf("upd_ready still low %0d clk cycles after the reset release", READY_AFTER_RELEASE));
  endtask

  // The first access after a reset: updates presented from early in the
  // reset, and fill packets sent against the first credit after it. Plan 0
  // makes two-row tiles, plan 1 puts a reserved transfer ahead of them, and
  // plan 2 fills a 128-row tile at the reset value of TILE_SHIFT.
  int first_access_plan;

  initial first_access_plan = 0;

  task automatic first_access_updates(input int style);
    if (first_access_plan == 2) begin
      gen_shift = 7;
      repeat (3)
        push_update(random_range(0, 127), style);
      push_update_shrink(random_range(0, 127), style);
    end else begin
      gen_shift = 1;
      if (first_access_plan == 1)
        push_reserved();
      push_update(0, style);
      push_update(1, style);
      push_update_shrink(0, style);
    end
  endtask

  task automatic first_access_fills(input int style);
    if (first_access_plan == 2) begin
      send_zero_fill(128);
    end else begin
      fill_router.push(header_flit(1, random_range(1, 256), 8'h00, (random32() & 32'hffff_fff8) | 32'd1), 1'b1);
      send_fill(2, style);
    end
  endtask

  task automatic first_access(input int style);
    first_access_updates(style);
    first_access_fills(style);
  endtask

  task automatic power_up(input int order, input real gap_ns, input bit access);
    wait_until(clear_of_edges(RESET_LENGTH_NS - 2.0 * NOC_PERIOD_NS));
    if (access)
      first_access_updates(STYLE_MODERATE);
    wait_until(clear_of_edges(RESET_LENGTH_NS));
    release_resets(1'b1, 1'b1, order, gap_ns);
    if (access)
      first_access_fills(STYLE_MODERATE);
    #(40.0);
    outputs_checked = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Reset pulses
  // --------------------------------------------------------------------------

  realtime core_fall_time;
  realtime noc_fall_time;
  realtime core_pulse_ns;
  realtime noc_pulse_ns;
  realtime last_release_time;
  bit      drain_credit_at_release;
  int      resets_against_update;
  int      resets_against_credit;
  int      resets_against_flit;
  int      mbist_misses;
  int      resets_applied [RESET_KINDS];

  initial begin
    core_fall_time          = 0.0;
    noc_fall_time           = 0.0;
    core_pulse_ns           = 0.0;
    noc_pulse_ns            = 0.0;
    last_release_time       = 0.0;
    drain_credit_at_release = 1'b0;
    resets_against_update   = 0;
    resets_against_credit   = 0;
    resets_against_flit     = 0;
    mbist_misses            = 0;
    foreach (resets_applied[kind])
      resets_applied[kind] = 0;
  end

  always @(negedge rst_n)
    core_fall_time = $realtime;

  always @(posedge rst_n)
    core_pulse_ns = $realtime - core_fall_time;

  always @(negedge noc_rst_n)
    noc_fall_time = $realtime;

  always @(posedge noc_rst_n)
    noc_pulse_ns = $realtime - noc_fall_time;

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CORE:       return "rst_n";
      RESET_NOC:        return "noc_rst_n";
      RESET_BOTH:       return "rst_n and noc_rst_n together";
      RESET_CORE_FIRST: return "rst_n, then noc_rst_n";
      default:          return "noc_rst_n, then rst_n";
    endcase
  endfunction

  // Counts the handshakes that would complete at the next edge if the pin
  // that falls now did not stop them, so that the pin checks are seen to
  // have met one.
  task automatic note_offers(input bit core, input bit noc);
    if (core && upd_valid === 1'b1 && upd_ready === 1'b1)
      resets_against_update++;
    if (noc && fill_credit === 1'b1)
      resets_against_credit++;
    if (noc && drain_valid === 1'b1)
      resets_against_flit++;
  endtask

  function automatic realtime noc_edge_before(input realtime when);
    return noc_phase_ns + $floor((when - noc_phase_ns) / NOC_PERIOD_NS) * NOC_PERIOD_NS;
  endfunction

  // A fill packet of the given rows whose data flits look like zero-fill
  // headers, so that a block which drops the header but keeps the data
  // shows it
  function automatic void discard_packet(input logic [511:0] header, input int rows,
                                          ref logic [511:0] flits [$]);
    logic [1023:0] row;
    flits.push_back(header);
    for (int index = 0; index < rows; index++) begin
      row          = random_row(STYLE_MODERATE);
      row[3:0]     = 4'd3;
      row[23:16]   = 8'(random_range(0, 255));
      row[515:512] = 4'd3;
      row[535:528] = 8'(random_range(0, 255));
      flits.push_back(row[511:0]);
      flits.push_back(row[1023:512]);
    end
  endfunction

  // The router sends the header at the last noc_clk edge before the
  // release, so that the block samples it at the first edge after.
  task automatic send_early_packet(input realtime release_time);
    logic [511:0] flits [$];
    int           rows;
    wait_until(noc_edge_before(release_time) - 0.3);
    if (fill_router.credits == 0)
      return;
    rows = random_range(1, 4);
    discard_packet(header_flit(2, rows, 8'(random32()), random32()), rows, flits);
    fill_router.insert_packet(flits);
  endtask

  // mbist_start at each clk edge after rst_n rises: level from the first to
  // the last given edge, and the other level before and after, up to edge 12
  task automatic mbist_window(input int first, input int last, input bit level);
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      mbist_start = (edge_number >= first && edge_number <= last) ? level : !level;
      @(posedge clk);
      #(period_ns / 4.0);
    end
    mbist_start = 1'b0;
  endtask

  // Drives one reset of the given kind, from the present time moved clear of
  // the clock edges, and returns when the last pin rises. Each pin is low
  // for exactly RESET_LENGTH_NS. With two pins the second falls gap_ns
  // after the first, so the two pulses overlap. Traffic queued on the update
  // link is dropped, and the first access is presented from the fourth clk
  // edge of the reset on, when upd_ready must already be low. After a core
  // reset alone the router drops its unstarted fill packets and holds new
  // ones until the first credit after the release, because the block
  // discards every packet that starts before it. An early packet is sent
  // against the first noc_clk edge after that release.
  task automatic apply_reset(input int kind, input real gap_ns, input bit doomed_packet, input bit access,
                             input bit early_packet, input int mbist_plan);
    realtime first_fall;
    realtime second_fall;
    bit      core_alone;

    wait_until(clear_of_edges($realtime));
    first_fall  = $realtime;
    second_fall = clear_of_edges(first_fall + gap_ns);
    core_alone  = kind == RESET_CORE;
    resets_applied[kind]++;

    if (mbist_plan == MBIST_MISS)
      mbist_start = 1'b1;
    note_offers(kind != RESET_NOC && kind != RESET_NOC_FIRST, kind != RESET_CORE && kind != RESET_CORE_FIRST);
    case (kind)
      RESET_CORE, RESET_CORE_FIRST: rst_n = 1'b0;
      RESET_NOC, RESET_NOC_FIRST:   noc_rst_n = 1'b0;
      default: begin
        rst_n     = 1'b0;
        noc_rst_n = 1'b0;
      end
    endcase
    array.clear();
    gen_reset();
    if (core_alone) begin
      fill_router.drop_unstarted();
      if (doomed_packet && fill_router.credits > fill_router.pending + 1)
        send_fill(random_range(1, 40), STYLE_SPECIAL);
      gen_reset();
    end

    fork
      if (kind == RESET_CORE_FIRST || kind == RESET_NOC_FIRST) begin
        wait_until(second_fall);
        note_offers(kind == RESET_NOC_FIRST, kind == RESET_CORE_FIRST);
        if (kind == RESET_CORE_FIRST)
          noc_rst_n = 1'b0;
        else
          rst_n = 1'b0;
        wait_until(second_fall + RESET_LENGTH_NS);
        if (kind == RESET_CORE_FIRST)
          noc_rst_n = 1'b1;
        else
          rst_n = 1'b1;
        last_release_time = $realtime;
      end

      begin
        wait_until(first_fall + RESET_LENGTH_NS);
        case (kind)
          RESET_CORE, RESET_CORE_FIRST: rst_n = 1'b1;
          RESET_NOC, RESET_NOC_FIRST:   noc_rst_n = 1'b1;
          default: begin
            rst_n     = 1'b1;
            noc_rst_n = 1'b1;
          end
        endcase
        if (core_alone && drain_credit_at_release)
          drain_router.credit_now();
        if (kind != RESET_CORE_FIRST && kind != RESET_NOC_FIRST)
          last_release_time = $realtime;
      end

      begin
        repeat (CORE_RELEASE_EDGES + 1)
          @(posedge clk);
        @(negedge clk);
        if (access)
          first_access_updates(STYLE_MODERATE);
      end

      if (core_alone) begin
        wait_until(first_fall + RESET_LENGTH_NS - 2.0 * NOC_PERIOD_NS);
        fill_router.drop_unstarted();
        fill_router.hold_until_credit = 1'b1;
        if (access)
          first_access_fills(STYLE_MODERATE);
        if (early_packet)
          send_early_packet(first_fall + RESET_LENGTH_NS);
      end
    join

    #0.001;
    if (kind != RESET_NOC && (core_pulse_ns < RESET_LENGTH_NS - 0.0005 || core_pulse_ns > RESET_LENGTH_NS + 0.0005))
      fail($sformatf("bench: rst_n low for %0.4f ns", core_pulse_ns));
    if (kind != RESET_CORE && (noc_pulse_ns < RESET_LENGTH_NS - 0.0005 || noc_pulse_ns > RESET_LENGTH_NS + 0.0005))
      fail($sformatf("bench: noc_rst_n low for %0.4f ns", noc_pulse_ns));

    if (mbist_plan == MBIST_MISS || mbist_plan == MBIST_HIT) begin
      if (kind != RESET_CORE)
        fail("bench: mbist_start window after a reset other than rst_n alone");
      if (mbist_plan == MBIST_MISS)
        mbist_misses++;
      fork
        mbist_window(3, 4, mbist_plan == MBIST_HIT);
      join_none
    end
    if (mbist_plan == MBIST_LOW || mbist_plan == MBIST_MISS)
      fork
        expect_ready();
      join_none
    if (kind != RESET_CORE && access)
      first_access_fills(STYLE_MODERATE);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  function automatic int default_timeout_us(input string name);
    case (name)
      "workload": return 40;
      "hazards":  return 40;
      "config":   return 60;
      "credits":  return 40;
      "resets":   return 600;
      "bist":     return 500;
      default:    return 80;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  // 64-row tiles in four tile positions: one tile drains while the tile
  // four positions later fills into its bank, and the head tile accumulates
  // in the other bank. 176 updates a tile keep the update link just slower
  // than the fill link, so updates never wait once three tiles are filled.
  task automatic test_workload();
    localparam int TILES     = 20;
    localparam int PER_TILE  = 176;
    localparam int WINDOW    = 2500;
    longint window_start;
    int     rows_start;
    int     rows_window;
    int     fill_flits_start;
    int     drain_flits_start;
    realtime start_ns;
    realtime end_ns;
    int     offset;

    set_phase("power-up");
    power_up(0, 0.0, 1'b0);

    set_phase("warm-up");
    send_shift(6);
    for (int tile = 0; tile < TILES; tile++)
      for (int packet = 0; packet < 8; packet++)
        send_fill(8, STYLE_MODERATE);
    wait_fill_rows(3 * 64, 4000);
    for (int tile = 0; tile < TILES; tile++)
      for (int update = 0; update < PER_TILE; update++) begin
        offset = update % 64;
        if (update == PER_TILE - 1)
          push_update_shrink(offset, STYLE_MODERATE);
        else
          push_update(offset, STYLE_MODERATE);
      end

    set_phase("window");
    while (rows_accepted < 3 * PER_TILE)
      @(negedge clk);
    window_start      = clk_cycles;
    rows_start        = rows_accepted;
    fill_flits_start  = fill_flits_seen;
    drain_flits_start = drain_flits_seen;
    start_ns          = $realtime;
    wait_clk(WINDOW);
    rows_window = rows_accepted - rows_start;
    end_ns      = $realtime;
    $display("window: %0d rows in %0d cycles, fill link %0d flits, drain link %0d flits in %0d noc cycles",
             rows_window, WINDOW, fill_flits_seen - fill_flits_start, drain_flits_seen - drain_flits_start,
             int'((end_ns - start_ns) / NOC_PERIOD_NS));

    set_phase("drain");
    wait_quiet(20000);
    if (model.shrinks_resolved != TILES || drain_packets_seen != TILES)
      fail($sformatf("%0d tiles drained of %0d", drain_packets_seen, TILES));

    $display("FIGURE rows_per_kcycle %0d", (rows_window * 1000) / WINDOW);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE virus_start_ns %0d", longint'(start_ns));
    $display("FIGURE virus_end_ns %0d", longint'(end_ns));
  endtask

  // --------------------------------------------------------------------------
  // hazards
  // --------------------------------------------------------------------------

  // Round robin over distance slots, so each slot is updated every distance
  // cycles while the link runs at full rate. The last update also shrinks.
  task automatic push_distance_pattern(input int distance, input int rounds, input int style);
    int offsets [32];
    int swap;
    int pick;
    for (int index = 0; index < 32; index++)
      offsets[index] = index;
    for (int index = 0; index < 32; index++) begin
      pick          = random_range(index, 31);
      swap          = offsets[index];
      offsets[index] = offsets[pick];
      offsets[pick] = swap;
    end
    for (int round = 0; round < rounds; round++)
      for (int index = 0; index < distance; index++)
        if (round == rounds - 1 && index == distance - 1)
          push_update_shrink(offsets[index], style);
        else
          push_update(offsets[index], style);
  endtask

  // Same-slot distances are measured between acceptances on the link; the
  // block holds the second update of a close pair at its issue stage. At
  // four lanes the issue stage takes at most one row every two cycles, so a
  // pair one cycle apart on the link never issues one cycle apart, and
  // distance 1 is counted but not required.
  task automatic report_distances(input bit required);
    string text;
    int    shortest;
    shortest = (lanes == 4) ? 2 : 1;
    text = "same-slot distances on the update link:";
    for (int distance = 1; distance <= 10; distance++)
      text = {text, $sformatf(" %0d:%0d", distance, model.distance_count[distance])};
    $display("%s", text);
    if (required)
      for (int distance = shortest; distance <= 10; distance++)
        if (model.distance_count[distance] == 0)
          fail($sformatf("no same-slot update pair at distance %0d", distance));
  endtask

  task automatic wait_accepted(input int count, input int limit);
    longint deadline;
    deadline = clk_cycles + longint'(limit);
    while (transfers_accepted < count) begin
      if (clk_cycles > deadline)
        fail($sformatf("transfer %0d not accepted: %s", count, status()));
      @(negedge clk);
    end
  endtask

  // An update, then one to the same slot that the link can take gap cycles
  // later, then an idle link long enough that no counted distance spans two
  // pairs
  task automatic push_spaced_pair(input int offset, input int gap, input int style);
    int first;
    first = transfers_accepted + array.pending + 1;
    push_update(offset, style);
    if (gap > 1) begin
      wait_accepted(first, 2000);
      wait_clk(gap - 2);
    end
    push_update(offset, style);
    wait_accepted(first + 1, 2000);
    wait_clk(12);
  endtask

  // --------------------------------------------------------------------------
  // Cancellation operands
  // --------------------------------------------------------------------------

  // Pairs whose exact sums put their leading one at each bit of the adder's
  // 28-bit total (bit 27 carry, bit 2 from a one-place alignment), cancel to
  // zero, or end subnormal at every position of the normalizing floor.
  function automatic logic [63:0] cancellation_pair(input int index);
    int          group;
    int          step;
    int          scale;
    int          width;
    logic        sign;
    logic [22:0] fraction;
    logic [31:0] a;
    logic [31:0] b;
    group = index / 32;
    step  = index % 32;
    sign  = group[0] ^ (group >= 4 && step[0]);
    fraction = 23'(random32()) | 23'd1;

    case (group)
      // same scale, (1 + 2^-k) - 1
      0, 1: begin
        scale = (group == 0) ? 127 : 200;
        if (step >= 1 && step <= 23) begin
          a = {sign, 8'(scale), 23'd1 << (23 - step)};
          b = {~sign, 8'(scale), 23'd0};
        end else if (step == 0) begin
          a = {sign, 8'(scale), 23'd0};
          b = a;
        end else if (step == 24) begin
          a = {sign, 8'(scale), 23'h40_0000};
          b = {~sign, 8'(scale - 3), 23'd0};
        end else if (step == 25) begin
          a = {sign, 8'(scale), fraction};
          b = {~sign, 8'(scale), fraction};
        end else if (step == 26) begin
          a = {sign, 8'd0, fraction};
          b = {~sign, 8'd0, fraction};
        end else if (step == 27) begin
          a = {sign, 8'd1, 23'd1};
          b = {~sign, 8'd1, 23'd0};
        end else begin
          width = 4 * (step - 28) + 1;
          a = {sign, 8'd0, (23'd1 << (width + 1)) | 23'd1};
          b = {~sign, 8'd0, 23'd1};
        end
      end

      // one-place alignment, 2^(E+1) - (2 - 2^-k) 2^E
      2, 3: begin
        scale = (group == 2) ? 127 : 60;
        if (step >= 1 && step <= 23) begin
          a = {sign, 8'(scale + 1), 23'd0};
          b = {~sign, 8'(scale), ~(23'h7f_ffff >> step)};
        end else if (step == 0) begin
          a = {sign, 8'd254, 23'h7f_ffff};
          b = a;
        end else begin
          a = {sign, 8'(scale + 1), 23'(step)};
          b = {~sign, 8'(scale), fraction};
        end
      end

      // small scales, where the floor stops the normalizing shift
      default: begin
        scale = 1 + (index - 128) % 26;
        width = 1 + (index - 128) % 23;
        if (group < 6) begin
          a = {sign, 8'(scale), 23'd1 << (23 - width)};
          b = {~sign, 8'(scale), 23'd0};
        end else begin
          a = {sign, 8'(scale + 1), 23'd0};
          b = {~sign, 8'(scale), ~(23'h7f_ffff >> width)};
        end
      end
    endcase
    return {a, b};
  endfunction

  // Every column takes all 256 pairs over two tiles, once with the first
  // operand filled and the second added, and once from a zero fill with the
  // two added in the other order.
  task automatic cancellation_sweep();
    logic [63:0]   pair;
    logic [1023:0] first [256];
    logic [1023:0] second [256];
    int            rotation;

    rotation = random_range(0, 255);
    for (int row = 0; row < 256; row++)
      for (int column = 0; column < 32; column++) begin
        pair = cancellation_pair((row + column + rotation) % 256);
        first[row][32*column +: 32]  = pair[63:32];
        second[row][32*column +: 32] = pair[31:0];
      end

    send_shift(7);
    fill_router.push(header_flit(2, 256, 8'(random32()), random32()), 1'b1);
    for (int row = 0; row < 256; row++) begin
      fill_router.push(first[row][511:0], 1'b0);
      fill_router.push(first[row][1023:512], 1'b0);
    end
    gen_alloc += 256;
    for (int row = 0; row < 256; row++)
      push_row(row % 128, second[row], row % 128 == 127);

    send_zero_fill(256);
    for (int tile = 0; tile < 2; tile++) begin
      for (int row = 0; row < 128; row++)
        push_row(row, second[128 * tile + row], 1'b0);
      for (int row = 0; row < 128; row++)
        push_row(row, first[128 * tile + row], row == 127);
    end
    wait_quiet(6000);
  endtask

  task automatic test_hazards();
    int base_rows;
    int offset;
    int last;

    set_phase("power-up");
    power_up(0, 0.0, 1'b0);
    send_shift(5);

    set_phase("same-slot distances 1 to 8");
    for (int tile = 0; tile < 8; tile++)
      send_fill(32, STYLE_MODERATE);
    wait_fill_rows(256, 3000);
    wait_clk(40);
    for (int distance = 1; distance <= 8; distance++)
      push_distance_pattern(distance, 5, STYLE_MODERATE);

    set_phase("same-slot distances 9 and 10");
    send_fill(32, STYLE_MODERATE);
    send_fill(32, STYLE_MODERATE);
    wait_fill_rows(320, 4000);
    wait_clk(40);
    push_distance_pattern(9, 5, STYLE_MODERATE);
    push_distance_pattern(10, 5, STYLE_MODERATE);
    wait_quiet(4000);

    set_phase("dense random distances");
    send_fill(32, STYLE_SPECIAL);
    send_fill(32, STYLE_SPECIAL);
    wait_fill_rows(384, 3000);
    wait_clk(40);
    for (int update = 0; update < 200; update++)
      push_update(random_range(0, 5), STYLE_SPECIAL);
    push_update_shrink(random_range(0, 5), STYLE_SPECIAL);
    for (int update = 0; update < 200; update++)
      push_update(random_range(8, 19), STYLE_MODERATE);
    push_update_shrink(random_range(8, 19), STYLE_MODERATE);
    wait_quiet(4000);

    set_phase("fill then update");
    base_rows = fill_rows_seen;
    fill_router.push(header_flit(2, 32, 8'(random32()), random32()), 1'b1);
    gen_alloc += 32;
    for (int row = 0; row < 32; row++) begin
      logic [1023:0] data;
      data = random_row(STYLE_MODERATE);
      fill_router.push(data[511:0], 1'b0);
      fill_router.push(data[1023:512], 1'b0);
      wait_fill_rows(base_rows + row + 1, 2000);
      wait_clk(row % 14);
      push_update(row, STYLE_MODERATE);
      if (row % 3 == 0)
        push_update(row, STYLE_MODERATE);
    end
    push_update_shrink(random_range(0, 31), STYLE_MODERATE);
    wait_quiet(3000);

    set_phase("fill at link rate, updates waiting");
    send_fill(32, STYLE_SPECIAL);
    for (int row = 0; row < 32; row++)
      push_update(row, STYLE_SPECIAL);
    push_update_shrink(31, STYLE_SPECIAL);
    send_zero_fill(32);
    for (int row = 0; row < 32; row++) begin
      push_update(row, STYLE_MODERATE);
      push_update(row, STYLE_MODERATE);
    end
    push_update_shrink(0, STYLE_MODERATE);
    wait_quiet(3000);

    set_phase("update to an unfilled slot");
    push_update(3, STYLE_MODERATE);
    push_update(3, STYLE_MODERATE);
    push_update(17, STYLE_MODERATE);
    push_update(3, STYLE_MODERATE);
    push_update(30, STYLE_MODERATE);
    push_update_shrink(3, STYLE_MODERATE);
    wait_clk(150);
    if (array.pending == 0)
      fail("six updates to an unfilled tile were all accepted");
    if (drain_packets_seen != model.shrinks_resolved)
      fail("drain before its fill");
    send_fill(32, STYLE_MODERATE);
    wait_quiet(3000);

    // At four lanes the round robins above run at one row every two cycles
    // and give mostly even distances, so each distance gets a spaced pair.
    if (lanes == 4) begin
      set_phase("same-slot pairs at every link gap");
      send_fill(32, STYLE_MODERATE);
      wait_fill_rows(fill_rows_seen + 32, 3000);
      wait_clk(40);
      for (int gap = 1; gap <= 10; gap++)
        push_spaced_pair(random_range(0, 31), gap, STYLE_MODERATE);
      push_shrink();
      wait_quiet(3000);
    end

    report_distances(1'b1);

    set_phase("shrink right after updates");
    for (int tile = 0; tile < 8; tile++)
      send_fill(32, STYLE_MODERATE);
    wait_fill_rows(fill_rows_seen + 256, 3000);
    wait_clk(40);
    for (int tile = 0; tile < 8; tile++) begin
      for (int update = 0; update < 12; update++)
        push_update(random_range(0, 31), STYLE_MODERATE);
      last = random_range(0, 31);
      push_update(last, STYLE_MODERATE);
      // tile + 1 cycles from the last update to the shrink
      for (int filler = 0; filler < tile; filler++) begin
        offset = random_range(0, 30);
        push_update(offset >= last ? offset + 1 : offset, STYLE_MODERATE);
      end
      if (tile % 2 == 0)
        push_shrink();
      else
        push_update_shrink(last, STYLE_MODERATE);
    end
    wait_quiet(4000);

    set_phase("cancellation sweep in every column");
    cancellation_sweep();
  endtask

  // --------------------------------------------------------------------------
  // config
  // --------------------------------------------------------------------------

  task automatic random_traffic(input int steps, input int style);
    int rows;
    int action;
    for (int step = 0; step < steps; step++) begin
      action = random_range(0, 99);
      if (action < 6) begin
        send_ignored();
      end else if (action < 10) begin
        send_config(8'(random_range(1, 255)), random32());
      end else if (action < 13) begin
        send_config(8'h00, (random32() & 32'hffff_fff8) | 32'(gen_shift));
      end else if (action < 22) begin
        rows = random_range(1, 12);
        if (rows_ahead() + rows <= SLOTS)
          send_zero_fill(rows);
      end else if (action < 40) begin
        rows = random_range(1, 12);
        if (rows_ahead() + rows <= SLOTS)
          send_fill(rows, style);
      end else if (action < 85) begin
        if (rows_ahead() > 0)
          repeat (random_range(1, 8))
            push_update(random_range(0, rows_ahead() - 1), style);
      end else if (action < 97) begin
        if (rows_ahead() >= tile_rows()) begin
          if (random_percent(50))
            push_shrink();
          else
            push_update_shrink(random_range(0, rows_ahead() - 1), style);
        end
      end else begin
        push_reserved();
      end
    end
  endtask

  // completes the last tile with a zero fill and shrinks every tile
  task automatic close_tiles(input int style);
    if (rows_ahead() % tile_rows() != 0)
      send_zero_fill(tile_rows() - rows_ahead() % tile_rows());
    while (rows_ahead() > 0)
      if (random_percent(50))
        push_shrink();
      else
        push_update_shrink(random_range(0, rows_ahead() - 1), style);
  endtask

  task automatic test_config();
    int shifts [8];
    int swap;
    int pick;
    int base_rows;
    int base_headers;
    logic [1023:0] data [8];

    set_phase("power-up");
    power_up(2, 2.0, 1'b0);

    set_phase("TILE_SHIFT 0 to 7");
    for (int index = 0; index < 8; index++)
      shifts[index] = index;
    for (int index = 0; index < 8; index++) begin
      pick          = random_range(index, 7);
      swap          = shifts[index];
      shifts[index] = shifts[pick];
      shifts[pick]  = swap;
    end
    for (int index = 0; index < 8; index++) begin
      send_shift(shifts[index]);
      for (int tile = 0; tile < (shifts[index] >= 6 ? 1 : 2); tile++) begin
        send_fill(tile_rows(), STYLE_MODERATE);
        push_tile_updates(tile_rows() < 32 ? 2 * tile_rows() : 64, STYLE_MODERATE);
      end
      wait_quiet(3000);
    end

    set_phase("TILE_SHIFT change held behind two tiles");
    send_shift(4);
    send_fill(16, STYLE_MODERATE);
    send_fill(16, STYLE_MODERATE);
    wait_fill_rows(fill_rows_seen + 32, 2000);
    wait_clk(30);
    push_tile_updates(24, STYLE_MODERATE);
    push_tile_updates(300, STYLE_MODERATE);
    // waits for a tile that is filled only after the change takes effect
    push_update(0, STYLE_MODERATE);
    while (!drain_in_packet)
      @(negedge clk);
    send_shift(2);
    send_fill(4, STYLE_MODERATE);
    send_fill(4, STYLE_MODERATE);
    push_update(1, STYLE_MODERATE);
    push_update(3, STYLE_MODERATE);
    push_update_shrink(0, STYLE_MODERATE);
    push_tile_updates(6, STYLE_MODERATE);
    wait_quiet(3000);

    set_phase("ignored kinds, zero and ragged fills");
    send_shift(3);
    random_traffic(120, STYLE_SPECIAL);
    close_tiles(STYLE_SPECIAL);
    wait_quiet(6000);

    set_phase("256-row fills, two shrinks back to back");
    send_shift(7);
    send_zero_fill(256);
    for (int update = 0; update < 40; update++)
      push_update(random_range(0, 255), STYLE_MODERATE);
    push_shrink();
    push_shrink();
    send_fill(256, STYLE_MODERATE);
    for (int update = 0; update < 40; update++)
      push_update(random_range(0, 255), STYLE_MODERATE);
    push_shrink();
    push_shrink();
    wait_quiet(4000);

    set_phase("shrink on an empty buffer");
    send_shift(2);
    wait_quiet(1000);
    push_shrink();
    wait_clk(200);
    send_fill(4, STYLE_MODERATE);
    wait_quiet(1000);

    set_phase("shrink right after a fill header");
    base_headers = fill_headers_seen;
    fill_router.push(header_flit(2, 6, 8'(random32()), random32()), 1'b1);
    gen_alloc += 6;
    while (fill_headers_seen == base_headers)
      @(negedge clk);
    push_shrink();
    push_update(1, STYLE_MODERATE);
    wait_clk(100);
    for (int row = 0; row < 6; row++) begin
      data[row] = random_row(STYLE_MODERATE);
      fill_router.push(data[row][511:0], 1'b0);
      fill_router.push(data[row][1023:512], 1'b0);
      wait_clk(20);
    end
    send_fill(2, STYLE_MODERATE);
    push_shrink();
    wait_quiet(1000);

    set_phase("two shrinks back to back");
    send_fill(8, STYLE_MODERATE);
    push_shrink();
    push_shrink();
    wait_quiet(1000);

    set_phase("pointer wrap");
    send_shift(3);
    for (int tile = 0; tile < 66; tile++) begin
      while (rows_ahead() < tile_rows())
        send_fill(random_range(1, 12), STYLE_MODERATE);
      push_update(random_range(0, 7), STYLE_MODERATE);
      push_update(random_range(0, 7), STYLE_MODERATE);
      push_update_shrink(random_range(0, 7), STYLE_MODERATE);
    end
    close_tiles(STYLE_MODERATE);
    wait_quiet(8000);

    set_phase("TILE_SHIFT change held behind a resident tile");
    held_shift_change();

    set_phase("ignored kinds ahead of traffic and of a core reset");
    ignored_kinds();
  endtask

  // One 16-row tile is resident and accumulating, nothing drains and no
  // update is in flight when a write to TILE_SHIFT arrives. The write must
  // wait for the tile's shrink and drain. An update to the tile's last row
  // after a long hold, and the drained tile's length, show an early change.
  task automatic held_shift_change();
    send_shift(4);
    wait_quiet(1000);
    send_fill(16, STYLE_MODERATE);
    for (int update = 0; update < 20; update++)
      push_update(random_range(0, 15), STYLE_MODERATE);
    while (array.pending > 0 || upd_valid)
      @(negedge clk);
    wait_clk(40);

    // The array shrinks the tile before any update to a later fill, so the
    // held write cannot wait forever. send_config would refuse it.
    fill_router.push(header_flit(1, random_range(1, 256), 8'h00, (random32() & 32'hffff_fff8) | 32'd1), 1'b1);
    send_zero_fill(2);
    wait_fill_sent(500);
    wait_clk(300);
    push_update(15, STYLE_MODERATE);
    push_update(0, STYLE_MODERATE);
    push_update_shrink(random_range(0, 15), STYLE_MODERATE);
    gen_shift = 1;
    send_fill(2, STYLE_MODERATE);
    for (int tile = 0; tile < 2; tile++)
      push_tile_updates(4, STYLE_MODERATE);
    wait_quiet(2000);
  endtask

  // Kinds other than 1, 2 and 3 carry no data flits. The block frames the
  // fill link twice, in the core's parser and on the NoC side, where the
  // framing only matters across a core reset. Each kind is therefore sent
  // ahead of a fill and again just before a core reset, with the largest row
  // count, and the first packet after the reset must be kept.
  task automatic ignored_kinds();
    int kinds [13];
    int swap;
    int pick;
    kinds[0] = 0;
    for (int index = 1; index < 13; index++)
      kinds[index] = index + 3;
    for (int index = 0; index < 13; index++) begin
      pick         = random_range(index, 12);
      swap         = kinds[index];
      kinds[index] = kinds[pick];
      kinds[pick]  = swap;
    end

    send_shift(1);
    for (int index = 0; index < 13; index++) begin
      fill_router.push(header_flit(kinds[index], 256, 8'(random32()), random32()), 1'b1);
      send_fill(2, STYLE_MODERATE);
      push_update(1, STYLE_MODERATE);
      push_update_shrink(0, STYLE_MODERATE);
      wait_quiet(1000);

      fill_router.push(header_flit(kinds[index], 256, 8'(random32()), random32()), 1'b1);
      wait_fill_sent(200);
      wait_noc(4);
      apply_reset(RESET_CORE, 0.0, 1'b0, 1'b1, 1'b0, MBIST_LOW);
      wait_quiet(2000);
    end
  endtask

  // --------------------------------------------------------------------------
  // credits
  // --------------------------------------------------------------------------

  task automatic test_credits();
    longint deadline;
    int     received;

    drain_router.depth         = 0;
    drain_router.return_enable = 1'b0;

    set_phase("power-up");
    power_up(1, 3.0, 1'b0);

    set_phase("64 fill credits after reset");
    wait_noc(200);
    if (fill_router.credits != FILL_DEPTH || fill_router.credits_received != FILL_DEPTH)
      fail($sformatf("%0d fill credits after reset", fill_router.credits_received));

    set_phase("fill credits at zero");
    send_shift(5);
    for (int tile = 0; tile < 10; tile++)
      send_fill(32, STYLE_MODERATE);
    send_ignored();
    deadline = clk_cycles + 4000;
    while (fill_router.credits > 0) begin
      if (clk_cycles > deadline)
        fail($sformatf("fill credits never ran out: %s", status()));
      @(negedge clk);
    end
    wait_noc(200);
    if (fill_router.credits != 0)
      fail($sformatf("%0d fill credits while the buffer is full", fill_router.credits));

    set_phase("drain credits at zero");
    for (int tile = 0; tile < 8; tile++)
      push_tile_updates(40, STYLE_MODERATE);
    wait_clk(600);
    if (drain_router.received != 0)
      fail("drain flits without credit");

    set_phase("drain credits at one");
    for (int flit = 1; flit <= 40; flit++) begin
      drain_router.grant(1);
      deadline = clk_cycles + 400;
      while (drain_router.received < flit) begin
        if (clk_cycles > deadline)
          fail($sformatf("drain flit %0d not sent against its credit: %s", flit, status()));
        @(negedge clk);
      end
      wait_noc(random_range(0, 8));
    end
    wait_noc(40);

    set_phase("255 drain credits outstanding");
    drain_router.grant(255);
    received = drain_router.received;
    deadline = clk_cycles + 4000;
    while (drain_router.received < received + 255) begin
      if (clk_cycles > deadline)
        fail($sformatf("%0d of 255 drain credits used: %s", drain_router.received - received, status()));
      @(negedge clk);
    end
    wait_noc(200);
    if (drain_router.received != received + 255)
      fail("drain flits beyond 255 credits");

    set_phase("credits returned");
    drain_router.return_enable = 1'b1;
    drain_router.grant(64);
    push_tile_updates(40, STYLE_MODERATE);
    push_tile_updates(40, STYLE_MODERATE);
    wait_quiet(8000);
    if (drain_router.outstanding() != 64)
      fail($sformatf("%0d drain credits outstanding at the end", drain_router.outstanding()));
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------

  task automatic start_background(input int tiles, input int style);
    send_shift(3);
    for (int tile = 0; tile < tiles; tile++) begin
      send_fill(8, style);
      push_tile_updates(12, style);
    end
  endtask

  // Waits for a flit inside a fill packet (mid_drain 0) or a drain packet
  // (mid_drain 1), then for offset_ns.
  task automatic trigger(input bit mid_drain, input int position, input real offset_ns);
    longint deadline;
    int     fill_count;
    int     drain_count;
    deadline    = clk_cycles + 3000;
    fill_count  = fill_flits_seen;
    drain_count = drain_flits_seen;
    forever begin
      @(posedge noc_clk);
      #0.01;
      if (!mid_drain && fill_flits_seen != fill_count && fill_kept && fill_data_left > 0
          && fill_data_left <= position)
        break;
      if (mid_drain && drain_flits_seen != drain_count && drain_in_packet && drain_index >= position)
        break;
      fill_count  = fill_flits_seen;
      drain_count = drain_flits_seen;
      if (clk_cycles > deadline)
        fail($sformatf("no traffic to reset into: %s", status()));
    end
    wait_until(clear_of_edges($realtime - 0.01 + offset_ns));
  endtask

  function automatic real random_gap();
    return real'(random_range(100, 19900)) / 1000.0;
  endfunction

  function automatic int random_plan();
    return random_percent(10) ? 2 : random_range(0, 1);
  endfunction

  // A kept window packet is the first tile, which leaves the tile of the
  // first access for one more shrink.
  task automatic finish_reset();
    wait_resolved(4000);
    if (window_packet_kept) begin
      array.push(2'd1, 8'd0, '0);
      windows_kept++;
    end
    wait_quiet(8000);
  endtask

  task automatic reset_iteration(input int kind, input bit mid_drain, input int sweep, input int sweeps,
                                 input int style);
    real   offset_ns;
    bit    early;
    string link;

    offset_ns = real'(sweep) * 6.0 / real'(sweeps) + real'(random_range(0, 999)) / 1000.0 * 6.0 / real'(sweeps);
    if (mid_drain)
      link = "drain";
    else
      link = "fill";
    set_phase($sformatf("%s in mid %s packet, %0.3f ns after a flit", reset_name(kind), link, offset_ns));

    window_packet_kept = 1'b0;
    first_access_plan  = random_plan();
    early              = kind == RESET_CORE && random_percent(50);
    start_background(8, style);
    trigger(mid_drain, mid_drain ? random_range(1, 12) : random_range(2, 14), offset_ns);
    apply_reset(kind, random_gap(), !early && random_percent(60), 1'b1, early,
                kind == RESET_CORE ? MBIST_MISS : MBIST_LOW);
    if (kind == RESET_CORE && !early)
      send_window_packet(sweep % 12);
    finish_reset();
  endtask

  // A 128-row fill that starts delay noc_clk cycles after a core reset
  // ends, before the first credit
  task automatic send_window_packet(input int delay);
    logic [511:0] flits [$];
    wait_noc(delay);
    if (!fill_router.hold_until_credit || fill_router.credits == 0)
      return;
    window_header = header_flit(2, 128, 8'(random32()), random32());
    window_armed  = 1'b1;
    discard_packet(window_header, 128, flits);
    fill_router.insert_packet(flits);
    windows_sent++;
  endtask

  task automatic wait_resolved(input int limit);
    longint deadline;
    deadline = clk_cycles + longint'(limit);
    while (alternative_open || window_armed) begin
      if (clk_cycles > deadline)
        fail($sformatf("window packet outcome still open: %s", status()));
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Drain credits across resets
  // --------------------------------------------------------------------------

  task automatic expect_drain_flits(input int total, input string what);
    longint deadline;
    deadline = clk_cycles + 3000;
    while (drain_router.received < total) begin
      if (clk_cycles > deadline)
        fail($sformatf("%0d of %0d drain flits sent %s: %s", drain_router.received, total, what, status()));
      @(negedge clk);
    end
    wait_noc(100);
    if (drain_router.received != total)
      fail($sformatf("%0d drain flits sent %s, %0d expected", drain_router.received, what, total));
  endtask

  // The router stops returning drain credits, so the block must send exactly
  // the flits that it holds credits for. After each reset that includes
  // noc_rst_n it holds the 3 that the router grants and none of the stray
  // credits. After rst_n alone it holds the credit left from before, one
  // granted during the reset and one sampled at the first noc_clk edge after
  // it. The first access gives a drain packet of 5 flits each time.
  task automatic drain_credit_accounts();
    int held;
    int base;

    drain_router.return_enable = 1'b0;
    drain_router.depth         = 3;
    for (int kind = RESET_NOC; kind < RESET_KINDS; kind++) begin
      set_phase($sformatf("drain credits after %s", reset_name(kind)));
      wait_quiet(4000);
      first_access_plan = 0;
      apply_reset(kind, random_gap(), 1'b0, 1'b1, 1'b0, MBIST_LOW);
      expect_drain_flits(3, "against 3 credits after the reset");
      drain_router.grant(3);
      expect_drain_flits(5, "after 3 more credits");
      wait_quiet(4000);

      set_phase("drain credits held over rst_n");
      held = drain_router.outstanding();
      base = drain_router.received;
      drain_credit_at_release = 1'b1;
      fork
        begin
          #(RESET_LENGTH_NS / 2.0);
          drain_router.grant(1);
        end
      join_none
      apply_reset(RESET_CORE, 0.0, 1'b0, 1'b1, 1'b1, MBIST_LOW);
      drain_credit_at_release = 1'b0;
      expect_drain_flits(base + held + 2, $sformatf("against %0d credits held over rst_n", held + 2));
      drain_router.grant(5 - held - 2);
      wait_quiet(4000);
    end
    drain_router.depth         = 64;
    drain_router.return_enable = 1'b1;
    drain_router.grant(64 - drain_router.outstanding());
    wait_quiet(4000);
  endtask

  // --------------------------------------------------------------------------
  // Crossing sweeps
  // --------------------------------------------------------------------------

  // Port events after a mark: the first fill credit, the first clk edge with
  // upd_ready high, the end of the last drain packet and the last update
  // transfer
  realtime first_credit_time;
  realtime first_ready_time;
  realtime drain_end_time;
  realtime transfer_time;

  initial begin
    first_credit_time = -1.0;
    first_ready_time  = -1.0;
    drain_end_time    = -1.0;
    transfer_time     = -1.0;
  end

  always @(posedge noc_clk)
    if (fill_credit === 1'b1 && first_credit_time < 0.0)
      first_credit_time = $realtime;

  always @(posedge clk) begin
    if (upd_ready === 1'b1 && first_ready_time < 0.0)
      first_ready_time = $realtime;
    if (upd_valid === 1'b1 && upd_ready === 1'b1)
      transfer_time = $realtime;
  end

  task automatic mark_events();
    first_credit_time = -1.0;
    first_ready_time  = -1.0;
    drain_end_time    = -1.0;
  endtask

  function automatic string transfer_name(input int transfer);
    case (transfer)
      CROSS_FILL:         return "a fill flit and its credit";
      CROSS_DRAIN:        return "a one-row drain packet";
      CROSS_CORE_RELEASE: return "the release after rst_n";
      default:            return "the release after noc_rst_n";
    endcase
  endfunction

  // Starts one transfer from an idle block and returns the time of its
  // first edge: the edge that samples the fill flit, the edge of the shrink
  // on the update link, or the last pin's rise
  task automatic start_transfer(input int transfer, output realtime start);
    int count;
    wait_quiet(8000);
    mark_events();
    case (transfer)
      CROSS_FILL: begin
        count = fill_flits_seen;
        send_config(8'h00, (random32() & 32'hffff_fff8) | 32'(gen_shift));
        while (fill_flits_seen == count) begin
          @(posedge noc_clk);
          #0.01;
        end
        start = fill_flit_time;
      end
      CROSS_DRAIN: begin
        send_shift(0);
        send_fill(1, STYLE_MODERATE);
        wait_fill_sent(2000);
        wait_clk(40);
        count = transfers_accepted;
        push_shrink();
        wait_accepted(count + 1, 2000);
        start = transfer_time;
      end
      default: begin
        first_access_plan = 0;
        if (transfer == CROSS_CORE_RELEASE)
          apply_reset(RESET_CORE, 0.0, 1'b0, 1'b1, 1'b1, MBIST_LOW);
        else
          apply_reset(RESET_NOC, 0.0, 1'b0, 1'b1, 1'b0, MBIST_LOW);
        start = last_release_time;
        mark_events();
      end
    endcase
  endtask

  // Length of a transfer measured without a reset: to the edge that samples
  // the fill credit, to the last drain flit and the read pointer's crossing
  // back, or to the first credit and upd_ready after the release
  task automatic measure_transfer(input int transfer, input realtime start, output realtime length);
    realtime last;
    case (transfer)
      CROSS_FILL:  last = first_credit_time;
      CROSS_DRAIN: last = drain_end_time + 3.0 * period_ns;
      default:     last = (first_credit_time > first_ready_time) ? first_credit_time : first_ready_time;
    endcase
    if (first_credit_time < 0.0 || (transfer == CROSS_DRAIN && drain_end_time < 0.0)
        || (transfer >= CROSS_CORE_RELEASE && first_ready_time < 0.0))
      fail($sformatf("bench: %s not seen to end", transfer_name(transfer)));
    length = last - start + NOC_PERIOD_NS;
  endtask

  // Every reset kind at every step through the transfer, each at a random
  // point within its step
  task automatic crossing_sweep(input int transfer);
    realtime start;
    realtime length;
    real     offset_ns;
    int      steps;

    set_phase($sformatf("%s without a reset", transfer_name(transfer)));
    first_access_plan = 0;
    start_transfer(transfer, start);
    wait_quiet(8000);
    measure_transfer(transfer, start, length);
    steps  = int'($ceil(length / CROSS_STEP_NS));
    $display("%s: %0.3f ns from its first edge to its end, %0d steps", transfer_name(transfer), length, steps);

    for (int step = 0; step < steps; step++)
      for (int kind = 0; kind < RESET_KINDS; kind++) begin
        offset_ns          = (real'(step) + real'(random_range(0, 999)) / 1000.0) * CROSS_STEP_NS;
        window_packet_kept = 1'b0;
        first_access_plan  = random_plan();
        start_transfer(transfer, start);
        set_phase($sformatf("%s %0.3f ns into %s", reset_name(kind), offset_ns, transfer_name(transfer)));
        wait_until(start + offset_ns);
        apply_reset(kind, random_gap(), 1'b0, 1'b1, kind == RESET_CORE, MBIST_LOW);
        finish_reset();
      end
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  task automatic test_resets();
    int    count;
    int    order;
    string text;

    set_phase("power-up from a random state");
    order = seed % 3;
    power_up(order, real'(random_range(1, 4)) * NOC_PERIOD_NS + 0.3, 1'b1);
    wait_quiet(2000);
    fill_router.stray_enable  = 1'b1;
    fill_router.stray_last    = NOC_RELEASE_FIRST;
    drain_router.stray_enable = 1'b1;
    drain_router.stray_last   = stray_credit_last;

    drain_credit_accounts();

    // Assertion times sweep 0 to 6 ns after a flit in mid-traffic
    count = (iterations > 0) ? iterations : 16;
    for (int sweep = 0; sweep < count; sweep++) begin
      reset_iteration(RESET_CORE, 1'b0, sweep, count, STYLE_MODERATE);
      reset_iteration(RESET_CORE, 1'b1, sweep, count, STYLE_MODERATE);
      if (sweep % 4 == 0) begin
        reset_iteration(RESET_NOC, 1'b0, sweep, count, STYLE_MODERATE);
        reset_iteration(RESET_NOC, 1'b1, sweep, count, STYLE_MODERATE);
      end
      if (sweep % 2 == 1)
        reset_iteration(random_range(RESET_BOTH, RESET_NOC_FIRST), random_percent(50), sweep, count, STYLE_SPECIAL);
    end

    crossing_sweep(CROSS_FILL);
    crossing_sweep(CROSS_DRAIN);
    crossing_sweep(CROSS_CORE_RELEASE);
    crossing_sweep(CROSS_NOC_RELEASE);

    text = "resets applied:";
    for (int kind = 0; kind < RESET_KINDS; kind++)
      text = {text, $sformatf(" %s %0d;", reset_name(kind), resets_applied[kind])};
    $display("%s", text);
    $display("resets: %0d cut drain packets, %0d zero flits, %0d of %0d window packets kept, %0d early headers",
             drain_cut_packets, drain_zero_flits, windows_kept, windows_sent, early_headers);
    $display("resets: asserted against %0d update transfers, %0d fill credits, %0d drain flits",
             resets_against_update, resets_against_credit, resets_against_flit);
    $display("resets: %0d stray fill flits (%0d after a release), %0d stray drain credits, %0d mbist_start samples missed",
             fill_router.stray_sent, stray_flits, drain_router.stray_sent, mbist_misses);
    if (drain_cut_packets == 0)
      fail("no drain packet was cut by a core reset");
    if (early_headers == 0)
      fail("no fill header at the first noc_clk edges after rst_n rose");
    if (resets_against_update == 0 || resets_against_credit == 0 || resets_against_flit == 0)
      fail("a pin check met no handshake at a reset");
    if (stray_flits == 0 || drain_router.stray_sent == 0)
      fail("no stray flit after a release or no stray drain credit");
  endtask

  // --------------------------------------------------------------------------
  // bist
  // --------------------------------------------------------------------------

  task automatic wait_bist_done();
    longint started;
    started = clk_cycles;
    while (mbist_done !== 1'b1) begin
      if (clk_cycles - started > longint'(BIST_CYCLES) + longint'(2 * READY_AFTER_RELEASE))
        fail($sformatf("mbist_done still low %0d cycles after the release", clk_cycles - started));
      @(negedge clk);
    end
    bist_running = 1'b0;
    $display("BIST done after %0d cycles, mbist_fail %0b", clk_cycles - started, mbist_fail);
  endtask

  // The macro models count their own reads and writes. A slice BIST run
  // makes the 640 reads and 640 writes of March C- on every slice macro,
  // and an idle block makes none.
  localparam int SLICE_MACROS = 32;
  localparam int MARCH_READS  = 640;
  localparam int MARCH_WRITES = 640;

  task automatic clear_macro_counts();
    psb_sim_pkg::macro_reads.delete();
    psb_sim_pkg::macro_writes.delete();
  endtask

  function automatic int unsigned macro_read_count(input string path);
    return psb_sim_pkg::macro_reads.exists(path) ? psb_sim_pkg::macro_reads[path] : 0;
  endfunction

  function automatic int unsigned macro_write_count(input string path);
    return psb_sim_pkg::macro_writes.exists(path) ? psb_sim_pkg::macro_writes[path] : 0;
  endfunction

  task automatic check_march_counts();
    bit paths [string];
    foreach (psb_sim_pkg::macro_reads[path])
      paths[path] = 1'b1;
    foreach (psb_sim_pkg::macro_writes[path])
      paths[path] = 1'b1;
    if (paths.num() != SLICE_MACROS)
      fail($sformatf("BIST reached %0d slice macros, expected %0d", paths.num(), SLICE_MACROS));
    foreach (paths[path])
      if (macro_read_count(path) != MARCH_READS || macro_write_count(path) != MARCH_WRITES)
        fail($sformatf("%s made %0d reads and %0d writes in BIST, expected %0d and %0d", path,
                       macro_read_count(path), macro_write_count(path), MARCH_READS, MARCH_WRITES));
  endtask

  function automatic longint macro_operations();
    longint total;
    total = 0;
    foreach (psb_sim_pkg::macro_reads[path])
      total += longint'(psb_sim_pkg::macro_reads[path]);
    foreach (psb_sim_pkg::macro_writes[path])
      total += longint'(psb_sim_pkg::macro_writes[path]);
    return total;
  endfunction

  // The last write-back lands 10 cycles after its transfer, so 32 cycles
  // after the block goes quiet the counts must stand still.
  task automatic check_macros_idle();
    longint settled;
    wait_clk(32);
    settled = macro_operations();
    wait_clk(64);
    if (macro_operations() != settled)
      fail($sformatf("%0d slice macro operations in 64 cycles of an idle block", macro_operations() - settled));
  endtask

  // Fault of the next BIST run, on a random bit
  task automatic set_fault(input string path, input psb_sim_pkg::fault_kind_t kind, input int row,
                           input bit value, input int victim_row);
    psb_sim_pkg::fault_instance   = path;
    psb_sim_pkg::fault_kind       = kind;
    psb_sim_pkg::fault_row        = row;
    psb_sim_pkg::fault_bit        = random_range(0, 63);
    psb_sim_pkg::fault_value      = value;
    psb_sim_pkg::fault_victim_row = victim_row;
    if (kind == psb_sim_pkg::FAULT_READ)
      set_phase($sformatf("BIST with bit %0d of row %0d read as %0b in %s", psb_sim_pkg::fault_bit, row, value, path));
    else
      set_phase($sformatf("BIST with bit %0d of row %0d set to %0b by a falling write of row %0d in %s",
                          psb_sim_pkg::fault_bit, victim_row, value, row, path));
  endtask

  // Runs BIST with the fault set above from a reset of both pins, or of rst_n
  // alone in mid-traffic. After rst_n alone mbist_start is high only at the
  // two clk edges that can sample it. The fault is removed before traffic
  // resumes.
  task automatic run_bist(input bit core_only);
    bit expect_fail;
    expect_fail   = psb_sim_pkg::fault_instance != "";
    bist_expected = 1'b1;
    if (core_only) begin
      start_background(8, STYLE_MODERATE);
      trigger(1'b1, random_range(1, 12), real'(random_range(0, 4000)) / 1000.0);
      apply_reset(RESET_CORE, 0.0, 1'b1, 1'b1, 1'b0, MBIST_HIT);
    end else begin
      mbist_start = 1'b1;
      apply_reset(random_range(RESET_BOTH, RESET_NOC_FIRST), random_gap(), 1'b0, 1'b0, 1'b0, MBIST_HELD);
    end
    clear_macro_counts();
    bist_running = 1'b1;
    wait_bist_done();
    check_march_counts();
    if (mbist_fail !== expect_fail)
      fail($sformatf("mbist_fail %0b, expected %0b", mbist_fail, expect_fail));
    psb_sim_pkg::fault_instance = "";
    psb_sim_pkg::fault_kind     = psb_sim_pkg::FAULT_READ;
    psb_sim_pkg::fault_value    = 1'b0;
    mbist_start = 1'b0;
    repeat (100) begin
      @(negedge clk);
      if (mbist_done !== 1'b1 || mbist_fail !== expect_fail)
        fail("BIST result not held");
    end
    if (!core_only)
      first_access(STYLE_MODERATE);
    wait_quiet(3000);
    check_macros_idle();
  endtask

  function automatic string slice_macro(input int slice, input int bank, input int macro);
    return $sformatf("u_slice%0d.u_memory.u_bank%0d_macro%0d.", slice, bank, macro);
  endfunction

  function automatic string fifo_macro(input int macro);
    if (random_percent(50))
      return $sformatf("u_fill_fifo.g_macro[%0d].", macro);
    else
      return $sformatf("u_drain_fifo.g_macro[%0d].", macro);
  endfunction

  task automatic test_bist();
    string slice_path;
    string fifo_path;
    int    other_slice;
    int    bank;
    int    aggressor;

    slice_path = slice_macro(random_range(0, 3), random_range(0, 1), random_range(0, 3));
    fifo_path  = fifo_macro(random_range(0, 7));
    if ($value$plusargs("slice_fault=%s", slice_fault_path))
      slice_path = slice_fault_path;
    if ($value$plusargs("fifo_fault=%s", fifo_fault_path))
      fifo_path = fifo_fault_path;

    set_phase("BIST at power-up");
    mbist_start   = 1'b1;
    bist_expected = 1'b1;
    bist_running  = 1'b1;
    wait_until(clear_of_edges(RESET_LENGTH_NS));
    release_resets(1'b1, 1'b1, 0, 0.0);
    clear_macro_counts();
    outputs_checked = 1'b1;
    wait_bist_done();
    check_march_counts();
    if (mbist_fail !== 1'b0)
      fail("mbist_fail without a fault");
    mbist_start = 1'b0;
    first_access(STYLE_MODERATE);
    wait_quiet(3000);
    check_macros_idle();

    set_fault(slice_path, psb_sim_pkg::FAULT_READ, random_range(0, 127), 1'b0, 0);
    run_bist(1'b0);
    set_fault(fifo_path, psb_sim_pkg::FAULT_READ, random_range(0, 63), 1'b0, 0);
    run_bist(1'b0);

    // Stuck-at faults in both banks, at the first, last and a middle row
    other_slice = random_range(1, 3);
    bank        = random_range(0, 1);
    set_fault(slice_macro(0, bank, random_range(0, 3)), psb_sim_pkg::FAULT_READ, 0, 1'b1, 0);
    run_bist(1'b0);
    set_fault(slice_macro(other_slice, 1 - bank, random_range(0, 3)), psb_sim_pkg::FAULT_READ, 127, 1'b1, 0);
    run_bist(1'b0);
    set_fault(slice_macro(0, 1 - bank, random_range(0, 3)), psb_sim_pkg::FAULT_READ, 127, 1'b0, 0);
    run_bist(1'b0);
    set_fault(slice_macro(other_slice, bank, random_range(0, 3)), psb_sim_pkg::FAULT_READ, 0, 1'b0, 0);
    run_bist(1'b0);
    set_fault(slice_macro(0, random_range(0, 1), random_range(0, 3)), psb_sim_pkg::FAULT_READ,
              random_range(1, 126), 1'b1, 0);
    run_bist(1'b0);
    set_fault(fifo_macro(random_range(0, 7)), psb_sim_pkg::FAULT_READ, 63, 1'b1, 0);
    run_bist(1'b0);

    // Only the closing up(r0) element of March C- sees these coupling faults,
    // because the victim lies above the aggressor and is set after
    // down(r1,w0) has passed it.
    aggressor = random_range(0, 126);
    set_fault(slice_macro(0, random_range(0, 1), random_range(0, 3)), psb_sim_pkg::FAULT_COUPLING, aggressor, 1'b1,
              random_range(aggressor + 1, 127));
    run_bist(1'b0);
    aggressor = random_range(0, 62);
    set_fault(fifo_macro(random_range(0, 7)), psb_sim_pkg::FAULT_COUPLING, aggressor, 1'b1,
              random_range(aggressor + 1, 63));
    run_bist(1'b0);

    set_phase("BIST after rst_n alone in mid-traffic");
    run_bist(1'b1);

    set_phase("mbist_start in mid-traffic");
    apply_reset(RESET_BOTH, 0.0, 1'b0, 1'b0, 1'b0, MBIST_LOW);
    bist_expected = 1'b0;
    start_background(12, STYLE_MODERATE);
    wait_clk(random_range(60, 200));
    mbist_start = 1'b1;
    wait_quiet(6000);
    mbist_start = 1'b0;
    first_access(STYLE_MODERATE);
    wait_quiet(3000);
    check_macros_idle();
  endtask

  // --------------------------------------------------------------------------
  // random
  // --------------------------------------------------------------------------

  task automatic test_random();
    set_phase("power-up");
    power_up(random_range(0, 2), real'(random_range(1, 4)) * NOC_PERIOD_NS, 1'b1);
    array.valid_percent         = random_range(50, 100);
    array.withdraw_percent      = random_range(0, 30);
    array.noise                 = 1'b1;
    fill_router.send_percent    = random_range(40, 100);
    drain_router.return_percent = random_range(30, 100);
    for (int segment = 0; segment < 4; segment++) begin
      set_phase($sformatf("segment %0d", segment));
      send_shift(random_range(0, 7));
      random_traffic(random_range(150, 250), STYLE_SPECIAL);
      close_tiles(STYLE_SPECIAL);
      wait_quiet(8000);
    end
    report_distances(1'b0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_pass();
    $display("FIGURE cycles %0d", clk_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // Each test runs from an initial block of its own, which keeps the
  // compiled model of the testbench small.
  bit started;

  initial started = 1'b0;

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "hazards") begin
      test_hazards();
      finish_pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      test_config();
      finish_pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "credits") begin
      test_credits();
      finish_pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      finish_pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_pass();
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 8;
    if (!$value$plusargs("iterations=%d", iterations))
      iterations = 0;
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 0;
    if (!$value$plusargs("stray_credit_last=%d", stray_credit_last))
      stray_credit_last = NOC_RELEASE_FIRST;
    slice_fault_path = "";
    fifo_fault_path  = "";
    phase = "start";

    stimulus = new(seed);
    array.seed(seed);
    fill_router.seed(seed);
    drain_router.seed(seed);
    noc_phase_ns = real'(random_range(0, 1249)) / 1000.0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(noc_phase_ns);
        forever #(NOC_PERIOD_NS / 2.0) noc_clk = ~noc_clk;
      end
      begin
        #(real'(timeout_us > 0 ? timeout_us : default_timeout_us(test_name)) * 1000.0);
        fail($sformatf("watchdog: run still going after %0d us: %s",
                       timeout_us > 0 ? timeout_us : default_timeout_us(test_name), status()));
      end
    join_none

    if (test_name != "workload" && test_name != "hazards" && test_name != "config" && test_name != "credits"
        && test_name != "resets" && test_name != "bist" && test_name != "random")
      fail($sformatf("unknown test %s", test_name));
    started = 1'b1;
  end

endmodule
