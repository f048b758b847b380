--- a/tb/psb_tb.sv
+++ b/tb/psb_tb.sv
@@ -428,6 +428,7 @@
   realtime      fill_flit_time;
   int           early_headers;
   int           stray_flits;
+  int           source_writes_seen;
 
   initial begin
     fill_data_left        = 0;
@@ -445,6 +446,7 @@
     fill_flit_time        = 0.0;
     early_headers         = 0;
     stray_flits           = 0;
+    source_writes_seen    = 0;
   end
 
   // Between a core reset release and the first credit after it, a header
@@ -479,10 +481,12 @@
       end
       if (fill_kept) begin
         fill_headers_seen++;
-        model.fill_header(kind, rows, flit[39:32], flit[95:64]);
+        if (kind == 1 && flit[39:32] == 8'h01)
+          source_writes_seen++;
+        model.fill_header(kind, rows, flit[39:32], flit[95:64], $realtime);
       end
       if (fill_kept_alternative && alternative_open)
-        alternative.fill_header(kind, rows, flit[39:32], flit[95:64]);
+        alternative.fill_header(kind, rows, flit[39:32], flit[95:64], $realtime);
     end else begin
       fill_data_left--;
       if (fill_kept || fill_kept_alternative) begin
@@ -543,10 +547,15 @@
   int           drain_zero_flits;
   logic [511:0] cut_remaining [$];
   logic [511:0] cut_header    [$];
+  logic [127:0] cut_source    [$];
   int           cut_rows      [$];
   bit           cut_known     [$];
   logic [511:0] cut_flits     [$];
   realtime      cut_deadline;
+  logic [6:0]   drain_source;
+  int           source_headers;
+  int           source_open;
+  int           source_later;
 
   initial begin
     drain_in_packet         = 1'b0;
@@ -564,12 +573,22 @@
     drain_cut_packets       = 0;
     drain_zero_flits        = 0;
     cut_deadline            = 0.0;
+    drain_source            = 7'd0;
+    source_headers          = 0;
+    source_open             = 0;
+    source_later            = 0;
   end
 
-  // header bits outside the fields are 0
-  function automatic bit header_match(input logic [511:0] seen, input logic [511:0] expected);
-    return seen === expected;
-  endfunction
+  // A header whose window allows more than one SOURCE_ID, or that carries a
+  // newer write than the oldest one allowed, shows that the window was open.
+  task automatic note_source(input logic [6:0] value);
+    source_headers++;
+    if ($countones(model.source_window(0, $realtime)) > 1)
+      source_open++;
+    if (value != model.source_value[model.source_low(0)])
+      source_later++;
+    drain_source = value;
+  endtask
 
   function automatic string column_report(input logic [511:0] seen, input logic [511:0] expected,
                                           input int first_column);
@@ -589,8 +608,12 @@
   task automatic drain_header(input logic [511:0] flit);
     logic [511:0] expected;
     if ($realtime < cut_deadline && cut_header.size() > 0) begin
-      if (!header_match(flit, cut_header[0]))
-        fail($sformatf("drain header %h after core reset, expected %h", flit[95:0], cut_header[0][95:0]));
+      expected       = cut_header[0];
+      expected[14:8] = flit[14:8];
+      if (flit !== expected || $isunknown(flit[14:8]) || !cut_source[0][flit[14:8]])
+        fail($sformatf("drain header %h after core reset, expected %h with a SOURCE_ID written before the reset",
+                       flit[95:0], cut_header[0][95:0]));
+      drain_source    = flit[14:8];
       drain_rows      = cut_rows[0];
       drain_cut_known = cut_known[0];
       drain_cut       = 1'b1;
@@ -599,22 +622,29 @@
       for (int index = 0; index < 2 * drain_rows; index++)
         cut_remaining.push_back(cut_flits.pop_front());
       void'(cut_header.pop_front());
+      void'(cut_source.pop_front());
       void'(cut_rows.pop_front());
       void'(cut_known.pop_front());
       drain_cut_packets++;
     end else begin
-      choose_hypothesis(model.packets() > 0 && header_match(flit, model.packet_header(0)),
-                        alternative_open && alternative.packets() > 0
-                        && header_match(flit, alternative.packet_header(0)));
+      choose_hypothesis(model.header_agrees(0, flit, $realtime),
+                        alternative_open && alternative.header_agrees(0, flit, $realtime));
       if (model.packets() == 0)
         fail($sformatf("drain header %h with no shrink outstanding", flit[95:0]));
-      expected = model.packet_header(0);
-      if (!header_match(flit, expected))
+      expected       = model.packet_header(0);
+      expected[14:8] = flit[14:8];
+      if (flit !== expected)
         fail($sformatf("drain header %h, expected %h", flit[95:0], expected[95:0]));
+      if (!model.header_agrees(0, flit, $realtime))
+        fail($sformatf("drain header %h carries SOURCE_ID %h, expected one of %s", flit[95:0], flit[14:8],
+                       model.source_text(0, $realtime)));
+      note_source(flit[14:8]);
+      model.source_take(flit[14:8], $realtime);
       model.packet_pop(drain_first, drain_rows, drain_sequence);
       if (alternative_open) begin
         int          rows;
         int unsigned tile;
+        alternative.source_take(flit[14:8], $realtime);
         alternative.packet_pop(drain_first_alternative, rows, tile);
       end
       drain_cut = 1'b0;
@@ -747,11 +777,13 @@
       drain_cut_packets++;
     end
     cut_header.delete();
+    cut_source.delete();
     cut_rows.delete();
     cut_known.delete();
     cut_flits.delete();
     while (model.packets() > 0) begin
       cut_header.push_back(model.packet_header(0));
+      cut_source.push_back(model.source_window(0, $realtime));
       model.packet_pop(first, rows, tile);
       known = 1'b1;
       for (int index = 0; index < 2 * rows; index++) begin
@@ -784,6 +816,7 @@
     fill_half_seen  = 1'b0;
     fill_discard    = 1'b0;
     cut_header.delete();
+    cut_source.delete();
     cut_rows.delete();
     cut_known.delete();
     cut_flits.delete();
@@ -833,6 +866,28 @@
     send_config(8'h00, {random32()} & 32'hffff_fff8 | 32'(shift));
   endtask
 
+  // SOURCE_ID writes carry random write-data bits above bit 6
+  logic [6:0] last_source;
+
+  initial last_source = 7'd0;
+
+  function automatic logic [31:0] source_data(input logic [6:0] value);
+    return (random32() & 32'hffff_ff80) | 32'(value);
+  endfunction
+
+  function automatic logic [6:0] fresh_source();
+    logic [6:0] value;
+    do
+      value = 7'(random_range(1, 127));
+    while (value == last_source);
+    last_source = value;
+    return value;
+  endfunction
+
+  task automatic send_source(input logic [6:0] value);
+    send_config(8'h01, source_data(value));
+  endtask
+
   task automatic send_fill(input int rows, input int style);
     logic [1023:0] row;
     fill_router.push(header_flit(2, rows, 8'(random32()), random32()), 1'b1);
@@ -1039,6 +1094,8 @@
   endtask
 
   task automatic first_access_fills(input int style);
+    if (random_percent(50))
+      send_source(fresh_source());
     if (first_access_plan == 2) begin
       send_zero_fill(128);
     end else begin
@@ -1151,6 +1208,12 @@
     end
   endfunction
 
+  // With discard_writes set, the doomed and early packets of a core reset are
+  // SOURCE_ID writes, which the block must discard.
+  bit discard_writes;
+
+  initial discard_writes = 1'b0;
+
   // The router sends the header at the last noc_clk edge before the
   // release, so that the block samples it at the first edge after.
   task automatic send_early_packet(input realtime release_time);
@@ -1159,8 +1222,12 @@
     wait_until(noc_edge_before(release_time) - 0.3);
     if (fill_router.credits == 0)
       return;
-    rows = random_range(1, 4);
-    discard_packet(header_flit(2, rows, 8'(random32()), random32()), rows, flits);
+    if (discard_writes) begin
+      flits.push_back(header_flit(1, random_range(1, 256), 8'h01, source_data(fresh_source())));
+    end else begin
+      rows = random_range(1, 4);
+      discard_packet(header_flit(2, rows, 8'(random32()), random32()), rows, flits);
+    end
     fill_router.insert_packet(flits);
   endtask
 
@@ -1212,8 +1279,12 @@
     gen_reset();
     if (core_alone) begin
       fill_router.drop_unstarted();
-      if (doomed_packet && fill_router.credits > fill_router.pending + 1)
-        send_fill(random_range(1, 40), STYLE_SPECIAL);
+      if (doomed_packet && fill_router.credits > fill_router.pending + 1) begin
+        if (discard_writes)
+          send_source(fresh_source());
+        else
+          send_fill(random_range(1, 40), STYLE_SPECIAL);
+      end
       gen_reset();
     end
 
@@ -1303,6 +1374,7 @@
       "credits":  return 40;
       "resets":   return 600;
       "bist":     return 500;
+      "source":   return 200;
       default:    return 80;
     endcase
   endfunction
@@ -1561,6 +1633,30 @@
     wait_quiet(6000);
   endtask
 
+  // Signed zeros in every column: -0 + -0 keeps its sign, and every other
+  // sum of two zeros is +0. The other patterns reach a resident -0 only by
+  // chance, so one adder's sign of a zero sum could go unchecked.
+  task automatic signed_zero_sweep();
+    logic [1023:0] first;
+    logic [1023:0] second;
+
+    set_phase("signed zeros in every column");
+    fill_router.push(header_flit(2, 128, 8'(random32()), random32()), 1'b1);
+    gen_alloc += 128;
+    for (int row = 0; row < 128; row++) begin
+      for (int column = 0; column < 32; column++)
+        first[32*column +: 32] = {1'(row ^ column), 31'd0};
+      fill_router.push(first[511:0], 1'b0);
+      fill_router.push(first[1023:512], 1'b0);
+    end
+    for (int row = 0; row < 128; row++) begin
+      for (int column = 0; column < 32; column++)
+        second[32*column +: 32] = {1'((row >> 1) ^ column), 31'd0};
+      push_row(row, second, row == 127);
+    end
+    wait_quiet(4000);
+  endtask
+
   task automatic test_hazards();
     int base_rows;
     int offset;
@@ -1685,6 +1781,7 @@
 
     set_phase("cancellation sweep in every column");
     cancellation_sweep();
+    signed_zero_sweep();
   endtask
 
   // --------------------------------------------------------------------------
@@ -1702,11 +1799,13 @@
         send_config(8'(random_range(1, 255)), random32());
       end else if (action < 13) begin
         send_config(8'h00, (random32() & 32'hffff_fff8) | 32'(gen_shift));
-      end else if (action < 22) begin
+      end else if (action < 16) begin
+        send_source(7'(random_range(0, 127)));
+      end else if (action < 25) begin
         rows = random_range(1, 12);
         if (rows_ahead() + rows <= SLOTS)
           send_zero_fill(rows);
-      end else if (action < 40) begin
+      end else if (action < 43) begin
         rows = random_range(1, 12);
         if (rows_ahead() + rows <= SLOTS)
           send_fill(rows, style);
@@ -2006,9 +2105,15 @@
   // resets
   // --------------------------------------------------------------------------
 
+  int background_source_percent;
+
+  initial background_source_percent = 50;
+
   task automatic start_background(input int tiles, input int style);
     send_shift(3);
     for (int tile = 0; tile < tiles; tile++) begin
+      if (random_percent(background_source_percent))
+        send_source(fresh_source());
       send_fill(8, style);
       push_tile_updates(12, style);
     end
@@ -2074,10 +2179,12 @@
     window_packet_kept = 1'b0;
     first_access_plan  = random_plan();
     early              = kind == RESET_CORE && random_percent(50);
+    discard_writes     = random_percent(50);
     start_background(8, style);
     trigger(mid_drain, mid_drain ? random_range(1, 12) : random_range(2, 14), offset_ns);
     apply_reset(kind, random_gap(), !early && random_percent(60), 1'b1, early,
                 kind == RESET_CORE ? MBIST_MISS : MBIST_LOW);
+    discard_writes = 1'b0;
     if (kind == RESET_CORE && !early)
       send_window_packet(sweep % 12);
     finish_reset();
@@ -2206,7 +2313,7 @@
 
   function automatic string transfer_name(input int transfer);
     case (transfer)
-      CROSS_FILL:         return "a fill flit and its credit";
+      CROSS_FILL:         return "a SOURCE_ID write and its credit";
       CROSS_DRAIN:        return "a one-row drain packet";
       CROSS_CORE_RELEASE: return "the release after rst_n";
       default:            return "the release after noc_rst_n";
@@ -2223,7 +2330,7 @@
     case (transfer)
       CROSS_FILL: begin
         count = fill_flits_seen;
-        send_config(8'h00, (random32() & 32'hffff_fff8) | 32'(gen_shift));
+        send_source(fresh_source());
         while (fill_flits_seen == count) begin
           @(posedge noc_clk);
           #0.01;
@@ -2575,9 +2682,7 @@
   // random
   // --------------------------------------------------------------------------
 
-  task automatic test_random();
-    set_phase("power-up");
-    power_up(random_range(0, 2), real'(random_range(1, 4)) * NOC_PERIOD_NS, 1'b1);
+  task automatic random_segments();
     array.valid_percent         = random_range(50, 100);
     array.withdraw_percent      = random_range(0, 30);
     array.noise                 = 1'b1;
@@ -2593,11 +2698,294 @@
     report_distances(1'b0);
   endtask
 
+  task automatic test_random();
+    set_phase("power-up");
+    power_up(random_range(0, 2), real'(random_range(1, 4)) * NOC_PERIOD_NS, 1'b1);
+    random_segments();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // source
+  // --------------------------------------------------------------------------
+
+  // Fills and releases one tile behind everything sent so far. Its header
+  // must carry the given SOURCE_ID, because no write is sent after its fill.
+  task automatic source_tile(input logic [6:0] value, input string what);
+    int packets;
+    packets = drain_packets_seen;
+    if (tile_rows() > 8)
+      send_zero_fill(tile_rows());
+    else
+      send_fill(tile_rows(), STYLE_MODERATE);
+    push_tile_updates(3, STYLE_MODERATE);
+    wait_quiet(4000);
+    if (drain_packets_seen != packets + 1)
+      fail($sformatf("bench: %0d tiles drained for %s", drain_packets_seen - packets, what));
+    if (drain_source !== value)
+      fail($sformatf("%s: drain header carried SOURCE_ID %h, expected %h", what, drain_source, value));
+  endtask
+
+  // A fill of rows whose data flits look like SOURCE_ID writes, so that a
+  // parser that decodes data flits as headers shows it
+  task automatic send_source_lookalike_fill(input int rows);
+    logic [1023:0] row;
+    fill_router.push(header_flit(2, rows, 8'h01, source_data(fresh_source())), 1'b1);
+    for (int index = 0; index < rows; index++) begin
+      row            = random_row(STYLE_MODERATE);
+      row[3:0]       = 4'd1;
+      row[39:32]     = 8'h01;
+      row[70:64]     = fresh_source();
+      row[515:512]   = 4'd1;
+      row[551:544]   = 8'h01;
+      row[582:576]   = fresh_source();
+      fill_router.push(row[511:0], 1'b0);
+      fill_router.push(row[1023:512], 1'b0);
+    end
+    gen_alloc += rows;
+  endtask
+
+  task automatic source_before_fill();
+    logic [6:0] value;
+    set_phase("SOURCE_ID write before the first fill");
+    value = fresh_source();
+    send_source(value);
+    send_shift(2);
+    source_tile(value, "write before the first fill");
+  endtask
+
+  // The second tile was filled before the write, so either value is allowed
+  // for it. The write must not wait for the resident tile, so the update to
+  // the fill behind it is accepted ahead of the resident tile's shrink.
+  task automatic source_between_shrinks();
+    logic [6:0] value;
+    int         base;
+    set_phase("SOURCE_ID write between two shrinks");
+    base = drain_packets_seen;
+    send_fill(4, STYLE_MODERATE);
+    send_fill(4, STYLE_MODERATE);
+    push_tile_updates(3, STYLE_MODERATE);
+    wait_drained(base + 1, 2000);
+    value = fresh_source();
+    send_source(value);
+    wait_fill_sent(500);
+    wait_clk(40);
+    push_tile_updates(3, STYLE_MODERATE);
+    wait_quiet(2000);
+    source_tile(value, "tile filled after a write between two shrinks");
+
+    set_phase("SOURCE_ID write ahead of a fill, with a tile resident");
+    send_fill(4, STYLE_MODERATE);
+    wait_fill_sent(500);
+    wait_clk(40);
+    value = fresh_source();
+    send_source(value);
+    send_fill(4, STYLE_MODERATE);
+    push_update(4 + random_range(0, 3), STYLE_MODERATE);
+    push_update_shrink(random_range(0, 3), STYLE_MODERATE);
+    push_tile_updates(3, STYLE_MODERATE);
+    wait_quiet(2000);
+    if (drain_source !== value)
+      fail($sformatf("tile filled after a write: drain header carried SOURCE_ID %h, expected %h",
+                     drain_source, value));
+  endtask
+
+  task automatic source_during_drain();
+    logic [6:0] value;
+    int         base;
+    int         position;
+    set_phase("SOURCE_ID write while a drain packet is on the drain link");
+    send_shift(7);
+    send_zero_fill(128);
+    send_zero_fill(128);
+    base     = drain_packets_seen;
+    position = random_range(4, 150);
+    push_tile_updates(8, STYLE_MODERATE);
+    while (!(drain_in_packet && drain_packets_seen == base && drain_index >= position))
+      @(negedge clk);
+    value = fresh_source();
+    send_source(value);
+    wait_fill_sent(500);
+    if (!drain_in_packet || drain_packets_seen != base)
+      fail("bench: the drain packet ended before the write was sent");
+    push_tile_updates(8, STYLE_MODERATE);
+    wait_quiet(4000);
+    source_tile(value, "tile filled after a write during a drain packet");
+  endtask
+
+  // The write waits behind a TILE_SHIFT change that is held until the
+  // resident tile's packet is in the drain FIFO, so that tile carries the
+  // old value although the write was sent before its shrink. The window
+  // alone would allow either value.
+  task automatic source_behind_held_shift();
+    logic [6:0] old_value;
+    logic [6:0] value;
+    int         base;
+    set_phase("SOURCE_ID write behind a held TILE_SHIFT change");
+    send_shift(4);
+    old_value = fresh_source();
+    send_source(old_value);
+    wait_quiet(1000);
+    send_fill(16, STYLE_MODERATE);
+    for (int update = 0; update < 20; update++)
+      push_update(random_range(0, 15), STYLE_MODERATE);
+    while (array.pending > 0 || upd_valid)
+      @(negedge clk);
+    wait_clk(40);
+
+    fill_router.push(header_flit(1, random_range(1, 256), 8'h00, (random32() & 32'hffff_fff8) | 32'd1), 1'b1);
+    value = fresh_source();
+    send_source(value);
+    send_zero_fill(2);
+    wait_fill_sent(500);
+    wait_clk(300);
+    base = drain_packets_seen;
+    push_update(15, STYLE_MODERATE);
+    push_update_shrink(random_range(0, 15), STYLE_MODERATE);
+    wait_drained(base + 1, 2000);
+    if (drain_source !== old_value)
+      fail($sformatf("tile released behind a held TILE_SHIFT change: drain header carried SOURCE_ID %h, expected the old value %h",
+                     drain_source, old_value));
+    gen_shift = 1;
+    send_fill(2, STYLE_MODERATE);
+    for (int tile = 0; tile < 2; tile++)
+      push_tile_updates(4, STYLE_MODERATE);
+    wait_quiet(2000);
+    if (drain_source !== value)
+      fail($sformatf("tile filled after a held write: drain header carried SOURCE_ID %h, expected %h",
+                     drain_source, value));
+  endtask
+
+  // Only a kind 1 header to address 0x01 writes SOURCE_ID, from write-data
+  // bits [6:0]
+  task automatic source_ignored_writes();
+    logic [6:0] value;
+    int         kind;
+    set_phase("writes to other addresses, other kinds and upper data bits");
+    value = fresh_source();
+    send_source(value);
+    send_config(8'h01, 32'hffff_ff80 | 32'(value));
+    for (int bit_index = 1; bit_index < 8; bit_index++)
+      send_config(8'h01 ^ (8'd1 << bit_index), source_data(fresh_source()));
+    send_config(8'h00, (source_data(fresh_source()) & 32'hffff_fff8) | 32'(gen_shift));
+    for (kind = 0; kind < 16; kind++)
+      if (kind == 0 || kind > 3)
+        fill_router.push(header_flit(kind, 256, 8'h01, source_data(fresh_source())), 1'b1);
+    fill_router.push(header_flit(3, tile_rows(), 8'h01, source_data(fresh_source())), 1'b1);
+    gen_alloc += tile_rows();
+    send_source_lookalike_fill(tile_rows());
+    while (rows_ahead() > 0)
+      push_tile_updates(3, STYLE_MODERATE);
+    wait_quiet(3000);
+    if (drain_source !== value)
+      fail($sformatf("ignored writes: drain header carried SOURCE_ID %h, expected %h", drain_source, value));
+    source_tile(value, "after ignored writes");
+  endtask
+
+  task automatic source_resets();
+    logic [6:0] value;
+    int         early;
+    string      link;
+
+    set_phase("rst_n with SOURCE_ID writes during it and at the first edge after it");
+    early          = early_headers;
+    discard_writes = 1'b1;
+    apply_reset(RESET_CORE, 0.0, 1'b1, 1'b0, 1'b1, MBIST_LOW);
+    discard_writes = 1'b0;
+    wait_noc(NOC_RELEASE_EDGES + 1);
+    if (early_headers == early)
+      fail("bench: no SOURCE_ID write at the first edge after rst_n rose");
+    send_shift(1);
+    source_tile(7'd0, "writes discarded around rst_n");
+
+    // The router learns that the release handshake has completed only from a
+    // returned credit, so a doomed write spends one during the reset.
+    set_phase("rst_n with a SOURCE_ID write as the first packet after it");
+    discard_writes = 1'b1;
+    apply_reset(RESET_CORE, 0.0, 1'b1, 1'b0, 1'b0, MBIST_LOW);
+    discard_writes = 1'b0;
+    value = fresh_source();
+    send_source(value);
+    send_shift(1);
+    source_tile(value, "write as the first packet after rst_n");
+
+    set_phase("noc_rst_n with a SOURCE_ID write as the first packet after it");
+    apply_reset(RESET_NOC, 0.0, 1'b0, 1'b0, 1'b0, MBIST_LOW);
+    value = fresh_source();
+    send_source(value);
+    send_shift(1);
+    source_tile(value, "write as the first packet after noc_rst_n");
+
+    // The write is the last flit taken before each reset, so it stays in the
+    // fill FIFO's head register, which no reset clears.
+    for (int kind = RESET_CORE; kind <= RESET_NOC; kind++) begin
+      set_phase($sformatf("%s after a SOURCE_ID write was taken", reset_name(kind)));
+      send_source(fresh_source());
+      wait_fill_sent(500);
+      wait_clk(40);
+      discard_writes = 1'b1;
+      apply_reset(kind, 0.0, 1'b1, 1'b0, 1'b0, MBIST_LOW);
+      discard_writes = 1'b0;
+      send_shift(1);
+      source_tile(7'd0, $sformatf("write taken before %s", reset_name(kind)));
+    end
+
+    // A fill waits for free slots with the write behind it in the fill FIFO.
+    // The core side may already have returned their credits, so a doomed
+    // write again marks the end of the release handshake.
+    set_phase("rst_n while a SOURCE_ID write waits in the fill FIFO");
+    send_shift(3);
+    send_zero_fill(256);
+    send_zero_fill(8);
+    send_source(fresh_source());
+    wait_fill_sent(500);
+    wait_clk(100);
+    discard_writes = 1'b1;
+    apply_reset(RESET_CORE, 0.0, 1'b1, 1'b0, 1'b0, MBIST_LOW);
+    discard_writes = 1'b0;
+    source_tile(7'd0, "write flushed from the fill FIFO by rst_n");
+
+    background_source_percent = 100;
+    for (int kind = RESET_CORE; kind <= RESET_NOC; kind++)
+      for (int mid_drain = 0; mid_drain < 2; mid_drain++) begin
+        link = mid_drain ? "drain" : "fill";
+        set_phase($sformatf("%s in mid %s packet with SOURCE_ID writes in flight", reset_name(kind), link));
+        start_background(6, STYLE_MODERATE);
+        trigger(mid_drain, mid_drain ? random_range(1, 12) : random_range(2, 14),
+                real'(random_range(0, 5999)) / 1000.0);
+        discard_writes = random_percent(50);
+        apply_reset(kind, 0.0, 1'b1, 1'b0, 1'b0, MBIST_LOW);
+        discard_writes = 1'b0;
+        wait_resolved(4000);
+        wait_quiet(8000);
+        send_shift(1);
+        source_tile(7'd0, $sformatf("first tile after %s with writes in flight", reset_name(kind)));
+      end
+    background_source_percent = 50;
+  endtask
+
+  task automatic test_source();
+    set_phase("power-up");
+    power_up(random_range(0, 2), real'(random_range(1, 4)) * NOC_PERIOD_NS, 1'b0);
+    source_before_fill();
+    source_between_shrinks();
+    source_during_drain();
+    source_behind_held_shift();
+    source_ignored_writes();
+    source_resets();
+    if (source_later == 0)
+      fail("no drain header carried a write newer than the oldest that its window allowed");
+
+    set_phase("random traffic with SOURCE_ID writes");
+    random_segments();
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
 
   task automatic finish_pass();
+    $display("source: %0d SOURCE_ID writes, %0d drain headers checked, %0d with more than one value allowed, %0d carried a newer write than the oldest allowed",
+             source_writes_seen, source_headers, source_open, source_later);
     $display("FIGURE cycles %0d", clk_cycles);
     $display("BENCH PASS");
     $finish;
@@ -2666,6 +3054,14 @@
   end
 
   initial begin
+    wait (started);
+    if (test_name == "source") begin
+      test_source();
+      finish_pass();
+    end
+  end
+
+  initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -2704,7 +3100,7 @@
     join_none
 
     if (test_name != "workload" && test_name != "hazards" && test_name != "config" && test_name != "credits"
-        && test_name != "resets" && test_name != "bist" && test_name != "random")
+        && test_name != "resets" && test_name != "bist" && test_name != "random" && test_name != "source")
       fail($sformatf("unknown test %s", test_name));
     started = 1'b1;
   end
