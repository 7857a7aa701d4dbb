diff --git a/design.json b/design.json
index e4f91fc..3c60776 100644
--- a/design.json
+++ b/design.json
@@ -58,7 +58,7 @@
       "+test=resets",
       "+test=requests",
       "+test=ordering",
-      "+test=no_forward"
+      "+test=no_forward,no_cap_forward"
     ]
   },
   "spec": "doc/plan.rst",
