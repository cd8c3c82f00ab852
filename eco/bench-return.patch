diff --git a/tb/bench.mk b/tb/bench.mk
index d31a5f5..7dd1729 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -2,7 +2,7 @@
 
 BENCH_DIR := $(BUILD)/bench
 BENCH_THREADS ?= 4
-BENCH_RUNS := workload rewrite errors aging bitmap config reset_core reset_write reset_read tape_stop late stop_restart
+BENCH_RUNS := workload rewrite errors aging bitmap config reset_core reset_write reset_read tape_stop late stop_restart read_return
 BENCH_SEED ?= 1
 BENCH_PERIOD_NS := 7.14
 PDK_ROOT ?= /opt/pdk
diff --git a/tb/cqp_tb.sv b/tb/cqp_tb.sv
index 9321f05..b4b055b 100644
--- a/tb/cqp_tb.sv
+++ b/tb/cqp_tb.sv
@@ -294,6 +294,8 @@ module cqp_tb;
   real core_edge_ns [HISTORY];
   int wclk_edges;
   real wclk_edge_ns [HISTORY];
+  int rclk_edges [PARTS];
+  real rclk_edge_ns [PARTS][HISTORY];
 
   bit window_armed [PARTS + 1];
   bit window_down [PARTS + 1];
@@ -340,6 +342,56 @@ module cqp_tb;
     return core_edge_ns[index % HISTORY];
   endfunction
 
+  // Index of the first core_clk edge at or, when strict, after the given time
+  function automatic int core_edge_from(real when_ns, bit strict);
+    int first;
+    if (when_ns > 1.0e17) begin
+      return 1 << 29;
+    end
+    first = core_edges + 1;
+    for (int i = core_edges; i > 0 && i > core_edges - HISTORY + 1; i--) begin
+      if (strict ? core_edge_ns[i % HISTORY] <= when_ns + 0.001 : core_edge_ns[i % HISTORY] < when_ns - 0.001) begin
+        break;
+      end
+      first = i;
+    end
+    return first;
+  endfunction
+
+  // Time of the nth rclk edge of a group at or, when strict, after the given time
+  function automatic real rclk_edge_from(int group, real when_ns, int n, bit strict);
+    int first;
+    if (when_ns > 1.0e17) begin
+      return 1.0e18;
+    end
+    first = rclk_edges[group] + 1;
+    for (int i = rclk_edges[group]; i > 0 && i > rclk_edges[group] - HISTORY + 1; i--) begin
+      real edge_ns;
+      edge_ns = rclk_edge_ns[group][i % HISTORY];
+      if (strict ? edge_ns <= when_ns + 0.001 : edge_ns < when_ns - 0.001) begin
+        break;
+      end
+      first = i;
+    end
+    if (first + n - 1 > rclk_edges[group]) begin
+      return 1.0e18;
+    end
+    return rclk_edge_ns[group][(first + n - 1) % HISTORY];
+  endfunction
+
+  // st_rclk_up[p] is launched high at the 4th core_clk edge after the read group's flag rises
+  // (5th if a synchronizer flop misses), and the flag rises at the 3rd rclk edge after the
+  // release (4th), given here by its earliest and latest core edge
+  function automatic int read_up_edge(int group, int release_edge, bit late);
+    real flag_ns;
+    flag_ns = rclk_edge_from(group, core_edge_time(release_edge), late ? 4 : 3, late);
+    return core_edge_from(flag_ns, late) + (late ? 4 : 3);
+  endfunction
+
+  function automatic int max_edge(int a, int b);
+    return a > b ? a : b;
+  endfunction
+
   // wclk edges later than the given time, up to the last one recorded
   function automatic int wclk_edges_after(real when_ns);
     int count;
@@ -388,8 +440,18 @@ module cqp_tb;
   endfunction
 
   for (genvar p = 0; p < PARTS; p++) begin : g_window
-    always @(posedge sig_lost[p]) stop_rose(p);
-    always @(negedge sig_lost[p]) stop_fell(p);
+    always @(posedge sig_lost[p]) begin
+      stop_rose(p);
+      return_stop_rose(p);
+    end
+    always @(negedge sig_lost[p]) begin
+      stop_fell(p);
+      return_stop_fell(p);
+    end
+    always @(posedge rclk[p]) begin
+      rclk_edges[p]++;
+      rclk_edge_ns[p][rclk_edges[p] % HISTORY] = $realtime;
+    end
   end
 
   always @(posedge dut_write_stop) stop_rose(WRITE_DOMAIN);
@@ -401,6 +463,119 @@ module cqp_tb;
     end
   end
 
