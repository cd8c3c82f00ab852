// Configuration registers written by type-2 packets, and the write-only clear register
module cqp_config
  import cqp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    write_valid,
  input  logic [7:0]              write_address,
  input  logic [7:0]              write_value,
  output logic                    write_error,
  output logic                    clear_error,

  output logic [3:0]              offset,
  output logic [5:0]              distance,
  output logic [C1_BITS-1:0]      threshold,
  output logic [SESSION_BITS-1:0] session
);

  // Write-only: a write with bit 0 set clears st_proto_err, and bits 7 to 1 are reserved
  localparam logic [7:0] REG_CLEAR = 8'h05;

  assign write_error = write_valid && write_address != REG_OFFSET && write_address != REG_DISTANCE
                       && write_address != REG_THRESHOLD && write_address != REG_SESSION
                       && write_address != REG_CLEAR;
  assign clear_error = write_valid && write_address == REG_CLEAR && write_value[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= OFFSET_RESET;
      distance <= DISTANCE_RESET;
      threshold <= THRESHOLD_RESET;
      session <= '0;
    end else if (write_valid) begin
      case (write_address)
        REG_OFFSET: offset <= write_value[3:0];
        REG_DISTANCE: distance <= write_value[5:0];
        REG_THRESHOLD: threshold <= write_value[C1_BITS-1:0];
        REG_SESSION: session <= write_value[SESSION_BITS-1:0];
        default: ;
      endcase
    end
  end

endmodule
