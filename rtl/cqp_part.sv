// Channel partition: four write and read channels with their FIFOs, logs and result crossing
module cqp_part
  import cqp_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    wclk,
  input  logic                    wclk_rst_n,
  input  logic                    wclk_clear_n,
  input  logic                    rclk,
  input  logic                    sig_lost,
  input  logic                    place_valid,
  input  logic [1:0]              place_channel,
  input  desc_t                   place_desc,
  output logic                    store_ready,
  input  logic                    set_written,
  input  logic [SET_BITS-1:0]     written_set,
  input  logic                    cut,
  input  logic                    beat_valid,
  input  logic                    beat_first,
  input  logic                    beat_pair,
  input  logic [63:0]             beat_data,
  input  logic [C1_BITS-1:0]      cfg_threshold,
  input  logic [SESSION_BITS-1:0] cfg_session,
  output logic                    pass_valid,
  output logic [ID_BITS-1:0]      pass_id,
  input  logic                    pass_grant,
  output logic                    fail_valid,
  output fail_t                   fail_data,
  input  logic                    fail_ready,
  output logic                    rclk_up,
  input  logic                    frame_start,
  input  logic                    frame_counted,
  output logic                    fifo_ready,
  output logic [35:0]             ws_sym,
  input  logic [43:0]             rb_sym,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  // Chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0]  scan_out
);

  logic                     write_clear_n;
  logic                     rclk_rst_n;
  logic                     rclk_clear_n;
  logic [PART_CHANNELS-1:0] fifo_write_en;
  logic [31:0]              fifo_write_data [PART_CHANNELS];
  logic [PART_CHANNELS-1:0] fifo_commit;
  logic [PART_CHANNELS-1:0] fifo_read_en;
  logic [PART_CHANNELS-1:0] fifo_take;
  logic [31:0]              fifo_read_data [PART_CHANNELS];
  logic [PART_CHANNELS-1:0] channel_ready;
  logic                     log_request;
  desc_t                    log_desc [PART_CHANNELS];
  logic                     log_taken;
  logic [PART_CHANNELS-1:0] log_push;
  log_t                     log_push_entry [PART_CHANNELS];
  logic [PART_CHANNELS-1:0] log_pop;
  logic [PART_CHANNELS-1:0] log_valid;
  log_t                     log_head [PART_CHANNELS];
  logic [PART_CHANNELS-1:0] verify_valid;
  result_t                  verify_result [PART_CHANNELS];
  logic [PART_CHANNELS-1:0] verify_take;
  logic                     result_valid;
  result_t                  result;
  logic                     result_pop;
  logic                     result_load;

  assign scan_out = '0;

  // The write crossing clear comes from a core flop of the top, so scan shift must not reach it
  assign write_clear_n = wclk_clear_n || scan_mode;

  // Descriptor store and FIFO write sides
  cqp_entry u_entry (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .place_valid(place_valid),
    .place_channel(place_channel),
    .place_desc(place_desc),
    .store_ready(store_ready),
    .set_written(set_written),
    .cut(cut),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_pair(beat_pair),
    .beat_data(beat_data),
    .log_request(log_request),
    .log_desc(log_desc),
    .log_taken(log_taken),
    .fifo_write_en(fifo_write_en),
    .fifo_write_data(fifo_write_data),
    .fifo_commit(fifo_commit)
  );

  // Write FIFOs
  cqp_write_fifo u_fifo0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cut(cut),
    .write_en(fifo_write_en[0]),
    .write_data(fifo_write_data[0]),
    .commit(fifo_commit[0]),
    .wclk(wclk),
    .wclk_clear_n(write_clear_n),
    .read_en(fifo_read_en[0]),
    .take(fifo_take[0]),
    .read_data(fifo_read_data[0]),
    .ready(channel_ready[0])
  );

  cqp_write_fifo u_fifo1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cut(cut),
    .write_en(fifo_write_en[1]),
    .write_data(fifo_write_data[1]),
    .commit(fifo_commit[1]),
    .wclk(wclk),
    .wclk_clear_n(write_clear_n),
    .read_en(fifo_read_en[1]),
    .take(fifo_take[1]),
    .read_data(fifo_read_data[1]),
    .ready(channel_ready[1])
  );

  cqp_write_fifo u_fifo2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cut(cut),
    .write_en(fifo_write_en[2]),
    .write_data(fifo_write_data[2]),
    .commit(fifo_commit[2]),
    .wclk(wclk),
    .wclk_clear_n(write_clear_n),
    .read_en(fifo_read_en[2]),
    .take(fifo_take[2]),
    .read_data(fifo_read_data[2]),
    .ready(channel_ready[2])
  );

  cqp_write_fifo u_fifo3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cut(cut),
    .write_en(fifo_write_en[3]),
    .write_data(fifo_write_data[3]),
    .commit(fifo_commit[3]),
    .wclk(wclk),
    .wclk_clear_n(write_clear_n),
    .read_en(fifo_read_en[3]),
    .take(fifo_take[3]),
    .read_data(fifo_read_data[3]),
    .ready(channel_ready[3])
  );

  // Formatters, all started by the same frame_start
  cqp_formatter #(
    .CHANNEL(0)
  ) u_formatter0 (
    .wclk(wclk),
    .wclk_rst_n(wclk_rst_n),
    .frame_start(frame_start),
    .frame_counted(frame_counted),
    .fifo_read_en(fifo_read_en[0]),
    .fifo_take(fifo_take[0]),
    .fifo_read_data(fifo_read_data[0]),
    .ws_sym(ws_sym[8:0])
  );

  cqp_formatter #(
    .CHANNEL(1)
  ) u_formatter1 (
    .wclk(wclk),
    .wclk_rst_n(wclk_rst_n),
    .frame_start(frame_start),
    .frame_counted(frame_counted),
    .fifo_read_en(fifo_read_en[1]),
    .fifo_take(fifo_take[1]),
    .fifo_read_data(fifo_read_data[1]),
    .ws_sym(ws_sym[17:9])
  );

  cqp_formatter #(
    .CHANNEL(2)
  ) u_formatter2 (
    .wclk(wclk),
    .wclk_rst_n(wclk_rst_n),
    .frame_start(frame_start),
    .frame_counted(frame_counted),
    .fifo_read_en(fifo_read_en[2]),
    .fifo_take(fifo_take[2]),
    .fifo_read_data(fifo_read_data[2]),
    .ws_sym(ws_sym[26:18])
  );

  cqp_formatter #(
    .CHANNEL(3)
  ) u_formatter3 (
    .wclk(wclk),
    .wclk_rst_n(wclk_rst_n),
    .frame_start(frame_start),
    .frame_counted(frame_counted),
    .fifo_read_en(fifo_read_en[3]),
    .fifo_take(fifo_take[3]),
    .fifo_read_data(fifo_read_data[3]),
    .ws_sym(ws_sym[35:27])
  );

  always_ff @(posedge wclk or negedge wclk_rst_n) begin
    if (!wclk_rst_n) begin
      fifo_ready <= 1'b0;
    end else begin
      fifo_ready <= &channel_ready;
    end
  end

  // Read-back checks
  cqp_verify #(
    .CHANNEL(0)
  ) u_verify0 (
    .rclk(rclk),
    .rclk_rst_n(rclk_rst_n),
    .scan_en(scan_en),
    .rb_sym(rb_sym[10:0]),
    .result_valid(verify_valid[0]),
    .result(verify_result[0]),
    .result_take(verify_take[0])
  );

  cqp_verify #(
    .CHANNEL(1)
  ) u_verify1 (
    .rclk(rclk),
    .rclk_rst_n(rclk_rst_n),
    .scan_en(scan_en),
    .rb_sym(rb_sym[21:11]),
    .result_valid(verify_valid[1]),
    .result(verify_result[1]),
    .result_take(verify_take[1])
  );

  cqp_verify #(
    .CHANNEL(2)
  ) u_verify2 (
    .rclk(rclk),
    .rclk_rst_n(rclk_rst_n),
    .scan_en(scan_en),
    .rb_sym(rb_sym[32:22]),
    .result_valid(verify_valid[2]),
    .result(verify_result[2]),
    .result_take(verify_take[2])
  );

  cqp_verify #(
    .CHANNEL(3)
  ) u_verify3 (
    .rclk(rclk),
    .rclk_rst_n(rclk_rst_n),
    .scan_en(scan_en),
    .rb_sym(rb_sym[43:33]),
    .result_valid(verify_valid[3]),
    .result(verify_result[3]),
    .result_take(verify_take[3])
  );

  // Written logs
  cqp_log u_log0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(log_push[0]),
    .push_entry(log_push_entry[0]),
    .pop(log_pop[0]),
    .head_valid(log_valid[0]),
    .head(log_head[0])
  );

  cqp_log u_log1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(log_push[1]),
    .push_entry(log_push_entry[1]),
    .pop(log_pop[1]),
    .head_valid(log_valid[1]),
    .head(log_head[1])
  );

  cqp_log u_log2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(log_push[2]),
    .push_entry(log_push_entry[2]),
    .pop(log_pop[2]),
    .head_valid(log_valid[2]),
    .head(log_head[2])
  );

  cqp_log u_log3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(log_push[3]),
    .push_entry(log_push_entry[3]),
    .pop(log_pop[3]),
    .head_valid(log_valid[3]),
    .head(log_head[3])
  );

  // Result crossing and resolution
  cqp_result_fifo u_result_fifo (
    .rclk(rclk),
    .rclk_rst_n(rclk_rst_n),
    .rclk_clear_n(rclk_clear_n),
    .scan_en(scan_en),
    .in_valid(verify_valid),
    .in_result(verify_result),
    .in_take(verify_take),
    .core_clk(core_clk),
    .head_valid(result_valid),
    .head(result),
    .pop(result_pop),
    .head_load(result_load)
  );

  cqp_log_match u_log_match (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .set_written(set_written),
    .written_set(written_set),
    .cfg_threshold(cfg_threshold),
    .cfg_session(cfg_session),
    .result_hold(!rclk_up),
    .log_request(log_request),
    .log_desc(log_desc),
    .log_taken(log_taken),
    .result_valid(result_valid),
    .result(result),
    .result_load(result_load),
    .result_pop(result_pop),
    .log_valid(log_valid),
    .log_head(log_head),
    .log_push(log_push),
    .log_push_entry(log_push_entry),
    .log_pop(log_pop),
    .pass_valid(pass_valid),
    .pass_id(pass_id),
    .pass_grant(pass_grant),
    .fail_valid(fail_valid),
    .fail_data(fail_data),
    .fail_ready(fail_ready)
  );

  // Read group stop and reset
  cqp_read_stop u_read_stop (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rclk(rclk),
    .sig_lost(sig_lost),
    .scan_mode(scan_mode),
    .rclk_rst_n(rclk_rst_n),
    .rclk_clear_n(rclk_clear_n),
    .rclk_up(rclk_up)
  );

endmodule
