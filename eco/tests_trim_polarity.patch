Case trim_polarity of ECO 1, written by make case-patches from model/gen_cases.py of the patched tree

--- a/tests/cases/trim_polarity/expect_post.hex
+++ b/tests/cases/trim_polarity/expect_post.hex
@@ -1,12 +1,12 @@
 0800b0000
-01ca10003
+01ca10013
 000000003
 00003030b
 010111505
 000000010
 00000000f
 000000800
-000000000
+000004110
 068f5c28f
 000004e20
 068f5c2ed
