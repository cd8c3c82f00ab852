// Placement engine: builds each CQ set, one channel a cycle, and keeps it until written
//
// A set is placed whenever one of the two set records is free and every descriptor store
// has room. Each channel takes the oldest eligible rewrite of the window, else the next new
// CQ while the queue has a free unit, else nothing. The record shifts the choice in, so that
// a set cut by a write stop can be sent again later by rotating the record, with a new set
// number. Cut records always go before a new set. Each completed set from the frame timer
// releases the oldest record and tells the partitions.
module cqp_placement
  import cqp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        halt,
  input  logic                        cut,
  input  logic                        owed_room,
  input  logic                        count_enable,
  input  logic                        count_clear,
  input  logic [3:0]                  completed_gray,

  input  logic [PARTS-1:0]            store_ready,
  output logic [PARTS-1:0]            place_valid,
  output logic [1:0]                  place_channel,
  output desc_t                       place_desc,
  output logic                        set_written,
  output logic [SET_BITS-1:0]         written_set,

  output logic                        fr_valid,
  output logic [2:0]                  fr_pair,
  output logic [1:0]                  fr_full,
  output logic [ID_BITS-1:0]          fr_id0,
  output logic [ID_BITS-1:0]          fr_id1,

  input  logic [SESSION_BITS-1:0]     session,

  output logic                        window_freeze,
  output logic [SET_BITS-1:0]         prepare_set,
  output logic                        select_enable,
  output logic [3:0]                  select_channel,
  output logic [3:0]                  compare_channel,
  input  logic                        take_valid,
  input  logic [1:0]                  take_attempt,
  input  cq_id_t                      take_id,
  input  logic                        window_ready,

  input  logic                        candidate_valid,
  input  cq_id_t                      candidate_id,
  output logic                        take_new,

  input  logic [SLOTS-1:0]            slot_open,
  input  logic [SLOTS-1:0][3:0]       slot_gen,
  output logic                        resend_drop_valid,
  output logic                        resend_drop_matched,
  output logic [2:0]                  resend_drop_slot,

  input  logic                        pass_event,
  input  logic [2:0]                  pass_units,
  input  logic                        fail_unit,
  input  logic                        queue_drop
);

  typedef struct packed {
    logic        full;
    logic [1:0]  attempt;
    cq_id_t      id;
  } slot_entry_t;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    SEND,
    GAP
  } state_t;

  state_t                state;
  logic                  resend;
  logic                  record;
  logic [3:0]            channel;
  logic                  aborted;
  logic [SET_BITS-1:0]   next_set;
  logic [SET_BITS-1:0]   current_set;
  logic                  suppress;
  logic [1:0]            gap_count;

  // Set records
  logic [1:0]            record_used;
  logic [1:0]            record_cut;
  logic [SET_BITS-1:0]   record_set [2];
  logic                  oldest;
  slot_entry_t           record_entry [2][CHANNELS];

  // Completed sets
  logic [3:0]            completed;
  logic [3:0]            seen;
  logic                  written_now;

  for (genvar b = 0; b < 4; b++) begin : g_binary
    assign completed[b] = ^completed_gray[3:b];
  end

  assign written_now = count_enable && completed != seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
      set_written <= 1'b0;
    end else begin
      set_written <= written_now;
      if (count_clear) begin
        seen <= '0;
      end else if (written_now) begin
        seen <= seen + 4'd1;
      end
    end
  end

  // The oldest record moves on with written_now, so back-to-back completions name both sets
  always_ff @(posedge clk) begin
    written_set <= record_set[oldest];
  end

  // Next job: a cut record first, then a free record
  logic start;
  logic start_resend;
  logic start_record;
  logic store_all_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_all_ready <= 1'b0;
    end else begin
      store_all_ready <= &store_ready;
    end
  end

  always_comb begin
    start_resend = 1'b0;
    start_record = oldest;
    if (record_cut[oldest]) begin
      start_resend = 1'b1;
      start_record = oldest;
    end else if (record_cut[!oldest]) begin
      start_resend = 1'b1;
      start_record = !oldest;
    end else if (!record_used[oldest]) begin
      start_record = oldest;
    end else begin
      start_record = !oldest;
    end
  end

  // A new set also waits for the rewrite queue to bring its oldest entries into the window.
  // Every set, new or cut, waits until the answers owed leave room for its requests.
  assign start = state == IDLE && !halt && store_all_ready && owed_room && !written_now
                 && (start_resend || (!record_used[start_record] && window_ready));

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      resend <= 1'b0;
      record <= 1'b0;
      channel <= '0;
      aborted <= 1'b0;
      next_set <= '0;
      current_set <= '0;
      gap_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            resend <= start_resend;
            record <= start_record;
          end
        end
        PREPARE: begin
          state <= SEND;
          channel <= '0;
          aborted <= halt;
          current_set <= next_set;
          next_set <= next_set + 10'd1;
        end
        SEND: begin
          aborted <= aborted || halt;
          channel <= channel + 4'd1;
          if (channel == 4'(CHANNELS - 1)) begin
            state <= GAP;
            gap_count <= '0;
          end
        end
        default: begin
          // Let the stores' ready flags catch up with the set just sent
          gap_count <= gap_count + 2'd1;
          if (gap_count == 2'd3) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Record bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_used <= '0;
      record_cut <= '0;
      oldest <= 1'b0;
    end else begin
      if (state == PREPARE) begin
        record_used[record] <= 1'b1;
        record_cut[record] <= 1'b0;
      end
      if (written_now) begin
        record_used[oldest] <= 1'b0;
        oldest <= !oldest;
      end
      if (cut) begin
        record_cut <= record_used;
      end
    end
  end

  // Reset, because written_set copies the oldest record whether or not it was used
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_set[0] <= '0;
      record_set[1] <= '0;
    end else if (state == PREPARE) begin
      record_set[record] <= next_set;
    end
  end

  // Window control. The freeze comes from its own flop, set with the entry into PREPARE and
  // cleared with the step into GAP, because it fans out to every held entry of the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_freeze <= 1'b0;
    end else begin
      window_freeze <= start || state == PREPARE || (state == SEND && channel != 4'(CHANNELS - 1));
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  window_freeze_matches: assert property (@(posedge clk) disable iff (!rst_n)
    window_freeze == (state == PREPARE || state == SEND));
  /* verilator lint_on SYNCASYNCNET */

  // The queue compares targets two channels ahead of the selection: with channel 0 outside
  // placement, channel 1 in PREPARE and channel c + 2 in SEND. The channel comes from a flop
  // because it fans out to every compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_channel <= '0;
    end else if (start) begin
      compare_channel <= 4'd1;
    end else if (state == PREPARE) begin
      compare_channel <= 4'd2;
    end else if (state == SEND && channel != 4'(CHANNELS - 1)) begin
      compare_channel <= channel + 4'd3;
    end else begin
      compare_channel <= '0;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  compare_channel_matches: assert property (@(posedge clk) disable iff (!rst_n)
    compare_channel == (state == PREPARE ? 4'd1 : (state == SEND ? channel + 4'd2 : 4'd0)));
  /* verilator lint_on SYNCASYNCNET */

  assign suppress = halt || aborted;
  assign prepare_set = next_set;
  assign select_enable = state == SEND && !resend && !suppress;
  assign select_channel = channel;

  // Units: queued rewrites plus placed CQs not yet resolved
  logic [8:0] reserved;
  logic       took_new;
  logic       units_full;

  assign units_full = reserved >= 9'(QUEUE_ENTRIES) || (took_new && reserved == 9'(QUEUE_ENTRIES - 1));

  // Choice of this channel
  slot_entry_t chosen;
  slot_entry_t rotated;
  logic        rotated_live;
  logic        new_ok;

  // Copy of the head of the record being sent, so that the record select stays off the
  // descriptor path. A record shifts only while it is sent, so the copy follows position 1 then.
  // In IDLE it follows the record that a start would take.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      rotated <= record_entry[start_record][0];
    end else if (state == SEND) begin
      rotated <= record_entry[record][1];
    end else begin
      rotated <= record_entry[record][0];
    end
  end

  assign rotated_live = rotated.full && slot_open[rotated.id.slot] && slot_gen[rotated.id.slot] == rotated.id.gen;
  assign new_ok = state == SEND && !resend && !suppress && !take_valid && candidate_valid && !units_full;
  assign take_new = new_ok;

  always_comb begin
    chosen = '0;
    if (resend) begin
      if (rotated_live) begin
        chosen = rotated;
      end
    end else if (take_valid) begin
      chosen.full = 1'b1;
      chosen.attempt = take_attempt;
      chosen.id = take_id;
    end else if (new_ok) begin
      chosen.full = 1'b1;
      chosen.id = candidate_id;
    end
  end

  // A cut CQ whose slot has closed is not fetched again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_drop_valid <= 1'b0;
    end else begin
      resend_drop_valid <= state == SEND && resend && rotated.full && !rotated_live;
    end
  end

  always_ff @(posedge clk) begin
    resend_drop_slot <= rotated.id.slot;
    resend_drop_matched <= slot_gen[rotated.id.slot] == rotated.id.gen;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      took_new <= 1'b0;
    end else begin
      took_new <= new_ok;
      reserved <= reserved + 9'(took_new) - (pass_event ? 9'(pass_units) : 9'd0) - 9'(fail_unit)
                  - 9'(queue_drop) - 9'(resend_drop_valid);
    end
  end

  // Records shift in one channel a cycle; a re-sent record rotates through itself
  for (genvar r = 0; r < 2; r++) begin : g_record
    logic record_clk;

    cqp_clock_gate u_gate (
      .clk(clk),
      .enable(state == SEND && record == 1'(r)),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    slot_entry_t shift [CHANNELS];

    always_ff @(posedge record_clk) begin
      for (int c = 0; c < CHANNELS - 1; c++) begin
        shift[c] <= shift[c + 1];
      end
      shift[CHANNELS - 1] <= chosen;
    end

    assign record_entry[r] = shift;
  end

  // Descriptors to the partitions
  logic sending;

  assign sending = state == SEND && !suppress;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= '0;
      fr_valid <= 1'b0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        place_valid[p] <= sending && channel[3:2] == 2'(p);
      end
      fr_valid <= sending && channel[0] && (chosen.full || place_desc.full);
    end
  end

  always_ff @(posedge clk) begin
    place_channel <= channel[1:0];
    place_desc.session <= session;
    place_desc.full <= chosen.full;
    place_desc.attempt <= chosen.attempt;
    place_desc.set <= current_set;
    place_desc.id <= chosen.id;
  end

  // Request ports follow each placed pair and carry a request only with fr_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_pair <= '0;
      fr_full <= '0;
      fr_id0 <= '0;
      fr_id1 <= '0;
    end else if (channel[0]) begin
      fr_pair <= channel[3:1];
      fr_full <= {chosen.full, place_desc.full};
      fr_id0 <= place_desc.id;
      fr_id1 <= chosen.id;
    end
  end

endmodule
