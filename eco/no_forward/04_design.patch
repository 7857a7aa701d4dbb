--- a/design.json
+++ b/design.json
@@ -57,7 +57,8 @@
       "+test=config",
       "+test=resets",
       "+test=requests",
-      "+test=ordering"
+      "+test=ordering",
+      "+test=no_forward"
     ]
   },
   "spec": "doc/plan.rst",
