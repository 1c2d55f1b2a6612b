Case step_floor of ECO 1, written by make case-patches from model/gen_cases.py of the patched tree

--- a/tests/cases/step_floor/expect_post.hex
+++ b/tests/cases/step_floor/expect_post.hex
@@ -1,5 +1,5 @@
 0800b0000
-01ca10003
+01ca10013
 000000001
 000020303
 008111505
