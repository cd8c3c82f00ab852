// One channel's write FIFO: core-side write, write-clock read and the CQ-count crossing
//
// The core writes a CQ as its descriptor word and, for a full slot, 32 payload words, and
// then steps a Gray-coded CQ count. The write clock side keeps its own count of CQs taken,
// so a whole CQ is waiting whenever the two counts differ. No read pointer goes back to the
// core, because the core never writes more than two sets (66 words) ahead of the reader.
module cqp_write_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cut,
  input  logic        write_en,
  input  logic [31:0] write_data,
  input  logic        commit,
  input  logic        wclk,
  input  logic        wclk_clear_n,
  input  logic        read_en,
  input  logic        take,
  output logic [31:0] read_data,
  output logic        ready
);

  logic [7:0] write_addr;
  logic [2:0] cq_count_gray;
  logic [2:0] cq_count_next;
  logic [7:0] read_addr;
  logic [2:0] cq_taken_gray;
  logic [2:0] cq_taken_next;
  logic [2:0] cq_count_synced;

  // Gray increment of a 3-bit count
  function automatic logic [2:0] gray_increment(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = gray[2] ^ gray[1];
    binary[0] = gray[2] ^ gray[1] ^ gray[0];
    binary = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  cqp_sram_2p_256x32 u_sram (
    .write_clk(core_clk),
    .write_en(write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_clk(wclk),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data)
  );

  // Core side
  assign cq_count_next = gray_increment(cq_count_gray);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_addr <= '0;
      cq_count_gray <= '0;
    end else if (cut) begin
      write_addr <= '0;
      cq_count_gray <= '0;
    end else begin
      if (write_en) begin
        write_addr <= write_addr + 8'd1;
      end
      if (commit) begin
        cq_count_gray <= cq_count_next;
      end
    end
  end

  // Write clock side, cleared only by the core after a write stop
  cqp_sync #(
    .WIDTH(3)
  ) u_count_sync (
    .clk(wclk),
    .rst_n(wclk_clear_n),
    .d(cq_count_gray),
    .q(cq_count_synced)
  );

  assign cq_taken_next = gray_increment(cq_taken_gray);

  always_ff @(posedge wclk or negedge wclk_clear_n) begin
    if (!wclk_clear_n) begin
      read_addr <= '0;
      cq_taken_gray <= '0;
    end else begin
      if (read_en) begin
        read_addr <= read_addr + 8'd1;
      end
      if (take) begin
        cq_taken_gray <= cq_taken_next;
      end
    end
  end

  assign ready = cq_count_synced != cq_taken_gray;

endmodule
