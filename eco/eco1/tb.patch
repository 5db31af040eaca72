diff -ruN a/tb/raisin_dec_tb.sv b/tb/raisin_dec_tb.sv
--- a/tb/raisin_dec_tb.sv
+++ b/tb/raisin_dec_tb.sv
@@ -90,6 +90,7 @@
   coef_line_t coefficients[$];
 
   string test_name = "";
+  string cases_dir = "build/eco1/src/tests/cases";
   real   period_ns = 1.0;
   real   pclk_ns = 6.0;
   int    failures = 0;
@@ -137,7 +138,7 @@
 
   // Case files
   function automatic int open_case(string extension);
-    string path = {"tests/cases/", test_name, ".", extension};
+    string path = {cases_dir, "/", test_name, ".", extension};
     int file = $fopen(path, "r");
     if (file == 0)
       fail($sformatf("cannot open %s", path));
@@ -506,6 +507,7 @@
       fail("no +period_ns given");
     if (!$value$plusargs("pclk_ns=%f", pclk_ns))
       pclk_ns = 6.0 * period_ns;
+    void'($value$plusargs("cases=%s", cases_dir));
     coupling_candidates.push_back(16'h0);
 
     if (failures == 0) begin
