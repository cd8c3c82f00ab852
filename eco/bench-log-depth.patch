--- a/tb/cqp_tb.sv
+++ b/tb/cqp_tb.sv
@@ -925,6 +925,8 @@
     drain(80);
   endtask
 
+  localparam int ATTEMPT_SETS = LOG_DEPTH > 16 ? LOG_DEPTH : 16;
+
   // Third failure, write error, close and reopen of the slot, then attempt-2 fails on one channel
   task automatic run_errors();
     logic [15:0] victim;
@@ -965,28 +967,39 @@
     fault_c1_permille = 0;
     drain(80);
 
-    // Every frame of channel 14 fails, with offset 0 and distance 16. The channel then carries
-    // 16 sets of attempt 0, 16 of attempt 1 and 16 of attempt 2 in turn, so a CQ on its
-    // third attempt fails from every entry of the channel's log.
-    configure(0, 16, 8);
+    // Every frame of channel 14 fails, with offset 0 and distance 16, or LOG_DEPTH in a deeper
+    // log. The channel then carries that many sets of attempt 0, of attempt 1 and of attempt 2
+    // in turn, so a CQ on its third attempt fails from every entry of the channel's log.
+    configure(0, ATTEMPT_SETS, 8);
     for (int s = 1; s <= 3; s++) begin
       command_queue.push_back(slot_command(BEAT_OPEN, s));
     end
     failing_channel = 14;
-    wait_sets(3 * 16 + 6);
+    wait_sets(3 * ATTEMPT_SETS + 6);
     failing_channel = -1;
     close_all();
     drain(8);
   endtask
 
+  // Read-back this many sets behind the write head reaches past the log, so entries age before
+  // their results come. It never drops below 18, which at LOG_DEPTH 12 reads 6 sets past the
+  // log and so ages more entries at once than LOG_DEPTH + 2 would.
+  localparam int PAST_LOG = LOG_DEPTH > 16 ? LOG_DEPTH + 2 : 18;
+
   // Read-back far behind the write head: entries age out, units run short
   task automatic run_aging();
     configure(4, 2, 8);
     start_session(1);
     read_distance = '{3, 3, 3, 3};
     wait_sets(4);
-    read_distance = '{18, 18, 18, 18};
-    wait_sets(22);
+    read_distance = '{PAST_LOG, PAST_LOG, PAST_LOG, PAST_LOG};
+    wrap_mark();
+    wait_sets(PAST_LOG + 4);
+
+    // The drain at the end ages entries too, so the phase reports its own count
+    $display("aging: %0d sets read back %0d behind: %0d passes, %0d fails (%0d aged, %0d skipped)",
+             PAST_LOG + 4, PAST_LOG, count_passes - wrap_passes, count_fails - wrap_fails,
+             count_aged - wrap_aged, count_skipped - wrap_skipped);
 
     // LOG_DEPTH sets behind, so each result arrives half a set before its entry ages
     read_distance = '{LOG_DEPTH, LOG_DEPTH, LOG_DEPTH, LOG_DEPTH};
@@ -1180,9 +1193,11 @@
     drain(80);
   endtask
 
-  // Every log full, queue near full, then a tape stop (R12, R15); rewrites at distance 40
+  // Every log full, queue near full, then a tape stop (R12, R15); rewrites at distance 40.
+  // A log deeper than 16 entries makes the loss and the distance longer by the extra entries,
+  // so that the logs still fill and the queue still reaches 256.
   task automatic run_tape_stop();
-    configure(4, 40, 8);
+    configure(4, PAST_LOG + 22, 8);
     start_session(1);
     read_distance = '{2, 2, 2, 2};
     wait_sets(3);
@@ -1190,7 +1205,7 @@
       read_enable[p] = 1'b0;
       sig_lost_extra[p] = 1'b1;
     end
-    wait_sets(22);
+    wait_sets(PAST_LOG + 4);
     write_stop_pulse(400.0 * core_period_ns, 1'b1);
     wait_sets(4);
     for (int p = 0; p < PARTS; p++) begin
@@ -1537,21 +1552,21 @@
       wrap_faults(40);
 
       // Rewrites whose earliest set lies past the wrap, then entries that age across it while
-      // read-back runs 18 sets behind, then skipped entries when it returns to 3
+      // read-back runs past the log, then skipped entries when it returns to 3
       if (boundary == 1024) begin
         wait_set(boundary - 6);
-        read_distance = '{18, 18, 18, 18};
+        read_distance = '{PAST_LOG, PAST_LOG, PAST_LOG, PAST_LOG};
         wait_set(boundary - 3);
         write_stop_pulse(300.0 * core_period_ns, 1'b1);
         wait_set(boundary + 3);
         lose_signal(1, 300);
-        wait_set(boundary + 14);
+        wait_set(boundary + PAST_LOG - 4);
         read_distance = '{3, 3, 3, 3};
       end
-      wait_set(boundary + 16);
+      wait_set(boundary + PAST_LOG - 2);
       wrap_faults(4);
-      wait_set(boundary + 24);
-      wrap_report(boundary - 14, boundary + 24);
+      wait_set(boundary + PAST_LOG + 6);
+      wrap_report(boundary - 14, boundary + PAST_LOG + 6);
     end
     wait_set(last);
     wrap_faults(0);
--- a/tb/cqp_tb_pkg.sv
+++ b/tb/cqp_tb_pkg.sv
@@ -1338,6 +1338,8 @@
              count_written_sets, count_cut_sets, count_new, count_passes, count_fails, count_aged,
              count_skipped, count_rewrites, count_errors, count_releases, count_dropped_results,
              count_unknown, count_maybe_dropped);
+    $display("counts: passes %0d fails %0d aged %0d skipped %0d write_errors %0d", count_passes,
+             count_fails, count_aged, count_skipped, count_errors);
   endfunction
 
 endpackage
