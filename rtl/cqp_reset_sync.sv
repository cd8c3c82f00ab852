// Reset synchronizer: asserts at once, releases after two clock edges
module cqp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic rst_gated_n;

  // Scan mode holds the reset inactive so that shift is never disturbed
  assign rst_gated_n = rst_in_n | scan_mode;

  always_ff @(posedge clk or negedge rst_gated_n) begin
    if (!rst_gated_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = stage2 | scan_mode;

endmodule
