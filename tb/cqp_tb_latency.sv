`timescale 1ns/1ps
// Latency from a data set's last read-back symbol to its release, at the ports
module cqp_tb_latency
  import cqp_pkg::*;
  import cqp_tb_pkg::*;
(
  input logic             core_clk,
  input logic             wclk,
  input logic [PARTS-1:0] rclk,
  input logic             rst_n,
  input logic [43:0]      rb_sym [PARTS],
  input logic [143:0]     ws_sym,
  input logic             ig_valid,
  input logic             ig_ready,
  input logic [63:0]      ig_data,
  input logic             dr_valid,
  input logic [2:0]       dr_slot,
  input logic [3:0]       dr_gen,
  input logic [7:0]       st_open,
  input logic             st_err_valid,
  input logic [8:0]       st_queue
);

  // Core cycles from the rclk edge that writes the result FIFO to the edge that drives dr_valid
  localparam int RELEASE_CYCLES = 11;

  // Windows around that write edge in which a fail, a logged set or the clears of an open can
  // hold the result up, in core cycles, and the longest a failing result can hold the head
  localparam int FAIL_BEFORE = 40;
  localparam int FAIL_AFTER = 20;
  localparam int SET_BEFORE = 40;
  localparam int SET_AFTER = 12;
  localparam int OPEN_AFTER = 50;
  localparam int FAIL_HEAD_CYCLES = 16;
  localparam real THRESHOLD_NS = 2000.0;
  localparam real KEEP_NS = 6000.0;
  localparam real EPSILON_NS = 0.002;

  class read_result;
    real end_ns;
    real third_edge_ns = -1.0;
    real write_ns = -1.0;
    int end_edge;
    int write_edge;
    int group;
    int channel;
    logic [15:0] id;
    int c1;
    bit may_pass;
    bit may_fail;
    bit staged_late;
    bit head_late;
    real pass_valid_max_ns;
  endclass

  class release_record;
    int slot;
    int gen;
    real launch_ns;
    real seen_ns;
  endclass

  read_result results [$];
  release_record releases [$];
  real fail_ns [$];
  real set_ns [$];
  real open_ns [$];
  real core_edge_ns = -1.0;
  real core_period = 0.0;

  // Read-back frames, decoded as the verify unit does
  typedef enum int {SEARCH, HEADER, PAYLOAD, STATUS} frame_state_e;
  frame_state_e state [CHANNELS];
  int count [CHANNELS];
  logic [15:0] crc [CHANNELS];
  logic [7:0] header [CHANNELS][8];
  int c1_max [CHANNELS];
  int edges [PARTS];
  int last_write_edge [PARTS] = '{default: -1};

  for (genvar p = 0; p < PARTS; p++) begin : g_group
    always @(posedge rclk[p]) begin
      edges[p]++;
      foreach (results[i]) begin
        if (results[i].group == p && results[i].end_edge + 3 == edges[p]) begin
          results[i].third_edge_ns = $realtime;
        end
        if (results[i].group == p && results[i].write_edge == edges[p]) begin
          results[i].write_ns = $realtime;
        end
      end
      for (int k = 0; k < PART_CHANNELS; k++) begin
        read_symbol(p, k, rb_sym[p][11*k +: 11]);
      end
    end
  end

  function automatic void read_symbol(int p, int k, logic [10:0] s);
    int c;
    bit data;
    bit status;
    c = p * PART_CHANNELS + k;
    data = s[10:8] === 3'b100;
    status = s[10:8] === 3'b101;
    if (s[10:9] === 2'b11) begin
      state[c] = HEADER;
      count[c] = 0;
      crc[c] = CRC_INIT;
      return;
    end
    case (state[c])
      HEADER: begin
        if (status) begin
          state[c] = SEARCH;
        end else if (data) begin
          header[c][count[c]] = s[7:0];
          crc[c] = crc16_byte(crc[c], s[7:0]);
          count[c]++;
          if (count[c] == 8) begin
            state[c] = PAYLOAD;
          end
        end
      end
      PAYLOAD: begin
        if (status) begin
          state[c] = STATUS;
          count[c] = 1;
          c1_max[c] = int'(s[7:0]);
        end
      end
      STATUS: begin
        if (status) begin
          count[c]++;
          if (int'(s[7:0]) > c1_max[c]) begin
            c1_max[c] = int'(s[7:0]);
          end
          if (count[c] == 4) begin
            state[c] = SEARCH;
            if (crc[c] == 16'h0000 && header[c][1][4] && int'(header[c][4][3:0]) == k) begin
              add_result(p, c);
            end
          end
        end
      end
      default: ;
    endcase
  endfunction

  // One result a cycle into staging, so a later one waits for those ahead
  function automatic void add_result(int p, int c);
    read_result r;
    r = new();
    r.end_ns = $realtime;
    r.end_edge = edges[p];
    r.group = p;
    r.channel = c;
    r.id = {header[c][3], header[c][2]};
    r.c1 = c1_max[c];
    r.write_edge = edges[p] + 3;
    if (last_write_edge[p] + 1 > r.write_edge) begin
      r.write_edge = last_write_edge[p] + 1;
    end
    r.staged_late = r.write_edge != edges[p] + 3;
    last_write_edge[p] = r.write_edge;
    results.push_back(r);
  endfunction

  // Threshold register, from the write packets on the ingress port
  int threshold_value [$] = '{int'(THRESHOLD_RESET)};
  real threshold_ns [$] = '{0.0};
  int pair_beats_left;

  always @(posedge core_clk) begin
    if (rst_n !== 1'b1) begin
      pair_beats_left = 0;
      if (threshold_value[$] != int'(THRESHOLD_RESET)) begin
        threshold_value.push_back(int'(THRESHOLD_RESET));
        threshold_ns.push_back($realtime);
      end
    end else if (ig_valid === 1'b1 && ig_ready === 1'b1) begin
      if (pair_beats_left > 0) begin
        pair_beats_left--;
      end else if (ig_data[63:60] == BEAT_PAIR) begin
        pair_beats_left = WORDS_PER_CQ;
      end else if (ig_data[63:60] == BEAT_WRITE && ig_data[55:48] == REG_THRESHOLD) begin
        threshold_value.push_back(int'(ig_data[7:0]));
        threshold_ns.push_back($realtime);
      end
    end
  end

  // Whether a result can pass or fail under any threshold held near its decision
  function automatic void judge_c1(read_result r);
    int low;
    int high;
    low = 255;
    high = 0;
    foreach (threshold_value[i]) begin
      if (threshold_ns[i] <= r.end_ns + THRESHOLD_NS
          && (i == threshold_value.size() - 1 || threshold_ns[i+1] >= r.end_ns - THRESHOLD_NS)) begin
        low = threshold_value[i] < low ? threshold_value[i] : low;
        high = threshold_value[i] > high ? threshold_value[i] : high;
      end
    end
    r.may_pass = r.c1 <= high;
    r.may_fail = r.c1 > low;
  endfunction

  // Set starts, fails and opens near a result
  always @(posedge wclk) begin
    if (ws_sym[8:0] === {1'b1, SYNC_BYTE0}) begin
      set_ns.push_back($realtime);
    end
  end

  logic [8:0] queue_before;
  logic [7:0] open_before;

  always @(posedge core_clk) begin
    if (core_edge_ns >= 0.0) begin
      core_period = $realtime - core_edge_ns;
    end
    if (st_queue !== queue_before || st_err_valid === 1'b1) begin
      fail_ns.push_back(core_edge_ns);
    end
    if ((st_open & ~open_before) != '0) begin
      open_ns.push_back(core_edge_ns);
    end
    queue_before = st_queue;
    open_before = st_open;

    if (rst_n === 1'b1 && dr_valid === 1'b1) begin
      release_record d;
      d = new();
      d.slot = int'(dr_slot);
      d.gen = int'(dr_gen);
      d.launch_ns = core_edge_ns;
      d.seen_ns = $realtime;
      releases.push_back(d);
    end
    core_edge_ns = $realtime;

    // The model settles a release PROCESS_DELAY_NS after it; judge two edges earlier
    while (releases.size() > 0
           && releases[0].seen_ns + PROCESS_DELAY_NS - 2.0 * core_period <= $realtime) begin
      judge(releases.pop_front());
    end
    forget(results.size() > 0 && results[0].end_ns < $realtime - KEEP_NS);
  end

  function automatic void forget(bit old_result);
    if (old_result) begin
      void'(results.pop_front());
    end
    while (fail_ns.size() > 0 && fail_ns[0] < $realtime - KEEP_NS) void'(fail_ns.pop_front());
    while (set_ns.size() > 0 && set_ns[0] < $realtime - KEEP_NS) void'(set_ns.pop_front());
    while (open_ns.size() > 0 && open_ns[0] < $realtime - KEEP_NS) void'(open_ns.pop_front());
    while (threshold_ns.size() > 1 && threshold_ns[1] < $realtime - KEEP_NS) begin
      void'(threshold_ns.pop_front());
      void'(threshold_value.pop_front());
    end
  endfunction

  // Latest time each result can become a pass, with every result ahead in its group taking
  // the head for a pass or a drop, or FAIL_HEAD_CYCLES more for a fail
  function automatic void estimate();
    real head_free [PARTS];
    real tc;
    tc = core_period;
    for (int p = 0; p < PARTS; p++) begin
      head_free[p] = -1.0e9;
    end
    foreach (results[i]) begin
      read_result r;
      real head_max;
      r = results[i];
      if (r.write_ns < 0.0) begin
        continue;
      end
      judge_c1(r);
      r.head_late = head_free[r.group] > r.write_ns + 2.0 * tc + EPSILON_NS;
      head_max = r.head_late ? head_free[r.group] : r.write_ns + 3.0 * tc;
      r.pass_valid_max_ns = head_max + 2.0 * tc;
      head_free[r.group] = r.pass_valid_max_ns + 2.0 * tc + (r.may_fail ? FAIL_HEAD_CYCLES * tc : 0.0);
    end
  endfunction

  function automatic bit any_within(real times [$], real from_ns, real to_ns);
    foreach (times[i]) begin
      if (times[i] >= from_ns && times[i] <= to_ns) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // What shares the last result's way to the bitmap, or "" when nothing does
  function automatic string contention(read_result x);
    real tc;
    tc = core_period;
    if (x.staged_late) begin
      return "a result of its group was staged ahead of it";
    end
    if (x.head_late) begin
      return "a result of its group held the head of the result FIFO";
    end
    foreach (results[i]) begin
      read_result y;
      real limit_ns;
      y = results[i];
      if (y == x || y.group == x.group || !y.may_pass || y.write_ns < 0.0
          || y.end_ns > x.end_ns && y.write_ns >= x.write_ns + tc) begin
        continue;
      end

      // A pass of the same word joins it at the grant, another word must have gone a cycle earlier
      limit_ns = x.write_ns + ({y.id[15:13], y.id[8:4]} == {x.id[15:13], x.id[8:4]} ? 5.0 : 3.0) * tc;
      if (y.pass_valid_max_ns > limit_ns + EPSILON_NS) begin
        return $sformatf("a pass of group %0d could reach the grant with it or after it", y.group);
      end
    end
    if (any_within(fail_ns, x.write_ns - FAIL_BEFORE * tc, x.write_ns + FAIL_AFTER * tc)) begin
      return "a fail was being taken";
    end
    if (any_within(set_ns, x.write_ns - SET_BEFORE * tc, x.write_ns + SET_AFTER * tc)) begin
      return "a set was being logged";
    end
    if (any_within(open_ns, x.write_ns, x.write_ns + OPEN_AFTER * tc)) begin
      return "an open was clearing its bitmap words";
    end
    return "";
  endfunction

  function automatic void judge(release_record d);
    read_result x;
    real tc;
    real limit_ns;
    string reason;
    tc = core_period;
    if (slot_release_due[d.slot] <= 0.0) begin
      $display("latency: slot %0d released, not judged: the model left one of its CQs undecided", d.slot);
      return;
    end

    // Of several results at that instant, the one written last into its result FIFO
    foreach (results[i]) begin
      if (results[i].end_ns > slot_full_ns[d.slot] - EPSILON_NS && results[i].end_ns < slot_full_ns[d.slot] + EPSILON_NS
          && int'(results[i].id[15:13]) == d.slot && int'(results[i].id[12:9]) == d.gen
          && (x == null || results[i].write_ns >= x.write_ns)) begin
        x = results[i];
      end
    end
    if (x == null) begin
      bench_fail($sformatf("latency: the last pass of slot %0d generation %0d, sampled at %0.3f ns, is not a result at the read-back ports",
                           d.slot, d.gen, slot_full_ns[d.slot]));
      return;
    end

    // Never faster than the pipeline
    if (d.launch_ns <= x.third_edge_ns + (RELEASE_CYCLES - 1) * tc + EPSILON_NS) begin
      bench_fail($sformatf("latency: slot %0d released %0.2f core cycles after the third rclk edge of its last read-back symbol (channel %0d), the pipeline needs more than %0d",
                           d.slot, (d.launch_ns - x.third_edge_ns) / tc, x.channel, RELEASE_CYCLES - 1));
    end

    estimate();
    reason = contention(x);
    if (reason != "") begin
      $display("latency: slot %0d released %0.3f ns after its last read-back symbol (channel %0d), not judged: %s",
               d.slot, d.launch_ns - x.end_ns, x.channel, reason);
      return;
    end

    limit_ns = x.third_edge_ns - x.end_ns + RELEASE_CYCLES * tc;
    if (d.launch_ns - x.end_ns > limit_ns + EPSILON_NS) begin
      bench_fail($sformatf("latency: slot %0d released %0.3f ns after its last read-back symbol (channel %0d) with no contention, limit 3 rclk + %0d core cycles = %0.3f ns",
                           d.slot, d.launch_ns - x.end_ns, x.channel, RELEASE_CYCLES, limit_ns));
    end else begin
      $display("latency: slot %0d released %0.3f ns after its last read-back symbol (channel %0d) with no contention, limit %0.3f ns",
               d.slot, d.launch_ns - x.end_ns, x.channel, limit_ns);
    end
  endfunction

endmodule
