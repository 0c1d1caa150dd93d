--- a/rtl/sailingship_ce.sv
+++ b/rtl/sailingship_ce.sv
@@ -109,6 +109,7 @@
     logic [SUM_WIDTH-1:0]  sum_i;
     logic [SUM_WIDTH-1:0]  sum_q;
     logic                  sum_active;
+    logic                  composite_clip;
 
     // Resets
     reset_synchronizer u_compute_reset (
@@ -203,6 +204,7 @@
         .settings_pending (settings_pending),
         .slot_error     (slot_error),
         .update_overrun (update_overrun),
+        .composite_clip (composite_clip),
         .update_busy    (update_busy),
         .update_cycles  (update_cycles),
         .frame_count    (frame_count),
@@ -394,7 +396,8 @@
         .sum_active      (sum_active),
         .composite_valid (composite_valid),
         .composite_i     (composite_i),
-        .composite_q     (composite_q)
+        .composite_q     (composite_q),
+        .composite_clip  (composite_clip)
     );
 
 endmodule
