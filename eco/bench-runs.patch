--- a/tb/cqp_tb.sv
+++ b/tb/cqp_tb.sv
@@ -1508,7 +1508,11 @@
       "config": run_config();
       "reset_core": run_reset_core();
       "reset_write": run_reset_write();
-      "reset_read": run_reset_read();
+      "reset_read": begin
+        run_reset_read();
+        core_reset(100.0, 0);
+        run_read_return();
+      end
       "tape_stop": run_tape_stop();
       "late": run_late();
       "stop_restart": run_stop_restart();
