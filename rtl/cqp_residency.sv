// Residency bitmap: grant, merge and read-modify-write of the verify passes
//
// Each cycle we choose the round-robin head among the four partitions, together with every
// other head on the same bitmap word, and merge them into one operation. The grant leaves on a
// flop in the next cycle, when the partition pops the pass, so a partition granted in this cycle
// is left out of the next choice. The operation reads port A, registers the read data, ORs in
// its bits and writes port B, three edges after the pop. Because the two operations ahead of it have not yet landed when it reads, their
// results are forwarded, the younger first. The clears of an open use the same pipeline and
// hold off every grant until the last of the 32 words has been issued.
module cqp_residency
  import cqp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [PARTS-1:0]             pass_valid,
  input  logic [PARTS-1:0][ID_BITS-1:0] pass_id,
  output logic [PARTS-1:0]             pass_grant,

  input  logic [SLOTS-1:0]             slot_open,
  input  logic [SLOTS-1:0][3:0]        slot_gen,

  input  logic                         clear_request,
  input  logic [2:0]                   clear_slot,
  output logic                         clear_done,

  output logic                         event_valid,
  output logic [2:0]                   event_slot,
  output logic [2:0]                   event_passes,
  output logic [2:0]                   event_matched,
  output logic [2:0]                   event_set_bits
);

  // Pop edge to bitmap write edge
  localparam int PASS_LATENCY = 3;
  localparam int SLOT_WORDS = CQS_PER_SET / 16;

  // Grant
  logic [PARTS-1:0][7:0] head_word;
  logic [PARTS-1:0]      available;
  logic [PARTS-1:0]      grant_next;
  logic [PARTS-1:0]      primary;
  logic [1:0]            primary_index;
  logic [1:0]            pointer;
  logic                  grant_enable;
  logic                  clearing;
  logic [4:0]            clear_count;
  logic [2:0]            clearing_slot;

  for (genvar p = 0; p < PARTS; p++) begin : g_word
    assign head_word[p] = {pass_id[p][15:13], pass_id[p][8:4]};
  end

  assign grant_enable = !clearing && !clear_request;

  // A head granted in this cycle is still shown until the edge that pops it
  assign available = pass_valid & ~pass_grant;

  always_comb begin
    logic found;
    logic [1:0] index;
    primary = '0;
    primary_index = pointer;
    found = 1'b0;
    for (int k = 0; k < PARTS; k++) begin
      index = pointer + 2'(k);
      if (!found && available[index]) begin
        primary[index] = 1'b1;
        primary_index = index;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      logic joins;
      joins = 1'b0;
      for (int q = 0; q < PARTS; q++) begin
        if (q != p && primary[q] && head_word[q] == head_word[p]) begin
          joins = 1'b1;
        end
      end
      grant_next[p] = grant_enable && available[p] && (primary[p] || joins);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      pass_grant <= '0;
    end else begin
      pass_grant <= grant_next;
      if (grant_next != '0) begin
        pointer <= primary_index + 2'd1;
      end
    end
  end

  // Clears of an open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_count <= '0;
      clearing_slot <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clearing) begin
        clear_count <= clear_count + 5'd1;
        if (clear_count == 5'(SLOT_WORDS - 1)) begin
          clearing <= 1'b0;
          clear_done <= 1'b1;
        end
      end else if (clear_request && !clear_done) begin
        clearing <= 1'b1;
        clear_count <= '0;
        clearing_slot <= clear_slot;
      end
    end
  end

  // Stage 1: granted heads
  logic                             s1_valid;
  logic                             s1_clear;
  logic [7:0]                       s1_clear_word;
  logic [PARTS-1:0]                 s1_grant;
  logic [PARTS-1:0][ID_BITS-1:0]    s1_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_clear <= 1'b0;
      s1_grant <= '0;
    end else begin
      s1_valid <= clearing || grant_next != '0;
      s1_clear <= clearing;
      s1_grant <= grant_next;
    end
  end

  always_ff @(posedge clk) begin
    s1_clear_word <= {clearing_slot, clear_count};
    s1_id <= pass_id;
  end

  // Merge of the granted heads into one word operation
  logic [7:0]       s1_word;
  logic [PARTS-1:0] s1_gen_match;
  logic [15:0]      s1_mask;
  logic [2:0]       s1_passes;
  logic [2:0]       s1_matched;

  always_comb begin
    s1_word = s1_clear ? s1_clear_word : 8'h00;
    for (int p = 0; p < PARTS; p++) begin
      if (s1_grant[p]) begin
        s1_word = s1_word | {s1_id[p][15:13], s1_id[p][8:4]};
      end
    end
  end

  // The heads granted in one cycle share their word, so each one looks up the slot of its own
  // identity, which keeps the merge of the words off the generation compare
  always_comb begin
    s1_mask = '0;
    s1_passes = '0;
    s1_matched = '0;
    for (int p = 0; p < PARTS; p++) begin
      s1_gen_match[p] = s1_grant[p] && s1_id[p][12:9] == slot_gen[s1_id[p][15:13]];
      s1_passes = s1_passes + 3'(s1_grant[p]);
      s1_matched = s1_matched + 3'(s1_gen_match[p]);
      // Passes of a slot that is not open leave the bitmap alone
      if (s1_gen_match[p] && slot_open[s1_id[p][15:13]]) begin
        s1_mask[s1_id[p][3:0]] = 1'b1;
      end
    end
  end

  // Stage 2: bitmap read address
  logic       s2_valid;
  logic       s2_clear;
  logic [7:0] s2_word;
  logic [15:0] s2_mask;
  logic [2:0] s2_passes;
  logic [2:0] s2_matched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_clear <= s1_clear;
    s2_word <= s1_word;
    s2_mask <= s1_mask;
    s2_passes <= s1_passes;
    s2_matched <= s1_matched;
  end

  // Bitmap macro
  logic        write_en;
  logic [7:0]  write_addr;
  logic [15:0] write_data;
  logic [15:0] read_data;

  cqp_sram_2p_256x16 u_bitmap (
    .clk(clk),
    .read_en(s2_valid),
    .read_addr(s2_word),
    .read_data(read_data),
    .write_en(write_en),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  // Stage 3: read in flight
  logic       s3_valid;
  logic       s3_clear;
  logic [7:0] s3_word;
  logic [15:0] s3_mask;
  logic [2:0] s3_passes;
  logic [2:0] s3_matched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_clear <= s2_clear;
    s3_word <= s2_word;
    s3_mask <= s2_mask;
    s3_passes <= s2_passes;
    s3_matched <= s2_matched;
  end

  // Stage 4: merge and write
  logic        s4_valid;
  logic        s4_clear;
  logic [7:0]  s4_word;
  logic [15:0] s4_mask;
  logic [2:0]  s4_passes;
  logic [2:0]  s4_matched;
  logic [15:0] read_q;
  logic        forward_younger;
  logic        forward_older;

  // Results of the two operations ahead, whose writes the read could not see
  logic        younger_valid;
  logic [7:0]  younger_word;
  logic [15:0] younger_data;
  logic [15:0] older_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      forward_younger <= 1'b0;
      forward_older <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      forward_younger <= s4_valid && s4_word == s3_word;
      forward_older <= younger_valid && younger_word == s3_word;
    end
  end

  always_ff @(posedge clk) begin
    s4_clear <= s3_clear;
    s4_word <= s3_word;
    s4_mask <= s3_mask;
    s4_passes <= s3_passes;
    s4_matched <= s3_matched;
  end

  // Read data goes straight into its flop
  always_ff @(posedge clk) begin
    read_q <= read_data;
  end

  logic [15:0] old_word;
  logic [15:0] new_bits;
  logic [2:0]  set_bits;

  always_comb begin
    if (forward_younger) begin
      old_word = younger_data;
    end else if (forward_older) begin
      old_word = older_data;
    end else begin
      old_word = read_q;
    end
  end

  assign write_en = s4_valid;
  assign write_addr = s4_word;
  assign write_data = s4_clear ? 16'h0000 : old_word | s4_mask;
  assign new_bits = s4_mask & ~old_word;

  always_comb begin
    set_bits = '0;
    for (int b = 0; b < 16; b++) begin
      set_bits = set_bits + 3'(new_bits[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      younger_valid <= 1'b0;
    end else begin
      younger_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    younger_word <= s4_word;
    younger_data <= write_data;
    older_data <= younger_data;
  end

  // Result to the slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= s4_valid && !s4_clear;
    end
  end

  always_ff @(posedge clk) begin
    event_slot <= s4_word[7:5];
    event_passes <= s4_passes;
    event_matched <= s4_matched;
    event_set_bits <= set_bits;
  end

  // Result latency: a popped pass writes its word PASS_LATENCY edges after the pop, within the
  // specification's bound of eight core cycles. A reset in between clears the pipeline, so the
  // check needs the reset high at every edge since the grant decision.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
          && $past(pass_grant[p], PASS_LATENCY)) begin
        assert (PASS_LATENCY <= 8 && write_en && write_addr == $past(head_word[p], PASS_LATENCY));
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
