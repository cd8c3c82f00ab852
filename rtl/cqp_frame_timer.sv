// Set timing on the write clock, shared by all 16 channels
module cqp_frame_timer
  import cqp_pkg::*;
(
  input  logic             wclk,
  input  logic             wclk_rst_n,
  input  logic             wclk_clear_n,

  input  logic [PARTS-1:0] fifo_ready,
  output logic             frame_start,
  output logic             frame_counted,
  output logic [3:0]       completed_gray
);

  logic [7:0] symbol;
  logic       writing_counted;

  // The edge after a reset release starts the first set, so its sync mark leaves at the second
  always_ff @(posedge wclk or negedge wclk_rst_n) begin
    if (!wclk_rst_n) begin
      symbol <= 8'(SET_CYCLES - 1);
      frame_start <= 1'b0;
      frame_counted <= 1'b0;
      writing_counted <= 1'b0;
    end else begin
      frame_start <= symbol == 8'(SET_CYCLES - 1);
      if (frame_start) begin
        writing_counted <= frame_counted;
      end
      if (symbol == 8'(SET_CYCLES - 1)) begin
        symbol <= '0;
        frame_counted <= &fifo_ready;
      end else begin
        symbol <= symbol + 8'd1;
      end
    end
  end

  // A counted set counts as written at the edge after its last symbol, which is the edge that
  // launches the next sync mark. The count survives a stop and is cleared by the core.
  logic [3:0] completed;

  for (genvar b = 0; b < 4; b++) begin : g_binary
    assign completed[b] = ^completed_gray[3:b];
  end

  always_ff @(posedge wclk or negedge wclk_clear_n) begin
    if (!wclk_clear_n) begin
      completed_gray <= '0;
    end else if (frame_start && writing_counted) begin
      completed_gray <= (completed + 4'd1) ^ ((completed + 4'd1) >> 1);
    end
  end

endmodule
