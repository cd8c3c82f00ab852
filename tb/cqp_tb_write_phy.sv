`timescale 1ns/1ps
// Write PHY and tape: captures every channel's symbols, checks each frame and stores it
module cqp_tb_write_phy
  import cqp_pkg::*;
  import cqp_tb_pkg::*;
(
  input  logic         wclk,
  input  logic         rst_n,
  input  logic         write_stop,
  input  logic [143:0] ws_sym
);

  int position [CHANNELS];
  bit in_frame [CHANNELS];
  bit after_frame [CHANNELS];
  logic [63:0] header [CHANNELS];
  int payload_errors [CHANNELS];
  int frames_checked;
  int filler_sets;
  int counted_sets;
  bit unknown_reported;
  bit reset_released;
  bit reset_fell;

  // Restart timing
  real stop_rise_ns;
  real stop_fall_ns;
  bit restart_watch;
  int restart_edges;
  bit restart_strict;
  bit stop_seen;
  bit stop_handled;
  bit reset_low_seen;

  // Throughput window
  bit measure_request;
  int measure_sets;
  bit measuring;
  bit measure_done;
  int measure_edges;
  int measure_sets_seen;
  longint measure_symbols;
  int write_permille;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      in_frame[c] = 1'b0;
      after_frame[c] = 1'b0;
      position[c] = 0;
    end
    write_position = 0;
  end

  // Stop and reset edges, seen asynchronously
  always @(posedge write_stop) begin
    stop_rise_ns = $realtime;
    stop_seen = 1'b1;
  end

  always @(negedge write_stop) begin
    stop_fall_ns = $realtime;
    restart_watch = 1'b1;
    restart_edges = 0;
    restart_strict = stop_fall_ns - stop_rise_ns >= 50.0 * core_period_ns;
  end

  always @(negedge rst_n) begin
    reset_low_seen = 1'b1;
    reset_fell = 1'b1;
  end

  // Symbols are judged for unknown bits only once a reset has acted
  always @(posedge rst_n) begin
    reset_released = reset_released || reset_fell;
    if (!write_stop) begin
      restart_watch = 1'b1;
      restart_edges = 0;
      restart_strict = 1'b1;
    end
  end

  function automatic logic [8:0] channel_symbol(int c);
    return ws_sym[9*c +: 9];
  endfunction

  function automatic bit uncounted(logic [63:0] h);
    return h[31:0] == '0 && h[47:40] == '0;
  endfunction

  // Frames cut by a stop or reset go to the tape as they are
  function automatic void cut_frames();
    logic [63:0] frames [CHANNELS];
    bit seen [CHANNELS];
    bit any;
    bit counted;
    any = 1'b0;
    counted = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      tape_frame_t f;
      seen[c] = in_frame[c] && position[c] >= 12;
      frames[c] = header[c];
      if (seen[c]) begin
        any = 1'b1;
        if (!uncounted(header[c])) begin
          counted = 1'b1;
        end
      end
      if (in_frame[c] && rst_n && !reset_low_seen) begin
        f.header = header[c];
        f.length = 8'(position[c]);
        f.counted = 1'b0;
        tape[c].push_back(f);
      end
      in_frame[c] = 1'b0;
      after_frame[c] = 1'b0;
    end
    if (!counted) begin
      for (int c = 0; c < CHANNELS; c++) begin
        seen[c] = 1'b0;
      end
    end
    if (rst_n && !reset_low_seen) begin
      model_set_cut(frames, seen);
    end
    if (any && counted) begin
      bench_note($sformatf("set %0d cut at symbol %0d", header_set(frames[0]), position[0]));
    end
    write_position = 0;
  endfunction

  always @(posedge wclk) begin
    logic [8:0] symbol;
    bit stopped;
    bit complete;
    stopped = write_stop || !rst_n || stop_seen || reset_low_seen;

    // Restart
    if (restart_watch) begin
      restart_edges++;
    end

    if (stopped) begin
      if (!stop_handled) begin
        stop_handled = 1'b1;
        cut_frames();
      end
      for (int c = 0; c < CHANNELS; c++) begin
        after_frame[c] = 1'b0;
        if ((write_stop || !rst_n) && channel_symbol(c) != '0) begin
          bench_fail($sformatf("ch %0d: symbol %03h while the write domain is in reset", c, channel_symbol(c)));
        end
      end
      stop_seen = write_stop;
      reset_low_seen = !rst_n;
      measuring = 1'b0;
      measure_request = measure_request || measuring;
    end else begin
      stop_handled = 1'b0;
      complete = 1'b1;
      if (reset_released && $isunknown(ws_sym) && !unknown_reported) begin
        bench_fail($sformatf("ws_sym has unknown bits: %036h", ws_sym));
        unknown_reported = 1'b1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        symbol = channel_symbol(c);
        if (!in_frame[c]) begin
          if (symbol == {1'b1, SYNC_BYTE0}) begin
            in_frame[c] = 1'b1;
            position[c] = 1;
            header[c] = '0;
            payload_errors[c] = 0;
            if (c == 0 && restart_watch) begin
              restart_watch = 1'b0;
              check_restart();
            end
          end else if (after_frame[c]) begin
            bench_fail($sformatf("ch %0d: symbol %03h between frames, expected a sync mark", c, symbol));
            after_frame[c] = 1'b0;
          end else if (symbol != '0) begin
            bench_fail($sformatf("ch %0d: symbol %03h outside a frame", c, symbol));
          end
          complete = 1'b0;
          continue;
        end
        case (position[c])
          1: if (symbol != {1'b1, SYNC_BYTE1}) bench_fail($sformatf("ch %0d: sync byte 1 is %03h", c, symbol));
          2: if (symbol != {1'b1, SYNC_BYTE2}) bench_fail($sformatf("ch %0d: sync byte 2 is %03h", c, symbol));
          3: if (symbol != {1'b1, SYNC_BYTE3}) bench_fail($sformatf("ch %0d: sync byte 3 is %03h", c, symbol));
          default: begin
            if (symbol[8]) begin
              bench_fail($sformatf("ch %0d: control symbol %03h at position %0d", c, symbol, position[c]));
            end
            if (position[c] < 12) begin
              header[c][8*(position[c]-4) +: 8] = symbol[7:0];
              if (position[c] == 11) begin
                check_header(c);
              end
            end else begin
              logic [7:0] expected;
              int j;
              j = position[c] - 12;
              expected = scramble_mask[j];
              if (header_full(header[c])) begin
                expected = expected ^ payload_byte(header_id(header[c]), j);
              end
              if (symbol[7:0] != expected) begin
                if (payload_errors[c] == 0) begin
                  bench_fail($sformatf("ch %0d set %0d CQ %s: payload byte %0d is %02h, expected %02h",
                                       c, header_set(header[c]), id_text(header_id(header[c])), j,
                                       symbol[7:0], expected));
                end
                payload_errors[c]++;
              end
            end
          end
        endcase
        position[c]++;
        if (position[c] < SET_CYCLES) begin
          complete = 1'b0;
        end
      end
      write_position = position[0];
      for (int c = 1; c < CHANNELS; c++) begin
        if (in_frame[c] != in_frame[0] || in_frame[c] && position[c] != position[0]) begin
          bench_fail($sformatf("ch %0d out of step with ch 0", c));
          in_frame[c] = in_frame[0];
          position[c] = position[0];
        end
      end
      if (complete) begin
        finish_set();
      end
      if (measuring) begin
        measure_edges++;
      end
    end
  end

  function automatic void check_header(int c);
    logic [63:0] h;
    h = header[c];
    if (!header_crc_ok(h)) begin
      bench_fail($sformatf("ch %0d: header CRC wrong (%016h)", c, h));
    end
    if (header_channel(h) != channel_field(c) || h[39:36] != '0 || h[47:40] != '0) begin
      bench_fail($sformatf("ch %0d: H4 is %02h and H5 %02h, expected H4 %02h and H5 00", c, h[39:32],
                           h[47:40], channel_field(c)));
    end
    if (!header_full(h) && header_id(h) != '0) begin
      bench_fail($sformatf("ch %0d: filler frame with identity %s", c, id_text(header_id(h))));
    end
    if (uncounted(h) == 1'b0 && c > 0 && uncounted(header[0])) begin
      bench_fail($sformatf("ch %0d: counted frame in an uncounted set", c));
    end
    if (c > 0 && !uncounted(h) && (header_set(h) != header_set(header[0])
        || header_session(h) != header_session(header[0]))) begin
      bench_fail($sformatf("ch %0d: set %0d session %0d, ch 0 has set %0d session %0d", c,
                           header_set(h), header_session(h), header_set(header[0]),
                           header_session(header[0])));
    end
  endfunction

  function automatic void finish_set();
    bit counted;
    counted = !uncounted(header[0]);
    for (int c = 0; c < CHANNELS; c++) begin
      tape_frame_t f;
      f.header = header[c];
      f.length = 8'(SET_CYCLES);
      f.counted = counted;
      tape[c].push_back(f);
      in_frame[c] = 1'b0;
      after_frame[c] = 1'b1;
    end
    write_position = 0;
    frames_checked += CHANNELS;
    if (counted) begin
      counted_sets++;
      model_set_written(header);
    end else begin
      filler_sets++;
    end
    if (measuring) begin
      measure_sets_seen++;
      if (counted) begin
        measure_symbols += CHANNELS * SET_CYCLES;
      end
      if (measure_sets_seen == measure_sets) begin
        measuring = 1'b0;
        measure_done = 1'b1;
        write_permille = int'((measure_symbols * 1000) / (longint'(CHANNELS) * measure_edges));
      end
    end
    if (measure_request && !measure_done) begin
      measure_request = 1'b0;
      measuring = 1'b1;
      measure_edges = -1;
      measure_sets_seen = 0;
      measure_symbols = 0;
    end
  endfunction

  // The first sync mark after a stop or reset, counted in launching edges
  function automatic void check_restart();
    int launched;
    real earliest;
    launched = restart_edges - 1;
    if (restart_strict) begin
      if (launched > 16) begin
        bench_fail($sformatf("first sync mark %0d wclk cycles after the write domain's release", launched));
      end
    end else begin
      earliest = stop_rise_ns + 23.0 * core_period_ns;
      if (earliest < stop_fall_ns) begin
        earliest = stop_fall_ns;
      end
      if ($realtime - earliest > 17.0 * wclk_period_ns) begin
        bench_fail($sformatf("first sync mark %0.1f ns after a short stop's flush", $realtime - earliest));
      end
    end
    bench_note($sformatf("write domain back: first sync mark %0d wclk cycles after release", launched));
  endfunction

endmodule
