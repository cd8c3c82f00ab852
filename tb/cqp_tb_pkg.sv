`timescale 1ns/1ps
// Bench settings, frame functions and the transaction-level reference model
package cqp_tb_pkg;

  import cqp_pkg::*;

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period_ns = 7.14;
  real wclk_period_ns = 22.72;
  real rclk_period_ns [PARTS] = '{22.72, 22.72, 22.72, 22.72};

  // Failure reporting
  bit trace;
  int errors;
  int notes;

  // Fails of the read groups' return checks start with "return: " and are counted apart
  int return_errors;

  function automatic void bench_fail(string message);
    errors++;
    if (message.substr(0, 7) == "return: ") begin
      return_errors++;
    end
    if (message.substr(0, 7) == "return: " ? return_errors <= 200 : errors - return_errors <= 40) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void bench_note(string message);
    notes++;
    if (notes <= 400) begin
      $display("note %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  //--------------------------------------------------------------------------
  // Frame functions
  //--------------------------------------------------------------------------

  // A header is kept as 64 bits with H0 in bits 7 to 0 and H7 in bits 63 to 56
  function automatic logic [63:0] make_header(logic [9:0] set, logic [2:0] session, logic full,
                                              logic [1:0] attempt, logic [15:0] id, int channel);
    logic [7:0] h [8];
    logic [15:0] crc;
    h[0] = set[7:0];
    h[1] = {session, full, attempt, set[9:8]};
    h[2] = id[7:0];
    h[3] = id[15:8];
    h[4] = {4'h0, 4'(channel)};
    h[5] = 8'h00;
    crc = CRC_INIT;
    for (int i = 0; i < 6; i++) begin
      crc = crc16_byte(crc, h[i]);
    end
    h[6] = crc[15:8];
    h[7] = crc[7:0];
    return {h[7], h[6], h[5], h[4], h[3], h[2], h[1], h[0]};
  endfunction

  function automatic logic [7:0] header_byte(logic [63:0] header, int index);
    return header[8*index +: 8];
  endfunction

  function automatic bit header_crc_ok(logic [63:0] header);
    logic [15:0] crc;
    crc = CRC_INIT;
    for (int i = 0; i < 6; i++) begin
      crc = crc16_byte(crc, header[8*i +: 8]);
    end
    return crc == {header[55:48], header[63:56]};
  endfunction

  function automatic logic [9:0] header_set(logic [63:0] header);
    return {header[9:8], header[7:0]};
  endfunction

  function automatic logic [2:0] header_session(logic [63:0] header);
    return header[15:13];
  endfunction

  function automatic logic header_full(logic [63:0] header);
    return header[12];
  endfunction

  function automatic int header_attempt(logic [63:0] header);
    return int'(header[11:10]);
  endfunction

  function automatic logic [15:0] header_id(logic [63:0] header);
    return header[31:16];
  endfunction

  function automatic int header_channel(logic [63:0] header);
    return int'(header[35:32]);
  endfunction

  // H4 carries the channel within its partition (Interface, "Write symbols")
  function automatic int channel_field(int channel);
    return channel % 4;
  endfunction

  function automatic string id_text(logic [15:0] id);
    return $sformatf("%0d.%0d.%0d", id[15:13], id[12:9], id[8:0]);
  endfunction

  // Payload words that the buffer manager sends for a CQ: a hash of identity and word
  function automatic logic [31:0] payload_word(logic [15:0] id, int word);
    logic [31:0] x;
    x = {id, 16'(word)} ^ 32'h9E37_79B9;
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [7:0] payload_byte(logic [15:0] id, int index);
    logic [31:0] word;
    word = payload_word(id, index / 4);
    return word[8*(index % 4) +: 8];
  endfunction

  // Randomizer output for the 128 payload bytes, the same for every frame
  logic [7:0] scramble_mask [128];

  function automatic void make_scramble_mask();
    logic [6:0] s;
    logic o;
    s = SCRAMBLE_SEED;
    for (int j = 0; j < 128; j++) begin
      for (int b = 7; b >= 0; b--) begin
        o = s[6] ^ s[5];
        scramble_mask[j][b] = o;
        s = {s[5:0], o};
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Tape: every frame that the write PHY captured, per channel
  //--------------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] header;
    logic [7:0] length;
    logic counted;
  } tape_frame_t;

  tape_frame_t tape [CHANNELS][$];
  int write_position;

  //--------------------------------------------------------------------------
  // Stimulus controls
  //--------------------------------------------------------------------------

  // Buffer manager
  logic [63:0] command_queue [$];
  int pause_permille;
  int header_pause_cycles;
  int header_pause_count;
  int answer_delay_cycles;
  bit auto_reopen = 1'b1;
  bit close_on_error = 1'b0;
  bit open_allowed = 1'b1;
  logic [2:0] session_counter = '0;

  // Read PHY
  int read_distance [PARTS] = '{4, 4, 4, 4};
  int read_payload_max = 8;
  int read_idle_permille = 20;
  bit read_enable [PARTS] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int signal_loss_ns [PARTS];
  bit signal_loss_at_result [PARTS];
  int read_frames_played [PARTS];
  int read_frames_skipped [PARTS];
  int read_results [PARTS];
  int read_frames_repeated [PARTS];
  real signal_loss_delay_ns [PARTS];

  // Read group return: a frame started at the first rclk edge that sees st_rclk_up high
  bit return_hold [PARTS];
  int return_fail_channel [PARTS] = '{-1, -1, -1, -1};
  string return_case = "";
  int return_started [PARTS];
  int return_missing [PARTS];
  int return_judged [PARTS];
  int return_failing [PARTS];
  bit scan_on;
  real scan_end_ns = -1.0e9;

  // Faults
  int fault_c1_permille;
  int fault_crc_permille;
  int fault_skip_permille;
  int fault_corrupt_set_permille;
  int fault_repeat_permille;
  bit fail_always [logic [15:0]];
  int failing_channel = -1;
  int fail_set_number = -1;
  int corrupt_set_channel = -1;
  int corrupt_set_number = -1;
  bit fail_old_session;

  // Write domain
  bit wclk_stopped;

  //--------------------------------------------------------------------------
  // Reference model
  //--------------------------------------------------------------------------

  // The model follows every CQ from its first placement to its end, from what the ports
  // show. We process events in time order a fixed delay behind the ports, so a result and a
  // set count that arrive close together are both known before either is judged. Where
  // their order decides the outcome, the CQ is left undecided and judged by what follows.

  typedef enum int {
    CQ_CUT,
    CQ_LOGGED,
    CQ_UNKNOWN,
    CQ_QUEUED,
    CQ_ERR_PENDING,
    CQ_VERIFIED,
    CQ_ERROR,
    CQ_DROPPED
  } cq_state_e;

  class cq_record;
    logic [15:0] id;
    cq_state_e state;
    int attempt;
    int channel;
    logic [9:0] set;
    int target;
    logic [9:0] ready_set;
    int fail_channel;
    longint fail_order;
    real fail_time;
    bit fail_time_known;
    real due_time;
    string return_note;
  endclass

  typedef enum int {
    EV_RESULT,
    EV_WRITTEN,
    EV_CUT,
    EV_RELEASE,
    EV_ERROR,
    EV_CONFIG
  } event_kind_e;

  class model_event;
    event_kind_e kind;
    real time_ns;
    int channel;
    logic [63:0] header;
    int c1_max;
    bit maybe_dropped;
    logic [63:0] frames [CHANNELS];
    bit frame_seen [CHANNELS];
    int slot;
    int gen;
    logic [15:0] id;
    logic [63:0] beat;
    string note;
  endclass

  typedef struct packed {
    logic [9:0] set;
    logic [1:0] attempt;
    logic [15:0] id;
  } entry_t;

  // Latency estimates at the ports, with a wide window around them
  localparam real RESULT_LATENCY_NS = 40.0;
  localparam real WRITTEN_LATENCY_NS = 10.0;
  localparam real ORDER_WINDOW_NS = 350.0;
  localparam real PROCESS_DELAY_NS = 450.0;
  localparam real PLACE_MARGIN_NS = 800.0;
  localparam real DROP_WINDOW_NS = 400.0;

  // A close reaches the slots 2 core cycles after its beat, or up to 34 later when it waits
  // behind an open that clears its words. A third failure taken before then is still reported.
  localparam real CLOSE_WINDOW_NS = 300.0;

  // Configuration as the block holds it
  int offset;
  int distance;
  int threshold;
  int threshold_previous;
  real threshold_changed_ns;
  logic [2:0] session;

  // Slots
  int slot_state [SLOTS];
  int slot_gen [SLOTS];
  int slot_next [SLOTS];
  bit slot_open_pending [SLOTS];
  bit slot_error [SLOTS];
  real slot_changed_ns [SLOTS];
  real slot_opened_ns [SLOTS];
  real slot_closed_ns [SLOTS];
  int slot_closed_gen [SLOTS];
  real slot_up_ns [SLOTS];
  logic [SLOTS-1:0] open_seen;
  bit [CQS_PER_SET-1:0] slot_verified [SLOTS];
  bit [CQS_PER_SET-1:0] slot_maybe [SLOTS];
  int slot_verified_count [SLOTS];
  real slot_release_due [SLOTS];
  real slot_full_ns [SLOTS];
  real release_latency_max_ns;
  int fetch_order [$];
  localparam int SLOT_FREE = 0;
  localparam int SLOT_OPEN = 1;
  localparam int SLOT_CLOSED = 2;

  // CQs, logs and queue
  cq_record cqs [logic [15:0]];
  entry_t logs [CHANNELS][$];
  cq_record pending [CHANNELS][$];
  longint fail_counter;
  model_event events [$];

  // Sets
  real written_time [int];
  int written_units [int];
  int last_set = -1;
  int replay_sets;
  int placed_since_restart;
  bit replay_expected;
  logic [63:0] replay_frames [CHANNELS];

  // Counters for the report
  int count_written_sets;
  int count_cut_sets;
  int count_passes;
  int count_fails;
  int count_aged;
  int count_skipped;
  int count_rewrites;
  int count_errors;
  int count_releases;
  int count_dropped_results;
  int count_unknown;
  int count_new;
  int count_maybe_dropped;

  function automatic void model_init();
    offset = int'(OFFSET_RESET);
    distance = int'(DISTANCE_RESET);
    threshold = int'(THRESHOLD_RESET);
    threshold_previous = threshold;
    threshold_changed_ns = -1.0e9;
    session = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_state[s] = SLOT_FREE;
      slot_gen[s] = -1;
      slot_next[s] = 0;
      slot_open_pending[s] = 1'b0;
      slot_error[s] = 1'b0;
      slot_changed_ns[s] = $realtime;
      slot_opened_ns[s] = -1.0e9;
      slot_closed_ns[s] = -1.0e9;
      slot_closed_gen[s] = -1;
      slot_up_ns[s] = -1.0e9;
      slot_verified[s] = '0;
      slot_maybe[s] = '0;
      slot_verified_count[s] = 0;
      slot_release_due[s] = 0.0;
    end
    fetch_order.delete();
    cqs.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      logs[c].delete();
      pending[c].delete();
    end
    events.delete();
    written_time.delete();
    written_units.delete();
    last_set = -1;
    replay_sets = 2;
    placed_since_restart = 0;
    replay_expected = 1'b0;
  endfunction

  // Core reset: the block forgets everything, the bench's frames on tape stay
  function automatic void model_core_reset();
    bench_note("model: core reset");
    model_init();
  endfunction

  function automatic void post_event(model_event ev);
    int position;
    position = events.size();
    while (position > 0 && events[position-1].time_ns > ev.time_ns) begin
      position--;
    end
    events.insert(position, ev);
  endfunction

  function automatic bit set_later(logic [9:0] a, logic [9:0] b);
    return set_after(a, b);
  endfunction

  function automatic int outstanding_units();
    int count;
    count = 0;
    foreach (cqs[id]) begin
      cq_state_e state;
      state = cqs[id].state;
      if (state inside {CQ_CUT, CQ_LOGGED, CQ_QUEUED, CQ_ERR_PENDING}) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit slot_accepts(logic [15:0] id);
    int s;
    s = int'(id[15:13]);
    if (slot_state[s] != SLOT_OPEN) begin
      return 1'b0;
    end
    if (slot_gen[s] < 0) begin
      slot_gen[s] = int'(id[12:9]);
    end
    return slot_gen[s] == int'(id[12:9]);
  endfunction

  // A closed slot's CQs may still be written, and its results and fails are dropped
  function automatic bit recently_closed(logic [15:0] id, real when_ns);
    int s;
    s = int'(id[15:13]);
    return when_ns - slot_closed_ns[s] < (real'(distance) + 8.0) * 140.0 * wclk_period_ns;
  endfunction

  // Rises of st_open, taken at every core_clk edge
  function automatic void model_open_status(logic [SLOTS-1:0] open);
    for (int s = 0; s < SLOTS; s++) begin
      if (open[s] === 1'b1 && open_seen[s] !== 1'b1) begin
        slot_up_ns[s] = $realtime;
      end
    end
    open_seen = open;
  endfunction

  // An open of a closed slot waits until the old generation has resolved, and the slot is not
  // open meanwhile. A command beat taken up to 2 cycles before the edge that shows st_open
  // rise reaches the slots after the open is carried out.
  function automatic bit open_waits(int s, real when_ns);
    return slot_state[s] == SLOT_OPEN && slot_open_pending[s]
           && !(slot_up_ns[s] > slot_opened_ns[s] && slot_up_ns[s] <= when_ns + 2.5 * core_period_ns);
  endfunction

  // Events from the ports
  function automatic void model_config_beat(logic [63:0] beat);
    model_event ev;
    ev = new();
    ev.kind = EV_CONFIG;
    ev.time_ns = $realtime;
    ev.beat = beat;
    post_event(ev);
  endfunction

  // A result that is unsure (its frame started before the group was back in
  // service) may be dropped by the design. The note names a frame that started soon
  // after st_rclk_up rose, so that a fault it leads to can be told apart.
  function automatic void model_result(int channel, logic [63:0] header, int c1_max, bit unsure,
                                       string note = "");
    model_event ev;
    ev = new();
    ev.kind = EV_RESULT;
    ev.time_ns = $realtime + RESULT_LATENCY_NS;
    ev.channel = channel;
    ev.header = header;
    ev.c1_max = c1_max;
    ev.maybe_dropped = unsure;
    ev.note = note;
    post_event(ev);
  endfunction

  // Failure messages about a CQ whose result came from such a frame say so first
  function automatic string return_tag(logic [15:0] id);
    if (cqs.exists(id) && cqs[id].return_note != "") begin
      return "return: ";
    end
    return "";
  endfunction

  function automatic string return_text(logic [15:0] id);
    if (cqs.exists(id) && cqs[id].return_note != "") begin
      return {" (verified from ", cqs[id].return_note, ")"};
    end
    return "";
  endfunction

  function automatic string slot_return_tag(int s);
    foreach (cqs[id]) begin
      if (int'(id[15:13]) == s && int'(id[12:9]) == slot_gen[s] && cqs[id].return_note != "") begin
        return {"return: ", id_text(id), " verified from ", cqs[id].return_note, ": "};
      end
    end
    return "";
  endfunction

  // Results that the group delivered just before its signal loss may be dropped
  function automatic void model_signal_lost(int group);
    foreach (events[i]) begin
      if (events[i].kind == EV_RESULT && events[i].channel / PART_CHANNELS == group
          && events[i].time_ns > $realtime - DROP_WINDOW_NS) begin
        events[i].maybe_dropped = 1'b1;
      end
    end
  endfunction

  function automatic void model_set_written(logic [63:0] frames [CHANNELS]);
    model_event ev;
    ev = new();
    ev.kind = EV_WRITTEN;
    ev.time_ns = $realtime + WRITTEN_LATENCY_NS;
    ev.frames = frames;
    post_event(ev);
  endfunction

  function automatic void model_set_cut(logic [63:0] frames [CHANNELS], bit seen [CHANNELS]);
    model_event ev;
    ev = new();
    ev.kind = EV_CUT;
    ev.time_ns = $realtime;
    ev.frames = frames;
    ev.frame_seen = seen;
    post_event(ev);
  endfunction

  function automatic void model_release(int slot, int gen);
    model_event ev;
    ev = new();
    ev.kind = EV_RELEASE;
    ev.time_ns = $realtime;
    ev.slot = slot;
    ev.gen = gen;
    post_event(ev);
  endfunction

  function automatic void model_write_error(logic [15:0] id);
    model_event ev;
    ev = new();
    ev.kind = EV_ERROR;
    ev.time_ns = $realtime;
    ev.id = id;
    post_event(ev);
  endfunction

  // Processing, in time order, a fixed delay behind the ports
  int tick_count;

  function automatic void model_tick();
    model_event ev;
    real now;
    now = $realtime;
    tick_count++;
    while (events.size() > 0 && events[0].time_ns + PROCESS_DELAY_NS <= now) begin
      ev = events.pop_front();
      case (ev.kind)
        EV_CONFIG: process_config(ev);
        EV_WRITTEN: process_written(ev);
        EV_CUT: process_cut(ev);
        EV_RESULT: process_result(ev);
        EV_RELEASE: process_release(ev);
        EV_ERROR: process_error(ev);
        default: bench_fail("model: unknown event");
      endcase
    end
    if (tick_count % 32 == 0) begin
      check_due(now);
    end
  endfunction

  function automatic void check_due(real now);
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_release_due[s] > 0.0 && now > slot_release_due[s] + PROCESS_DELAY_NS) begin
        bench_fail($sformatf("%sslot %0d: all 512 CQs verified but no release within %0.1f ns of the last pass (%0d fails of its partition ahead)",
                             slot_return_tag(s), s, slot_bound_ns[s], slot_fails_ahead[s]));
        slot_release_due[s] = 0.0;
      end
    end
    foreach (cqs[id]) begin
      if (cqs[id].state == CQ_ERR_PENDING && cqs[id].due_time > 0.0
          && now > cqs[id].due_time + PROCESS_DELAY_NS) begin
        bench_fail($sformatf("CQ %s failed its third attempt but st_err_valid never named it",
                             id_text(id)));
        cqs[id].due_time = 0.0;
      end
    end
  endfunction

  function automatic void process_config(model_event ev);
    logic [3:0] kind;
    int s;
    kind = ev.beat[63:60];
    s = int'(ev.beat[58:56]);
    if (kind != BEAT_WRITE) begin
      bench_note($sformatf("model: %s slot %0d", kind == BEAT_OPEN ? "open" : "close", s));
    end
    if (kind == BEAT_WRITE) begin
      case (ev.beat[55:48])
        REG_OFFSET: offset = int'(ev.beat[3:0]);
        REG_DISTANCE: distance = int'(ev.beat[5:0]);
        REG_THRESHOLD: begin
          threshold_previous = threshold;
          threshold = int'(ev.beat[7:0]);
          threshold_changed_ns = ev.time_ns;
        end
        REG_SESSION: session = ev.beat[2:0];
        default: ;
      endcase
    end else if (kind == BEAT_OPEN) begin
      slot_changed_ns[s] = ev.time_ns;
      if (open_waits(s, ev.time_ns)) begin
        bench_note($sformatf("model: open of slot %0d joins the open that waits", s));
      end else if (slot_state[s] == SLOT_OPEN) begin
        bench_note($sformatf("model: open of open slot %0d", s));
      end else begin
        slot_open_pending[s] = slot_state[s] == SLOT_CLOSED;
        slot_state[s] = SLOT_OPEN;
        slot_gen[s] = slot_gen[s] < 0 ? -1 : (slot_gen[s] + 1) % 16;
        slot_next[s] = 0;
        slot_verified[s] = '0;
        slot_maybe[s] = '0;
        slot_verified_count[s] = 0;
        slot_release_due[s] = 0.0;
        slot_error[s] = 1'b0;
        slot_opened_ns[s] = ev.time_ns;
        fetch_order.push_back(s);
        forget_generation(s, slot_gen[s], 1'b0);
        foreach (cqs[id]) begin
          if (int'(id[15:13]) == s && slot_gen[s] >= 0 && int'(id[12:9]) == slot_gen[s]) begin
            bench_fail($sformatf("slot %0d reopened with generation %0d while CQ %s is known",
                                 s, slot_gen[s], id_text(id)));
          end
        end
      end
    end else if (kind == BEAT_CLOSE) begin
      if (open_waits(s, ev.time_ns)) begin
        bench_note($sformatf("model: close of slot %0d while its open waits changes nothing", s));
      end else if (slot_state[s] == SLOT_OPEN) begin
        slot_state[s] = SLOT_CLOSED;
        slot_changed_ns[s] = ev.time_ns;
        slot_closed_ns[s] = ev.time_ns;
        slot_closed_gen[s] = slot_gen[s];
        slot_release_due[s] = 0.0;
        foreach (fetch_order[i]) begin
          if (fetch_order[i] == s) begin
            fetch_order.delete(i);
            break;
          end
        end
        drop_slot_cqs(s);
      end
    end
  endfunction

  // A generation number comes back after 16 opens of a slot. CQs of the old one that ended
  // are forgotten then, and verified ones already at their release, to keep the model small.
  function automatic void forget_generation(int s, int gen, bit verified_only);
    logic [15:0] ended [$];
    if (gen < 0) begin
      return;
    end
    foreach (cqs[id]) begin
      if (int'(id[15:13]) == s && int'(id[12:9]) == gen
          && (cqs[id].state == CQ_VERIFIED
              || !verified_only && cqs[id].state inside {CQ_ERROR, CQ_DROPPED})) begin
        ended.push_back(id);
      end
    end
    foreach (ended[i]) begin
      cqs.delete(ended[i]);
    end
  endfunction

  // Oldest open slot that still has CQs to fetch, allowing for a close just before
  function automatic bit check_new_cq(logic [15:0] id, real placed_after_ns);
    int s;
    s = int'(id[15:13]);
    // A slot closed after this set was placed
    if (slot_state[s] != SLOT_OPEN || slot_gen[s] >= 0 && slot_gen[s] != int'(id[12:9])) begin
      if (slot_closed_ns[s] > 0.0 && (placed_after_ns == 0.0
          || placed_after_ns < slot_closed_ns[s] + PLACE_MARGIN_NS)) begin
        return 1'b1;
      end
    end
    foreach (fetch_order[i]) begin
      int candidate;
      candidate = fetch_order[i];
      if (slot_next[candidate] >= CQS_PER_SET) begin
        continue;
      end
      if (candidate == s && (slot_gen[s] < 0 || slot_gen[s] == int'(id[12:9]))) begin
        if (slot_gen[s] < 0) begin
          slot_gen[s] = int'(id[12:9]);
        end
        if (int'(id[8:0]) != slot_next[s]) begin
          bench_fail($sformatf("new CQ %s placed, expected index %0d of slot %0d",
                               id_text(id), slot_next[s], s));
        end
        slot_next[s] = int'(id[8:0]) + 1;
        slot_open_pending[s] = 1'b0;
        return 1'b1;
      end
      if (slot_open_pending[candidate]) begin
        continue;
      end
      bench_fail($sformatf("new CQ %s placed while slot %0d still has CQs to fetch (next %0d)",
                           id_text(id), candidate, slot_next[candidate]));
      return 1'b0;
    end
    bench_fail($sformatf("new CQ %s placed from a slot that is not open", id_text(id)));
    return 1'b0;
  endfunction

  function automatic bit replay_window();
    return placed_since_restart < replay_sets;
  endfunction

  // Checks one slot of a placed set, counted or cut, against the placement rules
  function automatic void check_placement(int channel, logic [63:0] frame, logic [9:0] set,
                                          bit counted, real when_ns);
    logic [15:0] id;
    int attempt;
    cq_record r;
    real place_ns;
    bit know_place;
    id = header_id(frame);
    attempt = header_attempt(frame);
    know_place = written_time.exists(int'(set - 10'd2)) && !replay_window();
    place_ns = know_place ? written_time[int'(set - 10'd2)] : 0.0;

    if (!header_full(frame)) begin
      if (id != '0) begin
        bench_fail($sformatf("ch %0d set %0d: empty slot with identity %s", channel, set,
                             id_text(id)));
      end
      if (counted && know_place) begin
        check_rewrite_taken(channel, set, place_ns, "an empty slot");
        check_nothing_left(channel, set, place_ns);
      end
      return;
    end

    if (!cqs.exists(id)) begin
      if (attempt != 0) begin
        bench_fail($sformatf("ch %0d set %0d: unknown CQ %s with attempt %0d", channel, set,
                             id_text(id), attempt));
      end
      void'(check_new_cq(id, place_ns));
      if (counted && know_place) begin
        check_rewrite_taken(channel, set, place_ns, "a new CQ");
      end
      r = new();
      r.id = id;
      r.attempt = attempt;
      r.state = slot_accepts(id) ? CQ_CUT : CQ_DROPPED;
      cqs[id] = r;
      count_new++;
    end else begin
      r = cqs[id];
      case (r.state)
        CQ_CUT: begin
          if (attempt != r.attempt || channel != r.channel) begin
            bench_fail($sformatf("ch %0d set %0d: cut CQ %s placed again with attempt %0d on ch %0d, was %0d on ch %0d",
                                 channel, set, id_text(id), attempt, channel, r.attempt, r.channel));
          end
        end
        CQ_QUEUED, CQ_UNKNOWN: begin
          if (attempt != r.attempt + 1) begin
            bench_fail($sformatf("ch %0d set %0d: rewrite of %s with attempt %0d after attempt %0d",
                                 channel, set, id_text(id), attempt, r.attempt));
          end
          if (channel != r.target) begin
            bench_fail($sformatf("rewrite of %s on ch %0d, expected ch %0d (failed on ch %0d, offset)",
                                 id_text(id), channel, r.target, r.fail_channel));
          end
          if (set_later(r.ready_set, set)) begin
            bench_fail($sformatf("rewrite of %s in set %0d, earliest set %0d", id_text(id), set,
                                 r.ready_set));
          end
          check_rewrite_order(r, set);
          if (trace) begin
            $display("trace %0.1f ns: rewrite %s attempt %0d on ch %0d set %0d (failed on ch %0d in set %0d, earliest %0d)",
                     $realtime, id_text(id), attempt, channel, set, r.fail_channel, r.set, r.ready_set);
          end
          remove_pending(r);
          r.attempt = attempt;
          r.state = CQ_CUT;
          count_rewrites++;
        end
        CQ_DROPPED: begin
          if (!recently_closed(id, when_ns)) begin
            bench_fail($sformatf("CQ %s of a closed slot placed long after the close", id_text(id)));
          end
          r.attempt = attempt;
        end
        default: begin
          bench_fail($sformatf("%sch %0d set %0d: CQ %s attempt %0d placed again in state %s%s",
                               return_tag(id), channel, set, id_text(id), attempt, r.state.name(),
                               return_text(id)));
        end
      endcase
    end
    r.channel = channel;
    r.set = set;
  endfunction

  // The oldest eligible rewrite for a channel wins its slot
  function automatic void check_rewrite_taken(int channel, logic [9:0] set, real place_ns,
                                              string what);
    for (int i = 0; i < pending[channel].size(); i++) begin
      cq_record y;
      y = pending[channel][i];
      if (y.state != CQ_QUEUED || !y.fail_time_known) begin
        continue;
      end
      if (!slot_accepts(y.id)) begin
        continue;
      end
      if (queued_before(y) >= WINDOW - 4) begin
        break;
      end
      if (!set_later(y.ready_set, set) && y.fail_time + PLACE_MARGIN_NS < place_ns) begin
        bench_fail($sformatf("ch %0d set %0d holds %s although rewrite of %s (failed on ch %0d in set %0d, earliest set %0d, %0.0f ns before placement, %0d older rewrites) was queued",
                             channel, set, what, id_text(y.id), y.fail_channel, y.set, y.ready_set,
                             place_ns - y.fail_time, queued_before(y)));
      end
      break;
    end
  endfunction

  // Queued rewrites that may be older than this one: only the oldest 16 can be taken.
  // Fails of other channels that arose close together are ordered by arbitration, so
  // they count as older too.
  function automatic int queued_before(cq_record y);
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < pending[c].size(); i++) begin
        cq_record x;
        x = pending[c][i];
        if (x == y) begin
          continue;
        end
        if (x.fail_order < y.fail_order || !x.fail_time_known
            || x.fail_time < y.fail_time + PLACE_MARGIN_NS) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // An empty slot while an open slot still has CQs to fetch and units are free. The units are
  // taken as they stood when set - 2 counted as written, because a close since then may have
  // dropped CQs that held the queue full at placement.
  function automatic void check_nothing_left(int channel, logic [9:0] set, real place_ns);
    for (int i = 0; i < pending[channel].size(); i++) begin
      return;
    end
    if (written_units[int'(set - 10'd2)] > 200) begin
      return;
    end
    foreach (fetch_order[i]) begin
      int s;
      s = fetch_order[i];
      if (slot_state[s] == SLOT_OPEN && !slot_open_pending[s] && slot_next[s] < CQS_PER_SET
          && slot_opened_ns[s] + PLACE_MARGIN_NS < place_ns) begin
        bench_fail($sformatf("ch %0d set %0d empty while slot %0d has CQs left (next %0d)",
                             channel, set, s, slot_next[s]));
        return;
      end
    end
  endfunction

  // Rewrites of one target leave in the order their fails entered the queue
  function automatic void check_rewrite_order(cq_record x, logic [9:0] set);
    for (int i = 0; i < pending[x.target].size(); i++) begin
      cq_record y;
      y = pending[x.target][i];
      if (y == x) begin
        break;
      end
      if (y.fail_channel != x.fail_channel || !slot_accepts(y.id)) begin
        continue;
      end
      if (y.state == CQ_UNKNOWN) begin
        // It cannot have failed: it would have been taken first
        y.state = CQ_VERIFIED;
        continue;
      end
      if (!set_later(y.ready_set, set)) begin
        bench_fail($sformatf("rewrite of %s on ch %0d set %0d before the older rewrite of %s",
                             id_text(x.id), x.target, set, id_text(y.id)));
      end
    end
  endfunction

  function automatic void remove_pending(cq_record r);
    for (int i = 0; i < pending[r.target].size(); i++) begin
      if (pending[r.target][i] == r) begin
        pending[r.target].delete(i);
        return;
      end
    end
  endfunction

  function automatic void purge_pending();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = pending[c].size() - 1; i >= 0; i--) begin
        if (!(pending[c][i].state inside {CQ_QUEUED, CQ_UNKNOWN})) begin
          pending[c].delete(i);
        end
      end
    end
  endfunction

  function automatic void process_written(model_event ev);
    logic [9:0] set;
    set = header_set(ev.frames[0]);
    count_written_sets++;
    if (header_session(ev.frames[0]) != session) begin
      bench_fail($sformatf("set %0d written with session %0d, register holds %0d", set,
                           header_session(ev.frames[0]), session));
    end
    if (last_set >= 0 && !set_later(set, 10'(last_set))) begin
      bench_fail($sformatf("set %0d written after set %0d", set, last_set));
    end

    // Replay of an observed cut set
    if (replay_expected) begin
      for (int c = 0; c < CHANNELS; c++) begin
        // A cut CQ of a slot closed since then may be left out
        if (replay_frames[c] != '0 && !(!header_full(ev.frames[c])
            && !slot_accepts(header_id(replay_frames[c])))) begin
          if (header_full(ev.frames[c]) != header_full(replay_frames[c])
              || header_id(ev.frames[c]) != header_id(replay_frames[c])
              || header_attempt(ev.frames[c]) != header_attempt(replay_frames[c])) begin
            bench_fail($sformatf("set %0d ch %0d: cut set placed again as %s/%0d, was %s/%0d", set, c,
                                 id_text(header_id(ev.frames[c])), header_attempt(ev.frames[c]),
                                 id_text(header_id(replay_frames[c])), header_attempt(replay_frames[c])));
          end
        end
      end
      replay_expected = 1'b0;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      check_placement(c, ev.frames[c], set, 1'b1, ev.time_ns);
    end
    placed_since_restart++;

    // Aging, then logging
    for (int c = 0; c < CHANNELS; c++) begin
      while (logs[c].size() > 0) begin
        logic [9:0] age;
        age = set - logs[c][0].set;
        if (int'(age) < LOG_DEPTH || age[9]) begin
          break;
        end
        begin
          entry_t e;
          bit unsure;
          e = logs[c].pop_front();
          unsure = result_follows(c, e, ev.time_ns);
          count_aged++;
          if (unsure) begin
            entry_unknown(c, e, ev.time_ns);
          end else begin
            entry_failed(c, e, ev.time_ns, 1'b1);
          end
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (header_full(ev.frames[c])) begin
        entry_t e;
        cq_record r;
        e.set = set;
        e.attempt = 2'(header_attempt(ev.frames[c]));
        e.id = header_id(ev.frames[c]);
        logs[c].push_back(e);
        if (!cqs.exists(e.id)) begin
          bench_fail($sformatf("model: ch %0d set %0d logs CQ %s, which ended earlier", c, set, id_text(e.id)));
          continue;
        end
        r = cqs[e.id];
        if (r.state == CQ_CUT) begin
          r.state = CQ_LOGGED;
        end
      end
    end
    written_time[int'(set)] = ev.time_ns;
    written_time.delete(int'(set + 10'd512));
    written_units[int'(set)] = outstanding_units();
    written_units.delete(int'(set + 10'd512));
    last_set = int'(set);
    if (trace) begin
      string line;
      line = "";
      for (int c = 0; c < CHANNELS; c++) begin
        line = {line, header_full(ev.frames[c]) ? $sformatf(" %0d/%0d", ev.frames[c][24:16], header_attempt(ev.frames[c])) : " -"};
      end
      $display("trace %0.1f ns: set %0d written:%s", ev.time_ns, set, line);
    end
    purge_pending();
  endfunction

  // A pass of this entry arrives so close to its aging that either may come first
  function automatic bit result_follows(int channel, entry_t e, real when_ns);
    foreach (events[i]) begin
      if (events[i].time_ns > when_ns + ORDER_WINDOW_NS) begin
        break;
      end
      if (events[i].kind == EV_RESULT && events[i].channel == channel
          && header_id(events[i].header) == e.id && header_set(events[i].header) == e.set) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit aging_follows(int channel, entry_t e, real when_ns);
    foreach (events[i]) begin
      if (events[i].time_ns > when_ns + ORDER_WINDOW_NS) begin
        break;
      end
      if (events[i].kind == EV_WRITTEN) begin
        logic [9:0] age;
        age = header_set(events[i].frames[0]) - e.set;
        if (int'(age) >= LOG_DEPTH && !age[9]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void process_cut(model_event ev);
    logic [9:0] set;
    bit any;
    count_cut_sets++;
    any = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (ev.frame_seen[c]) begin
        any = 1'b1;
        set = header_set(ev.frames[c]);
      end
    end
    if (any && header_session(ev.frames[0]) != '0 || any && ev.frames[0][31:0] != '0) begin
      if (last_set >= 0 && !set_later(set, 10'(last_set))) begin
        bench_fail($sformatf("cut set %0d after set %0d", set, last_set));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (ev.frame_seen[c]) begin
          if (replay_expected && replay_frames[c] != '0
              && header_id(replay_frames[c]) != header_id(ev.frames[c])) begin
            bench_fail($sformatf("cut set %0d ch %0d does not repeat the earlier cut set", set, c));
          end
          check_placement(c, ev.frames[c], set, 1'b0, ev.time_ns);
        end
      end
      if (!replay_expected) begin
        for (int c = 0; c < CHANNELS; c++) begin
          replay_frames[c] = ev.frame_seen[c] ? ev.frames[c] : '0;
          if (ev.frame_seen[c] && !header_full(ev.frames[c])) begin
            replay_frames[c] = '0;
          end
        end
        replay_expected = 1'b1;
      end
      last_set = int'(set);
    end
    placed_since_restart = 0;
    replay_sets = 3;
  endfunction

  // Release bound. A fail holds the results of its partition for at most 7 core cycles (load,
  // take after up to three other partitions, pop, new compare), and we allow 8. A partition
  // holds at most 4 x LOG_DEPTH fails, so fails older than that many holds have been taken
  // before the last pass of a data set.
  localparam real RELEASE_BOUND_NS = 600.0;
  localparam int FAIL_HOLD_CYCLES = 8;

  real partition_fails [PARTS][$];
  real slot_bound_ns [SLOTS];
  int slot_fails_ahead [SLOTS];

  function automatic real fail_window_ns();
    return real'(PART_CHANNELS * LOG_DEPTH * FAIL_HOLD_CYCLES) * core_period_ns;
  endfunction

  function automatic void note_fail(int channel, real when_ns);
    int part;
    part = channel / PART_CHANNELS;
    partition_fails[part].push_back(when_ns);
    while (partition_fails[part][0] < when_ns - fail_window_ns()) begin
      void'(partition_fails[part].pop_front());
    end
  endfunction

  function automatic int fails_ahead(int channel, real when_ns);
    int count;
    count = 0;
    foreach (partition_fails[channel / PART_CHANNELS][i]) begin
      count += int'(partition_fails[channel / PART_CHANNELS][i] >= when_ns - fail_window_ns());
    end
    return count;
  endfunction

  function automatic void entry_failed(int channel, entry_t e, real when_ns, bit time_known);
    cq_record r;
    count_fails++;
    note_fail(channel, when_ns);
    if (!cqs.exists(e.id)) begin
      bench_fail($sformatf("model: log entry %s unknown", id_text(e.id)));
      return;
    end
    r = cqs[e.id];
    if (r.state != CQ_LOGGED) begin
      if (r.state != CQ_DROPPED) begin
        bench_fail($sformatf("%smodel: entry %s resolved in state %s%s", return_tag(e.id), id_text(e.id),
                             r.state.name(), return_text(e.id)));
      end
      return;
    end
    if (!slot_accepts(e.id)) begin
      r.state = CQ_DROPPED;
      return;
    end
    r.fail_channel = channel;
    r.fail_time = when_ns;
    r.fail_time_known = time_known;
    r.fail_order = ++fail_counter;
    if (int'(e.attempt) >= 2) begin
      r.state = CQ_ERR_PENDING;
      r.due_time = time_known ? when_ns + 5000.0 : 0.0;
      return;
    end
    r.state = CQ_QUEUED;
    r.target = (channel + offset) % CHANNELS;
    r.ready_set = e.set + 10'(distance);
    pending[r.target].push_back(r);
  endfunction

  // Pass or fail: the CQ is rewritten later or its slot released
  function automatic void entry_unknown(int channel, entry_t e, real when_ns);
    cq_record r;
    int s;
    count_unknown++;
    note_fail(channel, when_ns);
    if (!cqs.exists(e.id)) begin
      bench_fail($sformatf("model: log entry %s of ch %0d set %0d resolved after its CQ ended", id_text(e.id),
                           channel, e.set));
      return;
    end
    r = cqs[e.id];
    if (r.state != CQ_LOGGED) begin
      return;
    end
    if (!slot_accepts(e.id)) begin
      r.state = CQ_DROPPED;
      return;
    end
    s = int'(e.id[15:13]);
    slot_maybe[s][e.id[8:0]] = 1'b1;
    r.state = CQ_UNKNOWN;
    r.fail_channel = channel;
    r.fail_time = when_ns;
    r.fail_time_known = 1'b0;
    r.fail_order = ++fail_counter;
    r.target = (channel + offset) % CHANNELS;
    r.ready_set = e.set + 10'(distance);
    if (int'(e.attempt) < 2) begin
      pending[r.target].push_back(r);
    end
  endfunction

  function automatic void entry_passed(int channel, entry_t e, real when_ns, string note = "");
    cq_record r;
    int s;
    int index;
    count_passes++;

    // A pass of a CQ that the model has already released and forgotten is a fault of the
    // design, so it is counted here rather than followed into a missing record
    if (!cqs.exists(e.id)) begin
      bench_fail($sformatf("model: log entry %s of ch %0d set %0d passed after its CQ ended", id_text(e.id),
                           channel, e.set));
      return;
    end
    r = cqs[e.id];
    if (r.state != CQ_LOGGED) begin
      return;
    end
    if (!slot_accepts(e.id)) begin
      r.state = CQ_DROPPED;
      return;
    end
    r.state = CQ_VERIFIED;
    r.return_note = note;
    s = int'(e.id[15:13]);
    index = int'(e.id[8:0]);
    if (!slot_verified[s][index]) begin
      slot_verified[s][index] = 1'b1;
      slot_verified_count[s]++;
      if (slot_verified_count[s] == CQS_PER_SET) begin
        slot_fails_ahead[s] = fails_ahead(channel, when_ns);
        slot_bound_ns[s] = RELEASE_BOUND_NS + real'(slot_fails_ahead[s] * FAIL_HOLD_CYCLES) * core_period_ns;
        slot_release_due[s] = when_ns + slot_bound_ns[s];
        slot_full_ns[s] = when_ns - RESULT_LATENCY_NS;
      end
    end
  endfunction

  function automatic void process_result(model_event ev);
    logic [63:0] h;
    logic [9:0] set;
    logic [15:0] id;
    int c;
    h = ev.header;
    c = ev.channel;
    if (ev.maybe_dropped) begin
      count_maybe_dropped++;
    end
    if (!header_crc_ok(h) || !header_full(h) || header_channel(h) != channel_field(c) || h[39:36] != '0) begin
      count_dropped_results++;
      return;
    end
    if (header_session(h) != session) begin
      count_dropped_results++;
      return;
    end
    set = header_set(h);
    id = header_id(h);
    while (logs[c].size() > 0) begin
      entry_t e;
      e = logs[c][0];
      if (set_later(e.set, set)) begin
        count_dropped_results++;
        return;
      end
      if (e.set == set) begin
        if (e.id != id) begin
          count_dropped_results++;
          return;
        end
        void'(logs[c].pop_front());
        if (ev.maybe_dropped || aging_follows(c, e, ev.time_ns) || threshold_unsure(ev)) begin
          entry_unknown(c, e, ev.time_ns);
        end else if (ev.c1_max <= threshold) begin
          entry_passed(c, e, ev.time_ns, ev.note);
        end else begin
          entry_failed(c, e, ev.time_ns, 1'b1);
        end
        return;
      end
      void'(logs[c].pop_front());
      count_skipped++;
      entry_failed(c, e, ev.time_ns, !ev.maybe_dropped);
    end
    count_dropped_results++;
  endfunction

  function automatic bit threshold_unsure(model_event ev);
    int low;
    int high;
    if (ev.time_ns - threshold_changed_ns > 2000.0) begin
      return 1'b0;
    end
    low = threshold < threshold_previous ? threshold : threshold_previous;
    high = threshold < threshold_previous ? threshold_previous : threshold;
    return ev.c1_max > low && ev.c1_max <= high;
  endfunction

  function automatic void process_release(model_event ev);
    int s;
    int missing;
    s = ev.slot;
    count_releases++;
    if (slot_state[s] != SLOT_OPEN || slot_open_pending[s]) begin
      bench_fail($sformatf("release of slot %0d, which is not open", s));
    end
    if (slot_gen[s] >= 0 && slot_gen[s] != ev.gen) begin
      bench_fail($sformatf("release of slot %0d generation %0d, open generation is %0d", s, ev.gen,
                           slot_gen[s]));
    end
    missing = 0;
    for (int i = 0; i < CQS_PER_SET; i++) begin
      if (!slot_verified[s][i] && !slot_maybe[s][i]) begin
        if (missing < 4) begin
          bench_fail($sformatf("early release of slot %0d: index %0d not verified", s, i));
        end
        missing++;
      end
    end
    foreach (cqs[id]) begin
      if (int'(id[15:13]) == s && int'(id[12:9]) == ev.gen) begin
        if (cqs[id].state == CQ_UNKNOWN) begin
          cqs[id].state = CQ_VERIFIED;
        end else if (cqs[id].state != CQ_VERIFIED) begin
          bench_fail($sformatf("slot %0d released while CQ %s is %s", s, id_text(id),
                               cqs[id].state.name()));
        end
      end
    end
    if (slot_release_due[s] > 0.0) begin
      real latency;
      latency = ev.time_ns - slot_full_ns[s];
      if (latency > release_latency_max_ns) begin
        release_latency_max_ns = latency;
      end
      bench_note($sformatf("slot %0d released %0.1f ns after its last pass was sampled, bound %0.1f ns with %0d fails of its partition ahead",
                           s, latency, slot_bound_ns[s], slot_fails_ahead[s]));
    end
    purge_pending();
    forget_generation(s, ev.gen, 1'b1);
    slot_state[s] = SLOT_FREE;
    slot_changed_ns[s] = ev.time_ns;
    slot_release_due[s] = 0.0;
    foreach (fetch_order[i]) begin
      if (fetch_order[i] == s) begin
        fetch_order.delete(i);
        break;
      end
    end
  endfunction

  // A write error names a CQ of the open generation of an open slot, or of the generation
  // that a close has just ended
  function automatic bit error_live(int s, int gen, real when_ns);
    if (slot_state[s] == SLOT_OPEN && !open_waits(s, when_ns) && (slot_gen[s] < 0 || slot_gen[s] == gen)) begin
      return 1'b1;
    end
    return when_ns - slot_closed_ns[s] <= CLOSE_WINDOW_NS && (slot_closed_gen[s] < 0 || slot_closed_gen[s] == gen);
  endfunction

  function automatic void process_error(model_event ev);
    cq_record r;
    int s;
    int gen;
    count_errors++;
    s = int'(ev.id[15:13]);
    gen = int'(ev.id[12:9]);
    if (!error_live(s, gen, ev.time_ns)) begin
      if (slot_state[s] == SLOT_OPEN && !open_waits(s, ev.time_ns)) begin
        bench_fail($sformatf("write error for CQ %s of an old generation, slot %0d is open with generation %0d",
                             id_text(ev.id), s, slot_gen[s]));
      end else begin
        bench_fail($sformatf("write error for CQ %s, slot %0d is not open", id_text(ev.id), s));
      end
      return;
    end
    if (!cqs.exists(ev.id)) begin
      bench_fail($sformatf("write error for unknown CQ %s", id_text(ev.id)));
      return;
    end
    r = cqs[ev.id];
    if (r.state == CQ_ERR_PENDING || r.state == CQ_UNKNOWN && r.attempt == 2) begin
      r.state = CQ_ERROR;
      slot_error[int'(ev.id[15:13])] = 1'b1;
    end else if (r.state == CQ_DROPPED && recently_closed(ev.id, ev.time_ns)) begin
      r.state = CQ_DROPPED;
    end else begin
      bench_fail($sformatf("%swrite error for CQ %s in state %s, attempt %0d%s", return_tag(ev.id),
                           id_text(ev.id), r.state.name(), r.attempt, return_text(ev.id)));
    end
  endfunction

  // Closed slots drop everything: the model forgets their CQs
  function automatic void drop_slot_cqs(int s);
    foreach (cqs[id]) begin
      if (int'(id[15:13]) == s && cqs[id].state != CQ_VERIFIED && cqs[id].state != CQ_ERROR) begin
        cqs[id].state = CQ_DROPPED;
      end
    end
    purge_pending();
  endfunction

  function automatic int model_busy();
    int count;
    count = 0;
    foreach (cqs[id]) begin
      cq_state_e state;
      state = cqs[id].state;
      if (!(state inside {CQ_VERIFIED, CQ_ERROR, CQ_DROPPED})
          && !(state == CQ_UNKNOWN && slot_state[int'(id[15:13])] != SLOT_OPEN)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int open_slots();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] == SLOT_OPEN) begin
        count++;
      end
    end
    return count;
  endfunction

  // Every CQ is verified, a write error, or dropped with its slot
  function automatic void model_final_checks();
    int lost;
    lost = 0;
    foreach (cqs[id]) begin
      cq_state_e state;
      state = cqs[id].state;
      if (state inside {CQ_VERIFIED, CQ_ERROR, CQ_DROPPED}) begin
        continue;
      end
      if (state == CQ_UNKNOWN && slot_state[int'(id[15:13])] != SLOT_OPEN) begin
        continue;
      end
      if (lost < 8) begin
        bench_fail($sformatf("CQ %s not resolved at the end: %s, attempt %0d, ch %0d set %0d",
                             id_text(id), state.name(), cqs[id].attempt, cqs[id].channel,
                             cqs[id].set));
      end
      lost++;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] == SLOT_OPEN && !slot_error[s]) begin
        bench_fail($sformatf("slot %0d still open at the end: %0d of 512 verified, next %0d", s,
                             slot_verified_count[s], slot_next[s]));
      end
    end
    $display("model: longest release after the last pass %0.1f ns", release_latency_max_ns);
    $display("model: %0d sets written, %0d cut, %0d new CQs, %0d passes, %0d fails (%0d aged, %0d skipped), %0d rewrites, %0d write errors, %0d releases, %0d results dropped, %0d undecided, %0d results near a signal loss",
             count_written_sets, count_cut_sets, count_new, count_passes, count_fails, count_aged,
             count_skipped, count_rewrites, count_errors, count_releases, count_dropped_results,
             count_unknown, count_maybe_dropped);
    $display("counts: passes %0d fails %0d aged %0d skipped %0d write_errors %0d", count_passes,
             count_fails, count_aged, count_skipped, count_errors);
  endfunction

endpackage
