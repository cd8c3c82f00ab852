`timescale 1ns/1ps
// Directed case of the clear register (0x05) on cqp_top, with the bench's models
module cqp_clear_tb;

  import cqp_pkg::*;
  import cqp_tb_pkg::*;

  localparam logic [7:0] CLEAR_ADDRESS = 8'h05;

  logic core_clk = 1'b0;
  logic wclk = 1'b0;
  logic [PARTS-1:0] rclk;
  logic rst_n = 1'b0;
  logic write_stop = 1'b0;
  logic [PARTS-1:0] sig_lost;
  logic [PARTS-1:0] sig_lost_extra = '0;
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

  // The ingress is driven either by the buffer manager or by the steps below. While the steps
  // drive it, a beat that the manager presents waits. A mask can alter the manager's beats.
  logic direct = 1'b0;
  logic direct_valid = 1'b0;
  logic [63:0] direct_data = '0;
  logic [63:0] manager_mask = '0;
  logic manager_valid;
  logic [63:0] manager_data;
  logic manager_ready;

  assign ig_valid = direct ? direct_valid : manager_valid;
  assign ig_data = direct ? direct_data : manager_data ^ manager_mask;
  assign manager_ready = ig_ready && !(direct && u_buffer_manager.presented);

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

  cqp_tb_buffer_manager u_buffer_manager (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ig_valid(manager_valid),
    .ig_data(manager_data),
    .ig_ready(manager_ready),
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

  logic [PARTS-1:0] sig_lost_phy;

  assign sig_lost = sig_lost_phy | sig_lost_extra;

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
  // Edges and the flag
  //--------------------------------------------------------------------------

  // Edges are counted at the rising edge. Inputs change 1 ns after it and outputs are sampled
  // at the falling edge, so the flag sampled after edge n is the value that edge n launched.
  int edges = 0;

  always @(posedge core_clk) begin
    edges++;
    model_tick();
    model_open_status(st_open);
  end

  task automatic drive_point();
    @(posedge core_clk);
    #(1.0ns);
  endtask

  task automatic core_cycles(int count);
    repeat (count) drive_point();
  endtask

  // Expected flag values, in edge order
  int expect_edge [$];
  logic expect_value [$];
  string expect_step [$];
  int expect_checked = 0;

  // Outside a step the flag must keep the value that the last step left
  bit watch_steady = 1'b0;
  logic flag_steady = 1'b0;
  int flag_high_edges = 0;

  always @(negedge core_clk) begin
    while (expect_edge.size() > 0 && expect_edge[0] <= edges) begin
      if (expect_edge[0] == edges) begin
        expect_checked++;
        if (st_proto_err !== expect_value[0]) begin
          bench_fail($sformatf("clear: step %s: st_proto_err is %b after edge %0d, expected %b",
                               expect_step[0], st_proto_err, edges, expect_value[0]));
        end
      end
      void'(expect_edge.pop_front());
      void'(expect_value.pop_front());
      void'(expect_step.pop_front());
    end
    if (rst_n && st_proto_err === 1'b1) begin
      flag_high_edges++;
    end
    if (watch_steady && rst_n && expect_edge.size() == 0 && st_proto_err !== flag_steady) begin
      bench_fail($sformatf("clear: st_proto_err changed to %b outside a step, expected %b", st_proto_err,
                           flag_steady));
      flag_steady = st_proto_err;
    end
  end

  // No control output unknown once the core is out of reset
  int out_of_reset = 0;
  bit unknown_reported = 1'b0;

  always @(negedge core_clk) begin
    out_of_reset = rst_n ? out_of_reset + 1 : 0;
    if (out_of_reset > 4 && !unknown_reported
        && $isunknown({ig_ready, fr_valid, dr_valid, st_err_valid, st_open, st_wclk_up, st_rclk_up,
                       st_queue, st_proto_err})) begin
      bench_fail($sformatf("unknown control output: ready %b fr %b dr %b st_err %b open %b up %b/%b queue %b proto %b",
                           ig_ready, fr_valid, dr_valid, st_err_valid, st_open, st_wclk_up, st_rclk_up,
                           st_queue, st_proto_err));
      unknown_reported = 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // Beats and steps
  //--------------------------------------------------------------------------

  // A slot of the ingress is one beat, or a cycle with ig_valid low when bit 64 is set
  typedef logic [64:0] slot_t;

  localparam slot_t IDLE = {1'b1, 64'h0};

  function automatic slot_t write_beat(logic [7:0] address, logic [31:0] value);
    slot_t beat;
    beat = '0;
    beat[63:60] = BEAT_WRITE;
    beat[55:48] = address;
    beat[31:0] = value;
    return beat;
  endfunction

  function automatic slot_t clear_beat(logic [31:0] value = 32'h1);
    return write_beat(CLEAR_ADDRESS, value);
  endfunction

  function automatic slot_t unknown_beat(logic [3:0] kind);
    slot_t beat;
    beat = '0;
    beat[63:60] = kind;
    beat[31:0] = 32'h5A5A_0000 | 32'(kind);
    return beat;
  endfunction

  function automatic slot_t slot_command(logic [3:0] kind, int slot);
    slot_t beat;
    beat = '0;
    beat[63:60] = kind;
    beat[58:56] = 3'(slot);
    return beat;
  endfunction

  // A whole pair packet: the identity beat and 32 data beats
  function automatic void add_pair(ref slot_t slots [$], input logic [2:0] pair, input logic [15:0] id1,
                                   input logic [15:0] id0);
    slot_t beat;
    beat = '0;
    beat[63:60] = BEAT_PAIR;
    beat[58:56] = pair;
    beat[31:16] = id1;
    beat[15:0] = id0;
    slots.push_back(beat);
    for (int i = 0; i < WORDS_PER_CQ; i++) begin
      slots.push_back({1'b0, 32'hC1EA_0000 | 32'(i), 32'hC1EA_8000 | 32'(i)});
    end
  endfunction

  // Flag values expected from the edge at which the first slot moves, one an edge
  function automatic void add_values(ref logic values [$], input logic value, input int count);
    repeat (count) values.push_back(value);
  endfunction

  string step_name = "";
  int step_errors;
  int steps_passed = 0;
  int steps_failed = 0;

  task automatic begin_step(string name);
    step_name = name;
    step_errors = errors;
  endtask

  task automatic end_step();
    if (errors == step_errors) begin
      $display("clear: step %s pass", step_name);
      steps_passed++;
    end else begin
      $display("clear: step %s FAIL", step_name);
      steps_failed++;
    end
  endtask

  // Drives the slots on consecutive edges from the next one and compares the flag at each edge
  // from the first slot's on. Call it at a drive point with the ingress in our hands.
  function automatic void expect_from(int first_edge, logic values [$]);
    foreach (values[k]) begin
      expect_edge.push_back(first_edge + k);
      expect_value.push_back(values[k]);
      expect_step.push_back(step_name);
    end
  endfunction

  task automatic send(slot_t slots [$], logic values [$]);
    int first_edge;
    watch_steady = 1'b0;
    first_edge = edges + 1;
    expect_from(first_edge, values);
    foreach (slots[i]) begin
      if (slots[i][64]) begin
        direct_valid = 1'b0;
        direct_data = '0;
      end else begin
        if (ig_ready !== 1'b1) begin
          bench_fail($sformatf("clear: step %s: ig_ready is %b at beat %0d, which cannot move at its edge",
                               step_name, ig_ready, i));
        end
        direct_valid = 1'b1;
        direct_data = slots[i][63:0];
      end
      drive_point();
    end
    direct_valid = 1'b0;
    direct_data = '0;
    while (edges < first_edge + values.size()) begin
      drive_point();
    end
    if (values.size() > 0) begin
      flag_steady = values[values.size() - 1];
      watch_steady = 1'b1;
    end
  endtask

  // The decoder is idle once two edges have passed with no beat, since it holds at most two
  task automatic settle();
    direct_valid = 1'b0;
    core_cycles(3);
  endtask

  // The buffer manager writes a new session number after every rst_n, before the first set
  // is placed
  task automatic new_session();
    slot_t beat;
    while (ig_ready !== 1'b1) begin
      drive_point();
    end
    session_counter = session_counter % 7 + 1;
    beat = write_beat(REG_SESSION, 32'(session_counter));
    direct_valid = 1'b1;
    direct_data = beat[63:0];
    drive_point();
    model_config_beat(beat[63:0]);
    direct_valid = 1'b0;
    direct_data = '0;
    drive_point();
    flag_steady = 1'b0;
    watch_steady = 1'b1;
  endtask

  task automatic core_reset(real length_ns);
    watch_steady = 1'b0;
    model_core_reset();
    command_queue.delete();
    direct_valid = 1'b0;
    rst_n = 1'b0;
    #(length_ns * 1.0ns);
    rst_n = 1'b1;
    new_session();
  endtask

  // Brings the flag to a start value with the ingress idle. A flag that the clear register
  // does not clear is cleared by a core reset, so that the later steps are still judged alone.
  task automatic start_flag(logic value);
    slot_t slots [$];
    logic values [$];
    settle();
    if (st_proto_err !== value) begin
      slots.push_back(value ? write_beat(8'h07, 32'h1) : clear_beat());
      send(slots, values);
      core_cycles(3);
    end
    if (st_proto_err !== value && !value) begin
      bench_fail($sformatf("clear: step %s: a clear left st_proto_err at %b, a core reset clears it",
                           step_name, st_proto_err));
      core_reset(20.0);
    end
    if (st_proto_err !== value) begin
      bench_fail($sformatf("clear: step %s: st_proto_err is %b at the start, expected %b", step_name,
                           st_proto_err, value));
    end
    flag_steady = st_proto_err;
    watch_steady = 1'b1;
    settle();
  endtask

  // One directed step: the start value, the slots, then the flag at each edge from the first
  task automatic step(string name, logic start, slot_t slots [$], logic values [$]);
    begin_step(name);
    start_flag(start);
    send(slots, values);
    settle();
    end_step();
  endtask

  //--------------------------------------------------------------------------
  // Idle ingress: each beat is decoded in the cycle after it moves
  //--------------------------------------------------------------------------

  // A write takes effect at the second edge after it moves, the format error of a beat at the
  // first edge after its decode. So with the write at edge E, a format error decoded in the
  // next cycle is taken at E + 2, which is the clear's edge.
  task automatic idle_steps();
    slot_t slots [$];
    logic values [$];

    // Unknown address, as in release 2.0
    slots = '{write_beat(8'h07, 32'h1)};
    values.delete();
    add_values(values, 1'b0, 2);
    add_values(values, 1'b1, 4);
    step("unknown_address", 1'b0, slots, values);

    slots = '{write_beat(8'h06, 32'h1)};
    step("address_0x06", 1'b0, slots, values);
    slots = '{write_beat(8'h00, 32'h0)};
    step("address_0x00", 1'b0, slots, values);
    slots = '{write_beat(8'h85, 32'h1)};
    step("address_0x85", 1'b0, slots, values);

    // Clear of a set flag, and of a clear one
    slots = '{clear_beat()};
    values.delete();
    add_values(values, 1'b1, 2);
    add_values(values, 1'b0, 6);
    step("clear", 1'b1, slots, values);

    values.delete();
    add_values(values, 1'b0, 8);
    step("clear_when_clear", 1'b0, slots, values);

    // No write to 0x05 sets the flag, back to back and apart
    slots = '{clear_beat(32'h0), clear_beat(32'h1), clear_beat(32'hFE), clear_beat(32'h100),
              clear_beat(32'hFFFF_FFFE), clear_beat(32'hFFFF_FFFF), clear_beat(32'h2), clear_beat(32'h80),
              IDLE, clear_beat(32'h0), IDLE, IDLE, clear_beat(32'h1), IDLE, IDLE, IDLE, clear_beat(32'hFF)};
    values.delete();
    add_values(values, 1'b0, slots.size() + 4);
    step("no_set_by_0x05", 1'b0, slots, values);

    // Bit 0 clear, or only reserved bits: no change
    slots = '{clear_beat(32'h0), clear_beat(32'hFE), clear_beat(32'h2), clear_beat(32'h80),
              clear_beat(32'h100), clear_beat(32'hFFFF_FFFE), IDLE, clear_beat(32'h0)};
    values.delete();
    add_values(values, 1'b1, slots.size() + 4);
    step("bit0_clear_no_change", 1'b1, slots, values);

    // Bit 0 with reserved bits set still clears
    values.delete();
    add_values(values, 1'b1, 2);
    add_values(values, 1'b0, 4);
    slots = '{clear_beat(32'hFF)};
    step("clear_with_reserved_bits", 1'b1, slots, values);
    slots = '{clear_beat(32'hFFFF_FFFF)};
    step("clear_all_ones", 1'b1, slots, values);

    // Format errors alone
    values.delete();
    add_values(values, 1'b0, 1);
    add_values(values, 1'b1, 4);
    slots = '{unknown_beat(4'h7)};
    step("unknown_type_7", 1'b0, slots, values);
    slots = '{unknown_beat(4'h0)};
    step("unknown_type_0", 1'b0, slots, values);
    slots.delete();
    add_pair(slots, 3'd2, 16'h1234, 16'h5678);
    values.delete();
    add_values(values, 1'b0, 1);
    add_values(values, 1'b1, slots.size() + 3);
    step("pair_without_request", 1'b0, slots, values);

    // A format error decoded in the cycle after the clear wins
    slots = '{clear_beat(), unknown_beat(4'h7)};
    values.delete();
    add_values(values, 1'b1, 6);
    step("clear_meets_unknown_type", 1'b1, slots, values);
    values.delete();
    add_values(values, 1'b0, 2);
    add_values(values, 1'b1, 4);
    step("clear_meets_unknown_type_from_clear", 1'b0, slots, values);

    slots = '{clear_beat(32'hFF)};
    add_pair(slots, 3'd5, 16'h0000, 16'hA001);
    values.delete();
    add_values(values, 1'b1, slots.size() + 3);
    step("clear_meets_pair_without_request", 1'b1, slots, values);

    // Unknown address decoded in the cycle before the clear: set, then cleared
    slots = '{write_beat(8'h07, 32'h1), clear_beat()};
    values = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
    step("unknown_address_before_clear", 1'b0, slots, values);
    values = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
    step("unknown_address_before_clear_from_set", 1'b1, slots, values);

    // Unknown address decoded in the cycle after the clear: cleared, then set again
    slots = '{clear_beat(), write_beat(8'h07, 32'h1)};
    values = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
    step("unknown_address_after_clear", 1'b1, slots, values);
    values = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
    step("unknown_address_after_clear_from_clear", 1'b0, slots, values);

    // Another clear changes nothing more
    slots = '{clear_beat(), clear_beat()};
    values = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    step("two_clears", 1'b1, slots, values);
    slots = '{clear_beat(32'h1), clear_beat(32'h0)};
    step("clear_then_bit0_clear", 1'b1, slots, values);
    slots = '{clear_beat(32'h0), clear_beat(32'h1)};
    values = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
    step("bit0_clear_then_clear", 1'b1, slots, values);

    // Format errors next to the clear's edge: one edge before it, and one after
    slots = '{unknown_beat(4'h7), clear_beat()};
    values = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
    step("unknown_type_before_clear", 1'b0, slots, values);
    slots = '{clear_beat(), clear_beat(32'h0), unknown_beat(4'hF)};
    values = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};
    step("unknown_type_after_clear_edge", 1'b1, slots, values);
  endtask

  //--------------------------------------------------------------------------
  // Core reset against the clear
  //--------------------------------------------------------------------------

  // rst_n falls a quarter cycle after the given edge and is released half a cycle after an edge
  task automatic reset_after_edge(int edge_number, real length_ns);
    while (edges < edge_number) begin
      drive_point();
    end
    watch_steady = 1'b0;
    model_core_reset();
    command_queue.delete();
    #(core_period_ns * 0.25ns - 1.0ns);
    rst_n = 1'b0;
    #(1.0ns);
    if (st_proto_err !== 1'b0) begin
      bench_fail($sformatf("clear: step %s: st_proto_err is %b with rst_n low", step_name, st_proto_err));
    end
    #(length_ns * 1.0ns);
    @(posedge core_clk);
    #(core_period_ns * 0.5ns);
    rst_n = 1'b1;
    while (ig_ready !== 1'b1) begin
      drive_point();
      if (st_proto_err !== 1'b0) begin
        bench_fail($sformatf("clear: step %s: st_proto_err is %b after the core reset", step_name, st_proto_err));
      end
    end
    new_session();
  endtask

  // The beats move from the next edge; returns the edge of the first one
  task automatic send_only(slot_t slots [$], output int first_edge);
    watch_steady = 1'b0;
    first_edge = edges + 1;
    foreach (slots[i]) begin
      direct_valid = !slots[i][64];
      direct_data = slots[i][63:0];
      drive_point();
    end
    direct_valid = 1'b0;
    direct_data = '0;
  endtask

  task automatic reset_steps();
    slot_t slots [$];
    logic values [$];
    int first_edge;

    // A clear whose edge comes while rst_n is low
    begin_step("reset_meets_clear");
    start_flag(1'b1);
    slots = '{clear_beat()};
    send_only(slots, first_edge);
    reset_after_edge(first_edge + 1, 20.0);
    settle();
    end_step();

    // An error write whose edge comes while rst_n is low is lost with the reset
    begin_step("reset_meets_unknown_address");
    start_flag(1'b0);
    slots = '{write_beat(8'h07, 32'h1)};
    send_only(slots, first_edge);
    reset_after_edge(first_edge + 1, 10.0);
    settle();
    end_step();

    // The clear works as before after the reset
    slots = '{write_beat(8'h07, 32'h1), IDLE, IDLE, IDLE, clear_beat()};
    values = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
    step("after_reset", 1'b0, slots, values);

    // A set flag cleared by a short reset at any phase
    begin_step("reset_clears_flag");
    start_flag(1'b1);
    #(core_period_ns * 0.6ns);
    watch_steady = 1'b0;
    model_core_reset();
    command_queue.delete();
    rst_n = 1'b0;
    #(1.0ns);
    if (st_proto_err !== 1'b0) begin
      bench_fail($sformatf("clear: step %s: st_proto_err is %b with rst_n low", step_name, st_proto_err));
    end
    #(9.0ns);
    rst_n = 1'b1;
    new_session();
    core_cycles(8);
    end_step();
  endtask

  //--------------------------------------------------------------------------
  // Traffic
  //--------------------------------------------------------------------------

  // Beats that move at the ports, seen at the falling edge: pair packets and commands
  int pair_left = 0;
  int last_command_edge = 0;
  int ready_high_run = 0;

  always @(negedge core_clk) begin
    if (!rst_n) begin
      pair_left = 0;
    end else if (ig_valid === 1'b1 && ig_ready === 1'b1) begin
      if (pair_left > 0) begin
        pair_left--;
      end else if (ig_data[63:60] == BEAT_PAIR) begin
        pair_left = WORDS_PER_CQ;
      end else begin
        last_command_edge = edges + 1;
      end
    end
    ready_high_run = ig_ready === 1'b1 ? ready_high_run + 1 : 0;
  end

  // No domain leaves service and no set is cut while the clears run
  bit domains_watch = 1'b0;
  bit domains_reported = 1'b0;

  always @(negedge core_clk) begin
    if (domains_watch && !domains_reported && (st_wclk_up !== 1'b1 || st_rclk_up !== 4'hF)) begin
      bench_fail($sformatf("clear: a domain left service during traffic: st_wclk_up %b st_rclk_up %b",
                           st_wclk_up, st_rclk_up));
      domains_reported = 1'b1;
    end
  end

  task automatic wait_sets(int count);
    int target;
    target = u_write_phy.counted_sets + count;
    while (u_write_phy.counted_sets < target) begin
      drive_point();
    end
  endtask

  int traffic_clears = 0;
  int clears_with_queue = 0;

  // A write through the buffer manager, and the flag at most 40 cycles later
  task automatic manager_write(string name, logic [7:0] address, logic [31:0] value, logic after);
    int waited;
    begin_step(name);
    watch_steady = 1'b0;
    if (address == CLEAR_ADDRESS) begin
      traffic_clears++;
      clears_with_queue += int'(st_queue != '0);
    end
    command_queue.push_back(write_beat(address, value));
    waited = 0;
    while (command_queue.size() > 0 || waited < 4) begin
      drive_point();
      waited = command_queue.size() > 0 ? 0 : waited + 1;
    end
    waited = 0;
    while (st_proto_err !== after && waited < 40) begin
      drive_point();
      waited++;
    end
    if (st_proto_err !== after) begin
      bench_fail($sformatf("clear: step %s: st_proto_err is %b after the write of %08h to %02h in traffic, expected %b",
                           name, st_proto_err, value, address, after));
    end
    core_cycles(4);
    flag_steady = st_proto_err;
    watch_steady = 1'b1;
    end_step();
  endtask

  // The ingress is taken from the buffer manager while it presents the identity beat of an
  // answer, with the decoder idle after two cycles. The manager counts 40 cycles of ig_ready
  // low as a fault, and we hold its beat for at most 4.
  task automatic take_ingress();
    int limit;
    limit = edges + 20000;
    forever begin
      drive_point();
      if (edges > limit) begin
        bench_fail($sformatf("clear: step %s: no answer between other packets", step_name));
        break;
      end
      if (pair_left == 0 && ready_high_run >= 4 && edges - last_command_edge >= 60 && command_queue.size() == 0
          && u_buffer_manager.answering && u_buffer_manager.presented && u_buffer_manager.presented_index == 0) begin
        break;
      end
    end
    direct_valid = 1'b0;
    direct = 1'b1;
    drive_point();
    drive_point();
  endtask

  // A clear met by a format error decoded in the next cycle, with traffic running. The
  // manager's answer to the oldest request follows the clear with another pair number or
  // identity in its first beat. It still answers the request and is taken whole, so the
  // CQs go on as the model says. Kind 3 is an unknown beat of our own instead.
  task automatic traffic_meeting(string name, logic start, int kind);
    logic values [$];
    int first_edge;
    begin_step(name);
    if (st_proto_err !== start) begin
      manager_write({name, "_start"}, start ? 8'h07 : CLEAR_ADDRESS, 32'h1, start);
      begin_step(name);
    end
    take_ingress();
    traffic_clears++;
    clears_with_queue += int'(st_queue != '0);
    watch_steady = 1'b0;
    first_edge = edges + 1;
    add_values(values, start, 2);
    add_values(values, 1'b1, 4);
    expect_from(first_edge, values);
    if (ig_ready !== 1'b1) begin
      bench_fail($sformatf("clear: step %s: ig_ready low at the clear", name));
    end
    direct_valid = 1'b1;
    direct_data = clear_beat();
    drive_point();
    if (kind == 3) begin
      direct_data = unknown_beat(4'h9);
    end else begin
      direct = 1'b0;
      direct_valid = 1'b0;
      manager_mask = '0;
      case (kind)
        0: manager_mask[58:56] = 3'd1;
        1: manager_mask[15:0] = 16'h0001;
        default: manager_mask[31:16] = 16'h0200;
      endcase
      if (u_buffer_manager.presented_index != 0) begin
        bench_fail($sformatf("clear: step %s: the manager does not present an identity beat", name));
      end
    end
    if (ig_ready !== 1'b1) begin
      bench_fail($sformatf("clear: step %s: ig_ready low at the beat after the clear", name));
    end
    drive_point();
    manager_mask = '0;
    direct = 1'b0;
    direct_valid = 1'b0;
    while (edges < first_edge + values.size()) begin
      drive_point();
    end
    flag_steady = 1'b1;
    watch_steady = 1'b1;
    end_step();
  endtask

  // A refused open (slot 0 is open) next to a clear, both from the manager. An open decoded
  // before the clear is refused at least two edges before the clear's edge, one decoded after
  // it at least one edge after, so we start from a clear flag and a set one.
  task automatic refused_open(string name, bit open_first);
    logic run_value [$];
    int run_length [$];
    logic last;
    if (st_proto_err !== !open_first) begin
      manager_write({name, "_start"}, open_first ? CLEAR_ADDRESS : 8'h07, 32'h1, !open_first);
    end
    begin_step(name);
    watch_steady = 1'b0;
    if (!st_open[0]) begin
      bench_fail($sformatf("clear: step %s: slot 0 is not open", name));
    end
    traffic_clears++;
    if (open_first) begin
      command_queue.push_back(slot_command(BEAT_OPEN, 0));
      command_queue.push_back(clear_beat());
    end else begin
      command_queue.push_back(clear_beat());
      command_queue.push_back(slot_command(BEAT_OPEN, 0));
    end

    // The flag's runs of equal values over 120 edges
    repeat (120) begin
      @(negedge core_clk);
      if (run_value.size() > 0 && run_value[run_value.size() - 1] === st_proto_err) begin
        run_length[run_length.size() - 1]++;
      end else begin
        run_value.push_back(st_proto_err);
        run_length.push_back(1);
      end
    end
    drive_point();

    // From a clear flag: high for at least 2 edges, then low. From a set one: low for at least
    // one edge, then high.
    if (run_value[0] === !open_first) begin
      void'(run_value.pop_front());
      void'(run_length.pop_front());
    end
    last = run_value[run_value.size() - 1];
    if (run_value.size() != 2 || run_value[0] !== open_first || run_length[0] < (open_first ? 2 : 1)
        || last !== !open_first) begin
      bench_fail($sformatf("clear: step %s: st_proto_err went through %0d changes, %b for %0d edges first, %b at the end; expected %b for at least %0d edges, then %b",
                           name, run_value.size(), run_value[0], run_length[0], last, open_first,
                           open_first ? 2 : 1, !open_first));
    end
    flag_steady = st_proto_err;
    watch_steady = 1'b1;
    end_step();
  endtask

  task automatic traffic_steps();
    // Rewrites wait 8 sets in the queue, so that clears find it holding some
    command_queue.push_back(write_beat(REG_DISTANCE, 32'd8));
    command_queue.push_back(slot_command(BEAT_OPEN, 0));
    direct = 1'b0;
    fault_c1_permille = 60;
    wait_sets(3);

    // Every CQ of the first full set fails once at its read-back. The two sets after the last
    // one written were placed before the slot opened.
    fail_set_number = last_set + 2;
    while (st_rclk_up !== 4'hF || st_wclk_up !== 1'b1) begin
      drive_point();
    end
    domains_watch = 1'b1;
    u_write_phy.measure_sets = 12;
    u_write_phy.measure_request = 1'b1;
    wait_sets(1);

    manager_write("traffic_unknown_address", 8'h07, 32'h1, 1'b1);
    manager_write("traffic_clear", CLEAR_ADDRESS, 32'h1, 1'b0);
    manager_write("traffic_no_set_by_0x05", CLEAR_ADDRESS, 32'hFFFF_FFFE, 1'b0);
    manager_write("traffic_unknown_address_again", 8'h07, 32'h0, 1'b1);
    manager_write("traffic_bit0_clear_no_change", CLEAR_ADDRESS, 32'h0000_0100, 1'b1);
    manager_write("traffic_clear_again", CLEAR_ADDRESS, 32'h0000_0003, 1'b0);

    // Set and clear with rewrites queued
    while (st_queue == '0 && u_write_phy.counted_sets < 30) begin
      drive_point();
    end
    manager_write("traffic_unknown_address_queued", 8'h07, 32'h1, 1'b1);
    manager_write("traffic_clear_queued", CLEAR_ADDRESS, 32'h1, 1'b0);

    traffic_meeting("traffic_clear_meets_pair_number", 1'b1, 0);
    traffic_meeting("traffic_clear_meets_pair_number_from_clear", 1'b0, 0);
    manager_write("traffic_clear_after_pair_number", CLEAR_ADDRESS, 32'h1, 1'b0);
    traffic_meeting("traffic_clear_meets_even_identity", 1'b1, 1);
    wait_sets(1);
    traffic_meeting("traffic_clear_meets_odd_identity", 1'b0, 2);
    traffic_meeting("traffic_clear_meets_unknown_type", 1'b1, 3);
    manager_write("traffic_clear_after_meetings", CLEAR_ADDRESS, 32'h1, 1'b0);
    wait_sets(1);

    refused_open("traffic_refused_open_before_clear", 1'b1);
    refused_open("traffic_refused_open_after_clear", 1'b0);
    manager_write("traffic_last_clear", CLEAR_ADDRESS, 32'h1, 1'b0);

    // The rest of the data set, with clears now and then that find the flag clear
    while (!u_write_phy.measure_done) begin
      drive_point();
    end
    fault_c1_permille = 0;
    $display("FIGURE write_symbols_permille %0d", u_write_phy.write_permille);
    if (u_write_phy.write_permille != 1000) begin
      bench_fail($sformatf("clear: write symbols %0d per mille across the clears, expected 1000",
                           u_write_phy.write_permille));
    end
    drain_with_clears(80);
    domains_watch = 1'b0;
  endtask

  // No new data sets, clears while the open slots are released
  task automatic drain_with_clears(int max_sets);
    int limit;
    int cycles;
    auto_reopen = 1'b0;
    open_allowed = 1'b0;
    limit = u_write_phy.counted_sets + max_sets;
    cycles = 0;
    while (u_write_phy.counted_sets < limit) begin
      core_cycles(64);
      cycles += 64;
      if (cycles % 2048 == 0) begin
        traffic_clears++;
        command_queue.push_back(clear_beat(cycles % 4096 == 0 ? 32'h1 : 32'h0));
      end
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

  //--------------------------------------------------------------------------
  // Main sequence and watchdog
  //--------------------------------------------------------------------------

  task automatic finish_run();
    core_cycles(int'(2.0 * PROCESS_DELAY_NS / core_period_ns) + 200);
    model_final_checks();
    if (count_releases < 1) begin
      bench_fail("clear: no data set released after the clears");
    end
    if (count_cut_sets != 0) begin
      bench_fail($sformatf("clear: %0d sets cut, expected none", count_cut_sets));
    end
    if (count_rewrites == 0 || clears_with_queue == 0) begin
      bench_fail($sformatf("clear: %0d rewrites placed and %0d clears with rewrites queued, expected some of each",
                           count_rewrites, clears_with_queue));
    end
    if (expect_checked < 200 || flag_high_edges == 0) begin
      bench_fail($sformatf("clear: only %0d edges compared and st_proto_err high at %0d", expect_checked,
                           flag_high_edges));
    end
    $display("clear: %0d steps passed, %0d failed, %0d edges compared, st_proto_err high at %0d edges",
             steps_passed, steps_failed, expect_checked, flag_high_edges);
    $display("clear: %0d clears in traffic, %0d of them with rewrites queued", traffic_clears, clears_with_queue);
    $display("bench: %0d frames checked, %0d counted sets, %0d filler sets, %0d fetch requests, %0d beats",
             u_write_phy.frames_checked, u_write_phy.counted_sets, u_write_phy.filler_sets,
             u_buffer_manager.requests_issued, u_buffer_manager.beats_accepted);
    for (int p = 0; p < PARTS; p++) begin
      $display("bench: read group %0d played %0d frames, %0d results", p, read_frames_played[p], read_results[p]);
    end
    $display("FIGURE cycles %0d", u_buffer_manager.cycle);
    $display("bench: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    test_name = "clear";
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    make_scramble_mask();
    close_on_error = 1'b1;
    model_init();
    $display("bench: clear register case, seed %0d", seed);

    direct = 1'b1;
    rst_n = 1'b1;
    #(0.1ns);
    rst_n = 1'b0;
    #(100.0ns);
    rst_n = 1'b1;
    new_session();

    idle_steps();
    reset_steps();
    traffic_steps();
    finish_run();
  end

  initial begin
    real limit_ns;
    limit_ns = 400.0e3;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns * 1.0ns);
    bench_fail($sformatf("watchdog: clear case not finished after %0.0f ns", limit_ns));
    model_final_checks();
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
