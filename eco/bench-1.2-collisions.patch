diff --git a/tb/cqp_tb.sv b/tb/cqp_tb.sv
index 71a0196..2048ce1 100644
--- a/tb/cqp_tb.sv
+++ b/tb/cqp_tb.sv
@@ -184,6 +184,7 @@ module cqp_tb;
 
   always @(posedge core_clk) begin
     model_tick();
+    model_open_status(st_open);
     if (checks_on) begin
       // Core reset and ig_ready
       if (!rst_n && ig_ready && reset_settled) begin
@@ -1561,6 +1562,123 @@ module cqp_tb;
              + read_frames_repeated[3], count_errors);
   endtask
 
+  // A result of the read PHY that the model has not taken yet
+  function automatic bit result_posted(logic [15:0] id, int attempt);
+    foreach (events[i]) begin
+      if (events[i].kind == EV_RESULT && header_id(events[i].header) == id
+          && header_attempt(events[i].header) == attempt) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // A write error closes the slot and an open of it waits for the old generation. While it
+  // waits, a third failure of the old generation is dropped with no write error, a close
+  // changes nothing and a second open joins the waiting one.
+  task automatic run_reopen_wait();
+    logic [15:0] first_victim;
+    logic [15:0] second_victim;
+    logic [3:0] old_gen;
+    int limit;
+
+    configure(4, 1, 8);
+    start_session(0);
+    close_on_error = 1'b1;
+    read_distance = '{2, 2, 2, 2};
+    command_queue.push_back(slot_command(BEAT_OPEN, ERROR_SLOT));
+    while (slot_gen[ERROR_SLOT] < 0) begin
+      core_cycles(16);
+    end
+
+    // Two victims on channel 0 in consecutive sets, so that the second one's third attempt
+    // is on tape when the first one's write error closes the slot
+    old_gen = 4'(slot_gen[ERROR_SLOT]);
+    first_victim = {3'(ERROR_SLOT), old_gen, 9'd64};
+    second_victim = first_victim + 16'd16;
+    fail_always[first_victim] = 1'b1;
+    fail_always[second_victim] = 1'b1;
+    limit = u_write_phy.counted_sets + 24;
+
+    // Write error, close by the buffer manager, then the open
+    while (!(st_err_valid && st_err_id == first_victim)) begin
+      @(posedge core_clk);
+      if (u_write_phy.counted_sets > limit) begin
+        bench_fail($sformatf("case reopen_wait: no write error for %s", id_text(first_victim)));
+        return;
+      end
+    end
+    while (st_open[ERROR_SLOT]) begin
+      @(posedge core_clk);
+      if (u_write_phy.counted_sets > limit) begin
+        bench_fail($sformatf("case reopen_wait: slot %0d not closed after the write error", ERROR_SLOT));
+        return;
+      end
+    end
+    command_queue.push_back(slot_command(BEAT_OPEN, ERROR_SLOT));
+
+    // Third failure of the second victim while the open waits
+    while (!result_posted(second_victim, 2)) begin
+      @(posedge core_clk);
+      if (st_open[ERROR_SLOT] || u_write_phy.counted_sets > limit) begin
+        bench_fail($sformatf("case reopen_wait: no third failure of %s while the open of slot %0d waited",
+                             id_text(second_victim), ERROR_SLOT));
+        return;
+      end
+    end
+    repeat (40) begin
+      @(posedge core_clk);
+      if (st_err_valid && st_err_id == second_victim) begin
+        bench_fail($sformatf("case reopen_wait: write error for %s, whose slot %0d is not open",
+                             id_text(second_victim), ERROR_SLOT));
+      end
+    end
+
+    // Close and open while the open still waits
+    command_queue.push_back(slot_command(BEAT_CLOSE, ERROR_SLOT));
+    command_queue.push_back(slot_command(BEAT_OPEN, ERROR_SLOT));
+    while (command_queue.size() > 0) begin
+      @(posedge core_clk);
+    end
+    core_cycles(4);
+    if (st_open[ERROR_SLOT]) begin
+      bench_fail($sformatf("case reopen_wait: slot %0d open before the close and the open were taken",
+                           ERROR_SLOT));
+    end
+
+    // The open is carried out once: st_open rises and stays, and new CQs come from the next
+    // generation
+    while (!st_open[ERROR_SLOT]) begin
+      @(posedge core_clk);
+      if (u_write_phy.counted_sets > limit) begin
+        bench_fail($sformatf("case reopen_wait: waiting open of slot %0d never carried out", ERROR_SLOT));
+        return;
+      end
+    end
+    limit = u_write_phy.counted_sets + 4;
+    while (u_write_phy.counted_sets < limit) begin
+      @(posedge core_clk);
+      if (!st_open[ERROR_SLOT]) begin
+        bench_fail($sformatf("case reopen_wait: slot %0d closed after its open was carried out", ERROR_SLOT));
+        break;
+      end
+      for (int h = 0; h < 2; h++) begin
+        logic [15:0] id;
+        id = h == 0 ? fr_id0 : fr_id1;
+        if (fr_valid && fr_full[h] && id[15:13] == 3'(ERROR_SLOT) && id[12:9] != old_gen + 4'd1) begin
+          bench_fail($sformatf("case reopen_wait: new CQ %s fetched, expected generation %0d", id_text(id),
+                               old_gen + 4'd1));
+        end
+      end
+    end
+    if (slot_next[ERROR_SLOT] == 0) begin
+      bench_fail($sformatf("case reopen_wait: no new CQ of slot %0d placed after the open", ERROR_SLOT));
+    end
+    fail_always.delete();
+    close_all();
+    drain(8);
+  endtask
+
   task automatic run_read_return();
     start_session(2);
     read_distance = '{3, 3, 3, 3};
@@ -1614,7 +1732,11 @@ module cqp_tb;
     case (test_name)
       "workload": run_workload();
       "rewrite": run_rewrite();
-      "errors": run_errors();
+      "errors": begin
+        run_errors();
+        core_reset(100.0, 0);
+        run_reopen_wait();
+      end
       "aging": run_aging();
       "bitmap": run_bitmap();
       "config": run_config();
@@ -1630,6 +1752,7 @@ module cqp_tb;
       "stop_restart": run_stop_restart();
       "read_return": run_read_return();
       "set_wrap": run_set_wrap();
+      "reopen_wait": run_reopen_wait();
       default: bench_fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
diff --git a/tb/cqp_tb_pkg.sv b/tb/cqp_tb_pkg.sv
index 18baec7..0221433 100644
--- a/tb/cqp_tb_pkg.sv
+++ b/tb/cqp_tb_pkg.sv
@@ -289,6 +289,10 @@ package cqp_tb_pkg;
   localparam real PLACE_MARGIN_NS = 800.0;
   localparam real DROP_WINDOW_NS = 400.0;
 
+  // A close reaches the slots 2 core cycles after its beat, or up to 34 later when it waits
+  // behind an open that clears its words. A third failure taken before then is still reported.
+  localparam real CLOSE_WINDOW_NS = 300.0;
+
   // Configuration as the block holds it
   int offset;
   int distance;
@@ -306,6 +310,9 @@ package cqp_tb_pkg;
   real slot_changed_ns [SLOTS];
   real slot_opened_ns [SLOTS];
   real slot_closed_ns [SLOTS];
+  int slot_closed_gen [SLOTS];
+  real slot_up_ns [SLOTS];
+  logic [SLOTS-1:0] open_seen;
   bit [CQS_PER_SET-1:0] slot_verified [SLOTS];
   bit [CQS_PER_SET-1:0] slot_maybe [SLOTS];
   int slot_verified_count [SLOTS];
@@ -363,6 +370,8 @@ package cqp_tb_pkg;
       slot_changed_ns[s] = $realtime;
       slot_opened_ns[s] = -1.0e9;
       slot_closed_ns[s] = -1.0e9;
+      slot_closed_gen[s] = -1;
+      slot_up_ns[s] = -1.0e9;
       slot_verified[s] = '0;
       slot_maybe[s] = '0;
       slot_verified_count[s] = 0;
@@ -433,6 +442,24 @@ package cqp_tb_pkg;
     return when_ns - slot_closed_ns[s] < (real'(distance) + 8.0) * 140.0 * wclk_period_ns;
   endfunction
 
+  // Rises of st_open, taken at every core_clk edge
+  function automatic void model_open_status(logic [SLOTS-1:0] open);
+    for (int s = 0; s < SLOTS; s++) begin
+      if (open[s] === 1'b1 && open_seen[s] !== 1'b1) begin
+        slot_up_ns[s] = $realtime;
+      end
+    end
+    open_seen = open;
+  endfunction
+
+  // An open of a closed slot waits until the old generation has resolved, and the slot is not
+  // open meanwhile. A command beat taken up to 2 cycles before the edge that shows st_open
+  // rise reaches the slots after the open is carried out.
+  function automatic bit open_waits(int s, real when_ns);
+    return slot_state[s] == SLOT_OPEN && slot_open_pending[s]
+           && !(slot_up_ns[s] > slot_opened_ns[s] && slot_up_ns[s] <= when_ns + 2.5 * core_period_ns);
+  endfunction
+
   // Events from the ports
   function automatic void model_config_beat(logic [63:0] beat);
     model_event ev;
@@ -596,7 +623,9 @@ package cqp_tb_pkg;
       endcase
     end else if (kind == BEAT_OPEN) begin
       slot_changed_ns[s] = ev.time_ns;
-      if (slot_state[s] == SLOT_OPEN) begin
+      if (open_waits(s, ev.time_ns)) begin
+        bench_note($sformatf("model: open of slot %0d joins the open that waits", s));
+      end else if (slot_state[s] == SLOT_OPEN) begin
         bench_note($sformatf("model: open of open slot %0d", s));
       end else begin
         slot_open_pending[s] = slot_state[s] == SLOT_CLOSED;
@@ -619,10 +648,13 @@ package cqp_tb_pkg;
         end
       end
     end else if (kind == BEAT_CLOSE) begin
-      if (slot_state[s] == SLOT_OPEN) begin
+      if (open_waits(s, ev.time_ns)) begin
+        bench_note($sformatf("model: close of slot %0d while its open waits changes nothing", s));
+      end else if (slot_state[s] == SLOT_OPEN) begin
         slot_state[s] = SLOT_CLOSED;
         slot_changed_ns[s] = ev.time_ns;
         slot_closed_ns[s] = ev.time_ns;
+        slot_closed_gen[s] = slot_gen[s];
         slot_release_due[s] = 0.0;
         foreach (fetch_order[i]) begin
           if (fetch_order[i] == s) begin
@@ -1253,9 +1285,31 @@ package cqp_tb_pkg;
     end
   endfunction
 
+  // A write error names a CQ of the open generation of an open slot, or of the generation
+  // that a close has just ended
+  function automatic bit error_live(int s, int gen, real when_ns);
+    if (slot_state[s] == SLOT_OPEN && !open_waits(s, when_ns) && (slot_gen[s] < 0 || slot_gen[s] == gen)) begin
+      return 1'b1;
+    end
+    return when_ns - slot_closed_ns[s] <= CLOSE_WINDOW_NS && (slot_closed_gen[s] < 0 || slot_closed_gen[s] == gen);
+  endfunction
+
   function automatic void process_error(model_event ev);
     cq_record r;
+    int s;
+    int gen;
     count_errors++;
+    s = int'(ev.id[15:13]);
+    gen = int'(ev.id[12:9]);
+    if (!error_live(s, gen, ev.time_ns)) begin
+      if (slot_state[s] == SLOT_OPEN && !open_waits(s, ev.time_ns)) begin
+        bench_fail($sformatf("write error for CQ %s of an old generation, slot %0d is open with generation %0d",
+                             id_text(ev.id), s, slot_gen[s]));
+      end else begin
+        bench_fail($sformatf("write error for CQ %s, slot %0d is not open", id_text(ev.id), s));
+      end
+      return;
+    end
     if (!cqs.exists(ev.id)) begin
       bench_fail($sformatf("write error for unknown CQ %s", id_text(ev.id)));
       return;
