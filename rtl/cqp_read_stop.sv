// Read group stop flag, flush sequence and read clock reset
//
// sig_lost sets the stop flag at once, and the flag holds the read clock domain in reset.
// The core then stops resolving results, waits for the last pointer change to arrive,
// clears both sides of the result crossing and, once sig_lost is low again, clears the
// flag. Core reset sets the flag too, so the same sequence runs after every core reset.
// rclk_up waits for a flag that the read clock reset releases, so that status says the
// group is in service only once its verify units take symbols.
module cqp_read_stop (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic rclk,
  input  logic sig_lost,
  input  logic scan_mode,
  output logic rclk_rst_n,
  output logic rclk_clear_n,
  output logic rclk_up
);

  typedef enum logic [2:0] {
    RUN,
    WAIT,
    CLEAR,
    HOLD,
    RELEASE
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       stop_flag;
  logic       stop_set_n;
  logic       stop_clear;
  logic       stop_seen;
  logic       lost_seen;
  logic       clear_q;
  logic       rclk_running;
  logic       running_seen;

  // Stop flag, set asynchronously; scan mode holds it clear
  assign stop_set_n = (core_rst_n && !sig_lost) || scan_mode;

  always_ff @(posedge core_clk or negedge stop_set_n) begin
    if (!stop_set_n) begin
      stop_flag <= 1'b1;
    end else if (stop_clear) begin
      stop_flag <= 1'b0;
    end
  end

  cqp_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b11)
  ) u_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({stop_flag, sig_lost}),
    .q({stop_seen, lost_seen})
  );

  // Flush sequence
  assign stop_clear = state == HOLD && !lost_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= CLEAR;
      wait_count <= 2'd1;
      clear_q <= 1'b0;
      rclk_up <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (stop_seen) begin
            state <= WAIT;
            wait_count <= 2'd3;
          end
        end
        WAIT: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= CLEAR;
            wait_count <= 2'd1;
          end
        end
        CLEAR: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!lost_seen) begin
            state <= RELEASE;
            wait_count <= 2'd2;
          end
        end
        RELEASE: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= RUN;
          end
        end
        default: begin
          state <= CLEAR;
        end
      endcase
      clear_q <= !(state == WAIT && wait_count == 2'd0) && !(state == CLEAR && wait_count != 2'd0);
      rclk_up <= ((state == RUN && !stop_seen) || (state == RELEASE && wait_count == 2'd0)) && running_seen;
    end
  end

  assign rclk_clear_n = clear_q || scan_mode;

  // Read clock reset
  cqp_reset_sync u_reset_sync (
    .clk(rclk),
    .rst_in_n(core_rst_n && !stop_flag),
    .scan_mode(scan_mode),
    .rst_out_n(rclk_rst_n)
  );

  // Read clock domain out of reset, seen by the core
  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      rclk_running <= 1'b0;
    end else begin
      rclk_running <= 1'b1;
    end
  end

  cqp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_running_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(rclk_running),
    .q(running_seen)
  );

endmodule
