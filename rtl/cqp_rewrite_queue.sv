// Rewrite queue: an SRAM FIFO behind 32 of its oldest entries in flops
//
// Entries keep their age order in the flops, the oldest at position 0, and the lowest bubble
// is squeezed out every cycle, also while a set is placed. A take or a drop leaves at most one
// bubble a cycle, so there is never more than one, and the 16 oldest entries are always the
// valid ones among positions 0 to 16. Holding 32 lets every channel of a set choose from the
// 16 oldest that the channels before it left. The per-entry flags that a cycle decides from
// (bubble, eligibility, the match for the next channel, the drop) are worked out a cycle ahead
// and move with their entries. The SRAM refills the tail between sets, and a fail goes
// straight to the tail when the SRAM part is empty and nothing is in flight from it.
module cqp_rewrite_queue
  import cqp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   enqueue_valid,
  input  rewrite_t               enqueue_entry,

  input  logic                   freeze,
  input  logic [SET_BITS-1:0]    prepare_set,
  input  logic                   select_enable,
  input  logic [3:0]             select_channel,
  input  logic [3:0]             compare_channel,
  output logic                   take_valid,
  output logic [1:0]             take_attempt,
  output cq_id_t                 take_id,
  output logic                   window_ready,

  input  logic [SLOTS-1:0]       slot_open,
  input  logic [SLOTS-1:0][3:0]  slot_gen,
  output logic                   drop_valid,
  output logic                   drop_matched,
  output logic [2:0]             drop_slot,

  output logic [8:0]             queued
);

  // The 16 oldest, plus one set's worth of takes behind them
  localparam int HELD = 2 * WINDOW;

  // Positions that a take can reach
  localparam int REACH = WINDOW + 1;

  // Drops look at one group of positions a cycle
  localparam int GROUP = 8;
  localparam int GROUPS = HELD / GROUP;

  // Held entries
  rewrite_t           entry [HELD];
  logic [HELD-1:0]    valid;
  logic [HELD-1:0]    bubble;
  logic [HELD-1:0]    eligible;
  logic [HELD-1:0]    closed;
  logic [HELD-1:0]    stale;
  logic [HELD-1:0]    drop;
  logic [HELD-1:0]    take;
  logic [HELD-1:0]    kept;
  logic [HELD-1:0]    shifted;
  logic [HELD-1:0]    valid_next;
  logic [HELD-1:0]    entry_load;
  logic [HELD-1:0]    entry_insert;
  logic [HELD-1:0]    insert_at;
  logic [HELD:0]      count_at_most;
  logic [HELD-1:0]    match_below;
  logic [HELD-1:0]    drop_below;
  logic               drop_enable;
  logic               any_drop;
  logic               insert;
  logic               insert_wanted;
  rewrite_t           insert_entry;

  // SRAM part
  logic [7:0]         write_pointer;
  logic [7:0]         read_pointer;
  logic [8:0]         stored;
  logic               write_now;
  logic               read_now;
  logic               read_pending;
  logic               read_held;
  logic               read_select;
  logic               enqueue_select;
  rewrite_t           read_entry;
  logic [31:0]        sram_read_data;
  logic               direct;
  logic               fetch_idle;

  // Flags that move with their entries: the lowest bubble and everything above it moves down
  // one place. A thermometer (some position up to i holds a bit) moves the same way, because
  // the bubble position itself never holds a bit.
  function automatic logic [HELD-1:0] follow(input logic [HELD-1:0] bits, input logic [HELD-1:0] moved);
    logic [HELD-1:0] result;
    for (int i = 0; i < HELD; i++) begin
      if (i < HELD - 1 && moved[i]) begin
        result[i] = bits[i + 1];
      end else begin
        result[i] = bits[i];
      end
    end
    return result;
  endfunction

  function automatic logic [HELD-1:0] or_below(input logic [HELD-1:0] bits);
    logic [HELD-1:0] prefix;
    prefix[0] = bits[0];
    for (int i = 1; i < HELD; i++) begin
      prefix[i] = prefix[i - 1] || bits[i];
    end
    return prefix;
  endfunction

  // Bubble flags. bubble[i] (some position up to i is empty) is kept in flops and rebuilt from
  // the hole of a take or a drop and from the count, because the AND chain over 32 valid bits
  // did not fit the cycle. After the shift the entries are packed below the count but for
  // that hole. The count is the thermometer count_at_most[i] (count <= i).
  logic [HELD:0]   count_up;
  logic [HELD:0]   count_down;
  logic [HELD:0]   count_next_at_most;
  logic [HELD-1:0] bubble_next;

  assign count_up = {count_at_most[HELD-1:0], 1'b0};
  assign count_down = {1'b1, count_at_most[HELD:1]};

  // Written as a choice among whole vectors, with the freeze first: a take comes only during
  // placement, and an insert or a drop only outside it.
  logic [HELD-1:0] bubble_after_take;
  logic [HELD-1:0] bubble_after_drop;

  assign bubble_after_take = follow(match_below, bubble) | count_down[HELD-1:0];
  assign bubble_after_drop = follow(drop_below, bubble) | count_down[HELD-1:0];

  always_comb begin
    if (freeze) begin
      if (take_valid) begin
        count_next_at_most = count_down;
        bubble_next = bubble_after_take;
      end else begin
        count_next_at_most = count_at_most;
        bubble_next = count_at_most[HELD-1:0];
      end
    end else if (insert_wanted) begin
      count_next_at_most = count_up;
      bubble_next = count_up[HELD-1:0];
    end else if (drop_below[HELD-1]) begin
      count_next_at_most = count_down;
      bubble_next = bubble_after_drop;
    end else begin
      count_next_at_most = count_at_most;
      bubble_next = count_at_most[HELD-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bubble <= '1;
      count_at_most <= '1;
    end else begin
      bubble <= bubble_next;
      count_at_most <= count_next_at_most;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  for (genvar i = 0; i < HELD; i++) begin : g_bubble_check
    bubble_matches: assert property (@(posedge clk) disable iff (!rst_n)
      bubble[i] == !(&valid[i:0]));
  end

  held_count_matches: assert property (@(posedge clk) disable iff (!rst_n)
    $countones(valid) == $countones(~count_at_most[HELD-1:0]));
  /* verilator lint_on SYNCASYNCNET */

  // Entries of closed slots. The slot is looked up a cycle ahead and the flag moves with its
  // entry, so a drop comes one cycle after the close at the earliest. That is safe because a
  // slot cannot open again while it has entries queued. A new entry starts unflagged.
  logic [HELD-1:0] closed_here;

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      closed_here[i] = !slot_open[entry[i].id.slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= '0;
    end else begin
      closed <= follow(closed_here, bubble) & ~entry_insert;
    end
  end

  assign stale = valid & closed;

  // Drops, never while a set is placed and never with an insert. A drop is picked a cycle
  // ahead and its thermometer drop_below (the pick is at i or below) moves with the entries.
  // The pick is the oldest stale entry of one group of eight, the group that held the oldest
  // one a cycle before, because the order of drops is free and a prefix over all 32 positions
  // did not fit the cycle. The entry picked for this cycle is left out of the next pick,
  // whether or not it is dropped, and a pick made during placement is thrown away, because a
  // take may remove its entry.
  logic [1:0]        drop_group;
  logic [HELD-1:0]   drop_pick;
  logic [HELD-1:0]   stale_left;
  logic [HELD-1:0]   left_below_in_group;
  logic [GROUPS-1:0] group_left;
  logic              left_any;
  logic [HELD-1:0]   pick_below;

  assign drop_pick = drop_below & ~(drop_below << 1);
  assign drop_enable = !freeze && !insert;
  assign drop = drop_enable ? drop_pick : '0;
  assign any_drop = drop_enable && drop_below[HELD-1];

  assign stale_left = stale & ~drop_pick;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      left_below_in_group[g * GROUP] = stale_left[g * GROUP];
      for (int k = 1; k < GROUP; k++) begin
        left_below_in_group[g * GROUP + k] = left_below_in_group[g * GROUP + k - 1] || stale_left[g * GROUP + k];
      end
      group_left[g] = left_below_in_group[g * GROUP + GROUP - 1];
    end
  end

  assign left_any = group_left[drop_group];

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      if (i / GROUP == 32'(drop_group)) begin
        pick_below[i] = left_below_in_group[i];
      end else begin
        pick_below[i] = i / GROUP > 32'(drop_group) && left_any;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_below <= '0;
      drop_group <= '0;
    end else begin
      drop_below <= freeze ? '0 : follow(pick_below, bubble);
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (group_left[g]) begin
          drop_group <= 2'(g);
        end
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  drop_is_stale: assert property (@(posedge clk) disable iff (!rst_n)
    (drop & ~stale) == '0);
  /* verilator lint_on SYNCASYNCNET */

  // Eligibility for the next set to be placed, worked out in every cycle outside placement and
  // held during it, so the match below starts from a flop. Each entry is compared where it
  // stands and only the result follows the shift. A new entry is compared on its way in.
  logic [HELD-1:0]     eligible_here;
  logic                insert_eligible;
  logic [SET_BITS-1:0] compare_set [GROUPS + 1];

  // The set number moves on only in the prepare cycle, and the placement that follows holds
  // the flags, so a copy one cycle late is exact wherever the flags are worked out. There is
  // one copy for each group of eight entries and one for the new entry, because synthesis
  // drove 34 compares from one flop through a long chain of buffers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g <= GROUPS; g++) begin
        compare_set[g] <= '0;
      end
    end else begin
      for (int g = 0; g <= GROUPS; g++) begin
        compare_set[g] <= prepare_set;
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  for (genvar g = 0; g <= GROUPS; g++) begin : g_compare_check
    compare_set_current: assert property (@(posedge clk) disable iff (!rst_n)
      !freeze |-> compare_set[g] == prepare_set);
  end
  /* verilator lint_on SYNCASYNCNET */

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      eligible_here[i] = !set_after(entry[i].ready_set, compare_set[i / GROUP]) && slot_open[entry[i].id.slot];
    end
  end

  // Both sources are compared and the result is picked, to keep the source select off the
  // compare. The two picks come from separate flops, so that synthesis does not share one
  // compare behind the select.
  logic read_eligible;
  logic enqueue_eligible;

  assign read_eligible = !set_after(read_entry.ready_set, compare_set[GROUPS]) && slot_open[read_entry.id.slot];
  assign enqueue_eligible = !set_after(enqueue_entry.ready_set, compare_set[GROUPS]) && slot_open[enqueue_entry.id.slot];
  assign insert_eligible = (read_select && read_eligible) || (enqueue_select && enqueue_eligible);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else if (freeze) begin
      eligible <= follow(eligible, bubble);
    end else begin
      eligible <= (follow(eligible_here, bubble) & ~entry_insert) | (insert_eligible ? entry_insert : '0);
    end
  end

  // Matches are found ahead of the channel being decided, in two steps that move with the
  // entries: two channels ahead each entry compares its target, one channel ahead the target
  // flag is joined with valid and eligible and turned into a thermometer. So while channel c is
  // decided, the targets are compared with c + 2 (compare_channel, from the placement) and the
  // matches for c + 1 are formed. The entry that channel c takes targets c, so it never carries
  // a flag for a later channel.
  logic [HELD-1:0]  target_here;
  logic [HELD-1:0]  target_next;
  logic [HELD-1:0]  target_match;
  logic             insert_target;
  logic [HELD-1:0]  match_ahead;
  logic [REACH-1:0] match_held;
  logic [REACH-1:0] match_held_below;
  logic [HELD-1:0]  match_follow;
  logic [HELD-1:0]  match_below_follow;
  logic             last_in_window;

  always_comb begin
    target_here = '0;
    for (int i = 0; i <= REACH + 1; i++) begin
      target_here[i] = entry[i].target == compare_channel;
    end
  end

  assign insert_target = insert_entry.target == compare_channel;
  assign target_next = follow(target_here, bubble);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_match <= '0;
    end else begin
      target_match <= (target_next & ~entry_insert) | (insert_target ? entry_insert : '0);
    end
  end

  always_comb begin
    match_ahead = '0;
    for (int i = 0; i <= REACH; i++) begin
      match_ahead[i] = valid[i] && eligible[i] && target_match[i];
    end
  end

  assign match_follow = follow(match_ahead, bubble);
  assign match_below_follow = follow(or_below(match_ahead), bubble);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_held <= '0;
      match_held_below <= '0;
    end else begin
      match_held <= match_follow[REACH-1:0];
      match_held_below <= match_below_follow[REACH-1:0];
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  for (genvar i = 0; i < REACH; i++) begin : g_match_check
    match_ahead_holds: assert property (@(posedge clk) disable iff (!rst_n)
      select_enable |-> match_held[i] == (valid[i] && eligible[i] && entry[i].target == select_channel));
    match_below_holds: assert property (@(posedge clk) disable iff (!rst_n)
      match_held_below[i] == (|match_held[i:0]));
  end
  /* verilator lint_on SYNCASYNCNET */

  // The 16 oldest: position 16 joins them while a bubble sits below it. The take is the first
  // position where the thermometer rises.
  assign last_in_window = match_held[WINDOW] && bubble[WINDOW - 1];

  always_comb begin
    match_below = '0;
    if (select_enable) begin
      for (int i = 0; i < HELD; i++) begin
        if (i < WINDOW) begin
          match_below[i] = match_held_below[i];
        end else begin
          match_below[i] = match_held_below[WINDOW - 1] || last_in_window;
        end
      end
    end
  end

  assign take = match_below & ~(match_below << 1);
  assign take_valid = match_below[HELD-1];

  // The taken entry's fields are picked without the select enable, which only take_valid
  // carries, so a late halt does not pass through the field select.
  logic [REACH-1:0] window_below;
  logic [REACH-1:0] window_first;

  always_comb begin
    for (int i = 0; i < REACH; i++) begin
      if (i < WINDOW) begin
        window_below[i] = match_held_below[i];
      end else begin
        window_below[i] = match_held_below[WINDOW - 1] || last_in_window;
      end
    end
  end

  assign window_first = window_below & ~(window_below << 1);

  always_comb begin
    take_attempt = '0;
    take_id = '0;
    for (int i = 0; i < REACH; i++) begin
      if (window_first[i]) begin
        take_attempt = take_attempt | entry[i].attempt;
        take_id = take_id | entry[i].id;
      end
    end
  end

  // Removals and compaction
  assign kept = valid & ~drop & ~take;

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      if (!bubble[i]) begin
        shifted[i] = kept[i];
      end else if (i == HELD - 1) begin
        shifted[i] = 1'b0;
      end else begin
        shifted[i] = kept[i + 1];
      end
    end
  end

  // A new entry goes just above the last one. With at most one bubble the shift leaves the
  // entries packed from position 0, so that place is the count of held entries. Takes and
  // drops never come with an insert.
  assign insert_at = count_at_most[HELD-1:0] & ~count_up[HELD-1:0];

  // An insert wants a free top place and an entry, and happens outside placement
  assign fetch_idle = stored == '0 && !read_pending && !read_held;
  assign insert_wanted = bubble[HELD-1] && (read_held || (enqueue_valid && fetch_idle));
  assign direct = enqueue_valid && !freeze && bubble[HELD-1] && fetch_idle;
  assign insert = !freeze && insert_wanted;
  assign insert_entry = read_select ? read_entry : enqueue_entry;

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      entry_insert[i] = insert && insert_at[i];
      valid_next[i] = shifted[i] || entry_insert[i];
      if (i == HELD - 1) begin
        entry_load[i] = entry_insert[i];
      end else begin
        entry_load[i] = entry_insert[i] || (bubble[i] && valid[i + 1]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // Held entries, each on its own gated clock
  for (genvar i = 0; i < HELD; i++) begin : g_entry
    logic entry_clk;

    cqp_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    rewrite_t data;

    // The place alone steers the data, because a shift never loads the place of an insert.
    // This keeps the insert decision off the select of every data bit.
    if (i == HELD - 1) begin : g_top
      always_ff @(posedge entry_clk) begin
        data <= insert_entry;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clk) begin
        if (insert_at[i]) begin
          data <= insert_entry;
        end else begin
          data <= entry[i + 1];
        end
      end
    end

    assign entry[i] = data;
  end

  // A set is placed only when the held entries cover every choice it can make
  assign window_ready = !(drop_enable && stale != '0) && (valid[HELD-1] || !bubble[HELD-2] || fetch_idle);

  // Drops of closed slots, one a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= any_drop;
    end
  end

  logic [2:0] dropped_slot;
  logic       dropped_matched;

  always_comb begin
    dropped_slot = '0;
    dropped_matched = 1'b0;
    for (int i = 0; i < HELD; i++) begin
      dropped_slot = dropped_slot | (drop_pick[i] ? entry[i].id.slot : 3'd0);
      dropped_matched = dropped_matched | (drop_pick[i] && entry[i].id.gen == slot_gen[entry[i].id.slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (any_drop) begin
      drop_slot <= dropped_slot;
      drop_matched <= dropped_matched;
    end
  end

  // SRAM FIFO: writes take the port first, reads fill the holding register
  assign write_now = enqueue_valid && !direct;
  assign read_now = !write_now && stored != '0 && !read_pending && !read_held;

  cqp_sram_1p_256x32 u_queue (
    .clk(clk),
    .enable(write_now || read_now),
    .write(write_now),
    .addr(write_now ? write_pointer : read_pointer),
    .write_data(enqueue_entry),
    .read_data(sram_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      read_held <= 1'b0;
      read_select <= 1'b0;
      enqueue_select <= 1'b1;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored <= stored + 9'(write_now) - 9'(read_now);
      read_pending <= read_now;
      if (read_pending) begin
        read_held <= 1'b1;
        read_select <= 1'b1;
        enqueue_select <= 1'b0;
      end else if (insert) begin
        read_held <= 1'b0;
        read_select <= 1'b0;
        enqueue_select <= 1'b1;
      end
    end
  end

  // read_select and enqueue_select are copies of read_held and its inverse that steer the
  // entry fields, so that the insert decision does not wait for the buffers of that select
  /* verilator lint_off SYNCASYNCNET */
  read_select_matches: assert property (@(posedge clk) disable iff (!rst_n)
    read_select == read_held && enqueue_select == !read_held);
  /* verilator lint_on SYNCASYNCNET */

  // Read data goes straight into its flop, clocked only when a read lands
  logic read_clk;

  cqp_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= sram_read_data;
  end

  // Entries held, for st_queue, one cycle behind the takes to keep the selection off the adder
  logic took;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      took <= 1'b0;
      queued <= '0;
    end else begin
      took <= take_valid;
      queued <= queued + 9'(enqueue_valid) - 9'(took) - 9'(drop_valid);
    end
  end

endmodule
