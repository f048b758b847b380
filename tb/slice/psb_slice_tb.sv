// ============================================================================
// psb_slice_tb.sv    Slice testbench: update, forward, fill, drain, BIST
// ============================================================================

module psb_slice_tb #(
  parameter int LANES = 8
) ;

  import psb_fp32_reference_pkg::*;

  // Edges from the slice input register to the write-back, and the hold window
  localparam longint WRITE_DELAY = (LANES == 8) ? 7 : 8;
  localparam longint HOLD_WINDOW = (LANES == 8) ? 4 : 5;
  localparam longint ROW_SPACING = (LANES == 8) ? 1 : 2;
  localparam int RANDOM_CYCLES = 6000;
  localparam int IDLE_CYCLES   = 40;

  // March C- makes 10 operations on each of the 128 rows, one per cycle on
  // all eight macros together, and mbist_done rises one edge after the last.
  localparam int MARCH_READS  = 640;
  localparam int MARCH_WRITES = 640;
  localparam int BIST_EDGES   = 1281;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;
  logic         upd_valid;
  logic         upd_bank;
  logic [6:0]   upd_row;
  logic [255:0] upd_data;
  logic         drain_read;
  logic         drain_bank;
  logic [6:0]   drain_row;
  logic [255:0] drain_data;
  logic         fill_valid;
  logic         fill_bank;
  logic [6:0]   fill_row;
  logic [255:0] fill_data;

  // The slice keeps its own LANES default, which must equal this one
  psb_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .upd_valid   (upd_valid),
    .upd_bank    (upd_bank),
    .upd_row     (upd_row),
    .upd_data    (upd_data),
    .drain_read  (drain_read),
    .drain_bank  (drain_bank),
    .drain_row   (drain_row),
    .drain_data  (drain_data),
    .fill_valid  (fill_valid),
    .fill_bank   (fill_bank),
    .fill_row    (fill_row),
    .fill_data   (fill_data)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // ===========================================================================
  // Reference state
  // ===========================================================================

  // Slot = {bank, row}. Contents are updated when a command is issued.
  logic [255:0] contents      [256];
  longint       last_update   [256];
  longint       last_fill     [256];
  longint       last_row_issue;
  longint       update_cycle  [16];
  logic         update_bank   [16];
  longint       cycle;
  int unsigned  passed;
  int unsigned  failed;
  int unsigned  distance_count [16];
  int unsigned  shared_read_cycles;
  int unsigned  shared_write_cycles;
  int unsigned  expected_reads  [2];
  int unsigned  expected_writes [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endfunction

  // ===========================================================================
  // Operand values
  // ===========================================================================

  function automatic logic [31:0] fill_value();
    logic [31:0] value;
    value = $urandom;
    case ($urandom_range(0, 9))
      0: value[30:23] = 8'd0;
      1: value[30:0] = 31'd0;
      default: value[30:23] = 8'(110 + $urandom_range(0, 30));
    endcase
    return value;
  endfunction

  function automatic logic [31:0] update_value(input logic [31:0] current);
    logic [31:0] value;
    int          exponent;
    value    = $urandom;
    exponent = int'(current[30:23]) + $urandom_range(0, 20) - 10;
    if (exponent < 90 || exponent > 160) begin
      exponent = 110 + $urandom_range(0, 30);
    end
    case ($urandom_range(0, 1999)) inside
      0: value[30:0] = 31'h7F80_0000;
      1: value[30:0] = 31'h7FC0_0001;
      [2:39]: value = {~current[31], current[30:0]};
      [40:79]: value[30:23] = 8'd0;
      [80:99]: value[30:0] = 31'd0;
      default: value[30:23] = 8'(exponent);
    endcase
    return value;
  endfunction

  function automatic logic [255:0] fill_row_value();
    logic [255:0] row;
    for (int column = 0; column < 8; column++) begin
      row[32*column +: 32] = fill_value();
    end
    return row;
  endfunction

  // ===========================================================================
  // Command rules
  // ===========================================================================

  // A command set up now is captured at edge cycle + 1
  function automatic bit update_allowed(input int slot, input longint edge_index);
    if (edge_index - last_row_issue < ROW_SPACING) begin
      return 1'b0;
    end
    if (edge_index - last_update[slot] <= HOLD_WINDOW) begin
      return 1'b0;
    end
    return last_fill[slot] < edge_index;
  endfunction

  // Updates of the last 16 edges, indexed by edge modulo 16
  function automatic int ring_index(input longint edge_index);
    return int'(edge_index % 16);
  endfunction

  // True when an update writes back at the edge that takes this fill
  function automatic bit write_back_at(input longint edge_index);
    longint issue;
    issue = edge_index + 1 - WRITE_DELAY;
    return issue >= 0 && update_cycle[ring_index(issue)] == issue;
  endfunction

  function automatic bit fill_allowed(input int slot, input longint edge_index);
    if (last_update[slot] + WRITE_DELAY > edge_index) begin
      return 1'b0;
    end
    return !(write_back_at(edge_index) && update_bank[ring_index(edge_index + 1 - WRITE_DELAY)] == slot[7]);
  endfunction

  function automatic bit drain_allowed(input int slot, input longint edge_index);
    if (last_update[slot] + WRITE_DELAY > edge_index) begin
      return 1'b0;
    end
    if (last_fill[slot] >= edge_index) begin
      return 1'b0;
    end
    return !(upd_valid && upd_bank == slot[7]);
  endfunction

  // ===========================================================================
  // Command issue
  // ===========================================================================

  typedef struct {
    longint       edge_index;
    int           slot;
    logic [255:0] expected;
  } drain_check_t;

  drain_check_t drain_queue [$];

  task automatic idle_inputs();
    upd_valid  = 1'b0;
    upd_bank   = 1'($urandom);
    upd_row    = 7'($urandom);
    upd_data   = {8{$urandom}};
    drain_read = 1'b0;
    drain_bank = 1'($urandom);
    drain_row  = 7'($urandom);
    fill_valid = 1'b0;
    fill_bank  = 1'($urandom);
    fill_row   = 7'($urandom);
    fill_data  = {8{$urandom}};
  endtask

  task automatic issue_update(input int slot);
    longint       edge_index;
    logic [255:0] addend;
    int           distance;
    edge_index = cycle + 1;
    distance   = int'(edge_index - last_update[slot]);
    if (distance < 16) begin
      distance_count[distance]++;
    end
    for (int column = 0; column < 8; column++) begin
      addend[32*column +: 32] = update_value(contents[slot][32*column +: 32]);
      contents[slot][32*column +: 32] = reference_add(contents[slot][32*column +: 32], addend[32*column +: 32]);
    end
    upd_valid                     = 1'b1;
    upd_bank                      = slot[7];
    upd_row                       = slot[6:0];
    upd_data                      = addend;
    last_update[slot]             = edge_index;
    last_row_issue                = edge_index;
    update_cycle[ring_index(edge_index)] = edge_index;
    update_bank[ring_index(edge_index)]  = slot[7];
    expected_reads[slot[7]]++;
    expected_writes[slot[7]]++;
  endtask

  task automatic issue_fill(input int slot);
    fill_valid      = 1'b1;
    fill_bank       = slot[7];
    fill_row        = slot[6:0];
    fill_data       = fill_row_value();
    contents[slot]  = fill_data;
    last_fill[slot] = cycle + 1;
    expected_writes[slot[7]]++;
    if (write_back_at(cycle + 1)) begin
      shared_write_cycles++;
    end
  endtask

  task automatic issue_drain(input int slot);
    drain_check_t entry;
    drain_read       = 1'b1;
    drain_bank       = slot[7];
    drain_row        = slot[6:0];
    entry.edge_index = cycle + 3;
    entry.slot       = slot;
    entry.expected   = contents[slot];
    drain_queue.push_back(entry);
    expected_reads[slot[7]]++;
    if (upd_valid) begin
      shared_read_cycles++;
    end
  endtask

  // ===========================================================================
  // Drain checker
  // ===========================================================================

  logic [255:0] drain_previous;
  bit           drain_seen;

  always @(negedge clk) begin
    if (rst_n) begin
      if (drain_queue.size() != 0 && drain_queue[0].edge_index == cycle) begin
        check(drain_data === drain_queue[0].expected,
              $sformatf("drain of slot %0d read %h, expected %h", drain_queue[0].slot, drain_data, drain_queue[0].expected));
        void'(drain_queue.pop_front());
        drain_seen = 1'b1;
      end else if (drain_seen) begin
        check(drain_data === drain_previous, "drain data changed without a drain read");
      end
      drain_previous = drain_data;
      check(scan_out == 4'd0, "scan_out is not tied off");
    end
  end

  // ===========================================================================
  // Macro port use
  // ===========================================================================

  // The macro models count their own reads and writes by instance path. A
  // command uses the port of all four macros of its bank.
  function automatic int bank_of(input string path);
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "bank0_") begin
        return 0;
      end
      if (path.substr(i, i + 5) == "bank1_") begin
        return 1;
      end
    end
    return -1;
  endfunction

  function automatic longint macro_operations();
    longint total;
    total = 0;
    foreach (psb_sim_pkg::macro_reads[path]) begin
      total += longint'(psb_sim_pkg::macro_reads[path]);
    end
    foreach (psb_sim_pkg::macro_writes[path]) begin
      total += longint'(psb_sim_pkg::macro_writes[path]);
    end
    return total;
  endfunction

  task automatic clear_operations();
    psb_sim_pkg::macro_reads.delete();
    psb_sim_pkg::macro_writes.delete();
    expected_reads  = '{0, 0};
    expected_writes = '{0, 0};
  endtask

  task automatic check_operations(input string what);
    bit          paths [string];
    int          macros [2];
    int          bank;
    int unsigned reads;
    int unsigned writes;
    foreach (psb_sim_pkg::macro_reads[path]) begin
      paths[path] = 1'b1;
    end
    foreach (psb_sim_pkg::macro_writes[path]) begin
      paths[path] = 1'b1;
    end
    macros = '{0, 0};
    foreach (paths[path]) begin
      bank   = bank_of(path);
      reads  = psb_sim_pkg::macro_reads.exists(path) ? psb_sim_pkg::macro_reads[path] : 0;
      writes = psb_sim_pkg::macro_writes.exists(path) ? psb_sim_pkg::macro_writes[path] : 0;
      check(bank >= 0, $sformatf("%s: no bank in macro name %s", what, path));
      if (bank >= 0) begin
        macros[bank]++;
        check(reads == expected_reads[bank] && writes == expected_writes[bank],
              $sformatf("%s: %s made %0d reads and %0d writes, expected %0d and %0d", what, path, reads, writes,
                        expected_reads[bank], expected_writes[bank]));
      end
    end
    for (bank = 0; bank < 2; bank++) begin
      check(macros[bank] == ((expected_reads[bank] + expected_writes[bank] != 0) ? 4 : 0),
            $sformatf("%s: %0d macros of bank %0d used", what, macros[bank], bank));
    end
  endtask

  task automatic check_idle(input string what);
    longint settled;
    settled = macro_operations();
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      idle_inputs();
    end
    check(macro_operations() == settled,
          $sformatf("%s: %0d macro operations in %0d cycles without a command", what, macro_operations() - settled,
                    IDLE_CYCLES));
  endtask

  // ===========================================================================
  // BIST result
  // ===========================================================================

  // Once mbist_done is high, both outputs hold until reset
  bit   result_held;
  logic result_fail;

  always @(negedge clk) begin
    if (!rst_n) begin
      result_held = 1'b0;
    end else if (result_held) begin
      check(mbist_done === 1'b1 && mbist_fail === result_fail,
            $sformatf("BIST result moved from done 1, fail %0b to done %b, fail %b before a reset", result_fail,
                      mbist_done, mbist_fail));
    end else if (mbist_done === 1'b1) begin
      result_held = 1'b1;
      result_fail = mbist_fail;
    end else begin
      check(mbist_fail === 1'b0, "mbist_fail high without mbist_done");
    end
  end

  // ===========================================================================
  // Phases
  // ===========================================================================

  // Commands offered during the reset must be ignored. Only the first edge
  // of the reset may still complete a command loaded before it.
  task automatic reset_slice(input bit start_bist);
    longint settled;
    rst_n       = 1'b0;
    mbist_start = start_bist;
    idle_inputs();
    @(negedge clk);
    settled = macro_operations();
    repeat (3) begin
      idle_inputs();
      upd_valid  = 1'($urandom);
      drain_read = 1'($urandom);
      fill_valid = 1'($urandom);
      @(negedge clk);
    end
    idle_inputs();
    check(macro_operations() == settled,
          $sformatf("%0d macro operations in reset", macro_operations() - settled));
    check(mbist_done === 1'b0 && mbist_fail === 1'b0, "BIST outputs high in reset");
    rst_n = 1'b1;
  endtask

  task automatic fill_all();
    for (int slot = 0; slot < 256; slot++) begin
      @(negedge clk);
      idle_inputs();
      issue_fill(slot);
    end
  endtask

  task automatic drain_all();
    @(negedge clk);
    idle_inputs();
    repeat (int'(WRITE_DELAY) + 1) @(negedge clk);
    for (int slot = 0; slot < 256; slot++) begin
      idle_inputs();
      issue_drain(slot);
      @(negedge clk);
    end
    idle_inputs();
    repeat (4) @(negedge clk);
    check(drain_queue.size() == 0, "drain results missing");
  endtask

  // Updates favour a few hot slots so that every forwarding distance occurs
  task automatic random_traffic(input int cycles);
    int hot [4];
    int slot;
    for (int i = 0; i < 4; i++) begin
      hot[i] = $urandom_range(0, 255);
    end
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      idle_inputs();
      if ($urandom_range(0, 9) < 8) begin
        slot = ($urandom_range(0, 1) == 0) ? hot[$urandom_range(0, 3)] : $urandom_range(0, 255);
        if (update_allowed(slot, cycle + 1)) begin
          issue_update(slot);
        end
      end
      if ($urandom_range(0, 9) < 3) begin
        slot = $urandom_range(0, 255);
        if (drain_allowed(slot, cycle + 1)) begin
          issue_drain(slot);
        end
      end
      if ($urandom_range(0, 9) < 2) begin
        slot = $urandom_range(0, 255);
        if (fill_allowed(slot, cycle + 1)) begin
          issue_fill(slot);
        end
      end
      if (i % 500 == 499) begin
        hot[$urandom_range(0, 3)] = $urandom_range(0, 255);
      end
    end
  endtask

  // The start edge is the first edge after the call. mbist_done must rise
  // exactly BIST_EDGES edges after it, once every macro has made the reads
  // and writes of one complete March C-, and the test port must then be
  // released.
  task automatic expect_bist_run(input bit expect_fail, input string what);
    int edges;
    edges = 0;
    while (mbist_done !== 1'b1 && edges <= 2 * BIST_EDGES) begin
      @(negedge clk);
      edges++;
    end
    check(mbist_done === 1'b1 && edges - 1 == BIST_EDGES,
          $sformatf("%s: mbist_done %b %0d edges after the start edge, expected high at %0d", what, mbist_done,
                    edges - 1, BIST_EDGES));
    check(mbist_fail === expect_fail, $sformatf("%s: mbist_fail %b, expected %0b", what, mbist_fail, expect_fail));
    expected_reads  = '{MARCH_READS, MARCH_READS};
    expected_writes = '{MARCH_WRITES, MARCH_WRITES};
    check_operations(what);
    check_idle(what);
    $display("slice: %s, mbist_done %0d edges after the start edge, mbist_fail %b", what, edges - 1, mbist_fail);
  endtask

  task automatic run_bist(input bit expect_fail, input string what);
    reset_slice(1'b1);
    clear_operations();
    expect_bist_run(expect_fail, what);
  endtask

  task automatic restart_bist(input bit expect_fail, input string what);
    clear_operations();
    mbist_start = 1'b1;
    expect_bist_run(expect_fail, what);
  endtask

  // mbist_start falls so that edge stop_edge after the start edge samples it
  // low. The run must stop there for good: no result and no macro operation.
  task automatic stop_bist(input int stop_edge, input string what);
    longint settled;
    repeat (stop_edge) @(negedge clk);
    mbist_start = 1'b0;
    @(negedge clk);
    settled = macro_operations();
    repeat (BIST_EDGES + 100) begin
      @(negedge clk);
      idle_inputs();
      check(mbist_done === 1'b0, $sformatf("%s: mbist_done high after mbist_start fell", what));
    end
    check(macro_operations() == settled,
          $sformatf("%s: %0d macro operations after mbist_start fell", what, macro_operations() - settled));
  endtask

  // Read fault of the next run, on one bit of one macro
  task automatic set_fault(input int bank, input int macro, input int row, input int bit_index, input bit value);
    psb_sim_pkg::fault_instance = $sformatf("u_bank%0d_macro%0d", bank, macro);
    psb_sim_pkg::fault_kind     = psb_sim_pkg::FAULT_READ;
    psb_sim_pkg::fault_row      = row;
    psb_sim_pkg::fault_bit      = bit_index;
    psb_sim_pkg::fault_value    = value;
  endtask

  task automatic clear_fault();
    psb_sim_pkg::fault_instance = "";
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle               = 0;
    passed              = 0;
    failed              = 0;
    last_row_issue      = -100;
    shared_read_cycles  = 0;
    shared_write_cycles = 0;
    drain_seen          = 1'b0;
    scan_en             = 1'b0;
    scan_in             = 4'd0;
    for (int slot = 0; slot < 256; slot++) begin
      last_update[slot] = -100;
      last_fill[slot]   = -100;
    end
    for (int i = 0; i < 16; i++) begin
      update_cycle[i]   = -100;
      distance_count[i] = 0;
    end

    // Functional traffic
    reset_slice(1'b0);
    clear_operations();
    fill_all();
    random_traffic(RANDOM_CYCLES);
    drain_all();
    check_operations("functional traffic");
    check_idle("functional traffic");
    check(!mbist_done && !mbist_fail, "BIST outputs moved in functional mode");

    $write("slice: LANES %0d, updates at same-slot distance 1 to 15:", LANES);
    for (int distance = 1; distance < 16; distance++) begin
      $write(" %0d", distance_count[distance]);
    end
    $display("");
    $display("slice: update with drain read %0d cycles, write-back with fill %0d edges", shared_read_cycles, shared_write_cycles);
    for (int distance = int'(HOLD_WINDOW) + 1; distance <= int'(HOLD_WINDOW) + 3; distance++) begin
      check(distance_count[distance] >= 20, $sformatf("distance %0d seen %0d times", distance, distance_count[distance]));
    end
    check(shared_read_cycles > 0 && shared_write_cycles > 0, "shared port cycles not reached");

    // Clean BIST, then the zeros it leaves and traffic under the held result
    run_bist(1'b0, "BIST");
    for (int slot = 0; slot < 256; slot++) begin
      contents[slot] = '0;
    end
    clear_operations();
    drain_all();
    fill_all();
    random_traffic(500);
    mbist_start = 1'b0;
    random_traffic(500);
    drain_all();
    check_operations("traffic after BIST");
    check_idle("traffic after BIST");

    // Stuck-at-0 read bit in one macro
    set_fault(1, 2, 77, 40, 1'b0);
    run_bist(1'b1, "BIST with a read fault");
    clear_fault();

    // Stopped in M1 at row 85 after a mismatch on a lower row, so
    // that a restart which kept the row or the result would fail
    set_fault($urandom_range(0, 1), $urandom_range(0, 3), $urandom_range(1, 40), $urandom_range(0, 63), 1'b1);
    reset_slice(1'b1);
    stop_bist(300, "BIST stopped in M1");
    clear_fault();
    restart_bist(1'b0, "BIST restarted after a stop");

    // Stopped at the edge that would raise mbist_done
    reset_slice(1'b1);
    stop_bist(BIST_EDGES, "BIST stopped at its last edge");
    restart_bist(1'b0, "BIST restarted after a late stop");

    // Functional ports after BIST, with mbist_start still high
    clear_operations();
    fill_all();
    random_traffic(500);
    drain_all();
    check_operations("traffic after the restarted BIST");

    $display("slice: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "slice testbench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL");
    $fatal(1, "slice testbench watchdog");
  end

endmodule
