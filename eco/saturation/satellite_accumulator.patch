--- a/rtl/satellite_accumulator.sv
+++ b/rtl/satellite_accumulator.sv
@@ -13,7 +13,8 @@
     input  logic                 sum_active,
     output logic                 composite_valid,
     output logic [15:0]          composite_i,
-    output logic [15:0]          composite_q
+    output logic [15:0]          composite_q,
+    output logic                 composite_clip
 );
 
     logic [4:0]         first_delay;
@@ -93,14 +94,21 @@
         end
     end
 
+    // Flag a frame sum that the output clips
+    assign composite_clip = frame_last && (out_of_range(frame_i) || out_of_range(frame_q));
+
     function automatic logic [15:0] saturate(input logic signed [19:0] value);
         if (value > 20'sd32767) begin
             return 16'h7FFF;
-        end else if (value < -20'sd32768) begin
-            return 16'h8000;
+        end else if (value < -20'sd32767) begin
+            return 16'h8001;
         end else begin
             return value[15:0];
         end
     endfunction
 
+    function automatic logic out_of_range(input logic signed [19:0] value);
+        return value > 20'sd32767 || value < -20'sd32767;
+    endfunction
+
 endmodule
