--- a/tb/sailingship_ce_tb.sv
+++ b/tb/sailingship_ce_tb.sv
@@ -152,7 +152,7 @@
   function automatic int open_case(string extension);
     string path;
     int descriptor;
-    path = {"tests/cases/", test_name, ".", extension};
+    path = {"build/sailingship_ce-eco-saturation/source/tests/cases/", test_name, ".", extension};
     descriptor = $fopen(path, "r");
     if (descriptor == 0)
       fail({"cannot open ", path});
