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
@@ -183,6 +187,13 @@
   logic signed [17:0]       step;
   logic signed [17:0]       step_u_q;
   logic signed [13:0]       step_d_q;
+  // The clamped candidates and the pick stay nets of their own, so that synthesis builds the pick as one
+  // multiplexer behind singular_q instead of merging it into the clamps (five gates deep on the Doppler step).
+  (* keep *) logic signed [17:0] newton_u;
+  (* keep *) logic signed [13:0] newton_d;
+  (* keep *) logic signed [13:0] gradient_d;
+  (* keep *) logic signed [17:0] limited_u;
+  (* keep *) logic signed [13:0] limited_d;
   logic [5:0]               power_exponent;
   logic [5:0]               power_mantissa;
   result_t                  result_q;
@@ -341,7 +352,7 @@
     end
   end
 
-  // estimate registers, fed directly by the step registers
+  // estimate registers, fed by the step registers through the step limit
   sd_newton_estimate u_estimate (
     .clk(clk),
     .rst_n(rst_n),
@@ -349,8 +360,8 @@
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
@@ -659,6 +670,45 @@
     end
   end
 
+  // Each candidate step is clamped on its own, and singular_q picks one just ahead of the estimate adders, so that
+  // the pick adds one multiplexer to the update path. A singular step takes a quarter of the scaled gradient, which
+  // lies within the azimuth clamp, and in the solve's coordinates the same fraction gives the whole gb as the
+  // Doppler step. singular_q holds the current iteration's decision from its step load to the update and, with the
+  // gradient, until the result register loads.
+  always_comb begin
+    if (step_u_q > LIMIT_U) begin
+      newton_u = LIMIT_U;
+    end else if (step_u_q < -LIMIT_U) begin
+      newton_u = -LIMIT_U;
+    end else begin
+      newton_u = step_u_q;
+    end
+    if (18'(step_d_q) > LIMIT_D) begin
+      newton_d = 14'(LIMIT_D);
+    end else if (18'(step_d_q) < -LIMIT_D) begin
+      newton_d = 14'(-LIMIT_D);
+    end else begin
+      newton_d = step_d_q;
+    end
+    if (gb > LIMIT_D) begin
+      gradient_d = 14'(LIMIT_D);
+    end else if (gb < -LIMIT_D) begin
+      gradient_d = 14'(-LIMIT_D);
+    end else begin
+      gradient_d = 14'(gb);
+    end
+  end
+
+  always_comb begin
+    if (singular_q) begin
+      limited_u = ga >>> 2;
+      limited_d = gradient_d;
+    end else begin
+      limited_u = newton_u;
+      limited_d = newton_d;
+    end
+  end
+
   // result
   sd_newton_power u_power (
     .power(power),
