--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=reset_core",
       "+test=reset_cfg",
       "+test=reset_both",
-      "+test=negation"
+      "+test=negation",
+      "+test=jumps"
     ],
     "timescale": "1ns/1ps"
   },
