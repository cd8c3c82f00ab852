// Resolution of read-back results against the written logs
//
// Each cycle we register how the result FIFO head compares with the oldest entry of its
// channel's log, and whether each log head has aged. The next cycle acts on those figures
// unless a log, the result head or the age limit changed at the edge between, in which
// case the figures are one cycle old and we wait for them to refresh. Aged entries fail
// first, then the head result drops, passes or fails its entry, and a written set is
// logged once no entry is left to age. A pass waits for pass_grant and a fail for
// fail_ready; only then do the entry and the result leave.
module cqp_log_match
  import cqp_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     set_written,
  input  logic [SET_BITS-1:0]      written_set,
  input  logic [C1_BITS-1:0]       cfg_threshold,
  input  logic [SESSION_BITS-1:0]  cfg_session,
  input  logic                     result_hold,
  input  logic                     log_request,
  input  desc_t                    log_desc [PART_CHANNELS],
  output logic                     log_taken,
  input  logic                     result_valid,
  input  result_t                  result,
  input  logic                     result_load,
  output logic                     result_pop,
  input  logic [PART_CHANNELS-1:0] log_valid,
  input  log_t                     log_head [PART_CHANNELS],
  output logic [PART_CHANNELS-1:0] log_push,
  output log_t                     log_push_entry [PART_CHANNELS],
  output logic [PART_CHANNELS-1:0] log_pop,
  output logic                     pass_valid,
  output logic [ID_BITS-1:0]       pass_id,
  input  logic                     pass_grant,
  output logic                     fail_valid,
  output fail_t                    fail_data,
  input  logic                     fail_ready
);

  logic [SET_BITS-1:0]      age_limit;
  logic                     stale;
  logic [PART_CHANNELS-1:0] aged;
  logic                     compared;
  logic [1:0]               compared_channel;
  logic                     compared_drop;
  logic                     compared_pass;
  logic                     compared_fail;
  logic                     compared_skip;
  logic [PART_CHANNELS-1:0] pass_channel;
  logic [PART_CHANNELS-1:0] fail_channel;
  logic                     fail_with_result;

  // Comparison
  logic [SET_BITS-1:0] entry_set;
  cq_id_t entry_id;
  logic entry_valid;
  logic same_set;
  logic same_id;
  logic session_ok;
  logic earlier;
  logic later;
  logic c1_over;
  logic drop;

  assign entry_set = log_head[result.channel].set;
  assign entry_id = log_head[result.channel].id;
  assign entry_valid = log_valid[result.channel];
  assign same_set = result.set == entry_set;
  assign same_id = result.id == entry_id;
  assign session_ok = result.session == cfg_session;
  assign earlier = set_after(entry_set, result.set);
  assign later = set_after(result.set, entry_set);
  assign c1_over = result.c1_max > cfg_threshold;
  assign drop = !session_ok || !entry_valid || earlier || (same_set && !same_id);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aged <= '0;
      compared <= 1'b0;
      compared_channel <= '0;
      compared_drop <= 1'b0;
      compared_pass <= 1'b0;
      compared_fail <= 1'b0;
      compared_skip <= 1'b0;
    end else begin
      for (int channel = 0; channel < PART_CHANNELS; channel++) begin
        aged[channel] <= log_valid[channel] && !set_after(log_head[channel].set, age_limit);
      end
      compared <= result_valid;
      compared_channel <= result_valid ? result.channel : '0;
      compared_drop <= result_valid && drop;
      compared_pass <= result_valid && !drop && same_set && !c1_over;
      compared_fail <= result_valid && !drop && same_set && c1_over;
      compared_skip <= result_valid && !drop && later;
    end
  end

  // Actions on fresh figures
  logic [PART_CHANNELS-1:0] age_candidates;
  logic [1:0]               aged_pick;
  logic                     load_aged;
  logic                     result_free;
  logic                     drop_result;
  logic                     load_pass;
  logic                     load_fail;
  logic                     push_set;
  logic [1:0]               fail_source;
  logic [PART_CHANNELS-1:0] compared_onehot;

  assign compared_onehot = PART_CHANNELS'(1) << compared_channel;
  assign age_candidates = aged & ~(pass_valid ? pass_channel : '0);

  always_comb begin
    aged_pick = '0;
    for (int channel = PART_CHANNELS - 1; channel >= 0; channel--) begin
      if (age_candidates[channel]) begin
        aged_pick = 2'(channel);
      end
    end
  end

  assign load_aged = !stale && !fail_valid && age_candidates != '0;
  assign result_free = !stale && !result_hold && compared && !pass_valid && (aged & compared_onehot) == '0
                       && !(fail_valid && (fail_channel & compared_onehot) != '0);
  assign drop_result = result_free && compared_drop;
  assign load_pass = result_free && compared_pass;
  assign load_fail = result_free && (compared_fail || compared_skip) && !fail_valid && !load_aged;
  assign push_set = !stale && log_request && aged == '0;
  assign fail_source = load_aged ? aged_pick : compared_channel;

  // Written set into the logs
  assign log_taken = push_set;

  always_comb begin
    for (int channel = 0; channel < PART_CHANNELS; channel++) begin
      log_push[channel] = push_set && log_desc[channel].full;
      log_push_entry[channel].set = log_desc[channel].set;
      log_push_entry[channel].attempt = log_desc[channel].attempt;
      log_push_entry[channel].id = log_desc[channel].id;
    end
  end

  // Removal on grant
  assign log_pop = (pass_valid && pass_grant ? pass_channel : '0) | (fail_valid && fail_ready ? fail_channel : '0);
  assign result_pop = (pass_valid && pass_grant) || (fail_valid && fail_ready && fail_with_result) || drop_result;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      age_limit <= '0;
      stale <= 1'b1;
      pass_valid <= 1'b0;
      pass_channel <= '0;
      fail_valid <= 1'b0;
      fail_channel <= '0;
      fail_with_result <= 1'b0;
    end else begin
      if (set_written) begin
        age_limit <= written_set - SET_BITS'(LOG_DEPTH);
      end
      stale <= log_pop != '0 || push_set || result_pop || result_load || set_written;

      if (pass_valid) begin
        pass_valid <= !pass_grant;
      end else if (load_pass) begin
        pass_valid <= 1'b1;
        pass_channel <= compared_onehot;
      end

      if (fail_valid) begin
        fail_valid <= !fail_ready;
      end else if (load_aged || load_fail) begin
        fail_valid <= 1'b1;
        fail_channel <= PART_CHANNELS'(1) << fail_source;
        fail_with_result <= load_fail && compared_fail;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_pass) begin
      pass_id <= result.id;
    end
    if (load_aged || load_fail) begin
      fail_data.channel <= fail_source;
      fail_data.set <= log_head[fail_source].set;
      fail_data.attempt <= log_head[fail_source].attempt;
      fail_data.id <= log_head[fail_source].id;
    end
  end

  // A second written set before the first is logged would be lost
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge core_clk) disable iff (!core_rst_n) set_written |-> !log_request);
  /* verilator lint_on SYNCASYNCNET */

endmodule
