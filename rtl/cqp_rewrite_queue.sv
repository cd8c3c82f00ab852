// Rewrite queue: an SRAM FIFO behind a window of its 16 oldest entries in flops
//
// Entries keep their age order in the window, the oldest at position 0. While a set is
// placed the window is frozen, and each cycle the oldest eligible entry for the channel being
// placed is taken, which leaves a bubble. Between sets one bubble a cycle is squeezed out,
// entries of closed slots are dropped, and the SRAM refills position 15. A fail goes straight
// to position 15 when the SRAM part is empty and nothing is in flight from it.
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

  input  logic [SLOTS-1:0]       slot_open,
  input  logic [SLOTS-1:0][3:0]  slot_gen,
  output logic                   drop_valid,
  output logic                   drop_matched,
  output logic [2:0]             drop_slot,

  output logic [8:0]             queued
);

  // Window
  rewrite_t           entry [WINDOW];
  logic [WINDOW-1:0]  valid;
  logic [WINDOW-1:0]  eligible;
  logic [WINDOW-1:0]  bubble;
  logic [WINDOW-1:0]  stale;
  logic [WINDOW-1:0]  drop;
  logic [WINDOW-1:0]  match;
  logic [WINDOW-1:0]  take;
  logic [WINDOW-1:0]  kept;
  logic [WINDOW-1:0]  valid_next;
  logic [WINDOW-1:0]  entry_load;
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

  // Lowest bubble and everything above it moves down one place
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      seen = seen || !valid[i];
      bubble[i] = seen;
    end
  end

  // Entries of closed slots
  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      stale[i] = valid[i] && !slot_open[entry[i].id.slot];
      drop[i] = !freeze && !found && stale[i];
      found = found || stale[i];
    end
  end

  // Selection for the channel being placed, oldest first
  always_comb begin
    logic found;
    found = 1'b0;
    take_attempt = '0;
    take_id = '0;
    for (int i = 0; i < WINDOW; i++) begin
      match[i] = select_enable && valid[i] && eligible[i] && entry[i].target == select_channel;
      take[i] = match[i] && !found;
      found = found || match[i];
      if (take[i]) begin
        take_attempt = take_attempt | entry[i].attempt;
        take_id = take_id | entry[i].id;
      end
    end
  end

  assign take_valid = match != '0;

  // Refill of position 15
  assign direct = enqueue_valid && !freeze && bubble[WINDOW-1] && stored == '0 && !read_pending && !read_held;
  assign insert = !freeze && bubble[WINDOW-1] && (read_held || direct);
  assign insert_entry = read_held ? read_entry : enqueue_entry;

  assign kept = valid & ~drop & ~take;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      if (freeze || !bubble[i]) begin
        valid_next[i] = kept[i];
        entry_load[i] = 1'b0;
      end else if (i == WINDOW - 1) begin
        valid_next[i] = insert;
        entry_load[i] = insert;
      end else begin
        valid_next[i] = kept[i + 1];
        entry_load[i] = valid[i + 1];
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

  // Window entries, each on its own gated clock
  for (genvar i = 0; i < WINDOW; i++) begin : g_entry
    logic entry_clk;

    cqp_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    rewrite_t data;

    if (i == WINDOW - 1) begin : g_top
      always_ff @(posedge entry_clk) begin
        data <= insert_entry;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clk) begin
        data <= entry[i + 1];
      end
    end

    assign entry[i] = data;
  end

  // Eligibility for the set about to be placed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else if (prepare) begin
      for (int i = 0; i < WINDOW; i++) begin
        eligible[i] <= !set_after(entry[i].ready_set, prepare_set) && slot_open[entry[i].id.slot];
      end
    end
  end

  // Drops of closed slots, one a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= drop != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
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

  // Entries held, for st_queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued + 9'(enqueue_valid) - 9'(take_valid) - 9'(drop != '0);
    end
  end

endmodule
