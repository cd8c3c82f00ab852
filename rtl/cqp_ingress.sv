// Ingress: skid buffer, packet decode and steering of pair answers to the partitions
//
// ig_ready comes from a flop, so a two-entry skid buffer takes the beat that can still arrive
// after it falls. The decoder takes one beat a cycle from the buffer. A pair packet answers
// the oldest outstanding fetch request and is steered to that request's partition. At a cut
// the outstanding requests become a discard count, and their answers, which still arrive in
// order, are taken and dropped. The answers owed, dropped or awaited, never exceed what the
// buffer manager holds, because the placement engine starts a set only while a whole set of
// requests still fits. An open holds the decoder until its bitmap clears are done.
module cqp_ingress
  import cqp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ig_valid,
  input  logic [63:0]          ig_data,
  output logic                 ig_ready,

  input  logic                 fr_valid,
  input  logic [2:0]           fr_pair,
  input  logic [ID_BITS-1:0]   fr_id0,
  input  logic [ID_BITS-1:0]   fr_id1,

  input  logic                 halt,
  input  logic                 cut,
  output logic                 owed_room,

  output logic [PARTS-1:0]     beat_valid,
  output logic                 beat_first,
  output logic                 beat_pair,
  output logic [63:0]          beat_data,

  output logic                 config_write,
  output logic [7:0]           config_address,
  output logic [7:0]           config_value,
  input  logic                 config_error,
  input  logic                 config_clear,

  output logic                 command_valid,
  output logic                 command_close,
  output logic [2:0]           command_slot,
  input  logic                 command_accept,
  input  logic                 command_error,
  input  logic                 open_busy,

  output logic                 st_proto_err
);

  localparam int REQUESTS = 16;
  localparam int SET_REQUESTS = CHANNELS / 2;

  typedef struct packed {
    logic [2:0]         pair;
    logic [ID_BITS-1:0] id1;
    logic [ID_BITS-1:0] id0;
  } request_t;

  // Skid buffer
  logic [63:0] skid [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_write;
  logic        skid_read;
  logic        accept;
  logic        pop;
  logic [63:0] head;
  logic        head_valid;

  // The type field has its own copy of the read pointer, so that the decode does not wait for
  // the buffers of the 64-bit select.
  logic       skid_read_type;
  logic [7:0] head_type;

  assign accept = ig_valid && ig_ready;
  assign head = skid[skid_read];
  assign head_type = skid_read_type ? skid[1][63:56] : skid[0][63:56];
  assign head_valid = skid_count != '0;

  // The entry at the write pointer is free whenever ig_ready is high, so it takes ig_data in
  // every such cycle. That keeps ig_valid, which arrives late, off the data enables.
  always_ff @(posedge clk) begin
    if (ig_ready && !skid_write) begin
      skid[0] <= ig_data;
    end
    if (ig_ready && skid_write) begin
      skid[1] <= ig_data;
    end
  end

  assign skid_count_next = skid_count + 2'(accept) - 2'(pop);

  // Decoder state
  logic [5:0]  beats_left;
  logic        forward;
  logic [1:0]  packet_part;
  logic        packet_pair;
  logic        open_wait;
  logic        open_wait_next;
  logic [4:0]  discard;

  // Outstanding fetch requests
  request_t            request [REQUESTS];
  logic [3:0]          request_write;
  logic [3:0]          request_read;
  logic [4:0]          request_count;
  request_t            oldest;
  logic                request_pop;

  assign oldest = request[request_read];

  for (genvar i = 0; i < REQUESTS; i++) begin : g_request
    logic request_clk;

    cqp_clock_gate u_gate (
      .clk(clk),
      .enable(fr_valid && request_write == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    request_t data;

    always_ff @(posedge request_clk) begin
      data.pair <= fr_pair;
      data.id1 <= fr_id1;
      data.id0 <= fr_id0;
    end

    assign request[i] = data;
  end

  // Beat decode
  logic [3:0] beat_type;
  logic       in_packet;
  logic       waiting;
  logic       first_pair;
  logic       first_write;
  logic       first_command;
  logic       first_unknown;
  logic       answer;
  logic       mismatch;

  assign beat_type = head_type[7:4];
  assign in_packet = beats_left != '0;
  assign waiting = open_wait || (command_valid && !command_close);
  assign pop = head_valid && !waiting;

  assign first_pair = pop && !in_packet && beat_type == BEAT_PAIR;
  assign first_write = pop && !in_packet && beat_type == BEAT_WRITE;
  assign first_command = pop && !in_packet && (beat_type == BEAT_OPEN || beat_type == BEAT_CLOSE);
  assign first_unknown = pop && !in_packet && !first_pair && !first_write && !first_command;
  assign answer = first_pair && discard == '0 && request_count != '0;
  assign request_pop = answer;
  assign mismatch = head_type[2:0] != oldest.pair || head[31:16] != oldest.id1 || head[15:0] != oldest.id0;

  assign open_wait_next = (open_wait && open_busy) || (command_valid && !command_close && command_accept);

  // Counts are worked out from registers for each outcome, so that the beat decode only picks
  // one. At a cut every outstanding request joins the discard count, and a pair packet that
  // starts in the same cycle takes one off, either as a discard or as an answer.
  logic [4:0] discard_less;
  logic [4:0] cut_discard;
  logic [4:0] cut_discard_less;
  logic [4:0] request_more;
  logic [4:0] request_less;

  assign discard_less = discard - 5'd1;
  assign cut_discard = discard + request_count;
  assign cut_discard_less = cut_discard - 5'd1;
  assign request_more = request_count + 5'd1;
  assign request_less = request_count - 5'd1;

  // Answers owed
  // The flag is a cycle late, which is safe because only a placed set raises the count, and
  // the engine looks at the flag only once its last set's requests have been counted.
  logic [5:0] owed;

  assign owed = 6'(discard) + 6'(request_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_room <= 1'b0;
    end else begin
      owed_room <= owed <= 6'(REQUESTS - SET_REQUESTS);
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  owed_within_manager: assert property (@(posedge clk) disable iff (!rst_n)
    owed <= 6'(REQUESTS));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ig_ready <= 1'b0;
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_read_type <= 1'b0;
      beats_left <= '0;
      forward <= 1'b0;
      open_wait <= 1'b0;
      discard <= '0;
      request_write <= '0;
      request_read <= '0;
      request_count <= '0;
      command_valid <= 1'b0;
      config_write <= 1'b0;
      beat_valid <= '0;
      st_proto_err <= 1'b0;
    end else begin
      // Ready for one more beat only if it still fits after this cycle
      ig_ready <= skid_count_next != 2'd2 && !open_wait_next;
      skid_count <= skid_count_next;
      if (accept) begin
        skid_write <= !skid_write;
      end
      if (pop) begin
        skid_read <= !skid_read;
        skid_read_type <= !skid_read_type;
      end

      // Packets
      if (pop && in_packet) begin
        beats_left <= beats_left - 6'd1;
      end
      if (first_pair) begin
        beats_left <= 6'(WORDS_PER_CQ);
        forward <= answer;
      end
      if (cut) begin
        forward <= 1'b0;
      end

      beat_valid <= '0;
      if (pop && !halt && ((in_packet && forward) || answer)) begin
        beat_valid[answer ? oldest.pair[2:1] : packet_part] <= 1'b1;
      end

      // Requests and the discard count
      if (fr_valid) begin
        request_write <= request_write + 4'd1;
      end
      if (request_pop) begin
        request_read <= request_read + 4'd1;
      end
      if (fr_valid && !request_pop) begin
        request_count <= request_more;
      end else if (!fr_valid && request_pop) begin
        request_count <= request_less;
      end
      if (first_pair && discard != '0) begin
        discard <= discard_less;
      end
      if (cut) begin
        if (first_pair && (discard != '0 || request_count != '0)) begin
          discard <= cut_discard_less;
        end else begin
          discard <= cut_discard;
        end
        request_read <= request_write;
        request_count <= '0;
      end

      // Configuration writes and slot commands
      config_write <= first_write;
      if (command_valid && command_accept) begin
        command_valid <= 1'b0;
      end
      if (first_command) begin
        command_valid <= 1'b1;
      end
      open_wait <= open_wait_next;

      // Format errors. A clear of the flag by the clear register gives way to a format
      // error taken at the same edge.
      if (config_clear) begin
        st_proto_err <= 1'b0;
      end
      if ((first_pair && discard == '0 && (request_count == '0 || mismatch)) || first_unknown
          || config_error || (command_valid && command_accept && command_error)) begin
        st_proto_err <= 1'b1;
      end
    end
  end

  // Packet steering, reset so that the beat ports are known before the first answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_part <= '0;
      packet_pair <= 1'b0;
      beat_pair <= 1'b0;
    end else begin
      if (answer) begin
        packet_part <= oldest.pair[2:1];
        packet_pair <= oldest.pair[0];
      end
      beat_pair <= answer ? oldest.pair[0] : packet_pair;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= !in_packet;
    beat_data <= head;
    config_address <= head[55:48];
    config_value <= head[7:0];
    if (first_command) begin
      command_close <= beat_type == BEAT_CLOSE;
      command_slot <= head[58:56];
    end
  end

endmodule
