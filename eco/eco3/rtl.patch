diff -ruN a/rtl/cfg_ring.v b/rtl/cfg_ring.v
--- a/rtl/cfg_ring.v
+++ b/rtl/cfg_ring.v
@@ -262,6 +262,8 @@
   wire start_no = start_command & ~start_go;
   wire weight_go = weight_word & ~pending;
   wire weight_no = weight_word & pending;
+  // A weight word for a layer that does not exist is refused. It still crosses to clk, which writes nothing for it.
+  wire weight_bad_layer = weight_word & (waddr_reg[9:8] == 2'd3);
   wire clear_go = clear_wait & ~xfer_req & ~answer_ack;
 
   wire answer_seen = xfer_req & answer_ack;
@@ -313,7 +315,7 @@
       start_refused <= 1'b0;
       transfer_dropped <= 1'b0;
     end else begin
-      if (weight_no || (answer_refused && (hold_kind == KIND_WEIGHT))) begin
+      if (weight_no || weight_bad_layer || (answer_refused && (hold_kind == KIND_WEIGHT))) begin
         weight_refused <= 1'b1;
       end else if (clear_command) begin
         weight_refused <= 1'b0;
diff -ruN a/rtl/hdc_engine.v b/rtl/hdc_engine.v
--- a/rtl/hdc_engine.v
+++ b/rtl/hdc_engine.v
@@ -103,19 +103,19 @@
     wire [3:0] revision;
 
     revision_bit #(
-        .VALUE (1'b1)
+        .VALUE (1'b0)
     ) u_revision_0 (
         .value (revision[0])
     );
 
     revision_bit #(
-        .VALUE (1'b1)
+        .VALUE (1'b0)
     ) u_revision_1 (
         .value (revision[1])
     );
 
     revision_bit #(
-        .VALUE (1'b0)
+        .VALUE (1'b1)
     ) u_revision_2 (
         .value (revision[2])
     );
