`timescale 1ns/1ps
// Read PHY of one read group: plays the tape back on its own recovered clock, with faults
module cqp_tb_read_phy
  import cqp_pkg::*;
  import cqp_tb_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rclk_up,
  input  logic        lost_extra,
  output logic        rclk,
  output logic        sig_lost,
  output logic [43:0] rb_sym
);

  localparam logic [10:0] IDLE = 11'h000;

  bit running = 1'b1;
  logic [10:0] symbols [PART_CHANNELS][$];
  bit last_status [PART_CHANNELS][$];
  logic [63:0] sent_header [PART_CHANNELS];
  int sent_c1 [PART_CHANNELS];
  bit report_due [PART_CHANNELS];
  int read_index;
  bit frame_busy;
  real lost_rise_ns = -1.0e9;
  real lost_fall_ns = -1.0e9;
  bit lost_active;
  real frame_start_ns;
  real reset_rise_ns = -1.0e9;
  bit down_watch;
  real settle_ns;
  bit up_watch;
  bit up_strict;
  real result_edge_ns = -1.0e9;

  // Back in service from the first rclk edge that sees st_rclk_up high after the group was
  // down; frames that start from that edge on are judged exactly
  real service_ns = 1.0e18;
  bit return_wait = 1'b1;
  bit down_seen;
  bit return_frame;
  bit return_due [PART_CHANNELS];

  // Recovered clock, stopped during a signal loss
  initial begin
    real half;
    rclk = 1'b0;
    sig_lost = 1'b0;
    rb_sym = '0;
    #(1.0ns * rand_range(0, 2000) / 100.0);
    forever begin
      half = rclk_period_ns[GROUP] / 2.0;
      if (running) begin
        rclk = ~rclk;
      end
      #(half * 1.0ns);
    end
  end

  function automatic int c1_pass();
    int high;
    high = threshold < threshold_previous ? threshold : threshold_previous;
    if ($urandom_range(9) == 0) begin
      return high;
    end
    if (high > 3) begin
      high = 3;
    end
    return rand_range(0, high);
  endfunction

  function automatic int c1_fail();
    int low;
    low = threshold > threshold_previous ? threshold : threshold_previous;
    if ($urandom_range(9) < 3) begin
      return low + 1;
    end
    return rand_range(low + 1, 255);
  endfunction

  // Builds the symbols of one channel's frame, with the faults that apply to it. The first
  // frame after a return has a single sync symbol and no idle ahead of it, so that it is lost
  // if the verify units do not take symbols from the edge after the one that saw st_rclk_up.
  function automatic void load_frame(int k, tape_frame_t f, bit first = 1'b0);
    logic [63:0] h;
    int c;
    int payload;
    int c1 [4];
    bit bad_c1;
    int sync_count;
    c = GROUP * PART_CHANNELS + k;
    h = f.header;
    bad_c1 = 1'b0;

    // Frames of an earlier session fail their C1 check, so only the session rule drops them
    if (fail_old_session && header_full(h) && header_session(h) != session) begin
      bad_c1 = 1'b1;
    end
    if (header_full(h) && f.counted) begin
      if (fault_skip_permille > 0 && $urandom_range(999) < fault_skip_permille) begin
        read_frames_skipped[GROUP]++;
        return;
      end
      if (fail_always.exists(header_id(h)) || int'(header_set(h)) == fail_set_number
          || c == failing_channel) begin
        bad_c1 = 1'b1;
      end
      if (fault_c1_permille > 0 && $urandom_range(999) < fault_c1_permille) begin
        bad_c1 = 1'b1;
      end
      if (first && k == return_fail_channel[GROUP]) begin
        bad_c1 = 1'b1;
        return_failing[GROUP]++;
      end
      if (fault_crc_permille > 0 && $urandom_range(999) < fault_crc_permille) begin
        int bit_index;
        bit_index = 56 + rand_range(0, 7);
        h[bit_index] = ~h[bit_index];
      end
      if (c == corrupt_set_channel && int'(header_set(h)) == corrupt_set_number
          || fault_corrupt_set_permille > 0 && $urandom_range(999) < fault_corrupt_set_permille) begin
        h[7:0] = h[7:0] + 8'd8;
      end
    end
    for (int i = 0; i < 4; i++) begin
      c1[i] = c1_pass();
    end
    if (bad_c1) begin
      int codeword;
      codeword = rand_range(0, 3);
      c1[codeword] = c1_fail();
    end
    sync_count = $urandom_range(9) == 0 ? rand_range(1, 3) : 4;
    if (first) begin
      sync_count = 1;
    end
    for (int i = 4 - sync_count; i < 4; i++) begin
      logic [7:0] sync_byte;
      sync_byte = i == 0 ? SYNC_BYTE0 : i == 1 ? SYNC_BYTE1 : i == 2 ? SYNC_BYTE2 : SYNC_BYTE3;
      push_symbol(k, {2'b11, 1'b0, sync_byte}, 1'b0, first);
    end
    if (f.length < 12) begin
      for (int i = 0; i < int'(f.length) - 4; i++) begin
        push_symbol(k, {3'b100, h[8*i +: 8]}, 1'b0);
      end
      return;
    end
    for (int i = 0; i < 8; i++) begin
      push_symbol(k, {3'b100, h[8*i +: 8]}, 1'b0);
    end
    payload = rand_range(0, read_payload_max);
    for (int j = 0; j < payload; j++) begin
      logic [7:0] data;
      data = scramble_mask[j];
      if (header_full(h)) begin
        data = data ^ payload_byte(header_id(h), j);
      end
      push_symbol(k, {3'b100, data}, 1'b0);
    end
    for (int i = 0; i < 4; i++) begin
      push_symbol(k, {3'b101, 8'(c1[i])}, i == 3);
    end
    sent_header[k] = h;
    sent_c1[k] = c1[0];
    for (int i = 1; i < 4; i++) begin
      if (c1[i] > sent_c1[k]) begin
        sent_c1[k] = c1[i];
      end
    end
  endfunction

  function automatic void push_symbol(int k, logic [10:0] symbol, bit last, bit no_idle = 1'b0);
    while (!no_idle && read_idle_permille > 0 && $urandom_range(999) < read_idle_permille) begin
      symbols[k].push_back(IDLE);
      last_status[k].push_back(1'b0);
    end
    symbols[k].push_back(symbol);
    last_status[k].push_back(last);
  endfunction

  function automatic bit frame_ready();
    int written;
    written = tape[0].size();
    if (!read_enable[GROUP] || read_index >= written) begin
      return 1'b0;
    end
    if (written - read_index > read_distance[GROUP] + 1) begin
      read_frames_skipped[GROUP] += PART_CHANNELS * (written - read_distance[GROUP] - read_index);
      read_index = written - read_distance[GROUP];
    end
    if (written - read_index > read_distance[GROUP]) begin
      return 1'b1;
    end
    return written - read_index == read_distance[GROUP] && write_position >= SET_CYCLES / 2;
  endfunction

  function automatic void abandon_frames();
    for (int k = 0; k < PART_CHANNELS; k++) begin
      symbols[k].delete();
      last_status[k].delete();
      report_due[k] = 1'b0;
      return_due[k] = 1'b0;
    end
    frame_busy = 1'b0;
  endfunction

  // A loss raised in scan mode acts on the design only once scan mode ends
  function automatic real loss_start_ns();
    return lost_rise_ns > scan_end_ns ? lost_rise_ns : scan_end_ns;
  endfunction

  function automatic bit holding();
    return return_wait || lost_active || sig_lost || lost_extra;
  endfunction

  always @(posedge rclk) begin
    logic [43:0] next;
    bit unsure;
    bit first;
    string note;

    first = 1'b0;
    if (return_wait && down_seen && rclk_up && rst_n && !sig_lost && !lost_extra && !lost_active) begin
      return_wait = 1'b0;
      service_ns = $realtime;
      first = return_hold[GROUP];
    end

    // Symbols driven at the previous edge are sampled now
    for (int k = 0; k < PART_CHANNELS; k++) begin
      if (report_due[k]) begin
        report_due[k] = 1'b0;
        unsure = frame_start_ns < service_ns;
        note = "";
        if (!unsure && frame_start_ns < settle_ns) begin
          note = $sformatf("a frame of group %0d that started %0.1f ns after the first rclk edge with st_rclk_up high",
                           GROUP, frame_start_ns - service_ns);
          if (return_due[k]) begin
            note = {note, ", case ", return_case};
          end
        end
        if (rst_n && !sig_lost && !lost_extra && !lost_active) begin
          read_results[GROUP]++;
          result_edge_ns = $realtime;
          if (return_due[k] && header_full(sent_header[k])) begin
            return_judged[GROUP]++;
          end
          model_result(GROUP * PART_CHANNELS + k, sent_header[k], sent_c1[k], unsure, note);
        end
        return_due[k] = 1'b0;
      end
    end

    if (first && (frame_busy || !frame_ready())) begin
      return_missing[GROUP]++;
      bench_fail($sformatf("case %s: group %0d has no frame to start at the first rclk edge with st_rclk_up high (tape %0d, next %0d, position %0d)",
                           return_case, GROUP, tape[0].size(), read_index, write_position));
    end else if (!frame_busy && !(return_hold[GROUP] && holding()) && frame_ready()) begin
      // A repeated frame reads back the previous set once more, late
      if (!first && read_index > 0 && fault_repeat_permille > 0
          && $urandom_range(999) < fault_repeat_permille) begin
        read_index--;
        read_frames_repeated[GROUP]++;
      end
      for (int k = 0; k < PART_CHANNELS; k++) begin
        load_frame(k, tape[GROUP * PART_CHANNELS + k][read_index], first);
        return_due[k] = first;
      end
      read_index++;
      read_frames_played[GROUP]++;
      frame_start_ns = $realtime;
      frame_busy = 1'b1;
      if (first) begin
        return_started[GROUP]++;
      end
    end

    next = '0;
    frame_busy = 1'b0;
    for (int k = 0; k < PART_CHANNELS; k++) begin
      if (symbols[k].size() > 0) begin
        next[11*k +: 11] = symbols[k].pop_front();
        report_due[k] = last_status[k].pop_front();
        frame_busy = 1'b1;
      end
    end
    rb_sym <= #(3.0ns) next;
  end

  // Signal loss: the clock stops with sig_lost high, or a short pulse alone
  initial begin
    forever begin
      @(posedge core_clk);
      if (signal_loss_ns[GROUP] > 0 && (!signal_loss_at_result[GROUP]
          || $realtime - result_edge_ns < core_period_ns)) begin
        lose_signal(signal_loss_ns[GROUP]);
        signal_loss_ns[GROUP] = 0;
      end
    end
  end

  task automatic lose_signal(int duration_ns);
    real extra;
    extra = signal_loss_at_result[GROUP] ? signal_loss_delay_ns[GROUP] : real'($urandom_range(700)) / 100.0;
    #(extra * 1.0ns);
    lost_active = 1'b1;
    sig_lost = 1'b1;
    lost_rise_ns = $realtime;
    down_watch = 1'b1;
    leave_service();
    model_signal_lost(GROUP);
    abandon_frames();
    if (duration_ns >= 50) begin
      #(2.0ns * rclk_period_ns[GROUP]);
      running = 1'b0;
      #(1.0ns * (duration_ns - 4.0 * rclk_period_ns[GROUP]));
      running = 1'b1;
      #(2.0ns * rclk_period_ns[GROUP]);
    end else begin
      #(1.0ns * duration_ns);
    end
    sig_lost = 1'b0;
    lost_fall_ns = $realtime;
    abandon_frames();
    settle_ns = lost_fall_ns;
    if (lost_rise_ns + 23.0 * core_period_ns > settle_ns) begin
      settle_ns = lost_rise_ns + 23.0 * core_period_ns;
    end
    settle_ns += 17.0 * rclk_period_ns[GROUP];
    lost_active = 1'b0;
    up_watch = 1'b1;
    up_strict = duration_ns >= 50.0 * core_period_ns;
  endtask

  always @(posedge rst_n) begin
    reset_rise_ns = $realtime;
    if (reset_rise_ns + 4.0 * core_period_ns + 17.0 * rclk_period_ns[GROUP] > settle_ns) begin
      settle_ns = reset_rise_ns + 4.0 * core_period_ns + 17.0 * rclk_period_ns[GROUP];
    end
  end

  always @(negedge rst_n) begin
    leave_service();
  end

  function automatic void leave_service();
    service_ns = 1.0e18;
    return_wait = 1'b1;
    down_seen = 1'b0;
  endfunction

  // Signal loss driven by the sequence itself, with the clock running
  always @(posedge lost_extra) begin
    lost_active = 1'b1;
    lost_rise_ns = $realtime;
    down_watch = 1'b1;
    leave_service();
    model_signal_lost(GROUP);
    abandon_frames();
  end

  always @(negedge lost_extra) begin
    lost_fall_ns = $realtime;
    abandon_frames();
    settle_ns = lost_fall_ns;
    if (lost_rise_ns + 23.0 * core_period_ns > settle_ns) begin
      settle_ns = lost_rise_ns + 23.0 * core_period_ns;
    end
    settle_ns += 17.0 * rclk_period_ns[GROUP];
    lost_active = 1'b0;
    up_watch = 1'b1;
    up_strict = lost_fall_ns - lost_rise_ns >= 50.0 * core_period_ns;
  end

  // In service again within 16 recovered-clock cycles of the release
  initial begin
    forever begin
      @(posedge core_clk);
      if (return_wait && !rclk_up) begin
        down_seen = 1'b1;
      end
      if (down_watch && !rclk_up) begin
        down_watch = 1'b0;
      end
      if (down_watch && !scan_on && $realtime - loss_start_ns() > 40.0 * core_period_ns) begin
        bench_fail($sformatf("group %0d: st_rclk_up stayed high through a signal loss", GROUP));
        down_watch = 1'b0;
      end
      if ((sig_lost || lost_extra) && !scan_on && $realtime - loss_start_ns() > 8.0 * core_period_ns && rclk_up) begin
        bench_fail($sformatf("group %0d: st_rclk_up high during a signal loss", GROUP));
      end
      if (up_watch && rclk_up && $realtime - lost_fall_ns > 2.0 * core_period_ns) begin
        real limit;
        real start;
        up_watch = 1'b0;
        start = lost_fall_ns;
        if (!up_strict && lost_rise_ns + 23.0 * core_period_ns > start) begin
          start = lost_rise_ns + 23.0 * core_period_ns;
        end
        limit = 16.0 * rclk_period_ns[GROUP] + 3.0 * core_period_ns;
        if ($realtime - start > limit) begin
          bench_fail($sformatf("group %0d back in service %0.1f ns after its release", GROUP,
                               $realtime - start));
        end
        bench_note($sformatf("read group %0d back: st_rclk_up %0d rclk cycles after release", GROUP,
                             int'(($realtime - start) / rclk_period_ns[GROUP])));
      end
    end
  end

endmodule
