--- a/rtl/cqp_read_stop.sv
+++ b/rtl/cqp_read_stop.sv
@@ -4,6 +4,8 @@
 // The core then stops resolving results, waits for the last pointer change to arrive,
 // clears both sides of the result crossing and, once sig_lost is low again, clears the
 // flag. Core reset sets the flag too, so the same sequence runs after every core reset.
+// rclk_up waits for a flag that the read clock reset releases, so that status says the
+// group is in service only once its verify units take symbols.
 module cqp_read_stop (
   input  logic core_clk,
   input  logic core_rst_n,
@@ -31,6 +33,8 @@
   logic       stop_seen;
   logic       lost_seen;
   logic       clear_q;
+  logic       rclk_running;
+  logic       running_seen;
 
   // Stop flag, set asynchronously; scan mode holds it clear
   assign stop_set_n = (core_rst_n && !sig_lost) || scan_mode;
@@ -100,7 +104,7 @@
         end
       endcase
       clear_q <= !(state == WAIT && wait_count == 2'd0) && !(state == CLEAR && wait_count != 2'd0);
-      rclk_up <= (state == RUN && !stop_seen) || (state == RELEASE && wait_count == 2'd0);
+      rclk_up <= ((state == RUN && !stop_seen) || (state == RELEASE && wait_count == 2'd0)) && running_seen;
     end
   end
 
@@ -114,4 +118,23 @@
     .rst_out_n(rclk_rst_n)
   );
 
+  // Read clock domain out of reset, seen by the core
+  always_ff @(posedge rclk or negedge rclk_rst_n) begin
+    if (!rclk_rst_n) begin
+      rclk_running <= 1'b0;
+    end else begin
+      rclk_running <= 1'b1;
+    end
+  end
+
+  cqp_sync #(
+    .WIDTH(1),
+    .RESET_VALUE(1'b0)
+  ) u_running_sync (
+    .clk(core_clk),
+    .rst_n(core_rst_n),
+    .d(rclk_running),
+    .q(running_seen)
+  );
+
 endmodule
