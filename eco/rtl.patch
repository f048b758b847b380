--- a/rtl/top/psb_drain_engine.sv
+++ b/rtl/top/psb_drain_engine.sv
@@ -14,6 +14,7 @@
   output logic        job_room,
   input  logic [7:0]  tile_rows,
   input  logic [6:0]  low_mask,
+  input  logic [6:0]  source_id,
 
   // Drain FIFO space
   input  logic [6:0]  fifo_free,
@@ -130,7 +131,7 @@
     end
   end
 
-  assign header_word = {tile_sequence, 8'd0, rows_minus_one, 12'd0, KIND_TILE};
+  assign header_word = {tile_sequence, 8'd0, rows_minus_one, 1'b0, source_id, 4'd0, KIND_TILE};
 
   // ===========================================================================
   // Invariants
--- a/rtl/top/psb_fill_parser.sv
+++ b/rtl/top/psb_fill_parser.sv
@@ -27,7 +27,8 @@
   output logic        allocate,
   output logic [8:0]  allocate_rows,
   output logic        config_apply,
-  output logic [2:0]  config_shift
+  output logic [2:0]  config_shift,
+  output logic [6:0]  source_id
 );
 
   localparam logic [3:0] KIND_CONFIG    = 4'd1;
@@ -57,6 +58,7 @@
   logic       is_fill;
   logic       fits;
   logic       changes_shift;
+  logic       writes_source;
 
   assign kind           = flit_header[3:0];
   assign rows_minus_one = flit_header[23:16];
@@ -66,6 +68,7 @@
   assign is_fill       = (kind == KIND_FILL_DATA) | (kind == KIND_FILL_ZERO);
   assign fits          = {1'b0, rows_minus_one} < space;
   assign changes_shift = (kind == KIND_CONFIG) & (address == 8'h00) & (value != tile_shift);
+  assign writes_source = (kind == KIND_CONFIG) & (address == 8'h01);
 
   assign allocate_rows = {1'b0, rows_minus_one} + 9'd1;
 
@@ -132,6 +135,20 @@
   assign fill_flit = flit_index;
 
   // ===========================================================================
+  // Source identifier
+  // ===========================================================================
+
+  // A configuration header is always taken in PARSE_HEADER, so the write
+  // lands at the edge that pops it, in the order of the fill stream
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      source_id <= 7'd0;
+    end else if (state == PARSE_HEADER && flit_valid && writes_source) begin
+      source_id <= flit_header[70:64];
+    end
+  end
+
+  // ===========================================================================
   // State
   // ===========================================================================
 
--- a/rtl/top/psb_slot_manager.sv
+++ b/rtl/top/psb_slot_manager.sv
@@ -85,6 +85,7 @@
   logic [8:0] allocate_rows;
   logic       config_apply;
   logic [2:0] config_shift;
+  logic [6:0] source_id;
   logic [7:0] write_slot;
 
   logic [8:0] fill_step;
@@ -233,6 +234,7 @@
     .job_room     (job_room),
     .tile_rows    (tile_rows),
     .low_mask     (low_mask),
+    .source_id    (source_id),
     .fifo_free    (drain_free),
     .link_up      (drain_link_up),
     .read_request (read_request),
@@ -284,7 +286,8 @@
     .allocate      (allocate),
     .allocate_rows (allocate_rows),
     .config_apply  (config_apply),
-    .config_shift  (config_shift)
+    .config_shift  (config_shift),
+    .source_id     (source_id)
   );
 
   // With four lanes an update reads one edge earlier, so a completed row is
