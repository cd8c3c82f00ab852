// Fails of the four partitions, taken one a cycle in turn and sorted for the rewrite queue
module cqp_fail_arbiter
  import cqp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [PARTS-1:0]      fail_valid,
  input  fail_t [PARTS-1:0]     fail_data,
  output logic [PARTS-1:0]      fail_ready,

  input  logic [3:0]            offset,
  input  logic [5:0]            distance,
  input  logic [SLOTS-1:0]      slot_open,
  input  logic [SLOTS-1:0][3:0] slot_gen,

  output logic                  enqueue_valid,
  output rewrite_t              enqueue_entry,
  output logic                  resolve_valid,
  output logic [2:0]            resolve_slot,
  output logic                  unit_free,

  output logic                  st_err_valid,
  output logic [ID_BITS-1:0]    st_err_id
);

  // Round robin. The take leaves on a flop in the next cycle, when the partition pops the
  // fail, so a partition taken in this cycle is left out of the next choice.
  logic [PARTS-1:0] available;
  logic [1:0]       pointer;
  logic [1:0]       chosen;
  logic             found;

  assign available = fail_valid & ~fail_ready;

  always_comb begin
    logic [1:0] index;
    chosen = pointer;
    found = 1'b0;
    for (int k = 0; k < PARTS; k++) begin
      index = pointer + 2'(k);
      if (!found && available[index]) begin
        chosen = index;
        found = 1'b1;
      end
    end
  end

  logic       taken;
  fail_t      fail;
  logic [1:0] fail_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      taken <= 1'b0;
      fail_ready <= '0;
    end else begin
      taken <= found;
      for (int p = 0; p < PARTS; p++) begin
        fail_ready[p] <= found && chosen == 2'(p);
      end
      if (found) begin
        pointer <= chosen + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      fail <= fail_data[chosen];
      fail_part <= chosen;
    end
  end

  // Sorting: write error, drop, or rewrite
  logic gen_match;
  logic live;
  logic write_error;
  logic error_report;

  assign gen_match = slot_gen[fail.id.slot] == fail.id.gen;
  assign live = slot_open[fail.id.slot] && gen_match;
  assign write_error = fail.attempt == 2'd2;

  // A third failure of a closed slot or an old generation is dropped like any other of its
  // fails. Reporting it would make the buffer manager close the slot again while its open waits.
  assign error_report = taken && write_error && live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_valid <= 1'b0;
      resolve_valid <= 1'b0;
      unit_free <= 1'b0;
      st_err_valid <= 1'b0;
    end else begin
      enqueue_valid <= taken && !write_error && live;
      resolve_valid <= taken && (write_error || !live) && gen_match;
      unit_free <= taken && (write_error || !live);
      st_err_valid <= error_report;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_entry.ready_set <= fail.set + SET_BITS'(distance);
    enqueue_entry.target <= {fail_part, fail.channel} + offset;
    enqueue_entry.attempt <= fail.attempt + 2'd1;
    enqueue_entry.id <= fail.id;
    resolve_slot <= fail.id.slot;
  end

  // The port reads 0 until the first write error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_err_id <= '0;
    end else if (error_report) begin
      st_err_id <= fail.id;
    end
  end

endmodule
