diff --git a/tb/cqp_tb.sv b/tb/cqp_tb.sv
index ffdc6d0..44fd07a 100644
--- a/tb/cqp_tb.sv
+++ b/tb/cqp_tb.sv
@@ -553,6 +553,45 @@ module cqp_tb;
     end
   end
 
+  // After a core reset, a read group that no signal loss holds is back in service within 16 of
+  // its cycles of the rise of rst_n. A loss that rises first takes the return over.
+  bit reset_return_watch [PARTS];
+  real reset_return_ns;
+  int reset_returns_checked [PARTS];
+
+  always @(posedge dut_rst_n) begin
+    reset_return_ns = $realtime;
+    for (int p = 0; p < PARTS; p++) begin
+      reset_return_watch[p] = checks_on && !scan_mode && !sig_lost[p];
+    end
+  end
+
+  always @(negedge dut_rst_n or posedge scan_mode) begin
+    reset_return_watch = '{default: 1'b0};
+  end
+
+  for (genvar p = 0; p < PARTS; p++) begin : g_reset_return
+    always @(posedge sig_lost[p]) begin
+      reset_return_watch[p] = 1'b0;
+    end
+  end
+
+  function automatic void judge_reset_return(int p);
+    real limit_ns;
+    if (!reset_return_watch[p]) begin
+      return;
+    end
+    limit_ns = 16.0 * rclk_period_ns[p] + 3.0 * core_period_ns;
+    if (st_rclk_up[p] || $realtime - reset_return_ns > limit_ns) begin
+      reset_return_watch[p] = 1'b0;
+      reset_returns_checked[p]++;
+      if (!st_rclk_up[p] || $realtime - reset_return_ns > limit_ns) begin
+        bench_fail($sformatf("return: st_rclk_up[%0d] %s %0.1f ns after rst_n rose, expected within 16 rclk cycles (%0.1f ns)",
+                             p, st_rclk_up[p] ? "rose" : "still low", $realtime - reset_return_ns, limit_ns));
+      end
+    end
+  endfunction
+
   function automatic void judge_return(int p);
     int earliest;
     bit up;
@@ -692,6 +731,7 @@ module cqp_tb;
   always @(posedge core_clk) begin
     for (int p = 0; p < PARTS; p++) begin
       judge_return(p);
+      judge_reset_return(p);
     end
     for (int d = 0; d <= WRITE_DOMAIN; d++) begin
       judge_window(d);
@@ -862,6 +902,8 @@ module cqp_tb;
       $display("bench: read group %0d played %0d frames, %0d results, %0d frames skipped", p,
                read_frames_played[p], read_results[p], read_frames_skipped[p]);
     end
+    $display("bench: read group returns after a core reset judged: %0d %0d %0d %0d", reset_returns_checked[0],
+             reset_returns_checked[1], reset_returns_checked[2], reset_returns_checked[3]);
     $display("bench: release windows judged: write domain %0d (%0d sync marks), read groups %0d %0d %0d %0d; not judged %0d, %0d %0d %0d %0d",
              windows_checked[WRITE_DOMAIN], marks_checked, windows_checked[0], windows_checked[1],
              windows_checked[2], windows_checked[3], windows_skipped[WRITE_DOMAIN], windows_skipped[0],
diff --git a/tb/cqp_tb_pkg.sv b/tb/cqp_tb_pkg.sv
index 8a5bb3a..feb1a1f 100644
--- a/tb/cqp_tb_pkg.sv
+++ b/tb/cqp_tb_pkg.sv
@@ -333,6 +333,7 @@ package cqp_tb_pkg;
 
   // Sets
   real written_time [int];
+  int written_units [int];
   int last_set = -1;
   int replay_sets;
   int placed_since_restart;
@@ -385,6 +386,7 @@ package cqp_tb_pkg;
     end
     events.delete();
     written_time.delete();
+    written_units.delete();
     last_set = -1;
     replay_sets = 2;
     placed_since_restart = 0;
@@ -587,7 +589,8 @@ package cqp_tb_pkg;
   function automatic void check_due(real now);
     for (int s = 0; s < SLOTS; s++) begin
       if (slot_release_due[s] > 0.0 && now > slot_release_due[s] + PROCESS_DELAY_NS) begin
-        bench_fail($sformatf("%sslot %0d: all 512 CQs verified but no release", slot_return_tag(s), s));
+        bench_fail($sformatf("%sslot %0d: all 512 CQs verified but no release within %0.1f ns of the last pass (%0d fails of its partition ahead)",
+                             slot_return_tag(s), s, slot_bound_ns[s], slot_fails_ahead[s]));
         slot_release_due[s] = 0.0;
       end
     end
@@ -865,12 +868,14 @@ package cqp_tb_pkg;
     return count;
   endfunction
 
-  // An empty slot while an open slot still has CQs to fetch and units are free
+  // An empty slot while an open slot still has CQs to fetch and units are free. The units are
+  // taken as they stood when set - 2 counted as written, because a close since then may have
+  // dropped CQs that held the queue full at placement.
   function automatic void check_nothing_left(int channel, logic [9:0] set, real place_ns);
     for (int i = 0; i < pending[channel].size(); i++) begin
       return;
     end
-    if (outstanding_units() > 200) begin
+    if (written_units[int'(set - 10'd2)] > 200) begin
       return;
     end
     foreach (fetch_order[i]) begin
