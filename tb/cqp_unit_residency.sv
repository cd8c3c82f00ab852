`timescale 1ns/1ps
// Unit testbench of the residency pipeline and the slot control
module cqp_unit_residency;

  import cqp_pkg::*;

  localparam real PERIOD_NS = 7.14;
  localparam int SLOT = 3;
  localparam int SLOT_WORDS = CQS_PER_SET / 16;
  localparam int HISTORY = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS * 0.5ns) clk = ~clk;

  // Partition heads
  logic [PARTS-1:0]              head_valid = '0;
  cq_id_t                        head_id [PARTS];
  logic [PARTS-1:0][ID_BITS-1:0] pass_id;
  logic [PARTS-1:0]              pass_grant;

  for (genvar p = 0; p < PARTS; p++) begin : g_head
    assign pass_id[p] = head_id[p];
  end

  // Buffer manager commands
  logic       take_new = 1'b0;
  logic       command_valid = 1'b0;
  logic       command_close = 1'b0;
  logic [2:0] command_slot = '0;
  logic       command_accept;
  logic       command_error;
  logic       open_busy;

  logic                  candidate_valid;
  cq_id_t                candidate_id;
  logic                  clear_request;
  logic [2:0]            clear_slot;
  logic                  clear_done;
  logic                  event_valid;
  logic [2:0]            event_slot;
  logic [2:0]            event_passes;
  logic [2:0]            event_matched;
  logic [2:0]            event_set_bits;
  logic [SLOTS-1:0]      slot_open;
  logic [SLOTS-1:0][3:0] slot_gen;
  logic                  dr_valid;
  logic [2:0]            dr_slot;
  logic [3:0]            dr_gen;

  cqp_residency u_residency (
    .clk(clk),
    .rst_n(rst_n),
    .pass_valid(head_valid),
    .pass_id(pass_id),
    .pass_grant(pass_grant),
    .slot_open(slot_open),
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

  cqp_slots u_slots (
    .clk(clk),
    .rst_n(rst_n),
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
    .resolve_valid(1'b0),
    .resolve_slot(3'd0),
    .queue_drop_valid(1'b0),
    .queue_drop_slot(3'd0),
    .resend_drop_valid(1'b0),
    .resend_drop_slot(3'd0),
    .slot_open(slot_open),
    .slot_gen(slot_gen),
    .dr_valid(dr_valid),
    .dr_slot(dr_slot),
    .dr_gen(dr_gen)
  );

  int errors;
  int case_first_error;

  // The first twelve errors of each case are printed
  function automatic void bench_fail(string message);
    errors++;
    if (errors - case_first_error <= 12) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic logic [7:0] word_of(cq_id_t id);
    return {id.slot, id.index[8:4]};
  endfunction

  function automatic int bit_count(logic [15:0] bits);
    int count;
    count = 0;
    for (int b = 0; b < 16; b++) begin
      count += int'(bits[b]);
    end
    return count;
  endfunction

  function automatic logic [15:0] bitmap_word(int word);
    return u_residency.u_bitmap.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
  endfunction

  //--------------------------------------------------------------------------
  // Monitor
  //--------------------------------------------------------------------------

  // Every operation is sampled at the edge that ends its S1 cycle and must write three edges
  // later. The bench keeps its own image of the bitmap from the passes it sees granted.
  typedef struct {
    int               grant_edge;
    bit               clear;
    logic [7:0]       word;
    logic [PARTS-1:0] parts;
    logic [15:0]      mask;
    int               matched;
    bit               younger;
    bit               older;
    int               distance;
  } operation_t;

  typedef struct {
    int         edge_due;
    int         slot;
    int         passes;
    int         matched;
    int         new_bits;
  } count_t;

  int edge_count;
  operation_t in_flight [$];
  count_t counts [$];
  logic [15:0] expected [256];
  bit known [256];
  int expected_count [SLOTS];
  int check_count_edge [SLOTS];
  bit was_open [SLOTS];
  int opened_edge [SLOTS];

  bit         history_valid [HISTORY];
  logic [7:0] history_word [HISTORY];
  logic [PARTS-1:0] history_parts [HISTORY];

  int last_command_edge = -1;
  bit last_command_error;
  int last_grant_edge [PARTS];
  int releases;
  int release_slot;
  int release_gen;
  int pair_distance [5];
  int younger_forwards;
  int older_forwards;
  bit collision_at_read [int];

  // Outstanding CQs of each slot by the bench's own takes and counted passes. The slots show
  // a take or a count two edges after the edge that samples it.
  typedef struct {
    int edge_due;
    int slot;
    int change;
  } resolution_t;

  resolution_t book_changes [$];
  int books [SLOTS];
  bit books_judged [SLOTS] = '{default: 1'b1};
  bit second_pass [SLOTS];

  always @(posedge clk) begin
    edge_count++;
    if (rst_n) begin
      operation_t op;
      bit have_word;

      // Outstanding count against the books
      while (book_changes.size() > 0 && book_changes[0].edge_due == edge_count) begin
        resolution_t change;
        change = book_changes.pop_front();
        books[change.slot] += change.change;
        if (books[change.slot] < 0 && books_judged[change.slot]) begin
          books_judged[change.slot] = 1'b0;
          if (second_pass[change.slot]) begin
            $display("unit: slot %0d: the second pass resolved a CQ that was never taken, outstanding count not judged from here",
                     change.slot);
          end else begin
            bench_fail($sformatf("slot %0d: the bench resolved more CQs than it took", change.slot));
          end
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (books_judged[s] && int'(u_slots.outstanding[s]) != books[s]) begin
          bench_fail($sformatf("slot %0d outstanding count %0d, expected %0d", s, u_slots.outstanding[s], books[s]));
          books_judged[s] = 1'b0;
        end
      end
      if (take_new) begin
        book_changes.push_back('{edge_due: edge_count + 2, slot: int'(candidate_id.slot), change: 1});
      end

      // Command taken at this edge
      if (command_valid && command_accept) begin
        last_command_edge = edge_count;
        last_command_error = command_error;
      end

      // A read at the edge of a write of its word, for the operation that made the read
      if (u_residency.s2_valid && u_residency.write_en && u_residency.s2_word == u_residency.write_addr) begin
        collision_at_read[edge_count - 2] = u_residency.s4_clear;
      end

      // Operations leaving S1
      op = '{grant_edge: edge_count - 1, clear: u_residency.s1_clear, word: u_residency.s1_clear_word,
             parts: pass_grant, mask: '0, matched: 0, younger: 1'b0, older: 1'b0, distance: -1};
      have_word = op.clear;
      for (int p = 0; p < PARTS; p++) begin
        if (pass_grant[p]) begin
          cq_id_t id;
          id = head_id[p];
          last_grant_edge[p] = edge_count - 1;
          if (op.clear) begin
            bench_fail($sformatf("partition %0d granted in the S1 cycle of the clear of word %0d", p, op.word));
          end else if (!have_word) begin
            op.word = word_of(id);
            have_word = 1'b1;
          end else if (word_of(id) != op.word) begin
            bench_fail($sformatf("passes of words %0d and %0d merged", op.word, word_of(id)));
          end
          if (id.gen == slot_gen[id.slot]) begin
            op.matched++;
            if (slot_open[id.slot]) begin
              op.mask[id.index[3:0]] = 1'b1;
            end
          end
        end
      end
      if (op.clear || pass_grant != '0) begin
        int ahead_one;
        int ahead_two;
        ahead_one = (op.grant_edge - 1) % HISTORY;
        ahead_two = (op.grant_edge - 2) % HISTORY;
        op.younger = history_valid[ahead_one] && history_word[ahead_one] == op.word;
        op.older = history_valid[ahead_two] && history_word[ahead_two] == op.word;

        // Distance to the last operation on the word from another partition
        if (!op.clear) begin
          if ((op.parts & (op.parts - 1)) != '0) begin
            op.distance = 0;
          end
          for (int d = 1; d <= 4 && op.distance < 0; d++) begin
            int index;
            index = (op.grant_edge - d) % HISTORY;
            if (history_valid[index] && history_word[index] == op.word) begin
              if (history_parts[index] != '0 && (history_parts[index] & op.parts) == '0) begin
                op.distance = d;
              end
              break;
            end
          end
        end
        in_flight.push_back(op);
      end
      history_valid[op.grant_edge % HISTORY] = op.clear || pass_grant != '0;
      history_word[op.grant_edge % HISTORY] = op.word;
      history_parts[op.grant_edge % HISTORY] = op.clear ? '0 : pass_grant;

      // Port B writes, in order and three edges after the pop
      if (in_flight.size() > 0 && in_flight[0].grant_edge + 4 < edge_count) begin
        bench_fail($sformatf("operation on word %0d granted at edge %0d not written by edge %0d",
                             in_flight[0].word, in_flight[0].grant_edge, edge_count - 1));
        void'(in_flight.pop_front());
      end
      if (u_residency.write_en) begin
        if (in_flight.size() == 0 || in_flight[0].grant_edge + 4 != edge_count) begin
          bench_fail($sformatf("write of word %0d with no operation due", u_residency.write_addr));
        end else begin
          logic [15:0] new_bits;
          op = in_flight.pop_front();
          if (u_residency.write_addr != op.word) begin
            bench_fail($sformatf("%s of word %0d written to word %0d", op.clear ? "clear" : "pass",
                                 op.word, u_residency.write_addr));
          end
          if (u_residency.forward_younger != op.younger || u_residency.forward_older != op.older) begin
            bench_fail($sformatf("word %0d: forwarding from one ahead %0d and two ahead %0d, expected %0d and %0d",
                                 op.word, u_residency.forward_younger, u_residency.forward_older,
                                 op.younger, op.older));
          end
          younger_forwards += int'(op.younger);
          older_forwards += int'(op.older && !op.younger);
          if (op.distance >= 0) begin
            pair_distance[op.distance]++;
          end
          if (op.clear) begin
            expected[op.word] = '0;
            known[op.word] = 1'b1;
            if (u_residency.write_data != '0) begin
              bench_fail($sformatf("clear of word %0d writes %h", op.word, u_residency.write_data));
            end
          end else begin
            new_bits = op.mask & ~expected[op.word];
            expected[op.word] = expected[op.word] | op.mask;
            if (known[op.word] && u_residency.write_data !== expected[op.word]) begin
              bench_fail($sformatf("word %0d written as %h, expected %h, granted at edge %0d",
                                   op.word, u_residency.write_data, expected[op.word], op.grant_edge));
            end
            counts.push_back('{edge_due: edge_count + 1, slot: int'(op.word[7:5]),
                               passes: $countones(op.parts), matched: op.matched,
                               new_bits: bit_count(new_bits)});
          end
        end
      end

      // Verified count after each count
      for (int s = 0; s < SLOTS; s++) begin
        if (check_count_edge[s] == edge_count && int'(u_slots.verified[s]) != expected_count[s]) begin
          bench_fail($sformatf("slot %0d verified count %0d, expected %0d", s, u_slots.verified[s],
                               expected_count[s]));
        end
      end

      // Count of the bits that changed, added at the next edge while the slot is open
      if (counts.size() > 0 && counts[0].edge_due == edge_count) begin
        count_t count;
        count = counts.pop_front();
        if (!event_valid || int'(event_slot) != count.slot || int'(event_set_bits) != count.new_bits
            || int'(event_passes) != count.passes || int'(event_matched) != count.matched) begin
          bench_fail($sformatf("count event %0d slot %0d passes %0d matched %0d set bits %0d, expected slot %0d with %0d, %0d and %0d",
                               event_valid, event_slot, event_passes, event_matched, event_set_bits, count.slot,
                               count.passes, count.matched, count.new_bits));
        end
        if (slot_open[count.slot]) begin
          expected_count[count.slot] += count.new_bits;
        end
        if (count.matched > 0) begin
          book_changes.push_back('{edge_due: edge_count + 2, slot: count.slot, change: -count.matched});
        end
        check_count_edge[count.slot] = edge_count + 1;
      end else if (event_valid) begin
        bench_fail("count event with no write before it");
      end

      // Open and release
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_open[s] && !was_open[s]) begin
          opened_edge[s] = edge_count - 1;
          expected_count[s] = 0;
          if (u_slots.verified[s] != '0) begin
            bench_fail($sformatf("slot %0d opens with a count of %0d", s, u_slots.verified[s]));
          end
        end
        was_open[s] = slot_open[s];
      end
      if (dr_valid) begin
        releases++;
        release_slot = int'(dr_slot);
        release_gen = int'(dr_gen);
        if (expected_count[dr_slot] != CQS_PER_SET) begin
          bench_fail($sformatf("release of slot %0d at a count of %0d", dr_slot, expected_count[dr_slot]));
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Sequence tasks
  //--------------------------------------------------------------------------

  // Steps end 2 ns after an edge; the heads pop 1 ns after the edge that sees their grant
  int popped_at [PARTS];
  logic [PARTS-1:0] pop_now;

  always @(posedge clk) begin
    pop_now = pass_grant;
    #1ns;
    for (int p = 0; p < PARTS; p++) begin
      if (pop_now[p]) begin
        head_valid[p] = 1'b0;
        popped_at[p] = edge_count;
      end
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #2ns;
  endtask

  // A head shows its pass from the edge after the one that popped it
  task automatic show(int part, cq_id_t id);
    while (head_valid[part] || popped_at[part] == edge_count) begin
      step();
    end
    head_valid[part] = 1'b1;
    head_id[part] = id;
  endtask

  task automatic wait_heads();
    while (head_valid != '0) begin
      step();
    end
    step(8);
  endtask

  function automatic cq_id_t pass_of(int index, int gen);
    cq_id_t id;
    id.slot = 3'(SLOT);
    id.gen = 4'(gen);
    id.index = 9'(index);
    return id;
  endfunction

  // Returns the edge that took the command
  task automatic command(bit close, int slot, output int taken);
    command_valid = 1'b1;
    command_close = close;
    command_slot = 3'(slot);
    do begin
      step();
    end while (last_command_edge != edge_count);
    command_valid = 1'b0;
    taken = last_command_edge;
    if (last_command_error) begin
      bench_fail($sformatf("%s of slot %0d rejected", close ? "close" : "open", slot));
    end
  endtask

  task automatic open_slot(int slot, output int taken);
    command(1'b0, slot, taken);
    while (!slot_open[slot]) begin
      step();
    end
    step(6);
  endtask

  task automatic close_slot(int slot);
    int taken;
    command(1'b1, slot, taken);
    step(10);
  endtask

  // Passes spread over the four partitions, as fast as the heads take them
  task automatic fill(int first, int last, int gen, int skip = -1);
    int part;
    part = 0;
    for (int i = first; i <= last; i++) begin
      if (i != skip) begin
        show(part, pass_of(i, gen));
        part = (part + 1) % PARTS;
      end
    end
    wait_heads();
  endtask

  // Placement takes new CQs of the slot, so that the passes resolve outstanding ones
  task automatic take(int count);
    int taken;
    taken = 0;
    while (taken < count) begin
      take_new = candidate_valid && candidate_id.slot == 3'(SLOT);
      step();
      taken += int'(take_new);
    end
    take_new = 1'b0;
  endtask

  function automatic void check_words(int slot, logic [15:0] value, string when);
    for (int w = 0; w < SLOT_WORDS; w++) begin
      logic [15:0] stored;
      stored = bitmap_word(slot * SLOT_WORDS + w);
      if (stored !== value) begin
        bench_fail($sformatf("%s: word %0d of slot %0d holds %h, expected %h", when, w, slot, stored, value));
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Cases
  //--------------------------------------------------------------------------

  // Two partitions on one word, granted together and 1 to 4 cycles apart
  task automatic case_forwarding_distance();
    int taken;
    int gen;
    int scheduled [5];
    int releases_before;
    open_slot(SLOT, taken);
    gen = int'(slot_gen[SLOT]);
    take(CQS_PER_SET);
    releases_before = releases;
    for (int w = 0; w < SLOT_WORDS; w++) begin
      for (int j = 0; j < 8; j++) begin
        int distance;
        int first;
        int second;
        distance = (w + j) % 5;
        first = (w + j) % PARTS;
        second = (first + 1 + j % 3) % PARTS;
        show(first, pass_of(w * 16 + 2 * j, gen));
        if (distance > 0) begin
          step(distance);
        end
        show(second, pass_of(w * 16 + 2 * j + 1, gen));
        scheduled[distance]++;
        step(7);
        if (last_grant_edge[second] - last_grant_edge[first] != distance) begin
          bench_fail($sformatf("pair on word %0d granted %0d cycles apart, expected %0d", w,
                               last_grant_edge[second] - last_grant_edge[first], distance));
        end
      end
    end
    wait_heads();
    for (int d = 0; d <= 4; d++) begin
      $display("unit: forwarding distance %0d: %0d pairs scheduled, %0d seen", d, scheduled[d], pair_distance[d]);
      if (pair_distance[d] != scheduled[d]) begin
        bench_fail($sformatf("%0d pairs at distance %0d seen, %0d scheduled", pair_distance[d], d, scheduled[d]));
      end
    end
    check_words(SLOT, 16'hFFFF, "forwarding distance");
    if (releases != releases_before + 1 || release_slot != SLOT || release_gen != gen) begin
      bench_fail($sformatf("%0d releases, last of slot %0d generation %0d, expected one of slot %0d generation %0d",
                           releases - releases_before, release_slot, release_gen, SLOT, gen));
    end
    if (u_slots.verified[SLOT] != 10'(CQS_PER_SET)) begin
      bench_fail($sformatf("count %0d after the data set, expected 512", u_slots.verified[SLOT]));
    end
    step(10);
  endtask

  // The last two passes granted together, the close taken at the next edge
  task automatic case_close_behind_last_pass();
    int taken;
    int gen;
    int releases_before;
    int grant_edge;
    int close_edge;
    open_slot(SLOT, taken);
    gen = int'(slot_gen[SLOT]);
    take(CQS_PER_SET);
    fill(0, CQS_PER_SET - 3, gen);
    releases_before = releases;
    show(0, pass_of(CQS_PER_SET - 2, gen));
    show(1, pass_of(CQS_PER_SET - 1, gen));
    step();
    grant_edge = edge_count;
    command(1'b1, SLOT, close_edge);
    if (last_grant_edge[0] != grant_edge || last_grant_edge[1] != grant_edge || close_edge != grant_edge + 1) begin
      bench_fail($sformatf("last passes granted at edges %0d and %0d, close taken at %0d, expected %0d, %0d and %0d",
                           last_grant_edge[0], last_grant_edge[1], close_edge, grant_edge, grant_edge,
                           grant_edge + 1));
    end
    step(10);
    if (bitmap_word(SLOT * SLOT_WORDS + SLOT_WORDS - 1) !== 16'hFFFF) begin
      bench_fail($sformatf("last word holds %h after the close, expected ffff",
                           bitmap_word(SLOT * SLOT_WORDS + SLOT_WORDS - 1)));
    end
    if (releases != releases_before) begin
      bench_fail($sformatf("slot %0d released after its close", SLOT));
    end
    if (u_slots.verified[SLOT] != 10'(CQS_PER_SET - 2)) begin
      bench_fail($sformatf("count %0d after the close, expected 510", u_slots.verified[SLOT]));
    end
    $display("unit: close behind the last pass: count %0d, %0d releases", u_slots.verified[SLOT],
             releases - releases_before);

    // Reopen: count 0 and every word clear
    open_slot(SLOT, taken);
    if (int'(slot_gen[SLOT]) != (gen + 1) % 16) begin
      bench_fail($sformatf("generation %0d after the reopen, expected %0d", slot_gen[SLOT], (gen + 1) % 16));
    end
    if (u_slots.verified[SLOT] != '0) begin
      bench_fail($sformatf("count %0d after the reopen", u_slots.verified[SLOT]));
    end
    check_words(SLOT, 16'h0000, "reopen after the close");
  endtask

  // A pass of the old generation waits at its head through the clears
  task automatic case_pass_during_clears();
    int taken;
    int gen;
    int open_edge;
    gen = int'(slot_gen[SLOT]);
    take(SLOT_WORDS);
    for (int w = 0; w < SLOT_WORDS; w++) begin
      show(w % PARTS, pass_of(w * 16 + w % 16, gen));
    end
    wait_heads();
    close_slot(SLOT);
    command(1'b0, SLOT, open_edge);
    step();
    show(2, pass_of(16 * 16 + 3, gen));
    while (head_valid[2] || !slot_open[SLOT]) begin
      step();
    end
    step(10);
    $display("unit: pass during the clears: open taken at edge %0d, slot open at %0d, pass granted at %0d",
             open_edge, opened_edge[SLOT], last_grant_edge[2]);
    if (last_grant_edge[2] != open_edge + 35) begin
      bench_fail($sformatf("old pass granted %0d cycles after the open was taken, expected 35",
                           last_grant_edge[2] - open_edge));
    end
    if (opened_edge[SLOT] != open_edge + 34) begin
      bench_fail($sformatf("slot open %0d cycles after the open was taken, expected 34", opened_edge[SLOT] - open_edge));
    end
    check_words(SLOT, 16'h0000, "pass during the clears");
    if (u_slots.verified[SLOT] != '0) begin
      bench_fail($sformatf("count %0d after the old pass", u_slots.verified[SLOT]));
    end
  endtask

  // A pass of the new generation on the last word reads at the last clear's write
  task automatic case_first_pass_after_open();
    int gen;
    int open_edge;
    int index;
    gen = int'(slot_gen[SLOT]);
    index = CQS_PER_SET - 7;
    take(15);
    fill(CQS_PER_SET - 16, CQS_PER_SET - 1, gen, index);
    close_slot(SLOT);
    command(1'b0, SLOT, open_edge);
    step();
    show(1, pass_of(index, (gen + 1) % 16));

    // Placement takes the CQ as soon as the slot opens, well before its pass is counted
    while (!slot_open[SLOT]) begin
      step();
    end
    take(1);
    while (head_valid[1]) begin
      step();
    end
    step(10);
    $display("unit: first pass after an open: open taken at edge %0d, pass granted at %0d, read at a clear's write %0d",
             open_edge, last_grant_edge[1], collision_at_read.exists(last_grant_edge[1])
             && collision_at_read[last_grant_edge[1]]);
    if (last_grant_edge[1] != open_edge + 35) begin
      bench_fail($sformatf("first pass granted %0d cycles after the open was taken, expected 35",
                           last_grant_edge[1] - open_edge));
    end
    if (!collision_at_read.exists(last_grant_edge[1]) || !collision_at_read[last_grant_edge[1]]) begin
      bench_fail("first pass after the open did not read at the write of a clear of its word");
    end
    if (bitmap_word(SLOT * SLOT_WORDS + SLOT_WORDS - 1) !== 16'(1) << (index % 16)) begin
      bench_fail($sformatf("last word holds %h, expected only bit %0d",
                           bitmap_word(SLOT * SLOT_WORDS + SLOT_WORDS - 1), index % 16));
    end
    if (u_slots.verified[SLOT] != 10'd1) begin
      bench_fail($sformatf("count %0d after the first pass, expected 1", u_slots.verified[SLOT]));
    end
  endtask

  // A pass granted after its slot closed sets no bit but still resolves its CQ, so that the
  // slot drains and the open after it is carried out
  task automatic case_pass_after_close();
    int gen;
    int open_edge;
    logic [15:0] word_before;
    gen = int'(slot_gen[SLOT]);
    take(1);
    word_before = bitmap_word(SLOT * SLOT_WORDS);
    close_slot(SLOT);
    show(2, pass_of(1, gen));
    wait_heads();
    $display("unit: pass after the close: granted at edge %0d, outstanding count %0d", last_grant_edge[2],
             u_slots.outstanding[SLOT]);
    if (bitmap_word(SLOT * SLOT_WORDS) !== word_before) begin
      bench_fail($sformatf("pass after the close wrote word 0 as %h, was %h", bitmap_word(SLOT * SLOT_WORDS),
                           word_before));
    end
    command(1'b0, SLOT, open_edge);
    while (!slot_open[SLOT] && edge_count < open_edge + 200) begin
      step();
    end
    if (!slot_open[SLOT]) begin
      bench_fail("open after the pass of a closed slot not carried out within 200 cycles");
    end
    step(6);
  endtask

  // A second pass of the CQ that completes the data set, one cycle behind it. The partitions
  // never send one, because each placement of a CQ has one log entry and a verified CQ is not
  // placed again. The slots count it as one more resolution, so this case must stay the last.
  task automatic case_duplicate_at_full_count();
    int gen;
    int releases_before;
    gen = int'(slot_gen[SLOT]);
    take(CQS_PER_SET);
    fill(0, CQS_PER_SET - 2, gen);
    releases_before = releases;
    show(0, pass_of(CQS_PER_SET - 1, gen));
    step();
    second_pass[SLOT] = 1'b1;
    show(1, pass_of(CQS_PER_SET - 1, gen));
    wait_heads();
    step(10);
    $display("unit: duplicate pass at full count: outstanding count %0d after the second pass", u_slots.outstanding[SLOT]);
    $display("unit: duplicate pass at full count: passes granted at edges %0d and %0d, count %0d, %0d releases",
             last_grant_edge[0], last_grant_edge[1], u_slots.verified[SLOT], releases - releases_before);
    if (last_grant_edge[1] != last_grant_edge[0] + 1) begin
      bench_fail($sformatf("duplicate granted %0d cycles behind the last pass, expected 1",
                           last_grant_edge[1] - last_grant_edge[0]));
    end
    if (releases != releases_before + 1 || release_gen != gen) begin
      bench_fail($sformatf("%0d releases of the full data set, expected one of generation %0d",
                           releases - releases_before, gen));
    end
    if (u_slots.verified[SLOT] != 10'(CQS_PER_SET)) begin
      bench_fail($sformatf("count %0d after the duplicate, expected 512", u_slots.verified[SLOT]));
    end
  endtask

  // Each case starts from the slot state that the one before leaves
  string current_case = "reset";

  task automatic run_case(string name, int number);
    int errors_before;
    current_case = name;
    errors_before = errors;
    case_first_error = errors;
    case (number)
      0: case_forwarding_distance();
      1: case_close_behind_last_pass();
      2: case_pass_during_clears();
      3: case_first_pass_after_open();
      4: case_pass_after_close();
      default: case_duplicate_at_full_count();
    endcase
    $display("unit: case %s: %0d errors", name, errors - errors_before);
  endtask

  //--------------------------------------------------------------------------
  // Main sequence and watchdog
  //--------------------------------------------------------------------------

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      head_id[p] = '0;
      popped_at[p] = -1;
      last_grant_edge[p] = -1;
    end
    #(5.0 * PERIOD_NS * 1ns);
    rst_n = 1'b1;
    step(4);
    run_case("forwarding distance", 0);
    run_case("close behind the last pass", 1);
    run_case("pass during the clears", 2);
    run_case("first pass after an open", 3);
    run_case("pass after the close", 4);
    run_case("duplicate pass at full count", 5);
    step(20);
    $display("unit: %0d forwards from one ahead, %0d from two ahead, %0d releases", younger_forwards,
             older_forwards, releases);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200000.0 * PERIOD_NS * 1ns);
    $display("BENCH FAIL: watchdog in case %s", current_case);
    $finish;
  end

endmodule
