`timescale 1ns/1ps
// Self-checking top-level testbench of cqp_top
module cqp_tb;

  import cqp_pkg::*;
  import cqp_tb_pkg::*;

  logic core_clk = 1'b0;
  logic wclk = 1'b0;
  logic [PARTS-1:0] rclk;
  logic rst_n = 1'b0;
  logic write_stop = 1'b0;
  logic [PARTS-1:0] sig_lost;
  logic [PARTS-1:0] sig_lost_extra = '0;
  logic [PARTS-1:0] sig_lost_phy;
  logic ig_valid;
  logic [63:0] ig_data;
  logic ig_ready;
  logic fr_valid;
  logic [2:0] fr_pair;
  logic [1:0] fr_full;
  logic [15:0] fr_id0;
  logic [15:0] fr_id1;
  logic dr_valid;
  logic [2:0] dr_slot;
  logic [3:0] dr_gen;
  logic [7:0] st_open;
  logic st_err_valid;
  logic [15:0] st_err_id;
  logic st_wclk_up;
  logic [3:0] st_rclk_up;
  logic [8:0] st_queue;
  logic st_proto_err;
  logic [143:0] ws_sym;
  logic [43:0] rb_sym [PARTS];
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [26:0] scan_in = '0;
  logic [26:0] scan_out;

  // The scan phase drives resets and stops into the design alone, behind the bench's models
  logic scan_hold = 1'b0;
  logic dut_rst_n;
  logic dut_write_stop;

  assign dut_rst_n = rst_n && !scan_hold;
  assign dut_write_stop = write_stop || scan_hold;
  assign sig_lost = sig_lost_phy | sig_lost_extra | {PARTS{scan_hold}};

  cqp_top dut (
    .core_clk(core_clk),
    .wclk(wclk),
    .rclk0(rclk[0]),
    .rclk1(rclk[1]),
    .rclk2(rclk[2]),
    .rclk3(rclk[3]),
    .rst_n(dut_rst_n),
    .write_stop(dut_write_stop),
    .sig_lost(sig_lost),
    .ig_valid(ig_valid),
    .ig_data(ig_data),
    .ig_ready(ig_ready),
    .fr_valid(fr_valid),
    .fr_pair(fr_pair),
    .fr_full(fr_full),
    .fr_id0(fr_id0),
    .fr_id1(fr_id1),
    .dr_valid(dr_valid),
    .dr_slot(dr_slot),
    .dr_gen(dr_gen),
    .st_open(st_open),
    .st_err_valid(st_err_valid),
    .st_err_id(st_err_id),
    .st_wclk_up(st_wclk_up),
    .st_rclk_up(st_rclk_up),
    .st_queue(st_queue),
    .st_proto_err(st_proto_err),
    .ws_sym(ws_sym),
    .rb0_sym(rb_sym[0]),
    .rb1_sym(rb_sym[1]),
    .rb2_sym(rb_sym[2]),
    .rb3_sym(rb_sym[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  cqp_tb_buffer_manager u_buffer_manager (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ig_valid(ig_valid),
    .ig_data(ig_data),
    .ig_ready(ig_ready),
    .fr_valid(fr_valid),
    .fr_pair(fr_pair),
    .fr_full(fr_full),
    .fr_id0(fr_id0),
    .fr_id1(fr_id1),
    .dr_valid(dr_valid),
    .dr_slot(dr_slot),
    .dr_gen(dr_gen),
    .st_err_valid(st_err_valid),
    .st_err_id(st_err_id)
  );

  cqp_tb_write_phy u_write_phy (
    .wclk(wclk),
    .rst_n(rst_n),
    .write_stop(write_stop),
    .ws_sym(ws_sym)
  );

  cqp_tb_latency u_latency (.*);

  for (genvar p = 0; p < PARTS; p++) begin : g_read
    cqp_tb_read_phy #(.GROUP(p)) u_read_phy (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .rclk_up(st_rclk_up[p]),
      .lost_extra(sig_lost_extra[p]),
      .rclk(rclk[p]),
      .sig_lost(sig_lost_phy[p]),
      .rb_sym(rb_sym[p])
    );
  end

  // Clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    forever begin
      #(core_period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(1.0ns * real'($urandom_range(2200)) / 100.0);
    forever begin
      #(wclk_period_ns * 0.5ns);
      if (!wclk_stopped) begin
        wclk = ~wclk;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Port checks
  //--------------------------------------------------------------------------

  bit checks_on;
  bit unknown_reported;
  bit proto_err_expected;
  int reset_edges = -1;
  bit reset_mid_cycle;
  int stop_low_cycles;
  real wclk_fall_ns = -1.0e9;
  bit wclk_up_watch;
  int queue_max;

  localparam int ERROR_SLOT = 5;

  real reset_fall_ns;

  always @(posedge rst_n) begin
    reset_edges = 0;
  end

  bit reset_settled;

  // The sequence may lower rst_n in the time step of a clock edge, so judge ig_ready just after
  always @(negedge rst_n) begin
    reset_fall_ns = $realtime;
    #(0.5ns);
    reset_settled = !rst_n;
  end

  always @(posedge rst_n) begin
    reset_settled = 1'b0;
  end

  always @(posedge core_clk) begin
    model_tick();
    model_open_status(st_open);
    if (checks_on) begin
      // Core reset and ig_ready
      if (!rst_n && ig_ready && reset_settled) begin
        bench_fail("ig_ready high during core reset");
      end
      if (rst_n && reset_edges >= 0) begin
        reset_edges++;
        if (ig_ready) begin
          if (reset_mid_cycle && reset_edges - 1 != 3 || reset_edges - 1 < 2 || reset_edges - 1 > 4) begin
            bench_fail($sformatf("ig_ready high %0d core cycles after rst_n rose, expected 3", reset_edges - 1));
          end
          reset_edges = -1;
        end else if (reset_edges > 40) begin
          bench_fail("ig_ready still low 40 cycles after rst_n rose");
          reset_edges = -1;
        end
      end

      // No control output unknown once the core is out of reset
      if (rst_n && reset_edges < 0 && !unknown_reported) begin
        if ($isunknown({ig_ready, fr_valid, dr_valid, st_err_valid, st_open, st_wclk_up, st_rclk_up,
                        st_queue, st_proto_err})
            || fr_valid && $isunknown({fr_pair, fr_full, fr_id0, fr_id1})
            || dr_valid && $isunknown({dr_slot, dr_gen}) || st_err_valid && $isunknown(st_err_id)) begin
          bench_fail($sformatf("unknown control output: ready %b fr %b/%b/%b dr %b st_err %b open %b up %b/%b queue %b proto %b",
                               ig_ready, fr_valid, fr_pair, fr_full, dr_valid, st_err_valid, st_open,
                               st_wclk_up, st_rclk_up, st_queue, st_proto_err));
          unknown_reported = 1'b1;
        end
      end

      // Sticky protocol error only when one was sent
      if (st_proto_err && !proto_err_expected && rst_n) begin
        bench_fail("st_proto_err set although the stream was well formed");
        proto_err_expected = 1'b1;
      end

      // Queue size
      if (rst_n && int'(st_queue) > QUEUE_ENTRIES) begin
        bench_fail($sformatf("st_queue %0d beyond the queue", st_queue));
      end
      if (int'(st_queue) > queue_max) begin
        queue_max = int'(st_queue);
      end

      // Write domain in service
      if (write_stop) begin
        stop_low_cycles++;
        if (stop_low_cycles > 8 && st_wclk_up) begin
          bench_fail("st_wclk_up high during a write stop");
          stop_low_cycles = -1000000;
        end
      end else begin
        stop_low_cycles = 0;
      end
      if (wclk_up_watch && st_wclk_up && $realtime - wclk_fall_ns > 2.0 * core_period_ns) begin
        wclk_up_watch = 1'b0;
        if ($realtime - wclk_fall_ns > 16.0 * wclk_period_ns + 3.0 * core_period_ns) begin
          bench_fail($sformatf("st_wclk_up rose %0.1f ns after write_stop fell", $realtime - wclk_fall_ns));
        end
      end

      // Slot status against the model, once the model has settled
      if (rst_n && u_buffer_manager.cycle % 32 == 0) begin
        check_open_status();
      end
    end
  end

  int open_mismatch [SLOTS];

  function automatic void check_open_status();
    foreach (events[i]) begin
      if (events[i].kind == EV_CONFIG || events[i].kind == EV_RELEASE) begin
        return;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      bit expected;
      if ($realtime - slot_changed_ns[s] < 3000.0 || slot_open_pending[s]) begin
        continue;
      end
      expected = slot_state[s] == SLOT_OPEN;
      if (st_open[s] != expected) begin
        open_mismatch[s]++;
        if (open_mismatch[s] == 3) begin
          bench_fail($sformatf("st_open[%0d] is %0d for 64 cycles, slot is %s", s, st_open[s],
                               expected ? "open" : "not open"));
          slot_changed_ns[s] = $realtime;
        end
      end else begin
        open_mismatch[s] = 0;
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Release windows
  //--------------------------------------------------------------------------

  // A stop's return to service is judged in core_clk edges from the edges of its input.
  // Domain PARTS is the write domain, the others are the read groups.
  localparam int WRITE_DOMAIN = PARTS;
  localparam int HISTORY = 256;
  localparam int UP_AFTER_FALL = 7;

  int core_edges;
  real core_edge_ns [HISTORY];
  int wclk_edges;
  real wclk_edge_ns [HISTORY];
  int rclk_edges [PARTS];
  real rclk_edge_ns [PARTS][HISTORY];

  bit window_armed [PARTS + 1];
  bit window_down [PARTS + 1];
  bit window_fell [PARTS + 1];
  int window_rise [PARTS + 1];
  int window_fall [PARTS + 1];
  int windows_checked [PARTS + 1];
  int windows_skipped [PARTS + 1];
  bit mark_armed;
  int marks_checked;

  function automatic bit in_service(int domain);
    return domain == WRITE_DOMAIN ? st_wclk_up : st_rclk_up[domain];
  endfunction

  function automatic string service_name(int domain);
    return domain == WRITE_DOMAIN ? "st_wclk_up" : $sformatf("st_rclk_up[%0d]", domain);
  endfunction

  function automatic int down_edges(int domain);
    return domain == WRITE_DOMAIN ? 3 : 4;
  endfunction

  function automatic int up_after_rise(int domain);
    return domain == WRITE_DOMAIN ? 15 : 14;
  endfunction

  // The first core_clk edge at or after the present time. An input that changes in the time
  // step of an edge may be sampled there or at the next edge, and the windows allow both.
  function automatic int next_core_edge();
    if (core_edges > 0 && core_edge_ns[core_edges % HISTORY] >= $realtime - 0.001) begin
      return core_edges;
    end
    return core_edges + 1;
  endfunction

  function automatic real core_edge_time(int index);
    if (index > core_edges) begin
      return 1.0e18;
    end
    if (index <= core_edges - HISTORY + 1) begin
      return -1.0e18;
    end
    return core_edge_ns[index % HISTORY];
  endfunction

  // Index of the first core_clk edge at or, when strict, after the given time
  function automatic int core_edge_from(real when_ns, bit strict);
    int first;
    if (when_ns > 1.0e17) begin
      return 1 << 29;
    end
    first = core_edges + 1;
    for (int i = core_edges; i > 0 && i > core_edges - HISTORY + 1; i--) begin
      if (strict ? core_edge_ns[i % HISTORY] <= when_ns + 0.001 : core_edge_ns[i % HISTORY] < when_ns - 0.001) begin
        break;
      end
      first = i;
    end
    return first;
  endfunction

  // Time of the nth rclk edge of a group at or, when strict, after the given time
  function automatic real rclk_edge_from(int group, real when_ns, int n, bit strict);
    int first;
    if (when_ns > 1.0e17) begin
      return 1.0e18;
    end
    first = rclk_edges[group] + 1;
    for (int i = rclk_edges[group]; i > 0 && i > rclk_edges[group] - HISTORY + 1; i--) begin
      real edge_ns;
      edge_ns = rclk_edge_ns[group][i % HISTORY];
      if (strict ? edge_ns <= when_ns + 0.001 : edge_ns < when_ns - 0.001) begin
        break;
      end
      first = i;
    end
    if (first + n - 1 > rclk_edges[group]) begin
      return 1.0e18;
    end
    return rclk_edge_ns[group][(first + n - 1) % HISTORY];
  endfunction

  // st_rclk_up[p] is launched high at the 4th core_clk edge after the read group's flag rises
  // (5th if a synchronizer flop misses), and the flag rises at the 3rd rclk edge after the
  // release (4th), given here by its earliest and latest core edge
  function automatic int read_up_edge(int group, int release_edge, bit late);
    real flag_ns;
    flag_ns = rclk_edge_from(group, core_edge_time(release_edge), late ? 4 : 3, late);
    return core_edge_from(flag_ns, late) + (late ? 4 : 3);
  endfunction

  function automatic int max_edge(int a, int b);
    return a > b ? a : b;
  endfunction

  // wclk edges later than the given time, up to the last one recorded
  function automatic int wclk_edges_after(real when_ns);
    int count;
    count = 0;
    for (int i = wclk_edges; i > 0 && i > wclk_edges - HISTORY + 1; i--) begin
      if (wclk_edge_ns[i % HISTORY] <= when_ns) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  function automatic void window_skip(int domain);
    if (window_armed[domain] || domain == WRITE_DOMAIN && mark_armed) begin
      windows_skipped[domain]++;
    end
    window_armed[domain] = 1'b0;
    if (domain == WRITE_DOMAIN) begin
      mark_armed = 1'b0;
    end
  endfunction

  // Only a stop that finds its domain in service, with no reset or scan mode before its
  // release, has the windows below
  function automatic void stop_rose(int domain);
    window_skip(domain);
    window_fell[domain] = 1'b0;
    if (checks_on && dut_rst_n && !scan_mode && in_service(domain)) begin
      window_armed[domain] = 1'b1;
      window_down[domain] = 1'b0;
      window_rise[domain] = next_core_edge();
      if (domain == WRITE_DOMAIN) begin
        mark_armed = 1'b1;
      end
    end else if (checks_on) begin
      windows_skipped[domain]++;
    end
  endfunction

  function automatic void stop_fell(int domain);
    if (window_armed[domain] || domain == WRITE_DOMAIN && mark_armed) begin
      window_fell[domain] = 1'b1;
      window_fall[domain] = next_core_edge();
    end
  endfunction

  for (genvar p = 0; p < PARTS; p++) begin : g_window
    always @(posedge sig_lost[p]) begin
      stop_rose(p);
      return_stop_rose(p);
    end
    always @(negedge sig_lost[p]) begin
      stop_fell(p);
      return_stop_fell(p);
    end
    always @(posedge rclk[p]) begin
      rclk_edges[p]++;
      rclk_edge_ns[p][rclk_edges[p] % HISTORY] = $realtime;
    end
  end

  always @(posedge dut_write_stop) stop_rose(WRITE_DOMAIN);
  always @(negedge dut_write_stop) stop_fell(WRITE_DOMAIN);

  always @(negedge dut_rst_n or posedge scan_mode) begin
    for (int d = 0; d <= WRITE_DOMAIN; d++) begin
      window_skip(d);
    end
  end

  always @(posedge scan_mode) begin
    scan_on = 1'b1;
  end

  // A sig_lost bit still high when scan mode ends acts from then on as if it had just risen
  always @(negedge scan_mode) begin
    scan_on = 1'b0;
    scan_end_ns = $realtime;
    if (!dut_rst_n) begin
      return_reset_fell();
    end
    for (int p = 0; p < PARTS; p++) begin
      if (sig_lost[p] && dut_rst_n) begin
        stop_rose(p);
        return_stop_rose(p);
      end
    end
  end

  //--------------------------------------------------------------------------
  // Earliest return of every read group
  //--------------------------------------------------------------------------

  // Every return of a read group, after a loss or a core reset, is held to the earliest edge
  // of its window, also where the window itself is not judged. The release is bounded by the
  // flush from the latest loss that found the flag clear (10th edge after its rise), by the
  // 3rd edge after sig_lost falls, and after a core reset by the 5th edge after rst_n rises.
  bit return_watch [PARTS];
  bit return_held [PARTS];
  int release_min [PARTS];
  int release_max [PARTS];
  bit up_before [PARTS];
  int returns_checked [PARTS];

  function automatic void return_stop_rose(int p);
    int first;
    if (scan_mode) begin
      return;
    end
    first = next_core_edge();
    if (!return_watch[p] || first > release_max[p]) begin
      release_min[p] = first + 9;
    end
    release_max[p] = max_edge(release_max[p], first + 13);
    return_watch[p] = 1'b1;
    return_held[p] = 1'b1;
  endfunction

  function automatic void return_stop_fell(int p);
    int first;
    if (!return_watch[p]) begin
      return;
    end
    first = next_core_edge();
    release_min[p] = max_edge(release_min[p], first + 2);
    release_max[p] = max_edge(release_max[p], first + 6);
    return_held[p] = !dut_rst_n;
  endfunction

  function automatic void return_reset_fell();
    for (int p = 0; p < PARTS; p++) begin
      return_watch[p] = 1'b1;
      return_held[p] = 1'b1;
      release_max[p] = 1 << 29;
    end
  endfunction

  always @(negedge dut_rst_n) begin
    if (!scan_mode) begin
      return_reset_fell();
    end
  end

  always @(posedge dut_rst_n) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!scan_mode) begin
        release_min[p] = next_core_edge() + 4;
        release_max[p] = release_min[p] + 2;
        return_held[p] = sig_lost[p];
      end
    end
  end

  always @(posedge scan_mode) begin
    for (int p = 0; p < PARTS; p++) begin
      return_watch[p] = 1'b0;
    end
  end

  // After a core reset, a read group that no signal loss holds is back in service within 16 of
  // its cycles of the rise of rst_n. A loss that rises first takes the return over.
  bit reset_return_watch [PARTS];
  real reset_return_ns;
  int reset_returns_checked [PARTS];

  always @(posedge dut_rst_n) begin
    reset_return_ns = $realtime;
    for (int p = 0; p < PARTS; p++) begin
      reset_return_watch[p] = checks_on && !scan_mode && !sig_lost[p];
    end
  end

  always @(negedge dut_rst_n or posedge scan_mode) begin
    reset_return_watch = '{default: 1'b0};
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_reset_return
    always @(posedge sig_lost[p]) begin
      reset_return_watch[p] = 1'b0;
    end
  end

  function automatic void judge_reset_return(int p);
    real limit_ns;
    if (!reset_return_watch[p]) begin
      return;
    end
    limit_ns = 16.0 * rclk_period_ns[p] + 3.0 * core_period_ns;
    if (st_rclk_up[p] || $realtime - reset_return_ns > limit_ns) begin
      reset_return_watch[p] = 1'b0;
      reset_returns_checked[p]++;
      if (!st_rclk_up[p] || $realtime - reset_return_ns > limit_ns) begin
        bench_fail($sformatf("return: st_rclk_up[%0d] %s %0.1f ns after rst_n rose, expected within 16 rclk cycles (%0.1f ns)",
                             p, st_rclk_up[p] ? "rose" : "still low", $realtime - reset_return_ns, limit_ns));
      end
    end
  endfunction

  function automatic void judge_return(int p);
    int earliest;
    bit up;
    up = st_rclk_up[p];
    if (up && !up_before[p] && return_watch[p] && checks_on && !scan_mode) begin
      earliest = read_up_edge(p, release_min[p], 1'b0);
      if (return_held[p]) begin
        bench_fail($sformatf("return: st_rclk_up[%0d] rose while sig_lost[%0d] or rst_n still holds the read group in reset",
                             p, p));
      end else begin
        return_watch[p] = 1'b0;
        returns_checked[p]++;
        if (!window_armed[p] && core_edges < earliest && earliest >= 1 << 28) begin
          bench_fail($sformatf("return: st_rclk_up[%0d] rose %0d core cycles after the earliest release, before the 3rd rclk edge after it",
                               p, core_edges - release_min[p]));
        end else if (!window_armed[p] && core_edges < earliest) begin
          bench_fail($sformatf("return: st_rclk_up[%0d] rose %0d core cycles after the earliest release, expected no earlier than %0d (4 core edges after the 3rd rclk edge)",
                               p, core_edges - release_min[p], earliest - release_min[p]));
        end
      end
    end
    up_before[p] = up;
  endfunction

  // Sampled at an edge, a status output shows what the previous edge launched
  function automatic void judge_window(int domain);
    int from_rise;
    int from_fall;
    bit up;
    bit late;
    if (!window_armed[domain]) begin
      return;
    end
    up = in_service(domain);
    from_rise = core_edges - window_rise[domain] + 1;
    if (!window_down[domain]) begin
      if (!up) begin
        window_down[domain] = 1'b1;
        if (from_rise < down_edges(domain) || from_rise > down_edges(domain) + 1) begin
          bench_fail($sformatf("%s fell %0d core cycles after its stop rose, expected %0d or %0d",
                               service_name(domain), from_rise, down_edges(domain), down_edges(domain) + 1));
        end
      end else if (from_rise > down_edges(domain) + 1) begin
        bench_fail($sformatf("%s still high %0d core cycles after its stop rose", service_name(domain), from_rise));
        window_armed[domain] = 1'b0;
        windows_checked[domain]++;
      end
      return;
    end
    if (!window_fell[domain]) begin
      if (up) begin
        bench_fail($sformatf("%s rose while its stop is still high", service_name(domain)));
        window_armed[domain] = 1'b0;
        windows_checked[domain]++;
      end
      return;
    end
    from_fall = core_edges - window_fall[domain] + 1;
    if (domain != WRITE_DOMAIN) begin
      judge_read_rise(domain, up, from_rise, from_fall);
      return;
    end
    late = from_rise > up_after_rise(domain) + 1 && from_fall > UP_AFTER_FALL + 1;
    if (up) begin
      if (from_rise < up_after_rise(domain) || from_fall < UP_AFTER_FALL || late) begin
        bench_fail($sformatf("%s rose %0d core cycles after its stop rose and %0d after it fell, expected %0d or %0d after the rise or %0d or %0d after the fall, whichever is later",
                             service_name(domain), from_rise, from_fall, up_after_rise(domain),
                             up_after_rise(domain) + 1, UP_AFTER_FALL, UP_AFTER_FALL + 1));
      end
      window_armed[domain] = 1'b0;
      windows_checked[domain]++;
    end else if (late) begin
      bench_fail($sformatf("%s still low %0d core cycles after its stop fell", service_name(domain), from_fall));
      window_armed[domain] = 1'b0;
      windows_checked[domain]++;
    end
  endfunction

  // The read group's rise comes after its flag, or at release 1.0's edges if those are later
  function automatic void judge_read_rise(int p, bit up, int from_rise, int from_fall);
    int release_early;
    int release_late;
    int early;
    int late;
    release_early = max_edge(window_rise[p] + 9, window_fall[p] + 2);
    release_late = max_edge(window_rise[p] + 10, window_fall[p] + 3);
    early = max_edge(read_up_edge(p, release_early, 1'b0),
                     max_edge(window_rise[p] + up_after_rise(p) - 1, window_fall[p] + UP_AFTER_FALL - 1));
    late = max_edge(read_up_edge(p, release_late, 1'b1),
                    max_edge(window_rise[p] + up_after_rise(p), window_fall[p] + UP_AFTER_FALL));
    if (up) begin
      if (core_edges < early && early >= 1 << 28) begin
        bench_fail($sformatf("return: %s rose %0d core cycles after its stop fell and %0d after it rose, before the 3rd rclk edge after the release",
                             service_name(p), from_fall, from_rise));
      end else if (core_edges < early || core_edges > late) begin
        bench_fail($sformatf("return: %s rose %0d core cycles after its stop fell and %0d after it rose, expected %0d to %0d after the fall (4 or 5 core edges after the 3rd or 4th rclk edge after the release)",
                             service_name(p), from_fall, from_rise, early - window_fall[p] + 1,
                             late - window_fall[p] + 1));
      end
      window_armed[p] = 1'b0;
      windows_checked[p]++;
    end else if (core_edges >= late) begin
      bench_fail($sformatf("return: %s still low at the %0dth core edge after its stop fell, the last edge of its window",
                           service_name(p), from_fall));
      window_armed[p] = 1'b0;
      windows_checked[p]++;
    end
  endfunction

  // The first sync mark leaves on the fourth or fifth wclk edge after the core edge that clears
  // the stop flag, which is the 11th or 12th after the rise or the 3rd or 4th after the fall
  function automatic void judge_mark();
    real early_ns;
    real late_ns;
    int after_early;
    int after_late;
    early_ns = core_edge_time(window_rise[WRITE_DOMAIN] + 10 > window_fall[WRITE_DOMAIN] + 2
                              ? window_rise[WRITE_DOMAIN] + 10 : window_fall[WRITE_DOMAIN] + 2);
    late_ns = core_edge_time(window_rise[WRITE_DOMAIN] + 11 > window_fall[WRITE_DOMAIN] + 3
                             ? window_rise[WRITE_DOMAIN] + 11 : window_fall[WRITE_DOMAIN] + 3);
    after_early = early_ns > 1.0e17 ? 0 : wclk_edges_after(early_ns - 0.001);
    after_late = late_ns > 1.0e17 ? 0 : wclk_edges_after(late_ns + 0.001);
    if (ws_sym[8:0] == {1'b1, SYNC_BYTE0}) begin
      if (after_early < 4 || after_late > 5) begin
        bench_fail($sformatf("first sync mark after a write stop left %0d wclk edges after the earliest release and %0d after the latest, expected at least 4 and at most 5",
                             after_early, after_late));
      end
      mark_armed = 1'b0;
      marks_checked++;
    end else if (late_ns < $realtime && after_late >= 5) begin
      bench_fail("no sync mark 5 wclk edges after the latest release of a write stop");
      mark_armed = 1'b0;
      marks_checked++;
    end
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      judge_return(p);
      judge_reset_return(p);
    end
    for (int d = 0; d <= WRITE_DOMAIN; d++) begin
      judge_window(d);
    end
    core_edges++;
    core_edge_ns[core_edges % HISTORY] = $realtime;
  end

  always @(posedge wclk) begin
    if (mark_armed && window_fell[WRITE_DOMAIN]) begin
      judge_mark();
    end
    wclk_edges++;
    wclk_edge_ns[wclk_edges % HISTORY] = $realtime;
  end

  // Scan mode holds every reset and stop flag inactive, so no domain leaves service
  bit scan_check;

  always @(posedge core_clk) begin
    if (scan_check && (!st_wclk_up || st_rclk_up != '1)) begin
      bench_fail($sformatf("in scan mode a reset or stop reached the design: st_wclk_up %b st_rclk_up %b",
                           st_wclk_up, st_rclk_up));
      scan_check = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Sequence tasks
  //--------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sets(int count);
    int target;
    target = u_write_phy.counted_sets + count;
    while (u_write_phy.counted_sets < target) begin
      @(posedge core_clk);
    end
  endtask

  // Waits until channel 0 has captured the given symbol of the current set
  task automatic wait_position(int symbol);
    do begin
      @(posedge wclk);
      #(0.1ns);
    end while (write_position != symbol);
  endtask

  function automatic logic [63:0] write_command(logic [7:0] address, logic [31:0] value);
    logic [63:0] beat;
    beat = '0;
    beat[63:60] = BEAT_WRITE;
    beat[55:48] = address;
    beat[31:0] = value;
    return beat;
  endfunction

  function automatic logic [63:0] slot_command(logic [3:0] kind, int slot);
    logic [63:0] beat;
    beat = '0;
    beat[63:60] = kind;
    beat[58:56] = 3'(slot);
    return beat;
  endfunction

  function automatic void configure(int new_offset, int new_distance, int new_threshold);
    command_queue.push_back(write_command(REG_OFFSET, 32'(new_offset)));
    command_queue.push_back(write_command(REG_DISTANCE, 32'(new_distance)));
    command_queue.push_back(write_command(REG_THRESHOLD, 32'(new_threshold)));
  endfunction

  // A new session after every core reset, then the slots
  function automatic void start_session(int slots);
    session_counter = session_counter % 7 + 1;
    command_queue.push_back(write_command(REG_SESSION, 32'(session_counter)));
    for (int s = 0; s < slots; s++) begin
      command_queue.push_back(slot_command(BEAT_OPEN, s));
    end
  endfunction

  task automatic core_reset(real length_ns, int slots, bit mid_cycle = 1'b0);
    model_core_reset();
    command_queue.delete();
    rst_n = 1'b0;
    #(length_ns * 1.0ns);
    if (mid_cycle) begin
      @(posedge core_clk);
      #(core_period_ns * 0.5ns);
    end
    rst_n = 1'b1;
    proto_err_expected = 1'b0;
    start_session(slots);
  endtask

  // Reset released half a core cycle after an edge, so the ready count is exact
  task automatic core_reset_mid_cycle(real length_ns, int slots);
    reset_mid_cycle = 1'b1;
    core_reset(length_ns, slots, 1'b1);
  endtask

  task automatic write_stop_pulse(real length_ns, bit stop_clock);
    write_stop = 1'b1;
    if (stop_clock) begin
      #(2.0ns * wclk_period_ns);
      wclk_stopped = 1'b1;
      #(length_ns * 1.0ns - 4.0ns * wclk_period_ns);
      wclk_stopped = 1'b0;
      #(2.0ns * wclk_period_ns);
    end else begin
      #(length_ns * 1.0ns);
    end
    write_stop = 1'b0;
    wclk_fall_ns = $realtime;
    wclk_up_watch = length_ns >= 50.0 * core_period_ns;
  endtask

  task automatic lose_signal(int group, int core_cycles_lost);
    signal_loss_at_result[group] = 1'b0;
    signal_loss_ns[group] = int'(real'(core_cycles_lost) * core_period_ns);
    while (signal_loss_ns[group] != 0) begin
      @(posedge core_clk);
    end
  endtask

  // No new data sets, then wait for every open slot to be released
  task automatic drain(int max_sets);
    int limit;
    auto_reopen = 1'b0;
    open_allowed = 1'b0;
    limit = u_write_phy.counted_sets + max_sets;
    while (u_write_phy.counted_sets < limit) begin
      core_cycles(64);
      if (model_busy() == 0 && open_slots() == 0 && events.size() == 0) begin
        break;
      end
    end
    if (model_busy() != 0 || open_slots() != 0) begin
      bench_fail($sformatf("not drained after %0d sets: %0d CQs busy, %0d slots open", max_sets,
                           model_busy(), open_slots()));
    end else if (st_queue != '0) begin
      bench_fail($sformatf("st_queue is %0d with every CQ resolved", st_queue));
    end
  endtask

  // Closes every open slot: what is still outstanding is dropped with it
  task automatic close_all();
    auto_reopen = 1'b0;
    open_allowed = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (st_open[s] || slot_state[s] == SLOT_OPEN) begin
        command_queue.push_back(slot_command(BEAT_CLOSE, s));
      end
    end
    core_cycles(200);
  endtask

  task automatic finish_run();
    core_cycles(int'(2.0 * PROCESS_DELAY_NS / core_period_ns) + 200);
    model_final_checks();
    $display("bench: %0d frames checked, %0d counted sets, %0d filler sets, %0d fetch requests, %0d beats, queue peak %0d, longest ig_ready low %0d cycles",
             u_write_phy.frames_checked, u_write_phy.counted_sets, u_write_phy.filler_sets,
             u_buffer_manager.requests_issued, u_buffer_manager.beats_accepted, queue_max,
             u_buffer_manager.ready_low_longest);
    for (int p = 0; p < PARTS; p++) begin
      $display("bench: read group %0d played %0d frames, %0d results, %0d frames skipped", p,
               read_frames_played[p], read_results[p], read_frames_skipped[p]);
    end
    $display("bench: read group returns after a core reset judged: %0d %0d %0d %0d", reset_returns_checked[0],
             reset_returns_checked[1], reset_returns_checked[2], reset_returns_checked[3]);
    $display("bench: release windows judged: write domain %0d (%0d sync marks), read groups %0d %0d %0d %0d; not judged %0d, %0d %0d %0d %0d",
             windows_checked[WRITE_DOMAIN], marks_checked, windows_checked[0], windows_checked[1],
             windows_checked[2], windows_checked[3], windows_skipped[WRITE_DOMAIN], windows_skipped[0],
             windows_skipped[1], windows_skipped[2], windows_skipped[3]);
    $display("FIGURE cycles %0d", u_buffer_manager.cycle);
    $display("bench: %0d errors, %0d of them in the return checks of the read groups", errors, return_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Sustained: every slot of every set carries a new CQ
  task automatic run_workload();
    start_session(2);
    wait_sets(4);
    u_write_phy.measure_sets = 30;
    u_write_phy.measure_request = 1'b1;
    while (!u_write_phy.measure_done) begin
      u_buffer_manager.window_open = u_write_phy.measuring;
      @(posedge core_clk);
    end
    u_buffer_manager.window_open = 1'b0;
    begin
      longint busy;
      busy = u_buffer_manager.window_beats * 1000 / u_buffer_manager.window_cycles;
      $display("FIGURE write_symbols_permille %0d", u_write_phy.write_permille);
      $display("FIGURE ingress_busy_permille %0d", busy);
      if (u_write_phy.write_permille != 1000) begin
        bench_fail($sformatf("write symbols %0d per mille, expected 1000", u_write_phy.write_permille));
      end
      if (busy > 625) begin
        bench_fail($sformatf("ingress busy %0d per mille, limit 625", busy));
      end
    end
    wait_sets(8);
    close_all();
  endtask

  // Fails of every kind on one data set, with offset 5 and distance 3
  task automatic run_rewrite();
    configure(5, 3, 8);
    start_session(1);
    read_distance = '{3, 3, 3, 3};
    fault_c1_permille = 30;
    fault_crc_permille = 10;
    fault_skip_permille = 10;
    wait_sets(6);
    fail_set_number = last_set + 6;
    corrupt_set_channel = 5;
    corrupt_set_number = last_set + 10;
    wait_sets(14);
    fault_c1_permille = 0;
    fault_crc_permille = 0;
    fault_skip_permille = 0;
    drain(80);
  endtask

  localparam int ATTEMPT_SETS = LOG_DEPTH > 16 ? LOG_DEPTH : 16;

  // Third failure, write error, close and reopen of the slot, then attempt-2 fails on one channel
  task automatic run_errors();
    logic [15:0] victim;
    int first_gen;
    configure(4, 1, 8);
    start_session(0);
    command_queue.push_back(slot_command(BEAT_OPEN, ERROR_SLOT));
    read_distance = '{2, 2, 2, 2};
    while (slot_gen[ERROR_SLOT] < 0) begin
      core_cycles(16);
    end

    // The generation after the victims' must verify in full, and we want it even, so that
    // bit 0 of the generation takes both values in a release. From an even first generation
    // the slot is closed with CQs outstanding and opened again, and that open must wait.
    first_gen = slot_gen[ERROR_SLOT];
    if (first_gen % 2 == 0) begin
      wait_sets(2);
      command_queue.push_back(slot_command(BEAT_CLOSE, ERROR_SLOT));
      command_queue.push_back(slot_command(BEAT_OPEN, ERROR_SLOT));
      while (slot_gen[ERROR_SLOT] == first_gen) begin
        core_cycles(16);
      end
    end

    victim = {3'(ERROR_SLOT), 4'(slot_gen[ERROR_SLOT]), 9'd60};
    bench_note($sformatf("slot %0d: victims in generation %0d, first generation %0d", ERROR_SLOT,
                         slot_gen[ERROR_SLOT], first_gen));
    fail_always[victim] = 1'b1;
    fail_always[victim + 16'd37] = 1'b1;
    fault_c1_permille = 20;
    while (!slot_error[ERROR_SLOT]) begin
      core_cycles(64);
    end
    close_on_error = 1'b0;
    command_queue.push_back(slot_command(BEAT_OPEN, ERROR_SLOT));
    fail_always.delete();
    fault_c1_permille = 0;
    drain(80);

    // Every frame of channel 14 fails, with offset 0 and distance 16, or LOG_DEPTH in a deeper
    // log. The channel then carries that many sets of attempt 0, of attempt 1 and of attempt 2
    // in turn, so a CQ on its third attempt fails from every entry of the channel's log.
    configure(0, ATTEMPT_SETS, 8);
    for (int s = 1; s <= 3; s++) begin
      command_queue.push_back(slot_command(BEAT_OPEN, s));
    end
    failing_channel = 14;
    wait_sets(3 * ATTEMPT_SETS + 6);
    failing_channel = -1;
    close_all();
    drain(8);
  endtask

  // Read-back this many sets behind the write head reaches past the log, so entries age before
  // their results come. It never drops below 18, which at LOG_DEPTH 12 reads 6 sets past the
  // log and so ages more entries at once than LOG_DEPTH + 2 would.
  localparam int PAST_LOG = LOG_DEPTH > 16 ? LOG_DEPTH + 2 : 18;

  // Read-back far behind the write head: entries age out, units run short
  task automatic run_aging();
    configure(4, 2, 8);
    start_session(1);
    read_distance = '{3, 3, 3, 3};
    wait_sets(4);
    read_distance = '{PAST_LOG, PAST_LOG, PAST_LOG, PAST_LOG};
    wrap_mark();
    wait_sets(PAST_LOG + 4);

    // The drain at the end ages entries too, so the phase reports its own count
    $display("aging: %0d sets read back %0d behind: %0d passes, %0d fails (%0d aged, %0d skipped)",
             PAST_LOG + 4, PAST_LOG, count_passes - wrap_passes, count_fails - wrap_fails,
             count_aged - wrap_aged, count_skipped - wrap_skipped);

    // LOG_DEPTH sets behind, so each result arrives half a set before its entry ages
    read_distance = '{LOG_DEPTH, LOG_DEPTH, LOG_DEPTH, LOG_DEPTH};
    wait_sets(6);
    read_distance = '{3, 3, 3, 3};
    drain(80);
  endtask

  // Passes of one bitmap word from all groups at drifting distances
  task automatic run_bitmap();
    rclk_period_ns = '{22.72, 23.1, 22.4, 25.0};
    read_payload_max = 0;
    read_idle_permille = 0;
    start_session(1);
    drain(80);

    // Groups in pairs on one set, so that the last pass of one group and the first of the
    // other meet on a word at every distance
    read_distance = '{3, 3, 4, 4};
    rclk_period_ns = '{22.72, 23.5, 24.2, 22.9};
    command_queue.push_back(slot_command(BEAT_OPEN, 1));
    drain(80);
  endtask

  // Configuration packets, then protocol errors and a reset that clears them
  task automatic run_config();
    start_session(1);
    fault_c1_permille = 30;
    wait_sets(6);
    configure(9, 6, 20);
    wait_sets(8);
    configure(15, 2, 3);
    wait_sets(8);
    configure(4, 4, 8);
    fault_c1_permille = 0;
    drain(80);

    proto_err_expected = 1'b1;
    command_queue.push_back(write_command(8'h07, 32'h1));
    core_cycles(20);
    if (!st_proto_err) begin
      bench_fail("write to an unknown register did not set st_proto_err");
    end
    core_reset_mid_cycle(20.0, 0);
    core_cycles(10);
    if (st_proto_err) begin
      bench_fail("st_proto_err not cleared by rst_n");
    end
    proto_err_expected = 1'b1;
    command_queue.push_back(64'h7000_0000_0000_0000);
    core_cycles(20);
    if (!st_proto_err) begin
      bench_fail("a beat of unknown type did not set st_proto_err");
    end
    core_reset_mid_cycle(10.0, 1);
    command_queue.push_back(slot_command(BEAT_OPEN, 0));
    proto_err_expected = 1'b1;
    core_cycles(60);
    if (!st_proto_err) begin
      bench_fail("open of an open slot did not set st_proto_err");
    end
    close_all();
  endtask

  // Core resets alone, mid-traffic, at the minimum length and at every phase of a set boundary
  task automatic run_reset_core();
    fail_old_session = 1'b1;
    start_session(1);
    wait_sets(5);
    core_reset_mid_cycle(200.0, 1);
    wait_sets(4);
    for (int k = 0; k < 6; k++) begin
      wait_position(SET_CYCLES - 1);
      #((real'(k) * 0.5 * core_period_ns + 1.0) * 1.0ns);
      reset_mid_cycle = 1'b0;
      core_reset(10.0, 1);
      wait_sets(3);
    end
    wait_sets(2);
    drain(80);
  endtask

  // Write stops: long and short, at each phase of the completed-set transfer
  task automatic run_reset_write();
    start_session(2);
    read_distance = '{2, 2, 2, 2};
    wait_sets(4);

    // Alone, mid-traffic, clock stopped
    core_cycles(40);
    write_stop_pulse(300.0 * core_period_ns, 1'b1);
    wait_sets(3);
    write_stop_pulse(50.0 * core_period_ns, 1'b1);
    wait_sets(3);

    // Long, with wclk running: the write domain stays in reset while write_stop is high
    write_stop_pulse(300.0 * core_period_ns, 1'b0);
    wait_sets(3);

    // Just before and one edge after the edge that counts a set (R13)
    wait_position(SET_CYCLES - 1);
    #(wclk_period_ns * 0.25ns);
    write_stop_pulse(10.0, 1'b0);
    wait_sets(3);
    wait_position(0);
    #(wclk_period_ns * 0.25ns);
    write_stop_pulse(10.0, 1'b0);
    wait_sets(3);

    // Short pulses in each core cycle of the count's crossing (R8, R11)
    for (int k = 0; k < 8; k++) begin
      wait_position(0);
      #((real'(k) * core_period_ns + 0.3) * 1.0ns);
      write_stop_pulse(k % 2 == 0 ? 10.0 : 5.0, 1'b0);
      wait_sets(2);
    end

    // Pair answers and requests in flight (R9)
    wait_position(2);
    #(core_period_ns * 30.0ns);
    write_stop_pulse(80.0 * core_period_ns, 1'b1);
    wait_sets(3);
    drain(90);
  endtask

  // Signal loss: alone, short pulses, at a result write, and all resets together
  task automatic run_reset_read();
    start_session(1);
    read_distance = '{3, 3, 3, 3};
    wait_sets(4);
    for (int p = 0; p < PARTS; p++) begin
      lose_signal(p, 100 + 300 * p);
      core_cycles(100);
    end
    wait_sets(2);

    // Short pulses at the rclk edge of a result write
    for (int k = 0; k < 12; k++) begin
      int p;
      p = k % PARTS;
      signal_loss_at_result[p] = 1'b1;
      signal_loss_delay_ns[p] = real'(k) * 2.0;
      signal_loss_ns[p] = k % 3 == 0 ? 10 : 70 * int'(core_period_ns);
      while (signal_loss_ns[p] != 0) begin
        @(posedge core_clk);
      end
      core_cycles(300);
    end
    wait_sets(2);

    // Every reset together at its minimum length
    core_cycles(17);
    #(1.3ns);
    fork
      begin
        write_stop = 1'b1;
        #(10.0ns);
        write_stop = 1'b0;
      end
      begin
        sig_lost_extra = '1;
        #(10.0ns);
        sig_lost_extra = '0;
      end
      begin
        reset_mid_cycle = 1'b0;
        core_reset(10.0, 1);
      end
    join
    wait_sets(2);
    for (int p = 0; p < PARTS; p++) begin
      sig_lost_extra[p] = 1'b1;
      #(10.0ns);
      sig_lost_extra[p] = 1'b0;
      core_cycles(50);
    end

    // Scan mode in mid-traffic: rst_n, write_stop and every sig_lost reach the design for
    // 60 core cycles and must change nothing, so the run goes on as if they had not come
    wait_sets(1);
    scan_mode = 1'b1;
    core_cycles(4);
    scan_check = 1'b1;
    #(1.3ns);
    scan_hold = 1'b1;
    core_cycles(60);
    scan_hold = 1'b0;
    core_cycles(20);
    scan_check = 1'b0;
    scan_mode = 1'b0;
    drain(80);
  endtask

  // Every log full, queue near full, then a tape stop (R12, R15); rewrites at distance 40.
  // A log deeper than 16 entries makes the loss and the distance longer by the extra entries,
  // so that the logs still fill and the queue still reaches 256.
  task automatic run_tape_stop();
    configure(4, PAST_LOG + 22, 8);
    start_session(1);
    read_distance = '{2, 2, 2, 2};
    wait_sets(3);
    for (int p = 0; p < PARTS; p++) begin
      read_enable[p] = 1'b0;
      sig_lost_extra[p] = 1'b1;
    end
    wait_sets(PAST_LOG + 4);
    write_stop_pulse(400.0 * core_period_ns, 1'b1);
    wait_sets(4);
    for (int p = 0; p < PARTS; p++) begin
      sig_lost_extra[p] = 1'b0;
      read_enable[p] = 1'b1;
    end
    core_cycles(400);
    command_queue.push_back(write_command(REG_DISTANCE, 32'd4));
    drain(120);
  endtask

  // Late payload: ig_valid pauses after the header, and late answers after a restart (R10)
  task automatic run_late();
    start_session(1);
    wait_sets(4);
    header_pause_cycles = 700;
    header_pause_count = 3;
    wait_sets(4);
    header_pause_cycles = 60;
    header_pause_count = 20;
    pause_permille = 100;
    wait_sets(4);
    pause_permille = 0;
    answer_delay_cycles = 300;
    write_stop_pulse(100.0 * core_period_ns, 1'b1);
    wait_sets(2);
    answer_delay_cycles = 0;
    wait_sets(2);
    drain(90);
  endtask

  // The stop-restart simulation: sustained traffic, random clock stops with their resets
  task automatic run_stop_restart();
    longint end_cycle;
    start_session(2);
    end_cycle = u_buffer_manager.cycle + 40000;
    fork
      begin
        while (u_buffer_manager.cycle < end_cycle) begin
          core_cycles(rand_range(300, 2500));
          if (u_buffer_manager.cycle < end_cycle - 2500) begin
            write_stop_pulse(real'(rand_range(50, 2000)) * core_period_ns, 1'b1);
          end
        end
      end
      begin
        while (u_buffer_manager.cycle < end_cycle) begin
          int p;
          core_cycles(rand_range(200, 2000));
          p = rand_range(0, PARTS - 1);
          if (u_buffer_manager.cycle < end_cycle - 2500) begin
            signal_loss_at_result[p] = 1'b0;
            signal_loss_ns[p] = int'(real'(rand_range(50, 2000)) * core_period_ns);
          end
        end
      end
    join
    drain(80);
  endtask

  // Returns of the read groups, each case named; every return frame has one sync symbol
  int case_started [PARTS];
  int case_judged [PARTS];
  int case_failing [PARTS];

  task automatic begin_case(string name);
    return_case = name;
    bench_note($sformatf("case %s", name));
    for (int p = 0; p < PARTS; p++) begin
      case_started[p] = return_started[p];
      case_judged[p] = return_judged[p];
      case_failing[p] = return_failing[p];
      return_fail_channel[p] = -1;
    end
  endtask

  // Each group must have started its first frame at every return and had results judged
  task automatic end_case(int returns);
    for (int p = 0; p < PARTS; p++) begin
      int started;
      int judged;
      started = return_started[p] - case_started[p];
      judged = return_judged[p] - case_judged[p];
      $display("case %s: group %0d: %0d first frames started at the first rclk edge with st_rclk_up high, %0d results judged exactly, %0d of them with a high C1 count",
               return_case, p, started, judged, return_failing[p] - case_failing[p]);
      if (started < returns || judged == 0) begin
        bench_fail($sformatf("case %s: group %0d started %0d first frames and had %0d results judged, expected %0d returns",
                             return_case, p, started, judged, returns));
      end
    end
  endtask

  function automatic void set_rclk(real period);
    for (int p = 0; p < PARTS; p++) begin
      rclk_period_ns[p] = period;
    end
  endfunction

  // sig_lost with the clock running, falling at a given fraction of an rclk cycle after an edge
  task automatic lost_until_phase(int p, int cycles, real phase);
    sig_lost_extra[p] = 1'b1;
    core_cycles(cycles);
    @(posedge rclk[p]);
    #(phase * rclk_period_ns[p] * 1.0ns);
    sig_lost_extra[p] = 1'b0;
  endtask

  task automatic group_return(int p, int round, bit clock_stops);
    return_fail_channel[p] = round % 2 == 1 ? (round + p) % PART_CHANNELS : -1;
    if (clock_stops) begin
      lose_signal(p, 300);
    end else begin
      lost_until_phase(p, 300, real'(4 * round + p) / 16.0);
    end
  endtask

  // Each round starts the loss before the next frame is due, so the PHY holds that frame and
  // starts it at the first rclk edge that sees st_rclk_up high
  task automatic case_return(string name, real period);
    begin_case(name);
    set_rclk(period);
    wait_sets(2);
    for (int round = 0; round < 5; round++) begin
      wait_position(SET_CYCLES / 2 - 30);
      fork
        group_return(0, round, round == 4);
        group_return(1, round, round == 4);
        group_return(2, round, round == 4);
        group_return(3, round, round == 4);
      join
      wait_sets(2);
    end
    end_case(5);
  endtask

  // The second loss rises after the 5th core edge after the first one falls, which is after
  // the latest release and before the earliest rise of st_rclk_up in either release
  task automatic group_loss_in_release(int p);
    lost_until_phase(p, 300, real'(p) / 4.0);
    core_cycles(5);
    #(1.0ns);
    if (st_rclk_up[p]) begin
      bench_fail($sformatf("case loss_in_release: st_rclk_up[%0d] already high at the second loss", p));
    end
    sig_lost_extra[p] = 1'b1;
    core_cycles(200);
    sig_lost_extra[p] = 1'b0;
  endtask

  task automatic case_loss_in_release();
    begin_case("loss_in_release");
    for (int round = 0; round < 2; round++) begin
      set_rclk(round == 0 ? 50.0 : 22.72);
      wait_sets(1);
      wait_position(SET_CYCLES / 2 - 30);
      fork
        group_loss_in_release(0);
        group_loss_in_release(1);
        group_loss_in_release(2);
        group_loss_in_release(3);
      join
      wait_sets(2);
    end
    end_case(2);
  endtask

  // A new loss 0 to 3 core cycles after the edge that shows st_rclk_up high
  task automatic group_stop_after_return(int p);
    lost_until_phase(p, 300, 0.3);
    while (!st_rclk_up[p]) begin
      @(posedge core_clk);
    end
    core_cycles(p);
    #(1.0ns);
    lost_until_phase(p, 300, real'(p) / 4.0 + 0.1);
  endtask

  task automatic case_stop_after_return();
    begin_case("stop_after_return");
    for (int round = 0; round < 2; round++) begin
      set_rclk(round == 0 ? 22.72 : 50.0);
      wait_sets(1);
      wait_position(SET_CYCLES / 2 - 30);
      fork
        group_stop_after_return(0);
        group_stop_after_return(1);
        group_stop_after_return(2);
        group_stop_after_return(3);
      join
      wait_sets(2);
    end
    end_case(2);
  endtask

  task automatic all_fall_at_phase(real offset);
    fork
      lost_until_phase(0, 0, offset);
      lost_until_phase(1, 0, offset + 0.25);
      lost_until_phase(2, 0, offset + 0.5);
      lost_until_phase(3, 0, offset + 0.75);
    join
  endtask

  // rst_n during a read stop: once with sig_lost held past the reset until sets of the new
  // session are logged, once with sig_lost falling while rst_n is low
  task automatic case_reset_in_stop();
    begin_case("reset_in_stop");
    set_rclk(50.0);
    wait_sets(1);
    wait_position(SET_CYCLES / 2 - 30);
    sig_lost_extra = '1;
    core_cycles(100);
    reset_mid_cycle = 1'b0;
    core_reset(200.0, 2);
    wait_sets(5);

    // After a loss of several sets the PHY plays the frame 3 sets behind, due at mid-set
    wait_position(SET_CYCLES / 2 + 10);
    all_fall_at_phase(0.1);
    wait_sets(2);

    // Where the write domain restarts is not known here, so no frame is held for this return
    return_hold = '{1'b0, 1'b0, 1'b0, 1'b0};
    wait_position(SET_CYCLES / 2 - 30);
    sig_lost_extra = '1;
    core_cycles(100);
    fork
      core_reset(300.0, 2);
      begin
        #(150.0ns);
        sig_lost_extra = '0;
      end
    join
    wait_sets(5);
    return_hold = '{1'b1, 1'b1, 1'b1, 1'b1};
    end_case(1);
  endtask

  // sig_lost raised in scan mode changes nothing, and acts as just raised when scan mode ends
  task automatic case_scan_loss();
    begin_case("scan_loss");
    set_rclk(22.72);
    wait_sets(1);
    wait_position(SET_CYCLES / 2 - 30);
    scan_mode = 1'b1;
    core_cycles(4);
    scan_check = 1'b1;
    sig_lost_extra = '1;
    core_cycles(60);
    scan_check = 1'b0;
    #(1.3ns);
    scan_mode = 1'b0;
    core_cycles(250);
    all_fall_at_phase(0.6);
    wait_sets(2);
    end_case(1);
  endtask

  // Set numbers counted past the wrap, from the sets that the model has seen written or cut
  int set_laps;
  int set_seen = -1;

  always @(posedge core_clk) begin
    if (last_set >= 0) begin
      if (set_seen >= 0 && last_set < set_seen - 512) begin
        set_laps++;
      end
      set_seen = last_set;
    end
  end

  function automatic int sets_so_far();
    return set_laps * 1024 + set_seen;
  endfunction

  task automatic wait_set(int target);
    while (sets_so_far() < target) begin
      core_cycles(16);
    end
  endtask

  int wrap_fails;
  int wrap_aged;
  int wrap_skipped;
  int wrap_rewrites;
  int wrap_dropped;
  int wrap_passes;

  function automatic void wrap_mark();
    wrap_fails = count_fails;
    wrap_aged = count_aged;
    wrap_skipped = count_skipped;
    wrap_rewrites = count_rewrites;
    wrap_dropped = count_dropped_results;
    wrap_passes = count_passes;
  endfunction

  function automatic void wrap_report(int from, int to);
    $display("wrap: sets %0d to %0d: %0d passes, %0d fails (%0d aged, %0d skipped), %0d rewrites, %0d results dropped",
             from, to, count_passes - wrap_passes, count_fails - wrap_fails, count_aged - wrap_aged,
             count_skipped - wrap_skipped, count_rewrites - wrap_rewrites,
             count_dropped_results - wrap_dropped);
  endfunction

  function automatic void wrap_faults(int permille);
    fault_c1_permille = permille;
    fault_skip_permille = permille / 2;
    fault_crc_permille = permille / 3;
    fault_repeat_permille = permille / 2;
  endfunction

  // Sustained workload past set 1,024 (+wrap_sets, at least 1,600 for the long form). Fails,
  // skipped, aged and late results bunch around sets 256, 512, 768 and 1,024, where the set
  // number's bits 8 and 9 change, and a write stop and a signal loss come just across 1,024.
  bit reopen_sent [2];

  task automatic run_set_wrap();
    int last;
    last = 1600;
    void'($value$plusargs("wrap_sets=%d", last));
    configure(4, 12, 8);
    start_session(2);
    read_distance = '{3, 3, 3, 3};
    wrap_faults(4);

    // A slot closed for a write error is opened again, so that new CQs keep coming
    fork
      forever begin
        core_cycles(64);
        for (int s = 0; s < 2; s++) begin
          if (slot_state[s] == SLOT_CLOSED && open_allowed && !reopen_sent[s]) begin
            command_queue.push_back(slot_command(BEAT_OPEN, s));
            reopen_sent[s] = 1'b1;
          end else if (slot_state[s] == SLOT_OPEN) begin
            reopen_sent[s] = 1'b0;
          end
        end
      end
    join_none

    for (int boundary = 256; boundary < last; boundary += 256) begin
      wait_set(boundary - 14);
      wrap_mark();
      wrap_faults(40);

      // Rewrites whose earliest set lies past the wrap, then entries that age across it while
      // read-back runs past the log, then skipped entries when it returns to 3
      if (boundary == 1024) begin
        wait_set(boundary - 6);
        read_distance = '{PAST_LOG, PAST_LOG, PAST_LOG, PAST_LOG};
        wait_set(boundary - 3);
        write_stop_pulse(300.0 * core_period_ns, 1'b1);
        wait_set(boundary + 3);
        lose_signal(1, 300);
        wait_set(boundary + PAST_LOG - 4);
        read_distance = '{3, 3, 3, 3};
      end
      wait_set(boundary + PAST_LOG - 2);
      wrap_faults(4);
      wait_set(boundary + PAST_LOG + 6);
      wrap_report(boundary - 14, boundary + PAST_LOG + 6);
    end
    wait_set(last);
    wrap_faults(0);
    drain(80);
    $display("wrap: highest set %0d (set number %0d), %0d frames repeated, %0d write errors", sets_so_far(),
             last_set, read_frames_repeated[0] + read_frames_repeated[1] + read_frames_repeated[2]
             + read_frames_repeated[3], count_errors);
  endtask

  // A result of the read PHY that the model has not taken yet
  function automatic bit result_posted(logic [15:0] id, int attempt);
    foreach (events[i]) begin
      if (events[i].kind == EV_RESULT && header_id(events[i].header) == id
          && header_attempt(events[i].header) == attempt) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A write error closes the slot and an open of it waits for the old generation. While it
  // waits, a third failure of the old generation is dropped with no write error, a close
  // changes nothing and a second open joins the waiting one.
  task automatic run_reopen_wait();
    logic [15:0] first_victim;
    logic [15:0] second_victim;
    logic [3:0] old_gen;
    int limit;

    configure(4, 1, 8);
    start_session(0);
    close_on_error = 1'b1;
    read_distance = '{2, 2, 2, 2};
    command_queue.push_back(slot_command(BEAT_OPEN, ERROR_SLOT));
    while (slot_gen[ERROR_SLOT] < 0) begin
      core_cycles(16);
    end

    // Two victims on channel 0 in consecutive sets, so that the second one's third attempt
    // is on tape when the first one's write error closes the slot
    old_gen = 4'(slot_gen[ERROR_SLOT]);
    first_victim = {3'(ERROR_SLOT), old_gen, 9'd64};
    second_victim = first_victim + 16'd16;
    fail_always[first_victim] = 1'b1;
    fail_always[second_victim] = 1'b1;
    limit = u_write_phy.counted_sets + 24;

    // Write error, close by the buffer manager, then the open
    while (!(st_err_valid && st_err_id == first_victim)) begin
      @(posedge core_clk);
      if (u_write_phy.counted_sets > limit) begin
        bench_fail($sformatf("case reopen_wait: no write error for %s", id_text(first_victim)));
        return;
      end
    end
    while (st_open[ERROR_SLOT]) begin
      @(posedge core_clk);
      if (u_write_phy.counted_sets > limit) begin
        bench_fail($sformatf("case reopen_wait: slot %0d not closed after the write error", ERROR_SLOT));
        return;
      end
    end
    command_queue.push_back(slot_command(BEAT_OPEN, ERROR_SLOT));

    // Third failure of the second victim while the open waits
    while (!result_posted(second_victim, 2)) begin
      @(posedge core_clk);
      if (st_open[ERROR_SLOT] || u_write_phy.counted_sets > limit) begin
        bench_fail($sformatf("case reopen_wait: no third failure of %s while the open of slot %0d waited",
                             id_text(second_victim), ERROR_SLOT));
        return;
      end
    end
    repeat (40) begin
      @(posedge core_clk);
      if (st_err_valid && st_err_id == second_victim) begin
        bench_fail($sformatf("case reopen_wait: write error for %s, whose slot %0d is not open",
                             id_text(second_victim), ERROR_SLOT));
      end
    end

    // Close and open while the open still waits
    command_queue.push_back(slot_command(BEAT_CLOSE, ERROR_SLOT));
    command_queue.push_back(slot_command(BEAT_OPEN, ERROR_SLOT));
    while (command_queue.size() > 0) begin
      @(posedge core_clk);
    end
    core_cycles(4);
    if (st_open[ERROR_SLOT]) begin
      bench_fail($sformatf("case reopen_wait: slot %0d open before the close and the open were taken",
                           ERROR_SLOT));
    end

    // The open is carried out once: st_open rises and stays, and new CQs come from the next
    // generation
    while (!st_open[ERROR_SLOT]) begin
      @(posedge core_clk);
      if (u_write_phy.counted_sets > limit) begin
        bench_fail($sformatf("case reopen_wait: waiting open of slot %0d never carried out", ERROR_SLOT));
        return;
      end
    end
    limit = u_write_phy.counted_sets + 4;
    while (u_write_phy.counted_sets < limit) begin
      @(posedge core_clk);
      if (!st_open[ERROR_SLOT]) begin
        bench_fail($sformatf("case reopen_wait: slot %0d closed after its open was carried out", ERROR_SLOT));
        break;
      end
      for (int h = 0; h < 2; h++) begin
        logic [15:0] id;
        id = h == 0 ? fr_id0 : fr_id1;
        if (fr_valid && fr_full[h] && id[15:13] == 3'(ERROR_SLOT) && id[12:9] != old_gen + 4'd1) begin
          bench_fail($sformatf("case reopen_wait: new CQ %s fetched, expected generation %0d", id_text(id),
                               old_gen + 4'd1));
        end
      end
    end
    if (slot_next[ERROR_SLOT] == 0) begin
      bench_fail($sformatf("case reopen_wait: no new CQ of slot %0d placed after the open", ERROR_SLOT));
    end
    fail_always.delete();
    close_all();
    drain(8);
  endtask

  task automatic run_read_return();
    start_session(2);
    read_distance = '{3, 3, 3, 3};
    wait_sets(4);
    return_hold = '{1'b1, 1'b1, 1'b1, 1'b1};
    case_return("return_44mhz", 22.72);
    case_return("return_20mhz", 50.0);
    case_loss_in_release();
    case_stop_after_return();
    case_reset_in_stop();
    case_scan_loss();
    return_case = "";
    set_rclk(22.72);
    drain(80);
    $display("bench: read group returns checked at their earliest edge: %0d %0d %0d %0d",
             returns_checked[0], returns_checked[1], returns_checked[2], returns_checked[3]);
  endtask

  //--------------------------------------------------------------------------
  // Main sequence and watchdog
  //--------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    make_scramble_mask();
    close_on_error = 1'b1;
    model_init();
    $display("bench: run %s, seed %0d", test_name, seed);

    // Reset at its minimum length for the reset runs, from whatever state the flops start in
    if (test_name == "reset_core") begin
      rst_n = 1'b1;
      #(0.1ns);
      rst_n = 1'b0;
      #(10.0ns);
    end else begin
      rst_n = 1'b1;
      #(0.1ns);
      rst_n = 1'b0;
      #(100.0ns);
    end
    checks_on = 1'b1;
    rst_n = 1'b1;

    case (test_name)
      "workload": run_workload();
      "rewrite": run_rewrite();
      "errors": begin
        run_errors();
        core_reset(100.0, 0);
        run_reopen_wait();
      end
      "aging": run_aging();
      "bitmap": run_bitmap();
      "config": run_config();
      "reset_core": run_reset_core();
      "reset_write": run_reset_write();
      "reset_read": begin
        run_reset_read();
        core_reset(100.0, 0);
        run_read_return();
      end
      "tape_stop": run_tape_stop();
      "late": run_late();
      "stop_restart": run_stop_restart();
      "read_return": run_read_return();
      "set_wrap": run_set_wrap();
      "reopen_wait": run_reopen_wait();
      default: bench_fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    real limit_ns;
    limit_ns = 700.0e3;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns * 1.0ns);
    bench_fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, limit_ns));
    model_final_checks();
    $display("bench: %0d errors, %0d of them in the return checks of the read groups", errors, return_errors);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
