Deliberate test bug, never part of the design: the chi-square field goes back to the
release 1.0.1 scale, min(chi2 >> 8, 255). Both benches must fail on it.

--- a/rtl/top/best_select.sv
+++ b/rtl/top/best_select.sv
@@ -50,7 +50,7 @@
   assign pick_phi = better ? fit_data[63:48] : best_phi;
   assign pick_curvature = better ? fit_data[47:36] : best_curvature;
   // Chi-square in steps of 16, saturating at code 255 from 4,080 up.
-  assign pick_chi8 = (|pick_chi2[31:12]) ? 8'hff : pick_chi2[11:4];
+  assign pick_chi8 = (|pick_chi2[31:16]) ? 8'hff : pick_chi2[15:8];
 
   assign emit_track = take && (kind == FIT_FIT) && fit_last;
   assign emit_end = take && (kind == FIT_END);
