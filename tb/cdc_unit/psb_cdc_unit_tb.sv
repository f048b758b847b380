// ============================================================================
// psb_cdc_unit_tb.sv    Unit tests of FIFOs, resets and top BIST
// ============================================================================

module psb_cdc_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import psb_cdc_unit_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  string test;
  string inject;
  int    clk_ps;
  int    noc_ps;
  int    noc_phase_ps;
  int    seed;
  int    reset_ps;
  int    iterations;
  int    step_ps;
  int    limit_us;
  int    expect_fail;

  logic         clk;
  logic         noc_clk;
  logic         rst_n;
  logic         noc_rst_n;
  logic         fill_router_rst_n;
  logic         drain_router_rst_n;
  logic         scan_en;
  logic         mbist_start;
  logic [3:0]   slice_mbist_done;
  logic [3:0]   slice_mbist_fail;
  logic         mbist_done;
  logic         mbist_fail;
  logic         slice_mbist_start;

  logic         fill_valid;
  logic [511:0] fill_data;
  logic         fill_credit;
  logic         drain_valid;
  logic [511:0] drain_data;
  logic         drain_credit;

  logic         core_reset_n;
  logic         bist_active;
  logic         functional_enable;
  logic         core_flit_valid;
  logic [511:0] core_flit_data;
  logic         core_flit_pop;
  logic         fill_link_up;
  logic         core_push;
  logic [511:0] core_push_data;
  logic [6:0]   core_free;
  logic         drain_link_up;

  int           failures;

  // ---------------------------------------------------------------------------
  // Design and link models
  // ---------------------------------------------------------------------------

  psb_cdc_unit_harness dut (
    .clk               (clk),
    .noc_clk           (noc_clk),
    .rst_n             (rst_n),
    .noc_rst_n         (noc_rst_n),
    .scan_en           (scan_en),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .slice_mbist_start (slice_mbist_start),
    .slice_mbist_done  (slice_mbist_done),
    .slice_mbist_fail  (slice_mbist_fail),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .drain_credit      (drain_credit),
    .core_reset_n      (core_reset_n),
    .bist_active       (bist_active),
    .functional_enable (functional_enable),
    .core_flit_valid   (core_flit_valid),
    .core_flit_data    (core_flit_data),
    .core_flit_pop     (core_flit_pop),
    .fill_link_up      (fill_link_up),
    .core_push         (core_push),
    .core_push_data    (core_push_data),
    .core_free         (core_free),
    .drain_link_up     (drain_link_up)
  );

  psb_cdc_fill_router u_fill_router (
    .noc_clk      (noc_clk),
    .router_rst_n (fill_router_rst_n),
    .fill_credit  (fill_credit),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data)
  );

  psb_cdc_fill_consumer u_fill_consumer (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .core_flit_valid (core_flit_valid),
    .core_flit_data  (core_flit_data),
    .core_flit_pop   (core_flit_pop)
  );

  psb_cdc_drain_producer u_drain_producer (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .core_link_up   (drain_link_up),
    .core_free      (core_free),
    .core_push      (core_push),
    .core_push_data (core_push_data)
  );

  psb_cdc_drain_router u_drain_router (
    .noc_clk      (noc_clk),
    .router_rst_n (drain_router_rst_n),
    .core_reset_n (core_reset_n),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_credit (drain_credit)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "data";
    end
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    if (!$value$plusargs("clk_ps=%d", clk_ps)) begin
      clk_ps = 1000;
    end
    if (!$value$plusargs("noc_ps=%d", noc_ps)) begin
      noc_ps = 1250;
    end
    if (!$value$plusargs("noc_phase_ps=%d", noc_phase_ps)) begin
      noc_phase_ps = 310;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("reset_ps=%d", reset_ps)) begin
      reset_ps = 20000;
    end
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 100;
    end
    if (!$value$plusargs("step_ps=%d", step_ps)) begin
      step_ps = 50;
    end
    if (!$value$plusargs("limit_us=%d", limit_us)) begin
      limit_us = 2000;
    end
    if (!$value$plusargs("expect_fail=%d", expect_fail)) begin
      expect_fail = 0;
    end
    clk     = 1'b0;
    noc_clk = 1'b0;
    fork
      forever #(clk_ps / 2000.0) clk = ~clk;
      begin
        #(noc_phase_ps / 1000.0);
        forever #(noc_ps / 2000.0) noc_clk = ~noc_clk;
      end
    join_none
  end

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  task automatic error(input string message);
    failures = failures + 1;
    $display("CDC UNIT ERROR %s: %s at %0t", test, message, $realtime);
  endtask

  function automatic int model_errors();
    return u_fill_router.errors + u_fill_consumer.errors + u_drain_producer.errors + u_drain_router.errors;
  endfunction

  task automatic finish_test();
    int total;
    total = failures + model_errors();
    $display("CDC UNIT NOTE pointer reset jumps checked %0d", jumps_seen);
    foreach (jump_margin[label]) begin
      $display("FIGURE pointer_jump_margin_edges %s %0d", label, jump_margin[label]);
    end
    if (total == 0) begin
      $display("CDC UNIT PASS %s", test);
    end else begin
      $display("CDC UNIT FAIL %s (%0d errors)", test, total);
    end
    $finish;
  endtask

  initial begin
    #1;
    #(limit_us * 1000.0);
    error("watchdog expired");
    finish_test();
  end

  // ---------------------------------------------------------------------------
  // Fill link observer
  // ---------------------------------------------------------------------------

  // A packet must reach the core when its header and all its flits met an
  // open link and no link drop followed. It must not when any flit met a
  // closed link.
  bit fill_header_open [int];
  bit fill_broken [int];
  int fill_last_drop_id;
  int fill_max_id;
  bit fill_link_was_up;
  bit invert_open_header;
  bit invert_closed_header;
  int claimed_id;

  always @(posedge noc_clk) begin
    logic [511:0] flit;
    bit           open_link;
    int           id;
    open_link = dut.u_fill_fifo.u_noc_fill.link_up;
    if (dut.u_fill_fifo.u_noc_fill.flit_valid) begin
      flit = dut.u_fill_fifo.u_noc_fill.flit_data;
      id   = int'(flit[479:448]);
      if (flit[511:480] == HEADER_MAGIC) begin
        fill_header_open[id] = open_link;
        if (invert_open_header && open_link) begin
          invert_open_header   = 1'b0;
          fill_header_open[id] = 1'b0;
        end
        if (invert_closed_header && !open_link) begin
          invert_closed_header = 1'b0;
          fill_header_open[id] = 1'b1;
          claimed_id           = id;
        end
        if (id > fill_max_id) begin
          fill_max_id = id;
        end
      end
      if (!open_link && id != claimed_id) begin
        fill_broken[id] = 1'b1;
      end
    end
    if (fill_link_was_up && !open_link) begin
      fill_last_drop_id = fill_max_id;
    end
    fill_link_was_up = open_link;
  end

  // ---------------------------------------------------------------------------
  // Port rules
  // ---------------------------------------------------------------------------

  int          noc_since_release;
  int          first_credit_edge;
  bit          first_credit_checked;
  int          edges_in_core_reset;
  int          credit_edges_max;

  always @(posedge noc_clk) begin
    if (!dut.u_reset_ctrl.noc_reset_n) begin
      noc_since_release    = 0;
      first_credit_checked = 1'b0;
    end else begin
      noc_since_release = noc_since_release + 1;
    end
    if (fill_credit && !first_credit_checked) begin
      first_credit_checked = 1'b1;
      first_credit_edge    = noc_since_release;
      if (noc_since_release < 16) begin
        error($sformatf("first fill credit sampled at release edge R+%0d", noc_since_release));
      end
    end
    if (bist_active && (fill_credit || drain_valid)) begin
      error("fill credit or drain flit during BIST");
    end
    // Edges at which a fill credit is still sampled after rst_n falls
    if (rst_n) begin
      edges_in_core_reset = 0;
    end else begin
      edges_in_core_reset = edges_in_core_reset + 1;
      if (fill_credit && edges_in_core_reset > credit_edges_max) begin
        credit_edges_max = edges_in_core_reset;
      end
      if (fill_credit && edges_in_core_reset > 6) begin
        error($sformatf("fill credit sampled %0d edges after rst_n fell", edges_in_core_reset));
      end
    end
  end

  // The core side may report a link only while the NoC side holds it open,
  // allowing for the synchronizer and its own register.
  int fill_up_alone;
  int drain_up_alone;
  bit core_reset_n_before;

  always @(posedge clk) begin
    fill_up_alone  = (fill_link_up && !dut.u_fill_fifo.u_noc_fill.link_up) ? fill_up_alone + 1 : 0;
    drain_up_alone = (drain_link_up && !dut.u_drain_fifo.u_noc_drain.link_up) ? drain_up_alone + 1 : 0;
    if (fill_up_alone > 4 || drain_up_alone > 4) begin
      error("core side reports a link that the NoC side has closed");
    end
    if ((fill_link_up || drain_link_up) && !core_reset_n && !core_reset_n_before) begin
      error("core side reports a link during core reset");
    end
    core_reset_n_before = core_reset_n;
  end

  // ---------------------------------------------------------------------------
  // Pointer reset jumps
  // ---------------------------------------------------------------------------

  // A pointer that returns to zero in one step must not reach the other side
  // while that side acts on it. The jump can be in the receiver's view
  // register from the third edge of the receiving clock after it, and that
  // register is used at the next edge, so the receiver must be closed from
  // the fourth edge until its synchronizer shows zero.
  typedef struct {
    bit         pending;
    realtime    jumped;
    int         edges;
    logic [6:0] from;
    int         closed_run;
  } jump_t;

  jump_t fill_read_jump;
  jump_t fill_write_jump;
  jump_t drain_read_jump;
  jump_t drain_write_jump;
  int    jump_errors;
  int    jumps_seen;
  int    jump_margin [string];

  logic [6:0] fill_read_gray_before;
  logic [6:0] drain_write_gray_before;
  logic [6:0] fill_write_gray_before;
  logic [6:0] drain_read_gray_before;

  function automatic logic [6:0] gray_decode(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  task automatic note_jump(inout jump_t jump, input logic [6:0] previous, input logic [6:0] current);
    logic [6:0] step;
    step = gray_decode(current) - gray_decode(previous);
    if (step > 7'd1 && $realtime > 1.0) begin
      jump.pending = 1'b1;
      jump.jumped  = $realtime;
      jump.edges   = 0;
      jump.from    = gray_decode(previous);
      jumps_seen   = jumps_seen + 1;
    end
  endtask

  task automatic check_jump(input string label, inout jump_t jump, input bit open,
                            input logic [6:0] synchronized);
    jump.closed_run = open ? 0 : jump.closed_run + 1;
    if (!jump.pending || $realtime <= jump.jumped) begin
      return;
    end
    jump.edges = jump.edges + 1;

    // Margin: receiving edges at which the side was already closed before
    // the first edge that could act on the jump
    if (jump.edges == 4 && !open
        && (!jump_margin.exists(label) || jump.closed_run - 1 < jump_margin[label])) begin
      jump_margin[label] = jump.closed_run - 1;
    end
    if (jump.edges >= 4 && open) begin
      jump_errors = jump_errors + 1;
      if (jump_errors <= 4) begin
        error($sformatf("%s pointer's reset jump from %0d reached the other side %0d edges later, with its link open",
                        label, jump.from, jump.edges));
      end
    end
    if (jump.edges >= 3 && synchronized == 7'd0) begin
      jump.pending = 1'b0;
    end
  endtask

  always @(dut.u_fill_fifo.read_gray) begin
    note_jump(fill_read_jump, fill_read_gray_before, dut.u_fill_fifo.read_gray);
    fill_read_gray_before = dut.u_fill_fifo.read_gray;
  end

  always @(dut.u_drain_fifo.write_gray) begin
    note_jump(drain_write_jump, drain_write_gray_before, dut.u_drain_fifo.write_gray);
    drain_write_gray_before = dut.u_drain_fifo.write_gray;
  end

  always @(dut.u_fill_fifo.u_noc_fill.write_gray) begin
    note_jump(fill_write_jump, fill_write_gray_before, dut.u_fill_fifo.u_noc_fill.write_gray);
    fill_write_gray_before = dut.u_fill_fifo.u_noc_fill.write_gray;
  end

  always @(dut.u_drain_fifo.u_noc_drain.read_gray) begin
    note_jump(drain_read_jump, drain_read_gray_before, dut.u_drain_fifo.u_noc_drain.read_gray);
    drain_read_gray_before = dut.u_drain_fifo.u_noc_drain.read_gray;
  end

  // Core pointers into the NoC side
  always @(posedge noc_clk) begin
    check_jump("fill core read", fill_read_jump,
               dut.u_fill_fifo.u_noc_fill.link_up && dut.u_fill_fifo.u_noc_fill.noc_reset_n,
               dut.u_fill_fifo.u_noc_fill.read_gray_sync);
    check_jump("drain core write", drain_write_jump,
               dut.u_drain_fifo.u_noc_drain.link_up && dut.u_drain_fifo.u_noc_drain.noc_reset_n,
               dut.u_drain_fifo.u_noc_drain.write_gray_sync);
  end

  // NoC pointers into the core side
  always @(posedge clk) begin
    check_jump("fill NoC write", fill_write_jump, dut.u_fill_fifo.core_link_up && core_reset_n,
               dut.u_fill_fifo.write_gray_sync);
    check_jump("drain NoC read", drain_read_jump, dut.u_drain_fifo.core_link_up && core_reset_n,
               dut.u_drain_fifo.read_gray_sync);
  end

  // The core's pointers forced back to zero with the core reset instead of
  // after the NoC side has closed the link, as a FIFO without the handshake
  // would do. Only the lead of the gate term then keeps the check passing.
  always @(negedge core_reset_n) begin
    if (inject == "pointer_on_reset") begin
      force dut.u_fill_fifo.link_ack  = 1'b0;
      force dut.u_drain_fifo.link_ack = 1'b0;
    end
  end

  always @(posedge core_reset_n) begin
    if (inject == "pointer_on_reset") begin
      release dut.u_fill_fifo.link_ack;
      release dut.u_drain_fifo.link_ack;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO BIST sequence
  // ---------------------------------------------------------------------------

  typedef struct {
    bit write;
    int row;
    bit value;
  } operation_t;

  operation_t fill_operations [$];
  operation_t drain_operations [$];

  always @(posedge noc_clk) begin
    if (dut.fill_test_write_mode && dut.fill_test_write_enable) begin
      fill_operations.push_back('{1'b1, int'(dut.fill_test_write_row), dut.fill_test_write_value});
    end
    if (dut.drain_test_read_mode && dut.drain_test_read_enable) begin
      drain_operations.push_back('{1'b0, int'(dut.drain_test_read_row), dut.u_top_bist.u_noc_agent.value});
    end
  end

  always @(posedge clk) begin
    if (dut.fill_test_read_mode && dut.fill_test_read_enable) begin
      fill_operations.push_back('{1'b0, int'(dut.fill_test_read_row), dut.u_top_bist.op_value});
    end
    if (dut.drain_test_write_mode && dut.drain_test_write_enable) begin
      drain_operations.push_back('{1'b1, int'(dut.drain_test_write_row), dut.drain_test_write_value});
    end
  end

  // March C-: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  task automatic check_march(input string label, ref operation_t seen [$]);
    operation_t expected [$];
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 64; step++) begin
        int row;
        row = (element == 3 || element == 4) ? 63 - step : step;
        // Elements 1 to 4 read one value and write its complement
        if (element == 0) begin
          expected.push_back('{1'b1, row, 1'b0});
        end else if (element == 5) begin
          expected.push_back('{1'b0, row, 1'b0});
        end else begin
          expected.push_back('{1'b0, row, element == 2 || element == 4});
          expected.push_back('{1'b1, row, element == 1 || element == 3});
        end
      end
    end
    if (seen.size() != expected.size()) begin
      error($sformatf("%s BIST made %0d operations, March C- has %0d", label, seen.size(), expected.size()));
    end
    for (int i = 0; i < seen.size() && i < expected.size(); i++) begin
      if (seen[i] != expected[i]) begin
        error($sformatf("%s BIST operation %0d is %s row %0d value %0d, expected %s row %0d value %0d", label, i,
                        seen[i].write ? "write" : "read", seen[i].row, seen[i].value,
                        expected[i].write ? "write" : "read", expected[i].row, expected[i].value));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Slice BIST stand-in
  // ---------------------------------------------------------------------------

  int slice_cycles;
  int slice_fail_mask;

  always @(posedge clk) begin
    if (!core_reset_n || !slice_mbist_start) begin
      slice_cycles     <= 0;
      slice_mbist_done <= 4'h0;
      slice_mbist_fail <= 4'h0;
    end else begin
      slice_cycles <= slice_cycles + 1;
      if (slice_cycles == 1300 && inject != "slice_hang") begin
        slice_mbist_done <= 4'hf;
        slice_mbist_fail <= slice_fail_mask[3:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic traffic(input bit on);
    u_fill_router.enabled    = on;
    u_drain_producer.enabled = on;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Both pins low for the minimum length, released together
  task automatic power_on_reset();
    rst_n              = 1'b0;
    noc_rst_n          = 1'b0;
    fill_router_rst_n  = 1'b0;
    drain_router_rst_n = 1'b0;
    #(reset_ps / 1000.0);
    rst_n              = 1'b1;
    noc_rst_n          = 1'b1;
    @(posedge noc_clk);
    @(posedge noc_clk);
    @(posedge noc_clk);
    fill_router_rst_n  = 1'b1;
    drain_router_rst_n = 1'b1;
  endtask

  task automatic wait_links_up();
    int guard;
    guard = 0;
    while (!(fill_link_up && drain_link_up) && guard < 100000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    if (guard == 100000) begin
      error("links did not come up");
    end
  endtask

  // Stops new packets, lets both links run empty, then checks that every
  // credit is back and that every packet that had to arrive did.
  task automatic quiesce_and_check(input string label);
    int guard;
    traffic(1'b0);
    guard = 0;
    while ((u_fill_router.in_packet || u_drain_producer.in_packet) && guard < 200000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    #3000;
    if (u_fill_router.in_packet || u_drain_producer.in_packet) begin
      error($sformatf("%s: a link did not finish its packet", label));
    end
    if (u_fill_consumer.busy) begin
      error($sformatf("%s: core still waits for flits of fill packet %0d", label, u_fill_consumer.packet_id));
    end
    if (u_drain_router.in_packet) begin
      error($sformatf("%s: drain packet %0d left short", label, u_drain_router.packet_id));
    end
    if (u_fill_router.credits != 64) begin
      error($sformatf("%s: router holds %0d fill credits, not 64", label, u_fill_router.credits));
    end
    if (int'(dut.u_drain_fifo.u_noc_drain.credits) != u_drain_router.outstanding) begin
      error($sformatf("%s: block holds %0d drain credits, router granted %0d", label,
                      dut.u_drain_fifo.u_noc_drain.credits, u_drain_router.outstanding));
    end
    foreach (fill_header_open[id]) begin
      bit forbidden;
      bit required;
      bit arrived;
      forbidden = !fill_header_open[id] || fill_broken.exists(id);
      required  = !forbidden && id > fill_last_drop_id;
      arrived   = u_fill_consumer.delivered.exists(id);
      if (forbidden && arrived) begin
        error($sformatf("%s: fill packet %0d reached the core though it met a closed link", label, id));
      end
      if (required && !arrived) begin
        error($sformatf("%s: fill packet %0d was lost", label, id));
      end
    end
    foreach (u_drain_producer.complete[id]) begin
      if (u_drain_producer.start_epoch[id] == u_drain_producer.epoch && !u_drain_router.delivered.exists(id)) begin
        error($sformatf("%s: drain packet %0d was lost", label, id));
      end
    end
  endtask

  task automatic run_data();
    power_on_reset();
    wait_links_up();
    traffic(1'b1);
    if (inject == "tail_drop") begin
      @(posedge noc_clk iff (dut.u_fill_fifo.u_noc_fill.remaining > 2));
      traffic(1'b0);
      force dut.u_fill_fifo.u_noc_fill.discard = 1'b1;
      @(posedge noc_clk iff (!u_fill_router.in_packet));
      #100;
      release dut.u_fill_fifo.u_noc_fill.discard;
    end
    if (inject == "pointer_jump") begin
      #2000;
      @(posedge clk);
      force dut.u_fill_fifo.read_gray                = 7'd0;
      force dut.u_fill_fifo.u_noc_fill.write_gray    = 7'd0;
      cycles(8);
      release dut.u_fill_fifo.read_gray;
      release dut.u_fill_fifo.u_noc_fill.write_gray;
    end
    #(iterations * 100.0);
    quiesce_and_check("data");
    $display("CDC UNIT NOTE fill flits %0d, drain flits %0d, fill packets %0d, drain packets %0d",
             u_fill_router.flits_sent, u_drain_router.flits_received,
             u_fill_consumer.delivered.size(), u_drain_router.delivered.size());
    if (u_fill_consumer.delivered.size() < 20 || u_drain_router.delivered.size() < 20) begin
      error("too little traffic");
    end
  endtask

  // Core reset alone at each offset from a pointer change, swept over 5 ns
  task automatic run_core_reset(input bit on_drain);
    int offset_ps;
    int push_percent;
    power_on_reset();
    wait_links_up();
    push_percent = u_drain_producer.push_percent;
    for (int i = 0; i < iterations; i++) begin
      offset_ps = (i * step_ps) % 5000;
      traffic(1'b1);
      #(150.0 + (i % 7) * 13.0);
      // Even iterations start from a write pointer change, odd ones from a
      // read pointer change that leaves the FIFO empty
      if (on_drain && i % 2 == 0) begin
        @(posedge clk iff (dut.u_drain_fifo.push_accept && u_drain_producer.packet_left > 2));
      end else if (on_drain) begin
        push_percent                  = u_drain_producer.push_percent;
        u_drain_producer.push_percent = 15;
        @(posedge noc_clk iff (dut.u_drain_fifo.u_noc_drain.read_send
                               && dut.u_drain_fifo.u_noc_drain.write_pointer_seen
                                  == dut.u_drain_fifo.u_noc_drain.read_pointer + 7'd1));
      end else if (i % 2 == 0) begin
        @(posedge noc_clk iff (dut.u_fill_fifo.u_noc_fill.write_enable && dut.u_fill_fifo.u_noc_fill.remaining > 2));
      end else begin
        @(posedge clk iff (dut.u_fill_fifo.read_issue
                           && dut.u_fill_fifo.write_pointer_seen == dut.u_fill_fifo.read_pointer + 7'd1));
      end
      #(offset_ps / 1000.0);
      rst_n = 1'b0;
      if (inject == "no_cut") begin
        traffic(1'b0);
      end
      if (inject == "link_alone" && i == 0) begin
        cycles(12);
        force dut.u_fill_fifo.core_link_up = 1'b1;
        cycles(8);
        release dut.u_fill_fifo.core_link_up;
      end
      if (inject == "credit_in_reset" && i == 0) begin
        repeat (8) @(posedge noc_clk);
        force dut.fill_credit_reg = 1'b1;
        @(posedge noc_clk);
        release dut.fill_credit_reg;
      end
      #(reset_ps / 1000.0);
      rst_n = 1'b1;
      u_drain_producer.push_percent = push_percent;
      #300;
      quiesce_and_check($sformatf("offset %0d ps", offset_ps));
    end
    $display("CDC UNIT NOTE fill packets %0d, drain packets %0d, cut drain packets %0d, zero flits %0d",
             u_fill_consumer.delivered.size(), u_drain_router.delivered.size(),
             u_drain_router.cut_seen.size(), u_drain_router.zero_flits);
    $display("FIGURE fill_credit_edges_after_rst_n_fall %0d", credit_edges_max);
    if (u_drain_router.cut_seen.size() == 0) begin
      error("no drain packet was cut, the sweep missed its case");
    end
  endtask

  // NoC reset in mid traffic, the router ends released apart from the block
  task automatic run_noc_reset(input bit with_core);
    int offsets [] = '{-12, -8, -5, -3, -1, 0, 1, 2, 3, 5, 8, 12};
    int offset;
    power_on_reset();
    wait_links_up();
    for (int i = 0; i < iterations; i++) begin
      offset = offsets[i % offsets.size()];
      if (inject == "late_router") begin
        offset = 16;
      end
      traffic(1'b1);
      #(200.0 + (i % 5) * 17.3);
      noc_rst_n          = 1'b0;
      fill_router_rst_n  = 1'b0;
      drain_router_rst_n = 1'b0;
      if (with_core) begin
        rst_n = 1'b0;
      end
      #(reset_ps / 1000.0);
      if (with_core) begin
        rst_n = 1'b1;
      end
      // In simulation the block leaves reset exactly 2 edges after the pin
      // rises (edge R). The router ends are released so that their own
      // first edge out of reset is R + offset.
      if (offset < -1) begin
        @(posedge noc_clk);
        #0.1;
        fill_router_rst_n  = 1'b1;
        drain_router_rst_n = 1'b1;
        repeat (-offset - 1) @(posedge noc_clk);
        #0.1;
        noc_rst_n = 1'b1;
      end else begin
        @(posedge noc_clk);
        #0.1;
        noc_rst_n = 1'b1;
        repeat (1 + offset) @(posedge noc_clk);
        #0.1;
        fill_router_rst_n  = 1'b1;
        drain_router_rst_n = 1'b1;
      end
      wait_links_up();
      #300;
      quiesce_and_check($sformatf("router offset %0d", offset));
      $display("CDC UNIT NOTE router offset %0d: first fill credit sampled at R+%0d", offset, first_credit_edge);
    end
  endtask

  task automatic run_bist(input bit expect_fault);
    int guard;
    mbist_start = 1'b1;
    power_on_reset();

    // The registers run from a random state for the edges before their
    // synchronous reset lands, so what they did then is no BIST operation
    fill_operations.delete();
    drain_operations.delete();
    @(posedge clk iff bist_active);
    traffic(1'b1);
    if (inject == "bist_order") begin
      @(posedge clk iff (dut.drain_test_write_enable && dut.drain_test_write_row == 6'd9));
      force dut.drain_test_write_row = 6'd10;
      @(posedge clk);
      release dut.drain_test_write_row;
    end
    if (inject == "bist_credit") begin
      cycles(100);
      @(posedge noc_clk);
      force dut.fill_credit_reg = 1'b1;
      @(posedge noc_clk);
      release dut.fill_credit_reg;
    end
    guard = 0;
    while (!mbist_done && guard < 50000) begin
      @(posedge clk);
      guard = guard + 1;
      if (mbist_fail && !mbist_done) begin
        error("mbist_fail without mbist_done");
      end
    end
    $display("FIGURE bist_cycles %0d", guard);
    check_march("fill FIFO", fill_operations);
    check_march("drain FIFO", drain_operations);
    if (!mbist_done) begin
      error("BIST did not finish within 50,000 cycles");
    end
    if (mbist_fail != expect_fault) begin
      error($sformatf("mbist_fail is %0d, expected %0d", mbist_fail, expect_fault));
    end
    mbist_start = 1'b0;
    psb_sim_pkg::fault_instance = "";
    wait_links_up();
    #2000;
    if (!mbist_done || mbist_fail != expect_fault) begin
      error("BIST result not held");
    end
    quiesce_and_check("after BIST");
  endtask

  // BIST after a core reset alone, while the router spends the credits that
  // it still holds
  task automatic run_bist_after_core_reset();
    int guard;
    power_on_reset();
    wait_links_up();
    traffic(1'b1);
    #800;
    mbist_start = 1'b1;
    rst_n       = 1'b0;
    #(reset_ps / 1000.0);
    rst_n       = 1'b1;
    @(posedge clk iff bist_active);
    guard = 0;
    while (!mbist_done && guard < 50000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    if (!mbist_done || mbist_fail) begin
      error($sformatf("BIST after core reset: done %0d fail %0d", mbist_done, mbist_fail));
    end
    mbist_start = 1'b0;
    wait_links_up();
    #500;
    quiesce_and_check("BIST after core reset");
  endtask

  task automatic run_bist_ignored();
    mbist_start = 1'b0;
    power_on_reset();
    @(posedge clk iff functional_enable);
    cycles(5);
    mbist_start = 1'b1;
    wait_links_up();
    traffic(1'b1);
    if (inject == "late_bist") begin
      force bist_active = 1'b1;
    end
    cycles(9000);
    if (mbist_done || mbist_fail || bist_active || slice_mbist_start) begin
      error("a late mbist_start started BIST");
    end
    quiesce_and_check("late mbist_start");
  endtask

  // ---------------------------------------------------------------------------
  // Reset controller
  // ---------------------------------------------------------------------------

  realtime last_clk_edge;
  realtime last_noc_edge;
  int      clk_edges;
  int      noc_edges;
  int      core_gate_rose;
  int      core_reset_rose;
  bit      watch_resets;

  always @(posedge clk) begin
    last_clk_edge = $realtime;
    clk_edges     = clk_edges + 1;
  end

  always @(posedge noc_clk) begin
    last_noc_edge = $realtime;
    noc_edges     = noc_edges + 1;
  end

  always @(posedge dut.core_gate_n) begin
    core_gate_rose = clk_edges;
  end

  always @(posedge core_reset_n) begin
    core_reset_rose = clk_edges;
  end

  // Every register reset change sits on an edge of its own clock. A gate
  // changes between edges only when its own pin falls.
  always @(core_reset_n) begin
    if (watch_resets && $realtime != last_clk_edge) begin
      error("core reset changed between clk edges");
    end
  end

  always @(dut.noc_reset_n) begin
    if (watch_resets && $realtime != last_noc_edge) begin
      error("NoC reset changed between noc_clk edges");
    end
  end

  always @(dut.core_gate_n) begin
    if (watch_resets && $realtime != last_clk_edge && (rst_n || dut.core_gate_n)) begin
      error("core gate changed between clk edges without a fall of rst_n");
    end
  end

  always @(dut.noc_gate_n) begin
    if (watch_resets && $realtime != last_noc_edge && (noc_rst_n || dut.noc_gate_n)) begin
      error("NoC gate changed between noc_clk edges without a fall of noc_rst_n");
    end
  end

  task automatic expect_edges(input string label, input int count, input int low, input int high);
    if (count < low || count > high) begin
      error($sformatf("%s after %0d edges, expected %0d to %0d", label, count, low, high));
    end
  endtask

  task automatic run_reset_ctrl();
    int pin_edge;
    int stamp;
    power_on_reset();
    wait_links_up();
    watch_resets = 1'b1;

    // rst_n closes the core gate at once and resets the core registers on
    // a clk edge, off any edge of the pin
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      #(0.137 + i * 0.041);
      rst_n    = 1'b0;
      pin_edge = clk_edges;
      #0.001;
      if (dut.core_gate_n !== 1'b0) begin
        error("rst_n did not close the core gate at once");
      end
      if (dut.noc_reset_n !== 1'b1 || dut.noc_gate_n !== 1'b1) begin
        error("rst_n reached the NoC domain reset");
      end
      @(negedge core_reset_n);
      expect_edges("core reset from rst_n", clk_edges - pin_edge, 2, 3);
      #(reset_ps / 1000.0);
      rst_n    = 1'b1;
      pin_edge = clk_edges;
      wait_links_up();
      expect_edges("core gate release", core_gate_rose - pin_edge, 2, 3);
      expect_edges("core register release", core_reset_rose - pin_edge, 2, 3);
    end

    // noc_rst_n closes the NoC gate at once, and resets the NoC registers and
    // the whole core domain on edges of their own clocks
    for (int i = 0; i < 20; i++) begin
      @(posedge noc_clk);
      #(0.211 + i * 0.057);
      noc_rst_n          = 1'b0;
      fill_router_rst_n  = 1'b0;
      drain_router_rst_n = 1'b0;
      pin_edge = noc_edges;
      stamp    = clk_edges;
      if (inject == "async_core") begin
        force dut.u_reset_ctrl.core_pin_reset_n = 1'b0;
      end
      #0.001;
      if (dut.noc_gate_n !== 1'b0) begin
        error("noc_rst_n did not close the NoC gate at once");
      end
      if (dut.core_gate_n !== 1'b1 && inject != "async_core") begin
        error("noc_rst_n closed the core gate between clk edges");
      end
      fork
        begin
          @(negedge dut.noc_reset_n);
          expect_edges("NoC reset from noc_rst_n", noc_edges - pin_edge, 2, 3);
        end
        begin
          if (core_reset_n) begin
            @(negedge core_reset_n);
          end
          expect_edges("core reset from noc_rst_n", clk_edges - stamp, 2, 3);
          if (dut.core_gate_n !== 1'b0) begin
            error("noc_rst_n reset the core registers but left the core gate open");
          end
        end
      join
      release dut.u_reset_ctrl.core_pin_reset_n;
      #(reset_ps / 1000.0);
      noc_rst_n = 1'b1;
      pin_edge  = noc_edges;
      @(posedge dut.noc_reset_n);
      expect_edges("NoC release", noc_edges - pin_edge, 2, 3);
      stamp = noc_edges;
      fill_router_rst_n  = 1'b1;
      drain_router_rst_n = 1'b1;
      @(posedge dut.u_reset_ctrl.credit_enable_noc);
      if (noc_edges - stamp != 16) begin
        error($sformatf("credit hold-off ended %0d edges after release", noc_edges - stamp));
      end
      wait_links_up();
    end

    // The NoC side learns of a core reset from the gate term, ahead of the
    // core registers' reset
    @(posedge clk);
    #0.3;
    rst_n    = 1'b0;
    pin_edge = noc_edges;
    @(posedge dut.u_reset_ctrl.core_in_reset_noc);
    expect_edges("NoC side sees the core reset", noc_edges - pin_edge, 2, 3);
    #(reset_ps / 1000.0);
    rst_n = 1'b1;
    wait_links_up();
    watch_resets = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    string fault_instance;
    int    rate;
    failures           = 0;
    rst_n              = 1'b0;
    noc_rst_n          = 1'b0;
    fill_router_rst_n  = 1'b0;
    drain_router_rst_n = 1'b0;
    scan_en            = 1'b0;
    mbist_start        = 1'b0;
    slice_fail_mask    = 0;
    fill_last_drop_id  = 0;
    fill_max_id        = 0;
    fill_link_was_up   = 1'b0;
    invert_open_header   = 1'b0;
    invert_closed_header = 1'b0;
    claimed_id           = -1;
    credit_edges_max   = 0;
    jump_errors        = 0;
    jumps_seen         = 0;
    fill_read_jump     = '{1'b0, 0.0, 0, 7'd0, 0};
    fill_write_jump    = '{1'b0, 0.0, 0, 7'd0, 0};
    drain_read_jump    = '{1'b0, 0.0, 0, 7'd0, 0};
    drain_write_jump   = '{1'b0, 0.0, 0, 7'd0, 0};
    watch_resets       = 1'b0;
    fill_up_alone      = 0;
    core_reset_n_before = 1'b1;
    drain_up_alone     = 0;
    clk_edges          = 0;
    noc_edges          = 0;
    u_fill_router.seed(seed);
    u_drain_producer.seed(seed);
    u_drain_router.seed(seed);

    if ($value$plusargs("fault_instance=%s", fault_instance)) begin
      psb_sim_pkg::fault_instance = fault_instance;
      void'($value$plusargs("fault_row=%d", psb_sim_pkg::fault_row));
      void'($value$plusargs("fault_bit=%d", psb_sim_pkg::fault_bit));
    end
    void'($value$plusargs("slice_fail=%d", slice_fail_mask));
    if ($value$plusargs("pop_percent=%d", rate)) begin
      u_fill_consumer.pop_percent = rate;
    end
    if ($value$plusargs("send_percent=%d", rate)) begin
      u_fill_router.send_percent = rate;
    end
    if ($value$plusargs("push_percent=%d", rate)) begin
      u_drain_producer.push_percent = rate;
    end
    if ($value$plusargs("take_percent=%d", rate)) begin
      u_drain_router.take_percent = rate;
    end

    case (inject)
      "data":         u_fill_consumer.corrupt_one = 1'b1;
      "credit":       u_fill_router.drop_one_credit = 1'b1;
      "drain_credit": u_drain_router.extra_credit_once = 1'b1;
      "framing":      u_fill_router.short_packet = 1'b1;
      "zero":         u_drain_producer.zero_flit_once = 1'b1;
      "discard":      invert_open_header = 1'b1;
      "lost":         invert_closed_header = 1'b1;
      "stall":        u_fill_consumer.pop_percent = 0;
      "early_credit": force dut.u_reset_ctrl.credit_enable_noc = 1'b1;
      "no_cut":       force dut.u_drain_fifo.u_noc_drain.cut = 1'b0;
      "request_only": force dut.u_reset_ctrl.core_gate_noc = 1'b1;
      default:        ;
    endcase

    #0.5;
    case (test)
      "data":                  run_data();
      "core_reset_fill":       run_core_reset(1'b0);
      "core_reset_drain":      run_core_reset(1'b1);
      "noc_reset":             run_noc_reset(1'b0);
      "both_resets":           run_noc_reset(1'b1);
      "bist":                  run_bist(expect_fail != 0);
      "bist_after_core_reset": run_bist_after_core_reset();
      "bist_ignored":          run_bist_ignored();
      "reset_ctrl":            run_reset_ctrl();
      default:                 error($sformatf("unknown test %s", test));
    endcase
    finish_test();
  end

endmodule
