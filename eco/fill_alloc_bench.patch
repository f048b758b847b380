--- a/tb/psb_tb.sv
+++ b/tb/psb_tb.sv
@@ -1368,14 +1368,15 @@
 
   function automatic int default_timeout_us(input string name);
     case (name)
-      "workload": return 40;
-      "hazards":  return 40;
-      "config":   return 60;
-      "credits":  return 40;
-      "resets":   return 600;
-      "bist":     return 500;
-      "source":   return 200;
-      default:    return 80;
+      "workload":   return 40;
+      "hazards":    return 40;
+      "config":     return 60;
+      "credits":    return 40;
+      "resets":     return 600;
+      "bist":       return 500;
+      "source":     return 200;
+      "allocation": return 40;
+      default:      return 80;
     endcase
   endfunction
 
@@ -2986,6 +2987,214 @@
     random_segments();
   endtask
 
+  // --------------------------------------------------------------------------
+  // allocation
+  // --------------------------------------------------------------------------
+
+  // Streams whose fill packets reach past the room that the tiles they
+  // complete would free. Case 1 starts a 200-row packet inside a 128-row
+  // tile. Case 2 sends an update ahead into the second of two packets that
+  // need 320 slots between them. Case 3 makes fill rows wait for slots
+  // behind a throttled drain. +case=1, 2 or 3 runs one case alone.
+  localparam int CASE_THREE_RETURN_PERCENT = 25;
+
+  int      allocation_case;
+  longint  case_start;
+  longint  case_first_drain;
+  realtime case_start_ns;
+  int      case_packets;
+  int      case_drain_flits;
+  int      case_transfers;
+  int      case_rows;
+  int      case_updates;
+  int      case_fill_held;
+  int      fill_held;
+
+  initial begin
+    allocation_case = 0;
+    fill_held       = 0;
+  end
+
+  // fill link cycles with a flit queued and no credit
+  always @(posedge noc_clk)
+    if (noc_rst_n && fill_router.pending > 0 && fill_router.credits == 0)
+      fill_held++;
+
+  task automatic case_mark();
+    case_start       = clk_cycles;
+    case_first_drain = -1;
+    case_start_ns    = $realtime;
+    case_packets     = drain_packets_seen;
+    case_drain_flits = drain_flits_seen;
+    case_transfers   = transfers_accepted;
+    case_rows        = rows_accepted;
+    case_updates     = model.updates_applied;
+    case_fill_held   = fill_held;
+  endtask
+
+  // The bound is twice the time that the case's fill flits and then its
+  // drain flits take one after the other, the fill flits at one a noc_clk
+  // cycle and the drain flits at the drain link's rate. A block that
+  // allocates rows as slots come free overlaps most of the two, and one that
+  // waits for room for a whole packet never drains. The drain router returns
+  // a credit in drain_percent of the cycles at random, so a drain flit takes
+  // 100 / drain_percent cycles on average. Over the thousands of cycles of a
+  // throttled case the credit count strays from its mean by a few percent,
+  // far inside the factor of two.
+  function automatic longint case_bound(input int fill_flits, input int drain_flits,
+                                        input int drain_percent = 100);
+    return longint'($ceil(2.0 * (real'(fill_flits) + real'(drain_flits) * 100.0 / real'(drain_percent))
+                          * NOC_PERIOD_NS / period_ns));
+  endfunction
+
+  function automatic string case_seen(input int packets, input int transfers, input int updates);
+    string text;
+    text = $sformatf("%0d of %0d drain packets and %0d drain flits in %0d clk cycles; ",
+                     drain_packets_seen - case_packets, packets, drain_flits_seen - case_drain_flits,
+                     clk_cycles - case_start);
+    text = {text, $sformatf("%0d of %0d update link transfers accepted (%0d of %0d updates), %0d waiting at the array; ",
+                            transfers_accepted - case_transfers, transfers, rows_accepted - case_rows, updates,
+                            array.pending)};
+    text = {text, $sformatf("the block holds %0d of %0d fill credits, %0d fill flits unsent: %s",
+                            FILL_DEPTH - fill_router.credits, FILL_DEPTH, fill_router.pending, status())};
+    return text;
+  endfunction
+
+  task automatic wait_case_drained(input int number, input int packets, input int transfers, input int updates,
+                                   input int fill_flits, input int drain_flits, input int drain_percent = 100);
+    longint bound;
+    longint drained;
+    string  seen;
+    bound = case_bound(fill_flits, drain_flits, drain_percent);
+
+    while (drain_packets_seen - case_packets < packets) begin
+      if (case_first_drain < 0 && drain_flits_seen != case_drain_flits)
+        case_first_drain = clk_cycles - case_start;
+      if (clk_cycles - case_start > bound) begin
+        if (case_first_drain < 0)
+          seen = "nothing drained";
+        else
+          seen = "not every tile drained";
+        fail($sformatf("case %0d: %s within %0d clk cycles, %s", number, seen, bound,
+                       case_seen(packets, transfers, updates)));
+      end
+      @(negedge clk);
+    end
+    drained = longint'((drain_end_time - case_start_ns) / period_ns);
+
+    wait_quiet(int'(bound));
+    if (drain_packets_seen - case_packets != packets || transfers_accepted - case_transfers != transfers)
+      fail($sformatf("case %0d: wrong count at the end, %s", number, case_seen(packets, transfers, updates)));
+    if (fill_router.credits != FILL_DEPTH || fill_router.pending != 0)
+      fail($sformatf("case %0d: fill credits not all returned, %s", number, case_seen(packets, transfers, updates)));
+    if (model.updates_applied - case_updates != updates)
+      fail($sformatf("case %0d: %0d of %0d updates applied in the model", number,
+                     model.updates_applied - case_updates, updates));
+
+    $display("case %0d: %0d drain packets checked in %0d clk cycles, first drain flit after %0d, bound %0d",
+             number, packets, drained, case_first_drain, bound);
+    $display("case %0d: fill link %0d flits, drain link %0d flits, update link %0d transfers (%0d updating a row), all %0d fill credits back",
+             number, fill_flits, drain_flits, transfers, updates, FILL_DEPTH);
+    $display("case %0d: fill link held without credit for %0d noc_clk cycles, drain credits returned in %0d%% of the cycles",
+             number, fill_held - case_fill_held, drain_percent);
+  endtask
+
+  // Rows 100 to 127 of the second packet complete tile 0, and the rest of
+  // the packet follows into the slots that the drain of tile 0 frees.
+  task automatic allocation_case_one();
+    set_phase("case 1: 200-row fill that starts inside a tile");
+    case_mark();
+    send_fill(100, STYLE_MODERATE);
+    send_fill(200, STYLE_MODERATE);
+    send_zero_fill(84);
+    for (int update = 0; update < 16; update++)
+      push_update(random_range(0, 99), STYLE_MODERATE);
+    repeat (3)
+      push_shrink();
+    wait_case_drained(1, 3, 19, 16, 201 + 401 + 1, 3 * 257);
+  endtask
+
+  // Slot 200 lies within 256 slots of free, so it is written before tile A
+  // drains. Tile E follows into the slots that A frees.
+  task automatic allocation_case_two();
+    int     credit_base;
+    longint bound;
+    set_phase("case 2: update sent ahead into a packet that covers two tiles");
+    wait_quiet(2000);
+    case_mark();
+    bound       = case_bound(1 + 385 + 257, 5 * 129);
+    credit_base = fill_router.credits_received;
+    send_shift(6);
+    send_fill(192, STYLE_MODERATE);
+    send_fill(128, STYLE_MODERATE);
+
+    // resident once every flit up to the first packet's last has its credit
+    // back, and the last row's fill has had time to complete
+    while (fill_router.credits_received < credit_base + 1 + 385) begin
+      if (clk_cycles - case_start > bound)
+        fail($sformatf("case 2: first packet not resident within %0d clk cycles, %s", bound, case_seen(5, 6, 1)));
+      @(negedge clk);
+    end
+    wait_clk(40);
+
+    push_update(200, STYLE_MODERATE);
+    repeat (5)
+      push_shrink();
+    wait_case_drained(2, 5, 6, 1, 1 + 385 + 257, 5 * 129);
+  endtask
+
+  // The drain router returns a credit in a quarter of the noc_clk cycles,
+  // so the drain reads slots free far slower than the fill link delivers
+  // rows. The last update ahead of the first shrink is at row 255, so tile 0
+  // starts to drain only when the fill already needs slot 0. The zero rows
+  // then catch up with the drain of tile 0 and the last packet follows the
+  // drain of tile 1, so rows of both kinds wait for their slots. A fill that
+  // wrote a slot before its drain read would show in the drained rows of
+  // tile 0 or tile 1, which both carry updates.
+  task automatic allocation_case_three();
+    set_phase("case 3: fill rows that wait for slots behind a slow drain");
+    drain_router.return_percent = CASE_THREE_RETURN_PERCENT;
+    case_mark();
+    send_fill(100, STYLE_MODERATE);
+    send_fill(200, STYLE_MODERATE);
+    send_zero_fill(84);
+    send_fill(128, STYLE_MODERATE);
+    for (int update = 0; update < 16; update++)
+      push_update(random_range(0, 99), STYLE_MODERATE);
+    for (int update = 0; update < 15; update++)
+      push_update(random_range(128, 254), STYLE_MODERATE);
+    push_update(255, STYLE_MODERATE);
+    repeat (4)
+      push_shrink();
+    wait_case_drained(3, 4, 36, 32, 201 + 401 + 1 + 257, 4 * 257, CASE_THREE_RETURN_PERCENT);
+    drain_router.return_percent = 100;
+  endtask
+
+  task automatic test_allocation();
+    if (!$value$plusargs("case=%d", allocation_case))
+      allocation_case = 0;
+    if (allocation_case < 0 || allocation_case > 3)
+      fail($sformatf("bench: +case=%0d, expected 1, 2, 3 or 0 for all", allocation_case));
+
+    set_phase("power-up");
+    power_up(0, 0.0, 1'b0);
+
+    if (allocation_case == 0 || allocation_case == 1)
+      allocation_case_one();
+    if (allocation_case == 0) begin
+      set_phase("reset of both domains between the cases");
+      apply_reset(RESET_BOTH, 0.0, 1'b0, 1'b0, 1'b0, MBIST_LOW);
+    end
+    if (allocation_case == 0 || allocation_case == 2)
+      allocation_case_two();
+    if (allocation_case == 0) begin
+      set_phase("reset of both domains between the cases");
+      apply_reset(RESET_BOTH, 0.0, 1'b0, 1'b0, 1'b0, MBIST_LOW);
+    end
+    if (allocation_case == 0 || allocation_case == 3)
+      allocation_case_three();
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -3069,6 +3278,14 @@
   end
 
   initial begin
+    wait (started);
+    if (test_name == "allocation") begin
+      test_allocation();
+      finish_pass();
+    end
+  end
+
+  initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -3119,7 +3336,8 @@
     join_none
 
     if (test_name != "workload" && test_name != "hazards" && test_name != "config" && test_name != "credits"
-        && test_name != "resets" && test_name != "bist" && test_name != "random" && test_name != "source")
+        && test_name != "resets" && test_name != "bist" && test_name != "random" && test_name != "source"
+        && test_name != "allocation")
       fail($sformatf("unknown test %s", test_name));
     started = 1'b1;
   end
--- a/tb/top_unit/psb_core_unit_tb.sv
+++ b/tb/top_unit/psb_core_unit_tb.sv
@@ -530,8 +530,9 @@
       if (u_slot_manager.read_request && !u_slot_manager.read_grant) count_read_lost++;
       if (in_valid && u_slot_manager.is_shrink && !u_slot_manager.job_room && u_slot_manager.tile_filled) count_queue_full++;
       if (u_spine.skid_valid) count_skid++;
-      if (u_slot_manager.u_fill_parser.state == u_slot_manager.u_fill_parser.PARSE_HEADER && flit_valid
-          && u_slot_manager.u_fill_parser.is_fill && !u_slot_manager.u_fill_parser.fits) count_no_space++;
+      if (u_slot_manager.u_fill_parser.state inside {u_slot_manager.u_fill_parser.PARSE_DATA,
+                                                      u_slot_manager.u_fill_parser.PARSE_ZERO}
+          && !u_slot_manager.u_fill_parser.row_ready) count_no_space++;
       if (u_slot_manager.u_fill_parser.state == u_slot_manager.u_fill_parser.PARSE_CONFIG) count_config_wait++;
       if (in_valid && u_slot_manager.is_update && u_slot_manager.same_slot) count_same_slot++;
       if (u_slot_manager.u_drain_engine.active && !u_slot_manager.u_drain_engine.read_last
