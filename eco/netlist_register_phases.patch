--- a/tb/netlist/clock_watch.sv
+++ b/tb/netlist/clock_watch.sv
@@ -6,10 +6,14 @@
 // Every rising edge at the point must take up one rising edge of its source
 // that came at most WINDOW_NS earlier. A second rise for one source edge is a
 // glitch, even where pulse filtering has widened it past the phase limit.
+// With STEADY_LIMIT set, the phases next to a stop are held to the shortest
+// steady phase at the point instead of the fixed limit. These are the high
+// phase before a stop and the first high and low phase after it.
 module clock_watch #(
-  parameter string NAME      = "clock",
-  parameter real   WINDOW_NS = 0.9,
-  parameter real   STOP_NS   = 2.5
+  parameter string NAME         = "clock",
+  parameter real   WINDOW_NS    = 0.9,
+  parameter real   STOP_NS      = 2.5,
+  parameter bit    STEADY_LIMIT = 0
 ) (
   input wire clk,
   input wire source_a,
@@ -34,6 +38,13 @@
   longint double_edges = 0;
   int     errors = 0;
 
+  real    min_steady_ns = 1.0e9;
+  real    min_event_ns  = 1.0e9;
+  real    min_event_at  = 0.0;
+  real    pending_high_ns = 0.0;
+  bit     high_pending = 0;
+  bit     low_after_stop = 0;
+
   initial begin
     int threshold_ps;
     if ($value$plusargs("min_phase_ps=%d", threshold_ps))
@@ -44,6 +55,7 @@
   task automatic arm();
     armed = 1;
     known = 0;
+    high_pending = 0;
     source_edges.delete();
   endtask
 
@@ -73,6 +85,7 @@
         if (known) begin
           real phase;
           phase = $realtime - last_edge_ns;
+          classify(clk === 1'b0, phase);
           if (clk === 1'b0) begin
             last_high_ns = phase;
             if (phase < min_high_ns) begin
@@ -94,9 +107,9 @@
                 stop_high_ns = last_high_ns;
             end
           end
-          if (phase < min_phase_ns - 1.0e-6) begin
+          if (!STEADY_LIMIT && phase < min_phase_ns - 1.0e-6) begin
             short_phases++;
-            fault($sformatf("%s phase of %0.3f ns", clk ? "low" : "high", phase));
+            fault($sformatf("%s phase of %0.4f ns", clk ? "low" : "high", phase));
           end
         end
         known        = 1;
@@ -105,6 +118,52 @@
     end
   end
 
+  // Steady phases and phases next to a stop
+  function automatic void steady(input real phase);
+    if (phase < min_steady_ns)
+      min_steady_ns = phase;
+  endfunction
+
+  function automatic void next_to_stop(input real phase);
+    if (phase < min_event_ns) begin
+      min_event_ns = phase;
+      min_event_at = $realtime;
+    end
+  endfunction
+
+  function automatic void classify(input bit high, input real phase);
+    if (high) begin
+      if (after_stop) begin
+        next_to_stop(phase);
+        low_after_stop = 1;
+      end else begin
+        pending_high_ns = phase;
+        high_pending    = 1;
+      end
+    end else if (phase > STOP_NS) begin
+      if (high_pending)
+        next_to_stop(pending_high_ns);
+      high_pending   = 0;
+      low_after_stop = 0;
+    end else begin
+      if (high_pending)
+        steady(pending_high_ns);
+      high_pending = 0;
+      if (low_after_stop)
+        next_to_stop(phase);
+      else
+        steady(phase);
+      low_after_stop = 0;
+    end
+  endfunction
+
+  final
+    if (STEADY_LIMIT && stops == 0)
+      fault("no stop seen, so no phase next to one was judged");
+    else if (STEADY_LIMIT && min_event_ns < min_steady_ns - 1.0e-6)
+      fault($sformatf("phase of %0.4f ns next to a stop at %0.3f ns, under the shortest steady phase of %0.4f ns",
+                      min_event_ns, min_event_at, min_steady_ns));
+
   // Rising edges against source edges
   always @(posedge clk) begin
     if (armed && clk === 1'b1) begin
@@ -120,8 +179,14 @@
   end
 
   function automatic string summary();
-    return $sformatf({"%s: %0d rising edges, shortest high %0.3f ns at %0.3f ns, shortest low %0.3f ns at %0.3f ns, ",
-                      "%0d stops, shortest high next to a stop %0.3f ns, %0d phases under %0.3f ns, ",
+    if (STEADY_LIMIT)
+      return $sformatf({"%s: %0d rising edges, shortest high %0.4f ns at %0.4f ns, shortest low %0.4f ns at %0.4f ns, ",
+                        "%0d stops, shortest steady phase %0.4f ns, shortest phase next to a stop %0.4f ns, ",
+                        "%0d edges counted twice"},
+                       NAME, rises, min_high_ns, min_high_at, min_low_ns, min_low_at, stops, min_steady_ns,
+                       min_event_ns, double_edges);
+    return $sformatf({"%s: %0d rising edges, shortest high %0.4f ns at %0.4f ns, shortest low %0.4f ns at %0.4f ns, ",
+                      "%0d stops, shortest high next to a stop %0.4f ns, %0d phases under %0.4f ns, ",
                       "%0d edges counted twice"},
                      NAME, rises, min_high_ns, min_high_at, min_low_ns, min_low_at, stops, stop_high_ns,
                      short_phases, min_phase_ns, double_edges);
--- a/tb/netlist/netlist_tb.sv
+++ b/tb/netlist/netlist_tb.sv
@@ -194,19 +194,19 @@
     .source_b (lclk16)
   );
 
-  clock_watch #(.NAME("tx_flit[0]"), .WINDOW_NS(0.9)) watch_tx (
+  clock_watch #(.NAME("tx_flit[0]"), .WINDOW_NS(0.9), .STEADY_LIMIT(1)) watch_tx (
     .clk      (dut.\u_tx_pack/tx_flit[0]$_DFF_P_ .CLK),
     .source_a (dut.\u_clk_root/u_test_mux .Y),
     .source_b (1'b0)
   );
 
-  clock_watch #(.NAME("r0_flit[0]"), .WINDOW_NS(0.9)) watch_rx (
+  clock_watch #(.NAME("r0_flit[0]"), .WINDOW_NS(0.9), .STEADY_LIMIT(1)) watch_rx (
     .clk      (dut.\u_lnk_rx/r0_flit[0]$_DFF_P_ .CLK),
     .source_a (dut.\u_clk_root/u_test_mux .Y),
     .source_b (1'b0)
   );
 
-  clock_watch #(.NAME("r0_valid"), .WINDOW_NS(0.9)) watch_link (
+  clock_watch #(.NAME("r0_valid"), .WINDOW_NS(0.9), .STEADY_LIMIT(1)) watch_link (
     .clk      (dut.\u_lnk_rx/r0_valid$_SDFF_PP0_ .CLK),
     .source_a (dut.\u_clk_root/u_test_mux .Y),
     .source_b (1'b0)
@@ -228,6 +228,23 @@
     end
   end
 
+  // Fault injection for the register pin check: the first high phase at the
+  // root after the given enable of lclk16 is cut to 200 ps, with no extra
+  // edge. The first enable comes with the power-up reset.
+  initial begin
+    int enables;
+    if ($value$plusargs("cut_restart=%d", enables)) begin
+      repeat (enables)
+        @(posedge dut.\u_clk_root/u_gate16 .B);
+      @(posedge dut.\u_clk_root/u_test_mux .Y);
+      #0.2;
+      force dut.\u_clk_root/u_test_mux .Y = 1'b0;
+      $display("first high phase after a restart cut to 0.200 ns at %0.3f ns", $realtime);
+      #1.0;
+      release dut.\u_clk_root/u_test_mux .Y;
+    end
+  end
+
   // ==========================================================================
   // Clock arrival at the port registers
   // ==========================================================================
