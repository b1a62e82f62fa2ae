diff -ruN a/rtl/sd_newton.sv b/rtl/sd_newton.sv
--- a/rtl/sd_newton.sv
+++ b/rtl/sd_newton.sv
@@ -338,6 +338,14 @@
     end
   end
 
+  // The gradient and the azimuth step reach the estimate registers as two-cycle paths (eco/update_path.sdc), so
+  // neither may load in the cycle before an update.
+  always_ff @(posedge clk) begin
+    if (load_scale_q || load_step_u_q) begin
+      assert (!(busy_next && cycle_next == 7'(UPDATE_CYCLE)));
+    end
+  end
+
   sd_clock_gate u_take_gate (
     .clk(clk),
     .enable(take),
