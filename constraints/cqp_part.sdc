# Channel partition constraints, shared by the mode files

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name wclk -period $write_period [get_ports wclk]
create_clock -name rclk -period $read_period [get_ports rclk]

set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks {wclk rclk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan mode and scan enable select the mode
set_case_analysis $scan_value [get_ports scan_mode]
set_case_analysis $scan_value [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Transition limit on every net, clocks included
set_max_transition 1.0 [current_design]

# Port delays count from the mean clock arrival at the registers, as the top's do
set mean [dict create]
foreach clock [list core_clk wclk rclk] {
  dict set mean $clock [at_mean_arrival $clock]
}

# Core interface, north edge. A signal that the top launches from a flop gets
# 0.6 ns of clock to output, up to 1.5 mm of buffered route and 0.5 ns margin.
set core_inputs [get_ports {core_rst_n wclk_clear_n place_* set_written written_set* cut beat_* cfg_*}]
set_input_delay {*}[dict get $mean core_clk] -max 2.5 $core_inputs
set_input_delay {*}[dict get $mean core_clk] -min 0.0 $core_inputs

set core_outputs [get_ports {store_ready rclk_up}]
set_output_delay {*}[dict get $mean core_clk] -max 4.0 $core_outputs
set_output_delay {*}[dict get $mean core_clk] -min 0.0 $core_outputs

# The top registers pass_grant and fail_ready, so the handshake is two
# flop-to-flop transfers. The results leave 3.1 ns at the top for its grant
# decision across all four partitions.
set results [get_ports {pass_valid pass_id* fail_valid fail_data*}]
set_output_delay {*}[dict get $mean core_clk] -max 4.0 $results
set_output_delay {*}[dict get $mean core_clk] -min 0.0 $results

set grants [get_ports {pass_grant fail_ready}]
set_input_delay {*}[dict get $mean core_clk] -max 2.5 $grants
set_input_delay {*}[dict get $mean core_clk] -min 0.0 $grants

# Frame timer, north edge
set frame_inputs [get_ports {wclk_rst_n frame_start frame_counted}]
set_input_delay {*}[dict get $mean wclk] -max 4.0 $frame_inputs
set_input_delay {*}[dict get $mean wclk] -min 0.0 $frame_inputs

set_output_delay {*}[dict get $mean wclk] -max 8.0 [get_ports fifo_ready]
set_output_delay {*}[dict get $mean wclk] -min 0.0 [get_ports fifo_ready]

# Write symbols, south edge, against the partition's wclk pin. The top's 9.1 ns
# setup at the die pin grows by its trunk (at most 3.1 ns of the 5.1 ns
# insertion) and 0.2 ns of route. The 1.0 ns hold is kept as it stands.
set_output_delay -clock wclk -max 12.4 [get_ports ws_sym*]
set_output_delay -clock wclk -min -1.0 [get_ports ws_sym*]

# Read-back symbols, south edge, against the partition's rclk pin. The top's
# window of 2.0 to 11.4 ns widens by 0.3 ns of data route and 0.2 ns of rclk
# route between the die pin and the partition pin.
set_input_delay -clock rclk -max 11.7 [get_ports rb_sym*]
set_input_delay -clock rclk -min 1.8 [get_ports rb_sym*]

# Scan chains 0 to 3 on core_clk, 4 on wclk, 5 on rclk
set chain_clocks [list core_clk core_clk core_clk core_clk wclk rclk]
set chain 0
foreach clock $chain_clocks {
  set scan_in [get_ports "scan_in\[$chain\]"]
  set scan_out [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}[dict get $mean $clock] -max 2.0 $scan_in
  set_input_delay {*}[dict get $mean $clock] -min 0.0 $scan_in
  set_output_delay {*}[dict get $mean $clock] -max 2.0 $scan_out
  set_output_delay {*}[dict get $mean $clock] -min 0.0 $scan_out
  incr chain
}

# Crossings
#
# Every path between two clocks ends in a two-flop synchronizer or in data
# that a synchronized pointer qualifies. We bound each one to 6.0 ns, under
# one core_clk period, so the bits of a Gray count settle before the next
# count can follow and a qualified word is stable before its pointer arrives.
# Hold is not checked because the two ends are never in phase.
set crossing_bound 6.0

# Write FIFO CQ counts and the write-side clear into wclk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks wclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks wclk]

# Result FIFO read pointer, rclk reset and clear into rclk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rclk]

# Result FIFO write pointer and stored results into core_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks core_clk]

# Asynchronous input
#
# sig_lost sets the rclk stop flag at once and is synchronized before the
# core acts on it. We bound it to 5.0 ns, half the 10 ns minimum pulse, so
# every load sees a pulse before it ends.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports sig_lost]
set_false_path -hold -from [get_ports sig_lost]
