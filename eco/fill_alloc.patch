--- a/rtl/top/psb_fill_parser.sv
+++ b/rtl/top/psb_fill_parser.sv
@@ -25,7 +25,6 @@
   output logic        fill_flit,
   output logic        row_done,
   output logic        allocate,
-  output logic [8:0]  allocate_rows,
   output logic        config_apply,
   output logic [2:0]  config_shift,
   output logic [6:0]  source_id
@@ -45,6 +44,7 @@
   parse_state_t state;
   parse_state_t state_next;
   logic [8:0]   rows_left;
+  logic [8:0]   alloc_left;
   logic         flit_index;
 
   // ===========================================================================
@@ -56,7 +56,6 @@
   logic [7:0] address;
   logic [2:0] value;
   logic       is_fill;
-  logic       fits;
   logic       changes_shift;
   logic       writes_source;
 
@@ -66,11 +65,32 @@
   assign value          = flit_header[66:64];
 
   assign is_fill       = (kind == KIND_FILL_DATA) | (kind == KIND_FILL_ZERO);
-  assign fits          = {1'b0, rows_minus_one} < space;
   assign changes_shift = (kind == KIND_CONFIG) & (address == 8'h00) & (value != tile_shift);
   assign writes_source = (kind == KIND_CONFIG) & (address == 8'h01);
 
-  assign allocate_rows = {1'b0, rows_minus_one} + 9'd1;
+  // ===========================================================================
+  // Slot allocation
+  // ===========================================================================
+
+  // A packet takes its slots one row at a time, as they come free, so that
+  // a packet that completes a tile never waits for room that only the drain
+  // of that tile can free. Allocation runs ahead of the writes at up to one
+  // row a cycle, and a row is written only once its slot is allocated.
+  logic header_fill;
+  logic room;
+  logic row_ready;
+
+  assign header_fill = (state == PARSE_HEADER) & flit_valid & is_fill;
+  assign room        = |space;
+  assign row_ready   = rows_left != alloc_left;
+
+  always_comb begin
+    case (state)
+      PARSE_HEADER:             allocate = header_fill & room;
+      PARSE_DATA, PARSE_ZERO:   allocate = (alloc_left != 9'd0) & room;
+      default:                  allocate = 1'b0;
+    endcase
+  end
 
   // ===========================================================================
   // Next command
@@ -79,7 +99,6 @@
   always_comb begin
     state_next   = state;
     flit_pop     = 1'b0;
-    allocate     = 1'b0;
     fill_write   = 1'b0;
     fill_zero    = 1'b0;
     row_done     = 1'b0;
@@ -88,14 +107,10 @@
     case (state)
       PARSE_HEADER: begin
         if (flit_valid) begin
+          flit_pop = 1'b1;
           if (is_fill) begin
-            flit_pop = fits;
-            allocate = fits;
-            if (fits) begin
-              state_next = (kind == KIND_FILL_ZERO) ? PARSE_ZERO : PARSE_DATA;
-            end
+            state_next = (kind == KIND_FILL_ZERO) ? PARSE_ZERO : PARSE_DATA;
           end else begin
-            flit_pop = 1'b1;
             if (changes_shift) begin
               state_next = PARSE_CONFIG;
             end
@@ -104,13 +119,13 @@
       end
 
       PARSE_DATA: begin
-        flit_pop   = flit_valid & ~write_blocked;
+        flit_pop   = flit_valid & ~write_blocked & row_ready;
         fill_write = flit_pop;
         row_done   = flit_pop & flit_index;
       end
 
       PARSE_ZERO: begin
-        fill_write = ~write_blocked;
+        fill_write = ~write_blocked & row_ready;
         fill_zero  = 1'b1;
         row_done   = fill_write;
       end
@@ -165,12 +180,18 @@
   end
 
   always_ff @(posedge clk) begin
-    if (allocate) begin
-      rows_left  <= allocate_rows;
+    if (header_fill) begin
+      rows_left  <= {1'b0, rows_minus_one} + 9'd1;
+      alloc_left <= {1'b0, rows_minus_one} + {8'd0, ~room};
       write_slot <= tail_slot;
-    end else if (row_done) begin
-      rows_left  <= rows_left - 9'd1;
-      write_slot <= write_slot + 8'd1;
+    end else begin
+      if (row_done) begin
+        rows_left  <= rows_left - 9'd1;
+        write_slot <= write_slot + 8'd1;
+      end
+      if (allocate) begin
+        alloc_left <= alloc_left - 9'd1;
+      end
     end
     if (state == PARSE_HEADER && flit_valid && changes_shift) begin
       config_shift <= value;
@@ -187,4 +208,12 @@
   row_pairs: assert property (@(posedge clk) disable iff (!rst_n)
     (state == PARSE_HEADER) |-> ~flit_index);
 
+  // Rows allocated and not yet written are the slots from write_slot to tail
+  allocation_ahead: assert property (@(posedge clk) disable iff (!rst_n)
+    (state == PARSE_DATA || state == PARSE_ZERO)
+      |-> alloc_left <= rows_left && rows_left[7:0] - alloc_left[7:0] == tail_slot - write_slot);
+
+  write_allocated_rows: assert property (@(posedge clk) disable iff (!rst_n)
+    fill_write |-> alloc_left < rows_left);
+
 endmodule
--- a/rtl/top/psb_slot_manager.sv
+++ b/rtl/top/psb_slot_manager.sv
@@ -82,7 +82,6 @@
   logic       row_done;
   logic       row_filled;
   logic       allocate;
-  logic [8:0] allocate_rows;
   logic       config_apply;
   logic [2:0] config_shift;
   logic [6:0] source_id;
@@ -99,7 +98,7 @@
   // Both outcomes of the late issue and drain decisions are formed from
   // registers and chosen at the end
   assign fill_step       = {8'd0, row_filled};
-  assign allocate_step   = allocate ? allocate_rows : 9'd0;
+  assign allocate_step   = {8'd0, allocate};
   assign head_shrunk     = head + {1'b0, tile_rows};
   assign resident_kept   = resident + fill_step;
   assign resident_shrunk = resident + fill_step - {1'b0, tile_rows};
@@ -284,7 +283,6 @@
     .fill_flit     (fill_flit),
     .row_done      (row_done),
     .allocate      (allocate),
-    .allocate_rows (allocate_rows),
     .config_apply  (config_apply),
     .config_shift  (config_shift),
     .source_id     (source_id)
