diff -ruN a/rtl/cfg_ring.v b/rtl/cfg_ring.v
--- a/rtl/cfg_ring.v
+++ b/rtl/cfg_ring.v
@@ -6,6 +6,7 @@
   input  wire         clk,
   input  wire         rst_n,
   input  wire         test_mode,
+  input  wire [3:0]   revision,
   input  wire         ring_in_valid,
   input  wire         ring_in_header,
   input  wire [31:0]  ring_in_data,
@@ -42,7 +43,7 @@
   localparam [7:0] ADDR_WADDR   = 8'h08;
   localparam [7:0] ADDR_WDATA   = 8'h09;
 
-  localparam [31:0] ID_VALUE = 32'h48444302;
+  localparam [27:0] ID_BASE = 28'h4844430;
 
   localparam [1:0] KIND_START  = 2'd0;
   localparam [1:0] KIND_WEIGHT = 2'd1;
@@ -182,7 +183,7 @@
 
   always @(*) begin
     case (frame_address)
-      ADDR_ID:     read_value = ID_VALUE;
+      ADDR_ID:     read_value = {ID_BASE, revision};
       ADDR_STATUS: read_value = status_word;
       ADDR_WIDTH:  read_value = {24'd0, width_reg};
       ADDR_HEIGHT: read_value = {16'd0, height_reg};
diff -ruN a/rtl/hdc_engine.v b/rtl/hdc_engine.v
--- a/rtl/hdc_engine.v
+++ b/rtl/hdc_engine.v
@@ -99,6 +99,33 @@
     wire        mbist_refused;
     wire [24:0] mbist_fail;
 
+    // Revision, one tie cell a bit, which a metal change can move
+    wire [3:0] revision;
+
+    revision_bit #(
+        .VALUE (1'b1)
+    ) u_revision_0 (
+        .value (revision[0])
+    );
+
+    revision_bit #(
+        .VALUE (1'b1)
+    ) u_revision_1 (
+        .value (revision[1])
+    );
+
+    revision_bit #(
+        .VALUE (1'b0)
+    ) u_revision_2 (
+        .value (revision[2])
+    );
+
+    revision_bit #(
+        .VALUE (1'b0)
+    ) u_revision_3 (
+        .value (revision[3])
+    );
+
     // TAP
     jtag_tap u_tap (
         .tck           (tck),
@@ -110,6 +137,7 @@
         .mbist_refused (mbist_refused),
         .mbist_fail    (mbist_fail),
         .busy          (tap_busy),
+        .revision      (revision),
         .tdo           (tdo),
         .test_mode     (test_mode),
         .mbist_run     (mbist_run)
@@ -154,6 +182,7 @@
         .clk             (clk),
         .rst_n           (clk_rst_n),
         .test_mode       (test_mode),
+        .revision        (revision),
         .ring_in_valid   (ring_in_valid),
         .ring_in_header  (ring_in_header),
         .ring_in_data    (ring_in_data),
diff -ruN a/rtl/jtag_tap.v b/rtl/jtag_tap.v
--- a/rtl/jtag_tap.v
+++ b/rtl/jtag_tap.v
@@ -12,7 +12,8 @@
   input  wire        mbist_running,
   input  wire        mbist_refused,
   input  wire [24:0] mbist_fail,
-  input  wire        busy
+  input  wire        busy,
+  input  wire [3:0]  revision
 );
 
   localparam [3:0] TEST_LOGIC_RESET = 4'hf;
@@ -37,7 +38,7 @@
   localparam [3:0] IR_MBIST_STATUS = 4'h9;
   localparam [3:0] IR_SCAN_CFG     = 4'ha;
 
-  localparam [31:0] IDCODE_VALUE = 32'h20dc0001;
+  localparam [27:0] IDCODE_BASE = 28'h0dc0001;
 
   reg [3:0]  state;
   reg [3:0]  next_state;
@@ -122,7 +123,7 @@
   always @(*) begin
     case (instruction)
       IR_IDCODE: begin
-        dr_capture = IDCODE_VALUE;
+        dr_capture = {revision, IDCODE_BASE};
         dr_shifted = {tdi, dr_shift[31:1]};
       end
       IR_MBIST_CTRL: begin
diff -ruN a/rtl/revision_bit.v b/rtl/revision_bit.v
--- a/rtl/revision_bit.v
+++ b/rtl/revision_bit.v
@@ -0,0 +1,25 @@
+// Revision bit
+
+module revision_bit #(
+  parameter VALUE = 1'b0
+) (
+  output wire value
+);
+
+  // Keep both tie cells, so that a metal change can move the bit to the other one
+  wire high;
+  wire low;
+
+  (* keep *)
+  TIEHIx1_ASAP7_75t_R u_high (
+    .H (high)
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_R u_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
