diff --git a/rtl/cfg_ring.v b/rtl/cfg_ring.v
index bc60ade..9819850 100644
--- a/rtl/cfg_ring.v
+++ b/rtl/cfg_ring.v
@@ -17,6 +17,7 @@ module cfg_ring (
   output wire [15:0]  strip_height,
   output wire [47:0]  strip_quant_m,
   output wire [17:0]  strip_quant_s,
+  output wire         strip_relu,
   input  wire         strip_can_start,
   output wire         wt_wr_en,
   output wire [1:0]   wt_wr_layer,
@@ -41,7 +42,7 @@ module cfg_ring (
   localparam [7:0] ADDR_WADDR   = 8'h08;
   localparam [7:0] ADDR_WDATA   = 8'h09;
 
-  localparam [31:0] ID_VALUE = 32'h48444301;
+  localparam [31:0] ID_VALUE = 32'h48444302;
 
   localparam [1:0] KIND_START  = 2'd0;
   localparam [1:0] KIND_WEIGHT = 2'd1;
@@ -61,6 +62,7 @@ module cfg_ring (
   reg [21:0] quant1_reg;
   reg [21:0] quant2_reg;
   reg [21:0] quant3_reg;
+  reg        out_relu_reg;
   reg [9:0]  waddr_reg;
   reg [1:0]  word_count;
   reg [95:0] word_low;
@@ -186,7 +188,7 @@ module cfg_ring (
       ADDR_HEIGHT: read_value = {16'd0, height_reg};
       ADDR_QUANT1: read_value = {10'd0, quant1_reg};
       ADDR_QUANT2: read_value = {10'd0, quant2_reg};
-      ADDR_QUANT3: read_value = {10'd0, quant3_reg};
+      ADDR_QUANT3: read_value = {7'd0, out_relu_reg, 2'd0, quant3_reg};
       ADDR_WADDR:  read_value = {22'd0, waddr_reg};
       default:     read_value = 32'd0;
     endcase
@@ -200,6 +202,7 @@ module cfg_ring (
       quant1_reg <= 22'd1;
       quant2_reg <= 22'd1;
       quant3_reg <= 22'd1;
+      out_relu_reg <= 1'b0;
     end else begin
       if (write_width) begin
         width_reg <= ring_in_data[7:0];
@@ -215,6 +218,7 @@ module cfg_ring (
       end
       if (write_quant3) begin
         quant3_reg <= ring_in_data[21:0];
+        out_relu_reg <= ring_in_data[24];
       end
     end
   end
@@ -286,7 +290,8 @@ module cfg_ring (
   always @(posedge ring_clk) begin
     if (start_go) begin
       hold_kind <= KIND_START;
-      hold_payload[89:0] <= {quant3_reg[21:16], quant2_reg[21:16], quant1_reg[21:16],
+      hold_payload[90:0] <= {out_relu_reg,
+                             quant3_reg[21:16], quant2_reg[21:16], quant1_reg[21:16],
                              quant3_reg[15:0], quant2_reg[15:0], quant1_reg[15:0],
                              height_reg, width_reg};
     end
@@ -342,6 +347,7 @@ module cfg_ring (
     .strip_height    (strip_height),
     .strip_quant_m   (strip_quant_m),
     .strip_quant_s   (strip_quant_s),
+    .strip_relu      (strip_relu),
     .wt_wr_en        (wt_wr_en),
     .wt_wr_layer     (wt_wr_layer),
     .wt_wr_addr      (wt_wr_addr),
diff --git a/rtl/cfg_transfer.v b/rtl/cfg_transfer.v
index 3db2373..8e3b905 100644
--- a/rtl/cfg_transfer.v
+++ b/rtl/cfg_transfer.v
@@ -16,6 +16,7 @@ module cfg_transfer (
   output wire [15:0]  strip_height,
   output wire [47:0]  strip_quant_m,
   output wire [17:0]  strip_quant_s,
+  output wire         strip_relu,
   output reg          wt_wr_en,
   output wire [1:0]   wt_wr_layer,
   output wire [7:0]   wt_wr_addr,
@@ -143,6 +144,7 @@ module cfg_transfer (
   assign strip_height = payload[23:8];
   assign strip_quant_m = payload[71:24];
   assign strip_quant_s = payload[89:72];
+  assign strip_relu = payload[90];
   assign wt_wr_layer = target[9:8];
   assign wt_wr_addr = target[7:0];
   assign wt_wr_data = payload;
diff --git a/rtl/conv_layer.v b/rtl/conv_layer.v
index a8640ea..37b8464 100644
--- a/rtl/conv_layer.v
+++ b/rtl/conv_layer.v
@@ -3,7 +3,8 @@
 module conv_layer #(
     parameter P = 2,
     parameter DILATION = 1,
-    parameter SRC_SLOTS = 8
+    parameter SRC_SLOTS = 8,
+    parameter CARRY_RELU = 0
 ) (
     input  wire                    clk,
     input  wire                    rst_n,
@@ -24,6 +25,9 @@ module conv_layer #(
     input  wire                    blk_first,
     input  wire [15:0]             blk_quant_m,
     input  wire [5:0]              blk_quant_s,
+    /* verilator lint_off UNUSEDSIGNAL */
+    input  wire                    blk_relu,
+    /* verilator lint_on UNUSEDSIGNAL */
     input  wire [8:0]              blk_row_slot,
     input  wire [2:0]              blk_row_valid,
     input  wire [2:0]              blk_dst_slot,
@@ -42,6 +46,7 @@ module conv_layer #(
     output reg  [7:0]              out_seq,
     output reg                     out_first,
     output reg                     out_last,
+    output wire                    out_relu,
 
     input  wire                    wt_wr_en,
     input  wire [7:0]              wt_wr_addr,
@@ -478,6 +483,36 @@ module conv_layer #(
         end
     end
 
+    // Carry the output ReLU flag beside the block descriptor. Only layer 3 builds
+    // these flops, since layers 1 and 2 have no use for the flag.
+    generate
+        if (CARRY_RELU) begin : g_relu
+            reg fetch_relu;
+            reg compute_relu;
+            reg drain_relu;
+            reg lane_relu;
+
+            always @(posedge clk) begin
+                if (accept) begin
+                    fetch_relu <= blk_relu;
+                end
+                if (fetch_busy && fetch_last) begin
+                    compute_relu <= fetch_relu;
+                end
+                if (drain_copy) begin
+                    drain_relu <= compute_relu;
+                end
+                if (lane_start) begin
+                    lane_relu <= drain_relu;
+                end
+            end
+
+            assign out_relu = lane_relu;
+        end else begin : g_no_relu
+            assign out_relu = 1'b0;
+        end
+    endgenerate
+
     // Pack channel o into bits 8o+6..8o, since every result is at most 127
     reg [111:0] pixel;
     reg [3:0]   pack_count;
diff --git a/rtl/hdc_engine.v b/rtl/hdc_engine.v
index cb8035b..680c25f 100644
--- a/rtl/hdc_engine.v
+++ b/rtl/hdc_engine.v
@@ -142,6 +142,7 @@ module hdc_engine #(
     wire [15:0]  strip_height;
     wire [47:0]  strip_quant_m;
     wire [17:0]  strip_quant_s;
+    wire         strip_relu;
     wire         wt_wr_en;
     wire [1:0]   wt_wr_layer;
     wire [7:0]   wt_wr_addr;
@@ -164,6 +165,7 @@ module hdc_engine #(
         .strip_height    (strip_height),
         .strip_quant_m   (strip_quant_m),
         .strip_quant_s   (strip_quant_s),
+        .strip_relu      (strip_relu),
         .strip_can_start (strip_can_start),
         .wt_wr_en        (wt_wr_en),
         .wt_wr_layer     (wt_wr_layer),
@@ -236,6 +238,7 @@ module hdc_engine #(
     wire         l3_blk_first;
     wire [15:0]  l3_blk_quant_m;
     wire [5:0]   l3_blk_quant_s;
+    wire         l3_blk_relu;
     wire [8:0]   l3_blk_row_slot;
     wire [2:0]   l3_blk_row_valid;
     wire [2:0]   l3_blk_dst_slot;
@@ -253,6 +256,7 @@ module hdc_engine #(
         .strip_height      (strip_height),
         .strip_quant_m     (strip_quant_m),
         .strip_quant_s     (strip_quant_s),
+        .strip_relu        (strip_relu),
         .strip_can_start   (strip_can_start),
         .busy              (busy),
         .in_strip_valid    (in_strip_valid),
@@ -303,6 +307,7 @@ module hdc_engine #(
         .l3_blk_first      (l3_blk_first),
         .l3_blk_quant_m    (l3_blk_quant_m),
         .l3_blk_quant_s    (l3_blk_quant_s),
+        .l3_blk_relu       (l3_blk_relu),
         .l3_blk_row_slot   (l3_blk_row_slot),
         .l3_blk_row_valid  (l3_blk_row_valid),
         .l3_blk_dst_slot   (l3_blk_dst_slot),
@@ -417,6 +422,7 @@ module hdc_engine #(
         .blk_first      (l1_blk_first),
         .blk_quant_m    (l1_blk_quant_m),
         .blk_quant_s    (l1_blk_quant_s),
+        .blk_relu       (1'b0),
         .blk_row_slot   (l1_blk_row_slot),
         .blk_row_valid  (l1_blk_row_valid),
         .blk_dst_slot   (l1_blk_dst_slot),
@@ -433,6 +439,7 @@ module hdc_engine #(
         .out_seq        (),
         .out_first      (),
         .out_last       (),
+        .out_relu       (),
         .wt_wr_en       (wt_wr_en & (wt_wr_layer == 2'd0)),
         .wt_wr_addr     (wt_wr_addr),
         .wt_wr_data     (wt_wr_data),
@@ -513,6 +520,7 @@ module hdc_engine #(
         .blk_first      (l2_blk_first),
         .blk_quant_m    (l2_blk_quant_m),
         .blk_quant_s    (l2_blk_quant_s),
+        .blk_relu       (1'b0),
         .blk_row_slot   (l2_blk_row_slot),
         .blk_row_valid  (l2_blk_row_valid),
         .blk_dst_slot   (l2_blk_dst_slot),
@@ -529,6 +537,7 @@ module hdc_engine #(
         .out_seq        (),
         .out_first      (),
         .out_last       (),
+        .out_relu       (),
         .wt_wr_en       (wt_wr_en & (wt_wr_layer == 2'd1)),
         .wt_wr_addr     (wt_wr_addr),
         .wt_wr_data     (wt_wr_data),
@@ -591,11 +600,13 @@ module hdc_engine #(
     wire [6:0]   l3_out_x;
     wire         l3_out_first;
     wire         l3_out_last;
+    wire         l3_out_relu;
 
     conv_layer #(
-        .P         (P),
-        .DILATION  (3),
-        .SRC_SLOTS (8)
+        .P          (P),
+        .DILATION   (3),
+        .SRC_SLOTS  (8),
+        .CARRY_RELU (1)
     ) u_layer3 (
         .clk            (clk),
         .rst_n          (clk_rst_n),
@@ -611,6 +622,7 @@ module hdc_engine #(
         .blk_first      (l3_blk_first),
         .blk_quant_m    (l3_blk_quant_m),
         .blk_quant_s    (l3_blk_quant_s),
+        .blk_relu       (l3_blk_relu),
         .blk_row_slot   (l3_blk_row_slot),
         .blk_row_valid  (l3_blk_row_valid),
         .blk_dst_slot   (l3_blk_dst_slot),
@@ -627,6 +639,7 @@ module hdc_engine #(
         .out_seq        (),
         .out_first      (l3_out_first),
         .out_last       (l3_out_last),
+        .out_relu       (l3_out_relu),
         .wt_wr_en       (wt_wr_en & (wt_wr_layer == 2'd2)),
         .wt_wr_addr     (wt_wr_addr),
         .wt_wr_data     (wt_wr_data),
@@ -652,6 +665,7 @@ module hdc_engine #(
         .out_x         (l3_out_x),
         .out_first     (l3_out_first),
         .out_last      (l3_out_last),
+        .out_relu      (l3_out_relu),
         .res_rd_req    (res_rd_req),
         .res_rd_slot   (res_rd_slot),
         .res_rd_addr   (res_rd_addr),
diff --git a/rtl/jtag_tap.v b/rtl/jtag_tap.v
index 80c6c41..851c2a9 100644
--- a/rtl/jtag_tap.v
+++ b/rtl/jtag_tap.v
@@ -37,7 +37,7 @@ module jtag_tap (
   localparam [3:0] IR_MBIST_STATUS = 4'h9;
   localparam [3:0] IR_SCAN_CFG     = 4'ha;
 
-  localparam [31:0] IDCODE_VALUE = 32'h10dc0001;
+  localparam [31:0] IDCODE_VALUE = 32'h20dc0001;
 
   reg [3:0]  state;
   reg [3:0]  next_state;
diff --git a/rtl/residual_out.v b/rtl/residual_out.v
index 521976c..db2ab76 100644
--- a/rtl/residual_out.v
+++ b/rtl/residual_out.v
@@ -14,6 +14,7 @@ module residual_out (
     input wire [6:0] out_x,
     input wire out_first,
     input wire out_last,
+    input wire out_relu,
 
     output wire res_rd_req,
     output wire [2:0] res_rd_slot,
@@ -37,6 +38,7 @@ module residual_out (
     reg [127:0] pix_input [0:3];
     reg pix_first [0:3];
     reg pix_last [0:3];
+    reg pix_relu [0:3];
     reg [1:0] pix_write;
     reg [1:0] pix_read;
     reg [2:0] pix_count;
@@ -54,6 +56,7 @@ module residual_out (
             pix_data[pix_write] <= out_data;
             pix_first[pix_write] <= out_first;
             pix_last[pix_write] <= out_last;
+            pix_relu[pix_write] <= out_relu;
         end
     end
 
@@ -198,17 +201,24 @@ module residual_out (
         end
     end
 
-    // Add the input back with saturation
+    // Add the input back with saturation and the optional ReLU. The ReLU only gates the
+    // negative branch of the select, so that it adds no logic level after the sign, which
+    // settles last. With relu low the result is the plain saturating add for every byte pair.
     function [7:0] add_sat;
         input [7:0] layer;
         input [7:0] residual;
+        input relu;
         reg [9:0] total;
+        reg sign;
+        reg overflow;
         begin
             total = {2'b00, layer} + {{2{residual[7]}}, residual};
-            if (!total[9] && total[8:7] != 2'b00)
-                add_sat = 8'h7f;
+            sign = total[9];
+            overflow = total[8:7] != 2'b00;
+            if (sign)
+                add_sat = {~relu, total[6:0] & ~{7{relu}}};
             else
-                add_sat = total[7:0];
+                add_sat = {1'b0, total[6:0] | {7{overflow}}};
         end
     endfunction
 
@@ -217,7 +227,7 @@ module residual_out (
 
     always @(*) begin
         for (c = 0; c < 16; c = c + 1)
-            sum[8*c +: 8] = add_sat(pix_data[pix_read][8*c +: 8], pix_input[pix_read][8*c +: 8]);
+            sum[8*c +: 8] = add_sat(pix_data[pix_read][8*c +: 8], pix_input[pix_read][8*c +: 8], pix_relu[pix_read]);
     end
 
     // Output register and spare
diff --git a/rtl/ring_scheduler.v b/rtl/ring_scheduler.v
index 485af07..69141a6 100644
--- a/rtl/ring_scheduler.v
+++ b/rtl/ring_scheduler.v
@@ -13,6 +13,7 @@ module ring_scheduler #(
     input wire [15:0] strip_height,
     input wire [47:0] strip_quant_m,
     input wire [17:0] strip_quant_s,
+    input wire strip_relu,
     output wire strip_can_start,
     output wire busy,
 
@@ -68,6 +69,7 @@ module ring_scheduler #(
     output wire l3_blk_first,
     output wire [15:0] l3_blk_quant_m,
     output wire [5:0] l3_blk_quant_s,
+    output wire l3_blk_relu,
     output wire [8:0] l3_blk_row_slot,
     output wire [2:0] l3_blk_row_valid,
     output wire [2:0] l3_blk_dst_slot,
@@ -95,6 +97,7 @@ module ring_scheduler #(
     reg [15:0] table_height [0:3];
     reg [47:0] table_quant_m [0:3];
     reg [17:0] table_quant_s [0:3];
+    reg table_relu [0:3];
     reg [1:0] alloc_tag;
     reg [1:0] out_tag;
     reg [15:0] out_row;
@@ -125,6 +128,7 @@ module ring_scheduler #(
         if (strip_start) begin
             table_quant_m[alloc_tag] <= strip_quant_m;
             table_quant_s[alloc_tag] <= strip_quant_s;
+            table_relu[alloc_tag] <= strip_relu;
         end
     end
 
@@ -286,6 +290,7 @@ module ring_scheduler #(
     assign l3_blk_height = table_height[l3_tag];
     assign l3_blk_quant_m = table_quant_m[l3_tag][47:32];
     assign l3_blk_quant_s = table_quant_s[l3_tag][17:12];
+    assign l3_blk_relu = table_relu[l3_tag];
 
     layer_tracker #(
         .P(P),
