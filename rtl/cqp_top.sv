// Top of the CQ rewrite placement unit: shared placement, queue and residency logic with the
// four channel partitions
module cqp_top
  import cqp_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   wclk,
  input  logic                   rclk0,
  input  logic                   rclk1,
  input  logic                   rclk2,
  input  logic                   rclk3,
  input  logic                   rst_n,
  input  logic                   write_stop,
  input  logic [PARTS-1:0]       sig_lost,

  input  logic                   ig_valid,
  input  logic [63:0]            ig_data,
  output logic                   ig_ready,

  output logic                   fr_valid,
  output logic [2:0]             fr_pair,
  output logic [1:0]             fr_full,
  output logic [ID_BITS-1:0]     fr_id0,
  output logic [ID_BITS-1:0]     fr_id1,

  output logic                   dr_valid,
  output logic [2:0]             dr_slot,
  output logic [3:0]             dr_gen,

  output logic [SLOTS-1:0]       st_open,
  output logic                   st_err_valid,
  output logic [ID_BITS-1:0]     st_err_id,
  output logic                   st_wclk_up,
  output logic [PARTS-1:0]       st_rclk_up,
  output logic [8:0]             st_queue,
  output logic                   st_proto_err,

  output logic [9*CHANNELS-1:0]  ws_sym,
  input  logic [43:0]            rb0_sym,
  input  logic [43:0]            rb1_sym,
  input  logic [43:0]            rb2_sym,
  input  logic [43:0]            rb3_sym,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  // The top's own chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ALL_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ALL_CHAINS-1:0]  scan_out
);

  // Resets and the write stop
  logic core_rst_n;
  logic wclk_rst_n;
  logic wclk_clear_n;
  logic write_clear_n;
  logic halt;
  logic cut;
  logic owed_room;
  logic count_enable;
  logic count_clear;

  cqp_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  cqp_write_stop u_write_stop (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rst_n(rst_n),
    .wclk(wclk),
    .write_stop(write_stop),
    .scan_mode(scan_mode),
    .wclk_rst_n(wclk_rst_n),
    .wclk_clear_n(wclk_clear_n),
    .halt(halt),
    .cut(cut),
    .count_enable(count_enable),
    .count_clear(count_clear),
    .st_wclk_up(st_wclk_up)
  );

  // The crossing clear comes from a core flop, so scan shift must not reach it
  assign write_clear_n = wclk_clear_n || scan_mode;

  // Set timing
  logic [PARTS-1:0] fifo_ready;
  logic             frame_start;
  logic             frame_counted;
  logic [3:0]       completed_wclk;
  logic [3:0]       completed_core;

  cqp_frame_timer u_frame_timer (
    .wclk(wclk),
    .wclk_rst_n(wclk_rst_n),
    .wclk_clear_n(write_clear_n),
    .fifo_ready(fifo_ready),
    .frame_start(frame_start),
    .frame_counted(frame_counted),
    .completed_gray(completed_wclk)
  );

  cqp_sync #(
    .WIDTH(4)
  ) u_completed_sync (
    .clk(core_clk),
    .rst_n(write_clear_n),
    .d(completed_wclk),
    .q(completed_core)
  );

  // Configuration
  logic                    config_write;
  logic [7:0]              config_address;
  logic [7:0]              config_value;
  logic                    config_error;
  logic                    config_clear;
  logic [3:0]              cfg_offset;
  logic [5:0]              cfg_distance;
  logic [C1_BITS-1:0]      cfg_threshold;
  logic [SESSION_BITS-1:0] cfg_session;

  cqp_config u_config (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .write_valid(config_write),
    .write_address(config_address),
    .write_value(config_value),
    .write_error(config_error),
    .clear_error(config_clear),
    .offset(cfg_offset),
    .distance(cfg_distance),
    .threshold(cfg_threshold),
    .session(cfg_session)
  );

  // Ingress
  logic [PARTS-1:0] beat_valid;
  logic             beat_first;
  logic             beat_pair;
  logic [63:0]      beat_data;
  logic             command_valid;
  logic             command_close;
  logic [2:0]       command_slot;
  logic             command_accept;
  logic             command_error;
  logic             open_busy;

  cqp_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ig_valid(ig_valid),
    .ig_data(ig_data),
    .ig_ready(ig_ready),
    .fr_valid(fr_valid),
    .fr_pair(fr_pair),
    .fr_id0(fr_id0),
    .fr_id1(fr_id1),
    .halt(halt),
    .cut(cut),
    .owed_room(owed_room),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_pair(beat_pair),
    .beat_data(beat_data),
    .config_write(config_write),
    .config_address(config_address),
    .config_value(config_value),
    .config_error(config_error),
    .config_clear(config_clear),
    .command_valid(command_valid),
    .command_close(command_close),
    .command_slot(command_slot),
    .command_accept(command_accept),
    .command_error(command_error),
    .open_busy(open_busy),
    .st_proto_err(st_proto_err)
  );

  // Slots
  logic                  candidate_valid;
  cq_id_t                candidate_id;
  logic                  take_new;
  logic                  clear_request;
  logic [2:0]            clear_slot;
  logic                  clear_done;
  logic [SLOTS-1:0][3:0] slot_gen;
  logic                  event_valid;
  logic [2:0]            event_slot;
  logic [2:0]            event_passes;
  logic [2:0]            event_matched;
  logic [2:0]            event_set_bits;
  logic                  resolve_valid;
  logic [2:0]            resolve_slot;
  logic                  queue_drop_valid;
  logic                  queue_drop_matched;
  logic [2:0]            queue_drop_slot;
  logic                  resend_drop_valid;
  logic                  resend_drop_matched;
  logic [2:0]            resend_drop_slot;

  cqp_slots u_slots (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .command_valid(command_valid),
    .command_close(command_close),
    .command_slot(command_slot),
    .command_accept(command_accept),
    .command_error(command_error),
    .open_busy(open_busy),
    .candidate_valid(candidate_valid),
    .candidate_id(candidate_id),
    .take_new(take_new),
    .clear_request(clear_request),
    .clear_slot(clear_slot),
    .clear_done(clear_done),
    .event_valid(event_valid),
    .event_slot(event_slot),
    .event_matched(event_matched),
    .event_set_bits(event_set_bits),
    .resolve_valid(resolve_valid),
    .resolve_slot(resolve_slot),
    .queue_drop_valid(queue_drop_valid && queue_drop_matched),
    .queue_drop_slot(queue_drop_slot),
    .resend_drop_valid(resend_drop_valid && resend_drop_matched),
    .resend_drop_slot(resend_drop_slot),
    .slot_open(st_open),
    .slot_gen(slot_gen),
    .dr_valid(dr_valid),
    .dr_slot(dr_slot),
    .dr_gen(dr_gen)
  );

  // Placement and the rewrite queue
  logic [PARTS-1:0]    store_ready;
  logic [PARTS-1:0]    place_valid;
  logic [1:0]          place_channel;
  desc_t               place_desc;
  logic                set_written;
  logic [SET_BITS-1:0] written_set;
  logic                window_freeze;
  logic [SET_BITS-1:0] prepare_set;
  logic                select_enable;
  logic [3:0]          select_channel;
  logic [3:0]          compare_channel;
  logic                take_valid;
  logic [1:0]          take_attempt;
  cq_id_t              take_id;
  logic                window_ready;
  logic                fail_unit;
  logic                enqueue_valid;
  rewrite_t            enqueue_entry;

  cqp_placement u_placement (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .halt(halt),
    .cut(cut),
    .owed_room(owed_room),
    .count_enable(count_enable),
    .count_clear(count_clear),
    .completed_gray(completed_core),
    .store_ready(store_ready),
    .place_valid(place_valid),
    .place_channel(place_channel),
    .place_desc(place_desc),
    .set_written(set_written),
    .written_set(written_set),
    .fr_valid(fr_valid),
    .fr_pair(fr_pair),
    .fr_full(fr_full),
    .fr_id0(fr_id0),
    .fr_id1(fr_id1),
    .session(cfg_session),
    .window_freeze(window_freeze),
    .prepare_set(prepare_set),
    .select_enable(select_enable),
    .select_channel(select_channel),
    .compare_channel(compare_channel),
    .take_valid(take_valid),
    .take_attempt(take_attempt),
    .take_id(take_id),
    .window_ready(window_ready),
    .candidate_valid(candidate_valid),
    .candidate_id(candidate_id),
    .take_new(take_new),
    .slot_open(st_open),
    .slot_gen(slot_gen),
    .resend_drop_valid(resend_drop_valid),
    .resend_drop_matched(resend_drop_matched),
    .resend_drop_slot(resend_drop_slot),
    .pass_event(event_valid),
    .pass_units(event_passes),
    .fail_unit(fail_unit),
    .queue_drop(queue_drop_valid)
  );

  cqp_rewrite_queue u_rewrite_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enqueue_valid(enqueue_valid),
    .enqueue_entry(enqueue_entry),
    .freeze(window_freeze),
    .prepare_set(prepare_set),
    .select_enable(select_enable),
    .select_channel(select_channel),
    .compare_channel(compare_channel),
    .take_valid(take_valid),
    .take_attempt(take_attempt),
    .take_id(take_id),
    .window_ready(window_ready),
    .slot_open(st_open),
    .slot_gen(slot_gen),
    .drop_valid(queue_drop_valid),
    .drop_matched(queue_drop_matched),
    .drop_slot(queue_drop_slot),
    .queued(st_queue)
  );

  // Results
  logic [PARTS-1:0]              pass_valid;
  logic [PARTS-1:0][ID_BITS-1:0] pass_id;
  logic [PARTS-1:0]              pass_grant;
  logic [PARTS-1:0]              fail_valid;
  fail_t [PARTS-1:0]             fail_data;
  logic [PARTS-1:0]              fail_ready;
  logic [PARTS-1:0]              rclk_up;

  cqp_fail_arbiter u_fail_arbiter (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .fail_valid(fail_valid),
    .fail_data(fail_data),
    .fail_ready(fail_ready),
    .offset(cfg_offset),
    .distance(cfg_distance),
    .slot_open(st_open),
    .slot_gen(slot_gen),
    .enqueue_valid(enqueue_valid),
    .enqueue_entry(enqueue_entry),
    .resolve_valid(resolve_valid),
    .resolve_slot(resolve_slot),
    .unit_free(fail_unit),
    .st_err_valid(st_err_valid),
    .st_err_id(st_err_id)
  );

  cqp_residency u_residency (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .pass_valid(pass_valid),
    .pass_id(pass_id),
    .pass_grant(pass_grant),
    .slot_open(st_open),
    .slot_gen(slot_gen),
    .clear_request(clear_request),
    .clear_slot(clear_slot),
    .clear_done(clear_done),
    .event_valid(event_valid),
    .event_slot(event_slot),
    .event_passes(event_passes),
    .event_matched(event_matched),
    .event_set_bits(event_set_bits)
  );

  // Read groups in service, from a flop at the port
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      st_rclk_up <= '0;
    end else begin
      st_rclk_up <= rclk_up;
    end
  end

  // Partition 0: channels 0 to 3, read group 0
  cqp_part u_part0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .wclk(wclk),
    .wclk_rst_n(wclk_rst_n),
    .wclk_clear_n(wclk_clear_n),
    .rclk(rclk0),
    .sig_lost(sig_lost[0]),
    .place_valid(place_valid[0]),
    .place_channel(place_channel),
    .place_desc(place_desc),
    .store_ready(store_ready[0]),
    .set_written(set_written),
    .written_set(written_set),
    .cut(cut),
    .beat_valid(beat_valid[0]),
    .beat_first(beat_first),
    .beat_pair(beat_pair),
    .beat_data(beat_data),
    .cfg_threshold(cfg_threshold),
    .cfg_session(cfg_session),
    .pass_valid(pass_valid[0]),
    .pass_id(pass_id[0]),
    .pass_grant(pass_grant[0]),
    .fail_valid(fail_valid[0]),
    .fail_data(fail_data[0]),
    .fail_ready(fail_ready[0]),
    .rclk_up(rclk_up[0]),
    .frame_start(frame_start),
    .frame_counted(frame_counted),
    .fifo_ready(fifo_ready[0]),
    .ws_sym(ws_sym[35:0]),
    .rb_sym(rb0_sym),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[8:3]),
    .scan_out(scan_out[8:3])
  );

  // Partition 1: channels 4 to 7, read group 1
  cqp_part u_part1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .wclk(wclk),
    .wclk_rst_n(wclk_rst_n),
    .wclk_clear_n(wclk_clear_n),
    .rclk(rclk1),
    .sig_lost(sig_lost[1]),
    .place_valid(place_valid[1]),
    .place_channel(place_channel),
    .place_desc(place_desc),
    .store_ready(store_ready[1]),
    .set_written(set_written),
    .written_set(written_set),
    .cut(cut),
    .beat_valid(beat_valid[1]),
    .beat_first(beat_first),
    .beat_pair(beat_pair),
    .beat_data(beat_data),
    .cfg_threshold(cfg_threshold),
    .cfg_session(cfg_session),
    .pass_valid(pass_valid[1]),
    .pass_id(pass_id[1]),
    .pass_grant(pass_grant[1]),
    .fail_valid(fail_valid[1]),
    .fail_data(fail_data[1]),
    .fail_ready(fail_ready[1]),
    .rclk_up(rclk_up[1]),
    .frame_start(frame_start),
    .frame_counted(frame_counted),
    .fifo_ready(fifo_ready[1]),
    .ws_sym(ws_sym[71:36]),
    .rb_sym(rb1_sym),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[14:9]),
    .scan_out(scan_out[14:9])
  );

  // Partition 2: channels 8 to 11, read group 2
  cqp_part u_part2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .wclk(wclk),
    .wclk_rst_n(wclk_rst_n),
    .wclk_clear_n(wclk_clear_n),
    .rclk(rclk2),
    .sig_lost(sig_lost[2]),
    .place_valid(place_valid[2]),
    .place_channel(place_channel),
    .place_desc(place_desc),
    .store_ready(store_ready[2]),
    .set_written(set_written),
    .written_set(written_set),
    .cut(cut),
    .beat_valid(beat_valid[2]),
    .beat_first(beat_first),
    .beat_pair(beat_pair),
    .beat_data(beat_data),
    .cfg_threshold(cfg_threshold),
    .cfg_session(cfg_session),
    .pass_valid(pass_valid[2]),
    .pass_id(pass_id[2]),
    .pass_grant(pass_grant[2]),
    .fail_valid(fail_valid[2]),
    .fail_data(fail_data[2]),
    .fail_ready(fail_ready[2]),
    .rclk_up(rclk_up[2]),
    .frame_start(frame_start),
    .frame_counted(frame_counted),
    .fifo_ready(fifo_ready[2]),
    .ws_sym(ws_sym[107:72]),
    .rb_sym(rb2_sym),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[20:15]),
    .scan_out(scan_out[20:15])
  );

  // Partition 3: channels 12 to 15, read group 3
  cqp_part u_part3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .wclk(wclk),
    .wclk_rst_n(wclk_rst_n),
    .wclk_clear_n(wclk_clear_n),
    .rclk(rclk3),
    .sig_lost(sig_lost[3]),
    .place_valid(place_valid[3]),
    .place_channel(place_channel),
    .place_desc(place_desc),
    .store_ready(store_ready[3]),
    .set_written(set_written),
    .written_set(written_set),
    .cut(cut),
    .beat_valid(beat_valid[3]),
    .beat_first(beat_first),
    .beat_pair(beat_pair),
    .beat_data(beat_data),
    .cfg_threshold(cfg_threshold),
    .cfg_session(cfg_session),
    .pass_valid(pass_valid[3]),
    .pass_id(pass_id[3]),
    .pass_grant(pass_grant[3]),
    .fail_valid(fail_valid[3]),
    .fail_data(fail_data[3]),
    .fail_ready(fail_ready[3]),
    .rclk_up(rclk_up[3]),
    .frame_start(frame_start),
    .frame_counted(frame_counted),
    .fifo_ready(fifo_ready[3]),
    .ws_sym(ws_sym[143:108]),
    .rb_sym(rb3_sym),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[26:21]),
    .scan_out(scan_out[26:21])
  );

  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
