// ============================================================================
// psb_lanes4_tb.sv    Update spacing against shrinks and same-slot updates
// ============================================================================

module psb_lanes4_tb;

  import psb_ref_model_pkg::*;
  import psb_stimulus_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real RESET_LENGTH_NS = 20.0;
  localparam real NOC_PERIOD_NS   = 1.25;
  localparam int  FILL_DEPTH      = 64;
  localparam int  TILE_SHIFT      = 5;
  localparam int  TILE_ROWS       = 1 << TILE_SHIFT;
  localparam int  LONGEST_GAP     = 10;
  localparam int  TIMEOUT_US      = 200;

  // Idle cycles between two cases, so that no same-slot distance of up to
  // LONGEST_GAP spans them
  localparam int  CASE_SPACING    = LONGEST_GAP + 2;

  localparam int  STYLE_MODERATE  = psb_stimulus::STYLE_MODERATE;
  localparam int  STYLE_SPECIAL   = psb_stimulus::STYLE_SPECIAL;

  localparam logic [1:0] OP_UPDATE        = 2'd0;
  localparam logic [1:0] OP_SHRINK        = 2'd1;
  localparam logic [1:0] OP_UPDATE_SHRINK = 2'd2;

  int    seed;
  real   period_ns;
  real   noc_phase_ns;
  string phase;

  // ==========================================================================
  // Design and link agents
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

  psb_ref_model model = new();
  psb_stimulus  stimulus;

  // A reset pin never changes in the same time step as a clock edge.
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

  task automatic set_phase(input string name);
    phase = name;
    $display("%0.1f ns: %s", $realtime, name);
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL lanes4 at %0.3f ns, phase %s: %s", $realtime, phase, message);
    $fatal(1, "testbench");
  endtask

  // ==========================================================================
  // Update link monitor
  // ==========================================================================

  // Shrink distance: cycles from an update transfer to a shrink transfer
  // that follows it directly on the link
  longint cycles;
  int     accepted;
  longint last_transfer_cycle;
  bit     last_was_update;
  int     shrink_distance_count [LONGEST_GAP + 1];

  initial begin
    cycles              = 0;
    accepted            = 0;
    last_transfer_cycle = -1000;
    last_was_update     = 1'b0;
    foreach (shrink_distance_count[distance])
      shrink_distance_count[distance] = 0;
  end

  always @(posedge clk) begin
    cycles++;
    if (upd_valid === 1'b1 && upd_ready === 1'b1) begin
      model.accept(upd_op, upd_offset, upd_data, cycles);
      if (upd_op == OP_SHRINK && last_was_update && cycles - last_transfer_cycle <= LONGEST_GAP)
        shrink_distance_count[int'(cycles - last_transfer_cycle)]++;
      last_was_update     = upd_op == OP_UPDATE;
      last_transfer_cycle = cycles;
      accepted++;
    end
  end

  always @(negedge clk)
    if (rst_n && noc_rst_n && $isunknown({upd_ready, fill_credit, drain_valid}))
      fail("unknown value on upd_ready, fill_credit or drain_valid");

  // ==========================================================================
  // Fill link monitor
  // ==========================================================================

  int           fill_left;
  bit           fill_half;
  logic [511:0] fill_low;
  int           fill_rows_seen;

  initial begin
    fill_left      = 0;
    fill_half      = 1'b0;
    fill_low       = '0;
    fill_rows_seen = 0;
  end

  always @(posedge noc_clk) begin
    if (noc_rst_n && fill_valid === 1'b1) begin
      if (fill_left == 0) begin
        fill_left = (fill_data[3:0] == 4'd2) ? 2 * (int'(fill_data[23:16]) + 1) : 0;
        fill_half = 1'b0;
        model.fill_header(int'(fill_data[3:0]), int'(fill_data[23:16]) + 1, fill_data[39:32], fill_data[95:64]);
      end else begin
        fill_left--;
        if (fill_half) begin
          model.fill_row({fill_data, fill_low});
          fill_rows_seen++;
        end
        fill_low  = fill_data;
        fill_half = !fill_half;
      end
    end
  end

  // ==========================================================================
  // Drain link monitor
  // ==========================================================================

  bit          drain_open;
  int          drain_index;
  int          drain_rows;
  int unsigned drain_first;
  int unsigned drain_tile;
  int          drain_packets;

  initial begin
    drain_open    = 1'b0;
    drain_index   = 0;
    drain_rows    = 0;
    drain_first   = 0;
    drain_tile    = 0;
    drain_packets = 0;
  end

  task automatic drain_flit(input logic [511:0] flit);
    logic [511:0]  expected;
    logic [1023:0] value;
    int unsigned   row;
    if (!drain_open) begin
      if (model.packets() == 0)
        fail($sformatf("drain header %h with no shrink outstanding", flit[95:0]));
      expected = model.packet_header(0);
      if (flit !== expected)
        fail($sformatf("drain header %h, expected %h", flit[95:0], expected[95:0]));
      model.packet_pop(drain_first, drain_rows, drain_tile);
      drain_open  = 1'b1;
      drain_index = 0;
      return;
    end

    row = drain_first + drain_index / 2;
    if (!model.row_known(row))
      fail($sformatf("drained %s was never filled", model.describe(row)));
    value    = model.row_get(row);
    expected = (drain_index % 2 == 1) ? value[1023:512] : value[511:0];
    if (flit !== expected)
      fail($sformatf("tile %0d flit %0d, %s: %h expected, %h seen", drain_tile, drain_index + 1,
                     model.describe(row), expected[31:0], flit[31:0]));
    if (drain_index % 2 == 1)
      model.row_release(row);
    drain_index++;
    if (drain_index == 2 * drain_rows) begin
      drain_open = 1'b0;
      drain_packets++;
    end
  endtask

  always @(posedge noc_clk)
    if (noc_rst_n && drain_valid === 1'b1)
      drain_flit(drain_data);

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int tiles_closed;

  initial tiles_closed = 0;

  function automatic logic [1023:0] random_row(input int style);
    return stimulus.row(style);
  endfunction

  task automatic send_shift(input int shift);
    fill_router.push(stimulus.header(1, stimulus.range(1, 256), 8'h00,
                                     (stimulus.random32() & 32'hffff_fff8) | 32'(shift)), 1'b1);
  endtask

  task automatic send_fill(input int rows, input int style);
    logic [1023:0] row;
    fill_router.push(stimulus.header(2, rows, 8'(stimulus.random32()), stimulus.random32()), 1'b1);
    for (int index = 0; index < rows; index++) begin
      row = random_row(style);
      fill_router.push(row[511:0], 1'b0);
      fill_router.push(row[1023:512], 1'b0);
    end
  endtask

  task automatic push(input logic [1:0] op, input int offset, input int style);
    array.push(op, 8'(offset), random_row(style));
    if (op != OP_UPDATE)
      tiles_closed++;
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic string status();
    return $sformatf("update queue %0d, valid %0b ready %0b, fill queue %0d, fill credits %0d, model: %s",
                     array.pending, upd_valid, upd_ready, fill_router.pending, fill_router.credits, model.state());
  endfunction

  task automatic wait_accepted(input int count, input int limit);
    longint deadline;
    deadline = cycles + longint'(limit);
    while (accepted < count) begin
      if (cycles > deadline)
        fail($sformatf("transfer %0d not accepted: %s", count, status()));
      @(negedge clk);
    end
  endtask

  task automatic wait_fill_rows(input int rows, input int limit);
    longint deadline;
    deadline = cycles + longint'(limit);
    while (fill_rows_seen < rows) begin
      if (cycles > deadline)
        fail($sformatf("fill rows stuck at %0d of %0d: %s", fill_rows_seen, rows, status()));
      @(negedge clk);
    end
  endtask

  task automatic wait_quiet(input int limit);
    longint deadline;
    deadline = cycles + longint'(limit);
    while (!(array.pending == 0 && !upd_valid && fill_router.pending == 0 && model.waiting_ops() == 0
             && model.packets() == 0 && !drain_open && fill_router.credits == FILL_DEPTH)) begin
      if (cycles > deadline)
        fail($sformatf("no progress for %0d cycles: %s", limit, status()));
      @(negedge clk);
    end
  endtask

  // Queues fillers to other slots and a first transfer, then a second one
  // that the link can take gap cycles after the first. At four lanes the
  // block may take it later, so the distances reached are counted.
  task automatic push_spaced(input logic [1:0] first_op, input int first_offset,
                             input logic [1:0] second_op, input int second_offset,
                             input int gap, input int fillers, input int style);
    int first_number;
    first_number = accepted + array.pending + fillers + 1;
    for (int filler = 0; filler < fillers; filler++)
      push(OP_UPDATE, (first_offset + 1 + filler) % TILE_ROWS, style);
    push(first_op, first_offset, style);
    if (gap > 1) begin
      wait_accepted(first_number, 2000);
      wait_clk(gap - 2);
    end
    push(second_op, second_offset, style);
  endtask

  task automatic settle();
    wait_accepted(accepted + array.pending, 2000);
    wait_clk(CASE_SPACING);
  endtask

  task automatic open_tile(input int style);
    send_fill(TILE_ROWS, style);
    wait_fill_rows(TILE_ROWS * (tiles_closed + 1), 4000);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // An update, then an update to the same slot, at every link gap from one
  // to LONGEST_GAP, behind zero to two updates to other slots
  task automatic same_slot_cases(input int style);
    int slot;
    for (int fillers = 0; fillers <= 2; fillers++) begin
      open_tile(style);
      for (int gap = 1; gap <= LONGEST_GAP; gap++) begin
        slot = stimulus.range(0, TILE_ROWS - 1);
        push_spaced(OP_UPDATE, slot, OP_UPDATE, slot, gap, fillers, style);
        settle();
      end
      push(OP_SHRINK, 0, style);
      settle();
    end
  endtask

  // A tile's last update, then its shrink, at every link gap, and an update
  // followed by an update-then-shrink to its slot or to another slot. The
  // drain reads the tile in slot order, so the last update goes to the first
  // slot, which is read soonest after the shrink.
  task automatic shrink_cases(input int style);
    int other;
    for (int fillers = 0; fillers <= 1; fillers++)
      for (int gap = 1; gap <= LONGEST_GAP; gap++) begin
        open_tile(style);
        repeat (stimulus.range(2, 8))
          push(OP_UPDATE, stimulus.range(1, TILE_ROWS - 1), style);
        settle();
        push_spaced(OP_UPDATE, 0, OP_SHRINK, 0, gap, fillers, style);
        settle();
      end

    for (int gap = 1; gap <= 3; gap++) begin
      other = stimulus.range(1, TILE_ROWS - 1);
      open_tile(style);
      push_spaced(OP_UPDATE, 0, OP_UPDATE_SHRINK, 0, gap, 0, style);
      settle();
      open_tile(style);
      push_spaced(OP_UPDATE, 0, OP_UPDATE_SHRINK, other, gap, 0, style);
      settle();
      open_tile(style);
      push_spaced(OP_UPDATE, other, OP_UPDATE_SHRINK, 0, gap, 0, style);
      settle();
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic report_distances();
    string same_text;
    string shrink_text;
    same_text   = "same-slot distances on the update link:";
    shrink_text = "update-to-shrink distances on the update link:";
    for (int distance = 1; distance <= LONGEST_GAP; distance++) begin
      same_text   = {same_text, $sformatf(" %0d:%0d", distance, model.distance_count[distance])};
      shrink_text = {shrink_text, $sformatf(" %0d:%0d", distance, shrink_distance_count[distance])};
    end
    $display("%s", same_text);
    $display("%s", shrink_text);
    for (int distance = 1; distance <= LONGEST_GAP; distance++) begin
      if (model.distance_count[distance] == 0)
        fail($sformatf("no same-slot update pair at distance %0d", distance));
      if (shrink_distance_count[distance] == 0)
        fail($sformatf("no shrink at distance %0d behind an update", distance));
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    phase    = "start";
    stimulus = new(seed);
    array.seed(seed);
    fill_router.seed(seed);
    drain_router.seed(seed);
    noc_phase_ns = real'(stimulus.range(0, 1249)) / 1000.0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(noc_phase_ns);
        forever #(NOC_PERIOD_NS / 2.0) noc_clk = ~noc_clk;
      end
      begin
        #(real'(TIMEOUT_US) * 1000.0);
        fail($sformatf("watchdog: run still going after %0d us: %s", TIMEOUT_US, status()));
      end
    join_none

    set_phase("power-up");
    #(clear_of_edges(RESET_LENGTH_NS));
    rst_n     = 1'b1;
    noc_rst_n = 1'b1;
    send_shift(TILE_SHIFT);

    set_phase("same-slot updates");
    same_slot_cases(STYLE_MODERATE);
    same_slot_cases(STYLE_SPECIAL);

    set_phase("shrink behind an update");
    shrink_cases(STYLE_MODERATE);

    set_phase("drain");
    wait_quiet(8000);
    if (drain_packets != tiles_closed || model.shrinks_resolved != tiles_closed)
      fail($sformatf("%0d tiles drained and %0d shrinks resolved of %0d", drain_packets, model.shrinks_resolved,
                     tiles_closed));
    $display("%0d tiles drained, %0d transfers", drain_packets, accepted);
    report_distances();
    $display("FIGURE cycles %0d", cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