+  always @(posedge scan_mode) begin
+    scan_on = 1'b1;
+  end
+
+  // A sig_lost bit still high when scan mode ends acts from then on as if it had just risen
+  always @(negedge scan_mode) begin
+    scan_on = 1'b0;
+    scan_end_ns = $realtime;
+    if (!dut_rst_n) begin
+      return_reset_fell();
+    end
+    for (int p = 0; p < PARTS; p++) begin
+      if (sig_lost[p] && dut_rst_n) begin
+        stop_rose(p);
+        return_stop_rose(p);
+      end
+    end
+  end
+
+  //--------------------------------------------------------------------------
+  // Earliest return of every read group
+  //--------------------------------------------------------------------------
+
+  // Every return of a read group, after a loss or a core reset, is held to the earliest edge
+  // of its window, also where the window itself is not judged. The release is bounded by the
+  // flush from the latest loss that found the flag clear (10th edge after its rise), by the
+  // 3rd edge after sig_lost falls, and after a core reset by the 5th edge after rst_n rises.
+  bit return_watch [PARTS];
+  bit return_held [PARTS];
+  int release_min [PARTS];
+  int release_max [PARTS];
+  bit up_before [PARTS];
+  int returns_checked [PARTS];
+
+  function automatic void return_stop_rose(int p);
+    int first;
+    if (scan_mode) begin
+      return;
+    end
+    first = next_core_edge();
+    if (!return_watch[p] || first > release_max[p]) begin
+      release_min[p] = first + 9;
+    end
+    release_max[p] = max_edge(release_max[p], first + 13);
+    return_watch[p] = 1'b1;
+    return_held[p] = 1'b1;
+  endfunction
+
+  function automatic void return_stop_fell(int p);
+    int first;
+    if (!return_watch[p]) begin
+      return;
+    end
+    first = next_core_edge();
+    release_min[p] = max_edge(release_min[p], first + 2);
+    release_max[p] = max_edge(release_max[p], first + 6);
+    return_held[p] = !dut_rst_n;
+  endfunction
+
+  function automatic void return_reset_fell();
+    for (int p = 0; p < PARTS; p++) begin
+      return_watch[p] = 1'b1;
+      return_held[p] = 1'b1;
+      release_max[p] = 1 << 29;
+    end
+  endfunction
+
+  always @(negedge dut_rst_n) begin
+    if (!scan_mode) begin
+      return_reset_fell();
+    end
+  end
+
+  always @(posedge dut_rst_n) begin
+    for (int p = 0; p < PARTS; p++) begin
+      if (!scan_mode) begin
+        release_min[p] = next_core_edge() + 4;
+        release_max[p] = release_min[p] + 2;
+        return_held[p] = sig_lost[p];
+      end
+    end
+  end
+
+  always @(posedge scan_mode) begin
+    for (int p = 0; p < PARTS; p++) begin
+      return_watch[p] = 1'b0;
+    end
+  end
+
+  function automatic void judge_return(int p);
+    int earliest;
+    bit up;
+    up = st_rclk_up[p];
+    if (up && !up_before[p] && return_watch[p] && checks_on && !scan_mode) begin
+      earliest = read_up_edge(p, release_min[p], 1'b0);
+      if (return_held[p]) begin
+        bench_fail($sformatf("return: st_rclk_up[%0d] rose while sig_lost[%0d] or rst_n still holds the read group in reset",
+                             p, p));
+      end else begin
+        return_watch[p] = 1'b0;
+        returns_checked[p]++;
+        if (!window_armed[p] && core_edges < earliest && earliest >= 1 << 28) begin
+          bench_fail($sformatf("return: st_rclk_up[%0d] rose %0d core cycles after the earliest release, before the 3rd rclk edge after it",
+                               p, core_edges - release_min[p]));
+        end else if (!window_armed[p] && core_edges < earliest) begin
+          bench_fail($sformatf("return: st_rclk_up[%0d] rose %0d core cycles after the earliest release, expected no earlier than %0d (4 core edges after the 3rd rclk edge)",
+                               p, core_edges - release_min[p], earliest - release_min[p]));
+        end
+      end
+    end
+    up_before[p] = up;
+  endfunction
+
   // Sampled at an edge, a status output shows what the previous edge launched
   function automatic void judge_window(int domain);
     int from_rise;
@@ -435,6 +610,10 @@ module cqp_tb;
       return;
     end
     from_fall = core_edges - window_fall[domain] + 1;
+    if (domain != WRITE_DOMAIN) begin
+      judge_read_rise(domain, up, from_rise, from_fall);
+      return;
+    end
     late = from_rise > up_after_rise(domain) + 1 && from_fall > UP_AFTER_FALL + 1;
     if (up) begin
       if (from_rise < up_after_rise(domain) || from_fall < UP_AFTER_FALL || late) begin
@@ -451,6 +630,37 @@ module cqp_tb;
     end
   endfunction
 
+  // The read group's rise comes after its flag, or at release 1.0's edges if those are later
+  function automatic void judge_read_rise(int p, bit up, int from_rise, int from_fall);
+    int release_early;
+    int release_late;
+    int early;
+    int late;
+    release_early = max_edge(window_rise[p] + 9, window_fall[p] + 2);
+    release_late = max_edge(window_rise[p] + 10, window_fall[p] + 3);
+    early = max_edge(read_up_edge(p, release_early, 1'b0),
+                     max_edge(window_rise[p] + up_after_rise(p) - 1, window_fall[p] + UP_AFTER_FALL - 1));
+    late = max_edge(read_up_edge(p, release_late, 1'b1),
+                    max_edge(window_rise[p] + up_after_rise(p), window_fall[p] + UP_AFTER_FALL));
+    if (up) begin
+      if (core_edges < early && early >= 1 << 28) begin
+        bench_fail($sformatf("return: %s rose %0d core cycles after its stop fell and %0d after it rose, before the 3rd rclk edge after the release",
+                             service_name(p), from_fall, from_rise));
+      end else if (core_edges < early || core_edges > late) begin
+        bench_fail($sformatf("return: %s rose %0d core cycles after its stop fell and %0d after it rose, expected %0d to %0d after the fall (4 or 5 core edges after the 3rd or 4th rclk edge after the release)",
+                             service_name(p), from_fall, from_rise, early - window_fall[p] + 1,
+                             late - window_fall[p] + 1));
+      end
+      window_armed[p] = 1'b0;
+      windows_checked[p]++;
+    end else if (core_edges >= late) begin
+      bench_fail($sformatf("return: %s still low at the %0dth core edge after its stop fell, the last edge of its window",
+                           service_name(p), from_fall));
+      window_armed[p] = 1'b0;
+      windows_checked[p]++;
+    end
+  endfunction
+
   // The first sync mark leaves on the fourth or fifth wclk edge after the core edge that clears
   // the stop flag, which is the 11th or 12th after the rise or the 3rd or 4th after the fall
   function automatic void judge_mark();
@@ -479,6 +689,9 @@ module cqp_tb;
   endfunction
 
   always @(posedge core_clk) begin
+    for (int p = 0; p < PARTS; p++) begin
+      judge_return(p);
+    end
     for (int d = 0; d <= WRITE_DOMAIN; d++) begin
       judge_window(d);
     end
@@ -653,6 +866,7 @@ module cqp_tb;
              windows_checked[2], windows_checked[3], windows_skipped[WRITE_DOMAIN], windows_skipped[0],
              windows_skipped[1], windows_skipped[2], windows_skipped[3]);
     $display("FIGURE cycles %0d", u_buffer_manager.cycle);
+    $display("bench: %0d errors, %0d of them in the return checks of the read groups", errors, return_errors);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1037,6 +1251,222 @@ module cqp_tb;
     drain(80);
   endtask
 
+  // Returns of the read groups, each case named; every return frame has one sync symbol
+  int case_started [PARTS];
+  int case_judged [PARTS];
+  int case_failing [PARTS];
+
+  task automatic begin_case(string name);
+    return_case = name;
+    bench_note($sformatf("case %s", name));
+    for (int p = 0; p < PARTS; p++) begin
+      case_started[p] = return_started[p];
+      case_judged[p] = return_judged[p];
+      case_failing[p] = return_failing[p];
+      return_fail_channel[p] = -1;
+    end
+  endtask
+
+  // Each group must have started its first frame at every return and had results judged
+  task automatic end_case(int returns);
+    for (int p = 0; p < PARTS; p++) begin
+      int started;
+      int judged;
+      started = return_started[p] - case_started[p];
+      judged = return_judged[p] - case_judged[p];
+      $display("case %s: group %0d: %0d first frames started at the first rclk edge with st_rclk_up high, %0d results judged exactly, %0d of them with a high C1 count",
+               return_case, p, started, judged, return_failing[p] - case_failing[p]);
+      if (started < returns || judged == 0) begin
+        bench_fail($sformatf("case %s: group %0d started %0d first frames and had %0d results judged, expected %0d returns",
+                             return_case, p, started, judged, returns));
+      end
+    end
+  endtask
+
+  function automatic void set_rclk(real period);
+    for (int p = 0; p < PARTS; p++) begin
+      rclk_period_ns[p] = period;
+    end
+  endfunction
+
+  // sig_lost with the clock running, falling at a given fraction of an rclk cycle after an edge
+  task automatic lost_until_phase(int p, int cycles, real phase);
+    sig_lost_extra[p] = 1'b1;
+    core_cycles(cycles);
+    @(posedge rclk[p]);
+    #(phase * rclk_period_ns[p] * 1.0ns);
+    sig_lost_extra[p] = 1'b0;
+  endtask
+
+  task automatic group_return(int p, int round, bit clock_stops);
+    return_fail_channel[p] = round % 2 == 1 ? (round + p) % PART_CHANNELS : -1;
+    if (clock_stops) begin
+      lose_signal(p, 300);
+    end else begin
+      lost_until_phase(p, 300, real'(4 * round + p) / 16.0);
+    end
+  endtask
+
+  // Each round starts the loss before the next frame is due, so the PHY holds that frame and
+  // starts it at the first rclk edge that sees st_rclk_up high
+  task automatic case_return(string name, real period);
+    begin_case(name);
+    set_rclk(period);
+    wait_sets(2);
+    for (int round = 0; round < 5; round++) begin
+      wait_position(SET_CYCLES / 2 - 30);
+      fork
+        group_return(0, round, round == 4);
+        group_return(1, round, round == 4);
+        group_return(2, round, round == 4);
+        group_return(3, round, round == 4);
+      join
+      wait_sets(2);
+    end
+    end_case(5);
+  endtask
+
+  // The second loss rises after the 5th core edge after the first one falls, which is after
+  // the latest release and before the earliest rise of st_rclk_up in either release
+  task automatic group_loss_in_release(int p);
+    lost_until_phase(p, 300, real'(p) / 4.0);
+    core_cycles(5);
+    #(1.0ns);
+    if (st_rclk_up[p]) begin
+      bench_fail($sformatf("case loss_in_release: st_rclk_up[%0d] already high at the second loss", p));
+    end
+    sig_lost_extra[p] = 1'b1;
+    core_cycles(200);
+    sig_lost_extra[p] = 1'b0;
+  endtask
+
+  task automatic case_loss_in_release();
+    begin_case("loss_in_release");
+    for (int round = 0; round < 2; round++) begin
+      set_rclk(round == 0 ? 50.0 : 22.72);
+      wait_sets(1);
+      wait_position(SET_CYCLES / 2 - 30);
+      fork
+        group_loss_in_release(0);
+        group_loss_in_release(1);
+        group_loss_in_release(2);
+        group_loss_in_release(3);
+      join
+      wait_sets(2);
+    end
+    end_case(2);
+  endtask
+
+  // A new loss 0 to 3 core cycles after the edge that shows st_rclk_up high
+  task automatic group_stop_after_return(int p);
+    lost_until_phase(p, 300, 0.3);
+    while (!st_rclk_up[p]) begin
+      @(posedge core_clk);
+    end
+    core_cycles(p);
+    #(1.0ns);
+    lost_until_phase(p, 300, real'(p) / 4.0 + 0.1);
+  endtask
+
+  task automatic case_stop_after_return();
+    begin_case("stop_after_return");
+    for (int round = 0; round < 2; round++) begin
+      set_rclk(round == 0 ? 22.72 : 50.0);
+      wait_sets(1);
+      wait_position(SET_CYCLES / 2 - 30);
+      fork
+        group_stop_after_return(0);
+        group_stop_after_return(1);
+        group_stop_after_return(2);
+        group_stop_after_return(3);
+      join
+      wait_sets(2);
+    end
+    end_case(2);
+  endtask
+
+  task automatic all_fall_at_phase(real offset);
+    fork
+      lost_until_phase(0, 0, offset);
+      lost_until_phase(1, 0, offset + 0.25);
+      lost_until_phase(2, 0, offset + 0.5);
+      lost_until_phase(3, 0, offset + 0.75);
+    join
+  endtask
+
+  // rst_n during a read stop: once with sig_lost held past the reset until sets of the new
+  // session are logged, once with sig_lost falling while rst_n is low
+  task automatic case_reset_in_stop();
+    begin_case("reset_in_stop");
+    set_rclk(50.0);
+    wait_sets(1);
+    wait_position(SET_CYCLES / 2 - 30);
+    sig_lost_extra = '1;
+    core_cycles(100);
+    reset_mid_cycle = 1'b0;
+    core_reset(200.0, 2);
+    wait_sets(5);
+
+    // After a loss of several sets the PHY plays the frame 3 sets behind, due at mid-set
+    wait_position(SET_CYCLES / 2 + 10);
+    all_fall_at_phase(0.1);
+    wait_sets(2);
+
+    // Where the write domain restarts is not known here, so no frame is held for this return
+    return_hold = '{1'b0, 1'b0, 1'b0, 1'b0};
+    wait_position(SET_CYCLES / 2 - 30);
+    sig_lost_extra = '1;
+    core_cycles(100);
+    fork
+      core_reset(300.0, 2);
+      begin
+        #(150.0ns);
+        sig_lost_extra = '0;
+      end
+    join
+    wait_sets(5);
+    return_hold = '{1'b1, 1'b1, 1'b1, 1'b1};
+    end_case(1);
+  endtask
+
+  // sig_lost raised in scan mode changes nothing, and acts as just raised when scan mode ends
+  task automatic case_scan_loss();
+    begin_case("scan_loss");
+    set_rclk(22.72);
+    wait_sets(1);
+    wait_position(SET_CYCLES / 2 - 30);
+    scan_mode = 1'b1;
+    core_cycles(4);
+    scan_check = 1'b1;
+    sig_lost_extra = '1;
+    core_cycles(60);
+    scan_check = 1'b0;
+    #(1.3ns);
+    scan_mode = 1'b0;
+    core_cycles(250);
+    all_fall_at_phase(0.6);
+    wait_sets(2);
+    end_case(1);
+  endtask
+
+  task automatic run_read_return();
+    start_session(2);
+    read_distance = '{3, 3, 3, 3};
+    wait_sets(4);
+    return_hold = '{1'b1, 1'b1, 1'b1, 1'b1};
+    case_return("return_44mhz", 22.72);
+    case_return("return_20mhz", 50.0);
+    case_loss_in_release();
+    case_stop_after_return();
+    case_reset_in_stop();
+    case_scan_loss();
+    return_case = "";
+    set_rclk(22.72);
+    drain(80);
+    $display("bench: read group returns checked at their earliest edge: %0d %0d %0d %0d",
+             returns_checked[0], returns_checked[1], returns_checked[2], returns_checked[3]);
+  endtask
+
   //--------------------------------------------------------------------------
   // Main sequence and watchdog
   //--------------------------------------------------------------------------
@@ -1082,6 +1512,7 @@ module cqp_tb;
       "tape_stop": run_tape_stop();
       "late": run_late();
       "stop_restart": run_stop_restart();
+      "read_return": run_read_return();
       default: bench_fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
@@ -1094,6 +1525,7 @@ module cqp_tb;
     #(limit_ns * 1.0ns);
     bench_fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, limit_ns));
     model_final_checks();
+    $display("bench: %0d errors, %0d of them in the return checks of the read groups", errors, return_errors);
     $display("BENCH FAIL: watchdog");
     $finish;
   end
diff --git a/tb/cqp_tb_pkg.sv b/tb/cqp_tb_pkg.sv
index 05e8c39..bd1110a 100644
--- a/tb/cqp_tb_pkg.sv
+++ b/tb/cqp_tb_pkg.sv
@@ -16,9 +16,15 @@ package cqp_tb_pkg;
   int errors;
   int notes;
 
+  // Fails of the read groups' return checks start with "return: " and are counted apart
+  int return_errors;
+
   function automatic void bench_fail(string message);
     errors++;
-    if (errors <= 40) begin
+    if (message.substr(0, 7) == "return: ") begin
+      return_errors++;
+    end
+    if (message.substr(0, 7) == "return: " ? return_errors <= 200 : errors - return_errors <= 40) begin
       $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
     end
   endfunction
@@ -180,6 +186,17 @@ package cqp_tb_pkg;
   int read_results [PARTS];
   real signal_loss_delay_ns [PARTS];
 
+  // Read group return: a frame started at the first rclk edge that sees st_rclk_up high
+  bit return_hold [PARTS];
+  int return_fail_channel [PARTS] = '{-1, -1, -1, -1};
+  string return_case = "";
+  int return_started [PARTS];
+  int return_missing [PARTS];
+  int return_judged [PARTS];
+  int return_failing [PARTS];
+  bit scan_on;
+  real scan_end_ns = -1.0e9;
+
   // Faults
   int fault_c1_permille;
   int fault_crc_permille;
@@ -228,6 +245,7 @@ package cqp_tb_pkg;
     real fail_time;
     bit fail_time_known;
     real due_time;
+    string return_note;
   endclass
 
   typedef enum int {
@@ -252,6 +270,7 @@ package cqp_tb_pkg;
     int gen;
     logic [15:0] id;
     logic [63:0] beat;
+    string note;
   endclass
 
   typedef struct packed {
@@ -423,8 +442,10 @@ package cqp_tb_pkg;
   endfunction
 
   // A result that is unsure (its frame started before the group was back in
-  // service) may be dropped by the design
-  function automatic void model_result(int channel, logic [63:0] header, int c1_max, bit unsure);
+  // service) may be dropped by the design. The note names a frame that started soon
+  // after st_rclk_up rose, so that a fault it leads to can be told apart.
+  function automatic void model_result(int channel, logic [63:0] header, int c1_max, bit unsure,
+                                       string note = "");
     model_event ev;
     ev = new();
     ev.kind = EV_RESULT;
@@ -433,9 +454,34 @@ package cqp_tb_pkg;
     ev.header = header;
     ev.c1_max = c1_max;
     ev.maybe_dropped = unsure;
+    ev.note = note;
     post_event(ev);
   endfunction
 
+  // Failure messages about a CQ whose result came from such a frame say so first
+  function automatic string return_tag(logic [15:0] id);
+    if (cqs.exists(id) && cqs[id].return_note != "") begin
+      return "return: ";
+    end
+    return "";
+  endfunction
+
+  function automatic string return_text(logic [15:0] id);
+    if (cqs.exists(id) && cqs[id].return_note != "") begin
+      return {" (verified from ", cqs[id].return_note, ")"};
+    end
+    return "";
+  endfunction
+
+  function automatic string slot_return_tag(int s);
+    foreach (cqs[id]) begin
+      if (int'(id[15:13]) == s && int'(id[12:9]) == slot_gen[s] && cqs[id].return_note != "") begin
+        return {"return: ", id_text(id), " verified from ", cqs[id].return_note, ": "};
+      end
+    end
+    return "";
+  endfunction
+
   // Results that the group delivered just before its signal loss may be dropped
   function automatic void model_signal_lost(int group);
     foreach (events[i]) begin
@@ -512,7 +558,7 @@ package cqp_tb_pkg;
   function automatic void check_due(real now);
     for (int s = 0; s < SLOTS; s++) begin
       if (slot_release_due[s] > 0.0 && now > slot_release_due[s] + PROCESS_DELAY_NS) begin
-        bench_fail($sformatf("slot %0d: all 512 CQs verified but no release", s));
+        bench_fail($sformatf("%sslot %0d: all 512 CQs verified but no release", slot_return_tag(s), s));
         slot_release_due[s] = 0.0;
       end
     end
@@ -709,8 +755,9 @@ package cqp_tb_pkg;
           r.attempt = attempt;
         end
         default: begin
-          bench_fail($sformatf("ch %0d set %0d: CQ %s attempt %0d placed again in state %s",
-                               channel, set, id_text(id), attempt, r.state.name()));
+          bench_fail($sformatf("%sch %0d set %0d: CQ %s attempt %0d placed again in state %s%s",
+                               return_tag(id), channel, set, id_text(id), attempt, r.state.name(),
+                               return_text(id)));
         end
       endcase
     end
@@ -989,7 +1036,8 @@ package cqp_tb_pkg;
     r = cqs[e.id];
     if (r.state != CQ_LOGGED) begin
       if (r.state != CQ_DROPPED) begin
-        bench_fail($sformatf("model: entry %s resolved in state %s", id_text(e.id), r.state.name()));
+        bench_fail($sformatf("%smodel: entry %s resolved in state %s%s", return_tag(e.id), id_text(e.id),
+                             r.state.name(), return_text(e.id)));
       end
       return;
     end
@@ -1039,7 +1087,7 @@ package cqp_tb_pkg;
     end
   endfunction
 
-  function automatic void entry_passed(int channel, entry_t e, real when_ns);
+  function automatic void entry_passed(int channel, entry_t e, real when_ns, string note = "");
     cq_record r;
     int s;
     int index;
@@ -1053,6 +1101,7 @@ package cqp_tb_pkg;
       return;
     end
     r.state = CQ_VERIFIED;
+    r.return_note = note;
     s = int'(e.id[15:13]);
     index = int'(e.id[8:0]);
     if (!slot_verified[s][index]) begin
@@ -1101,7 +1150,7 @@ package cqp_tb_pkg;
         if (ev.maybe_dropped || aging_follows(c, e, ev.time_ns) || threshold_unsure(ev)) begin
           entry_unknown(c, e, ev.time_ns);
         end else if (ev.c1_max <= threshold) begin
-          entry_passed(c, e, ev.time_ns);
+          entry_passed(c, e, ev.time_ns, ev.note);
         end else begin
           entry_failed(c, e, ev.time_ns, 1'b1);
         end
@@ -1190,8 +1239,8 @@ package cqp_tb_pkg;
     end else if (r.state == CQ_DROPPED && recently_closed(ev.id, ev.time_ns)) begin
       r.state = CQ_DROPPED;
     end else begin
-      bench_fail($sformatf("write error for CQ %s in state %s, attempt %0d", id_text(ev.id),
-                           r.state.name(), r.attempt));
+      bench_fail($sformatf("%swrite error for CQ %s in state %s, attempt %0d%s", return_tag(ev.id),
+                           id_text(ev.id), r.state.name(), r.attempt, return_text(ev.id)));
     end
   endfunction
 
diff --git a/tb/cqp_tb_read_phy.sv b/tb/cqp_tb_read_phy.sv
index d3ce2e9..0be76f6 100644
--- a/tb/cqp_tb_read_phy.sv
+++ b/tb/cqp_tb_read_phy.sv
@@ -31,11 +31,19 @@ module cqp_tb_read_phy
   real frame_start_ns;
   real reset_rise_ns = -1.0e9;
   bit down_watch;
-  real service_ns;
+  real settle_ns;
   bit up_watch;
   bit up_strict;
   real result_edge_ns = -1.0e9;
 
+  // Back in service from the first rclk edge that sees st_rclk_up high after the group was
+  // down; frames that start from that edge on are judged exactly
+  real service_ns = 1.0e18;
+  bit return_wait = 1'b1;
+  bit down_seen;
+  bit return_frame;
+  bit return_due [PART_CHANNELS];
+
   // Recovered clock, stopped during a signal loss
   initial begin
     real half;
@@ -73,8 +81,10 @@ module cqp_tb_read_phy
     return rand_range(low + 1, 255);
   endfunction
 
-  // Builds the symbols of one channel's frame, with the faults that apply to it
-  function automatic void load_frame(int k, tape_frame_t f);
+  // Builds the symbols of one channel's frame, with the faults that apply to it. The first
+  // frame after a return has a single sync symbol and no idle ahead of it, so that it is lost
+  // if the verify units do not take symbols from the edge after the one that saw st_rclk_up.
+  function automatic void load_frame(int k, tape_frame_t f, bit first = 1'b0);
     logic [63:0] h;
     int c;
     int payload;
@@ -101,6 +111,10 @@ module cqp_tb_read_phy
       if (fault_c1_permille > 0 && $urandom_range(999) < fault_c1_permille) begin
         bad_c1 = 1'b1;
       end
+      if (first && k == return_fail_channel[GROUP]) begin
+        bad_c1 = 1'b1;
+        return_failing[GROUP]++;
+      end
       if (fault_crc_permille > 0 && $urandom_range(999) < fault_crc_permille) begin
         int bit_index;
         bit_index = 56 + rand_range(0, 7);
@@ -120,10 +134,13 @@ module cqp_tb_read_phy
       c1[codeword] = c1_fail();
     end
     sync_count = $urandom_range(9) == 0 ? rand_range(1, 3) : 4;
+    if (first) begin
+      sync_count = 1;
+    end
     for (int i = 4 - sync_count; i < 4; i++) begin
       logic [7:0] sync_byte;
       sync_byte = i == 0 ? SYNC_BYTE0 : i == 1 ? SYNC_BYTE1 : i == 2 ? SYNC_BYTE2 : SYNC_BYTE3;
-      push_symbol(k, {2'b11, 1'b0, sync_byte}, 1'b0);
+      push_symbol(k, {2'b11, 1'b0, sync_byte}, 1'b0, first);
     end
     if (f.length < 12) begin
       for (int i = 0; i < int'(f.length) - 4; i++) begin
@@ -155,8 +172,8 @@ module cqp_tb_read_phy
     end
   endfunction
 
-  function automatic void push_symbol(int k, logic [10:0] symbol, bit last);
-    while (read_idle_permille > 0 && $urandom_range(999) < read_idle_permille) begin
+  function automatic void push_symbol(int k, logic [10:0] symbol, bit last, bit no_idle = 1'b0);
+    while (!no_idle && read_idle_permille > 0 && $urandom_range(999) < read_idle_permille) begin
       symbols[k].push_back(IDLE);
       last_status[k].push_back(1'b0);
     end
@@ -185,35 +202,74 @@ module cqp_tb_read_phy
       symbols[k].delete();
       last_status[k].delete();
       report_due[k] = 1'b0;
+      return_due[k] = 1'b0;
     end
     frame_busy = 1'b0;
   endfunction
 
+  // A loss raised in scan mode acts on the design only once scan mode ends
+  function automatic real loss_start_ns();
+    return lost_rise_ns > scan_end_ns ? lost_rise_ns : scan_end_ns;
+  endfunction
+
+  function automatic bit holding();
+    return return_wait || lost_active || sig_lost || lost_extra;
+  endfunction
+
   always @(posedge rclk) begin
     logic [43:0] next;
     bit unsure;
+    bit first;
+    string note;
+
+    first = 1'b0;
+    if (return_wait && down_seen && rclk_up && rst_n && !sig_lost && !lost_extra && !lost_active) begin
+      return_wait = 1'b0;
+      service_ns = $realtime;
+      first = return_hold[GROUP];
+    end
 
     // Symbols driven at the previous edge are sampled now
     for (int k = 0; k < PART_CHANNELS; k++) begin
       if (report_due[k]) begin
         report_due[k] = 1'b0;
         unsure = frame_start_ns < service_ns;
+        note = "";
+        if (!unsure && frame_start_ns < settle_ns) begin
+          note = $sformatf("a frame of group %0d that started %0.1f ns after the first rclk edge with st_rclk_up high",
+                           GROUP, frame_start_ns - service_ns);
+          if (return_due[k]) begin
+            note = {note, ", case ", return_case};
+          end
+        end
         if (rst_n && !sig_lost && !lost_extra && !lost_active) begin
           read_results[GROUP]++;
           result_edge_ns = $realtime;
-          model_result(GROUP * PART_CHANNELS + k, sent_header[k], sent_c1[k], unsure);
+          if (return_due[k] && header_full(sent_header[k])) begin
+            return_judged[GROUP]++;
+          end
+          model_result(GROUP * PART_CHANNELS + k, sent_header[k], sent_c1[k], unsure, note);
         end
+        return_due[k] = 1'b0;
       end
     end
 
-    if (!frame_busy && frame_ready()) begin
+    if (first && (frame_busy || !frame_ready())) begin
+      return_missing[GROUP]++;
+      bench_fail($sformatf("case %s: group %0d has no frame to start at the first rclk edge with st_rclk_up high (tape %0d, next %0d, position %0d)",
+                           return_case, GROUP, tape[0].size(), read_index, write_position));
+    end else if (!frame_busy && !(return_hold[GROUP] && holding()) && frame_ready()) begin
       for (int k = 0; k < PART_CHANNELS; k++) begin
-        load_frame(k, tape[GROUP * PART_CHANNELS + k][read_index]);
+        load_frame(k, tape[GROUP * PART_CHANNELS + k][read_index], first);
+        return_due[k] = first;
       end
       read_index++;
       read_frames_played[GROUP]++;
       frame_start_ns = $realtime;
       frame_busy = 1'b1;
+      if (first) begin
+        return_started[GROUP]++;
+      end
     end
 
     next = '0;
@@ -248,6 +304,7 @@ module cqp_tb_read_phy
     sig_lost = 1'b1;
     lost_rise_ns = $realtime;
     down_watch = 1'b1;
+    leave_service();
     model_signal_lost(GROUP);
     abandon_frames();
     if (duration_ns >= 50) begin
@@ -262,11 +319,11 @@ module cqp_tb_read_phy
     sig_lost = 1'b0;
     lost_fall_ns = $realtime;
     abandon_frames();
-    service_ns = lost_fall_ns;
-    if (lost_rise_ns + 23.0 * core_period_ns > service_ns) begin
-      service_ns = lost_rise_ns + 23.0 * core_period_ns;
+    settle_ns = lost_fall_ns;
+    if (lost_rise_ns + 23.0 * core_period_ns > settle_ns) begin
+      settle_ns = lost_rise_ns + 23.0 * core_period_ns;
     end
-    service_ns += 17.0 * rclk_period_ns[GROUP];
+    settle_ns += 17.0 * rclk_period_ns[GROUP];
     lost_active = 1'b0;
     up_watch = 1'b1;
     up_strict = duration_ns >= 50.0 * core_period_ns;
@@ -274,16 +331,27 @@ module cqp_tb_read_phy
 
   always @(posedge rst_n) begin
     reset_rise_ns = $realtime;
-    if (reset_rise_ns + 4.0 * core_period_ns + 17.0 * rclk_period_ns[GROUP] > service_ns) begin
-      service_ns = reset_rise_ns + 4.0 * core_period_ns + 17.0 * rclk_period_ns[GROUP];
+    if (reset_rise_ns + 4.0 * core_period_ns + 17.0 * rclk_period_ns[GROUP] > settle_ns) begin
+      settle_ns = reset_rise_ns + 4.0 * core_period_ns + 17.0 * rclk_period_ns[GROUP];
     end
   end
 
+  always @(negedge rst_n) begin
+    leave_service();
+  end
+
+  function automatic void leave_service();
+    service_ns = 1.0e18;
+    return_wait = 1'b1;
+    down_seen = 1'b0;
+  endfunction
+
   // Signal loss driven by the sequence itself, with the clock running
   always @(posedge lost_extra) begin
     lost_active = 1'b1;
     lost_rise_ns = $realtime;
     down_watch = 1'b1;
+    leave_service();
     model_signal_lost(GROUP);
     abandon_frames();
   end
@@ -291,11 +359,11 @@ module cqp_tb_read_phy
   always @(negedge lost_extra) begin
     lost_fall_ns = $realtime;
     abandon_frames();
-    service_ns = lost_fall_ns;
-    if (lost_rise_ns + 23.0 * core_period_ns > service_ns) begin
-      service_ns = lost_rise_ns + 23.0 * core_period_ns;
+    settle_ns = lost_fall_ns;
+    if (lost_rise_ns + 23.0 * core_period_ns > settle_ns) begin
+      settle_ns = lost_rise_ns + 23.0 * core_period_ns;
     end
-    service_ns += 17.0 * rclk_period_ns[GROUP];
+    settle_ns += 17.0 * rclk_period_ns[GROUP];
     lost_active = 1'b0;
     up_watch = 1'b1;
     up_strict = lost_fall_ns - lost_rise_ns >= 50.0 * core_period_ns;
@@ -305,14 +373,17 @@ module cqp_tb_read_phy
   initial begin
     forever begin
       @(posedge core_clk);
+      if (return_wait && !rclk_up) begin
+        down_seen = 1'b1;
+      end
       if (down_watch && !rclk_up) begin
         down_watch = 1'b0;
       end
-      if (down_watch && $realtime - lost_rise_ns > 40.0 * core_period_ns) begin
+      if (down_watch && !scan_on && $realtime - loss_start_ns() > 40.0 * core_period_ns) begin
         bench_fail($sformatf("group %0d: st_rclk_up stayed high through a signal loss", GROUP));
         down_watch = 1'b0;
       end
-      if ((sig_lost || lost_extra) && $realtime - lost_rise_ns > 8.0 * core_period_ns && rclk_up) begin
+      if ((sig_lost || lost_extra) && !scan_on && $realtime - loss_start_ns() > 8.0 * core_period_ns && rclk_up) begin
         bench_fail($sformatf("group %0d: st_rclk_up high during a signal loss", GROUP));
       end
       if (up_watch && rclk_up && $realtime - lost_fall_ns > 2.0 * core_period_ns) begin
