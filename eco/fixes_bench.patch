diff -ruN a/tb/sch_tb_pkg.sv b/tb/sch_tb_pkg.sv
--- a/tb/sch_tb_pkg.sv
+++ b/tb/sch_tb_pkg.sv
@@ -92,7 +92,7 @@
     32, 1, 6, 6, 7, 7, 4, 4, 6, 3, 3, 4, 4, 4, 6, 4, 7, 12, 4, 6, 6, 8};
 
   localparam int REG_DEFAULT [REG_COUNT] = '{
-    32'h5343_4802, 1, 16, 16, 29, 45, 5, 6, 18, 1, 2, 4, 7, 8, 18, 4, 53, 1615,
+    32'h5343_4803, 1, 16, 16, 29, 45, 5, 6, 18, 1, 2, 4, 7, 8, 18, 4, 53, 1615,
     8, 24, 8, 64};
 
   localparam string REG_NAME [REG_COUNT] = '{
