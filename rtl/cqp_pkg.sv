// Shared sizes, formats and codes of the CQ rewrite placement unit
package cqp_pkg;

  // Sizing
  localparam int LOG_DEPTH = 14;
  localparam int CHANNELS = 16;
  localparam int PARTS = 4;
  localparam int PART_CHANNELS = 4;
  localparam int SLOTS = 8;
  localparam int CQS_PER_SET = 512;
  localparam int WORDS_PER_CQ = 32;
  localparam int SET_CYCLES = 140;
  localparam int RESULT_DEPTH = 8;
  localparam int WINDOW = 16;
  localparam int QUEUE_ENTRIES = 256;

  // Field widths
  localparam int SET_BITS = 10;
  localparam int ID_BITS = 16;
  localparam int SESSION_BITS = 3;
  localparam int C1_BITS = 8;

  // Scan chains: four on core_clk, one on wclk, one on rclk in a partition
  localparam int PART_CHAINS = 6;
  localparam int TOP_CHAINS = 3;
  localparam int ALL_CHAINS = TOP_CHAINS + PARTS * PART_CHAINS;

  // Ingress beat types, bits 63:60 of a first beat
  localparam logic [3:0] BEAT_PAIR = 4'h1;
  localparam logic [3:0] BEAT_WRITE = 4'h2;
  localparam logic [3:0] BEAT_OPEN = 4'h3;
  localparam logic [3:0] BEAT_CLOSE = 4'h4;

  // Configuration register addresses
  localparam logic [7:0] REG_OFFSET = 8'h01;
  localparam logic [7:0] REG_DISTANCE = 8'h02;
  localparam logic [7:0] REG_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_SESSION = 8'h04;

  // Reset values of the configuration
  localparam logic [3:0] OFFSET_RESET = 4'd4;
  localparam logic [5:0] DISTANCE_RESET = 6'd4;
  localparam logic [7:0] THRESHOLD_RESET = 8'd8;

  // Frame format
  localparam logic [7:0] SYNC_BYTE0 = 8'h1C;
  localparam logic [7:0] SYNC_BYTE1 = 8'h3C;
  localparam logic [7:0] SYNC_BYTE2 = 8'h5C;
  localparam logic [7:0] SYNC_BYTE3 = 8'h7C;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [6:0] SCRAMBLE_SEED = 7'h7F;

  // CQ identity: slot, generation, index
  typedef struct packed {
    logic [2:0] slot;
    logic [3:0] gen;
    logic [8:0] index;
  } cq_id_t;

  // Descriptor word, word 0 of every slot in a write FIFO
  typedef struct packed {
    logic [SESSION_BITS-1:0] session;
    logic full;
    logic [1:0] attempt;
    logic [SET_BITS-1:0] set;
    cq_id_t id;
  } desc_t;

  // Rewrite queue entry
  typedef struct packed {
    logic [SET_BITS-1:0] ready_set;
    logic [3:0] target;
    logic [1:0] attempt;
    cq_id_t id;
  } rewrite_t;

  // Read-back result, as it crosses from rclk to core_clk
  typedef struct packed {
    logic [1:0] channel;
    logic [SESSION_BITS-1:0] session;
    logic [SET_BITS-1:0] set;
    cq_id_t id;
    logic [C1_BITS-1:0] c1_max;
  } result_t;

  // Log entry
  typedef struct packed {
    logic [SET_BITS-1:0] set;
    logic [1:0] attempt;
    cq_id_t id;
  } log_t;

  // Fail leaving a partition
  typedef struct packed {
    logic [1:0] channel;
    logic [SET_BITS-1:0] set;
    logic [1:0] attempt;
    cq_id_t id;
  } fail_t;

  // Set number order over the wrap: true when a is later than b
  function automatic logic set_after(input logic [SET_BITS-1:0] a, input logic [SET_BITS-1:0] b);
    logic [SET_BITS-1:0] diff;
    diff = a - b;
    return (diff != '0) && !diff[SET_BITS-1];
  endfunction

  // CRC-16, polynomial 0x1021, one byte, most significant bit first
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      if (c[15] ^ data[i]) begin
        c = {c[14:0], 1'b0} ^ 16'h1021;
      end else begin
        c = {c[14:0], 1'b0};
      end
    end
    return c;
  endfunction

endpackage
