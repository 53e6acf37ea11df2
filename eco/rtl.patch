--- a/rtl/top/best_select.sv
+++ b/rtl/top/best_select.sv
@@ -30,7 +30,7 @@
   logic        take;
   logic [1:0]  kind;
   logic        better;
-  logic [31:8] pick_chi2;
+  logic [31:4] pick_chi2;
   logic [15:0] pick_d0;
   logic [15:0] pick_phi;
   logic [11:0] pick_curvature;
@@ -45,11 +45,12 @@
   // COMPARE
   // A later fit wins only when strictly lower, so the first of equal fits is kept.
   assign better = !in_road || (fit_data[31:0] < best_chi2);
-  assign pick_chi2 = better ? fit_data[31:8] : best_chi2[31:8];
+  assign pick_chi2 = better ? fit_data[31:4] : best_chi2[31:4];
   assign pick_d0 = better ? fit_data[79:64] : best_d0;
   assign pick_phi = better ? fit_data[63:48] : best_phi;
   assign pick_curvature = better ? fit_data[47:36] : best_curvature;
-  assign pick_chi8 = (|pick_chi2[31:16]) ? 8'hff : pick_chi2[15:8];
+  // Chi-square in steps of 16, saturating at code 255 from 4,080 up.
+  assign pick_chi8 = (|pick_chi2[31:12]) ? 8'hff : pick_chi2[11:4];
 
   assign emit_track = take && (kind == FIT_FIT) && fit_last;
   assign emit_end = take && (kind == FIT_END);
