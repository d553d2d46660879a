--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "hdc_engine",
   "files": [
     "rtl/clock_gate.v",
+    "rtl/revision_bit.v",
     "rtl/sync_2ff.v",
     "rtl/reset_sync.v",
     "rtl/sram_256x64.v",
