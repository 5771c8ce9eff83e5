--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -27,7 +27,8 @@
   input  logic [15:0] emu_owed,
   input  logic        emu_viral,
 
-  input  logic        scan_en
+  input  logic        scan_en,
+  input  logic        test_mode
 );
 
   // --------------------------------------------------------------------------
@@ -65,8 +66,12 @@
   logic emu_xreq_eclk;
   logic lnk_xack_rclk;
   logic emu_xack_rclk;
+  logic lnk_run_rclk;
+  logic emu_run_rclk;
   logic lnk_rst_rclk;
   logic emu_rst_rclk;
+  logic lnk_rst_seen;
+  logic emu_rst_seen;
 
   sync_bit u_lnk_xreq_sync (
     .clk (lclk),
@@ -93,18 +98,32 @@
   );
 
   // A domain in reset may have its clock stopped, so the port answers for
-  // it from these copies instead of waiting for its acknowledgment
-  sync_bit u_lnk_rst_sync (
-    .clk (rclk),
-    .d   (lnk_rst),
-    .q   (lnk_rst_rclk)
+  // it from these copies instead of waiting for its acknowledgment. Each copy
+  // is set at once by its domain's reset and released through two rclk flops,
+  // so that a reset that falls between two rclk edges is still seen.
+  rst_sync u_lnk_rst_copy (
+    .clk       (rclk),
+    .rst_n     (~lnk_rst),
+    .test_mode (test_mode),
+    .rst_n_out (lnk_run_rclk)
+  );
+
+  rst_sync u_emu_rst_copy (
+    .clk       (rclk),
+    .rst_n     (~emu_rst),
+    .test_mode (test_mode),
+    .rst_n_out (emu_run_rclk)
   );
 
-  sync_bit u_emu_rst_sync (
-    .clk (rclk),
-    .d   (emu_rst),
-    .q   (emu_rst_rclk)
-  );
+  assign lnk_rst_rclk = ~lnk_run_rclk;
+  assign emu_rst_rclk = ~emu_run_rclk;
+
+  // A copy can rise just ahead of an rclk edge, so the port state follows a
+  // sample of it, and only the request flops take the copy itself
+  always_ff @(posedge rclk) begin
+    lnk_rst_seen <= lnk_rst_rclk;
+    emu_rst_seen <= emu_rst_rclk;
+  end
 
   // --------------------------------------------------------------------------
   // Port side
@@ -170,20 +189,20 @@
   // zero, unless the domain is in reset, when it is answered with zero.
   assign start      = (state == PORT_IDLE) & cfg_req;
   assign local_done = start & ~is_link & ~is_emu;
-  assign link_start = start & is_link & ~lnk_rst_rclk & ~lnk_xack_rclk;
-  assign emu_start  = start & is_emu & ~emu_rst_rclk & ~emu_xack_rclk;
-  assign link_done  = ((state == PORT_LINK) & (lnk_xack_rclk | lnk_rst_rclk))
-                    | (start & is_link & lnk_rst_rclk);
-  assign emu_done   = ((state == PORT_EMU) & (emu_xack_rclk | emu_rst_rclk))
-                    | (start & is_emu & emu_rst_rclk);
+  assign link_start = start & is_link & ~lnk_rst_seen & ~lnk_xack_rclk;
+  assign emu_start  = start & is_emu & ~emu_rst_seen & ~emu_xack_rclk;
+  assign link_done  = ((state == PORT_LINK) & (lnk_xack_rclk | lnk_rst_seen))
+                    | (start & is_link & lnk_rst_seen);
+  assign emu_done   = ((state == PORT_EMU) & (emu_xack_rclk | emu_rst_seen))
+                    | (start & is_emu & emu_rst_seen);
   assign answer     = local_done | link_done | emu_done;
 
   always_comb begin
     if (local_done) begin
       answer_rdata = local_rdata;
-    end else if (link_done && !lnk_rst_rclk) begin
+    end else if (link_done && !lnk_rst_seen) begin
       answer_rdata = lnk_rdata;
-    end else if (emu_done && !emu_rst_rclk) begin
+    end else if (emu_done && !emu_rst_seen) begin
       answer_rdata = {15'd0, emu_rdata};
     end else begin
       answer_rdata = 32'd0;
@@ -231,6 +250,15 @@
           end
         end
       endcase
+
+      // A request that a reset meets, even one raised in this cycle, is
+      // withdrawn at once, so that the domain never acts on it after the reset
+      if (lnk_rst_rclk) begin
+        lnk_xreq <= 1'b0;
+      end
+      if (emu_rst_rclk) begin
+        emu_xreq <= 1'b0;
+      end
     end
   end
 
--- a/rtl/cxlsa.sv
+++ b/rtl/cxlsa.sv
@@ -738,7 +738,8 @@
     .emu_rst           (emu_rst),
     .emu_owed          (emu_owed),
     .emu_viral         (emu_m2s_viral),
-    .scan_en           (scan_en)
+    .scan_en           (scan_en),
+    .test_mode         (test_mode)
   );
 
   // Scan chains are stitched into the netlist
