// Read-back check of one channel
//
// A control symbol starts a frame, the next eight data symbols are the header and the
// CRC runs over all eight, so a good header leaves a zero remainder. Payload bytes are
// skipped, and the fourth status symbol closes the frame with the largest C1 count. A
// frame whose CRC, full bit and channel field are right is held until the result FIFO
// takes it. A status symbol inside the header drops the frame.
module cqp_verify
  import cqp_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        rclk,
  input  logic        rclk_rst_n,
  input  logic        scan_en,
  input  logic [10:0] rb_sym,
  output logic        result_valid,
  output result_t     result,
  input  logic        result_take
);

  typedef enum logic [2:0] {
    SEARCH,
    SYNC,
    HEADER,
    PAYLOAD,
    STATUS
  } state_t;

  state_t      state;
  logic [2:0]  count;
  logic        symbol_valid;
  logic        symbol_control;
  logic        symbol_status;
  logic [7:0]  symbol_byte;
  logic        data_symbol;
  logic        status_symbol;
  logic        header_byte;
  logic [15:0] crc;
  logic [SET_BITS-1:0] set;
  logic [SESSION_BITS-1:0] session;
  logic        full;
  cq_id_t      id;
  logic [3:0]  channel;
  logic [C1_BITS-1:0] c1_max;
  logic [C1_BITS-1:0] c1_next;
  logic        frame_done;
  logic        frame_good;
  logic        result_clk;
  logic [SESSION_BITS-1:0] held_session;
  logic [SET_BITS-1:0] held_set;
  cq_id_t      held_id;
  logic [C1_BITS-1:0] held_c1_max;

  // Input capture
  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      symbol_valid <= 1'b0;
      symbol_control <= 1'b0;
      symbol_status <= 1'b0;
    end else begin
      symbol_valid <= rb_sym[10];
      symbol_control <= rb_sym[9];
      symbol_status <= rb_sym[8];
    end
  end

  always_ff @(posedge rclk) begin
    symbol_byte <= rb_sym[7:0];
  end

  assign data_symbol = symbol_valid && !symbol_control && !symbol_status;
  assign status_symbol = symbol_valid && !symbol_control && symbol_status;
  assign header_byte = data_symbol && (state == SYNC || state == HEADER);
  assign c1_next = (state == PAYLOAD || symbol_byte > c1_max) ? symbol_byte : c1_max;
  assign frame_done = status_symbol && state == STATUS && count == 3'd3;
  assign frame_good = crc == 16'h0000 && full && channel == 4'(CHANNEL);

  // Frame search
  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      state <= SEARCH;
      count <= '0;
    end else if (symbol_valid && symbol_control) begin
      state <= SYNC;
      count <= '0;
    end else begin
      case (state)
        SYNC: begin
          if (status_symbol) begin
            state <= SEARCH;
          end else if (data_symbol) begin
            state <= HEADER;
            count <= 3'd1;
          end
        end
        HEADER: begin
          if (status_symbol) begin
            state <= SEARCH;
          end else if (data_symbol) begin
            count <= count + 3'd1;
            if (count == 3'd7) begin
              state <= PAYLOAD;
            end
          end
        end
        PAYLOAD: begin
          if (status_symbol) begin
            state <= STATUS;
            count <= 3'd1;
          end
        end
        STATUS: begin
          if (status_symbol) begin
            count <= count + 3'd1;
            if (count == 3'd3) begin
              state <= SEARCH;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Header capture and CRC
  always_ff @(posedge rclk) begin
    if (symbol_valid && symbol_control) begin
      crc <= CRC_INIT;
    end else if (header_byte) begin
      crc <= crc16_byte(crc, symbol_byte);
    end

    if (header_byte) begin
      case (state == SYNC ? 3'd0 : count)
        3'd0: set[7:0] <= symbol_byte;
        3'd1: begin
          session <= symbol_byte[7:5];
          full <= symbol_byte[4];
          set[9:8] <= symbol_byte[1:0];
        end
        3'd2: id[7:0] <= symbol_byte;
        3'd3: id[15:8] <= symbol_byte;
        3'd4: channel <= symbol_byte[3:0];
        default: begin
        end
      endcase
    end

    if (status_symbol && (state == PAYLOAD || state == STATUS)) begin
      c1_max <= c1_next;
    end
  end

  // Result holding register
  cqp_clock_gate u_result_gate (
    .clk(rclk),
    .enable(frame_done && frame_good),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    held_session <= session;
    held_set <= set;
    held_id <= id;
    held_c1_max <= c1_next;
  end

  assign result = '{channel: 2'(CHANNEL), session: held_session, set: held_set, id: held_id, c1_max: held_c1_max};

  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      result_valid <= 1'b0;
    end else if (frame_done && frame_good) begin
      result_valid <= 1'b1;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

endmodule
