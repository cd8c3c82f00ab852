// Frame sequencer of one write channel
//
// The edge that samples frame_start launches sync symbol 0, and every later edge launches
// the next of the 140 symbols. A counted set reads its descriptor from the FIFO in that same
// edge, and each payload word two edges before its first byte is due. The header CRC is built
// one byte a cycle as the header goes out. Uncounted sets and empty slots give filler frames.
module cqp_formatter
  import cqp_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        wclk,
  input  logic        wclk_rst_n,
  input  logic        frame_start,
  input  logic        frame_counted,
  output logic        fifo_read_en,
  output logic        fifo_take,
  input  logic [31:0] fifo_read_data,
  output logic [8:0]  ws_sym
);

  logic        active;
  logic [7:0]  symbol;
  logic [7:0]  next_symbol;
  logic        counted;
  logic        desc_full;
  logic        full;
  logic [31:0] word;
  desc_t       desc;
  desc_t       read_desc;
  logic [15:0] crc;
  logic [6:0]  scrambler;
  logic [7:0]  header_byte;
  logic [7:0]  payload_byte;
  logic [7:0]  keystream;
  logic [6:0]  scrambler_next;
  logic        in_header;
  logic        in_payload;
  logic        payload_read;
  logic        payload_load;

  // Eight steps of the randomizer, most significant bit first
  function automatic logic [14:0] scramble_byte(input logic [6:0] state);
    logic [6:0] s;
    logic [7:0] key;
    logic       bit_out;
    s = state;
    for (int i = 7; i >= 0; i--) begin
      bit_out = s[6] ^ s[5];
      key[i] = bit_out;
      s = {s[5:0], bit_out};
    end
    return {key, s};
  endfunction

  assign next_symbol = symbol + 8'd1;
  assign in_header = active && next_symbol >= 8'd4 && next_symbol <= 8'd9;
  assign in_payload = active && next_symbol >= 8'd12;
  assign {keystream, scrambler_next} = scramble_byte(scrambler);

  // FIFO reads
  assign fifo_take = frame_start && frame_counted;
  assign payload_read = active && full && symbol >= 8'd9 && symbol <= 8'd133 && symbol[1:0] == 2'd1;
  assign payload_load = active && full && symbol >= 8'd10 && symbol <= 8'd134 && symbol[1:0] == 2'd2;
  assign fifo_read_en = fifo_take || payload_read;

  // Header fields are zero in an uncounted set, and the identity is zero in an empty slot
  assign desc = word;
  assign read_desc = fifo_read_data;
  assign full = counted && desc_full;

  always_comb begin
    case (next_symbol[2:0])
      3'd4: header_byte = counted ? desc.set[7:0] : 8'h00;
      3'd5: header_byte = counted ? {desc.session, desc.full, desc.attempt, desc.set[9:8]} : 8'h00;
      3'd6: header_byte = full ? desc.id[7:0] : 8'h00;
      3'd7: header_byte = full ? desc.id[15:8] : 8'h00;
      3'd0: header_byte = 8'(CHANNEL);
      default: header_byte = 8'h00;
    endcase
  end

  always_comb begin
    case (next_symbol[1:0])
      2'd0: payload_byte = word[7:0];
      2'd1: payload_byte = word[15:8];
      2'd2: payload_byte = word[23:16];
      default: payload_byte = word[31:24];
    endcase
    if (!full) begin
      payload_byte = 8'h00;
    end
  end

  // Sequence and output flop
  always_ff @(posedge wclk or negedge wclk_rst_n) begin
    if (!wclk_rst_n) begin
      active <= 1'b0;
      symbol <= '0;
      counted <= 1'b0;
      ws_sym <= '0;
    end else if (frame_start) begin
      active <= 1'b1;
      symbol <= '0;
      counted <= frame_counted;
      ws_sym <= {1'b1, SYNC_BYTE0};
    end else if (active) begin
      symbol <= next_symbol;
      active <= next_symbol != 8'd139;
      if (next_symbol == 8'd1) begin
        ws_sym <= {1'b1, SYNC_BYTE1};
      end else if (next_symbol == 8'd2) begin
        ws_sym <= {1'b1, SYNC_BYTE2};
      end else if (next_symbol == 8'd3) begin
        ws_sym <= {1'b1, SYNC_BYTE3};
      end else if (in_header) begin
        ws_sym <= {1'b0, header_byte};
      end else if (next_symbol == 8'd10) begin
        ws_sym <= {1'b0, crc[15:8]};
      end else if (next_symbol == 8'd11) begin
        ws_sym <= {1'b0, crc[7:0]};
      end else begin
        ws_sym <= {1'b0, payload_byte ^ keystream};
      end
    end else begin
      ws_sym <= '0;
    end
  end

  // An uncounted set reads nothing, so the macro output is not a descriptor then and its
  // full bit must not reach the read enable
  always_ff @(posedge wclk or negedge wclk_rst_n) begin
    if (!wclk_rst_n) begin
      desc_full <= 1'b0;
    end else if (active && symbol == 8'd0) begin
      desc_full <= counted && read_desc.full;
    end
  end

  // Descriptor and payload words, straight from the macro
  always_ff @(posedge wclk) begin
    if (active && symbol == 8'd0) begin
      word <= read_desc;
    end else if (payload_load) begin
      word <= fifo_read_data;
    end
  end

  // Header CRC and randomizer
  always_ff @(posedge wclk) begin
    if (frame_start) begin
      crc <= CRC_INIT;
      scrambler <= SCRAMBLE_SEED;
    end else begin
      if (in_header) begin
        crc <= crc16_byte(crc, header_byte);
      end
      if (in_payload) begin
        scrambler <= scrambler_next;
      end
    end
  end

endmodule
