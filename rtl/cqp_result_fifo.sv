// Result crossing from the read clock to the core clock
//
// The four channels' results are taken one a cycle into a staging register. Every read
// clock edge copies the staging register into the slot at the write pointer, and the Gray
// pointer moves on only when the staged result is valid, so a signal loss at any instant
// publishes a whole result or none. One slot is always kept for that write-ahead, and a
// result that finds the other seven full is dropped. The core side keeps the oldest result
// in a head register until it is popped.
module cqp_result_fifo
  import cqp_pkg::*;
(
  input  logic                     rclk,
  input  logic                     rclk_rst_n,
  input  logic                     rclk_clear_n,
  input  logic                     scan_en,
  input  logic [PART_CHANNELS-1:0] in_valid,
  input  result_t                  in_result [PART_CHANNELS],
  output logic [PART_CHANNELS-1:0] in_take,
  input  logic                     core_clk,
  output logic                     head_valid,
  output result_t                  head,
  input  logic                     pop,
  output logic                     head_load
);

  localparam int ADDR_BITS = $clog2(RESULT_DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  result_t               entries [RESULT_DEPTH];
  logic                  entry_clk [RESULT_DEPTH];
  result_t               staging;
  logic                  staging_valid;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   write_gray;
  logic [PTR_BITS-1:0]   write_next;
  logic [PTR_BITS-1:0]   read_gray_synced;
  logic [PTR_BITS-1:0]   used;
  logic                  advance;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   read_gray;
  logic [PTR_BITS-1:0]   read_next;
  logic [PTR_BITS-1:0]   write_gray_synced;
  result_t               picked;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Channel pick, lowest first; a channel waits at most three cycles
  always_comb begin
    in_take = '0;
    picked = in_result[0];
    for (int channel = PART_CHANNELS - 1; channel >= 0; channel--) begin
      if (in_valid[channel]) begin
        in_take = '0;
        in_take[channel] = 1'b1;
        picked = in_result[channel];
      end
    end
  end

  // Staging, data kept through a signal loss
  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= in_valid != '0;
    end
  end

  always_ff @(posedge rclk) begin
    staging <= picked;
  end

  // Write-ahead into the slot at the write pointer
  for (genvar slot = 0; slot < RESULT_DEPTH; slot++) begin : g_entry
    cqp_clock_gate u_gate (
      .clk(rclk),
      .enable(write_ptr[ADDR_BITS-1:0] == ADDR_BITS'(slot)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[slot])
    );

    result_t entry;

    always_ff @(posedge entry_clk[slot]) begin
      entry <= staging;
    end

    assign entries[slot] = entry;
  end

  // Write pointer, cleared only by the core after a signal loss
  cqp_sync #(
    .WIDTH(PTR_BITS)
  ) u_read_sync (
    .clk(rclk),
    .rst_n(rclk_clear_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign used = write_ptr - from_gray(read_gray_synced);
  assign advance = staging_valid && used < PTR_BITS'(RESULT_DEPTH - 1);
  assign write_next = write_ptr + PTR_BITS'(1);

  always_ff @(posedge rclk or negedge rclk_clear_n) begin
    if (!rclk_clear_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (advance) begin
      write_ptr <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // Core side
  cqp_sync #(
    .WIDTH(PTR_BITS)
  ) u_write_sync (
    .clk(core_clk),
    .rst_n(rclk_clear_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign read_next = read_ptr + PTR_BITS'(1);
  assign head_load = write_gray_synced != read_gray && (!head_valid || pop);

  always_ff @(posedge core_clk or negedge rclk_clear_n) begin
    if (!rclk_clear_n) begin
      read_ptr <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      if (head_load) begin
        read_ptr <= read_next;
        read_gray <= to_gray(read_next);
      end
      head_valid <= head_load || (head_valid && !pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head <= entries[read_ptr[ADDR_BITS-1:0]];
    end
  end

endmodule
