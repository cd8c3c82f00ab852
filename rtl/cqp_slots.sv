// Data-set slots: state, generation, counts, fetch order and release
//
// A slot is free, opening (its bitmap words being cleared), open or closed. New CQs come from
// the oldest open slot that still has CQs to fetch, found through an age matrix, and only that
// slot has a fetch index. Every placed new CQ counts as outstanding until it verifies, fails
// for the third time or is dropped. A closed slot becomes free once nothing is outstanding, and
// an open that arrived meanwhile is carried out then. One open at a time clears its words.
module cqp_slots
  import cqp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  command_valid,
  input  logic                  command_close,
  input  logic [2:0]            command_slot,
  output logic                  command_accept,
  output logic                  command_error,
  output logic                  open_busy,

  output logic                  candidate_valid,
  output cq_id_t                candidate_id,
  input  logic                  take_new,

  output logic                  clear_request,
  output logic [2:0]            clear_slot,
  input  logic                  clear_done,

  input  logic                  event_valid,
  input  logic [2:0]            event_slot,
  input  logic [2:0]            event_matched,
  input  logic [2:0]            event_set_bits,
  input  logic                  resolve_valid,
  input  logic [2:0]            resolve_slot,
  input  logic                  queue_drop_valid,
  input  logic [2:0]            queue_drop_slot,
  input  logic                  resend_drop_valid,
  input  logic [2:0]            resend_drop_slot,

  output logic [SLOTS-1:0]      slot_open,
  output logic [SLOTS-1:0][3:0] slot_gen,

  output logic                  dr_valid,
  output logic [2:0]            dr_slot,
  output logic [3:0]            dr_gen
);

  logic [SLOTS-1:0]       opening;
  logic [SLOTS-1:0]       closed;
  logic [SLOTS-1:0]       pending;
  logic [SLOTS-1:0]       fetchable;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [9:0]             verified [SLOTS];
  logic [9:0]             outstanding [SLOTS];
  logic [8:0]             head_index;

  // Oldest fetchable slot
  logic [SLOTS-1:0] head;
  logic [2:0]       head_slot;

  always_comb begin
    head_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head[s] = fetchable[s];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s && fetchable[j] && !older[s][j]) begin
          head[s] = 1'b0;
        end
      end
      if (head[s]) begin
        head_slot = head_slot | 3'(s);
      end
    end
  end

  assign candidate_valid = head != '0;
  assign candidate_id.slot = head_slot;
  assign candidate_id.gen = slot_gen[head_slot];
  assign candidate_id.index = head_index;

  // Commands
  logic command_open;
  logic open_free;
  logic open_start;
  logic pending_start;
  logic [2:0] pending_slot;
  logic pending_found;
  logic [SLOTS-1:0] free_now;
  logic [2:0] open_slot;
  logic [2:0] start_slot;
  logic       starting;

  assign command_open = command_valid && !command_close;
  assign open_free = !slot_open[command_slot] && !opening[command_slot] && !closed[command_slot];
  assign command_accept = command_valid && (command_close || !open_free || !open_busy);
  assign command_error = command_open && (slot_open[command_slot] || opening[command_slot]);
  assign open_start = command_open && open_free && !open_busy;

  // A closed slot with an open waiting starts its open once nothing is outstanding
  always_comb begin
    pending_found = 1'b0;
    pending_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (!pending_found && pending[s] && free_now[s]) begin
        pending_found = 1'b1;
        pending_slot = 3'(s);
      end
    end
  end

  // The waiting open is found a cycle ahead. Nothing can undo the find in that cycle, because
  // only a start clears a waiting open and a start holds every other off with open_busy.
  logic       pending_ready;
  logic [2:0] pending_ready_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_ready <= 1'b0;
      pending_ready_slot <= '0;
    end else begin
      pending_ready <= pending_found;
      pending_ready_slot <= pending_slot;
    end
  end

  assign pending_start = pending_ready && !open_busy && !open_start;
  assign start_slot = open_start ? command_slot : pending_ready_slot;

  // Resolution events of this cycle
  logic             took;
  logic [2:0]       took_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      took <= 1'b0;
    end else begin
      took <= take_new;
    end
  end

  always_ff @(posedge clk) begin
    took_slot <= head_slot;
  end

  // A closed slot is drained a cycle after its count reaches zero, to keep the count compare
  // off the open. Its count cannot rise again, because a closed slot is never fetched from.
  logic [SLOTS-1:0] drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        drained[s] <= closed[s] && outstanding[s] == '0 && !(took && took_slot == 3'(s));
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_free
    assign free_now[s] = closed[s] && drained[s];
  end

  // Resolutions of each slot, added up a cycle before they reach its count
  logic [SLOTS-1:0][2:0] resolved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolved <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        resolved[s] <= ((event_valid && event_slot == 3'(s)) ? event_matched : 3'd0)
                       + 3'(resolve_valid && resolve_slot == 3'(s))
                       + 3'(queue_drop_valid && queue_drop_slot == 3'(s))
                       + 3'(resend_drop_valid && resend_drop_slot == 3'(s));
      end
    end
  end

  // Slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= '0;
      opening <= '0;
      closed <= '0;
      pending <= '0;
      fetchable <= '0;
      older <= '0;
      slot_gen <= '0;
      head_index <= '0;
      open_busy <= 1'b0;
      open_slot <= '0;
      starting <= 1'b0;
      dr_valid <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        verified[s] <= '0;
        outstanding[s] <= '0;
      end
    end else begin
      dr_valid <= 1'b0;

      // Fetch index of the oldest fetchable slot
      if (take_new) begin
        head_index <= head_index + 9'd1;
        if (head_index == 9'd511) begin
          fetchable[head_slot] <= 1'b0;
        end
      end

      // Counts
      for (int s = 0; s < SLOTS; s++) begin
        logic [9:0] sum;
        outstanding[s] <= outstanding[s] + 10'(took && took_slot == 3'(s)) - 10'(resolved[s]);
        sum = verified[s] + 10'(event_set_bits);
        if (event_valid && event_slot == 3'(s) && slot_open[s]) begin
          verified[s] <= sum;
          if (sum == 10'(CQS_PER_SET)) begin
            slot_open[s] <= 1'b0;
            closed[s] <= 1'b1;
            dr_valid <= 1'b1;
          end
        end
      end

      // Close
      if (command_valid && command_close && slot_open[command_slot]) begin
        slot_open[command_slot] <= 1'b0;
        closed[command_slot] <= 1'b1;
        fetchable[command_slot] <= 1'b0;
        if (head[command_slot]) begin
          head_index <= '0;
        end
      end

      // Closed slots with nothing outstanding become free
      for (int s = 0; s < SLOTS; s++) begin
        if (free_now[s] && !pending[s] && !(command_open && command_slot == 3'(s))) begin
          closed[s] <= 1'b0;
        end
      end

      // Open of an occupied slot waits for it to drain
      if (command_open && closed[command_slot]) begin
        pending[command_slot] <= 1'b1;
      end

      // Start of an open: new generation, counts cleared, bitmap words cleared. The slot is
      // taken in this cycle and its state changes in the next, off the command decode.
      starting <= 1'b0;
      if (open_start || pending_start) begin
        open_busy <= 1'b1;
        open_slot <= start_slot;
        starting <= 1'b1;
      end
      if (starting) begin
        opening[open_slot] <= 1'b1;
        closed[open_slot] <= 1'b0;
        pending[open_slot] <= 1'b0;
        slot_gen[open_slot] <= slot_gen[open_slot] + 4'd1;
        verified[open_slot] <= '0;
      end

      // End of an open: the slot joins the fetch order as its youngest member
      if (open_busy && clear_done) begin
        open_busy <= 1'b0;
        opening[open_slot] <= 1'b0;
        slot_open[open_slot] <= 1'b1;
        fetchable[open_slot] <= 1'b1;
        for (int j = 0; j < SLOTS; j++) begin
          older[open_slot][j] <= 1'b0;
          older[j][open_slot] <= 1'b1;
        end
      end
    end
  end

  assign clear_request = open_busy;
  assign clear_slot = open_slot;

  // Release
  always_ff @(posedge clk) begin
    dr_slot <= event_slot;
    dr_gen <= slot_gen[event_slot];
  end

endmodule
