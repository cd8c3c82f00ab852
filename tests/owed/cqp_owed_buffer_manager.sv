`timescale 1ns/1ps
// Buffer manager that answers each fetch request a set number of core cycles after it
module cqp_owed_buffer_manager
  import cqp_pkg::*;
  import cqp_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  output logic        ig_valid,
  output logic [63:0] ig_data,
  input  logic        ig_ready,
  input  logic        fr_valid,
  input  logic [2:0]  fr_pair,
  input  logic [1:0]  fr_full,
  input  logic [15:0] fr_id0,
  input  logic [15:0] fr_id1,
  input  logic        dr_valid,
  input  logic [2:0]  dr_slot,
  input  logic [3:0]  dr_gen,
  input  logic        st_err_valid,
  input  logic [15:0] st_err_id
);

  typedef struct {
    logic [2:0] pair;
    logic [1:0] full;
    logic [15:0] id0;
    logic [15:0] id1;
    longint due;
  } request_t;

  // Core cycles from the edge that takes a request to the edge that takes its first beat
  int answer_delay = 2;

  request_t requests [$];
  request_t answer;
  bit answering;
  int next_index;
  bit presented;
  bit presented_answer;
  int presented_index;
  logic [63:0] presented_data;
  longint cycle;
  int reopen_wait [SLOTS];

  // Figures
  longint beats_accepted;
  int requests_taken;
  int answers_started;
  int ready_low_run;
  int ready_low_longest;

  function automatic logic [63:0] answer_beat(int index);
    logic [63:0] beat;
    beat = '0;
    if (index == 0) begin
      beat[63:60] = BEAT_PAIR;
      beat[58:56] = answer.pair;
      beat[31:16] = answer.id1;
      beat[15:0] = answer.id0;
    end else begin
      beat[31:0] = answer.full[0] ? payload_word(answer.id0, index - 1) : 32'hDEAD_0000 | 32'(index);
      beat[63:32] = answer.full[1] ? payload_word(answer.id1, index - 1) : 32'hBEEF_0000 | 32'(index);
    end
    return beat;
  endfunction

  function automatic logic [63:0] slot_command(logic [3:0] kind, int slot);
    logic [63:0] beat;
    beat = '0;
    beat[63:60] = kind;
    beat[58:56] = 3'(slot);
    return beat;
  endfunction

  initial begin
    ig_valid = 1'b0;
    ig_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      reopen_wait[s] = 0;
    end
  end

  bit reset_acted;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted = 1'b1;
      requests.delete();
      answering = 1'b0;
      presented = 1'b0;
      ready_low_run = 0;
      ig_valid <= 1'b0;
      ig_data <= '0;
    end else if (reset_acted) begin
      cycle++;

      // Requests
      if (fr_valid) begin
        request_t r;
        r.pair = fr_pair;
        r.full = fr_full;
        r.id0 = fr_id0;
        r.id1 = fr_id1;
        r.due = cycle + longint'(answer_delay);
        requests_taken++;
        if (fr_full == 2'b00) begin
          bench_fail($sformatf("fetch request for pair %0d with both halves empty", fr_pair));
        end
        if (!fr_full[0] && fr_id0 != '0 || !fr_full[1] && fr_id1 != '0) begin
          bench_fail($sformatf("fetch request for pair %0d names an identity in an empty half", fr_pair));
        end
        requests.push_back(r);
      end

      // Ready is low only in reset, one cycle after it, and while an open clears
      if (!ig_ready) begin
        ready_low_run++;
        if (ready_low_run > ready_low_longest) begin
          ready_low_longest = ready_low_run;
        end
        if (ready_low_run == 40) begin
          bench_fail("ig_ready low for 40 cycles outside reset");
        end
      end else begin
        ready_low_run = 0;
      end

      // Accepted beat
      if (presented && ig_ready) begin
        beats_accepted++;
        if (presented_answer) begin
          if (presented_index == 32) begin
            answering = 1'b0;
          end
        end else begin
          model_config_beat(presented_data);
          void'(command_queue.pop_front());
        end
        presented = 1'b0;
      end

      // Next beat. A command waits for the end of a pair packet, and an answer is presented
      // one cycle ahead of the edge that is due to take it.
      if (!presented) begin
        if (answering) begin
          presented = 1'b1;
          presented_answer = 1'b1;
          presented_index = next_index;
          presented_data = answer_beat(next_index);
          next_index++;
        end else if (command_queue.size() > 0) begin
          presented = 1'b1;
          presented_answer = 1'b0;
          presented_data = command_queue[0];
        end else if (requests.size() > 0 && requests[0].due <= cycle + 1) begin
          answer = requests.pop_front();
          answers_started++;
          answering = 1'b1;
          presented = 1'b1;
          presented_answer = 1'b1;
          presented_index = 0;
          presented_data = answer_beat(0);
          next_index = 1;
        end
      end
      ig_valid <= presented;
      ig_data <= presented ? presented_data : 64'h0;

      // Releases and write errors
      if (dr_valid) begin
        model_release(int'(dr_slot), int'(dr_gen));
        if (auto_reopen) begin
          reopen_wait[dr_slot] = rand_range(1, 60);
        end
      end
      if (st_err_valid) begin
        model_write_error(st_err_id);
        if (close_on_error) begin
          command_queue.push_back(slot_command(BEAT_CLOSE, int'(st_err_id[15:13])));
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (reopen_wait[s] > 0) begin
          reopen_wait[s]--;
          if (reopen_wait[s] == 0 && open_allowed) begin
            command_queue.push_back(slot_command(BEAT_OPEN, s));
          end
        end
      end
    end
  end

endmodule
