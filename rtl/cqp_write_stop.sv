// Write-stop flag, flush of the core side and the write-clock reset
//
// write_stop sets the flag at once, and the flag holds the write domain in reset until the
// core has finished its flush and sees write_stop low again, so a short pulse is never lost.
// The flush lets the last completed-set count settle, cuts the placed sets, clears the write
// crossings and then waits. After a core reset the flush starts at the clear, because the
// reset has set the flag.
module cqp_write_stop
  import cqp_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic rst_n,
  input  logic wclk,
  input  logic write_stop,
  input  logic scan_mode,

  output logic wclk_rst_n,
  output logic wclk_clear_n,
  output logic halt,
  output logic cut,
  output logic count_enable,
  output logic count_clear,
  output logic st_wclk_up
);

  typedef enum logic [2:0] {
    RUN,
    WAIT,
    CUT,
    CLEAR,
    HOLD,
    SETTLE
  } state_t;

  // Stop flag
  logic flag;
  logic flag_set_n;
  logic flag_clear;
  logic flag_seen;
  logic stop_seen;

  assign flag_set_n = (rst_n && !write_stop) || scan_mode;

  always_ff @(posedge core_clk or negedge flag_set_n) begin
    if (!flag_set_n) begin
      flag <= 1'b1;
    end else if (flag_clear) begin
      flag <= 1'b0;
    end
  end

  cqp_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b11)
  ) u_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({flag, write_stop}),
    .q({flag_seen, stop_seen})
  );

  // Write-domain reset
  logic wclk_rst_in_n;

  assign wclk_rst_in_n = rst_n && !flag;

  cqp_reset_sync u_wclk_reset (
    .clk(wclk),
    .rst_in_n(wclk_rst_in_n),
    .scan_mode(scan_mode),
    .rst_out_n(wclk_rst_n)
  );

  // Flush
  state_t     state;
  logic [1:0] count;

  assign flag_clear = state == HOLD && !stop_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= CLEAR;
      count <= '0;
      cut <= 1'b0;
      wclk_clear_n <= 1'b0;
      st_wclk_up <= 1'b0;
    end else begin
      cut <= 1'b0;
      st_wclk_up <= state == RUN && !flag_seen;
      case (state)
        RUN: begin
          if (flag_seen) begin
            state <= WAIT;
            count <= '0;
          end
        end
        WAIT: begin
          // The last count change has crossed by now
          count <= count + 2'd1;
          if (count == 2'd3) begin
            state <= CUT;
            cut <= 1'b1;
          end
        end
        CUT: begin
          state <= CLEAR;
          count <= '0;
          wclk_clear_n <= 1'b0;
        end
        CLEAR: begin
          count <= count + 2'd1;
          if (count == 2'd1) begin
            state <= HOLD;
            wclk_clear_n <= 1'b1;
          end
        end
        HOLD: begin
          if (flag_clear) begin
            state <= SETTLE;
            count <= '0;
          end
        end
        default: begin
          // The flag synchronizer still shows the old flag for two cycles
          count <= count + 2'd1;
          if (count == 2'd2) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  assign halt = state != RUN || flag_seen;
  assign count_enable = state == RUN || state == WAIT;
  assign count_clear = !wclk_clear_n;

endmodule
