// Descriptor store and the write sides of both channel-pair FIFOs
//
// Placed descriptors wait in a two-set store, one slot per set, until their set counts as
// written and the logs take them. For each pair, the oldest set not yet in the FIFOs is
// written as both descriptor words and then the 32 data beats of the full halves, and every
// CQ is committed after its last word. A pair with both halves empty needs no beats. A set
// that already counts as written survives a cut, because its descriptors still go to the logs.
module cqp_entry
  import cqp_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic                     place_valid,
  input  logic [1:0]               place_channel,
  input  desc_t                    place_desc,
  output logic                     store_ready,
  input  logic                     set_written,
  input  logic                     cut,
  input  logic                     beat_valid,
  input  logic                     beat_first,
  input  logic                     beat_pair,
  input  logic [63:0]              beat_data,
  output logic                     log_request,
  output desc_t                    log_desc [PART_CHANNELS],
  input  logic                     log_taken,
  output logic [PART_CHANNELS-1:0] fifo_write_en,
  output logic [31:0]              fifo_write_data [PART_CHANNELS],
  output logic [PART_CHANNELS-1:0] fifo_commit
);

  desc_t       store [2][PART_CHANNELS];
  logic        store_clk [2][PART_CHANNELS];
  logic [3:0]  filled [2];
  logic [3:0]  filled_next [2];
  logic [1:0]  in_fifo [2];
  logic [1:0]  in_fifo_next [2];
  logic        place_slot;
  logic        place_slot_next;
  logic        oldest_slot;
  logic        oldest_slot_next;
  logic        written;
  logic        written_next;
  logic        pair_slot [2];
  logic        pair_slot_next [2];
  logic        pair_busy [2];
  logic        pair_busy_next [2];
  logic [4:0]  beat_count [2];
  logic [4:0]  beat_count_next [2];
  logic        beat_valid_q;
  logic        beat_first_q;
  logic        beat_pair_q;
  logic [63:0] beat_data_q;
  logic [PART_CHANNELS-1:0] write_descriptor;
  logic        set_done [2];

  // Store slots, one clock gate per descriptor
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar channel = 0; channel < PART_CHANNELS; channel++) begin : g_channel
      cqp_clock_gate u_gate (
        .clk(core_clk),
        .enable(place_valid && place_channel == 2'(channel) && place_slot == 1'(slot)),
        .test_enable(scan_en),
        .gated_clk(store_clk[slot][channel])
      );

      desc_t desc;

      always_ff @(posedge store_clk[slot][channel]) begin
        desc <= place_desc;
      end

      assign store[slot][channel] = desc;
    end
  end

  // Beat register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
      beat_pair_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
      beat_first_q <= beat_first;
      beat_pair_q <= beat_pair;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data_q <= beat_data;
  end

  // Pair write sequencers
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam int EVEN = 2 * pair;
    localparam int ODD = 2 * pair + 1;

    logic  slot;
    desc_t even_desc;
    desc_t odd_desc;
    logic  pending;
    logic  both_empty;
    logic  first_beat;
    logic  data_beat;
    logic  last_beat;

    assign slot = pair_slot[pair];
    assign even_desc = store[slot][EVEN];
    assign odd_desc = store[slot][ODD];
    assign pending = filled[slot][EVEN] && filled[slot][ODD] && !in_fifo[slot][pair];
    assign both_empty = !even_desc.full && !odd_desc.full;
    assign first_beat = beat_valid_q && beat_first_q && beat_pair_q == 1'(pair);
    assign data_beat = beat_valid_q && !beat_first_q && beat_pair_q == 1'(pair);
    assign last_beat = data_beat && beat_count[pair] == 5'd31;

    always_comb begin
      write_descriptor[EVEN] = 1'b0;
      write_descriptor[ODD] = 1'b0;
      fifo_write_en[EVEN] = 1'b0;
      fifo_write_en[ODD] = 1'b0;
      fifo_commit[EVEN] = 1'b0;
      fifo_commit[ODD] = 1'b0;
      set_done[pair] = 1'b0;
      pair_busy_next[pair] = pair_busy[pair];
      beat_count_next[pair] = beat_count[pair];

      if (!pair_busy[pair]) begin
        if (pending && (both_empty || first_beat)) begin
          write_descriptor[EVEN] = 1'b1;
          write_descriptor[ODD] = 1'b1;
          fifo_write_en[EVEN] = 1'b1;
          fifo_write_en[ODD] = 1'b1;
          fifo_commit[EVEN] = !even_desc.full;
          fifo_commit[ODD] = !odd_desc.full;
          set_done[pair] = both_empty;
          pair_busy_next[pair] = !both_empty;
          beat_count_next[pair] = '0;
        end
      end else if (data_beat) begin
        fifo_write_en[EVEN] = even_desc.full;
        fifo_write_en[ODD] = odd_desc.full;
        fifo_commit[EVEN] = last_beat && even_desc.full;
        fifo_commit[ODD] = last_beat && odd_desc.full;
        set_done[pair] = last_beat;
        pair_busy_next[pair] = !last_beat;
        beat_count_next[pair] = beat_count[pair] + 5'd1;
      end
    end

    assign fifo_write_data[EVEN] = write_descriptor[EVEN] ? even_desc : beat_data_q[31:0];
    assign fifo_write_data[ODD] = write_descriptor[ODD] ? odd_desc : beat_data_q[63:32];
  end

  // Store bookkeeping
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      filled_next[slot] = filled[slot];
      in_fifo_next[slot] = in_fifo[slot];
    end
    place_slot_next = place_slot;
    oldest_slot_next = oldest_slot;
    written_next = written;
    for (int pair = 0; pair < 2; pair++) begin
      pair_slot_next[pair] = pair_slot[pair];
    end

    if (place_valid) begin
      filled_next[place_slot][place_channel] = 1'b1;
      if (place_channel == 2'd3) begin
        place_slot_next = !place_slot;
      end
    end

    for (int pair = 0; pair < 2; pair++) begin
      if (set_done[pair]) begin
        in_fifo_next[pair_slot[pair]][pair] = 1'b1;
        pair_slot_next[pair] = !pair_slot[pair];
      end
    end

    if (set_written && filled[oldest_slot] != '0) begin
      written_next = 1'b1;
    end

    if (log_taken) begin
      filled_next[oldest_slot] = '0;
      in_fifo_next[oldest_slot] = '0;
      oldest_slot_next = !oldest_slot;
      written_next = 1'b0;
    end

    // A cut keeps only a set that already counts as written
    if (cut) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (!(written_next && oldest_slot_next == 1'(slot))) begin
          filled_next[slot] = '0;
          in_fifo_next[slot] = '0;
        end
      end
      place_slot_next = oldest_slot_next ^ written_next;
      for (int pair = 0; pair < 2; pair++) begin
        pair_slot_next[pair] = oldest_slot_next ^ written_next;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        filled[slot] <= '0;
        in_fifo[slot] <= '0;
      end
      place_slot <= 1'b0;
      oldest_slot <= 1'b0;
      written <= 1'b0;
      for (int pair = 0; pair < 2; pair++) begin
        pair_slot[pair] <= 1'b0;
        pair_busy[pair] <= 1'b0;
        beat_count[pair] <= '0;
      end
      store_ready <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        filled[slot] <= filled_next[slot];
        in_fifo[slot] <= in_fifo_next[slot];
      end
      place_slot <= place_slot_next;
      oldest_slot <= oldest_slot_next;
      written <= written_next;
      for (int pair = 0; pair < 2; pair++) begin
        pair_slot[pair] <= pair_slot_next[pair];
        pair_busy[pair] <= pair_busy_next[pair] && !cut;
        beat_count[pair] <= beat_count_next[pair];
      end
      store_ready <= filled_next[0] == '0 || filled_next[1] == '0;
    end
  end

  // Oldest set towards the logs
  assign log_request = written;

  always_comb begin
    for (int channel = 0; channel < PART_CHANNELS; channel++) begin
      log_desc[channel] = store[oldest_slot][channel];
      log_desc[channel].full = store[oldest_slot][channel].full && filled[oldest_slot][channel];
    end
  end

endmodule
