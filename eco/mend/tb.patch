--- a/tb/acr_tb.sv
+++ b/tb/acr_tb.sv
@@ -955,7 +955,7 @@
   // test cases
 
   task automatic load_case(string name);
-    string dir = {"build/eco1/src/tests/cases/", name, "/"};
+    string dir = {"build/src/tests/cases/", name, "/"};
     case_name = name;
     foreach (meta_mem[i]) meta_mem[i] = '1;
     foreach (in_mem[i]) in_mem[i] = '1;
