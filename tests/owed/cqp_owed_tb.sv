`timescale 1ns/1ps
// Fetch answers owed across write stops, on cqp_top with the bench's models
module cqp_owed_tb;

  import cqp_pkg::*;
  import cqp_tb_pkg::*;

  // Unanswered fetch requests that the buffer manager must hold (Integration notes, "Resets and
  // stops")
  localparam int OWED_LIMIT = 16;
  localparam int REQUESTS_PER_SET = CHANNELS / 2;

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
  logic [26:0] scan_out;

  assign sig_lost = sig_lost_phy | sig_lost_extra;

  cqp_top dut (
    .core_clk(core_clk),
    .wclk(wclk),
    .rclk0(rclk[0]),
    .rclk1(rclk[1]),
    .rclk2(rclk[2]),
    .rclk3(rclk[3]),
    .rst_n(rst_n),
    .write_stop(write_stop),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(27'd0),
    .scan_out(scan_out)
  );

  cqp_owed_buffer_manager u_buffer_manager (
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
  // Answers owed, counted at the ports
  //--------------------------------------------------------------------------

  // A request is owed from the edge that takes it until the edge that takes the first beat
  // of its pair packet. Both are seen at the edge, before the flops move.
  longint cycle;
  int owed;
  int owed_highest;
  longint owed_highest_cycle;
  bit owed_over;
  int owed_excursions;
  int pair_left;
  int set_requests;
  int last_set_requests;
  int sets_requested;
  bit proto_reported;
  bit reset_done;

  // Stops, and the answers owed across each
  int stops;
  longint first_stop_cycle = -1;
  int owed_at_stop;
  int answers_since_stop;
  bit first_request_watch;
  int owed_old_at_request = -1;

  always @(posedge core_clk) begin
    bit first_beat;
    if (rst_n && reset_done) begin
      cycle++;
      model_tick();
      model_open_status(st_open);

      first_beat = 1'b0;
      if (ig_valid === 1'b1 && ig_ready === 1'b1) begin
        if (pair_left > 0) begin
          pair_left--;
        end else if (ig_data[63:60] == BEAT_PAIR) begin
          pair_left = WORDS_PER_CQ;
          first_beat = 1'b1;
        end
      end
      if (first_beat) begin
        answers_since_stop++;
      end

      if (fr_valid === 1'b1) begin
        set_requests++;
        if (fr_pair == 3'(REQUESTS_PER_SET - 1)) begin
          sets_requested++;
          last_set_requests = set_requests;
          set_requests = 0;
        end
        if (first_request_watch) begin
          owed_old_at_request = owed_at_stop > answers_since_stop ? owed_at_stop - answers_since_stop : 0;
          if (stops <= 4 || trace) begin
            $display("owed: stop %0d: first request after it at core cycle %0d, %0d answers owed from before the stop",
                     stops, cycle, owed_old_at_request);
          end
        end
        first_request_watch = 1'b0;
      end

      owed += int'(fr_valid === 1'b1) - int'(first_beat);
      if (trace && (fr_valid === 1'b1 || first_beat)) begin
        $display("trace: core cycle %0d: %s%s owed %0d ready %b stop %b", cycle, fr_valid ? "request " : "",
                 first_beat ? "answer " : "", owed, ig_ready, write_stop);
      end
      if (owed < 0) begin
        bench_fail($sformatf("owed: pair packet with no request owed at core cycle %0d", cycle));
        owed = 0;
      end
      if (owed > owed_highest) begin
        owed_highest = owed;
        owed_highest_cycle = cycle;
      end
      if (owed > OWED_LIMIT && !owed_over) begin
        owed_over = 1'b1;
        owed_excursions++;
        bench_fail($sformatf("owed: %0d unanswered fetch requests at core cycle %0d (stop %0d), the limit is %0d",
                             owed, cycle, stops, OWED_LIMIT));
      end else if (owed <= OWED_LIMIT) begin
        owed_over = 1'b0;
      end

      if (st_proto_err === 1'b1 && !proto_reported) begin
        proto_reported = 1'b1;
        bench_fail($sformatf("owed: st_proto_err rose at core cycle %0d (stop %0d, %0d core cycles after the first stop, %0d answers owed)",
                             cycle, stops, first_stop_cycle < 0 ? 0 : cycle - first_stop_cycle, owed));
      end

      if ($isunknown({ig_ready, fr_valid, dr_valid, st_err_valid, st_open, st_wclk_up, st_rclk_up,
                      st_queue, st_proto_err})) begin
        bench_fail($sformatf("unknown control output at core cycle %0d: ready %b fr %b dr %b open %b up %b/%b proto %b",
                             cycle, ig_ready, fr_valid, dr_valid, st_open, st_wclk_up, st_rclk_up,
                             st_proto_err));
      end
    end
  end

  //--------------------------------------------------------------------------
  // Sequence tasks
  //--------------------------------------------------------------------------

  task automatic drive_point();
    @(posedge core_clk);
    #(1.0ns);
  endtask

  task automatic core_cycles(int count);
    repeat (count) drive_point();
  endtask

  task automatic wait_sets(int count);
    int target;
    target = u_write_phy.counted_sets + count;
    while (u_write_phy.counted_sets < target) begin
      drive_point();
    end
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

  function automatic void start_session(int slots);
    session_counter = session_counter % 7 + 1;
    command_queue.push_back(write_command(REG_SESSION, 32'(session_counter)));
    for (int s = 0; s < slots; s++) begin
      command_queue.push_back(slot_command(BEAT_OPEN, s));
    end
  endfunction

  // wclk stops inside the stop, as it does on tape
  task automatic stop_pulse(int length_cycles);
    stops++;
    if (first_stop_cycle < 0) begin
      first_stop_cycle = cycle;
    end
    owed_at_stop = owed;
    answers_since_stop = 0;
    first_request_watch = 1'b1;
    write_stop = 1'b1;
    #(2.0ns * wclk_period_ns);
    wclk_stopped = 1'b1;
    #(real'(length_cycles) * core_period_ns * 1.0ns - 4.0ns * wclk_period_ns);
    wclk_stopped = 1'b0;
    #(2.0ns * wclk_period_ns);
    write_stop = 1'b0;
    drive_point();
  endtask

  task automatic wait_wclk_up();
    int waited;
    waited = 0;
    while (st_wclk_up !== 1'b1 && waited < 200) begin
      drive_point();
      waited++;
    end
    if (st_wclk_up !== 1'b1) begin
      bench_fail($sformatf("st_wclk_up still low 200 core cycles after stop %0d ended", stops));
    end
  endtask

  // A set whose last request has just been taken
  task automatic wait_set_requested();
    int target;
    target = sets_requested + 1;
    while (sets_requested < target) begin
      drive_point();
    end
    if (last_set_requests != REQUESTS_PER_SET) begin
      bench_fail($sformatf("owed: set of %0d requests at core cycle %0d, expected %0d", last_set_requests, cycle,
                           REQUESTS_PER_SET));
    end
  endtask

  // Closes every open slot; what is still outstanding is dropped with it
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

  //--------------------------------------------------------------------------
  // Cases
  //--------------------------------------------------------------------------

  // One stop while the answers to 5 of the last set's 8 requests are still to come. The two
  // cut sets are placed again as soon as the write domain is released.
  localparam int STILL_TO_COME = 5;
  localparam int ONE_STOP_CYCLES = 77;

  bit every_read_passes;

  task automatic case_one_stop(int delay);
    u_buffer_manager.answer_delay = delay;
    start_session(SLOTS);
    wait_sets(3);
    if (st_open != 8'hFF) begin
      bench_fail($sformatf("owed: slots open %08b before the stop, expected all eight", st_open));
    end

    wait_set_requested();
    while (owed > STILL_TO_COME) begin
      drive_point();
    end
    if (owed != STILL_TO_COME) begin
      bench_fail($sformatf("owed: %0d answers owed at the stop, expected %0d", owed, STILL_TO_COME));
    end
    $display("owed: stop at core cycle %0d with %0d answers owed", cycle, owed);
    stop_pulse(ONE_STOP_CYCLES);
    wait_sets(6);

    // The case holds only if the cut sets were fetched again while old answers were still
    // being dropped
    if (count_cut_sets == 0 || owed_old_at_request <= 0) begin
      bench_fail($sformatf("owed: %0d sets cut, %0d old answers owed at the first request after the stop, expected some of each",
                           count_cut_sets, owed_old_at_request));
    end
    every_read_passes = 1'b1;
    close_all();
  endtask

  // Stops in a row, each 50 core cycles long, the next 20 to 80 core cycles after the write
  // domain is back in service, so that no set is written between them
  localparam int ROW_STOPS = 64;
  localparam int ROW_STOP_CYCLES = 50;

  task automatic case_stops_in_row();
    int sets_before;
    u_buffer_manager.answer_delay = 2;
    start_session(2);
    wait_sets(3);
    core_cycles(rand_range(0, 300));

    sets_before = u_write_phy.counted_sets;
    for (int k = 0; k < ROW_STOPS; k++) begin
      stop_pulse(ROW_STOP_CYCLES);
      wait_wclk_up();
      core_cycles(rand_range(20, 80));
    end
    if (u_write_phy.counted_sets != sets_before) begin
      bench_fail($sformatf("owed: %0d counted sets written between the stops, expected none",
                           u_write_phy.counted_sets - sets_before));
    end
    $display("owed: %0d stops in %0d core cycles, %0d answers owed after the last", stops,
             cycle - first_stop_cycle, owed);
    wait_sets(4);
    close_all();
  endtask

  // Late answers. Each request is answered LATE_CYCLES after it, so most sets go out as filler
  // while their answers are owed. The slots open just after a set is written, so that the set
  // placed next is empty and the one after it fetches a whole set, and the stop cuts both. The
  // empty set is written again about two frames (900 core cycles) after the release, while the
  // answers cut by the stop are still owed, and the next new set must then wait for room.
  localparam int LATE_CYCLES = 1400;
  localparam int LATE_OPEN_AFTER = 60;
  localparam int LATE_STOP_AFTER = 20;
  localparam int LATE_STOP_CYCLES = 60;
  localparam int LATE_SETS = 8;

  task automatic case_late_answers();
    int filler_before;
    u_buffer_manager.answer_delay = LATE_CYCLES;

    // The session is written at once and the slots opened later, because the model takes a set
    // placed before the session write and written after it as an error
    start_session(0);
    wait_sets(2);
    core_cycles(LATE_OPEN_AFTER);
    for (int slot = 0; slot < SLOTS; slot++) begin
      command_queue.push_back(slot_command(BEAT_OPEN, slot));
    end

    // Stop after the first set's requests
    while (u_buffer_manager.requests_taken == 0) begin
      drive_point();
    end
    core_cycles(LATE_STOP_AFTER);
    if (owed != REQUESTS_PER_SET) begin
      bench_fail($sformatf("owed: %0d answers owed at the stop, expected %0d", owed, REQUESTS_PER_SET));
    end
    $display("owed: stop at core cycle %0d with %0d answers owed", cycle, owed);
    stop_pulse(LATE_STOP_CYCLES);

    filler_before = u_write_phy.filler_sets;
    wait_sets(LATE_SETS);
    if (u_write_phy.filler_sets == filler_before) begin
      bench_fail($sformatf("owed: no filler set among the %0d sets after the stop", LATE_SETS));
    end
    every_read_passes = 1'b1;
    close_all();
  endtask

  //--------------------------------------------------------------------------
  // Main sequence and watchdog
  //--------------------------------------------------------------------------

  task automatic finish_run();
    core_cycles(int'(2.0 * PROCESS_DELAY_NS / core_period_ns) + 200);
    model_final_checks();
    if (every_read_passes && (count_fails != 0 || count_unknown != 0)) begin
      bench_fail($sformatf("owed: %0d read-backs failed and %0d undecided, expected none", count_fails, count_unknown));
    end
    $display("owed: case %s, highest unanswered %0d at core cycle %0d, %0d times above %0d, %0d stops",
             test_name, owed_highest, owed_highest_cycle, owed_excursions, OWED_LIMIT, stops);
    $display("bench: %0d frames checked, %0d counted sets, %0d filler sets, %0d fetch requests, %0d answers, %0d beats, longest ig_ready low %0d cycles",
             u_write_phy.frames_checked, u_write_phy.counted_sets, u_write_phy.filler_sets,
             u_buffer_manager.requests_taken, u_buffer_manager.answers_started,
             u_buffer_manager.beats_accepted, u_buffer_manager.ready_low_longest);
    for (int p = 0; p < PARTS; p++) begin
      $display("bench: read group %0d played %0d frames, %0d results", p, read_frames_played[p], read_results[p]);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("bench: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", test_name)) begin
      test_name = "one_stop";
    end
    trace = $test$plusargs("trace");
    // Seeded also without +seed, so that a run given only +case repeats the run with +seed=1
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    make_scramble_mask();
    close_on_error = 1'b1;
    model_init();
    $display("bench: owed answers case %s, seed %0d", test_name, seed);

    rst_n = 1'b1;
    #(0.1ns);
    rst_n = 1'b0;
    #(100.0ns);
    rst_n = 1'b1;
    reset_done = 1'b1;

    case (test_name)
      "one_stop": case_one_stop(2);
      "one_stop_slow": case_one_stop(140);
      "stops_in_row": case_stops_in_row();
      "late_answers": case_late_answers();
      default: bench_fail($sformatf("unknown case %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    real limit_ns;
    limit_ns = 400.0e3;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns * 1.0ns);
    bench_fail($sformatf("watchdog: case %s not finished after %0.0f ns", test_name, limit_ns));
    model_final_checks();
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
