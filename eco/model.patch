--- a/tb/psb_ref_model.sv
+++ b/tb/psb_ref_model.sv
@@ -149,6 +149,13 @@
   int unsigned   packet_tile [$];
   int unsigned   tile_count;
 
+  // SOURCE_ID writes since the last reset in fill stream order, each with
+  // the time at which its header was sampled. Entry 0 is the reset value.
+  logic [6:0]    source_value [$];
+  realtime       source_sent  [$];
+  int            source_floor;
+  int            row_source [RING];
+
   int            updates_applied;
   int            shrinks_resolved;
 
@@ -185,6 +192,11 @@
     packet_first.delete();
     packet_rows.delete();
     packet_tile.delete();
+    source_value.delete();
+    source_sent.delete();
+    source_value.push_back(7'd0);
+    source_sent.push_back(0.0);
+    source_floor = 0;
     for (int index = 0; index < RING; index++) begin
       row_live[index]    = 1'b0;
       row_filled[index]  = 1'b0;
@@ -192,6 +204,7 @@
       row_updates[index] = 0;
       row_last[index]    = -1000;
       row_value[index]   = '0;
+      row_source[index]  = 0;
     end
   endfunction
 
@@ -245,12 +258,13 @@
     row_updates[slot] = 0;
     row_last[slot]    = -1000;
     row_value[slot]   = '0;
+    row_source[slot]  = source_value.size() - 1;
     if (zero)
       apply_pending(row);
   endfunction
 
   function void fill_header(input int kind, input int rows, input logic [7:0] address,
-                             input logic [31:0] data);
+                             input logic [31:0] data, input realtime sent = 0.0);
     if (fill_rows_left != 0)
       fail("fill header inside a packet");
     case (kind)
@@ -262,6 +276,10 @@
           change_shift.push_back(int'(data[2:0]));
           fill_shift = int'(data[2:0]);
         end
+        if (address == 8'h01) begin
+          source_value.push_back(data[6:0]);
+          source_sent.push_back(sent);
+        end
       end
       2: begin
         fill_cursor    = allocated;
@@ -406,6 +424,83 @@
     return header;
   endfunction
 
+  // --------------------------------------------------------------------------
+  // SOURCE_ID window
+  // --------------------------------------------------------------------------
+
+  // Oldest write that a packet may carry: the newest write ahead of the fill
+  // header of any of its rows, and never older than the write that the
+  // packet before it carried
+  function int source_low(input int index);
+    int          low;
+    int unsigned row;
+    low = source_floor;
+    for (int offset = 0; offset < packet_rows[index]; offset++) begin
+      row = packet_first[index] + offset;
+      if (row_live[row % RING] && row_number[row % RING] == row && row_source[row % RING] > low)
+        low = row_source[row % RING];
+    end
+    return low;
+  endfunction
+
+  // Newest write whose header was sampled before the drain header at now
+  function int source_high(input realtime now);
+    int high;
+    high = 0;
+    for (int index = 1; index < source_sent.size(); index++)
+      if (source_sent[index] < now)
+        high = index;
+    return high;
+  endfunction
+
+  function logic [127:0] source_window(input int index, input realtime now);
+    logic [127:0] allowed;
+    allowed = '0;
+    for (int write = source_low(index); write <= source_high(now); write++)
+      allowed[source_value[write]] = 1'b1;
+    return allowed;
+  endfunction
+
+  function bit header_agrees(input int index, input logic [511:0] flit, input realtime now);
+    logic [511:0] expected;
+    logic [127:0] allowed;
+    if (index >= packet_first.size() || $isunknown(flit[14:8]))
+      return 1'b0;
+    expected       = packet_header(index);
+    expected[14:8] = flit[14:8];
+    allowed        = source_window(index, now);
+    return flit === expected && allowed[flit[14:8]];
+  endfunction
+
+  // The oldest write of the window that has the value seen becomes the next
+  // floor. A repeated value therefore keeps the floor as low as it can be.
+  function void source_take(input logic [6:0] value, input realtime now);
+    for (int write = source_low(0); write <= source_high(now); write++)
+      if (source_value[write] == value) begin
+        source_floor = write;
+        return;
+      end
+  endfunction
+
+  function string source_text(input int index, input realtime now);
+    string text;
+    int    low;
+    int    high;
+    low  = source_low(index);
+    high = source_high(now);
+    text = "";
+    for (int write = low; write <= high && write < low + 8; write++)
+      text = {text, $sformatf("%h ", source_value[write])};
+    if (high >= low + 8)
+      text = {text, "... "};
+    return {text, $sformatf("(writes %0d to %0d of %0d since the last reset)", low, high,
+                            source_value.size() - 1)};
+  endfunction
+
+  function int source_writes();
+    return source_value.size() - 1;
+  endfunction
+
   function void packet_pop(output int unsigned first, output int rows, output int unsigned tile);
     first    = packet_first.pop_front();
     rows     = packet_rows.pop_front();