@@ -992,6 +997,10 @@ package cqp_tb_pkg;
         e.attempt = 2'(header_attempt(ev.frames[c]));
         e.id = header_id(ev.frames[c]);
         logs[c].push_back(e);
+        if (!cqs.exists(e.id)) begin
+          bench_fail($sformatf("model: ch %0d set %0d logs CQ %s, which ended earlier", c, set, id_text(e.id)));
+          continue;
+        end
         r = cqs[e.id];
         if (r.state == CQ_CUT) begin
           r.state = CQ_LOGGED;
@@ -1000,6 +1009,8 @@ package cqp_tb_pkg;
     end
     written_time[int'(set)] = ev.time_ns;
     written_time.delete(int'(set + 10'd512));
+    written_units[int'(set)] = outstanding_units();
+    written_units.delete(int'(set + 10'd512));
     last_set = int'(set);
     if (trace) begin
       string line;
@@ -1081,13 +1092,43 @@ package cqp_tb_pkg;
     replay_sets = 3;
   endfunction
 
-  // Fails taken just ahead of a data set's last pass hold its release up, one fail a cycle
-  real last_fail_ns = -1.0e9;
+  // Release bound. A fail holds the results of its partition for at most 7 core cycles (load,
+  // take after up to three other partitions, pop, new compare), and we allow 8. A partition
+  // holds at most 4 x LOG_DEPTH fails, so fails older than that many holds have been taken
+  // before the last pass of a data set.
+  localparam real RELEASE_BOUND_NS = 600.0;
+  localparam int FAIL_HOLD_CYCLES = 8;
+
+  real partition_fails [PARTS][$];
+  real slot_bound_ns [SLOTS];
+  int slot_fails_ahead [SLOTS];
+
+  function automatic real fail_window_ns();
+    return real'(PART_CHANNELS * LOG_DEPTH * FAIL_HOLD_CYCLES) * core_period_ns;
+  endfunction
+
+  function automatic void note_fail(int channel, real when_ns);
+    int part;
+    part = channel / PART_CHANNELS;
+    partition_fails[part].push_back(when_ns);
+    while (partition_fails[part][0] < when_ns - fail_window_ns()) begin
+      void'(partition_fails[part].pop_front());
+    end
+  endfunction
+
+  function automatic int fails_ahead(int channel, real when_ns);
+    int count;
+    count = 0;
+    foreach (partition_fails[channel / PART_CHANNELS][i]) begin
+      count += int'(partition_fails[channel / PART_CHANNELS][i] >= when_ns - fail_window_ns());
+    end
+    return count;
+  endfunction
 
   function automatic void entry_failed(int channel, entry_t e, real when_ns, bit time_known);
     cq_record r;
     count_fails++;
-    last_fail_ns = when_ns;
+    note_fail(channel, when_ns);
     if (!cqs.exists(e.id)) begin
       bench_fail($sformatf("model: log entry %s unknown", id_text(e.id)));
       return;
@@ -1124,6 +1165,12 @@ package cqp_tb_pkg;
     cq_record r;
     int s;
     count_unknown++;
+    note_fail(channel, when_ns);
+    if (!cqs.exists(e.id)) begin
+      bench_fail($sformatf("model: log entry %s of ch %0d set %0d resolved after its CQ ended", id_text(e.id),
+                           channel, e.set));
+      return;
+    end
     r = cqs[e.id];
     if (r.state != CQ_LOGGED) begin
       return;
