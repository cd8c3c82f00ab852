// Rewrite queue: an SRAM FIFO behind 32 of its oldest entries in flops
//
// Entries keep their age order in the flops, the oldest at position 0, and the lowest bubble
// is squeezed out every cycle, also while a set is placed. A take or a drop leaves at most one
// bubble a cycle, so there is never more than one, and the 16 oldest entries are always the
// valid ones among positions 0 to 16. Holding 32 lets every channel of a set choose from the
// 16 oldest that the channels before it left. The SRAM refills the tail between sets, and a
// fail goes straight to the tail when the SRAM part is empty and nothing is in flight from it.
module cqp_rewrite_queue
  import cqp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   enqueue_valid,
  input  rewrite_t               enqueue_entry,

  input  logic                   freeze,
  input  logic                   prepare,
  input  logic [SET_BITS-1:0]    prepare_set,
  input  logic                   select_enable,
  input  logic [3:0]             select_channel,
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

  // Held entries
  rewrite_t           entry [HELD];
  logic [HELD-1:0]    valid;
  logic [HELD-1:0]    eligible;
  logic [HELD-1:0]    bubble;
  logic [HELD-1:0]    stale;
  logic [HELD-1:0]    drop;
  logic [HELD-1:0]    candidate;
  logic [HELD-1:0]    match;
  logic [HELD-1:0]    take;
  logic [HELD-1:0]    kept;
  logic [HELD-1:0]    shifted;
  logic [HELD-1:0]    insert_at;
  logic [HELD-1:0]    valid_next;
  logic [HELD-1:0]    entry_load;
  logic [HELD-1:0]    entry_insert;
  logic               any_drop;
  logic               insert;
  rewrite_t           insert_entry;

  // SRAM part
  logic [7:0]         write_pointer;
  logic [7:0]         read_pointer;
  logic [8:0]         stored;
  logic               write_now;
  logic               read_now;
  logic               read_pending;
  logic               read_held;
  rewrite_t           read_entry;
  logic [31:0]        sram_read_data;
  logic               direct;
  logic               fetch_idle;

  // Lowest bubble and everything above it moves down one place. Each flag has its own tree,
  // because a chain through 32 positions would not fit the cycle.
  for (genvar i = 0; i < HELD; i++) begin : g_bubble
    assign bubble[i] = !(&valid[i:0]);
  end

  // Entries of closed slots, the oldest first, never while a set is placed. The slot is looked
  // up a cycle ahead and the flag moves with its entry, so a drop comes one cycle after the
  // close. That is safe because a slot cannot open again while it has entries queued. A new
  // entry starts unflagged, and a drop waits for a cycle without an insert.
  logic [HELD-1:0] closed_here;
  logic [HELD-1:0] closed;

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      closed_here[i] = !slot_open[entry[i].id.slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= '0;
    end else begin
      for (int i = 0; i < HELD; i++) begin
        if (entry_insert[i]) begin
          closed[i] <= 1'b0;
        end else if (i < HELD - 1 && bubble[i]) begin
          closed[i] <= closed_here[i + 1];
        end else begin
          closed[i] <= closed_here[i];
        end
      end
    end
  end

  for (genvar i = 0; i < HELD; i++) begin : g_drop
    assign stale[i] = valid[i] && closed[i];
    if (i == 0) begin : g_first
      assign drop[i] = !freeze && !insert && stale[i];
    end else begin : g_next
      assign drop[i] = !freeze && !insert && stale[i] && !(|stale[i-1:0]);
    end
  end

  assign any_drop = drop != '0;

  // The 16 oldest: position 16 joins them while a bubble sits below it
  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      if (i < WINDOW) begin
        candidate[i] = valid[i] && eligible[i];
      end else if (i == WINDOW) begin
        candidate[i] = valid[i] && eligible[i] && !(&valid[WINDOW-1:0]);
      end else begin
        candidate[i] = 1'b0;
      end
    end
  end

  // Selection for the channel being placed, oldest first
  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      match[i] = select_enable && candidate[i] && entry[i].target == select_channel;
    end
  end

  for (genvar i = 0; i < HELD; i++) begin : g_take
    if (i == 0) begin : g_first
      assign take[i] = match[i];
    end else begin : g_next
      assign take[i] = match[i] && !(|match[i-1:0]);
    end
  end

  always_comb begin
    take_attempt = '0;
    take_id = '0;
    for (int i = 0; i < HELD; i++) begin
      if (take[i]) begin
        take_attempt = take_attempt | entry[i].attempt;
        take_id = take_id | entry[i].id;
      end
    end
  end

  assign take_valid = match != '0;

  assign kept = valid & ~drop & ~take;

  // Compaction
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
  // entries packed from position 0, so that place is the count of held entries, kept in a
  // register. Takes and drops never come with an insert.
  logic [5:0] held_count;

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      insert_at[i] = held_count == 6'(i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (insert) begin
      held_count <= held_count + 6'd1;
    end else if (take_valid || any_drop) begin
      held_count <= held_count - 6'd1;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  held_count_matches: assert property (@(posedge clk) disable iff (!rst_n)
    $countones(valid) == 32'(held_count));
  /* verilator lint_on SYNCASYNCNET */

  assign fetch_idle = stored == '0 && !read_pending && !read_held;
  assign direct = enqueue_valid && !freeze && bubble[HELD-1] && fetch_idle;
  assign insert = !freeze && bubble[HELD-1] && (read_held || direct);
  assign insert_entry = read_held ? read_entry : enqueue_entry;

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

    if (i == HELD - 1) begin : g_top
      always_ff @(posedge entry_clk) begin
        data <= insert_entry;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clk) begin
        if (entry_insert[i]) begin
          data <= insert_entry;
        end else begin
          data <= entry[i + 1];
        end
      end
    end

    assign entry[i] = data;
  end

  // Eligibility for the set about to be placed, moved along with its entry. Each entry is
  // compared where it stands and only the result follows the shift, which keeps the compare
  // off the bubble chain.
  logic [HELD-1:0] eligible_here;

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      eligible_here[i] = !set_after(entry[i].ready_set, prepare_set) && slot_open[entry[i].id.slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int i = 0; i < HELD; i++) begin
        if (entry_insert[i]) begin
          eligible[i] <= 1'b0;
        end else if (i < HELD - 1 && bubble[i]) begin
          eligible[i] <= prepare ? eligible_here[i + 1] : eligible[i + 1];
        end else begin
          eligible[i] <= prepare ? eligible_here[i] : eligible[i];
        end
      end
    end
  end

  // A set is placed only when the held entries cover every choice it can make
  assign window_ready = !any_drop && (valid[HELD-1] || &valid[HELD-2:0] || fetch_idle);

  // Drops of closed slots, one a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= any_drop;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HELD; i++) begin
      if (drop[i]) begin
        drop_slot <= entry[i].id.slot;
        drop_matched <= entry[i].id.gen == slot_gen[entry[i].id.slot];
      end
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
      end else if (insert) begin
        read_held <= 1'b0;
      end
    end
  end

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
