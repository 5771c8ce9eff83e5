--- a/rtl/clk_root.sv
+++ b/rtl/clk_root.sv
@@ -81,26 +81,31 @@
   // Root cells
   // --------------------------------------------------------------------------
 
-  logic gated32;
-  logic gated16;
+  // The root is built from NAND2 stages in pairs. Each stage passes one edge
+  // faster than the other, and the next stage inverts, so their differences
+  // cancel and lclk keeps the duty cycle of its source.
+  logic gated32_n;
+  logic gated16_n;
   logic merged;
   logic func_mode;
+  logic func_n;
+  logic scan_n;
 
-  AND2x2_ASAP7_75t_L u_gate32 (
+  NAND2x1_ASAP7_75t_L u_gate32 (
     .A (lclk32),
     .B (en32_q),
-    .Y (gated32)
+    .Y (gated32_n)
   );
 
-  AND2x2_ASAP7_75t_L u_gate16 (
+  NAND2x1_ASAP7_75t_L u_gate16 (
     .A (lclk16),
     .B (en16_q),
-    .Y (gated16)
+    .Y (gated16_n)
   );
 
-  OR2x2_ASAP7_75t_L u_merge (
-    .A (gated32),
-    .B (gated16),
+  NAND2x1_ASAP7_75t_L u_merge (
+    .A (gated32_n),
+    .B (gated16_n),
     .Y (merged)
   );
 
@@ -109,12 +114,22 @@
     .Y (func_mode)
   );
 
-  AO22x2_ASAP7_75t_L u_test_mux (
-    .A1 (merged),
-    .A2 (func_mode),
-    .B1 (sclk),
-    .B2 (test_mode),
-    .Y  (lclk)
+  NAND2x1_ASAP7_75t_L u_func_gate (
+    .A (merged),
+    .B (func_mode),
+    .Y (func_n)
+  );
+
+  NAND2x1_ASAP7_75t_L u_scan_gate (
+    .A (sclk),
+    .B (test_mode),
+    .Y (scan_n)
+  );
+
+  NAND2x1_ASAP7_75t_L u_test_mux (
+    .A (func_n),
+    .B (scan_n),
+    .Y (lclk)
   );
 
   // --------------------------------------------------------------------------
