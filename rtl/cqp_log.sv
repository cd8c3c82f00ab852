// Written log of one channel: a ring of LOG_DEPTH entries with a registered head
//
// Each entry has its own clock gate and is written only by a push. The oldest entry is
// kept in a head register, and both of its next values are prepared ahead, so a late pop
// only picks one of them.
module cqp_log
  import cqp_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic push,
  input  log_t push_entry,
  input  logic pop,
  output logic head_valid,
  output log_t head
);

  localparam int PTR_BITS = $clog2(LOG_DEPTH);
  localparam int COUNT_BITS = $clog2(LOG_DEPTH + 1);

  log_t                  entries [LOG_DEPTH];
  logic                  entry_clk [LOG_DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   second_ptr;
  logic [COUNT_BITS-1:0] count;
  logic                  several;
  logic                  valid_if_pop;
  logic                  valid_if_hold;
  log_t                  head_if_pop;
  log_t                  head_if_hold;

  function automatic logic [PTR_BITS-1:0] ring_next(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(LOG_DEPTH - 1)) ? '0 : ptr + PTR_BITS'(1);
  endfunction

  // Entries
  for (genvar slot = 0; slot < LOG_DEPTH; slot++) begin : g_entry
    cqp_clock_gate u_gate (
      .clk(core_clk),
      .enable(push && write_ptr == PTR_BITS'(slot)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[slot])
    );

    log_t entry;

    always_ff @(posedge entry_clk[slot]) begin
      entry <= push_entry;
    end

    assign entries[slot] = entry;
  end

  // Next head, with and without a pop
  assign several = count > COUNT_BITS'(1);
  assign head_if_pop = several ? entries[second_ptr] : push_entry;
  assign valid_if_pop = several || push;
  assign head_if_hold = head_valid ? head : push_entry;
  assign valid_if_hold = head_valid || push;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ptr <= '0;
      second_ptr <= PTR_BITS'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= ring_next(write_ptr);
      end
      if (pop) begin
        second_ptr <= ring_next(second_ptr);
      end
      if (push && !pop) begin
        count <= count + COUNT_BITS'(1);
      end else if (pop && !push) begin
        count <= count - COUNT_BITS'(1);
      end
      head_valid <= pop ? valid_if_pop : valid_if_hold;
    end
  end

  always_ff @(posedge core_clk) begin
    head <= pop ? head_if_pop : head_if_hold;
  end

  // The log match ages a channel before it pushes, so a push never finds the ring full
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge core_clk) disable iff (!core_rst_n) push |-> (count < COUNT_BITS'(LOG_DEPTH) || pop));
  assert property (@(posedge core_clk) disable iff (!core_rst_n) pop |-> head_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule
