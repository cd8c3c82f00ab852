--- a/tb/cqp_tb.sv
+++ b/tb/cqp_tb.sv
@@ -1449,6 +1449,118 @@
     end_case(1);
   endtask
 
+  // Set numbers counted past the wrap, from the sets that the model has seen written or cut
+  int set_laps;
+  int set_seen = -1;
+
+  always @(posedge core_clk) begin
+    if (last_set >= 0) begin
+      if (set_seen >= 0 && last_set < set_seen - 512) begin
+        set_laps++;
+      end
+      set_seen = last_set;
+    end
+  end
+
+  function automatic int sets_so_far();
+    return set_laps * 1024 + set_seen;
+  endfunction
+
+  task automatic wait_set(int target);
+    while (sets_so_far() < target) begin
+      core_cycles(16);
+    end
+  endtask
+
+  int wrap_fails;
+  int wrap_aged;
+  int wrap_skipped;
+  int wrap_rewrites;
+  int wrap_dropped;
+  int wrap_passes;
+
+  function automatic void wrap_mark();
+    wrap_fails = count_fails;
+    wrap_aged = count_aged;
+    wrap_skipped = count_skipped;
+    wrap_rewrites = count_rewrites;
+    wrap_dropped = count_dropped_results;
+    wrap_passes = count_passes;
+  endfunction
+
+  function automatic void wrap_report(int from, int to);
+    $display("wrap: sets %0d to %0d: %0d passes, %0d fails (%0d aged, %0d skipped), %0d rewrites, %0d results dropped",
+             from, to, count_passes - wrap_passes, count_fails - wrap_fails, count_aged - wrap_aged,
+             count_skipped - wrap_skipped, count_rewrites - wrap_rewrites,
+             count_dropped_results - wrap_dropped);
+  endfunction
+
+  function automatic void wrap_faults(int permille);
+    fault_c1_permille = permille;
+    fault_skip_permille = permille / 2;
+    fault_crc_permille = permille / 3;
+    fault_repeat_permille = permille / 2;
+  endfunction
+
+  // Sustained workload past set 1,024 (+wrap_sets, at least 1,600 for the long form). Fails,
+  // skipped, aged and late results bunch around sets 256, 512, 768 and 1,024, where the set
+  // number's bits 8 and 9 change, and a write stop and a signal loss come just across 1,024.
+  bit reopen_sent [2];
+
+  task automatic run_set_wrap();
+    int last;
+    last = 1600;
+    void'($value$plusargs("wrap_sets=%d", last));
+    configure(4, 12, 8);
+    start_session(2);
+    read_distance = '{3, 3, 3, 3};
+    wrap_faults(4);
+
+    // A slot closed for a write error is opened again, so that new CQs keep coming
+    fork
+      forever begin
+        core_cycles(64);
+        for (int s = 0; s < 2; s++) begin
+          if (slot_state[s] == SLOT_CLOSED && open_allowed && !reopen_sent[s]) begin
+            command_queue.push_back(slot_command(BEAT_OPEN, s));
+            reopen_sent[s] = 1'b1;
+          end else if (slot_state[s] == SLOT_OPEN) begin
+            reopen_sent[s] = 1'b0;
+          end
+        end
+      end
+    join_none
+
+    for (int boundary = 256; boundary < last; boundary += 256) begin
+      wait_set(boundary - 14);
+      wrap_mark();
+      wrap_faults(40);
+
+      // Rewrites whose earliest set lies past the wrap, then entries that age across it while
+      // read-back runs 18 sets behind, then skipped entries when it returns to 3
+      if (boundary == 1024) begin
+        wait_set(boundary - 6);
+        read_distance = '{18, 18, 18, 18};
+        wait_set(boundary - 3);
+        write_stop_pulse(300.0 * core_period_ns, 1'b1);
+        wait_set(boundary + 3);
+        lose_signal(1, 300);
+        wait_set(boundary + 14);
+        read_distance = '{3, 3, 3, 3};
+      end
+      wait_set(boundary + 16);
+      wrap_faults(4);
+      wait_set(boundary + 24);
+      wrap_report(boundary - 14, boundary + 24);
+    end
+    wait_set(last);
+    wrap_faults(0);
+    drain(80);
+    $display("wrap: highest set %0d (set number %0d), %0d frames repeated, %0d write errors", sets_so_far(),
+             last_set, read_frames_repeated[0] + read_frames_repeated[1] + read_frames_repeated[2]
+             + read_frames_repeated[3], count_errors);
+  endtask
+
   task automatic run_read_return();
     start_session(2);
     read_distance = '{3, 3, 3, 3};
@@ -1513,6 +1625,7 @@
       "late": run_late();
       "stop_restart": run_stop_restart();
       "read_return": run_read_return();
+      "set_wrap": run_set_wrap();
       default: bench_fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
--- a/tb/cqp_tb_pkg.sv
+++ b/tb/cqp_tb_pkg.sv
@@ -184,6 +184,7 @@
   int read_frames_played [PARTS];
   int read_frames_skipped [PARTS];
   int read_results [PARTS];
+  int read_frames_repeated [PARTS];
   real signal_loss_delay_ns [PARTS];
 
   // Read group return: a frame started at the first rclk edge that sees st_rclk_up high
@@ -202,6 +203,7 @@
   int fault_crc_permille;
   int fault_skip_permille;
   int fault_corrupt_set_permille;
+  int fault_repeat_permille;
   bit fail_always [logic [15:0]];
   int failing_channel = -1;
   int fail_set_number = -1;
@@ -608,6 +610,7 @@
         slot_error[s] = 1'b0;
         slot_opened_ns[s] = ev.time_ns;
         fetch_order.push_back(s);
+        forget_generation(s, slot_gen[s], 1'b0);
         foreach (cqs[id]) begin
           if (int'(id[15:13]) == s && slot_gen[s] >= 0 && int'(id[12:9]) == slot_gen[s]) begin
             bench_fail($sformatf("slot %0d reopened with generation %0d while CQ %s is known",
@@ -629,6 +632,25 @@
         end
         drop_slot_cqs(s);
       end
+    end
+  endfunction
+
+  // A generation number comes back after 16 opens of a slot. CQs of the old one that ended
+  // are forgotten then, and verified ones already at their release, to keep the model small.
+  function automatic void forget_generation(int s, int gen, bit verified_only);
+    logic [15:0] ended [$];
+    if (gen < 0) begin
+      return;
+    end
+    foreach (cqs[id]) begin
+      if (int'(id[15:13]) == s && int'(id[12:9]) == gen
+          && (cqs[id].state == CQ_VERIFIED
+              || !verified_only && cqs[id].state inside {CQ_ERROR, CQ_DROPPED})) begin
+        ended.push_back(id);
+      end
+    end
+    foreach (ended[i]) begin
+      cqs.delete(ended[i]);
     end
   endfunction
 
@@ -945,6 +967,7 @@
       end
     end
     written_time[int'(set)] = ev.time_ns;
+    written_time.delete(int'(set + 10'd512));
     last_set = int'(set);
     if (trace) begin
       string line;
@@ -1026,9 +1049,13 @@
     replay_sets = 3;
   endfunction
 
+  // Fails taken just ahead of a data set's last pass hold its release up, one fail a cycle
+  real last_fail_ns = -1.0e9;
+
   function automatic void entry_failed(int channel, entry_t e, real when_ns, bit time_known);
     cq_record r;
     count_fails++;
+    last_fail_ns = when_ns;
     if (!cqs.exists(e.id)) begin
       bench_fail($sformatf("model: log entry %s unknown", id_text(e.id)));
       return;
@@ -1108,7 +1135,7 @@
       slot_verified[s][index] = 1'b1;
       slot_verified_count[s]++;
       if (slot_verified_count[s] == CQS_PER_SET) begin
-        slot_release_due[s] = when_ns + 600.0;
+        slot_release_due[s] = when_ns + (when_ns - last_fail_ns < 2000.0 ? 20000.0 : 600.0);
         slot_full_ns[s] = when_ns - RESULT_LATENCY_NS;
       end
     end
@@ -1214,6 +1241,7 @@
       bench_note($sformatf("slot %0d released %0.1f ns after its last pass was sampled", s, latency));
     end
     purge_pending();
+    forget_generation(s, ev.gen, 1'b1);
     slot_state[s] = SLOT_FREE;
     slot_changed_ns[s] = ev.time_ns;
     slot_release_due[s] = 0.0;
--- a/tb/cqp_tb_read_phy.sv
+++ b/tb/cqp_tb_read_phy.sv
@@ -259,6 +259,12 @@
       bench_fail($sformatf("case %s: group %0d has no frame to start at the first rclk edge with st_rclk_up high (tape %0d, next %0d, position %0d)",
                            return_case, GROUP, tape[0].size(), read_index, write_position));
     end else if (!frame_busy && !(return_hold[GROUP] && holding()) && frame_ready()) begin
+      // A repeated frame reads back the previous set once more, late
+      if (!first && read_index > 0 && fault_repeat_permille > 0
+          && $urandom_range(999) < fault_repeat_permille) begin
+        read_index--;
+        read_frames_repeated[GROUP]++;
+      end
       for (int k = 0; k < PART_CHANNELS; k++) begin
         load_frame(k, tape[GROUP * PART_CHANNELS + k][read_index], first);
         return_due[k] = first;
