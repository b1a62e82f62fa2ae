diff -ruN a/rtl/sd_newton.sv b/rtl/sd_newton.sv
--- a/rtl/sd_newton.sv
+++ b/rtl/sd_newton.sv
@@ -62,6 +62,10 @@
   localparam int UPDATE_CYCLE = STEP_D_CYCLE + 1;
   localparam int LAST_ITERATION = 3;
 
+  // step limit: half an FFT bin in 2^-16 bins, a quarter Doppler bin in 2^-10 bins
+  localparam logic signed [17:0] LIMIT_U = 18'sd32768;
+  localparam logic signed [17:0] LIMIT_D = 18'sd256;
+
   // control
   logic                     take;
   logic                     busy_q;
@@ -183,6 +187,10 @@
   logic signed [17:0]       step;
   logic signed [17:0]       step_u_q;
   logic signed [13:0]       step_d_q;
+  logic signed [17:0]       chosen_u;
+  logic signed [17:0]       chosen_d;
+  logic signed [17:0]       limited_u;
+  logic signed [13:0]       limited_d;
   logic [5:0]               power_exponent;
   logic [5:0]               power_mantissa;
   result_t                  result_q;
@@ -341,7 +349,7 @@
     end
   end
 
-  // estimate registers, fed directly by the step registers
+  // estimate registers, fed by the step registers through the step limit
   sd_newton_estimate u_estimate (
     .clk(clk),
     .rst_n(rst_n),
@@ -349,8 +357,8 @@
     .start(take),
     .peak_bin(peak_bin),
     .update(update_q),
-    .step_u(step_u_q),
-    .step_d(step_d_q),
+    .step_u(limited_u),
+    .step_d(limited_d),
     .u(estimate_u),
     .d(estimate_d)
   );
@@ -659,6 +667,36 @@
     end
   end
 
+  // A singular step takes a quarter of the scaled gradient instead; in the solve's coordinates the same
+  // fraction gives the whole gb as the Doppler step. singular_q holds the current iteration's decision from
+  // its step load to the update and, with the gradient, until the result register loads.
+  always_comb begin
+    if (singular_q) begin
+      chosen_u = ga >>> 2;
+      chosen_d = gb;
+    end else begin
+      chosen_u = step_u_q;
+      chosen_d = 18'(step_d_q);
+    end
+  end
+
+  always_comb begin
+    if (chosen_u > LIMIT_U) begin
+      limited_u = LIMIT_U;
+    end else if (chosen_u < -LIMIT_U) begin
+      limited_u = -LIMIT_U;
+    end else begin
+      limited_u = chosen_u;
+    end
+    if (chosen_d > LIMIT_D) begin
+      limited_d = 14'(LIMIT_D);
+    end else if (chosen_d < -LIMIT_D) begin
+      limited_d = 14'(-LIMIT_D);
+    end else begin
+      limited_d = 14'(chosen_d);
+    end
+  end
+
   // result
   sd_newton_power u_power (
     .power(power),