@@ -1151,6 +1198,14 @@ package cqp_tb_pkg;
     int s;
     int index;
     count_passes++;
+
+    // A pass of a CQ that the model has already released and forgotten is a fault of the
+    // design, so it is counted here rather than followed into a missing record
+    if (!cqs.exists(e.id)) begin
+      bench_fail($sformatf("model: log entry %s of ch %0d set %0d passed after its CQ ended", id_text(e.id),
+                           channel, e.set));
+      return;
+    end
     r = cqs[e.id];
     if (r.state != CQ_LOGGED) begin
       return;
@@ -1167,7 +1222,9 @@ package cqp_tb_pkg;
       slot_verified[s][index] = 1'b1;
       slot_verified_count[s]++;
       if (slot_verified_count[s] == CQS_PER_SET) begin
-        slot_release_due[s] = when_ns + (when_ns - last_fail_ns < 2000.0 ? 20000.0 : 600.0);
+        slot_fails_ahead[s] = fails_ahead(channel, when_ns);
+        slot_bound_ns[s] = RELEASE_BOUND_NS + real'(slot_fails_ahead[s] * FAIL_HOLD_CYCLES) * core_period_ns;
+        slot_release_due[s] = when_ns + slot_bound_ns[s];
         slot_full_ns[s] = when_ns - RESULT_LATENCY_NS;
       end
     end
@@ -1270,7 +1327,8 @@ package cqp_tb_pkg;
       if (latency > release_latency_max_ns) begin
         release_latency_max_ns = latency;
       end
-      bench_note($sformatf("slot %0d released %0.1f ns after its last pass was sampled", s, latency));
+      bench_note($sformatf("slot %0d released %0.1f ns after its last pass was sampled, bound %0.1f ns with %0d fails of its partition ahead",
+                           s, latency, slot_bound_ns[s], slot_fails_ahead[s]));
     end
     purge_pending();
     forget_generation(s, ev.gen, 1'b1);
diff --git a/tb/cqp_unit_residency.sv b/tb/cqp_unit_residency.sv
index 5f95b23..6a9fed8 100644
--- a/tb/cqp_unit_residency.sv
+++ b/tb/cqp_unit_residency.sv
@@ -178,12 +178,50 @@ module cqp_unit_residency;
   int older_forwards;
   bit collision_at_read [int];
 
+  // Outstanding CQs of each slot by the bench's own takes and counted passes. The slots show
+  // a take or a count two edges after the edge that samples it.
+  typedef struct {
+    int edge_due;
+    int slot;
+    int change;
+  } resolution_t;
+
+  resolution_t book_changes [$];
+  int books [SLOTS];
+  bit books_judged [SLOTS] = '{default: 1'b1};
+  bit second_pass [SLOTS];
+
   always @(posedge clk) begin
     edge_count++;
     if (rst_n) begin
       operation_t op;
       bit have_word;
 
+      // Outstanding count against the books
+      while (book_changes.size() > 0 && book_changes[0].edge_due == edge_count) begin
+        resolution_t change;
+        change = book_changes.pop_front();
+        books[change.slot] += change.change;
+        if (books[change.slot] < 0 && books_judged[change.slot]) begin
+          books_judged[change.slot] = 1'b0;
+          if (second_pass[change.slot]) begin
+            $display("unit: slot %0d: the second pass resolved a CQ that was never taken, outstanding count not judged from here",
+                     change.slot);
+          end else begin
+            bench_fail($sformatf("slot %0d: the bench resolved more CQs than it took", change.slot));
+          end
+        end
+      end
+      for (int s = 0; s < SLOTS; s++) begin
+        if (books_judged[s] && int'(u_slots.outstanding[s]) != books[s]) begin
+          bench_fail($sformatf("slot %0d outstanding count %0d, expected %0d", s, u_slots.outstanding[s], books[s]));
+          books_judged[s] = 1'b0;
+        end
+      end
+      if (take_new) begin
+        book_changes.push_back('{edge_due: edge_count + 2, slot: int'(candidate_id.slot), change: 1});
+      end
+
       // Command taken at this edge
       if (command_valid && command_accept) begin
         last_command_edge = edge_count;
@@ -317,6 +355,9 @@ module cqp_unit_residency;
         if (slot_open[count.slot]) begin
           expected_count[count.slot] += count.new_bits;
         end
