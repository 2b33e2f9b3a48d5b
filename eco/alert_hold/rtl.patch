--- a/rtl/monitor_ctrl.sv
+++ b/rtl/monitor_ctrl.sv
@@ -21,6 +21,7 @@
 
   logic gclk;
   logic [1:0] draining;
+  logic [4:0] hold_count;
 
   // Keep the clock for two cycles after a disable, so that code and alert
   // return to 0 before it stops.
@@ -52,9 +53,24 @@
       draining <= '0;
     end else begin
       code <= sensor_code;
-      mon_alert <= sensor_alert;
+      mon_alert <= sensor_alert | (|hold_count);
       draining <= {draining[0], enable};
     end
   end
 
+  // Count the cycles left in the alert hold
+  // The alert stays high until the monitor's alert has been low for 16
+  // cycles, so that a level hovering at the threshold gives the power manager
+  // one rising edge. A disable clears the hold, and a reload with the enable
+  // at 1 leaves it as it is.
+  always_ff @(posedge gclk) begin
+    if (rst || !enable) begin
+      hold_count <= '0;
+    end else if (sensor_alert) begin
+      hold_count <= 5'd16;
+    end else if (hold_count != '0) begin
+      hold_count <= hold_count - 5'd1;
+    end
+  end
+
 endmodule
