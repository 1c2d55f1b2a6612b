diff --git a/design.json b/design.json
index 450824b..1cfe025 100644
--- a/design.json
+++ b/design.json
@@ -72,6 +72,9 @@
       "tb/ical_tb.sv"
     ],
     "inc": [],
+    "defines": [
+      "CASES=\"tests/cases/\""
+    ],
     "data": [
       "tests/cases"
     ],
@@ -79,12 +82,12 @@
     "plusargs": [
       "+test=workload",
-      "+test=corners",
+      "+test=corners+step_floor",
-      "+test=saturate",
+      "+test=saturate+range_coef+range_mixed",
       "+test=valid_drop",
       "+test=stall",
       "+test=nocarrier",
-      "+test=nyquist",
+      "+test=nyquist+trim_polarity",
-      "+test=host_commit",
+      "+test=host_commit+range_host+range_trim_hold",
       "+test=reset_compute",
       "+test=reset_fabric",
       "+test=axi",
