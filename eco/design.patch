diff --git a/design.json b/design.json
index 886045b..429e078 100644
--- a/design.json
+++ b/design.json
@@ -51,7 +51,9 @@
       "+test=ring +seed=7",
       "+test=resets +seed=5",
       "+test=tap",
-      "+test=bist_meet"
+      "+test=bist_meet",
+      "+test=relu +seed=11",
+      "+test=relu_resets +seed=13"
     ]
   },
   "spec": "doc/specification.rst",