+        if (count.matched > 0) begin
+          book_changes.push_back('{edge_due: edge_count + 2, slot: count.slot, change: -count.matched});
+        end
         check_count_edge[count.slot] = edge_count + 1;
       end else if (event_valid) begin
         bench_fail("count event with no write before it");
@@ -603,7 +644,13 @@ module cqp_unit_residency;
     command(1'b0, SLOT, open_edge);
     step();
     show(1, pass_of(index, (gen + 1) % 16));
-    while (head_valid[1] || !slot_open[SLOT]) begin
+
+    // Placement takes the CQ as soon as the slot opens, well before its pass is counted
+    while (!slot_open[SLOT]) begin
+      step();
+    end
+    take(1);
+    while (head_valid[1]) begin
       step();
     end
     step(10);
@@ -624,25 +671,53 @@ module cqp_unit_residency;
     if (u_slots.verified[SLOT] != 10'd1) begin
       bench_fail($sformatf("count %0d after the first pass, expected 1", u_slots.verified[SLOT]));
     end
+  endtask
+
+  // A pass granted after its slot closed sets no bit but still resolves its CQ, so that the
+  // slot drains and the open after it is carried out
+  task automatic case_pass_after_close();
+    int gen;
+    int open_edge;
+    logic [15:0] word_before;
+    gen = int'(slot_gen[SLOT]);
     take(1);
+    word_before = bitmap_word(SLOT * SLOT_WORDS);
+    close_slot(SLOT);
+    show(2, pass_of(1, gen));
+    wait_heads();
+    $display("unit: pass after the close: granted at edge %0d, outstanding count %0d", last_grant_edge[2],
+             u_slots.outstanding[SLOT]);
+    if (bitmap_word(SLOT * SLOT_WORDS) !== word_before) begin
+      bench_fail($sformatf("pass after the close wrote word 0 as %h, was %h", bitmap_word(SLOT * SLOT_WORDS),
+                           word_before));
+    end
+    command(1'b0, SLOT, open_edge);
+    while (!slot_open[SLOT] && edge_count < open_edge + 200) begin
+      step();
+    end
+    if (!slot_open[SLOT]) begin
+      bench_fail("open after the pass of a closed slot not carried out within 200 cycles");
+    end
+    step(6);
   endtask
 
-  // A second pass of the CQ that completes the data set, one cycle behind it
+  // A second pass of the CQ that completes the data set, one cycle behind it. The partitions
+  // never send one, because each placement of a CQ has one log entry and a verified CQ is not
+  // placed again. The slots count it as one more resolution, so this case must stay the last.
   task automatic case_duplicate_at_full_count();
-    int taken;
     int gen;
     int releases_before;
-    close_slot(SLOT);
-    open_slot(SLOT, taken);
     gen = int'(slot_gen[SLOT]);
     take(CQS_PER_SET);
     fill(0, CQS_PER_SET - 2, gen);
     releases_before = releases;
     show(0, pass_of(CQS_PER_SET - 1, gen));
     step();
+    second_pass[SLOT] = 1'b1;
     show(1, pass_of(CQS_PER_SET - 1, gen));
     wait_heads();
     step(10);
+    $display("unit: duplicate pass at full count: outstanding count %0d after the second pass", u_slots.outstanding[SLOT]);
     $display("unit: duplicate pass at full count: passes granted at edges %0d and %0d, count %0d, %0d releases",
              last_grant_edge[0], last_grant_edge[1], u_slots.verified[SLOT], releases - releases_before);
     if (last_grant_edge[1] != last_grant_edge[0] + 1) begin
@@ -671,6 +746,7 @@ module cqp_unit_residency;
       1: case_close_behind_last_pass();
       2: case_pass_during_clears();
       3: case_first_pass_after_open();
+      4: case_pass_after_close();
       default: case_duplicate_at_full_count();
     endcase
     $display("unit: case %s: %0d errors", name, errors - errors_before);
@@ -693,7 +769,8 @@ module cqp_unit_residency;
     run_case("close behind the last pass", 1);
     run_case("pass during the clears", 2);
     run_case("first pass after an open", 3);
-    run_case("duplicate pass at full count", 4);
+    run_case("pass after the close", 4);
+    run_case("duplicate pass at full count", 5);
     step(20);
     $display("unit: %0d forwards from one ahead, %0d from two ahead, %0d releases", younger_forwards,
              older_forwards, releases);
