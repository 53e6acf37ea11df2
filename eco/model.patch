--- a/model/svt_model_pkg.sv
+++ b/model/svt_model_pkg.sv
@@ -158,7 +158,7 @@
     logic [15:0] corrected;
     logic [7:0] chi;
     corrected = beam_correct(best[79:64], sincos, beam);
-    chi = (best[31:8] > 24'd255) ? 8'd255 : best[15:8];
+    chi = (best[31:4] > 28'd255) ? 8'd255 : best[11:4];
     return {2'b00, wedge, best[87:82], last[81], last[80], corrected, best[63:48], best[47:36], chi};
   endfunction
 
