--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -20,6 +20,7 @@
     output logic                  settings_pending,
     input  logic                  slot_error,
     input  logic                  update_overrun,
+    input  logic                  composite_clip,
     input  logic                  update_busy,
     input  logic [15:0]           update_cycles,
     input  logic [15:0]           frame_count,
@@ -52,6 +53,7 @@
     logic                    active_clk;
     logic                    slot_error_flag;
     logic                    update_overrun_flag;
+    logic                    output_saturated_flag;
     logic                    fading_owns;
     logic                    hold_take;
     logic                    hold_clk;
@@ -204,9 +206,11 @@
         if (!rst_n) begin
             slot_error_flag <= 1'b0;
             update_overrun_flag <= 1'b0;
+            output_saturated_flag <= 1'b0;
         end else begin
             slot_error_flag <= slot_error || (slot_error_flag && !(write_status && request_wdata[0]));
             update_overrun_flag <= update_overrun || (update_overrun_flag && !(write_status && request_wdata[1]));
+            output_saturated_flag <= composite_clip || (output_saturated_flag && !(write_status && request_wdata[4]));
         end
     end
 
@@ -282,7 +286,8 @@
             2'b00: begin
                 case (request_word[1:0])
                     2'd0: register_rdata[11:0] = sat_enable_pending;
-                    2'd1: register_rdata[3:0] = {update_busy, settings_pending, update_overrun_flag, slot_error_flag};
+                    2'd1: register_rdata[4:0] = {output_saturated_flag, update_busy, settings_pending, update_overrun_flag,
+                                                 slot_error_flag};
                     2'd2: register_rdata[15:0] = update_cycles;
                     2'd3: register_rdata[15:0] = frame_count;
                 endcase
